DDIC interface
==============

The ddic takes DCS memory writes from a host bridge on its west edge and
drives a 480x320 RGB888 panel on its east edge. A serial register ring and
the clock, reset and test pins sit on the north edge. There are 75 pads, of
which 59 carry signals. The internal design and the derivation of the
figures below are in *DDIC design plan*.


Pads
----

Inputs use the ``pad_in`` wrapper and outputs the ``pad_out`` wrapper.
Cell names in the tables omit the ``sg13g2_`` prefix. Pad instances are
named ``u_pad_<port>``, or ``u_pad_<port>_<bit>`` for a bus bit
(``u_pad_link_d_3``). Input transitions are 1 ns. The timing column refers
to the pins. Bond-pad positions and the order of the pads along each edge
are listed in *Pad list*.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 17 50

   * - Pad
     - Edge
     - Dir
     - Cell
     - Timing
   * - ``link_d[15:0]``
     - west
     - in
     - IOPadIn
     - Changes 0.5 to 4.5 ns after each ``link_clk`` edge.
   * - ``link_clk``
     - west
     - in
     - IOPadIn
     - 50 MHz byte clock from the bridge.
   * - ``link_valid``
     - west
     - in
     - IOPadIn
     - Changes 0.5 to 4.5 ns after the rising ``link_clk`` edge.
   * - ``te``
     - west
     - out
     - IOPadOut16mA
     - ``core_clk`` register, asynchronous to the host, 15 pF.
   * - ``pix_d[23:0]``
     - east
     - out
     - IOPadOut16mA
     - {R, G, B}, stable from 40 ns before to 0 ns after each rising
       ``pix_clk``, 15 pF.
   * - ``pix_hs``, ``pix_vs``, ``pix_de``
     - east
     - out
     - IOPadOut16mA
     - As ``pix_d``.
   * - ``pix_clk``
     - east
     - out
     - IOPadOut16mA
     - ``core_clk`` / 8 (10.8 MHz), 15 pF.
   * - ``core_clk``
     - north
     - in
     - IOPadIn
     - 86.4 MHz.
   * - ``ring_clk``
     - north
     - in
     - IOPadIn
     - 10 MHz.
   * - ``rst_n``
     - north
     - in
     - IOPadIn
     - Asynchronous, active low.
   * - ``ring_frame``, ``ring_in``
     - north
     - in
     - IOPadIn
     - Changes 0 to 45 ns after the rising ``ring_clk`` edge.
   * - ``ring_out``
     - north
     - out
     - IOPadOut16mA
     - Stable from 55 ns after the rising ``ring_clk`` edge until the next,
       10 pF.
   * - ``test_mode``
     - north
     - in
     - IOPadIn
     - Static. 0 in ``func`` and ``bist``, 1 in ``shift``.
   * - ``scan_en``
     - north
     - in
     - IOPadIn
     - Static. 1 in ``shift`` only.
   * - ``scan_in[1:0]``
     - north
     - in
     - IOPadIn
     - Shift at 20 MHz, all clock pins in phase.
   * - ``scan_out[1:0]``
     - north
     - out
     - IOPadOut16mA
     - Shift at 20 MHz, 10 pF.

The supply pads carry ``(* keep *)``.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Instances
     - Cells, in the same order
   * - west
     - ``u_pad_vdd_w``, ``u_pad_vss_w``, ``u_pad_iovdd_w``,
       ``u_pad_iovss_w``
     - IOPadVdd, IOPadVss, IOPadIOVdd, IOPadIOVss
   * - east
     - ``u_pad_vdd_e``, ``u_pad_vss_e``, ``u_pad_iovdd_e``,
       ``u_pad_iovss_e``
     - IOPadVdd, IOPadVss, IOPadIOVdd, IOPadIOVss
   * - north
     - ``u_pad_vdd_n0``, ``u_pad_vdd_n1``, ``u_pad_vss_n0``,
       ``u_pad_vss_n1``
     - IOPadVdd (2), IOPadVss (2)
   * - south
     - ``u_pad_vdd_s0``, ``u_pad_vdd_s1``, ``u_pad_vss_s0``,
       ``u_pad_vss_s1``
     - IOPadVdd (2), IOPadVss (2)


