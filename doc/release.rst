Release 1.7
===========

Version 1.7 of ``ddic`` is commit cdae301. It mends three more cases of the
link-side fault that 1.6 mended for window commands read as such: a 0x2A
whose command byte is damaged on the link, a burst that the link ends
before a window command's command byte, and a burst that the link ends
inside a pending pixel line while the host goes on with 0x3C. In each the
host's later writes, sent by its own rules, overflowed the FIFO and lost a
window that the host then sent whole. The RTL change is in ``pkt`` alone.
The ``errors`` and ``windows`` cases of the testbench were replaced before
the mend (the ``windows`` stimulus is unchanged), and both pass. Its
figures come from one run (run record r27): a new build folder on
ecb7934, built at 12 threads with ``make final``, then its GDS, then
``make signoff-run SIGNOFF_FLAGS=--record`` with ``make -j 2 handoff``
and ``make -k own-checks`` beside it.

What changed from 1.6
---------------------

- A burst that ends inside any packet body, and a DCS long write of any
  command other than 0x2C and 0x3C that fails its CRC, end an open write
  sequence and start the discarding of an uncorrectable header: pixels are
  discarded until a 0x2A and a 0x2B have both been accepted and a 0x2C
  follows. The cost is that after a cut, or after such a packet with a CRC
  error, the host's writes are lost until it sends both window commands
  again; pixels before a cut are kept and TRUNC counts as before (DDIC
  interface, Headers and checks).
- A burst that the link ends at a packet boundary or inside a header still
  cannot be seen, and is stated as such.
- Eight chip-bench cases join the damaged-header cases (``make
  damaged-headers``, 43 cases); on the pkt of 1.6 all eight fail, with OVF
  13 to 255 (``make damaged-headers-cut``), and now all 43 pass with OVF 0.
  The packet unit bench has three directed cases more, random damage of
  command bytes, and 14 altered copies.
- ``make windows-now`` is gone: the ``windows`` pair now equals what the
  model writes.

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic (not signed off): 29 passed; open: routing``.
Open is only the ``tool:`` routing row, as in 1.0 to 1.6; the bench (8 of
8 runs), the gate-level bench, coverage and mutants pass again. Its last
check, lvs, ended 6,064 s into the run. ``signoff run --release`` was not
run on this layout.

Figures against 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 (fe8f1d4, r26)
     - 1.7 (cdae301, r27)
   * - Setup and hold, every mode and corner
     - +0.297 ns, +0.002 ns
     - +0.169 ns, +0.054 ns
   * - ``cell_power_mw`` (goal at most 19.2 mW), ``power_mw``
     - 18.874 mW, 26.385 mW
     - 18.861 mW, 25.813 mW
   * - Sign-off ``ir``
     - 0.21% VDD, 0.22% VSS
     - 0.22% VDD, 0.25% VSS
   * - FIFO overflows after a damaged command byte or a cut burst (8
       chip-bench cases)
     - OVF 255, 181, 13, 255, 255, 13, 178 and 174; all eight fail
     - 0; all eight pass
   * - Bench runs
     - 7 of 8 (the locked ``windows`` case failed)
     - 8 of 8
   * - Coverage, mutants
     - not measured by the whole run; 98.06%, 97.43%; 27 of 30, 17 of 20
       on a copy with the model's ``windows`` versions file
     - 98.31%, 97.70%; 27 of 30, 17 of 20
   * - Cells after synthesis
     - 79,297
     - +0.169YN
   * - Hold buffers: tree, global route, ECO, fix stage
     - 6,854 in the database after the tree; ECO 241, fix stage 0
     - 6,534, 52, 346, 0 inserted
   * - Hand-off, worst clock to output
     - 10.435 / 6.529 / 4.491 ns
     - 9.848 / 6.140 / 4.216 ns
   * - Workloads, standard cells (``make power-workloads``)
     - full load 24.051 mW; idle 13.9%, partial load 14.5%
     - full load 24.041 mW; idle 13.9%, partial load 14.5%
   * - Own IR drop at 1.25 times full load, VDD and VSS
     - 0.40%, 0.63%
     - 0.57%, 1.21%
   * - Core_clk tree (``make clock-tree``)
     - latest flop 4.331 ns at slow; 2,438 tree cells; 334 mm of clock
       wire
     - latest flop 3.620 ns at slow; 2,329 tree cells; 332 mm of clock
       wire

