SRAM clock offsets
==================

Every SRAM clock pin (A_CLK) is hung on the clock tree ahead of the flip-flops of its level. The
offset is the mean clk_core arrival of those flip-flops less the arrival at the pin, both at the
slow corner and counted from the level's clock input, so a positive offset clocks the SRAM early. An
offset of 0.1 ns or more either way counts as scheduled, and no offset may exceed 1.2 ns. At the
top, the SRAMs of each partition are compared with that partition's flip-flops and the top's own
SRAMs with the top's flip-flops, timed flat.

Each pin is timed on the routed database with sign-off's extraction (capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one), as built and again with its clock at the register mean.
For the second, the wire delay into the pin is raised by the pin's offset at that corner, which
moves that pin alone. The fast-corner offsets are 0.194 to 0.219 ns. The checks are the read path
from the SRAM's outputs (setup at the slow corner) and the paths into its inputs (setup at the slow
corner, hold at both). Each slack is given as built and at the mean, in that order.

An offset closes a check that falls below the flow's repair margin at the mean and that the offset
raises. The margins are 0 ns for setup (the flow sets none, so repair works to 0) and 0.1 ns for
hold (``HOLD_SLACK_MARGIN`` in ``flow/layout.mk``). A scheduled offset that closes nothing is marked
so and fails the check, and it should then be reduced.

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
     - +0.450
     - +1.438 / +0.966
     - +2.619 / +3.046
     - +0.217 / -0.255
     - +0.064 / -0.159
     - input hold (slow and fast), ``u_lms_update.coef_word[16]$_DFF_P_/Q`` to ``A_DIN[48]``
   * - ``u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.458
     - +1.461 / +0.980
     - +2.654 / +3.090
     - +0.131 / -0.350
     - +0.057 / -0.172
     - input hold (slow and fast), ``u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.424
     - +1.371 / +0.926
     - +2.806 / +3.208
     - +0.278 / -0.167
     - +0.087 / -0.120
     - input hold (slow and fast), ``u_error_accum.sum_word[15]$_SDFF_PP0_/Q`` to ``A_DIN[15]``
   * - ``u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.435
     - +1.448 / +0.992
     - +2.849 / +3.262
     - +0.234 / -0.222
     - +0.070 / -0.143
     - input hold (slow and fast), ``u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``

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
     - +0.451
     - +1.438 / +0.965
     - +2.645 / +3.074
     - +0.218 / -0.256
     - +0.064 / -0.160
     - input hold (slow and fast), ``u_part0/u_lms_update.coef_word[16]$_DFF_P_/Q`` to ``A_DIN[48]``
   * - ``u_part0/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.459
     - +1.461 / +0.979
     - +2.681 / +3.117
     - +0.131 / -0.351
     - +0.057 / -0.173
     - input hold (slow and fast), ``u_part0/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part0/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.425
     - +1.371 / +0.925
     - +2.832 / +3.236
     - +0.278 / -0.168
     - +0.087 / -0.121
     - input hold (slow and fast), ``u_part0/u_error_accum.sum_word[15]$_SDFF_PP0_/Q`` to ``A_DIN[15]``
   * - ``u_part0/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.436
     - +1.448 / +0.990
     - +2.892 / +3.307
     - +0.234 / -0.224
     - +0.070 / -0.144
     - input hold (slow and fast), ``u_part0/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_part1/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.447
     - +1.438 / +0.969
     - +2.650 / +3.075
     - +0.218 / -0.252
     - +0.064 / -0.156
     - input hold (slow and fast), ``u_part1/u_lms_update.coef_word[16]$_DFF_P_/Q`` to ``A_DIN[48]``
   * - ``u_part1/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.455
     - +1.461 / +0.983
     - +2.686 / +3.119
     - +0.131 / -0.347
     - +0.057 / -0.169
     - input hold (slow and fast), ``u_part1/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part1/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.421
     - +1.371 / +0.930
     - +2.838 / +3.238
     - +0.278 / -0.164
     - +0.087 / -0.117
     - input hold (slow and fast), ``u_part1/u_error_accum.sum_word[15]$_SDFF_PP0_/Q`` to ``A_DIN[15]``
   * - ``u_part1/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.432
     - +1.448 / +0.995
     - +2.898 / +3.308
     - +0.234 / -0.219
     - +0.070 / -0.140
     - input hold (slow and fast), ``u_part1/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_part2/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.451
     - +1.438 / +0.965
     - +2.640 / +3.068
     - +0.218 / -0.256
     - +0.064 / -0.160
     - input hold (slow and fast), ``u_part2/u_lms_update.coef_word[16]$_DFF_P_/Q`` to ``A_DIN[48]``
   * - ``u_part2/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.458
     - +1.461 / +0.979
     - +2.676 / +3.112
     - +0.131 / -0.351
     - +0.057 / -0.173
     - input hold (slow and fast), ``u_part2/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part2/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.424
     - +1.371 / +0.926
     - +2.828 / +3.231
     - +0.278 / -0.168
     - +0.087 / -0.121
     - input hold (slow and fast), ``u_part2/u_error_accum.sum_word[15]$_SDFF_PP0_/Q`` to ``A_DIN[15]``
   * - ``u_part2/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.435
     - +1.448 / +0.991
     - +2.888 / +3.301
     - +0.234 / -0.223
     - +0.070 / -0.143
     - input hold (slow and fast), ``u_part2/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_part3/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.451
     - +1.438 / +0.965
     - +2.640 / +3.069
     - +0.218 / -0.256
     - +0.064 / -0.159
     - input hold (slow and fast), ``u_part3/u_lms_update.coef_word[16]$_DFF_P_/Q`` to ``A_DIN[48]``
   * - ``u_part3/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.458
     - +1.461 / +0.979
     - +2.676 / +3.112
     - +0.131 / -0.351
     - +0.057 / -0.173
     - input hold (slow and fast), ``u_part3/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part3/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.424
     - +1.371 / +0.926
     - +2.828 / +3.231
     - +0.278 / -0.168
     - +0.087 / -0.121
     - input hold (slow and fast), ``u_part3/u_error_accum.sum_word[15]$_SDFF_PP0_/Q`` to ``A_DIN[15]``
   * - ``u_part3/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.435
     - +1.448 / +0.991
     - +2.888 / +3.302
     - +0.234 / -0.223
     - +0.070 / -0.143
     - input hold (slow and fast), ``u_part3/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_pilot_loop.u_state.u_macro/A_CLK``
     - +0.486
     - +1.514 / +1.003
     - +4.428 / +4.891
     - +0.247 / -0.264
     - +0.115 / -0.112
     - input hold (slow and fast), ``u_pilot_loop.memory_wdata[50]$_SDFF_PP0_/Q`` to ``A_DIN[50]``
   * - ``u_tone_table.u_table.u_macro/A_CLK``
     - +0.475
     - +1.456 / +0.958
     - +5.111 / +5.562
     - +0.328 / -0.170
     - +0.103 / -0.119
     - input hold (slow and fast), ``u_tone_table.memory_wdata[24]$_DFFE_PP_/Q`` to ``A_DIN[24]``
