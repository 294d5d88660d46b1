DDIC integration notes
======================

The ddic is one die of 4277 x 4277 um with 75 pads: 59 signal pads, six
VDD and six VSS core supply pads, and two IOVDD and two IOVSS pads. The
host bridge sits on the west edge, the panel on the east edge, and the
clocks, reset, register ring and test pins on the north edge. Bond-pad
positions are in *Pad list*, and the behaviour at the pins and registers
is specified in *DDIC interface*. These notes collect what the board and
the system around the chip must provide.

Where a figure comes from a run, the make target and commit are named.
Timing figures are those of the constraints.


Supplies
--------

Every pad cell joins all four rails of the pad ring. The core runs from VDD
and the pad drivers and receivers from IOVDD.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Supply
     - Nominal
     - Timed range
     - Pads
   * - VDD
     - 1.2 V
     - 1.08 to 1.32 V
     - 6: two north, two south, one east, one west
   * - VSS
     - 0 V
     -
     - 6: two north, two south, one east, one west
   * - IOVDD
     - 3.3 V
     - 3.0 to 3.6 V
     - 2: one east, one west
   * - IOVSS
     - 0 V
     -
     - 2: one east, one west

The ranges are those of the sign-off corners (slow 1.08 V and 3.0 V at
125 C, fast 1.32 V and 3.6 V at -40 C). At full load the chip draws
36.4 mW at the typical corner, of which 8.14 mW is in the pads driving
their board loads and 0.92 mW in the SRAMs (``make power-workloads`` in
the release run of 1.0, commit 2d3ce14, run record r18). The SRAM figure
is the Liberty view's, which undercounts the accesses of a gated-clock
SRAM. Priced per access, the SRAMs draw an estimated 3.79 to 4.56 mW, and
the supply should be budgeted for 39.2 to 40.0 mW (doc/power.rst).

Power-up
~~~~~~~~

The kit's I/O library states no supply sequence and no pad state while VDD
is off. We therefore assume the following:

- VDD and IOVDD both reach their range before ``rst_n`` is released.
- ``rst_n`` is held low from power-up until both supplies are stable, and
  then for at least 8 cycles of each of the three clocks (800 ns, set by
  ``ring_clk``).
- No input is driven above IOVDD or below IOVSS, also while IOVDD is off,
  because the input cells clamp the pad to both rails through diodes.

The output cells have no enable and drive as soon as both supplies are up.
Their level is undefined until reset has reached the core, since no
register has a power-on reset. With ``core_clk`` running and ``rst_n``
low, ``te`` and the panel outputs reach their reset values within 3
``core_clk`` cycles (36 ns), and ``ring_out`` within three ``ring_clk``
cycles (``make xcheck`` at 058c20b). The reset values are ``pix_hs`` and
``pix_vs`` high, ``pix_de`` and ``pix_d`` low, ``pix_clk`` low, ``te``
high and ``ring_out`` low. The panel should therefore be held in its own
reset until the ddic has been reset.

The frame memory is not initialized by any reset. The host clears it over
the ring before it turns the display on, as in the power-up sequence of
*DDIC interface*.


Clocks
------

The three input clocks are asynchronous to each other, and no phase
relation between them is needed. The constraints assume a 1 ns transition
at every input pin and a 50% duty cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``core_clk``
     - board oscillator, north pad
     - 86.4 MHz
     - Runs continuously. Sets the panel timing, so the frame rate scales
       with it.
   * - ``link_clk``
     - host bridge, west pad
     - 50 MHz
     - DSI byte clock. Both edges carry data, so the duty cycle matters.
       It may stop between bursts, under the rules of the next section.
   * - ``ring_clk``
     - host, north pad
     - 10 MHz
     - Runs continuously, since configuration and status cross to the
       other domains on it after each frame.
   * - ``pix_clk``
     - ``core_clk`` / 8, east pad
     - 10.8 MHz
     - Forwarded to the panel. Low for four ``core_clk`` cycles and high
       for four.

