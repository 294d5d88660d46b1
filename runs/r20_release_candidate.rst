r20: the 1.1 candidate layout, full-load power recovered
========================================================

This record gives the second 1.1 layout, built as the release candidate
from a clean checkout: how its hold margins were set from the first 1.1
layout's route (r19), the ECO changes for the checks that r19 failed, the
layout's figures against release 1.0 (r18, rebuilt in r19) and the first
1.1 layout (r19), and its whole sign-off run, which fails the rtl
comparison, so that release 1.1 is not made.

Every flow stage ran at 8 threads; the measuring sessions at 4.

Hold margins from the 1.1 route
-------------------------------

``make hold-fall`` (``scripts/hold_fall.tcl`` and ``scripts/hold_fall.py``,
new in 94d7277) writes the hold slack of every register data pin at the
global-route stage, on the placement estimate that its hold repair reads,
and on the ECO's extraction of the route before its edits, each the worst
of the slow and fast corner under the repair stages' constraints without
the unit margins, and gives the fall between them by unit. Run with the
committed script on r19's build (flow of 05ff689 to 03b34ef, margins 0.55
at the arbiter, 0.5 at the FIFO, 0.3 in the encoder, 0.2 elsewhere):

.. code-block:: text

   unit             pins  under  grt min route min    50%    95%    99%    max margin
   u_enc            7720   7620    0.300     0.183  0.008  0.101  0.179  0.337  0.201
   u_fifo           1912   1637    0.500     0.164  0.012  0.360  0.374  0.396  0.460
   u_gather         1856   1750    0.009    -0.034  0.006  0.088  0.147  0.274  0.188
   u_refresh        1380   1307    0.076     0.160  0.004  0.050  0.123  0.236  0.150
   u_ring           1199   1110    0.200     0.158  0.006  0.050  0.080  0.531  0.150
   u_arb            1164   1082    0.551     0.284  0.032  0.227  0.303  0.381  0.327
   u_pkt             584    566    0.197     0.186  0.007  0.051  0.083  0.127  0.151
   u_merge_dec       574    572    0.201     0.176  0.017  0.067  0.079  0.112  0.167
   u_mbist           336    261    0.200     0.148  0.005  0.056  0.101  0.128  0.156
   u_slice2          288     94    0.231     0.216  0.018  0.150  0.239  0.239  0.250
   u_slice9          288    107    0.202     0.196  0.012  0.241  0.267  0.272  0.341
   u_slice8          288    136    0.291     0.280  0.013  0.193  0.245  0.275  0.293
   u_link_rx          98     65    0.201     0.075  0.004  0.177  0.295  0.295  0.277
   (other slices, reset synchronizers and glue: margins 0.118 to 0.240)

``under``: pins under 0.8 ns at global route, over which the quantiles
are taken; ``margin``: the 95% fall and 0.1 ns. The encoder's 95% fall is
0.101 ns, a third of its 0.3 ns margin, which had cost 0.744 mW of hold
delay cells at full load. The margins of HOLD MARGINS in
``flow/session.tcl`` are now that rule's, at least the 0.2 ns that every
register takes: the FIFO 0.46, the arbiter 0.33, the link receiver 0.28,
the core reset 0.22 and six slices 0.21 to 0.34; the encoder takes the
0.2 of every register. The scan data pins fall less than the functional
ones (encoder 0.037 against 0.131 ns for 95%, from the same lists), but a
margin is set on the clock pin, so it serves both.

The same script on the candidate layout (below) reads 95% falls of 0.093 ns
in the encoder, 0.350 at the FIFO and 0.203 at the arbiter: the rule gives
the same margins within 0.03 ns.

ECO changes, tried on r19's route
---------------------------------

Two ECO changes of 94d7277 answer r19's failing checks:

- Tree cells above link capture registers more than 0.4 ns before the
  link_clk mean get a delay cell at their input, for the shift that brings
  the register to 0.2 ns before the mean (``link_early_leaves``).
- A gate of one size only within 30% of its slew limit gets a buffer
  beside it (20% before). r19's ``_127133_`` (``sg13g2_o21ai_1``) drove
  a 670 um wire to ``_127134_`` at 2.576 ns against 2.507 at sign-off.

Both phases of the ECO of 94d7277 ran on r19's route database in a
folder of their own (edit 983 s, route 5,663 s, at 6 threads beside the
release build): the panel output registers came to -0.105 to +0.076 ns
from the core_clk mean (17 ``dlygate4sd3`` cells), 10 link delay cells,
85 one-size drivers buffered for slew, 65 hold buffers, and the route
phase ended without the Tcl error of r19. ``signoff run --only
slack,clocks,electrical -D layout=...`` on its final database: slack 45 of
45 items; clocks and electrical failed only on their pending rows, under
which nothing failed any more.

