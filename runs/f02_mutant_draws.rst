f02: mutant draws with other seeds, and planted flush faults
=============================================================

The sign-off's own draw of mutants is caught in full on release 1.1, but
draws with other seeds were not. We drew seeds 2 to 7 with ``signoff run
--only mutants --seed N`` on both release 1.1 configurations, on the
patched copy of commit 9c6d79d (``acq_corr_1_1`` draws in the partition's
modules, ``braille_acq_1_1`` in the whole top), two draws side by side at
three threads each. tools/mutant_draws.py wrote the tables below from each
draw's mutants.csv. A caught mutant is one that makes a run fail or hang;
mutants that the tool proved equivalent or set aside are not counted.

Draws before
------------

===============  ====  ========  ========
configuration    seed  all       control
===============  ====  ========  ========
acq_corr_1_1     2     24 of 30  16 of 20
acq_corr_1_1     3     29 of 30  18 of 20
acq_corr_1_1     4     25 of 30  15 of 20
acq_corr_1_1     5     26 of 30  17 of 20
acq_corr_1_1     6     26 of 30  16 of 20
acq_corr_1_1     7     28 of 30  16 of 20
braille_acq_1_1  2     27 of 30  19 of 20
braille_acq_1_1  3     24 of 30  16 of 20
braille_acq_1_1  4     25 of 30  14 of 20
braille_acq_1_1  5     25 of 30  17 of 20
braille_acq_1_1  6     27 of 30  18 of 20
braille_acq_1_1  7     28 of 30  17 of 20
===============  ====  ========  ========

