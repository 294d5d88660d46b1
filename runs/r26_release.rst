r26: release 1.6
================

Release 1.6 mends a fault of the link side: a window command lost on the
link to its CRC left the old window in place, and the host's next writes,
sent by its own rules, overflowed the FIFO and lost a whole later window.
The RTL change is in ``pkt`` alone. The design was laid out again from
synthesis in a new build folder.

The fault
---------

``pkt`` drops a 0x2A or 0x2B whose CRC fails, and the command still ends
the write sequence, but nothing else followed from it. The discarding that
release 1.4 added was started only by an uncorrectable header. The host
cannot see either loss, so it sends its next 0x2C for the window it
believes it set, and the chip took those pixels into the old window. Two
chip-bench cases show it (``model/damaged_cases.py``), on the pkt of
release 1.5 (d11ccad) with the rest of the RTL as now:

- ``crc_columns_pending_line``: lines 0 to 119 written, then one burst
  with window A (0 to 479, lines 0 to 3), its upper line 0, a 0x2A of 183
  to 190 with a CRC error and a 0x2B of lines 20 to 23. After 6.6 us the
  32 pixels of window B, paced as B allows, form an upper line of A that
  the host does not know of, and C's 0x2A (347 to 358, lines 28 to 31)
  starts a flush that the host does not wait for.
- ``crc_columns_narrow_window``: window A is 41 to 43 on line 2, then a
  0x2A of 0 to 479 with a CRC error and a 0x2B of lines 18 to 21, then
  B's 1,920 pixels at the link peak, which 3 columns cannot take.

Three more cases cover the rest of the rule: ``crc_columns_narrow_two_lines``
(A at 81 to 84 on lines 4 and 5, and B's burst opening with a second 0x2B
for lines 22 to 25), ``crc_pages_narrow_window`` (the 0x2B fails its CRC)
and ``cut_columns_narrow_window`` (the burst with B's window commands ends
8 bytes into the 0x2A, which is discarded for its missing parameters).

The mend
--------

At the end of a 0x2A or 0x2B whose CRC fails, and at a 0x2A or 0x2B cut
short by the end of its burst, ``pkt`` now sets ``discard`` and clears
both window flags, as at an uncorrectable header (``rtl/pkt.sv``,
312a772). Pixels are then discarded until a 0x2A and a 0x2B have both
been accepted and a 0x2C follows. The sequence that such a command ends is
one that the host ended too, so its own wait covers the flush. The cost,
stated in the DDIC interface (Headers and checks): a 0x2C sent right after
a window command with a CRC error is dropped, and a host that sends one
window command at a time loses its writes until it has sent both again.
The reference model (``model/ddic_model.py``) follows the same rule.

.. list-table::
   :header-rows: 1

   * - Case (``make damaged-headers``)
     - pkt of d11ccad (``make damaged-headers-lost``)
     - pkt of 312a772
   * - ``crc_columns_pending_line``
     - FAIL, OVF 13, first mismatch line 20
     - PASS, OVF 0
   * - ``crc_columns_narrow_window``
     - FAIL, OVF 255, first mismatch line 18
     - PASS, OVF 0
   * - ``crc_columns_narrow_two_lines``
     - FAIL, OVF 181, first mismatch line 22
     - PASS, OVF 0
   * - ``crc_pages_narrow_window``
     - FAIL, OVF 0, B written on line 2
     - PASS, OVF 0
   * - ``cut_columns_narrow_window``
     - FAIL, OVF 255, first mismatch line 28
     - PASS, OVF 0
   * - the 30 cases of uncorrectable headers
     - PASS, OVF 0
     - PASS, OVF 0

``make damaged-headers-fails`` removes the three lines that start the
discarding and sees 30 of the 35 cases fail. The packet unit bench
(``make -C tests/unit/link pkt``) has directed cases 15 to 18 for the same
losses and two more altered copies of ``pkt``, one for each new line:
``pkt-fails`` sees all 12 copies fail, and ``pkt-before
RELEASE_BEFORE=d11ccad`` fails (64,885 errors). Two model tests cover the
loss to the CRC and the cut, and fail on the model of d11ccad.

The errors and windows cases
----------------------------

The ``errors`` case was replaced before the mend: its window command with
a CRC error now goes alone in its burst, and both window commands follow
in the next one. ``model/cases.py`` gives the new ``errors`` files byte for
byte, and the RTL of d11ccad and of 312a772 both pass them.