The candidate layout
--------------------

A clean clone of 94d7277 in a new folder with a new build folder, at
8 threads (``make gds``): synthesis 141 s, floorplan 6, scan 2, power grid
13, placement 314, tree 832, global route 582, route 2,602, ECO 4,737,
final 12, GDS 189. The clone was then brought to a64247b, which changes
only ``signoff/pending`` (the three rows that r19 needed, under which
nothing failed on this layout), the README and the design review; no flow
input changed, so ``make signoff SIGNOFF_FLAGS=--record`` rebuilt no stage. Synthesis: 77,779
cells, 201 clock gates.

The tree stage placed 932 hold buffers (r19: 1,259), global route 41 (62)
and upsized 680 drivers for capacitance (681).

ECO (``build/ddic/eco.log``, ``eco_counts.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r18)
     - First 1.1 layout (r19)
     - 1.1 candidate
   * - routed setup / hold before the ECO
     - -0.119 / -3.657 ns
     - -0.680 / -0.034 ns
     - -0.832 / -0.029 ns
   * - hold buffers (limit: half of 1.0's, 652)
     - 1,304
     - 53
     - 212
   * - drivers upsized for capacitance (limit 519)
     - 1,038
     - 123
     - 130
   * - legalisation
     - DPL-0036, every cell freed
     - untouched cells locked, no retry
     - untouched cells locked, no retry, no cell unlocked
   * - one-size drivers buffered for slew, drivers upsized for slew
     - not counted
     - 47, 28
     - 105, 36
   * - tree edits: clones, leaf buffers, upsized for clock-pin slew
     - 77, 200, 139
     - 81, 199, 70
     - 82, 171, 59
   * - panel and link delay cells
     - none
     - none
     - 17 (0.437 ns) and 10
   * - antenna rounds, router violations
     - 125, 15, 4, 1, 1, 0 nets; 0
     - 56, 1, 0 nets; 0
     - 50, 6, 0 nets (85 diodes); 0
   * - after the ECO (its own extraction)
     - +0.332 / +0.065 ns
     - +0.220 / +0.040 ns (sign-off)
     - +0.447 / +0.042 ns

The hold buffers rose from 53 to 212 as the pre-route margins fell: the
ECO now mends the endpoints that the route moved further than 95% of their
unit, as the margins intend.

The tree, before and after
--------------------------

``make clock-tree TREE_WORKLOADS="full_load=... idle=..."`` on the final
database (slow at 1.12 times nominal capacitance, power at typical with
the workloads' gate-level activity):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r19 rebuild)
     - First 1.1 layout (r19)
     - 1.1 candidate
   * - latest flop, slow
     - 4.950 ns
     - 3.838 ns
     - 3.738 ns (``u_core.u_arb.stage1_hit[0]_reg``)
   * - latest register, slow (a scan lockup latch at its falling edge)
     - 6.149 ns
     - not recorded
     - 4.859 ns (``scan_lockup_0_74``)
   * - register mean, flop spread, slow
     - 4.103 ns, 1.471 ns
     - 3.398 ns, 1.046 ns
     - 3.289 ns, 0.905 ns
   * - SRAM clock pins, slow min / mean / max
     - 3.019 / 3.434 / 3.935 ns
     - not recorded
     - 2.100 / 2.328 / 2.861 ns
   * - tree levels to a register, mean
     - 16.82
     - 14.43
     - 13.79
   * - tree cells (dummy loads), clock wire
     - 3,862 (980), 327 mm
     - 3,242 (806), 342 mm
     - 2,404 (0), 336 mm
   * - tree capacitance at typical, pins + wire
     - 93.55 pF
     - not recorded
     - 36.52 + 52.30 = 88.82 pF
   * - tree power at full load / idle
     - 7.283 / 2.041 mW
     - 6.309 / 1.894 mW
     - 5.995 / 1.826 mW
   * - of it above the gates, full load
     - 1.82 mW
     - not recorded
     - 1.612 mW

The latest registers are scan lockup latches at the falling edge of
core_clk, which the input pad passes 1.07 ns later than the rising one
(r19). The target of at most 4.5 ns is met by every flop (3.738 ns) and by
the lockup latches less that pad fall (4.859 ns with it).

Power by class, before and after
--------------------------------

``make power-breakdown`` (typical, extracted, the 16-line windows), mW:

.. list-table::
   :header-rows: 1

   * - Class
     - full_load 1.0
     - full_load r19
     - full_load 1.1 candidate
     - idle 1.0
     - idle 1.1
     - partial 1.0
     - partial 1.1
   * - tree buffers
     - 7.550
     - 6.949
     - 6.655
     - 2.333
     - 2.178
     - 2.475
     - 2.297
   * - clock gates
     - 0.242
     - 0.307
     - 0.309
     - 0.091
     - 0.093
     - 0.099
     - 0.102
   * - balance delay cells
     - 0.241
     - 0.126
     - 0.152
     - 0.148
     - 0.081
     - 0.151
     - 0.083
   * - flops and lockup latches
     - 11.646
     - 10.172
     - 10.228
     - 0.706
     - 0.707
     - 0.802
     - 0.787
   * - hold delay cells
     - 0.431
     - 1.305
     - 0.871
     - 0.013
     - 0.023
     - 0.012
     - 0.022
   * - other logic
     - 7.192
     - 5.909
     - 5.816
     - 0.248
     - 0.238
     - 0.219
     - 0.199
   * - total
     - 27.301
     - 24.768
     - 24.031
     - 3.537
     - 3.321
     - 3.758
     - 3.490

Hold delay cells by unit at full load, r19 against 1.1: encoder 0.744 to
0.344, link receiver 0.218 to 0.237, FIFO 0.158 to 0.142, arbiter 0.074 to
0.043, packet unit 0.059 to 0.053, gather 0.035 to 0.035. The encoder's
flops draw 6.523 mW (1.0: 7.957) and its other logic 3.782 mW (4.747).

``make power-workloads``: full load 24.031 mW of standard cells
(1.0: 27.301), idle 3.320 mW (13.8%, limit 15%), partial load 3.490 mW
(14.5%, limit 30%); totals with SRAMs (Liberty) and pads 32.307, 11.252
and 5.862 mW, and with the per-access SRAM estimate 35.18 to 35.95 mW at
full load.

Sign-off figures
----------------

``signoff run --only power,slack,clocks,electrical,goals -j 4`` on the
layout of 94d7277 (1,061 s; goals could not read the bench and size
figures, which --only left out):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r18)
     - 1.1 candidate
   * - ``cell_power_mw`` (goal at most 19.2)
     - 21.38 mW
     - 18.865 mW
   * - ``power_mw``, of it clock / sequential / combinational
     - 29.09; 7.02 / 8.93 / 5.43 mW
     - 26.002; 5.968 / 7.854 / 5.043 mW
   * - ``clock_latency_ns``, ``clock_skew_ns``
     - 4.10, 2.67
     - 3.289, 2.025
   * - port skew at slow: core_clk, link_clk (limits 0.5, 0.6)
     - pass
     - 0.250 ns, 0.379 ns
   * - setup / hold, every mode and corner
     - +0.332 / +0.065 ns
     - +0.447 / +0.042 ns

Worst paths
-----------

``make worst-paths`` on the candidate layout (OpenRCX, each mode and corner
in a session of its own):

.. code-block:: text

   mode   corner   setup ns    hold ns    violating
   func   slow        0.447      0.193        0 / 0
   func   fast        2.847      0.042        0 / 0
   shift  slow       10.452      0.373        0 / 0
   shift  fast       12.933      0.104        0 / 0
   bist   slow        0.447      0.193        0 / 0
   bist   fast        2.847      0.042        0 / 0

   func, slow, setup   link_d[7] -> u_core.u_link_rx.bytes[15]_reg                 0.447
   func, slow, hold    u_core.u_gather.ent_data[40]_reg -> u_core.u_gather.u_buf_a.u_sram  0.193
   func, fast, setup   link_d[7] -> u_core.u_link_rx.bytes[15]_reg                 2.847
   func, fast, hold    u_core.u_gather.u_buf_a.b_addr[7]_reg -> u_core.u_gather.u_buf_a.u_sram  0.042
   shift, slow, setup  link_d[10] -> u_core.u_link_rx.low_fall[10]_reg (link_clk fall)  10.452
   shift, slow, hold   u_core.u_gather.u_jobs.slot_pix[2][6]_reg -> u_core.u_enc.pixels[174]_reg  0.373
   shift, fast, setup  link_d[10] -> u_core.u_link_rx.low_fall[10]_reg (link_clk fall)  12.933
   shift, fast, hold   u_core.u_gather.u_jobs.slot_pix[2][6]_reg -> u_core.u_enc.pixels[174]_reg  0.104
   bist: as func

The slowest setup path is now the link capture, 0.447 ns at slow, where
r19's was an SRAM read in slice 5 (0.220 ns).

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at a64247b (its last
check, lvs, ended 6,097 s into the run, beside the measuring sessions
above and the ECO trial):

``SIGNOFF FAIL ddic (not signed off): 26 passed; failed: rtl; open:
routing; not applicable: lock, frozen, rebuilt, levels, faults, record``

Routing is open under its ``tool:`` row as in 1.0. Every other check that
passed in 1.0 passes, among them goals (6 of 6), clocks, electrical, slack,
power, drc, lvs (25 of 25), ir, antenna, equiv and mutants. The
``--record`` option wrote 18 figures to the clone's ``runs/signoff.csv``;
that file is not committed, since the run is not a release, and the
committed one stays release 1.0's.

The rtl comparison fails:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 8 of 9045 registers' next states differ from the RTL:
             u_core.u_enc.g_lane[0].u_lane0.index[1], u_core.u_enc.g_lane[0].u_lane0.index[2],
             u_core.u_enc.g_lane[0].u_lane1.index[1], u_core.u_enc.g_lane[0].u_lane1.index[2],
             u_core.u_enc.g_lane[1].u_lane0.index[1] and 3 more
           note: 12 registers of the RTL have no partner:
             u_core.u_enc.g_lane[0].u_lane0.pair_index[3][1], ... and 7 more

Cause: for the stage gates, eff4a55 wrote each pair register of
``blk_enc_lane`` in one assignment, ``pair_index[j] <= {2'(j),
odd_nearer[j]}``, so that the index's upper bits are registers that load
the constant ``j``. Synthesis tied or merged them, and from free start
states the RTL's copies may differ from the netlist's until the first
load, so the comparison cannot match the index registers that read them.
1.0 wrote them in an if-else and kept them as registers. The first 1.1
layout (r19) was never run through rtl, so this was not seen before.

The fix (bf02a34) stores only the odd-entry bit (``pair_odd``) and forms
the index from the pair's number in the winner selection. It changes the
RTL, so the candidate layout is not released, and the layout with the fix
is not built in this record. With the fix, in a copy of the tree with a
build folder of its own: the ``blk_enc`` unit bench passes for 2, 3 and 4
lanes (its hold check watches ``pair_odd``); ``signoff run --only
design,bench,mutants,coverage`` passes (bench 13 of 13 items, mutants 28 of
30 and 17 of 20, lines 98.48%, branches 97.90%); ``make scan``, then
``signoff run --only rtl,equiv`` with the scan database copied as that
build's ``final.odb``: equiv passes (6 of 6 items), and rtl passes (7 of 7 items, 638 s; 48 of
30,517 compare points rest on its 20,000 random cycles, as its note
says). This is the synthesized and scan-stitched netlist, not a layout.

