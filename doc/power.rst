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

``make power-workloads`` on the layout of commit 444f2c0 (run record r16):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Share of full load
     - SRAMs, Liberty
     - SRAMs, per access (estimate)
     - Pads
     - Total
   * - full_load
     - 26.471 mW
     - 100%
     - 0.915 mW
     - 3.79 to 4.56 mW
     - 8.141 mW
     - 35.526 mW
   * - partial_load
     - 3.195 mW
     - 12.1% (limit 30%)
     - 0.047 mW
     - 0.49 to 0.59 mW
     - 2.337 mW
     - 5.579 mW
   * - idle
     - 2.996 mW
     - 11.3% (limit 15%)
     - 0.047 mW
     - 0.47 to 0.57 mW
     - 7.888 mW
     - 10.931 mW

The totals hold the Liberty SRAM column. The timer weighs each SRAM access
condition of the Liberty view from independent pin states, which
undercounts the accesses of an SRAM whose clock is gated. The per-access
column prices every edge of each SRAM's gated clock in the window at the
characterized read energy (low figure) or write energy (high figure) of the
same views, so it is an estimate. The pad column is the I/O cells driving
the board loads of the constraints (15 pF on the panel pins and ``te``), so
idle draws as much pad power as full load while the panel refreshes.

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