The locked ``windows`` case sends, in one burst, two reversed window
commands, a 0x2A with three parameters, a 0x2A with a CRC error and then a
0x2C with 20 pixels, and its versions file expects those pixels at line 0.
With the mend the chip drops them, so the run fails at its first mismatch
(line 0, block 110). No mend that meets the two cases above can take that
0x2C: by the same reasoning, a 0x2A with a CRC error followed by a 0x2C
in one burst at the peak would overflow a narrow old window (reasoned,
not run as a case). The case is locked, so
it stands in ``signoff/pending`` as a listed miss, with the gate-level
runs of the same case. The sign-off's ``coverage`` and ``mutants`` stop
when a run fails with nothing changed, so they stand there too.

``make windows-now`` writes the case again with the model: its stimulus
equals the locked one byte for byte, its versions file drops the 20
pixels, and the bench passes on it. ``make windows-now-fails`` sees it fail
on a copy of ``pkt`` in which the 0x2A with a CRC error starts no
discarding. CI runs both.

The same sign-off checks, ``signoff run --only design,bench,mutants,coverage``,
were run on a copy of the project whose ``windows.versions.hex`` is the
one that ``make windows-now`` writes (the RTL, bench, cases and sign-off
configuration otherwise those of 312a772):

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        13 of 14 items passed, 18 s
           fail pending/run/test=windows: nothing fails under the pending row ddic:bench:run/test=windows: remove the row
   PASS  coverage     3 of 3 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 191 s

All eight runs pass there (the one failing item is the pending row that
the copy carries). Coverage 98.056% of lines (1,513 of 1,543) and 97.432%
of branches (683 of 701), against 98.306% and 97.561% for 1.5. The new
branch for a window command cut short (``rtl/pkt.sv``, line 493) is not
reached by the eight runs; the unit bench and the chip-bench case reach
it. Mutants 27 of 30 and 17 of 20, the same six survivors as in 1.2 to
1.5.

The layout
----------

A new build folder, ``make final`` at 12 threads on 312a772. Stage times:
synthesis 186 s, floorplan 7, scan 2, power grid 12, placement 300, tree
645, global route 343, route 1,091, ECO 2,338, fix stage 237, final 11,
GDS 166. By mistake, a second ``make`` with no goal ran the stages up to
placement in the same folder a minute later. Every file that it wrote
again is byte for byte the one that the chain had read: the SHA-256 of
each stage database equals the one in the next stage's stamp.

Synthesis gives 79,297 cells (1.5: 79,317). After the tree, setup +0.101
ns and hold -0.268 ns; at global route -0.022 ns and -0.582 ns (1.5:
+0.094, -0.021; +0.340, -0.275). The route had no violation and 5 antenna
nets after its repair. The ECO's edits were 241 hold buffers, 13 cells
resized for setup, 148 repair_design buffers, 156 capacitance upsizes, 88
slew buffers and 41 slew upsizes, 79 clones, 169 leaf buffers, 73 tree
buffers upsized for clock-pin slew, 281 SRAM output and 5 SRAM input
buffers; its new route had no violation after 3 antenna rounds (78
diodes). The fix stage found nothing to mend and saved the database
unchanged:

.. code-block:: text

   after the ECO: setup 0.297 ns (0 endpoints), hold 0.002 ns (0 endpoints)
     slow: setup 0.297 ns, hold 0.155 ns
     fast: setup 2.796 ns, hold 0.002 ns
     typ: setup 1.929 ns, hold 0.049 ns
   eco fix: setup, hold, slew and capacitance met at every corner, database saved unchanged

The worst hold path ends at ``B_ADDR[3]`` of buffer B's SRAM at the fast
corner, where 1.5's also lay.

The first whole run
-------------------

``make signoff-run SIGNOFF_FLAGS=--record`` on that layout, started at
08:42 UTC, lvs last at 4,792 s, read ``SIGNOFF FAIL ddic (not signed off):
24 passed; failed: drc; open: bench, coverage, mutants, gatesim, routing``.
Timing, power, IR, LVS and the rest passed, but:

.. code-block:: text

   rule/M2.a fail 13 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (3492.53, 2433.55) in ddic ...
   rule/M2.b fail 8 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1004.97, 1001.09) in ddic ...
   rule/M3.a fail 1, rule/M3.b fail 1
   rules/Min_Area/Metal2 fail 17137, Metal3 1926, Metal4 504; rules/NS_Metal/Metal2 fail 2
   note no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The fix stage had found nothing to mend and had saved its database
