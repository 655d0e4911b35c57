Top: clock skew within clk_ref and the shift-mode clocks
=========================================================

These runs close the skew within a domain, the one target of the specification that
the layouts of 09a3edd still missed in function mode. top-route-41 (commit 2e03047)
met it, a review of that clock stage then found the skew in shift mode over the limit,
top-route-46 (commit 312c5fa) missed it there at 0.783 ns, and the last run is
top-route-47, the layouts of commit d0f60ca (carrier-route-4 and top-route-47), which
meets it. top-route-48 (commit 0a29b6a), whose placement changed with the cell-growth
fixes of ``runs/top-cell-growth.rst``, meets it too. You repeat it with::

    make layout
    make signoff-own-sta

Every figure below is the own skew check (``scripts/signoff/clock_skew.tcl``) or the own
flat timing on the flat design at the slow corner in function mode, with 5% OCV, unless
a line says otherwise.

The check's hold figures
------------------------

On the layouts of 09a3edd the check read 1.39 ns of hold skew within clk_ref and 0.77 ns
within clk_div4. Most hold endpoints of every domain read 0.6 to 0.7 ns, also between
registers whose clocks split at the last buffer above their leaves, which pointed at the
check and not at the trees. The timer gives the common-path credit with the sign that it
takes in the required time, positive at setup and negative at hold, and the check
subtracted it at hold, so it added twice the pessimism instead of removing it. For the
pair of cfg_port registers that set the clk_div4 figure the path report gives:

.. code-block:: text

   3.329 ^ u_cfg_port/phase[2]$_DFF_PP0_/CLK          (launch, early)
   3.724 ^ u_cfg_port/phase[0]$_DFF_PP0_/CLK          (capture, late)
  -0.338   clock reconvergence pessimism

That is 3.724 - 0.338 - 3.329 = 0.057 ns, where the check read 0.732 ns. The hold
skew now adds the credit as the setup skew does (commit 94679f3). The definition, the
late arrival of one register's clock against the early arrival of the other after
common-path removal, stays as the plan gives it. A new broken-input case
(``clock_late_leaf``) slows one clk_div4 leaf buffer eightfold and sees the hold skew
within clk_div4 fail at 1.615 ns.

With the credit removed, the layouts of 09a3edd still miss within clk_ref, at 1.101 ns
(setup) and 0.993 ns (hold), and every endpoint over 0.45 ns is at a frame bank.

The frame banks
---------------

Each bank's inverter, launch mux and macro mux hung on one buffer that the clock stage
moved up the register tree. The launch side passes the inverter (0.33 ns), the launch
mux (0.45 ns) and a tree of its own (0.49 ns), the macro side only its mux (0.17 ns),
so the launch registers took the clock 1.1 ns after the macro pin beside them:

.. code-block:: text

   10.643 ^ u_bank_c0_0/u_sram/u_macro/A_CLK           (capture, early; edge at 8.138)
    7.933 ^ u_bank_c0_0/u_sram/wdata_q[33]$_DFF_P_/CLK (launch, late; edge at 4.069)

The first change (top-route-37) hung the launch side alone on a buffer of its own, on
the latest tree net that leaves it early, with delay buffers up to the macro pin, which
stayed on its leaf. The banks then met within clk_ref (0.52 ns setup, 0.60 ns hold), but
the skew from clk_div2 into align_ctrl rose to 0.725 ns. The clk_ref tree, built with a
skew bound of 0.2 ns, came out on extracted wires in two groups of leaves about 0.23 ns
apart (mean late arrivals of 3.58 and 3.81 ns), and align_ctrl's sample registers lay in
the later group.

top-route-38 brought both sides of each bank, each on its own buffer, to the mean arrival
of the clk_ref registers. With the bound still at 0.2 ns the two groups stayed, and four
checks missed by up to 0.054 ns. top-route-39 bounded the tree's skew at 0.05 ns. The
builder then spends no skew on timing, the two groups close up, and every skew figure
passed. The last balance buffer at a root is now resized where it steps over the family
target, which one buffer's whole delay can do.

Shift-mode clocks
-----------------

In shift mode each partition's receive registers shift on its clk_ref pin and hand words
to clk_div4 and clk_div2 registers with little data delay. The partitions' views are made
in function mode and hide these paths from the top's repair, so only the flat timing sees
them. top-route-39 read flat shift hold -0.010 ns at the fast corner at
``u_carrier0/u_rx_capture/data_q[4]``, from the receive port. top-route-40 gave the 72
receive inputs a delay cell (sg13g2_dlygate4sd1_1) in the port band, where they have
about 8 ns of setup to spare in function mode, and its placement took two clk_ref balance
buffers fewer. The partitions' clk_div4 pins then took the test clock about 0.1 ns after
their clk_ref pins at the fast corner, and shift hold read -0.102 ns in carrier_regs'
overflow synchronizers.

