Power of release 1.7 over the workload window
=============================================

This record breaks down the power of the window runs base18-rxa_carrier (a whole sign-off),
base18-rxa_top and base18-rxa_top_b1k (power, IR and goals) on the layouts of release 1.7 (commit
471a9b8), at the typical corner in the functional mode with the activity of the bench's workload
test averaged over the bench's workload window, 53.817 to 187.150 us. rxa_top draws 81.30 mW and
rxa_top_b1k draws 74.18 mW, and each rxa_carrier 12.60 mW.

Beside it stand the figures of the release run release-10 (make signoff in a clean clone of
471a9b8), which average the whole workload run of 187.15 us on the same layouts.

The record was generated from these runs, and you regenerate it with::

    python3 scripts/power_record.py --release 1.7 --source 'the window runs base18-rxa_carrier (a whole sign-off), base18-rxa_top and base18-rxa_top_b1k (power, IR and goals) on the layouts of release 1.7 (commit 471a9b8)' --whole /var/cache/frascati-rxa/rel17/build/signoff --whole-source 'the release run release-10 (make signoff in a clean clone of 471a9b8)' --output runs/power-1.7-window.rst build/base18 > runs/power-1.7-window.rst

The script reads each level's report.json, power/instances.tsv, activity/activity.tcl,
power/mode.sdc and power/clocks.log, and traces the clock trees through layout/final.odb in
OpenROAD. Every power figure below is the sign-off's own per-instance power (internal, switching and
leakage), summed, except the SRAM access, which the configuration adds to each SRAM instance
(``[power] macro_mw``), and the partitions, which each top counts with the partition's own run.

Power by level and kind
-----------------------

===========  =================  ===========  ==============  =============  ===========  ==============  =================  ===========  ==============
Kind         rxa_carrier cells  window (mW)  whole run (mW)  rxa_top cells  window (mW)  whole run (mW)  rxa_top_b1k cells  window (mW)  whole run (mW)
===========  =================  ===========  ==============  =============  ===========  ==============  =================  ===========  ==============
clock tree                 362        1.982           1.954           1522       13.448          13.489                805        6.255           6.277
registers                 1582        4.411           4.192           4272        8.685           8.572               2100        3.984           3.911
logic                    16590        2.491           2.297          12589        1.298           1.235               7422        0.799           0.757
SRAM macros                  1        2.927           2.451             16        0.999           0.927                  4        3.284           2.946
SRAM access                           0.790           0.938                       6.464           6.096                           9.456           9.036
partitions                   0        0.000           0.000              4       50.403          47.329                  4       50.403          47.329
total                                12.601          11.832                      81.297          77.648                          74.180          70.257
===========  =================  ===========  ==============  =============  ===========  ==============  =================  ===========  ==============

SRAM macros is what the analysis gives the SRAM instances, and SRAM access is what the configuration
adds for the accesses that the analysis leaves out (the plan, section SRAM access power): 0.790 mW
to the SRAM of rxa_carrier (0.938 mW over the whole run); 0.404 mW to each of the 16 SRAMs of
rxa_top (0.381 mW over the whole run); 2.364 mW to each of the 4 SRAMs of rxa_top_b1k (2.259 mW over
the whole run). Each top counts its 4 partitions at 12.601 mW each, the figure of the partition's
run over the window (11.832 mW over the whole run). The clock tree is every cell that the trace
below passes from a clock port to a clock pin. The divider registers are counted as registers, as
the sign-off counts them, and fill and tap cells are left out of the counts.

The tops' own cells and SRAMs, with the SRAM access, draw rxa_top 30.89 mW and rxa_top_b1k 23.78 mW
over the window.

The sums of the runs were held against report.json. Every figure agrees to rounding (relative 1e-14
at most), except clock_power_mw at rxa_top (+0.0087 mW, 0.07%) and combinational_power_mw at rxa_top
(-0.0087 mW, 0.67%) and clock_power_mw at rxa_top_b1k (+0.0059 mW, 0.09%) and combinational_power_mw
at rxa_top_b1k (-0.0059 mW, 0.73%) for the reason given below.

