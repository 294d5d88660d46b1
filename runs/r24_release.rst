r24: release 1.4
================

Release 1.4 mends a fault that 1.3's discarding left: an uncorrectable
header that takes window commands with it let the host's later pixels into
the window that the chip still held. The testbench's fixed ``errors`` case
was replaced first. The design is laid out again from synthesis.

The fault
---------

Release 1.3 ended the discarding after an uncorrectable header at the next
0x2C or at one accepted 0x2A or 0x2B. Where the damaged packet, or the rest
of its burst, carried window commands, the chip then wrote the host's next
pixels into the old window:

- A damaged 0x2A after an 8-column window (349 to 356, lines 6 and 7): the
  host's 1,920 pixels of a full-width window at the link peak went into
  the narrow window, which takes them far slower than they arrive. OVF read
  172 to 191, and the next window that the host sent whole was lost.
- A damaged 0x2A right after a whole upper line: the host took it for the
  end of its window and waited 6.6 us, and its next 0x2C of 32 pixels formed
  a new upper line of the old window. The following 0x2A then started a
  flush that the host did not wait for (OVF 13), and the block (98, 14) of
  the next window was wrong.

The mend
--------

``pkt`` (06f779c) still ends the sequence at the damaged header and flushes
it. It then discards 0x2C and 0x3C packets until a 0x2A and a 0x2B have
both been accepted after the damage, and takes the next 0x2C as usual.
Window commands are applied while it discards. From that 0x2C the window and
position are the host's, so the host's rules cover every later write, and
the derivation in the plan (Wait after an interrupted sequence) covers the
flush of the damaged sequence as before. The cost is stated in the
interface's ECC2 row: a host that writes with 0x2C alone, or sends only one
window command for its next window, loses those writes until both window
commands come again. Two registers and about 120 cells were added to
``pkt``.

The ``errors`` case was replaced by fixed copies (8b11dd5) in which the
burst after the two-bit header error sets both window coordinates, and
``model/cases.py`` gives all 16 case files byte for byte (``make cases``,
then ``cmp`` against the fixed copies).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Bench
     - pkt of release 1.3 (ce7ccb2)
     - 06f779c
   * - ``make damaged-headers``: 30 chip cases, the 24 of 1.3 and 6 of
       damaged window commands (a damaged 0x2A after a narrow window and
       after a pending upper line, each with the display on and off, and
       each once more with the display on and the next window sent with a
       0x2B alone, then a window sent whole)
     - 12 of 30 fail: the 6 new cases with OVF 172, 189, 191 (narrow
       window) and 13, 13, 17 (pending line); 6 older cases on the picture
       with OVF 0, whose expected pictures changed with the rule
     - 30 of 30 pass, OVF 0 in each
   * - ``make -C tests/unit/link pkt``, seeds 1 to 3 (random bursts, 16
       discarding paths each hit at least 30 times, 14 directed cases,
       among them the packet streams of both faults)
     - PKT FAIL (90,864 errors on seed 1; directed cases 1 and 3 to 14
       fail)
     - PKT PASS (56,097, 59,930 and 56,975 entries)

``make damaged-headers-release`` keeps the table on 1.3's pkt and fails
unless all six new cases fail there. On the pkt of release 1.2 (``make
damaged-headers-before``) 25 of 30 fail. ``make damaged-headers-fails``
(the line that starts the discarding deleted in a copy): 25 of 30 fail.
``make -C tests/unit/link pkt-fails`` builds ten altered copies of
``pkt.sv``, each changing one line (no discarding, no END, one window
command ends it, either command ends it, any 0x2C ends it, a flag kept over
a new damaged header for each command, a 0x2B counted for both, window
commands held back, truncation not counted), and each gives PKT FAIL.
``make model-test`` runs 62 tests; the twelve of the new rule fail on the
model of 1.3.

The tests were written from the rule, not from the RTL. The chip cases pace
narrow windows at 21.6 x W / nb Mpx/s with at least 0.46 us a pass, as the
interface requires; the pkt bench does not model time, so the waits of the
two faults are not in its cases.

The layout
----------

A new build folder, ``make final`` at 12 threads on 06f779c, then ``make
build/ddic/final.gds``. Stage times: synthesis 186 s, floorplan 9, scan 3,
power grid 18, placement 435, tree 1,091, global route 604, route 2,405,
ECO 4,360, fix stage 3,309, final 20, GDS 265. Placement needed no
legalisation retry.

