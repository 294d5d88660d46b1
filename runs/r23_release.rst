r23: release 1.3
================

Release 1.3 mends the fifth fault of the last round: an uncorrectable
header made the host's next, correct writes overflow the FIFO. The
testbench's fixed ``errors`` case was replaced first, so that it no longer
decides how the damaged sequence ends. The design is laid out again from
synthesis.

The fault
---------

An uncorrectable header wrote an END entry, so ``blk_gather`` flushed a
pending upper line in the foreground for about 6 us. The host cannot see
the damage. After a damaged EoTp that followed a whole upper line it owes
no wait, and its next burst (a 0x3C with the other 1,440 pixels of the
window, 16 link cycles later) overflowed the FIFO: OVF 255, hundreds of
entries dropped, and the later pixels at wrong places. Leaving the END out
only moves the flush. After a damaged DCS short write, which would have
ended the sequence, the host waits 6.6 us, and the next 0x2A then ends the
sequence with the upper line still pending, in the middle of a burst at the
peak.

The mend
--------

``pkt`` (3eaf12c) ends the sequence at the damaged header as before, and
then discards every packet until a 0x2C or an accepted 0x2A or 0x2B, as
after a reset, whether or not a sequence was open. No later packet waits in
the FIFO behind the flush. The accepted command comes in a later burst,
after a gap of at least 0.32 us, and before the host may send pixels at the
peak it either waits 6.5 us or sends the lower-line pixels that pair with
the pending upper ones, which take 15 ns each on the link against 11.6 ns
each in the flush. The plan gives the derivation (Wait after an interrupted
sequence).

The first version of the mend (0d428a0) also set a drop flag on that END,
so that ``blk_gather`` lost the pending upper pixels and spent no time in
the foreground. The 24 chip cases below read OVF 0 with the flag never set,
and the flag lost an upper line that the host had sent whole, so 3eaf12c
took it out again and ``blk_gather`` is that of 1.2. The layout of 0d428a0
went no further than the tree stage: its first placement failed on one
rebuffer beyond the placer's reach (below), a second one with the retry of
1ed8415 passed, and the run was stopped in the tree stage when 3eaf12c
changed the RTL.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Bench
     - pkt of cfc6c73 (before)
     - 3eaf12c
   * - ``make damaged-headers``: 24 chip cases, the damaged header on an
       EoTp, DCS short write, 0x3C, 0x2A, 0x2B, null, blanking and 0x2C,
       each with an upper line pending and with a lower line cut inside a
       block; lower lines of 8, 12 and 480 columns on a damaged 0x3C with a
       new window at the peak in the next burst; counters while
       discarding; a merged block written again at once
     - 13 of 24 fail; case A (``eotp_upper_pending``) with OVF 255,
       ``continue``, ``null``, ``blanking`` and ``start`` with OVF 134 to
       255, others on the picture (``line 4 block (1,2): shown
       7a855bd8...``)
     - 24 of 24 pass, OVF 0 in each
   * - ``make -C tests/unit/link pkt``, seeds 1 to 3 (random bursts with
       nine discarding paths hit 27 to 196 times each, four directed
       cases)
     - PKT FAIL (69,688 errors on seed 1)
     - PKT PASS (66,152, 70,751 and 65,866 entries)

Case B (``dcs_short_upper_pending``) passes on both, as the fault's report
says it did; eleven cases pass on both because their next burst opens with
an accepted window command, so they check the flush and OVF and not the
discarding. ``make damaged-headers-fails`` deletes the line that starts the
discarding in a copy of ``pkt.sv``: the same 13 cases fail. ``make -C
tests/unit/link pkt-fails`` builds three altered copies (no discarding, no
END at the damage, a window command that does not end the discarding), and
each gives PKT FAIL. The pkt bench's two damaged-header cases, a listed miss
since f987ea8, pass.

The model follows the same rule and keeps the 16 files of the fixed cases
byte for byte (``make cases`` into a scratch folder, then ``cmp``); ``make
model-test`` runs 50 tests. The new ``errors`` case damages a 0x3C with no
pixels pending and then opens a new window, and the model's ``cases.py``
gives it byte for byte. The 8 bench runs, each started by hand with the
binary of ``make bench-build`` on 3eaf12c: 8 of 8 pass.

