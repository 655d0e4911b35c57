Power of release 1.8 over the workload window
=============================================

This record breaks down the power of the sign-off runs so18-rxa_carrier, so18-rxa_top and
so18-rxa_top_b1k over the workload window, layouts of commit f90b9bf, at the typical corner in the
functional mode with the activity of the bench's workload test averaged over the bench's workload
window, 53.817 to 187.150 us. rxa_top draws 69.93 mW and rxa_top_b1k draws 72.63 mW, and each
rxa_carrier 12.60 mW.

Beside it stand the figures of the power runs whole18 (copies of the configurations on the whole
run, release 1.7 whole-run partition figure) on the same layouts, which average the whole workload
run of 187.15 us on the same layouts.

The record was generated from these runs, and you regenerate it with::

    python3 scripts/power_record.py --release 1.8 --source 'the sign-off runs so18-rxa_carrier, so18-rxa_top and so18-rxa_top_b1k over the workload window, layouts of commit f90b9bf' --whole build/whole18 --whole-source 'the power runs whole18 (copies of the configurations on the whole run, release 1.7 whole-run partition figure) on the same layouts' --output runs/power-1.8-window.rst build/signoff > runs/power-1.8-window.rst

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
clock tree                 362        1.982           1.954           1442        6.760           6.778                776        5.244           5.237
registers                 1582        4.411           4.192           4272        4.018           3.922               2100        3.354           3.265
logic                    16590        2.491           2.297          13510        1.514           1.430               8233        0.894           0.844
SRAM macros                  1        2.927           2.451             16        0.773           0.714                  4        3.281           2.944
SRAM access                           0.790           0.938                       6.464           6.096                           9.456           9.036
partitions                   0        0.000           0.000              4       50.403          47.329                  4       50.403          47.329
total                                12.601          11.832                      69.932          66.269                          72.632          68.655
===========  =================  ===========  ==============  =============  ===========  ==============  =================  ===========  ==============

SRAM macros is what the analysis gives the SRAM instances, and SRAM access is what the configuration
adds for the accesses that the analysis leaves out (the plan, section SRAM access power): 0.790 mW
to the SRAM of rxa_carrier (0.938 mW over the whole run); 0.404 mW to each of the 16 SRAMs of
rxa_top (0.381 mW over the whole run); 2.364 mW to each of the 4 SRAMs of rxa_top_b1k (2.259 mW over
the whole run). Each top counts its 4 partitions at 12.601 mW each, the figure of the partition's
run over the window (11.832 mW over the whole run). The clock tree is every cell that the trace
below passes from a clock port to a clock pin. The divider registers are counted as registers, as
the sign-off counts them, and fill and tap cells are left out of the counts.

The tops' own cells and SRAMs, with the SRAM access, draw rxa_top 19.53 mW and rxa_top_b1k 22.23 mW
over the window.

The sums of the runs were held against report.json. Every figure agrees to rounding (relative 9e-15
at most), except clock_power_mw at rxa_top (+0.0091 mW, 0.13%) and combinational_power_mw at rxa_top
(-0.0091 mW, 0.60%) and clock_power_mw at rxa_top_b1k (+0.0059 mW, 0.11%) and combinational_power_mw
at rxa_top_b1k (-0.0059 mW, 0.65%) for the reason given below.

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
   power_mw                        69.9321        69.9321    +0.0000  0.0e+00
   internal_power_mw                9.0221         9.0221    -0.0000  5.9e-16
   switching_power_mw               4.0338         4.0338    +0.0000  0.0e+00
   leakage_power_mw                 0.0097         0.0097    +0.0000  0.0e+00
   clock_power_mw                   6.7512         6.7603    +0.0091  1.3e-03
   sequential_power_mw              4.0182         4.0182    +0.0000  0.0e+00
   combinational_power_mw           1.5233         1.5142    -0.0091  6.0e-03
   macro_power_mw                  57.6393        57.6393    -0.0000  9.1e-15
   workload_energy_nj           9,324.2289     9,324.2289    +0.0000  0.0e+00

