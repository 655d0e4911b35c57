Power of release 1.2
====================

This record breaks down the power of the sign-off runs of release 1.2 with --record
(carrier-signoff-7 and top-signoff-8, layouts of commit 3c6b4b1), at the typical corner in the
functional mode with the activity of the bench's workload test. rxa_top draws 66.05 mW and each
rxa_carrier 10.71 mW. The record was generated from that run, and you regenerate it with::

    python3 scripts/power_record.py --release 1.2 --source 'the sign-off runs of release 1.2 with --record (carrier-signoff-7 and top-signoff-8, layouts of commit 3c6b4b1)' build/signoff > runs/power-1.2.rst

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
clock tree            1385        12.517                366             1.819
registers             4194         8.416               1560             4.158
logic                12782         1.360              16242             2.280
SRAM macros             16         0.926                  1             2.450
partitions               4        42.828                  0             0.000
total                             66.047                               10.707
===========  =============  ============  =================  ================

rxa_top's own cells and SRAMs draw 23.22 mW, and the 4 partitions 42.83 mW. The clock tree is every
cell that the trace below passes from a clock port to a clock pin. The divider registers are counted
as registers, as the sign-off counts them, and fill and tap cells are left out of the counts.

The sums were held against report.json. Every figure agrees to rounding (relative 3e-15 at most),
except clock_power_mw at rxa_top (+0.0085 mW, 0.07%) and combinational_power_mw at rxa_top (-0.0085
mW, 0.62%) for the reason given below.

.. code-block:: text

   rxa_top                     report.json         summed difference relative
   power_mw                        66.0468        66.0468    +0.0000  2.6e-15
   internal_power_mw               17.3737        17.3737    +0.0000  8.2e-16
   switching_power_mw               5.8363         5.8363    +0.0000  0.0e+00
   leakage_power_mw                 0.0092         0.0092    +0.0000  0.0e+00
   clock_power_mw                  12.5085        12.5170    +0.0085  6.8e-04
   sequential_power_mw              8.4160         8.4160    +0.0000  0.0e+00
   combinational_power_mw           1.3683         1.3598    -0.0085  6.2e-03
   macro_power_mw                  43.7540        43.7540    +0.0000  0.0e+00
   workload_energy_nj          12,360.6313    12,360.6313    +0.0000  2.5e-15

.. code-block:: text

   rxa_carrier                 report.json         summed difference relative
   power_mw                        10.7069        10.7069    +0.0000  0.0e+00
   internal_power_mw                8.1779         8.1779    +0.0000  0.0e+00
   switching_power_mw               2.5255         2.5255    +0.0000  0.0e+00
   leakage_power_mw                 0.0035         0.0035    +0.0000  0.0e+00
   clock_power_mw                   1.8191         1.8191    +0.0000  0.0e+00
   sequential_power_mw              4.1576         4.1576    +0.0000  0.0e+00
   combinational_power_mw           2.2797         2.2797    +0.0000  0.0e+00
   macro_power_mw                   2.4505         2.4505    +0.0000  0.0e+00
   workload_energy_nj           2,003.7902     2,003.7902    +0.0000  0.0e+00

Some figures do not add up as their names suggest:

- At rxa_top, power_mw and macro_power_mw hold the partitions, but internal_power_mw,
  switching_power_mw and leakage_power_mw hold only the top's own cells, so the three sum to 23.22
  mW and not to power_mw.
- The traced clock tree of rxa_top has 4 cells that the sign-off's clock group lacks (0.009 mW,
  ``output66149``, ``u_clock_gen/u_div4_out_mux/max_length66849``,
  ``u_clock_gen/u_div4_out_mux/max_length66850``, ``u_clock_gen/u_div4_out_mux/u_cell``). Cells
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
u_carrier*               4                                          42.83  42.83  10.71  10.71
u_bank_c*_*             16        6.01       5.67   0.04  0.93             12.64   0.74   0.88
(shared clock tree)      1        4.96                                      4.96
u_bank_reader_c*_*       8        0.59       0.78   0.19                    1.56   0.18   0.21
(top level)              1                   0.07   0.99                    1.06
u_bank_writer_c*_*       8        0.35       0.54   0.01                    0.90   0.10   0.12
u_ref_timer              1        0.16       0.58   0.07                    0.82
u_align_ctrl             1        0.20       0.30   0.01                    0.52
u_out_stage              1        0.09       0.34   0.02                    0.45
u_cfg_port               1        0.10       0.07   0.02                    0.19
u_clock_gen              1        0.02       0.05   0.00                    0.07
u_reset_gen              1        0.02       0.02   0.00                    0.04
===================  =====  ==========  =========  =====  ====  =========  =====  =====  =====

