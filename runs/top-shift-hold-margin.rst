Top: shift-mode hold margin
===========================

``make signoff`` on release 1.9 (release-12 in ``runs/signoff-release.rst``) ended with
``signoff: some steps failed`` and exit status 2, and its one failed step was ``rxa_top``'s own
hold-buffer check. The commits up to 4cb7576 kept its flow and layouts. On the layouts of a clean clone of 4cb7576 (rel43, its
sign-off stopped after the partition's) the check reads::

   PASS  rxa_top hold buffers 972 cells, 11790 um2 of 451767 um2 standard-cell area: 2.61% (specification's limit under 10%)
   FAIL  rxa_top hold buffers 2.61% of standard-cell area (project's goal at most 2.5%)

This record finds the cause and gives the layout that meets the goal.

Cause
-----

The ECO stage repaired shift-mode hold to 0.10 ns, twice the 0.05 ns of function mode. Its
log on the layout of 4cb7576::

   [INFO RSZ-0046] Found 749 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 545 hold buffers.
   [flow] ECO in shift mode: 671 cells, 7381 um2, 1.63% of cell area

Before that round, the worst shift-mode hold at the fast corner was -0.127 ns, at the clk_ref
reset synchronizer's second stage, and the misses summed to 1.557 ns; the 749 endpoints are
those under the margin. The wider margin was set when the stage's extraction read
hold at the fast corner up to 0.05 ns above the flat timing, on a register pair with no
cell between them. The stage has since extracted its routes with the technology's cut
resistances and the sign-off's capacitance scales, and the derivative, which repairs shift
mode to 0.05 ns, measured its extraction within 0.036 ns of the flat timing
(``runs/b1k-hold-buffers.rst``).

The same comparison on ``rxa_top``: ``scripts/endpoint_hold.tcl`` lists the hold slack
of every top endpoint within 0.25 ns of failing, in shift mode at the fast corner, once in
the ECO's own view of the final database (``ENDPOINT_VIEW=top``: the partitions' timing
views, both corners and both modes loaded, the routes extracted as the ECO extracts them)
and once on the flat design with the sign-off's extraction (``ENDPOINT_VIEW=flat``, as
``make flat-timing-shift`` loads it, one corner a session). ``scripts/endpoint_hold_compare.py``
gives the ECO's view less the flat timing at each endpoint in both:

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints in both
     - All: mean, spread (ns)
     - Under 0.12 ns in the ECO's view: count, mean, spread (ns)
   * - 4cb7576 (margin 0.10 ns)
     - 5,761
     - -0.0001, -0.0164 to +0.0124
     - 384, -0.0004, -0.0026 to +0.0010
   * - try-1 (margin 0.05 ns)
     - 5,755
     - -0.0001, -0.0163 to +0.0167
     - 1,032, -0.0008, -0.0097 to +0.0009
   * - try-2 (margin 0.05 ns, the route repair)
     - 5,743
     - -0.0002, -0.0164 to +0.0175
     - 1,035, -0.0008, -0.0104 to +0.0010

The ECO's view reads the endpoints near the margin at most 1 ps above the flat timing, so
a repair to 0.05 ns leaves them at no less than 0.049 ns in the flat timing. The second
0.05 ns of the old margin covered no measured difference.

Change
------

``flow/rxa_top/setup.tcl``: ``shift_hold_margin`` 0.05 ns (was 0.10 ns).

That layout (``try-1``) routed with violations. The ECO's shift-mode round rerouted 671
nets, and the detailed router stopped after its sixth iteration with 317 violations, most
of them spacing and shorts on TopMetal1 over the frame banks of columns 1 and 2, where it
reported more nets than tracks. The later rounds left 295, and the sign-off's routing
check failed with 109 shorts; six nets also broke an antenna rule. On release 1.9's layout
the same round had rerouted 1,856 nets, around the 545 hold buffers, and ended clean after
14 iterations. An incremental session keeps the global routes of the nets that it does not
change, and over the banks TopMetal1 is the only vertical layer, three tracks a gcell.

``flow/lib/common.tcl``: after each ECO round's detailed route, the signal nets named in
the report of the violations left are routed again from the global route, where the rest
of the design's wires now stand, and detailed-routed again, in up to two rounds. Where the
report is empty this does nothing, so the partition and the derivative, whose ECO rounds
all end clean, keep their layouts. On ``try-1``'s final database a single such round
(170 nets) ended with no violation. In the flow (``try-2``), the shift-mode round's route
left 317 violations; the first repair round routed 183 nets again, and the global route
left an overflow on 43 gcell edges (371 violations after the detailed route), and the
second routed 215 nets and ended with none. Every later round ended clean, and the final
check reads no violation and no antenna fault.

The derivative takes the top's settings and sets its own 0.05 ns, so neither change
moves it: its ``final.def`` has the same SHA-256 as at 4cb7576, and so has the
partition's.

Results
-------

On ``try-2`` the ECO's shift-mode round finds 80 endpoints under the margin and inserts 31
hold buffers (158 cells and 1,947 um2 with the load repair, 0.44% of cell area). The own
check::

   PASS  rxa_top hold buffers 463 cells, 6392 um2 of 446344 um2 standard-cell area: 1.43% (specification's limit under 10%)
   PASS  rxa_top hold buffers 1.43% of standard-cell area (project's goal at most 2.5%)

.. list-table:: ``rxa_top``'s flow figures before and after (ns)
   :header-rows: 1

   * - Figure
     - 4cb7576
     - try-2
   * - flow's final setup, function mode, slow (worst clock)
     - +0.529 (rx2_clk)
     - +0.540 (rx2_clk)
   * - flow's final hold, function mode, fast (worst clock)
     - +0.099 (clk_div4)
     - +0.052 (clk_ref)
   * - flow's final hold, shift mode, fast
     - +0.076
     - +0.052

Function-mode hold falls with shift mode's, since the buffers that the wider margin strung
stood in both modes. The flat timing of ``try-2`` (``make flat-timing-shift
flat-timing-func``) reads hold at the fast corner +0.053 ns in shift mode and +0.053 ns in
function mode, and clk_ref setup at the slow corner +0.782 ns. The sign-off's figures of the
layout are in the release notes.

What was run
------------

- ``make gds-top`` and ``make gds-b1k`` in the checkout, from the layouts of rel43 (the
  partition's views, GDS and the synthesized netlists as built there), 8 threads, for
  ``try-1``; the ECO stage alone on ``try-1``'s routed database for ``try-2``, after the
  change of ``flow/lib/common.tcl``. A session that loads ``try-1``'s final database, routes
  the nets of its violations again as the flow now does, and writes nothing back, gave the
  single round above.
- ``make own-parasitics hold-share-top flat-timing-shift flat-timing-func`` on each layout.
- ``signoff run signoff/rxa_top.toml`` on ``try-1``, stopped once its routing and antenna
  checks had failed.
- ``scripts/endpoint_hold.tcl`` in both views on each layout, and
  ``scripts/endpoint_hold_compare.py FIRST SECOND --near 0.12 --near 0.10`` on the pairs.
  The top view::

     cd build/rxa_top && env FLOW_DIR=$ROOT/flow LEVEL=rxa_top RESULTS_DIR=$PWD \
       SDC_FILE=$ROOT/constraints/rxa_top.func.sdc CARRIER_LEF=$ROOT/build/rxa_carrier/views/rxa_carrier.lef \
       CARRIER_VIEWS=$ROOT/build/rxa_carrier/views PNR_HOOKS=$ROOT/tools/pnr_hooks.tcl \
       ENDPOINT_VIEW=top ENDPOINT_MODE=shift ENDPOINT_CORNER=fast ENDPOINT_FILE=top.txt \
       $(FLAT_TIMER) $ROOT/scripts/endpoint_hold.tcl

  and the flat view with the variables of ``make flat-timing-shift`` and
  ``FLAT_CORNERS=fast ENDPOINT_FILE=flat.txt``.

Not run: the comparison in function mode and at the slow corner, where the margin did not
change.
