Design review
=============

The architecture plan was reviewed before design work by readers who had
only the requirements and the plan. They worked concrete cases through it
and recomputed its budgets, and each fault below was shown with a failing
case. The plan was then fixed. Rows 14 to 20 are cases found in later work
on the plan, and rows 21 to 25 faults found in the plan for release 1.1
(power recovered in the core_clk tree, hold repaired before the route).

The status column gives the state of the fix in *DDIC design plan*. It
does not record test results.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - With ``ENC_LANES`` = 1 the encoder takes 10.8 Mblock/s while a
       full-width lower line brings 16.7 Mblock/s. About 42 blocks (170
       pixels) are still waiting at the end of each lower line, against a
       FIFO of 32 pixels.
     - high
     - ``ENC_LANES`` is set from 2 to 4, and 1 is excluded by throughput.
     - ``full_load`` at the chosen setting, ``fifo_overflows`` = 0
     - fixed
   * - 2
     - A 120x80 window at (100, 101) starts on a lower line, so all 30
       blocks of its first row need a merge. With merge reads issued on
       demand a block costs about 9 cycles against 5.2 cycles of arrival,
       and about 88 pixels overflow.
     - high
     - Merge reads are issued ahead of the pixels from the window
       registers.
     - ``windows``, odd start line and even end line at the link peak, no
       overflow, frame equal to the model
     - fixed. The old upper pixels come from the merge reads, so buffer A
       is not prefilled.
   * - 3
     - The last upper line of a 480x3 window stays in buffer A when the
       byte clock stops afterwards, and never reaches the panel. A later
       flush of 120 partial blocks while new pixels arrive at the peak
       overflows.
     - high
     - The window's last line is flushed as it arrives. A sequence also
       ends at other packets, at a packet cut short and after the idle
       time, and is flushed then. The host waits after an interrupted
       sequence.
     - ``windows``, 480x3 window then byte clock stopped, and an
       interrupted sequence followed by a new window after the wait
     - fixed, revised by 14 to 16
   * - 4
     - With the byte clock stopped during ``rst_n`` the link domain is never
       reset. The core sees a random synchronized write pointer and reads
       up to 16 random entries, window tags included.
     - high
     - Every clock runs at least 8 cycles while ``rst_n`` is low. The core
       keeps the FIFO closed until a reset handshake with the link side
       has completed.
     - ``resets`` with the byte clock held during ``rst_n``, and the
       four-state Icarus run with no unknown control output after reset
     - fixed
   * - 5
     - A link reset alone forces the Gray write pointer from 01101 to 00000
       in mid-traffic, and the core can sample 01000 (15) and read stale
       entries. A core reset alone lets the rest of a 0x2C packet land in
       the reset window.
     - high
     - Reset handshake between the FIFO sides, and no pointer change while
       the other side samples it. After either reset the link side
       discards bytes until the next 0x2A, 0x2B or 0x2C.
     - ``resets``, link reset alone and core reset alone in mid-packet, with
       an access in the first cycle after each reset
     - fixed
   * - 6
     - BIST of all twelve SRAMs at once draws about 125 mW (155 pJ a write
       and 122 pJ a read on a bank), several times full-load power, on a
       grid held to 1.6% at full load.
     - high
     - BIST runs two SRAMs at a time, about 24 mW. SRAM enables are held
       low while ``scan_en`` is high.
     - ``make ir-bist`` (IR and power in BIST), the ``bist`` run, and
       ``make march-netlist`` (the full March on the final netlist)
     - fixed
   * - 7
     - A burst that ends inside a packet leaves ``pkt`` in the payload
       state, so the next burst's 0x2A is taken as pixels. An uncorrectable
       header leaves the word count unknown, with the same result.
     - medium
     - ``pkt`` returns to the header state at each rising ``link_valid``,
       drops the rest of a burst after an uncorrectable header, ends a
       write sequence cut short, and counts both.
     - ``errors``, truncated packet, two-bit header error and CRC error,
       then a clean window write
     - fixed
   * - 8
     - After two ring writes (toggle 0, 1, 0) a core reset alone returns the
       core's panel timing to its defaults. The core sees no toggle change
       and drives the defaults while the ring reads back the programmed
       values.
     - medium
     - A domain leaving reset reports it, and the ring sends its
       configuration word again. A ring reset frame always does.
     - ``resets``, program the timing, reset the core alone, check the panel
       timing at the pads
     - fixed
   * - 9
     - The 15 pF board load exceeds the Liberty capacitance limit of all
       output pads (0.66, 2.1 and 2.6 pF at slow for Out4mA, Out16mA and
       Out30mA), so the panel outputs and ``te`` fail the electrical check.
     - medium
     - All outputs use Out16mA, whose tables reach 15 pF. Its outside pin
       is exempt from the pad limit in the sign-off configuration, with
       that reason.
     - ``electrical`` of the sign-off in all modes (run records r14 and
       r15)
     - fixed
   * - 10
     - If the read-data register shares the SRAM's MEN-gated clock, a lone
       read (bank 3 read at edge 1, idle at edge 2) is not captured, and
       refresh decodes the old word. Left free-running, the 640 register
       flops cap clock gating at 87.7%.
     - medium
     - The read register has a separate gate, enabled by the read delayed one
       cycle, under the same local clock buffer.
     - ``idle`` run with lone refresh reads against the model, and
       ``make gating`` at 90% or more
     - fixed
   * - 11
     - SRAM input hold is about 1.05 ns on DIN and 0.85 ns on ADDR at slow.
       Delay cells on about 1,600 pins add 3 to 5% cells beyond the
       estimate.
     - low
     - A later clock on the bank branch, and hold cells counted before
       ``ENC_LANES`` is chosen.
     - placed timing at slow and fast, and the cell count at first
       synthesis and after placement
     - fix replaced by 17
   * - 12
     - Abutting rows 2 and 3 would put the SRAMs' Metal2 obstructions
       0.05 um apart, where 0.21 um is needed, and make their Metal4
       stripes touch.
     - low
     - A 20 um gap between rows 2 and 3.
     - ``drc`` of the sign-off (run record r15), and ``make check``
     - fixed
   * - 13
     - The SRAM forbids an access in the cycle before or after BIST_EN
       changes, and nothing stopped a refresh read then. DOUT is timed from
       A_CLK only.
     - low
     - No access around BIST_EN edges. A_CLK and A_BIST_CLK on one gated
       net, A_DLY tied high.
     - ``bist`` run with refresh running at BIST start, and timing in
       ``bist`` mode
     - fixed
   * - 14
     - The idle-time end of a sequence was to be sent by ``pkt`` through
       the FIFO. After a 480x3 window with the byte clock stopped, ``pkt``
       has no clock, so the last upper line is never flushed.
     - high
     - The idle-time flush is generated in ``blk_gather``, counted on the
       core clock.
     - ``idle``, one upper line written in a complete packet, then the
       byte clock stopped until the idle flush shows it
     - fixed
   * - 15
     - With the flush in the background, an interrupted sequence followed
       at once by a new window lets a merge read of a block overtake that
       block's pending flush. The merge reads the old word, and one of the
       two writes loses its pixels.
     - high
     - The flush runs in the foreground. ``blk_gather`` takes no FIFO entry
       until the flushed blocks have left the encoder and reached the write
       queue.
     - ``windows``, interrupted sequence then new window
     - fixed
   * - 16
     - A host that sends EoTp after each line ends the write sequence on
       each line. Each upper line is then flushed as partial blocks and encoded
       again with its lower line, which doubles the encoding and overflows
       at full load.
     - high
     - EoTp, null and blanking packets do not end a write sequence.
     - ``full_load``, whose second half sends one line per burst closed
       by EoTp
     - fixed
   * - 17
     - Hold slack is launch + path - capture - hold, so the later SRAM
       clock of row 11 makes SRAM input hold worse by the amount of the
       delay instead of meeting it.
     - medium
     - Each SRAM and its read register are clocked about 1 ns earlier than
       the registers that drive them, paid from about 5 ns of input setup
       slack. Hold is checked on the read bus.
     - hold timing after the clock tree at slow and fast, and ``slack``
       of the sign-off on the routed layout (run records r16 and r17;
       the whole run of r17 meets hold at every corner)
     - fixed: the branch balance places each SRAM clock 1 ns before the
       registers' target latency
   * - 18
     - After a core reset with the byte clock stopped, the FIFO reset
       handshake can finish only once the byte clock runs. A window command
       in the first burst arrives during the handshake and is lost, and its
       pixels go to the old window.
     - high
     - The bridge runs the byte clock for 16 cycles with ``link_valid`` low
       before each rise.
     - ``resets``, core reset alone with the byte clock stopped, then a
       window opened by the first burst after the restart
     - fixed
   * - 19
     - A crossing bound of one destination period gives the core read
       pointer 20 ns to reach the link side, although it can change every
       11.574 ns. Two Gray steps can be in flight, and the link side can
       sample a stale value.
     - medium
     - Every crossing is bounded by the shorter period, 11.574 ns.
     - ``slack`` and ``exceptions`` of the sign-off in every mode
     - fixed
   * - 20
     - A trial global route of the first macro placement (three columns and
       four rows of SRAMs, 40 um column gaps) left 787 overflows after 50
       extra iterations. Metal2 and Metal4 are blocked over the SRAMs, so
       every north-south wire had to pass a column gap; widening the gaps to
       80 um cut the early overflow only by a fifth.
     - high
     - The SRAMs stand along the core's edges, four in the north row, four
       in the south row and three in an east column, with buffer A in the
       west, all pin rows facing the open middle of the core. The core and
       die outline are unchanged.
     - ``make grt`` without overflow (run record r06 onwards)
     - fixed in the plan; routing result in the run records

   * - 21
     - The two full-load power figures weigh the cell classes differently.
       The sign-off's power run of the whole ``full_load`` bench run sees
       about 0.87 of the 16-line window's tree power but 0.77 of its flop
       power and 0.71 of its logic, so an idea judged by one figure alone can
       move the other the opposite way.
     - medium
     - Every tree and RTL idea is judged by both: ``make power-breakdown``
       on the window and the sign-off's ``cell_power_mw``.
     - run records r19 onwards, both figures side by side
     - fixed in the plan
   * - 22
     - Idle has 0.149 mW of room. Were the window's full load 10% lower
       (24.57 mW), the 15% idle limit would be 3.686 mW, and release 1.0
       draws 3.537 mW in idle. A saving that runs only at full load raises
       the idle share, and the tree change of run record r17 added
       0.548 mW in idle.
     - high
     - Idle is budgeted in mW, and each tree idea is measured with the idle
       activity too, since the trunk above the unit gates runs in every
       workload.
     - ``make power-workloads`` and ``make power-breakdown``, idle rows
     - fixed in the plan
   * - 23
     - The routed ECO's 1,304 hold buffers of release 1.0 are set by its
       0.15 ns margin and by the link data's buffers, which it took off and
       placed again, not by the clock latency. A shorter tree alone would not
       halve them.
     - high
     - Hold is repaired before the route with a margin for each unit from
       what the route moved (HOLD MARGINS in ``flow/session.tcl``): first
       from release 1.0's route, then from the first 1.1 layout's, measured
       pin by pin with ``make hold-fall`` (run record r20), the SRAM pins
       without one. The ECO keeps the link data's hold buffers where their
       clock did not move, and its log counts its edits.
     - ``eco_counts.txt`` of the ECO stage and ``make hold-fall``, run
       records r19 onwards
     - fixed in the flow
   * - 24
     - The 1,038 capacitance upsizes of the release 1.0 ECO are what made
       its first legalisation fail (DPL-0036) and free every cell, which
       moved routed cells all over the core before a full new route.
     - high
     - Drivers within 45% of their capacitance limit are upsized at global
       route, with the ECO's margin. The ECO legalises with every untouched
       cell locked, and frees only cells near a cell that found no site.
     - ``grt.log`` and ``eco_counts.txt``, run records r19 onwards
     - fixed in the flow
   * - 25
     - The ECO upsizes any tree buffer whose sinks read over 0.10 ns at the
       slow corner, so leaves sized nearer the 150 ps pin limit would be
       upsized again after the route and the saving lost.
     - medium
     - The leaves keep the tree stage's sizing to about 0.1 ns
       (``sg13g2_buf_4`` up to 50 fF, whose slow-corner transition is about
       0.03 ns plus 1.45 ns per pF), and the saving is taken from fewer and
       better sized levels instead.
     - the ECO's count of tree buffers upsized for clock-pin slew
     - fixed in the flow

Figures the review recomputed and found to hold:

- 75 pads, 23, 32, 16 and 4 a side,
- 2,560 um of about 3,510 um used by the 32 east pads,
- a core of 11.48 mm² at 52% utilization,
- a bank read of 9.0 to 9.3 ns (9.77 ns derated), leaving about 1.3 ns,
- the first pixel at edge 8 on both lines of a block row,
- link capture with 5.5 ns of setup and 0.5 ns of hold,
- 1.6% at full load for 2% at 1.25 times full load,
- 77% encoder load at full load with two lanes,
- 1,920 distinct words a bank from the block map.
