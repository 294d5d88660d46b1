make signoff from a clean checkout
==================================

Run: ``make signoff`` in a fresh clone of commit d2e4b3c, with an empty
build folder, 8 threads (``THREADS`` as committed), the machine shared with
the ECO trial of r12 at low priority. It rebuilt every stage, streamed the
GDS, ran the whole ``signoff run signoff/ddic.toml`` and, beside it, the
project's own checks.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth
     - 146
   * - floorplan, scan, pdn
     - 9, 2, 18
   * - place
     - 510
   * - cts
     - 837
   * - grt
     - 543 (0 overflow)
   * - route
     - 3,149 (0 router violations; 77 antenna nets, 4 after one round)
   * - final
     - 29
   * - GDS (4 fill workers)
     - 367

The routed database and its DEF are byte for byte those of the 3cb06ea
layout that r09 judged, so the flow repeats at a fixed thread count; the
figures of r09 and r10 stand for this layout.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check (target)
     - Result
   * - Floorplan and scan targets (``make check``), and its failing input
       (``make check-fails``)
     - PASS; the altered placement (bank 4 turned to MX) fails as it must
   * - Flops behind clock gates (``make gating``)
     - 8,536 of 8,946 (95.4%); 7,188 behind a unit gate, 4,108 behind a
       register-group gate
   * - Control outputs known after reset, four-state (``make xcheck``)
     - PASS; core outputs known 36.0 ns after reset (3 core_clk cycles)
   * - Scan shift through both chains of the final netlist
       (``make scan-sim``)
     - PASS: chain 0 4,472 flops, chain 1 4,471 flops and 3 lockup
       latches, each shifting its traced length of 4,472 bits
   * - Full March over all twelve SRAMs on the final netlist
       (``make march-netlist``)
     - PASS
   * - Power of the three workloads (``make power-workloads``)
     - PASS: full load 40.4 mW (cells 32.365 mW), partial load 15.7% and
       idle 14.7% of the full-load cell power, against 30% and 15%
   * - SRAM enables only on access (``make sram-enables``)
     - PASS in all three workloads
   * - Static IR drop at full load and in BIST (``make ir-bist``)
     - stopped by the machine's out-of-memory killer while the sign-off
       run held over 40 GB; run again afterwards in the same build
       (``make ir-bist``, 1,512 s): PASS, full load 7.00 mV on VDD (0.58%),
       BIST 25.3 mW with 4.96 mV on VDD (0.41%), limit 1.6%

Sign-off
--------

The whole run reached no verdict. It printed these checks, then the
machine's out-of-memory killer stopped its main process (22 GB) after
about 4,100 s. The run itself held most of the 48 GB then: beside that
process, five KLayout DRC decks (the extra rules and the density deck, 2 to
9 GB each), Magic's LVS extraction and the timing sessions. Ten minutes
before, the same killer had stopped the ECO trial of r12 (7 GB) and the IR
check (5 GB); at the time of the last kill, no other large job was running
that the logs show.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, structure, equiv, mutants,
       gatesim, placement, crossings
     - pass
   * - antenna
     - open: the 4 nets of r09 (worst 814.8 on Metal2 at
       ``fanout17294/A``, limit 200)
   * - rtl
     - open, new: 1,652 of 8,667 registers' next states differ from the
       RTL (188 differ, 338 undecided, 1,464 unmatched); 380 registers of
       the RTL and 335 of the netlist have no partner. The differing ones
       are the top three bits of the arbiter's write words, the encoder
       lanes' ``magnitude[1]`` and ``pair_distance[1]`` and the refresh
       ``h_region`` and ``v_region``. equiv (final netlist against the
       synthesised one) and gatesim (the bench on both netlists) pass, so
       the difference lies between the RTL and the synthesised netlist as
       the check reads them; the cause is not yet found.

The remaining checks, DRC aside, were then started with ``--only`` and an
out folder of their own in the same build. Their Magic LVS extraction alone
takes about 70 minutes. Before it was stopped it had printed: grid and
power pass on the routed layout (each failed only on its pending row, now
removed; power notes that its activity leaves glitch power out),
parasitics and corners pass, and electrical and slack read the figures of
r09 again. Its macros, routing, ir, lvs, clocks, sdc, constrained and
exceptions checks had not printed, and no figure of theirs is recorded
here.

Of the killed run's DRC, the kit's density deck had ended: every metal
layer within its limits (Metal1 43.3%, Metal2 36.0%, Metal3 48.5%, Metal4
50.7%, Metal5 54.6%, TopMetal1 44.7%, TopMetal2 41.0%; Activ 37.0%), and
4 windows of 800 um with Activ under 25% (AFil.g2, 21.5 to 24.1%) over the
logic west of the centre and north of it, where the rows hold filler cells
and no Activ fill. Two of the six parts of the extra rules had ended with no
marker; the main rules had not started.

The recipe of ``make signoff`` now fails when the run leaves no verdict
line; on this run's log it prints "signoff run: no verdict". The own checks
now follow the sign-off run instead of running beside it.