unchanged, the first time a release took that path. It wrote the database
after its extraction, which drops the router's patches; the ECO stage and
the fix stage's own route save before it, as r14 found. 86a5cf5 makes that
path copy ``eco.odb`` instead, and 40c7cf2 gives the copy the current
time, since Tcl's ``file copy`` kept the old one and make then ran the
stage again. On the same ECO database the fix stage of 86a5cf5 ran
(211 s) and the final stage after it (9 s). The fix stage of 40c7cf2 then
ran again (178 s) and gave the same file, equal to ``eco.odb``, so the
final stage stood, and the GDS followed (127 s).

The whole sign-off run
----------------------

``make signoff-run SIGNOFF_FLAGS=--record`` (``signoff run -j 4``) on the
release layout, started at 10:14 UTC, lvs last at 4,582 s, with ``make -j 2
handoff`` and ``make -k own-checks`` beside it:

.. code-block:: text

   OPEN  bench        12 of 13 items passed, 90 s
   OPEN  coverage     1 of 2 items passed, 190 s
   OPEN  mutants      0 of 1 items passed, 312 s
   OPEN  gatesim      14 of 16 items passed, 726 s
   PASS  electrical   28 of 28 items passed, 1127 s
   PASS  power        5 of 5 items passed, 1129 s
   PASS  slack        45 of 45 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 1375 s
   OPEN  routing      5 of 6 items passed, 2620 s
   PASS  ir           2 of 2 items passed, 2735 s
   PASS  drc          4 of 4 items passed, 2858 s
   PASS  lvs          25 of 25 items passed, 4582 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 43 s
   SIGNOFF OPEN ddic (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, routing; not applicable: frozen, rebuilt, levels, record

Open are the routing row (``top_layer``, the 59 bond pads' ports, as in
1.0 to 1.5) and the four rows of the locked ``windows`` case: the bench
and both netlists fail it at line 0, block 110, and coverage and mutants
stop on it. The router's checker finds no marker, drc no marker (the 896
where a bond pad meets its I/O cell are inside black boxes, as before).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (r25)
     - 1.6
   * - Setup, hold (every mode and corner)
     - +0.174 ns, +0.080 ns
     - +0.297 ns (slow), +0.002 ns (``B_ADDR[3]`` of buffer B's SRAM,
       fast)
   * - ``cell_power_mw`` (goal at most 19.2), ``power_mw``
     - 19.026 mW, 26.202 mW
     - 18.874 mW, 26.385 mW
   * - Sign-off ``ir``, VDD and VSS
     - 0.21%, 0.25%
     - 0.21%, 0.22%
   * - Cells (``synth_cells``)
     - 79,366
     - 79,269
   * - Mutants, coverage
     - 27 of 30, 17 of 20; 98.31%, 97.56%
     - not measured (the copy above: 27 of 30, 17 of 20; 98.06%, 97.43%)
   * - drc items, faults
     - 4 of 4; 1 of 1
     - 4 of 4; 1 of 1

Beside it, every own check passed (``make -k own-checks``): clock gating
96.7% (8,936 of 9,242 flops); both scan chains (4,528 and 4,527); the
full March on the final netlist; SRAM enables; 106,298 routed nets, none
above Metal5; no TopMetal2 space marker.

.. code-block:: text

   workload       total mW   SRAM mW   pads mW     cells mW   of full    limit
   full_load        32.841     0.915     7.876       24.051    100.0%        -
   partial_load      5.861     0.047     2.332        3.482     14.5%      30%
   idle             11.267     0.047     7.886        3.334     13.9%      15%

   workload         net   drop mV    drop   limit
   full_load        VSS      6.04   0.50%   1.60%
   full_load_x1.25  VDD      4.77   0.40%   2.00%
   full_load_x1.25  VSS      7.55   0.63%   2.00%

The IR drop at 1.25 times full load is about half of 1.5's (14.63 mV on
VSS), on the same grid; the cause was not looked into. With the per-access
SRAM estimate, the full-load supply budget is 35.72 to 36.49 mW. The
hand-off views (13) give a worst clock to output of 10.435 / 6.529 /
4.491 ns. ``make clock-tree``: latest flop 4.331 ns at slow (1.5: 3.487
ns; limit of 1.1, 4.5 ns), in ``u_ring``, with the scan lockup latches at
5.392 ns on their falling edge; 2,438 tree cells and 334.2 mm of clock
wire. Why the latest flop moved 0.84 ns later on a tree built by the same
script was not looked into. Hold buffers in the database: 6,854 after the tree (1.5: 6,484),
7,154 in the final one (1.5: 6,763).

Not run on this layout: ``signoff run --release`` and the kit's extra DRC
rules.