The divided roots' test inputs had been delayed only by the divider register's clock to
output, before the family was balanced. top-route-41 delays them once the family is
balanced, until each partition's clk_div2 and clk_div4 pins take the test clock with its
clk_ref pin:

.. code-block:: text

   [flow] u_div2_mux: partitions' clk_div2 pins 0.368 ns ahead of clk_ref in shift mode, 4 delay buffers, -0.027 ns ahead after them
   [flow] u_div4_mux: partitions' clk_div4 pins 0.332 ns ahead of clk_ref in shift mode, 3 delay buffers, 0.036 ns ahead after them

Flat shift hold then passes at every corner (+0.033 ns at the fast corner, at
``u_carrier0/u_rx_reset_sync/stage2``).

Review and shift mode
---------------------

A review of top-route-41's clock stage against the requirements and the plan found no
timing failure and these faults:

* Nothing measured skew in shift mode, where it was over the limit: 0.933 ns from the
  bank writers into the banks' launch registers, 1.091 ns from the macros into their
  read registers and 0.727 ns from ``cfg_port`` into ``align_ctrl``. In shift mode the
  launch mux passes the test clock ahead of the inverter, and the macro mux the inverted
  clock from high on the tree.
* The skew check read a register on the inverted clock from the wrong line of the
  arrival report (the pin's falling transition after the rising clock edge), which
  understated hold skew there by up to 0.083 ns. It now takes each pin's own active
  transition.
* The resize of the last balance buffer took the root cell for that buffer, so it could
  never act. It did not fire in top-route-41; it now finds the buffer and fails when a
  resize is refused.
* The partitions' divided pins were 0.09 to 0.15 ns ahead of their clk_ref pins at the
  slow corner in shift mode, where the flow's log said 0.036 ns, because the estimate
  took the mux's test arc to be as slow as its functional arc.
* The tree does not keep its bound of 0.05 ns: the builder reports 135.6 ps on the
  clk_ref tree and passes its own check, so the bound stops it from spending skew on
  timing but is no limit on the result.

The own skew check now also runs in shift mode (``clock-skew-shift``), and two runs
followed (top-route-44 is a tie-sharing run of ``runs/top-cell-growth.rst``):

* top-route-45 gave each bank clock mux's test input delay buffers up to its
  functional input's arrival, and the divided roots' test inputs the mux's own test arc
  from the delay calculator. Repair had taken the first such buffers out, since function
  mode cuts these inputs, so they are kept from it. The skew in shift mode fell to
  0.631 ns (setup) and 0.636 ns (hold), but with the partitions' divided pins now aligned
  with their clk_ref pins, flat shift hold read -0.037 ns at the fast corner in the
  partitions' overflow synchronizers, from the receive domain into clk_div4.
* top-route-46 lets the divided pins lead the clk_ref pins by 0.08 ns. Flat shift hold
  passes again (+0.033 ns at the fast corner), and the skew in shift mode is 0.640 ns at
  setup and 0.783 ns at hold, from ``u_cfg_port/offset`` into
  ``u_align_ctrl/lane_delay``.

In shift mode one divided root serves both the partitions' clk_div4 pins and the top's
clk_div4 registers, so the lead that the partitions' synchronizers need also puts the
top's clk_div4 registers ahead of its clk_ref registers.

Tolerance between the partition's clock pins
--------------------------------------------

The lead made up at the top for what the partition left unguarded: the paths between
its clock pins in shift mode, which its views do not carry and its layout did not time.
In carrier-route-4 the partition's ECO times shift mode with the test clock split into
one clock on each of clk_ref, clk_div2 and clk_div4, and repairs hold between two pins
with 0.15 ns more uncertainty. The split clocks come from the shift SDC by a text change
that stops the stage if the clock or uncertainty lines are missing; a first try that
redefined the clock after reading the SDC lost the input delays' mean arrival and read
-1 ns on every input path, and was not used. Before the repair, at the fast corner:

.. code-block:: text

   [flow] scan_clk       hold  shift_fast wns   -0.024 tns    -0.156 ns  at smp_frame
   [flow] scan_clk_div2  hold  shift_fast wns   -0.075 tns    -0.300 ns  at u_farrow_interp/horner[4][21]$_DFF_P_/SCD
   [flow] scan_clk_div4  hold  shift_fast wns   -0.093 tns    -3.545 ns  at u_carrier_regs/cfg_rdata[20]$_DFFE_PN0P_/RESET_B
   [flow] ECO in shift mode: 224 cells, 1960 um2, 0.73% of cell area

The partition's hold cells rise from 0.12% to 0.94% of its cell area (own check
hold-share-carrier). top-route-47 then sets the lead to 0, so the partitions' divided
pins take the test clock with their clk_ref pins at the slow corner:

.. code-block:: text

   [flow] u_div2_mux: partitions' clk_div2 pins 0.459 ns ahead of clk_ref in shift mode, 5 delay buffers, -0.034 ns ahead after them
   [flow] u_div4_mux: partitions' clk_div4 pins 0.413 ns ahead of clk_ref in shift mode, 4 delay buffers, 0.018 ns ahead after them

