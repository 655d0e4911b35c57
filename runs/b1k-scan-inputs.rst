Derivative: scan inputs against flat timing
===========================================

The derivative ``rxa_top_b1k`` kept the function-mode bound on its scan inputs that
rxa_top had before the change in the run record "Top: scan inputs against flat
timing": ``scan_in`` timed from a plain clk_ref input delay and bounded by
``set_max_delay -ignore_clock_latency 8.138``. The partition's view folds the clock
latency of each chain's first register into the setup arc of its ``scan_in`` pin,
so on release 1.6's layout (b1k-hold-3) the top read each of the 16 paths 0.93 to
1.20 ns better than the flat timing at the slow corner.

Fix
---

The derivative's constraints now take rxa_top's lines and comment: the scan inputs
count 0 ns from the mean clk_ref arrival, and ``set_max_delay 8.138 -from
[get_ports {scan_in[*]}] -to [all_clocks]`` counts clock latency at both ends and
ends at clocked pins. The derivative's flow takes rxa_top's settings, from which
the 6.9 ns repair target of the scan inputs was removed with rxa_top's change, and
its own settings name no repair target, so no scan-input target is left. The
synthesized netlist is byte-equal to release 1.6's.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - b1k-scan-1
     - New constraints, laid out with ``make gds-b1k`` (the partition and rxa_top
       copied from release 1.6 and not rebuilt)
     - SIGNOFF PASS (so-b1k-1, 30 checks). Own checks fail the hold-buffer goal only:
       2.52% (405 cells, 5,732 um2) against 2.5%
   * - b1k-scan-2
     - The read and lane gates' delay buffers rounded up to the lag
     - Hold share 2.31%. SIGNOFF FAIL (so-b1k-2) on the record alone: setup
       0.313 ns against the recorded 0.502 ns, which allows 0.163 ns
   * - b1k-scan-3
     - A last function-mode ECO round to 0.85 ns with the reference time's bound
       eased while it runs
     - SIGNOFF PASS (so-b1k-3, 30 checks). Every own check passes (own-b1k-4),
       after the sparse-top case was mended (below)

Hold buffers of b1k-scan-1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing-driven global placement came out different with the new constraints, as
rxa_top's had, and so did every tree after it. The clock stage delays each frame
store's read and lane gates until its lane registers take clk_ref 0.32 ns after
``out_stage``'s skid registers take clk_div4. It added buffers to the nearest step,
and three stores stopped short of the lag::

    [flow] u_store_c0: lane registers 0.337 ns ahead of the target, 3 delay buffers at each gate, 0.035 ns after them
    [flow] u_store_c1: lane registers 0.303 ns ahead of the target, 3 delay buffers at each gate, 0.001 ns after them
    [flow] u_store_c3: lane registers 0.329 ns ahead of the target, 3 delay buffers at each gate, 0.024 ns after them

The ECO's shift-mode repair then found 120 endpoints under its margin, against 62 on
release 1.6, and put 49 hold buffers on the skid data registers (30 on carrier 0's
lane). The gates now take buffers until the lag is reached. The same stores take a
fourth buffer (0.064 to 0.097 ns past the target), the skid data registers need no
hold buffer, and the shift-mode ECO adds 59 cells (856 um2) in place of 107
(1,437 um2).

Setup of b1k-scan-2
~~~~~~~~~~~~~~~~~~~

The sign-off's worst setup moved to a path of the reference counter into
``align_ctrl``::

    setup/func/slow_1p08V_125C 0.31267 ns (at least 0), u_ref_timer/ref_time[2]$_DFF_PN0_/Q to u_align_ctrl/lane_index[9]$_DFF_P_/D
        2   72.8114    0.9555    0.8807   10.1624 ^ _1311_/X (sg13g2_xor2_1)
                                   -0.5569   10.4906   library setup time

The flow's ECO read the same path at 0.675 ns, 0.36 ns better, with the last gate's
slew at 0.87 ns. Its function-mode round repairs setup to 0.50 ns, but the worst ends
that it sees are the bounded routes to the partitions' ``ref_time_gray`` pins
(0.474 ns), which no repair can shorten, and the repair stopped there with nothing
changed, since no step raised the worst slack. The derivative's ECO
now ends with one more function-mode round to 0.85 ns, with that bound eased to one
period while it runs and read back from the constraints after it. The round resizes
29 cells. The sign-off reads ``lane_index[9]`` at 0.772 ns, and its worst setup is
again a ``ref_time_gray`` route, at 0.438 ns.

Scan inputs, top against flat
-----------------------------

Setup slack of the 16 paths in function mode at the slow corner (ns), before (release
1.6, b1k-hold-3) and after (b1k-scan-3). "Top" is the sign-off's timing on the
partition's views, from the slack lines of its timing reports (``sta.tsv``) at each
partition pin. "Flat" is ``make scan-input-slack-func`` on the flat design of the own
checks, with the constraints of each layout.

