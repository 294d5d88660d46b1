r16: clock tree for power, branch balance, lockups by branch, rtl pairing
=========================================================================

The layout was rebuilt from synthesis at 9529843, from the tree stage at
ee0063e and from the ECO stage at fca1270 (``make gds``, 8 threads); its
figures below are those of fca1270. The
outline is now written as numbers in the floorplan script (core
3523.68 x 3526.74 um, die 4277 um, from runs/r08).

Where the idle power goes
-------------------------

``make power-breakdown`` on the bf5a3ea layout (standard cells, typical
corner, the workloads' gate-level activity) split the cell power by class.
The sums equal report_power's to 0.001%.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - full_load
     - idle
   * - Clock-tree buffers
     - 12.831
     - 3.080
   * - Clock gates
     - 0.246
     - 0.082
   * - Balance delay cells
     - 0.170
     - 0.168
   * - Flops and lockup latches
     - 12.311
     - 1.306
   * - Hold delay cells
     - 0.524
     - 0.016
   * - Other logic
     - 7.694
     - 0.369
   * - Total
     - 33.776
     - 5.022

Of the idle tree power, 2.907 mW is in the 176 buffers above the clock
gates (135 of them ``sg13g2_buf_16``), which run in every workload. Below
the gates the builder had put 2,149 ``sg13g2_buf_16`` of 2,332 buffers,
whatever their load. 410 flops had an ungated clock, 207 of them in
``u_ring`` (0.525 mW in idle) and 102 in ``u_refresh`` (0.354 mW).

The same run showed that the 15.02% of runs/r15 came from rounding:
``scripts/power.tcl`` read report_power's JSON at three digits, and at six
digits idle is 5.022 of 33.776 mW, 14.87%. The power scripts now read six
digits.

Causes and fixes
----------------

- **Tree buffers.** The builder took ``sg13g2_buf_16`` for most of the tree
  whatever the buffer list said (1,408 of 2,240 with ``buf_4`` and
  ``buf_8`` listed). Each tree buffer now takes the smallest size that
  drives its net's estimated load (``sg13g2_buf_4`` up to 50 fF,
  ``sg13g2_buf_8`` up to 100 fF). The ECO stage upsizes any tree buffer
  whose sinks read over 0.12 ns on the extracted route. Slews estimated at
  placement are no guide for that: a trunk buffer that sign-off timed at
  0.10 ns read 0.57 ns there.
- **Gate outputs.** A unit's gate that fed two trees drove up to 1.1 mm of
  wire, the encoder's at a slew of 0.88 ns. Such a gate now gets a buffer
  beside it.
- **Branch balance.** The balance looked each register up by its timing
  name, which the database escapes where a bus index stands, so it never
  saw any register with an index. The SRAM read registers sat 1.2 ns
  before their SRAM and missed setup by 0.57 ns after the tree. The
  balance now counts every register, places each SRAM clock 1 ns before
  the registers' target, and puts its delay cells below the gate where one
  buffer follows it, so that they stop with the gate.
- **Registers clocked every cycle.** A synchronous reset over an enable hid
  the enable from Yosys's gating pass. Synthesis now moves such resets
  into the data path first, which gates 626 more registers (4,748 against
  4,122), the ring's configuration copies among them.

Clock power of the tree stage alone, report_power's clock group at the
typical corner with every clock running (estimated wires, so only a
comparison):

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock group
     - Tree cells
   * - bf5a3ea
     - 21.0 mW
     - 2,246 buf_16, 15 buf_4, 53 delay cells
   * - ``buf_4``, ``buf_8`` listed (trial)
     - 16.7 mW
     - 1,423 buf_16, 828 buf_8, 24 buf_4, 89 delay cells
   * - and ``-tree_buf``, ``-sink_clustering_buffer`` (trial)
     - 14.3 mW
     - 1,423 buf_16, 142 buf_8, 709 buf_4, 90 delay cells
   * - sized to load, balance on every register (this layout)
     - 9.8 mW
     - 161 buf_16, 408 buf_8, 1,900 buf_4, 374 delay cells

Hold at the scan inputs
-----------------------

