Scheduled clock offsets of release 2.0
======================================

Every SRAM clock pin (A_CLK) is hung on the clock tree ahead of the flip-flops of its level. The
offset is the mean clk_core arrival of those flip-flops less the arrival at the pin, both at the
slow corner and counted from the level's clock input, so a positive offset clocks the SRAM early. An
offset of 0.1 ns or more either way counts as scheduled, and no offset may exceed 1.2 ns. At the
top, the SRAMs of each partition are compared with that partition's flip-flops and the top's own
SRAMs with the top's flip-flops, timed flat.

The flow of ``tone_partition`` also clocks flip-flop groups apart from the tree, and they are listed
here as well. Each clock leaf of the tone input register ``u_delay_regs.delay_c0`` is driven through
one ``sg13g2_buf_4`` (``clkbuf_tone_capture_*``) to close the setup of the tone ports into it. Each
gated group of a clock gate that was taken off the tree hangs from a tap buffer of its own
(``clkbuf_gate_tap_*``), on the branch that brings it closest to 0.1 ns ahead of the register mean
(``GATE_TARGET_OFFSET``). The offset of a group is the register mean less the mean arrival of its
flip-flops, and the rules above apply to it. The groups are measured on the level's own database, so
the top's table holds the SRAM pins alone.

Each pin is timed on the routed database with sign-off's extraction (capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one), as built and again with its clock at the register mean.
For the second, the wire delay into the pin is raised by the pin's offset at that corner, which
moves that pin alone. The fast-corner offsets are 0.190 to 0.216 ns. The checks are the read path
from the SRAM's outputs (setup at the slow corner) and the paths into its inputs (setup at the slow
corner, hold at both). Each slack is given as built and at the mean, in that order.

A flip-flop group is moved to the mean in the same way, each of its clock pins by the group's
offset. Its checks are the paths into its flip-flops (setup at the slow corner, hold at both) and
out of them (setup at the slow corner). For the delay_c0 leaves the paths into the flip-flops are
those from the tone ports (``tin_*``) alone.

An offset closes a check that falls below the flow's repair margin at the mean and that the offset
raises. The margins at the partition are 0.1 ns for setup (``SETUP_SLACK_MARGIN`` in
``flow/tone_partition_power/config.mk``) and 0.1 ns for hold (``HOLD_SLACK_MARGIN`` in
``flow/layout.mk``). The margins at the top are 0 ns for setup (the flow sets none, so repair works
to 0) and 0.1 ns for hold (``HOLD_SLACK_MARGIN`` in ``flow/layout.mk``). A scheduled offset that
closes nothing is marked so and fails the check, and it should then be reduced.

The SRAM offsets close input hold at 22 of 22 pins, read setup at no pin and input setup at no pin.
Every scheduled offset closes a check.

All 14 delay_c0 leaves are scheduled and listed. Their offsets are -0.228 to -0.188 ns. The buffer
and its wire put each leaf 0.136 to 0.161 ns after the tree's own leaf net. The offsets of the
scheduled delay_c0 leaves close input setup at 13 of 14 leaves, input hold at no leaf and output
setup at no leaf. One scheduled offset closes nothing.

Of the 35 gated groups, 13 are scheduled and listed, and the other 22 lie within 0.1 ns of the mean.
Their offsets are -0.227 to +0.142 ns. Of the listed groups, 4 lie later than the mean, where the
flow aimed them 0.1 ns early. The offsets of the scheduled gated groups close input hold at 8 of 13
groups, input setup at no group and output setup at no group. Of the scheduled offsets, 5 close
nothing.

The tables are written by ``scripts/timing/timing.py offsets`` from the routed results.

Partition
---------

.. list-table:: SRAM clock offsets of tone_partition
   :header-rows: 1

   * - Clock pin
     - Offset (ns)
     - Read setup, slow (ns)
     - Input setup, slow (ns)
     - Input hold, slow (ns)
     - Input hold, fast (ns)
     - Closes
   * - ``u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.462
     - +1.430 / +0.945
     - +2.545 / +2.984
     - +0.216 / -0.269
     - +0.058 / -0.158
     - input hold (slow and fast), ``u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.467
     - +1.440 / +0.950
     - +2.293 / +2.736
     - +0.176 / -0.315
     - +0.058 / -0.161
     - input hold (slow and fast), ``u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.440
     - +1.274 / +0.813
     - +2.800 / +3.218
     - +0.254 / -0.208
     - +0.072 / -0.133
     - input hold (slow and fast), ``u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.447
     - +1.440 / +0.970
     - +2.557 / +2.982
     - +0.362 / -0.107
     - +0.111 / -0.098
     - input hold (slow and fast), ``u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``

