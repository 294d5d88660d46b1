Release 1.0
===========

Version 1.0 of ``ddic`` is commit 2d3ce14. Its figures come from one
release run (run record r18): a clean clone of that commit, with an empty
HOME, on a machine whose build folders were new, built every stage with
``make signoff SIGNOFF_FLAGS=--record`` (synthesis to the filled GDS, the
whole ``signoff run``, the own checks), then ``make -j 2 handoff`` and
``signoff run signoff/ddic.toml --release -j 4``.

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic
(not signed off): 27 passed; open: routing``. The release run reads:
``SIGNOFF FAIL ddic (not signed off): 28 passed; failed: routing`` (its last check, lvs, ended 3,594 s into the run; record 19 of 19 items pass against the committed runs/signoff.csv). A release run lets no row stay pending, so the ``tool:`` routing row fails it; every other check passes.

Signed off by the whole run (each check passes): design, size,
structure, bench, equiv, placement, crossings, coverage, antenna, grid,
gatesim, parasitics, electrical, slack, corners, power, constrained,
clocks, sdc, exceptions, rtl, macros, ir, mutants, lvs, drc, goals.

Open
----

- ``routing``, item ``top_layer`` (row in ``signoff/pending``, reason
  starting ``tool:``): the check counts the 59 signal ports, which are the
  bond pads' pins on TopMetal2, as nets above Metal5. The router's checker
  finds no marker. ``make signal-layers`` stands in: every routed regular
  net of the final DEF lies on Metal1 to Metal5 (99,435 nets, none above).
- The kit's extra DRC rules were not run (``decks.extra_rules = false``,
  as the configuration allows for a design of over 10,000 cells).

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup and hold, every mode and corner
     - +0.332 ns, +0.065 ns
   * - Power at typical, full load (sign-off)
     - 29.09 mW
   * - Workloads (standard cells)
     - full load 27.301 mW; idle 13.0%, partial load 13.8% (limits 15%,
       30%); totals 36.355 / 6.141 / 11.472 mW with SRAMs and pads
   * - Static IR drop
     - sign-off 0.25% VDD, 0.27% VSS; 1.25 times full load 0.69% VDD,
       1.26% VSS (limit 2%); BIST 0.46% and 1.00% (limit 1.6%)
   * - Throughput, refresh latency, FIFO overflows
     - 66.17 Mpx/s, 8 core cycles, 0
   * - Coverage, mutants
     - lines 98.5%, branches 97.9%; 28 of 30 and 18 of 20 caught
   * - Die, cells
     - 4277 x 4277 um (18.293 mm2); 76,398 cells after synthesis
   * - Hand-off
     - 13 views; worst clock to output 10.980 / 6.901 / 4.776 ns at slow /
       typical / fast into 15 pF
