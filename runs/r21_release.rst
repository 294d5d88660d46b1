r21: release 1.1
================

This record gives the release run of 1.1: the layout of the lane fix
(bf02a34) built from a clean checkout, the ECO route's last misses and the
stage that mends them (``make eco_fix``, 30cf260), the whole sign-off run,
the own checks, the hand-off and ``signoff run --release``, with the
figures against release 1.0 (r18) and the 1.1 candidate (r20).

Every flow stage ran at 8 threads; the measuring sessions at 4.

The layout
----------

A clean clone of b640443 in a new folder with a new build folder, at
8 threads (``make gds``): synthesis 178 s, floorplan 7, scan 3, power grid
16, placement 403, tree 985, global route 579, route 2,449, ECO 3,936,
final 12, GDS 209. Synthesis: 77,647 cells (65,721 logic, 9,010 flops,
201 clock gates); the sign-off's count (``synth_cells``) is 77,696.

The tree stage inserted 4,552 hold buffers at its repair and ended at
setup -0.001 ns, hold -0.014 ns (r20: 932, with hold -0.706 ns left to the
global-route stage); global route inserted 31 and upsized 678 drivers for
capacitance (r20: 41 and 680).

ECO (``build/ddic/eco.log``, ``eco_counts.txt``): routed setup / hold
-0.611 / +0.020 ns before it; 204 hold buffers, 131 drivers upsized for
capacitance, 95 one-size drivers buffered and 33 upsized for slew, 77
clones, 171 leaf buffers and 61 tree buffers upsized for clock-pin slew,
16 panel and 9 link delay cells, 296 SRAM output buffers; legalisation with
every untouched cell locked, no retry, no cell unlocked; 2 antenna rounds
(100 diodes), no router violation. Its last repair read setup +0.124 ns
and hold -0.002 ns on estimated wires; after its new route of every net:

.. code-block:: text

   after the ECO: setup -0.025 ns (1 endpoints), hold -0.034 ns (7 endpoints)
     slow: setup -0.025 ns, hold 0.113 ns
     fast: setup 2.812 ns, hold -0.034 ns
     typ: setup 1.931 ns, hold 0.007 ns

First whole run, on the ECO's database
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the clone, on that layout (its
last check, lvs, ended 5,093 s into the run; the own checks after it were
stopped, since the layout was to change):

``SIGNOFF FAIL ddic (not signed off): 25 passed; failed: slack,
electrical; open: routing``

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
             u_core.u_slice0.u_bank.u_sram/A_DOUT[9] 67.14 fF (at most 64)
           (the same pin in shift and bist)
   FAIL  slack        41 of 45 items passed
           fail setup/func/slow_1p08V_125C: -0.025042 ns,
             u_core.u_refresh.rr_addr[11]_reg/Q to u_core.u_arb.bank_wdata[26]_reg/D
           fail hold/func/fast_1p32V_m40C: -0.034362 ns,
             u_core.u_refresh.buffer_addr[1]_reg/Q to u_core.u_refresh.u_buf_b.u_sram/B_ADDR[1];
             7 of 20110 endpoints miss
           (the same two in bist)
   PASS  rtl          7 of 7 items passed, 2308 s

The rtl comparison, which failed on r20's layout, passes on the layout of
the lane fix. Every other check that 1.0 passed passes; ``cell_power_mw``
reads 18.766 mW and goals 6 of 6.

The setup path runs from a refresh address register through 20 cells and
a hold delay cell (``hold23193``, ``sg13g2_dlygate4sd3_1``, 0.674 ns) to
the arbiter's write data; its ``sg13g2_nand2_2`` drives 277 fF at 1.357 ns
of slew. The hold misses are the refresh line buffer's read address
registers, which drive the SRAM's B_ADDR pins directly (0.147 ns from
clock to Q at fast) against its 0.293 ns hold time. The SRAM pins get no
blanket hold margin (0.05 ns in the ECO), and the ECO's last placement
steps after its last hold repair left one of them at -0.002 ns.

The ECO fix stage
-----------------

``flow/eco_fix.tcl`` (``make eco_fix``, between the ECO and the final
views) extracts the routed ECO, mends pins within 10% of their slew or
capacitance limit (pads left out), then setup and hold at three corners,
legalises with every untouched cell locked and routes again; a database
that meets all of these is saved unchanged. Three runs on the ECO's
database of this layout:

1. Only the nets of the changed cells taken up, the other wires kept: the
   router stopped on DRT-1010 (non-orthogonal wire) at 35 nets at the SRAM
   pin rows. An own scan of the database found 3,717 nets whose wires hold
   an extended point (the router's reach to an off-grid pin), every one of
   them at an SRAM or pad pin.
2. The 3,793 nets at SRAM and pad pins taken up as well: the router's
   first pass counted 814,501 violations, and its second stayed there; the
   run was stopped.
3. Every net routed again on its guides, as the ECO stage does, with
   margins of 0.2 ns for setup and 0.08 ns for hold for what that route
   moves (the ECO's route had taken 0.149 ns of setup and 0.032 ns of
   hold): 1 SRAM output buffer, 3 drivers upsized for slew (SRAM inputs
   within 10% of 0.595 ns), 3 cells resized for setup, 32 hold buffers;
   598 cells free to move; before the route setup +0.203 and hold
   +0.080 ns; 1 antenna round (21 diodes), no router violation; after it:

.. code-block:: text

   after the fix: setup 0.048 ns (0 endpoints), hold 0.064 ns (0 endpoints)
     slow: setup 0.048 ns, hold 0.262 ns
     fast: setup 2.813 ns, hold 0.064 ns
     typ: setup 1.933 ns, hold 0.137 ns
   eco fix: 0 pins over their slew or capacitance limit, pads left out

The route took 0.155 ns of setup from the same arbiter path again
(``u_core.u_arb.bank_wdata[26]_reg``, 0.203 to 0.048 ns).

The stage is committed at 30cf260, which changes the Makefile,
``flow/eco_fix.tcl``, ``flow/final.tcl`` and the README only; the clone was
brought to it with the third run's content, so no stage before it ran
again. ECO hold buffers in all: 204 and 32, 236 (limit 652); capacitance
upsizes 131 and 1 buffer (limit 519).

Worst paths
-----------

``make worst-paths`` on the final database (OpenRCX, each mode and corner
in a session of its own):

.. code-block:: text

   mode   corner   setup ns    hold ns    violating
   func   slow        0.048      0.262        0 / 0
   func   fast        2.813      0.064        0 / 0
   shift  slow       10.361      0.262        0 / 0
   shift  fast       12.899      0.064        0 / 0
   bist   slow        0.048      0.262        0 / 0
   bist   fast        2.813      0.064        0 / 0

   func, slow, setup   u_core.u_refresh.rr_addr[11]_reg -> u_core.u_arb.bank_wdata[26]_reg      0.048
   func, slow, hold    u_core.u_gather.u_jobs.slot_pix[0][38]_reg -> u_core.u_enc.pixels[158]_reg  0.262
   func, fast, setup   link_d[10] -> u_core.u_link_rx.bytes[22]_reg                             2.813
   func, fast, hold    u_core.u_gather.u_jobs.slot_pix[1][4]_reg -> u_core.u_enc.pixels[172]_reg   0.064
   shift: setup from the link_clk falling capture, hold as func
   bist: as func

The tree
--------

``make clock-tree`` on the final database (slow at 1.12 times nominal
capacitance):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r19 rebuild)
     - 1.1 candidate (r20)
     - 1.1
   * - latest flop, slow
     - 4.950 ns
     - 3.738 ns
     - 3.434 ns (``u_core.u_arb.slot_data[0][33]_reg``)
   * - latest register, slow (a scan lockup latch at its falling edge)
     - 6.149 ns
     - 4.859 ns
     - 4.426 ns (``scan_lockup_0_89``)
   * - register mean, flop spread, slow
     - 4.103 ns, 1.471 ns
     - 3.289 ns, 0.905 ns
     - 3.018 ns, 1.167 ns
   * - SRAM clock pins, slow min / mean / max
     - 3.019 / 3.434 / 3.935 ns
     - 2.100 / 2.328 / 2.861 ns
     - 1.815 / 2.069 / 2.608 ns
   * - tree levels to a register, mean
     - 16.82
     - 13.79
     - 13.36
   * - tree cells (dummy loads), clock wire
     - 3,862 (980), 327 mm
     - 2,404 (0), 336 mm
     - 2,341 (0), 333 mm
   * - tree capacitance at typical, pins + wire
     - 93.55 pF
     - 36.52 + 52.30 = 88.82 pF
     - 36.57 + 51.93 = 88.50 pF

Power
-----

``make power-workloads`` (typical, extracted, the 16-line windows), inside
the own checks:

.. code-block:: text

   workload       total mW   SRAM mW   pads mW     cells mW   of full    limit
   full_load        32.540     0.915     7.709       23.917    100.0%        -
   partial_load      5.819     0.047     2.330        3.442     14.4%      30%
   idle             11.211     0.047     7.886        3.278     13.7%      15%