.. list-table:: Delay_c0 clock leaves of tone_partition
   :header-rows: 1

   * - Clock leaf
     - Flip-flops
     - Offset (ns)
     - Input setup from ``tin_*``, slow (ns)
     - Input hold from ``tin_*``, slow (ns)
     - Input hold from ``tin_*``, fast (ns)
     - Output setup, slow (ns)
     - Closes
   * - ``clkbuf_tone_capture_1410215``
     - 2
     - -0.190
     - +0.165 / -0.016
     - +1.295 / +1.495
     - +0.451 / +0.547
     - +1.352 / +1.552
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[6]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_1310214``
     - 2
     - -0.205
     - +0.040 / -0.154
     - +1.439 / +1.654
     - +0.537 / +0.638
     - +1.014 / +1.229
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[4]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_1210213``
     - 1
     - -0.194
     - +0.067 / -0.117
     - +1.215 / +1.418
     - +0.425 / +0.522
     - +0.891 / +1.094
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[2]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_1110212``
     - 2
     - -0.192
     - +0.045 / -0.137
     - +1.173 / +1.375
     - +0.411 / +0.511
     - +4.471 / +4.673
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[23]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_1010211``
     - 1
     - -0.203
     - +0.104 / -0.089
     - +1.168 / +1.381
     - +0.407 / +0.508
     - +4.367 / +4.580
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[21]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_910210``
     - 1
     - -0.210
     - +0.141 / -0.058
     - +1.298 / +1.518
     - +0.438 / +0.543
     - +3.816 / +4.036
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[20]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_810209``
     - 1
     - -0.199
     - +0.161 / -0.028
     - +1.362 / +1.571
     - +0.475 / +0.574
     - +0.796 / +1.005
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[1]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_710208``
     - 1
     - -0.211
     - +0.186 / -0.014
     - +1.121 / +1.342
     - +0.383 / +0.486
     - +3.308 / +3.529
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[19]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_610207``
     - 1
     - -0.226
     - +0.217 / +0.002
     - +1.210 / +1.447
     - +0.401 / +0.514
     - +3.301 / +3.538
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[16]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_510206``
     - 2
     - -0.228
     - +0.150 / -0.067
     - +1.089 / +1.328
     - +0.380 / +0.493
     - +2.838 / +3.077
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[18]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_410205``
     - 2
     - -0.188
     - +0.311 / +0.133
     - +1.296 / +1.493
     - +0.466 / +0.563
     - +1.698 / +1.895
     - closes nothing
   * - ``clkbuf_tone_capture_310204``
     - 3
     - -0.188
     - +0.182 / +0.003
     - +1.188 / +1.385
     - +0.422 / +0.519
     - +2.127 / +2.324
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[11]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_210203``
     - 3
     - -0.199
     - +0.138 / -0.051
     - +1.224 / +1.433
     - +0.408 / +0.507
     - +1.757 / +1.966
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[8]$_DFF_P_/D``
   * - ``clkbuf_tone_capture_110202``
     - 2
     - -0.193
     - +0.093 / -0.090
     - +1.098 / +1.300
     - +0.376 / +0.474
     - +1.119 / +1.321
     - input setup (slow), ``tin_valid`` to ``u_delay_regs.delay_c0[0]$_DFF_P_/D``

