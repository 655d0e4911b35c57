Frame-bank launch gates: layouts
================================

Release 1.8 gates the frame-bank wrappers' input registers ahead of the launch inverter
(the plan, sections Clock gating and Gates in the clock tree) and lays both tops out again,
together with the flow's new routed extraction and the 0.80 ns slew limit (run record Flow
against sign-off timing). The partition is not laid out again: its netlist, DEF, GDS and views
stay byte-equal to release 1.6's in every run below.

Clock stage
-----------

Each launch side now hangs on the register tree by the launch gate's clock pin, which heads
the gate, the launch inverter, the launch mux and the launch tree. In the first layout of
the change (int-1) every one of the twenty launch sides hung within 0.08 ns of the mean
clk_ref arrival, and every macro side too::

    [flow] u_bank_c0_0/u_sram: launch on clknet_3_0__f__2629_ with 1 delay buffers, 0.034 ns from the target
    [flow] u_bank_c1_3/u_sram: launch on clknet_3_0__f__2629_ with 3 delay buffers, 0.069 ns from the target

The gate's clock pin then leads its registers by 0.87 to 1.11 ns at rxa_top and 0.93 to
1.21 ns at the derivative, so the enable, which is the reader's subtraction and compare,
has about 6.5 ns. On the final layouts of rxa_top the gates' enables keep 0.59 to 1.43 ns
of setup slack, and the gate check of the sign-off's slack group passes at every corner.

The derivative's test clocks
----------------------------

The first layout of the derivative with the gates (layout-18b) passed the sign-off but
failed two own checks: the skew within the test clock reached 0.739 ns at setup and
0.799 ns at hold, between clk_ref and clk_div4 registers, and its hold buffers took 4.50%
of its cell area against the project's 2.5%. The shift ECO had found 487 hold ends, 421 of
them repaired, against 11 in release 1.7. The partitions' pins in shift mode, slow corner,
function of the stage (ns):

=====================================  =========  =========  ==============
Derivative, shift mode                 clock      global     detailed route
                                       stage      route      (extracted)
=====================================  =========  =========  ==============
1.7, carrier 0 clk_div4 after clk_ref  0.080      0.122      0.066
1.8 first layout                       0.113      0.350      0.302
=====================================  =========  =========  ==============

The clock stage aims the divided pins 0.08 ns behind the clk_ref pins, on placement
estimates. On the gated layout the routed wires put them 0.18 to 0.23 ns further behind
than that estimate, where release 1.7's stayed within 0.06 ns, and the top's clk_div4
registers took the test clock 0.46 to 0.54 ns after its clk_ref registers. The derivative
now aims the divided test inputs 0.12 ns ahead (``shift_divided_lead``), which brings the
routed pins back near release 1.7's place, and the lane gates' lag, which carried 0.11 ns
for the late clk_div4 tree in shift mode, falls from 0.32 to 0.20 ns. Trial layouts, each
with the derivative's own checks:

==========  ===========================================  ==============================================
Trial       Change                                       Own checks that failed
==========  ===========================================  ==============================================
layout-18b  none (lead 0.08 behind, lag 0.32)            test-clock skew 0.739 / 0.799 ns, hold buffers 4.50%
E3          lead 0.12 ahead                              ratio skew 0.719 ns, flat shift hold -0.039 ns, hold buffers 3.25%
E4          launch gates off the trees while built       skew over 1.0 ns in both modes; dropped
E5          lead 0.12 ahead, lag 0.28                    ratio skew 0.707 ns, hold buffers 3.04%
E6 to E9    the wrapper's test clock ahead of the gate   setup -2.2 to -16.2 ns, see below; dropped
E11         lead 0.12 ahead, lag 0.20                    hold buffers 2.97% (project goal)
==========  ===========================================  ==============================================

E11 is the release layout. Its test-clock skew is 0.526 / 0.507 ns, the worst ratio-path
skew 0.596 ns (lane registers into out_stage at setup) and clk_ref's 0.437 / 0.402 ns.

Hold buffers at the derivative
------------------------------

Of the derivative's 253 hold-repair buffers 152 stand at the frame stores' write data
registers (``u_sram/wdata_q``), where release 1.7 had none. In shift mode these registers take the
test clock behind the launch gate and the launch mux, and their tree is four buffers deep,
against two behind the writer's gates for ``even_q`` and ``odd_q``, which feed them without
a wire between. At the fast corner the write data registers took the test clock 0.255 ns
after ``even_q``::

    1.205 ^ u_store_c0/even_q[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    1.335 v u_store_c0/u_sram/wdata_q[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    1.460 ^ u_store_c0/u_sram/wdata_q[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    0.001   slack (MET)

Taking the launch mux's test input ahead of the gate (the gate is open throughout scan
mode) removed those buffers in trial E6 (2.25% in all), but in all four trials with that
wrapper the shift ECO's repair then strung some hundred buffers along the reset synchronizer's
output, untimed in shift mode, and function-mode setup failed by 2.2 to 16.2 ns at
``u_clock_gen/stop_meta`` and ``u_reset_gen/u_ref_sync``. The cause was not found within
this release, so the wrapper keeps the gated test clock and the derivative's hold buffers
stay at 2.97% of its cell area, over the project's goal of 2.5% and under the
specification's 10%. This is a listed miss.

Power
-----

The estimate written before any layout (the plan, section Clock gating) was 10.5 mW at
rxa_top and 1.5 mW at the derivative. Over the bench's workload window, with the same
configurations (SRAM access power included):

==============  ======================  ======================  ==============
Level           1.7 layouts (base18)    1.8 layouts             saving
==============  ======================  ======================  ==============
rxa_top         81.297 mW               69.932 mW               11.37 mW
rxa_top_b1k     74.180 mW               72.632 mW               1.55 mW
==============  ======================  ======================  ==============

The generated records Power of release 1.7 over the workload window and Power of release
1.8 over the workload window break both down by unit and kind.

What was not run
----------------

The trials E3 to E11 were judged by the derivative's own checks and the flow's timing, not
by a sign-off run. The wrapper variant's reset-chain failure was not traced to its cause.
