Top: port buffers, shift clocks and flat timing
===============================================

These runs close the receive-port buffers and the flat timing of ``rxa_top`` on the
routed partition of top-route-33. The last one is top-route-36, and you repeat it
with::

    make gds-top
    make signoff-own-sta

Port band
---------

The sign-off's electrical check wants a buffer or pad at each port that switches.
The 76 receive ports (``rxN_data``, ``rxN_valid``, ``rxN_frame``, ``rxN_rst_n``) met
the partitions' pins with nothing between, because the partitions stood on the south
core edge and the flow took off the buffers that ``buffer_ports`` gave them.

A band of three full-width rows and one free row (15.12 um) now lies between the
south core edge and the partitions, and the receive ports keep their input buffers
there, right below their partition pins. The band comes out of the north strip
(200.24 um to 185.12 um), so the core stays 3,273.60 x 1,689.66 um at 55.8% and the
die 3,293.76 x 1,712.34 um. The halo of the macros would leave the band a single
row, so the floorplan gives its rows back after ``cut_rows``. In top-route-34 the
band's top row abutted the partitions, and its Metal1 rail shorted their supply at
their lower edge (4 router violations), hence the free row. The partition flow
buffers no port that drives a block alone, so taking the removal out of
``detail_place.tcl`` leaves it as it was.

The floorplan check now wants each partition's lower edge on the port band, and
``tests/cases/raised_partition.py`` shows it failing on a partition raised by one
row. The buffer on ``rxN_rst_n`` also clears the shift-mode removal miss of
-0.016 ns at ``u_carrierN/u_rx_reset_sync/stage1``.

Shift clocks
------------

In shift mode the divided roots take clk_ref at the test inputs of the bypass muxes
(``u_clock_gen/u_div2_mux``, ``u_div4_mux``, ``u_div4_out_mux``) and skip the divider
registers, while function mode, to which the family is balanced, has the
registers' clock-to-output in the path. The overflow acknowledge from the clk_div4
``carrier_regs`` into the receive-domain ``u_ack_sync/stage1``, which shift mode
clocks from the partition's clk_ref pin, then missed hold in the flat timing.

The clock stage now puts a chain of ``sg13g2_buf_2`` on each test input until it is
at least 20 ps later than the functional input. Function mode cuts these inputs.
The chains took 5 buffers each, with the test inputs 0.39 to 0.41 ns ahead before.
With the chain ending at the match (top-route-35) the flat shift hold was still
-0.001 ns at the fast corner, because the mux passes the test input faster and the
partitions' clk_div4 pins take the clock before their clk_ref pins.

Arrival at the slow corner in top-route-35, from the flat design with extracted
parasitics (ns):

===============================  ========  =====
Point                            function  shift
===============================  ========  =====
clk_ref root (``u_ref_root``)    0.611     0.611
clk_div2 root (``u_div2_mux``)   1.105     1.058
clk_div4 root (``u_div4_mux``)   1.113     1.090
partition pins, clk_ref (mean)   2.157     2.157
partition pins, clk_div2 (mean)  2.092     2.043
partition pins, clk_div4 (mean)  1.921     1.897
===============================  ========  =====

At the fast corner the same pins read 0.929, 0.898 and 0.827 in function mode and
0.929, 0.882 and 0.820 in shift mode. The family roots before the balance buffers
differ by the nine clk_ref and two clk_div2 balance buffers that follow them in both
modes. The mean arrival at the top's registers was not measured by mode, only the
flow's balance target (3.336, 3.362 and 3.308 ns for clk_ref, clk_div2 and clk_div4
at the slow corner in function mode).

Scan inputs in function mode
----------------------------

``rxa_top.func.sdc`` bounded ``scan_in`` to 3.0 ns with ``-ignore_clock_latency``.
That figure is the routing which the partition's shift budget leaves the top, and
in the flat design the bound reaches the first flop inside the partition, so it read
-0.420 ns at ``scan_in[23]`` to ``u_carrier3``. In function mode the tester holds
the scan inputs still and scan_en keeps the chains from reading them. The bound is
now one clk_ref period (8.138 ns), as for the partition's other crossings, and the
flat shift timing times the whole path against the tester clock.