.. code-block:: text

   rxa_top_b1k                 report.json         summed difference relative
   power_mw                        72.6317        72.6317    +0.0000  2.0e-16
   internal_power_mw                9.7230         9.7230    +0.0000  0.0e+00
   switching_power_mw               3.0434         3.0434    +0.0000  0.0e+00
   leakage_power_mw                 0.0068         0.0068    +0.0000  0.0e+00
   clock_power_mw                   5.2380         5.2438    +0.0059  1.1e-03
   sequential_power_mw              3.3541         3.3541    +0.0000  0.0e+00
   combinational_power_mw           0.8998         0.8939    -0.0059  6.5e-03
   macro_power_mw                  63.1398        63.1398    -0.0000  2.0e-15
   workload_energy_nj           9,684.1688     9,684.1688    +0.0000  1.9e-16

Some figures do not add up as their names suggest:

- At rxa_top, power_mw and macro_power_mw hold the partitions and the SRAM access, but
  internal_power_mw, switching_power_mw and leakage_power_mw hold only the top's own cells, so the
  three sum to 13.07 mW and not to power_mw.
- The traced clock tree of rxa_top has 5 cells that the sign-off's clock group lacks (0.009 mW,
  ``output66329``, ``u_clock_gen/u_div4_out_mux/max_length68264``,
  ``u_clock_gen/u_div4_out_mux/max_length68265``, ``u_clock_gen/u_div4_out_mux/max_length68266``).
  Cells behind a divider register up to a port, such as the exported clock's mux and buffers, carry
  data to the timer, so its clock_power_mw leaves them out and counts them as logic.
- At rxa_top_b1k, power_mw and macro_power_mw hold the partitions and the SRAM access, but
  internal_power_mw, switching_power_mw and leakage_power_mw hold only the top's own cells, so the
  three sum to 12.77 mW and not to power_mw.
- The traced clock tree of rxa_top_b1k has 2 cells that the sign-off's clock group lacks (0.006 mW,
  ``output21801``, ``u_clock_gen/u_div4_out_mux/u_cell``). Cells behind a divider register up to a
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
u_bank_c0_0           1      0.000                  18              0.055        0.055           0.054     75 + 1           0.050                0      0.000
u_bank_c0_1           1      0.000                  19              0.059        0.059           0.060     75 + 1           0.051                0      0.000
u_bank_c0_2           1      0.000                  19              0.058        0.058           0.063     75 + 1           0.050                0      0.000
u_bank_c0_3           1      0.000                  18              0.053        0.053           0.042     75 + 1           0.052                0      0.000
u_bank_c1_0           1      0.000                  18              0.053        0.053           0.053     75 + 1           0.050                0      0.000
u_bank_c1_1           1      0.000                  18              0.054        0.054           0.058     75 + 1           0.051                0      0.000
u_bank_c1_2           1      0.000                  18              0.053        0.053           0.057     75 + 1           0.050                0      0.000
u_bank_c1_3           1      0.000                  17              0.051        0.051           0.040     75 + 1           0.052                0      0.000
u_bank_c2_0           1      0.000                  18              0.053        0.053           0.053     75 + 1           0.051                0      0.000
u_bank_c2_1           1      0.000                  18              0.055        0.055           0.059     75 + 1           0.051                0      0.000
u_bank_c2_2           1      0.000                  18              0.054        0.054           0.059     75 + 1           0.050                0      0.000
u_bank_c2_3           1      0.000                  19              0.056        0.057           0.045     75 + 1           0.052                0      0.000
u_bank_c3_0           1      0.000                  20              0.061        0.061           0.062     75 + 1           0.051                0      0.000
u_bank_c3_1           1      0.000                  18              0.054        0.054           0.059     75 + 1           0.051                0      0.000
u_bank_c3_2           1      0.000                  19              0.056        0.056           0.060     75 + 1           0.050                0      0.000
u_bank_c3_3           1      0.000                  16              0.051        0.051           0.040     75 + 0           0.052                0      0.000
total                16      0.002                 291              0.876        0.878           0.865  1200 + 15           0.816                0      0.000
===========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========