Power-up
--------

The three clocks are asynchronous to each other. The host brings the chip
up as follows:

1. Start ``core_clk``, ``link_clk`` and ``ring_clk``, with ``link_valid``
   low.
2. Hold ``rst_n`` low for at least 8 cycles of each clock, which is 800 ns
   set by ``ring_clk``.
3. Release ``rst_n`` and read STATUS until bits 2 and 3 are 0.
4. Program HSW to VFP, IDLE and the fill colour.
5. Write MEMCMD bit 0 to clear the frame memory, and poll STATUS bit 1 from
   2 us after the write until it reads 0 (the clear takes about 222 us).
6. Write CTRL = 0x0001 to turn the display on.
7. Send window commands and memory writes.

The frame memory is not initialized by reset, so step 5 is needed before
the display is turned on.


Link
----

Pins and lanes
~~~~~~~~~~~~~~

The four DSI byte lanes share 16 pins, four per lane. In each ``link_clk``
cycle each lane carries one byte. The bridge launches its low nibble at the
rising edge and its high nibble at the falling edge. ``link_valid`` is
launched with the low nibble.

======  ==================  ========================
Lane    Pins                Byte in stream order
======  ==================  ========================
0       ``link_d[3:0]``     first
1       ``link_d[7:4]``     second
2       ``link_d[11:8]``    third
3       ``link_d[15:12]``   fourth
======  ==================  ========================

Bursts
~~~~~~

A burst is a run of cycles with ``link_valid`` high, and bytes are taken
only then. Each burst starts with a packet header in lane 0. Packets follow
back to back in byte order at any byte alignment. Up to 3 filler bytes of
0x00 may follow the last whole packet of a burst, and they are discarded.
At each rise of ``link_valid`` the packet unit returns to the header
state.

The bridge must keep ``link_clk`` running:

- for at least 8 cycles after ``link_valid`` falls, so that the last pixels
  of a burst reach the FIFO,
- for at least 16 cycles with ``link_valid`` low before each rise, so that a
  FIFO reset handshake can finish.

The link peak of 66.7 Mpx/s holds inside a burst, and each gap between
bursts costs at least 16 link cycles.


Packets
-------

Headers and checks
~~~~~~~~~~~~~~~~~~

A header is DI (VC in bits 7:6, DT in bits 5:0), then WC low and WC high
for a long packet or data0 and data1 for a short packet, then ECC. A data
type whose low four bits are 0x9 to 0xE is a long packet, which covers
every long type of the MIPI DSI specification. All other types are short.
The virtual channel is ignored.

ECC is the DSI Hamming code over the 24 header bits, with P0 to P5 in
ECC[5:0]. ECC[7:6] is sent as 0 and ignored. A long packet carries WC
payload bytes and then a CRC-16, sent LSB first. The CRC is CRC-16-CCITT as
DSI uses it (reflected polynomial 0x8408, seed 0xFFFF, no final XOR) over
the payload bytes only, and it is checked on all long packets.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - Event
     - Result
     - Counter
   * - Single-bit error in the 24 header bits or the 6 parity bits
     - Corrected, and the packet is used.
     - ECC1
   * - Any other nonzero syndrome
     - The rest of the burst is dropped, and a write sequence ends. Later
       pixels are discarded, even when no sequence was open, until a 0x2C
       that follows both window commands sent again (below). Writes before
       that 0x2C are lost.
     - ECC2
   * - CRC mismatch in a 0x2C or 0x3C
     - Pixels of the packet are already written, and the write sequence
       goes on. A 0x3C whose command byte is damaged into 0x2C (one bit)
       is taken as a 0x2C: its pixels go to the window start, and a
       pending upper line is flushed while they arrive, which the host's
       rules do not cover.
     - CRC
   * - CRC mismatch in any other DCS long write
     - A window command is discarded. The CRC covers the command byte, so
       a packet of any other command may have been a window command with
       a damaged command byte. Either ends a write sequence, and later
       pixels are discarded as after an uncorrectable header. Writes
       before the 0x2C that follows both window commands sent again are
       lost.
     - CRC
   * - 0x2C or 0x3C packet cut short by the end of its burst
     - Pixels before the cut are kept, and the sequence ends. Later pixels
       are discarded as after an uncorrectable header, so the 0x3C that
       the host sends next is lost with the rest of its writes until it
       sends both window commands again.
     - TRUNC
   * - Any other packet cut short by the end of its burst
     - Discarded (a window command too), and the sequence ends. Later
       pixels are discarded as after an uncorrectable header.
     - none

