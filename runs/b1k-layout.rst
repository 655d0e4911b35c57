Derivative rxa_top_b1k: first layouts
=====================================

The derivative ``rxa_top_b1k`` is the same four-carrier aligner with one 1024x64 frame
bank per carrier (784.48 x 336.46 um) in place of sixteen 256x64 banks, around the same
partition views. Its design module is ``rxa_top``. It has its own synthesis
(``make synth-b1k``, ``make equiv-b1k``), constraints, layout scripts in
``flow/rxa_top_b1k`` and sign-off configuration ``signoff/rxa_top_b1k.toml``. This record
covers the first layouts with ``make layout FLOW_THREADS=4``, which builds all three
levels, and the sign-off runs of timing and layout on them. The runs are in
``runs/runs.csv`` under the names below.

Synthesis and outline
---------------------

Synthesis gives 5,094 cells, 2,045 of them registers, and 1,185,475 um2 with the four
banks (1,055,785 um2). The equivalence check passes, and fails as it must on the same
netlist with a NAND2 of ``u_store_c3`` made a NOR2.

The outline is 3,293.76 x 1,375.92 um (4,531,950 um2), a core of 3,273.60 x 1,353.24 um
in 358 rows. The floorplan check reads 55.90% at the floorplan (129,708 um2 of cells and
the banks over 2,120,555 um2 outside the partitions). Each column stacks the port band,
its partition, a 30.24 um gap, its bank mirrored with the pins north, and the north strip
of 249.44 um.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - b1k-layout-1
     - rxa_top's settings and scripts, one bank row
     - Routed with every flow check met, but the Gray copies of ``ref_time`` stood in
       the north edge's port rows and in the south port band. The cut of the rows under
       the halos leaves none in the 30.24 um gap above the partitions, at the top too, and
       the placer keeps every other cell out of the north hubs' region. The ECO's shift
       mode added 517 cells (2.75% of cell area).
   * - b1k-layout-3
     - Two rows in the gap between the halos, and each bank wrapper's clock side timed
       from its latest pin
     - Gray copies in the gap rows, ``ref_time_gray`` setup at placement +0.20 to
       +0.69 ns against -0.49 to -0.76 ns. The wrappers of carriers 0 and 2 had taken
       the launch clock 1.57 ns after the target (below).
   * - b1k-layout-4
     - The banks kept out of the hubs' region, which took them by name
     - Sign-off ``so-b1k-t1``: slack and electrical fail (below).
   * - b1k-layout-5
     - Tie cells at the banks' ``A_BM`` pins, routes extracted with the technology
       LEF's cut resistances
     - Sign-off ``so-b1k-t2``: every timing and layout check passes (SIGNOFF PARTIAL).
   * - b1k-regions
     - Trial: each frame store in a band of its own, 60.48 um above its bank, the hubs
       above the bands
     - Worse at every stage, so not kept (table below).

Launch clock of the bank wrappers
---------------------------------

The 1024x64 wrapper clocks its 64 ``wdata_q`` registers behind a clock gate, so its
launch side (inverter, launch mux, gate and two trees) takes about 1.7 ns at the slow
corner. The tree builder hung carrier 0's launch mux test input on a leaf two levels
below the root (1.38 ns) and the inverter, which the function-mode side runs through, on
a leaf among the registers (2.95 ns). The clock script took the side's delay from the
first pin, so it read 3.5 ns, found no net early enough and left the side late, and
carrier 2's the same::

    [flow] u_store_c0/u_sram: launch 1.570 ns from the target, no net above it has room
    [flow] u_store_c0/u_sram/u_launch_clk_mux/u_cell: test input 1.605 ns ahead, 12 delay buffers, 0.343 ns after them

In shift mode ``even_q`` and ``odd_q`` then reached ``wdata_q`` with -0.75 ns of hold,
which the ECO mended with buffers. The derivative's settings now time each side from its
latest pin (``bank_side_latest_pin``). Every side hangs within 0.08 ns of the target. The
macro muxes' test inputs then lead by 1.10 to 1.35 ns and take 11 or 12 delay buffers,
the script's limit, which leaves the macros' shift-mode clock up to 0.15 ns early. In
shift mode the macro takes the opposite edge, so its paths keep about half the 40 ns
period.

Sign-off failures of so-b1k-t1
------------------------------

::

    fail slew/func/typ_1p20V_25C: 18 pins over; worst u_store_c0/u_sram/u_macro/A_BM[63] 0.5411 ns (at most 0.476)
    fail hold/func/fast_1p32V_m40C: -0.007321 ns (at least 0), u_out_stage/out_data[115]$_DFFE_PP_/Q to u_out_stage/skid_data[113]$_DFF_P_/SCD; 2 of 4743 endpoints miss