The launch side of the 16 banks draws 0.88 mW over the window (0.051 to 0.061 mW a bank) and 0.86 mW
over the whole run, 13% of the traced clock tree of rxa_top (6.76 mW) and 4% of the top's own 19.53
mW.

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
u_store_c0           1      0.000                  19              0.255        0.256           0.246     77 + 1           0.198                0      0.000
u_store_c1           1      0.001                  16              0.223        0.224           0.219     77 + 1           0.198                0      0.000
u_store_c2           1      0.001                  20              0.293        0.293           0.285     77 + 1           0.204                0      0.000
u_store_c3           1      0.001                  20              0.291        0.291           0.286     77 + 0           0.200                0      0.000
total                4      0.002                  75              1.062        1.064           1.036    308 + 3           0.800                0      0.000
==========  ==========  =========  ==================  =================  ===========  ==============  =========  ==============  ===============  =========

The launch side of the 4 banks draws 1.06 mW over the window (0.224 to 0.293 mW a bank) and 1.04 mW
over the whole run, 20% of the traced clock tree of rxa_top_b1k (5.24 mW) and 5% of the top's own
22.23 mW.

Largest items of rxa_top's own power
------------------------------------

The top's own power by unit and kind, with units that differ only in their index in one row and the
launch side of the frame banks apart from the rest of their clock tree. The partitions are left out.
Share is of the top's own 19.53 mW over the window.

===================  =======================  =====  ===========  ==============  =====
Unit                 Kind                     Units  Window (mW)  Whole run (mW)  Share
===================  =======================  =====  ===========  ==============  =====
u_bank_c*_*          SRAM access                 16        6.464           6.096  33.1%
(shared clock tree)  clock tree                   1        3.527           3.526  18.1%
u_bank_c*_*          registers                   16        1.201           1.170   6.2%
(top level)          logic                        1        1.047           0.998   5.4%
u_bank_c*_*          clock tree, launch side     16        0.878           0.865   4.5%
u_bank_c*_*          SRAM macros                 16        0.773           0.714   4.0%
u_bank_reader_c*_*   registers                    8        0.737           0.710   3.8%
u_ref_timer          registers                    1        0.586           0.584   3.0%
u_bank_reader_c*_*   clock tree                   8        0.573           0.578   2.9%
u_bank_writer_c*_*   registers                    8        0.550           0.537   2.8%
u_bank_c*_*          clock tree                  16        0.490           0.498   2.5%
u_bank_writer_c*_*   clock tree                   8        0.430           0.431   2.2%
21 other items                                             2.273           2.233  11.6%
===================  =======================  =====  ===========  ==============  =====

Largest items of rxa_top_b1k's own power
----------------------------------------

The top's own power by unit and kind, with units that differ only in their index in one row and the
launch side of the frame banks apart from the rest of their clock tree. The partitions are left out.
Share is of the top's own 22.23 mW over the window.

