r15: ECO stage with wider margins; DRC clean; the rtl difference explained
==========================================================================

Flow as at 457217e with ``flow/eco.tcl`` changed: commit bf5a3ea. The layout was rebuilt from the start on a new machine (``make
gds``, 8 threads): synth 98 s, floorplan 7, scan 2, pdn 15, place 324, cts
426, grt 276, route 1,766, eco 3,183 (both sessions), final 13, gds 163.
Every stage up to the route is the one of runs/r14.

ECO stage changes
-----------------

Each change answers a line of the whole run in runs/r14:

- The database is saved before the last extraction, which drops the
  router's patches (routing: 19,568 Min_Area markers).
- The rows are filled with ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``,
  widest first (drc: AFil.g2 at 21.5 to 24.7% Activ where only
  ``sg13g2_fill_2`` stood, 21.5% Activ).
- Setup and hold repair before routing use a margin of 0.1 ns, not 0.05,
  and setup repair runs to 100% of the negative slack (slack: the full new
  route moved repaired paths by up to 0.3 ns).
- ``repair_design`` keeps a margin of 20% on slew and capacitance, not
  10%, and buffers within 60% of their capacitance limit take the next
  size, not 75% (electrical: 15 pins).
- Diodes in up to three rounds after the new route, each followed by the
  router, where there was one (antenna: 8 nets).

The leaf buffers on trunk nets stay ``sg13g2_buf_8``. A trial of
``sg13g2_buf_4`` on the cb004a5 route (commit 76a9bc7, not landed; its
stage log was read before that machine was replaced) ended with setup
+0.079 ns but hold -0.348 ns on 159 endpoints, against -0.236 ns on 27
with ``sg13g2_buf_8``.

The stage's own figures (``build/ddic/eco.log``): 82 clones for fanout, 206
leaf buffers, 169 buffers at SRAM outputs, 177 buffers upsized; after the
repairs and legalisation setup +0.100 and hold +0.100 ns on estimated
wires; the new route then had 140 antenna nets, 13 after the first round
of diodes, 3 after the second and 1 after the third; 0 router violations;
after extraction setup +0.041 ns, hold -0.070 / -0.065 / -0.049 ns at slow
/ typical / fast on 3 endpoints in all.

Sign-off on this layout
-----------------------

``signoff run signoff/ddic.toml --only
slack,clocks,electrical,antenna,routing,drc,lvs,crossings,placement,macros,equiv,structure
-j 4`` (5,000 s; the checks of the whole run that judge the layout, but
power, ir, grid, parasitics, corners and the constraint checks were not
run). Verdict SIGNOFF FAIL only because the drc row in signoff/pending had
nothing left to fail under it; the row is now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - runs/r14 (cb004a5 layout)
     - This layout
   * - drc (main deck and density, extra rules out)
     - open: AFil.g2 5 windows, M2.a 8, M2.b 9
     - **pass** (4,043 s)
   * - routing
     - 19,573 router-checker markers; top_layer 59 nets
     - router's checker: no marker; top_layer 59 nets (the bond pads'
       ports, see below)
   * - antenna
     - 8 nets, worst 480.20
     - 1 net: ``eco_clone_2_net`` on Metal2 at ``_066835_/A1``, 266.62
       (limit 200)
   * - slack, setup
     - -0.119 ns at slow, 6 endpoints (``pix_d[20]``)
     - met in every mode and corner; +0.041 ns at slow
       (``u_arb.write_select``)
   * - slack, hold
     - -0.236 / -0.157 / -0.101 ns, 9 / 19 / 22 endpoints
     - -0.070 / -0.065 / -0.049 ns, 1 / 1 / 3 endpoints, every mode; worst
       ``u_slice6.rdata[2]_reg/Q`` to lane 1's
       ``pair_distance[0][15]_reg/SCD``
   * - electrical
     - 5 slew and 10 capacitance pins at slow
     - 6 slew pins at slow (SRAM ``u_slice3`` and ``u_slice4``
       ``A_ADDR[6]``, 0.781 and 0.745 ns for 0.595) and 5 capacitance pins
       (``load_slew21606/X`` 383 fF, ``u_slice5.rdata[19]_reg/Q`` 365 fF,
       limit 300); 3 capacitance pins at typical, 1 at fast
   * - clocks, lvs, macros, equiv, placement, structure, crossings
     - pass
     - pass (LVS 4,985 s)

Figures of the run: setup +0.041 ns, hold -0.0696 ns, cell area
1,514,600 um², wire length 7.15 m.

Routing: the top_layer item
---------------------------

The only item of the routing check left is ``top_layer``: it names the 59
signal nets at their bond pads' centres on TopMetal2 (for example
``core_clk`` at 2024.0, 4172.0 um). Each of these is a port, and the
ports of this chip are its bond pads, whose pins are TopMetal2 shapes; the
specification puts signals on Metal1 to Metal5 and the grid on Metal5 and
the two top metals. The check counts ports as nets (its help says so), so
no padded chip can pass it. The row in signoff/pending starts with
'tool:', and an own check stands in: ``scripts/signal_layers.py``
(``make signal-layers``) reads every regular net's routed wires and vias in
the final DEF. On this layout: 98,656 routed regular nets, none above
Metal5, no unread via. ``make signal-layers-fails`` puts a TopMetal1 wire
into the first routed regular net of a copy of the DEF, and the script
fails on that net (exit 1, "FAIL _000000_ on TopMetal1").

