Release 2.0: where release 1.3's partition power goes
=====================================================

Release 1.3's partition draws 53.07 mW on the block bench's ``workload``
run, as sign-off measures it (``power_mw``: whole run, mode ``func``,
typical corner). Release 2.0 must bring it to 47.7 mW, so 5.37 mW has to
go. This record splits release 1.3's figure by kind, by unit, by clock
tree level and special cell, and over one data and one sync symbol, counts
the enabled registers, and gives the saving that we expect from each
measure of the plan (section Release 2.0: power recovery on a new base
layout) before any release 2.0 run. Nothing in the design was changed for
it.

The source is the partition's release 1.3 sign-off in the clean run of
commit ``e77ca89`` (its ``build/signoff/tone_partition_metal``): the
report, the per-instance power ``power/instances.tsv``, the activity that
the timer was given (``activity/activity.tcl``), the timer's script
``power/power.tcl`` and the exported netlist ``layout/final.v``. Sign-off
measures ``u_part0`` of the block bench, in which all four partitions run
the final netlist.

How the tables were made
------------------------

Every table below is printed by ``scripts/power/power_split.py``. From the
top of a checkout with release 1.3's RTL in ``build/metal/src``
(``make metal-src``) and the release 1.3 databases under ``build/metal``::

    python3 scripts/power/power_split.py FOLDER --probe --windows
    signoff run build/power_split/tone_partition_metal_data.toml -j 3 --only power \
        --out build/signoff/power-window-data
    signoff run build/power_split/tone_partition_metal_sync.toml -j 3 --only power \
        --out build/signoff/power-window-sync
    python3 scripts/power/power_split.py FOLDER

``FOLDER`` is the release 1.3 sign-off folder (default
``build/signoff/tone_partition_metal``). The script stops with ``POWER
SPLIT FAIL`` and exit status 1 when an input is missing or unreadable, when
the units do not add up to ``power_mw``, or when the probe's run and
sign-off's differ in length. On an empty folder it printed
``POWER SPLIT FAIL /tmp/nothing/report.json does not exist``.

- The probe. ``--probe`` builds the block bench on release 1.3's RTL with
  Verilator, with a probe module bound into ``tone_partition`` (the bench
  itself is not touched). In ``u_part0`` only, it counts every clock edge,
  each enabled register's load condition, each clock gate's enable and each
  SRAM read and write, symbol by symbol. Its run passes and ends at
  1,966,250.576 ns, as sign-off's ``workload_ns``. The six symbols' first
  tones are taken at 186,158.946, 436,139.874, 686,120.802, 936,101.730,
  1,186,082.658 and 1,436,063.586 ns, 35,328 cycles of 7.076 ns apart, with
  the sync codes 0, 6, 5, 6, 5 and 0 (data, first sync symbol of a window,
  last one, and so on). The 26,308 cycles before the first symbol hold the
  start-up, inits and register writes, and the 39,600 after the last one
  the read-back.
- The windows. ``--windows`` writes two copies of
  ``signoff/tone_partition_metal.toml`` into ``build/power_split`` with
  ``[power]`` ``from_ns`` and ``to_ns`` added. The data window is symbol 0
  (186,157.946 to 436,138.874 ns) and the sync window symbol 2
  (686,119.802 to 936,100.730 ns), the first sync symbol that ends a window
  and so carries the updates. Each window starts 1 ns before the edge that
  takes the symbol's first tone and ends 1 ns before the next symbol's, so
  it holds exactly 35,328 cycles: the symbol, its gap and the pipeline tail
  of the symbol before. ``--only power`` runs on a window (348 s and 300 s
  on three cores), and sign-off notes ``activity is counted from 186158 to
  436139 ns of the run's 1.96625e+06``.
- Units. Flip-flops carry their register names. Six flat ones are named by
  their Q net (all of ``u_ref_words.word_current``), and the used spare
  flip-flop ``spare_p16_ff`` holds ``STATUS.coef_updated`` and counts for
  ``u_regs``. The partition's own registers are grouped in three rows.
  Combinational cells are flat, so each goes to a unit by the cone of its
  output: the script follows the netlist forward through logic to the pins
  that end the cone (a flip-flop's D, an SRAM input, a clock gate's enable,
  an output port) and gives the cell to the unit that owns all of them.
  Cells whose cone ends in two or more units stay unattributed (shared), as
  do cells whose cone ends only at scan or reset pins, and cells that reach
  nothing. The clock group of sign-off (tree buffers, dummy loads, gates) is
  split in table 3 instead.
- Clock pins and SRAM clocks. ``instances.tsv`` has one figure an
  instance, so the flip-flops' clock pin share and the macros' ``A_CLK``
  share are recomputed the way sign-off's timer counts them: for each
  internal power group of the pin, the Liberty energy at 70 ps input slew,
  times the pin's transition rate, times the duty of the group's
  condition, with the condition's pins taken as independent and a group
  without a condition at a duty of 1. On the 316 flip-flops whose D and Q
  never move this gives 0.971 of sign-off's internal power, the rest being
  the scan data pin.

Where the power goes
--------------------

- The clock is most of it. The tree and its two gates draw 20.79 mW (39%),
  and the flip-flops' clock pins 15.19 mW of the 20.84 mW sequential
  figure, so 35.98 mW (68%) follow the clock edge whatever the data does.
  All 711 tree buffers are ``sg13g2_buf_16``. The 464 leaves draw 11.74 mW,
  8.61 mW of it inside the buffers, and the 215 dummy loads (41
  ``buf_16``, 21 ``buf_8`` and 153 inverters) 1.02 mW.
