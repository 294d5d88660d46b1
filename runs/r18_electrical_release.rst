r18: the ECO's electrical repair at its causes, and the release run of 1.0
=========================================================================

The whole run of r17 left one open check beside the ``tool:`` routing row:
electrical, 6 slew pins and 2 capacitance pins at slow on the da9f420
layout. This record gives the causes found, the ECO changes of 2d3ce14 that
closed the check, and the release run made from a clean checkout of that
commit. Every stage ran at 8 threads.

Causes
------

- **The capacitance limit grows with drive.** The cell library's
  ``max_capacitance`` is 0.3 pF per unit of drive: ``sg13g2_sdfrbpq_1``
  0.3 pF, ``sg13g2_sdfrbpq_2`` 0.6 pF, ``sg13g2_buf_4`` 1.2 pF (read from
  the slow Liberty). r17 said that every pin carries the same 300 fF
  limit and that a stronger driver never mends a net over it; that was
  wrong. The ECO had split the loads of such drivers behind buffers, which
  added wire and the slew pins of r17 (``eco_split_1211/A``), where
  upsizing the driver mends the net in place.
- **Split buffers across a macro.** A split buffer aimed at a point
  between the driver and its loads was legalised on the far side of the
  line buffer SRAM, and the wire from a one-size ``sg13g2_o21ai_1`` went
  round the macro (r17).
- **Nets without an estimate.** ``repair_design`` made buffers (``wire22706``
  in r17) whose nets had no wire estimate when the ECO next read the
  limits.
- **The last legalisation moves drivers.** In a trial, an SRAM data input
  (``u_slice4`` ``A_DIN[42]``, slew 1.233 ns for 0.595) was driven by a
  ``sg13g2_buf_2`` that the legalisation after the second repair had moved
  189 um from its place; its route went round the SRAM.
- **Antenna rounds.** With three diode rounds, trial 1 ended with 4 antenna
  nets (``net13163``, ratio 278.9): the counts went 122, 8, 2, 4, as each
  round's diodes and reroutes made new long nets.

Changes (flow/eco.tcl, 2d3ce14)
-------------------------------

- Drivers within the capacitance margin (45%) of their limit are upsized
  where the library has a stronger cell of the same function; only gates
  with one size get their loads split.
- A split buffer or repeater stands beside its driver when the straight
  line from the driver to its loads' centre crosses an SRAM (sampled every
  5 um against the macro outlines).
- Every net that ``repair_design`` made gets the ECO's wire estimate
  before the limits are read.
- After the last legalisation, an SRAM input pin driven by a drive-1 or
  drive-2 cell over 300 um away gets a ``sg13g2_buf_4`` beside it, and the
  design is legalised and estimated again.
- Up to five antenna rounds.

Trials on the same route
------------------------

Each trial started from the route of the flow (the same ``route.odb``,
SHA-256 57a72985eb29...) in a build folder of its own and was judged with
``signoff run signoff/ddic.toml --only slack,clocks,electrical,antenna -j 4``.
The trial folders were not kept.

.. list-table::
   :header-rows: 1

   * - ECO
     - Electrical (slow)
     - Antenna
     - Slack
   * - da9f420 (r17)
     - 6 slew pins, 2 capacitance pins
     - pass
     - setup +0.342 ns, hold +0.058 ns
   * - trial 1: upsizing, beside the driver, estimates; 3 antenna rounds
     - 1 slew pin (``u_slice4`` ``A_DIN[42]``, 1.233 ns for 0.595)
     - **fail**: 4 nets (``net13163``, ratio 278.9)
     - setup +0.316 ns, hold +0.065 ns (ECO extraction)
   * - trial 2 (= 2d3ce14): with the SRAM input buffers and 5 rounds
     - **pass**, 28 of 28 items
     - **pass** (rounds: 125, 15, 4, 1, 1, 0 nets)
     - **pass**: setup +0.332 ns, hold +0.065 ns

Trial 1 took 2,425 s in its ECO stage. It upsized 1,038 drivers and placed
62 split buffers, 16 beside their driver; its first legalisation after
the repair failed (DPL-0036) and was done again with every cell free.

Release run of 1.0 (2d3ce14)
----------------------------

A clean clone of 2d3ce14 in a new folder with an empty HOME, on a
machine whose build folders were all new: ``make signoff
SIGNOFF_FLAGS=--record``, started 09:22 UTC.