Sources in the sign-off tool
----------------------------

``signoff run signoff/ddic.toml --only lock,design,bench,coverage,mutants
-j 2`` on 3eaf12c, beside the layout run:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 122 s
   PASS  bench        13 of 13 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 799 s
   figures: bench_link_mpx_s=66.17 bench_refresh_latency_cycles=8 bench_fifo_overflows=0

Coverage 98.29% of lines and 97.55% of branches, mutants 27 of 30 and 17
of 20, all as in 1.2, with the same six survivors (run record r22 lists
them). The testbench is fixed, so they are listed, not answered.

The layout
----------

A new build folder, ``make final`` at 12 threads. The first placement, on
0d428a0, stopped in legalisation after setup repair:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  rebuffer20020
   [ERROR DPL-0036] Detailed placement failed.

Setup repair had put a rebuffer on the path to the ``pix_d[23]`` pad at
the pad, beyond the placer's default reach of 500 sites and 100 rows. The
later stages already make a failed legalisation again with a reach of
1,000 um; ``flow/place.tcl`` now does the same (1ed8415), and the run on
3eaf12c used it once (``legalised: DPL-0036, again with a reach of 1000
um``).

Stage times on 1ed8415: synthesis 244 s, floorplan 10, scan 4, power grid
20, placement 478, tree 1,000, global route 584, route 1,909, ECO 4,297,
fix stage 3,071, final 18, GDS 259. Synthesis: 77,553 cells (65,625
logic, 9,053 flops, 198 clock gates), against 78,265 for 1.2. ``pkt`` has
26 more cells; most of the difference is in ``blk_enc_lane``, whose RTL did
not change and which came out 778 cells smaller.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.2 (r22)
     - 1.3
   * - After the tree and its repair
     - setup +0.056 ns, hold -0.026 ns; 6,722 hold buffers
     - setup +0.081 ns, hold -0.066 ns; 6,628 hold buffers
   * - Global route
     - setup -0.235 ns, hold -0.250 ns; 719 capacitance upsizes
     - setup +0.119 ns, hold -0.207 ns; 60 hold buffers, 684 capacitance
       upsizes
   * - Route
     - no router violation; 74 antenna nets, 10 after the first repair
     - no router violation; 55 antenna nets, 3 after the first repair
   * - ECO, routed, before its edits
     - setup -0.853 ns (42 endpoints), hold -0.046 ns (17 endpoints)
     - setup -1.521 ns (56 endpoints), hold -0.028 ns (1 endpoint)
   * - ECO, after its new route
     - not recorded in r22
     - setup -0.040 ns (2 endpoints), hold +0.053 ns
   * - Fix stage
     - setup +0.233 ns, hold +0.095 ns; 4 hold buffers, one scan hop
     - setup +0.217 ns, hold +0.080 ns; 10 hold buffers, no scan hop

ECO edits (``eco counts, edit phase``): 418 hold buffers, 21 cells resized
for setup, 190 repair_design buffers, 150 capacitance upsizes, 93 slew
buffers and 52 slew upsizes, 70 clones, 233 leaf buffers, 68 tree buffers
upsized for clock-pin slew, 275 SRAM output and 7 SRAM input buffers, 16
panel delay cells; no legalisation retry, no cell unlocked. Its new route:
101,583 nets, 2 antenna rounds (91 diodes), no router violation. The fix
stage moved 577 cells, routed 104,659 nets again with one antenna round
(22 diodes) and no router violation:

.. code-block:: text

   after the fix: setup 0.217 ns (0 endpoints), hold 0.080 ns (0 endpoints)
     slow: setup 0.217 ns, hold 0.310 ns
     fast: setup 2.726 ns, hold 0.080 ns
     typ: setup 1.815 ns, hold 0.173 ns
   eco fix: 0 pins over their slew or capacitance limit, pads left out

The fix stage's scan-hop step found no chain that leads from a
synchronizer's first stage into a lockup latch on this placement.

The whole sign-off run
----------------------

