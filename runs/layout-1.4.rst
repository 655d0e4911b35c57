Layout of release 1.4 at 56%
============================

Release 1.4 lays out both levels again in outlines sized at 56% utilization from the
netlists of release 1.3's function (the plan, section Floorplan): the partition at
799.68 x 721.98 um (55.9% at the floorplan), the top at 3,293.76 x 1,678.32 um (56.0%).
The layout stages take a few minutes for both levels, so each idea below was judged on
the routed design and the own flat checks, and the sign-off ran on the last layout only.
The runs are in ``runs/runs.csv`` under the names given here. The die-area goals of the
sign-off configurations (577,353 and 5,527,984 um2) were committed with the scripts of
top-56-7, after the trial layouts top-56-1 to top-56-6 and before any sign-off run. Their
values are the plan's outlines, which every layout here already used.

Scan enable
-----------

The partition's global placement keeps the repairs of its timing iterations, and by the
detailed placement ``scan_en`` drove a single inverter, behind which 254 buffers and
inverters reached the 1,573 scan flops and clock gates. At the top the net had 12
repeaters and a chain of some twenty cells from the ECO of 1.3. The detailed placement
now takes out every buffer and inverter pair on the net behind the port's input buffer,
checks that no load takes the enable inverted, and builds a tree by place, up to eight
loads a buffer::

   [flow] net2086: 254 repeaters taken out, 1573 loads on the net
   [flow] scan_en_tree: level 0, 197 sg13g2_buf_4 for 1573 pins
   [flow] scan_en_tree: level 3, 1 sg13g2_buf_16 for 4 pins
   [flow] net67905: 12 repeaters taken out, 4261 loads on the net
   [flow] scan_en_tree: level 4, 1 sg13g2_buf_16 for 2 pins

The port now reaches partition 3's pin in 1.86 ns at the slow corner, against 14.6 ns in
release 1.3, and the partition's shift view asks for its ``scan_en`` pin 0.67 ns ahead of
the clock pin, against 6.34 ns.

Hold buffers at the top
-----------------------

The first layout in the new outline (top-56-1) repaired hold to 0.05 ns in place of
0.10 ns and still carried 3.98% of its cell area in hold buffers. Two causes showed.

- In shift mode the output bus missed hold by up to 0.12 ns at 172 ports (the registers
  take the test clock about 0.24 ns before the mean arrival that the port budgets count
  from), and the ECO strung 776 buffers (8,439 um2) in front of them. A delay cell in
  place of each output buffer (top-56-2) cut the ECO's shift repair to 442 cells.
- The repair command pads ends that already meet the margin unless told otherwise. At
  global route, 47 ends missed hold by up to 0.042 ns, and the repair inserted 653
  buffers, leaving the worst end at +0.085 ns::

     [INFO RSZ-0046] Found 47 endpoints with hold violations.
         0 |       0 |       0 |            0 |    +0.0% |  -0.042 |  -0.566 | ...
     final |     172 |     653 |            0 |    +0.2% |   0.085 |   0.000 | ...

  Hold is now repaired only at the ends that miss the margin (the tools' hold-repair
  hook), at global route only where hold misses there, and to the margin on the
  extracted routes in the ECO stage (top-56-3).

The partition then fell to 0.002 ns of hold at the fast corner, since its ECO repaired to
0 ns, so its ECO now repairs to 0.05 ns (top-56-4 and the partition with it).

Flat timing
-----------

On top-56-4 the own flat timing failed in function mode at the slow corner:

====================================================  ==========  ==========
Path                                                  top view    flat
====================================================  ==========  ==========
``scan_in[21]`` to ``u_carrier3/u_farrow_interp``     +1.614 ns   -0.043 ns
``spare_i[2]`` (scan data, clk_div2)
====================================================  ==========  ==========

The constraints bound the scan inputs to a partition's chain at 8.138 ns without clock
latency, but the partition's view takes its internal clock latency (about 1.1 ns) off
the pin's setup, so the top saw 1.6 ns to spare and left fifteen sg13g2_buf_1 repeaters
on the 3 mm route from the west edge. Sizing repeaters under 2.0 ns of slack in place of
1.5 ns (top-56-5) gained 0.05 ns. A repair target of 6.9 ns on these routes, which the
placement, clock tree and global route stages read beside the constraints and which
stays out of the views and the sign-off (top-56-7), took the path to +1.548 ns flat.

In shift mode the flat timing read 0.000 ns of hold at the fast corner at
``u_align_ctrl/set_index[38]`` into ``u_out_stage/skid_index[38]``, a pair without a cell
between them, where the layout's own extraction read 0.05 ns. The flat timing uses the
fast corner's parasitics and the layout the nominal ones. Shift mode is now repaired to
0.10 ns at the top (top-56-6), which adds about 1,300 um2 of hold buffers.

Figures
-------

The layout stage's figures of the top, with the own checks where they ran:

=========  =================================  ========  ========  ===========  ===============================
Run        Change                             setup     hold      hold share   flat, worst setup and shift hold
=========  =================================  ========  ========  ===========  ===============================
top-56-1   outline at 56%, hold margin 0.05   +0.574    +0.045    3.98%        not run
top-56-2   output bus behind delay cells      +0.590    +0.065    3.69%        not run
top-56-3   hold at the ends that miss only    +0.533    +0.043    1.51%        not run
top-56-4   partition's ECO to 0.05 ns         +0.356    +0.052    1.69%        -0.043, +0.007
top-56-5   repeaters under 2.0 ns sized       +0.482    +0.050    1.64%        +0.009, 0.000
top-56-6   shift hold to 0.10 ns              +0.482    +0.092    1.94%        +0.012, +0.054
top-56-7   repair target on the scan inputs   +0.477    +0.100    1.86%        +0.338, +0.043
=========  =================================  ========  ========  ===========  ===============================

Setup is the function mode's worst at the slow corner and hold the worst of both modes
at the fast corner, both from the layout's own extraction. The sign-off of top-56-7 and
of the partition with it is in ``runs/signoff-release.rst`` (release 1.4).

What was not run
----------------

The sign-off ran on top-56-7 and the final partition only. The earlier layouts were
judged by the layout's reports and the own flat checks. No layout was tried at another
utilization, since both levels closed at 56%.
