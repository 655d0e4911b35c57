Spare reach over the short rows
===============================

Release 1.5's top left the rows of the 19.68 um gaps between the bank columns out of the
spare cells' reach. The layout script took no row under 60 um for a cluster or for reach,
and the floorplan check skipped the same rows, so 52 of the top's 142 rows (104 of its
29,534 row points) went unmeasured. These runs make the short rows count at the top and
keep the partition as release 1.5 built it. The runs are in ``runs/runs.csv`` under the
names below, on commit f9262d5 with the changes.

Cause
-----

With every row counted, release 1.5's top fails the reach of nine kinds of ten. The
worst points are the single rows between banks 1 and 2 in the gaps between columns 0
and 1 and between columns 2 and 3, at y = 1128 um. These rows lie about 144 um from the
bank channels above and below, and no lattice cluster stands close to them in x::

   rxa_top: spare reach over 29534 row points of 142 of 142 rows, to the cell centres
     FAIL  spare inv_2 within 220 um: 154 cells, worst 220.6 um at (827.2, 1128.3), 1 of 29534 points beyond
     FAIL  spare or2_1 within 220 um: 77 cells, worst 237.1 um at (2466.4, 1128.3), 3 of 29534 points beyond
     FAIL  spare sdfrbpq_1 within 220 um: 66 cells, worst 253.5 um at (2466.4, 1128.3), 2 of 29534 points beyond
   FAIL  floorplan and scan of rxa_top: 9 of 53 checks failed (spare inv_2 within 220 um, ...)

These lines come from ``scripts/check_floorplan.py --level rxa_top`` on release 1.5's
final DEF (the build of commit dac9d4d) with its floorplan DEF and the partition's
abstract of the same build. The check's old figure there, over the long rows alone, was
210.0 um.

Fix
---

* The floorplan check counts every row for reach at both levels. The partition has no
  row under 60 um, so its check reads as before (12,162 points of 189 rows, worst
  204.6 um for the flop).
* After the lattice and the gap fill, the layout script samples the short rows as well.
  For each short row point still over 200 um from a cluster, it puts a cluster at the
  nearest sample point of a long row, so that clusters still stand only on rows that
  legalize well. At the top this adds two clusters, spare_077 and spare_078, on the top
  rows of the channel between banks 0 and 1 below the two gaps. The layout log reads
  ``spare clusters: 77 on the lattice, 0 more to close gaps, 2 for the short rows``.
  The new clusters take the last indices, so every cluster of release 1.5 keeps its name.
* The partition gets no new cluster, so no setting gates the change. Its ``final.def``
  from ``make layout`` equals release 1.5's (``cmp``).

Figures
-------

Worst distance of each kind from a row point, to the cells' centres, on the final DEF
(spares-reach-2, whose spares stand where spares-reach-1 put them):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.5, long rows (um)
     - Release 1.5, short rows (um)
     - spares-reach-2, long rows (um)
     - spares-reach-2, short rows (um)
   * - inv_2
     - 205.7
     - 220.6
     - 199.0
     - 190.2
   * - nand2_1
     - 206.5
     - 218.2
     - 202.9
     - 188.3
   * - nor2_1
     - 205.4
     - 222.6
     - 200.6
     - 186.5
   * - and2_1
     - 206.8
     - 224.7
     - 200.3
     - 188.7
   * - or2_1
     - 209.2
     - 237.1
     - 209.9
     - 192.5
   * - xor2_1
     - 206.1
     - 236.4
     - 204.1
     - 191.8
   * - mux2_1
     - 209.7
     - 240.7
     - 200.6
     - 196.1
   * - buf_2
     - 206.9
     - 239.6
     - 199.4
     - 194.9
   * - dlygate4sd3_1
     - 203.9
     - 242.9
     - 202.8
     - 198.3
   * - sdfrbpq_1
     - 210.0
     - 253.5
     - 213.8
     - 209.3

