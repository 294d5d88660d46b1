r14: first whole sign-off run with a verdict, and the clean-checkout rebuild
===========================================================================

Commit 782b5e9 (flow as at cb004a5; later commits change only the sign-off
configuration, the make file's sign-off target and documents). Layout: the
one in runs/r13, 77,299 synthesized cells, ECO stage in the chain.

Whole run
---------

``make signoff-run SIGNOFF_FLAGS=--record`` (``signoff run
signoff/ddic.toml -j 4 --record``, the kit's extra DRC rules left out), from
08:37 to 12:50, 4 h 13 min, with the clean-checkout rebuild below beside it
until 11:45. Main process 23.0 GB at most; the KLayout decks 3.0 to 5.8 GB
each, Magic's LVS extraction 3.6 GB, timing sessions up to 4.4 GB. Nothing
was killed.

Verdict: ``SIGNOFF FAIL ddic (not signed off): 18 passed; failed: macros,
ir, lvs, clocks, sdc, record; open: rtl, routing, antenna, drc, slack,
electrical``.

The six failed checks failed only on their pending rows: each check passed
every item of its own and failed with "nothing fails under the pending row:
remove the row", because the rows were written before these checks had
judged this layout. The rows are now removed, so the same layout would read
OPEN. Checks and their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (seconds into the run)
     - Figures
   * - lock, design, size, bench, structure, coverage, equiv, placement
     - pass (up to 384)
     - lines 98.1%, branches 97.4%
   * - gatesim, mutants
     - pass (815, 1,687)
     - mutants 90% (all modules and control)
   * - power, crossings
     - pass (3,750, 3,771)
     - 33.64 mW at typical, full load: clock 11.53, sequential 9.61,
       combinational 5.41, pads 6.46, macros 0.64, leakage 0.04
   * - rtl
     - open (9,280)
     - 2 registers differ (``u_refresh.h_region``, ``v_region``), 347
       undecided, 71 RTL and 17 netlist registers without a partner
   * - drc
     - open (10,502)
     - AFil.g2: 5 windows of 800 um at 21.5 to 24.7% Activ (limit 25%);
       M2.a 8 and M2.b 9 markers; other main-deck rules and every metal
       density rule pass
   * - grid, ir
     - pass (10,527, 11,341)
     - static drop 0.32% (3.8 mV), limit 1.6%
   * - antenna
     - open (13,162)
     - 8 nets; worst 480.20 (Metal2 at ``fanout21633/A``, net
       ``u_core.bank_rdata[172]``) and 474.31 (``fanout12906/A``); limit 200
   * - parasitics, corners, constrained, exceptions
     - pass (13,480 to 14,342)
     -
   * - electrical
     - open (13,491)
     - at slow in every mode 5 slew pins (worst SRAM ``u_slice3``
       ``A_ADDR[6]`` 0.824 ns for 0.595) and 10 capacitance pins (worst
       ``wire21565/X`` 404.3 fF for 300); that pin is also over at typical
       (362 fF) and fast (319.8 fF)
   * - slack
     - open (13,504)
     - setup -0.119 ns at slow (``h_count[1]`` to ``pix_d[20]``, 6
       endpoints) in func and bist; hold -0.236 / -0.157 / -0.101 ns at slow
       / typical / fast (``u_slice6.rdata[2]`` to a lane ``pair_distance``
       scan input; 9 / 19 / 22 endpoints) in every mode
   * - clocks, sdc, macros, lvs
     - pass on their items (14,343 to 15,118)
     - clock latency 3.64 ns at slow (core_clk), clock-pin slew 144 ps;
       LVS matches with the kit's pads and SRAMs as black boxes
   * - routing
     - open (15,163)
     - router's checker: Min_Area on Metal2 (17,293), Metal3 (1,798),
       Metal4 (477); Metal_Spacing on Metal2 at 5 places; top_layer: 59
       nets above Metal5
   * - goals; record
     - pass; 17 figures written to ``runs/signoff.csv``
     -

The slack figures equal the ECO stage's own extraction to the picosecond
(setup -0.119, hold -0.236 / -0.157 / -0.101 ns; runs/r13).

Causes found in the reports
---------------------------

- routing, Min_Area: the ECO stage (``flow/eco.tcl``) runs
  ``extract_parasitics`` before it saves ``eco.odb``, and extraction drops
  the router's patches (the check's own note says so). The DRC deck flags
  no minimum-area rule on this GDS. Next: save the database and DEF before
  the extraction.
- routing, top_layer: the 59 nets are the signal pads' nets; each is
  flagged at its bond pad's centre (for example ``core_clk`` on TopMetal2 at
  2024.0, 4172.0 um), where the port's pin is the bond pad's TopMetal2
  shape. The signal wires themselves run on Metal2 to Metal5 (wire lengths
  by layer in the report: none on Metal1, TopMetal1 or TopMetal2). Not yet
  decided: the bond pad's LEF pin has shapes on Metal2 to TopMetal2.
- drc, M2.a and M2.b: 15 of the 17 markers lie on the top edge of the
  south-row SRAMs (y = 1001.21 to 1001.38 um). The DEF of ``net13956`` (to
  ``u_slice6`` ``A_DIN[25]``) shows the cause at one of them: the route
  comes down on Metal2 at x = 1574.40, jogs to x = 1574.16 at y = 1001.28
  and ends at the pin at y = 1001.21, so the wire's edge stands 10 nm
  beside the pin's edge (width and notch markers). The same pin of the
  north-row SRAM above it is reached at x = 1574.12 and has no marker. The other
  two M2.b markers are in the logic and are also among the routing check's
  five spacing markers.
- drc, AFil.g2: the five windows are where the rows hold few cells. The
  route and ECO stages fill the rows with ``sg13g2_fill_2`` and
  ``sg13g2_fill_1`` only (21.5% and 15.7% Activ), and the GDS fill keeps
  off every cell, fill cells too. The middle 600 um of the worst window
  (400 to 1200, 1200 to 2000 um; 21.5%) holds 99,375 ``sg13g2_fill_2`` and
  no other cell. ``sg13g2_fill_8`` and ``sg13g2_fill_4`` carry 28.8% and
  26.4% Activ (the kit's GDS, inside the cell boundary).
- rtl: Yosys's FSM pass, run on the flattened RTL as in the check's
  optimised read (``synth -run coarse:fine``), marks only
  ``u_pkt.packet_class`` and ``u_mbist.state`` as state machines, so the two
  region registers are not recoded in the reference; the synthesized
  netlist keeps them as ``h_region[0..1]`` and ``v_region[0..1]``. The cause
  of the difference is still not found.

Clean-checkout rebuild
----------------------

``git clone`` of 782b5e9 into a new folder with its own, empty build folder,
then ``make gds`` (8 threads, beside the whole run): synth 219 s, floorplan
10, scan 4, pdn 21, place 603, cts 861, grt 475, route 3,581, eco 4,858
(both sessions in one make step, with the whole run's DRC and timing
beside it), final 38, gds 486. Every database (synth, floorplan, scan, pdn,
place, cts, grt, route, eco_placed, eco, final) and ``final.def`` are
byte-identical to the ones the whole run judged; the GDS files differ in
their bytes, and KLayout's ``strmcmp`` finds no difference between them
(exit 0). The whole run above therefore judged the layout that ``make``
builds from a clean checkout.

Not run here
------------

The own checks (``make own-checks``) were not run again: the layout is the
one they ran on in runs/r13. The kit's extra DRC rules were left out.