.. list-table:: Gated group offsets of tone_partition
   :header-rows: 1

   * - Clock gate
     - Flip-flops
     - Offset (ns)
     - Input setup, slow (ns)
     - Input hold, slow (ns)
     - Input hold, fast (ns)
     - Output setup, slow (ns)
     - Closes
   * - ``u_regs.u_pilot_tone_gate.u_cell``
     - 12
     - -0.227
     - +2.441 / +2.225
     - +0.321 / +0.536
     - +0.124 / +0.187
     - +2.926 / +3.165
     - closes nothing
   * - ``u_regs.u_amplitude_gate.u_cell``
     - 15
     - -0.171
     - +2.369 / +2.207
     - +0.356 / +0.536
     - +0.129 / +0.194
     - +1.119 / +1.298
     - closes nothing
   * - ``u_ref_words.u_next_gate.u_cell``
     - 32
     - +0.107
     - +2.651 / +2.753
     - +0.512 / +0.399
     - +0.186 / +0.125
     - +3.437 / +3.324
     - closes nothing
   * - ``u_pilot.g_pilot[7].u_gate.u_cell``
     - 32
     - -0.101
     - +2.674 / +2.578
     - +0.394 / +0.500
     - +0.120 / +0.148
     - +3.709 / +3.815
     - closes nothing
   * - ``u_pilot.g_pilot[3].u_gate.u_cell``
     - 32
     - -0.100
     - +3.037 / +2.942
     - +0.335 / +0.440
     - +0.092 / +0.121
     - +3.502 / +3.608
     - closes nothing
   * - ``u_delay_regs.g_pending[6].u_gate.u_cell``
     - 24
     - +0.124
     - +2.114 / +2.232
     - +0.466 / +0.336
     - +0.160 / +0.077
     - +3.480 / +3.350
     - input hold (fast), ``u_delay_regs.g_pending[5].value[11]$_DFF_PN0_/Q`` to ``u_delay_regs.g_pending[6].value[11]$_DFF_PN0_/SCD``
   * - ``u_delay_regs.g_pending[5].u_gate.u_cell``
     - 24
     - +0.119
     - +2.099 / +2.211
     - +0.364 / +0.240
     - +0.141 / +0.061
     - +3.589 / +3.465
     - input hold (fast), ``u_pipe_control.tone_error[3][33]$_DFF_P_/Q`` to ``u_delay_regs.g_pending[5].value[18]$_DFF_PN0_/SCD``
   * - ``u_chain.u_cast_bank_gate.u_cell``
     - 43
     - +0.112
     - +1.021 / +1.127
     - +0.442 / +0.324
     - +0.146 / +0.082
     - +5.404 / +5.287
     - input hold (fast), ``u_bank_access.aux_data[5]$_DFF_P_/Q`` to ``u_chain.cast_bank_wdata[11]$_DFF_P_/SCD``
   * - ``u_bank_access.u_data_gate.u_cell``
     - 33
     - +0.101
     - +1.406 / +1.502
     - +0.417 / +0.310
     - +0.138 / +0.078
     - +3.091 / +2.984
     - input hold (fast), ``u_chain.cast_bank_wdata[11]$_DFF_P_/Q`` to ``u_bank_access.aux_data[11]$_DFF_P_/SCD``
   * - ``g_coef_line[4].u_gate.u_cell``
     - 32
     - +0.116
     - +3.315 / +3.426
     - +0.414 / +0.292
     - +0.142 / +0.071
     - +2.242 / +2.120
     - input hold (fast), ``g_coef_line[6].value[6]$_DFF_P_/Q`` to ``g_coef_line[4].value[16]$_DFF_P_/SCD``
   * - ``g_coef_line[2].u_gate.u_cell``
     - 32
     - +0.138
     - +3.298 / +3.428
     - +0.437 / +0.292
     - +0.147 / +0.071
     - +2.126 / +1.981
     - input hold (fast), ``g_coef_line[0].value[6]$_DFF_P_/Q`` to ``g_coef_line[2].value[4]$_DFF_P_/SCD``
   * - ``g_coef_line[1].u_gate.u_cell``
     - 32
     - +0.104
     - +3.321 / +3.420
     - +0.384 / +0.275
     - +0.126 / +0.062
     - +2.075 / +1.966
     - input hold (fast), ``g_coef_line[0].value[9]$_DFF_P_/Q`` to ``g_coef_line[1].value[11]$_DFF_P_/SCD``
   * - ``g_coef_line[0].u_gate.u_cell``
     - 32
     - +0.142
     - +3.292 / +3.427
     - +0.452 / +0.303
     - +0.154 / +0.075
     - +2.077 / +1.928
     - input hold (fast), ``g_coef_line[2].value[10]$_DFF_P_/Q`` to ``g_coef_line[0].value[10]$_DFF_P_/SCD``

Top
---