.. code-block:: text

   rxa_carrier                 report.json         summed difference relative
   power_mw                        12.6006        12.6006    +0.0000  0.0e+00
   internal_power_mw                9.0413         9.0413    +0.0000  0.0e+00
   switching_power_mw               2.7657         2.7657    +0.0000  0.0e+00
   leakage_power_mw                 0.0036         0.0036    +0.0000  0.0e+00
   clock_power_mw                   1.9818         1.9818    +0.0000  0.0e+00
   sequential_power_mw              4.4107         4.4107    +0.0000  0.0e+00
   combinational_power_mw           2.4907         2.4907    +0.0000  0.0e+00
   macro_power_mw                   3.7173         3.7173    +0.0000  2.4e-16
   workload_energy_nj           1,680.0742     1,680.0742    +0.0000  0.0e+00

.. code-block:: text

   rxa_top                     report.json         summed difference relative
   power_mw                        81.2971        81.2971    +0.0000  1.0e-15
   internal_power_mw               18.3315        18.3315    -0.0000  7.8e-16
   switching_power_mw               6.0895         6.0895    +0.0000  0.0e+00
   leakage_power_mw                 0.0096         0.0096    +0.0000  0.0e+00
   clock_power_mw                  13.4398        13.4485    +0.0087  6.5e-04
   sequential_power_mw              8.6854         8.6854    +0.0000  0.0e+00
   combinational_power_mw           1.3066         1.2978    -0.0087  6.7e-03
   macro_power_mw                  57.8654        57.8654    -0.0000  1.0e-14
   workload_energy_nj          10,839.5535    10,839.5535    +0.0000  1.0e-15

.. code-block:: text

   rxa_top_b1k                 report.json         summed difference relative
   power_mw                        74.1803        74.1803    +0.0000  1.9e-16
   internal_power_mw               11.0442        11.0442    -0.0000  4.8e-16
   switching_power_mw               3.2711         3.2711    +0.0000  0.0e+00
   leakage_power_mw                 0.0065         0.0065    +0.0000  0.0e+00
   clock_power_mw                   6.2492         6.2551    +0.0059  9.4e-04
   sequential_power_mw              3.9841         3.9841    +0.0000  0.0e+00
   combinational_power_mw           0.8048         0.7989    -0.0059  7.3e-03
   macro_power_mw                  63.1422        63.1422    -0.0000  2.0e-15
   workload_energy_nj           9,890.6484     9,890.6484    +0.0000  1.8e-16

Some figures do not add up as their names suggest:

- At rxa_top, power_mw and macro_power_mw hold the partitions and the SRAM access, but
  internal_power_mw, switching_power_mw and leakage_power_mw hold only the top's own cells, so the
  three sum to 24.43 mW and not to power_mw.
- The traced clock tree of rxa_top has 4 cells that the sign-off's clock group lacks (0.009 mW,
  ``output67322``, ``u_clock_gen/u_div4_out_mux/max_length69210``,
  ``u_clock_gen/u_div4_out_mux/max_length69211``, ``u_clock_gen/u_div4_out_mux/u_cell``). Cells
  behind a divider register up to a port, such as the exported clock's mux and buffers, carry data
  to the timer, so its clock_power_mw leaves them out and counts them as logic.
- At rxa_top_b1k, power_mw and macro_power_mw hold the partitions and the SRAM access, but
  internal_power_mw, switching_power_mw and leakage_power_mw hold only the top's own cells, so the
  three sum to 14.32 mW and not to power_mw.
- The traced clock tree of rxa_top_b1k has 2 cells that the sign-off's clock group lacks (0.006 mW,
  ``output18689``, ``u_clock_gen/u_div4_out_mux/u_cell``). Cells behind a divider register up to a
  port, such as the exported clock's mux and buffers, carry data to the timer, so its clock_power_mw
  leaves them out and counts them as logic.
- The activity is counted over the bench's workload window, 53.817 to 187.150 us (133.33 us), and
  not over the whole run of 187.15 us, so reset, configuration and the carriers' lock are left out.
  workload_energy_nj is power_mw times the window's 133.33 us.

Launch clocks of the frame banks at rxa_top
-------------------------------------------

Each of the 16 frame-bank wrappers of rxa_top launches its 75 input registers on the falling edge
through an inverter and the launch mux (``u_launch_clk_mux``). The launch side is the mux with every
tree cell from its output to the registers' clock pins, and the wrapper's own cells that feed the
mux: the hook buffer at the end of the shared tree, the pad buffers after it and the inverter. A
clock gate ahead of the inverter stops all of them while the bank is idle. The pads that carry the
inverted clock on to the macro mux's test input are listed apart, because the macro side keeps an
ungated clock. The registers' own power is given for comparison and is not in the launch side. The
launch clocks also reach 15 scan lockup latches, counted with the registers.

