Layout pictures
===============

The pictures in this folder are generated files. ``make doc-pictures`` draws them from the
layouts in ``build/`` with the scripts in ``scripts/pictures``, and you commit them again
after a layout changes. The copies here come from the routed layouts of commit 3c6b4b1
(carrier-route-5 and top-route-50 in ``runs/runs.csv``), those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Picture
     - Size
     - Drawn from
   * - ``rxa_carrier_floorplan.png``
     - 1800 x 1879 px
     - the partition's final DEF
   * - ``rxa_top_floorplan.png``
     - 2400 x 1261 px
     - the top's final DEF
   * - ``rxa_top_clock_arrival.png``
     - 2400 x 1390 px
     - flat timing of both levels' final layouts, with the top's and the partition's final DEF
   * - ``rxa_carrier.png``, ``rxa_top.png``
     - 480 px wide
     - ``make readme-pictures``, for the README

Floorplans
----------

Each floorplan shows the die (solid black) and the core (dashed), the hard blocks with their
instance and master names, and the placement regions as dashed outlines. The standard
cells are coloured by the unit of the hierarchy that holds them. Gray cells stand at the
top of the hierarchy, and these are the cells that the layout adds (repair buffers, clock
tree buffers, port buffers and tie cells). Note that repair buffers inside a unit take
that unit's colour. Every signal pin is drawn as a short tick outside its edge, red for
inputs and blue for outputs, and each group of pins carries a label with its side. The
supply pins are left out.

In the top you can see the four partitions along the south edge with their receive ports
below them, the four frame banks of each carrier stacked above its partition, the
``north_hubs`` region along the north edge and the small ``clock_gen`` region between
columns 1 and 2 beside the lowest bank row.

Clock arrival map
-----------------

The map shows the late arrival of clk_ref, clk_div2 and clk_div4 at every flop and SRAM
clock pin of both levels, at the slow corner in function mode, with 5% OCV and extracted
parasitics, as the flat timing check times them. Each arrival is the latency from the
clock's own edge, and a register that takes the inverted clock counts from the falling
edge. The marker gives the clock (square clk_ref, triangle clk_div2, diamond clk_div4)
and the colour gives the arrival. Partition registers are placed from the partition's own
DEF. An SRAM's marker stands at its clock pin.

The scale starts at the arrival that 1% of the pins are under, so that the
clock-generation registers, which are clocked at the clk_ref pin ahead of the trees, do
not stretch it. Pins under the scale are drawn black and counted in the legend. In this
layout those are 8 pins at 0.45 to 0.46 ns, the clock-generation registers, which are
clocked at the clk_ref pin. The top's clk_ref sinks, the gated registers, the banks'
falling-edge launch registers and macro pins among them, reach 3.58 ns at the latest.
``build/pictures/clock_arrival_points.txt`` holds every pin with its position, clock and
arrival.
