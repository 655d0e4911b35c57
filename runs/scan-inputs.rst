Top: scan inputs against flat timing
====================================

Each partition has four scan chains, and the top's ``scan_in[8+4c]`` to ``scan_in[11+4c]``
feed the heads of partition c's chains straight from the west edge. In function mode the
tester holds these ports still, but the constraints still give them an input delay and a
bound of one clk_ref period, because chain 0 starts on an rx_clk register and so crosses
into the receive clock. The heads are the same registers in every partition:

===========  ==========  ===============================================
Chain        Clock       First register
===========  ==========  ===============================================
0            rx_clk      ``u_rx_capture/data_q[13]``
1            clk_div2    ``u_farrow_interp/spare_i[2]``
2            clk_div2    ``u_farrow_interp/horner[4][18]``
3            clk_ref     ``u_sample_feeder/held_i[8]``
===========  ==========  ===============================================

On the layout of commit fcd5b40 (scan-inputs-0 in `runs/runs.csv`), the top's
own timing read every one of these 16 paths 0.94 to 1.21 ns better than the flat timing at
the slow corner, and the layout repaired them against a 6.9 ns target to make up for it.

Cause
-----

The top bounded the paths with ``set_max_delay -ignore_clock_latency 8.138 -from scan_in``.
The partition's timing view gives each ``scan_in`` pin a setup arc to the clock pin of its
chain's head, and the timing model writes that arc as the internal data delay plus the
register's setup less the register's internal clock latency. Ignoring latency at the top
drops only the top's share of the capture latency, the route to the partition's clock pin.
The partition's share stays inside the arc, so the top read each path better by exactly the
internal latency of its chain's head. The driving cell that the timing model counts into
arcs is not the cause here, since the views are already written without it.

The sign-off's view of ``scan_in[20]`` into partition 3's rx_clk chain at the slow corner
ends at the partition's pin::

      0.637    2.017 ^ rebuffer67963/Y (sg13g2_inv_4)
      0.075    2.092 ^ u_carrier3/scan_in[0] (rxa_carrier)
               2.092   data arrival time
      8.138    8.138   max_delay
     -0.142    7.996   library setup time
               5.904   slack (MET)

The flat timing of the same path goes on to the register::

      0.635    2.008 ^ rebuffer67963/Y (sg13g2_inv_4)
      0.666    2.674 ^ u_carrier3/input2087/X (sg13g2_buf_1)
      0.020    2.695 ^ u_carrier3/u_rx_capture/data_q[13]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
      8.138    8.138   max_delay
     -0.481    7.657   library setup time
               4.963   slack (MET)

The gap matches the latency of each head in the partition's own session (late arrival at
the slow corner, extracted at the view's nominal rules):

===========  ====================  ==================
Chain head   Internal latency      Top less flat
===========  ====================  ==================
rx_clk       0.94 ns               0.94 ns
clk_ref      1.12 ns               1.10 ns
clk_div2     1.18 and 1.23 ns      1.11 and 1.20 ns
===========  ====================  ==================

Fix
---

The scan inputs now count 0 ns from the mean clk_ref arrival, as the partition's own scan
inputs do, and the bound of 8.138 ns counts clock latency at both ends. The internal
latency in the view's arc then meets the top's own capture latency, as it does in the flat
design. The chains on clk_ref and the divided clocks get one clk_ref period, as a ratio
path does. On the rx_clk chain the rx_clk registers take their clock about 2.4 ns before
the mean clk_ref arrival, which makes the bound tighter than the data path alone. The
bound ends at clocked pins. In a first trial it ended anywhere, and the antenna diodes at
each partition's scan pins then ended it in the flat design with the launch latency and no
capture latency, at +1.116 ns on ``u_carrier3/port_diode_77/A``, which the top cannot see.
The hold cut stays with its reason. The repair target of 6.9 ns is gone from the top's
settings, and so is the scan inputs' part of the reason for sizing repeaters under 2.0 ns
of slack.

The top was laid out again with the partition unchanged (scan-inputs-1).

Results
-------

Setup slack on the 16 paths in function mode at the slow corner (ns), on scan-inputs-0 (0)
and scan-inputs-1 (1). "Top" is the top timed as the sign-off times it, on the partition's
views, and "flat" is the flat timing check's design, both on the parasitics of the
sign-off's extraction:

============  ========  ==========  ==========  ==========  ==========
Port          Head      0, top      0, flat     1, top      1, flat
============  ========  ==========  ==========  ==========  ==========
scan_in[8]    rx0_clk   7.073       6.127       3.324       3.397
scan_in[9]    clk_div2  6.833       5.632       4.746       4.809
scan_in[10]   clk_div2  7.370       6.263       5.147       5.273
scan_in[11]   clk_ref   7.500       6.396       5.564       5.644
scan_in[12]   rx1_clk   6.637       5.692       1.754       1.834
scan_in[13]   clk_div2  6.718       5.513       3.502       3.573
scan_in[14]   clk_div2  6.511       5.402       3.443       3.578
scan_in[15]   clk_ref   6.707       5.606       2.803       2.896
scan_in[16]   rx2_clk   6.108       5.164       1.048       1.126
scan_in[17]   clk_div2  3.037       1.836       4.452       4.511
scan_in[18]   clk_div2  2.818       1.713       3.716       3.847
scan_in[19]   clk_ref   6.359       5.258       2.652       2.737
scan_in[20]   rx3_clk   5.904       4.963       0.460       0.555
scan_in[21]   clk_div2  3.734       2.536       4.281       4.345
scan_in[22]   clk_div2  4.412       3.307       4.032       4.163
scan_in[23]   clk_ref   5.316       4.213       3.652       3.736
============  ========  ==========  ==========  ==========  ==========