Every survivor of these draws, in one table (file and line in the patched
copy, change in the tool's words):

===============  ====  =======  ======  =======================  ====  ===============================================================================================================================================================================================
configuration    seed  draw     mutant  file                     line  change
===============  ====  =======  ======  =======================  ====  ===============================================================================================================================================================================================
acq_corr_1_1     2     all      0       corr/dump_writer.sv      65    u_writer.sram stuck at 1
acq_corr_1_1     2     all      1       corr/acq_corr.sv         327   g_sram[1].u_sram.addr[0] inverted
acq_corr_1_1     2     all      6       common/mbist_engine.sv   99    '~reading' stuck at 1, in the logic of u_mbist.bist_we
acq_corr_1_1     2     all      9       corr/correlator_bank.sv  32    g_bin[1].u_bank.load_held stuck at 1
acq_corr_1_1     2     all      11      common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable stuck at 1 at pin SE of g_bin[1].u_bank.u_shadow_gate.u_icg
acq_corr_1_1     2     all      30      common/mbist_engine.sv   131   '!run' stuck at 0, in the logic of u_mbist.check
acq_corr_1_1     2     control  91      common/mbist_engine.sv   51    u_mbist.testing stuck at 1
acq_corr_1_1     2     control  96      corr/peak_search.sv      173   reset stuck at 0 as the condition of 'pair_on <= 1'b0;', in the logic of u_search.pair_cell
acq_corr_1_1     2     control  98      corr/segment_control.sv  76    u_segments.offset[15] stuck at 0 in 'if (launch) begin', in the logic of u_segments.offset
acq_corr_1_1     2     control  108     corr/peak_search.sv      173   reset stuck at 1 as the condition of 'pair_on <= 1'b0;', in the logic of u_search.pair_last
acq_corr_1_1     3     all      3       corr/segment_control.sv  83    u_segments.counting stuck at 0 as the condition of 'end else if (counting) begin', in the logic of u_segments.counting
acq_corr_1_1     3     control  95      corr/peak_search.sv      64    '!working' stuck at 1, in the logic of u_search.job_tag
acq_corr_1_1     3     control  105     corr/acq_corr.sv         129   run_sram stuck at 1
acq_corr_1_1     4     all      0       corr/peak_search.sv      300   'pick_magnitude == best_magnitude && pick_pattern < best_pattern' stuck at 0 in 'assign take = lane_pair[4] == 2'd0 // pick_magnitude > best_magnitude', in the logic of u_search.take
acq_corr_1_1     4     all      9       common/clock_gate.sv     9     g_bin[0].u_bank.u_shadow_gate.enable stuck at 1 at pin ENA of g_bin[0].u_bank.u_shadow_gate.u_icg
acq_corr_1_1     4     all      11      corr/correlator_bank.sv  50    g_bin[0].u_bank.load_held stuck at 1 in 'load_held / shift', in the logic of g_bin[0].u_bank.u_shadow_gate.enable
acq_corr_1_1     4     all      13      corr/peak_search.sv      64    u_search.working stuck at 0 in '!working', in the logic of u_search.job_tag
acq_corr_1_1     4     all      31      corr/peak_search.sv      141   u_search.c_sum_i[3] inverted in 'if (word_on[1]) begin', in the logic of u_search.c_sum_i
acq_corr_1_1     4     control  91      corr/carrier_nco.sv      76    pass_active stuck at 1 as the condition of 'phase_high <= phase_high + lane_step[8][23:12] + 12'(beat_carry);', in the logic of g_bin[1].u_nco.phase_high
acq_corr_1_1     4     control  94      common/mbist_engine.sv   77    the value after 'second <= 1'b1;' stuck at 1 in 'if (paired && !second) begin', in the logic of u_mbist.finished
acq_corr_1_1     4     control  99      corr/acq_corr.sv         129   run_sram stuck at 1
acq_corr_1_1     4     control  108     corr/peak_search.sv      171   u_search.pair_cell[6] inverted
acq_corr_1_1     4     control  110     corr/segment_control.sv  66    u_segments.offset[0] inverted in 'if (rst) begin', in the logic of u_segments.offset
acq_corr_1_1     5     all      6       corr/code_generator.sv   169   bit 0 of a constant inverted in 'low < XA_LOW', in the logic of u_code.xa_restart
acq_corr_1_1     5     all      8       corr/correlator_bank.sv  32    g_bin[0].u_bank.load_held stuck at 1
acq_corr_1_1     5     all      11      common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable stuck at 1 at pin SE of u_slot_gate.u_icg
acq_corr_1_1     5     all      20      common/mbist_engine.sv   91    u_mbist.bist_ce stuck at 1
acq_corr_1_1     5     control  95      corr/acq_corr.sv         87    load_job stuck at 0 in '~load_job', in the logic of job_ready
acq_corr_1_1     5     control  96      corr/peak_search.sv      97    reset stuck at 0 as the condition of 'word_on <= '0;', in the logic of u_search.word_on
acq_corr_1_1     5     control  103     corr/acq_corr.sv         124   sram_turn stuck at 0 in '~sram_turn', in the logic of sram_turn
acq_corr_1_1     6     all      3       corr/segment_control.sv  56    u_code.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_segments.dump
acq_corr_1_1     6     all      9       common/mbist_engine.sv   52    u_mbist.paired stuck at 0
acq_corr_1_1     6     all      11      common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable inverted at pin SE of g_bin[1].u_bank.u_bank_gate.u_icg
acq_corr_1_1     6     all      23      corr/acq_corr.sv         87    '~next_valid' stuck at 1 in '~next_valid / pass_start', in the logic of job_ready
acq_corr_1_1     6     control  94      corr/peak_search.sv      52    u_search.scan_segment[0] stuck at 1 in 'if (rst) begin', in the logic of u_search.scan_segment
acq_corr_1_1     6     control  100     corr/peak_search.sv      141   u_search.word_on[1] stuck at 1 as the condition of 'if (word_on[1]) begin', in the logic of u_search.a_held_sum_i
acq_corr_1_1     6     control  107     corr/segment_control.sv  66    u_code.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_segments.offset
acq_corr_1_1     6     control  108     corr/peak_search.sv      61    u_search.working stuck at 0 in '!working', in the logic of u_search.pending
acq_corr_1_1     7     all      5       common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable inverted at pin SE of g_bin[1].u_bank.u_bank_gate.u_icg
acq_corr_1_1     7     all      15      common/mbist_engine.sv   82    the value after 'if (last_word) begin' stuck at 1, in the logic of u_mbist.finished
acq_corr_1_1     7     control  91      common/mbist_engine.sv   53    u_mbist.paired stuck at 0 as the condition of 'paired ? ~second : element == 3'd5 // element == 3'd7', in the logic of u_mbist.reading
acq_corr_1_1     7     control  97      corr/dump_writer.sv      47    u_segments.dump inverted as the condition of 'if (dump) begin', in the logic of u_writer.offset
acq_corr_1_1     7     control  106     corr/segment_control.sv  52    g_bin[0].u_bank.u_bank_gate.enable stuck at 1
acq_corr_1_1     7     control  111     corr/peak_search.sv      348   u_search.cell_on stuck at 1 as the condition of 'if (!scored.sweep) begin', in the logic of u_search.peak_pattern
braille_acq_1_1  2     all      10      corr/segment_control.sv  52    u_corr1.g_bin[0].u_bank.u_bank_gate.enable stuck at 1
braille_acq_1_1  2     all      22      common/clock_gate.sv     9     u_corr0.g_bin[1].u_bank.u_shadow_gate.enable stuck at 1 at pin ENA of u_corr0.g_bin[1].u_bank.u_shadow_gate.u_icg
braille_acq_1_1  2     all      23      top/result_slice.sv      35    the value after 'skid_valid <= 1'b1;' stuck at 0, in the logic of g_result_slice[3].u_slice.skid_valid
braille_acq_1_1  2     control  91      top/result_slice.sv      24    g_result_slice[1].u_slice.in_ready stuck at 1 in 'in_valid && in_ready', in the logic of g_result_slice[1].u_slice.take
braille_acq_1_1  3     all      1       corr/segment_control.sv  76    u_corr1.u_segments.launch stuck at 0 as the condition of 'if (launch) begin', in the logic of u_corr1.u_segments.dump_offset
braille_acq_1_1  3     all      7       top/job_slice.sv         40    g_job_slice[3].u_slice.take inverted as the condition of 'out_data <= in_data;', in the logic of g_job_slice[3].u_slice.out_data
braille_acq_1_1  3     all      13      top/braille_acq.sv       711   u_corr3.mbist_fail stuck at 0 in '/corr_bist_fail', in the logic of mbist_fail
braille_acq_1_1  3     all      18      corr/sram_256x32.sv      21    u_corr3.g_sram[1].u_sram.macro_ce stuck at 1
braille_acq_1_1  3     all      23      common/clock_gate.sv     9     u_corr0.g_bin[0].u_bank.u_bank_gate.test_enable stuck at 1 at pin SE of u_corr3.g_bin[1].u_bank.u_bank_gate.u_icg
braille_acq_1_1  3     all      25      top/sram_128x64.sv       26    u_queue_sram.macro_we stuck at 1 at pin we_in of u_queue_sram.u_macro
braille_acq_1_1  3     control  93      common/mbist_engine.sv   159   the value after 'fail <= 1'b1;' stuck at 0 in 'if (rst // !start // !run) begin', in the logic of u_fifo_bist.fail
braille_acq_1_1  3     control  94      top/result_slice.sv      45    g_result_slice[3].u_slice.advance inverted in '!advance', in the logic of g_result_slice[3].u_slice.skid_data
braille_acq_1_1  3     control  95      corr/segment_control.sv  47    u_corr1.reset stuck at 0 as the condition of 'busy_pipe <= '0;', in the logic of u_corr1.u_segments.busy_pipe
braille_acq_1_1  3     control  103     corr/peak_search.sv      141   u_corr3.u_search.word_on[1] stuck at 1 as the condition of 'if (word_on[1]) begin', in the logic of u_corr3.u_search.c_sum_i
braille_acq_1_1  4     all      2       top/pass_control.sv      94    bit 5 of the value after 'if (rst) begin' inverted, in the logic of u_pass_control.promised
braille_acq_1_1  4     all      8       corr/acq_corr.sv         130   u_corr2.go inverted as the condition of 'if (go) begin', in the logic of u_corr2.run_skip
braille_acq_1_1  4     all      10      top/candidate_scaler.sv  201   u_candidate_scaler.center_phase[12] inverted
braille_acq_1_1  4     all      11      top/acq_regs.sv          119   u_acq_regs.address[5] stuck at 0
braille_acq_1_1  4     all      27      top/sram_128x64.sv       22    u_queue_bist.bist_we stuck at 1 in 'bist_sel ? bist_we : we', in the logic of u_queue_sram.macro_we
braille_acq_1_1  4     control  90      corr/peak_search.sv      141   u_corr0.u_search.word_on[1] stuck at 1 as the condition of 'if (word_on[1]) begin', in the logic of u_corr0.u_search.c_sum_i
braille_acq_1_1  4     control  93      corr/segment_control.sv  99    bit 0 of 'offset + BEAT_OFFSET' stuck at 0, in the logic of u_corr0.u_segments.offset
braille_acq_1_1  4     control  103     corr/peak_search.sv      52    u_corr1.u_search.read_address[5] stuck at 0 in 'if (rst) begin', in the logic of u_corr1.u_search.read_address
braille_acq_1_1  4     control  105     corr/acq_corr.sv         114   u_corr3.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_corr3.go_pipe
braille_acq_1_1  4     control  107     corr/acq_corr.sv         129   u_corr0.run_skip inverted
braille_acq_1_1  4     control  112     top/braille_acq.sv       710   '&corr_bist_done' stuck at 1, in the logic of mbist_done
braille_acq_1_1  5     all      0       corr/peak_search.sv      173   the value after 'end else if (word_on[1] && word_segment[1] == 2'd3) begin' inverted in 'pair_on <= 1'b0;', in the logic of u_corr3.u_search.pair_last
braille_acq_1_1  5     all      1       top/replay_reader.sv     98    u_replay_reader.word_valid stuck at 1
braille_acq_1_1  5     all      4       corr/acq_corr.sv         100   u_corr1.next_job[41] stuck at 1
braille_acq_1_1  5     all      13      corr/sram_256x32.sv      21    u_corr1.u_mbist.bist_ce stuck at 1 in 'bist_sel ? bist_ce : ce', in the logic of u_corr1.g_sram[0].u_sram.macro_ce
braille_acq_1_1  5     all      14      corr/segment_control.sv  47    bit 1 of the value after 'busy_pipe <= '0;' stuck at 1, in the logic of u_corr2.u_segments.busy_pipe
braille_acq_1_1  5     control  103     corr/peak_search.sv      413   bit 4 of the value after 'if (!dividing) begin' inverted, in the logic of u_corr3.u_search.divide_step
braille_acq_1_1  5     control  104     common/mbist_engine.sv   52    'element >= 3'd1' inverted, in the logic of u_fifo_bist.paired
braille_acq_1_1  5     control  105     common/mbist_engine.sv   77    bit 1 of the value after 'second <= 1'b1;' stuck at 1 in 'if (paired && !second) begin', in the logic of u_corr2.u_mbist.element
braille_acq_1_1  6     all      5       corr/peak_search.sv      442   bit 35 of the value after 'result_held <= 1'b0;' stuck at 0, in the logic of u_corr0.u_search.res_data
braille_acq_1_1  6     all      7       common/mbist_engine.sv   53    'element == 3'd5 // element == 3'd7' stuck at 0 in 'paired ? ~second : element == 3'd5 // element == 3'd7', in the logic of u_queue_bist.reading
braille_acq_1_1  6     all      28      top/braille_acq.sv       711   u_fifo_bist.fail stuck at 0 in 'snap_bist_fail // queue_bist_fail // fifo_bist_fail', in the logic of mbist_fail
braille_acq_1_1  6     control  103     corr/peak_search.sv      173   u_corr0.reset inverted as the condition of 'pair_on <= 1'b0;', in the logic of u_corr0.u_search.pair_last
braille_acq_1_1  6     control  104     common/mbist_engine.sv   51    '~finished' stuck at 1, in the logic of u_corr1.u_mbist.testing
braille_acq_1_1  7     all      19      top/sram_128x64.sv       21    u_queue_bist.bist_ce stuck at 1 in 'bist_sel ? bist_ce : ce', in the logic of u_queue_sram.macro_ce
braille_acq_1_1  7     all      24      top/result_collector.sv  73    '!collect_valid' stuck at 1, in the logic of u_result_collector.corr_ready
braille_acq_1_1  7     control  91      common/mbist_engine.sv   71    the value after 'if (rst // !run) begin' stuck at 1, in the logic of u_corr2.u_mbist.second
braille_acq_1_1  7     control  93      top/result_collector.sv  73    '!(/corr_ready) && !collect_valid && pick_valid' stuck at 0 as the condition of 'end else if (!(/corr_ready) && !collect_valid && pick_valid) begin', in the logic of u_result_collector.taking
braille_acq_1_1  7     control  109     top/replay_reader.sv     125   bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_replay_reader.serial_start
===============  ====  =======  ======  =======================  ====  ===============================================================================================================================================================================================

What changed in the bench
-------------------------

Each survivor was read against the RTL to find what it changes and whether
a port can show it, and a test was written from doc/interface.rst where one
can. The tests went into the release 1.0 bench in tb/, and
eco/flush_tb.patch was carried onto it, so that make still applies both
patches. The run count stays at 11 and 12.

- ``ring`` reads every address that holds no register and writes an arm
  to each address one bit off ``CMD``. Each must answer status 10 with zero
  data, and ``STATUS`` must show no arm. In release 1.1 the patch maps
  0x09. This catches ``address[5]`` stuck at 0 (``braille_acq_1_1`` seed 4,
  mutant 11).
- ``fifo_full`` takes four results from the full FIFO with candidates
  waiting and expects a pass running 300 cycles later. The interface
  document now gives that bound (a pass that waits only for the credit
  rule starts at most 260 cycles after the transfer that makes it hold).
  This catches bit 5 of ``promised`` inverted (seed 4, mutant 2).
- ``edges`` also runs two new cases on the edges snapshot, ``tie`` and
  ``skip``, written by model/gen_cases.py. In each ``tie`` candidate two
  sign patterns give the peak cell's magnitude and the higher one is
  scored first, so a peak search that kept the first would report the
  wrong pattern. This catches the tie term of ``take`` stuck at 0
  (``acq_corr_1_1`` seed 4, mutant 0). The ``skip`` candidates put the
  centre delay either side of half the code and of the code end, where the
  skip bit changes.
- ``mbist`` holds ``mbist_en`` for 3,300 cycles after ``mbist_done``, longer
  than a whole BIST run, so an engine that starts over shows. This catches
  ``testing`` stuck at 1 (``acq_corr_1_1`` seed 2, mutant 91).
- ``mbist_fault`` runs BIST eight times, with the planted fault in one
  macro at a time (a snapshot SRAM, the queue's, the result FIFO's, and
  each of the partitions' pairs in turn), chosen by a plusarg that the SRAM
  models read with their own instance path, and expects ``mbist_fail`` at
  ``mbist_done`` every time. This catches ``u_corr3.mbist_fail`` dropped
  from the OR and the FIFO engine's ``fail`` stuck at 0 (``braille_acq_1_1``
  seed 3, mutants 13 and 93).

The draws after the change catch each mutant named above in the run
named, and also the queue SRAM's write enable stuck at 1 (``braille_acq_1_1``
seed 3, mutant 25), ``finished`` set early (``acq_corr_1_1`` seed 4, mutant
94) and a read that also writes (seed 2, mutant 6), all three in
``mbist_fault``. The rest were judged from the RTL, most without a
simulation of the mutant; tb/README.rst, "Mutants that no run can catch",
gives each kind and its reason.

