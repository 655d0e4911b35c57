Flat hold at the partition's divided clock pins
===============================================

The flat timing of both levels reads hold +0.034 ns in function mode at the fast
corner in release 1.2, on the NCO phase words that each partition's rate loop
launches on clk_div4 (``u_rate_loop/phase``) and its interpolator takes on clk_div2
(``u_farrow_interp/mu_taken``). The worst carrier is 2, at ``mu_taken[2]`` from
``phase[18]``. The partition's own sign-off reads +0.199 ns on the same path
(``mu_taken[2]``, fast corner, function mode). Its worst hold in that mode is +0.082 ns
on ``ref_time_gray`` into ``u_rate_loop/time_gray``, and +0.074 ns in shift mode on
``ref_time_gray[9]`` into the receive synchronizer, so neither of these is this path.
In release 1.1 the same path read +0.235 ns alone and +0.177 ns flat. The flat
worst of 1.1 at the fast corner, +0.116 ns, is on ``u_bank_c0_2/read_data[57]``.

Cause
-----

The partition's constraints create clk_ref, clk_div2 and clk_div4 on its ports with
no latency, so its own sign-off takes the three pins as one instant, with OCV only on
its own tree. In the flat design each pin takes its clock from a different root in
``clock_gen``, and the trees share only the path from the ``clk_ref`` pin to the
dividers. The hold check then loses the top's arrival difference between the two pins
and the 5% derates on the unshared top tree (early on the launch pin, late on the
capture pin), less the common-path credit.

The top balances each clock to one mean arrival at its sinks, partitions included,
and takes each partition pin's internal latency from the partition's timing view. In
1.2 the partition's clock gates made the view's clk_div2 latency about 0.06 ns shorter
than clk_div4's at the fast corner (``min_clock_tree_path`` 0.39 to 0.44 ns against
0.45 to 0.49 ns; in 1.1 0.54 to 0.57 ns against 0.55 to 0.58 ns). So the top delivers
clk_div2 to every partition 0.06 to 0.10 ns after clk_div4. The phase and mu_taken
registers, however, sit about equally deep in the partition's trees (0.465 ns behind
the clk_div4 pin and 0.470 ns behind the clk_div2 pin, derated), so the pin
difference stays in the path. In 1.1 the two pins arrived within 0.04 ns of each
other, clk_div2 first.

Arrivals at the fast corner, flat timing, at the first cell behind each partition pin
(early-derated for the launch pin, late-derated for the capture pin):

.. list-table::
   :header-rows: 1

   * - Carrier
     - 1.1 clk_div4 early / clk_div2 late (ns)
     - 1.1 flat slack (ns)
     - 1.2 clk_div4 early / clk_div2 late (ns)
     - 1.2 flat slack (ns)
   * - 0
     - 0.737 / 0.784
     - +0.202
     - 0.771 / 0.922
     - +0.071
   * - 1
     - 0.725 / 0.780
     - +0.193
     - 0.771 / 0.926
     - +0.067
   * - 2
     - 0.720 / 0.792
     - +0.177
     - 0.745 / 0.931
     - +0.034
   * - 3
     - 0.745 / 0.781
     - +0.213
     - 0.751 / 0.928
     - +0.044

For carrier 2 in 1.2 the flat check gives::

   1.211   clk_div4 arrival at u_carrier2/u_rate_loop/phase[18]/CLK (pin 0.745)
   1.364   data arrival at u_carrier2/u_farrow_interp/mu_taken[2]/D
   1.401   clk_div2 arrival at mu_taken[2]/CLK (pin 0.931)
   +0.050  uncertainty, -0.019 common path, -0.101 library hold
   0.034   slack

The loss against the partition's own figure is the pin term alone:

.. math::

   (A_{2,\mathrm{late}} - A_{4,\mathrm{early}}) - C = (0.931 - 0.745) - 0.019 = 0.166\ \mathrm{ns}

and 0.199 - 0.166 = 0.033 ns, against the 0.034 ns read (the two extractions differ
by about a picosecond). For 1.1 the same sum is (0.792 - 0.720) - 0.013 = 0.059 ns,
and 0.235 - 0.059 = 0.176 ns against 0.177 ns.

Margin for the partition's sign-off
-----------------------------------

Write the nominal arrivals of the top at the launch and capture pins as P_l and P_c,
the derate as d (0.05) and the common-path credit as C. A path between two of the
partition's clock pins then loses at the top

.. math::

   L = (P_c - P_l) + d\,(P_c + P_l) - C

against its own sign-off. The 50 ps hold uncertainty stands in both checks and is not
counted again. At the fast corner the top's arrival at the partition pins is about
0.79 to 0.89 ns, so the derate term is 0.05 x 1.68 = 0.084 ns, and C is 0.013 to
0.019 ns. The pin difference P_c - P_l has two parts: the difference of the view's
internal latencies between the pins, which the top turns into a pin offset, and the
top's balance tolerance (0.03 ns). So the partition needs, on every path between two
of its clock pins at the fast corner,

.. math::

   M = \Delta_{\mathrm{view}} + 0.03 + 0.084 - 0.013 = \Delta_{\mathrm{view}} + 0.10\ \mathrm{ns}

of hold slack at its own sign-off beyond the uncertainty. In 1.2 the views' difference
is about 0.06 ns and the pins came out 0.06 to 0.10 ns apart, so M is 0.16 to 0.17 ns
(0.166 ns measured at carrier 2). The phase words held 0.199 ns, so the flat check
kept 0.034 ns. The next hardening should either keep the partition's internal
latency of clk_div2 and clk_div4 equal in its views within 0.02 ns, so that M is
0.12 ns, or hold 0.17 ns on the ratio paths between its pins.
The other direction (clk_div2 into clk_div4) gains the offset and needs at most the
0.10 ns part.

What was run
------------

The flat timing of both levels at the fast corner in function mode on each release's
own parasitics, in a session of one corner (the script of ``make flat-timing-func``
with a report of the four carriers' path and the arrivals at the partition pins), the
partition's own sign-off figures from its timing report of each release, and the
``min_clock_tree_path`` tables of the partition's fast and slow views. Not run: the
other pin pairs (clk_ref with clk_div2 and clk_div4) were not measured one by one,
and the margin was derived, not tried on a layout.
