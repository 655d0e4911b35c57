Power of release 1.9 over the workload window
=============================================

This record breaks down the power of the sign-off runs so19-rxa_carrier, so19-rxa_top and
so19-rxa_top_b1k over the workload window, layouts of commit e331236, at the typical corner in the
functional mode with the activity of the bench's workload test averaged over the bench's workload
window, 53.817 to 187.150 us. rxa_top draws 69.59 mW and rxa_top_b1k draws 71.98 mW, and each
rxa_carrier 12.36 mW.

The record was generated from these runs, and you regenerate it with::

    python3 scripts/power_record.py --release 1.9 --source 'the sign-off runs so19-rxa_carrier, so19-rxa_top and so19-rxa_top_b1k over the workload window, layouts of commit e331236' --output runs/power-1.9-window.rst build/signoff > runs/power-1.9-window.rst

The script reads each level's report.json, power/instances.tsv, activity/activity.tcl,
power/mode.sdc and power/clocks.log, and traces the clock trees through layout/final.odb in
OpenROAD. Every power figure below is the sign-off's own per-instance power (internal, switching and
leakage), summed, except the SRAM access, which the configuration adds to each SRAM instance
(``[power] macro_mw``), and the partitions, which each top counts with the partition's own run.

Power by level and kind
-----------------------

===========  =================  ===========  =============  ===========  =================  ===========
Kind         rxa_carrier cells  window (mW)  rxa_top cells  window (mW)  rxa_top_b1k cells  window (mW)
===========  =================  ===========  =============  ===========  =================  ===========
clock tree                 346        1.763           1494        7.377                794        5.470
registers                 1582        4.437           4272        4.021               2100        3.352
logic                    16532        2.442          13865        1.523               8209        0.980
SRAM macros                  1        2.928             16        0.773                  4        3.281
SRAM access                           0.790                       6.464                           9.456
partitions                   0        0.000              4       49.438                  4       49.438
total                                12.359                      69.595                          71.976
===========  =================  ===========  =============  ===========  =================  ===========

SRAM macros is what the analysis gives the SRAM instances, and SRAM access is what the configuration
adds for the accesses that the analysis leaves out (the plan, section SRAM access power): 0.790 mW
to the SRAM of rxa_carrier; 0.404 mW to each of the 16 SRAMs of rxa_top; 2.364 mW to each of the 4
SRAMs of rxa_top_b1k. Each top counts its 4 partitions at 12.359 mW each, the figure of the
partition's run over the window. The clock tree is every cell that the trace below passes from a
clock port to a clock pin. The divider registers are counted as registers, as the sign-off counts
them, and fill and tap cells are left out of the counts.

The tops' own cells and SRAMs, with the SRAM access, draw rxa_top 20.16 mW and rxa_top_b1k 22.54 mW
over the window.

The sums of the runs were held against report.json. Every figure agrees to rounding (relative 1e-14
at most), except clock_power_mw at rxa_top (+0.0089 mW, 0.12%) and combinational_power_mw at rxa_top
(-0.0089 mW, 0.58%) and clock_power_mw at rxa_top_b1k (+0.0061 mW, 0.11%) and combinational_power_mw
at rxa_top_b1k (-0.0061 mW, 0.62%) for the reason given below.

.. code-block:: text

   rxa_carrier                 report.json         summed difference relative
   power_mw                        12.3594        12.3594    +0.0000  0.0e+00
   internal_power_mw                8.8942         8.8942    +0.0000  0.0e+00
   switching_power_mw               2.6717         2.6717    +0.0000  0.0e+00
   leakage_power_mw                 0.0036         0.0036    +0.0000  0.0e+00
   clock_power_mw                   1.7628         1.7628    +0.0000  0.0e+00
   sequential_power_mw              4.4369         4.4369    +0.0000  0.0e+00
   combinational_power_mw           2.4421         2.4421    +0.0000  0.0e+00
   macro_power_mw                   3.7176         3.7176    -0.0000  2.4e-16
   workload_energy_nj           1,647.9145     1,647.9145    +0.0000  0.0e+00

