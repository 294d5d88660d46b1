r17: far sinks, gate enables, panel port registers and the ECO's electrical repair
==================================================================================

The three timing rows left open in runs/r16 (a clock gate's enable, the
panel output registers' clock, a few slew and capacitance pins) were worked
at their causes in the tree stage (6e0aced) and the ECO stage (da9f420 and
after). Every stage ran at 8 threads in ``build/ddic``; the tree, global
route and route stages ran once, at 6e0aced, and each ECO round below
starts from that route.

Tree stage (6e0aced)
--------------------

- **Far sinks.** The builder's upper buffers drove some sinks directly:
  ``clkbuf_3_7_0__057345_``, a level-3 buffer of the panel output branch,
  drove ``u_refresh.pix_d[17]`` and ``pix_d[20]`` from 1.15 mm away. The
  tree stage now gives each group of sinks over 200 um from their tree
  buffer (at most 8, spanning at most 100 um) a leaf buffer at its centre:
  151 leaves. Sinks over 150 um from their driver fell from 398 (on 155
  nets) to 147 (on 94). The balance target rose from 5.6 to 5.909 ns.
- **Gate enables.** The balance put its delay cells below a gate where one
  buffer follows it, which left the gate's own clock up to 1.6 ns before
  the registers that compute its enable. A gate whose enable has less than
  1 ns of setup slack during the balance now takes the delay above it. After
  the stage's repair, ``_114406_`` (the r16 miss) reads +0.300 ns at its
  enable with its delay above the gate, and no gate enable is negative
  (estimated wires).
- Stage figures: tree 453 s, setup +0.130 ns and hold +0.022 ns after
  repair (estimated); global route 236 s, 0 overflow; route 1,103 s, 0
  violations, 8 antenna nets after its diode round.

A clean clone of 6e0aced, built with ``make signoff`` and an empty HOME,
gave synthesis, placement, tree, global-route and route databases equal
byte for byte (SHA-256) to the working build's. It was stopped in its ECO
stage once the ECO changed.

ECO rounds on that route
------------------------

Each round was judged with ``signoff run signoff/ddic.toml --only
slack,clocks,electrical -j 4``.

.. list-table::
   :header-rows: 1

   * - ECO
     - slack
     - clocks
     - electrical (slow, every mode)
   * - 6e0aced
     - setup -0.029 ns on 3 endpoints (``u_refresh.rr_valid`` to
       ``u_arb.write_select[4]``); hold +0.048 ns
     - clock-pin slew passes (105.3 ps at most); panel registers up to
       0.638 ns after the core_clk mean (``pix_d[20]`` at 4.710, mean
       4.072; 3 of 27 over 0.5)
     - 4 capacitance pins (``u_slice6.rdata[23]_reg/Q`` 326.2 fF)
   * - panel step before the clock edits, load splitting (trial)
     - setup -0.045 ns on 3 endpoints, the same path
     - pass
     - 4 capacitance pins (``u_slice6.rdata[43]_reg/Q`` 319.8 fF)
   * - da9f420
     - **pass**: setup +0.342 ns, hold +0.058 ns
     - **pass**
     - 6 slew pins (``eco_split_1211/A`` 2.767 ns, limit 2.507) and 2
       capacitance pins (``u_slice6.rdata[55]_reg/Q`` 305.9 fF,
       ``wire22706/X`` 301.5 fF)

What each round found:

- The ECO's list of drivers over the slew or capacitance limit looked each
  pin's instance up by its timing name, which the database escapes where a
  bus index stands: of the four drivers over the limit at sign-off on the
  r16 layout it found one. It now tries the escaped name and stops when a
  listed pin has no instance.
- Every pin of the cell library carries the library's default capacitance
  limit, 300 fF, so a stronger driver never mends a net over it. (Wrong:
  the limit is 0.3 pF per unit of drive; runs/r18 corrects it.) The ECO
  now splits the loads of such a driver into two groups, each behind a
  buffer between the driver and the group, and keeps upsizing for slew.
- The route moves capacitance. Of the 907 nets at 150 to 240 fF on the
  tree stage's route, the ECO's new route read 0.98 times as much at the
  median, 1.16 at the 90th percentile, 1.42 at the 99th and 1.60 at most
  (SPEF of the ECO's extraction before and after, slow corner). The
  capacitance margin is now 35%; slew keeps 20%.
- The setup miss: ``_065987_``, a ``sg13g2_nand2_2``, stands 1.39 mm from
  its only load and was routed at 328 fF, 1.2 ns of delay. Weak drivers
  (drive 1 or 2) with a load over 800 um away and under 0.5 ns of setup
  slack now get a buffer halfway to their far loads (14 of them), and the
  ECO's setup margin is 0.2 ns: the route took 0.13 ns from the path that
  had 0.1 ns.
- The panel output registers: the ECO measured them before its clock edits
  at -0.037 to +0.220 ns against a mean of 4.939 ns; after the edits (leaf
  buffers, tree buffers upsized for slew) the mean was 4.094 ns and the
  registers +0.274 to +0.529 ns. The step now runs after every clock edit,
  and it made ``clkdelay_276``, on the chain above all 27 registers, a
  ``dlygate4sd1``: 0.367 ns earlier, 0.162 ns from the mean at most by the
  ECO's estimate.

Remaining electrical pins on the da9f420 layout
-----------------------------------------------

- ``_124294_`` (``sg13g2_o21ai_1``, one size only) drove the split buffer
  ``eco_split_1211`` placed halfway to its load, through 163 fF of routed
  wire: 2.77 ns of slew at both ends.
- ``u_slice6.rdata[55]_reg/Q`` drives two local loads and two 1.1 mm away,
  at 305.9 fF; it was under the 35% margin on the first route.
- ``wire22706``, a ``sg13g2_buf_1`` that the ECO's ``repair_design`` made,
  drives loads 1.78 mm apart at 301.5 fF: its net had no estimate when the
  ECO read the limits.

A trial ECO on the same route placed split buffers a third of the way from
the driver and gave ``repair_design``'s nets the ECO's wire estimate before
the limits were read (run in a separate build folder, not committed). Its
extraction read setup +0.294 ns and hold +0.058 ns; sign-off read slack and
clocks as passing and electrical worse: 13 slew pins (``eco_split_1599/A``
2.953 ns, driven by ``_124306_``, another ``sg13g2_o21ai_1``) and 1
capacitance pin (``u_slice6.rdata[55]_reg/Q`` 319.8 fF). Both
``sg13g2_o21ai_1`` drivers stand at x = 3492 to 3497 um, y = 1171 to
1175 um, with their loads 420 um above them; the split buffer aimed at a
third of the way was legalised to y = 1432 um, and the wire between them
was routed at 163 fF or more. Between them stands the line buffer SRAM
``u_refresh.u_buf_b.u_sram`` (x 3213 to 3899 um, y 1199 to 1419 um): the
placer put the panel output multiplexers below it and the panel output
registers above it, so the wire goes round or over the macro. That is
where the next electrical work starts (the placement of the panel output
path, or a buffer beside any weak driver whose net crosses a macro); the
flow keeps the da9f420 ECO.

Whole sign-off run (da9f420 flow, pending rows at 96baae1)
-----------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in ``build/ddic`` (the stages
above; each stage's stamp matched its committed inputs), ``signoff run
signoff/ddic.toml -j 4 --record``, 04:00 to 04:53, then the own checks.

Verdict: ``SIGNOFF OPEN ddic (not signed off): 27 passed; open: routing,
electrical; not applicable: frozen, rebuilt, levels, faults, record``. Both
open checks fail only under their pending rows: electrical as in the table
above (6 slew and 2 capacitance pins at slow, typical and fast pass), and
routing's ``top_layer`` item, the bond pads' ports (a ``tool:`` row, tried
again with signoff 1.6d, unchanged).

.. list-table::
   :header-rows: 1

   * - Check (seconds into the run)
     - Figures
   * - lock, design, size, structure, bench, placement, equiv, antenna,
       crossings, coverage, grid (up to 278)
     - lines 98.5%, branches 97.9%
   * - parasitics, slack, power, corners, constrained, clocks, sdc,
       exceptions (638 to 1,045)
     - setup +0.342 ns, hold +0.058 ns, every mode and corner; 29.14 mW
       at typical, full load
   * - rtl, gatesim, macros, ir (1,203 to 1,776)
     - static drop 0.25% on VDD, 0.27% on VSS (limit 1.6%)
   * - mutants (2,297)
     - 28 of 30 caught (all modules), 18 of 20 (control)
   * - drc, lvs (2,463, 3,130)
     - main deck and density rules pass; LVS matches with the kit's pads
       and SRAMs as black boxes
   * - goals
     - die 18.293 mm2, throughput 66.17 Mpx/s, refresh latency 8 cycles,
       no FIFO overflow
   * - record
     - 17 figures written to runs/signoff.csv

Own checks after the run (``make -k own-checks``): floorplan and scan
targets pass and the floorplan check's self-test fails on its altered
input; clock gating 98.0% of flops (8,997 of 9,178); four-state reset
simulation passes; scan shift through both chains (4,505 flops each); the
full March on the final netlist; SRAM enables only on access. ``make
power-workloads``: idle 13.0% and partial load 13.8% of full-load
standard-cell power (3.544 and 3.764 of 27.359 mW; limits 15% and 30%),
up from 11.3% and 12.1% on the 444f2c0 layout. ``make ir-bist``: at 1.25
times full-load power 0.69% on VDD and 1.23% on VSS (limit 2%); full load
0.55% and 0.99%, BIST 0.45% and 0.98% (limit 1.6%).

``make -j 2 handoff`` on this layout built all 13 views with their
manifest; the timing models have 115 arcs each, worst clock to output
10.941 / 6.877 / 4.760 ns at slow / typical / fast into the 15 pF of
``te``.

At 4e61898 the leaf, split and repeater buffers are made by one
procedure (``buffer_loads`` in flow/session.tcl) and the link and panel
port steps read one ``delay_chain``. The tree stage rebuilt from the same
placement gave a byte-identical database, and the ECO's edit phase from the
same route a byte-identical ``eco_placed.odb``; its route phase, which that
change does not touch, was not rerun.
