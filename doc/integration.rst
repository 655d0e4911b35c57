Integration notes
=================

frascati-rxa is the four-carrier receive capture aligner, hardened as one block
(``rxa_top``) that holds four copies of the carrier partition (``rxa_carrier``).
It runs on the chip's 122.88 MHz reference clock and delivers the four carriers
aligned, one 128-bit set per cycle of its forwarded clock ``clk_div4_out``. These
notes give what the block needs from the chip and what you receive with it. The
ports and registers are specified in the interface specification and the sizes
and margins are derived in the plan.

The figures that depend on the layout are printed by ``scripts/handoff_tables.py``
from the outputs of ``make handoff`` into ``doc/handoff_figures.rst``, which is
included at the end of these notes and names the commit of its layouts. After a
rebuild, run ``make handoff spare-tables`` and then
``python3 scripts/handoff_tables.py --out doc/handoff_figures.rst``. The script
fails, and leaves the file as it was, if a view that it reads is missing.

What the block needs
--------------------

Clocks
~~~~~~

``clk_ref`` comes from the chip's reference clock pad. The chip must balance it to
the block's registers, not to the block's pin, because the frame sync and
configuration budgets count from the mean clock arrival at those registers. Take
the block's internal latency from the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of ``clk_ref`` in ``rxa_top_CORNER.lib`` and include
it in the chip's tree. The clock latency table at the end lists them at zero input
slew. Note that the earliest figure (about 0.4 ns at the slow corner) belongs to
the clock generation registers, which take ``clk_ref`` at the pin ahead of the
trees and meet no port in function mode, so balance the chip to the latest
registers' figure. Insertion delay from the ``clk_ref`` pin is at most 5.1 ns,
late-derated, including clk_div2 and clk_div4, which are divided inside the block.

Each ``rx{n}_clk`` is the forwarded clock of receive path n, 61.44 MHz within
100 ppm and asynchronous to everything else. The block has its own tree for each,
inside each partition.

Forwarded clock and output bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_div4_out`` is clk_div4 driven out beside the output bus, from the same
divider as the internal clk_div4. The output bus (``out_data``, ``out_valid``,
``out_frame``, ``out_timestamp``) is launched on the clk_div4 rising edge that also
raises ``clk_div4_out``, and ``out_ready`` is captured on that clock. You must
capture the bus on ``clk_div4_out`` as it arrives at your registers, not on a copy
of clk_ref. The block's budget is an output delay of 13.0 ns and a minimum of 0 ns
against ``clk_div4_out`` at its pin, and an input delay of 13.0 ns for
``out_ready``. The table of the forwarded clock at the end gives the delays of
``clk_div4_out`` and of the bus from the ``clk_ref`` pin at each corner, and how
long after ``clk_div4_out`` the bus changes.

In the Liberty view ``clk_div4_out`` is an output with a ``rising_edge`` arc from
``clk_ref``, since the model cannot carry the division. Define it at the chip as a
generated clock on the block's ``clk_div4_out`` pin, divided by 4 from ``clk_ref``,
and time the bus against it.

The configuration port runs on the block's internal clk_div4, which is balanced
with clk_ref, so its master must be clocked from the chip's clk_ref tree and work
in step with ``clk_div4_out``.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Budget at the block pins
   * - receive n
     - rising edge of ``rx{n}_clk`` at its pin
     - data change 8.1 ns after the edge, after the pad-ring path
   * - ``frame_sync``
     - mean clk_ref arrival at the block's registers
     - input delay 3.7 ns
   * - output bus
     - ``clk_div4_out`` at its pin
     - output delay 13.0 ns, minimum 0 ns, ``out_ready`` input delay 13.0 ns
   * - configuration
     - mean clk_div4 arrival at the block's registers
     - input and output delay 14.6 ns
   * - scan, shift mode
     - test clock on ``clk_ref``
     - input and output delay 16.0 ns, minimum 0 ns

The receive budget is the chip's to keep. The pad-ring path from the transceiver
to the block's pins must leave the data changing 8.1 ns after the rx clock edge as
both arrive at the block.

Inputs are timed as driven by sg13g2_buf_4 and outputs as loaded with 15 fF. A
larger load on an output, ``clk_div4_out`` included, is outside the block's
timing. The Liberty views are written without the driving cells, so their arcs
start at the pins.