The hold miss of runs/r15 was a chain hop from an SRAM read register
(``u_slice6.rdata[2]``, early bank branch) to a lane register of the
encoder, 1.7 ns later. The chains now group flops by clock branch (the gate
that a flop's clock passes last) and put a lockup latch at every hop
between branches: 168 latches. A latch that hands the bit from a late
branch to an early one takes half a cycle from the functional check of the
next scan input (a trial read -1.27 ns there) and its hold needs none, so
after the tree such latches are taken out again (2 on this layout, 28
before the balance was mended).

rtl comparison
--------------

Synthesis merged registers with the same next state (the RTL's
``u_refresh.phase[2]`` into ``pix_clk``) and recoded ``u_pkt``'s state
machine into unnamed flops, and the check left those without a partner.
Flops now carry ``keep`` from the start of synthesis, which stops the
merge while constant and unread ones still go, and synthesis runs with
``-nofsm``. ``signoff run --only rtl`` on the floorplan of that synthesis:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - rtl
   * - as before
     - 360 of 8,976 registers differ; 71 RTL and 17 netlist registers
       without a partner
   * - ``keep`` on flops
     - 77 of 9,035 differ (``u_pkt``'s recoded state, ``link_status``)
   * - and ``-nofsm``, and the reset move for gating
     - pass (62 of 30,549 points on random runs)

Static IR drop at 1.25 times full load
--------------------------------------

``make ir-bist`` now reports a third workload, full load at 1.25 times its
power. The static solve is linear in the load currents, so the script
scales the solved drop and the power of the full-load solve by 1.25 and
judges it against the plan's 2%, which is the 1.6% that full load itself is
held to. Setting every instance's power to 1.25 times its figure
(``set_pdnsim_inst_power``) was tried first: at 1.001 times it read 1.13%
where the unscaled solve read 0.57% on the bf5a3ea layout, since the grid
analysis then places each instance's current differently. Scaling the
SAIF's toggle counts left clock and leakage power out of the scale (43.5
for 44.6 mW).

The ECO route
-------------

The incremental route of a hold round stopped at the SRAM and pad pins
off the routing grid (runs/r15). The SRAM's signal pins are 0.26 um squares
on Metal2 whose x positions take every value modulo the 0.48 um track
pitch, so no placement of the macro puts them all on tracks. The ECO
keeps its full new route.

Runs that stopped
-----------------

- 9529843, tree stage: setup -0.572 ns after repair (TNS -19.5), the SRAM
  read registers 1.2 ns before their SRAM, which led to the balance fix
  above. The run was stopped in global routing.
- ee0063e, ECO stage: ``[ERROR DPL-0036] Detailed placement failed`` on
  ``hold22122`` and ``hold22209`` in the first legalisation, with the old
  cells locked. 4f21013's retry with every cell free stopped the same way
  at the placer's default reach (500 sites, 100 rows); fca1270 retries with
  a reach of 1 mm, and the two buffers moved 519 and 634 um.

Sign-off on the layout of fca1270
---------------------------------

``signoff run signoff/ddic.toml --only
slack,clocks,electrical,antenna,routing,drc,lvs,crossings,placement,macros,equiv,structure,rtl,goals,size,power,ir,grid,parasitics,corners,sdc,constrained,exceptions,gatesim
-j 4``. The ECO stage's own extraction read setup -0.013 ns on one endpoint
and hold +0.081 ns, 0 router violations, and 98 antenna nets after its new
route, 5 after the first round of diodes and 0 after the second.

.. list-table::
   :header-rows: 1

   * - Check
     - bf5a3ea (runs/r15)
     - fca1270
   * - slack
     - setup +0.041 ns; hold -0.070 / -0.065 / -0.049 ns on 1 / 1 / 3
       endpoints, every mode
     - setup -0.013 ns on 1 endpoint (``u_gather.flush_state[0]`` to the
       enable of clock gate ``_114406_``) in func and bist; hold met at
       every corner in every mode
   * - clocks
     - pass
     - fail: core_clk port registers 0.519 ns from their mean (limit
       0.5, ``u_refresh.pix_d[20]``); clock-pin slew 181.9 ps at typical
       on 8 of 9,176 pins (limit 150), the same register
   * - electrical
     - 6 slew and 5 capacitance pins at slow
     - 16 slew pins (worst SRAM ``u_slice4`` ``A_DIN[45]`` 2.034 ns) and
       10 capacitance pins (worst ``wire20951/X`` 578 fF) at slow
   * - antenna
     - 1 net, 266.6
     - **pass**
   * - rtl
     - 2 registers differ, 358 unmatched
     - **pass** (60 of 30,549 points on random runs)
   * - drc
     - pass
     - pass
   * - routing
     - top_layer only (bond pads, a ``tool:`` row)
     - the same
   * - equiv, structure, crossings, placement, macros, grid, ir, power,
       parasitics, corners, sdc, constrained, exceptions, gatesim, size
     - pass (those run)
     - pass

The electrical misses follow the legalisation: the hold buffers that found
no site near where repair put them moved by up to 634 um after the ECO's
last slew and capacitance repair, and one of them then drove
``u_slice4`` ``A_DIN[45]``. The clock misses are at one register group,
whose leaf was not upsized after legalisation. The ECO now repeats its
electrical and clock-pin slew repair after legalising (444f2c0).

Own checks on this layout (``make -k own-checks``): all pass. Floorplan
and scan targets; clock gating 98.0% of flops (8,997 of 9,178; was
95.4%); four-state reset simulation; scan shift through both chains (4,505
flops each, 98 and 68 lockup latches); the full March on the final
netlist; SRAM enables only on access; signal layers; the pad list equals
the database. ``make power-workloads``: idle 11.1% and partial load 11.9%
of full-load standard-cell power (2.922 and 3.120 of 26.295 mW). ``make
ir-bist``: at 1.25 times full-load power 0.67% on VDD and 1.05% on VSS
(limit 2%); full load 0.53% and 0.84%, BIST 0.43% and 0.83% (limit 1.6%).

ECO repeated after legalisation (444f2c0)
-----------------------------------------

The ECO stage was run again on the same route, with its slew, capacitance
and clock-pin slew repair repeated after legalising (limit 0.10 ns for the
clock pins, 105 tree buffers upsized). Its own extraction read setup
-0.172 ns on 3 endpoints and hold +0.083 ns; 109 antenna nets after the new
route, 5, 1 and 0 after three rounds of diodes; 0 router violations. The
same ``signoff run --only`` set (without goals) on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - fca1270
     - 444f2c0
   * - electrical
     - 16 slew and 10 capacitance pins at slow
     - 2 slew pins (``_124331_/Y``, ``_124332_/B1`` 2.746 ns for 2.507) and
       3 capacitance pins (worst ``u_slice6.rdata[34]_reg/Q`` 321.5 fF) at
       slow; typical and fast pass
   * - slack
     - setup -0.013 ns, 1 endpoint
     - setup -0.172 ns, 3 endpoints (TNS -0.195), the same clock gate
       enable first; hold met everywhere
   * - clocks
     - port registers 0.519 ns from their mean; clock-pin slew 181.9 ps
     - port registers 0.639 ns from their mean; clock-pin slew 195.5 ps,
       8 pins at typical
   * - drc, lvs
     - pass
     - pass (2,678 s and 3,552 s into the run)
   * - antenna, rtl, equiv, structure, crossings, placement, macros,
       grid, ir, power, parasitics, corners, sdc, constrained,
       exceptions, gatesim, size
     - pass
     - pass

Verdict of that run: SIGNOFF PARTIAL, 19 checks passed, open routing (the
``tool:`` row), slack, clocks and electrical.

The setup miss is the enable of clock gate ``_114406_``, launched by
``u_gather.flush_state[0]`` at 3.99 ns and captured by the gate at 2.36 ns:
the balance's delay cells stand below that gate, so its clock arrives
1.6 ns before the registers' (the path has 9.3 ns of logic with three
nets of 0.15 to 0.22 pF). The clock misses are the panel output registers:
the tree's leaf buffer that drives three of them stands 1.15 mm from them,
beside its dummy load, so they arrive late and at 195 ps of slew. Both want
a change in the tree stage (the balance's delay above a gate whose enable
path is long, and a leaf at the output registers), which a new tree stage
and route would have to prove.

Own checks on this layout: all pass. ``make power-workloads``: idle 11.3%
and partial load 12.1% of full-load standard-cell power (2.996 and 3.195
of 26.471 mW). ``make ir-bist``: at 1.25 times full-load power 0.70% on
VDD and 1.05% on VSS (limit 2%). Scan shift, the full March, SRAM enables,
signal layers and the pad list as on fca1270.

``make -j 2 handoff`` on the 444f2c0 layout built all 13 views (GDS, LEF,
both netlists, SPEF and a timing model for each corner, an SDC for each
mode) with their manifest; the models have 115 arcs each, worst clock to
output 11.300 / 7.091 / 4.899 ns at slow / typical / fast into the 15 pF of
``te``. The netlist without physical cells now keeps the antenna diodes.
