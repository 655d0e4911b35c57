Top: cell growth from synthesis to the final layout
===================================================

The top synthesizes to 11,194 instances (11,174 standard cells, the four partitions and
the sixteen frame banks), and its final layout places 25,371 standard cells. This record
sorts those cells by the step that made them, to tell the part that the function needs
from the part that the layout adds. It was first made on the layouts of commit 09a3edd,
which a clean clone of commit 9a1d41d rebuilt bit for bit, and made again on top-route-46,
the layout of commit 312c5fa (``runs/top-clock-skew.rst``), which places 24,022 cells, and
on top-route-48, the layout of commit 0a29b6a, which takes the two fixes below into the
flow and places 20,063. You repeat the breakdown with::

    make top-cell-breakdown

``scripts/cell_breakdown.py`` reads the top's final DEF, the synthesized netlist and the
DEF of every earlier stage. A cell whose name is in the flattened netlist counts as
synthesized logic. Every other cell is sorted by the name that the step that made it
gives (``hold``, ``rebuffer``, ``clkbuf_``, ``input`` and so on) and by its master, and a
cell that fits no kind stops the script. Each repair buffer is traced through the
layout's own one-input cells to the units that it joins. It took 5 s.

Breakdown
---------

The hold cells are split by the stage that first holds them. The stages up to the routed
database repair function mode alone, and the ECO found function mode met, so the ECO's
hold cells come from its shift-mode pass.

======================================  ===============  ===============  =============
Kind                                    09a3edd cells    top-route-46     area (um2),
                                                         cells            top-route-46
======================================  ===============  ===============  =============
Synthesized logic                       9,822            9,823            316,364
Repair buffers                          8,334            8,223            64,259
Tie cells split off by repair           3,296            3,296            23,921
Clock tree buffers                      943              985              23,620
Hold cells, shift mode (ECO)            1,721            620              4,805
Port buffers                            337              337              3,268
Hold cells, function mode               329              37               381
Antenna diodes at partition pins        414              417              2,270
Logic remapped by timing repair         94               87               871
Scan lockup latches and their ties      37               37               683
Clock hooks, pads, balance and bypass   38               157              1,977
Antenna diodes from antenna repair      4                1                5
Tie cells, synthesized                  2                2                15
Placed cells                            25,371           24,022           442,436
Fillers                                 62,475           63,082           712,234
======================================  ===============  ===============  =============

In top-route-46 the 72 receive port buffers are delay cells (``runs/top-clock-skew.rst``),
which makes the port buffers 0.7% of the cell area. In 09a3edd the clock-tree stage
added 43 hold cells, and the count's 329 function-mode hold cells include cells of later
stages, which were not traced further here.

The kit has no tap cells, because its cells carry their own well ties. In 09a3edd, of the
11,174 synthesized standard cells, 1,350 are no longer in the layout, where repair removed
or remapped them. The function needs the 9,824 synthesized cells that remain (69.5% of the
area), and scan needs the 37 lockup cells. The other 15,510 cells (30.4% of the area) are
there for the layout. In top-route-46 they are 14,162 cells (28.3%). The clock trees, port buffers and antenna diodes (1,736 cells) are
the usual price of a die this size. The growth lies in three groups.

.. list-table:: Standard cells without fillers after each stage
   :header-rows: 1

   * - Synthesis
     - Floorplan
     - Global placement
     - Detailed placement
     - Clock tree
     - Global route
     - Final
   * - 11,174
     - 11,174
     - 21,065
     - 24,831
     - 22,763
     - 23,590
     - 25,371

Repair buffers at global placement
----------------------------------

Of the 8,334 repair buffers, 7,113 first stand in the global placement's database. The
timing-driven global placement runs the repair at its timing iterations and keeps what it
adds. Its log puts that repair at 100,411 um2 (43% more cell area) at the first
iteration, at an overflow of 0.255, while the cells are still far from their places. The
placement then held 11,113 ``rebuffer`` cells, of which 7,715 were left after the
clock-tree stage. The buffers follow the long nets of the floorplan:

=================================================  =====  ========
Route of the repair buffers                        Cells  Area um2
=================================================  =====  ========
Within one unit of the north strip                 1,605  11,915
Partitions to and from the north strip             1,529  11,922
Tie cells to the bank stack and the north strip    1,070  10,668
Ports to and from the bank stack and north strip   1,179  8,487
Within one unit of the bank stack                  699    4,932
Partitions to the bank stack                       439    3,186
Between the bank stack and the north strip         210    1,526
Other routes                                       1,603  12,818
=================================================  =====  ========

