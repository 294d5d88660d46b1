r27: release 1.7
================

Release 1.7 mends three more cases of the link-side fault that release
1.6 mended for window commands read as such. The RTL change is in ``pkt``
alone. The design was laid out again from synthesis in a new build folder,
on a new machine whose build folder held nothing.

The fault
---------

Release 1.6 started the discarding after an error when a 0x2A or 0x2B
failed its CRC with its command byte intact, or was cut short after its
command byte. ``pkt`` decided what followed a damaged packet by what it
was read as:

- At the end of a packet whose CRC fails, only the classes of 0x2A and
  0x2B started the discarding. The CRC covers the command byte, so a 0x2A
  whose command byte was damaged (bits 1 to 7; bit 0 gives a 0x2B) read as
  another command: it ended the sequence and started nothing, and the chip
  kept its old window.
- At a burst that ended inside a packet body, only a cut after a window
  command's own command byte started it. Wherever the cut falls, the rest
  of the burst is lost and may have held window commands. A cut inside a
  0x2C or 0x3C also left the position short of the host's by the pixels
  lost, so the host's next 0x3C put pixels where its rules do not hold.

Eight chip-bench cases show it (``model/damaged_cases.py``), each with the
host keeping its rules. On the pkt of release 1.6 (312a772) with the rest
of the RTL as now (``make damaged-headers-cut``), all eight fail:

.. list-table::
   :header-rows: 1

   * - Case (``make damaged-headers``)
     - Input
     - pkt of 312a772
     - pkt of ecb7934
   * - ``command_columns_narrow_window``
     - lines 0 to 119 written; A 97 to 98 on lines 6 and 7, paced; 0.6 us
       later a 0x2A 0 to 479 read as 0x3A and a 0x2B 16 to 19; B's 1,920
       pixels at the peak; C 0 to 479 on lines 32 to 35 at the peak
     - FAIL, OVF 255, first mismatch line 16
     - PASS, OVF 0
   * - ``command_columns_second_pages``
     - as above with A 295 to 298 on lines 8 and 9, and B's burst opening
       with a 0x2B 20 to 23
     - FAIL, OVF 181, first mismatch line 20
     - PASS, OVF 0
   * - ``command_columns_pending_line``
     - upper line 8 of A (0 to 479, lines 8 to 11), then B's 0x2A 175 to
       182 read as 0x3A and 0x2B 20 to 23 in the same burst; 6.6 us; B's
       32 pixels paced; C 310 to 321 on lines 28 to 31, paced
     - FAIL, OVF 13, first mismatch line 20
     - PASS, OVF 0
   * - ``cut_null_narrow_window``
     - A 85 to 87 on lines 10 and 11; a burst of a null packet and B's
       0x2A 0 to 479 and 0x2B 18 to 21, ended 8 bytes in (inside the null
       packet); B's 1,920 pixels after the lost bytes' link time; C on
       lines 28 to 31
     - FAIL, OVF 255, first mismatch line 28
     - PASS, OVF 0
   * - ``cut_columns_header``
     - A 129 on line 8; B's 0x2A and 0x2B 20 to 23 ended after the 0x2A's
       header; B and C as above
     - FAIL, OVF 255, first mismatch line 28
     - PASS, OVF 0
   * - ``cut_pixels_pending_line``
     - A 0 to 479 on lines 40 to 43 with line 40's 0x2C and B's 0x2A 366
       to 373 and 0x2B 56 to 59, ended after 200 pixels; 6.6 us; B's 32
       pixels paced; C 387 to 398 on lines 70 to 73, paced
     - FAIL, OVF 13, first mismatch line 40
     - PASS, OVF 0
   * - ``cut_upper_line_then_continue``
     - A 0 to 479 on lines 4 to 7, its burst of lines 4 and 5 ended after
       309 pixels; the host's 0x3C of lines 6 and 7 at the peak; C on
       lines 24 to 27 at the peak
     - FAIL, OVF 178, first mismatch line 4
     - PASS, OVF 0
   * - ``cut_lower_line_then_continue``
     - as above, ended after 661 pixels (inside line 5)
     - FAIL, OVF 174, first mismatch line 4
     - PASS, OVF 0

