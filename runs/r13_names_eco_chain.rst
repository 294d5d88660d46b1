Register names, the ECO in the chain, and the whole run in less memory
=====================================================================

Runs: the flow in the main build folder at ee9ca64 to cb004a5 (8 threads,
every stage again from synthesis), ``signoff run --only rtl`` on the new
netlist, ``ECO_STOP=1`` trials of ``flow/eco.tcl`` on the d2e4b3c routed
database, and two whole ``signoff run`` attempts on the d2e4b3c clean-checkout
layout of r11, with ``-j 6`` and ``-j 3``.

Register names against the RTL
------------------------------

The ``rtl`` check of r11 listed 1,652 of 8,667 registers as differing,
undecided or unmatched. Its points file showed the cause: the netlist named
the encoder lanes' ``magnitude`` registers ``magnitude[0][0..95]`` and
``magnitude[1][0..95]``, where the RTL has eight entries of 24 bits
(``magnitude[k][0..23]``). Synthesis had read each unpacked array as a
memory, and the generic passes widened its words across entries before
mapping them to flip-flops, so the flip-flops took names that the RTL gives
to other entries; the same held for ``pair_distance`` and the arbiter's and
encoder's word queues, and everything fed by them became unmatched.

``flow/synth.tcl`` now maps every register array to one register per entry
(``proc; memory_collect; memory_map``) before the generic passes (ee9ca64).
``signoff run --only rtl`` on the new netlist (the floorplan database, 776 s):

.. list-table::
   :header-rows: 1

   * - Points
     - r11 (d2e4b3c)
     - ee9ca64
   * - differ
     - 188
     - 2 (``u_refresh.h_region``, ``u_refresh.v_region``)
   * - undecided
     - 338
     - 352 (the lanes' squared distances, the encoder's luma and margin
       sums, the packet counter)
   * - unmatched
     - 1,464
     - 358
   * - registers in the netlist
     - 8,667
     - 8,976

The check still fails on the two region registers of the refresh unit. They
are plain 2-bit enum registers with a synchronous reset, not recoded as a
state machine in synthesis; equiv and gatesim pass on the same netlist. The
cause is not found. Cells after synthesis: 77,299 (76,817 before), 8,957
flip-flops.

ECO stage: second version
-------------------------

What the first round (r12) left, and the change made for each:

- Shift hold on ``scan_in[1]`` and ``rst_n`` (-1.616 ns at slow): the
  functional constraints drop these hold checks, so repair never saw them.
  The ECO now sets the shift mode's 1 ns input delay on both ports and
  removes the hold exceptions for its own session.
- Leaf buffers ahead of tree cells: the first round counted every load that
  was not a ``clkbuf_*`` cell as a register, and put a buffer ahead of the
  whole register branch of ``core_clk`` (0.315 ns) and of a bank branch.
  Buffers and delay cells of any name now count as the tree.
- SRAM outputs over their 64 fF load: outputs whose extracted net carries
  more than 40 fF get a buffer at the pin (169 on the new layout).
- Buffers within a quarter of their capacitance limit take the next size (76).
- Nets that the extraction did not see, repair's own among them, get a wire
  load from their half perimeter at 0.25 fF/um (a first-round leaf net of
  800 um was extracted at 209 fF), and setup and hold are repaired once more
  after legalising, since legalising moved hold buffers up to 524 um.
- The stage runs in two sessions (``ECO_PHASE=edit``, then ``route``): the
  out-of-memory killer stopped the single session in its detailed route at
  9.1 GB, while the route alone on the saved placement took 4 to 8.6 GB.
- ``final`` reads ``eco.odb``: the ECO is part of the chain that ``make
  signoff`` follows.

Flow on the new netlist
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 203
     - 77,299 cells
   * - place
     - 644
     -
   * - cts
     - 817
     - setup +0.011 ns, hold +0.016 ns (estimated)
   * - grt
     - 450
     - 0 overflow (13.4% of resources); setup +0.045 ns, hold -0.419 ns
       (estimated)
   * - route
     - 3,067
     - 0 router violations; 65 antenna nets, 7 after one round of diodes.
       The first attempt was stopped by the out-of-memory killer after
       1,713 s, beside the ``-j 6`` sign-off run.
   * - eco, edit session
     - about 530
     - routed and extracted: setup -0.117 ns, hold -1.814 / -0.835 /
       -0.353 ns (slow / typical / fast, shift inputs included); 82 clones,
       206 leaf buffers, 2 link delay cells out, 169 SRAM output buffers,
       844 hold buffers; before routing: setup +0.050 ns, hold +0.050 ns
   * - eco, route session
     - about 3,200
     - 0 router violations; 111 antenna nets, 8 after one round; extracted:
       setup -0.119 ns on 6 endpoints, hold -0.236 / -0.157 / -0.101 ns on
       27 endpoints
   * - final, GDS
     - 33, 358
     -