- Sign-off counts a flip-flop's clock pin at up to about 21 fJ a
  transition, 6.1 uW at 141.3 MHz (5.05 uW on average over the 2,622
  flip-flops on the ungated leaves). The Liberty gives the pin an internal
  power group without a condition and seven with one, each about 10.5 fJ,
  and the timer adds the unconditioned group to the one whose condition
  holds. Our estimates follow that count, since the target is sign-off's
  figure.
- The datapath (``u_rotate``, ``u_correct``, ``u_rotation``) draws 13.59 mW
  (26%), 6.08 mW of it in logic. Among the registers that hold, the clock
  pin is nearly all: ``u_delay_regs`` 2.48 mW (2.16 mW clock pins),
  ``u_pilot`` 1.46 mW (1.40 mW), ``u_chain`` 1.34 mW (1.25 mW).
- The SRAMs draw 3.77 mW by sign-off, 0.77 mW in each correction bank and
  1.12 mW in each error bank. Counting the probe's accesses at the
  Liberty's 49.634 pJ a read and 63.4365 pJ a write gives 12.60 mW.
- A data symbol draws 51.33 mW and a sync symbol 72.68 mW, 15.41 mW of
  that in the SRAMs. Since the line carries one sync symbol in 257, the
  field draws about 51.41 mW, which is close to the data symbol. The
  bench's whole run lies higher, at 53.07 mW, because four of its six
  symbols are sync symbols, which outweighs the 65,908 cycles around the
  symbols that carry no tone.
- Sign-off's SRAM figure does not add up over time. The timer takes the
  product of the enables' time-averaged duties, so a run with idle
  stretches draws less in the macros than its symbols do: 3.77 mW over the
  whole run, against 2.85 mW in a data symbol and 15.41 mW in a sync one.
- Unattributed logic is small: 0.234 mW in 777 cells whose cones end in
  more than one unit, 0.061 mW on scan paths and lockup latches, 0.035 mW
  in port buffers that reach only ports, and nothing measurable in reset
  ties and cells without loads.

The tables
----------

The tables are the script's output on the clean run's folder, unedited.
Table 3d lists cells by name pattern, so the lockup latches' clock buffers
there are also in table 3a. In table 5, ``run %``, ``data %`` and
``sync %`` are the share of cycles in which the load condition is true
(for a group with one condition per line, the mean over the lines), and
``CLK mW`` is the clock pin power of the group's flip-flops.

Table 1: by kind, whole workload run::

    ======================  ===========  =====  ==========================
    figure                           mW      %  what it holds
    ======================  ===========  =====  ==========================
    clock_power_mw               20.794   39.2  clock tree and clock gates
    sequential_power_mw          20.839   39.3  flip-flops and latches
    combinational_power_mw        7.670   14.5  logic, buffers and ties
    macro_power_mw                3.769    7.1  SRAM macros
    pad_power_mw                  0.000    0.0  pads
    power_mw                     53.072  100.0  sum of the kinds
    internal_power_mw            40.093   75.5  internal
    switching_power_mw           12.972   24.4  switching
    leakage_power_mw              0.008    0.0  leakage
    workload_ns             1,966,250.6         length of the run
    ======================  ===========  =====  ==========================

    pass annotated: 100 % (at least 95), of 106284 pins
    pass total: 53.07 mW on the run test=workload, mode func, corner typ_1p20V_25C
    pass period/clk_core: the workload test=workload runs clk_core at 7.076 ns, and the mode func signs it off at 7.0765 ns
    note: activity comes from a run without cell delays, so glitch power is left out

Table 2: by unit::

    =====================================  =========  ===========  ==========  =====  ========  =======  ========  =====
    unit                                   registers  register mW  CLK pin mW  cells  logic mW  SRAM mW  total mW      %
    =====================================  =========  ===========  ==========  =====  ========  =======  ========  =====
    u_rotate                                     382        3.389       1.753   6818     3.197              6.586   12.4
    u_correct                                    367        2.760       1.861   6658     1.327              4.087    7.7
    u_error_bank                                 129        0.473       0.308    718     0.292    2.238     3.002    5.7
    u_rotation                                   147        1.355       0.676   2897     1.559              2.914    5.5
    u_delay_regs                                 408        2.356       2.160   1112     0.121              2.477    4.7
    u_coef_bank                                  129        0.544       0.491    775     0.134    1.531     2.209    4.2
    u_pipe_control                               341        1.844       1.461     69     0.000              1.844    3.5
    u_pilot                                      264        1.440       1.404    658     0.022              1.462    2.8
    partition: x_re, x_im, x_sum                 145        1.307       0.661     81     0.044              1.351    2.5
    u_chain                                      223        1.288       1.254   1955     0.051              1.339    2.5
    partition: coef, coef_c8, coef_sum_c8        177        1.016       0.876    298     0.103              1.120    2.1
    u_error_accum                                129        0.659       0.282   1490     0.385              1.044    2.0
    u_lms_update                                 194        0.610       0.486    526     0.037              0.647    1.2
    u_input                                       67        0.486       0.311    149     0.080              0.566    1.1
    u_ref_words                                   98        0.516       0.497    426     0.017              0.533    1.0
    u_bank_access                                 70        0.421       0.402    249     0.000              0.421    0.8
    u_regs                                        38        0.237       0.226     93     0.000              0.237    0.4
    partition: tout_line, tout_tone               15        0.097       0.069                               0.097    0.2
    u_reset_sync                                   2        0.012       0.012      1     0.000              0.012    0.0
    clock tree and gates (table 3)                                                                         20.794   39.2
    shared                                                                       777     0.234              0.234    0.4
    scan                                           8        0.030       0.000    581     0.031              0.061    0.1
    ports                                                                        163     0.035              0.035    0.1
    reset                                                                       2558     0.000              0.000    0.0
    no load                                                                      376     0.000              0.000    0.0
    spares                                        31        0.000       0.000     31     0.000              0.000    0.0
    total                                       3364                           29459                       53.072  100.0
    =====================================  =========  ===========  ==========  =====  ========  =======  ========  =====