Open
----

- ``routing``, item ``top_layer``: the ``tool:`` row, as before.
- A burst that the link ends at a packet boundary or inside a header starts
  no discarding, and when it takes window commands with it the host's
  later writes can still overflow the FIFO (reasoned; no case).
- A 0x3C whose command byte is damaged into 0x2C is taken as a 0x2C and
  flushes a pending upper line while the rest of it arrives at the peak
  (a probe, r27; the model refuses the case).
- Not run on this layout: ``signoff run --release`` and the kit's extra DRC
  rules. Every own check passes (idle 13.9% of full-load cell power, limit
  15%; IR drop 1.21% VSS at 1.25 times full load, limit 2%; clock gating
  96.7%; TopMetal2 space, no marker).
- The own IR drop at 1.25 times full load and the latest flop of the tree
  are back near 1.5's (14.56 mV VSS against 14.63; 3.620 ns against
  3.487), so 1.6's lower drop and later flop were that layout's; why was
  not looked into.
- The kit's own statement of TM2.bR does not flag two wide TopMetal2 lines
  too close on this machine's KLayout; the project's deck stands in.
- The memory unit benches are not in CI, and their Makefile needs
  ``build/mem`` made first.
- ``flow/chains.tcl`` can still lead a chain from a synchronizer's first
  stage into a lockup latch.


Release 1.6
===========

