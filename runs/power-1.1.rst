Power of release 1.1
====================

This record breaks down the power of the clean-clone sign-off run of release 1.1 (commit 26c9ad8,
layouts of 0a29b6a), at the typical corner in the functional mode with the activity of the bench's
workload test. rxa_top draws 86.36 mW and each rxa_carrier 13.24 mW. The record was generated from
that run, and you regenerate it with::

    python3 scripts/power_record.py --release 1.1 --source 'the clean-clone sign-off run of release 1.1 (commit 26c9ad8, layouts of 0a29b6a)' build/signoff > runs/power-1.1.rst

The script reads each level's report.json, power/instances.tsv, activity/activity.tcl,
power/mode.sdc and power/clocks.log, and traces the clock trees through layout/final.odb in
OpenROAD. Every power figure below is the sign-off's own per-instance power (internal, switching and
leakage), summed.

Power by level and kind
-----------------------

The top counts each partition with the power of the partition's own run, because the partition
instances carry no power of their own in the top's instances.tsv.

===========  =============  ============  =================  ================
Kind         rxa_top cells  rxa_top (mW)  rxa_carrier cells  rxa_carrier (mW)
===========  =============  ============  =================  ================
clock tree            1159        13.929                311             2.625
registers             4178        16.957               1560             5.472
logic                14726         1.575              17347             2.695
SRAM macros             16         0.929                  1             2.452
partitions               4        52.973                  0             0.000
total                             86.363                               13.243
===========  =============  ============  =================  ================

rxa_top's own cells and SRAMs draw 33.39 mW, and the 4 partitions 52.97 mW. The clock tree is every
cell that the trace below passes from a clock port to a clock pin. The divider registers are counted
as registers, as the sign-off counts them, and fill and tap cells are left out of the counts.

The sums were held against report.json. Every figure agrees to rounding (relative 2e-15 at most),
except clock_power_mw at rxa_top (+0.0087 mW, 0.06%) and combinational_power_mw at rxa_top (-0.0087
mW, 0.55%) for the reason given below.

.. code-block:: text

   rxa_top                     report.json         summed difference relative
   power_mw                        86.3633        86.3633    -0.0000  1.8e-15
   internal_power_mw               25.6285        25.6285    -0.0000  2.8e-16
   switching_power_mw               7.7531         7.7531    +0.0000  0.0e+00
   leakage_power_mw                 0.0084         0.0084    +0.0000  0.0e+00
   clock_power_mw                  13.9206        13.9293    +0.0087  6.2e-04
   sequential_power_mw             16.9569        16.9569    +0.0000  0.0e+00
   combinational_power_mw           1.5833         1.5747    -0.0087  5.5e-03
   macro_power_mw                  53.9024        53.9024    +0.0000  0.0e+00
   workload_energy_nj          16,162.8481    16,162.8481    -0.0000  1.8e-15

.. code-block:: text

   rxa_carrier                 report.json         summed difference relative
   power_mw                        13.2433        13.2433    -0.0000  1.3e-16
   internal_power_mw               10.0455        10.0455    -0.0000  5.3e-16
   switching_power_mw               3.1943         3.1943    +0.0000  0.0e+00
   leakage_power_mw                 0.0036         0.0036    +0.0000  0.0e+00
   clock_power_mw                   2.6248         2.6248    +0.0000  0.0e+00
   sequential_power_mw              5.4721         5.4721    +0.0000  0.0e+00
   combinational_power_mw           2.6949         2.6949    +0.0000  0.0e+00
   macro_power_mw                   2.4516         2.4516    +0.0000  0.0e+00
   workload_energy_nj           2,478.4836     2,478.4836    -0.0000  1.8e-16

Some figures do not add up as their names suggest:

- At rxa_top, power_mw and macro_power_mw hold the partitions, but internal_power_mw,
  switching_power_mw and leakage_power_mw hold only the top's own cells, so the three sum to 33.39
  mW and not to power_mw.
