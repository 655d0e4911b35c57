Area of release 1.3
===================

Release 1.3 is the partition of release 1.2 (``rxa_carrier``) and the routed top of 1.2 with
the functional ECO of the lost-carrier flags. This record breaks down the cell area of both
levels by kind and by the stage that added it, read from the clean build of release 1.3
(commit 142848d). It then derives the outlines of release 1.4, whose RTL holds the ECO's
function, at 56% utilization.

The partition places 18,168 cells (257,013 um2) and the patched top 18,447 (425,662 um2).
The layout adds 17% to the partition's synthesized cell area and 71% to the top's. At the
top, scan flops, placement repair, the clock trees and hold buffers each add between 5%
and 14% of the final cell area.

Cell area by kind
-----------------

The master gives the kind of registers (flops, scan flops and lockup latches), clock gates,
tie cells and antenna diodes. A cell on a clock net is one that a trace reaches from a clock
pin (registers, gates, SRAMs, partitions) back to its root, and on from each net found,
through buffers, inverters, delay cells and muxes. This takes in the tree, the balance,
bypass, hook and pad buffers, the ECO's two clock leaves and the wrappers' synthesized clock
muxes and inverters (7 cells in the partition, 51 at the top). Hold buffers are ``hold<N>``
and every delay cell, as the own hold-share check counts them, so the top's 72 receive-port
delay cells (1,045 um2) are among them. Logic is every cell of the synthesized netlist, the
ECO's copied gates (``eco1_c<N>``) and remapped cells (``remap<N>``). Repair buffers carry
the names of repair (``rebuffer``, ``fanout``, ``load_slew``, ``max_length``, ``max_cap``),
of the port buffers, of the reset tree and of the ECO's isolation and fanout buffers. A cell
that fits none of these stops the script. The kit has no tap cells, since its cells carry
their own well ties, and fill counts toward no cell area.

================================  ======  ========  =====  ======  =========  =====
\                                 Partition                Top
--------------------------------  -----------------------  ------------------------
Kind                              Cells   um2       Share  Cells   um2        Share
================================  ======  ========  =====  ======  =========  =====
logic                             13,657   132,219  51.4%   3,801     36,760   8.6%
registers (flops, latches)         1,560    98,930  38.5%   4,204    266,512  62.6%
clock gates                           18       555   0.2%      73      2,252   0.5%
clock tree (cells on clock nets)     348     7,261   2.8%   1,314     46,568  10.9%
hold buffers and delay cells         248     2,252   0.9%   2,095     22,181   5.2%
repair, port and tree buffers      1,996    13,470   5.2%   5,158     39,167   9.2%
tie cells                            259     1,880   0.7%   1,330      9,653   2.3%
antenna diodes                        82       446   0.2%     472      2,569   0.6%
standard cells                    18,168   257,013   100%  18,447    425,662   100%
SRAMs (not in the cell area)           1    96,267             16  1,490,889
fill (not in the cell area)       22,934   220,203         57,425    729,008
================================  ======  ========  =====  ======  =========  =====

