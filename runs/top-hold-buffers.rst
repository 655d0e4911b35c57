Top: hold buffers of release 1.2
================================

The top's hold buffers grew from 776 cells and 8,257 um2 (2.01% of cell area) in
release 1.1 to 2,092 cells and 22,137 um2 (5.22%) in release 1.2, by the own area
check, which counts ``hold<N>`` instances and every delay cell. The limit is under 10%,
so both releases pass. This record finds where the extra 13,880 um2 stand and why.

Cause
-----

The growth is split between function mode (+6,230 um2, clock-tree and global-route
repair) and shift mode (+7,650 um2, the ECO's shift-mode repair). The 72 delay cells on
the receive inputs are the same in both releases. The fast corner binds every group.

Few of the buffers are needed for a path to meet hold. Taking the buffers off each
path in the estimate below, only 727 um2 of the shift-mode buffers and 379 um2 of the
function-mode buffers stand on paths that would fail at either corner (1.1: 217 and
194 um2). The rest bring paths that already meet hold up to the flow's repair margin
of 0.10 ns (12,147 um2), or stand on paths that read 0.10 ns or more without them on
the final layout (8,883 um2).

What changed is how many endpoints sit within 0.10 ns of hold, and that comes from the
clock gates. Gated registers lost the enable mux in front of D (``$_DFFE_PP_`` became
``$_DFF_P_``), so paths into them are shorter, and the gate and its own tree put them
on a branch of their own. In 1.1 every function-mode buffer stood on a free register's
path. In 1.2, 6,911 of the 7,894 um2 of function-mode buffers stand between two
gated registers, and 8,941 of the 13,198 um2 of shift-mode buffers on paths that a
gated register launches. The repaired endpoints grew from 127 to 621 in function mode
and from 499 to 1,032 in shift mode. The skew at these paths changed little (the bank
writers' ``odd_q`` from the partitions' ``smp_data``: +0.57 to +0.64 ns, the wrappers'
``wdata_q`` in shift mode: +0.20 ns in both), while their data delay shrank (by 0.13
and 0.025 ns on the mean of those two groups). The gated trees' late arrival is therefore
not the cause as such. The buffers follow from more short paths under the margin.

Two groups are new in 1.2. ``clk_ref`` into ``clk_div4`` (2,076 um2) is the bank read
registers into ``out_stage`` (``skid_data``, ``skid_index``), which are both gated in
1.2. Scan-chain hops between gated groups (``read_data``, ``sample``, ``odd_q`` on
SCD) hold 3,144 um2 in function mode, since the scan pins' hold checks stand in every
mode. The ratio paths grew with the rest (``clk_div2`` into ``clk_ref`` from 336 to
1,784 um2) but are not the cause on their own.

The global-route repair of 1.2 ran because setup was 0.108 ns short at
``u_bank_reader_c3_0/read_enable[1]``, while hold was met at both corners (+0.010 ns
at worst). Its hold repair then took every endpoint under the 0.10 ns margin, 101 of
them, with 415 buffers. Of its 4,309 um2, 4,068 stand on paths that read 0.10 ns or
more without them on the final layout, and the paths through them read the same on
that stage's own database with its global-route estimate (for ``clk_div2`` into
``clk_ref``, +0.23 ns on the mean without the buffers). The repair's count of
violating endpoints and the paths through its buffers therefore disagree. That was
not traced further.

