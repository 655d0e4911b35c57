Partition: clock tree to GDS
============================

These runs take ``rxa_carrier`` from its placed database to the routed database, the GDS
and the partition's views. You repeat the last one with::

    make route-carrier views-carrier gds-carrier

Each stage reads the last one's database with the slow and fast corners loaded. The
clock tree stage builds the trees with a skew bound of 0.2 ns and clusters of at most
7 registers, hangs the capture buffer's clock pins on the nearest upright leaf of their
register tree, and brings clk_div2 and clk_div4 to the mean arrival of clk_ref with
buffers at their pins. The SDC is then read again with the tree built, and setup and
hold are repaired. Global routing, antenna repair, fill and detailed routing follow, and
the ECO stage writes ``final.odb``, ``final.def`` and ``final.v``.

First route
-----------

The first route met timing in the flow, but the sign-off's electrical check found 141
ports that meet logic with no buffer, and shift mode missed hold by 2 ps at the fast
corner:

::

    fail port_buffers: 141 ports meet logic with no buffer or pad between
    fail hold/shift/fast_1p32V_m40C: -0.001525 ns, ref_time_gray[13] to
         u_rx_capture/g_time_sync[13].u_sync/stage1$_DFF_PN0_/D

The flow times the functional mode alone, in which the partition cuts hold from
``ref_time_gray`` into the rx_clk synchronizers. In shift mode rx_clk is replaced by
clk_ref, so the same path is timed there. The detailed placement stage now runs
``buffer_ports`` and buffers ``scan_mode``, which it leaves out because of the case
analysis. The input buffer also closed the shift-mode hold path.

The hold margin then went from 0.05 to 0.10 ns, since 0.05 ns left 4 ps at the
sign-off's fast corner, which uses minimum RC.

Results
-------

Flow figures are on extracted wires. Sign-off figures are from ``signoff run
signoff/rxa_carrier.toml --only slack,electrical,clocks``.

==========================================  ============  ============  ============
Figure                                      First route   Port buffers  Hold 0.10 ns
==========================================  ============  ============  ============
netlist cells (synthesis)                   14,345        17,140        17,140
placed cells, no fill                       15,477        18,544        18,559
cell area (um2)                             217,498       256,602       256,718
utilization, cells and SRAM                 61%           62%           62%
setup WNS, slow, func (sign-off)            1.438         1.860         1.863
hold WNS, fast, func (sign-off)             0.027         0.004         0.052
hold WNS, fast, shift (sign-off)            -0.002        0.029         0.071
setup WNS, slow, shift (sign-off)           -6.02         -5.08         -5.21
hold buffers, share of cell area            0.10%         0%            0.05%
global route overflow                       0             0             0
router DRC markers                          0             0             0
ports without a buffer (sign-off)           141           0             0
==========================================  ============  ============  ============

Clock figures of the last run, slow corner, derated, from the flow's report:

========  ==================  =========
Clock     Latency (ns)        Skew (ns)
========  ==================  =========
clk_ref   0.99 to 1.15        0.16
clk_div2  1.11 to 1.31        0.21
clk_div4  1.07 to 1.21        0.14
rx_clk    0.86 to 1.00        0.15
========  ==================  =========

The sign-off's clock check passes, with a clock slew of 60 ps at typical and a mean
arrival of 1.12, 1.22 and 1.17 ns for clk_ref, clk_div2 and clk_div4 at the slow corner,
against the 1.3 ns budget. The whole partition flow takes about one minute on 4 threads,
of which the clock tree stage takes 13 s and detailed routing 6 s.

Open fault
----------

Shift-mode setup fails on 52 endpoints, ``scan_en`` into the SE pins of the
falling-edge registers at the capture buffer. The shift SDC gives every input 19.0 ns
against the 40 ns test clock, and a falling-edge register captures at 20.0 ns less
1.2 ns of setup uncertainty, so the path has no time left before any cell or wire.
``rx_rst_n`` into the same registers had the same fault in recovery before the port
buffers. The layout can't mend this. It needs a change in the shift-mode budgets or in
the scan structure at the SRAM pins.

What was not checked
--------------------

- LVS of ``final.gds``, and the kit's density and extra DRC rules. The kit's main DRC
  rules found no marker on the last run's GDS (``run_drc.py --disable_extra_rules
  --no_density``, 6 minutes on 4 threads). The GDS holds the kit's cell and SRAM
  layouts, every pin shape on datatype 2 and a label on datatype 25.
- The sign-off's own drc, lvs, routing and antenna checks, which were not run.
- The partition's timing views against a flat timing run.