Table 3a: clock tree by level::

    =============  =============  =====  ==========  ========  =========  ========
    clock net      level          cells  cell types  internal  switching  total mW
    =============  =============  =====  ==========  ========  =========  ========
    clk_core       regs split         1  1 buf_16       0.020      0.004     0.024
    clk_core       level 0            1  1 buf_16       0.021      0.008     0.029
    clk_core       level 1            2  2 buf_16       0.041      0.018     0.059
    clk_core       delay              2  2 buf_16       0.041      0.014     0.054
    clk_core_regs  level 0            1  1 buf_16       0.021      0.009     0.030
    clk_core_regs  level 1            6  6 buf_16       0.124      0.056     0.179
    clk_core_regs  level 2            8  8 buf_16       0.165      0.078     0.243
    clk_core_regs  level 3           16  16 buf_16      0.330      0.159     0.489
    clk_core_regs  level 4           16  16 buf_16      0.330      0.174     0.504
    clk_core_regs  level 5           32  32 buf_16      0.660      0.328     0.987
    clk_core_regs  level 6           64  64 buf_16      1.359      1.948     3.308
    clk_core_regs  leaves           384  384 buf_16     7.840      2.855    10.695
    coef_clk       level 0            1  1 buf_16       0.014      0.006     0.021
    coef_clk       level 1            4  4 buf_16       0.059      0.038     0.097
    coef_clk       level 2            4  4 buf_16       0.058      0.035     0.093
    coef_clk       level 3            8  8 buf_16       0.117      0.057     0.174
    coef_clk       level 4           16  16 buf_16      0.234      0.108     0.341
    coef_clk       level 5           32  32 buf_16      0.467      0.218     0.686
    error_clk      level 0            1  1 buf_16       0.010      0.004     0.014
    error_clk      level 1            4  4 buf_16       0.039      0.017     0.056
    error_clk      level 2            4  4 buf_16       0.039      0.031     0.070
    error_clk      level 3            8  8 buf_16       0.078      0.048     0.126
    error_clk      level 4           16  16 buf_16      0.161      0.245     0.405
    error_clk      leaves            80  80 buf_16      0.771      0.272     1.043
    lockup clock   sg13g2_buf_16      4  4 buf_16       0.038      0.001     0.039
    clock gate     u_coef_bank        1  1 slgcp_1      0.004      0.003     0.007
    clock gate     u_error_bank       1  1 slgcp_1      0.003      0.002     0.005
    dummy load     sg13g2_buf_16     41  41 buf_16      0.703      0.000     0.703
    dummy load     sg13g2_buf_8      21  21 buf_8       0.177      0.000     0.177
    dummy load     sg13g2_inv_1      48  48 inv_1       0.017      0.000     0.017
    dummy load     sg13g2_inv_16      2  2 inv_16       0.008      0.000     0.008
    dummy load     sg13g2_inv_2      35  35 inv_2       0.021      0.000     0.021
    dummy load     sg13g2_inv_4      65  65 inv_4       0.082      0.000     0.082
    dummy load     sg13g2_inv_8       3  3 inv_8        0.007      0.000     0.007
    =============  =============  =====  ==========  ========  =========  ========

Table 3b: flip-flop clock pins and data::

    =========  =====  ========  ==========  =======  ========
    clock      flops  edges/us  CLK pin mW  data mW  total mW
    =========  =====  ========  ==========  =======  ========
    clk_core    2637     141.3      13.311    4.777    18.089
    coef_clk     177     100.2       0.675    0.104     0.779
    error_clk    511      66.8       1.202    0.739     1.941
    all         3325                15.189    5.620    20.809
    =========  =====  ========  ==========  =======  ========

    check on 316 flops whose D and Q never move: CLK pin as computed here / sign-off's internal power = 0.971

Table 3c: SRAM macros::

    ======================  ===========  ==========  ========  =====  =====  =====  ======  ======  ============
    macro                   sign-off mW  A_CLK term  edges/us    MEN    REN    WEN   reads  writes  by access mW
    ======================  ===========  ==========  ========  =====  =====  =====  ======  ======  ============
    u_coef_bank.g_bank[0]         0.766       0.646     100.2  0.358  0.354  0.005   98320    1284         2.523
    u_coef_bank.g_bank[1]         0.765       0.646     100.2  0.358  0.354  0.005   98320    1284         2.523
    u_error_bank.g_bank[0]        1.119       0.782      66.8  0.473  0.236  0.237   65552   65792         3.777
    u_error_bank.g_bank[1]        1.119       0.782      66.8  0.473  0.236  0.237   65552   65792         3.777
    all four                      3.769       2.856                                 327744  134152        12.601
    ======================  ===========  ==========  ========  =====  =====  =====  ======  ======  ============

