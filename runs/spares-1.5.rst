Spare cells of release 1.5
==========================

Release 1.5 puts clusters of spare cells into both levels (the plan, section Spare
cells). The layout script (flow/lib/spares.tcl) inserts them in the detailed-placement
stage, after scan stitching and ahead of repair, and the floorplan check holds the
count, the kinds, the reach and the ties. Both levels keep release 1.4's outlines,
pins and pin order. A layout of both levels takes about two minutes, so each idea was
judged on the routed design and the floorplan check. These trial layouts ran before the
plan's section was written and reviewed, and the plan took its figures from the last
one (spares-6). The runs are in ``runs/runs.csv`` under the names below.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Run
     - Change
     - Result
   * - spares-1
     - Lattice of 200 x 100 um and a reach of 150 um, one free tie cell of each value
     - 28 clusters (5,944 um2) in the partition and 124 (26,323 um2) at the top, 6% of
       the top's cell area. The first try connected the spares after setting them
       dont_touch and stopped on ODB-0369 (a held instance takes no pin change), so the
       script now holds them once they are connected, and the flops not at all.
   * - spares-2
     - Lattice of 300 x 100 um, reach 200 um, no free tie-low (a tie-low net of the
       cluster serves)
     - 22 clusters (4,670 um2) and 84 (17,832 um2). The floorplan check failed the
       reach at both levels: at the top every cluster planned in the north strip stood
       outside it (worst 336 um), and in the partition the flop was 215 um from the
       farthest row point. The partition's sign-off on this layout (carrier-signoff-11)
       passed every check, so the spares pass the equivalence, structure, constraint
       and LVS checks as they stand.
   * - spares-3
     - Clusters join the placement region they stand in, and rows under 60 um long
       take none
     - The north strip's clusters stayed in place. The placer keeps every cell out of a
       region that it does not belong to, so the legalizer had moved the 22 clusters of
       the north hubs to the rows above the region and to the bank channel, up to
       330 um away. Three clusters that stood on the 19.68 um channels between the
       bank columns had spread over 220 um of those channels. The top fell to 77
       clusters.
   * - spares-4
     - Cells centred on the cluster's point, the free tie-high in the region too, and
       the reach stated as 220 um with the points at most 200 um apart
     - Every row point within 220 um of each kind at both levels (worst 207 um in the
       partition and 210 um at the top, both for the flop), every cluster within 60 um
       of its point. Sign-off (carrier-signoff-12, top-signoff-13): every check passed
       at both levels but the top's record, since its power rose from 67.00 to
       69.63 mW, against the goal of 70.0 mW. By instance, the top's clock buffers
       drew 2.0 mW more and the 77 spare flops 0.4 mW: clk_ref's tree had grown
       branches out to every cluster.
   * - spares-5a
     - A delay cell in every cluster (the plan's review, row M1), and the points kept
       25 um inside the reach
     - 32 clusters in the partition and 97 at the top, since the lattice alone leaves
       points up to 200 um from a cluster. The margin went back to 20 um.
   * - spares-5
     - The delay cell, and the top's spare flops on clk_div4's root in place of
       clk_ref's
     - 22 clusters (5,030 um2) and 77 (17,603 um2). Sign-off (carrier-signoff-13,
       top-signoff-14): SIGNOFF PASS at both levels, the top's power 67.63 mW. The
       own flat timing then read 0.002 ns of hold at the fast corner from partition
       3's clk_div4 registers into its clk_div2 registers
       (``u_farrow_interp/mu_taken[8]``), against 0.085 ns in release 1.4: the top's
       clk_div2 pin reached the partition 0.255 ns after its clk_div4 pin, against
       0.102 ns. The family balance had taken clk_div4's mean, 0.11 ns later than in
       1.4, as its target, and given clk_div2's root six balance buffers in place of
       three.
   * - spares-6a
     - The family balanced on the mean of its registers without the spare flops
     - The target moved by 4 ps (3.421 ns): the spare flops' own arrivals were not
       the cause, the deeper clk_div4 tree was.
   * - spares-6b
     - No flop in the clusters of the top's port band
     - Family target 2.988 ns (3.311 ns in 1.4), flat hold 0.072 ns inside a
       partition and 0.032 ns in shift mode, skew within clk_ref 0.373 and
       0.334 ns. The 11 flops in the port band had drawn clk_div4's tree down the
       channels between the partitions.
   * - spares-6c
     - spares-6b with the partition's pin tolerances raised by 20 ps (0.21 and
       0.17 ns)
     - 0.075 ns inside a partition, but the top's own out_stage paths fell to
       0.024 ns in both modes in the new layout. Taken back.
   * - spares-6
     - spares-6b with the partition's spare flops on clk_div4 in place of clk_div2
     - Flat hold 0.087 ns inside a partition and 0.056 ns in shift mode, flat setup
       0.832 ns, skew within clk_ref 0.623 and 0.506 ns, clk_div2 into clk_ref at
       hold 0.498 ns. 22 clusters (5,030 um2) and 77 (16,825 um2, 66 flops). This
       is release 1.5's base.

