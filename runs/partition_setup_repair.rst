Setup repair at partition placement
===================================

On the complete RTL the placed partition (run p5) met the placement goal of
-0.35 ns only just::

    worst slack max -0.35
    tns max -3.07
    -0.35 clk_core tin_valid u_delay_regs.delay_c0[11]$_DFF_P_
    -0.28 clk_core u_pipe_control.line_error[3][9]$_DFF_P_ u_error_accum.sum_zero[1]$_DFF_P_

The worst path starts at ``tin_valid`` with its 3.5 ns input budget and runs
through the accept logic and the line's delay select into
``u_delay_regs.delay_c0``, with 3.4 ns of logic where the input register was
meant to take the port directly. It is reported for an RTL change.

The stock flow repairs only design rules at placement, so we added
``flow/scripts/repair_setup.tcl`` after resizing (``POST_RESIZE_TCL``), a
single ``repair_timing -setup`` with estimated placement parasitics. It
resized six instances and swapped two pins in 6 s::

    0*  ... -0.247 ... 9 | u_delay_regs.delay_c0\[14\]$_DFF_P_/D
    final  0.025 ...     0 |

=============== ======= =======
figure          p5      p7
=============== ======= =======
WNS (ns)        -0.35   +0.08
TNS (ns)        -3.07   0.00
hold, fast (ns) -0.14   -0.13
cell area (um2) 468,431 464,806
utilization     48.7%   48.3%
=============== ======= =======

The cell area of p7 is lower because its RTL was a later version. Hold is
left for the clock tree stage.