A hold round that keeps the route
---------------------------------

A stage after the ECO put a ``sg13g2_dlygate4sd3_1`` in front of each
endpoint under 0.05 ns (11 cells; on estimated wires every hold endpoint
then met), legalised only the new cells, and routed again only the nets
whose pins changed. The router could not read back its own wires at the
SRAM and pad pins, which lie off the tracks (DRT-1010, non-orthogonal wire,
for example ``net9094`` at ``(1311.84, 3272.22)``, a north-row SRAM's lower
edge; the wire as stored has only orthogonal segments and an end
extension). With the 3,812 nets at SRAM and pad pins taken up as well, its
first passes counted 771,864, 769,392 and 768,617 violations, and it ended
with "checkConnectivity error" (DRT-0206) after 25 minutes. The stage was
not kept. The next step for the last hold endpoints is a second full-route
round, or pins on the tracks (the south-row SRAMs' pin row lies off the
Metal2 tracks, see runs/r14).

Trial: a clock tree of smaller buffers
--------------------------------------

The tree builder was given ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}`` in
place of ``{sg13g2_buf_8 sg13g2_buf_16}`` (root buffer still
``sg13g2_buf_16``), and the ECO stage a second ``repair_design`` after
legalisation, where slew and capacitance misses on estimated wires had
risen from 34 and 70 pins to 96 and 85. The same ``--only`` checks and
``make power-workloads`` on that layout (not landed):

- power of the workloads: full-load cell power 30.57 mW against 33.67 mW
  (runs/r13); idle 14.3%, partial load 15.2%: **pass**; 764 clock buffers
  were ``sg13g2_buf_8``, 1,482 still ``sg13g2_buf_16``;
- antenna: pass (0 nets); electrical: 1 slew pin (SRAM ``u_slice4``
  ``A_DIN[29]`` 0.638 ns) and 2 capacitance pins at slow;
- slack: setup met; hold -0.151 / -0.098 / -0.122 ns on 4 / 8 / 14
  endpoints;
- clocks: **fail**, clock-pin slew 168.4 ps (limit 150) at
  ``u_slice5.rdata[62]_reg/CLK``, 2 pins at typical in every mode;
- drc (main deck and density) and lvs: pass; setup +0.073 ns; cell area
  1,495,200 um² against 1,514,600.

It misses a check that passes now (clocks) and doubles the hold misses, so
the tree stays as it was. It shows where the idle budget can be met: the
tree's buffers, not its leaves.

The rtl check: cause of the two differing registers
----------------------------------------------------

``signoff run --only rtl`` on the new netlist (floorplan database, 437 s)
gives the same 2 differing registers, 358 unmatched and 352 undecided. Its
points list names ``u_core.u_refresh.phase[2]`` as a register only in the
RTL. The RTL loads ``phase[2]`` and ``pix_clk`` with the same next value
(``phase_next[2]``, both reset to 0), and synthesis merges them into
``u_refresh.pix_clk_reg``. ``h_region`` and ``v_region`` read
``phase_end`` (``phase == 7``), so without a partner for ``phase[2]``
their next states cannot match. A cone comparison written for this probe
(Python over Yosys's JSON of the check's own RTL read and of the
synthesized netlist, three-valued so that the RTL's X matches either value;
not committed) found:

- ``phase[2]`` (RTL) and ``pix_clk_reg`` (netlist): next states equal in
  2,000 random states;
- ``h_region[0..1]`` and ``v_region[0..1]``: next states equal in 2,000
  random states once ``phase[2]`` is paired with ``pix_clk`` and the
  configuration bits are named alike (the netlist names them
  ``core_cfg``).

The other unmatched registers sit behind other merges and renamings that
the points list shows (``u_enc.candidate1`` and ``indices0``, the
palettes' ``remainder`` bits, ``u_fifo`` binary counters' top bits,
``link_status`` against ``u_pkt.trunc_count``). Listing the RTL-only
registers under ``[[retimed]]`` was tried: with the patterns used, the
check then also took netlist registers out and failed on 24 panel outputs,
so the setting was not kept. The row in signoff/pending gives this cause.

Power of the workloads
----------------------

``make power-workloads`` on this layout (typical corner, extracted): full
load 42.0 mW, cells 33.765 mW; partial load 15.9% of the full-load cell
power, pass; idle 5.072 mW, 15.02%, **fail** (limit 15%). The ECO's leaf
buffers are the same as in runs/r13 (15.1%).

Not run
-------

The whole sign-off run was not repeated on this layout; the own checks other
than ``make power-workloads`` and ``make signal-layers`` were not run again.