The check's lines for spares-4 (spares-5 reads within a few um of these, worst 211 um)::

   rxa_top: spare reach over 29430 row points of 90 of 142 rows (at least 60 um long), to the cell centres
     PASS  spare cluster count: 77, plan 77 (1386 cells, 16346 um2)
     PASS  spare sdfrbpq_1 within 220 um: 77 cells, worst 210.0 um at (15.1, 912.9)
     PASS  spare flop clocks: 77 of 77 flops on _2629_ of u_clock_gen/u_ref_root/u_cell GCLK, through 16 to 18 clock buffers
   rxa_carrier: spare reach over 12162 row points of 189 of 189 rows (at least 60 um long), to the cell centres
     PASS  spare sdfrbpq_1 within 220 um: 22 cells, worst 207.0 um at (9.8, 398.8)

Figures
-------

.. list-table:: Layout figures of the flow's own reports, slow corner for setup, fast for hold
   :header-rows: 1

   * - Run
     - Top clk_ref setup (ns)
     - Top hold (ns)
     - Partition setup / hold (ns)
     - Spare area, partition / top (um2)
   * - release 1.4 (top-56-7)
     - 0.318 (sign-off)
     - 0.057 (sign-off)
     - 2.042 / 0.102 (sign-off)
     - 0 / 0
   * - spares-1
     - 0.479
     - 0.095
     - 2.017 / 0.043
     - 5,944 / 26,323
   * - spares-2
     - 0.611
     - 0.084
     - not read
     - 4,670 / 17,832
   * - spares-3
     - 0.047
     - 0.101
     - as spares-2 (the same DEF)
     - 4,670 / 16,346
   * - spares-4
     - 0.581
     - 0.096
     - 2.042 / 0.043
     - 4,670 / 16,346
   * - spares-4, sign-off
     - 0.230
     - 0.038
     - 2.026 / 0.065
     - 4,670 / 16,346
   * - spares-5
     - 0.581
     - 0.099
     - 2.076 / 0.039
     - 5,030 / 17,603
   * - spares-5, sign-off
     - 0.314
     - 0.030 (shift), 0.053 (function)
     - 2.072 / 0.050
     - 5,030 / 17,603
   * - spares-6
     - 0.668
     - 0.100
     - 2.073 / 0.046
     - 5,030 / 16,825

The top's setup in spares-3 stood on one path (``u_bank_reader_c1_0/read_enable[1]``,
a carry chain of the reference time whose a21oi_2 drove 0.114 pF), which the detailed
route left at -0.190 ns and the final repair brought to +0.047 ns. spares-4 moved the
same clusters by some 15 um and the path read +0.581 ns, so the figure follows the
placement of the bank readers' logic rather than the spares. The partition's hold of
0.039 to 0.043 ns at the fast corner in the flow's reports stands on the receive port
``smp_data``, as in release 1.4's own reports. The sign-off of spares-5 read the top's
hold thinner than release 1.4's, 0.030 ns in shift mode against 0.057 ns and 0.053 ns
in function mode against 0.062 ns, and the partition's 0.050 ns against 0.102 ns. The
sign-off figures of spares-6 are in runs/signoff-release.rst.