The top less the flat timing on the same paths:

=====================  ==================  ==================
Mode, corner, check    scan-inputs-0       scan-inputs-1
=====================  ==================  ==================
func, slow, setup      +0.941 to +1.205    -0.135 to -0.059
func, fast, setup      +0.361 to +0.468    -0.078 to -0.064
shift, slow, setup     -0.079 to -0.007    -0.097 to -0.021
shift, slow, hold      +0.014 to +0.082    +0.029 to +0.099
shift, fast, hold      +0.035 to +0.045    +0.043 to +0.054
=====================  ==================  ==================

What remains of the gap is mostly the reference of the input delay. The top's mean clk_ref
arrival counts its own registers (3.334 ns at the slow corner), and the flat design's counts
the partitions' registers too (3.238 ns), which holds for every port timed from the mean.
Shift mode already timed the scan inputs from the mean arrival of the test clock with
latency at both ends, and needed no change.

Both runs of ``signoff run signoff/rxa_top.toml --only timing`` (build/so-scan for
scan-inputs-1):

=====================  ===============================  ===============
Figure                 scan-inputs-0                    scan-inputs-1
=====================  ===============================  ===============
setup, func, slow      +0.299 ns                        +0.460 ns
setup, shift, slow     +0.379 ns                        +1.346 ns
hold, func, fast       +0.035 ns                        +0.059 ns
hold, shift, fast      +0.035 ns                        +0.059 ns
groups                 electrical failed, 7 passed      8 passed
=====================  ===============================  ===============

The electrical failure of scan-inputs-0 is four pins at the slow corner over the 2.507 ns
slew limit (``load_slew68931/A`` 2.594 ns, ``u_bank_reader_c1_0/read_addr[2]`` 2.592 ns),
on the layout as commit fcd5b40 builds it. The worst setup of scan-inputs-1 at the slow corner is
the path from ``scan_in[20]`` above, and the flat timing check passes in both modes on both
layouts:

=====================  ==================  ==================
Flat timing            scan-inputs-0       scan-inputs-1
=====================  ==================  ==================
func, slow, setup      +0.314 ns           +0.497 ns
func, fast, hold       +0.037 ns           +0.014 ns
shift, slow, setup     +12.314 ns          +12.190 ns
shift, fast, hold      +0.034 ns           +0.015 ns
=====================  ==================  ==================

What failed or was not checked
------------------------------

The own clock skew check fails on scan-inputs-1, where it passed on scan-inputs-0:

=========================================  ==============  ==============  =======
Skew                                       scan-inputs-0   scan-inputs-1   limit
=========================================  ==============  ==============  =======
within clk_ref, setup                      0.591 ns        0.782 ns        0.7 ns
clk_ref to clk_div2, hold                  0.447 ns        0.718 ns        0.7 ns
clk_ref to clk_div4, hold                  0.392 ns        0.717 ns        0.7 ns
within the test clock, setup               0.591 ns        0.796 ns        0.7 ns
=========================================  ==============  ==============  =======

The clk_ref tree of scan-inputs-1 reaches the clk_ref pins of partitions 0 and 1 some 0.15
to 0.30 ns before their clk_div2 and clk_div4 pins (flat, slow corner, early arrival 1.63 ns
against 1.79 to 1.93 ns), where on scan-inputs-0 no partition's clk_ref pin leads a divided
pin by more than 0.04 ns. The same lead takes the flat hold at
``u_carrier1/u_farrow_interp/measure_tag[2]`` (clk_div2, from clk_ref registers) to
+0.014 ns in function mode and +0.015 ns in shift mode at the fast corner.

The trees are built before the constraints read any latency. There the scan paths differ
from the old constraints only by the clock uncertainty that a bound with latency takes, yet
the timing-driven global placement came out different, and so did every tree. A trial with
the old constraints and no repair target (scan-inputs-e1), whose global placement equals
scan-inputs-0's, read 0.381 ns within clk_ref and passed every skew limit in both modes.
The balance at the partitions' clock pins therefore moves by a few tenths of a nanosecond
with any change ahead of the tree, and the layout has no step that brings a partition's
pins back to the family's target.

The own checks that ran on scan-inputs-1 besides flat timing and skew passed: the crossing
table (no negative slack), the hold share (2.11%), utilization (61.9%) and the floorplan
check.

Not run: the whole sign-off of either level, the other own checks (IR drop, TopMetal2
spacing, clock slew, the partition's checks), the ECO 2 copy of the top and the derivative
top. The top's shift-mode timing on the partition's function-mode views does not time the
four rx_clk chain heads, since the receive clocks are held low there. The flat timing times
them, with at least +17.6 ns of setup and +0.44 ns of hold on scan-inputs-1.

The top's bound on the reference time (1.0 ns without latency to ``u_carrier*/ref_time_gray``)
ends on the view's setup arcs at those pins in the same way (+0.311 ns of library setup at
``u_carrier3/ref_time_gray[6]`` on scan-inputs-0), so at the top it bounds the route and part
of the partition's inside. The flat timing bounds these paths whole, through the pins, at the
6.0 ns of both levels' shares. This bound was not changed here.