===================  =======================  =====  ===========  ==============  =====
Unit                 Kind                     Units  Window (mW)  Whole run (mW)  Share
===================  =======================  =====  ===========  ==============  =====
u_store_c*           SRAM access                  4        9.456           9.036  42.5%
u_store_c*           SRAM macros                  4        3.281           2.944  14.8%
(shared clock tree)  clock tree                   1        2.590           2.589  11.7%
u_store_c*           registers                    4        1.853           1.787   8.3%
u_store_c*           clock tree, launch side      4        1.064           1.036   4.8%
u_store_c*           clock tree                   4        0.985           0.989   4.4%
u_ref_timer          registers                    1        0.585           0.583   2.6%
(top level)          logic                        1        0.574           0.551   2.6%
u_out_stage          registers                    1        0.363           0.338   1.6%
u_align_ctrl         registers                    1        0.333           0.337   1.5%
u_ref_timer          clock tree                   1        0.248           0.249   1.1%
u_store_c*           logic                        4        0.227           0.200   1.0%
15 other items                                             0.670           0.687   3.0%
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
u_bank_c*_*             16        1.37       1.20   0.06  0.77    6.46              9.87   0.61   0.64
(shared clock tree)      1        3.53                                              3.53
u_bank_reader_c*_*       8        0.57       0.74   0.25                            1.56   0.17   0.22
(top level)              1                   0.11   1.05                            1.15
u_ref_timer              1        0.34       0.59   0.09                            1.01
u_bank_writer_c*_*       8        0.43       0.55   0.01                            0.99   0.11   0.13
u_align_ctrl             1        0.33       0.33   0.02                            0.68
u_out_stage              1        0.07       0.36   0.02                            0.45
u_cfg_port               1        0.06       0.08   0.02                            0.16
u_clock_gen              1        0.04       0.05   0.00                            0.09
u_reset_gen              1        0.02       0.02   0.00                            0.04
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====

rxa_top_b1k:

===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Access  Partition  Total  Least   Most
===================  =====  ==========  =========  =====  ====  ======  =========  =====  =====  =====
u_carrier*               4                                                  50.40  50.40  12.60  12.60
u_store_c*               4        2.05       1.85   0.23  3.28    9.46             16.87   4.18   4.26
(shared clock tree)      1        2.59                                              2.59
u_ref_timer              1        0.25       0.58   0.05                            0.88
(top level)              1                   0.08   0.57                            0.65
u_align_ctrl             1        0.18       0.33   0.01                            0.52
u_out_stage              1        0.07       0.36   0.02                            0.46
u_cfg_port               1        0.07       0.08   0.01                            0.16
u_clock_gen              1        0.01       0.05   0.00                            0.06
u_reset_gen              1        0.02       0.02   0.00                            0.03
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
  never toggled (sg13g2_sdfrbpq_1 43.1 fJ, sg13g2_sdfrbpq_2 43.2 fJ at rxa_top). Note that this is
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
``u_bank_c*_*/u_sram/wdata_q``       clk_ref fall      16       1024       656.3     0.0964    0.1880        571.3
``u_ref_timer/ref_time_gray``        clk_ref            1         64       307.1     0.0625    0.5000        179.7
``u_bank_reader_c*_*/sample``        clk_ref            8        256       465.4     0.3268    0.8186         76.6
``u_bank_reader_c*_*/read_enable``   clk_ref            8         16        90.5     0.0625    0.0625         72.3
``u_bank_writer_c*_*/write_enable``  clk_ref            8         16        92.0     0.0625    0.0625         71.7
``u_align_ctrl/fill_count``          clk_ref            1         11        58.2     0.0000    0.0000         69.9
``u_out_stage/out_data``             clk_div4           1        128       224.2     0.3372    0.6570         61.8
``u_align_ctrl/carrier``             clk_ref            1          8        42.6     0.0000    0.0000         53.5
``u_bank_reader_c*_*/select_index``  clk_ref            8         20        97.1     0.1002    0.2500         51.4
``u_bank_c*_*/read_load``            clk_ref           16         16        91.8     0.0625    0.0625         46.7
``u_align_ctrl/sample_valid``        clk_ref            1          4        21.5     0.0000    0.0000         27.2
``u_align_ctrl/lost``                clk_ref            1          4        21.1     0.0000    0.0000         25.8
``u_align_ctrl/sample_frame``        clk_ref            1          4        21.2     0.0010    0.0010         25.8
``u_bank_c*_*/read_data``            clk_ref           16       1024       293.7     0.3632    0.6797         22.4
``u_bank_reader_c*_*/read_addr``     clk_ref            8         64        84.3     0.1245    0.5000         19.7
``u_clock_gen/stop_history``         clk_ref            1          3        17.2     0.0000    0.0000         17.1
``u_align_ctrl/state``               clk_ref            1          2        10.7     0.0000    0.0000         11.9
``u_bank_writer_c*_*/even_q``        clk_ref            8        256       203.5     0.3633    0.6670         10.7
``u_bank_writer_c*_*/odd_q``         clk_ref            8        256       201.6     0.3632    0.6680         10.5
``u_bank_c*_*/u_sram/addr_q``        clk_ref fall      16        128       100.7     0.1758    0.4922          6.2
121 other families                                    173        949       899.2                            -112.6
===================================  ============  ======  =========  ==========  =========  ========  ===========