Synthesis gave 79,317 cells (66,952 logic, 9,055 flops, 198 clock gates),
against 77,553 for 1.3. ``pkt`` has 119 more cells and 2 more flops; most of
the difference is in the four ``blk_enc_lane`` instances (34,234 cells
against 32,660), whose RTL did not change, as the same unit moved by 778
cells the other way between 1.2 and 1.3.

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.3 (r23)
     - 1.4
   * - After the tree and its repair
     - setup +0.081 ns, hold -0.066 ns; 6,628 hold buffers
     - setup +0.094 ns, hold -0.021 ns; 6,484 hold buffers
   * - Global route
     - setup +0.119 ns, hold -0.207 ns; 60 hold buffers, 684 capacitance
       upsizes
     - setup +0.340 ns, hold -0.275 ns; 37 hold buffers, 713 capacitance
       upsizes
   * - Route
     - no router violation; 55 antenna nets, 3 after the first repair
     - no router violation; 70 antenna nets, 4 after the first repair
   * - ECO, routed, before its edits
     - setup -1.521 ns (56 endpoints), hold -0.028 ns (1 endpoint)
     - setup -1.163 ns (17 endpoints), hold -0.031 ns (1 endpoint)
   * - ECO, after its new route
     - setup -0.040 ns (2 endpoints), hold +0.053 ns
     - setup +0.286 ns, hold +0.039 ns
   * - Fix stage
     - setup +0.217 ns, hold +0.080 ns; 10 hold buffers, no scan hop
     - setup +0.294 ns, hold +0.074 ns; 12 hold buffers, no scan hop

ECO edits (``eco counts, edit phase``): 221 hold buffers, 26 cells resized
for setup, 178 repair_design buffers, 174 capacitance upsizes, 94 slew
buffers and 45 slew upsizes, 81 clones, 217 leaf buffers, 66 tree buffers
upsized for clock-pin slew, 300 SRAM output and 5 SRAM input buffers, 15
panel delay cells; no legalisation retry, no cell unlocked. Its new route:
103,104 nets, 2 antenna rounds (141 diodes), no router violation. The fix
stage resized 2 cells, added 12 hold buffers and routed 105,857 nets again
with one antenna round (16 diodes) and no router violation:

.. code-block:: text

   after the fix: setup 0.294 ns (0 endpoints), hold 0.074 ns (0 endpoints)
     slow: setup 0.294 ns, hold 0.309 ns
     fast: setup 2.786 ns, hold 0.074 ns
     typ: setup 1.928 ns, hold 0.165 ns
   eco fix: 0 pins over their slew or capacitance limit, pads left out

The fix stage's scan-hop step found no chain that leads from a
synchronizer's first stage into a lockup latch on this placement, and no
ECO script or metal patch of an earlier layout went unused.

The whole sign-off run
----------------------

``make signoff-run SIGNOFF_FLAGS=--record`` (``signoff run -j 4``), started
at 02:30 UTC, lvs last at 8,106 s:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 1603 s
   PASS  power        5 of 5 items passed, 2700 s
   PASS  crossings    8 of 8 items passed, 2701 s
   PASS  rtl          7 of 7 items passed, 2946 s
   PASS  electrical   28 of 28 items passed, 3000 s
   PASS  slack        45 of 45 items passed, 3007 s
   PASS  ir           2 of 2 items passed, 4800 s
   OPEN  routing      5 of 6 items passed, 5243 s
   PASS  mutants      2 of 2 items passed, 5806 s
   PASS  drc          3 of 3 items passed, 6331 s
   PASS  lvs          25 of 25 items passed, 8106 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN ddic (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r23)
     - 1.4
   * - Setup, hold (every mode and corner)
     - +0.217 ns, +0.080 ns
     - +0.294 ns (``u_core.u_slice0.u_bank.u_sram`` to
       ``u_core.u_slice0.rdata[27]_reg``, slow), +0.074 ns
       (``u_core.u_gather.ent_data[34]_reg`` to buffer A's SRAM, fast)
   * - ``cell_power_mw`` (goal at most 19.2), ``power_mw``
     - 18.898 mW, 26.276 mW
     - 19.021 mW, 26.198 mW
   * - Sign-off ``ir``, VDD and VSS
     - 0.22%, 0.24%
     - 0.21%, 0.26%
   * - Cells (``synth_cells``)
     - 77,602
     - 79,366
   * - Mutants, coverage
     - 27 of 30, 17 of 20; 98.29%, 97.55%
     - 27 of 30, 17 of 20; 98.31%, 97.56%

Cell power rose by 0.12 mW to 19.021 mW, 0.18 mW under the goal. The
workloads' own figure rose by 0.15 mW (24.272 mW at full load), in line
with the 1,764 more cells that synthesis gave, most of them in the
encoder lanes whose RTL did not change.

The mutation check's six survivors are those of 1.2 and 1.3 (run record r22
lists them); the testbench is fixed, so they are listed, not answered. The
routing row is the ``tool:`` row of 1.0 to 1.3: ``top_layer`` counts the
59 bond pads' ports on TopMetal2, as it did in the whole run of 1.3.
``record`` wrote the run's figures to runs/signoff.csv.

