First synthesis and ENC_LANES
=============================

Run: ``make synth`` on the full RTL (Yosys read_slang, register-group clock
gates, ABC at the slow corner), working tree of commit 340f224.

The first full synthesis gave 78,854 cells, 66,751 of them logic cells
without buffers, inverters and ties, and 7,418 flops. The plan had assumed
about 34,000 cells with an encoder of about 14,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Logic cells
     - Flops
   * - blk_enc (top, lanes, palettes)
     - 1, 4, 3
     - 45,808
     - 38,476
     - 2,127
   * - blk_dec
     - 2
     - 9,546
     - 8,504
     - 820
   * - bank_arb
     - 1
     - 5,831
     - 4,756
     - 505
   * - blk_gather (with job slots)
     - 1
     - 5,466
     - 4,321
     - 889
   * - pkt
     - 1
     - 3,341
     - 2,817
     - 298
   * - ring
     - 1
     - 2,335
     - 1,882
     - 605
   * - bank_slice
     - 10
     - 2,260
     - 2,170
     - 660
   * - pix_fifo
     - 1
     - 2,177
     - 2,018
     - 961
   * - refresh
     - 1
     - 1,254
     - 1,108
     - 324
   * - mbist, link_rx, glue
     - 3
     - 836
     - 699
     - 229

The encoder is three times the estimate because the block code asks for the
exact nearest of eight palette entries by squared error. Each pixel lane
evaluates 8 candidates of 3 squared differences each, about 700 cells per
candidate. Sharing products across candidates and other squarer forms came
out larger in unit synthesis.

The unit synthesis of ``blk_enc`` at 1, 3 and 4 lanes per mode:

.. list-table::
   :header-rows: 1

   * - ENC_LANES
     - blk_enc cells
     - Blocks per cycle
     - Full-load use
   * - 1
     - not built
     - 1/8
     - 155% (overflows)
   * - 2
     - 33,414
     - 1/4
     - 77%
   * - 3
     - 46,673
     - 1/3
     - 58%
   * - 4
     - 59,603
     - 1/2
     - 39%

ENC_LANES = 2 comes nearest the planned size and keeps 23% throughput margin,
so it is the setting. The chip is about 79,000 cells, within the size limit of
1.5 times 64,000 that the sign-off applies to the synthesized netlist.