A probe outside the cases: a 0x3C whose command byte is damaged into 0x2C
(bit 4) in a burst of a full-width window at the peak. The model refuses
to write the case ("pixels follow a flush inside one burst"): the chip
takes it for a 0x2C, flushes the pending upper line and the rest of the
packet arrives at the peak behind the flush. That is not mended and is
listed. The reverse, a 0x2C read as 0x3C after both window commands,
passed with OVF 0 (run by hand, not kept as a case).

The mend
--------

In ``pkt`` (ecb7934), at every burst that ends inside a packet body,
whatever the packet, an open sequence ends and ``discard`` is set with
both window flags cleared, as at an uncorrectable header. At the end of a
DCS long write of a command other than 0x2C and 0x3C (the class
``CLASS_OTHER``) whose CRC fails, the discarding starts likewise. TRUNC
counts as before, and pixels before a cut are kept. The cost, stated in
the DDIC interface (Headers and checks): after a cut, or after such a
packet with a CRC error, the host's writes are lost until it sends both
window commands again. A burst that the link ends at a packet boundary or
inside a header cannot be told from one that the host ended there; it
starts nothing, and it is stated there as a case the host's rules do not
cover. The reference model and its tests follow the same rule; the two new
model tests and the changed one fail on the model of 312a772.

Tests
-----

- ``make damaged-headers``: 43 of 43 pass with OVF 0 (the 35 of 1.6 and
  the 8 above). ``make damaged-headers-fails`` sees 38 of 43 fail with the
  discarding never started. ``make damaged-headers-lost`` (d11ccad): 0 of
  its 10 cases pass; ``make damaged-headers-release`` (ce7ccb2): 0 of 6.