Hand-off
--------

``make -j 2 handoff`` beside the sign-off run, 02:30 to 02:35 UTC: 13 views,
each timing model in a session of its own corner; worst clock to output
10.249 / 6.439 / 4.449 ns (slow / typical / fast, ``te`` at the largest
load), against 9.890 / 6.153 / 4.270 ns in 1.3.

Own checks
----------

``make -k own-checks`` beside the sign-off run, with its processes first in
line for the out-of-memory killer and a watch that would have stopped them
under 8 GB of available memory (it never did). It ended at 03:35 UTC with
no failed target: floorplan check (utilization 53.0%) and its failing
self-test, clock gating 96.7% (8,936 of 9,242 flops), xcheck, scan shift
(chains of 4,528 and 4,527 flops, one more each than 1.3 for ``pkt``'s two
window flags), full March on the final netlist, SRAM enables (no fault),
signal layers (105,886 nets, none above Metal5) and its failing self-test,
and the pad list all pass.

.. code-block:: text

   workload       total mW   SRAM mW   pads mW     cells mW   of full    limit   pins  verdict
   full_load        32.593     0.915     7.406       24.272    100.0%        - 100.0%  reference
   partial_load      5.792     0.047     2.325        3.421     14.1%      30% 100.0%  PASS
   idle             11.195     0.047     7.883        3.264     13.4%      15% 100.0%  PASS
   SRAM access power, full_load: 3.79 to 4.56 mW

   workload         net   drop mV    drop   limit
   bist             VSS     12.11   1.01%   1.60%
   full_load        VSS     12.10   1.01%   1.60%
   full_load_x1.25  VDD      7.14   0.59%   2.00%
   full_load_x1.25  VSS     15.13   1.26%   2.00%

With the per-access SRAM estimate in place of the SRAMs' Liberty power, the
full-load supply budget is 35.47 to 36.24 mW (1.3: 35.61 to 36.38 mW).

Clock tree and power breakdown
------------------------------

``make clock-tree`` and ``make power-breakdown`` ran after the own checks,
beside the sign-off run, on the final database; neither was run on 1.2 or
1.3.

.. code-block:: text

   slow latest register scan_lockup_1_122/GATE_N at 4.458 ns; spread 1.843 ns
   slow latest flop u_core.u_enc.palette1[164]_reg/CLK at 3.493 ns; spread of the flops 0.878 ns

   class          dynamic   leakage     total
   tree buf         6.659     0.002     6.660
   clk gate         0.287     0.000     0.287
   tree dly         0.137     0.000     0.137
   flops           10.384     0.006    10.391
   hold dly         0.873     0.003     0.876
   other            5.911     0.011     5.922
   sum             24.250     0.022    24.272

The tree has 2,385 cells (1,974 buffers, 253 delay cells, 152 clock gates,
6 antenna diodes) and no dummy load, with 343.5 mm of clock wire (Metal2
120.3, Metal3 157.5, Metal4 49.7, Metal5 16.0 mm). The power table is the
breakdown at full load.
The latest flop (3.493 ns) is within the 4.5 ns that 1.1 set for it, as in
1.1 (3.434 ns).

Not run
-------

- ``signoff run --release`` was not run on this layout; the ``tool:`` row
  would fail it, as for 1.1.
- The kit's extra DRC rules were not run.
- ``make bench`` itself was not run; its 8 runs were started by hand with
  the binary of ``make bench-build`` on 06f779c (8 of 8 pass), and the
  whole run's bench check passed (13 of 13 items). ``make
  damaged-headers-release`` and ``damaged-headers-before`` need the git
  history and only record tables.
- CI (``.ci/run`` on a clean clone, empty HOME) passed on 0566706 in 22
  minutes, run at the lowest priority beside the layout.
