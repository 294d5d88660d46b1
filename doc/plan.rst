DDIC design plan
================

The ddic is a MIPI DSI command-mode display driver for 480x320 RGB888
panels. A host bridge forwards four DSI byte lanes as 16 DDR pins with a
50 MHz byte clock. The chip decodes DCS memory writes, codes each 4x2 pixel
block 3:1 into one 64-bit word, keeps the frame in ten 2048x64 single-port
banks, and refreshes the panel at 60 Hz from an 86.4 MHz core clock. It is
one flat level on IHP SG13G2. The top module ``ddic`` holds the 75 pads and
one ``ddic_core u_core``.

Behaviour at the pads and registers is specified in *DDIC interface*.


Data flow
---------

Data moves from the link pads on the west edge to the panel pads on the
east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Unit
     - Clock
     - Function
   * - ``link_rx``
     - link
     - Captures the 16 DDR pins on both edges and registers four bytes a
       cycle in stream order.
   * - ``pkt``
     - link
     - Header ECC and correction, payload CRC-16, DCS decode, RGB888
       packing of up to two pixels a cycle.
   * - ``pix_fifo``
     - link to core
     - 16-entry asynchronous FIFO with Gray pointers. Pixels and window
       commands travel in it in order.
   * - ``blk_gather``
     - core
     - Window registers and write position, upper-line store in buffer A,
       block assembly, merge reads and flushes.
   * - ``blk_enc``
     - core
     - Block encoder. Two colour modes side by side, ``ENC_LANES`` pixel
       lanes each, one block every 8/``ENC_LANES`` cycles.
   * - ``blk_dec`` (2)
     - core
     - Word to eight pixels in a fixed 2 cycles. One serves merges, one sits
       in ``refresh``.
   * - ``bank_arb``
     - core
     - Write queue of 4 entries, one access per bank per cycle, forwarding
       of queued words, memory clear.
   * - ``bank_slice`` (10)
     - core
     - One bank SRAM, its read-data register and the BIST compare.
   * - ``refresh``
     - core
     - Panel timing, block-row reads, buffer B, output registers,
       ``pix_clk`` and ``te``.
   * - ``mbist``
     - core
     - March C- through the SRAM BIST ports, two SRAMs at a time.
   * - ``ring``
     - ring
     - Serial register ring and the configuration and status crossings.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Limit
     - Measured by
   * - Timing
     - Setup and hold closed at slow (1.08 V, 125 C, 5% OCV) in all
       modes, hold also at fast
     - sign-off timing with extracted parasitics
   * - Refresh latency
     - At most 12 core cycles from line start to the first pixel at the
       east pads
     - the assertion in ``refresh`` at every line start, in every bench
       run; ``refresh_latency_cycles`` of ``full_load`` counts the
       ``pix_de`` edge from the ``pix_hs`` edge
   * - Throughput
     - Full-load writes with no FIFO overflow, at least 66.0 Mpx/s
       measured
     - ``full_load``, ``fifo_overflows`` and ``link_mpx_s``
   * - IR drop
     - Static drop at most 2% per rail at 1.25 times full-load power
     - sign-off power grid check
   * - Power
     - Idle at most 15% and partial load at most 30% of full-load
       standard-cell power
     - our power script on the final netlist
   * - Clock gating
     - At least 90% of flops behind a gate
     - our clock-gating script
   * - Memory enables
     - Each SRAM enabled only in cycles that access it
     - simulation of the three workloads
   * - Utilization
     - 52% after scan insertion
     - floorplan check script


Block code
----------

A block holds columns 4bx to 4bx+3 of lines 2by (upper) and 2by+1 (lower).
Pixel i of a block is i = 4 * row + (x mod 4), with row 0 the upper line.
The word layout is:

============  =====================================================
Bits          Field
============  =====================================================
[63:60]       mode, 0 or 1
[59:42]       endpoint E0: R6 [59:54], G6 [53:48], B6 [47:42]
[41:24]       endpoint E1: R6 [41:36], G6 [35:30], B6 [29:24]
[23:0]        3-bit index of pixel i at [3i+2:3i]
============  =====================================================

The coding rules are:

- q6(v) = v >> 2 reduces an 8-bit channel, and x8(e) = (e << 2) | (e >> 4)
  expands it again.
- The palette per channel is c_k = (a * (7 - k) + b * k + 3) div 7 for
  k = 0 to 7, with a = x8(E0) and b = x8(E1) of that channel.
- Mode 0 takes E0 = q6 of the per-channel minimum over the eight pixels and
  E1 = q6 of the per-channel maximum.
- Mode 1 takes E0 and E1 as q6 of the pixels with the lowest and highest
  luma Y = 77R + 150G + 29B. Ties go to the lower pixel index.
- Each pixel gets the k with the smallest squared error summed over R, G
  and B. Ties go to the smaller k.
- The block error is the sum of the eight pixel errors. The mode with the
  smaller error is stored, and a tie goes to mode 0.
- Decoding ignores the mode field, so any 64-bit word decodes. Pixel i is
  palette entry index(i).