rxa_top_b1k:

=============================  ============  ======  =========  ==========  =========  ========  ===========
Group                          Clock         Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
=============================  ============  ======  =========  ==========  =========  ========  ===========
``u_store_c*/u_sram/wdata_q``  clk_ref fall       4        256       619.6     0.0908    0.1661        650.1
``u_ref_timer/ref_time_gray``  clk_ref            1         64       307.9     0.0625    0.5000        176.1
``u_align_ctrl/fill_count``    clk_ref            1         11        58.4     0.0000    0.0000         72.5
``u_out_stage/out_data``       clk_div4           1        128       230.0     0.3372    0.6570         62.9
``u_store_c*/read_data``       clk_ref            4        256       248.1     0.3631    0.6636         58.2
``u_align_ctrl/carrier``       clk_ref            1          8        43.3     0.0000    0.0000         56.9
``u_store_c*/sample``          clk_ref            4        128       264.8     0.3372    0.6570         55.0
``u_store_c*/u_sram/addr_q``   clk_ref fall       4         40       109.6     0.1438    0.4922         49.2
``u_align_ctrl/sample_frame``  clk_ref            1          4        21.7     0.0010    0.0010         25.7
``u_align_ctrl/sample_valid``  clk_ref            1          4        22.0     0.0000    0.0000         25.3
``u_align_ctrl/lost``          clk_ref            1          4        21.7     0.0000    0.0000         24.7
``u_store_c*/odd_q``           clk_ref            4        128       146.9     0.3631    0.6636         24.4
``u_store_c*/even_q``          clk_ref            4        128       148.5     0.3632    0.6646         24.4
``u_store_c*/read_addr``       clk_ref            4         40        52.4     0.0999    0.5000         17.8
``u_clock_gen/stop_history``   clk_ref            1          3        18.4     0.0000    0.0000         16.4
``u_align_ctrl/state``         clk_ref            1          2        10.6     0.0000    0.0000         11.5
``u_cfg_port/carrier_enable``  clk_div4           1          4         5.3     0.0000    0.0000          7.0
``u_cfg_port/lost_clear``      clk_div4           1          4         5.3     0.0000    0.0000          5.7
``u_ref_timer/capture_late``   clk_ref            1          1         5.3     0.0001    0.0001          5.4
``u_cfg_port/bus_sel``         clk_div4           1          4         5.7     0.0522    0.0522          4.9
99 other families                               129        876       988.3                             -25.7
=============================  ============  ======  =========  ==========  =========  ========  ===========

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

Gating every group whose saving is positive would take 191 gates and save about 1.52 mW at rxa_top
(3407 registers) and 74 gates and 1.20 mW in each rxa_carrier (1151 registers), so 6.34 mW in all at
the top's figure, against the 69.93 mW that the top now draws.

Gating every group whose saving is positive would take 103 gates and save about 1.44 mW at
rxa_top_b1k (1311 registers) and 74 gates and 1.20 mW in each rxa_carrier (1151 registers), so 6.26
mW in all at the top's figure, against the 72.63 mW that the top now draws.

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