===========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========
Bank         Feed cells  Feed (mW)  Mux and tree cells  Mux and tree (mW)  Window (mW)  Whole run (mW)  Registers  Registers (mW)  Macro-side pads  Pads (mW)
===========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========
u_bank_c0_0           8      0.032                  20              0.465        0.496           0.496     75 + 1           0.330                5      0.014
u_bank_c0_1           3      0.015                  19              0.448        0.463           0.463     75 + 1           0.330                5      0.015
u_bank_c0_2           2      0.012                  18              0.424        0.436           0.436     75 + 1           0.336                5      0.016
u_bank_c0_3           6      0.025                  20              0.463        0.488           0.488     75 + 1           0.336                6      0.018
u_bank_c1_0           7      0.029                  17              0.417        0.446           0.446     75 + 1           0.331                5      0.016
u_bank_c1_1           7      0.028                  19              0.447        0.475           0.475     75 + 1           0.331                5      0.015
u_bank_c1_2           6      0.025                  18              0.424        0.449           0.449     75 + 1           0.336                5      0.016
u_bank_c1_3          10      0.037                  17              0.415        0.452           0.452     75 + 1           0.336                5      0.015
u_bank_c2_0           2      0.013                  18              0.427        0.440           0.440     75 + 1           0.330                5      0.016
u_bank_c2_1           2      0.012                  21              0.490        0.502           0.502     75 + 1           0.330                6      0.017
u_bank_c2_2           2      0.012                  18              0.426        0.438           0.438     75 + 1           0.337                6      0.018
u_bank_c2_3           2      0.013                  17              0.413        0.426           0.426     75 + 1           0.337                5      0.015
u_bank_c3_0           3      0.016                  19              0.442        0.458           0.458     75 + 1           0.331                5      0.015
u_bank_c3_1           8      0.031                  17              0.413        0.443           0.443     75 + 1           0.330                5      0.016
u_bank_c3_2           6      0.024                  18              0.423        0.447           0.447     75 + 1           0.335                6      0.018
u_bank_c3_3           7      0.027                  15              0.379        0.406           0.406     75 + 0           0.335                5      0.015
total                81      0.350                 291              6.915        7.266           7.266  1200 + 15           5.328               84      0.254
===========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========

The launch side of the 16 banks draws 7.27 mW over the window (0.406 to 0.502 mW a bank) and 7.27 mW
over the whole run, 54% of the traced clock tree of rxa_top (13.45 mW) and 24% of the top's own
30.89 mW.

Launch clocks of the frame banks at rxa_top_b1k
-----------------------------------------------

Each of the 4 frame-bank wrappers of rxa_top_b1k launches its 77 input registers on the falling edge
through an inverter and the launch mux (``u_launch_clk_mux``). The launch side is the mux with every
tree cell from its output to the registers' clock pins, and the wrapper's own cells that feed the
mux: the hook buffer at the end of the shared tree, the pad buffers after it and the inverter. A
clock gate ahead of the inverter stops all of them while the bank is idle. The pads that carry the
inverted clock on to the macro mux's test input are listed apart, because the macro side keeps an
ungated clock. The registers' own power is given for comparison and is not in the launch side. The
launch clocks also reach 3 scan lockup latches, counted with the registers.

==========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========
Bank        Feed cells  Feed (mW)  Mux and tree cells  Mux and tree (mW)  Window (mW)  Whole run (mW)  Registers  Registers (mW)  Macro-side pads  Pads (mW)
==========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========
u_store_c0           3      0.020                  23              0.610        0.630           0.630     77 + 1           0.355                9      0.027
u_store_c1           3      0.020                  20              0.533        0.553           0.553     77 + 1           0.357                6      0.018
u_store_c2           2      0.017                  18              0.480        0.497           0.497     77 + 1           0.357                7      0.021
u_store_c3           3      0.018                  17              0.474        0.492           0.492     77 + 0           0.356                5      0.014
total               11      0.075                  78              2.096        2.172           2.172    308 + 3           1.425               27      0.079
==========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========

The launch side of the 4 banks draws 2.17 mW over the window (0.492 to 0.630 mW a bank) and 2.17 mW
over the whole run, 35% of the traced clock tree of rxa_top_b1k (6.26 mW) and 9% of the top's own
23.78 mW.

Largest items of rxa_top's own power
------------------------------------

The top's own power by unit and kind, with units that differ only in their index in one row and the
launch side of the frame banks apart from the rest of their clock tree. The partitions are left out.
Share is of the top's own 30.89 mW over the window.

