r22: release 1.2
================

Release 1.2 mends four faults that show at the pins with inputs the
interface allows, adds the refresh-latency assertion, and is laid out
again from synthesis. A fifth fault (an uncorrectable header ends the
write sequence) is not mended, because the testbench's fixed ``errors``
case expects that behaviour; its unit test stays in as a listed miss.

The faults and their mends
--------------------------

- Link counters (``ring``). The status word crossed with a request toggle
  and an acknowledge that came back through two ring_clk and two link_clk
  flops, 15 to 20 link cycles, while the host bridge keeps link_clk for
  only 8 cycles after a burst. Counts that changed late in a burst stayed
  stale until the next one, and a counter clear waited for link_clk edges.
  Now every status bit is registered in the link domain (the counts in Gray
  code) and synchronized on its own, and a clear toggles an epoch that the
  link domain returns with the cleared counts. The ring reads the counts as
  0 from the clear's frame until the epoch is back, and hides the one
  sample that may catch a clear or link reset half-way.
- Display start (``refresh``). With HSW = HBP = VSW = VBP = 0 the held
  counters stood on the first active pixel already, so line 0 got no line
  start. After a core reset, disp_on and the widths arrive in one word
  while the held counters still follow the default widths, and a frame
  with VSW = 0 began with a sync line. The first pixel edge is now the line
  start of line 0, and the start waits until the held state follows the
  widths that decide the first step. The first pixel clock may be idle.
- BIST under reset (``mbist``). The reset cleared BIST_EN on the edge after
  a BIST access. BIST_EN now stays one cycle past the last access.

Unit tests, each run on the previous RTL (``git archive`` of 18286a4) and
on 8337f47:

.. list-table::
   :header-rows: 1

   * - Bench
     - Previous RTL
     - 8337f47
   * - ``tests/unit/link`` ``ring`` (24 trials: counts with link_clk
       stopped 8 cycles after a change, a clear while stopped, restart)
     - RING FAIL (131 errors), e.g. ``trial 2, counts of a burst: response
       190000, expected 190001``; ``trial 0, clear while stopped: response
       190001, expected 190000``
     - RING PASS
   * - ``tests/unit/core`` ``link_status`` (chip pins, 8 bursts each with
       a corrected EoTp header, link_clk stopped 8 cycles after the burst)
     - LINK STATUS FAIL (5 errors), ``burst 1: ECC1 0 about 3 us after
       link_clk stopped, expected 1``
     - LINK STATUS PASS
   * - ``tests/unit/mem`` ``refresh`` (16 starts, zero porches and after a
       core reset with VSW = 0)
     - REFRESH FAIL (11503 errors), ``start 0 0 0 0 0 0: pixel (0, 0) is
       d075a6, expected 684a38``; ``core reset 5 7 9 0 0 1: pix_vs 0 in
       line 0 of the frame with VSW 0``
     - REFRESH PASS, 0 wrong pixel clocks in every start
   * - ``tests/unit/mem`` ``mbist`` (core resets over BIST runs of both
       SRAM groups, 43 and 41 reset cycles)
     - ``SRAM 0 accessed next to a BIST_EN change (rst 1)``, then
       ``sram_bank.sv:70: Assertion failed``
     - MBIST PASS (0 errors), ``mbist_stuck`` PASS
   * - ``tests/unit/link`` ``pkt`` (two damaged-header cases)
     - PKT FAIL (2 errors): ``case 1: END entry after 480 pixels``
     - the same: a listed miss, the fault is not mended

``make bench`` on f987ea8: all 8 runs pass (``refresh_latency_cycles`` 8,
``link_mpx_s`` 66.17, ``fifo_overflows`` 0).

The refresh-latency assertion
-----------------------------

At every line start, on upper and lower lines, the first pixel must be in
the panel output registers within 12 core cycles, from the read issued for
that line at or after its line start. Its tracking registers feed only the
assertion, so synthesis keeps none of them: the refresh unit alone,
synthesized with the flow's read and front-end steps, gives the same
coarse cells type for type with and without the checking code. It was made
to fail on two copies of the RTL outside the repository, with the refresh
unit bench:

.. code-block:: text

   one more register stage on the panel outputs:
     [433140000] %Error: refresh.sv:503: Assertion failed in refresh_tb.u_refresh: 'assert' failed.
   block and buffer B reads issued three cycles before line start:
     [433140000] %Error: refresh.sv:485: Assertion failed in refresh_tb.u_refresh: 'assert' failed.

Verilator enables immediate assertions without ``--assert``, so every run
of the top-level bench checks the bound; all 8 pass.

The uncorrectable header
------------------------

An uncorrectable header ends the write sequence, and blk_gather flushes a
pending upper line in the foreground for about 6 us while a host that
cannot see the damage sends its next burst at the peak: OVF reads 255. The
mend, no END entry for an uncorrectable header, was made and run: the pkt
unit bench with its model changed passed, and two scratch cases built from
the fault (an EoTp header with two bits flipped, the next 0x3C 16 link
cycles later) passed with OVF 0. With it the top-level ``errors`` run
fails:

.. code-block:: text

   BENCH FAIL: 12 mismatches, first: line 2 block (0,1): shown 23240b08...,
   newest version 2 of 3 has 08000808...

That case damages a 0x3C header while line 2 is pending and sends line 3
in the next burst. Its expected blocks were made by a model that ends the
sequence there, so line 2 is coded alone and line 3 merges with it; with
the mend the two lines are coded together, which no version of the case
allows. The case cannot change, so the mend is left out of the design and
the damaged-header cases of the pkt unit bench fail.

Documents
---------

The specification closes gaps with what the design does (1672089, aed4920):
among them the idle first pixel clock of a started frame, reset values of
the status registers, ``ring_out`` and ``scan_out`` stated as signed off
(stable from 55 ns and 40 ns after the edge), and the link counters that
read 0 through a link reset. One sentence could not be written as first
worded: after ``rst_n`` the 16 low cycles before the first burst may
include cycles in reset only if at least 8 follow the rise of ``rst_n``.
A simulation of link_rx, pkt and pix_fifo over 11 reset phases dropped a
burst first sampled at the third ``link_clk`` edge after ``rst_n`` rose and
took it from the fourth, since the FIFO reset handshake starts only when
the link domain leaves reset; 8 is a margin over that.

Sources in the sign-off tool
----------------------------

``signoff run signoff/ddic.toml --only lock,design,bench,mutants,coverage
-j 2`` on aed4920 (the RTL of 8337f47):

.. code-block:: text

   PASS  bench        13 of 13 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 905 s
   figures: bench_link_mpx_s=66.17 bench_refresh_latency_cycles=8 bench_fifo_overflows=0

Coverage 98.285% of lines and 97.554% of branches (1.1: 98.48%, 97.90%).
Mutants 27 of 30 and 17 of 20 caught (1.1: 28 of 30, 17 of 20). The
survivors, which the fixed testbench does not catch and which are listed
here, not answered:

- all: ``ddic_core.sv:285``, the gather clock gate's enable terms stuck
  at 1; ``bank_slice.sv:32``, ``men & ~wen`` stuck at 1 in the read
  strobe of slice 2; ``cg_cell.sv:9``, the scan enable of a line buffer's
  clock gate stuck at 0.
- control: ``refresh.sv:395``, ``~hold`` stuck at 1 in the buffer B
  write enable; ``mbist.sv:131``, ``start`` inverted in the clear of
  ``bist_clear``; ``blk_enc.sv:280``, a lane load bit stuck at 1.

The layout
----------

