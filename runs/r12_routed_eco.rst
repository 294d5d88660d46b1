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

Next
----

- The full ECO stage from ``make`` on the r11 build, then into the chain
  before ``final``, and ``signoff run --only`` on its result.
- A second round needs another full route (about an hour): hold margin for
  the paths whose clock changed, and the SRAM output pins (capacitance
  limit 60 fF) that the round above left over.
