Mutation check
==============

Run: ``signoff run signoff/ddic.toml --only mutants,coverage`` on commits
770cde2, 45857ef and 340f224.

First attempt (770cde2)
-----------------------

The check stopped before drawing any mutant, because the bench failed on the
RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 43 s
            error run: with no mutant on, run test=full_load of ddic_tb does not pass
            on the RTL as Yosys reads it: BENCH FAIL: 1923 mismatches

The write path never drained and the FIFO overflowed. Comparing the pkt
output of both views in the pkt unit bench showed the cause: a window
command lost its second parameter byte. ``pkt`` wrote parameter and pixel
bytes with an indexed part-select whose base is a signal
(``params[8*(index-1) +: 8] = byte``). Yosys lowers that to a shift that its
Verilog writer prints as a part-select with a negative base, which a
simulator reads as out of range. The synthesized netlist is not affected,
since the shift is mapped correctly to gates. We rewrote both writes as a
loop over fixed byte positions (45857ef), which gives the same logic, and
the pkt unit bench then passed on Yosys's view. No other RTL file writes a
signal-based part-select.

Second attempt (45857ef)
------------------------

::

    PASS  coverage     3 of 3 items passed, 13 s
    FAIL  mutants      1 of 2 items passed, 205 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Control logic passed with 14 of 20. The survivors pointed at cases the bench
did not reach: a flush scan with the job queue full, a second BIST start,
refresh reads that meet a queued write of their block, read-back of every
register after writes to others, the counter-clear command, a page end
clipped at 319 and one block rewritten many times at the link peak. Each got
a directed case in the bench (340f224).

Third attempt (340f224)
-----------------------

::

    PASS  mutants      2 of 2 items passed, 139 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
   * - all modules
     - 28 of 30
     - 26
   * - control logic
     - 18 of 20
     - 14

Later runs
----------

After the encoder was re-pipelined (d16468c) the draw moved and the check
still passed with 26 of 30 and 17 of 20. One new survivor, the reset value of
the pix_clk register, had no check at the pads; the bench now requires
pix_clk low during every core reset (0f22e6d), and the run on that commit
gave::

    PASS  coverage     3 of 3 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 160 s

with 27 of 30 over all modules, 18 of 20 in control logic, and 98.1% of
lines and 97.4% of branches covered. Of the five survivors, two are new and
equivalent at the pads: the read register of a bank clocked on writes too
(the SRAM keeps its last read word across a write) and the write register
kept loaded after the queue drains (it rewrites the same word).

The survivors that recur in every draw, with no legal stimulus at the pads
that shows them:

- the gather unit clock-gate enable stuck at 1 (power only);
- a clock gate's test enable stuck at 0 (seen only with scan_en high, where
  every SRAM enable is held low);
- buffer B written during a hold (the rest of the block row is black and the
  next upper line rewrites every column before it is read);
- BIST fail flags not cleared at a new start (seen only after a failing
  BIST, which no functional stimulus can cause).

Draw on the frozen RTL (9529843)
--------------------------------

Run: ``signoff run signoff/ddic.toml --only mutants,coverage -j 2`` on
9529843. Both items passed, with 27 of 30 over all modules and 18 of 20 in
control logic, and five survivors::

    survivor 9 (all): rtl/ddic_core.sv:285: 'core_rst | fifo_rd_valid | gather_busy | mr_pix_valid' stuck at 1 ...
    survivor 17 (all): rtl/cg_cell.sv:9: ... scan_en stuck at 0 at pin SCE of u_core.u_refresh.u_buf_b.u_cg_a.u_cell
    survivor 31 (all): rtl/bank_arb.sv:170: '~slot_valid[second]' stuck at 0, in the logic of u_core.u_arb.drained
    survivor 100 (control): rtl/refresh.sv:348: '~hold' stuck at 1 in 'write_active & ~hold' ...
    survivor 104 (control): rtl/mbist.sv:126: u_core.u_mbist.start inverted in 'if (start) begin' ...