Own checks and hand-off
-----------------------

The own checks, after the whole run (``make -k own-checks`` inside ``make
signoff``, which ended with exit 0 after 8,715 s in all): floorplan check
and its failing self-test; clock gating 98.0% (9,019 of 9,200 flops, unit
7,391, group 6,926); four-state reset simulation passes; scan shift through
both chains of the final netlist (4,505 flops each); full March on the
final netlist passes; power workloads pass (figures above); static IR drop
at full load 0.35% VDD and 0.31% VSS, at 1.25 times full load 0.43% and
0.39% (limit 2%), in BIST 0.32% and 0.29% (limit 1.6%); SRAM enables only
on access in all three workloads; every routed regular net (104,552) on
Metal1 to Metal5, and its failing self-test; ``doc/pads.rst`` matches the
final database.

``make -j 2 handoff`` in the clone (222 s): all 13 views; worst clock to
output 9.768 / 6.153 / 4.260 ns at slow / typical / fast (1.0: 10.980 /
6.901 / 4.776), every model with 115 arcs.

The layout picture is ``runs/r20_final.png`` (``make picture-final`` in the
clone); the README keeps release 1.0's.

Still open
----------

- Release 1.1 is not made: the layout with the lane fix has to be built
  from a clean checkout and run through the whole sign-off, the own checks,
  the hand-off and ``signoff run --release``.
- The lane fix passed rtl on the scan netlist only; the tree, repairs and
  ECO of a new layout are not yet compared with it.
- ``signoff run --release`` was not run on this layout, which fails rtl.
- The latest register is a scan lockup latch at 4.859 ns (its falling
  edge, 1.07 ns of it the input pad's slower fall); the 4.5 ns target is
  read on flops.
- The extra DRC rules were not run, as in 1.0.
- The routing ``tool:`` row stands.
