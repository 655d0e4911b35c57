Top: clock trees from clock_gen
===============================

The top's trees start in ``clock_gen`` at three roots: the output of the always-enabled
gate ``u_ref_root`` for clk_ref, and the outputs of ``u_div2_mux`` and ``u_div4_mux`` for
the divided clocks. The partitions' clock pins are sinks whose delay inside the partition
comes from its timing views, and the bank clock pins are hung on the register tree after
it is built. These runs are the clock tree stage of the top-route runs in ``runs.csv``.

Trees built from the clk_ref pin
--------------------------------

The first tree was built from the clk_ref pin alone. The builder then treated the gate,
the divider registers and the muxes as sinks of one clk_ref tree. The gate and the
divider were reached 2.1 ns before the tree's last register, and the tree's latency ran
from 1.14 to 2.54 ns.

At the slow corner clk_div2 reached its registers at a mean of 4.90 ns, and clk_ref
reached only 3.86 ns after 16 balance buffers at its root. The stage now
builds one tree from the pin to ``clock_gen`` and one from each root, listed with
``-clk_nets``, and brings the earlier roots to the latest one's mean arrival with
buffers.

Falling-edge branches
---------------------

With ``-clk_nets`` the builder builds no tree behind a cell that is not listed. Each bank
wrapper's inverter then drove its 75 falling-edge registers alone, with a clock slew of
0.24 ns at the slow corner (1,202 pins over 0.15 ns). The nets behind these inverters are
now listed too, and each gets a tree of its own (latency 0.5 to 0.7 ns, skew under 30 ps).
The worst slew at a register fell to 0.084 ns at the slow corner.

Scan out of clock_gen
---------------------

The divider and the stop retiming registers are clocked ahead of the gate, about 3 ns
before the registers of the clk_ref tree. A chain passed from ``div4_q`` to the clk_ref
reset synchronizer with no lockup latch, because the stitch traced both back through the
gate to the same pin, and hold failed by 1.99 ns at the slow corner. Repair can't buffer
that path, since ``div4_q`` is also a clock. The stitch now takes each gate's output as a
root of its own, so a lockup latch stands at each change of tree. ``stop_meta``, the
first stage of the stop retiming, is kept off the chain ends.

Results
-------

Figures at the slow corner, derated, after the last run's clock tree stage:

===========================================  ==========  ==========  ==========
Figure                                       clk_ref     clk_div2    clk_div4
===========================================  ==========  ==========  ==========
mean arrival at top registers (ns)           3.53        3.51        3.54
balance buffers at the root                  14          0           6
latency at top registers (ns)                up to 3.79  3.18-3.69   3.28-3.74
spread of latency, no CRPR (ns)              0.73        0.51        0.47
===========================================  ==========  ==========  ==========

The clk_ref tree's registers inside ``clock_gen`` arrive at 0.46 ns and are left out of
its row. The partitions' clock pins arrive 1.2 to 1.4 ns before the top's registers, as
their views ask. Hold repair added 42 cells (0.10% of the cell area), and timing at
global route met at both corners. These figures rest on estimated wires, and the
latency spread counts no common path, so the sign-off's skew will be smaller.

What was not checked
--------------------

Skew at the ratio-path registers across the two levels, which needs flat timing of the
routed top, and the clock slew at typical on extracted wires.