Reset
~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run during it
   * - ``rst_n``
     - 16 clk_ref cycles
     - clk_ref and every ``rx{n}_clk``
   * - ``rx{n}_rst_n``
     - 8 ``rx{n}_clk`` cycles
     - ``rx{n}_clk`` and clk_ref

Both resets assert asynchronously and are released inside the block through
synchronizers, so you need not time their release beyond the bounds of the block's
own constraints (4.0 ns from the ``rst_n`` pin, 2.0 ns from each ``rx{n}_rst_n``
pin to its partition). At
power-up, hold ``rst_n`` for its minimum length after clk_ref and the receive
clocks are running. If a receive clock starts later, assert that path's
``rx{n}_rst_n`` for its minimum length once its clock runs.

``clk_div4_out`` stops low within 8 clk_ref cycles of ``rst_n`` falling and
restarts within 6 clk_ref cycles of its release, without a short pulse either way.
Logic on the chip that runs from ``clk_div4_out`` sees no edges during ``rst_n``
and must be reset with it.

A typical start is:

#. Start clk_ref and the receive clocks, and assert ``rst_n`` and every
   ``rx{n}_rst_n``.
#. Release the resets after their minimum lengths.
#. Once the configuration port takes words, write the carriers' rate words, loop gains and lock settings,
   and the top's ``READ_DELAY`` and offsets.
#. Wait for every carrier to report lock, then set ``CTRL.enable`` at the top.

A receive reset alone drops its carrier from the output, whose lane then carries
zeros until the carrier is readmitted, and the other carriers go on.

Scan
~~~~

Scan test needs ``scan_mode`` at 1 throughout and the tester's 25 MHz clock on
``clk_ref``, with every ``rx{n}_clk`` held low. With ``scan_mode`` at 1 every
receive domain is clocked from clk_ref, the dividers and the reset synchronizers
are bypassed, so the resets act straight from their pins, and ``clk_div4_out``
carries the test clock. ``scan_en`` at 1 selects shift. Every scan flop shifts on
the rising edge of the test clock, and a lockup latch sits wherever a chain passes
from one clock tree to another. In functional use tie ``scan_mode`` and
``scan_en`` to 0.

The block has 24 chains: ``scan_in`` and ``scan_out`` 0 to 7 at the top and
8 + 4c to 11 + 4c in partition c, each chain from ``scan_in[k]`` to
``scan_out[k]``. No chain inverts, and none is longer than 800 flops. A full load
takes as many shift cycles as the longest chain has flops, since the lockup latches
add none. The chain table at the end gives each chain's length, head and tail as
the flow stitched them.

Power
~~~~~

The block's supply pins are VDD and VSS, the TopMetal2 straps of its grid, listed
shape by shape at the end of ``rxa_top.pins``. The partition's are its TopMetal1
straps, which the top joins from TopMetal2. The SRAM array supply is joined to VDD
inside the block. The block's static IR drop is limited to 3% per rail from its
supply pins, 1.5% in the partitions and 1.5% at the top, because the drops of the
levels add. The chip's own grid drop to the block's pins comes on top of these and
must be budgeted by the chip. Chip TopMetal2 lines beside the block must keep 5 um
from its straps where either is wider than 5 um and they run side by side for over
50 um.

Budget the block's supply for continuous operation by the figures over the bench's workload
window, where all four carriers are live. On release 1.9's layouts the block draws 69.60 mW
from VDD at 1.2 V as ``rxa_top`` and 71.98 mW as ``rxa_top_b1k`` there (typical corner, 25 C,
function mode), and each partition 12.36 mW. The sign-off of each level averages this window,
with the SRAM access power that the analysis leaves out added by the level's configuration
(Design plan, section SRAM access power). The whole workload run, which also holds the reset,
the configuration and the carriers' lock, was last measured on release 1.8's layouts, at
66.27 mW and 68.66 mW, where the window drew 69.93 mW and 72.63 mW. The table below gives every
figure by level and kind, each partition counted with the figure of the partition's own run.
The run records "Power over the workload window" and "Power of release 1.9 over the workload
window" name the runs and break the figures down by unit.