The counters are 8 bits and saturate at 255.

Packets decoded
~~~~~~~~~~~~~~~

For a DCS long write (DT 0x39), payload byte 0 is the DCS command.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Packet
     - Action
     - Ends a write sequence
   * - 0x39, command 0x2A
     - Column address set, SC and EC (big-endian 16-bit parameters).
     - yes
   * - 0x39, command 0x2B
     - Page address set, SP and EP, likewise.
     - yes
   * - 0x39, command 0x2C
     - Memory write start. The position moves to (SC, SP), and the rest of
       the payload is pixels.
     - yes, and starts a new one
   * - 0x39, command 0x3C
     - Memory write continue. Pixels continue from the current position.
     - no
   * - 0x39, any other command
     - Ignored.
     - yes
   * - 0x39 with a word count of 0
     - Ignored.
     - yes
   * - EoTp (0x08), null (0x09), blanking (0x19)
     - Ignored.
     - no
   * - DCS short writes (0x05, 0x15) and all other short packets
     - Ignored.
     - yes
   * - All other long packets
     - Skipped by its word count.
     - yes

Pixels are three payload bytes each, in the order R, G, B. Bytes left over
at the end of a payload that is not a multiple of 3 after the command byte
are dropped. A 0x2C with no pixels still moves the position.

Window parameters are clipped, columns to 479 and pages to 319. A window
command is discarded when its start exceeds its end after clipping, when it
has fewer than 4 parameter bytes, or when its CRC fails. Parameter bytes
after the fourth are ignored. A discarded window command still ends the
write sequence.

After a link reset, a core reset or a FIFO reset handshake, the link side
discards everything until the next accepted 0x2A or 0x2B or the next 0x2C.

After an error the link side discards 0x2C and 0x3C packets until a 0x2A
and a 0x2B have both been accepted after that error, and takes the next
0x2C and what follows it as usual. The errors are an uncorrectable header,
a DCS long write other than a 0x2C or 0x3C that fails its CRC, and a burst
that ends inside a packet body. Window commands are applied while it
discards. The damaged packet, or the rest of its burst, may have carried
the host's window commands, and a lost window command leaves the old
window in place. A burst cut inside a 0x2C or 0x3C also leaves the
position short of the host's by the pixels lost. Only both window commands
sent again make the window and position the host's. A host that sets its
window once and afterwards writes with 0x2C alone, or goes on with 0x3C,
therefore loses its writes after such an error until it sends both window
commands again. This includes a 0x2C sent right after a window command
that fails its CRC, a 0x2C sent after a 0x2A alone when the 0x2B before it
failed its CRC, and the pixels after a cut. Pixels written before a cut,
and those of a 0x2C or 0x3C that fails its CRC, are kept.

A burst that the link ends at a packet boundary, or inside a packet
header, cannot be told from a burst that the host ended there, and starts
no discarding (filler bytes and a header cut short are dropped as in
Bursts). When such a cut takes window commands with it, the old window
stays in place and the host's later pixels can overflow the FIFO.

A window command that is discarded for its parameters does not count
towards the end of either discarding. Each error above starts the
discarding after an error anew. ECC1, ECC2, CRC and TRUNC still count
while the link side discards.

Panel control (display on and off, timing) is done through the ring and
not by DCS commands.


Writing the frame
-----------------

Window and position
~~~~~~~~~~~~~~~~~~~

After a core reset the window is SC = 0, EC = 479, SP = 0, EP = 319 and the
position is (0, 0). Each pixel is written at (x, y), then x is incremented.
When x passes EC it returns to SC and y is incremented, and when y passes
EP it returns to SP. A 0x3C after a sequence end continues from the
current position. A 0x2A or 0x2B that leaves the position outside the new
window moves x to SC, or y to SP, so a following 0x3C starts inside the
window.