The hold figures equal those of the own hold-share check on the same layouts (248 cells,
0.88%, and 2,095 cells, 5.21%). With the gates, the clock cells of 1.2 (348 and 1,312) make
the 366 and 1,385 clock-tree cells of the power record of release 1.2. The top's trees are
built mostly of ``sg13g2_buf_16`` (877 cells, 39,781 um2, 465 of them in the bank
wrappers' trees), so its clock tree takes 10.9% of its cell area against 2.8% in the
partition. The top's logic is small beside its registers, because its units are mostly
wide registers (the 16 bank wrappers alone hold 1,200 flops).

Growth by stage
---------------

Each stage's database is classified in the same way, and the growth of a stage is the
difference from the stage before, split into cells on clock nets, hold buffers and the
rest. A resize counts in the stage that made it, so a hold repair that turns a repair
buffer into a delay cell moves that buffer from "other" into "hold". The partition's
``final.def`` is its ``9_eco.def`` byte for byte, and so is the top's of release 1.2.

.. code-block:: text

   rxa_carrier         cells   area um2  added     clock   hold cells  hold    other
   floorplan           16,450   219,165  +219,165    +111          +0      +0  +219,054
   scan swap           16,450   241,736   +22,571      +0          +0      +0   +22,571
   global placement    16,925   242,155      +419      +0          +0      +0      +419
   scan stitch         16,930   242,299      +143      +0          +0      +0      +143
   detailed placement  17,504   246,972    +4,674      +0          +0      +0    +4,674
   clock tree          17,908   254,867    +7,894  +7,151         +46    +377      +367
   global route        17,990   255,313      +446      +0          +0      +0      +446
   detailed route      17,990   255,313        +0      +0          +0      +0        +0
   ECO stage           18,168   257,013    +1,700      +0        +202  +1,874      -174

   rxa_top             cells   area um2  added     clock    hold cells  hold     other
   floorplan            8,746   248,910  +248,910     +786          +0       +0  +248,125
   scan swap            8,746   309,511   +60,601       +0          +0       +0   +60,601
   global placement     8,746   309,511        +0       +0          +0       +0        +0
   scan stitch          8,776   310,143      +631       +0          +0       +0      +631
   detailed placement  15,499   360,841   +50,698      +20         +72   +1,045   +49,633
   clock tree          16,048   402,026   +41,185  +45,694        +289   +3,346    -7,855
   global route        17,214   411,706    +9,680       +0        +423   +4,195    +5,485
   detailed route      17,215   411,711        +5       +0          +0       +0        +5
   ECO stage           18,361   424,297   +12,586       +0      +1,308  +13,552      -965
   functional ECO      18,447   425,662    +1,364      +69          +3      +44    +1,252

The floorplan holds the synthesized netlist's cells as they are, and the script checks that
their count matches. Grouped by step, against the final cell area:

==============================  =======  ========  =====  ======  ========  =====
\                                Partition                 Top
------------------------------  ------------------------  -----------------------
Step                            Cells    um2       Share  Cells   um2       Share
==============================  =======  ========  =====  ======  ========  =====
synthesis (the netlist)         +16,450  +219,165  85.3%  +8,746  +248,910  58.5%
scan flops and lockups               +5   +22,714   8.8%     +30   +61,232  14.4%
placement repair                 +1,049    +5,093   2.0%  +6,648   +49,633  11.7%
clock tree                         +341    +7,151   2.8%  +1,261   +45,714  10.7%
repair at the clock tree            +17      +367   0.1%    -998    -7,855  -1.8%
hold repair                        +248    +2,252   0.9%  +2,095   +22,181   5.2%
routing repair                      +58      +272   0.1%    +582    +4,525   1.1%
functional ECO                                               +83    +1,321   0.3%
final                            18,168   257,013   100%  18,447   425,662   100%
==============================  =======  ========  =====  ======  ========  =====

* The scan swap makes every flop a scan flop, 14.5 um2 larger (``sg13g2_sdfrbpq_1`` is
  16.80 um wide against 12.96 um). At the top, with 4,175 flops, that is the largest step
  after synthesis. The stitch adds 5 lockup latches in the partition and 19 at the top,
  each with a tie cell.
* The partition's global placement keeps its repairs (1,682 buffers in place of 1,207
  synthesized cells). The top's keeps none, and its detailed placement adds 5,836 repair
  and port buffers (43,879 um2) and 1,310 shared tie cells (9,508 um2), and takes 498
  synthesized buffers off the tie nets.
* The top's clock-tree stage adds 1,258 clock cells (45,694 um2). Its setup repair then
  removes 1,799 buffers, inserts 672 and sizes 930 cells down, so the other cells fall by
  998 (-7,855 um2).