============  ========  ==========  ==========  ==========  ==========
Port          Head      1.6, top    1.6, flat   new, top    new, flat
============  ========  ==========  ==========  ==========  ==========
scan_in[8]    rx0_clk   6.464       5.521       3.407       3.523
scan_in[9]    clk_div2  7.165       5.965       5.116       5.221
scan_in[10]   clk_div2  7.259       6.155       5.195       5.364
scan_in[11]   clk_ref   7.628       6.521       5.693       5.815
scan_in[12]   rx1_clk   6.208       5.266       2.509       2.628
scan_in[13]   clk_div2  6.345       5.151       4.008       4.115
scan_in[14]   clk_div2  6.173       5.077       4.267       4.438
scan_in[15]   clk_ref   6.485       5.384       4.939       5.063
scan_in[16]   rx2_clk   5.444       4.504       2.275       2.391
scan_in[17]   clk_div2  4.647       3.447       2.335       2.449
scan_in[18]   clk_div2  4.354       3.254       2.179       2.358
scan_in[19]   clk_ref   4.295       3.200       4.126       4.253
scan_in[20]   rx3_clk   3.346       2.413       2.199       2.316
scan_in[21]   clk_div2  2.735       1.541       3.144       3.254
scan_in[22]   clk_div2  3.050       1.952       3.248       3.420
scan_in[23]   clk_ref   2.894       1.805       3.723       3.846
============  ========  ==========  ==========  ==========  ==========

The top less the flat timing on the same paths, over every partition's scan input
that the mode times:

=====================  ==================  ==================
Mode, corner, check    release 1.6         b1k-scan-3
=====================  ==================  ==================
func, slow, setup      +0.933 to +1.200    -0.179 to -0.105
func, fast, setup      +0.361 to +0.466    -0.094 to -0.080
shift, slow, setup     -0.149 to -0.072    -0.127 to -0.053
shift, slow, hold      +0.070 to +0.140    +0.053 to +0.122
shift, fast, setup     -0.077 to -0.062    -0.073 to -0.059
shift, fast, hold      +0.054 to +0.064    +0.054 to +0.064
=====================  ==================  ==================

The top now reads every path 0.11 to 0.18 ns worse than the flat timing at the slow
corner, where it read them about 1 ns better. What remains is the reference of the input
delay, as in rxa_top: the top's mean clk_ref arrival counts its own registers, and the
flat design's counts the partitions' too. The rx_clk chains lose most, because the
bound now also counts the lead of the mean clk_ref arrival over the rx_clk registers'
clock, and keep 2.2 ns at least.

Shift mode's constraints are unchanged and time the scan inputs from the mean arrival
of the test clock with latency at both ends. As in rxa_top, the top's shift-mode
timing does not reach the four rx_clk chain heads, whose clocks are held low there,
so those rows count 12 paths.

Results against release 1.6
---------------------------

Sign-off figures (so-b1k-3 against b1k-signoff-1 of release 1.6) and the own checks
(own-b1k-4 against own-b1k-16a), in ns unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.6
     - b1k-scan-3
   * - setup, func, slow (sign-off)
     - 0.502, ``ref_time_gray`` to carrier 3's pin
     - 0.438, ``ref_time_gray`` to carrier 1's pin
   * - setup, shift, slow (sign-off, port ``scan_out[11]``)
     - 1.286
     - 1.576
   * - hold, func and shift, fast (sign-off)
     - 0.045
     - 0.044
   * - flat setup, func, slow
     - 0.920
     - 0.573 (``align_ctrl/lane_index[43]``)
   * - flat hold, func and shift, fast
     - 0.045
     - 0.044
   * - skew within clk_ref, setup and hold
     - 0.421, 0.585
     - 0.398, 0.622
   * - skew clk_ref to clk_div4, setup and hold
     - 0.601, 0.432
     - 0.678, 0.486
   * - skew within the test clock, setup and hold
     - 0.536, 0.556
     - 0.574, 0.604
   * - insertion delay, clk_ref
     - 3.668
     - 3.787
   * - hold buffers (share of cell area)
     - 363 cells, 5,209 um2 (2.29%)
     - 357 cells, 5,251 um2 (2.31%)
   * - cell area
     - 227,716 um2
     - 227,800 um2
   * - power at the bench's workload
     - 57.58 mW
     - 57.47 mW
   * - IR drop (top)
     - 0.50%
     - 0.45%
   * - global route overflow, detailed route violations
     - 17, 0
     - 15, 0

The skew from clk_ref to clk_div4 at setup, 0.678 ns against the limit of 0.7 ns, is
the frame stores' lane registers into ``out_stage``: rounding the gates' delay up puts
the lane registers up to 0.10 ns further behind the skid registers than release 1.6's
nearest step did. It is the figure closest to its limit.

The flow's clk_ref setup before any repair, at detailed placement with ideal clocks,
was -3.399 ns against -4.078 ns on release 1.6 (``align_ctrl/set_index[36]`` both
times), and the clock tree stage read 0.381 ns against 0.458 ns, so the layout needed
no change before the tree.

What failed or was not checked
------------------------------

so-b1k-1 passed on b1k-scan-1, whose own checks (own-b1k-1) failed the hold-buffer
goal, and so-b1k-2 failed only the record, as above. The first own-check run on
b1k-scan-3 (own-b1k-3) failed one broken-input case. The case of a top with its macros
alone keeps the first standard cell of the DEF, and the new layout lists its fill cells
first, so the case kept a fill cell, which the utilization check does not count, and
the check stopped with "no standard cells" instead of failing on utilization. The case
now keeps the first cell that is not a fill or decap cell, and fails as it must on both
tops (49.8% for the derivative, 47.9% for rxa_top).

The sign-off of b1k-scan-3 read the constraints with the reference time's new comment
(run record "Reference time at the partitions"). The comment changes nothing that the
flow reads: laid out again after it, b1k-scan-1's final DEF, GDS and netlist were
byte-equal. The partition was not laid out again. rxa_top was, for the same comment in
its constraints, and came out byte-equal to release 1.6. The derivative's bench may change with other work, and these runs used the bench as it
stands in the checkout.