In scan shift all three input clocks come from one 20 MHz tester clock, in
phase (see Test modes below).


Resets
------

``rst_n`` reaches each of the three domains through its own two-flop
synchronizer, so a domain enters and leaves reset only while its clock
runs. Each domain can also be reset alone over the ring. What each reset
clears, and which access is accepted first afterwards, is specified in the
Resets section of *DDIC interface*.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Request
     - Timing
   * - All domains
     - ``rst_n`` low
     - Starts and ends at the second rising edge of each clock after
       ``rst_n`` changes, or the third where the synchronizer resolves
       late. In ``make xcheck`` (058c20b) the core, link and ring left
       reset 15.4 ns, 22.9 ns and 147.5 ns after ``rst_n`` rose.
   * - Link domain
     - CTRL.link_rst (bit 1) = 1
     - Held while the bit is set. STATUS bit 2 reads 1 while it lasts.
   * - Core domain
     - CTRL.core_rst (bit 2) = 1
     - Held while the bit is set. STATUS bit 3 reads 1 while it lasts.
   * - Ring registers
     - ring reset frame (op 10)
     - Executed at the end of the frame.

With ``test_mode`` high each domain reset follows ``rst_n`` directly,
without its synchronizer, so that the tester controls it.


Board loads and pad cells
-------------------------

Inputs use ``sg13g2_IOPadIn``, which has no pull resistor, so every input
must be driven or tied. Outputs use ``sg13g2_IOPadOut16mA``. Timing is
signed off with these loads:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Pins
     - Load
   * - ``pix_d[23:0]``, ``pix_hs``, ``pix_vs``, ``pix_de``, ``pix_clk``,
       ``te``
     - 15 pF
   * - ``ring_out``, ``scan_out[1:0]``
     - 10 pF

The Out16mA cell's own Liberty capacitance limit is 2.1 pF at the slow
corner, which lies below these loads, while its delay tables reach 15 pF.
A board load above 15 pF is therefore outside what was timed.

In the application ``test_mode`` and ``scan_en`` are tied low and
``scan_in[1:0]`` are tied to either level. Each ``scan_out`` pin follows
the last flop of its chain and so changes in normal operation. It is left
open or taken to a test point.


Host bridge
-----------

The bridge converts the DSI lanes to the 16 DDR pins and must keep these
rules:

- ``link_clk`` runs at 50 MHz. Each lane's low nibble is launched at the
  rising edge and its high nibble at the falling edge, 0.5 to 4.5 ns after
  the edge at the pins. Lane n uses ``link_d[4n+3:4n]``.
- ``link_valid`` is launched with the low nibble and is high for exactly
  the cycles that carry bytes. Each burst starts with a packet header in
  lane 0.
- ``link_clk`` runs for at least 16 cycles with ``link_valid`` low before
  each rise of ``link_valid``, so that a FIFO reset handshake can finish.
- ``link_clk`` runs for at least 8 cycles after ``link_valid`` falls
  before it stops, so that the last pixels of a burst reach the FIFO.
- ``link_clk`` runs for at least 8 cycles while ``rst_n`` is low.

The host itself keeps to the write rules of *DDIC interface* (section
FIFO and overflow), which bound its pixel rate after an interrupted
sequence and in narrow windows.


Panel
-----

The panel samples on the rising edge of ``pix_clk``. All panel outputs
change only at the falling edge and are stable at the pins from 40 ns
before each rising edge until after it (the constraints time a 0 ns hold,
and by design the outputs hold for 46.3 ns).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Meaning
   * - ``pix_d[23:16]``, ``[15:8]``, ``[7:0]``
     - R, G, B of the pixel, 0 outside active pixels.
   * - ``pix_hs``
     - Low during the first HSW pixel clocks of each line.
   * - ``pix_vs``
     - Low during the VSW sync lines. Changes with the falling ``pix_hs``.
   * - ``pix_de``
     - High on the active pixels of the active lines.