* Hold repair at the top: 72 receive delay cells at detailed placement, 289 cells at the
  clock tree (3,346 um2), 423 at global route (4,195 um2), 1,308 in the ECO stage's
  shift-mode pass (13,552 um2) and 3 in the functional ECO. The partition's are 46 at the
  clock tree and 202 in its ECO stage. The logs count only the inserted cells::

     rxa_carrier  [flow] hold repair: 40 cells, 334 um2, 0.13% of cell area
     rxa_carrier  [flow] ECO in shift mode: 178 cells, 1700 um2, 0.66% of cell area
     rxa_top      [flow] hold repair: 288 cells, 3331 um2, 0.83% of cell area
     rxa_top      [flow] ECO in shift mode: 1146 cells, 12586 um2, 2.97% of cell area
     eco1         [flow] ECO: +86 cells, +1364 um2

* Routing repair is mostly antenna diodes (82 in the partition, 472 at the top, 2,569 um2)
  and, at the top, the global-route stage's setup repair (273 buffers).
* The functional ECO adds 123 cells and removes 37 (+1,364 um2). It adds 83 copied gates,
  10 registers, 22 isolation and fanout buffers, two clock leaves, three hold buffers and
  three repair buffers.

Utilization
-----------

Utilization counts the standard cells and the level's own SRAMs over the core, and at the
top over the core less the four partition outlines. The partition's outline is
799.68 x 744.66 um (core 790.08 x 737.10 um), the top's 3,293.76 x 1,712.34 um (core
3,273.60 x 1,689.66 um).

=========  =============================  =========  =========  =========  ===========
Level      Database                       Core um2   Cells um2  SRAMs um2  Utilization
=========  =============================  =========  =========  =========  ===========
partition  floorplan                        582,368    219,165     96,267        54.2%
partition  final                            582,368    257,013     96,267        60.7%
top        floorplan                      3,149,312    248,910  1,490,889        55.2%
top        final of 1.2 (ECO stage)       3,149,312    424,297  1,490,889        60.8%
top        final of 1.3 (functional ECO)  3,149,312    425,662  1,490,889        60.9%
=========  =============================  =========  =========  =========  ===========

Outlines of release 1.4
-----------------------

The floorplan of release 1.4 counts the synthesized netlist's standard cells and the
level's own SRAMs over the core, at the top less the four partition outlines, as in the
plan's section Floorplan. The 1.4 netlists give 219,165 um2 of cells and the 96,267 um2
capture buffer in the partition, and 249,905 um2 of cells and 1,490,889 um2 of banks at the
top. The top's cells are 995 um2 more than 1.3's netlist, where the hand ECO had added
1,364 um2 with its buffers.

The partition stays 1,666 sites (799.68 um) wide. It stands under a bank column of
784.48 um banks about 800 um wide, and its width and a channel of at most 25 um (24.96 um)
make the column pitch. Its core is therefore 790.08 um wide, with margins of 4.80 um in x
and 3.78 um in y and rows of 3.78 um, and its height gives. The row count nearest to 56%
is taken:

.. code-block:: text

   rows         core height um  die height um  free core um2  utilization
   187                  706.86         714.42        558,476       56.48%
   188                  710.64         718.20        561,462       56.18%
   189 (taken)          714.42         721.98        564,449       55.88%
   190                  718.20         725.76        567,435       55.59%
   191                  721.98         729.54        570,422       55.30%

The partition is 799.68 x 721.98 um (core 790.08 x 714.42 um, 189 rows) at 55.9%. The top
is four partitions, three 24.96 um channels and margins of 10.08 um wide, 3,293.76 um
(core 3,273.60 um), with margins of 11.34 um in y. Its core less four partitions of
577,353 um2 gives:

.. code-block:: text

   rows         core height um  die height um  free core um2  utilization
   436                 1648.08        1670.76      3,085,743       56.41%
   437                 1651.86        1674.54      3,098,117       56.19%
   438 (taken)         1655.64        1678.32      3,110,491       55.97%
   439                 1659.42        1682.10      3,122,865       55.74%
   440                 1663.20        1685.88      3,135,240       55.52%