- The traced clock tree of rxa_top has 4 cells that the sign-off's clock group lacks (0.009 mW,
  ``output69807``, ``u_clock_gen/u_div4_out_mux/max_length70896``,
  ``u_clock_gen/u_div4_out_mux/max_length70897``, ``u_clock_gen/u_div4_out_mux/u_cell``). Cells
  behind a divider register up to a port, such as the exported clock's mux and buffers, carry data
  to the timer, so its clock_power_mw leaves them out and counts them as logic.
- The activity is counted over the whole simulation, 0 to 187.15 us, and not over the bench's
  workload window (53.82 to 187.15 us, 133.33 us long). The reset, the configuration and the filling
  of the banks are therefore in the average, and workload_energy_nj is power_mw times 187.15 us.

Power by unit
-------------

A unit is a module instance at the level's top, taken from the instance names. A clock tree cell
belongs to the unit whose clock pins it alone feeds, and to the shared tree otherwise. Units that
differ only in their index are summed in one row, with the smallest and largest unit beside it.
Figures are in mW.

rxa_top:

===================  =====  ==========  =========  =====  ====  =========  =====  =====  =====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Partition  Total  Least   Most
===================  =====  ==========  =========  =====  ====  =========  =====  =====  =====
u_carrier*               4                                          52.97  52.97  13.24  13.24
u_bank_c*_*             16        4.23       9.80   0.03  0.93             14.99   0.89   1.04
(shared clock tree)      1        8.78                                      8.78
u_bank_writer_c*_*       8        0.20       2.59   0.06                    2.86   0.34   0.38
u_bank_reader_c*_*       8        0.03       1.70   0.21                    1.93   0.23   0.27
u_align_ctrl             1        0.31       1.04   0.11                    1.45
(top level)              1                   0.07   1.04                    1.11
u_ref_timer              1        0.08       0.84   0.07                    0.99
u_out_stage              1        0.17       0.56   0.02                    0.75
u_cfg_port               1        0.09       0.29   0.03                    0.42
u_clock_gen              1                   0.05   0.00                    0.05
u_reset_gen              1        0.03       0.02   0.00                    0.05
===================  =====  ==========  =========  =====  ====  =========  =====  =====  =====

rxa_carrier:

===================  =====  ==========  =========  =====  ====  =========  =====  =====  ====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Partition  Total  Least  Most
===================  =====  ==========  =========  =====  ====  =========  =====  =====  ====
u_farrow_interp          1        0.95       2.46   1.94                    5.35
u_capture_buffer         1        0.23       0.87   0.05  2.45              3.61
u_sample_feeder          1        0.33       1.25   0.23                    1.80
(shared clock tree)      1        0.90                                      0.90
u_rate_loop              1        0.10       0.38   0.08                    0.56
(top level)              1                   0.01   0.38                    0.39
u_rx_capture             1        0.08       0.30   0.01                    0.39
u_carrier_regs           1        0.03       0.19   0.00                    0.22
u_rx_reset_sync          1                   0.01   0.00                    0.01
===================  =====  ==========  =========  =====  ====  =========  =====  =====  ====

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
  never toggled (sg13g2_sdfrbpq_1 43.1 fJ, sg13g2_sdfrbpq_2 43.0 fJ at rxa_top). Note that this is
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
``u_bank_c*_*/read_data``            clk_ref           16       1024     4,508.0     0.0100    0.0222      5,184.1
``u_bank_c*_*/u_sram/wdata_q``       clk_ref fall      16       1024     4,441.8     0.0216    0.0430      4,996.6
``u_bank_writer_c*_*/even_q``        clk_ref            8        256     1,116.8     0.0216    0.0429      1,244.0
``u_bank_writer_c*_*/odd_q``         clk_ref            8        256     1,112.6     0.0216    0.0430      1,241.5
``u_bank_reader_c*_*/sample``        clk_ref            8        256     1,225.7     0.0688    0.1622      1,128.3
``u_bank_c*_*/u_sram/addr_q``        clk_ref fall      16        128       566.0     0.0429    0.1248        519.4
``u_align_ctrl/lane_delay``          clk_ref            1         44       232.4     0.0000    0.0000        306.7
``u_ref_timer/frame_time``           clk_ref            1         48       241.4     0.0000    0.0003        305.2
``u_align_ctrl/start_index``         clk_ref            1         44       222.3     0.0065    0.0461        266.5
``u_bank_reader_c*_*/read_addr``     clk_ref            8         64       279.2     0.0311    0.1248        256.1
``u_bank_writer_c*_*/write_addr``    clk_ref            8         64       274.0     0.0311    0.1248        255.5
``u_align_ctrl/set_index``           clk_ref            1         46       228.7     0.0109    0.2496        206.3
``u_out_stage/skid_data``            clk_div4           1        128       180.9     0.0000    0.0000        194.6
``u_align_ctrl/lane_index``          clk_ref            1         44       194.7     0.0454    0.2496        189.1
``u_ref_timer/ref_time_gray``        clk_ref            1         64       316.4     0.0624    0.4992        163.9
``u_out_stage/out_data``             clk_div4           1        128       209.4     0.2857    0.5769         76.2
``u_align_ctrl/fill_count``          clk_ref            1         11        60.9     0.0005    0.0027         74.0
``u_out_stage/skid_index``           clk_div4           1         46        62.1     0.0000    0.0000         70.6
``u_cfg_port/offset``                clk_div4           1         44        58.4     0.0000    0.0000         69.8
``u_bank_writer_c*_*/write_enable``  clk_ref            8         16        90.5     0.0559    0.0668         67.9
48 other families                                     107        424     1,260.1                             642.8
===================================  ============  ======  =========  ==========  =========  ========  ===========

rxa_carrier:

==============================  ========  ======  =========  ==========  =========  ========  ===========
Group                           Clock     Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
==============================  ========  ======  =========  ==========  =========  ========  ===========
``u_sample_feeder/entry_q``     clk_ref        1         64       337.0     0.0945    0.2312        274.6
``u_sample_feeder/entry_i``     clk_ref        1         64       331.8     0.0945    0.2293        273.6
``u_sample_feeder/entry_tag``   clk_ref        1         56       284.5     0.0635    0.2262        237.8
``u_farrow_interp/line``        clk_div2       1        129       527.5     0.4547    0.4666        203.1
``u_farrow_interp/horner``      clk_div2       1        120       507.0     0.4519    0.4638        191.6
``u_farrow_interp/window_i``    clk_div2       1         96       266.2     0.1524    0.2974        188.5
``u_farrow_interp/window_q``    clk_div2       1         96       265.5     0.1517    0.2971        188.2
``u_farrow_interp/coef``        clk_div2       1        109       443.8     0.4388    0.4667        172.0
``u_farrow_interp/mu_line``     clk_div2       1         56       150.1     0.0302    0.0788        145.9
``u_capture_buffer/read_data``  clk_ref        1         32       185.0     0.1560    0.4525         96.4
``u_sample_feeder/pair_q``      clk_ref        1         16        75.8     0.0759    0.1484         69.3
``u_sample_feeder/held_i``      clk_ref        1         16        77.5     0.0762    0.1485         68.6
``u_farrow_interp/smp_data``    clk_div2       1         32        88.7     0.1538    0.2977         61.4
``u_sample_feeder/held_tag``    clk_ref        1         14        65.1     0.0323    0.2262         54.4
``u_rate_loop/expected``        clk_ref        1         14        64.9     0.0357    0.2496         50.7
93 other families                             93        641     1,788.5                             708.9
==============================  ========  ======  =========  ==========  =========  ========  ===========