rxa_carrier:

===================  =====  ==========  =========  =====  ====  =========  =====  =====  ====
Unit                 Units  Clock tree  Registers  Logic  SRAM  Partition  Total  Least  Most
===================  =====  ==========  =========  =====  ====  =========  =====  =====  ====
u_farrow_interp          1        0.67       2.13   1.70                    4.50
u_capture_buffer         1        0.24       0.81   0.05  2.45              3.55
u_sample_feeder          1        0.23       0.55   0.09                    0.87
u_rate_loop              1        0.11       0.35   0.07                    0.53
(shared clock tree)      1        0.50                                      0.50
u_rx_capture             1        0.06       0.30   0.01                    0.37
(top level)              1                   0.01   0.35                    0.36
u_carrier_regs           1        0.00       0.02   0.00                    0.02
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
  never toggled (sg13g2_sdfrbpq_1 43.2 fJ, sg13g2_sdfrbpq_2 43.2 fJ at rxa_top). Note that this is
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
``u_bank_c*_*/u_sram/wdata_q``       clk_ref fall      16       1024     4,452.0     0.0216    0.0430      5,005.4
``u_bank_c*_*/u_sram/addr_q``        clk_ref fall      16        128       567.1     0.0429    0.1248        523.2
``u_ref_timer/ref_time_gray``        clk_ref            1         64       305.9     0.0624    0.4992        186.3
``u_bank_reader_c*_*/sample``        clk_ref            8        256       500.7     0.2726    0.6394        135.7
``u_bank_writer_c*_*/write_enable``  clk_ref            8         16        92.8     0.0559    0.0668         79.7
``u_bank_reader_c*_*/read_enable``   clk_ref            8         16        92.2     0.0622    0.0668         78.9
``u_out_stage/out_data``             clk_div4           1        128       213.8     0.2857    0.5769         77.2
``u_align_ctrl/fill_count``          clk_ref            1         11        57.8     0.0005    0.0027         68.9
``u_bank_reader_c*_*/select_index``  clk_ref            8         20        96.0     0.1001    0.2496         60.9
``u_bank_c*_*/read_load``            clk_ref           16         16        90.5     0.0622    0.0668         54.4
``u_align_ctrl/carrier``             clk_ref            1          8        39.5     0.0001    0.0001         49.9
``u_bank_c*_*/read_data``            clk_ref           16       1024       280.9     0.3092    0.6351         48.5
``u_bank_c*_*/u_sram/wen_q``         clk_ref fall      16         16        91.5     0.0559    0.0668         44.6
``u_bank_c*_*/u_sram/ren_q``         clk_ref fall      16         16        92.1     0.0622    0.0668         43.2
``u_bank_c*_*/u_sram/men_q``         clk_ref fall      16         16        96.0     0.1181    0.1336         29.3
``u_align_ctrl/sample_frame``        clk_ref            1          4        21.1     0.0009    0.0009         25.3
``u_align_ctrl/sample_valid``        clk_ref            1          4        19.4     0.0000    0.0000         25.0
``u_bank_reader_c*_*/read_addr``     clk_ref            8         64        86.7     0.1226    0.4921         21.2
``u_clock_gen/stop_history``         clk_ref            1          3        17.2     0.0001    0.0001         16.9
``u_bank_writer_c*_*/even_q``        clk_ref            8        256       197.9     0.3477    0.6664         14.3
49 other families                                      63       1085       933.5                               8.2
===================================  ============  ======  =========  ==========  =========  ========  ===========

rxa_carrier:

==================================================  ========  ======  =========  ==========  =========  ========  ===========
Group                                               Clock     Groups  Registers  Power (uW)  Mean load  Max load  Saving (uW)
==================================================  ========  ======  =========  ==========  =========  ========  ===========
``u_farrow_interp/line``                            clk_div2       1        129       531.6     0.4547    0.4666        202.8
``u_farrow_interp/horner``                          clk_div2       1        120       502.4     0.4519    0.4638        191.4
``u_farrow_interp/coef``                            clk_div2       1        109       445.1     0.4388    0.4667        172.1
``u_farrow_interp/g_horner[*].mu_stage``            clk_div2       1         56        82.6     0.0557    0.1454         72.3
``u_rate_loop/time_gray``                           clk_ref        1         16        73.8     0.0624    0.4992         36.4
``u_farrow_interp/window_q``                        clk_div2       1         80       135.0     0.3347    0.6549         32.8
``u_farrow_interp/window_i``                        clk_div2       1         80       133.9     0.3363    0.6553         32.7
``u_capture_buffer/read_gray``                      clk_ref        1          9        40.3     0.0503    0.2263         31.6
``u_capture_buffer/g_write_sync[*].u_sync/stage1``  clk_ref        1          9        40.4     0.0509    0.2291         31.4
``u_capture_buffer/g_write_sync[*].u_sync/stage2``  clk_ref        1          9        40.4     0.0509    0.2291         30.8
``u_rate_loop/error``                               clk_div4       1         24        50.7     0.0133    0.1240         28.7
``u_capture_buffer/fill``                           clk_ref        1          9        81.5     0.4009    0.4581         24.2
``u_rate_loop/below_count``                         clk_div4       1         16        21.2     0.0056    0.0446         20.8
``u_capture_buffer/read_pointer``                   clk_ref        1          9        44.2     0.1004    0.4526         20.4
``u_capture_buffer/write_seen``                     clk_ref        1          9        44.3     0.1016    0.4581         20.3
96 other families                                                 96        871     1,877.6                             190.2
==================================================  ========  ======  =========  ==========  =========  ========  ===========

Gating every group whose saving is positive would take 193 gates and save about 6.67 mW at rxa_top
(3403 registers) and 65 gates and 1.22 mW in each rxa_carrier (1091 registers), so 11.53 mW in all
at the top's figure, against the 66.05 mW that the top now draws. These are upper bounds, because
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

