Trial global route
==================

Run: a global route (FastRoute, Metal2 to Metal5, adjustments 0.65, 0.5,
0.15 and 0.15) of the placement of commit 7603d82, outside the make flow, to
see the routing risk of the floorplan before the clock tree is built.

It ran all 50 extra iterations in 82 minutes and ended with 787 overflows,
and the wire length grew 38% over the first pass. Most north-south wires
detour around the SRAM grid, because Metal1 to Metal4 are blocked over the
SRAMs and the columns stand 40 um apart. A second trial with the column
gaps widened to 80 um started with 55,274 overflows instead of 69,910.

The floorplan was not changed for this stage: the column gap is the plan's,
and a wider one changes the outline, which the design review has to see
first. The result stands as the main routing risk of the next stage, and
``signoff/pending`` lists it under routing.