- The memory clear word for colour (R, G, B) is mode 0 with E0 = E1 =
  (q6 R, q6 G, q6 B) and all indices 0.

The Python model in ``model/blockcode.py`` is the bit-exact reference for
the testbench.


Frame memory
------------

Block (bx, by), with bx from 0 to 119 and by from 0 to 159, is stored in
bank bx mod 10 at word by * 12 + bx div 10. Consecutive blocks of a block
row therefore fall in consecutive banks, and 1,920 of the 2,048 words of
each bank are used. ``blk_addr`` is {bank[3:0], word[10:0]}. Writes are
whole words, and the SRAM bit masks are tied high.


Write path
----------

FIFO entries
~~~~~~~~~~~~

An entry is 53 bits, ``{kind[1:0], start, npix[1:0], data[47:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Meaning
   * - ``PIX`` (00)
     - Up to two pixels in ``data[23:0]`` and ``data[47:24]``, each
       {R, G, B}. With ``start`` = 1 a 0x2C began, and the position moves to
       (SC, SP) before these pixels. ``npix`` may be 0.
   * - ``END`` (01)
     - The write sequence ended.
   * - ``COLS`` (10)
     - 0x2A, with SC in ``data[8:0]`` and EC in ``data[24:16]``.
   * - ``ROWS`` (11)
     - 0x2B, with SP in ``data[8:0]`` and EP in ``data[24:16]``.

A 0x3C packet emits no tag, and its pixels continue from the current
position. The write side drops an entry when the FIFO is full and counts it.

Block emission
~~~~~~~~~~~~~~

A block is emitted (encoded and written) with eight pixels. Each pixel is
either new, meaning written by the host and still pending, or old, meaning
decoded from the block's word in memory. A block needs a merge (read,
decode, merge, re-encode) when not all eight pixels are new. New
upper-line pixels wait in buffer A at address x until their block is
emitted. ``blk_gather`` emits a block in three cases:

1. On a lower line (y odd), when the pixel just written is the last of its
   block inside the window (x mod 4 = 3 or x = EC). The new pixels are its
   pending upper pixels and the lower-line pixels of the current run of
   consecutive writes on this line.
2. On an upper line that is the window's last line (y = EP), under the same
   condition. The new pixels are the upper pixels just written, and the
   lower line is old.
3. At a sequence end (an ``END``, ``COLS`` or ``ROWS`` entry, a new start,
   or the idle time). All blocks with pending new pixels are emitted in
   ascending bx before any later entry is taken.

The flush of case 3 runs in the foreground. ``blk_gather`` takes no FIFO
entry until the last flushed block has reached the write queue, so a later
merge read cannot overtake a flushed block that is still in the encoder.

The idle time comes from ring register IDLE in units of 16 core cycles (0
turns it off). ``blk_gather`` counts core cycles while the FIFO is empty and
pixels are pending, and flushes as in case 3 when the count reaches the
idle time. The counter runs on the core clock, so the flush also happens
with the byte clock stopped.

Merge reads are issued ahead of the pixels from the window registers. They
return through the merge ``blk_dec`` in grant order. For a window that
starts on a lower line, the old upper pixels come from these reads, and
buffer A is not prefilled.

Bank arbiter
~~~~~~~~~~~~

``bank_arb`` grants one access per bank per cycle, in the order refresh
read, merge read, head of the write queue. The grant is combinational from
registered requests and drives the bank address in cycle 0. The SRAM samples
at edge 1, the bank's read register captures DOUT at edge 2, and the read
bus is registered in ``bank_arb`` at edge 3. Each read is compared with
every queued write to the same block and returns the youngest queued word
if there is one. The queue is written in emission order and drained in
order, so writes of one block reach the bank in emission order.

A merge read of a block that is still in the encoder, or that waits in
``blk_gather`` for its own merge, is held until that block is in the write
queue. ``blk_gather`` compares its merge address with the encoder's
``busy_addr`` list for this.

The memory clear writes the clear word to all 19,200 blocks, one write per
cycle rotating over the banks, which takes 19,200 cycles or 222 us.
``blk_gather`` is held off (``wq_ready`` low) while it runs.


Refresh pipeline and the 12-cycle bound
---------------------------------------

Line start is the core cycle in which the horizontal counter reaches the
first active pixel. The first pixel of each line must be on the east pads,
with ``pix_de``, within 12 core cycles of line start. The pipeline below
puts it there at edge 8.

=====  ==========================================  ===========================
Edge   Upper line (y even)                         Lower line (y odd)
=====  ==========================================  ===========================
0      Line start, read of block (0, y/2)          Line start
       registered in ``refresh``
1      Grant, address into the bank, SRAM          Address into buffer B,
       samples                                     port B samples
2      DOUT (9.0 ns at slow) in the bank's read    Buffer B data (6.6 ns)
       register                                    registered
3      Read bus registered in ``bank_arb``,
       forwarded word on a queue hit
4, 5   Decode, first pixel ready; lower four
       pixels written to buffer B at address x
8      Output register loads on phase 0, first     Same
       pixel at the pads
=====  ==========================================  ===========================

This leaves 4 cycles of margin. Later blocks of an upper line are read
ahead, one every 32 core cycles (four pixels of eight cycles), and a block
row costs one bank access in 32 cycles during its upper line.
``pix_hs`` and ``pix_vs`` pass through the same number of registers as the
pixel data, so the testbench can find line start from the ``pix_hs`` edge
and the programmed timing.


Throughput and FIFO depth
-------------------------

Rates
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Quantity
     - Derivation
     - Value
   * - Link peak
     - 16 pins x 2 edges x 50 MHz / 24 bits
     - 66.7 Mpx/s
   * - FIFO entries at the peak
     - at most one per link cycle
     - 50 M/s, 0.58 per core cycle
   * - ``blk_gather`` intake
     - one pixel per core cycle (buffer A is one pixel wide)
     - 86.4 Mpx/s
   * - Blocks on a full-width lower line
     - 66.7 / 4
     - 16.7 Mblock/s
   * - Encoder, ``ENC_LANES`` = 2
     - 86.4 MHz / 4 cycles
     - 21.6 Mblock/s
   * - Encoder, ``ENC_LANES`` = 1
     - 86.4 MHz / 8 cycles
     - 10.8 Mblock/s

Blocks form only on lower lines. At two lanes the encoder is 77% busy on a
full-width lower line at the link peak. One lane falls short: a 480-pixel
lower line arrives in 622 core cycles, its 120 blocks take 960, and about
42 blocks (170 pixels) are left waiting against a FIFO of at most 32
pixels. Refresh takes one bank cycle in 32 during upper lines, and a merge
costs one extra bank read, so bank bandwidth is not a limit.

FIFO depth
~~~~~~~~~~

At the link peak 0.58 entries arrive per core cycle, so each core cycle in
which ``blk_gather`` takes nothing costs 0.58 entries. The 16 entries are
shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 28 22

   * - Item
     - Time
     - Entries
   * - Pointer round trip: write pointer through two core flops, one read,
       read pointer through two link flops
     - 3 x 11.6 + 11.6 + 3 x 20 = 106 ns
     - 6
   * - First merge of a window line: request, grant, SRAM, bank register,
       read bus, two decode stages
     - 6 core cycles
     - 4
   * - Refresh read or queue write ahead of a merge read in the same bank
     - 2 core cycles
     - 1
   * - Flush of two blocks at 4 cycles each
     - 8 core cycles
     - 5
   * - Total
     -
     - 16

A flush of a whole pending line is far beyond any practical depth: 120
blocks at 4 cycles take 480 core cycles, in which 278 entries would arrive.
The host waits instead, as derived next.

Wait after an interrupted sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sequence that ends with pixels pending leaves at most one line of upper
pixels in buffer A, which is 120 blocks. The foreground flush then takes:

- 6 core cycles for the first merge read and decode,
- 120 x 4 = 480 core cycles in the encoder,
- up to 32 core cycles of encoder latency for the last block. ``blk_enc``
  must keep a block's latency from input to write queue within this,

which is 518 core cycles, or 6.0 us. Up to 16 entries may stand in the
FIFO ahead of the ending entry, at 2 core cycles each, and the crossing
adds about 0.1 us. The host therefore waits 6.5 us after the packet that
ended the sequence before it sends pixels at the full rate again.

A sequence that an uncorrectable header ends is flushed in the same way,
although the host cannot see the damage and keeps its own rules. The
damaged packet, or the rest of its burst, may also have carried window
commands, so the window and position that the chip holds may no longer be
the host's. Pixels written into such a window can come faster than a
narrow window takes them, or leave an upper line pending where the host
has none, and the next 0x2A then starts a flush that the host does not
wait for. ``pkt`` therefore discards pixels until a 0x2A and a 0x2B have
both been accepted after the damage, and takes pixels again from the next
0x2C. From there the window and position are the host's, and the host's
rules cover every later write except the flush of the damaged sequence.

No discarded packet waits in the FIFO behind that flush. The 0x2C that ends
the discarding comes in a later burst, at least 16 link cycles (0.32 us)
after the damage. Before it may send pixels at the peak, the host either
waits 6.5 us or sends the lower-line pixels that pair with the pending
upper pixels. Those take 15 ns each on the link, against one core cycle
(11.6 ns) each in the flush. The flush's fixed 0.45 us is covered by the
gap and by the 16 FIFO entries, which take at least another 0.32 us to
fill at one entry per link cycle.

A window command that fails its CRC is lost in the same way. The chip
keeps the old window, so the host's next pixels meet the same two hazards,
and ``pkt`` discards after it exactly as after an uncorrectable header. The
CRC covers the command byte, and a damaged command byte can turn a 0x2A
into any other command, so a DCS long write of any command other than 0x2C
and 0x3C that fails its CRC starts the same discarding. The sequence that
such a packet ends is one that the host ended too, with a window command
or another command that ends a sequence, so the host's own wait covers its
flush.

A burst that the link ends inside a packet body loses the rest of the
burst, as an uncorrectable header does, and the rest may have carried
window commands. A cut inside a 0x2C or 0x3C also leaves the position
short of the host's by the pixels lost, so the host's next 0x3C would put
its pixels where the host's rules do not hold: it can fill the rest of the
window and leave an upper line pending that the host does not know of,
whose flush the next 0x2A starts while the host sends at the peak. ``pkt``
therefore discards after any such cut as after an uncorrectable header.
The sequence that a cut ends is flushed at once. The host's next burst
comes after the link time of the lost bytes and the gap, and the argument
above for the flush of a damaged sequence holds with the lost bytes in
place of the rest of the damaged burst: the pending upper pixels that the
flush writes were to be paired by lower-line pixels among the lost bytes,
or the host waits 6.5 us itself.

The cost is that a host that sends one window command at a time, or goes on
with 0x3C after a cut, loses its writes after such an error until it has
sent both window commands again. A burst that the link ends at a packet
boundary or inside a header looks like one that the host ended there, so
it starts no discarding. When such a cut takes window commands with it,
the old window stays in place and the host's later pixels can overflow the
FIFO, as before these mends. The chip does not require EoTp at the end of
a burst, which is what would let it see such a cut.

A sequence that is paused for longer than the idle time is flushed in the
same way. The idle count starts only when the FIFO has drained, shortly
after the last byte, so a host that resumes within the idle time less 1 us
is safe, and a host that resumes later waits until 6.5 us after the idle
time has run out.

Narrow windows
~~~~~~~~~~~~~~

A line of a window that is W columns wide touches
nb = EC div 4 - SC div 4 + 1 block columns. Any line that emits blocks (a
lower line, or an upper line that is the window's last) needs 4 nb core
cycles of the encoder, while the line arrives in W / 0.77 core cycles at
the link peak. Bounding
each line alone gives the sustained rate

    R <= 21.6 x W / nb Mpx/s.

A window that is at least 16 columns wide and at least 3 lines tall needs
no bound at the link peak. Over a block row its upper line takes W cycles
in ``blk_gather`` and its lower line at most 4 nb cycles, which fits in the
2 W / 0.77 cycles of arrival for any W of 11 or more, and the single
lines at its top or bottom leave less than one cycle of backlog. Below 16
columns, or in a window of one or two lines, the per-line bound applies.
At the worst alignment (SC mod 4 = 3) it gives 21.6 Mpx/s for W = 1 or 2,
43.2 Mpx/s for W = 4 and 64.8 Mpx/s for W = 15.

A second bound applies when the position wraps from EP back to SP and a
block is written again. Its merge read waits for the previous write of the
same block to reach the write queue, which takes up to 6 + 32 + 2 = 40
core cycles. Each pass through the window must take at least that long
(0.46 us), which any window of at least 16 columns and 3 lines does at
the link peak.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - north pad
     - 11.574 ns
     - ``blk_gather``, ``blk_enc``, ``blk_dec``, ``bank_arb``,
       ``bank_slice``, ``refresh``, ``mbist``, FIFO read side
   * - ``link_clk``
     - west pad
     - 20 ns
     - ``link_rx``, ``pkt``, FIFO write side
   * - ``ring_clk``
     - north pad
     - 100 ns
     - ``ring``
   * - ``pix_clk``
     - ``refresh`` register to the east pad
     - 92.59 ns
     - none inside, generated clock on the output port

The three input clocks are asynchronous to each other. ``pix_clk`` is
core_clk divided by 8 and is declared as a generated clock on its output
port, so the panel outputs are timed against it at the boundary.

Clock tree
~~~~~~~~~~

The clock roots sit at the north edge of the logic field, below their
pads. Each clock gate stands at the centre of the registers and gates it
drives, so that its branch starts where the gate is, and the core_clk
trunk runs from the pad to the gates and to the few ungated registers.
Each ``bank_slice`` and buffer wrapper gates its SRAM clock with MEN. Each
SRAM and its read register are placed on a branch whose insertion delay is
about 1 ns shorter than the rest of the core tree (see SRAM input hold
below). ``link_clk`` drives a short tree for ``link_rx`` beside the west
pads, then ``pkt`` and the FIFO write side in the west of the field.

The tree is built for the fanout limit of 8 of the cell library and for
the sign-off's 150 ps clock-pin slew:

- Sink clusters hold at most 8 registers within 100 um, each behind a
  ``sg13g2_buf_4``.
- Every tree buffer is sized to its estimated load for about 0.1 ns of
  slew at slow (``sg13g2_buf_4`` up to 50 fF, ``sg13g2_buf_8`` up to
  100 fF, ``sg13g2_buf_16`` above). The ECO upsizes a tree buffer whose
  sinks read over 0.10 ns on the routed wires, so that the 50 ps left to
  the limit covers what the final route adds.
- A buffer whose loads fit on its driver's net is taken out, and the
  builder places no dummy loads.
- Branches are balanced by delay cells at their gates to the 95% point of
  the register arrivals, and the SRAM branches 1 ns before it.

Hold is repaired after the tree and again at global route, on the
placement estimate, with a margin on each register's clock pin for what the
route moves: the fall of hold slack that 95% of the unit's data pins saw
from global route to the route, and 0.1 ns, at least 0.2 ns (``make
hold-fall``; HOLD MARGINS in ``flow/session.tcl``). SRAM pins take none.
The routed ECO then mends what the route moved further, and the ECO fix
stage (``make eco_fix``) what the ECO's own new route moved.

In release 1.0 the latest flop was clocked 4.95 ns after the pad at slow.
Its causes and the changes for release 1.1 are in run record r19. On the
1.1 candidate layout (run record r20) the latest flop is clocked at
3.738 ns and the register mean at 3.289 ns; the tree holds 2,404 cells
(3,862 in 1.0) and draws 5.995 mW at full load (7.283 mW) and 1.826 mW in
idle (2.041 mW), 1.612 mW of it above the gates. On the release 1.1 layout
(run record r21) the latest flop is clocked at 3.434 ns, the latest scan
lockup latch at 4.426 ns on its falling edge and the register mean at
3.018 ns; the tree holds 2,341 cells and 333 mm of wire.

Crossings
~~~~~~~~~

- Link to core goes through ``pix_fifo``.
- Ring to core and ring to link carry configuration words qualified by a
  request toggle through two flops, with an acknowledge back.
- Core and link status return to the ring in the same way, one word after
  each acknowledge.
- ``rst_n`` reaches each domain through a ``rst_sync``.

All crossing paths have ``set_max_delay -ignore_clock_latency`` of
11.574 ns and ``set_false_path -hold``, and no clock groups are set. A bound
of one destination period is too loose. The core read pointer would get
20 ns to reach the link side, longer than the 11.574 ns between its
changes, so two Gray steps could be in flight and the link side could
sample a stale value. Bounding each path by the shorter period of its pair
removes this, and we apply 11.574 ns between ring and link as well to keep
one rule.

Resets
~~~~~~

Resets are synchronous and active high (``rst`` in each domain). Each
``rst_sync`` passes its request through two flops of its domain. The
request is ``rst_n`` low, and for the link and core domains also CTRL.link_rst
or CTRL.core_rst from the ring. With ``test_mode`` = 1 each domain reset is
taken straight from ``rst_n`` so that scan controls it. Each clock must run
for at least 8 of its cycles while ``rst_n`` is low.

The FIFO sides are reset together by a request and acknowledge handshake.
The side that is reset asks the other side to reset its pointer, neither
Gray pointer changes while the other side samples it, and the read side
keeps ``rd_valid`` low until the acknowledge has returned. A stopped byte
clock therefore leaves the FIFO closed and empty, and the handshake
finishes once ``link_clk`` runs. It takes about 10 link cycles, and the
bridge therefore keeps ``link_valid`` low for 16 running link cycles before
each rise. After either reset the link side discards bytes until the next
DCS long write carrying 0x2A, 0x2B or 0x2C.

A reset of one domain alone does the following:

- A link reset returns ``pkt`` to the header state, clears the error
  counters and the FIFO overflow count and flag, and empties the FIFO
  through the handshake. The core keeps running, and pixels pending in
  buffer A stay there until the next window or start entry, or the idle
  time, flushes them.
- A core reset resets all core units, so the window, the position, pending
  pixels, blocks in the encoder and the write queue are lost. Words already
  in the banks stay. The panel outputs go inactive, the FIFO empties
  through the handshake, and a running BIST or memory clear stops.
- A ring reset frame returns the ring registers to their reset values. The
  core and link keep their state but receive the default configuration
  words, and the display turns off.

A domain that leaves reset reports it to the ring, and the ring sends its
configuration word again. The core and link copies load on any toggle
change, never on toggle parity, so a reset that leaves the toggle in its
old state still receives the word.

Modes
~~~~~

- ``func`` is the mission mode.
- ``shift`` is scan shift, with all three clock pins at 20 MHz in phase,
  ``test_mode`` = 1 and ``scan_en`` = 1.
- ``bist`` runs memory BIST at the core clock with the ring running. It has
  the same clocks and port timing as ``func``.


Timing budgets
--------------

The slow corner is 1.08 V and 125 C with 5% OCV. Setup uncertainty is
0.35 ns and hold uncertainty 0.05 ns.

Bank read
~~~~~~~~~

The SRAM clock to DOUT is 9.0 ns at slow, or 9.45 ns with the 5% derate.
That leaves 11.574 - 9.45 - 0.35 = 1.77 ns for the DOUT wire and the setup
of the capturing register, and about 1.45 ns where a heavier DOUT load
pushes the delay to 9.3 ns. Ten 64-bit buses cannot reach a central
multiplexer across the channel in that time, so each ``bank_slice``
captures DOUT in a read register under the macro's pin row, and
``bank_arb`` selects and registers the read bus one cycle later. The SRAM
and its read register share one clock branch, so the early branch below
does not change this budget.

SRAM input hold
~~~~~~~~~~~~~~~

The macros need about 1.05 ns of hold on DIN and 0.85 ns on ADDR at slow.
Hold slack is launch + path - capture - hold, so a later SRAM clock makes
hold worse. We clock each SRAM, together with its read register, about
1 ns earlier than the registers that drive it. DIN then needs only about
0.1 ns of path delay including the hold uncertainty, which the launching
flop's clock-to-output covers, instead of delay cells on about 1,600 pins.

The 1 ns is paid from the SRAM input setup budget. The address (a
combinational grant from registered requests) and the write data arrive
with about 5 ns to spare at slow and keep about 4 ns. The read register
now launches 1 ns early into the read bus, which adds 1 ns of setup and
removes 1 ns of hold on that path, so hold is checked on the read bus,
mainly for the slices nearest ``bank_arb``. Input hold and read-bus hold
are confirmed by hold timing after the clock tree, at slow and fast.

Link capture
~~~~~~~~~~~~

The bridge launches each nibble 0.5 to 4.5 ns after a ``link_clk`` edge at
the pins, and the opposite edge captures it. The low nibble launched at the
rise is captured by falling-edge flops 10 ns later, and the high nibble
launched at the fall by rising-edge flops.

- Setup is 10 - 4.5 = 5.5 ns, or 5.15 ns after uncertainty.
- Hold is 0.5 ns, or 0.45 ns after uncertainty.
- ``link_valid`` is launched at the rise and captured at the next rise, so
  it has 15.5 ns of setup and the same hold.

The window is shared by the pad, the data wire and the clock insertion
delay. ``link_rx`` is placed beside its pads on a short tree, and any hold
shortfall is closed with delay cells on the data pins.

Panel outputs
~~~~~~~~~~~~~

The panel outputs load on the core edge at which the phase counter becomes
0, which is also the edge at which ``pix_clk`` falls. ``pix_clk`` rises
four core cycles (46.30 ns) later, and the panel samples then. Against the
40 ns output delay, the data path from register to pin may be
46.30 - 40 - 0.35 = 5.95 ns slower than the ``pix_clk`` path. Both paths
are a register beside an Out16mA pad driving 15 pF, so they differ only in
wiring. The hold requirement is 0 ns, and the data holds for four more core
cycles after the sampling edge. The constraints carry a setup multicycle of
4 core cycles with the matching hold multicycle on these outputs. The
written reason for this exception is the testbench assertion that no panel
output changes at any other phase.

Ring
~~~~

``ring_in`` and ``ring_frame`` arrive up to 45 ns after the rising
``ring_clk`` edge, and ``ring_out`` must reach its pin within 45 ns. Each
direction keeps 100 - 45 = 55 ns for the pad and wiring, which is ample for
a 10 pF load. The minimum delays are 0 ns.


Floorplan
---------

Outline
~~~~~~~

Utilization is counted as standard cells after scan insertion (no fill,
tap or decap) plus macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Size
     - Area
   * - Bank, RM_IHPSG13_1P_2048x64_c2_bm_bist (10)
     - 784.48 x 626.70 um
     - 4.916 mm²
   * - Line buffer, RM_IHPSG13_2P_512x32_c2_bm_bist (2)
     - 685.49 x 219.77 um
     - 0.301 mm²
   * - Standard cells after scan
     - about 34,000 cells
     - 0.75 mm²
   * - Total at 52% utilization
     - 5.97 / 0.52
     - 11.48 mm²

The core is therefore about 3.40 x 3.40 mm (51.6% at that size). The pad
ring adds about 375 um a side for the seal ring offset, the 70 um bond
pads, the 180 um I/O cells and the core ring, so the die is about
4.15 x 4.15 mm. The east edge needs 32 pad sites of 80 um, which is
2,560 um of about 3,510 um between the corner cells.

Macro placement
~~~~~~~~~~~~~~~

The SRAMs have all their pins on the bottom edge on Metal2, and they are
turned to face the logic. Metal1 to Metal4 are blocked over them and only
Metal5 (east-west) crosses them, so they stand along the core's edges and
leave the middle of the core as one open field, in which the north-south
layers (Metal2 and Metal4) run freely.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Place
     - Orientation
     - SRAMs and position
   * - North row
     - R0 (pins face south)
     - banks 0, 1, 2 and 3, west to east, flush with the core's top edge and
       its west and east edges, with equal gaps of about 121 um
   * - South row
     - MX (pins face north)
     - banks 5, 6, 7 and 8, under banks 0 to 3, flush with the bottom edge
   * - East column
     - R0
     - bank 4, bank 9 and buffer B, flush with the east edge, each 200 um
       below the one above, so that each pin row faces a channel that opens
       to the west
   * - Buffer A
     - R0
     - 300 um in from the west edge, 200 um below the north row

Between the rows lies a field of about 3,500 x 2,250 um, less the east
column. It holds, from west to east, ``link_rx`` beside the link pads,
``pkt``, ``pix_fifo`` and ``blk_gather`` near buffer A, ``blk_enc``,
``bank_arb`` and the merge ``blk_dec`` in the middle, and ``refresh`` near
buffer B and the panel pads. Each ``bank_slice`` sits at its SRAM's pin row.
``ring``, ``mbist``, the reset synchronizers and the clock roots sit at the
north edge of the field, and the north pads reach them through the gaps of
the north row.

The first plan placed the SRAMs in three columns and four rows with 40 um
between columns. A trial global route of that placement left 787 overflows,
since every north-south wire had to use the column gaps (see the design
review, row 20).

Routing
~~~~~~~

Metal1 to Metal4 are blocked over the SRAMs, and Metal5 runs east-west over
them. Signals and clocks use Metal2 to Metal5 only. The GDS contains the
seal ring and fill.


Power grid and IR drop
----------------------

The core ring on TopMetal1 and TopMetal2 joins all supply pads (6 VDD and
6 VSS, at least one pair on each edge). Its VDD and VSS rings are 10 um wide
and 5.0 um apart, the least space that the kit's recommended rule TM2.bR
allows beside a TopMetal2 line wider than 5.0 um over a run of more than
50 um. TopMetal1 straps run vertically and TopMetal2 straps horizontally.
Metal5 straps over each SRAM cross its Metal4 VDD!, VDDARRAY! and VSS!
pins, and Metal1 rails feed the rows. The Metal5 straps stay off the
channels and off the signal tracks above the SRAMs, which carry the buses.

The limit is a static drop of 2% per rail at 1.25 times full-load power.
Static drop scales with current, so this is held as 2% / 1.25 = 1.6% at
full-load power, or 19.2 mV of the 1.2 V supply. The chip is one level, so
the whole budget belongs to this grid.


Clock gating and power
----------------------

Unit gates (``cg_cell`` on ``sg13g2_slgcp_1``, test enable from ``scan_en``)
stand at the roots of their branches for ``pkt``, ``blk_gather``, ``blk_enc``,
the merge ``blk_dec``, ``bank_arb``, each ``bank_slice``, ``mbist`` and ``ring``. A unit
gate enable must be true in any cycle in which a flop of the unit would
change, so the enables are written as busy or input valid. Register groups
below them are gated by synthesis on the same cell. Each SRAM's MEN is high
only in a cycle that reads or writes it, and the SRAM clock is gated with
MEN. The bank read register has a separate gate, enabled by the read delayed
one cycle, under the same local buffer, so a lone read is still captured.

The target is at least 90% of flops behind a gate. The two scan chains
hold about 5,200 flops. Only the ``link_rx`` capture flops, the panel timing
counters and the synchronizers run free, about 150 flops, which gives about
97%. Left free, the 640 bank read-register flops alone would cost 12.3%,
and they are gated separately for that reason.

The power budgets are standard-cell power in idle at most 15% of full load,
and in partial load at most 30%.

- Idle is refresh alone with ``link_clk`` stopped. What still switches is
  the core clock trunk up to the unit gates, the free-running flops, and the
  refresh path with one bank read and decode every 32 cycles on upper
  lines. The encoder alone is about 40% of the cells and is gated off. The
  budget then depends mainly on the ungated clock trunk up to the unit
  gates, whose idle power is measured with every tree change (run record
  r19).
- Partial load writes 480 pixels per 16 lines against about 53,000 at full
  load, under 1% of the write activity. With the default idle time of
  47 us, each upper row of that pattern is flushed before its lower row
  arrives 200 us later, so each block is encoded twice. This remains far
  inside the 30% budget.

Power for the three workloads is computed from the final netlist with
extracted parasitics and the SRAMs' characterized Liberty power. Until then
these figures are estimates.

Encoder stage gates
~~~~~~~~~~~~~~~~~~~

The encoder's pixel feed and lane pipelines have no state of their own to
keep between blocks, yet under the unit gate they would be clocked in every
cycle in which any block is in flight. We therefore give each of their
stages a load enable, and synthesis gives each stage a group gate. A register that
lies t stages down the pixel feed loads only on ages t to t + GROUPS - 1 of
the encoder's timetable, which are the cycles that bring it a group of an
accepted block:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Registers
     - Loads on ages
   * - ``feed_line[i]``, i = 0 to 5
     - i to i + GROUPS - 1
   * - Mode 0 lane stage s (0 magnitudes, 1 distances, 2 pairs, 3 output)
     - 5 + s to 4 + s + GROUPS
   * - Mode 1 lane stage s
     - 6 + s to 5 + s + GROUPS

At ``ENC_LANES`` = 2 (GROUPS = 4) the mode 0 magnitudes load on ages 5 to 8.
With three lanes the spare slot takes its palette entry on the last age of
the same window, so every lane of a mode shares the four enables. The
enables are ORs of the age flops and reach the gates early in the cycle.

Between blocks a stage keeps its last group. The sums still read the lanes
in every cycle, but the margin restarts at age 9 and the indices are taken
only at the decision, so a held value never reaches a word and the encoder's
outputs are unchanged in every cycle. A stage that reloaded the value it
holds would differ only in its clock, so the ``blk_enc`` unit bench compares
every stage enable with a timetable of its own and requires each stage to
hold its value outside it.

In the ``full_load`` run the unit gate is open in 40,572 of 107,926 core
cycles after reset, and each stage loads in 30,720 of them (7,680 blocks of
four groups). Blocks arrive 5 or 6 cycles apart on lower lines, so the stage
gates remove about a quarter of the clock edges of these 2,020 flops, and
the lane logic no longer switches in the cycles between blocks. Synthesis
adds 22 gates, four in each lane and six on the feed.


Test
----

Scan
~~~~

Scan flops replace all flops in synthesis, in two chains of about 2,600
flops ordered by placement and stitched after global placement. Lockup
latches are placed where a chain changes clock, and no chain ends on the
first stage of a synchronizer. Clock gates take ``scan_en`` on their test
enable, and all SRAM MEN pins are held low while ``scan_en`` is high.

Memory BIST
~~~~~~~~~~~

``mbist`` runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) with a solid and a checkerboard background, two SRAMs at a time in
the pairs banks 0-1, 2-3, 4-5, 6-7, 8-9 and buffers A-B. A bank access
costs about 155 pJ for a write and 122 pJ for a read, so a pair at one
access per cycle draws about 2 x 138 pJ x 86.4 MHz = 24 mW. All twelve at
once would draw about 125 mW, several times full-load power, on a grid
sized for full load.

Each ``bank_slice`` compares its read data locally and keeps a sticky fail
flag. No functional access is made in the cycle before or after an SRAM's
BIST_EN changes. A_CLK and A_BIST_CLK share one gated clock net because
the Liberty times DOUT from A_CLK only, and A_DLY is tied high. At one
access per cycle the full default selection takes 10 accesses x 2
backgrounds x 2,048 addresses for each of five bank pairs, plus the buffer
pair over 512 addresses, which is 215,040 cycles or about 2.5 ms.

The ``bist`` bench run covers a short address range of each SRAM. The full
March over all twelve SRAMs is run on the final netlist by our own script.


Ordering model
--------------

The bank ordering is model-checked in Murphi.
``model/bank_msgs.m`` models the messages between ``blk_gather``, the
encoder, the write queue, the banks and refresh, and treats a response that
no outstanding request expects as an error. ``model/bank_pipe.m`` models
the ``bank_arb`` pipeline cycle by cycle, with the grant order, the
forwarding check and the read register stages. ``make model`` runs both
outside CI. They check that:

- a merge read returns the word of the last emission of its block, so a
  merge read of a block still in the encoder waits until it is queued,
- a refresh read returns the newest word queued when it is granted,
- no write overtakes an older write of the same block,
- a forwarded queue slot stays in the queue until its data is taken,
- every request drains, so nothing deadlocks.

The models run at the smallest size at which requests collide: two blocks,
two data values, two job slots, two encoder entries and a write queue of
two entries, each with one bank and with two. All four runs end with no
error, at up to 1.6 million states and 111 s (``make model``, commit
5b264f3).

Writing the models settled three rules that the RTL keeps:

- A merge read of a block waits while any older job slot holds the block,
  whether that job needs a merge or not. A full block waiting for the
  encoder is otherwise passed by the next job's read of the old word.
- ``blk_enc`` lists a block in ``busy_valid`` until the write queue takes
  it, including while the queue is full.
- A queue slot freed by a write is not refilled in the same cycle, since a
  read that hit the slot takes its word from it two cycles later.

The models leave out pixel content, the window and emission rules, the
FIFO, flushes and the idle timer, memory clear, the BIST hold, resets and
clock gating. They run at two job slots and two encoder entries against
three of each in the RTL, because three of each passed 13 million states
without finishing in eleven minutes.


Cell count and ENC_LANES
------------------------

The unit estimates totalled about 34,000 cells, with an encoder of about
14,000. The first synthesis of the whole chip gave 78,854 cells, of which
66,751 are logic cells without buffers, inverters and ties, and 7,418 flops
(run record *First synthesis and ENC_LANES*).

The encoder is most of the difference. The block code asks for the exact
nearest of eight palette entries by squared error, so each pixel lane
evaluates 8 candidates of 3 squared differences, about 700 cells each, and
the four lanes of ``ENC_LANES`` = 2 hold 32,500 cells. At 3 and 4 lanes the
encoder alone grows to about 47,000 and 60,000 cells.

We set ``ENC_LANES`` = 2. It comes nearest the planned size, and it keeps
23% margin over the full-load block rate, while 1 lane overflows. The
planned size in the sign-off limits is 64,000 cells, and a synthesized
netlist may hold 1.5 times that, so the chip stays inside its size check.
The outline grows with it, to a core of about 3.50 x 3.50 mm and a die of
about 4.26 x 4.26 mm at 52% utilization.


Outline
-------

The outline was fixed at the RTL freeze and is written as numbers in the
floorplan script. The core holds the standard cells after scan insertion
and the twelve SRAMs at 52% utilization:

==============================  =================
Item                            Area
==============================  =================
Standard cells before scan      1.108 mm²
Scan increment                  0.130 mm²
SRAMs (10 banks, 2 line RAMs)   5.218 mm²
Total                           6.455 mm²
==============================  =================

A square core of sqrt(6.455 / 0.52) = 3.523 mm results. Its width is
rounded up to the 0.48 um site (3523.68 um) and its height to the 3.78 um
row (3526.74 um), which gives 51.9%. The pad ring adds 375 um a side
(seal ring offset 70 um, bond pad 70 um, I/O cell 180 um and 55 um for the
core ring), so the die is 4277 x 4277 um (18.29 mm²).
