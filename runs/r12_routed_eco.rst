ECO on the routed layout, first round
=====================================

Runs: ``flow/eco.tcl`` on the routed database of the 3cb06ea layout
(``final.odb``, which the clean-checkout run of r11 rebuilt byte for byte),
6 threads, in a build folder of its own. The script at that time is the
first commit of ``flow/eco.tcl``; the figures below are from its log and
from a timing session on its result. The stage is not yet part of the chain
that ``make signoff`` runs.

What the round does
-------------------

- Extraction with the kit's OpenRCX rules; the slow corner reads the
  capacitance 12% higher and the fast corner 12% lower, and typical is
  timed too. Before any edit this session read exactly what the sign-off
  run of r09 read: setup -0.438 ns at slow on 12 endpoints, hold -0.322,
  -0.218 and -0.196 ns at slow, typical and fast.
- 44 clones of clock buffers that drove more than 8 pins, beside the
  original, each with a group of its loads (the tree builder's root buffers
  of 16 and 32 loads).
- 85 leaf buffers for registers that the tree builder hung on a trunk net
  beside its own buffers (the clock-pin slew of the ``pix_d`` registers).
- The 17 rising-edge link port registers sat 0.637 ns after the link_clk
  mean at slow; three of the balance's delay cells above them came out
  (0.556, 0.221 and 0.146 ns), and the 122 hold buffers on the link data
  with them, for hold repair to size again.
- repair_design (143 buffers), setup repair, and hold repair at the three
  corners with a margin of 0.05 ns (599 hold buffers). Before routing, on
  the old wires: setup +0.012 ns, hold +0.050 ns.
- Only new and resized cells moved (unchanged cells locked; 0.1 um mean
  displacement, 285 um at most).

Routing
-------

The router could not take the routed wires back. Reading them, it stopped
on nets at the SRAM and pad pins, which lie off the routing grid, with
"Unsupported non-orthogonal wire" (DRT-1010) on paths it had written
itself; with those 3,679 nets taken up as well, its first pass counted over
500,000 violations and was stopped. With every signal wire taken up and
the guides kept, it routed the whole design again: 21,578 violations after
the first pass, none after the seventh, then 73 antenna nets, one round of
diodes, 0 violations and 6 antenna nets left. That took about 65 minutes
on 6 threads, at low priority beside the sign-off run of r11.

The machine's out-of-memory killer stopped the session during the last
extraction, before it saved the database (the sign-off run took over
40 GB at that time). The extraction had been written; timing the ECO's
placed netlist with that extraction gives, for the routed round (antenna
diodes not in the netlist):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - -0.062 (4 endpoints in all, ``slice0.rdata`` and a clock gate)
     - -0.593 (12 endpoints in all)
   * - typical
     - +2.510
     - -0.347
   * - fast
     - +3.254
     - -0.249

The worst hold misses are scan inputs (SCD) of ``pix_d`` registers,
timed in this session with scan_en free: their clock now comes through the
new leaf buffers, whose nets had no extracted wire when hold was repaired,
so the timer saw them early. The script now gives each new clock net a
wire capacitance from its pins' half perimeter, saves the routed database
before the fill and the extraction, clones over-fanout buffers on data nets
too and upsizes drivers left over the slew or capacitance limit (8 cells).
With those changes it was run up to the routing only (``ECO_STOP=1``, 4
threads): 55 clones, 85 leaf buffers, the same three delay cells, then
setup +0.005 ns and hold +0.050 ns before routing, on the old wires and the
estimated new ones. A full round with them, routed, is for the next run of
the stage.

Second round, from make's build
-------------------------------

The committed stage (20b17b0) then ran in full on the routed database of
the clean-checkout build of r11, 6 threads, beside that build's sign-off
run: 55 clones, 85 leaf buffers, the same three delay cells and 122 hold
buffers out, 8 cells upsized, 128 buffers from repair_design and 601 hold
buffers. Before routing it read setup +0.005 ns and hold +0.050 ns. The
route took 21,797 violations after the first pass and none after the
seventh; 78 antenna nets, one round of diodes, 3 left and 0 routing
violations. Its own extraction afterwards:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - -0.054 (3 endpoints in all: ``slice0.rdata[13]``, the gate
       ``_114059_``, ``slice5.rdata[7]``)
     - -0.629 (11 endpoints in all)
   * - typical
     - +2.499
     - -0.389
   * - fast
     - +3.247
     - -0.291

43 pins stay over the slew limit and 58 over the capacitance limit in the
flow's count, most of them pad pins with the board load, which sign-off
judges by their tables, and SRAM outputs (limit 60 fF) on the read data.

The worst hold misses are scan inputs again: ``pix_d[15]`` now takes its
clock from a leaf buffer 150 um away, which legalisation placed away from
the registers' centre, and ``pix_d[23]`` takes scan data from a
``slice9.rdata`` register behind a cloned clock buffer. The wire estimate
was made from the places before legalisation, and hold was not repaired
again after it. ``signoff run signoff/ddic.toml --only slack,clocks,electrical -D
layout=build/ecorun`` on this result (its own out folder, e7ddd79
configuration) read, against r09 on the layout before the ECO:

.. list-table::
   :header-rows: 1

   * - Item
     - Before (r09)
     - After the ECO round
   * - setup, func and bist, slow
     - -0.438 ns, 12 endpoints
     - -0.054 ns, 2 endpoints (SRAM ``A_DOUT`` to ``slice0.rdata``)
   * - hold, func and bist, slow / typical / fast
     - -0.322 / -0.218 / -0.196 ns on 64 / 129 / 290 endpoints
     - -0.620 / -0.360 / -0.255 ns on 2 / 2 / 11 endpoints
       (``slice9.rdata[37]`` to ``pix_d[15]`` SCD)
   * - hold, shift, slow / typical / fast
     - -1.502 ns at slow (old constraints)
     - -1.713 / -0.756 / -0.255 ns on 6 / 5 / 13 endpoints
       (``scan_in[1]`` to the first flop of chain 1)
   * - electrical, slow: slew / capacitance
     - 41 / 64 pins, 32 clock buffers over fanout 8
     - 11 / 26 pins (worst ``wire21347/X`` 406.7 fF for 300, SRAM
       ``A_ADDR[10]`` 0.711 ns for 0.595); no fanout item listed among
       the failures

   * - clocks (port registers within the spread of the mean; clock-pin
       slew at typical)
     - link_clk port registers up to 2.006 ns from the mean; 18 clock
       pins over 150 ps
     - every item passes; the 16 falling-edge link registers are listed
       as offset and not held to the mean

The run ended FAIL only because its clocks check found nothing under the
pending row that the layout built by ``make signoff`` still needs.

Next
----

- After legalisation, estimate the new nets again from the legal places and
  repair hold once more before routing; a shift-mode hold pass for the
  scan ports and the reset inputs, which the functional constraints of the
  flow session do not time.
- Then into the chain before ``final``. Each round costs a full route of
  about an hour, since the router can't take its own wires back.