The reset timing is HSW 10, HBP 30, HFP 20, VSW 2, VBP 6 and VFP 5, which
gives 540 x 333 pixel clocks, a line of 50.0 us and 60.06 Hz for a
480 x 320 panel. A panel that needs other values is programmed over the
ring with the display off. The display stays off after reset, with the
syncs high and ``pix_clk`` running, until CTRL.disp_on is set.


Tearing effect
--------------

``te`` is high while the panel timing is outside the active lines, and the
host writes then to avoid tearing. It is a ``core_clk`` register that
changes with the panel outputs, and it is constrained to reach its pin
within 11.574 ns of that edge. It is asynchronous to the host, which must
synchronize it. With the reset timing ``te`` is low for 320 lines (16.0 ms)
and high for 13 lines (650 us) of each frame. It is also high while the
core is in reset, and while the display is off unless VSW and VBP are
both 0.


Register ring
-------------

The host controls the chip through a three-wire serial ring on
``ring_clk``. It drives ``ring_frame`` high for 24 bits and shifts
{op, address, data} MSB first on ``ring_in``. The chip samples both on the
rising edge and shifts the response to the previous frame out on
``ring_out`` during the next frame. The host changes its pins 0 to 45 ns
after the rising edge, and ``ring_out`` is stable from 55 ns after it
until the next. A write takes effect in its domain within 1 us, and busy
bits are polled from 2 us after a command. The frame format, the response
and the register map are in the Ring section of *DDIC interface*.


Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and use
   * - func
     - 0
     - 0
     - Mission mode.
   * - shift
     - 1
     - 1
     - All three clock pins at 20 MHz in phase. Loads and unloads the
       scan chains.
   * - bist
     - 0
     - 0
     - Mission clocks and timing. Memory BIST started over the ring.

Scan
~~~~

All 8,937 scan flops lie on two chains, from ``scan_in[k]`` to
``scan_out[k]``. Where a chain passes to another clock or edge, a lockup
latch (``sg13g2_dllrq_1``) holds the bit for half a cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Chain
     - Flops
     - Latches
     - Shift cycles
     - Segments in shift order
   * - 0
     - 4,469
     - 0
     - 4,469
     - 4,469 on ``core_clk`` rising
   * - 1
     - 4,468
     - 3
     - 4,469
     - 2,783 on ``core_clk`` rising, 1,264 on ``link_clk`` rising, 16 on
       ``link_clk`` falling, 405 on ``ring_clk`` rising

These figures are the trace of ``tests/scan/chains.py`` (the trace step of
``make scan-sim``) on the final netlist of the bf5a3ea layout, and the
log of ``make place`` of that build prints the same chain lengths and 3
lockup latches. A bit on ``scan_in[k]`` appears on ``scan_out[k]`` after
the shift cycles of its chain. The shift itself is simulated by
``make scan-sim``, which passed on the cb004a5 layout and has not been
repeated on bf5a3ea.

In shift the tester changes the inputs 1 to 10 ns after the rising clock
edge at the pins, and ``scan_out`` is stable from 40 ns after it until
the next. Every clock gate is open and every SRAM enable is held low while
``scan_en`` is high. Only the shift is a timed mode. Capture with
``scan_en`` low is not constrained, and no test patterns are produced here.

Memory BIST
~~~~~~~~~~~

BIST runs March C- with a solid and a checkerboard background on the SRAMs
selected in BIST_SEL (all twelve after reset), two at a time, and is
started and read over the ring as in
the Memory clear and BIST section of *DDIC interface*. A run over all
twelve SRAMs takes 215,040 core cycles (about 2.5 ms). A pair with no
selected SRAM is skipped, and each other pair takes 20 core cycles per
address. When no SRAM fails, BIST_STAT reads 0x0006 at the end (done and
pass). A failing SRAM sets its bit in BIST_STAT[15:4] and clears pass.
The panel shows black while BIST runs, and the frame content is lost, so
the memory is cleared afterwards.
The full March is run on the final netlist by ``make march-netlist``,
which passed on the cb004a5 layout and has not been repeated on bf5a3ea.
