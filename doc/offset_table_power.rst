SRAM clock offsets of release 2.0
=================================

Every SRAM clock pin (A_CLK) is hung on the clock tree ahead of the flip-flops of its level. The
offset is the mean clk_core arrival of those flip-flops less the arrival at the pin, both at the
slow corner and counted from the level's clock input, so a positive offset clocks the SRAM early. An
offset of 0.1 ns or more either way counts as scheduled, and no offset may exceed 1.2 ns. At the
top, the SRAMs of each partition are compared with that partition's flip-flops and the top's own
SRAMs with the top's flip-flops, timed flat.

Each pin is timed on the routed database with sign-off's extraction (capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one), as built and again with its clock at the register mean.
For the second, the wire delay into the pin is raised by the pin's offset at that corner, which
moves that pin alone. The fast-corner offsets are 0.190 to 0.216 ns. The checks are the read path
from the SRAM's outputs (setup at the slow corner) and the paths into its inputs (setup at the slow
corner, hold at both). Each slack is given as built and at the mean, in that order.

An offset closes a check that falls below the flow's repair margin at the mean and that the offset
raises. The margins at the partition are 0.1 ns for setup (``SETUP_SLACK_MARGIN`` in
``flow/tone_partition_power/config.mk``) and 0.1 ns for hold (``HOLD_SLACK_MARGIN`` in
``flow/layout.mk``). The margins at the top are 0 ns for setup (the flow sets none, so repair works
to 0) and 0.1 ns for hold (``HOLD_SLACK_MARGIN`` in ``flow/layout.mk``). A scheduled offset that
closes nothing is marked so and fails the check, and it should then be reduced.

The offsets close input hold at 22 of 22 pins, read setup at no pin and input setup at no pin. Every
scheduled offset closes a check.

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