- Packet unit bench: cases 19 to 21 (a 0x2A read as 0x3A, a cut inside a
  null packet before window commands, a cut inside a pending line
  followed by the host's 0x3C), random damage of the command byte in about 3% of
  long packets, and two new reference paths for the new starts of the
  discarding (89 and 199 random hits at seed 1). ``pkt`` passes,
  ``pkt-fails`` sees all 14 altered copies fail (two new: a CRC error of
  another command starts nothing; a cut inside a packet that is not a
  window or pixel command ends no sequence), and ``pkt-before`` fails on
  the pkt of 312a772 (63,943 errors), d11ccad (77,068) and ce7ccb2
  (113,469).
- The ``errors`` and ``windows`` files were copied before the mend. With
  the cut followed by both window commands in ``errors()``,
  ``make cases`` gives all sixteen files byte for byte.
- ``signoff run --only lock,design,bench,mutants,coverage,faults`` on
  d68b673: all six pass; 8 of 8 bench runs; coverage 98.31% of lines and
  97.70% of branches; mutants 27 of 30 and 17 of 20, the same six
  survivors as in 1.2 to 1.6.

The layout
----------

A new build folder on a machine whose build folder held nothing, ``make
final`` at 12 threads on ecb7934 (the flow and constraints of 1.6, with
the fix stage of 40c7cf2). Stage times: synthesis 106 s, floorplan 5,
scan 1, power grid 12, placement 225, tree 540, global route 424, route
1,364, ECO 2,610, fix stage 230, final 12, GDS about 150.

The sign-off's ``synth_cells`` reads 78,461 (1.6: 79,269). After the tree,
setup +0.065 ns and hold -0.047 ns; at global route +0.097 ns and -0.251
ns (1.6: +0.101, -0.268; -0.022, -0.582). Hold buffers inserted: 6,534 at
the tree and 52 at global route. The route had no violation and 4 antenna
nets after its repair. The ECO's edits (its count line): 346 hold buffers,
10 cells resized for setup, 132 repair_design buffers, 125 capacitance
upsizes and 7 near-limit upsizes, 101 slew buffers and 30 slew upsizes, 83
clones, 177 leaf buffers, 72 tree buffers upsized for clock-pin slew, 297
SRAM output and 6 SRAM input buffers, no legalisation retry and no cell
unlocked; its new route had no violation after 2 antenna rounds (74
diodes). The fix stage found nothing to mend and copied the ECO's
database (the path of 40c7cf2):

.. code-block:: text

   after the ECO: setup 0.169 ns (0 endpoints), hold 0.054 ns (0 endpoints)
     slow: setup 0.169 ns, hold 0.229 ns
     fast: setup 2.805 ns, hold 0.054 ns
     typ: setup 1.942 ns, hold 0.126 ns
   eco fix: setup, hold, slew and capacitance met at every corner, database saved unchanged

The whole sign-off run
----------------------

``make signoff-run SIGNOFF_FLAGS=--record`` (``signoff run -j 4``) on the
release layout, started at 00:11 UTC, lvs last at 6,064 s, with ``make -j 2
handoff``, ``make -k own-checks`` and then ``make -k clock-tree
power-breakdown`` beside it:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 324 s
   PASS  gatesim      16 of 16 items passed, 1069 s
   PASS  electrical   28 of 28 items passed, 1539 s
   PASS  slack        45 of 45 items passed, 1545 s
   PASS  power        5 of 5 items passed, 1552 s
   PASS  rtl          7 of 7 items passed, 1939 s
   PASS  ir           2 of 2 items passed, 3135 s
   OPEN  routing      5 of 6 items passed, 3329 s
   PASS  mutants      2 of 2 items passed, 3583 s
   PASS  drc          4 of 4 items passed, 5112 s
   PASS  lvs          25 of 25 items passed, 6064 s
   PASS  faults       1 of 1 items passed, 54 s
   SIGNOFF OPEN ddic (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Open is only the routing row (``top_layer``, the 59 bond pads' ports, as
in 1.0 to 1.6); the router's checker and drc find no marker. With the
``errors`` and ``windows`` files copied, the bench passes all eight runs
and the gate-level bench both netlists, so the four pending rows of the
old ``windows`` pair were removed before the run. drc and lvs took longer
than in r26 (5,112 and 6,064 s against 2,858 and 4,582 s) with the own
checks beside them; that was not looked into further.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 (r26)
     - 1.7
   * - Setup, hold (every mode and corner)
     - +0.297 ns, +0.002 ns
     - +0.169 ns (slow), +0.054 ns (fast)
   * - ``cell_power_mw`` (goal at most 19.2), ``power_mw``
     - 18.874 mW, 26.385 mW
     - 18.861 mW, 25.813 mW
   * - Sign-off ``ir``, VDD and VSS
     - 0.21%, 0.22%
     - 0.22%, 0.25%
   * - Cells (``synth_cells``)
     - 79,269
     - 78,461
   * - Mutants, coverage
     - not measured (a copy: 27 of 30, 17 of 20; 98.06%, 97.43%)
     - 27 of 30, 17 of 20; 98.31%, 97.70%
   * - drc items, lvs items, faults
     - 4 of 4; 25 of 25; 1 of 1
     - 4 of 4; 25 of 25; 1 of 1

Beside it, every own check passed (``make -k own-checks``, exit 0; the
floorplan check's bad input failed as it must): clock gating 96.7% (8,936
of 9,242 flops); both scan chains (4,528 and 4,527); the four-state reset
check; the full March on the final netlist; SRAM enables; 105,333 routed
nets, none above Metal5; no TopMetal2 space marker (411 polygons, 257
wide parts), and one on the script's bad input.

.. code-block:: text

   workload       total mW   SRAM mW   pads mW     cells mW   of full    limit
   full_load        32.074     0.915     7.118       24.041    100.0%        -
   partial_load      5.853     0.047     2.324        3.483     14.5%      30%
   idle             11.261     0.047     7.884        3.330     13.9%      15%

   workload         net   drop mV    drop   limit
   bist             VSS     11.65   0.97%   1.60%
   full_load        VSS     11.65   0.97%   1.60%
   full_load_x1.25  VDD      6.85   0.57%   2.00%
   full_load_x1.25  VSS     14.56   1.21%   2.00%

With the per-access SRAM estimate (3.79 to 4.56 mW at full load in place
of the Liberty's 0.915 mW), the full-load supply budget is 34.95 to 35.72
mW. The own IR drop at 1.25 times full load is back near 1.5's (14.63 mV
VSS) after 1.6's 7.55 mV, on the same grid; the cause of either was not
looked into. The hand-off views (13) give a worst clock to output of 9.848
/ 6.140 / 4.216 ns (``scan_out[0]`` at the largest load). ``make
clock-tree``: latest flop 3.620 ns at slow (1.6: 4.331 ns; 1.5: 3.487;
limit of 1.1, 4.5 ns), ``u_core.u_enc.palette0[132]_reg``, with the scan
lockup latches at 4.594 ns on their falling edge; 2,329 tree cells and
332.1 mm of clock wire.

Not run on this layout: ``signoff run --release`` and the kit's extra DRC
rules.
