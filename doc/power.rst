DDIC power
==========

The ddic draws most of its standard-cell power in the clock tree and the
flops of the encoder at full load. In idle the panel is still refreshed
from the frame memory, while the link, the write path and the encoder stop
with their clock gates. We hold idle and partial load to a share of the
full-load standard-cell power: at most 15% and 30%.

Workloads
---------

Each workload is a window of a bench run on the final netlist, 16 panel
lines long:

- ``full_load``: the host writes full-width lines at the link peak while
  the panel refreshes.
- ``partial_load``: the host writes a partial window.
- ``idle``: no host traffic, the panel refreshes from memory.

The gate-level runs write the activity of every pin (SAIF), and OpenSTA
computes the power with the extracted parasitics of the routed layout at
the typical corner (typ_1p20V_25C). The cells, pads and SRAMs are read from
their typical Liberty views: the kit's standard cells, its I/O cells at
1.2 V and 3.3 V, and the characterized views of the two SRAMs
(``RM_IHPSG13_1P_2048x64_c2_bm_bist`` and
``RM_IHPSG13_2P_512x32_c2_bm_bist``).

Results
-------

On the release 1.1 layout (run record r21, 30cf260 from a clean checkout)
``make power-workloads`` reads 23.917 mW of standard cells at full load,
idle 3.278 mW (13.7%) and partial load 3.442 mW (14.4%); with the SRAMs'
Liberty power and the pads 32.540 mW at full load, and 35.42 to 36.19 mW
with the per-access SRAM estimate (3.79 to 4.56 mW). The table and the
comparison by class below are the 1.1 candidate's, whose tree the release
layout shares; ``make power-breakdown`` was not run on the release layout.

``make power-workloads`` on the 1.1 candidate layout (run record r20,
94d7277 from a clean checkout; not released):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Share of full load
     - SRAMs, Liberty
     - SRAMs, per access (estimate)
     - Pads
     - Total, Liberty SRAMs
     - Total, per-access SRAMs (estimate)
   * - full_load
     - 24.031 mW
     - 100%
     - 0.915 mW
     - 3.79 to 4.56 mW
     - 7.361 mW
     - 32.307 mW
     - 35.18 to 35.95 mW
   * - partial_load
     - 3.490 mW
     - 14.5% (limit 30%)
     - 0.047 mW
     - 0.49 to 0.59 mW
     - 2.326 mW
     - 5.862 mW
     - 6.31 to 6.41 mW
   * - idle
     - 3.320 mW
     - 13.8% (limit 15%)
     - 0.047 mW
     - 0.47 to 0.57 mW
     - 7.884 mW
     - 11.252 mW
     - 11.67 to 11.77 mW

The sign-off's power run of the whole ``full_load`` bench run reads
``cell_power_mw`` 18.865 mW on this layout (goal at most 19.2; 1.0:
21.38 mW) and ``power_mw`` 26.002 mW (29.09).

``make power-workloads`` in the release run of 1.0 (run record r18,
commit 2d3ce14, clean checkout):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Share of full load
     - SRAMs, Liberty
     - SRAMs, per access (estimate)
     - Pads
     - Total, Liberty SRAMs
     - Total, per-access SRAMs (estimate)
   * - full_load
     - 27.301 mW
     - 100%
     - 0.915 mW
     - 3.79 to 4.56 mW
     - 8.140 mW
     - 36.355 mW
     - 39.23 to 40.00 mW
   * - partial_load
     - 3.758 mW
     - 13.8% (limit 30%)
     - 0.047 mW
     - 0.49 to 0.59 mW
     - 2.336 mW
     - 6.141 mW
     - 6.58 to 6.68 mW
   * - idle
     - 3.537 mW
     - 13.0% (limit 15%)
     - 0.047 mW
     - 0.47 to 0.57 mW
     - 7.888 mW
     - 11.472 mW
     - 11.90 to 12.00 mW

On the da9f420 layout (run record r17) the same run read 27.359, 3.764
and 3.544 mW of standard-cell power (idle 13.0%, partial load 13.8%).
On the 444f2c0 layout (run record r16) idle was 11.3% and partial load
12.1% of 26.471 mW.

The timer weighs each SRAM access condition of the Liberty view from
independent pin states, which undercounts the accesses of an SRAM whose
clock is gated. The per-access column prices every edge of each SRAM's
gated clock in the window at the characterized read energy (low figure) or
write energy (high figure) of the same views, so it is an estimate. The pad
column is the I/O cells driving the board loads of the constraints (15 pF
on the panel pins and ``te``), so idle draws as much pad power as full load
while the panel refreshes.

The table gives two totals. The Liberty total is the timer's own, summed
before rounding (36.355 mW at full load, where the rounded columns add to
36.356 mW). The per-access total adds the standard cells, the low and the
high per-access SRAM figure and the pads, rounded to 0.01 mW like the SRAM
estimate. It is the total to budget the supply with. At full load the
Liberty total is 7% to 9% lower.

Where the standard-cell power goes
----------------------------------

``make power-breakdown`` splits the standard-cell power of each workload
by class and by unit. The clock tree was the largest class before the tree
was sized for power (run record r16):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - full_load, bf5a3ea
     - full_load, 444f2c0
     - idle, bf5a3ea
     - idle, 444f2c0
   * - Clock-tree buffers
     - 12.831
     - 6.917
     - 3.080
     - 1.902
   * - Clock gates
     - 0.246
     - 0.241
     - 0.082
     - 0.090
   * - Balance delay cells
     - 0.170
     - 0.128
     - 0.168
     - 0.043
   * - Flops and lockup latches
     - 12.311
     - 11.676
     - 1.306
     - 0.713
   * - Hold delay cells
     - 0.524
     - 0.387
     - 0.016
     - 0.009
   * - Other logic
     - 7.694
     - 7.123
     - 0.369
     - 0.239
   * - Total
     - 33.776
     - 26.471
     - 5.022
     - 2.996

The idle share fell from 14.9% to 11.3%. Of the idle tree power, 1.779 mW
is the trunk above the clock gates, which runs in every workload.

On the da9f420 layout (run record r17) idle is 3.544 mW, 13.0%: the tree
buffers draw 2.336 mW in idle (1.902 before), 2.199 mW of it above the
clock gates (1.779), and the balance delay cells 0.148 mW (0.043). The tree
stage now adds leaf buffers for sinks far from their tree buffer, and puts
a branch's delay above its gate where the gate's enable has little setup
slack, so more of the tree runs in idle. Full load is 27.359 mW: tree
buffers 7.558, flops 11.655, other logic 7.233, hold delay cells 0.430,
clock gates 0.242, balance delay cells 0.241.

The 1.1 candidate layout (run record r20) against 1.0 (the rebuild of r19), full load
and idle in mW: tree buffers 6.655 and 2.178 (7.550 and 2.333), clock
gates 0.309 and 0.093 (0.242, 0.091), balance delay cells 0.152 and 0.081
(0.241, 0.148), flops 10.228 and 0.707 (11.646, 0.706), hold delay cells
0.871 and 0.023 (0.431, 0.013), other logic 5.816 and 0.238 (7.192,
0.248). The tree is smaller and has no dummy loads, the encoder's pipeline
stages load only when a pixel group arrives, and the hold delay cells,
which the first 1.1 layout had raised to 1.305 mW with its pre-route
margins, fell with margins taken from the 1.1 route.