.. code-block:: text

   rxa_top                     report.json         summed difference relative
   power_mw                        69.5947        69.5947    +0.0000  2.0e-16
   internal_power_mw                9.3529         9.3529    -0.0000  1.9e-16
   switching_power_mw               4.3303         4.3303    +0.0000  0.0e+00
   leakage_power_mw                 0.0098         0.0098    +0.0000  0.0e+00
   clock_power_mw                   7.3677         7.3765    +0.0089  1.2e-03
   sequential_power_mw              4.0208         4.0208    +0.0000  0.0e+00
   combinational_power_mw           1.5318         1.5230    -0.0089  5.8e-03
   macro_power_mw                  56.6745        56.6745    -0.0000  1.0e-14
   workload_energy_nj           9,279.2465     9,279.2465    +0.0000  2.0e-16

.. code-block:: text

   rxa_top_b1k                 report.json         summed difference relative
   power_mw                        71.9762        71.9762    +0.0000  0.0e+00
   internal_power_mw                9.8952         9.8952    -0.0000  1.8e-16
   switching_power_mw               3.1805         3.1805    +0.0000  0.0e+00
   leakage_power_mw                 0.0068         0.0068    +0.0000  0.0e+00
   clock_power_mw                   5.4638         5.4699    +0.0061  1.1e-03
   sequential_power_mw              3.3517         3.3517    +0.0000  0.0e+00
   combinational_power_mw           0.9856         0.9795    -0.0061  6.2e-03
   macro_power_mw                  62.1751        62.1751    -0.0000  1.7e-15
   workload_energy_nj           9,596.7756     9,596.7756    +0.0000  0.0e+00

Some figures do not add up as their names suggest:

- At rxa_top, power_mw and macro_power_mw hold the partitions and the SRAM access, but
  internal_power_mw, switching_power_mw and leakage_power_mw hold only the top's own cells, so the
  three sum to 13.69 mW and not to power_mw.
- The traced clock tree of rxa_top has 7 cells that the sign-off's clock group lacks (0.009 mW,
  ``output66231``, ``u_clock_gen/u_div4_out_mux/load_slew72963``,
  ``u_clock_gen/u_div4_out_mux/load_slew72964``, ``u_clock_gen/u_div4_out_mux/max_length68190``).
  Cells behind a divider register up to a port, such as the exported clock's mux and buffers, carry
  data to the timer, so its clock_power_mw leaves them out and counts them as logic.
- At rxa_top_b1k, power_mw and macro_power_mw hold the partitions and the SRAM access, but
  internal_power_mw, switching_power_mw and leakage_power_mw hold only the top's own cells, so the
  three sum to 13.08 mW and not to power_mw.
- The traced clock tree of rxa_top_b1k has 2 cells that the sign-off's clock group lacks (0.006 mW,
  ``output19782``, ``u_clock_gen/u_div4_out_mux/u_cell``). Cells behind a divider register up to a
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