Version 1.6 of ``ddic`` is commit fe8f1d4. It mends a fault of the
link side: a 0x2A or 0x2B lost on the link to its CRC, or cut short by the
end of its burst, left the old window in place, and the host's next
writes, sent by its own rules, could overflow the FIFO and lose a whole
later window. The RTL change is in ``pkt`` alone. The testbench is 1.5's,
with the ``errors`` case replaced before the mend; its ``windows`` case
now fails and is a listed miss (below). Its figures come from one run
(run record r26): a new build folder on 312a772, built at 12 threads with
``make final``, whose fix stage was run again with that of 40c7cf2 (the
final stage's input came out the same file), then its GDS. Then ``make signoff-run
SIGNOFF_FLAGS=--record``, with ``make -j 2 handoff`` and ``make -k
own-checks`` beside it.

What changed from 1.5
---------------------

- A window command that fails its CRC or is cut short starts the
  discarding of an uncorrectable header: pixels are discarded until a 0x2A
  and a 0x2B have both been accepted and a 0x2C follows. The cost is that
  a 0x2C sent right after such a command is dropped, and a host that sends
  one window command at a time loses its writes until it has sent both
  again (DDIC interface, Headers and checks).
- Five chip-bench cases of lost window commands join the damaged-header
  cases (``make damaged-headers``, 35 cases): the two cases of the fault,
  a second 0x2B for the next lines, a 0x2B with a CRC error and window
  commands cut short. On the pkt of 1.5 all five fail, with OVF up to 255
  (``make damaged-headers-lost``); now all 35 pass with OVF 0. The packet
  unit bench has four directed cases and two altered copies more.
- ``make windows-now`` runs the bench on the ``windows`` case as the model
  now writes it, with the same stimulus byte for byte; CI runs it and its
  bad input.
- The ECO fix stage, when it finds nothing to mend, copies the ECO's
  database instead of writing its own after the extraction, which drops
  the router's patches (r26).

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, routing``.
Open are the ``tool:`` routing row, as in 1.0 to 1.5, and the locked
``windows`` case: the bench and the gate-level bench fail on it, and
coverage and mutants stop on it. Every other check passes. Its last check,
lvs, ended 4,582 s into the run. ``signoff run --release`` was not
run on this layout.

Figures against 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (d11ccad, r25)
     - 1.6 (fe8f1d4, r26)
   * - Setup and hold, every mode and corner
     - +0.174 ns, +0.080 ns
     - +0.297 ns, +0.002 ns
   * - ``cell_power_mw`` (goal at most 19.2 mW), ``power_mw``
     - 19.026 mW, 26.202 mW
     - 18.874 mW, 26.385 mW
   * - Sign-off ``ir``
     - 0.21% VDD, 0.25% VSS
     - 0.21% VDD, 0.22% VSS
   * - FIFO overflows after a lost window command (5 chip-bench cases)
     - OVF 13, 255, 181, 0 and 255; all five fail
     - 0; all five pass
   * - Bench runs
     - 8 of 8
     - 7 of 8 (the locked ``windows`` case fails)
   * - Coverage, mutants
     - 98.31%, 97.56%; 27 of 30, 17 of 20
     - not measured by the whole run; 98.06%, 97.43%; 27 of 30, 17 of 20
       on a copy with the model's ``windows`` versions file
   * - Cells after synthesis
     - 79,317
     - 79,297
   * - Hold buffers: tree, ECO, fix stage
     - 6,484, 229, 13
     - 6,854, 241, 0
   * - Hand-off, worst clock to output
     - 10.288 / 6.460 / 4.460 ns
     - 10.435 / 6.529 / 4.491 ns
   * - Workloads, standard cells (``make power-workloads``)
     - full load 24.279 mW; idle 13.5%, partial load 14.1%
     - full load 24.051 mW; idle 13.9%, partial load 14.5%
   * - Core_clk tree (``make clock-tree``)
     - latest flop 3.487 ns at slow; 2,385 tree cells; 344 mm of clock
       wire
     - latest flop 4.331 ns at slow; 2,438 tree cells; 334 mm of clock
       wire

Open
----

- ``routing``, item ``top_layer``: the ``tool:`` row, as before.
- ``bench`` and ``gatesim``: the locked ``windows`` case expects the
  pixels of a 0x2C sent right after a 0x2A with a CRC error, which 1.6
  drops. The case needs replacing with the one that the model writes
  (``make windows-now``). ``coverage`` and ``mutants`` stop on it.
- The branch of ``pkt`` for a window command cut short is not reached by
  the eight bench runs.
- Hold closes with 2 ps at the fast corner, at buffer B's SRAM address
  pins.
- Not run on this layout: ``signoff run --release`` and the kit's extra DRC
  rules. Every own check passes (idle 13.9% of full-load cell power, limit
  15%; IR drop 0.63% VSS at 1.25 times full load, limit 2%; clock gating
  96.7%; TopMetal2 space, no marker).
- The kit's own statement of TM2.bR does not flag two wide TopMetal2 lines
  too close on this machine's KLayout; the project's deck stands in.
- The memory unit benches are not in CI, and their Makefile needs
  ``build/mem`` made first.
- ``flow/chains.tcl`` can still lead a chain from a synchronizer's first
  stage into a lockup latch; none did on this placement.


Release 1.5
===========

Version 1.5 of ``ddic`` is commit d11ccad. It mends two faults that the
sign-off and CI did not show: the VDD and VSS rings of the core grid stood
4.0 um apart on TopMetal2, under the kit's recommended rule TM2.bR, and a
one-line fault of ``mbist`` that keeps the line buffers' fail bits passed
every test in CI. No RTL changed. The testbench and its eight runs are
1.4's; the new BIST case runs on the same bench with stand-in SRAMs. Its
figures come from one run (run record r25): a new build folder on
6533881, built at 12 threads with ``make final``, whose fix stage was run
again on the same ECO database with the fix stage of 75e341c, then its GDS.
Then ``make signoff-run SIGNOFF_FLAGS=--record``, with ``make -j 2 handoff``
and ``make -k own-checks`` beside it.

What changed from 1.4
---------------------

- The VDD and VSS rings stand 5.0 um apart (were 4.0 um); the outer ring
  moved 1 um out. ``scripts/tm2_wide_space.drc`` measures TM2.bR as the
  kit states it, since the kit's deck run here does not flag two 10 um
  lines 4.0 um apart. The sign-off's drc runs it as an own deck, and
  ``make tm2-wide-space`` on the final GDS is an own check.
- A chip-bench case of memory BIST with stuck cells in bank 3 and line
  buffer A (``make bist-fault``) reads BIST_STAT over the ring after each
  run and after a core reset; it fails with the one-line fault in
  ``mbist`` and with the same fault in ``bank_slice``. The sign-off's
  ``faults`` check plants the ``mbist`` fault and needs the case to fail.
  CI runs both.
- The ECO fix stage gives a net whose driver is at its largest size a
  buffer beside each of its SRAM pins, instead of one beside the driver,
  which on the first layout of this release left two SRAM pins over their
  slew limit.

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic
(not signed off): 29 passed; open: routing``. Every check passes but the
``tool:`` routing row, as in 1.0 to 1.4; ``drc`` now runs the TopMetal2
own deck (no marker) and ``faults`` its one fault. Its last check, lvs,
ended 4,047 s into the run. ``signoff run --release`` was not run on this
layout.

Figures against 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (77dfbd8, r24)
     - 1.5 (d11ccad, r25)
   * - Setup and hold, every mode and corner
     - +0.294 ns, +0.074 ns
     - +0.174 ns, +0.080 ns
   * - ``cell_power_mw`` (goal at most 19.2 mW), ``power_mw``
     - 19.021 mW, 26.198 mW
     - 19.026 mW, 26.202 mW
   * - Sign-off ``ir``
     - 0.21% VDD, 0.26% VSS
     - 0.21% VDD, 0.25% VSS
   * - TopMetal2 space beside wide lines (TM2.bR)
     - 2 markers (the rings, 4.0 um apart)
     - none
   * - BIST fail bits after a later run or a core reset (``make bist-fault``)
     - no test
     - pass; fails on the one-line fault of ``mbist`` and of ``bank_slice``
   * - Cells after synthesis
     - 79,317
     - 79,317
   * - Hold buffers: tree, ECO, fix stage
     - 6,484, 221, 12
     - 6,484, 229, 13
   * - Coverage, mutants
     - 98.31%, 97.56%; 27 of 30, 17 of 20
     - 98.31%, 97.56%; 27 of 30, 17 of 20
   * - Hand-off, worst clock to output
     - 10.249 / 6.439 / 4.449 ns
     - 10.288 / 6.460 / 4.460 ns
   * - Workloads, standard cells (``make power-workloads``)
     - full load 24.272 mW; idle 13.4%, partial load 14.1%
     - full load 24.279 mW; idle 13.5%, partial load 14.1%
   * - Core_clk tree (``make clock-tree``)
     - latest flop 3.493 ns at slow; 2,385 tree cells; 344 mm of clock
       wire
     - latest flop 3.487 ns at slow; 2,385 tree cells; 344 mm of clock
       wire

Open
----

- ``routing``, item ``top_layer``: the ``tool:`` row, as before.
- Not run on this layout: ``signoff run --release`` and the kit's extra DRC
  rules. Every own check passes (idle 13.5% of full-load cell power, limit
  15%; IR drop 1.22% VSS at 1.25 times full load, limit 2%; clock gating
  96.7%; TopMetal2 space, no marker).
- The kit's own statement of TM2.bR does not flag two wide TopMetal2 lines
  too close on this machine's KLayout; the project's deck stands in.
- The memory unit benches are not in CI, and their Makefile needs
  ``build/mem`` made first.
- ``flow/chains.tcl`` can still lead a chain from a synchronizer's first
  stage into a lockup latch; none did on this placement.


Release 1.4
===========

Version 1.4 of ``ddic`` is commit 77dfbd8. It mends a fault that the
discarding of 1.3 left: an uncorrectable header that takes window commands
with it no longer lets the host's later writes overflow the FIFO and lose
the next window. The testbench is release 1.0's, with the ``errors`` case
replaced before the mend. Its figures come from one run (run record r24):
a new build folder on 06f779c, whose RTL, constraints and flow 77dfbd8
keeps unchanged (the commits between them hold tests, documents and CI),
built at 12 threads with ``make final`` and its GDS. Then ``make
signoff-run SIGNOFF_FLAGS=--record``, with ``make -j 2 handoff`` and
``make -k own-checks`` beside it.

What changed from 1.3
---------------------

- After an uncorrectable header ``pkt`` discards 0x2C and 0x3C packets
  until a 0x2A and a 0x2B have both been accepted after the damage, and
  takes the next 0x2C as usual. Window commands are applied meanwhile. A
  host that writes with 0x2C alone, or sends only one window command for
  its next window, loses those writes until both come again.
- The ``errors`` case sets both window coordinates in the burst after its
  two-bit header error; the model gives its files byte for byte.
- ``make damaged-headers`` runs 30 chip cases, 6 of them of damaged window
  commands, and the pkt unit bench has 14 directed cases and ten altered
  copies; both run in CI with the model's 62 tests.

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic
(not signed off): 28 passed; open: routing``. Every check passes but the
``tool:`` routing row, as in 1.0 to 1.3. Its last check, lvs, ended 8,106 s
into the run. ``signoff run --release`` was not run on this layout.

Figures against 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (ce7ccb2, r23)
     - 1.4 (77dfbd8, r24)
   * - Setup and hold, every mode and corner
     - +0.217 ns, +0.080 ns
     - +0.294 ns, +0.074 ns
   * - ``cell_power_mw`` (goal at most 19.2 mW), ``power_mw``
     - 18.898 mW, 26.276 mW
     - 19.021 mW, 26.198 mW
   * - Sign-off ``ir``
     - 0.22% VDD, 0.24% VSS
     - 0.21% VDD, 0.26% VSS
   * - Cells after synthesis
     - 77,553
     - 79,317
   * - Hold buffers: tree, ECO, fix stage
     - 6,628, 418, 10
     - 6,484, 221, 12
   * - Coverage, mutants
     - 98.29%, 97.55%; 27 of 30, 17 of 20
     - 98.31%, 97.56%; 27 of 30, 17 of 20
   * - Throughput, refresh latency, FIFO overflows
     - 66.17 Mpx/s, 8 core cycles, 0
     - 66.17 Mpx/s, 8 core cycles, 0
   * - Damaged-header chip cases
     - 24 of 24 pass; on its pkt 12 of the 30 cases of 1.4 fail
     - 30 of 30 pass, OVF 0
   * - Hand-off, worst clock to output
     - 9.890 / 6.153 / 4.270 ns
     - 10.249 / 6.439 / 4.449 ns
   * - Workloads, standard cells (``make power-workloads``)
     - full load 24.125 mW; idle 13.4%, partial load 14.0%
     - full load 24.272 mW; idle 13.4%, partial load 14.1%
   * - Core_clk tree (``make clock-tree``)
     - not measured
     - latest flop 3.493 ns at slow; 2,385 tree cells, no dummy load;
       344 mm of clock wire

Open
----

- ``routing``, item ``top_layer``: the ``tool:`` row, as before.
- Not run on this layout: ``signoff run --release`` and the kit's extra DRC
  rules. Every own check passes (idle 13.4% of full-load cell power, limit
  15%; IR drop 1.26% VSS at 1.25 times full load, limit 2%; clock gating
  96.7%).
- ``flow/chains.tcl`` can still lead a chain from a synchronizer's first
  stage into a lockup latch. None did on this placement, and the fix stage
  mends one on the routed database where it does.
- Writes that a host sends after an uncorrectable header with a 0x2C alone,
  or after only one window command, are lost, as the interface states.


Release 1.3
===========

Version 1.3 of ``ddic`` is commit ce7ccb2. It mends the last fault of the
round that 1.2 left open: an uncorrectable header no longer lets the host's
next, correct writes overflow the FIFO. The testbench is release 1.0's, and
its ``errors`` case was replaced before the mend so that it no longer
decides how a damaged sequence ends. Its figures come from one run (run
record r23): a new build folder on 1ed8415, whose RTL, constraints and flow
ce7ccb2 keeps unchanged (the commits between them hold tests, documents
and CI), built at 12 threads with ``make final`` and its GDS. Then ``make
signoff-run SIGNOFF_FLAGS=--record``, with ``make -j 2 handoff`` and ``make
-k own-checks`` beside it.

What changed from 1.2
---------------------

- After an uncorrectable header ``pkt`` discards every packet until the
  next 0x2C or accepted 0x2A or 0x2B, as after a reset, whether or not a
  write sequence was open. The sequence still ends there and is flushed,
  and the packets that the host goes on sending at the peak no longer wait
  in the FIFO behind the flush.
- The ``errors`` case damages a 0x3C with no pixels pending and then opens
  a new window; the model gives its files byte for byte.
- ``make damaged-headers`` runs 24 chip cases of damaged headers, and the
  pkt unit bench follows the rule; both run in CI with the model's tests.
- Placement makes a failed legalisation again with a millimetre of reach,
  as the later stages already did.
- The interface document says that entries after the 16th may be dropped
  during a memory clear or BIST, and the CROSSINGS comment of
  ``constraints/func.sdc`` describes the link status crossing.

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic
(not signed off): 28 passed; open: routing``. Every check passes but the
``tool:`` routing row, as in 1.0 to 1.2. Its last check, lvs, ended 8,375 s
into the run. ``signoff run --release`` was not run on this layout.

Figures against 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (b7f72ea, r22)
     - 1.3 (ce7ccb2, r23)
   * - Setup and hold, every mode and corner
     - +0.233 ns, +0.095 ns
     - +0.217 ns, +0.080 ns
   * - ``cell_power_mw`` (goal at most 19.2 mW), ``power_mw``
     - 18.975 mW, 26.485 mW
     - 18.898 mW, 26.276 mW
   * - Sign-off ``ir``
     - 0.21% VDD, 0.24% VSS
     - 0.22% VDD, 0.24% VSS
   * - Cells after synthesis
     - 78,265
     - 77,553
   * - Hold buffers: tree, ECO, fix stage
     - 6,722, 292, 4
     - 6,628, 418, 10
   * - Coverage, mutants
     - 98.29%, 97.55%; 27 of 30, 17 of 20
     - 98.29%, 97.55%; 27 of 30, 17 of 20
   * - Throughput, refresh latency, FIFO overflows
     - 66.17 Mpx/s, 8 core cycles, 0
     - 66.17 Mpx/s, 8 core cycles, 0
   * - Damaged-header chip cases
     - 11 of 24 pass (pkt of cfc6c73)
     - 24 of 24 pass, OVF 0
   * - Hand-off, worst clock to output
     - 10.442 / 6.563 / 4.522 ns
     - 9.890 / 6.153 / 4.270 ns
   * - Workloads, standard cells (``make power-workloads``)
     - full load 24.161 mW; idle 14.2%, partial load 14.8%
     - full load 24.125 mW; idle 13.4%, partial load 14.0%

Open
----

- ``routing``, item ``top_layer``: the ``tool:`` row, as before.
- Not run on this layout: ``signoff run --release``, ``make
  power-breakdown``, ``make clock-tree``. Every own check passes (idle
  13.4% of full-load cell power, limit 15%; IR drop 1.12% VSS at 1.25
  times full load, limit 2%; clock gating 96.7%).
- ``flow/chains.tcl`` can still lead a chain from a synchronizer's first
  stage into a lockup latch. None did on this placement, and the fix stage
  mends one on the routed database where it does.


Release 1.2
===========

Version 1.2 of ``ddic`` is commit b7f72ea. It mends four faults that show
at the pins with inputs the interface allows, checks the refresh-latency
bound by an assertion in ``refresh``, and is laid out again from
synthesis. The testbench and its cases are release 1.0's. Its figures come
from one run (run record r22): a new build folder on 8337f47, built at 12
threads with ``make gds``. b7f72ea changes only the ECO fix stage and was
committed while the ECO ran, before the fix stage began, so the layout is
that of b7f72ea. Then ``make signoff SIGNOFF_FLAGS=--record`` (the whole
``signoff run``, then the own checks) and ``make -j 2 handoff``.

What changed from 1.1
---------------------

- Link counters and STATUS bit 0 cross to the ring as Gray-coded levels,
  each bit on its own synchronizer, and a counter clear as an epoch toggle
  that the link domain returns with the cleared counts. Reads are right
  with ``link_clk`` stopped 8 cycles after a burst, and a clear reads 0
  from its frame whether or not ``link_clk`` runs.
- The display start: with HSW, HBP, VSW and VBP all 0 the first frame
  shows block row 0, and after a core reset a frame with VSW = 0 starts
  with its first region whose width is not 0. The first pixel clock of a
  started frame may be idle.
- A core reset during BIST keeps BIST_EN one cycle past the last access.
- An assertion in ``refresh`` checks at every line start that the first
  pixel is in the panel output registers within 12 core cycles, from a
  read issued at or after the line start.
- The ECO fix stage also moves a synchronizer's first stage that a scan
  chain leads into a lockup latch (one on this layout).

Not mended: an uncorrectable header still ends the write sequence, so a
host that sends its next burst at the peak can overflow the FIFO. The mend
fails the testbench's ``errors`` case, whose expected blocks come from a
model that ends the sequence there (run record r22). The pkt unit bench's
damaged-header cases fail and are kept as a listed miss.

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic
(not signed off): 28 passed; open: routing``. Every check passes but the
``tool:`` routing row, as in 1.0 and 1.1; crossings now has 8 items and
passes. Its last check, drc, ended 7,028 s into the run. ``signoff run
--release`` was not run on this layout.

Figures against 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (30cf260, r21)
     - 1.2 (b7f72ea, r22)
   * - Setup and hold, every mode and corner
     - +0.048 ns, +0.064 ns
     - +0.233 ns, +0.095 ns
   * - ``cell_power_mw`` (goal at most 19.2 mW), ``power_mw``
     - 18.767 mW, 26.154 mW
     - 18.975 mW, 26.485 mW
   * - Sign-off ``ir``
     - 0.21% VDD, 0.21% VSS
     - 0.21% VDD, 0.24% VSS
   * - Cells after synthesis
     - 77,647
     - 78,265
   * - Hold buffers: tree, ECO, fix stage
     - 4,552, 204, 32
     - 6,722, 292, 4
   * - Coverage, mutants
     - 98.48%, 97.90%; 28 of 30, 17 of 20
     - 98.29%, 97.55%; 27 of 30, 17 of 20
   * - Throughput, refresh latency, FIFO overflows
     - 66.17 Mpx/s, 8 core cycles, 0
     - 66.17 Mpx/s, 8 core cycles (the bound is checked by the assertion), 0
   * - Hand-off, worst clock to output
     - 9.616 / 6.035 / 4.163 ns
     - 10.442 / 6.563 / 4.522 ns
   * - Workloads, standard cells (``make power-workloads``)
     - full load 23.917 mW; idle 13.7%, partial load 14.4%
     - full load 24.161 mW; idle 14.2%, partial load 14.8%

Open
----

- ``routing``, item ``top_layer``: the ``tool:`` row, as before.
- The uncorrectable-header fault above, a listed miss.
- Not run on this layout: ``signoff run --release``, ``make
  power-breakdown``, ``make clock-tree``. Every own check passes (idle
  14.2% of full-load cell power, limit 15%; IR drop 1.16% VSS at 1.25
  times full load, limit 2%; clock gating 96.7%).
- ``flow/chains.tcl`` can still lead a chain from a synchronizer's first
  stage into a lockup latch; the fix stage mends it on the routed
  database, and the stitcher itself should at the next new placement.
- The constraints' CROSSINGS comment in ``constraints/func.sdc`` still
  names only Gray FIFO pointers and word toggles; it was left unchanged so
  that no stage of this layout is rebuilt.


Release 1.1
===========

Version 1.1 of ``ddic`` is commit 30cf260. It recovers standard-cell power
at full load, the core_clk tree first, and makes the routed ECO a small
one; it changes no function, and the testbench and its cases are release
1.0's. Its figures come from one release run (run record r21): a clean
clone of b640443, on a new build folder, built every stage to the ECO at
8 threads; 30cf260 adds only the ECO fix stage (``make eco_fix``) after
it, with the README, so the clone was brought to 30cf260 and no earlier
stage ran again. Then ``make signoff SIGNOFF_FLAGS=--record`` (the fix
stage, the final views and GDS, the whole ``signoff run``, the own checks),
``make -j 2 handoff`` beside it and ``signoff run signoff/ddic.toml
--release -j 4`` after the whole run's verdict.

What changed from 1.0
---------------------

- The core_clk tree is designed from the measured tree of 1.0 (run records
  r19 and r20; doc/plan.rst, clock tree): no dummy loads, leaves of eight
  sized for the fanout limit, the encoder's stage gates.
- Hold is repaired after the tree and at global route with margins by
  unit from what the route moved (``make hold-fall``), and capacitance is
  upsized at global route, so that the routed ECO mends only what the
  route moved: 236 hold buffers and 131 capacitance upsizes against 1,304
  and 1,038, with every untouched cell locked at legalisation.
- The encoder lane stores only the odd-entry bit of a pair (bf02a34), so
  that the netlist matches the RTL register by register.
- ``make eco_fix`` mends the last setup, hold, slew and capacitance misses
  that the ECO's new route of every net leaves, with one more route.

Verdict
-------

The chip is **not signed off**. The whole run reads ``SIGNOFF OPEN ddic
(not signed off): 27 passed; open: routing``, as 1.0's did: every check
passes but the ``tool:`` routing row. Its last check, drc, ended 6,773 s
into the run. The release run (``signoff run
--release -j 4``, started after the whole run's verdict) reads ``SIGNOFF FAIL ddic (not signed off): 28 passed; failed: routing`` (5,986 s;
record 20 of 20 items against the whole run's runs/signoff.csv). A release
run lets no row stay pending, so the ``tool:`` routing row fails it; every
other check passes, as in 1.0.

Before the fix stage, the same layout read ``SIGNOFF FAIL: 25 passed;
failed: slack, electrical``: the ECO's new route had left setup at
-0.025 ns, hold at -0.034 ns on seven SRAM address pins and one SRAM output
at 67.1 fF (limit 64). ``make eco_fix`` was written for it and run on that
database (run record r21).

Figures against 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (2d3ce14, r18)
     - 1.1 (30cf260, r21)
   * - Sign-off, whole run
     - SIGNOFF OPEN, 27 passed, open routing
     - SIGNOFF OPEN, 27 passed, open routing
   * - Setup and hold, every mode and corner
     - +0.332 ns, +0.065 ns
     - +0.048 ns, +0.064 ns
   * - ``cell_power_mw`` (1.1 goal at most 19.2 mW)
     - 21.38 mW
     - 18.767 mW
   * - ``power_mw``, typical, full load (sign-off)
     - 29.09 mW
     - 26.154 mW
   * - Workloads, standard cells (``make power-workloads``)
     - full load 27.301 mW; idle 13.0%, partial load 13.8%
     - full load 23.917 mW; idle 13.7%, partial load 14.4% (limits 15%,
       30%)
   * - Full load with SRAMs and pads
     - 36.355 mW (Liberty SRAMs), 39.23 to 40.00 mW (per-access estimate)
     - 32.540 mW (Liberty SRAMs), 35.42 to 36.19 mW (per-access estimate)
   * - Latest flop at slow (1.1 limit 4.5 ns)
     - 4.950 ns
     - 3.434 ns; scan lockup latches 4.426 ns at their falling edge
   * - Tree cells (dummy loads)
     - 3,862 (980)
     - 2,341 (0)
   * - ECO hold buffers, capacitance upsizes (limits 652, 519)
     - 1,304, 1,038, all-free legalisation
     - 236 (204 and 32 in the fix stage), 131; untouched cells locked
   * - Throughput, refresh latency, FIFO overflows
     - 66.17 Mpx/s, 8 core cycles, 0
     - 66.17 Mpx/s, 8 core cycles, 0
   * - Coverage, mutants
     - lines 98.5%, branches 97.9%; 28 of 30 and 18 of 20 caught
     - lines 98.48%, branches 97.90%; 28 of 30 and 17 of 20 caught
   * - Die, cells
     - 4277 x 4277 um; 76,398 cells after synthesis
     - 4277 x 4277 um; 77,647 cells after synthesis (77,696 by sign-off)
   * - Static IR drop, sign-off ``ir``
     - 0.25% VDD, 0.27% VSS
     - 0.21% VDD, 0.21% VSS
   * - Hand-off
     - 13 views; worst clock to output 10.980 / 6.901 / 4.776 ns
     - 13 views; worst clock to output 9.616 / 6.035 / 4.163 ns

Open
----

- ``routing``, item ``top_layer`` (row in ``signoff/pending``, reason
  starting ``tool:``), as in 1.0: the check counts the 59 bond pads' ports
  on TopMetal2 as nets above Metal5. ``signoff`` 1.6d counts them still.
  ``make signal-layers`` stands in.
- The kit's extra DRC rules were not run, as in 1.0.
- The ECO's and the fix stage's new routes of every net move setup by up to
  0.155 ns on the arbiter's write data path; the release layout's setup
  slack is +0.048 ns.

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
