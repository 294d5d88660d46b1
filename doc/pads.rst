Pad list
========

This file is written by scripts/pad_list.tcl from the final layout database (make pads-doc)
and must not be edited by hand.

The die is 4277 x 4277 um with its origin at the south-west corner. Pads are numbered
counter-clockwise from the south-west corner: the south edge from west to east, the east edge
from south to north, the north edge from east to west and the west edge from north to south.
The order column counts along the edge in the same direction. The coordinates are the centres of
the 70 x 70 um bond pads on TopMetal2.

Every pad cell joins all four rails of the pad ring. Signal pads switch between IOVSS and IOVDD
at the bond pad and between VSS and VDD on the core side, and a supply pad carries the net named
in its row.

Counts
------

=====  =====  ======  =============  ===  ===  =====  =====  =====
Edge   Input  Output  Bidirectional  VDD  VSS  IOVDD  IOVSS  Total
=====  =====  ======  =============  ===  ===  =====  =====  =====
South  0      0       0              2    2    0      0      4
East   0      28      0              1    1    1      1      32
North  9      3       0              2    2    0      0      16
West   18     1       0              1    1    1      1      23
Total  27     32      0              6    6    2      2      75
=====  =====  ======  =============  ===  ===  =====  =====  =====

Pads
----

===  =====  =====  ===============  =======================  ===================  =========  =====  ======  ======  ======
No.  Edge   Order  Name             Instance                 Cell                 Direction  Drive  Domain  X (um)  Y (um)
===  =====  =====  ===============  =======================  ===================  =========  =====  ======  ======  ======
1    south  1      ``VDD``          u_pad_vdd_s0.u_cell      sg13g2_IOPadVdd      supply     none   core    1023.0  105.0
2    south  2      ``VSS``          u_pad_vss_s0.u_cell      sg13g2_IOPadVss      supply     none   core    1766.0  105.0
3    south  3      ``VDD``          u_pad_vdd_s1.u_cell      sg13g2_IOPadVdd      supply     none   core    2509.0  105.0
4    south  4      ``VSS``          u_pad_vss_s1.u_cell      sg13g2_IOPadVss      supply     none   core    3252.0  105.0
5    east   1      ``IOVSS``        u_pad_iovss_e.u_cell     sg13g2_IOPadIOVss    supply     none   I/O     4172.0  392.0
6    east   2      ``pix_d[0]``     u_pad_pix_d_0.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  504.0
7    east   3      ``pix_d[1]``     u_pad_pix_d_1.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  616.0
8    east   4      ``pix_d[2]``     u_pad_pix_d_2.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  728.0
9    east   5      ``pix_d[3]``     u_pad_pix_d_3.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  840.0
10   east   6      ``pix_d[4]``     u_pad_pix_d_4.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  952.0
11   east   7      ``pix_d[5]``     u_pad_pix_d_5.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1064.0
12   east   8      ``pix_d[6]``     u_pad_pix_d_6.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1176.0
13   east   9      ``pix_d[7]``     u_pad_pix_d_7.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1288.0
14   east   10     ``pix_d[8]``     u_pad_pix_d_8.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1400.0
15   east   11     ``pix_d[9]``     u_pad_pix_d_9.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1512.0
16   east   12     ``pix_d[10]``    u_pad_pix_d_10.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1624.0
17   east   13     ``pix_d[11]``    u_pad_pix_d_11.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1736.0
18   east   14     ``VSS``          u_pad_vss_e.u_cell       sg13g2_IOPadVss      supply     none   core    4172.0  1848.0
19   east   15     ``pix_hs``       u_pad_pix_hs.u_cell      sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  1960.0
20   east   16     ``pix_vs``       u_pad_pix_vs.u_cell      sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2072.0
21   east   17     ``pix_clk``      u_pad_pix_clk.u_cell     sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2184.0
22   east   18     ``pix_de``       u_pad_pix_de.u_cell      sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2296.0
23   east   19     ``VDD``          u_pad_vdd_e.u_cell       sg13g2_IOPadVdd      supply     none   core    4172.0  2408.0
24   east   20     ``pix_d[12]``    u_pad_pix_d_12.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2520.0
25   east   21     ``pix_d[13]``    u_pad_pix_d_13.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2632.0
26   east   22     ``pix_d[14]``    u_pad_pix_d_14.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2744.0
27   east   23     ``pix_d[15]``    u_pad_pix_d_15.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2856.0
28   east   24     ``pix_d[16]``    u_pad_pix_d_16.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  2968.0
29   east   25     ``pix_d[17]``    u_pad_pix_d_17.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  3080.0
30   east   26     ``pix_d[18]``    u_pad_pix_d_18.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  3192.0
31   east   27     ``pix_d[19]``    u_pad_pix_d_19.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  3304.0
32   east   28     ``pix_d[20]``    u_pad_pix_d_20.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  3416.0
33   east   29     ``pix_d[21]``    u_pad_pix_d_21.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  3528.0
34   east   30     ``pix_d[22]``    u_pad_pix_d_22.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  3640.0
35   east   31     ``pix_d[23]``    u_pad_pix_d_23.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     4172.0  3752.0
36   east   32     ``IOVDD``        u_pad_iovdd_e.u_cell     sg13g2_IOPadIOVdd    supply     none   I/O     4172.0  3864.0
37   north  1      ``scan_out[1]``  u_pad_scan_out_1.u_cell  sg13g2_IOPadOut16mA  output     16 mA  I/O     3768.0  4172.0
38   north  2      ``scan_out[0]``  u_pad_scan_out_0.u_cell  sg13g2_IOPadOut16mA  output     16 mA  I/O     3550.0  4172.0
39   north  3      ``ring_out``     u_pad_ring_out.u_cell    sg13g2_IOPadOut16mA  output     16 mA  I/O     3332.0  4172.0
40   north  4      ``ring_in``      u_pad_ring_in.u_cell     sg13g2_IOPadIn       input      none   I/O     3114.0  4172.0
41   north  5      ``ring_frame``   u_pad_ring_frame.u_cell  sg13g2_IOPadIn       input      none   I/O     2896.0  4172.0
42   north  6      ``VDD``          u_pad_vdd_n1.u_cell      sg13g2_IOPadVdd      supply     none   core    2678.0  4172.0
43   north  7      ``VSS``          u_pad_vss_n1.u_cell      sg13g2_IOPadVss      supply     none   core    2460.0  4172.0
44   north  8      ``ring_clk``     u_pad_ring_clk.u_cell    sg13g2_IOPadIn       input      none   I/O     2242.0  4172.0
45   north  9      ``core_clk``     u_pad_core_clk.u_cell    sg13g2_IOPadIn       input      none   I/O     2024.0  4172.0
46   north  10     ``rst_n``        u_pad_rst_n.u_cell       sg13g2_IOPadIn       input      none   I/O     1806.0  4172.0
47   north  11     ``VSS``          u_pad_vss_n0.u_cell      sg13g2_IOPadVss      supply     none   core    1588.0  4172.0
48   north  12     ``VDD``          u_pad_vdd_n0.u_cell      sg13g2_IOPadVdd      supply     none   core    1370.0  4172.0
49   north  13     ``scan_en``      u_pad_scan_en.u_cell     sg13g2_IOPadIn       input      none   I/O     1152.0  4172.0
50   north  14     ``test_mode``    u_pad_test_mode.u_cell   sg13g2_IOPadIn       input      none   I/O     934.0   4172.0
51   north  15     ``scan_in[1]``   u_pad_scan_in_1.u_cell   sg13g2_IOPadIn       input      none   I/O     716.0   4172.0
52   north  16     ``scan_in[0]``   u_pad_scan_in_0.u_cell   sg13g2_IOPadIn       input      none   I/O     498.0   4172.0
53   west   1      ``IOVDD``        u_pad_iovdd_w.u_cell     sg13g2_IOPadIOVdd    supply     none   I/O     105.0   3822.0
54   west   2      ``link_d[15]``   u_pad_link_d_15.u_cell   sg13g2_IOPadIn       input      none   I/O     105.0   3668.0
55   west   3      ``link_d[14]``   u_pad_link_d_14.u_cell   sg13g2_IOPadIn       input      none   I/O     105.0   3514.0
56   west   4      ``link_d[13]``   u_pad_link_d_13.u_cell   sg13g2_IOPadIn       input      none   I/O     105.0   3360.0
57   west   5      ``link_d[12]``   u_pad_link_d_12.u_cell   sg13g2_IOPadIn       input      none   I/O     105.0   3206.0
58   west   6      ``link_d[11]``   u_pad_link_d_11.u_cell   sg13g2_IOPadIn       input      none   I/O     105.0   3052.0
59   west   7      ``link_d[10]``   u_pad_link_d_10.u_cell   sg13g2_IOPadIn       input      none   I/O     105.0   2898.0
60   west   8      ``link_d[9]``    u_pad_link_d_9.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   2744.0
61   west   9      ``link_d[8]``    u_pad_link_d_8.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   2590.0
62   west   10     ``VDD``          u_pad_vdd_w.u_cell       sg13g2_IOPadVdd      supply     none   core    105.0   2436.0
63   west   11     ``link_valid``   u_pad_link_valid.u_cell  sg13g2_IOPadIn       input      none   I/O     105.0   2282.0
64   west   12     ``link_clk``     u_pad_link_clk.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   2128.0
65   west   13     ``VSS``          u_pad_vss_w.u_cell       sg13g2_IOPadVss      supply     none   core    105.0   1974.0
66   west   14     ``link_d[7]``    u_pad_link_d_7.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   1820.0
67   west   15     ``link_d[6]``    u_pad_link_d_6.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   1666.0
68   west   16     ``link_d[5]``    u_pad_link_d_5.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   1512.0
69   west   17     ``link_d[4]``    u_pad_link_d_4.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   1358.0
70   west   18     ``link_d[3]``    u_pad_link_d_3.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   1204.0
71   west   19     ``link_d[2]``    u_pad_link_d_2.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   1050.0
72   west   20     ``link_d[1]``    u_pad_link_d_1.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   896.0
73   west   21     ``link_d[0]``    u_pad_link_d_0.u_cell    sg13g2_IOPadIn       input      none   I/O     105.0   742.0
74   west   22     ``IOVSS``        u_pad_iovss_w.u_cell     sg13g2_IOPadIOVss    supply     none   I/O     105.0   588.0
75   west   23     ``te``           u_pad_te.u_cell          sg13g2_IOPadOut16mA  output     16 mA  I/O     105.0   434.0
===  =====  =====  ===============  =======================  ===================  =========  =====  ======  ======  ======