The ECO's edit session was killed in its route (it was then one session);
its route session was run by hand on the ``eco_placed.odb`` that the edit
session had saved, with the stage's stamp rewritten first, so that
``make`` counts ``eco.odb`` as built. A clean ``make`` runs both sessions.

After the ECO the worst hold endpoints are scan inputs in the encoder lanes
and the BIST (``pair_distance[0][15]_reg/SCD`` -0.236 ns) and three
``u_enc.pixels`` D inputs (-0.109 ns); the setup endpoints are
``pix_d[20]`` (-0.119 ns) and four ``arb.write_select`` bits (up to
-0.067 ns). These need a post-route repair round, which costs a full new
route while the router can't take its own wires back (r12).

Whole sign-off run and memory
-----------------------------

With ``-j 6`` the third whole run was stopped by the out-of-memory killer at
about 4,900 s, with nothing else running but this flow's route (which the
killer stopped first). At that time the sign-off's main process held
21.4 GB, five KLayout DRC decks 9.2, 4.4, 3.4, 3.3 and 3.0 GB, and Magic's
LVS extraction 2.8 GB. The fourth run, ``-j 3``, kept at most three tools
beside the main process (22.3 GB) and stayed in memory, but after 3 h 20 min
it had printed only the checks up to mutants (power passed, antenna open):
the first of the six extra-rule DRC parts had run for 2 h 18 min on one core
(9.0 GB), and three more parts, the main deck, LVS and timing were still to
come. It was stopped by hand. The configuration now leaves the kit's extra
rules out (``extra_rules = false``), as a release of over 10,000 cells does,
and ``make signoff`` runs four tools at a time (``-j 4``). The whole run on
the new layout follows in the next section.

Own checks on the new layout
----------------------------

``make -k -j1 own-checks`` on the cb004a5 layout (beside the whole run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check and its failing copy
     - pass (utilization 52.6%); the copy with bank 4 turned fails as it must
   * - flops behind clock gates
     - 95.4% (8,530 of 8,940; unit 7,181, group 4,109)
   * - four-state reset simulation
     - pass
   * - scan shift through both chains, final netlist
     - pass (4,469 cycles of delay each, 9,450 cycles)
   * - full March, final netlist
     - pass
   * - power of the three workloads (typical, extracted)
     - **fail**: idle 15.1% of full-load cell power (5.072 of 33.665 mW,
       limit 15%); partial load 15.9%, pass. Before the ECO stage joined the
       chain idle was 14.7% (r10, r11). The ECO's 206 leaf buffers are
       ``sg13g2_buf_8`` and toggle with the clock in every workload; a
       smaller leaf cell is the next change.
   * - static IR drop, full load and BIST
     - pass: 0.58 / 0.59% (VDD / VSS) at full load, 0.45 / 0.55% in BIST,
       limit 1.6%
   * - SRAM enables only on access
     - pass

Whole run on the new layout
---------------------------

``make signoff-run`` (``signoff run signoff/ddic.toml -j 4``, extra rules
out) on the cb004a5 layout, started at 05:28 with the machine otherwise
running only the own checks above. Its main process held 21.5 GB and the
KLayout main, tiled and density decks 3 to 4.5 GB each; it stayed in
memory. By the time this session's work landed (about 1 h 50 min in) it had
printed lock, design, size, structure, bench, coverage, equiv, gatesim and
mutants, all pass, and was in its DRC decks (over 40 minutes), with LVS and
most of the timing still to come. It had not reached a verdict when the
session ended.

An earlier ``--only slack,clocks,electrical,antenna,rtl,equiv,crossings,structure``
run on this layout printed structure and equiv (pass), rtl (the 2 differing
registers above, 698 s) and antenna (8 nets, worst 480.2 on Metal2 at
``fanout21633/A``, limit 200, 1,502 s) before it was stopped to start the
whole run.

Later in the same run, before the session ended: crossings pass (8 of 8,
8,198 s); rtl open with the same 2 differing registers (8,434 s); drc open
(9,076 s): AFil.g2 in 5 windows of 800 um in the logic area, M2.a on 8
markers (Metal2 width, several on the line y = 1001.3 um) and M2.b on 9
(Metal2 space or notch); the other three items pass. The kit's extra rules
were not run. The Metal2 markers are not yet located against the layout.
LVS, timing, ir and the rest had not printed. The run was stopped by its
process id at 2 h 39 min, before the session ended, with Magic's LVS
extraction 25 minutes in and its timing sessions at shift mode, fast
corner; it reached no verdict.