===================  =======================  =====  ===========  ==============  =====
Unit                 Kind                     Units  Window (mW)  Whole run (mW)  Share
===================  =======================  =====  ===========  ==============  =====
u_bank_c*_*          clock tree, launch side     16        7.266           7.266  23.5%
u_bank_c*_*          SRAM access                 16        6.464           6.096  20.9%
u_bank_c*_*          registers                   16        5.710           5.670  18.5%
(shared clock tree)  clock tree                   1        4.059           4.058  13.1%
u_bank_c*_*          SRAM macros                 16        0.999           0.927   3.2%
(top level)          logic                        1        0.864           0.831   2.8%
u_bank_reader_c*_*   registers                    8        0.825           0.785   2.7%
u_ref_timer          registers                    1        0.600           0.598   1.9%
u_bank_writer_c*_*   registers                    8        0.557           0.543   1.8%
u_bank_c*_*          clock tree                  16        0.529           0.537   1.7%
u_bank_reader_c*_*   clock tree                   8        0.525           0.529   1.7%
u_out_stage          registers                    1        0.358           0.334   1.2%
20 other items                                             2.140           2.145   6.9%
===================  =======================  =====  ===========  ==============  =====

Largest items of rxa_top_b1k's own power
----------------------------------------

The top's own power by unit and kind, with units that differ only in their index in one row and the
launch side of the frame banks apart from the rest of their clock tree. The partitions are left out.
Share is of the top's own 23.78 mW over the window.

===================  =======================  =====  ===========  ==============  =====
Unit                 Kind                     Units  Window (mW)  Whole run (mW)  Share
===================  =======================  =====  ===========  ==============  =====
u_store_c*           SRAM access                  4        9.456           9.036  39.8%
u_store_c*           SRAM macros                  4        3.284           2.946  13.8%
u_store_c*           registers                    4        2.483           2.434  10.4%
(shared clock tree)  clock tree                   1        2.415           2.415  10.2%
u_store_c*           clock tree, launch side      4        2.172           2.172   9.1%
u_store_c*           clock tree                   4        1.013           1.017   4.3%
u_ref_timer          registers                    1        0.585           0.583   2.5%
(top level)          logic                        1        0.527           0.509   2.2%
u_out_stage          registers                    1        0.360           0.336   1.5%
u_align_ctrl         registers                    1        0.332           0.336   1.4%
u_ref_timer          clock tree                   1        0.293           0.293   1.2%
u_align_ctrl         clock tree                   1        0.201           0.220   0.8%
15 other items                                             0.658           0.633   2.8%
===================  =======================  =====  ===========  ==============  =====

Power by unit
-------------

A unit is a module instance at the level's top, taken from the instance names. A clock tree cell
belongs to the unit whose clock pins it alone feeds, and to the shared tree otherwise, except that
each frame bank holds its whole launch side. Units that differ only in their index are summed in one
row, with the smallest and largest unit beside it. Figures are in mW over the window.

rxa_top:

===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Access  Partition  Total  Least   Most
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
u_carrier*               4                                                  50.40  50.40  12.60  12.60
u_bank_c*_*             16        7.79       5.71   0.05  1.00    6.46             21.02   1.26   1.36
(shared clock tree)      1        4.06                                              4.06
u_bank_reader_c*_*       8        0.52       0.82   0.22                            1.57   0.17   0.22
(top level)              1                   0.16   0.86                            1.03
u_ref_timer              1        0.32       0.60   0.10                            1.01
u_bank_writer_c*_*       8        0.32       0.56   0.01                            0.89   0.11   0.12
u_align_ctrl             1        0.29       0.33   0.02                            0.64
u_out_stage              1        0.07       0.36   0.03                            0.45
u_cfg_port               1        0.05       0.07   0.01                            0.14
u_clock_gen              1                   0.05   0.00                            0.05
u_reset_gen              1        0.02       0.02   0.00                            0.04
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====

rxa_top_b1k:

===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Access  Partition  Total  Least   Most
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
u_carrier*               4                                                  50.40  50.40  12.60  12.60
u_store_c*               4        3.19       2.48   0.19  3.28    9.46             18.60   4.59   4.75
(shared clock tree)      1        2.42                                              2.42
u_ref_timer              1        0.29       0.58   0.04                            0.91
(top level)              1                   0.08   0.53                            0.61
u_align_ctrl             1        0.20       0.33   0.01                            0.54
u_out_stage              1        0.07       0.36   0.02                            0.45
u_cfg_port               1        0.06       0.08   0.01                            0.15
u_clock_gen              1        0.01       0.05   0.00                            0.06
u_reset_gen              1        0.03       0.02   0.00                            0.05
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====