Table 3d: other cells::

    ===========================================  =====  =======================================================  ========
    cells                                        count  cell types                                               total mW
    ===========================================  =====  =======================================================  ========
    scan lockup latches and their clock buffers     28  8 dllrq_1, 8 tiehi, 7 buf_8, 5 buf_16                       0.075
    hold buffers                                   150  150 dlygate4sd3_1                                           0.084
    repair buffers (placement)                    2241  1740 buf_1, 265 buf_2, 138 buf_4, 93 buf_8 and 1 more       1.578
    repair buffers (rebuffer)                       10  4 buf_1, 3 buf_8, 2 buf_4, 1 buf_2                          0.001
    fanout and wire buffers                         18  8 buf_1, 6 buf_2, 4 buf_8                                   0.043
    port buffers (input)                           135  130 buf_1, 5 buf_2                                          0.045
    port buffers (output)                          147  147 buf_1                                                   0.029
    scan enable buffers                            476  416 buf_2, 52 buf_4, 7 buf_8, 1 buf_16                      0.000
    scan port buffers                               16  14 buf_2, 2 buf_8                                           0.001
    spare cells                                    385  64 inv_1, 33 buf_4, 32 a21oi_1, 32 sdfrbpq_1 and 7 more     0.006
    ===========================================  =====  =======================================================  ========

Table 4: one data and one sync symbol::

    ===============================  =========  =============  =============  =========
    figure                           whole run  data symbol 0  sync symbol 2  field mix
    ===============================  =========  =============  =============  =========
    power_mw                            53.072         51.329         72.682     51.412
    clock_power_mw                      20.794         19.312         23.080     19.326
    sequential_power_mw                 20.839         20.919         24.375     20.932
    combinational_power_mw               7.670          8.252          9.812      8.258
    macro_power_mw                       3.769          2.847         15.414      2.896
    internal_power_mw                   40.093         38.422         57.142     38.494
    switching_power_mw                  12.972         12.900         15.532     12.910
    u_coef_bank macros                   1.531          2.846          3.457
    u_error_bank macros                  2.238          0.000         11.957
    coef_clk tree                        1.412          1.847          1.848
    error_clk tree                       1.715          0.000          3.364
    u_error_accum, u_lms_update          1.691          0.206          3.096
    u_rotate, u_correct, u_rotation     13.588         15.547         15.481
    cycles                              277876          35328          35328
    coef_clk gate open %                  70.9           92.8           92.8
    error_clk gate open %                 47.3            0.0           92.8
    correction reads                    196640          32768          32768
    error reads                         131104              0          32768
    error and correction writes         134152              0          33792
    ===============================  =========  =============  =============  =========

Table 5: enabled registers::

    =============  ============================  =====  ==============================  =======  =======  =======  ======  =============
    module         register                      flops  load condition                    run %   data %   sync %  CLK mW
    =============  ============================  =====  ==============================  =======  =======  =======  ======  =============
    delay_regs     pending[l]                      192  write of 0x010 + l                0.003    0.003    0.003   1.029
    delay_regs     active[l]                       192  symbol_start                      0.002    0.003    0.003   1.020  stays ungated
    pilot_capture  pilot[l]                        256  capture of line l                 0.002    0.003    0.003   1.356
    pilot_capture  fresh[l]                          8  capture or read of line l         0.005    0.006    0.006   0.048
    ref_words      word_first                       32  write of 0x006                    0.000    0.000    0.000   0.193
    ref_words      word_next                        32  write of 0x007                    0.551    0.722    0.722   0.147
    ref_words      word_current                     32  word_change                       0.551    0.722    0.722   0.147
    part_regs      acc_en, lms_en                    2  write of 0x000                    0.000    0.000    0.000   0.011
    part_regs      step                              4  write of 0x001                    0.000    0.000    0.000   0.023
    part_regs      amplitude                        15  write of 0x002                    0.000    0.000    0.000   0.090
    part_regs      pilot_tone                       12  write of 0x003                    0.000    0.000    0.000   0.072
    part_regs      window                            3  write of 0x008                    0.000    0.000    0.000   0.018
    part_regs      seq_error                         1  break_seen or clear               0.000    0.000    0.000   0.006
    part_regs      coef_updated                      1  coef_write, init or clear         0.846    0.000    2.899   0.006
    chain_node     unicast_write, _addr, _wdata     45  take                              0.074    0.045    0.045   0.249
    chain_node     cast_reg_addr, _wdata            44  register broadcast                0.553    0.722    0.722   0.218
    chain_node     cast_bank_addr, _wdata           43  bank broadcast                    0.000    0.000    0.000   0.258
    chain_node     unicast_valid, cast_*_valid       3  set or served                     0.418    0.511    0.511   0.018
    chain_node     sync_pending                      3  dn_sync_in[2] or take_class       0.004    0.003    0.006   0.018
    bank_access    aux_word                          8  init or request                   0.134    0.000    0.000   0.048
    bank_access    aux_half, aux_data               33  request after init                0.026    0.000    0.000   0.185
    bank_access    init_count                        8  init_active                       0.108    0.000    0.000   0.048
    bank_access    init_done                         1  after init                       99.892  100.000  100.000   0.006  most cycles
    part_input     expected_line, _tone             15  start or tone in symbol          70.754   92.754   92.754   0.070  most cycles
    part_input     in_symbol, broken                 2  start, tone in symbol or break   70.754   92.754   92.754   0.011  most cycles
    pipe_control   symbol_class                      3  take_class                        0.002    0.003    0.003   0.014
    bank_pair      flops on coef_clk               177  coef_clk gate open               70.886   92.759   92.785   0.675  gated
    bank_pair      flops on error_clk              511  error_clk gate open              47.292    0.000   92.768   1.202  gated
    chain_node     up_rdata_out                     32  every cycle                     100.000  100.000  100.000   0.192  every cycle
    chain_node     dn_*_out (hop)                   52  every cycle                     100.000  100.000  100.000   0.295  every cycle
    enabled, all                                   990                                                              5.310
    =============  ============================  =====  ==============================  =======  =======  =======  ======  =============