A path of the largest function-mode group, at the fast corner (flat timing, three of
the top's buffers on it, slack +0.406 ns, +0.124 ns without them)::

   1.267 ^ u_carrier0/u_farrow_interp/smp_data[6]$_DFF_P_/CLK       (behind u_div4_edge_gate)
   1.425 v u_carrier0/u_farrow_interp/smp_data[6]$_DFF_P_/Q
   1.661 v hold73935/X (sg13g2_buf_1)
   1.740 v hold73833/X (sg13g2_buf_1)
   1.857 v hold73609/X (sg13g2_dlygate4sd1_1)
   1.858 v u_bank_writer_c0_0/odd_q[6]$_DFF_P_/D
   1.515 ^ u_bank_writer_c0_0/odd_q[6]$_DFF_P_/CLK                  (behind u_odd_gate)
   1.452   data required time (uncertainty 0.050, common path -0.014, hold -0.098)

What the next layout should change
----------------------------------

- Repair hold to 0.05 ns of margin at the top, not 0.10 ns, in both modes. The
  margin covers the step from a stage's estimate to the sign-off's extraction, and the
  50 ps hold uncertainty already stands in the constraints. Buffers on paths that read
  under 0.05 ns without them hold 5,906 um2 (1.39% of cell area), which bounds what a
  0.05 ns margin keeps. The margin must then be checked against the sign-off's hold
  figures of the new layout (+0.095 ns in function mode and +0.073 ns in shift mode
  at the fast corner in 1.2).
- Run the global-route stage's hold repair only when hold is short there, not
  whenever setup is: in 1.2 it added 4,309 um2 to a layout whose hold was met.
- Keep each scan chain inside a clock gate's group where it can, so that a chain
  passes between branches as seldom as the location stitching allows. This removes
  most of the 3,144 um2 on scan pins in function mode and the 1,782 um2 in shift
  mode.
- In shift mode, the bank wrappers' launch registers take the test clock on a
  separate branch behind the launch mux, 0.20 ns after the bank writers' gated
  registers. Pad the test inputs of the launch muxes by that much less, or stitch
  the writer's registers after the wrapper's, which takes most of the 4,139 um2 at
  ``wdata_q``.

Tables
------

Each buffer is counted once, with its whole area, in the mode of the stage that
inserted it (the stage is the first DEF that holds it; the ECO's function-mode round
takes the first ``hold<N>`` names of that stage, as many as its log line gives). Its
path is the worst hold path through it at the slow and the fast corner in that mode,
and the slack without the buffers takes the delay of every hold buffer on that path
off its slack. That estimate keeps the wire to the endpoint and the driver's load as
they are, so it is a few picoseconds optimistic. Skew is the capture clock's arrival
less the launch clock's at the two registers, derated as the check takes it, before
common-path credit. A register behind a clock gate is "gated", one behind a frame
bank's launch or macro clock mux "bank mux". An endpoint kind "partition inputs" is
a register inside a partition reached across its pins, "scan chain" a scan data pin
or lockup latch, and "register data" a functional D or reset pin.

The tables below were generated by ``scripts/hold_buffer_tables.py`` from the path
files of ``scripts/hold_buffer_paths.tcl``.

.. list-table:: Hold buffers by the stage and mode that inserted them
   :header-rows: 1

   * - Stage
     - Mode
     - 1.1 (cells / um2)
     - 1.2 (cells / um2)
   * - receive inputs (detail place)
     - shift
     - 72 / 1,045
     - 72 / 1,045
   * - clock tree repair
     - func
     - 34 / 367
     - 289 / 3,585
   * - global route repair
     - func
     - 123 / 1,232
     - 423 / 4,309
   * - ECO repair
     - func
     - 5 / 65
     - 0 / 0
   * - ECO repair
     - shift
     - 542 / 5,548
     - 1308 / 13,198
   * - total
     - 
     - 776 / 8,257 (2.01%)
     - 2092 / 22,137 (5.22%)

.. list-table:: Hold buffers by the corner at which their path fails without them
   :header-rows: 1

   * - Mode
     - Slack without the buffers
     - 1.1 (cells / um2)
     - 1.2 (cells / um2)
   * - func
     - both corners
     - 6 / 98
     - 6 / 80
   * - func
     - fast corner only
     - 7 / 96
     - 19 / 299
   * - func
     - margin only (0 to 0.10 ns)
     - 44 / 370
     - 202 / 2,718
   * - func
     - not needed (>= 0.10 ns at both)
     - 105 / 1,100
     - 485 / 4,797
   * - shift
     - both corners
     - 3 / 45
     - 22 / 348
   * - shift
     - fast corner only
     - 13 / 172
     - 29 / 379
   * - shift
     - margin only (0 to 0.10 ns)
     - 384 / 4,712
     - 868 / 9,429
   * - shift
     - not needed (>= 0.10 ns at both)
     - 214 / 1,664
     - 461 / 4,086

.. list-table:: Hold buffers by launch and capture clock
   :header-rows: 1

   * - Mode
     - Launch
     - Capture
     - 1.1 (cells / um2)
     - 1.2 (cells / um2)
   * - func
     - clk_ref
     - clk_ref
     - 78 / 748
     - 250 / 3,045
   * - func
     - clk_ref
     - clk_div4
     - 0 / 0
     - 227 / 2,076
   * - func
     - clk_div2
     - clk_ref
     - 24 / 336
     - 148 / 1,784
   * - func
     - clk_div4
     - clk_ref
     - 58 / 566
     - 61 / 786
   * - func
     - clk_div4
     - clk_div4
     - 1 / 7
     - 25 / 198
   * - func
     - clk_div2
     - clk_div2
     - 1 / 7
     - 1 / 7
   * - shift
     - scan_clk
     - scan_clk
     - 614 / 6,594
     - 1380 / 14,243

.. list-table:: Hold buffers by the clock branch of launch and capture register
   :header-rows: 1

   * - Mode
     - Launch
     - Capture
     - 1.1 (cells / um2)
     - 1.2 (cells / um2)
   * - func
     - gated
     - gated
     - 0 / 0
     - 621 / 6,911
   * - func
     - free
     - free
     - 156 / 1,566
     - 7 / 78
   * - func
     - gated
     - free
     - 0 / 0
     - 62 / 686
   * - func
     - free
     - gated
     - 0 / 0
     - 16 / 140
   * - func
     - free
     - bank mux
     - 6 / 98
     - 6 / 80
   * - shift
     - gated
     - bank mux
     - 0 / 0
     - 402 / 4,474
   * - shift
     - free
     - free
     - 376 / 4,342
     - 312 / 3,881
   * - shift
     - gated
     - gated
     - 0 / 0
     - 372 / 2,992
   * - shift
     - free
     - bank mux
     - 238 / 2,252
     - 72 / 1,045
   * - shift
     - gated
     - free
     - 0 / 0
     - 194 / 1,475
   * - shift
     - free
     - gated
     - 0 / 0
     - 28 / 376

.. list-table:: The 24 largest endpoint groups: cells / um2, mean skew / worst slack without the buffers (ns)
   :header-rows: 1

   * - Mode
     - Kind
     - Endpoint group
     - 1.1
     - 1.2
   * - func
     - register data
     - u_bank_writer_c*_*/odd_q/D
     - 25 / 343, +0.57 / +0.23
     - 131 / 1,637, +0.64 / +0.08
   * - func
     - register data
     - u_out_stage/skid_data/D
     - -
     - 150 / 1,241, +0.06 / +0.12
   * - func
     - scan chain
     - u_bank_c*_*/read_data/SCD
     - 26 / 254, +0.22 / -0.01
     - 91 / 1,163, +0.18 / -0.01
   * - func
     - register data
     - u_align_ctrl/lane_delay/D
     - 45 / 464, +0.56 / +0.15
     - 43 / 588, +0.68 / +0.07
   * - func
     - register data
     - u_out_stage/skid_index/D
     - -
     - 58 / 582, +0.13 / +0.04
   * - func
     - scan chain
     - u_bank_reader_c*_*/sample/SCD
     - 18 / 156, +0.19 / -0.02
     - 36 / 408, +0.18 / -0.00
   * - func
     - scan chain
     - u_bank_writer_c*_*/odd_q/SCD
     - 6 / 51, +0.16 / +0.09
     - 19 / 288, +0.27 / -0.02
   * - func
     - register data
     - u_cfg_port/frame_time_high/D
     - -
     - 18 / 245, +0.12 / +0.08
   * - shift
     - register data
     - u_bank_c*_*/u_sram/wdata_q/D
     - 161 / 1,170, +0.20 / +0.03
     - 372 / 4,139, +0.20 / -0.01
   * - shift
     - output port
     - out_data
     - 130 / 2,050, -0.03 / -0.01
     - 220 / 2,749, +0.01 / +0.05
   * - shift
     - register data
     - u_out_stage/skid_data/D
     - 10 / 73, +0.19 / +0.22
     - 143 / 1,045, +0.12 / +0.07
   * - shift
     - output port
     - out_timestamp
     - 48 / 684, -0.03 / -0.00
     - 74 / 954, +0.01 / +0.06
   * - shift
     - partition inputs
     - u_carrier*/u_rx_capture/data_q/D
     - 64 / 929, +1.38 / -0.01
     - 64 / 929, +1.33 / +0.03
   * - shift
     - scan chain
     - u_bank_c*_*/read_data/SCD
     - 28 / 212, +0.19 / -0.01
     - 59 / 548, +0.22 / -0.00
   * - shift
     - register data
     - u_out_stage/main_index/D
     - 37 / 305, +0.21 / +0.17
     - 53 / 408, +0.23 / +0.03
   * - shift
     - register data
     - u_out_stage/out_data/D
     - 1 / 7, +1.45 / +0.13
     - 55 / 401, +0.11 / +0.18
   * - shift
     - register data
     - u_out_stage/skid_index/D
     - 46 / 370, +0.14 / +0.16
     - 44 / 321, +0.18 / -0.01
   * - shift
     - register data
     - u_bank_c*_*/u_sram/addr_q/D
     - 5 / 36, +0.21 / +0.10
     - 30 / 336, +0.22 / +0.07
   * - shift
     - scan chain
     - u_out_stage/out_data/SCD
     - -
     - 45 / 327, +0.12 / +0.10
   * - shift
     - scan chain
     - u_bank_reader_c*_*/sample/SCD
     - 6 / 45, +0.16 / +0.07
     - 39 / 314, +0.17 / +0.01
   * - shift
     - register data
     - u_cfg_port/header/D
     - 1 / 15, +1.46 / -0.02
     - 19 / 310, +3.33 / -0.18
   * - shift
     - register data
     - u_bank_writer_c*_*/odd_q/D
     - 3 / 36, +0.14 / +0.28
     - 29 / 299, +0.28 / +0.07
   * - shift
     - register data
     - u_bank_reader_c*_*/sample/D
     - 17 / 132, +0.28 / +0.05
     - 33 / 240, +0.22 / +0.09
   * - shift
     - scan chain
     - u_out_stage/main_index/SCD
     - 1 / 7, +0.14 / +0.14
     - 29 / 214, +0.14 / +0.08

.. list-table:: Hold buffers by endpoint kind
   :header-rows: 1

   * - Mode
     - Kind
     - 1.1 (cells / um2)
     - 1.2 (cells / um2)
   * - func
     - register data
     - 101 / 1,061
     - 446 / 4,750
   * - func
     - scan chain
     - 61 / 602
     - 266 / 3,144
   * - shift
     - output port
     - 183 / 2,803
     - 305 / 3,836
   * - shift
     - partition inputs
     - 72 / 1,045
     - 72 / 1,045
   * - shift
     - register data
     - 297 / 2,284
     - 785 / 7,581
   * - shift
     - scan chain
     - 62 / 461
     - 218 / 1,782

What was run
------------

- ``scripts/hold_buffer_paths.tcl`` in the router's timer on the flat design of each
  release (the own parasitics and netlists that ``make signoff-own-sta`` wrote into
  each build), in function mode and in shift mode, at the slow and fast corners, as
  ``make flat-timing-func`` loads it. A run with one corner a session gave the same
  slacks within 1 ps as the run with both.
- The same script in the top's own view (``HOLD_VIEW=top``: the final database with
  the partitions' timing views, extracted as the ECO stage does) in function mode, for
  both releases, and on 1.2's ``7_global_route`` database with its global-route
  estimate. It agreed with the flat view on which buffers are needed within 0.05 ns
  on the group means.
- ``scripts/hold_buffer_tables.py`` on both builds for the tables. The commands, with
  the flat-run variables of ``scripts/signoff/signoff.mk`` (``FLAT_CORNERS="slow
  fast"``, the netlists, parasitics and SDC of the mode) for each build and mode::

     env FLAT_MODE=shift ... HOLD_PATHS=WORK/paths-1.2-shift.tsv \
       $(FLAT_TIMER) scripts/hold_buffer_paths.tcl
     python3 scripts/hold_buffer_tables.py --release 1.1 BUILD_1.1 --release 1.2 build \
       --paths WORK --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

- The stage logs under ``build/rxa_top/logs`` give the repair lines quoted above.

What was not run: no layout was changed or rebuilt, so the proposals above are not
measured, and the slack without the buffers is an estimate from the path, not a timing
run with the buffers taken out. The typical corner was not analysed, since the flow
repairs at the slow and fast corners only.