rxa_carrier:

===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  ====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Access  Partition  Total  Least  Most
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  ====
u_capture_buffer         1        0.26       0.84   0.06  2.93    0.79              4.88
u_farrow_interp          1        0.66       2.25   1.86                            4.76
u_sample_feeder          1        0.24       0.60   0.11                            0.94
(shared clock tree)      1        0.66                                              0.66
u_rate_loop              1        0.09       0.36   0.08                            0.53
(top level)              1                   0.04   0.37                            0.41
u_rx_capture             1        0.07       0.30   0.01                            0.38
u_carrier_regs           1        0.00       0.02   0.00                            0.02
u_rx_reset_sync          1                   0.01   0.00                            0.01
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  ====

Register groups and clock gating
--------------------------------

A register group is the registers of one unit with one bus name (``read_data[63:0]`` of
``u_bank_c0_0`` is one group). Its load rate is the share of its clock's cycles in which a register
takes a new value, the Q pin's toggle rate over the clock frequency, where the clock frequency is
half the toggle rate of the register's clock pin. A register that loads its own value does not
toggle, so the load rate is a lower bound of the enable's duty.

The expected saving of gating a group with one sg13g2_slgcp_1 is worked out as follows:

- The gate must open in every cycle that any register of the group loads, so it opens at least at
  the largest load rate of the group, and that rate is used.
- A register's clock power is its clock energy per cycle times its clock frequency, at most its
  internal power. The energy per cycle is the median over the run's registers of that cell whose Q
  never toggled (sg13g2_sdfrbpq_1 43.2 fJ, sg13g2_sdfrbpq_2 43.1 fJ at rxa_top). Note that this is
  about twice what the Liberty gives. The clock pin of sg13g2_sdfrbpq_1 has a table without a
  condition (21.2 fJ per cycle, rise plus fall at 0.1 ns) beside tables with one (19.0 to 21.4 fJ),
  and the power engine charges about their sum. An idle sg13g2_sdfrbpq_1 in the probe took 43.2 fJ
  per cycle, and 21.2 fJ on a copy of the Liberty without the unconditional table. The sign-off's
  figure falls by the whole amount when the clock stops.
- The leaf clock net is shared evenly among its sinks, and the group's share of its switching power
  is stopped while the gate is closed.
- The gate's own power is measured with the sign-off's power engine on the typical Liberty
  (``sg13g2_stdcell_typ_1p20V_25C.lib``), with its clock pin at the group's clock, its enable at the
  group's largest load rate, an input slew of 0.1 ns and the group's clock pins as its load. The
  switching of its clock pin's 4.98 fF on the leaf net is added.

The saving is (clock power + leaf net share) x (1 - load rate) - gate power. The scan lockup latches
(19 at rxa_top) are left out. Groups that differ only in their unit's index are summed in one row. A
clock marked fall reaches its registers through an inverter, so they take the falling edge. A gate
of the latch kind ahead of that inverter holds the enable from the rising edge before, so the enable
must be ready half a cycle earlier there. The largest families by expected saving:

rxa_top:

===================================  ============  ======  =========  ==========  =========  ========  ===========
Group                                Clock         Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
===================================  ============  ======  =========  ==========  =========  ========  ===========
``u_bank_c*_*/u_sram/wdata_q``       clk_ref fall      16       1024     4,476.6     0.0227    0.0417      5,019.2
``u_bank_c*_*/u_sram/addr_q``        clk_ref fall      16        128       571.5     0.0444    0.1250        527.8
``u_ref_timer/ref_time_gray``        clk_ref            1         64       319.3     0.0625    0.5000        179.6
``u_bank_reader_c*_*/sample``        clk_ref            8        256       542.2     0.3268    0.8186         77.1
``u_bank_writer_c*_*/write_enable``  clk_ref            8         16        91.3     0.0625    0.0625         74.6
``u_bank_reader_c*_*/read_enable``   clk_ref            8         16        91.6     0.0625    0.0625         74.5
``u_align_ctrl/fill_count``          clk_ref            1         11        58.4     0.0000    0.0000         69.6
``u_out_stage/out_data``             clk_div4           1        128       219.9     0.3372    0.6570         62.2
``u_align_ctrl/carrier``             clk_ref            1          8        42.6     0.0000    0.0000         57.0
``u_bank_reader_c*_*/select_index``  clk_ref            8         20        99.5     0.1002    0.2500         54.7
``u_bank_c*_*/read_load``            clk_ref           16         16        92.2     0.0625    0.0625         49.9
``u_bank_c*_*/u_sram/wen_q``         clk_ref fall      16         16        92.0     0.0625    0.0625         43.6
``u_bank_c*_*/u_sram/ren_q``         clk_ref fall      16         16        92.0     0.0625    0.0625         43.3
``u_bank_c*_*/u_sram/men_q``         clk_ref fall      16         16        96.3     0.1250    0.1250         28.2
``u_align_ctrl/sample_valid``        clk_ref            1          4        21.5     0.0000    0.0000         25.8
``u_align_ctrl/sample_frame``        clk_ref            1          4        21.1     0.0010    0.0010         25.6
``u_align_ctrl/lost``                clk_ref            1          4        21.1     0.0000    0.0000         25.2
``u_bank_c*_*/read_data``            clk_ref           16       1024       289.0     0.3632    0.6797         22.6
``u_bank_reader_c*_*/read_addr``     clk_ref            8         64        91.6     0.1245    0.5000         20.0
``u_clock_gen/stop_history``         clk_ref            1          3        17.2     0.0000    0.0000         16.6
121 other families                                    142       1415     1,265.2                              34.9
===================================  ============  ======  =========  ==========  =========  ========  ===========

rxa_top_b1k:

=================================  ============  ======  =========  ==========  =========  ========  ===========
Group                              Clock         Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
=================================  ============  ======  =========  ==========  =========  ========  ===========
``u_store_c*/u_sram/wdata_q``      clk_ref fall       4        256     1,139.5     0.0454    0.0831      1,350.1
``u_ref_timer/ref_time_gray``      clk_ref            1         64       306.6     0.0625    0.5000        174.7
``u_store_c*/u_sram/addr_q``       clk_ref fall       4         40       193.5     0.0719    0.2461        157.6
``u_align_ctrl/fill_count``        clk_ref            1         11        58.2     0.0000    0.0000         73.4
``u_out_stage/out_data``           clk_div4           1        128       221.3     0.3372    0.6570         62.5
``u_store_c*/read_data``           clk_ref            4        256       251.2     0.3631    0.6636         57.7
``u_store_c*/sample``              clk_ref            4        128       265.2     0.3372    0.6570         55.3
``u_align_ctrl/carrier``           clk_ref            1          8        42.7     0.0000    0.0000         52.4
``u_align_ctrl/lost``              clk_ref            1          4        21.1     0.0000    0.0000         25.9
``u_align_ctrl/sample_valid``      clk_ref            1          4        21.8     0.0000    0.0000         25.1
``u_align_ctrl/sample_frame``      clk_ref            1          4        21.2     0.0010    0.0010         24.7
``u_store_c*/even_q``              clk_ref            4        128       150.3     0.3632    0.6646         23.8
``u_store_c*/odd_q``               clk_ref            4        128       147.4     0.3631    0.6636         23.8
``u_store_c*/read_addr``           clk_ref            4         40        50.1     0.0999    0.5000         17.9
``u_clock_gen/stop_history``       clk_ref            1          3        19.6     0.0000    0.0000         16.5
``u_align_ctrl/state``             clk_ref            1          2        10.7     0.0000    0.0000         12.3
``u_cfg_port/bus_sel``             clk_div4           1          4         5.8     0.0522    0.0522          6.0
``u_reset_gen/u_ref_sync/stage1``  clk_ref            1          1         5.3     0.0000    0.0000          5.8
``u_reset_gen/u_ref_sync/stage2``  clk_ref            1          1         5.3     0.0000    0.0000          5.8
``u_cfg_port/lost_clear``          clk_div4           1          4         5.3     0.0000    0.0000          5.7
99 other families                                   129        879     1,019.9                              13.3
=================================  ============  ======  =========  ==========  =========  ========  ===========

rxa_carrier:

==================================================  ========  ======  =========  ==========  =========  ========  ===========
Group                                               Clock     Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
==================================================  ========  ======  =========  ==========  =========  ========  ===========
``u_farrow_interp/line``                            clk_div2       1        129       560.2     0.5010    0.5139        187.7
``u_farrow_interp/horner``                          clk_div2       1        120       534.8     0.4968    0.5115        176.7
``u_farrow_interp/coef``                            clk_div2       1        109       469.2     0.4824    0.5139        159.9
``u_farrow_interp/g_horner[*].mu_stage``            clk_div2       1         56        82.5     0.0549    0.1560         68.6
``u_rate_loop/time_gray``                           clk_ref        1         16        75.3     0.0625    0.5000         36.9
``u_farrow_interp/window_q``                        clk_div2       1         80       148.6     0.3354    0.6550         36.7
``u_farrow_interp/window_i``                        clk_div2       1         80       147.2     0.3366    0.6558         36.6
``u_capture_buffer/read_gray``                      clk_ref        1          9        40.9     0.0556    0.2500         30.8
``u_capture_buffer/g_write_sync[*].u_sync/stage1``  clk_ref        1          9        40.8     0.0556    0.2500         30.5
``u_sample_feeder/g_entry[*].sample_i``             clk_ref        1         64       150.1     0.2931    0.6550         30.4
``u_sample_feeder/g_entry[*].sample_q``             clk_ref        1         64       165.5     0.2933    0.6553         30.3
``u_capture_buffer/g_write_sync[*].u_sync/stage2``  clk_ref        1          9        40.9     0.0556    0.2500         29.9
``u_rate_loop/error``                               clk_div4       1         24        55.9     0.0094    0.1262         29.8
``u_rate_loop/below_count``                         clk_div4       1         16        21.3     0.0000    0.0000         22.5
``u_capture_buffer/fill``                           clk_ref        1          9        86.9     0.4444    0.5000         22.2
118 other families                                               118        783     1,778.5                             187.3
==================================================  ========  ======  =========  ==========  =========  ========  ===========

Gating every group whose saving is positive would take 227 gates and save about 6.61 mW at rxa_top
(3443 registers) and 74 gates and 1.20 mW in each rxa_carrier (1151 registers), so 11.43 mW in all
at the top's figure, against the 81.30 mW that the top now draws.

Gating every group whose saving is positive would take 105 gates and save about 2.26 mW at
rxa_top_b1k (1313 registers) and 74 gates and 1.20 mW in each rxa_carrier (1151 registers), so 7.08
mW in all at the top's figure, against the 74.18 mW that the top now draws.

These are upper bounds, because the load rate bounds the enable's duty from below. The list of every
group comes from the same command with ``--load-rates FILE``.

Clock trees
-----------

Each clock is traced from its port through buffers, inverters, the clock gate's clock pin and the
selected input of each mux (by the duty of its select pin in the activity) to register clock pins,
SRAM clock pins and partition pins. A divider register passes its clock on to the divided clock's
mux. The level of a cell is its count of cells from the port, itself included, and a clock pin's
level is that of the cell that drives it. Cell power is internal plus leakage, and net switching is
the switching power of the nets that the cells of that level drive. The port nets are driven by no
cell, so their switching is in no figure.

rxa_top
~~~~~~~

In rxa_top, 73 clock gates sit at levels 4 to 19, and clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 804 cells that drive clock pins draw 4.69 mW and
their nets 1.68 mW, 47% of the tree's 13.45 mW. Gates at the registers stop only the leaf nets,
while the leaf cells and the tree above them go on toggling until the tree is rebuilt for its
smaller load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref         1264           12.600        3612        3-24
clk_div4         236            0.623         682        8-18
clk_div2          22            0.226           7        9-18
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer          1203            7.696               4.488      12.184
balance/delay    195            0.696               0.147       0.843
inverter          16            0.007               0.031       0.038
clock gate        73            0.185               0.024       0.209
mux               35            0.089               0.085       0.174
total           1522            8.672               4.776      13.448
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.3                21.1
2          1        1                                               17.9                11.7
3          4        4                                               62.2                12.8           8
4          4                 3                 1                    10.7                 2.4
5          7                 4                        3             12.4                 7.9
6          7        2        5                                      27.5                11.6
7          7        3        4                                      30.3                28.3
8          8        4        4                                      32.6                39.0           1
9         11        8        3                                      56.1                34.7           4
10        11        9        2                                      40.7                28.1           4
11         6        6                                               36.4                72.4
12        10        9        1                                      47.1               130.3
13        23       14        9                                     219.7               167.7           4
14        33       18        9                 6                   142.9                61.1
15        40       25        9                 6                   151.1               114.6
16        68       55       12                 1                   272.6               229.8          96
17       125      102       15          1      7                   435.7               238.9         309
18       139       88        8         10     32      1            411.7               305.6         275
19       134       84       16          4     20     10            361.2               239.4         132
20       203      169       27          1             6            835.0               577.1         434
21       378      347       23                        8          1,570.3             1,024.0        1702
22       213      190       16                        7          2,726.5             1,037.3         952
23        67       52       15                                     925.8               310.4         304
24        21       12        9                                     225.8                69.3          76
25         1                 1                                       2.4                 0.6
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

