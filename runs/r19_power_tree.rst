r19: the core_clk tree and the encoder's clock for release 1.1
==============================================================

Release 1.0 (2d3ce14, r18) spends 7.02 of its 21.38 mW of sign-off cell
power in the clock network, and its routed ECO placed 1,304 hold buffers
and upsized 1,038 drivers. This record gives what we measured on the 1.0
layout, the causes we found, the changes made for release 1.1 and the
first layout built with them. Every stage ran at 8 threads, the trials of
the tree stage at 4.

The 1.0 layout was rebuilt from 4bcd5f1 (the same flow as 2d3ce14) in a
folder of its own: its route database is equal byte for byte to r18's
(SHA-256 57a72985eb29...), and its ECO ended at setup +0.332 ns and hold
+0.065 ns as in r18.

The tree of release 1.0
-----------------------

``make clock-tree TREE_WORKLOADS=...`` on the 1.0 final database
(extracted, slow corner at 1.12 times nominal capacitance; power at
typical with the activity of the bench's ``full_load`` and ``idle``
windows, simulated on the tree-stage netlist and annotating 98.0% of the
pins):

.. list-table::
   :header-rows: 1

   * - Sink class (core_clk)
     - Count
     - Slow min / mean / max (ns)
     - Typical mean (ns)
   * - SRAM clock pins
     - 28
     - 3.019 / 3.434 / 3.935
     - 2.202
   * - registers behind a gate
     - 7,355
     - 3.479 / 4.098 / 6.149
     - 2.632
   * - ungated registers
     - 83
     - 4.437 / 4.582 / 5.893
     - 2.918
   * - panel output registers
     - 27
     - 3.987 / 4.133 / 4.318
     - 2.636

The latest flop is ``u_core.u_slice5.read_last_reg`` at 4.950 ns (slow),
and the flops spread over 1.471 ns. The latest registers are scan lockup
latches, timed at the falling edge, which the input pad delays by
1.07 ns more than the rising one (6.149 ns). A gated register passes 13 to
20 tree cells (16.87 on average), and 2,747 of them pass two gates.

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Trunk
     - Below a gate
     - Leaf
   * - buffers buf_4 / buf_8 / buf_16
     - 35 / 21 / 29
     - 272 / 172 / 143
     - 1,274 / 338 / 1
   * - balance delay cells
     - 41
     - 411
     - 0
   * - clock gates
     - 0
     - 129
     - 0
   * - dummy loads of the builder
     - 5
     - 186
     - 789
   * - wire (mm), Metal2 / 3 / 4 / 5
     - 6.6 / 13.7 / 11.2 / 8.4
     - 40.5 / 63.3 / 21.5 / 9.8
     - 72.3 / 67.9 / 11.6 / 0.3
   * - capacitance at typical, pins + wire (pF)
     - 1.32 + 5.91
     - 15.05 + 20.96
     - 25.99 + 24.32

The tree draws 7.28 mW at full load, 1.82 mW of it above the gates, and
2.04 mW in idle, where only 0.15 mW is below the gates. The trunk alone
holds 40 mm of wire, since it reaches the 83 ungated registers and the
unit gates across the whole field.

Power by class, before
----------------------