Table 6: expected savings::

    =======  ==================================  ======  ========================================================================
    measure  item                                    mW  arithmetic
    =======  ==================================  ======  ========================================================================
    a        pending delays                       1.759  CLK 1.029 + 192 x 4.08 uW leaf - 8 x 6.6 uW gate
    a        pilot registers                      2.347  CLK 1.356 + 256 x 4.08 uW leaf - 8 x 6.6 uW gate
    a        reference words                      0.856  CLK 0.488 + 96 x 4.08 uW leaf - 3 x 6.6 uW gate
    a        chain request slots                  1.242  CLK 0.726 + 132 x 4.08 uW leaf - 3 x 6.6 uW gate
    a        bank-access request registers        0.387  CLK 0.233 + 41 x 4.08 uW leaf - 2 x 6.6 uW gate
    a        configuration fields                 0.354  CLK 0.214 + 36 x 4.08 uW leaf - 1 x 6.6 uW gate
    a        clock gating, all                    6.945  753 flops behind 25 gates
    b        correction macros, A_CLK term        1.292  196640 reads to 6145, the term falls with both enables' duties
    b        u_coef_bank.raw on coef_clk          0.505  128 flops 0.539 x (1 - 4.4 / 70.9 % gate open)
    b        coef_clk tree, macro and raw share   0.961  1.412 x 130 of 179 sinks x the same
    b        new correction registers            -0.062  320 flops loading 768 times each, behind 8 gates
    b        one read per line and group, all     2.697  access energy would give 5.047 for these reads
    c        tree, leaves only                   10.144  20.743 to 10.599: 464 buf_2, 247 buf_16, 215 dummy loads out
    c        tree, leaves and trunk              14.344  20.743 to 6.399: 660 buf_2, 47 buf_4, 4 buf_8, 215 dummy loads out
    d        downsizing, ceiling                  0.339  internal: 2269 repair buffers 0.285, 1063 logic cells above size 1 0.054
             all, leaves only, less overlap      18.103  a + b + c + d - 2.023 counted twice, 5.37 needed
    =======  ==================================  ======  ========================================================================

    tree model against sign-off, buf_16 internal power: 0.994

Expected savings
----------------

Each measure of the plan gets its saving in sign-off's terms on the whole
workload run, from the line of the tables that supports it, before any
release 2.0 run. Table 6 gives the arithmetic.

(a) Clock gating of the rarely loading groups
    The candidates are the plan's: the pending delays, the pilot registers,
    the reference words, the chain node's request slots, the bank-access
    request registers and the configuration fields, 753 flip-flops. Table 5
    shows that each loads in under 0.6% of the cycles. A gated flip-flop
    saves its clock pin (table 5, ``CLK mW``, 4.046 mW for all of them) and
    its share of a ``buf_16`` leaf, since the gated groups get leaves of
    their own behind the gate: the ``clk_core_regs`` leaves draw 10.695 mW
    for 2,622 flip-flops, 4.08 uW each (tables 3a and 6), so 3.07 mW. Each gate
    costs 6.6 uW, what the correction banks' gate draws today, and 25 gates
    take 0.17 mW. This gives 6.95 mW. The active delays (1.02 mW of clock
    pins) stay ungated, as the design review requires, and
    ``init_count`` (8 flip-flops, 0.05 mW) is left with the flags that hold
    fewer than 8 bits. The sequence check loads in 93% of symbol cycles and
    the chain node's answer and hop registers in every cycle, so none of
    them is a candidate.

(b) One correction read per line and group
    The correction macros draw 1.531 mW, of which 1.292 mW is the ``A_CLK``
    term (table 3c). The timer weighs it with the clock's rate and both
    enables' duties, so a 32-fold cut in reads (196,640 to 6,145) removes
    nearly all of it. The raw read registers (``u_coef_bank.raw``, 128
    flip-flops, 0.539 mW) and the ``coef_clk`` tree's share for the macros
    and those registers (1.412 mW times 130 of 179 sinks) follow the gate,
    which opens in 4.4% of the cycles instead of 70.9%: 0.505 and 0.961 mW.
    ``coef_c8`` and ``coef_sum_c8`` still take a word every tone and are
    counted as they are. The new registers (8 lines of a 32-bit correction,
    a 7-bit group tag and a valid bit, 320 flip-flops) load 768 times each
    in the run behind 8 gates and cost 0.06 mW. This gives 2.70 mW. On the
    ungated clock with hold multiplexers instead, the 320 flip-flops would
    draw about 3.3 mW (6.2 uW clock pin and 4.1 uW leaf each), more than
    the measure saves, so they must be gated. The 8-to-1 selection and the
    tag compare are not counted. The bank read multiplexers that they
    replace draw 0.134 mW today (table 2, ``u_coef_bank`` logic). In a data
    symbol the correction macros draw 2.85 mW and the ``coef_clk`` tree
    1.85 mW (table 4), so the measure weighs more in the field than on the
    bench.

(c) The clock tree built for power
    Every one of the 711 tree buffers is ``sg13g2_buf_16`` and, with the
    215 dummy loads, they draw 20.74 mW (table 3a). We model a tree that
    keeps today's topology without the dummy loads and gives every buffer,
    from the leaves up, the smallest kit buffer from ``buf_2`` up whose
    output slew at its load stays within 120 ps (the limit is 150 ps at the
    typical corner). Each load is taken from the net's switching power, less
    the input capacitance that smaller children and the removed dummy loads
    give back, and the internal power is the typical Liberty's at that load
    and 120 ps on the input. The model gives 0.994 of sign-off's internal
    power for today's buffers. With the leaves alone made smaller (464
    ``buf_2``), the tree draws 10.60 mW, 10.14 mW less. With the trunk too
    (660 ``buf_2``, 47 ``buf_4``, 4 ``buf_8``) it draws 6.40 mW, 14.34 mW
    less. We count the first figure. The second needs the partition's
    insertion delay and its mean register latency (1.48 ns within 0.05 ns
    where the outline stays) to hold with ``buf_2`` in the trunk, which the
    model does not time. The flip-flops' clock pin energy is flat between
    70 and 120 ps of slew in the Liberty, so the slower edge costs nothing
    that we count.