A new build folder, ``make gds`` at 12 threads on 8337f47 (the ECO fix
stage of b7f72ea was committed while the ECO ran, before the fix stage
began): synthesis 269 s, floorplan 9, scan 4, power grid 24, placement
411, tree 1,045, global route 702, route 2,514. Synthesis: 78,265 cells
(66,112 logic, 9,052 flops, 198 clock gates), against 77,647 for 1.1; the
ring's 42 status synchronizers and their link-side registers are most of
the difference.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 (r21)
     - 1.2
   * - Placement, func, slow (estimated)
     - not recorded
     - setup -0.346 ns on 2 endpoints (a gather flush register's
       fanout buffer), hold -0.377 ns
   * - After the tree and its repair
     - setup -0.001 ns, hold -0.014 ns; 4,552 hold buffers
     - setup +0.056 ns, hold -0.026 ns; 6,722 hold buffers
   * - Global route
     - 31 hold buffers, 678 capacitance upsizes
     - setup -0.235 ns, hold -0.250 ns; 719 capacitance upsizes
   * - Route
     - no router violation
     - no router violation; 74 antenna nets, 10 after the first repair
   * - ECO, routed, before its edits
     - setup -0.611 ns, hold +0.020 ns
     - setup -0.853 ns (42 endpoints), hold -0.046 ns (17 endpoints)
   * - ECO, after its edits, estimated wires
     - setup +0.124 ns, hold -0.002 ns
     - setup +0.203 ns, hold 0.000 ns

ECO edits before its new route (``eco counts, edit phase``): 292 hold
buffers, 29 cells resized for setup, 148 repair_design buffers, 139
capacitance upsizes, 97 slew buffers and 32 slew upsizes, 88 clones, 202
leaf buffers, 67 tree buffers upsized for clock-pin slew, 287 SRAM output
and 8 SRAM input buffers, 16 panel delay cells, 10 link delay cells; no
legalisation retry, no cell unlocked.

The tree repaired more hold than 1.1's (6,722 buffers against 4,552). Its
report put the link_clk hold skew at -1.54 ns, between the first and
second stage of a FIFO pointer synchronizer, and the ring_clk tree now
also reaches the ring's 42 status synchronizers on its free branch.

A scan hop after a synchronizer
-------------------------------

``signoff run --only crossings,structure -D layout=...`` on a copy of the
route stage's database named as the final one:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 93 s
   FAIL  crossings    7 of 8 items passed, 153 s
     fail reset/rst_n: rst_n to u_core.u_rst_ring.u_sync.stage1_reg: stage 1 of 2
       (u_core.u_rst_ring.u_sync.stage1_reg) must feed one flip-flop of its own clock and
       nothing else, and feeds scan_lockup_1_173, u_core.u_rst_ring.synced_reg

The new status crossings and the epoch toggle pass. The scan stitcher keeps
a first stage off the end of a chain, but here the chain passed to another
clock branch right after one, so the lockup latch took its data from it
(through hold buffer ``hold22929``). The placement order of the new
netlist put it there; 1.1's did not. The ECO fix stage (b7f72ea) now swaps
such a stage with the flop before it in its chain and routes again; run on
the copy, the swap alone found that one stage, and its partner is its own
second stage, ``u_core.u_rst_ring.synced_reg``. ``flow/chains.tcl`` itself
is unchanged, so that a rebuild makes the same chains; the fix belongs in
it at the next new placement.

The ECO's route and the fix stage
---------------------------------

After the ECO's new route of every net (``eco: 4389 s``; 2 antenna rounds,
86 diodes, no router violation):

.. code-block:: text

   after the ECO: setup 0.403 ns (0 endpoints), hold -0.011 ns (1 endpoints)
     slow: setup 0.403 ns, hold 0.141 ns
     fast: setup 2.805 ns, hold -0.011 ns
     typ: setup 1.936 ns, hold 0.036 ns