Draws after
-----------

===============  ====  ========  ========
configuration    seed  all       control
===============  ====  ========  ========
acq_corr_1_1     2     25 of 30  17 of 20
acq_corr_1_1     3     29 of 30  18 of 20
acq_corr_1_1     4     26 of 30  16 of 20
acq_corr_1_1     5     26 of 30  17 of 20
acq_corr_1_1     6     27 of 30  16 of 20
acq_corr_1_1     7     29 of 30  17 of 20
braille_acq_1_1  2     27 of 30  19 of 20
braille_acq_1_1  3     26 of 30  17 of 20
braille_acq_1_1  4     28 of 30  14 of 20
braille_acq_1_1  5     25 of 30  17 of 20
braille_acq_1_1  6     29 of 30  19 of 20
braille_acq_1_1  7     28 of 30  18 of 20
===============  ====  ========  ========

Two draws stay under the bar of 26 over all modules, ``acq_corr_1_1``
seed 2 and ``braille_acq_1_1`` seed 5, both at 25; every draw meets the
bar of 14 in control logic. The survivors that remain:

===============  ====  =======  ======  =======================  ====  ===============================================================================================================================================================================================
configuration    seed  draw     mutant  file                     line  change
===============  ====  =======  ======  =======================  ====  ===============================================================================================================================================================================================
acq_corr_1_1     2     all      0       corr/dump_writer.sv      65    u_writer.sram stuck at 1
acq_corr_1_1     2     all      1       corr/acq_corr.sv         327   g_sram[1].u_sram.addr[0] inverted
acq_corr_1_1     2     all      9       corr/correlator_bank.sv  32    g_bin[1].u_bank.load_held stuck at 1
acq_corr_1_1     2     all      11      common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable stuck at 1 at pin SE of g_bin[1].u_bank.u_shadow_gate.u_icg
acq_corr_1_1     2     all      30      common/mbist_engine.sv   131   '!run' stuck at 0, in the logic of u_mbist.check
acq_corr_1_1     2     control  96      corr/peak_search.sv      173   reset stuck at 0 as the condition of 'pair_on <= 1'b0;', in the logic of u_search.pair_cell
acq_corr_1_1     2     control  98      corr/segment_control.sv  76    u_segments.offset[15] stuck at 0 in 'if (launch) begin', in the logic of u_segments.offset
acq_corr_1_1     2     control  108     corr/peak_search.sv      173   reset stuck at 1 as the condition of 'pair_on <= 1'b0;', in the logic of u_search.pair_last
acq_corr_1_1     3     all      3       corr/segment_control.sv  83    u_segments.counting stuck at 0 as the condition of 'end else if (counting) begin', in the logic of u_segments.counting
acq_corr_1_1     3     control  95      corr/peak_search.sv      64    '!working' stuck at 1, in the logic of u_search.job_tag
acq_corr_1_1     3     control  105     corr/acq_corr.sv         129   run_sram stuck at 1
acq_corr_1_1     4     all      9       common/clock_gate.sv     9     g_bin[0].u_bank.u_shadow_gate.enable stuck at 1 at pin ENA of g_bin[0].u_bank.u_shadow_gate.u_icg
acq_corr_1_1     4     all      11      corr/correlator_bank.sv  50    g_bin[0].u_bank.load_held stuck at 1 in 'load_held / shift', in the logic of g_bin[0].u_bank.u_shadow_gate.enable
acq_corr_1_1     4     all      13      corr/peak_search.sv      64    u_search.working stuck at 0 in '!working', in the logic of u_search.job_tag
acq_corr_1_1     4     all      31      corr/peak_search.sv      141   u_search.c_sum_i[3] inverted in 'if (word_on[1]) begin', in the logic of u_search.c_sum_i
acq_corr_1_1     4     control  91      corr/carrier_nco.sv      76    pass_active stuck at 1 as the condition of 'phase_high <= phase_high + lane_step[8][23:12] + 12'(beat_carry);', in the logic of g_bin[1].u_nco.phase_high
acq_corr_1_1     4     control  99      corr/acq_corr.sv         129   run_sram stuck at 1
acq_corr_1_1     4     control  108     corr/peak_search.sv      171   u_search.pair_cell[6] inverted
acq_corr_1_1     4     control  110     corr/segment_control.sv  66    u_segments.offset[0] inverted in 'if (rst) begin', in the logic of u_segments.offset
acq_corr_1_1     5     all      6       corr/code_generator.sv   169   bit 0 of a constant inverted in 'low < XA_LOW', in the logic of u_code.xa_restart
acq_corr_1_1     5     all      8       corr/correlator_bank.sv  32    g_bin[0].u_bank.load_held stuck at 1
acq_corr_1_1     5     all      11      common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable stuck at 1 at pin SE of u_slot_gate.u_icg
acq_corr_1_1     5     all      20      common/mbist_engine.sv   91    u_mbist.bist_ce stuck at 1
acq_corr_1_1     5     control  95      corr/acq_corr.sv         87    load_job stuck at 0 in '~load_job', in the logic of job_ready
acq_corr_1_1     5     control  96      corr/peak_search.sv      97    reset stuck at 0 as the condition of 'word_on <= '0;', in the logic of u_search.word_on
acq_corr_1_1     5     control  103     corr/acq_corr.sv         124   sram_turn stuck at 0 in '~sram_turn', in the logic of sram_turn
acq_corr_1_1     6     all      3       corr/segment_control.sv  56    u_code.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_segments.dump
acq_corr_1_1     6     all      11      common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable inverted at pin SE of g_bin[1].u_bank.u_bank_gate.u_icg
acq_corr_1_1     6     all      23      corr/acq_corr.sv         87    '~next_valid' stuck at 1 in '~next_valid / pass_start', in the logic of job_ready
acq_corr_1_1     6     control  94      corr/peak_search.sv      52    u_search.scan_segment[0] stuck at 1 in 'if (rst) begin', in the logic of u_search.scan_segment
acq_corr_1_1     6     control  100     corr/peak_search.sv      141   u_search.word_on[1] stuck at 1 as the condition of 'if (word_on[1]) begin', in the logic of u_search.a_held_sum_i
acq_corr_1_1     6     control  107     corr/segment_control.sv  66    u_code.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_segments.offset
acq_corr_1_1     6     control  108     corr/peak_search.sv      61    u_search.working stuck at 0 in '!working', in the logic of u_search.pending
acq_corr_1_1     7     all      5       common/clock_gate.sv     9     g_bin[0].u_bank.u_bank_gate.test_enable inverted at pin SE of g_bin[1].u_bank.u_bank_gate.u_icg
acq_corr_1_1     7     control  97      corr/dump_writer.sv      47    u_segments.dump inverted as the condition of 'if (dump) begin', in the logic of u_writer.offset
acq_corr_1_1     7     control  106     corr/segment_control.sv  52    g_bin[0].u_bank.u_bank_gate.enable stuck at 1
acq_corr_1_1     7     control  111     corr/peak_search.sv      348   u_search.cell_on stuck at 1 as the condition of 'if (!scored.sweep) begin', in the logic of u_search.peak_pattern
braille_acq_1_1  2     all      10      corr/segment_control.sv  52    u_corr1.g_bin[0].u_bank.u_bank_gate.enable stuck at 1
braille_acq_1_1  2     all      22      common/clock_gate.sv     9     u_corr0.g_bin[1].u_bank.u_shadow_gate.enable stuck at 1 at pin ENA of u_corr0.g_bin[1].u_bank.u_shadow_gate.u_icg
braille_acq_1_1  2     all      23      top/result_slice.sv      35    the value after 'skid_valid <= 1'b1;' stuck at 0, in the logic of g_result_slice[3].u_slice.skid_valid
braille_acq_1_1  2     control  91      top/result_slice.sv      24    g_result_slice[1].u_slice.in_ready stuck at 1 in 'in_valid && in_ready', in the logic of g_result_slice[1].u_slice.take
braille_acq_1_1  3     all      1       corr/segment_control.sv  76    u_corr1.u_segments.launch stuck at 0 as the condition of 'if (launch) begin', in the logic of u_corr1.u_segments.dump_offset
braille_acq_1_1  3     all      7       top/job_slice.sv         40    g_job_slice[3].u_slice.take inverted as the condition of 'out_data <= in_data;', in the logic of g_job_slice[3].u_slice.out_data
braille_acq_1_1  3     all      18      corr/sram_256x32.sv      21    u_corr3.g_sram[1].u_sram.macro_ce stuck at 1
braille_acq_1_1  3     all      23      common/clock_gate.sv     9     u_corr0.g_bin[0].u_bank.u_bank_gate.test_enable stuck at 1 at pin SE of u_corr3.g_bin[1].u_bank.u_bank_gate.u_icg
braille_acq_1_1  3     control  94      top/result_slice.sv      45    g_result_slice[3].u_slice.advance inverted in '!advance', in the logic of g_result_slice[3].u_slice.skid_data
braille_acq_1_1  3     control  95      corr/segment_control.sv  47    u_corr1.reset stuck at 0 as the condition of 'busy_pipe <= '0;', in the logic of u_corr1.u_segments.busy_pipe
braille_acq_1_1  3     control  103     corr/peak_search.sv      141   u_corr3.u_search.word_on[1] stuck at 1 as the condition of 'if (word_on[1]) begin', in the logic of u_corr3.u_search.c_sum_i
braille_acq_1_1  4     all      8       corr/acq_corr.sv         130   u_corr2.go inverted as the condition of 'if (go) begin', in the logic of u_corr2.run_skip
braille_acq_1_1  4     all      10      top/candidate_scaler.sv  201   u_candidate_scaler.center_phase[12] inverted
braille_acq_1_1  4     control  90      corr/peak_search.sv      141   u_corr0.u_search.word_on[1] stuck at 1 as the condition of 'if (word_on[1]) begin', in the logic of u_corr0.u_search.c_sum_i
braille_acq_1_1  4     control  93      corr/segment_control.sv  99    bit 0 of 'offset + BEAT_OFFSET' stuck at 0, in the logic of u_corr0.u_segments.offset
braille_acq_1_1  4     control  103     corr/peak_search.sv      52    u_corr1.u_search.read_address[5] stuck at 0 in 'if (rst) begin', in the logic of u_corr1.u_search.read_address
braille_acq_1_1  4     control  105     corr/acq_corr.sv         114   u_corr3.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_corr3.go_pipe
braille_acq_1_1  4     control  107     corr/acq_corr.sv         129   u_corr0.run_skip inverted
braille_acq_1_1  4     control  112     top/braille_acq.sv       710   '&corr_bist_done' stuck at 1, in the logic of mbist_done
braille_acq_1_1  5     all      0       corr/peak_search.sv      173   the value after 'end else if (word_on[1] && word_segment[1] == 2'd3) begin' inverted in 'pair_on <= 1'b0;', in the logic of u_corr3.u_search.pair_last
braille_acq_1_1  5     all      1       top/replay_reader.sv     98    u_replay_reader.word_valid stuck at 1
braille_acq_1_1  5     all      4       corr/acq_corr.sv         100   u_corr1.next_job[41] stuck at 1
braille_acq_1_1  5     all      13      corr/sram_256x32.sv      21    u_corr1.u_mbist.bist_ce stuck at 1 in 'bist_sel ? bist_ce : ce', in the logic of u_corr1.g_sram[0].u_sram.macro_ce
braille_acq_1_1  5     all      14      corr/segment_control.sv  47    bit 1 of the value after 'busy_pipe <= '0;' stuck at 1, in the logic of u_corr2.u_segments.busy_pipe
braille_acq_1_1  5     control  103     corr/peak_search.sv      413   bit 4 of the value after 'if (!dividing) begin' inverted, in the logic of u_corr3.u_search.divide_step
braille_acq_1_1  5     control  104     common/mbist_engine.sv   52    'element >= 3'd1' inverted, in the logic of u_fifo_bist.paired
braille_acq_1_1  5     control  105     common/mbist_engine.sv   77    bit 1 of the value after 'second <= 1'b1;' stuck at 1 in 'if (paired && !second) begin', in the logic of u_corr2.u_mbist.element
braille_acq_1_1  6     all      5       corr/peak_search.sv      442   bit 35 of the value after 'result_held <= 1'b0;' stuck at 0, in the logic of u_corr0.u_search.res_data
braille_acq_1_1  6     control  103     corr/peak_search.sv      173   u_corr0.reset inverted as the condition of 'pair_on <= 1'b0;', in the logic of u_corr0.u_search.pair_last
braille_acq_1_1  7     all      19      top/sram_128x64.sv       21    u_queue_bist.bist_ce stuck at 1 in 'bist_sel ? bist_ce : ce', in the logic of u_queue_sram.macro_ce
braille_acq_1_1  7     all      24      top/result_collector.sv  73    '!collect_valid' stuck at 1, in the logic of u_result_collector.corr_ready
braille_acq_1_1  7     control  93      top/result_collector.sv  73    '!(/corr_ready) && !collect_valid && pick_valid' stuck at 0 as the condition of 'end else if (!(/corr_ready) && !collect_valid && pick_valid) begin', in the logic of u_result_collector.taking
braille_acq_1_1  7     control  109     top/replay_reader.sv     125   bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_replay_reader.serial_start
===============  ====  =======  ======  =======================  ====  ===============================================================================================================================================================================================