When pixels reach the panel
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pixels reach the frame memory a whole 4x2 block at a time, and the panel
shows a block from the next refresh of its block row. A pixel on a lower
line is written when the last pixel of its block inside the window is
written. A pixel on an upper line waits for its lower line. It is written at
once when its line is the window's last line, and otherwise at the end of
the write sequence or after the idle time (IDLE x 16 core cycles with the
FIFO empty, 47 us by default).

Where a block is covered only in part, its other pixels are read back,
decoded and coded again with the new pixels. They can therefore change
within the precision of the block code, and the reference model gives the
exact result.

FIFO and overflow
~~~~~~~~~~~~~~~~~

Decoded packets cross into the core through a 16-entry FIFO. An entry holds
up to two pixels, a window command or a sequence end. When the FIFO is full
the entry is dropped, OVF counts it, and STATUS bit 0 is set until the
counters are cleared. Pixels after a dropped entry land at the wrong
position, and later writes are placed correctly again from the next
window command or 0x2C that arrives whole. Full-width writes at the link
peak, with refresh running, do not overflow.

The host keeps to these rules to avoid overflow:

- After a write sequence that ends with pixels pending (an upper line
  written without its lower line, or a lower line ended inside a block), it
  waits 6.5 us before sending pixels again. Window commands may be sent
  during the wait.
- A sequence paused with pixels pending is resumed either within the idle
  time less 1 us, or at least 6.5 us after the idle time has run out.
  With an idle time under 1 us, only the second applies.
- For a window narrower than 16 columns, or of one or two lines, the
  average pixel rate over each window line stays at or below
  21.6 x W / nb Mpx/s. Here W = EC - SC + 1, and the line touches
  nb = EC div 4 - SC div 4 + 1 block columns. Each pass through such a
  window, from SP back to SP, or to a new window that writes one of its
  blocks again, takes at least 0.46 us (40 core cycles). The
  host lowers its rate with null or blanking packets, which do not end a
  write sequence.
- No pixels are sent while a memory clear or BIST runs (STATUS bit 1 or
  BIST_STAT bit 0), because the FIFO is not read then. Other packets may
  be sent meanwhile, up to 16 FIFO entries, and later ones may be dropped
  and counted.

These rules hold for the packets that the host sent, whichever header or
command byte was damaged, whichever window command was lost on the link,
and wherever inside a packet body the link ended a burst. After such an
error the pixels that follow are discarded, and pixels are taken again
only in a window that the host has set whole after the error.


Panel
-----

Timing
~~~~~~

The active area is 480 x 320. Each line is HSW sync, HBP back porch, 480
active and HFP front porch pixel clocks. Each frame is VSW sync, VBP back
porch, 320 active and VFP front porch lines. The defaults give 540 x 333
pixel clocks, a line of 50.0 us and a frame rate of 60.06 Hz.

- ``pix_hs`` is low during the first HSW pixel clocks of each line.
- ``pix_vs`` is low during the VSW sync lines. It changes with the falling
  ``pix_hs`` at the start of a line.
- ``pix_de`` is high on the active pixels of the active lines.
- ``te`` is high while the line is outside the active lines, and the host
  writes then to avoid tearing.
- ``pix_d`` shows pixel (x, y) as pixel 4 (y mod 2) + (x mod 4) of block
  (x div 4, y div 2), decoded. It is 0 outside active pixels.

Timing registers should be changed only with the display off, because a
change takes effect in the line in progress.

Output timing
~~~~~~~~~~~~~

``pix_clk`` is low for core phases 0 to 3 and high for 4 to 7. All panel
outputs and ``te`` change only at the core edge where ``pix_clk`` falls,
four core cycles (46.3 ns) before the rising edge at which the panel
samples them. At the pins they are stable from 40 ns before that rising
edge until after it.

Refresh latency
~~~~~~~~~~~~~~~