The kinds are the report's clock, sequential and combinational power and its macro power,
split into what the analysis gives the SRAM instances and the access power that the
configuration adds to them. The SRAM figures rest on the kit's typical Liberty alone and are
estimates. Glitch power is not in these figures, since the activity comes from a simulation
without cell delays, and the other corners were not run. You regenerate the tables from the
sign-off reports with scripts/power_budget.py, whose command for them stands at the head of
the included table file, and add the window runs of a new set of layouts as one more
``--window``. The script fails where a window run averages the whole workload run, or where a
top counted its partitions at another figure than the partition's run.

.. include:: power_budget.rst

Over the window the workload takes 9,324.2 nJ at rxa_top and 9,684.2 nJ at the derivative in
133.33 us. At that power the static drop from the block's supply pins is 0.170% on VDD and
0.164% on VSS at rxa_top's top level, 0.409% and 0.455% at the derivative's, and 0.035% and
0.030% inside a partition. The levels add up to at most 0.205% at rxa_top and 0.484% at the
derivative, against the 3% limit and each level's share of 1.5%. The project's IR sum reads
these window runs and checks that every level rests on the same window.

Pins and keep-outs
~~~~~~~~~~~~~~~~~~

The top's receive pins are on the south edge, each straight below its partition's
pin, ``frame_sync`` and the scan inputs, ``scan_mode`` and ``scan_en`` on the west
edge, the scan outputs on the east edge, and the output bus, the configuration port,
``clk_ref``, ``rst_n`` and ``clk_div4_out`` on the north edge. The north and south
pins are on Metal4 and the east and west pins on Metal3. ``rxa_top.pins`` lists
every pin with its edge, its index along that edge (west to east on the north and
south edges, south to north on the east and west edges), its layer and its
position. The pin table at the end counts them by edge.

The abstract blocks every layer from Metal1 to TopMetal2 over the whole outline,
so the chip routes nothing across the block and places nothing inside it. The
block's outermost cells stand 10.08 um from the east and west edges and 11.34 um
from the south and north edges, which leaves the chip's wires room to reach the
pins.

What you receive
----------------

``make handoff`` builds every view of ``rxa_carrier``, ``rxa_top`` and the
derivative ``rxa_top_b1k`` from a clean checkout and collects it in
``build/handoff``, and ``make spare-tables`` then adds each level's
``LEVEL_spares.csv``. The derivative's files carry its level's name and hold the
cell ``rxa_top``. Each timing view is written in a session of its own with one
corner loaded, from the SDC of its mode without the driving cells. The views are
timed on the router's extraction at its nominal rules, while the SPEF files carry
the extraction at the corners (slow with 11.5% more and fast with 12.2% less
capacitance than nominal, 1.6% more and less resistance), as the flat timing reads
them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, the top with its partitions and SRAMs merged in
   * - ``LEVEL.lef``
     - the abstract: outline, pins, supply pins and an obstruction on each layer
   * - ``LEVEL.pins``
     - the pin order: every pin by edge and position, then every supply shape
   * - ``LEVEL_CORNER.lib``
     - the timing view in function mode at the slow, typ and fast corners
   * - ``LEVEL_shift_CORNER.lib``
     - the timing view in shift mode at each corner
   * - ``LEVEL.v``
     - the routed netlist
   * - ``LEVEL_CORNER.spef``
     - parasitics at each corner; the top's stop at the partitions' pins, so read
       ``rxa_carrier_CORNER.spef`` under each partition instance
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, as the sign-off reads them

The corners are slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast (1.32 V, -40 C),
with the SRAMs' fast view at -55 C. The ratio crossings among clk_ref, clk_div2
and clk_div4, with their worst slack and clock-arrival differences, are tabulated
from the flat timing in the design documents' Ratio crossings of rxa_top, and
for the derivative in a document of its own, Ratio crossings of rxa_top_b1k, which
``make doc-crossings-b1k`` writes from the derivative's own crossing check and
which names the commit of its run and of its layouts.

How the top uses the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top places each partition by its abstract, unrotated, above the receive pins'
buffer band and under its column of banks, and takes its receive pins straight
below the partition's south pins, which ``rxa_carrier.pins`` lists. The top's
router reaches the partition's pins through the abstract, which blocks Metal1 to
TopMetal1 over the partition, so the top's wires end at the pins on the partition's
edges, and the top's TopMetal2 grid joins the partition's TopMetal1 supply straps
by vias. The top's layout and its sign-off time each partition by its function-mode
views.