``signoff run --only lock,design,bench,coverage,mutants,faults`` on the
four configurations, at three threads each, four side by side::

    SIGNOFF PARTIAL acq_corr (not signed off): 5 passed; not applicable: faults
    SIGNOFF PARTIAL braille_acq (not signed off): 5 passed; not applicable: faults
    SIGNOFF PARTIAL acq_corr_1_1 (not signed off): 6 passed
    SIGNOFF PARTIAL braille_acq_1_1 (not signed off): 6 passed

Each line ends with the list of the checks not run. Mutants read 29 of 30
and 17 of 20 in the partition and 30 of 30 and 20 of 20 at the top, at
both releases, and ``faults`` caught 9 of 9 at both 1.1 configurations.

The 1.0 configurations still pass their own draw with the same counts,
coverage reads 99.5% of lines and 99.2% of branches at the top as before,
and ``sustained`` reads 10,242 cycles per four. The bench's simulation time
over all runs was 14.9 s and 16.0 s for the 1.0 configurations and 22.9 s
and 24.8 s for 1.1 (``rtl_simulation_s``, five runs side by side on the
machine), under the command's 40 s. On a busier machine the 1.1 bench read
up to 36.0 s, so its margin to the 40 s is small.

A first version of the bench sent the tie candidates ahead of the edges
case, so that partition 0 would run one. That moved every edges candidate
by two, and the ``braille_acq_1_1`` seed 2 draw then let through a
mutant that it had caught before (``warm`` reset to 2 instead of 0 in
``u_corr3``). The edges candidates now go first, as before, and the tie
pair follows twice, renamed, since any four jobs in a row hold the first
job of a pass, which partition 0 takes. All the after figures are from
that final bench, commit 8481748.