===========  ==========  =========  ==================  =================  ===========  =========  ==============  ===============  =========
Bank         Feed cells  Feed (mW)  Mux and tree cells  Mux and tree (mW)  Window (mW)  Registers  Registers (mW)  Macro-side pads  Pads (mW)
===========  ==========  =========  ==================  =================  ===========  =========  ==============  ===============  =========
u_bank_c0_0           1      0.000                  21              0.063        0.063     75 + 1           0.050                0      0.000
u_bank_c0_1           1      0.000                  22              0.061        0.061     75 + 1           0.051                0      0.000
u_bank_c0_2           1      0.000                  18              0.054        0.054     75 + 1           0.050                0      0.000
u_bank_c0_3           1      0.000                  18              0.053        0.053     75 + 1           0.052                0      0.000
u_bank_c1_0           1      0.000                  16              0.049        0.049     75 + 1           0.050                0      0.000
u_bank_c1_1           1      0.000                  17              0.052        0.053     75 + 1           0.051                0      0.000
u_bank_c1_2           1      0.000                  20              0.061        0.061     75 + 1           0.050                0      0.000
u_bank_c1_3           1      0.000                  19              0.056        0.056     75 + 1           0.052                0      0.000
u_bank_c2_0           1      0.000                  17              0.052        0.052     75 + 1           0.050                0      0.000
u_bank_c2_1           1      0.000                  18              0.053        0.054     75 + 1           0.051                0      0.000
u_bank_c2_2           1      0.000                  18              0.054        0.054     75 + 1           0.050                0      0.000
u_bank_c2_3           1      0.000                  17              0.052        0.052     75 + 1           0.052                0      0.000
u_bank_c3_0           1      0.000                  20              0.062        0.062     75 + 1           0.051                0      0.000
u_bank_c3_1           1      0.000                  20              0.060        0.060     75 + 1           0.051                0      0.000
u_bank_c3_2           1      0.000                  22              0.064        0.064     75 + 1           0.050                0      0.000
u_bank_c3_3           1      0.000                  17              0.054        0.054     75 + 0           0.052                0      0.000
total                16      0.002                 300              0.900        0.902  1200 + 15           0.816                0      0.000
===========  ==========  =========  ==================  =================  ===========  =========  ==============  ===============  =========

The launch side of the 16 banks draws 0.90 mW over the window (0.049 to 0.064 mW a bank), 12% of the
traced clock tree of rxa_top (7.38 mW) and 4% of the top's own 20.16 mW.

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

==========  ==========  =========  ==================  =================  ===========  =========  ==============  ===============  =========
Bank        Feed cells  Feed (mW)  Mux and tree cells  Mux and tree (mW)  Window (mW)  Registers  Registers (mW)  Macro-side pads  Pads (mW)
==========  ==========  =========  ==================  =================  ===========  =========  ==============  ===============  =========
u_store_c0           1      0.001                  26              0.347        0.348     77 + 1           0.196                0      0.000
u_store_c1           1      0.001                  18              0.242        0.242     77 + 1           0.197                0      0.000
u_store_c2           1      0.001                  19              0.285        0.286     77 + 1           0.203                0      0.000
u_store_c3           1      0.001                  28              0.372        0.372     77 + 0           0.197                0      0.000
total                4      0.002                  91              1.246        1.248    308 + 3           0.793                0      0.000
==========  ==========  =========  ==================  =================  ===========  =========  ==============  ===============  =========

The launch side of the 4 banks draws 1.25 mW over the window (0.242 to 0.372 mW a bank), 23% of the
traced clock tree of rxa_top_b1k (5.47 mW) and 6% of the top's own 22.54 mW.

Largest items of rxa_top's own power
------------------------------------

The top's own power by unit and kind, with units that differ only in their index in one row and the
launch side of the frame banks apart from the rest of their clock tree. The partitions are left out.
Share is of the top's own 20.16 mW over the window.

===================  =======================  =====  ===========  =====
Unit                 Kind                     Units  Window (mW)  Share
===================  =======================  =====  ===========  =====
u_bank_c*_*          SRAM access                 16        6.464  32.1%
(shared clock tree)  clock tree                   1        3.871  19.2%
u_bank_c*_*          registers                   16        1.203   6.0%
(top level)          logic                        1        1.044   5.2%
u_bank_c*_*          clock tree, launch side     16        0.902   4.5%
u_bank_c*_*          SRAM macros                 16        0.773   3.8%
u_bank_reader_c*_*   registers                    8        0.740   3.7%
u_bank_reader_c*_*   clock tree                   8        0.628   3.1%
u_ref_timer          registers                    1        0.589   2.9%
u_bank_writer_c*_*   clock tree                   8        0.556   2.8%
u_bank_writer_c*_*   registers                    8        0.547   2.7%
u_bank_c*_*          clock tree                  16        0.526   2.6%
21 other items                                             2.315  11.5%
===================  =======================  =====  ===========  =====

Largest items of rxa_top_b1k's own power
----------------------------------------