``make signoff-run SIGNOFF_FLAGS=--record`` (``signoff run -j 4``), lvs
last at 8,375 s:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 595 s
   PASS  gatesim      16 of 16 items passed, 1592 s
   PASS  power        5 of 5 items passed, 3001 s
   PASS  rtl          7 of 7 items passed, 3133 s
   PASS  electrical   28 of 28 items passed, 6292 s
   PASS  slack        45 of 45 items passed, 6296 s
   PASS  ir           2 of 2 items passed, 6408 s
   OPEN  routing      5 of 6 items passed, 6448 s
   PASS  drc          3 of 3 items passed, 6557 s
   PASS  mutants      2 of 2 items passed, 6871 s
   PASS  lvs          25 of 25 items passed, 8375 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN ddic (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r22)
     - 1.3
   * - Setup, hold (every mode and corner)
     - +0.233 ns, +0.095 ns
     - +0.217 ns (``link_d[9]`` to ``u_core.u_link_rx.bytes[21]_reg``,
       slow), +0.080 ns (``u_core.u_gather.ent_data[43]_reg`` to buffer
       A's ``A_DIN[19]``, fast)
   * - ``cell_power_mw`` (goal at most 19.2), ``power_mw``
     - 18.975 mW, 26.485 mW
     - 18.898 mW, 26.276 mW
   * - Sign-off ``ir``, VDD and VSS
     - 0.21%, 0.24%
     - 0.22%, 0.24%
   * - Cells (``synth_cells``)
     - 78,314
     - 77,602
   * - Mutants, coverage
     - 27 of 30, 17 of 20; 98.29%, 97.55%
     - 27 of 30, 17 of 20; 98.29%, 97.55%

The routing row is the ``tool:`` row of 1.0 to 1.2: ``top_layer`` counts
the 59 bond pads' ports on TopMetal2. ``signoff run --only routing`` was
also run again on the layout of 1.2 (a checkout of cfc6c73 on its build folder)
before this run, with the same result. ``record`` wrote 18 figures to
runs/signoff.csv.

Hand-off
--------

``make -j 2 handoff`` beside the sign-off run: 13 views, each timing model
in a session of its own corner; worst clock to output 9.890 / 6.153 /
4.270 ns (slow / typical / fast, ``pix_d[13]`` and ``pix_d[21]`` at the
largest load), against 10.442 / 6.563 / 4.522 ns in 1.2.

Own checks
----------

``make -k own-checks`` beside the sign-off run, with its processes first in
line for the out-of-memory killer and a watch that would have stopped them
under 8 GB of available memory (it never did). It
ended at 20:01 UTC with no failed target: floorplan check (utilization
52.9%) and its failing self-test, clock gating 96.7% (8,934 of 9,240
flops), xcheck, scan shift (chains of 4,527 and 4,526 flops, one more than
1.2 for ``pkt``'s discard register), full March on the final netlist, SRAM
enables (no fault), signal layers (104,670 nets, none above Metal5) and its
failing self-test, and the pad list all pass.

.. code-block:: text

   workload       total mW   SRAM mW   pads mW     cells mW   of full    limit   pins  verdict
   full_load        32.733     0.915     7.693       24.125    100.0%        - 100.0%  reference
   partial_load      5.775     0.047     2.339        3.389     14.0%      30% 100.0%  PASS
   idle             11.178     0.047     7.897        3.233     13.4%      15% 100.0%  PASS
   SRAM access power, full_load: 3.79 to 4.56 mW

   workload         net   drop mV    drop   limit
   bist             VSS     10.77   0.90%   1.60%
   full_load        VSS     10.77   0.90%   1.60%
   full_load_x1.25  VDD      6.15   0.51%   2.00%
   full_load_x1.25  VSS     13.46   1.12%   2.00%

With the per-access SRAM estimate in place of the SRAMs' Liberty power, the
full-load supply budget is 35.61 to 36.38 mW (1.2: 35.82 to 36.59 mW).

Not run
-------

- ``signoff run --release`` was not run on this layout; the ``tool:`` row
  would fail it, as for 1.1.
- ``make power-breakdown``, ``make clock-tree`` and the tree's power by
  workload were not run on this layout.
- The kit's extra DRC rules were not run.
- ``make bench`` itself was not run; its 8 runs were started by hand on
  3eaf12c (8 of 8 pass), and the whole run's bench check passed (13 of 13
  items). ``make damaged-headers-before`` needs the git history and only
  records a table.
