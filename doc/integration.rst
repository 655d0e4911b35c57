Integration notes
=================

frascati-rxa is the four-carrier receive capture aligner, hardened as one block
(``rxa_top``) that holds four copies of the carrier partition (``rxa_carrier``).
It runs on the chip's 122.88 MHz reference clock and delivers the four carriers
aligned, one 128-bit set per cycle of its forwarded clock ``clk_div4_out``. These
notes give what the block needs from the chip and what you receive with it. The
ports and registers are specified in the interface specification
(doc/interface.rst) and the sizes and margins are derived in the plan
(doc/plan.rst).

What the block needs
--------------------

Clocks
~~~~~~

``clk_ref`` comes from the chip's reference clock pad. The chip must balance it to
the block's registers, not to the block's pin, because the frame sync and
configuration budgets count from the mean clock arrival at those registers. Take
the block's internal clock latency from its Liberty view and include it in the
chip's clock tree. Inside the block, insertion delay from the ``clk_ref`` pin is at
most 5.1 ns, late-derated.

Each ``rx{n}_clk`` is the forwarded clock of receive path n, 61.44 MHz within
100 ppm and asynchronous to everything else. The block has its own tree for each.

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
     - input and output delay 16.0 ns

The receive budget is the chip's to keep. The pad-ring path from the transceiver
to the block's pins must leave the data changing 8.1 ns after the rx clock edge as
both arrive at the block. The output bus is timed only against ``clk_div4_out``,
so the receiver must capture ``out_`` on that clock and not on a copy of clk_ref.
The configuration port runs on the block's internal clk_div4, which is balanced
with clk_ref, so its master must be clocked from the chip's clk_ref tree and work
in step with ``clk_div4_out``.

Inputs are timed as driven by sg13g2_buf_4 and outputs as loaded with 15 fF. A
larger load on an output, ``clk_div4_out`` included, is outside the block's
timing.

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
synchronizers, so you need not time their release. At power-up, hold ``rst_n``
for its minimum length after clk_ref and the receive clocks are running. If a
receive clock starts later, assert that path's ``rx{n}_rst_n`` for its minimum
length once its clock runs.

``clk_div4_out`` stops low while ``rst_n`` is asserted and restarts after release,
without a short pulse either way. Logic on the chip that runs from
``clk_div4_out`` sees no edges during ``rst_n`` and must be reset with it. The
interface specification gives the cycle counts for the stop and the restart.

A typical start is:

#. Start clk_ref and the receive clocks, and assert ``rst_n`` and every
   ``rx{n}_rst_n``.
#. Release the resets after their minimum lengths.
#. Once the configuration port takes words, write the carriers' rate words, loop
   gains and lock settings, and the top's ``READ_DELAY`` and offsets.
#. Wait for every carrier to report lock, then set ``CTRL.enable`` at the top.

A receive reset alone drops its carrier from the output, whose lane then carries
zeros until the carrier is readmitted, and the other carriers go on.

Scan
~~~~

Scan test needs ``scan_mode`` at 1 throughout and the tester's 25 MHz clock on
``clk_ref``. Every receive domain is then clocked from clk_ref and the reset
synchronizers and dividers are bypassed. The block has 24 chains of at most 800
flops, ``scan_in`` and ``scan_out`` 0 to 7 at the top and 8+4c to 11+4c in
partition c, so a full load takes at most 800 shift cycles. ``scan_en`` selects
shift. In functional use tie ``scan_mode`` and ``scan_en`` to 0.

Power
~~~~~

The block's supply pins are VDD and VSS on TopMetal2, on its ring and straps. The
SRAM array supply is joined to VDD inside the block. The block's static IR drop is
limited to 3% per rail from its supply pins, 1.5% in the partitions and 1.5% at
the top, so the chip's own grid drop to those pins must be budgeted on top of
that. The block uses every routing layer, TopMetal2 for power, so the chip routes
no signals over it. Chip TopMetal2 lines beside the block's ring must keep 5 um
from it where either is wider than 5 um and they run side by side for over
50 um.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block with its partitions merged in
   * - LEF
     - the block's abstract, with its pins and blockages
   * - Liberty
     - the block's timing view at the slow and fast corners
   * - netlist
     - Verilog of the top and of the partition
   * - SPEF
     - parasitics of both levels at each corner
   * - SDC
     - one file per mode, ``func`` and ``shift``, for each level
   * - partition abstract
     - LEF and Liberty of ``rxa_carrier`` with its pin order
   * - ratio-crossing table
     - every crossing among clk_ref, clk_div2 and clk_div4, with its worst setup
       and hold slack and the clock-arrival difference at its registers

The pin order lists every partition pin with its edge and position. The
ratio-crossing table covers the paths that the plan lists
under ratio paths, flat across both levels.

Status
------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - synthesis of both levels
     - open
   * - placement, routing and sign-off
     - open
   * - hand-off views and ratio-crossing table
     - open