The top's own power by unit and kind, with units that differ only in their index in one row and the
launch side of the frame banks apart from the rest of their clock tree. The partitions are left out.
Share is of the top's own 22.54 mW over the window.

===================  =======================  =====  ===========  =====
Unit                 Kind                     Units  Window (mW)  Share
===================  =======================  =====  ===========  =====
u_store_c*           SRAM access                  4        9.456  42.0%
u_store_c*           SRAM macros                  4        3.281  14.6%
(shared clock tree)  clock tree                   1        2.301  10.2%
u_store_c*           registers                    4        1.847   8.2%
u_store_c*           clock tree, launch side      4        1.248   5.5%
u_store_c*           clock tree                   4        1.177   5.2%
(top level)          logic                        1        0.648   2.9%
u_ref_timer          registers                    1        0.583   2.6%
u_out_stage          registers                    1        0.364   1.6%
u_ref_timer          clock tree                   1        0.359   1.6%
u_align_ctrl         registers                    1        0.336   1.5%
u_store_c*           logic                        4        0.233   1.0%
15 other items                                             0.705   3.1%
===================  =======================  =====  ===========  =====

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
u_carrier*               4                                                  49.44  49.44  12.36  12.36
u_bank_c*_*             16        1.43       1.20   0.06  0.77    6.46              9.93   0.61   0.63
(shared clock tree)      1        3.87                                              3.87
u_bank_reader_c*_*       8        0.63       0.74   0.24                            1.61   0.18   0.24
(top level)              1                   0.11   1.04                            1.15
u_bank_writer_c*_*       8        0.56       0.55   0.01                            1.11   0.10   0.17
u_ref_timer              1        0.40       0.59   0.10                            1.10
u_align_ctrl             1        0.29       0.33   0.02                            0.64
u_out_stage              1        0.07       0.36   0.02                            0.45
u_cfg_port               1        0.09       0.08   0.02                            0.19
u_clock_gen              1        0.02       0.05   0.00                            0.07
u_reset_gen              1        0.02       0.02   0.00                            0.04
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====

rxa_top_b1k:

===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Access  Partition  Total  Least   Most
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
u_carrier*               4                                                  49.44  49.44  12.36  12.36
u_store_c*               4        2.43       1.85   0.23  3.28    9.46             17.24   4.17   4.44
(shared clock tree)      1        2.30                                              2.30
u_ref_timer              1        0.36       0.58   0.05                            0.99
(top level)              1                   0.08   0.65                            0.73
u_align_ctrl             1        0.20       0.34   0.01                            0.54
u_out_stage              1        0.06       0.36   0.02                            0.45
u_cfg_port               1        0.07       0.08   0.01                            0.16
u_clock_gen              1        0.02       0.05   0.00                            0.07
u_reset_gen              1        0.03       0.02   0.00                            0.05
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====

rxa_carrier:

===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  ====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Access  Partition  Total  Least  Most
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  ====
u_capture_buffer         1        0.25       0.84   0.06  2.93    0.79              4.87
u_farrow_interp          1        0.62       2.27   1.88                            4.77
u_sample_feeder          1        0.19       0.60   0.10                            0.89
(shared clock tree)      1        0.54                                              0.54
u_rate_loop              1        0.10       0.35   0.08                            0.53
u_rx_capture             1        0.06       0.30   0.01                            0.38
(top level)              1                   0.04   0.31                            0.36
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
  never toggled (sg13g2_sdfrbpq_1 43.2 fJ, sg13g2_sdfrbpq_2 43.3 fJ at rxa_top). Note that this is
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
``u_bank_c*_*/u_sram/wdata_q``       clk_ref fall      16       1024       656.7     0.0964    0.1880        572.3
``u_ref_timer/ref_time_gray``        clk_ref            1         64       308.9     0.0625    0.5000        181.1
``u_bank_reader_c*_*/sample``        clk_ref            8        256       467.5     0.3268    0.8186         77.7
``u_bank_writer_c*_*/write_enable``  clk_ref            8         16        91.8     0.0625    0.0625         75.8
``u_bank_reader_c*_*/read_enable``   clk_ref            8         16        91.2     0.0625    0.0625         72.8
``u_align_ctrl/fill_count``          clk_ref            1         11        58.4     0.0000    0.0000         68.1
``u_out_stage/out_data``             clk_div4           1        128       221.4     0.3372    0.6570         62.7
``u_align_ctrl/carrier``             clk_ref            1          8        42.6     0.0000    0.0000         59.0
``u_bank_c*_*/read_load``            clk_ref           16         16        91.9     0.0625    0.0625         53.9
``u_bank_reader_c*_*/select_index``  clk_ref            8         20        97.0     0.1002    0.2500         52.1
``u_align_ctrl/sample_valid``        clk_ref            1          4        21.4     0.0000    0.0000         29.5
``u_align_ctrl/sample_frame``        clk_ref            1          4        21.1     0.0010    0.0010         27.7
``u_align_ctrl/lost``                clk_ref            1          4        21.3     0.0000    0.0000         24.9
``u_bank_c*_*/read_data``            clk_ref           16       1024       295.2     0.3632    0.6797         22.7
``u_bank_reader_c*_*/read_addr``     clk_ref            8         64        84.6     0.1245    0.5000         20.8
``u_clock_gen/stop_history``         clk_ref            1          3        17.2     0.0000    0.0000         16.2
``u_align_ctrl/state``               clk_ref            1          2        10.8     0.0000    0.0000         11.3
``u_bank_writer_c*_*/even_q``        clk_ref            8        256       201.2     0.3633    0.6670         10.8
``u_bank_writer_c*_*/odd_q``         clk_ref            8        256       201.0     0.3632    0.6680         10.5
``u_ref_timer/capture_late``         clk_ref            1          1         5.2     0.0001    0.0001          6.6
121 other families                                    188       1076       996.3                            -111.2
===================================  ============  ======  =========  ==========  =========  ========  ===========

rxa_top_b1k:

=================================  ============  ======  =========  ==========  =========  ========  ===========
Group                              Clock         Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
=================================  ============  ======  =========  ==========  =========  ========  ===========
``u_store_c*/u_sram/wdata_q``      clk_ref fall       4        256       620.7     0.0908    0.1661        649.6
``u_ref_timer/ref_time_gray``      clk_ref            1         64       307.3     0.0625    0.5000        174.6
``u_align_ctrl/fill_count``        clk_ref            1         11        58.7     0.0000    0.0000         71.7
``u_out_stage/out_data``           clk_div4           1        128       229.8     0.3372    0.6570         62.8
``u_store_c*/read_data``           clk_ref            4        256       247.8     0.3631    0.6636         58.0
``u_store_c*/sample``              clk_ref            4        128       265.5     0.3372    0.6570         55.2
``u_align_ctrl/carrier``           clk_ref            1          8        42.9     0.0000    0.0000         52.5
``u_store_c*/u_sram/addr_q``       clk_ref fall       4         40       110.2     0.1438    0.4922         49.3
``u_align_ctrl/sample_valid``      clk_ref            1          4        22.1     0.0000    0.0000         25.5
``u_align_ctrl/sample_frame``      clk_ref            1          4        21.8     0.0010    0.0010         25.1
``u_align_ctrl/lost``              clk_ref            1          4        22.4     0.0000    0.0000         25.0
``u_store_c*/even_q``              clk_ref            4        128       148.1     0.3632    0.6646         24.8
``u_store_c*/odd_q``               clk_ref            4        128       146.6     0.3631    0.6636         24.2
``u_store_c*/read_addr``           clk_ref            4         40        49.8     0.0999    0.5000         17.6
``u_clock_gen/stop_history``       clk_ref            1          3        19.6     0.0000    0.0000         16.2
``u_align_ctrl/state``             clk_ref            1          2        10.7     0.0000    0.0000         10.9
``u_reset_gen/u_ref_sync/stage1``  clk_ref            1          1         5.4     0.0000    0.0000          7.7
``u_cfg_port/carrier_enable``      clk_div4           1          4         5.3     0.0000    0.0000          5.9
``u_ref_timer/capture_late``       clk_ref            1          1         5.9     0.0001    0.0001          5.7
``u_cfg_port/lost_clear``          clk_div4           1          4         5.3     0.0000    0.0000          5.6
99 other families                                   129        879       984.6                             -24.3
=================================  ============  ======  =========  ==========  =========  ========  ===========

