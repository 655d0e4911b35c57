ECO 2 on the routed top of release 1.5's base
=============================================

Release 1.5 gives ``STATUS`` bit 2 the clearing rule of bits 19:16 and ``ID`` revision
0x03 by a metal-only ECO on the routed top of its base (the plan, section ECO 2). The
stage (``make eco-layout`` at the release commit of 1.5, dac9d4d, flow/eco2/apply.tcl)
finds the pins by query, takes five spares from the two clusters nearest to them,
rewires them, takes the wires off the touched nets and routes those nets again. eco2-1
started from the base's routed top of spares-2 (runs/spares-1.5.rst), and eco2-2 ran on
it and on each later base up to spares-6, with the same counts. The stage takes a few
seconds.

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
       wire on TopMetal1. On the bases of spares-4 and spares-6 the sign-off's
       equivalence check passed against the resynthesized patched RTL, and its frozen
       check passed with 0 cells added, removed, resized or moved and 15 nets rerouted
       (eco2-signoff-1 to 3).

The stage's log of eco2-2 on the base of spares-6, release 1.5's::

   [flow] ECO: recovered's clear enters u_align_ctrl/_1131_/A_N on _2362_
   [flow] ECO: spare_060_or2_1_0 at 1647.36 1564.92, 48 um from the pins' centre
   [flow] ECO: spare_060_inv_2_0 at 1639.68 1561.14, 52 um from the pins' centre
   [flow] ECO: spare_060_and2_1_0 at 1646.88 1557.36, 41 um from the pins' centre
   [flow] ECO: ID decode on u_cfg_port/_0214_, header bit 2 on _0003_
   [flow] ECO: spare_049_nor2_1_0 at 1643.52 1493.10, 127 um from the pins' centre
   [flow] ECO: spare_049_or2_1_0 at 1645.92 1500.66, 122 um from the pins' centre
   [flow] ECO: 15 nets to reroute, listed in eco_nets.txt
   [flow] ECO: 0 routing violations
   [flow] ECO: no touched net on TopVia1, TopMetal1, TopVia2, TopMetal2
   [flow] ECO: every cell in its start place, 72530 cells

The 15 nets are the five spares' outputs, six nets of the base (header bit 2,
``recovered_clear``, the old input of ``clear_seen``, ``clear_seen``, the old input of
``reply_data[0]`` and the decode of addresses 0xA and 0xE) and four tie-low nets of the
two clusters. The sign-off figures of the patched top are in runs/signoff-release.rst.

On spares-6 the ECO stage's timing report gives the worst slack of every path that the
ECO changes, on the routed estimate in function mode (``eco_paths_func.rpt``), and the
plan's section ECO 2 compares it with the base's. The sign-off of the patched top
(eco2-signoff-3) reads +0.655 ns of setup and +0.048 ns of hold, the base's figures, and
the flat crossing from ``u_cfg_port/recovered_clear`` into ``u_align_ctrl/clear_seen``
reads 6.031 ns of setup and 0.111 ns of hold.