(d) Downsizing after routing
    The 2,269 repair buffers draw 1.62 mW, but only 0.285 mW of it inside
    the buffers, and the 1,063 logic cells above size 1 have 0.054 mW of
    internal power (table 3d and table 2). The switching of their nets
    stays whatever their size, so 0.34 mW is a ceiling and we expect less
    than half of it.

Together, less the 2.02 mW that two measures would save twice (gating and
the smaller leaves on the same leaves, the correction read and the smaller
tree on the same ``coef_clk`` buffers), the measures give about 18.1 mW
against the 5.37 mW needed. Gating alone or the smaller leaves alone would
reach 47.7 mW on sign-off's figure.

Where the plan's estimates differ
---------------------------------

- SRAMs. The plan puts 13 to 16 mW of the partition in its SRAMs from the
  access count. Counting the probe's accesses at the Liberty's energies
  gives 12.60 mW, the same order, but sign-off measures 3.77 mW (7% of the
  partition). The timer counts a read only in the share of ``A_CLK`` edges
  that the product of the enables' average duties gives: for a correction
  bank, 0.358 x 0.354 of 100.2 million edges a second, where ``A_MEN`` is in
  fact high on half of the gated edges (0.358 of all cycles over 0.709 with
  the gate open). The correction read therefore saves 2.70 mW of sign-off's
  figure, not the 5.05 mW that the correction banks draw by access energy.
- Gating. The design review put the remaining enabled flip-flops, about
  940, at no more than 4.4 mW. Table 5 counts 990 enabled flip-flops, of
  which 753 are candidates, and they give 6.95 mW, because sign-off counts
  each clock pin at about twice one Liberty group's energy and because
  each gated flip-flop also takes its share of a ``buf_16`` leaf.
- The clock tree. The plan gives no figure for it. It is the largest
  measure by far, and the one that the field sees in full, since the clock
  runs in every cycle of every symbol.

What was not checked
--------------------

- Glitch power is left out, because sign-off's activity comes from a run
  without cell delays.
- The tree model is untimed. Skew, insertion delay, the mean register
  latency and the hold paths of a tree of small buffers are not known, and
  the tree builder may need more buffers or dummy loads than the model's
  topology.
- The logic that the correction registers add (the 8-to-1 selection, the
  tag compare and the gate enables) is not estimated, and neither is the
  area that it takes.
- The clock pin and ``A_CLK`` terms are recomputed at one input slew of
  70 ps. The check on flip-flops whose data never moves gives 0.971 of
  sign-off's figure.
- Only symbols 0 and 2 were run through sign-off on a window. The probe
  counts the same tones, SRAM reads and error writes in every sync symbol,
  the last sync symbol of a window adding 1,024 correction writes, and the
  run's last data symbol adds the read-back's 32 reads.
- The estimates follow sign-off's counting of clock pins and SRAM
  conditions. If the timer's counting changes, so do the figures, the
  measured and the expected alike.
- The top's own 15.9 mW is not split here.

Runs
----

The runs below were made in the development build, one after another, on
8 threads for the flow and 6 to 8 for sign-off. Run names follow the run
table (``runs/runs.csv``).

Clock tree on release 1.0's placement (q1, q2)
    Before any RTL change we built the tree again on release 1.0's placed
    partition with ``sg13g2_buf_4`` (q1) or ``sg13g2_buf_2`` (q2) leaves,
    an ``sg13g2_buf_8`` trunk and no dummy loads, and estimated power at the
    typical corner with release 1.3's workload activity on placement
    parasitics (``make power-estimate``). The estimate read 53.5 mW on
    release 1.0's own tree against sign-off's 53.07 mW, so it tracks
    sign-off within 1%. The tree's power fell from 21.0 to 9.4 mW (q1) and
    8.3 mW (q2). The mean register latency at the slow corner rose from
    1.883 to 1.941 ns (placement estimate), which is 0.06 ns later.

The first placement and the outline (q3)
    ``scripts/outline_rule.tcl`` on the first release 2.0 placement read
    492,405 um2 of cells (5,458 um2 of them spares), 51.18% of the core less
    SRAMs, and 56.04% after release 1.0's growth of 1.095. That is above
    52.5%, so the outline, pins and pin order stay and the top's release
    1.3 layout is merged again. The same rule on release 1.0's placement
    reads 48.34% and 52.93%, and keeps release 1.0's outline too. The final
    utilization came out lower than the rule's figure (table below),
    because the new tree is smaller than release 1.0's.

Gated groups and the mean register latency (q3 to q10)
    With 35 new clock gates the tree builder hung every gate on a tree of
    its own from the root and padded the register tree with 41 delay
    buffers to balance them. The mean register latency rose by 0.37 ns
    (2.257 ns against 1.883 ns at the tree, placement estimate), while the
    top is balanced to release 1.3's 1.486 ns (routed). Flags that we tried
    on the same placement did not help: ``-no_insertion_delay`` (spread
    2.2 ns), macro clustering (2.282 ns), ``-delay_buffer_derate`` 0 and
    0.5 (no change), and buffers every 150 or 200 um (2.326 and 2.127 ns).
    The cause is the builder's balancing, so the small gates (at most 64
    flip-flops) are now taken off the tree before it is built and hung
    afterwards on the register tree by ``flow/scripts/gate_clocks.tcl``,
    each through a buffer of its own, at the branch that brings its
    flip-flops to the target. With an ``sg13g2_buf_8`` trunk that gave
    2.000 ns, and with an ``sg13g2_buf_16`` trunk 1.914 ns. We kept the
    ``sg13g2_buf_16`` trunk: it costs about 3.5 mW against the buf_8 one,
    well inside the goal.