rxa_carrier:

==================================================  ========  ======  =========  ==========  =========  ========  ===========
Group                                               Clock     Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
==================================================  ========  ======  =========  ==========  =========  ========  ===========
``u_farrow_interp/line``                            clk_div2       1        129       559.9     0.5010    0.5139        186.6
``u_farrow_interp/horner``                          clk_div2       1        120       559.5     0.4968    0.5115        178.6
``u_farrow_interp/coef``                            clk_div2       1        109       469.2     0.4824    0.5139        158.1
``u_farrow_interp/g_horner[*].mu_stage``            clk_div2       1         56        84.5     0.0549    0.1560         68.4
``u_rate_loop/time_gray``                           clk_ref        1         16        74.6     0.0625    0.5000         38.1
``u_farrow_interp/window_q``                        clk_div2       1         80       148.3     0.3354    0.6550         36.8
``u_farrow_interp/window_i``                        clk_div2       1         80       148.3     0.3366    0.6558         36.6
``u_capture_buffer/g_write_sync[*].u_sync/stage1``  clk_ref        1          9        40.5     0.0556    0.2500         30.3
``u_capture_buffer/read_gray``                      clk_ref        1          9        40.1     0.0556    0.2500         30.2
``u_rate_loop/error``                               clk_div4       1         24        55.8     0.0094    0.1262         30.1
``u_sample_feeder/g_entry[*].sample_i``             clk_ref        1         64       149.2     0.2931    0.6550         30.1
``u_sample_feeder/g_entry[*].sample_q``             clk_ref        1         64       165.4     0.2933    0.6553         30.0
``u_capture_buffer/g_write_sync[*].u_sync/stage2``  clk_ref        1          9        40.7     0.0556    0.2500         29.8
``u_rate_loop/below_count``                         clk_div4       1         16        21.2     0.0000    0.0000         23.3
``u_capture_buffer/fill``                           clk_ref        1          9        77.9     0.4444    0.5000         22.1
118 other families                                               118        783     1,786.2                             184.0
==================================================  ========  ======  =========  ==========  =========  ========  ===========

Gating every group whose saving is positive would take 191 gates and save about 1.54 mW at rxa_top
(3407 registers) and 78 gates and 1.20 mW in each rxa_carrier (1155 registers), so 6.35 mW in all at
the top's figure, against the 69.59 mW that the top now draws.

Gating every group whose saving is positive would take 97 gates and save about 1.44 mW at
rxa_top_b1k (1305 registers) and 78 gates and 1.20 mW in each rxa_carrier (1155 registers), so 6.25
mW in all at the top's figure, against the 71.98 mW that the top now draws.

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

In rxa_top, 89 clock gates sit at levels 4 to 19, and clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 829 cells that drive clock pins draw 1.79 mW and
their nets 0.82 mW, 35% of the tree's 7.38 mW. Gates at the registers stop only the leaf nets, while
the leaf cells and the tree above them go on toggling until the tree is rebuilt for its smaller
load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref         1231            6.523        3612        3-22
clk_div4         241            0.634         682        9-17
clk_div2          22            0.219           7       10-18
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer          1264            3.729               2.804       6.533
balance/delay     74            0.410               0.073       0.483
inverter          32            0.007               0.015       0.022
clock gate        89            0.221               0.029       0.250
mux               35            0.058               0.030       0.088
total           1494            4.426               2.951       7.377
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.3                20.7
2          1        1                                                9.1                 7.9
3          4        4                                               44.4                11.9           8
4          4                 3                 1                    10.7                 3.5
5          7                 4                        3             18.8                 6.9
6          7        2        5                                      25.4                11.3
7          7        3        4                                      30.1                19.7
8          8        5        3                                      31.4                37.1
9         10        9        1                                      45.8                51.8           4
10        10       10                                               59.4                74.8           4
11        15       15                                               67.6                65.0           1
12        17       16                          1                    88.1               142.5
13        31       24        3                 4                   205.2               122.9           4
14        38       24        5                 9                   178.4               210.1
15       102       87       11          2      2                   304.1               335.5         281
16       146      124        7          1     12      2            479.1               238.2         356
17        88       53                   6     28      1            342.1                97.0          40
18       104       66                   7     25      6            288.5               301.1         113
19       176      149       13                 7      7            595.3               386.1         269
20       399      371        9         12             7            880.9               527.6        1677
21       170      153        5          4             8            382.8               183.1         632
22       149      147        1                        1            320.3                96.4         912
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

