r16: clock tree for power, branch balance, lockups by branch, rtl pairing
=========================================================================

The layout was rebuilt from synthesis at 9529843, from the tree stage at
ee0063e and from the ECO stage at 4f21013 (``make gds``, 8 threads). The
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