The top is 3,293.76 x 1,678.32 um (core 3,273.60 x 1,655.64 um, 438 rows) at 56.0%. Below
the north strip each column stacks the 15.12 um port band, the partition (721.98 um),
30.24 um, four banks of 118.78 um, two 100.80 um channels and two 18.90 um gaps,
1,481.86 um in all, which leaves the north strip 173.78 um (185.12 um in 1.3).

At the final database the cell area is estimated from 1.3's growth by the flow, from the
synthesized netlist to the ECO stage's database. The top takes 1.2's layout without the
hand ECO, because the 1.4 netlist holds that function. The smaller outlines shorten the
long nets a little, which the estimate leaves out.

=========  ===========  =========  =======  ==================  ====================
Level      1.3 netlist  1.3 final  Growth   1.4 final           1.4 utilization at
           (um2)        (um2)               (um2, *estimate*)   the end (*estimate*)
=========  ===========  =========  =======  ==================  ====================
partition      219,165    257,013  x 1.173             257,013                 62.6%
top            248,910    424,297  x 1.705             425,993                 61.6%
=========  ===========  =========  =======  ==================  ====================

How the tables were made
------------------------

``scripts/area_record.py`` made the kind, stage, step and utilization tables, with the
partition's and the top's runs put side by side, and you repeat them with the commands
below. ``BUILD`` is the build directory, ``K`` is ``$FLOW_HOME/platforms/ihp-sg13g2/lef``
and ``S`` is ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef``. Each run takes under 10 s.
The utilization of 1.2's top is that of the own check (``make utilization-top``) on the
same build::

   python3 scripts/area_record.py stages --level rxa_carrier --build $BUILD \
     --netlist $BUILD/synth/rxa_carrier/rxa_carrier.v --margins 4.80 3.78 \
     --lef $K/sg13g2_tech.lef --lef $K/sg13g2_stdcell.lef --lef $S/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
   python3 scripts/area_record.py stages --level rxa_top --build $BUILD \
     --netlist $BUILD/synth/rxa_top/rxa_top.v --eco $BUILD/eco1/rxa_top/final.def --margins 10.08 11.34 \
     --lef $K/sg13g2_tech.lef --lef $K/sg13g2_stdcell.lef --lef $S/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
     --lef $BUILD/rxa_carrier/views/rxa_carrier.lef

The row tables and the estimate came from::

   python3 scripts/area_record.py outline --level rxa_carrier --cells 219165 --srams 96267 \
     --core-width 790.08 --margin-x 4.80 --margin-y 3.78 --grown-from 219165 257013
   python3 scripts/area_record.py outline --level rxa_top --cells 249905 --srams 1490889 \
     --partitions 4 799.68 721.98 --core-width 3273.60 --margin-x 10.08 --margin-y 11.34 \
     --stack 15.12 721.98 30.24 118.78 118.78 118.78 118.78 100.80 100.80 18.90 18.90 \
     --grown-from 248910 424297

The script stops with exit 1 on a file that it can't read or a cell that fits no kind.
``python3 tests/cases/unclassified_cell.py --build $BUILD`` links the partition's stages,
adds a ``spare_cell_0`` buffer to the last and runs the script twice, and it passed::

   unclassified: spare_cell_0 (sg13g2_buf_1)
   area: FAILED: LayoutError: .../rxa_carrier/9_eco.def: 1 cells fit no kind
   the record stopped on spare_cell_0, as it must
   area: FAILED: LayoutError: cannot read DEF .../rxa_carrier/6_clock_tree.def: No such file or directory
   the record stopped on the missing clock-tree stage, as it must

Unchecked
---------

No layout of release 1.4 was built, so its final figures are estimates. The kinds rest on
the names that the flow's steps give their cells, and the split of a stage's growth rests
on the kinds, so a resize is counted in the kind that the cell has after it. The
receive-port delay cells count as hold buffers, as the own check counts them, though they
stand where the port buffers would.
