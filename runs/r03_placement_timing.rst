Placed timing at the slow corner
================================

Runs: ``make place`` (global placement at 8 threads, scan chains, electrical
repair, timing report in ``func``, ``shift`` and ``bist`` at
slow_1p08V_125C with estimated wires, 5% derates and 350 ps setup
uncertainty), on commits 7603d82, d16468c and e69ee2e.

First placement
---------------

The first placement of the full RTL missed setup by 4.9 ns in ``func``.
The worst 20 paths were all in the encoder::

    core_clk         -4.904     -0.381
    u_enc.luma[0][15]_reg -> u_enc.endpoints[1]_reg      -4.904
    u_enc.endpoints[10]_reg -> u_enc.palette1[86]_reg    -4.632
    u_enc.g_lane[0].u_lane0.distance_q[1][55]_reg -> index[2]_reg   -4.388
    u_enc.age[6]_reg -> u_enc.slot_word[0][35]_reg       -4.356

Outside the encoder, the refresh counter compares (-2.58 ns to ``rr_addr``)
and the arbiter's write word, selected from the queue by the head pointer
and sent across the core to ten SRAMs (-2.38 ns), missed too. The encoder
was re-pipelined (luma search per half block, a register after the divide by
7, four-cycle lanes, a registered mode decision), refresh works out its
decisions in the cycles before each pixel edge, and the arbiter keeps the
pending write in a register of its own.

Second placement
----------------

The encoder and refresh paths were gone, but a new worst path ran from the
merge read request of ``blk_gather`` in the west strip to the arbiter's new
write register (-7.21 ns), through strings of ``sg13g2_buf_1`` from the
electrical repair and a 2.2 ns wire. The flow had no timing repair at
placement. With ``repair_timing -setup`` and a detailed placement after the
electrical repair, the run took 20 s longer and left two kinds of paths:
the memory hold from ``mbist`` in the north strip into ``blk_gather``
(-0.32 ns) and the panel outputs (-1.26 ns).

The panel outputs are an artefact of ideal clocks. The panel budget counts
from the pix_clk pin, which lies 6.9 ns behind the divider flop and its pad,
and an ideal generated clock leaves that out of the capture edge. The
timing report now measures that path before the tree and gives it to pix_clk
as source latency; the committed SDC is unchanged. ``blk_gather`` takes the
memory hold through a register, and ``mbist`` raises hold two cycles before
BIST_EN for it.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - func setup (ns)
     - func TNS (ns)
     - func hold (ns)
     - shift setup (ns)
   * - 7603d82, first RTL
     - -4.904
     - -1442.8
     - -0.381
     - +11.624
   * - d16468c, pipelined encoder, refresh and arbiter
     - -7.209
     - -545.2
     - -0.363
     - +11.507
   * - e69ee2e, timing repair at placement, registered hold
     - +0.164
     - 0
     - -0.397
     - +11.542

The hold misses (-0.40 ns) are at the SRAM address and data pins with ideal
clocks, which the clock tree must close by clocking each SRAM and its read
register early. Unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supply pins are 0 in every mode. Not run: clock tree,
routing, extraction, and the fast corner.