.. list-table:: SRAM clock offsets of symbol_aligner
   :header-rows: 1

   * - Clock pin
     - Offset (ns)
     - Read setup, slow (ns)
     - Input setup, slow (ns)
     - Input hold, slow (ns)
     - Input hold, fast (ns)
     - Closes
   * - ``u_part0/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.464
     - +1.430 / +0.943
     - +2.573 / +3.013
     - +0.216 / -0.271
     - +0.058 / -0.159
     - input hold (slow and fast), ``u_part0/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part0/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.468
     - +1.440 / +0.949
     - +2.320 / +2.766
     - +0.176 / -0.316
     - +0.058 / -0.162
     - input hold (slow and fast), ``u_part0/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part0/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.441
     - +1.274 / +0.811
     - +2.828 / +3.247
     - +0.254 / -0.209
     - +0.072 / -0.134
     - input hold (slow and fast), ``u_part0/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_part0/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.449
     - +1.440 / +0.969
     - +2.585 / +3.011
     - +0.362 / -0.109
     - +0.111 / -0.099
     - input hold (slow and fast), ``u_part0/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_part1/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.457
     - +1.430 / +0.950
     - +2.582 / +3.017
     - +0.216 / -0.264
     - +0.058 / -0.152
     - input hold (slow and fast), ``u_part1/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part1/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.462
     - +1.440 / +0.956
     - +2.330 / +2.769
     - +0.176 / -0.309
     - +0.058 / -0.155
     - input hold (slow and fast), ``u_part1/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part1/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.434
     - +1.274 / +0.818
     - +2.838 / +3.251
     - +0.254 / -0.202
     - +0.072 / -0.127
     - input hold (slow and fast), ``u_part1/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_part1/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.442
     - +1.440 / +0.976
     - +2.594 / +3.014
     - +0.362 / -0.102
     - +0.111 / -0.092
     - input hold (slow and fast), ``u_part1/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_part2/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.463
     - +1.430 / +0.944
     - +2.569 / +3.008
     - +0.216 / -0.270
     - +0.058 / -0.158
     - input hold (slow and fast), ``u_part2/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part2/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.467
     - +1.440 / +0.950
     - +2.316 / +2.760
     - +0.176 / -0.315
     - +0.058 / -0.162
     - input hold (slow and fast), ``u_part2/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part2/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.440
     - +1.274 / +0.812
     - +2.824 / +3.242
     - +0.254 / -0.208
     - +0.072 / -0.134
     - input hold (slow and fast), ``u_part2/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_part2/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.448
     - +1.440 / +0.970
     - +2.580 / +3.006
     - +0.362 / -0.108
     - +0.111 / -0.099
     - input hold (slow and fast), ``u_part2/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_part3/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.463
     - +1.430 / +0.944
     - +2.569 / +3.008
     - +0.216 / -0.270
     - +0.058 / -0.158
     - input hold (slow and fast), ``u_part3/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part3/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.467
     - +1.440 / +0.950
     - +2.316 / +2.761
     - +0.176 / -0.315
     - +0.058 / -0.162
     - input hold (slow and fast), ``u_part3/u_lms_update.coef_word[6]$_DFF_P_/Q`` to ``A_DIN[38]``
   * - ``u_part3/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.440
     - +1.274 / +0.812
     - +2.824 / +3.242
     - +0.254 / -0.208
     - +0.072 / -0.134
     - input hold (slow and fast), ``u_part3/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_part3/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.448
     - +1.440 / +0.970
     - +2.581 / +3.006
     - +0.362 / -0.108
     - +0.111 / -0.099
     - input hold (slow and fast), ``u_part3/u_error_accum.sum_word[29]$_SDFF_PP0_/Q`` to ``A_DIN[29]``
   * - ``u_pilot_loop.u_state.u_macro/A_CLK``
     - +0.486
     - +1.514 / +1.003
     - +4.428 / +4.891
     - +0.247 / -0.264
     - +0.115 / -0.112
     - input hold (slow and fast), ``u_pilot_loop.memory_wdata[50]$_SDFF_PP0_/Q`` to ``A_DIN[50]``
   * - ``u_tone_table.u_table.u_macro/A_CLK``
     - +0.474
     - +1.456 / +0.959
     - +5.111 / +5.561
     - +0.328 / -0.169
     - +0.103 / -0.118
     - input hold (slow and fast), ``u_tone_table.memory_wdata[24]$_DFFE_PP_/Q`` to ``A_DIN[24]``