The tie cells are shared out by the bin of each load's cell origin, and a bank's origin is
its south-west corner, so the ties of the 64 ``A_BM`` pins on the north edge stood in
the port band under the partition. The derivative now bins these loads by their pins and
puts each tie at its first pin (``tie_at_pins``).

The hold miss is a scan hop into ``out_stage``'s gated skid registers, which the ECO
read at +0.103 ns. The sign-off extracts with the cut resistances of the kit's technology
LEF (20 ohm for Via1 to Via4), the flow with the platform's RC settings, a tenth of them.
With the LEF's values the same path reads -0.038 ns in the flow, where the capture clock
comes 0.21 ns later. The derivative now extracts its routes with those
values (``routed_cut_resistance``), so its ECO repairs what the sign-off sees.

The top's and the partition's scripts take neither setting, and ``make layout`` gives
both their earlier final DEF byte for byte (compared with ``cmp``).

Figures
-------

.. list-table:: Sign-off of b1k-layout-5 (so-b1k-t2), worst slack in ns
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - function, slow
     - 0.572 (``ref_time_gray`` to carrier 3's pin)
     - 0.244
   * - function, fast
     - 0.874
     - 0.080
   * - shift, slow
     - 1.546 (port ``scan_out[11]``), 9.540 inside
     - 0.244
   * - shift, fast
     - 2.443
     - 0.080

The bank read into ``read_data`` has 6.98 to 7.18 ns of setup at the slow corner over its
two cycles (carrier 3 worst). The macro's access takes 7.73 ns there, so a single cycle
would miss by 1.0 ns. Its hold at the fast corner is 2.48 ns. These come from the flow's
timer on the final database with the derivative's extraction.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - b1k-layout-1
     - b1k-layout-5
     - b1k-regions (trial)
   * - clk_ref setup after detailed placement (ns)
     - -0.519
     - -1.509
     - -2.342
   * - worst setup at the flow's final stage (ns)
     - 0.345
     - 0.577
     - 0.055
   * - ECO, cells new or resized in function mode
     - 0
     - 47
     - 81
   * - ECO, cells added in shift mode (share of cell area)
     - 517 (2.75%)
     - 449 (2.36%)
     - 467 (2.71%)
   * - hold buffers of the clock tree stage
     - 172 (1.17%)
     - 65 (0.25%)
     - 76 (0.32%)
   * - cells and area after the ECO
     - 10,892, 236,449 um2
     - 10,936, 235,502 um2
     - 10,895, 236,480 um2
   * - global route overflow
     - not kept
     - 2
     - 1

In b1k-layout-1 the worst placement slack was the Gray copies' bound, in b1k-layout-5 it
is at ``ref_time[47]``, the reference counter's top bit, which repair closes. Bands of their own kept the
frame stores within 60 um of their pins, but pushed ``align_ctrl`` and ``out_stage``
above them, away from the lanes. The shared region lets each frame store spread from its
bank's pins toward the middle, and keeps the most slack, so it stays.

Global routing of b1k-layout-5 ends with an overflow of 2 on Metal3; the tightest area is
at the lower edge of bank 2, at 107% of what detailed routing can fill, and detailed
routing and the antenna check end with no violation.

The own floorplan check passes on b1k-layout-5 (53 checks, 55 spare clusters, every row
within 220 um of each kind) and fails as it must on a copy with carrier 1's bank upright
(``tests/cases/turned_frame_store_bank.py``).

Open
----

The derivative's hold buffers take 5.83% of its standard-cell area by the own area check
(970 cells, 13,875 um2), under the specification's 10%, but above the 2.5% that the
project holds rxa_top to. The ECO's shift-mode repair to 0.10 ns takes 5,552 um2 of it,
most on the frame stores' ``sample`` registers into ``out_stage`` and on
``align_ctrl``'s ``set_index`` into the skid registers, which stand close together in the
north strip.

On the same layout the sign-off's design, equivalence, structure, RTL and crossing checks
pass (``so-b1k-eq``, ``so-b1k-struct``), and DRC passes in 44 minutes (``so-b1k-decks``).
LVS passes 11 of its 12 items there. The last one needs a passing sign-off run of the
partition on the same GDS, which this build folder does not hold::

    error inside/rxa_carrier: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Not run on the derivative: the sign-off's bench, coverage, mutants, gate-level, goals and
levels checks, and the project's own checks of flat timing, skew, insertion delay, IR
and the scan shift simulation. The power figure of the timing run (12.5 mW) leaves the
partitions out.