The buses from the banks to the north strip take only 210 buffers. The larger groups are
the nets that cross the die's width inside ``u_cfg_port``, ``u_out_stage`` and
``u_align_ctrl``, which the north strip stretches over 3,274 um, and the partitions'
configuration and reference-time nets, which run from the south row up past all four
bank rows. These the layout calls for, since the distances are set by the floorplan.

Suggested fix: keep the global placement's repairs virtual and leave the real buffering
to the repair on the legal placement at the detailed-placement stage. OpenROAD's
``global_placement`` takes ``-keep_resize_below_overflow`` for the overflow under which it
keeps them. Its default and the value that keeps none were not checked here. That stage then buffers
nets whose length is known. It was run as top-route-43, below.

Tie cells for the reset pins
----------------------------

The kit's scan flop (``sg13g2_sdfrbpq``) always has a reset, and every register without
one has its RESET_B held high. In the top, 3,673 such pins hang on one tie-high cell of
the synthesized netlist, whose net has 3,706 loads after the scan swap, and most of them
(2,224 in the final layout) are in the bank wrappers' registers. The global placement
buffered that net and the tie-low net of the banks' test inputs as if they carried
signals, and the repair at the detailed placement then split them into 3,296 tie cells.
Together that is 4,366 cells and 34,589 um2 (7.6% of the cell area) to hold one constant.
The function needs at most one tie cell for a few neighbouring pins.

Suggested fix: keep the repairs off the tie nets (``set_dont_touch`` on them before
global placement), and after global placement give each group of up to eight neighbouring
RESET_B pins one tie cell of its own, placed among them. At about 460 tie cells and no
buffers, that would save some 3,900 cells and 28,000 um2 (*estimate*). It was run as
top-route-42, below.

Hold cells in shift mode
------------------------

The ECO's shift-mode pass added 1,721 hold cells to 09a3edd. Before it the worst
shift-mode hold slack was:

.. code-block:: text

   [flow] scan_clk       hold  shift_slow wns   -0.383 tns   -20.611 ns  at u_bank_c2_3/u_sram/wdata_q[48]$_DFF_P_/D
   [flow] ECO in shift mode: 1778 cells, 20472 um2, 4.49% of cell area

Of the paths that these cells delay, 1,322 end at the banks' ``wdata_q`` registers and 121
at ``addr_q``. These launch registers take the falling edge in function mode and the
rising edge in shift mode, where the bank writers that feed them take the same edge. They
took it about 0.4 ns after the writers, because each bank's clock cells hung on one
buffer placed for the macro pin. That was the layout's doing, not the function's. Since
top-route-39 each bank's launch side hangs on its own buffer at the clk_ref registers'
mean arrival (``runs/top-clock-skew.rst``), and the shift-mode pass of top-route-41 adds
389 cells (373 of them hold cells, 5,407 um2, 1.23% of the cell area), most of them for
the 0.10 ns hold margin. top-route-46, whose launch registers also take the test clock
at the target in shift mode, adds 745 (620 hold cells, 6,494 um2, 1.47%).

Tie cells and placement buffers tried
-------------------------------------

Both suggested fixes above were run on top-route-41's flow, at four threads, and the tie
sharing once more without touching the global placement:

* top-route-42 kept the tie nets under dont_touch through global placement and, at the
  detailed placement, shared each tie net out over tie cells of up to eight loads in
  30 um bins. It placed 1,038 tie cells instead of 3,316, and 22,460 cells in all
  (-1,126). The placement changed enough to move the clock tree, and the skew check
  missed twice: 0.705 ns within clk_ref at setup (``u_ref_timer/ref_time_gray`` into the
  partitions' ``time_gray``) and 0.729 ns from clk_div2 into clk_ref at hold. Flat
  timing passed.
* top-route-43 added ``-keep_resize_below_overflow 0`` to the global placement, so that
  its repairs stay virtual. It placed 20,493 cells (-3,073 against top-route-41), with
  364 ``rebuffer`` cells instead of 5,434, but flat shift hold missed by 0.067 ns at the
  fast corner (``u_ref_timer/sync_q``, ``u_reset_gen/u_div4_sync/stage1``), and the
  clk_ref setup slack of the flow fell from +0.53 to +0.42 ns.

* top-route-44 left the global placement as it is and, at the detailed placement, took
  the 1,707 buffers off the tie nets and shared the nets out as in top-route-42, over
  1,372 tie cells. The changed placement moved the clock tree again: four skew figures
  missed by 1 to 63 ps (0.753 ns within clk_ref at setup in ``u_align_ctrl``, 0.763 ns
  from clk_div2 into clk_ref at hold), and flat shift hold missed by 0.004 ns at the fast
  corner in carrier_regs' overflow synchronizer.

None was taken into the flow then, because each missed a target that top-route-41 meets.

Both fixes taken (top-route-48)
-------------------------------

The misses of top-route-42 to top-route-44 came from the thin skew margins and from flat
shift hold in the partitions' synchronizers. top-route-47 removed the second cause: each
partition now holds its paths between clock pins to a 0.15 ns tolerance in shift mode
(``runs/top-clock-skew.rst``). On its flow both fixes were run again, first the tie
sharing of top-route-44 alone (at four threads), then with the virtual placement repairs
of top-route-43 added:

* Tie sharing alone placed 21,295 cells and met every own check, but with less margin
  than top-route-47: 0.665 ns within clk_ref at setup (``u_reset_gen/u_ref_sync/stage2``
  into ``u_ref_timer/ref_time_gray``), 0.643 ns from clk_div2 into clk_ref at hold, and
  flat shift hold +0.038 ns at the fast corner.
* Both together (commit 09c4b8b) placed 19,755 cells and met every own check with more
  skew margin than either: the worst skew figure was 0.543 ns (clk_div2 into clk_ref at
  hold). The same flow at eight threads gave the same DEF as at four. Its sign-off run
  was stopped at the RTL check, which failed: the constant outputs ``out_timestamp[0]``
  and ``[1]`` had lost their driver, since the tie-low net that drives them was
  destroyed with its tie cell once its cell loads had moved to shared tie cells.
* top-route-48 (commit 0a29b6a) keeps the tie cell of a net that drives ports. The
  placement moved again: it places 20,063 cells (410,559 um2), against 23,849
  (440,983 um2) in top-route-47, and meets every own check. The worst skew figure is
  0.584 ns (clk_div2 into clk_ref at hold), within clk_ref 0.513 ns (setup) and
  0.482 ns (hold), within the test clock 0.520 ns and 0.550 ns. Flat setup is +0.155 ns
  (clk_ref, at ``u_ref_timer/ref_time_gray``) and flat shift hold +0.075 ns at the fast
  corner.

The global placement now keeps none of its repairs (``place_keep_resize`` in the top's
settings), and the detailed-placement stage takes the 498 buffers that stood on the tie
nets off them and shares the nets out over 1,339 tie cells of up to eight loads in
30 um bins (``share_tie_cells``). The repair at that stage, on the legal placement, adds
the buffers. Its log says that 416 of the shared tie cells hold more pins or wire than
it would give one tie cell, and it leaves them as they are (they are under dont_touch).

==========================================  ================  ================
Kind                                        top-route-47      top-route-48
                                            cells (um2)       cells (um2)
==========================================  ================  ================
Synthesized logic                           9,826 (316,297)   10,349 (320,525)
Repair buffers                              8,139 (63,979)    5,877 (43,789)
Tie cells split off by repair, or shared    3,296 (23,921)    1,339 (9,718)
Clock tree buffers                          940 (22,399)      939 (22,045)
Hold cells                                  575 (4,601)       542 (4,569)
Port buffers                                337 (3,767)       374 (4,781)
Antenna diodes                              433 (2,357)       440 (2,395)
Other clock cells, lockups, remapped logic  303 (3,664)       203 (2,739)
Placed cells                                23,849 (440,983)  20,063 (410,559)
==========================================  ================  ================

Of the cells that the layout adds, the repair buffers fall from 8,139 to 5,877 and the
tie cells from 3,296 to 1,339, and the cell area falls by 30,424 um2 (6.9%). More
synthesized cells stay in the layout (10,349 against 9,826), since the repair on the
legal placement removes fewer of them. The remaining repair buffers follow the
floorplan's long nets, as in the table of routes above; the function needs at most one
tie cell for eight neighbouring pins, and the shared tie cells come to that. The cost is
setup margin: flat setup fell from +0.514 ns (top-route-47) to +0.155 ns, and the
sign-off's own figure is in ``runs/runs.csv`` (top-signoff-7).

Unchecked
---------

top-route-42 to top-route-44 and the tie-sharing run before top-route-48 were judged on
the own checks alone, without a sign-off run; top-route-48 has one (top-signoff-7).
The route of a buffer is taken from its first driver
and last loads past the layout's own buffers, so a buffer on a net that serves several
units is counted under one route. The split of the hold cells by mode rests on the stage
in which each cell first appears and on the ECO's log line above.