``make power-breakdown`` on the 1.0 final netlist (typical, extracted,
the workloads' gate-level activity of 4bcd5f1's layout, which reproduces
r18's 27.301, 3.758 and 3.537 mW):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - full_load
     - partial_load
     - idle
   * - tree buffers
     - 7.550
     - 2.475
     - 2.333
   * - clock gates
     - 0.242
     - 0.099
     - 0.091
   * - balance delay cells
     - 0.241
     - 0.151
     - 0.148
   * - flops and lockup latches
     - 11.646
     - 0.802
     - 0.706
   * - hold delay cells
     - 0.431
     - 0.012
     - 0.013
   * - other logic
     - 7.192
     - 0.219
     - 0.248
   * - total
     - 27.301
     - 3.758
     - 3.537

By unit, the encoder holds 7.957 mW of the 11.646 mW of flop power at full
load and 4.747 mW of the other logic; the FIFO, gather and packet units
follow with about 1 mW of flops each.

Causes
------

- **Undersized trunk.** The tree stage sized each tree buffer to its
  estimated load in one pass, and every ``swapMaster`` dropped the wire
  estimate of the nets at its pins. A buffer visited after one of its loads
  had been swapped read its pins' load alone. In a copy of the tree stage
  stopped before the balance, 61 tree buffers of ``sg13g2_buf_4`` drove over
  75 fF, among them the trunk buffer ``clkbuf_1_0_0_core_clk_core`` on
  263 fF (0.48 ns a stage at slow).
- **Gates far from their branches.** The placer puts a clock gate beside its
  enable logic, and the builder starts the gate's branch at the centre of
  its registers. The latest register of that copy (6.61 ns at slow, before
  the balance) passed the encoder's unit gate and a group gate, each
  reached through a leaf buffer for far sinks (0.46 and 0.38 ns), since
  each gate stood over 200 um from its tree buffer.
- **Thin levels.** The builder buffers every branch point of its binary
  tree. Of the 1.0 tree stage's upper buffers (those driving no register),
  430 ``sg13g2_buf_4`` drove 2.2 loads on average, and 57 buffers and 107
  balance entries drove a single load.
- **The balance follows the latest branch.** The balance delays every
  earlier branch to the 95% point of the register arrivals, 5.9 to 6.1 ns.
  With the tail above, it placed 374 delay cells on 1.0 and 462 on the
  first trial below.
- **The encoder is clocked with no pixel to load.** The unit gate of the
  encoder is open while any block is in flight, and its 2,020 pixel-feed and
  lane flops had no enable of their own. In the RTL ``full_load`` run the
  gate is open in 40,572 of 107,926 core cycles and each of these stages
  loads in 30,720 of them.
- **The ECO's hold count is set before the route.** From the tree stage
  to the route of 1.0, hold slack fell by more than 0.2 ns at 5% of the
  endpoints of the bank arbiter (0.45 ns), the FIFO (0.38 ns) and the
  encoder (0.22 ns), and by under 0.15 ns elsewhere. The tree stage had
  repaired hold to 0.05 ns, the ECO to 0.15 ns, so the 1,197 routed
  endpoints under 0.15 ns each took a hold buffer in the ECO.

Hold slack at the tree stage (placement estimate) against the route
(extracted, before the ECO) of the 1.0 layout, by the unit of the
capturing register, over the 17,788 endpoints under 1 ns at both (worst
of slow and fast):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Change at 5% (ns)
     - Median change (ns)
   * - bank arbiter
     - 1,151
     - -0.446
     - -0.012
   * - FIFO
     - 1,890
     - -0.376
     - -0.021
   * - encoder
     - 7,692
     - -0.219
     - -0.008
   * - link capture
     - 69
     - -0.146
     - -0.002
   * - refresh, gather, slices, ring, packet, merge decoder, BIST
     - 5,729
     - -0.034 to -0.094
     - about -0.01
   * - SRAM input pins
     - 492
     - -0.425
     - -0.231

Only 10 SRAM pins were under 0.15 ns after the route, against 987
register and 200 scan endpoints.

Changes
-------

- ``flow/balance.tcl``, ``flow/cts.tcl`` (3091c0a): every clock gate is
  moved to the centre of its loads before the builder, lowest gates first;
  a buffer whose loads fit on its driver's net (fanout 8, half perimeter
  400 um) is taken out; a far gate keeps its tree buffer's wire instead of
  a leaf buffer; the tree buffers are sized after the gate buffers, with
  every load read before any swap; sink clusters of at most 8 within
  100 um (60 before).
- ``flow/session.tcl``, ``flow/cts.tcl``, ``flow/grt.tcl`` (3091c0a,
  05ff689): hold is repaired after the tree and again after global routing
  with a margin on each register's clock pin (0.2 ns, 0.3 ns in the
  encoder, 0.5 ns in the FIFO, 0.55 ns in the bank arbiter), none on SRAM
  pins, and the shift-mode input hold of ``scan_in`` and ``rst_n``
  restored. Drivers within 45% of their capacitance limit are upsized at
  global route.
- ``flow/eco.tcl`` (03b34ef): edit counts in the log and in
  ``eco_counts.txt``, the link data's hold buffers kept where their clock
  did not move, legalisation with every untouched cell locked, hold
  margins of 0.15 ns on registers and 0.05 ns on SRAM pins.
- ``rtl/blk_enc.sv``, ``rtl/blk_enc_lane.sv`` (eff4a55): each feed and
  lane stage loads only on the ages of the encoder's timetable that bring
  it a group, so synthesis gives it a group gate (201 gates, 179 before).

Trials of the tree stage
------------------------

