ECO 2 on the routed top of release 1.5's base
=============================================

Release 1.5 gives ``STATUS`` bit 2 the clearing rule of bits 19:16 and ``ID`` revision
0x03 by a metal-only ECO on the routed top of its base (the plan, section ECO 2). The
stage (``make eco-layout``, flow/eco2/apply.tcl) finds the pins by query, takes five
spares from the two clusters nearest to them, rewires them, takes the wires off the
touched nets and routes those nets again. eco2-1 started from the base's routed top of
spares-2 (runs/spares-1.5.rst), and eco2-2 ran on it and again on that of spares-4,
with the same counts. The stage takes a few seconds.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - eco2-1
     - Detailed routing limited to Metal2 to Metal5, to keep TopMetal1 as the base
       has it
     - The router took every net with wires above Metal5 as unrouted ("1271 nets
       have wire above the top routing layer and are routed anew") and left 10,212
       shorts on Metal5 after four rounds, with 59 antenna violations. Stopped.
   * - eco2-2
     - Global routes of the touched nets on Metal2 to Metal5, detailed routing on the
       base's layers
     - 15 nets routed again, 0 violations, 0 antenna violations; no touched net has a
       wire on TopMetal1. On the base of spares-4 the sign-off's equivalence check
       passed against the resynthesized patched RTL, and its frozen check passed with
       0 cells added, removed, resized or moved and 15 nets rerouted.

The stage's log of eco2-2 on the base of spares-4::

   [flow] ECO: recovered's clear enters u_align_ctrl/_1131_/A_N on _2362_
   [flow] ECO: spare_060_or2_1_0 at 1648.80 1564.92, 126 um from the pins' centre
   [flow] ECO: spare_060_inv_2_0 at 1637.28 1561.14, 133 um from the pins' centre
   [flow] ECO: spare_060_and2_1_0 at 1648.80 1557.36, 118 um from the pins' centre
   [flow] ECO: ID decode on u_cfg_port/_0214_, header bit 2 on _0003_
   [flow] ECO: spare_049_nor2_1_0 at 1646.40 1496.88, 129 um from the pins' centre
   [flow] ECO: spare_049_or2_1_0 at 1649.76 1500.66, 128 um from the pins' centre
   [flow] ECO: 15 nets to reroute, listed in eco_nets.txt
   [flow] ECO: 0 routing violations
   [flow] ECO: every cell in its start place, 72664 cells

The 15 nets are the five spares' outputs, six nets of the base (header bit 2,
``recovered_clear``, the old input of ``clear_seen``, ``clear_seen``, the old input of
``reply_data[0]`` and the decode of addresses 0xA and 0xE) and four tie-low nets of the
two clusters. The sign-off figures of the patched top are in runs/signoff-release.rst.