The skew within the test clock falls to 0.634 ns at setup (``u_ref_timer/ref_time``
into ``ref_time_gray``) and 0.588 ns at hold (``u_cfg_port/enable`` into
``u_align_ctrl/state``), and flat shift hold rises to +0.060 ns at the fast corner
(``u_carrier1/u_rx_reset_sync/stage2``, a reset pin). The overflow synchronizers that
bound top-route-46 are no longer the worst endpoints. Every function-mode skew figure
stays within the limit, and the top's placement, which the new partition views moved,
left the flat clk_ref setup at +0.514 ns.

Before and after
----------------

==========================================  =====================  =====================  =====================  =====================
Figure                                      09a3edd (old / fixed)  top-route-46           top-route-47           top-route-48
==========================================  =====================  =====================  =====================  =====================
skew within clk_ref, setup (ns)             1.101 / 1.101          0.591                  0.634                  0.513
skew within clk_ref, hold (ns)              1.386 / 0.993          0.538                  0.374                  0.482
skew within clk_div2, setup / hold (ns)     0.362 / 0.120          0.352 / 0.098          0.294 / 0.133          0.280 / 0.119
skew within clk_div4, setup / hold (ns)     0.539 / 0.221          0.168 / 0.231          0.196 / 0.193          0.287 / 0.126
skew within each rx clock, setup / hold     0.489 / 0.376          0.487 / 0.376          0.487 / 0.377          0.487 / 0.377
clk_ref to clk_div2, setup / hold (ns)      0.401 / 0.466          0.391 / 0.488          0.463 / 0.423          0.275 / 0.463
clk_div2 to clk_ref, setup / hold (ns)      0.456 / 0.507          0.478 / 0.615          0.413 / 0.574          0.452 / 0.584
clk_ref to clk_div4, setup / hold (ns)      0.487 / 0.521          0.610 / 0.537          0.503 / 0.526          0.318 / 0.513
clk_div4 to clk_ref, setup / hold (ns)      0.566 / 0.443          0.537 / 0.613          0.527 / 0.493          0.513 / 0.466
test clock, shift mode, setup / hold (ns)   not measured           0.640 / 0.783          0.634 / 0.588          0.520 / 0.550
insertion delay clk_ref / div2 / div4 (ns)  4.481 / 3.649 / 3.803  3.677 / 3.440 / 3.504  3.688 / 3.463 / 3.602  3.532 / 3.348 / 3.448
hold cells at the clock tree stage          43 (512 um2, 0.12%)    37 (361 um2, 0.08%)    48 (617 um2, 0.14%)    34 (350 um2, 0.09%)
shift-mode ECO cells                        1,778 (20,472 um2)     745 (6,494 um2)        680 (6,635 um2)        408 (4,946 um2)
flat setup, clk_ref at slow (ns)            +0.407                 +0.339                 +0.514                 +0.155
flat shift hold at fast (ns)                +0.006                 +0.033                 +0.060                 +0.075
==========================================  =====================  =====================  =====================  =====================

The 09a3edd column gives the check as it was and, after the slash, with the hold credit
removed, where the two differ; the later figures also take each register's own clock
edge. top-route-48 is the layout of commit 0a29b6a, which shares the tie nets and keeps
the global placement's repairs virtual (``runs/top-cell-growth.rst``); its placement
changed, single figures moved either way by up to 0.19 ns, and the worst skew figure
fell from 0.634 ns to 0.584 ns, while flat setup fell from +0.514 ns to +0.155 ns. The ratio-path rows count both edges of the check. Within clk_ref the worst
endpoints are now the reset synchronizer's output into ``u_ref_timer`` (setup) and the
banks' macros into their read registers (hold). The shift-mode ECO had delayed the bank
writers' words into the launch registers, which in shift mode take the same edge as the
writers and had taken it 0.4 ns later. top-route-41 gave 389 ECO cells in shift mode,
and top-route-46, whose launch registers take the test clock later, 745.

What failed or was not checked
------------------------------

top-route-37 to top-route-40 and top-route-45 each missed one figure, as above, and
top-route-46 missed the shift-mode skew at hold. top-route-47 and top-route-48 meet every
skew figure.
The figures rest on the own extraction of each level, the same as the flat timing. The
margins are thin in places: in top-route-48, 0.116 ns from clk_div2 into clk_ref at hold,
0.075 ns of flat shift hold and 0.155 ns of flat setup (top-route-47: 0.066 ns within
clk_ref at setup); placements that differed
only slightly moved such figures by up to 0.1 ns (top-route-42 in
``runs/top-cell-growth.rst`` missed two skew figures by 5 and 29 ps). The partition's
0.15 ns tolerance is checked only through the flat timing of this top; the partition's
own sign-off times its pins as one clock.
