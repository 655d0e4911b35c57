Partition repairs: layouts and sign-off
=======================================

Release 1.9 repairs the partition's RTL (the window's fill, the integrator's saturation, the
overflow handshake under ``rst_n``, the reference-time synchronizers' reset) and the RTL checks
of every level, and lays the partition and both tops out again with release 1.8's flow. This
record gives the runs from the first layout to the sign-off of the release layouts.

First layouts
-------------

The first layout of the mended RTL (layout-19a, items of the window, the integrator, the
overflow handshake and the checks) closed every level in the flow, and the sign-off's checks of
the layout, timing, power and decks passed at all three levels (runs so19a, with ``--only``,
since the bench was still being written). Synthesis gave the partition 16,472 cells against
16,451, the window's qualified spare load adding most of the 281 um2.

The bench's new fill phase of the frame run then failed in the second bench, whose macro checks
compare each capture word's tag with the receive edge that took it::

    170.073 us ERROR carrier 0: capture word 80003b37 has a tag 4477 cycles behind its edge, others 3 to 4477

The word is carrier 0's frame word at the first receive edge that the receive reset lets through,
and its tag field is 0. The reference-time synchronizers took the receive reset, so they held 0 up
to the second edge after its release, and the capture at that first edge read them. They now take
no reset and follow the time through it (``rx_capture``). The design's bench does not see this
fault, since the tag of one word moves the loop's first errors only.

Gate-level runs
---------------

The whole sign-off of the tops then failed one gate-level run, the minreset run on the final
netlist of either top, from every start state::

    [200.028 us] %Error: rxa_carrier.sv:291: Assertion failed in rxa_tb.dut.u_u_carrier1: rxa_carrier: window took a sample that was not there

The gate-level runs simulate the top's netlist around the partition's RTL. In the netlist
``scan_en`` shifts every scan flop, the dividers and the reset synchronizers among them, so the
partition's clocks and resets are not defined while the run's new ``scan_en`` phase lasts, and
the partition's checks of the feeder fired. Disarming the partition's checks at an edge with
``scan_en`` high and arming them again at an edge in reset did not serve: the shift pulses the
partition's resets, and a pulse armed them again. They now arm at the eighth clk_ref edge of a
reset with ``scan_en`` low, against the 16 edges of the shortest ``rst_n``, and the gate-level
runs pass at both tops (24 of 24, run gs19b-rxa_top).

Release layouts
---------------

The release layouts (layout-19b, commit e331236) are the same bytes in every later build of the
checkout, since the later RTL changes touch checks alone: the partition's and ``rxa_top``'s DEF
were rebuilt at 13:28 and 13:33 with the same SHA-256. The flow's final slack, slow setup and
fast hold:

=================  ==================  ==================  ==================
Level              setup (ns)          hold, func (ns)     hold, shift (ns)
=================  ==================  ==================  ==================
``rxa_carrier``    +1.983 (+2.073)     +0.050 (+0.046)     +0.052 (+0.051)
``rxa_top``        +0.529 (+0.586)     +0.099 (+0.085)     +0.076 (+0.099)
``rxa_top_b1k``    +0.425 (+0.491)     +0.050 (+0.051)     +0.050 (+0.050)
=================  ==================  ==================  ==================

Release 1.8's figures are in brackets. The sign-off runs so19-rxa_carrier, so19-rxa_top and
so19-rxa_top_b1k (``--record``) give SIGNOFF PASS at all three levels, with 29, 30 and 30
checks; their figures are in the release notes.

Hold buffers
------------

``make signoff-own`` fails one check, ``rxa_top``'s hold-buffer share::

    PASS  rxa_top hold buffers 972 cells, 11790 um2 of 451767 um2 standard-cell area: 2.61% (specification's limit under 10%)
    FAIL  rxa_top hold buffers 2.61% of standard-cell area (project's goal at most 2.5%)

The top's hold repair cells rose from 377 to 705. Counted by the registers that the repair nets
reach, the frame banks' write data registers (``wdata_q``), which take the test clock behind the
launch gate, rose from 194 nets to 707, and the bank readers' sample registers stayed near 260.
The derivative, whose frame stores missed the goal in release 1.8 at the same kind of register,
fell from 253 to 179 hold repair cells and 2.31%. Both tops run release 1.8's flow, so the change
comes with the placement and clock tree around the partition's new views; no other cause was
traced, and no layout was tried against it.

Not run
-------

The whole workload run's power was not measured on these layouts. The flow's settings were not
changed, and no trial layout was made.