In rxa_top, 89 clock gates sit at levels 4 to 20, and clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 796 cells that drive clock pins draw 1.73 mW and
their nets 0.79 mW, 37% of the tree's 6.76 mW. Gates at the registers stop only the leaf nets, while
the leaf cells and the tree above them go on toggling until the tree is rebuilt for its smaller
load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref         1193            5.893        3612        3-24
clk_div4         225            0.624         682        9-17
clk_div2          24            0.244           7       11-20
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer          1193            3.343               2.504       5.847
balance/delay     93            0.470               0.081       0.552
inverter          32            0.007               0.015       0.022
clock gate        89            0.220               0.028       0.248
mux               35            0.058               0.034       0.091
total           1442            4.098               2.662       6.760
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.3                21.7
2          1        1                                               18.0                16.4
3          5        5                                               88.5                14.2           8
4          4                 3                 1                    10.7                 3.3
5          7                 4                        3             18.8                 7.7
6          7        2        5                                      25.3                 8.4
7          7        2        5                                      25.8                21.3
8         10        6        4                                      32.1                20.3
9          9        7        2                                      32.6                39.7           5
10         6        4        2                                      32.0                47.4
11        16       16                                               64.4                30.1           4
12        13       13                                               33.6                50.5
13        17       14                          3                    67.5                98.8
14        25       16                          9                    93.4               142.7           4
15        49       40        9                                     191.2               188.4          64
16       119      102       16                 1                   348.5               220.2         476
17        61       44        7                10                   306.1               293.9         137
18        74       36        1          9     28                   294.3               126.8
19       116       66        4          6     31      9            348.1               195.8          88
20       172      145       14          1      6      6            539.3               373.0         254
21       384      355        8         12             9            843.1               471.7        1583
22       180      162        6          4             8            326.5               155.5         767
23       122      119        3                                     261.2                90.8         684
24        37       37                                               79.0                23.5         227
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

rxa_top_b1k
~~~~~~~~~~~

In rxa_top_b1k, 49 clock gates sit at levels 4 to 20, and clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 413 cells that drive clock pins draw 1.39 mW and
their nets 0.81 mW, 42% of the tree's 5.24 mW. Gates at the registers stop only the leaf nets, while
the leaf cells and the tree above them go on toggling until the tree is rebuilt for its smaller
load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref          493            4.543        1452        3-23
clk_div4         259            0.499         658        6-17
clk_div2          24            0.202           7       11-21
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           654            2.617               2.108       4.726
balance/delay     54            0.210               0.083       0.293
inverter           8            0.002               0.004       0.006
clock gate        49            0.130               0.033       0.162
mux               11            0.022               0.034       0.056
total            776            2.981               2.263       5.244
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.1                16.5
2          1        1                                                9.1                 7.4
3          5        5                                               35.8                14.8           8
4          4                 3                 1                    10.7                 3.5
5          7                 4                        3             19.1                 9.9
6          7        2        5                                      22.2                17.9           1
7          8        3        5                                      26.2                14.6
8          9        5        4                                      27.4                21.4           4
9          7        6        1                                      35.7                46.2
10        11       11                                               45.3                50.6
11        16       14                          2                    64.2                53.5           4
12        14       13                          1                    75.9                86.9
13        21       18                          3                    70.6                57.4           4
14        35       28        1                 6                    78.5                66.1          32
15        72       69        2                 1                   128.9               167.3         302
16        67       54        4          1      8                   197.2               193.2          71
17       105       85        7          2     10      1            266.0               185.7         248
18        73       51        7          1     12      2            235.6               153.6         192
19        86       77        5                 2      2            316.7               222.5         278
20        74       68        3                 3                   432.1               322.1         196
21       101       94                   4             3            566.0               411.7         493
22        41       39        2                                     275.2               129.9         220
23        11       10        1                                      24.7                10.1          64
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
