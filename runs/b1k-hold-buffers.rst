Derivative rxa_top_b1k: hold buffers
=====================================

The derivative's top held 636 hold buffers and delay cells, 8,555 um2 of 231,111 um2 of
standard-cell area (3.70%), on the layout of main before this change (``b1k-base`` below).
That passes the specification's limit of 10% but not the project's goal of 2.5% for the
top. After the change below the own check reads::

   PASS  rxa_top_b1k hold buffers 363 cells, 5209 um2 of 227716 um2 standard-cell area: 2.29% (specification's limit under 10%)
   PASS  rxa_top_b1k hold buffers 2.29% of standard-cell area (project's goal at most 2.5%)

Cause
-----

The 248 delay cells of the ports (176 on the output bus, 72 on the receive inputs,
3,919 um2) are set by the port budgets and stay. Of the 4,636 um2 of repair, 2,611 um2
stood on one group of 128 paths. These paths run from each frame store's lane register
(``u_store_c*/sample``) to ``out_stage``'s skid registers (``u_out_stage/skid_data``),
with 1,216 um2 from the function-mode repairs and 1,395 um2 from the ECO's shift-mode
repair. The lane registers stand beside the skid registers in the north strip, so the
data path is the register's clock to output and a few microns of wire. In rxa_top the
bank readers that launch these words stood behind the bank rows, and their wires gave
the delay.

The clock arrivals decide these paths. The lane registers hang behind their lane gate
on the clk_ref tree, and the skid registers behind one gate on the clk_div4 tree, whose
128 registers spread across the strip. On the path below, at the fast corner, the skid
register took the clock 0.155 ns after the lane register in function mode and 0.213 ns
after it in shift mode. In shift mode the clk_div4 tree takes the test clock behind the
divided root's test delay, which the clock stage sets so that the partitions' clk_div4 pins
follow their clk_ref pins, and it then runs some 0.06 ns (fast) to 0.11 ns (slow) later
against clk_ref than in function mode. A path of the group at the fast corner, flat
timing, before the change (the delay cell 0.253 ns, slack 0.245 ns, so -0.008 ns without
it)::

   1.231 ^ u_store_c1/sample[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   1.364 ^ u_store_c1/sample[5]$_DFF_PN0_/Q
   1.617 ^ u_out_stage/hold23530/X (sg13g2_dlygate4sd3_1)
   1.618 ^ u_out_stage/skid_data[37]$_DFF_P_/D
   1.444 ^ u_out_stage/skid_data[37]$_DFF_P_/CLK                (shift mode; 1.386 in function mode)
   1.373   data required time (uncertainty 0.050, common path -0.018, hold -0.104)

The skid registers' tree also grows on routed wires. Its mean arrival at the slow corner
read 3.180 ns at the clock-tree stage and 3.233 ns on the routed design, while the lane
trees moved by -0.05 to +0.03 ns. The clock-tree stage repaired ``skid_data`` to 0.048 ns,
the routed design read it 0.009 ns short (``clk_div4 hold fast wns -0.009``), and the
ECO's function-mode round inserted 85 buffers.

The shift-mode repair margin of 0.10 ns, twice that of function mode, adds buffers on
every shift-mode path that reads between 0.05 and 0.10 ns. It was set for rxa_top, whose extraction read hold at the fast corner 0.05 ns above the flat
timing. The derivative extracts its routes with the technology LEF's cut resistances,
and there the ECO's extraction (both modes and both corners loaded, as the ECO runs)
reads the shift-mode hold at the fast corner of the 2,764 top endpoints within 0.25 ns
of failing 0.002 ns above the flat timing on the mean, from 0.053 ns below to 0.036 ns
above. With only the fast corner loaded the spread is -0.039 to +0.046 ns, so the
mixing of corners that the machine's notes warn of does not reach these top paths. The
same comparison on the final layout gives +0.002 ns, -0.052 to +0.036 ns.

The other shift-mode groups were smaller: ``set_index`` into ``skid_index`` 310 um2,
``cfg_port``'s input registers 310 um2 (``wdata``, behind the configuration port's input
delay), ``frame_time_high`` 227 um2 and scan hops inside ``out_stage``.

Fix
---

Both changes are settings and scripts of the derivative (``flow/rxa_top_b1k``), so
rxa_top does not change.

- The clock stage delays each frame store's read gate and lane gate by the same
  buffers (``sg13g2_buf_2``), after the test clocks are balanced, until the lane
  registers take clk_ref 0.32 ns after the skid registers take clk_div4 by that stage's
  estimate at the slow corner. The lag covers the 0.11 ns of the shift-mode test delay
  and the skid tree's growth on routed wires. The read gate follows the lane gate because
  the scan chains hop both ways between read and lane registers, and the read registers'
  data come from the macro with some 2 ns of hold. The lane gates alone at a lag of 0.08 ns
  (``b1k-hold-1``) gave 2.87%, and both gates at 0.20 ns (``b1k-hold-2``) 2.82%, with
  117 buffers still on ``skid_data`` in shift mode, since on that layout the skid tree
  grew by 0.12 ns once routed.
- Shift-mode hold is repaired to 0.05 ns, the margin of function mode, by the comparison
  of extractions above.

The clock stage logs::

   [flow] u_store_c0: lane registers 0.304 ns ahead of the target, 3 delay buffers at each gate, -0.003 ns after them
   [flow] u_store_c1: lane registers 0.284 ns ahead of the target, 3 delay buffers at each gate, -0.026 ns after them
   [flow] u_store_c2: lane registers 0.367 ns ahead of the target, 4 delay buffers at each gate, -0.035 ns after them
   [flow] u_store_c3: lane registers 0.389 ns ahead of the target, 4 delay buffers at each gate, -0.011 ns after them

The same path after the change, with no buffer on it (slack 0.088 ns in shift mode, 0.152
ns in function mode)::

   1.125 ^ u_store_c1/u_lane_gate/u_store_c1_u_lane_gate_delay22851/X (sg13g2_buf_2)
   1.366 ^ u_store_c1/sample[5]$_DFF_PN0_/CLK
   1.514 v u_store_c1/sample[5]$_DFF_PN0_/Q
   1.515 v u_out_stage/skid_data[37]$_DFF_P_/D
   1.497 ^ u_out_stage/skid_data[37]$_DFF_P_/CLK                (shift mode; 1.433 in function mode)
   1.427   data required time

The 28 delay buffers on the gates' clock pins (254 um2) are clock cells, which the own
check does not count. Counted as hold buffers they would give 2.40%.

Results
-------

.. list-table:: Hold buffers by the stage and mode that inserted them (cells / um2)
   :header-rows: 1

   * - Stage
     - Mode
     - b1k-base
     - b1k-hold-3
   * - port delay cells (detail placement)
     - shift
     - 248 / 3,919
     - 248 / 3,919
   * - clock tree repair
     - func
     - 33 / 383
     - 42 / 515
   * - global route repair
     - func
     - 19 / 269
     - 2 / 24
   * - ECO repair
     - func
     - 85 / 945
     - 29 / 249
   * - ECO repair
     - shift
     - 251 / 3,039
     - 42 / 503
   * - total
     -
     - 636 / 8,555 (3.70%)
     - 363 / 5,209 (2.29%)

.. list-table:: Largest endpoint groups (cells / um2)
   :header-rows: 1

   * - Mode
     - Endpoint group
     - b1k-base
     - b1k-hold-3
   * - func
     - ``u_out_stage/skid_data/D``
     - 108 / 1,216
     - 0 / 0
   * - func
     - ``u_store_c*/read_data/SCD``
     - 0 / 0
     - 42 / 483
   * - func
     - ``u_out_stage/main_index/SCD``
     - 19 / 247
     - 13 / 123
   * - shift
     - ``u_out_stage/skid_data/D``
     - 95 / 1,395
     - 1 / 7
   * - shift
     - ``u_out_stage/skid_index/D``
     - 30 / 310
     - 20 / 183
   * - shift
     - ``u_cfg_port/wdata/D``
     - 19 / 310
     - 19 / 298
   * - shift
     - ``u_cfg_port/frame_time_high/D``
     - 16 / 227
     - 2 / 15

The read registers' scan inputs are the new cost: the chain hops into them from other
registers of the frame store now see the read gate's delay.

.. list-table:: Checks on the layouts
   :header-rows: 1

   * - Check
     - b1k-base
     - b1k-hold-3
   * - hold share of the top (goal at most 2.5%)
     - 3.70%, FAIL
     - 2.29%, PASS
   * - flat timing, function mode: setup / hold at fast (ns)
     - 0.230 / 0.093
     - 0.920 / 0.045
   * - flat timing, shift mode: hold at fast (ns)
     - 0.076
     - 0.045
   * - skew within clk_ref, hold (limit 0.7 ns)
     - 0.281 ns
     - 0.585 ns
   * - skew within scan_clk, hold (limit 0.7 ns)
     - 0.542 ns
     - 0.556 ns
   * - insertion delay clk_ref (limit 5.1 ns)
     - 3.299 ns
     - 3.668 ns
   * - sign-off ``--only slack,electrical,clocks``
     - not run
     - PASS, setup 0.502 ns, hold 0.045 ns
   * - standard-cell area
     - 231,111 um2
     - 227,716 um2

The skew within clk_ref rose to 0.585 ns, between the frame banks' macros and the read
registers that their gates now delay. That path has about 2 ns of hold at the fast
corner, but the skew check counts it, and 0.115 ns of the limit is left. The insertion
delay grew by the same buffers.

What was run
------------

- The layouts, each with ``make gds-b1k FLOW_THREADS=4 -j 4`` and the partition's views,
  GDS and the synthesized netlist held as built (``make -o``). The partition was not
  rebuilt, and its final.def equals release 1.5's.
- ``make flat-timing-func flat-timing-shift clock-skew clock-skew-shift hold-share-top``
  with the variables of ``B1K_OWN_INPUTS`` on each layout, and
  ``signoff run signoff/rxa_top_b1k.toml --only slack,electrical,clocks -j 4 --out
  build/so-hold`` on b1k-hold-3.
- ``scripts/hold_buffer_paths.tcl`` on the flat design, one corner a session, in each
  mode, and ``scripts/hold_buffer_tables.py --level rxa_top_b1k`` for the tables. The
  clock arrivals and the extraction comparison came from short timer sessions on the
  same flat design and on the ECO's view of the final database.

- On b1k-hold-3 also the own crossing table (81 groups, no negative slack), utilization
  (60.5%), floorplan and scan checks (0 of 53 failed), TopMetal2 spacing and the scan
  shift simulation through every chain, which all pass.

What was not run: the rest of the sign-off (layout, DRC, LVS, power, IR drop) and the
four-state simulations and IR-drop sum of the own checks on the new layout.
The typical corner was read by flat timing only. The sign-off's hold at the fast corner,
0.045 ns, is positive but below the 0.080 ns of b1k-layout-5.