r1: first routed release 2.0 (first RTL patch)
    The first RTL patch held the correction per line with a (line, group)
    tag. Sign-off on its routed partition passed slack, electrical, DRC,
    LVS and frozen, and drew 39.09 mW. It failed the grid and IR checks on
    704 supply pins of the spare islands, since ``global_connect`` passes
    over dont_touch cells; the islands are now joined to VDD and VSS where
    they are placed. The tag's clear and compare terms then failed the
    partition's mutant bar (13 of 20 in control logic), so the patch was
    changed to read the bank on the first tone of each line and group in
    a good symbol (``eco/README.rst``, Release 2.0).

r2: final RTL, gated groups at the register mean less 0.1 ns
    The routed mean register latency with the gated groups aimed at the
    register mean was 1.539 ns; aimed 0.1 ns early it was 1.521 ns, within
    0.05 ns of 1.486 ns. Sign-off::

        SIGNOFF FAIL tone_partition_power (not signed off): 29 passed; failed: gatesim, slack, record
        fail hold/func/slow_1p08V_125C: -0.017193 ns (at least 0), u_delay_regs.active[16]$_DFFE_PN0P_/Q
          to u_pilot.g_pilot[2].value[18]$_DFF_PN0_/SCD; 2 of 7766 endpoints miss

    Power was 38.58 mW. The gate-level run was stopped by us by mistake
    (a process of it was taken for one of ours), and the record row was
    not yet written. ``make clock-skew`` read 0.703 ns in the partition and
    0.909 ns across the block, above 0.6 and 0.8 ns, with a gated group of
    pending delays latest and the error path's registers earliest. One gate
    had been put on a branch 0.35 ns late for want of a better one near it.

r3 and r4: gated groups timed again
    After all gates hang on the tree, each group is timed again and moved.
    In r3 the rounds moved gates to branches far from them, where the wire
    changed their delay, and did not converge (spread 0.651 ns at the
    tree); r3 was stopped before sign-off. In r4 a group moves only to a
    branch within 300 um and only when the estimate improves by 0.03 ns:
    10 moves, then 1, and a spread of 0.383 ns at the tree. Sign-off of
    r4::

        SIGNOFF FAIL tone_partition_power (not signed off): 30 passed; failed: slack
        fail hold/func/slow_1p08V_125C: -0.10235 ns (at least 0), u_delay_regs.active[109]$_DFFE_PN0P_/Q
          to u_pilot.g_pilot[3].value[13]$_DFF_PN0_/SCD; 2 of 7766 endpoints miss, by 0.1999 ns in all

    The hold row was added to ``signoff/pending`` after the run had read the
    list, so the run says FAIL where the listed miss now gives OPEN. The
    routed skew did not follow the tree's estimate: ``make clock-skew`` read
    0.690 ns (partition) and 0.887 ns (block), with g_pilot[3] latest. The
    gated groups hang on the register tree through buffers whose wires
    reach up to 300 um, and the placement estimate reads those short, so
    the late group is late by routed wire that the flow did not see. Its
    scan data inputs are the two hold misses. The mean register latency
    (views) is 1.515 ns. ``make flat-timing`` reads func setup -0.050 ns from
    ``u_part0`` to the top's superframe counter and shift hold -0.079 ns at
    the slow corner. Eight islands lost their free reset load to repair after
    the tree (``make spare-field``). These four items are open and listed.

r5: a buffer behind each gate
    The clock path of g_pilot[3] in r4, from the routed parasitics::

        clkbuf_gate_tap_u_pilot_g_pilot_3__u_gate_u_cell/X (sg13g2_buf_4)   0.148 pF  slew 0.250  0.288 ns
        u_pilot.g_pilot[3].u_gate.u_cell/GCLK (sg13g2_slgcp_1)             0.114 pF  slew 0.715  0.734 ns
        clkbuf_gate_2_u_pilot_g_pilot_3__u_gate_u_cell/X (sg13g2_buf_4)    0.111 pF  slew 0.199  0.536 ns

    The gate cell drove its four leaf buffers over 114 fF of wire, so its
    output slew was 0.7 ns and the group came 0.35 ns later than the
    estimate at the tree. Each gate with more than one leaf now drives them
    through an ``sg13g2_buf_16`` beside it, and the gated groups get four
    rounds of timing instead of two. Run r5 took this tree on r4's placement
    (RTL without the reset fix, so it has no sign-off): ``make clock-skew``
    read 0.432 ns in the partition (r4: 0.690 ns), latest g_pilot[7] and
    earliest the current reference word, and the mean register latency of
    the views was 1.489 ns (r4: 1.515 ns, target 1.486 ns).

    In r5 nine islands still had no free reset or scan_en load within
    100 um on the final database. All 59 buffers that make those loads were
    still in place, but at island p12, for example, the buffer's net no
    longer reached a reset pin: it drove another such buffer 164 um away,
    and a net without a reset pin on it is no free reset load. Repair after
    the tree had rebuffered the first nets, and the second pass split them
    again into chains. The buffers and their nets are now kept from the
    resizer (dont_touch), and a net is split from 80 um so that
    legalization cannot push a load past 100 um.

