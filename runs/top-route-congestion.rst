Top: global route over the top bank row
=======================================

These runs take ``rxa_top`` on the present RTL, with the read select and write packing
inside the bank channels, from the floorplan to global routing, with the routed
partition's abstract and timing views. You repeat the last one with::

    make build/rxa_top/7_global_route.odb

The flow stops there, because detailed routing is started only on a route without
overflow. Each run is one placement, and runs that differ in one small setting (a scan
chain end, say) moved the overflow by up to 600. Read single differences under about
600 as noise.

Cause
-----

All overflow is vertical, and almost all of it lies over bank 3 of each column, between
y = 1,353 and 1,473 um. Bank 3 separates the north strip from the rest of the die, and
over a bank only TopMetal1 runs north, at a pitch of 2.28 um. Metal2 and Metal4 pass
only in the three 40 um gaps between bank columns, which is where the worst gcells lie
(x near 800, 1,640 and 2,460 um). About 820 signal nets cross the row, against some
1,400 TopMetal1 tracks and 380 tracks in the gaps, but they gather near the middle of
the die, under ``cfg_port``, ``align_ctrl`` and ``ref_timer``:

::

    global route (top-route-13)
    Metal2     311467  46486  14.92%  0 / 3 / 224
    Metal4     438007  51998  11.87%  0 / 2 /  85
    TopMetal1   65831  34209  51.96%  0 / 1 / 501
    Total     1994779 363461  18.22%  1 / 6 / 812

Of the nets that cross, the largest groups are internal to one unit that the placer put
on both sides of the row: 128 in the bank readers, 111 in ``cfg_port`` and 91 in the bank
wrappers. The register bus to the partitions (70 wires a column) and ``out_stage`` (101)
follow.

Fixes
-----

=====================================================  ========  ==========================
Change                                                 Overflow  Kept
=====================================================  ========  ==========================
present RTL, routed partition's abstract               1,040     yes
no rows beside the banks in the column gaps,           3,338     gap rows yes,
bank channels 100.80 to 132.30 um                                channels no
the same, channels back at 100.80 um                   1,028     yes
bank Metal5 straps every 36 um, not 12                 823       yes
TopMetal1 straps every 201.6 um, not 100.8             692       yes
partition register-bus pins in the middle of its edge  2,405     no
scan lockups out of clock_gen, tree fixes (clock run)  938       yes
placement density 0.80, not 0.70                       823       yes
hold margin 0.10 ns                                    812       yes
=====================================================  ========  ==========================

- The gaps beside the banks are the only place where Metal2 and Metal4 pass the banks,
  and cells there took those tracks. Removing their rows took Metal4 overflow from 276
  to 108.
- Taller channels drew ``cfg_port`` and ``align_ctrl`` out of the north strip into the
  channels, and the overflow moved to banks 1 and 2.
- Metal5 is the only horizontal layer over a bank. Straps every 12 um took a fifth of its
  tracks, so routes could not spread sideways before turning north. Every Metal4 supply
  pin of a bank is still crossed by four straps.
- TopMetal1 straps every 201.6 um gave back 7.8% of TopMetal1's routing resource. The
  Metal1 rails then run 201.6 um between straps. At an assumed 20 mW for the top's
  cells they drop about 0.1 mV there (*estimate*).
- Moving the partition's register-bus pins to the middle of its north edge lengthened
  the wires and tripled the overflow, so the pins stay as the floorplan placed them.
- Fences that keep each pair's writer, reader and bank wrappers in its channel left detailed
  placement 40,508 sites short. A fence here excludes all other cells, and the channel
  logic that synthesis flattened into the top module then had no rows.
- At a target density of 0.70 the placer put 390 reader and 161 bank-wrapper cells in
  the north strip. At 0.80 that fell to 191 and 124.

Timing at global route, after the repair that the stage runs, met at both corners in
the last run: setup WNS 0.267 ns at the slow corner (clk_ref), hold WNS 0.104 ns at the
fast corner, no failing endpoint, and 42 hold cells (0.10% of the cell area).

What remains
------------

812 of overflow stays over bank 3, and no setting within the floorplan of the plan has
taken it below about 700. The demand comes from the north strip being the hub of
the configuration port, the alignment control and the reference time, all of which reach
every channel and partition. Two changes would cut it, and both need a review of the
plan first:

- put the north strip's units in a strip between the bank pairs, so that no traffic
  crosses more than two banks to reach them;
- register the register bus and the read position once in each channel, so that a unit
  on one side of the row no longer spreads across it.

What was not checked
--------------------

Detailed routing, the ECO stage, the GDS and the sign-off of the top were not run. The
GDS script was tried on the global-route DEF alone. It placed the partition's GDS four
times with no duplicate cells.