The top's clusters go from 77 (66 with a flop, 1,441 cells, 16,825 um2) to 79 (68 with
a flop, 1,479 cells, 17,282 um2). The flop's worst on the long rows, 213.8 um at
(15.1, 912.9), reads the same on this checkout's top before the change, whose layout
moved with the RTL of ECO 2. The check on spares-reach-2
passes every one of its 53 checks::

   PASS  spare sdfrbpq_1 within 220 um: 68 cells, worst 213.8 um at (15.1, 912.9)
   PASS  floorplan and scan of rxa_top: 0 of 53 checks failed on build/rxa_top/final.def

Timing
------

The two clusters move the detailed placement, and from there on the clock tree, routing
and repair of the whole top. ``signoff run signoff/rxa_top.toml --only timing`` on
spares-reach-1 failed one path::

   fail setup/func/slow_1p08V_125C: -1.1763 ns (at least 0), u_ref_timer/ref_time[2]$_DFF_PN0_/Q
     to u_bank_reader_c1_0/read_enable[0]$_DFF_PN0_/D; 6 of 9982 endpoints miss, by 2.563 ns in all

The path runs from the reference time in the north hubs through a carry chain of top
logic at the north edge and in the channel between banks 2 and 3, back to the north
edge, and down to carrier 1's lower bank reader between banks 0 and 1. The flow's own
timer read it at +0.375 ns after the detailed route and at -0.638 ns on the final
database. Between the two, the ECO stage's shift round had rerouted some 550 nets, and
the net of ``_3156_`` (a nand2_1 at the north edge) grew from 85 to 203 fF, with a slew
of 1.87 ns. No step after the shift round timed function mode.

The ECO stage now times function mode once more after the shift round and mends it if it
fails. On this checkout's top before the change, where function mode is met at that
point, the round does nothing and the final DEF is unchanged (``cmp``). On
spares-reach-2 it resized one cell and rerouted three nets, and the flow read +0.253 ns.
The sign-off still fails, on a second net of the same chain::

   fail setup/func/slow_1p08V_125C: -0.24058 ns (at least 0), u_ref_timer/ref_time[4]$_DFF_PN0_/Q
     to u_bank_reader_c1_0/read_enable[0]$_DFF_PN0_/D; 1 of 9982 endpoints miss, by 0.2406 ns in all

There an inv_1 (``_3062_``) drives 249 fF with a slew of 1.55 ns, and the sign-off's
slow corner, which takes the extracted capacitance times 1.12, reads the path 0.49 ns
slower than the flow. Repeating the shift round's margins (0.60 ns of setup, 20% of
slew and capacitance) in the last round (spares-reach-2b) gave -0.455 ns and was taken
back.

The same reader fails on this checkout's top before the change too. There the sign-off
meets setup (+0.299 ns) but fails the slew limit on the same nets::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst load_slew68931/A 2.594 ns (at most 2.507),
     u_bank_reader_c1_0/read_addr[2]$_DFF_P_/D 2.592 ns (at most 2.507)

.. list-table:: Top timing, flow at the final database and sign-off (``--only timing``)
   :header-rows: 1

   * - Layout
     - Flow clk_ref setup (ns)
     - Sign-off setup (ns)
     - Sign-off hold (ns)
     - Sign-off electrical
   * - before the change (f9262d5)
     - +0.610
     - +0.299
     - +0.035
     - fails, 4 pins over the slew limit
   * - spares-reach-1
     - -0.639
     - -1.176
     - not kept
     - passes
   * - spares-reach-2
     - +0.253
     - -0.241
     - +0.051
     - passes
   * - spares-reach-2b, taken back
     - +0.071
     - -0.455
     - +0.051
     - passes

Open
----

The top's timing is not signed off on either layout: the carry chain into
``u_bank_reader_c1_0`` crosses the top bank row three times on weak cells, and its slack moves
by about 1 ns with any change to the placement. No whole sign-off, own check or flat
timing ran on spares-reach-2, the patched top of ECO 2 was not rebuilt on it, and the
derivative with one bank per carrier was not laid out with the new layout script.
