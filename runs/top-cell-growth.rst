Top: cell growth from synthesis to the final layout
===================================================

The top synthesizes to 11,194 instances (11,174 standard cells, the four partitions and
the sixteen frame banks), and its final layout places 25,371 standard cells. This record
sorts those cells by the step that made them, to tell the part that the function needs
from the part that the layout adds. The layouts are those of commit 09a3edd, which a clean
clone of commit 9a1d41d rebuilt bit for bit. The flow, RTL and constraints are unchanged
from there to f03132b. You repeat the breakdown with::

    make top-cell-breakdown

``scripts/cell_breakdown.py`` reads the top's final DEF, the synthesized netlist and the
DEF of every earlier stage. A cell whose name is in the flattened netlist counts as
synthesized logic. Every other cell is sorted by the name that the step that made it
gives (``hold``, ``rebuffer``, ``clkbuf_``, ``input`` and so on) and by its master, and a
cell that fits no kind stops the script. Each repair buffer is traced through the
layout's own one-input cells to the units that it joins. It took 5 s.

Breakdown
---------

The hold cells are split by mode. The stages up to the routed database repair function
mode alone, and the ECO found function mode met (``[flow] ECO: routed timing is met in
function mode, nothing to mend``), so its hold cells all come from its shift-mode pass.

======================================  ======  ========  ==================
Kind                                    Cells   Area um2  Share of cell area
======================================  ======  ========  ==================
Synthesized logic                       9,822   316,426   69.5%
Repair buffers                          8,334   65,454    14.4%
Tie cells split off by repair           3,296   23,921    5.3%
Clock tree buffers                      943     19,592    4.3%
Hold cells, shift mode (ECO)            1,721   19,481    4.3%
Port buffers                            337     2,988     0.7%
Hold cells, function mode               329     3,117     0.7%
Antenna diodes at partition pins        414     2,253     0.5%
Logic remapped by timing repair         94      936       0.2%
Scan lockup latches and their ties      37      683       0.1%
Clock hooks, balance and bypass cells   38      678       0.1%
Antenna diodes from antenna repair      4       22        0.0%
Tie cells, synthesized                  2       15        0.0%
Placed cells                            25,371  455,567   100.0%
Fillers and decap cells                 62,475  699,103
======================================  ======  ========  ==================

The kit has no tap cells, because its cells carry their own well ties. Of the 11,174
synthesized standard cells, 1,350 are no longer in the layout, where repair removed or
remapped them. The function needs the 9,824 synthesized cells that remain (69.5% of the
area), and scan needs the 37 lockup cells. The other 15,510 cells (30.4% of the area) are
there for the layout. The clock trees, port buffers and antenna diodes (1,736 cells) are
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
nets whose length is known. This was not run, so its saving is not known.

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
buffers, that would save some 3,900 cells and 28,000 um2. This is an estimate, not a run.

Hold cells in shift mode
------------------------

The ECO's shift-mode pass added 1,721 hold cells. Before it the worst shift-mode hold
slack was:

.. code-block:: text

   [flow] scan_clk       hold  shift_slow wns   -0.383 tns   -20.611 ns  at u_bank_c2_3/u_sram/wdata_q[48]$_DFF_P_/D
   [flow] ECO in shift mode: 1778 cells, 20472 um2, 4.49% of cell area

Of the paths that these cells delay, 1,322 end at the banks' ``wdata_q`` registers and 121
at ``addr_q``. These launch registers take the falling edge in function mode and the
rising edge in shift mode, where the bank writers that feed them take the same edge, so
the half period that covers their hold in function mode is gone. The function does not
need these cells. They come from the wrappers' clock muxing, which is in the RTL. All hold
cells together stay at 5.0% of the cell area (the sign-off's own count, which adds the
port buffers that repair sized to delay cells, is 5.21%), under the 10% limit.

Suggested fix: none in the flow. An ECO patch could have the launch mux keep the falling
edge in shift mode as well, which would put the half period back. It must then be
checked against the scan shift simulation.

Unchecked
---------

None of the suggested fixes was run. The route of a buffer is taken from its first driver
and last loads past the layout's own buffers, so a buffer on a net that serves several
units is counted under one route. The split of the hold cells by mode rests on the stage
in which each cell first appears and on the ECO's log line above.