In rxa_top, the gate ``u_clock_gen/u_ref_root/u_cell`` is at level 4, the gate
``u_cfg_port/u_header_gate/u_cell`` is at level 13, the gate ``u_out_stage/u_skid_gate/u_cell`` is
at level 13, the gate ``u_cfg_port/u_wdata_gate/u_cell`` is at level 14, the gate
``u_cfg_port/u_read_delay_gate/u_cell`` is at level 14, the gate ``u_out_stage/u_drops_gate/u_cell``
is at level 14, the gate ``u_cfg_port/g_offset[0].u_offset_gate/u_cell`` is at level 15, the gate
``u_cfg_port/g_offset[1].u_offset_gate/u_cell`` is at level 15, the gate
``u_cfg_port/g_offset[2].u_offset_gate/u_cell`` is at level 15, the gate
``u_cfg_port/g_offset[3].u_offset_gate/u_cell`` is at level 15, the gate
``u_cfg_port/u_reply_gate/u_cell`` is at level 15, the gate ``u_cfg_port/u_frame_high_gate/u_cell``
is at level 15, the gate ``u_cfg_port/u_response_gate/u_cell`` is at level 15, the gate
``u_align_ctrl/g_start[0].u_start_gate/u_cell`` is at level 17, the gate
``u_align_ctrl/g_start[1].u_start_gate/u_cell`` is at level 17, the gate
``u_align_ctrl/u_delay_gate/u_cell`` is at level 17, the gate ``u_align_ctrl/u_accept_gate/u_cell``
is at level 17, the gate ``u_align_ctrl/g_start[2].u_start_gate/u_cell`` is at level 17, the gate
``u_align_ctrl/g_start[3].u_start_gate/u_cell`` is at level 17, the gate
``u_bank_writer_c2_0/u_address_gate/u_cell`` is at level 17, the gate
``u_bank_c3_1/u_read_gate/u_cell`` is at level 17, the gate ``u_bank_c0_0/u_read_gate/u_cell`` is at
level 18, the gate ``u_bank_c0_2/u_read_gate/u_cell`` is at level 18, the gate
``u_bank_c0_3/u_read_gate/u_cell`` is at level 18, the gate ``u_bank_c0_1/u_read_gate/u_cell`` is at
level 18, the gate ``u_bank_reader_c1_0/u_index_gate/u_cell`` is at level 18, the gate
``u_bank_c3_0/u_read_gate/u_cell`` is at level 18, the gate
``u_bank_reader_c3_0/u_index_gate/u_cell`` is at level 18, the gate
``u_bank_c3_2/u_read_gate/u_cell`` is at level 18, the gate ``u_bank_c3_3/u_read_gate/u_cell`` is at
level 18, the gate ``u_bank_c2_0/u_read_gate/u_cell`` is at level 18, the gate
``u_bank_c2_1/u_read_gate/u_cell`` is at level 18, the gate ``u_bank_c2_2/u_read_gate/u_cell`` is at
level 18, the gate ``u_bank_c2_3/u_read_gate/u_cell`` is at level 18, the gate
``u_ref_timer/u_capture_gate/u_cell`` is at level 18, the gate
``u_bank_reader_c2_1/u_index_gate/u_cell`` is at level 18, the gate
``u_bank_writer_c2_0/u_even_gate/u_cell`` is at level 18, the gate
``u_bank_writer_c2_0/u_odd_gate/u_cell`` is at level 18, the gate
``u_bank_writer_c2_1/u_address_gate/u_cell`` is at level 18, the gate
``u_bank_writer_c2_1/u_even_gate/u_cell`` is at level 18, the gate
``u_bank_reader_c2_0/u_index_gate/u_cell`` is at level 18, the gate
``u_bank_writer_c2_1/u_odd_gate/u_cell`` is at level 18, the gate
``u_bank_writer_c3_0/u_address_gate/u_cell`` is at level 18, the gate
``u_bank_writer_c3_0/u_even_gate/u_cell`` is at level 18, the gate
``u_bank_reader_c0_0/u_index_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c0_0/u_address_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c0_0/u_odd_gate/u_cell`` is at level 19, the gate
``u_bank_reader_c0_1/u_index_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c0_1/u_address_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c0_1/u_even_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c0_1/u_odd_gate/u_cell`` is at level 19, the gate
``u_bank_reader_c0_1/g_upper.u_lane_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c0_0/u_even_gate/u_cell`` is at level 19, the gate
``u_bank_c1_2/u_read_gate/u_cell`` is at level 19, the gate ``u_bank_c1_3/u_read_gate/u_cell`` is at
level 19, the gate ``u_bank_c1_0/u_read_gate/u_cell`` is at level 19, the gate
``u_bank_c1_1/u_read_gate/u_cell`` is at level 19, the gate
``u_bank_reader_c3_1/g_upper.u_lane_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c3_1/u_even_gate/u_cell`` is at level 19, the gate
``u_bank_reader_c3_1/u_index_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c3_0/u_odd_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c3_1/u_address_gate/u_cell`` is at level 19, the gate
``u_bank_writer_c3_1/u_odd_gate/u_cell`` is at level 19, the gate
``u_bank_reader_c2_1/g_upper.u_lane_gate/u_cell`` is at level 19, the gate
``u_align_ctrl/u_index_gate/u_cell`` is at level 19, the gate
``u_bank_reader_c1_1/u_index_gate/u_cell`` is at level 20, the gate
``u_bank_writer_c1_1/u_address_gate/u_cell`` is at level 20, the gate
``u_bank_writer_c1_1/u_even_gate/u_cell`` is at level 20, the gate
``u_bank_writer_c1_1/u_odd_gate/u_cell`` is at level 20, the gate
``u_bank_reader_c1_1/g_upper.u_lane_gate/u_cell`` is at level 20, the gate
``u_bank_writer_c1_0/u_address_gate/u_cell`` is at level 20, the gate
``u_bank_writer_c1_0/u_even_gate/u_cell`` is at level 20, the gate
``u_bank_writer_c1_0/u_odd_gate/u_cell`` is at level 20, clk_div2 starts at
``u_clock_gen/u_div2_mux/u_cell`` at level 5 and clk_div4 starts at
``u_clock_gen/u_div4_mux/u_cell`` at level 5. The 740 cells that drive clock pins draw 4.45 mW and
their nets 1.65 mW, 49% of the tree's 12.52 mW. Gates at the registers stop only the leaf nets,
while the leaf cells and the tree above them go on toggling until the tree is rebuilt for its
smaller load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref         1159           11.883        3606        3-24
clk_div4         202            0.414         610        8-18
clk_div2          24            0.220           7       12-20
rx0_clk            0            0.000           1         0-0
rx1_clk            0            0.000           1         0-0
rx2_clk            0            0.000           1         0-0
rx3_clk            0            0.000           1         0-0
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer          1075            7.010               4.244      11.255
balance/delay    186            0.689               0.154       0.843
inverter          16            0.007               0.029       0.035
clock gate        73            0.186               0.026       0.211
mux               35            0.090               0.083       0.173
total           1385            7.982               4.535      12.517
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
0          0                                                         0.0                 0.0           4
1          1        1                                               18.3                21.5
2          1        1                                               17.8                 8.2
3          5        5                                               44.8                12.1           8
4          4                 3                 1                    10.7                 2.5
5          7                 4                        3             12.3                 7.8
6          7        2        5                                      25.2                 8.0
7          7        2        5                                      25.6                17.0
8          8        4        4                                      23.0                12.3           1
9          8        5        3                                      38.4                30.2           4
10         7        6        1                                      27.3                28.7
11         9        9                                               51.6                38.1
12        15       15                                               64.8                65.7           4
13        15       13                          2                    64.7                87.7
14        21       17        1                 3                    99.4               175.0           4
15        32       17        8                 7                   154.2               121.0
16        78       66       12                                     207.3               198.5         281
17        77       55       13          1      8                   327.2               212.5         124
18       101       59       13          5     23      1            334.0               237.5         200
19       112       62       21          3     21      5            365.2               240.6          88
20       183      142       22          7      8      4            643.0               528.8         404
21       326      288       22                       16          1,268.2               789.8        1492
22       180      158       19                        3          1,544.6               704.3         850
23        78       61       14                        3          1,112.2               540.2         231
24        97       87       10                                   1,487.8               442.3         532
25         6                 6                                      14.2                 4.9
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