rxa_top_b1k
~~~~~~~~~~~

In rxa_top_b1k, 49 clock gates sit at levels 4 to 20, and clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 407 cells that drive clock pins draw 1.47 mW and
their nets 0.80 mW, 41% of the tree's 5.47 mW. Gates at the registers stop only the leaf nets, while
the leaf cells and the tree above them go on toggling until the tree is rebuilt for its smaller
load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref          529            4.677        1452        3-22
clk_div4         240            0.585         658        6-17
clk_div2          25            0.208           7       12-21
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           669            2.777               2.157       4.934
balance/delay     57            0.219               0.090       0.309
inverter           8            0.002               0.004       0.006
clock gate        49            0.130               0.034       0.164
mux               11            0.022               0.035       0.057
total            794            3.150               2.320       5.470
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.2                17.6
2          1        1                                                9.1                 8.5
3          3        3                                               40.0                12.1           8
4          4                 3                 1                    10.7                 3.3
5          7                 4                        3             19.1                 9.4
6          7        2        5                                      22.1                 9.5           1
7          6        1        5                                      22.9                10.4
8          5        2        3                                      25.1                24.3
9          8        7        1                                      47.6                52.8           4
10        10        9                          1                    46.0                56.7
11        16       15                          1                    59.3               100.9
12        27       24        2                 1                   113.0               141.6           4
13        32       24        3                 5                   118.8               109.0           4
14        54       45        1          1      7                   120.7                72.8          64
15        79       72        2          2      2      1            133.5                99.3         281
16        58       45        4          1      6      2            209.4               179.0          60
17        92       72        7                12      1            282.6               246.9         248
18        84       67        8                 9                   326.8               233.1         238
19       102       92        4          2      3      1            390.5               296.9         309
20       107       99        3          2      1      2            663.9               443.8         411
21        84       81        2                        1            440.3               184.0         453
22         7        7                                               30.9                 7.9          32
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

rxa_carrier
~~~~~~~~~~~

In rxa_carrier, 18 clock gates sit at levels 5 to 6. The 248 cells that drive clock pins draw 0.50
mW and their nets 0.46 mW, 54% of the tree's 1.76 mW. Gates at the registers stop only the leaf
nets, while the leaf cells and the tree above them go on toggling until the tree is rebuilt for its
smaller load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_div2         140            0.686         719         8-8
clk_ref           96            0.677         386         7-8
rx_clk            41            0.236         174         5-8
clk_div4          69            0.164         305         8-8
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           314            0.882               0.751       1.633
balance/delay      7            0.023               0.009       0.032
inverter           2            0.001               0.003       0.004
clock gate        18            0.060               0.013       0.072
mux                5            0.010               0.012       0.022
total            346            0.975               0.788       1.763
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
1          4        2        2                                      33.6                16.3
2          4        1        2                        1             17.4                11.6
3          4        2        2                                      33.8                27.4
4          9        8        1                                      67.8                57.4
5         40       31                   1      7      1            162.2                86.6         133
6         27       14                   1     11      1            102.9                87.5
7         91       89                                 2            248.5               227.6         360
8        167      167                                              308.5               273.8        1091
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