Line start is the core cycle in which the internal horizontal counter
reaches the first active pixel. The syncs, ``pix_de`` and ``pix_d`` reach
the pads 8 core cycles after the counter state they show, so line start is
(HSW + HBP) x 8 - 8 core cycles after the falling ``pix_hs`` at the pads.
The first pixel of each line, with ``pix_de``, must be at the pads within
12 core cycles of line start. The design puts it there after 8.

Display off and black
~~~~~~~~~~~~~~~~~~~~~

While CTRL.disp_on is 0, the counters are held at the start of a frame
(h = 0 of the first line of the vertical sync, or of the first vertical
region whose width is not 0). The syncs are high, ``pix_de`` and
``pix_d`` are 0, and no frame memory is read. ``te`` is 1, except with VSW
and VBP both 0, when the held line is an active line and ``te`` is 0.
``pix_clk`` keeps running. Setting disp_on starts a frame at once, and
clearing it stops the frame at once. The first pixel clock of a started
frame may be idle (syncs high, ``pix_de`` 0), and always is with HSW, HBP,
VSW and VBP all 0. Writing disp_on = 1 while it is 1
leaves the frame running. When the display is switched off, ``te`` may
reach its off value one pixel clock after the other outputs stop. While
BIST or a memory clear runs, the syncs go on and the active pixels are 0
(black). A block row that was black at any point stays black to its end,
so the picture returns with the next block row after BIST or a clear ends.


Ring
----

Frames
~~~~~~

The ring samples ``ring_in`` MSB first on each rising ``ring_clk`` while
``ring_frame`` is high. A frame is executed when ``ring_frame`` is sampled
low after exactly 24 bits, and any other length is ignored.

=========  =====================================================
Bits       Field
=========  =====================================================
[23:22]    op: 00 read, 01 write, 10 ring reset, 11 ignored, and the
           response stays that of the frame before
[21:16]    register address
[15:0]     write data (ignored by a read or ring reset)
=========  =====================================================

During each frame ``ring_out`` shifts out the response to the last executed
frame, MSB first, as {op, address, data}. Data is the register value for a
read, and the data field of the frame for a write or a ring reset. The first bit is
launched by the first rising edge of the frame and each later bit by the
next edge, so the host samples bit 23 at the second edge of the frame and
bit 0 at the edge where ``ring_frame`` is first low. ``ring_out`` is 0
outside frames, and the response before any executed frame is all 0.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Unlisted addresses and bits outside the listed
fields read 0 and ignore writes. HSW to VFP take any value from 0 to 255.
Writes to RO registers are ignored, and W registers read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 54 18

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ID
     - RO
     - [15:0] 0xD51C
     - 0xD51C
   * - 0x01
     - CTRL
     - RW
     - [0] disp_on, [1] link_rst, [2] core_rst
     - 0
   * - 0x02
     - HSW
     - RW
     - [7:0] horizontal sync width, pixel clocks
     - 10
   * - 0x03
     - HBP
     - RW
     - [7:0] horizontal back porch, pixel clocks
     - 30
   * - 0x04
     - HFP
     - RW
     - [7:0] horizontal front porch, pixel clocks
     - 20
   * - 0x05
     - VSW
     - RW
     - [7:0] vertical sync width, lines
     - 2
   * - 0x06
     - VBP
     - RW
     - [7:0] vertical back porch, lines
     - 6
   * - 0x07
     - VFP
     - RW
     - [7:0] vertical front porch, lines
     - 5
   * - 0x08
     - IDLE
     - RW
     - [15:0] idle time in units of 16 core cycles, 0 turns it off. A
       value below the running count flushes at once, and from 0 the count
       starts when the new value arrives.
     - 256 (47 us)
   * - 0x09
     - FILL_RG
     - RW
     - [15:8] fill R, [7:0] fill G
     - 0
   * - 0x0A
     - FILL_B
     - RW
     - [7:0] fill B
     - 0
   * - 0x0B
     - MEMCMD
     - W
     - [0] clear the frame memory to the fill colour, [1] clear ECC1 to
       OVF and STATUS bit 0
     -
   * - 0x10
     - BIST_SEL
     - RW
     - [11:0] SRAMs to test: bit n is bank n (0 to 9), bit 10 buffer A,
       bit 11 buffer B
     - 0xFFF
   * - 0x11
     - BIST_LO
     - RW
     - [10:0] first address
     - 0
   * - 0x12
     - BIST_HI
     - RW
     - [10:0] last address, clipped to 511 on the buffers
     - 2047
   * - 0x13
     - BIST_CMD
     - W
     - [0] start
     -
   * - 0x14
     - BIST_STAT
     - RO
     - [0] busy, [1] done, [2] pass (done and no fail), [15:4] fail, with
       bit 4 + n for the SRAM of BIST_SEL bit n
     - 0
   * - 0x18
     - STATUS
     - RO
     - [0] FIFO overflow (sticky), [1] memory clear busy, [2] link in
       reset, [3] core in reset
     - bits 0 and 1: 0
   * - 0x19
     - ECC1
     - RO
     - [7:0] corrected headers
     - 0
   * - 0x1A
     - ECC2
     - RO
     - [7:0] uncorrectable headers
     - 0
   * - 0x1B
     - CRC
     - RO
     - [7:0] CRC mismatches
     - 0
   * - 0x1C
     - TRUNC
     - RO
     - [7:0] write packets cut short
     - 0
   * - 0x1D
     - OVF
     - RO
     - [7:0] FIFO entries dropped
     - 0

