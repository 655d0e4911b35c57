Top: routed to GDS
==================

These runs take ``rxa_top`` from the floorplan to GDS with the present RTL and the
routed partition's views, starting from the 812 overflow that the runs in the record
of the global route over the top bank row left. The last one is top-route-33, and you
repeat it with::

    make gds-top

Every run is one pass of the flow. The overflow of the first global route and the
figures after the repair are both in ``logs/global_route.log`` of the run.

Cause
-----

The units of the north strip did not stay in it. With the floorplan of the plan, the
placer put 791 of the 1,226 cells of ``cfg_port`` and 506 of the 951 of
``align_ctrl`` into the two bank channels, where the register bus and the lanes pull
them, and their own nets then crossed the bank rows:

=========================================  ======  ======  ======
Signal nets across the row (top-route-13)  bank 1  bank 2  bank 3
=========================================  ======  ======  ======
inside ``cfg_port``                        113     113     77
inside ``align_ctrl``                      10      10      40
inside the bank readers                    141     141     84
all nets                                   843     893     630
=========================================  ======  ======  ======

Three traps of the tools kept a region from curing this at first:

- This placer keeps every other cell out of a region, whatever its type. With the
  north strip given to the units as an INCLUSIVE region, and again as a SUGGESTED one,
  no other cell was placed inside it.
- The scan swap destroys every flop and creates its twin, which joined no region. The
  region of top-route-14 kept the logic of the units and lost their flops to the
  channels, and the overflow rose to 10,696. ``clock_gen`` had lost its flops from its
  region the same way.
- Repair, clock and hold buffers join no region either. The placer moved the buffer
  trees that feed the units (scan enable, resets, clock leaves) out of the strip, to
  the channel under bank 3 or to the rows along the north edge, and their nets crossed
  bank 3 twice.

The global router rounds each gcell edge's capacity down after the adjustment. A gcell
holds three TopMetal1 tracks, so the adjustment of 0.05 took one of them, a third of
the only vertical layer over the banks (resource 65,796 with it, 109,228 without).

Fix
---

- ``cfg_port``, ``align_ctrl``, ``ref_timer`` and ``out_stage`` are held in a region over
  the north strip, less 15.12 um along the north edge for the port buffers. The gray
  copies of the reference time stay out of it, at the partitions' pins, and with the
  buffers on their nets they are the 167 cells of the units that stand outside.
- The scan swap gives each twin its flop's region, and a lockup latch the region of the
  flop that it follows.
- Before each legalization, a logic cell outside every region joins the one that holds
  all of its loads, and an antenna diode the one that holds the other loads on its net.
- TopMetal1 holds nothing back. Metal2 holds back 0.20 and Metal4 nothing, since the
  overflow that remained was a track or two in the gaps between bank columns, where no
  cell pins compete for them.

=========================================  ============  ============
Figure                                     top-route-13  top-route-33
=========================================  ============  ============
overflow at global route                   812           0
signal nets across bank 1 / 2 / 3          843 / 893 /   801 / 799 /
                                           630           583
cells of the four units outside the strip  1,604         167
router violations after detailed routing   not run       0
=========================================  ============  ============

Partial steps, overflow of the first pass: 873 (top-route-13 repeated), 10,696 (region
losing its flops), 17 (region kept), 35 (TopMetal1 at 0), 7 (Metal2 0.25, Metal4 0.10),
20 (new buffers join), 0 (all logic cells join). Two narrower joining rules (by the
mean place of the cell's pins, and single loads only beside their load) left 9 and 2
and were dropped. After the RTL and partition views of top-route-32 one gcell edge in
the middle column gap was a track over, and Metal4 at 0 took it to 0.

Clock trees and the ECO
-----------------------

The frame banks' input registers now take their clock from a launch mux, which the
tree builder does not pass. The mux drove 76 registers with a fanout limit of 8 and a
clock slew of 785 ps at typical. Each launch net now gets a tree of its own, but these
registers then took the clock 0.36 to 0.46 ns after the registers beside them. In shift
mode both take the rising edge, and the writers' words into the banks missed hold on
1,318 endpoints. The clock stage now moves each bank's inverter and muxes up the
register tree, behind a buffer of their own, by that lateness.

The stages before the ECO repair function mode alone, so the ECO now times shift mode
on scenes of its own beside function mode (OpenSTA's modes) and mends what it alone
sees. Its margins come from the sign-off: hold 0.10 ns as in the earlier repairs, after
the sign-off read shift hold 0.053 ns below the flow at the fast corner, and setup
0.60 ns, after it read the route from ``u_carrier0/scan_out[3]`` to ``scan_out[11]``
0.56 ns slower than the flow. It added 2,026 cells (25,875 um2, 5.7% of the cell area).
Without the moved bank clocks it had needed 2,311.

Scan ports
----------

The early check of the synthesized netlist failed on crossings in function mode (no
bound on the paths into each partition's first chain, which starts on an rx_clk
register) and on unconstrained endpoints in shift mode. The partition's view is written
in function mode, so at the top its receive-clock registers have no clock in shift
mode, and its scan_en checks against the falling clk_ref edge stand for registers that
shift on the rising edge. The constraints now bound the scan inputs to the 3.0 ns of
routing that the partition's shift budget leaves the top, hold the receive clocks low
in shift mode, bound the partitions' last chain outputs to the same 3.0 ns, and cut the
view's falling-edge scan_en checks. The early check passes (SIGNOFF PARTIAL).

Results
-------

Sign-off checks slack, electrical, clocks, routing, placement and antenna on the final
DEF of top-route-33:

==========================  =======  =======  =======
Worst slack (ns)            slow     typical  fast
==========================  =======  =======  =======
setup, function             0.478    0.782    0.879
hold, function              0.355    0.173    0.066
setup, shift                6.414    12.84    16.37
hold, shift                 0.355    0.173    0.064
output setup, shift         1.352    2.046    2.440
==========================  =======  =======  =======

Slack passes 48 of 48 items, and routing, placement and antenna pass. Two items fail:

- ``port_buffers``: the 76 receive ports (data, valid, frame and reset of each carrier)
  meet the partitions' pins with no buffer between. No row lies between a port and its
  partition pin, since the partitions stand on the south core edge and the channels
  between them stay plain, so the flow takes the buffers off.
- ``port_skew`` in shift mode: the seven registers of ``clock_gen`` (``stop_meta``,
  ``stop``, ``stop_history``, ``div2_q``, ``div4_q``) are clocked at the clk_ref pin, about
  3 ns ahead of the trees, and scan_en makes every register a port register in this
  mode (3.06 ns against 1.2 ns at the slow corner). The same registers make the
  figure clock_skew_ns read 3.62 ns.

What was not checked
--------------------

KLayout's DRC and LVS, the power grid, IR drop, power, flat timing across the two
levels and the rest of the sign-off were not run. No RTL was changed, so the bench was
not rerun.