rxa_carrier
~~~~~~~~~~~

In rxa_carrier, the gate ``u_farrow_interp/u_shift_gate/u_cell`` is at level 4, the gate
``u_sample_feeder/g_entry[3].u_entry_gate/u_cell`` is at level 5, the gate
``u_sample_feeder/u_pair_gate/u_cell`` is at level 5, the gate
``u_sample_feeder/g_entry[2].u_entry_gate/u_cell`` is at level 5, the gate
``u_sample_feeder/g_entry[1].u_entry_gate/u_cell`` is at level 5, the gate
``u_sample_feeder/g_entry[0].u_entry_gate/u_cell`` is at level 5, the gate
``u_rate_loop/u_expected_gate/u_cell`` is at level 5, the gate
``u_capture_buffer/u_data_gate/u_cell`` is at level 5, the gate
``u_sample_feeder/u_held_gate/u_cell`` is at level 5, the gate
``u_farrow_interp/u_boundary_gate/u_cell`` is at level 5, the gate
``u_farrow_interp/u_mu_odd_gate/u_cell`` is at level 5, the gate
``u_farrow_interp/u_spare_gate/u_cell`` is at level 5, the gate
``u_farrow_interp/u_div4_edge_gate/u_cell`` is at level 5, the gate
``u_farrow_interp/u_mu_even_gate/u_cell`` is at level 5, the gate
``u_carrier_regs/u_gains_gate/u_cell`` is at level 7, the gate ``u_carrier_regs/u_lock_gate/u_cell``
is at level 7, the gate ``u_carrier_regs/u_rate_gate/u_cell`` is at level 7 and the gate
``u_carrier_regs/u_read_gate/u_cell`` is at level 7. The 255 cells that drive clock pins draw 0.55
mW and their nets 0.44 mW, 54% of the tree's 1.82 mW. Gates at the registers stop only the leaf
nets, while the leaf cells and the tree above them go on toggling until the tree is rebuilt for its
smaller load.

========  ==========  ===============  ==========  ==========
Clock     Tree cells  Tree power (mW)  Clock pins  Pin levels
========  ==========  ===============  ==========  ==========
clk_ref          107            0.734         386         7-8
clk_div2         154            0.729         719         7-7
rx_clk            40            0.249         174         5-8
clk_div4          65            0.106         283         9-9
========  ==========  ===============  ==========  ==========

=============  =====  ===============  ==================  ==========
Cell kind      Cells  Cell power (mW)  Net switching (mW)  Total (mW)
=============  =====  ===============  ==================  ==========
buffer           334            0.961               0.734       1.695
balance/delay      7            0.020               0.009       0.030
inverter           2            0.001               0.003       0.004
clock gate        18            0.057               0.012       0.069
mux                5            0.010               0.012       0.022
total            366            1.048               0.771       1.819
=============  =====  ===============  ==================  ==========

=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
Level  Cells  Buffers  Balance  Inverters  Gates  Muxes  Cell power (uW)  Net switching (uW)  Clock pins
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========
1          4        2        2                                      33.6                14.6
2          4        1        2                        1             26.4                20.0
3          6        5        1                                      38.4                35.9
4         18       16        1                 1                    97.5                58.5
5         50       34        1          1     13      1            164.7                90.2         133
6         33       31                   1             1            142.6               119.1
7        171      166                          4      1            382.4               299.9        1000
8         34       33                                 1            132.8               103.5         146
9         46       46                                               29.8                29.2         283
=====  =====  =======  =======  =========  =====  =====  ===============  ==================  ==========

What was not checked
--------------------

The savings are estimates on the activity of this run. They assume that every gated register keeps
its present toggles, that the tree is not rebuilt and that the enable logic stays, so the
hold-the-value multiplexers that a gate makes redundant and the smaller tree are not counted. No
layout with gates was built and no power was measured on one. The trees were traced in the
functional mode only, with each mux on the input that its select pin holds in the activity. Glitch
power is left out of every figure, because the activity comes from a simulation without cell delays.