Crossing latency
~~~~~~~~~~~~~~~~

Configuration reaches the core and link domains as whole words, so a
domain cannot see half of an update. A write takes effect in its domain
within 1 us of the end of its frame, and a quick run of writes may skip
intermediate values but always ends with the last one. MEMCMD and BIST_CMD
bits travel as one-shot commands. A word for a domain in reset is held in
the ring and sent once the domain has left reset, so a command written
then runs afterwards. A ring reset frame drops commands that are still
waiting. Status
and counter reads are at most 1 us old, so after a command the host polls
its busy bit from 2 us on. The link counters and STATUS bit 0 need no
``link_clk`` edge after the 8 that follow a burst, and a counter clear
reads 0 from the end of its frame whether or not ``link_clk`` runs.
STATUS bits 2 and 3 read 1 from reset until the domain has left reset and
reported.


Memory clear and BIST
---------------------

The memory clear (MEMCMD bit 0) writes all 19,200 blocks with the fill colour,
coded as in the design plan, and takes about 222 us. The panel shows black
meanwhile.

BIST is used as follows:

1. Write BIST_SEL, and BIST_LO and BIST_HI for a partial range, with
   BIST_LO not above BIST_HI.
2. Write BIST_CMD bit 0.
3. From 2 us on, poll BIST_STAT until done is 1. Pass is bit 2, and bits
   [15:4] flag each failing SRAM.
4. Clear the memory or rewrite the whole frame.

BIST runs March C- on two SRAMs at a time and destroys the frame content.
A full run over all twelve SRAMs takes about 2.5 ms. While it runs the
panel shows black and the FIFO is not read. A BIST with no SRAM selected,
or with an empty address range, ends at once with done and pass set and
touches no SRAM.

Before a memory clear or BIST the host ends its write sequence and waits
6.5 us, so that no block is still on its way to the banks. A memory clear
and BIST must not be started while the other is busy. The outcomes when
these rules are broken are listed under Requests that meet.


Resets
------

While the logic behind a port is in reset, the port accepts nothing. Link
bytes are dropped, and ring frames are ignored while the ring is in reset.
The panel outputs are inactive while the core is in reset: ``pix_hs`` and
``pix_vs`` high, ``pix_de`` and ``pix_d`` 0, ``pix_clk`` low and ``te`` 1.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Cause
     - Effect
   * - All
     - ``rst_n`` low
     - All three domains reset. Registers return to their reset values, so
       the display is off. The frame memory keeps its content, which is
       undefined after power-up.
   * - Link alone
     - CTRL.link_rst = 1, held while set
     - Packet unit back to the header state. ECC1, ECC2, CRC, TRUNC, OVF
       and STATUS bit 0 clear. The FIFO empties. The core keeps running, and
       its pending pixels are written at the next window command or 0x2C,
       or after the idle time.
   * - Core alone
     - CTRL.core_rst = 1, held while set
     - Window and position return to their defaults. Pending pixels and
       the pixels in the FIFO, the encoder and the write queue are lost,
       while blocks already written stay. A memory clear or BIST stops.
       The FIFO empties, and the link side waits for the next 0x2A, 0x2B or
       0x2C. When the core leaves reset, the ring sends its configuration
       again and the display restarts at a new frame if disp_on is set.
   * - Ring alone
     - ring reset frame (op 10)
     - Ring registers return to their reset values, and both configuration
       words are sent again. The core and link keep their state, the
       display turns off and the soft resets are released.