Shift mode and the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A function-mode view of the partition is wrong in shift mode at these arcs:

.. list-table::
   :header-rows: 1

   * - Arcs of the function-mode view
     - In shift mode
   * - ``scan_en`` against ``clk_ref``, rising and falling edge
     - the capture buffer's input registers and the receive registers shift on the
       rising edge of ``clk_ref``, so the falling-edge checks are not real and the
       rising-edge ones are too loose; the top's shift SDC cuts all of them
   * - ``rx_data``, ``rx_valid``, ``rx_frame``, ``rx_rst_n`` and ``scan_in[0]``
       against ``rx_clk``
     - the receive registers take ``clk_ref``; ``rx_clk`` is held low, so the top
       times none of these
   * - ``scan_out[3]`` from the falling edge of ``rx_clk``
     - launched from ``clk_ref``; the top's shift SDC bounds the route from the
       partition's pin to 19.0 ns instead

The shift-mode views (``*_shift_CORNER.lib``) are written from the shift SDC, with
the test clock split into one clock on each of ``clk_ref``, ``clk_div2`` and
``clk_div4``, so each arc keeps the pin that the top drives through its own tree.
The top's shift views time the partitions by their shift views and leave out the
arc cut and the 19.0 ns bound. Time the block's shift mode at the chip with
``rxa_top_shift_CORNER.lib``.

The views hold no path between two clock pins of the partition, and in shift mode some
of these have little data delay: the receive registers, which then shift on
``clk_ref``, hand flags to synchronizers on ``clk_div4``. The partition holds every
path between two of its clock pins to 0.15 ns of hold beyond the 50 ps uncertainty
in shift mode, so its ``clk_ref``, ``clk_div2`` and ``clk_div4`` pins may take the
test clock up to 0.15 ns apart in either order. The top aligns them at the slow
corner; a new top must keep them within that tolerance at every corner.

In function mode the views hold no path between two clock pins either, and the
partition's own sign-off times its three pins from one instant. A path from the
``clk_div4`` pin to the ``clk_div2`` pin loses at the fast corner the top's arrival
difference between the pins plus the derates on the unshared tree. In release 1.2 that
was 0.166 ns at carrier 2, where the NCO phase path (``u_rate_loop/phase`` to
``u_farrow_interp/mu_taken``) reads +0.199 ns of hold in the partition alone and
+0.034 ns flat. A new top must keep the divided pins within 0.04 ns of the offset that
the views imply and time these paths flat. The next hardening of the partition keeps
0.15 ns of hold on them beyond the 50 ps uncertainty, with the view latencies of its
three clock pins within 0.02 ns of each other (Design plan, section Clock tree budgets).

Inside the block, shift mode is timed whole by the flat timing of both levels
(``make flat-timing-shift``), which covers every arc of the table. The top's
sign-off times shift mode by the function-mode partition views, because it takes
one view per corner for every mode, so the arcs above rest on the flat timing.

Release 1.6
-----------

Release 1.6 delivers two tops around the same partition hard macro: ``rxa_top`` with
sixteen 256x64 frame banks, which now holds release 1.5's change in its RTL, and the
derivative ``rxa_top_b1k`` with one 1024x64 bank per carrier, for a lower die cost. Both
have release 1.5's ports, registers, ``ID`` (0x52584103) and behaviour at every port,
cycle for cycle, and both are signed off on their own configurations. You take one of
them. The derivative's views are delivered under the level's name
(``build/handoff/rxa_top_b1k.*``), but the cell inside them is ``rxa_top``, so the chip
can swap one for the other without renaming, and cannot load both into one database.

A chip that takes ``rxa_top_b1k`` in place of ``rxa_top`` sees these changes:

.. list-table::
   :header-rows: 1

   * - Item
     - ``rxa_top``
     - ``rxa_top_b1k``
   * - outline
     - 3,293.76 x 1,678.32 um
     - 3,293.76 x 1,375.92 um, the same width and 302.40 um less height
   * - north and south pins
     - placed over the columns and under the partitions
     - the same order and the same x positions
   * - west and east pins
     - ``frame_sync`` along the north strip, scan pins up the partitions and banks
     - the same order, with y positions that follow the lower stack
   * - views
     - ``rxa_top.gds``, ``.lef``, ``.pins``, ``.v``, Liberty and SPEF at each corner
     - the same set named ``rxa_top_b1k``, with the SDC ``rxa_top_b1k.func.sdc`` and
       ``rxa_top_b1k.shift.sdc``
   * - spare cells
     - ``rxa_top_spares.csv``
     - ``rxa_top_b1k_spares.csv``
   * - ratio crossings
     - Ratio crossings
     - Ratio crossings of rxa_top_b1k (bank read registers and lane registers in
       ``u_store_c0`` to ``u_store_c3``)
   * - the bank read
     - one clk_ref period from the bank's clock into its read register
     - two clk_ref periods, as a multicycle inside clk_ref in the function-mode SDC
       with its reason; the ports see the same latency

The partition, its views and its GDS are the same hard macro at both tops, byte for byte
release 1.5's. The derivative's forwarded clock ``clk_div4_out`` leaves about 0.7 ns
earlier than rxa_top's, since its trees are shorter, and the output bus keeps its
budget against it. Power, die area and timing of both tops are compared in the release
notes.

Release 1.5
-----------

Release 1.5 adds spare cells to both levels and changes one rule of the top's
configuration unit by a metal-only ECO on the routed top. The ports, pins, pin order
and outlines are those of release 1.4, at both levels.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.4
     - Release 1.5
   * - ``STATUS`` (unit 4, address 0x6) bit 2
     - a write of 1 clears it at each clk_ref edge of the write's clk_div4 cycle at
       which no illegal code is left, so a recovery at the first three edges does not
       show
     - a write of 1 clears it once, at the first clk_ref edge after the write takes
       effect; a recovery at that edge or later keeps it set, as bits 19:16 keep a loss
   * - ``ID`` (unit 4, address 0xA)
     - 0x52584102
     - 0x52584103

Software can tell release 1.5 by the revision byte of ``ID``. The interface
specification (Top registers, Lost carriers) gives the rule.

Release 1.5 is built from its release commit, dac9d4d, where ``make signoff`` writes
the partition's views and the base top to ``build/handoff`` and the patched top, which
is the block that you integrate, to ``build/eco2/handoff``: its GDS, netlist, abstract
and pin order, Liberty views in both modes at each corner, SPEF at each corner and SDC
of each mode. The patched top's abstract, written anew from the patched layout, has the
base's outline, pins and pin order. The base of the top without the ECO
(``build/handoff/rxa_top.*`` at that commit) keeps release 1.4's rule for bit 2 and
reads ``ID`` 0x52584102.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for later metal-only fixes (the plan, section
Spare cells):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells in each cluster
     - Cells
     - Area (um2)
   * - partition (each of four)
     - 22
     - 2 inverters, 2 NAND2, 2 NOR2, AND2, OR2, XOR2, MUX2, 2 buffers, a delay cell, a
       scan flop with reset, 4 tie-low cells and a free tie-high
     - 418
     - 5,030
   * - top
     - 77
     - the same, but no flop and one tie-low cell fewer in the 11 clusters of the port
       band under the partitions
     - 1,441
     - 16,825

