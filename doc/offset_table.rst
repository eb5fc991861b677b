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
moves that pin alone. The fast-corner offsets are 0.196 to 0.220 ns. The checks are the read path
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
     - +0.427
     - +1.438 / +0.989
     - +2.639 / +3.045
     - +0.264 / -0.185
     - +0.103 / -0.111
     - input hold (slow), ``u_bank_access.aux_banks[0]$_DFF_PN0_/Q`` to ``A_BM[63]`` and input hold (fast), ``u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.437
     - +1.462 / +1.003
     - +2.564 / +2.979
     - +0.109 / -0.349
     - +0.047 / -0.174
     - input hold (slow and fast), ``u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.424
     - +1.369 / +0.923
     - +2.759 / +3.162
     - +0.297 / -0.149
     - +0.091 / -0.118
     - input hold (slow and fast), ``u_error_accum.sum_word[27]$_SDFF_PP0_/Q`` to ``A_DIN[27]``
   * - ``u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.437
     - +1.443 / +0.985
     - +2.543 / +2.958
     - +0.239 / -0.219
     - +0.071 / -0.143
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
     - +0.424
     - +1.438 / +0.992
     - +2.675 / +3.078
     - +0.292 / -0.154
     - +0.103 / -0.108
     - input hold (slow), ``u_part0/u_bank_access.aux_banks[0]$_DFF_PN0_/Q`` to ``A_BM[63]`` and input hold (fast), ``u_part0/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part0/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.433
     - +1.462 / +1.007
     - +2.601 / +3.013
     - +0.110 / -0.346
     - +0.047 / -0.171
     - input hold (slow and fast), ``u_part0/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part0/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.421
     - +1.369 / +0.927
     - +2.795 / +3.195
     - +0.297 / -0.146
     - +0.091 / -0.115
     - input hold (slow and fast), ``u_part0/u_error_accum.sum_word[27]$_SDFF_PP0_/Q`` to ``A_DIN[27]``
   * - ``u_part0/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.433
     - +1.443 / +0.988
     - +2.579 / +2.991
     - +0.239 / -0.216
     - +0.071 / -0.140
     - input hold (slow and fast), ``u_part0/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_part1/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.424
     - +1.438 / +0.992
     - +2.673 / +3.076
     - +0.289 / -0.156
     - +0.103 / -0.108
     - input hold (slow), ``u_part1/u_bank_access.aux_banks[0]$_DFF_PN0_/Q`` to ``A_BM[63]`` and input hold (fast), ``u_part1/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part1/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.433
     - +1.462 / +1.007
     - +2.598 / +3.010
     - +0.110 / -0.346
     - +0.047 / -0.171
     - input hold (slow and fast), ``u_part1/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part1/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.421
     - +1.369 / +0.927
     - +2.793 / +3.193
     - +0.297 / -0.146
     - +0.091 / -0.115
     - input hold (slow and fast), ``u_part1/u_error_accum.sum_word[27]$_SDFF_PP0_/Q`` to ``A_DIN[27]``
   * - ``u_part1/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.433
     - +1.443 / +0.988
     - +2.577 / +2.988
     - +0.239 / -0.216
     - +0.071 / -0.140
     - input hold (slow and fast), ``u_part1/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_part2/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.428
     - +1.438 / +0.988
     - +2.662 / +3.069
     - +0.288 / -0.161
     - +0.103 / -0.112
     - input hold (slow), ``u_part2/u_bank_access.aux_banks[0]$_DFF_PN0_/Q`` to ``A_BM[63]`` and input hold (fast), ``u_part2/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part2/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.437
     - +1.462 / +1.003
     - +2.587 / +3.003
     - +0.110 / -0.350
     - +0.047 / -0.175
     - input hold (slow and fast), ``u_part2/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part2/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.425
     - +1.369 / +0.923
     - +2.782 / +3.185
     - +0.297 / -0.150
     - +0.091 / -0.119
     - input hold (slow and fast), ``u_part2/u_error_accum.sum_word[27]$_SDFF_PP0_/Q`` to ``A_DIN[27]``
   * - ``u_part2/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.437
     - +1.443 / +0.984
     - +2.566 / +2.981
     - +0.239 / -0.220
     - +0.071 / -0.144
     - input hold (slow and fast), ``u_part2/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_part3/u_coef_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.428
     - +1.438 / +0.988
     - +2.662 / +3.069
     - +0.288 / -0.161
     - +0.103 / -0.112
     - input hold (slow), ``u_part3/u_bank_access.aux_banks[0]$_DFF_PN0_/Q`` to ``A_BM[63]`` and input hold (fast), ``u_part3/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part3/u_coef_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.437
     - +1.462 / +1.003
     - +2.588 / +3.003
     - +0.110 / -0.350
     - +0.047 / -0.175
     - input hold (slow and fast), ``u_part3/u_lms_update.coef_word[3]$_DFF_P_/Q`` to ``A_DIN[35]``
   * - ``u_part3/u_error_bank.g_bank[0].u_sram.u_macro/A_CLK``
     - +0.425
     - +1.369 / +0.923
     - +2.782 / +3.185
     - +0.297 / -0.150
     - +0.091 / -0.119
     - input hold (slow and fast), ``u_part3/u_error_accum.sum_word[27]$_SDFF_PP0_/Q`` to ``A_DIN[27]``
   * - ``u_part3/u_error_bank.g_bank[1].u_sram.u_macro/A_CLK``
     - +0.437
     - +1.443 / +0.984
     - +2.566 / +2.981
     - +0.239 / -0.220
     - +0.071 / -0.144
     - input hold (slow and fast), ``u_part3/u_error_accum.sum_word[31]$_SDFF_PP0_/Q`` to ``A_DIN[31]``
   * - ``u_pilot_loop.u_state.u_macro/A_CLK``
     - +0.491
     - +1.531 / +1.016
     - +4.406 / +4.872
     - +0.212 / -0.303
     - +0.083 / -0.148
     - input hold (slow and fast), ``u_pilot_loop.memory_wmask[62]$_SDFF_PP1_/Q`` to ``A_BM[56]``
   * - ``u_tone_table.u_table.u_macro/A_CLK``
     - +0.486
     - +1.569 / +1.059
     - +5.032 / +5.493
     - +0.340 / -0.170
     - +0.101 / -0.123
     - input hold (slow), ``u_tone_table.memory_wdata[19]$_DFFE_PP_/Q`` to ``A_DIN[19]`` and input hold (fast), ``u_tone_table.memory_address[2]$_DFFE_PP_/Q`` to ``A_ADDR[2]``