Of the five, only survivor 31 was found to change the pads under a
stimulus that the top-level bench may apply. A bench of the sign-off may not reach inside ``dut``, and
``scan_en`` cannot be raised in a functional run, because in the scanned
netlist it shifts every chain. The other four are therefore checked in unit
benches, which the sign-off does not run. Each check below was shown to
fail on the mutant, applied by hand to a copy of the RTL for the unit
benches and selected in the sign-off's mutated netlist for the top-level
bench.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Check added
   * - 31, write register after the last queued word
     - The register is not reloaded when the queue's last word leaves. With
       a memory clear waiting, that word is written again and counted as
       the clear's first write, so block (0, 0) keeps its old content. No
       run started a clear with words in the queue.
     - ``bist`` run: line 20 alone, ended by a DCS short write, is flushed;
       BIST of words 1920 to 2047 of banks 8 and 9 arrives during the flush
       and holds the blocks that reached the queue, and a clear to a new
       colour arrives while BIST runs. BIST must pass, and after a new
       frame every block outside row 10 must show the new colour.
   * - 9, ``blk_gather`` gate enable stuck at 1
     - The gather clock runs in every cycle. No gather flop changes while
       the unit is idle, so no run shows it at the pads.
     - New unit bench ``tests/unit/core`` (``idle_gates``): the ``idle``
       case of the top-level bench in a wrapper, which requires the pkt,
       gather, encoder, merge decoder and mbist clocks to stay still with
       refresh alone.
   * - 17, test enable of buffer B's port A gate stuck at 0
     - The gate stays closed under ``scan_en``, where both MEN pins of
       buffer B are held low anyway.
     - ``refresh_tb``: with the display off, the three gated clocks of
       ``refresh`` must not pulse with ``scan_en`` low and must pulse on
       every edge with it high.
   * - 100, buffer B written under hold
     - Lower pixels of a block read just before a hold are written during
       it. The row is black to its end and the next upper line rewrites
       every column, so they never reach the panel.
     - ``refresh_tb``: an enable of either buffer B port while hold is high
       is an error, and hold is raised two cycles after a block read.
   * - 104, fail flags not cleared at a BIST start
     - Flags of an earlier failing run remain. Only a failing SRAM sets a
       flag, and the kit model fails only through a parameter, which a
       bench of the sign-off may not override.
     - None needed: the ``mbist_stuck`` unit bench (stand-in SRAMs with
       stuck cells) already fails on it.

Lines from the mutant runs::

    31   MISMATCH at 1552.277 us: line 0 block (0,0): shown e33010e33010e33010e33010,
         newest version 3 of 4 has 18aa4918aa4918aa4918aa49
    9    blk_gather: 74607 clock edges in 74607 core cycles of refresh alone
    17   ERROR: buffer B port A clock pulsed 0 times in 100 cycles with scan_en 1
    100  ERROR cycle 3605737: buffer B enabled under hold
    104  ERROR banks 3 and 6, 6 to 1499: busy 0 fail 110101001000 expected 000000000000

The BIST and clear commands leave on the ring 17 link words before the end
of line 20. Moved from 0 to 100 words, the step still caught survivor 31;
at 130 words BIST came before the flush, the queue was empty and the
mutant passed. The ``bist`` run grew from 1.0 to 1.7 s, and the eight runs
take 8.4 s of simulation in all.

Rerun: ``signoff run signoff/ddic.toml --only bench,mutants,coverage -j 2``
on bb7f681::

    PASS  coverage     3 of 3 items passed, 77 s
    PASS  bench        13 of 13 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 550 s

Survivor 31 was caught by ``test=bist``. Three mutants of the first draw,
two caught and one proved equivalent, were replaced by two that were
caught. The other four survivors are the same changes, numbered 10 and 105
in place of 9 and 104. Their proofs ended without a verdict within their
time limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - 9529843
     - bb7f681
     - Needed
   * - All modules
     - 27 of 30
     - 28 of 30
     - 26
   * - Control logic
     - 18 of 20
     - 18 of 20
     - 14
   * - Lines covered
     - 98.1%
     - 98.5%
     - 90%
   * - Branches covered
     - 97.4%
     - 97.9%
     - 90%