The first access after each reset is accepted:

- A ring frame that starts at the first ``ring_clk`` edge after the ring
  leaves reset is executed. After a ring reset frame the next frame is
  executed normally.
- A burst whose ``link_valid`` rises after the link domain has left reset,
  with the 16 low cycles before it, is taken from its first header if that
  header is a 0x2A, 0x2B or 0x2C. After ``rst_n`` the 16 low cycles may
  include cycles in reset, but at least 8 of them follow the rise of
  ``rst_n``.
- The core takes the first FIFO entry that arrives after its reset
  handshake, and starts a frame as soon as disp_on reaches it.


Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one
register, address or resource, or state that their order is free. The
last column names the testbench that checks the outcome: a run of the
top-level bench (``windows``, ``bist``), or a unit bench under
``tests/unit`` (``arb_tb``, ``ring_tb``). A row marked none follows from
the RTL and is checked by no test.

Frame memory accesses
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Requests
     - Outcome
     - Checked by
   * - Refresh read, merge read and the head of the write queue in one
       bank and one cycle
     - One access per bank per cycle, granted in the order refresh read,
       merge read, write. The others wait. A write granted in an earlier
       cycle is already in the bank.
     - ``arb_tb``
   * - Read (refresh or merge) of a block with a write in the write queue
     - The read returns the youngest word of that block queued before the
       cycle of its grant. A write that enters the queue in that same cycle
       is not seen by it.
     - ``arb_tb``
   * - Refresh read of a block whose write is still in the FIFO,
       ``blk_gather`` or the encoder
     - The read returns the word in memory. The new content appears at the
       next refresh of that block row.
     - none
   * - Merge read of a block still in the encoder, or waiting for its own
       merge
     - The read waits until that block is in the write queue and returns
       its word.
     - ``windows``
   * - The same block emitted twice
     - The writes reach the bank in emission order, and the later word
       stays.
     - ``windows``
   * - Buffer A write and read
     - Never in one cycle. A pixel step either writes an upper-line pixel
       or reads for a lower-line pixel, and flush reads run only while no
       entry is taken.
     - none
   * - Buffer B write and read
     - Written during an upper line and read during the next lower line, so
       the two never meet.
     - none
   * - Entry arriving as the idle time runs out
     - The earlier in core cycles wins. An entry already at the FIFO output
       stops the count and is taken, and one that arrives after the count
       has run out waits in the FIFO until the flush has finished. Seen from
       the host the order is free, and the resume rule of FIFO and overflow
       covers both outcomes.
     - none

FIFO entries
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Requests
     - Outcome
     - Checked by
   * - Entry written while the FIFO is full
     - Dropped and counted, as in FIFO and overflow above.
     - ``pix_fifo_tb``, ``errors``
   * - Entry written while the FIFO reset handshake runs
     - Dropped and not counted. The link side then discards up to the next
       0x2A, 0x2B or 0x2C.
     - ``pix_fifo_tb``
   * - Link and core reset at once (CTRL bits 1 and 2 in one write)
     - Each domain resets as it would alone. The FIFO opens once both have
       left reset and the handshake has finished.
     - ``pix_fifo_tb``
   * - Counter clear and a counted event in one link cycle
     - The clear wins, and the event is not counted. Seen from the host the
       order is free, since the clear arrives asynchronously.
     - none