``make spare-tables`` writes every spare cell of each level, with its cluster, master,
place, orientation and the net on each pin, into ``build/handoff/rxa_carrier_spares.csv``
and ``build/handoff/rxa_top_spares.csv`` (generator ``scripts/spare_table.py``, from
each level's final DEF). At the release commit of 1.5, ``make signoff`` also writes the
patched top's table, with the five spares that ECO 2 took into use, to
``build/eco2/handoff``. Every row point of each level has each kind
within 220 um, the flops counting the rows above the top's port band. The spare flops
hang on clk_div4 at both levels and sit in reset, and every other spare input is tied
low.

A later metal-only ECO uses them as ECO 2 did (flow/eco2/apply.tcl at commit dac9d4d):

1. Map the change onto spares of the cluster nearest to the pins it serves, from the
   table, within the rule for slack of the plan's section Timing on a spare's wires.
2. In a stage of its own on the routed database, move the pins, take the wires off the
   touched nets only, and route them again with their global routes on Metal2 to
   Metal5. Add, remove, move or resize no cell.
3. Sign the patched layout off with a configuration of its own whose ``[frozen]``
   table starts from the base's routed layout and keeps ports, pins, pin order,
   outline, placement, base layers and the clock tree, and freezes TopVia1, TopMetal1,
   TopVia2 and TopMetal2. Then only Metal1 to Metal5 and Via1 to Via4 change.

A spare flop taken into use on another clock needs a clock leaf with fewer than eight
sinks within reach, and an entry under the frozen table's exceptions for the clock
tree. The chip's own spares are not needed for fixes inside the block.

Release 1.4
-----------

Release 1.4 has the function of release 1.3, now in the RTL, and new outlines for both
levels, sized at 56% utilization (the plan, section Floorplan). The registers and ports
are those of release 1.3, so ``ID`` still reads 0x52584102.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - partition outline
     - 799.68 x 744.66 um
     - 799.68 x 721.98 um
   * - top outline
     - 3,293.76 x 1,712.34 um
     - 3,293.76 x 1,678.32 um
   * - partition pins
     - 156 signal pins
     - the same pins in the same order and at the same x positions; the 136 north pins
       lie 22.68 um lower, on the new north edge
   * - top pins
     - 381 signal pins
     - the same pins in the same order and at the same x positions; the 250 north pins
       lie 34.02 um lower, on the new north edge, the 80 receive pins are unchanged, and
       the 27 west and 24 east pins lie 0.4 to 28.1 um lower, spread over the shorter
       column stack

Take the partition's abstract and pin order from ``rxa_carrier.lef`` and
``rxa_carrier.pins`` of release 1.4. Every view of both levels is built again from the
final layouts by ``make handoff``, the top's Liberty views at each corner and in both
modes included, which release 1.3 did not rewrite. The figures at the end come from
these views.

Release 1.3
-----------

Release 1.3 changes two registers of the top's configuration unit and nothing at the
block's ports or pins:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - ``STATUS`` (unit 4, address 0x6)
     - bits 31:16 read 0
     - bits 19:16 are the lost-carrier flags, sticky, each cleared by a write of 1;
       bits 31:20 read 0
   * - ``ID`` (unit 4, address 0xA)
     - 0x52584101
     - 0x52584102

Software can tell the releases apart by the revision byte of ``ID``. The port
comparison of both releases, run at the release commit of 1.3 (142848d), found every port
equal cycle for cycle in every bench run that both releases have, apart from the data
word of ``STATUS`` and ``ID`` read responses.

The change is a functional ECO on the routed top of release 1.2 (Design plan, section
ECO 1: lost carriers). The partition's GDS, LEF, Liberty views, netlist and SPEF are
those of release 1.2. The top's outline, pins, pin order, placement of every cell of
release 1.2 and its clock tree are unchanged, which the ECO's sign-off checks against
release 1.2's routed top. Release 1.3 is built from its release commit, 142848d, where
``make signoff`` writes the top's hand-off to build/eco1/handoff: its GDS, netlist, SPEF
at each corner and SDC of each mode. Its LEF and pin order are those of release 1.2. The
top's Liberty views were not written again for release 1.3. Those of release 1.2 differ
from the patched top only where the new registers load the ``scan_en`` and reset trees,
so time the block at the chip with the netlist and SPEF of release 1.3, or take the arcs
from ``scan_en`` and ``rst_n`` in the views of release 1.2 as estimates. The port
budgets of the patched top are checked by the ECO's sign-off.

What was not checked
--------------------

- The Liberty views are not compared with the layout by any check of the
  project; the flat timing of both levels is the reference across the partition
  boundary. The views are timed on nominal parasitics, so they differ from the
  flat timing by the corners' RC spread.
- The split clocks of the shift views carry no clock uncertainty, which enters
  only their ``minimum_period`` figures.
- The top's timing views were read back into the timer but have not been used to
  time a chip.
- The hand-off SPEF was read back into the timer with the hand-off netlists at
  every corner. The only drivers left without parasitics drive no load (unused SRAM
  outputs in the partition, clock buffers left without loads at the top).
- No chip-level IR drop, antenna or DRC check was run with the block in place.

.. include:: handoff_figures.rst