Planted faults in the flush logic
---------------------------------

No draw so far has put a mutant in the flush logic, which is small. Nine
faults planted by hand stand in for it: each is a patch in tests/faults
over the patched copy, applied by ``make fault-source``, and a
``[[fault]]`` of both 1.1 configurations that must turn the ``flush`` run
from pass to fail. The ``faults`` check caught all nine at both levels:

===========================  ====================================================  ======================================================
fault                        departure from the interface document (Flush)         flush run's first error
===========================  ====================================================  ======================================================
flush_drops_planned_read     a read planned before F is dropped                    1 results missing
flush_keeps_read_in_f        a read planned in F is still planned                  cand_ready low with no candidate held
flush_keeps_port_register    the candidate in the port register is kept            PENDING 19 in cycle 1651, expected 18
flush_drops_taken_in_f       the candidate taken at the port in F is dropped       PENDING 17 in cycle 1651, expected 18
flush_pending_one_more       PENDING falls by one more than the number dropped     PENDING 17 in cycle 1651, expected 18
flush_pending_one_less       PENDING falls by one less than the number dropped     PENDING 19 in cycle 1651, expected 18
flush_empty_not_counted      a flush of an empty queue is not counted in FLUSHES   register 0x09 is 0008, expected 0009
flush_full_ready_low         cand_ready low in F + 1 after a full queue            cand_ready low in F + 1 (F = 5302)
flush_before_arm             the arm of CMD = 3 judged after the flush             register 0x02 is 0022, expected 0005 under mask 0007
===========================  ====================================================  ======================================================

What stays open
---------------

- ``acq_corr_1_1`` seed 2 and ``braille_acq_1_1`` seed 5 catch 25 of 30,
  one under the bar. Their survivors are clock gates held open, the
  second sum SRAM that no pass reaches, BIST reads with extra enables,
  parity-equivalent inversions, a reset of ``pair_last`` that only the
  power-up state shows, and ``next_job`` bit 41, which moves the replica by
  2^-23 chip. signoff/pending keeps the row with these figures.
- Three kinds are argued and not settled: the partition's ``go`` in
  ``run_skip``, ``job_ready`` without ``load_job`` or ``next_valid``, and
  the slot's clock gate held open. Each would show only if the top changed
  a partition's job within a few cycles of a load or a pass start, which no
  run does, and we have not shown that the top never does.
- No BIST run can have one engine finish later than the others. The
  engines of the snapshot and of the partitions start on the same edge
  and run 256 words each, so ``&corr_bist_done`` stuck at 1 stays a
  survivor of seed 4.
- No full sign-off (``make signoff``) of the 1.1 configurations has run on
  this bench; the ``--only`` runs above cover the checks that the bench,
  the draw and the faults feed, and gatesim was not run on it.
