Own checks ahead of the first full pass
=======================================

Runs on the placement of commit e69ee2e and on the RTL, each with its
deliberately broken input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Broken input
     - Commit
   * - ``make gating``
     - ``clock gating: 8535 of 8946 flops gated (95.4%), unit 7187, group 4108``;
       411 free-running flops, mostly the ring's held configuration word (119)
       and the panel counters
     - 574 gated flops moved to the free clock: ``FAIL share 88.99% is under 90%``
     - 3426c12
   * - ``make xcheck``
     - ``XCHECK PASS``; control outputs known from the third core edge,
       ``ring_out`` from the first ring edge; ``pix_d`` stays unknown only
       because the frame memory was not cleared
     - pix_hs reset removed: ``XCHECK FAIL pix_hs unknown at 47.596 ns``
     - 5ecbe87
   * - ``make scan-sim``
     - chain 0: 4,472 flops, chain 1: 4,471 flops and 3 lockup latches
       (4,472 shift cycles); a 4,728-bit pattern comes out of both at
       their traced lengths; 745 s in Icarus
     - two scan inputs swapped at position 2000 of chain 1: chain 1 fails
       with 2,296 of 4,728 bits wrong
     - 6fd6c8a

The four-state run also showed that the panel stability assertion in
refresh compared with ``==`` and fired on every cycle once uncleared frame
memory reached ``pix_d``; it compares with ``===`` since 5ecbe87. The scan run
showed that chain 1 needs one shift cycle more than it has flops, because a
lockup latch stands ahead of the 16 falling-edge ``link_rx`` flops where
half a cycle of hold margin would do. Not checked: scan capture, timing of
the shift path, and the SRAM enables held low during shift.