r6: the RTL with its reset fix, buffered gates and kept spare loads
    Run r6 is the first full run of the RTL with the gates open during
    reset, with the buffered gates and the kept spare-load buffers. Its
    partition skew was 0.372 ns and the block's 0.594 ns (``make
    clock-skew``), the mean register latency 1.499 ns, every island had
    its free loads, and hold passed at every corner (fast +0.055 ns, slow
    +0.172 ns). Sign-off passed gate-level runs, DRC, LVS, mutants and the
    three lockstep faults, at 38.62 mW::

        SIGNOFF FAIL tone_partition_power (not signed off): 28 passed; failed: grid, ir, slack, record
        fail setup/func/slow_1p08V_125C: -0.065239 ns (at least 0), tin_valid to u_delay_regs.delay_c0[4]$_DFF_P_/D;
          2 of 7767 endpoints miss, by 0.0997 ns in all
        fail pins: 102 supply pins are on no net of their kind (global_connect ties cells that were added late)

    The supply pins are the 51 spare-load buffers, which global_connect
    passes over now that they are dont_touch; they are now joined where
    they are made. The setup miss is the tone input path into the delay
    of the incoming tone (``delay_c0``), which the flow read at +0.08 ns on
    its own routed parasitics. Its flip-flops sat 0.14 ns ahead of the mean
    register arrival, to which the input budget is referred, and their
    outputs have over a nanosecond to spare (worst +1.15 ns into the
    rotation generator), so their clock now comes through one
    ``sg13g2_buf_4`` more, added after the tree, and repair after the tree
    and at global route works to a setup margin of 0.1 ns.

    ``make flat-timing`` with r6's partition and the kept top missed func
    setup by 0.253 ns, from ``u_part0``'s ``in_sym`` through ``pos_sym`` into
    the top's superframe counter::

        u_part0/u_input.in_sym$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.178 pF  slew 1.126  1.118 ns
        u_part0/output3424/X (sg13g2_buf_1)                     0.048 pF  slew 0.316  0.625 ns
        ... about two dozen gates of the counter's increment ... 9.193 ns arrival, 8.940 ns required

    The top's increment chain takes 4.57 ns of the 4.25 ns (0.6 of the
    period) that the partition's constraints leave it. Release 1.3 passed
    flat timing (+0.058 ns) with its own partition, and r4 missed by
    0.050 ns on the same path. The top is kept,
    so the partition's repair now reads a flow-only constraint file
    (``flow/tone_partition_power/repair.sdc``) that asks ``pos_*`` for 0.75
    of the period. Sign-off keeps the partition's own budget. The other
    flat items passed: hold +0.040 ns (fast), shift setup +14.06 ns, shift
    hold +0.040 ns.

After, by kind
--------------

Sign-off of r4 against release 1.3's clean run (``e77ca89``), whole
workload run, typical corner:

=================  ==========  ==========  ========
figure (mW)        release 1.3 release 2.0 saving
=================  ==========  ==========  ========
total              53.07       38.63       14.44
clock              20.79       11.10       9.69
sequential         20.84       17.23       3.61
combinational      7.67        7.83        -0.16
macro              3.77        2.46        1.31
internal           40.09       27.56       12.53
switching          12.97       11.06       1.91
leakage            0.008       0.007       0.001
=================  ==========  ==========  ========

The goal of 47.7 mW is met by 9.1 mW. The expected savings were 6.95 mW
(gating), 2.70 mW (correction read) and 10.14 mW (leaves only, trunk kept)
less 2.02 mW counted twice, 17.8 mW without downsizing. The measured 14.44 mW
is lower, because the trunk kept ``sg13g2_buf_16`` for the latency target,
the gated groups' own leaves and taps add 164 ``sg13g2_buf_4`` (about
1.7 mW at the tree's estimate), and the sequence check's flip-flops and the
new held corrections draw on the free clock where the model gated them
ideally. We did not split r4 by measure, by unit or by symbol type, and
made no downsizing run; those tables are open.

The top's sign-off with r4's views (run tr4) reads 170.41 mW for the block
against the goal of 207.0 mW and release 1.3's 228.19 mW, top setup
+0.061 ns and hold +0.103 ns, and no cell added or net rerouted against
release 1.3's top::

    SIGNOFF FAIL symbol_aligner_power (not signed off): 29 passed; failed: gatesim, levels
    fail final/test=breaks: fails from seed1, seed2, seed3: BENCH FAIL 161608.8 ns breaks:
      P0 line 0 tone 1 symbol 0: y = (-10490, 9703), expected (7692, 12042)

Seven block bench runs fail on both netlists, from tone 1 of the first
symbol on, in every partition. They are the runs with random start values
(seeds 1 to 3), and the block RTL fails the same way when run with them, so
the netlists are not the cause. A probe of the partition's pipeline in that
run showed the correction path correct (the held word equals the bank word)
and the pending delays holding random values (``e7b911`` for line 1 where
release 1.3 holds 0), so every rotated tone but tone 0 was wrong. The
partition's synchronized reset can start low in a two-state simulation with
random start values, and then it never falls. Release 1.3's pending delays
sat on the free clock and took their reset at the first edge. Behind a
closed gate they see no edge at all, so they keep their start values. The
same holds for every gated group with a reset (pilot values, reference
words, amplitude and pilot tone fields, the init count). The partition's own
bench and the lockstep run drive the reset high first and then low, which
gives a reset edge, so they missed it.

The RTL fix (``eco/power.patch``) opens each of those gates while the reset
is asserted. On the block RTL the seven runs then pass for seeds 1 to 3
(24 runs of the eight affected tests). In silicon the asynchronous reset
needs no clock, so the fix changes only when the gates pass a clock during
reset.

Not checked
-----------

- No clean ``make signoff`` of release 2.0 was made; every figure here is
  from the development build.
- The windowed data and sync symbol runs were made for release 1.3 only.
