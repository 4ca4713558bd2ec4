Surviving mutants at both levels
================================

The sign-off runs ``model_bank_full`` and ``noumea_full`` of the frozen RTL left these mutants alive. The bank
caught 26 of 30 mutants and 16 of 20 control mutants, and the chip 30 of 30 and 15 of 20. The bank is tested
where it stands, so every bank mutant had to be seen through the chip's pins. The RTL was not changed. Each
survivor was either given a test that kills it or shown to change no output of the chip.

=========  =====  ===============================================================================  ==========================
level      no.    mutant, as sign-off names it                                                     outcome
=========  =====  ===============================================================================  ==========================
bank       2      rtl/model_bank.sv:54: bist_data_q inverted                                       killed, ``bist_faults``
bank       7      rtl/model_bank.sv:101: bist_write_q stuck at 0 in '~bist_write_q', in the        equivalent at the chip
                  logic of u_sram.A_BIST_REN
bank       12     rtl/model_bank.sv:54: bist_row_q[2] inverted (Yosys's $aldff, pin Q, bit 2 of    killed, ``bist_faults``
                  11)
bank       26     rtl/model_bank.sv:139: bank_rdata[38] stuck at 1 in '~&bank_rdata', in the       killed, ``bist_faults``
                  logic of mismatch (Yosys's $reduce_and, pin A, bit 38 of 64)
bank       100    rtl/model_bank.sv:83: test_mode stuck at 0 in '~test_mode', in the logic of      killed, ``bist_faults``
                  macro_enable
bank       102    rtl/model_bank.sv:141: bist_fail is never reset                                  equivalent at the chip
bank       106    rtl/model_bank.sv:54: bist_access_q stuck at 1                                   equivalent at the chip
bank       110    rtl/model_bank.sv:111: macro_bist_access stuck at 1 in 'macro_bist_enable &      equivalent at the chip
                  macro_bist_access', in the logic of bist_read
chip       92     rtl/memory_test.sv:243: u_core.u_bist.bist_access stuck at 1                     equivalent
chip       99     rtl/sensor_input.sv:90: u_core.u_sensor.write_eof stuck at 0 in '~write_eof',    killed, ``overflow_start``
                  in the logic of u_core.u_sensor.write_pixel
chip       104    rtl/region_threshold.sv:92: u_core.u_update.word_valid inverted as the           equivalent
                  condition of 'if (word_last_of_segment) begin', in the logic of
                  u_core.u_region.pending_intruders
chip       106    rtl/tile_memory_test.sv:131: 'wait_count == SETTLE_LAST' inverted, in the        equivalent
                  logic of u_core.u_region.u_tile_test1.bist_enable_a
chip       109    rtl/model_bank.sv:54: u_core.u_bank5.enable_q is never reset                     equivalent
=========  =====  ===============================================================================  ==========================

New checks
----------

Single-bit fault in the memory test
   The March writes whole words of one background, so a missed write always spoils all 64 bits and a compare
   that ignores one bit still fails. The ``bist_faults`` run now makes a one-bit fault from the pins. One line of
   an initializing frame (``VAR_INIT`` 15) writes rows 0 to 3 of bank 0 with 0xFFFF_FFBF_FFFF_FFFF, whose bit 38
   alone is low, and rows 4 to 79 with ones. A memory test started from ``scan_en`` then stays in capture mode
   over the E0 and E1 operations of rows 0 to 3, so E2 (r1) reads that word. ``BIST_RESULT`` must read
   0x0001_0C01. Bank 0 fails, the other banks pass on the ones that the run before left in their rows 0 to 39,
   and both tile macros fail because the second stay also covers their own E2 rows 256 to 259. This kills 26,
   with which bank 0 passes, and 12, which puts rows 4 to 7 in the place of rows 0 to 3.

Write-backs in capture mode
   One line writes zero words into rows 0 to 79 of bank 0. Under ``HOLD`` the first 33 pixels of the next
   frame's line wait in the full sensor FIFO, and ``HOLD`` is then cleared by a packet clocked by ``clk`` in
   capture mode, so the engine scores those pixels and writes back rows 0 to 7 while every macro enable is held
   low. The line must arrive with labels 6 up to its code-7 fill. A memory test that skips the E0 writes of rows
   0 to 300 then reads the engine's zeros in E1 and must pass. This kills 100, with which the write-backs land,
   and 2, with which the March expects ones where the engine wrote zeros.

Lost flags after an overflow
   In ``overflow_start`` the FIFO frees in line 0 of frame 1 while frame 0's end still waits in it. The pixel
   that arrives in that cycle is lost, so its successor carries a second lost flag. Every entry taken is a
   scored pixel, a dropped pixel or a frame end, and ``DROP_PIXELS`` adds one per lost flag, so the run now
   derives the flags from ``PIXELS_TAKEN``, ``DROP_PIXELS`` and the labels received (8,191, 3,606 and 4,584 with
   seed 11) and requires 2. The run also checks that ``HOLD`` was released in mid-line. Mutant 99 writes that
   pixel into the end-of-frame entry instead and leaves one flag.

In capture mode ``res_data[3:0]`` carry the four scan chains' outputs on the
routed netlist, through the scan-out muxes that scan insertion adds (the RTL and
the synthesized netlist have none, see the interface's mode table). The bench
therefore checks a byte sent while ``test_mode`` is high on ``res_data[7:4]``
alone, and fails a line or read-back packet whose checksum or value it cannot
see. The cut line of the write-back check is sent in capture mode, so its
even pixels' labels are not compared. The kills of 2, 12, 26, 100 and 99 were
repeated on the RTL with this bench, each mutant applied by hand, and all five
still fail.

The stays of the first two checks are placed on exact clk edges. A run requested from ``scan_en`` just after a
clk edge reaches the bank macros' first March write 16 edges later, and ``bist_done`` rises 20,506 edges after
the request. The bench fails if the run length differs. The ``bist_faults`` run passes with seeds 1 to 13 and
now takes 1.28 ms of simulated time against 0.73 ms. The lost-flag count is 2 with seeds 1, 2, 3, 11 and 12,
although the three counters differ between them.

Mutants with no observable change
---------------------------------

Bank 7
   With ``A_BIST_REN`` always high, a test write also loads the macro's read register. ``bank_rdata`` takes that
   register only in the cycle after a counted read, which is never a write, and the engine issues no read during
   a run, so the loaded value is never used.

Bank 102
   The memory test sequencer samples ``bank_fail`` only at the end of a run, and every run starts with
   ``bist_clear``, so a fail bit kept through ``rst_n`` is cleared before it is read.

Bank 106, bank 110 and chip 92
   ``bist_check`` and ``bist_access`` are loaded from the same March state at the same edge, and ``bist_check``
   is never high without ``bist_access``. A stuck ``bist_access`` therefore only adds test reads in the idle
   cycles before and after the March, where no compare is counted, and ``macro_bist_access`` in ``bist_read``
   is always high when ``bist_check_q`` is.

Chip 104
   ``pending_intruders`` then loads one cycle after the last word of a segment instead of with it. Words issue
   only in cycles of one read parity, so ``word_valid`` is never high in two cycles running and the word fields
   still hold that word in the next cycle. The write that uses the count is formed three cycles after the word.
   A probe added to the bench for this count alone found no two words in consecutive cycles among the
   349,530 words of the eleven runs.

Chip 106
   Tile macro 1's port A test enable rises three cycles early, in its settle cycles. Both ports of the macro are
   disabled there, since the pipeline is empty before a run starts and the collar's own access is still low.

Chip 109
   Until the first clk edge in reset, bank 5's enable can stay high. At that edge ``write_q`` is already 0, so
   the macro only reads row 0, and the read register is never used before a counted read replaces it.

Results
-------

==================  ===============  =================  ===============  ================
level               all, before      control, before    all, after       control, after
==================  ===============  =================  ===============  ================
bank (model_bank)   26 of 30         16 of 20           30 of 30         19 of 20
chip (noumea)       30 of 30         15 of 20           30 of 30         16 of 20
==================  ===============  =================  ===============  ================

The figures before are those of ``model_bank_full`` and ``noumea_full``, and the figures after those of the
mutant checks run alone in ``build/h_mutants_bank`` and ``build/h_mutants_chip``::

   PASS  mutants      2 of 2 items passed, 2855 s
           note: survivor 102 (control): rtl/model_bank.sv:141: bist_fail is never reset
   PASS  mutants      2 of 2 items passed, 763 s
           note: survivor 92 (control): rtl/memory_test.sv:243: u_core.u_bist.bist_access stuck at 1

The chip's figures stand as printed, since no mutant hung and 99 was caught by ``overflow_start``. The bank's
cannot. Sign-off marked 17 bank mutants as hung, which counts as caught, and each of them was run again over every
run with no limit. Nine fail a run (5, 8, 13, 14, 15, 16, 17, 20 and 24), and eight pass every run: 7, 106 and 110
from the table above, and the reset-only mutants 6, 18, 21, 30 and 103, which ``model_bank_full`` proved
equivalent or set aside. These hangs come from the harness's CPU limit and not from the design. A profile of
mutant 7 puts 87% of the time in the wide shift of the mutant selector, which each of the ten banks evaluates, and
such mutants run two to five times slower than the clean bench. Counted by failing runs, with the draw of
``model_bank_full``, the bank reaches 29 of 30 and 17 of 20.

A rerun of both mutant checks before the bench changed gave the chip the same five survivors. At the bank it
marked 13 mutants as hung on a loaded machine, among them 7, 26 and 100, which pass every run when repeated
alone, so its counts were not used.

``signoff run --only design,bench,coverage`` passes at both levels (``build/h_func_bank``,
``build/h_func_chip``). Gate-level simulation was not run on the new bench.