Each trial ran the tree stage from the 1.0 placement (e1 to e7) or the
1.1 placement (e8) in a folder of its own, at 4 threads. Power is
``make power-breakdown``'s at typical with the placement estimate and the
tree-stage activity of 1.0, so only a comparison; 1.0's tree stage reads
24.189 mW at full load (tree buffers 4.252) and 2.249 mW in idle.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Balance target, delay cells (core_clk)
     - Result
   * - e1, e2
     - thin levels taken out, clusters within 100 and 60 um
     - 6.09 ns, 462 and 459
     - 156 and 260 buffers taken out; the latency unchanged
   * - e3
     - as e2, stopped before the balance
     - 
     - register arrivals median 5.09 ns, 95% 6.08 ns, latest 6.86 ns;
       the causes above were read from it
   * - e4, e5
     - and gates at their loads' centre, sizes read before swapping,
       sizing after the gate buffers; 100 and 60 um
     - 4.57 ns, 348 and 345
     - arrivals median 3.93 ns, 95% 4.56 ns; tree buffers 4.052 mW at
       full load (e4), 1.215 mW in idle
   * - e6
     - e4 with no leaf buffer for a far gate, hold margin 0.1 ns
     - 4.57 ns, 351
     - 56 hold buffers; full load 23.546 mW, idle 2.374 mW; global-route
       hold repair stopped
   * - e7
     - e6's tree with the unit margins
     - 
     - 1,330 hold buffers at the tree stage, 95 at global route; global
       route 632 s, no overflow
   * - e8
     - the 1.1 placement, no dummy loads
     - 282 delay cells
     - 2,187 tree cells for 3,006, 85.9 pF of tree capacitance for 89.4,
       latest flop 4.350 ns for 4.379 (placement estimate)

The clusters within 100 um saved about 100 buffers over 60 um. The tree
changes alone saved little power at the tree stage: the capacitance the
tree drives stayed near 89 pF, since larger clusters lengthen the leaf
wires. What they bought is the latency and with it the balance and the
hold repair.

Hold repair on global-route parasitics was tried once more (trial e6, tree
margins of 0.1 ns, 0.2 ns at global route): it found 5,229 endpoints under
the margin and had not passed its first iteration after 15 minutes, as in
r07, and was stopped. Global route now repairs hold on the placement
estimate.

The ECO on the 1.0 route
------------------------

The edit phase of the new ECO, stopped before its route (``ECO_STOP=1``),
on the 1.0 route database, at 4 threads in 964 s:

.. list-table::
   :header-rows: 1

   * - Edit
     - 1.0 (r18)
     - New ECO on the same route
   * - hold buffers
     - 1,212 + 92
     - 1,079 + 92
   * - drivers upsized for capacitance
     - 1,038
     - 1,044
   * - first legalisation
     - DPL-0036, every cell freed
     - DPL-0036 on two hold buffers, both placed with a reach of 1 mm and
       every untouched cell locked

The link registers were 0.495 ns before the link_clk mean, so no delay
cell came out and their hold buffers stayed, which is most of the 133
fewer hold buffers. On the same route the counts cannot fall much further:
they are set by the stages before it.

The first layout of 1.1
-----------------------

The layout was built in the working build from synthesis on, with the
flow of 05ff689 to 03b34ef (the tree stage, global route and ECO above,
and the encoder gates of eff4a55), at 8 threads: synthesis 173 s,
placement 410 s, tree 1,012 s, global route 572 s, route 2,637 s, ECO
4,252 s. Two later changes are not on it: the tree stage without dummy
loads (7c1081d) and the panel port delays of the ECO (a3c8752).

The ECO stage's route phase saved ``eco.odb`` and then stopped in its
closing report (``Error: eco.tcl, 999 extra characters after close-quote``),
so make deleted the database. Its last steps (fill, save, extraction and
report, from ``eco_routed.odb``) were run again in one session with the
same commands, less the router's violation count, which the route phase
had printed (0); that session ended without error, and the cause of the
first error is not found. ``final.odb`` and ``final.gds`` were then made by
``flow/final.tcl`` and ``flow/gds.py`` directly.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r18)
     - First 1.1 layout
   * - routed setup / hold before the ECO
     - -0.119 / -3.657 ns
     - -0.680 / -0.034 ns
   * - ECO hold buffers
     - 1,212 + 92
     - 46 + 7
   * - ECO drivers upsized for capacitance
     - 1,038
     - 119 + 4 (681 at global route)
   * - ECO legalisation
     - DPL-0036, every cell freed
     - every untouched cell locked, no retry
   * - ECO tree edits
     - 77 clones, 200 leaf buffers, 139 upsized for slew
     - 81 clones, 199 leaf buffers, 70 upsized for slew
   * - antenna rounds
     - 125, 15, 4, 1, 1, 0
     - 56, 1, 0
   * - latest flop, slow (``make clock-tree``)
     - 4.950 ns
     - 3.838 ns (``u_core.u_arb.slot_addr[2][8]_reg``)
   * - register mean, flop spread, slow
     - 4.103 ns, 1.471 ns
     - 3.398 ns, 1.046 ns
   * - tree levels to a register, mean
     - 16.82
     - 14.43
   * - tree cells (of them dummy loads), clock wire
     - 3,862 (980), 327 mm
     - 3,242 (806), 342 mm
   * - tree power at full load / idle (``make clock-tree``)
     - 7.283 / 2.041 mW
     - 6.309 / 1.894 mW
   * - window full load, ``make power-workloads``
     - 27.301 mW
     - 24.768 mW
   * - idle, partial load (share of full load)
     - 3.537 mW (13.0%), 3.758 mW (13.8%)
     - 3.411 mW (13.8%), 3.589 mW (14.5%)
   * - sign-off ``cell_power_mw`` (goal at most 19.2)
     - 21.38 mW
     - 19.437 mW