Gating every group whose saving is positive would take 197 gates and save about 17.48 mW at rxa_top
(4048 registers) and 77 gates and 3.03 mW in each rxa_carrier (1479 registers), so 29.61 mW in all
at the top's figure, against the 86.36 mW that the top now draws. These are upper bounds, because
the load rate bounds the enable's duty from below. The list of every group comes from the same
command with ``--load-rates FILE``.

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

In rxa_top, the gate ``u_clock_gen/u_ref_root/u_cell`` is at level 4, clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 705 cells that drive clock pins draw 4.21 mW and
their nets 3.35 mW, 54% of the tree's 13.93 mW. Gates at the registers stop only the leaf nets,
while the leaf cells and the tree above them go on toggling until the tree is rebuilt for its
smaller load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref          999           13.093        3590        3-23
clk_div4         138            0.635         610        8-19
clk_div2          22            0.201           7        8-18
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           942            6.976               5.963      12.939
balance/delay    165            0.627               0.133       0.761
inverter          16            0.007               0.026       0.033
clock gate         1            0.004               0.002       0.005
mux               35            0.103               0.088       0.192
total           1159            7.717               6.212      13.929
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.3                22.8
2          1        1                                               17.9                13.1
3          4        4                                               70.9                13.0           8
4          4                 3                 1                    10.7                 3.6
5          7                 4                        3             18.9                 7.9
6          7        2        5                                      26.2                26.0
7          8        3        5                                      32.3                30.8
8         11        7        4                                      41.3                31.9           5
9          4        3        1                                      22.5                17.9
10         7        7                                               33.6                16.6           4
11         3        3                                               24.4                38.0
12         4        4                                               42.9                59.3
13         8        8                                              102.8                67.5           4
14         5        5                                               39.0                50.0
15         8        8                                               67.7               103.4
16        20       12        8                                     146.6               100.2
17        36       20       16                                     201.0                71.6
18        47       25        9         13                          164.4               211.8           3
19       142      102       24          3            13            554.2               553.4         605
20       119       84       31                        4          1,083.6             1,012.7           1
21       462      431       22                        9          2,967.8             2,647.5        2356
22       197      175       16                        6          1,660.7               915.7         993
23        51       37       14                                     362.5               194.9         228
24         3                 3                                       7.1                 2.8
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

rxa_carrier
~~~~~~~~~~~

The 233 cells that drive clock pins draw 0.98 mW and their nets 0.69 mW, 64% of the tree's 2.62 mW.
Gates at the registers stop only the leaf nets, while the leaf cells and the tree above them go on
toggling until the tree is rebuilt for its smaller load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref           82            1.044         386         8-9
clk_div2         130            1.040         719       11-11
rx_clk            40            0.320         174         6-9
clk_div4          59            0.220         283       12-12
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           288            1.447               1.088       2.535
balance/delay     16            0.052               0.016       0.068
inverter           2            0.001               0.002       0.003
mux                5            0.010               0.010       0.019
total            311            1.509               1.116       2.625
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
1          4        2        2                                      33.6                18.4
2          4        1        2                        1             17.4                13.2
3          4        2        2                                      33.2                 6.3
4          4        2        2                                      20.2                 9.3
5          6        4        2                                      40.3                20.1
6         10        6        2          1             1             62.0                44.5           1
7         27       23        2          1             1            143.8                97.7         132
8         14       11        1                        2            142.9               102.8           1
9         69       68        1                                     355.0               336.4         426
10        16       16                                               74.4               120.8
11       111      111                                              492.9               293.3         719
12        42       42                                               93.1                53.2         283
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

What was not checked
--------------------

The savings are estimates on the activity of this run. They assume that every gated register keeps
its present toggles, that the tree is not rebuilt and that the enable logic stays, so the
hold-the-value multiplexers that a gate makes redundant and the smaller tree are not counted. No
layout with gates was built and no power was measured on one. The trees were traced in the
functional mode only, with each mux on the input that its select pin holds in the activity. Glitch
power is left out of every figure, because the activity comes from a simulation without cell delays.
