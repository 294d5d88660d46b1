Runs
====

Each row is a run that decided something. The record named in the last
column gives the reports, the cause and what followed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Record
   * - 340f224
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 78,854
     - r01_first_synthesis
   * - 7603d82
     - global placement
     - -4.904
     - -1442.8
     - -0.381
     - not routed
     - not run
     - 78,854
     - r03_placement_timing
   * - 7603d82 (trial)
     - global route of the placement above
     - 
     - 
     - 
     - 787
     - not run
     - 
     - r04_global_route_trial
   * - d16468c
     - global placement
     - -7.209
     - -545.2
     - -0.363
     - not routed
     - not run
     - not counted
     - r03_placement_timing
   * - e69ee2e
     - global placement with timing repair
     - +0.164
     - 0
     - -0.397
     - not routed
     - not run
     - 76,817
     - r03_placement_timing

   * - 3426c12, 5ecbe87, 6fd6c8a
     - own checks on the e69ee2e placement and the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - r05_own_checks

   * - 48cb07e
     - global placement and a trial global route, SRAMs along the edges
     - -0.135
     - -0.135
     - -0.370
     - 0
     - not run
     - 76,817
     - r06_edge_floorplan
   * - 78b01d8, 1a02499
     - clock tree and global route
     - +0.195
     - 0
     - -0.402
     - 0
     - not run
     - 76,817
     - r07_clock_tree
   * - 3cb06ea
     - detailed route, GDS, first sign-off
     - -0.438
     - see record
     - -0.322
     - 0 (router: 0 violations)
     - not finished
     - 76,817
     - r09_first_signoff
   * - 3cb06ea
     - own checks on the final netlist and layout
     -
     -
     -
     -
     -
     -
     - r10_own_checks_final

   * - d2e4b3c
     - make signoff from a clean checkout: GDS, own checks, whole sign-off
       run stopped by the out-of-memory killer
     - -0.438
     - see record
     - -0.322
     - 0 (router: 0 violations)
     - not finished
     - 76,817
     - r11_clean_signoff
   * - 20b17b0, e7ddd79
     - ECO stage on the routed layout, one round with a new route
     - -0.054
     - -0.093
     - -0.620 (shift -1.713)
     - 0 (router: 0 violations)
     - not run
     - 
     - r12_routed_eco
   * - ee9ca64 to cb004a5
     - register arrays keep their names; flow again from synthesis with the
       ECO stage in the chain, to GDS
     - -0.119
     - see record
     - -0.236
     - 0 (router: 0 violations)
     - see record
     - 77,299
     - r13_names_eco_chain
   * - d2e4b3c layout; 53da2bb on the cb004a5 layout
     - whole sign-off runs: -j 6 stopped by the out-of-memory killer, -j 3
       with the extra rules stopped by hand after 3 h 20 min, -j 4 without
       them stopped by hand after 2 h 39 min (DRC open, LVS and timing not
       printed)
     - 
     - 
     - 
     - 
     - AFil.g2, M2.a, M2.b
     - 
     - r13_names_eco_chain
   * - 782b5e9 (cb004a5 layout)
     - whole sign-off run to a verdict (4 h 13 min, -j 4, with --record):
       SIGNOFF FAIL, the failed checks failing only on stale pending rows;
       clean-checkout rebuild: same databases, same GDS by strmcmp
     - -0.119
     - -0.347
     - -0.236
     - 0 (router's checker: 19,573 markers, see record)
     - AFil.g2 5, M2.a 8, M2.b 9
     - 77,299
     - r14_whole_run_verdict
   * - bf5a3ea
     - ECO stage with 0.1 ns margins, fill cells widest first, database
       saved before extraction; flow rebuilt from synthesis to GDS;
       ``signoff run --only`` of the layout checks; trial clock tree of
       smaller buffers; a hold round that keeps the route, stopped in the
       router
     - +0.041
     - 0
     - -0.070
     - 0 (router's checker: no marker)
     - pass
     - 77,299
     - r15_eco_margins
   * - fca1270
     - clock tree sized for power, branch balance on every register,
       lockups by clock branch, names kept through synthesis; flow rebuilt
       from synthesis to GDS; ``signoff run --only`` of the layout, timing,
       power and netlist checks; own checks
     - -0.013
     - -0.013
     - +0.081
     - 0 (router's checker: no marker)
     - pass
     - 76,345
     - r16_power_tree
   * - 444f2c0
     - ECO with its electrical and clock-pin slew repair repeated after
       legalisation, on the route of ee0063e; ``signoff run --only`` and
       own checks
     - -0.172
     - -0.195
     - +0.083
     - 0 (router's checker: no marker)
     - pass
     - 76,345
     - r16_power_tree
   * - 6e0aced
     - tree stage with leaves for far sinks and balance delay above gates
       with short enable slack; route; ECO judged by ``signoff run
       --only slack,clocks,electrical``; clean clone equal through route
     - -0.029
     - -0.063
     - +0.048
     - 0
     - not run
     - 76,345
     - r17_ports_electrical
   * - da9f420 (96baae1)
     - ECO with panel port step, load splitting, repeaters, 0.2 ns setup
       margin; whole ``signoff run`` with ``--record`` (SIGNOFF OPEN:
       electrical and the ``tool:`` routing row) and own checks
     - +0.342
     - 0
     - +0.058
     - 0 (router's checker: no marker)
     - pass
     - 76,398
     - r17_ports_electrical
   * - 2d3ce14 (trials 1 and 2, own build folders)
     - ECO on the flow's route: trial 1 (upsizing, buffers beside the
       driver, estimates, 3 antenna rounds) failed antenna on 4 nets and
       electrical on 1 SRAM input pin; trial 2 (SRAM input buffers, 5
       rounds) passed ``--only slack,clocks,electrical,antenna``
     - +0.332
     - 0
     - +0.065
     - 0
     - not run
     - 76,398
     - r18_electrical_release
   * - 2d3ce14 (release 1.0)
     - ECO electrical at its causes; clean checkout, whole flow, whole
       ``signoff run`` with ``--record`` (SIGNOFF OPEN: only the
       ``tool:`` routing row), own checks, hand-off views, ``--release``
     - +0.332
     - 0
     - +0.065
     - 0 (router's checker: no marker)
     - pass
     - 76,398
     - r18_electrical_release
   * - 4bcd5f1 (rebuild of 1.0)
     - flow to the final database in a folder of its own, for the tree
       table and the power breakdown of release 1.0
     - +0.332
     - 0
     - +0.065
     - 0
     - not run
     - 76,345 synthesized
     - r19_power_tree
   * - 05ff689 to 03b34ef (first 1.1 layout)
     - encoder stage gates, tree stage and pre-route hold and capacitance
       repair, ECO counts; ``signoff run --only
       power,slack,clocks,electrical,bench,goals``: clocks (port skew),
       electrical (one slew pin) and ``cell_power_mw`` 19.437 fail
     - +0.220
     - 0
     - +0.040
     - 0
     - not run
     - 77,779 synthesized
     - r19_power_tree
   * - 94d7277, sign-off run at a64247b (1.1 candidate, clean checkout)
     - GDS, whole ``signoff run``, own checks, hand-off; hold margins from
       r19's route, ECO link and slew fixes; ``cell_power_mw`` 18.865
       (goal 19.2); SIGNOFF FAIL on rtl (constant pair-index registers of
       eff4a55), routing open under its ``tool:`` row
     - +0.447
     - 0
     - +0.042
     - 0
     - pass
     - 77,779 synthesized
     - r20_release_candidate
   * - 30cf260, from a clean checkout of b640443 (release 1.1)
     - GDS, ECO fix stage, whole ``signoff run`` (SIGNOFF OPEN, 27 passed,
       routing open under its ``tool:`` row), own checks, hand-off;
       ``--release`` FAIL on the ``tool:`` routing row only; ``cell_power_mw`` 18.767 (goal 19.2); before the fix
       stage the same layout failed slack (-0.025 / -0.034 ns) and
       electrical (one SRAM output at 67.1 fF)
     - +0.048
     - 0
     - +0.064
     - 0
     - pass
     - 77,647 synthesized
     - r21_release
   * - b7f72ea, a new build folder on 8337f47 (release 1.2)
     - GDS at 12 threads, ECO fix stage with one scan hop swapped, whole
       ``signoff run`` (SIGNOFF OPEN, 28 passed, routing open under its
       ``tool:`` row), own checks, hand-off; ``cell_power_mw`` 18.975 (goal
       19.2); idle 14.2%;
       crossings had failed once on the route stage's database
     - +0.233
     - 0
     - +0.095
     - 0
     - pass
     - 78,265 synthesized
     - r22_release
   * - 0d428a0 (the drop-flag mend, later taken out)
     - placement failed in legalisation after setup repair (DPL-0036, one
       rebuffer at the ``pix_d[23]`` pad beyond the placer's reach); with
       the retry of 1ed8415 it placed, and the run was stopped in the tree
       stage when 3eaf12c changed the RTL
     - 
     - 
     - 
     - 
     - 
     - 78,377 synthesized
     - r23_release
   * - ce7ccb2, a new build folder on 1ed8415 (release 1.3)
     - GDS at 12 threads, whole ``signoff run`` (SIGNOFF OPEN, 28 passed,
       routing open under its ``tool:`` row), own checks, hand-off;
       ``cell_power_mw`` 18.898 (goal 19.2); idle 13.4%; 24 damaged-header
       cases pass with OVF 0
     - +0.217
     - 0
     - +0.080
     - 0
     - pass
     - 77,553 synthesized
     - r23_release
   * - 77dfbd8, a new build folder on 06f779c (release 1.4)
     - GDS at 12 threads, whole ``signoff run`` (SIGNOFF OPEN, 28 passed,
       routing open under its ``tool:`` row), own checks, hand-off, clock
       tree and power breakdown; ``cell_power_mw`` 19.021 (goal 19.2);
       idle 13.4%; 30 damaged-header cases pass with OVF 0
     - +0.294
     - 0
     - +0.074
     - 0
     - pass
     - 79,317 synthesized
     - r24_release
   * - 6533881, a new build folder (rings 5.0 um apart)
     - fix stage with two SRAM pins over their slew limit (0.728 and
       0.606 ns against 0.595 ns) after a buffer beside a driver at its
       largest size; its whole run stopped before a verdict
     - +0.045
     - 0
     - +0.079
     - 0
     - 
     - 79,317 synthesized
     - r25_release
   * - d11ccad, the fix stage of 75e341c on the ECO database of 6533881
       (release 1.5)
     - GDS at 12 threads, whole ``signoff run`` (SIGNOFF OPEN, 29 passed,
       routing open under its ``tool:`` row; drc with the TopMetal2 own
       deck, faults 1 of 1), own checks, hand-off, clock tree and power
       breakdown; ``cell_power_mw`` 19.026 (goal 19.2); idle 13.5%
     - +0.174
     - 0
     - +0.080
     - 0
     - pass
     - 79,317 synthesized
     - r25_release
   * - 312a772, a new build folder (window commands lost on the link start
       the discarding)
     - GDS at 12 threads and a whole ``signoff run``: drc failed (23
       markers, M2.a, M2.b, M3.a, M3.b) and routing (17,137 Min_Area
       markers on Metal2) where the fix stage, with nothing to mend, had
       saved the database after its extraction
     - +0.297
     - 0
     - +0.002
     - 0
     - fail
     - 79,297 synthesized
     - r26_release
   * - 312a772 on a copy whose ``windows.versions.hex`` is the one that
       ``make windows-now`` writes
     - ``signoff run --only design,bench,mutants,coverage``: 8 of 8 bench
       runs; coverage 98.056% and 97.432%; mutants 27 of 30 and 17 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - r26_release
   * - fe8f1d4, the stages to the ECO of 312a772 and the fix stage of
       40c7cf2 (release 1.6)
     - GDS at 12 threads, whole ``signoff run`` (SIGNOFF OPEN, 25 passed;
       routing open under its ``tool:`` row, and bench, gatesim, coverage
       and mutants under the rows of the locked ``windows`` case), own
       checks, hand-off, clock tree and power breakdown; ``cell_power_mw``
       18.874 (goal 19.2); idle 13.9%; 35 damaged-header cases pass with
       OVF 0
     - +0.297
     - 0
     - +0.002
     - 0
     - pass
     - 79,297 synthesized
     - r26_release
   * - d68b673, the sources (a burst cut inside any packet body and a
       DCS long write of another command with a CRC error start the
       discarding; the errors and windows files copied)
     - ``signoff run --only lock,design,bench,mutants,coverage,faults``:
       all six pass, 8 of 8 bench runs; coverage 98.31% and 97.70%;
       mutants 27 of 30 and 17 of 20; 43 damaged-header cases pass with
       OVF 0, and the 8 new ones fail on the pkt of 312a772
     - 
     - 
     - 
     - 
     - 
     - 
     - r27_release
   * - cdae301, a new build folder on ecb7934 (release 1.7)
     - GDS at 12 threads, whole ``signoff run`` (SIGNOFF OPEN, 29 passed,
       only routing open under its ``tool:`` row), own checks, hand-off,
       clock tree and power breakdown; ``cell_power_mw`` 18.861 (goal
       19.2); idle 13.9%
     - +0.169
     - 0
     - +0.054
     - 0
     - pass
     - 78,461 synthesized
     - r27_release
   * - 34e4072, a new build folder on a new machine (release 1.7 rebuilt)
     - GDS at 12 threads, every figure and the picture as in r27;
       ``signoff run`` in two parts (sources; layout), routing open under
       its ``tool:`` row, the layout part FAIL on three bench goals whose
       figures the other part measured; own checks as in r27
     - +0.169
     - 0
     - +0.054
     - 0
     - pass
     - 78,461 synthesized
     - r28_rebuild

The bench and the mutation check are recorded in r02_mutants.

``signoff.csv`` holds the main figures of the whole run in r27 (release 1.7;
1.6's are in r26 and in git at fe8f1d4, 1.5's in r25 and at d11ccad, 1.4's in r24 and at 77dfbd8, 1.3's in r23 and at ce7ccb2, 1.2's in r22 and at b7f72ea, 1.1's in r21 and at 30cf260, 1.0's
in r18 and at 2d3ce14). It is
written by the ``signoff`` command (``make signoff-run
SIGNOFF_FLAGS=--record``), and its ``record`` check compares later whole
runs with it (within 2%).