Stage times (``build/ddic/stage_times.txt``): synthesis 85 s, floorplan 3,
scan 1, power grid 13, placement 184, tree 415, global route 260, route
1,215, ECO 2,800, final 7, GDS 84. The route database is equal byte for
byte (SHA-256 57a72985eb29...) to the one the working build and both
trials started from, built on the machine before.

The ECO stage (``build/ddic/eco.log``): routed setup -0.119 ns and hold
-3.657 ns before it; 1,038 drivers upsized for capacitance, 18 split
buffers and repeaters beside their driver, 1,212 and 92 hold buffers,
31 and 108 tree buffers upsized for clock-pin slew, 1 buffer at an SRAM
input; the first legalisation failed (DPL-0036) and was done again with
every cell free; antenna rounds 125, 15, 4, 1, 1, 0 nets; the new route
ended with 0 violations.

Whole run, ``signoff run signoff/ddic.toml -j 4 --record`` (its last check, drc,
ended 3,118 s into the run):

``SIGNOFF OPEN ddic (not signed off): 27 passed; open: routing; not
applicable: lock, frozen, rebuilt, levels, faults, record``

Routing is open only under its ``tool:`` row in ``signoff/pending`` (the
59 bond pads' ports on TopMetal2, counted as nets above Metal5; the
router's checker finds no marker; ``make signal-layers`` passes: 99,435
routed regular nets, none above Metal5).

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - slack, corners, clocks, electrical
     - setup +0.332 ns, hold +0.065 ns, every mode and corner; electrical
       28 of 28 items; clocks 33 of 33
   * - power, ir
     - 29.09 mW at typical, full load; static drop 0.25% on VDD, 0.27% on
       VSS (limit 1.6%)
   * - coverage, mutants
     - lines 98.5% (1,417 of 1,439), branches 97.9% (641 of 655); 28 of
       30 caught (all modules), 18 of 20 (control)
   * - drc, lvs, antenna
     - main deck and density rules pass (extra rules not run, as the
       configuration states for a design of over 10,000 cells); LVS
       matches with the kit's pads and SRAMs as black boxes; antenna passes
   * - rtl, equiv, gatesim
     - pass (rtl: 62 of 30,549 compare points on 20,000 random cycles, as
       the tool notes)
   * - goals
     - die 18.293 mm2, throughput 66.17 Mpx/s, refresh latency 8 cycles,
       no FIFO overflow
   * - record
     - 17 figures written to runs/signoff.csv (cell area 1.471 mm2, wire
       7.26 m, against 1.485 mm2 and 7.37 m in r17)

Own checks after it (``make -k own-checks``), all passing: floorplan check
(utilization 52.8% after scan and repair) and its self-test failing on the
altered input; clock gating 98.0% (8,997 of 9,178 flops); four-state
reset simulation; scan shift through both chains (4,505 flops each); the
full March on the final netlist; workload power (idle 13.0%, partial load
13.8% of 27.301 mW, limits 15% and 30%); static IR drop at 1.25 times
full load 0.69% on VDD and 1.26% on VSS (limit 2%), at full load 0.55%
and 1.01%, in BIST 0.46% and 1.00% (limit 1.6%); SRAM enables only on
access; ``make signal-layers`` and its self-test; ``doc/pads.rst`` equal
to a fresh copy from the final database.

``make -j 2 handoff`` in the same folder built all 13 views with their
manifest; the timing models have 115 arcs each, worst clock to output
10.980 / 6.901 / 4.776 ns at slow / typical / fast into the 15 pF of
``te``.

``signoff run signoff/ddic.toml --release -j 4 --out
build/signoff/release`` in the same folder: ``SIGNOFF FAIL ddic (not signed off): 28 passed; failed: routing`` (its last check, lvs, ended 3,594 s into the run; record 19 of 19 items pass against the committed runs/signoff.csv). A release run lets no row stay pending, so the ``tool:`` routing row fails it; every other check passes.

Still open
----------

- The ECO's new route is a full reroute; repaired paths move with it
  (here setup +0.204 ns before the route, +0.332 ns at sign-off).
- Mass upsizing leaves the first legalisation to its all-free fallback
  (DPL-0036 in both trials and the release run).
- The antenna rounds took five; three were not enough in trial 1.
