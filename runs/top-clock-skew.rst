Top: clock skew within clk_ref and the shift-mode clocks
=========================================================

These runs close the skew within a domain, the one target of the specification that
the layouts of 09a3edd still missed. The last one is top-route-41, the layout of commit
2e03047, and you repeat it with::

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

Before and after
----------------

==========================================  =====================  ===============
Figure                                      09a3edd (old / fixed)  top-route-41
==========================================  =====================  ===============
skew within clk_ref, setup (ns)             1.101 / 1.101          0.622
skew within clk_ref, hold (ns)              1.386 / 0.993          0.517
skew within clk_div2, setup / hold (ns)     0.362 / 0.120          0.330 / 0.112
skew within clk_div4, setup / hold (ns)     0.539 / 0.221          0.199 / 0.188
skew within each rx clock, setup / hold     0.489 / 0.376          0.489 / 0.376
clk_ref to clk_div2, setup / hold (ns)      0.401 / 0.466          0.406 / 0.455
clk_div2 to clk_ref, setup / hold (ns)      0.456 / 0.507          0.452 / 0.608
clk_ref to clk_div4, setup / hold (ns)      0.487 / 0.521          0.564 / 0.509
clk_div4 to clk_ref, setup / hold (ns)      0.566 / 0.443          0.510 / 0.561
insertion delay clk_ref / div2 / div4 (ns)  4.481 / 3.649 / 3.803  3.691 / 3.443 / 3.441
hold cells at the clock tree stage          43 (512 um2, 0.12%)    40 (399 um2, 0.09%)
shift-mode ECO cells                        1,778 (20,472 um2,     389 (5,407 um2,
                                            4.49%)                 1.23%)
flat setup, clk_ref at slow (ns)            +0.407                 +0.552
flat shift hold at fast (ns)                +0.006                 +0.033
==========================================  =====================  ===============

The 09a3edd column gives the check as it was and, after the slash, with the hold credit
removed, where the two differ. The ratio-path rows count both edges of the check.
Within clk_ref the worst endpoints are now the reset synchronizer's output into
``u_ref_timer`` (setup) and the banks' macros into their read registers (hold). The
shift-mode ECO had delayed the bank writers' words into the launch registers, which in
shift mode take the same edge as the writers and had taken it 0.4 ns later.

What failed or was not checked
------------------------------

top-route-37 to top-route-40 each missed one figure, as above. The figures rest on the
own extraction of each level, the same as the flat timing. The margins are thin in
places: 0.078 ns within clk_ref at setup, 0.092 ns from clk_div2 into clk_ref at hold,
and 0.033 ns of flat shift hold, and placements that differed only slightly moved these
figures by up to 0.1 ns (top-route-42 in ``runs/top-cell-growth.rst`` missed two skew
figures by 5 and 29 ps). The skew is measured in function mode only.