rxa_top_b1k
~~~~~~~~~~~

In rxa_top_b1k, 45 clock gates sit at levels 4 to 23, and clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 405 cells that drive clock pins draw 1.84 mW and
their nets 1.02 mW, 46% of the tree's 6.26 mW. Gates at the registers stop only the leaf nets, while
the leaf cells and the tree above them go on toggling until the tree is rebuilt for its smaller
load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref          552            5.486        1452        3-25
clk_div4         228            0.552         658        6-18
clk_div2          25            0.218           7       11-20
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           649            3.246               2.325       5.570
balance/delay     96            0.332               0.113       0.445
inverter           4            0.002               0.006       0.008
clock gate        45            0.118               0.029       0.147
mux               11            0.029               0.056       0.085
total            805            3.726               2.529       6.255
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.1                16.4
2          1        1                                                9.1                 7.1
3          5        5                                               35.8                14.8           8
4          4                 3                 1                    10.7                 3.5
5          7                 4                        3             19.1                 9.8
6          7        2        5                                      25.3                 9.1           1
7          6        1        5                                      25.3                17.2
8          7        3        4                                      23.9                16.7
9          9        6        3                                      33.2                34.8           4
10         5        4        1                                      29.5                39.2
11        10        9        1                                      49.1                28.1           4
12        11        9                          2                    45.4                71.3
13        23       16                          7                    68.8                72.2
14        36       33                          3                   112.2                95.9          36
15        82       81        1                                      86.1                51.4         335
16        34       32        2                                     111.6                99.5          38
17        69       63        5          1                          258.8               264.2         245
18        41       21        6          2     11      1            162.6                88.0           3
19        42       27       11          1      1      2            168.0               129.2
20       102       74       15                12      1            325.7               188.8         352
21        64       48       12                 3      1            407.1               322.9          91
22       123      111        7                 2      3            989.7               598.4         460
23        43       36        4                 3                   495.6               256.3         156
24        44       41        3                                     116.6                57.9         224
25        28       25        3                                      96.1                35.5         160
26         1                 1                                       2.4                 0.9
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

rxa_carrier
~~~~~~~~~~~

In rxa_carrier, 18 clock gates sit at levels 5 to 8. The 254 cells that drive clock pins draw 0.60
mW and their nets 0.46 mW, 53% of the tree's 1.98 mW. Gates at the registers stop only the leaf
nets, while the leaf cells and the tree above them go on toggling until the tree is rebuilt for its
smaller load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref          102            0.770         386         7-8
clk_div2         150            0.733         719         9-9
rx_clk            39            0.281         174         5-8
clk_div4          71            0.198         305       10-10
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           327            1.038               0.804       1.842
balance/delay     10            0.031               0.011       0.042
inverter           2            0.001               0.003       0.004
clock gate        18            0.059               0.013       0.072
mux                5            0.010               0.012       0.021
total            362            1.139               0.843       1.982
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
1          4        2        2                                      33.7                19.3
2          4        1        2                        1             17.4                11.1
3          4        2        2                                      24.9                21.9
4         11        9        2                                      62.6                34.1
5         17        7        1          1      7      1             97.7                54.5           1
6         37       32        1          1      2      1            154.2               129.6         132
7         62       55                          5      2            208.1               130.5         282
8         53       49                          4                   209.4               173.4         145
9        122      122                                              262.8               227.0         719
10        48       48                                               68.0                41.5         305
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

What was not checked
--------------------

The savings are estimates on the activity of these runs. They assume that every gated register keeps
its present toggles, that the tree is not rebuilt and that the enable logic stays, so the
hold-the-value multiplexers that a gate makes redundant and the smaller tree are not counted. No
layout with gates was built and no power was measured on one. The trees were traced in the
functional mode only, with each mux on the input that its select pin holds in the activity. Glitch
power is left out of every figure, because the activity comes from a simulation without cell delays.
The SRAM access rests on the kit's typical Liberty alone and is an estimate, and no other corner was
run. The launch side of each frame bank is found from its launch mux by the netlist, down through
every cell to the clock pins and up through the bank's own buffers and inverter, so a gate ahead of
the inverter stops exactly these cells only if the rebuilt tree keeps that shape. The saving of such
a gate is not worked out here, since it needs the gated layout.