Clear and BIST requests
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Requests
     - Outcome
     - Checked by
   * - Memory clear started with writes in flight
     - Writes already in the write queue reach the banks first and are
       cleared. Blocks still in the encoder or in ``blk_gather`` are written
       after the clear, over the fill colour, and pending upper-line pixels
       are flushed after it and merge with the fill colour. A merge read
       may be granted during the clear and return either the old word or
       the fill colour. The order is therefore free, and the host ends its
       write sequence and waits 6.5 us before it starts a clear.
     - ``arb_tb`` (queued writes only), ``bist`` (a clear during a flush)
   * - BIST started with writes in flight
     - Queued writes and merge reads wait while BIST holds the banks and
       reach the banks after it, over March data. Pending upper-line pixels
       are overwritten by the March when buffer A is selected. Their writes
       may reach the banks after a following memory clear has passed them,
       so the host ends its write sequence and waits 6.5 us before it
       starts BIST.
     - ``bist`` (a BIST during a flush of line 20)
   * - BIST against refresh and writes
     - BIST holds refresh, the arbiter and ``blk_gather`` from two cycles
       before the first BIST_EN of a run until two cycles after the last,
       so no SRAM sees a functional access in the cycle before or after its
       BIST_EN changes. The BIST result does not depend on the traffic.
     - ``mbist_tb``, ``bist``
   * - Memory clear while BIST runs
     - The clear waits while BIST holds the banks and then writes every
       block, so the memory ends with the fill colour, apart from blocks
       still in flight as in the first row.
     - ``bist``
   * - BIST while a memory clear runs
     - BIST runs at once, and the clear pauses and resumes after it. Blocks
       that the clear wrote before BIST began keep March data if they lie
       in the tested range of a selected bank.
     - none
   * - MEMCMD bit 0 and BIST_CMD both delivered in one configuration word
       (both written while the core is in reset)
     - Both start in the same core cycle. BIST takes the banks at once, so
       the clear writes at most block (0, 0) first, and then continues as
       in the row above.
     - none
   * - MEMCMD bit 0 while a clear runs
     - Ignored. The running clear continues.
     - none
   * - BIST_CMD while BIST runs
     - Ignored. The running BIST continues with its own selection.
     - none
   * - FILL_RG or FILL_B written while a clear runs
     - Blocks cleared after the new colour reaches the core take it, and
       earlier blocks keep the old colour.
     - none
   * - BIST_SEL, BIST_LO or BIST_HI written while BIST runs
     - No effect on the running BIST, which took its values at its start.
       The next start uses the new values.
     - none

Ring frames
~~~~~~~~~~~

A frame executes at its end, so two frames never meet inside the ring.
They meet the crossings to the other domains instead.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Requests
     - Outcome
     - Checked by
   * - Frame while the ring is in reset
     - Ignored, with no response.
     - ``ring_tb``
   * - Frame that starts at the first ``ring_clk`` edge after the ring
       leaves reset
     - Executed. A frame already running when the reset ends is ignored.
     - ``ring_tb``
   * - Write to a core or link register, or a MEMCMD or BIST_CMD command,
       while that domain is in reset
     - Held in the ring and delivered once the domain has left reset, so
       the command runs afterwards.
     - ``ring_tb``
   * - The same command written twice before it is delivered
     - Delivered once.
     - none
   * - Commands in consecutive frames, and MEMCMD with both bits set
     - Each command is delivered once, as a one-cycle pulse.
     - ``ring_tb``
   * - Two configuration writes close together
     - The domain ends with the later value and may skip the earlier one.
     - ``ring_tb`` (final value)
   * - Ring reset frame while a command waits
     - The command is dropped, and the default configuration is sent.
     - none
   * - Read frame that ends in the ``ring_clk`` cycle in which a core
       status word arrives, or in which a link count changes
     - The read returns the status held before that cycle, or the count
       before or after the change.
     - none
   * - BIST_STAT read within 2 us of a BIST_CMD write
     - Busy reads 1 from the write on. Done, pass and the fail bits may
       still show the previous run until the new run has reported.
     - none
   * - STATUS bit 1 or BIST_STAT read while the core is in reset
     - Returns the last value that the core reported before the reset.
       The values after the reset follow within 1 us of its end.
     - none
   * - STATUS bit 0 or a counter read while the link is in reset, or up
       to three ``ring_clk`` cycles after its end
     - Reads 0, as the link counters do after the reset.
     - none
