ECO 1 on the routed top of release 1.2
======================================

Release 1.3 adds the lost-carrier flags of ``STATUS`` and revision 0x02 of ``ID`` as a
functional ECO on the routed top of release 1.2 (top-route-50). The plan's section ECO 1
describes the change, the cones, the ratio paths and the estimate. This record keeps the
runs that decided how the ECO stage works. Every run started from the same database:
``build/rxa_top/final.odb`` of a clean clone of release 1.2's scripts, whose partition
and top DEFs and top GDS equal those of release-4 byte for byte (SHA-256 of
``rxa_top/final.def`` ba39e344..., of ``rxa_carrier/final.def`` b3f1545f...).

The ECO stage (``make eco-layout`` at the release commit of 1.3, 142848d) dumps the
routed top's cells and pins (flow/eco1/dump.tcl), flattens the resynthesized netlist of
the patched RTL, writes an edit script of the cones (scripts/eco_cones.py) and applies
it to the routed database (flow/eco1/apply.tcl): new cells and nets, rewired inputs of
the changed registers, a sweep of dead logic, scan stitching, legalization with every
start cell locked, incremental global routing, detailed routing of the touched nets, and
repair under floors. A whole stage takes about a minute.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - eco-1
     - Whole cones copied (213 gates and 10 registers), each new cell at the mean of
       all its neighbours
     - The read multiplexers of ``reply_data[19:16]``, whose sources include the four
       partitions' read data, landed between the partitions and the north strip
       (y = 1,300 to 1,450 um). Their nets crossed the top bank row, and the router
       left 370 violations after its rounds, most over ``u_bank_c1_3`` ("the count no
       longer falls").
   * - eco-2
     - Places from the loads alone (sources at a weight of 0.001)
     - Every new cell in the north strip, routed clean. Sign-off's equivalence passed.
       The frozen check failed on two moved start cells: repair had resized
       ``_3043_`` (nand2_1 to nand2_2, moved 0.96 um) and legalized a hold buffer
       beside ``u_reset_gen/_02_`` (moved 0.48 um). Electrical failed on fanout
       (``u_align_ctrl/state`` with 10 loads) and on ``rst_n`` and ``scan_en`` meeting
       logic unbuffered: the copy had taken the reset synchronizers' bypass
       multiplexers and the ``scan_en`` port net.
   * - eco-3
     - Kept wrappers (synchronizers, clock gates and muxes) as cone boundaries, new
       loads put on the nearest net of a buffer tree with room, overfull nets split
       behind buffers, start cells locked and held from repair
     - Frozen table passed with the removed cells and new registers listed. Sign-off
       read setup +0.076 ns at the slow corner on ``u_ref_timer/ref_time[0]`` into a
       bank writer's clock gate: the copied ``update`` decode put a long wire on
       ``ref_time[0]`` (106 fF, 0.81 ns from the clock), where release 1.2 reads
       +0.448 ns.
   * - eco-4
     - Gates of the cone reused where a gate of the routed top has the same kind and
       the same input nets
     - 37 of 212 gates reused.
   * - eco-5
     - Nets of the cone reused where both netlists, simulated from the same random
       register values (256 patterns), give the same function; the equivalence
       check proves the result
     - 62 of 212 gates copied, ``update`` and the address decode taken from the
       routed top. The hold repair padded 64 endpoints all over the die that already
       met its floor (144 cells added).
   * - eco-6
     - Hold repair only at ends under the floor
     - 83 cells added, none moved or removed. Routed estimate: setup +0.550 ns, hold
       +0.096 ns (function) and +0.092 ns (shift). Own checks: flat setup +0.437 ns in
       clk_ref, every skew check passed (clk_div2 into clk_ref at hold 0.681 ns).
   * - eco-7
     - RTL: ``CTRL.enable`` at the slot's edge also keeps the flags clear (the lost
       run had caught a flag set in the slot where the aligner stops)
     - 69 of 198 gates copied; the resynthesized read path no longer matched the old
       one, so the sweep removed the old multiplexers of the six read-data bits. The
       sign-off's equivalence check failed on ``reply_data[1:0]``: a wide decode, 1 on
       only a few of 256 patterns, had been matched to a net of another function, and
       every gate-level run read ``ID`` as 0x52584100. The own checks also failed the
       skew within clk_ref (0.712 ns, ``u_reset_gen/u_ref_sync/stage2`` into the
       partitions) and from clk_div2 into clk_ref at hold (0.713 ns, into
       ``u_align_ctrl/sample_frame``): the new registers had joined leaves that hold
       these registers.
   * - eco-8
     - Signatures over 65,536 patterns, and only for functions with at least 16 ones
       and 16 zeros; delay cells simulated as buffers (the matcher had taken them for
       latches); new registers on two leaf buffers of their own, twins of leaves on
       the nearest parent net, placed at the new registers
     - 83 of 198 gates copied, equivalence passed, every gate-level run passed. Own
       checks still failed the same two skews (0.708 and 0.735 ns): the parent net,
       routed again with a 100 um branch to the twin, moved its other leaves, which
       hold ``sample_frame`` and the reset synchronizer. Flat setup fell to +0.108 ns
       in clk_ref, through the admission decode (an inv_1 and a nor2_1) that now drove
       the new loads across the north strip.
   * - eco-9
     - Nets with under 3.0 ns of setup slack give the new loads a buffer beside their
       driver (19 nets); the twin leaf buffer beside the parent's driver, on a parent
       that drives leaf buffers alone
     - 123 cells added, 37 removed, none moved. Routed estimate: setup +0.539 ns,
       hold +0.096 ns in both modes. Own checks: skew within clk_ref 0.665 ns (setup),
       from clk_div2 into clk_ref 0.671 ns (hold), ``lost`` into ``reply_data``
       0.596 ns; flat setup +0.430 ns in clk_ref, hold +0.085 ns (function, fast) and
       +0.073 ns (shift). This is the ECO of release 1.3.

Notes
-----

Names of combinational cells do not survive resynthesis, and most modules come out
of it with other structures even where their RTL did not change (31 of 38 module
netlists differ), so the cones are matched to the routed top by function, not by name.
Register names and the kept wrappers do match.

The router reroutes every net whose pins change, so a new load on a long net of
release 1.2 reroutes the whole net. Placing the new cells at their loads keeps those
nets short and in the north strip.

The repair floors (0.50 ns setup, 0.09 ns hold) are under the routed estimate's worst
slack of release 1.2 (0.558 ns and 0.096 ns), so repair acts only where the ECO moved
timing.