``make power-breakdown`` on this layout (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - full_load
     - idle
   * - tree buffers
     - 6.949 (7.550)
     - 2.274 (2.333)
   * - clock gates
     - 0.307 (0.242)
     - 0.093 (0.091)
   * - balance delay cells
     - 0.126 (0.241)
     - 0.056 (0.148)
   * - flops and lockup latches
     - 10.172 (11.646)
     - 0.710 (0.706)
   * - hold delay cells
     - 1.305 (0.431)
     - 0.028 (0.013)
   * - other logic
     - 5.909 (7.192)
     - 0.250 (0.248)
   * - total
     - 24.768 (27.301)
     - 3.412 (3.537)

The encoder's flops fell from 7.957 to 6.472 mW with its stage gates, and
its other logic from 4.747 mW by about 1.2 mW, since the lanes no longer
switch between blocks. The hold delay cells went the other way: the
pre-route margins placed 1,259 of them at the tree stage and 62 at global
route, and they draw 1.305 mW at full load, 0.744 mW of it in the encoder,
whose 0.3 ns margin holds many of its short paths.

Its routed layout, supply nets hidden, is ``runs/r19_final.png``
(``final.png`` of the flow scaled to 900 pixels with ImageMagick's
``convert -resize 900x900``, as ``make picture-final`` does for the
release picture, which stays 1.0's).

``signoff run --only power,slack,clocks,electrical,bench,goals -j 4`` on
this layout (1,179 s): bench, power and slack pass (45 of 45 items),
``cell_power_mw`` 19.437 (goal 19.2) fails, and:

- clocks: ``port_skew`` of core_clk 0.606 ns (limit 0.5), the panel output
  registers 0.300 to 0.606 ns before the mean, and of link_clk 0.609 ns
  (limit 0.6), ``u_core.u_link_rx.bytes[20]_reg`` before the mean;
- electrical: one net at slow, ``_127133_/Y`` to ``_127134_/B1`` at
  2.576 ns (limit 2.507).

``make -j 2 worst-paths`` on this layout (the 1.0 layout read setup
+0.332 ns and hold +0.065 ns in the same script):

.. code-block:: text

   worst paths of build/ddic/final.odb, OpenRCX parasitics, propagated clocks

   mode   corner   setup ns    hold ns    violating
   func   slow        0.220      0.197        0 / 0
   func   fast        2.775      0.040        0 / 0
   shift  slow       10.430      0.376        0 / 0
   shift  fast       12.915      0.143        0 / 0
   bist   slow        0.220      0.197        0 / 0
   bist   fast        2.775      0.040        0 / 0

   violating: endpoints with negative setup / hold slack

   func, slow, setup
     Startpoint:         u_core.u_slice5.u_bank.u_sram (rising edge-triggered flip-flop clocked by core_clk)
     Endpoint:           u_core.u_slice5.rdata[28]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Path Group:         core_clk
     data arrival time:  13.646
     data required time: 13.866
     slack:              0.220 (MET)

   func, slow, hold
     Startpoint:         u_core.u_gather.ent_data[40]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Endpoint:           u_core.u_gather.u_buf_a.u_sram (rising edge-triggered flip-flop clocked by core_clk)
     Path Group:         core_clk
     data arrival time:  3.979
     data required time: 3.783
     slack:              0.197 (MET)

   func, fast, setup
     Startpoint:         link_d[7] (input port clocked by link_clk)
     Endpoint:           u_core.u_link_rx.bytes[15]_reg (rising edge-triggered flip-flop clocked by link_clk)
     Path Group:         link_clk
     data arrival time:  17.720
     data required time: 20.495
     slack:              2.775 (MET)

   func, fast, hold
     Startpoint:         u_core.u_gather.u_buf_a.b_addr[8]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Endpoint:           u_core.u_gather.u_buf_a.u_sram (rising edge-triggered flip-flop clocked by core_clk)
     Path Group:         core_clk
     data arrival time:  1.586
     data required time: 1.546
     slack:              0.040 (MET)

   shift, slow, setup
     Startpoint:         link_d[7] (input port clocked by link_clk)
     Endpoint:           u_core.u_link_rx.low_fall[7]_reg (rising edge-triggered flip-flop clocked by link_clk')
     Path Group:         link_clk
     data arrival time:  17.533
     data required time: 27.963
     slack:              10.430 (MET)

   shift, slow, hold
     Startpoint:         u_core.u_pkt.fifo_wr_data[17]_reg (rising edge-triggered flip-flop clocked by link_clk)
     Endpoint:           u_core.u_fifo.memory[14][17]_reg (rising edge-triggered flip-flop clocked by link_clk)
     Path Group:         link_clk
     data arrival time:  3.604
     data required time: 3.228
     slack:              0.376 (MET)

   shift, fast, setup
     Startpoint:         link_d[7] (input port clocked by link_clk)
     Endpoint:           u_core.u_link_rx.low_fall[7]_reg (rising edge-triggered flip-flop clocked by link_clk')
     Path Group:         link_clk
     data arrival time:  13.521
     data required time: 26.436
     slack:              12.915 (MET)

   shift, fast, hold
     Startpoint:         u_core.u_gather.u_jobs.slot_pix[0][113]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Endpoint:           u_core.u_enc.pixels[89]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Path Group:         core_clk
     data arrival time:  1.611
     data required time: 1.468
     slack:              0.143 (MET)

   bist, slow, setup
     Startpoint:         u_core.u_slice5.u_bank.u_sram (rising edge-triggered flip-flop clocked by core_clk)
     Endpoint:           u_core.u_slice5.rdata[28]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Path Group:         core_clk
     data arrival time:  13.646
     data required time: 13.866
     slack:              0.220 (MET)

   bist, slow, hold
     Startpoint:         u_core.u_gather.ent_data[40]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Endpoint:           u_core.u_gather.u_buf_a.u_sram (rising edge-triggered flip-flop clocked by core_clk)
     Path Group:         core_clk
     data arrival time:  3.979
     data required time: 3.783
     slack:              0.197 (MET)

   bist, fast, setup
     Startpoint:         link_d[7] (input port clocked by link_clk)
     Endpoint:           u_core.u_link_rx.bytes[15]_reg (rising edge-triggered flip-flop clocked by link_clk)
     Path Group:         link_clk
     data arrival time:  17.720
     data required time: 20.495
     slack:              2.775 (MET)

   bist, fast, hold
     Startpoint:         u_core.u_gather.u_buf_a.b_addr[8]_reg (rising edge-triggered flip-flop clocked by core_clk)
     Endpoint:           u_core.u_gather.u_buf_a.u_sram (rising edge-triggered flip-flop clocked by core_clk)
     Path Group:         core_clk
     data arrival time:  1.586
     data required time: 1.546
     slack:              0.040 (MET)


Still open
----------

- ``cell_power_mw`` is 0.24 mW over its goal. The next layout leaves out
  the dummy loads (3.5 pF of tree capacitance at the tree stage) and
  should set the encoder's hold margin from the encoder's own route
  movement rather than its 5% tail; both are in signoff/pending with the
  figure. This layout is the first of the three attempts.
- The panel port delays of a3c8752 were tried only in the ECO's edit
  phase on this layout's route (17 ``dlygate4sd3`` cells for 0.52 ns, setup
  +0.164 ns and hold met after the second repair); the link capture
  registers, now early, are not mended by the ECO.
- The ECO's route phase stopped in its closing report with a Tcl error
  whose cause is not found.
- Hold repair on global-route parasitics does not finish; global route
  repairs hold on the placement estimate.
- The margins per unit come from the 1.0 tree; the new tree moves paths
  differently at the route (routed hold -0.034 ns before the ECO).
- A new mutant survives the sign-off's draw (108, a lane stage enable
  stuck at 1, control 17 of 20); the ``blk_enc`` unit bench catches it,
  and the sign-off does not run unit benches.
- Not run on this layout: the whole sign-off (rtl, equiv, DRC, LVS,
  antenna, IR and the rest), the own checks beside power-workloads, the
  hand-off views and the release run. The release of 1.1 is not made.