SRAM access power from the gated SRAM clock edges (estimate): 3.79 to
4.56 mW at full load, so the full-load total with it is 35.42 to
36.19 mW. Against the 1.1 candidate (r20): full load 24.031, idle 3.320
(13.8%), partial 3.490 mW (14.5%). ``make power-breakdown`` and the tree's
power by workload were not run on this layout; r20 gives them for the
candidate, whose tree this layout shares.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at 30cf260 (it ran
the fix stage's saved result through the final views and GDS; the whole
run's last check, drc, ended 6,773 s into the run, its density deck alone
3,227 s; the hand-off ran beside it):

``SIGNOFF OPEN ddic (not signed off): 27 passed; open: routing; not
applicable: lock, frozen, rebuilt, levels, faults, record``

Passed: design, size, structure, bench (13 of 13 items), equiv, antenna,
crossings, coverage, gatesim, placement, grid, power, parasitics, rtl (7
of 7), electrical (28 of 28), slack (45 of 45), corners, ir, macros, clocks
(33 of 33), constrained, exceptions, sdc, mutants, lvs (25 of 25), drc and
goals (6 of 6). Routing is open under its ``tool:`` row only (top_layer,
the 59 bond pads' ports). ``lock`` is not applicable in a clone outside
the project's workspace, as in r18.

Figures: ``cell_power_mw`` 18.767 mW, ``power_mw`` 26.154 mW, setup
+0.048146 ns, hold +0.064227 ns, ``synth_cells`` 77,696, cell area
1.5388 mm2, wire 7.429 m, link 66.17 Mpx/s, refresh latency 8 cycles, no
FIFO overflow. ``--record`` wrote these 18 figures to ``runs/signoff.csv``,
which is committed with this record.

Own checks and hand-off
-----------------------

``make -k own-checks`` inside ``make signoff`` (the whole ``make signoff``
ended with exit 0 after 10,117 s): floorplan check (utilization 52.9%,
75 pads on their edges) and its failing self-test (bank 4 turned MX);
clock gating 98.0% (9,019 of 9,200 flops, unit 7,391, group 6,926);
four-state reset simulation passes; scan shift through both chains of the
final netlist (4,505 flops each, 9,522 cycles); full March on the final
netlist passes; power workloads pass (above); static IR drop:

.. code-block:: text

   workload         net   total mW  cells mW   SRAM mW   drop mV    drop   limit
   bist             VDD     22.863     5.946    16.538      5.55   0.46%   1.60%
   bist             VSS     22.863     5.946    16.538      8.04   0.67%   1.60%
   full_load        VDD     25.899    23.917     0.915      6.12   0.51%   1.60%
   full_load        VSS     25.899    23.917     0.915      8.02   0.67%   1.60%
   full_load_x1.25  VDD     32.374    29.896     1.143      7.65   0.64%   2.00%
   full_load_x1.25  VSS     32.374    29.896     1.143     10.03   0.84%   2.00%

SRAM enables only on access in all three workloads; every routed regular
net (104,492) on Metal1 to Metal5 with no unread via, and its failing
self-test; ``doc/pads.rst`` matches the final database. The sign-off's
own ``ir`` read 0.21% on VDD and VSS.

``make -j 2 handoff`` beside the whole run (172 s): all 13 views; worst
clock to output 9.616 / 6.035 / 4.163 ns at slow / typical / fast
(``scan_out[0]`` at the largest load; r20: 9.768 / 6.153 / 4.260), every
model with 115 arcs.

The layout picture is ``runs/final.png`` (``make picture-final`` in the
clone); 1.0's is kept as ``runs/r18_final.png``.

CI (``.ci/run`` in a clean clone of 30cf260, empty HOME) passed in
1,075 s beside the release run.

Release run
-----------

``signoff run signoff/ddic.toml --release -j 4 --out`` (a folder of its
own) in the clone, started when the whole run's verdict was written, beside
the own checks; it ended after 5,986 s (drc last):

``SIGNOFF FAIL ddic (not signed off): 28 passed; failed: routing``; not applicable: lock, frozen, rebuilt, levels, faults

Every check passes but routing, whose ``tool:`` row a release run does not
let stand; record 20 of 20 items against the whole run's
``runs/signoff.csv``.

Still open
----------

- The routing ``tool:`` row stands: ``signoff 1.6d`` (``--only routing`` on
  r20's layout, 410 s) still counts the 59 bond pads' ports on TopMetal2
  as nets above Metal5; ``make signal-layers`` stands in.
- The extra DRC rules were not run, as in 1.0.
- The ECO's new route of every net moves setup by up to 0.155 ns on the
  arbiter's write data path, so its margins cannot promise a clean result;
  ``make eco_fix`` mends what is left with one more route of every net,
  and is itself judged only by its after-route summary and the sign-off.
- Incremental routing of a routed database does not work on this design
  (DRT-1010 at off-grid SRAM and pad pins; over 800,000 violations with
  those nets taken up), so every fix costs a full detailed route.
