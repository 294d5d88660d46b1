r28: release 1.7 rebuilt on a new machine
==========================================

Release 1.7 (cdae301, runs/r27) was built again from the committed files,
on a new machine whose build folder held nothing, to see that ``make``
gives the same layout and to try the routing row, open under ``tool:``,
once more with the sign-off of this machine (``signoff`` 1.6d, the version
of r27). The commit is 34e4072, whose RTL, constraints and flow are those
of cdae301; only documents differ.

The layout
----------

``make final`` at 12 threads and then ``make gds``, started at 07:21 UTC.
Stage times: synthesis 201 s, floorplan 9, scan 2, power grid 20,
placement 544, tree 1,010, global route 775, route 2,541, ECO 4,709, fix
stage 413, final 15, GDS 271. The machine is slower than r27's (synthesis
106 s there); ``.ci/run`` on a clean clone ran beside the first 26 minutes.

Every figure that the flow writes is the one in r27:

.. code-block:: text

   cts: setup 0.065 ns (TNS 0.000), hold -0.047 ns (TNS -0.361)   6534 hold buffers
   grt: setup 0.097 ns (TNS 0.000), hold -0.251 ns (TNS -58.430)   52 hold buffers
   route: 0 routing violations, antennas after repair: 4 nets
   eco counts, edit phase: hold_buffers 346, setup_resized 10, design_buffers 132,
     capacitance_upsized 125, near_limit_upsized 7, slew_upsized 30, slew_buffers 101,
     clones 83, leaf_buffers 177, clock_slew_upsized 72, sram_output_buffers 297,
     sram_input_buffers 6, legalise_retries 0, cells_unlocked 0
   after the ECO: setup 0.169 ns (0 endpoints), hold 0.054 ns (0 endpoints)
     slow: setup 0.169 ns, hold 0.229 ns
     fast: setup 2.805 ns, hold 0.054 ns
     typ: setup 1.942 ns, hold 0.126 ns
   eco fix: setup, hold, slew and capacitance met at every corner, database saved unchanged

The routed picture, scaled as ``make picture-final`` scales it, equals
``runs/final.png`` pixel for pixel (ImageMagick ``compare -metric AE``: 0);
the two files' bytes differ, the pixels do not, so the committed picture
was left as it is.

The sign-off
------------

The sign-off ran in two parts, each with its own ``--out``, so that the
checks of the sources could run beside the flow: the checks that need no
layout, ``signoff run --only lock,design,bench,coverage,mutants,faults -j
2``, from about 07:50 UTC, and then every other check on the layout, ``signoff
run --only ... -j 4``, from 10:17 UTC after the GDS. Neither is a whole
run. The part of the sources:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        13 of 13 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 953 s
   PASS  faults       1 of 1 items passed, 87 s
   SIGNOFF PARTIAL ddic (not signed off): 6 passed

The layout part, with ``make -k own-checks`` beside it from 10:43 UTC:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  crossings    8 of 8 items passed, 248 s
   PASS  antenna      1 of 1 items passed, 681 s
   PASS  placement    3 of 3 items passed, 871 s
   PASS  grid         11 of 11 items passed, 1328 s
   PASS  gatesim      16 of 16 items passed, 1964 s
   PASS  parasitics   3 of 3 items passed, 2794 s
   PASS  electrical   28 of 28 items passed, 2808 s
   PASS  slack        45 of 45 items passed, 2819 s
   PASS  power        5 of 5 items passed, 2823 s
   PASS  macros       11 of 11 items passed, 2826 s
   PASS  corners      15 of 15 items passed, 2842 s
   PASS  exceptions   3 of 3 items passed, 3206 s
   PASS  constrained  26 of 26 items passed, 3206 s
   PASS  clocks       33 of 33 items passed, 3207 s
   PASS  sdc          31 of 31 items passed, 3207 s
   PASS  rtl          7 of 7 items passed, 3358 s
   PASS  ir           2 of 2 items passed, 3612 s
   OPEN  routing      5 of 6 items passed, 6409 s
   PASS  lvs          25 of 25 items passed, 7307 s
   PASS  drc          4 of 4 items passed, 7766 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        3 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=78461 power_mw=25.813 setup_slack_ns=0.16864
     hold_slack_ns=0.054469 timed_endpoints=59041 cell_power_mw=18.861 ...
   SIGNOFF FAIL ddic (not signed off): 23 passed; failed: goals; open: routing;
     not applicable: frozen, rebuilt, levels; not run: lock, design, bench, coverage, mutants, faults

The layout part reads SIGNOFF FAIL, on ``goals``: its three bench goals
(``bench_link_mpx_s``, ``bench_refresh_latency_cycles``,
``bench_fifo_overflows``) found no figure, since the bench, which measures
them, ran in the other part (66.17 Mpx/s, 8 cycles, 0 overflows there, as
in r27); the other three goals passed. This comes from splitting the run;
no whole run was made on this layout, so this record gives no verdict of
its own, and release 1.7's stays that of r27. The ``record`` check
compared this part's figures with ``runs/signoff.csv`` and passed 16 of
16.

The routing row is open as in r27 and every release before: ``top_layer``
counts the 59 bond pads' ports on TopMetal2 as nets above Metal5 (the
``tool:`` row; ``make signal-layers`` stands in). The sign-off's static IR
drop reads 0.22% on VDD and 0.25% on VSS, as in r27.

The six mutant survivors are those of r27. The figures are r27's:
``synth_cells`` 78,461, setup +0.169 ns and hold +0.054 ns, ``power_mw``
25.813 and ``cell_power_mw`` 18.861, coverage 98.31% of lines and 97.70%
of branches, mutants 27 of 30 and 17 of 20.

Beside the layout part, ``make -k own-checks`` ran on the rebuilt layout
and exited 0, each check's bad input failing as it must, with the figures
of r27: clock gating 96.7% (8,936 of 9,242 flops); scan chains of 4,528
and 4,527 flops; the full March on the final netlist; SRAM enables;
105,333 routed nets, none above Metal5; no TopMetal2 space marker (411
polygons, 257 wide parts).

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

Not run on this layout: the hand-off views, ``make clock-tree`` and ``make
power-breakdown``, ``signoff run --release`` and the kit's extra DRC rules.
