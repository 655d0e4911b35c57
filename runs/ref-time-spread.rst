Reference time at the partitions
================================

``ref_timer`` registers one 16-bit Gray copy of the reference time for each partition,
and each partition takes its copy into sixteen rx_clk synchronizers (``u_rx_capture``)
and into a clk_ref register (``u_rate_loop/time_gray``). The alignment accuracy of the
interface specification is one clk_ref period plus the spread of these copies, which
it takes as under 1 ns. Both tops bound each copy with
``set_max_delay -ignore_clock_latency 1.0 -from [get_clocks clk_ref] -to [get_pins {u_carrier*/ref_time_gray[*]}]``,
whose comment said that it kept the spread of the four routes under 1 ns.

What the bound holds
--------------------

The bound ends at the partition's pin, on the setup arc of the partition's timing view.
That arc is the partition's own path to its first register and the register's setup,
less the register's clock latency inside the partition, so it is negative. The
sign-off of the derivative on release 1.6 reads it at the slow corner as::

      0.4288    0.4288 v u_ref_timer/ref_time_gray[62]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
      ...
      0.0253    0.7760 v u_carrier3/ref_time_gray[14] (rxa_carrier)
                0.7760   data arrival time
      1.0000    1.0000   max_delay
      0.2779    1.2779   library setup time

Each copy thus gets 1.2 to 1.3 ns at the slow corner (rxa_top 1.20 to 1.21 ns on the
worst paths, the derivative 1.27 to 1.31 ns) for its clock-to-output delay and its
route, and 1.12 to 1.15 ns at the fast corner. The bound holds each route on its own.
It does not hold the spread, and the skew between the four copies' clocks lies outside
it. In the flat design the pins are hierarchical and no path can end at them, so the timer
drops the bound there with a warning. The flat timing times these paths whole, through
the pins, against the 6.0 ns that the two levels share.

Measurement
-----------

``make ref-time-spread`` (``scripts/signoff/ref_time_spread.tcl``) reads the flat
design of the own checks, with the top's function-mode constraints and the partitions'
restated ones, one corner a session. For each bit and partition it finds the copy that
drives the pin and the two registers behind it, and takes the early and late arrival of
each edge at their data pins from the clk_ref edge at the port, with the 5% OCV. Per
bit and edge, the window runs from the earliest early arrival at any of the four
synchronizers to the latest late one. The check fails where a window exceeds 1 ns. It
also reports the spread of the late arrivals alone and of the late delays from each
copy's clock pin, which leave out the OCV between the partitions and the copies' clock
skew.

Results
-------

Worst bit over the four partitions (ns), each column on its own, so a row's figures
can come from different bits. The clk_ref registers
behind the same pins spread by 0.01 to 0.02 ns more.

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Window
     - Late arrivals alone
     - From the copies' clock pins
   * - rxa_top (release 1.6), slow
     - 0.742 (bit 7)
     - 0.355
     - 0.199
   * - rxa_top (release 1.6), fast
     - 0.264 (bit 7)
     - 0.101
     - 0.073
   * - rxa_top_b1k (release 1.6), slow
     - 0.805 (bit 9)
     - 0.440
     - 0.393
   * - rxa_top_b1k (release 1.6), fast
     - 0.325 (bit 14)
     - 0.173
     - 0.168
   * - rxa_top_b1k (b1k-scan-3), slow
     - 0.835 (bit 0)
     - 0.454
     - 0.495
   * - rxa_top_b1k (b1k-scan-3), fast
     - 0.361 (bit 4)
     - 0.201
     - 0.190

Bit 7 of rxa_top at the slow corner, synchronizer data pins, rising edge::

    bit  carrier kind  edge     early     late early ck  late ck
    7    0       sync  rise     4.000    4.421    0.824    0.910
    7    1       sync  rise     3.773    4.170    0.644    0.711
    7    2       sync  rise     3.678    4.065    0.671    0.742
    7    3       sync  rise     3.820    4.222    0.678    0.749

About half of the window is the OCV of one path, early against late, which the window
counts at both ends. Of the late spread of 0.355 ns at bit 7, 0.19 ns is the skew
between the copies' clock pins (carrier 0 at 3.511 ns, carrier 2 at 3.323 ns) and
0.17 ns the paths from them.

The spread meets the 1 ns at both tops and both corners, and the derivative's slow
corner, the closest, keeps 0.165 ns of it, so the bound keeps its 1.0 ns. Its comment in both tops' constraints now says what it holds, and the plan
(Alignment accuracy) gives the measurement. Every own-check run of either top measures
the spread again.

Checks on broken inputs
-----------------------

``make signoff-own-faults`` runs the check twice on broken inputs, and both must fail:

::

    case ref_time_slow_copies
      PASS  ref_time_slow_copies: FAIL  reference time spread at slow: 2.421 ns early to late across the partitions at bit 12 (late alone 2.036 ns), limit 1.000 ns
    case ref_time_no_parasitics
      PASS  ref_time_no_parasitics: FAIL  CARRIER_PARASITICS: cannot read build/signoff-own-b1k/faults/slow_only/fast.spef

The first makes partition 3's copies four times slower (``tests/cases/signoff_slow_ref_time.sdc``),
the second leaves out the fast corner's parasitics. These lines are from the derivative's
own checks (own-b1k-4). On rxa_top the cases failed the same way (2.276 ns at bit 10, and
the missing parasitics).

Runs
----

ref-time-1 is ``make ref-time-spread`` on rxa_top's layout of release 1.6, with the
parasitics of ``make signoff-own`` (build/signoff-own). The derivative's figures come
from its own checks own-b1k-4 on b1k-scan-3 (build/signoff-own-b1k), and release 1.6's
from the same target on that layout and its constraints (build/b1k-16-own).

The comment change in ``constraints/rxa_top.func.sdc`` makes ``make`` synthesize and lay
out rxa_top again, since the constraints are an input of every stage. It was rebuilt in
the checkout: the synthesized netlist, the final DEF, database, GDS and netlist, the
abstract, the pin order and all six timing views are byte-equal to release 1.6's. Only
the SDC text changes, in the hand-off's ``rxa_top.func.sdc`` and in the views' working
copies (``views/rxa_top_slow.sdc`` and the typical and fast ones). The derivative,
laid out again after the same comment change, was byte-equal too.

On rxa_top, ``make signoff-own-faults`` (own-faults-top-1) caught every case, the two
above and the sparse top among them. Not run: the rest of ``make signoff-own`` on
rxa_top, whose layout and views are byte-equal to those that passed it for release 1.6
(own-16a).