``make eco_fix`` swapped the one scan hop
(``u_core.u_rst_ring.u_sync.stage1_reg`` with
``u_core.u_rst_ring.synced_reg``, ahead of ``scan_lockup_1_173``), mended
three pins within 10% of their limit (two SRAM A_DIN slews of slice 4 and
slice 8's A_DOUT[50] at 61.4 fF), added 4 hold buffers, freed 566 cells,
routed every net again (1 antenna round, 27 diodes, no router violation):

.. code-block:: text

   after the fix: setup 0.233 ns (0 endpoints), hold 0.095 ns (0 endpoints)
     slow: setup 0.233 ns, hold 0.243 ns
     fast: setup 2.806 ns, hold 0.095 ns
     typ: setup 1.937 ns, hold 0.159 ns
   eco fix: 0 pins over their slew or capacitance limit, pads left out

Final 13 s, GDS 219 s. ``make -j 2 handoff`` beside the sign-off run: 13
views; worst clock to output 10.442 / 6.563 / 4.522 ns (slow / typical /
fast, ``scan_out[0]`` at the largest load).

The whole sign-off run
----------------------

``make signoff SIGNOFF_FLAGS=--record`` (``signoff run -j 4``; no stage
rebuilt), drc last at 7,028 s:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 445 s
   PASS  gatesim      16 of 16 items passed, 1228 s
   PASS  power        5 of 5 items passed, 2187 s
   PASS  electrical   28 of 28 items passed, 2252 s
   PASS  slack        45 of 45 items passed, 2257 s
   PASS  rtl          7 of 7 items passed, 2477 s
   PASS  ir           2 of 2 items passed, 4057 s
   OPEN  routing      5 of 6 items passed, 4353 s
   PASS  mutants      2 of 2 items passed, 4582 s
   PASS  lvs          25 of 25 items passed, 6600 s
   PASS  drc          3 of 3 items passed, 7028 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN ddic (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r21)
     - 1.2
   * - Setup, hold (every mode and corner)
     - +0.048 ns, +0.064 ns
     - +0.233 ns (``u_core.u_gather.u_jobs.mr_addr[14]_reg`` to
       ``u_core.u_arb.bank_wdata[55]_reg``), +0.095 ns
   * - ``cell_power_mw`` (goal at most 19.2), ``power_mw``
     - 18.767 mW, 26.154 mW
     - 18.975 mW, 26.485 mW
   * - Sign-off ``ir``, VDD and VSS
     - 0.21%, 0.21%
     - 0.21%, 0.24%
   * - Cells (``synth_cells``)
     - 77,696
     - 78,314
   * - Mutants, coverage
     - 28 of 30, 17 of 20; 98.48%, 97.90%
     - 27 of 30, 17 of 20; 98.29%, 97.55%

The routing row is the ``tool:`` row of 1.0 and 1.1: ``top_layer`` counts
the 59 bond pads' ports on TopMetal2. ``record`` wrote 18 figures to
runs/signoff.csv. Cell power rose by 0.21 mW, within the goal; the tree's
extra 2,170 hold buffers and the ring's synchronizers are the likely
cause, which was not measured by class.

Own checks
----------

``make -k own-checks`` after the whole run (``make signoff`` ended with
no failed target, 10:47 UTC after its 07:49 start): floorplan check
(utilization 52.9%) and its failing self-test, clock gating 96.7% (8,933
of 9,239 flops; 1.1 98.0%, the ring's new synchronizers run on the free
clock), xcheck, scan shift (both chains, traced length 4,526), full March
on the final netlist, SRAM enables (no fault), signal layers (105,477
nets, none above Metal5) and its failing self-test, and the pad list all
pass.

.. code-block:: text

   workload       total mW   SRAM mW   pads mW     cells mW   of full    limit  verdict
   full_load        32.943     0.915     7.867       24.161    100.0%        -  reference
   partial_load      5.952     0.047     2.333        3.572     14.8%      30%  PASS
   idle             11.359     0.047     7.888        3.424     14.2%      15%  PASS
   SRAM access power from the gated clock edges, full_load: 3.79 to 4.56 mW

   workload         net   drop mV    drop   limit
   bist             VSS     11.16   0.93%   1.60%
   full_load        VSS     11.14   0.93%   1.60%
   full_load_x1.25  VDD      6.56   0.55%   2.00%
   full_load_x1.25  VSS     13.93   1.16%   2.00%

Idle rose from 13.7% to 14.2% of full-load cell power, with 0.8 points left
to its limit.

Not run
-------

- ``signoff run --release`` was not run on this layout.
- ``make power-breakdown``, ``make clock-tree`` and the tree's power by
  workload were not run on this layout.
