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