ECO capacitance margin
----------------------

The sign-off read the partitions' long ``cfg_rdata`` outputs to ``cfg_port`` above
the 300 fF limit (339 fF at ``u_carrier1/cfg_rdata[23]`` in top-route-35), while the
flow's own extraction saw them within it. The shift ECO now runs always, and its
``repair_design`` keeps a 20% capacitance margin. That was not enough (367 fF at
``u_carrier2/cfg_rdata[29]`` in top-route-36).

Results
-------

======================================  ============  ============
Figure                                  top-route-33  top-route-36
======================================  ============  ============
port_buffers                            76 ports      pass
flat func, worst setup (ns)             -0.420        pass
flat shift hold, slow / fast (ns)       -0.318 /      0.158 /
                                        -0.229        0.017
sign-off setup func slow (ns)           0.478         0.461
sign-off hold, worst (ns)               0.064         0.119
sign-off capacitance                    pass          3 pins over
skew within clk_ref (ns)                3.1           3.112
router violations                       0             0
top cell area (um2)                     454,957       447,661
======================================  ============  ============

Sign-off with slack, electrical, clocks, routing, placement and antenna on the final
DEF of top-route-36: slack passes 48 of 48 items, clocks 13 of 13, and routing,
placement and antenna pass. Electrical passes 15 of 19 items and fails capacitance
at the slow and typical corners in both modes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_carrier2/cfg_rdata[29] 367.4 fF (at most 300), max_cap24136/X 362.1 fF (at most 300)

The project's flat checks on top-route-36: flat timing passes in function mode
and in shift mode, the crossing table has no negative slack, hold buffers are 4.04%
of the top's cell area, utilization is 61.6%, and the TopMetal2 spacing passes. The
clock-skew check fails on skew within clk_ref: 3.112 ns at setup from
``u_reset_gen/u_ref_sync/stage2`` to ``u_clock_gen/stop_meta``, and 3.512 ns at hold
from ``scan_lockup_5_2`` to ``u_bank_c0_0/u_sram/wdata_q[63]``. Every other skew and
insertion-delay figure is within its limit.

What was not checked
--------------------

The IR-drop sum could not run, because the partition's sign-off run lists another
DEF than the copy that these runs used, and no whole sign-off of the top was run.
KLayout's DRC and LVS, power and the bench were not run. No RTL was changed.

Supply grid and output buffers
------------------------------

The whole sign-off of top-route-33 then failed the grid and LVS:

.. code-block:: text

   fail connected/VDD: 2000 pins and shapes are cut off: FILLER_42_0/VDD, FILLER_39_0/VDD, ...
   error drop/VDD: VDD is not in one piece; see the check grid
   fail opens: 1 opens: VDD is in 2 pieces, the smallest with u_carrier0/VDD (409.92, 383.67), ...

VDD was in two pieces: the partitions with the TopMetal2 straps over them, and the
grid above them. The partitions cut every TopMetal1 strap, so only a strap in a
channel between partitions joins the two, and at a pitch of 201.6 um only VSS lands
in one. The floorplan now runs one VDD TopMetal1 strap up the middle of each channel.
The router's floorplan log had warned of a cut-off grid, and the warning is gone.
With the fix, the grid check passes and the IR drop reads 0.218% on VDD and 0.283%
on VSS (``signoff --only grid,ir`` on a scratch build).

The capacitance misses at the partitions' ``cfg_rdata`` pins came from the
partition's output buffers, sg13g2_buf_1, whose 0.3 pF limit the partition's view
passes to the top. The partition now buffers its outputs with sg13g2_buf_4, kept
from later resizing, and its view allows 1.2 pF at these pins.
