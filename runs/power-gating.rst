Clock gating for release 1.2
============================

Release 1.1 drew 86.36 mW at the bench's workload (rxa_top ``power_mw``, the four
partitions included), and ``runs/power-1.1.rst`` showed most of it as clock power of
registers that hold their value. The RTL of both levels now clocks the registers that
seldom load through clock gates (groups and enables in the plan, section Clock gating),
the flow builds the trees through the gates, and the top's reset and repeater findings
of 1.1 are closed in the same flow change. The runs below decided the structure. Each
was a layout of the top in an experiment copy, with the own skew and timing checks and
the sign-off's power check (``signoff run --only power``) on it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - gate-1
     - Top RTL gated (one gate for each SRAM wrapper's address and data behind
       its launch mux), 1.1 partition, trees built in one call
     - Flow timing met, hold repair 947 cells (3.3%). The builder treated each
       gate's clock pin as a plain sink: gated registers arrived 0.8 to 1.0 ns
       after the free ones. Own skew check failed within clk_ref (setup 1.782,
       hold 1.302 ns) and clk_div4 (1.251 ns). Power 65.1 mW.
   * - gate-2
     - Trees behind the gates built first, then behind the bank muxes, then the
       roots
     - Gated registers within 0.25 ns of the free ones (3.40 to 3.65 ns against
       3.55 ns at the slow corner), hold repair 0.69%. Two banks' launch sides
       found no early enough net (0.99 and 0.87 ns late), so skew within clk_ref
       at hold stayed at 1.549 ns (``even_q`` into ``wdata_q``). Power 68.5 mW.
   * - gate-3
     - The wrapper's data gated by byte, eight registers a gate at the macro
       pins, gates placed at their registers
     - Still seven of sixteen launch sides late by 0.9 to 1.2 ns: the mux's own
       tree to nine gates across the 784 um bank plus the gate and its leaf put
       the registers 1.6 to 2.4 ns behind the mux. The ECO's shift-mode hold
       repair reached its buffer limit (RSZ-0060) on 827 endpoints at these
       registers. The wrapper's registers went back to the free launch clock.
   * - gate-4
     - Both levels gated, wrapper unchanged from 1.1, the reset tree, the
       repeater sizing and the Gray copies moved to the partition pins
     - Partition 10.71 mW, top's own logic 23.26 mW. Skew within clk_ref at
       setup 0.735 ns (``ref_time_gray`` into the partitions' ``time_gray``), and
       0.756 / 0.844 ns within the test clock: the moved Gray copies hung on the
       clk_ref tree beside the partitions' clock pins.
   * - gate-5
     - Gray copies left to the placer
     - Every own check passed but skew within the test clock at hold, 0.748 ns
       (``smp_valid`` into the bank writers' ``write_enable``).
   * - gate-6
     - Partitions' divided pins 0.08 ns after their clk_ref pins in shift mode
     - Every own check passed: shift hold skew 0.642 ns, function-mode ratio
       skew 0.650 ns at worst. This is the flow of the release.
   * - gate-7
     - Clock tree built with buffers up to ``sg13g2_buf_8`` only
     - Top's own logic 23.74 mW against 23.22 mW, insertion delay 4.14 against
       3.57 ns. Dropped.

The builder's skew bound stays at 0.05 ns at the top. Built in one call, the gates'
trees are not known when the roots are balanced, and the builder's help states as
much for a list of nets. Three passes give each level the time behind the cells that it
reaches.

Clock tree
----------

In gate-6 the top's clock buffers draw 11.6 mW, of which 6.7 mW are the trees behind
the sixteen SRAM wrappers' launch muxes, which still clock the wrappers' 75 input
registers in every cycle. Balance and delay cells draw 0.21 mW and the hooks and pads
of the bank sides 0.76 mW, so the tree's depth costs little. Gating the wrappers'
registers needs the gate ahead of the inverter and the enable one cycle earlier than
the request, from the bank writer's and reader's next request, since a gate behind the
mux lengthens the side past what the register tree can make up (gate-2, gate-3). That
is the next power item, left for a later release.

Result
------

Figures of the sign-off's power check, typical corner, function mode, bench workload,
before (release 1.1: the clean-clone run of commit 26c9ad8) and after (release 1.2: the
sign-off runs carrier-signoff-7 and top-signoff-8 on the layouts of commit 3c6b4b1). The
top's figures hold the four partitions at their own run's figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rxa_carrier`` 1.1
     - ``rxa_carrier`` 1.2
     - ``rxa_top`` 1.1
     - ``rxa_top`` 1.2
   * - ``power_mw``
     - 13.243
     - 10.707 (-19.2%)
     - 86.363
     - 66.047 (-23.5%)
   * - ``clock_power_mw``
     - 2.625
     - 1.819
     - 13.921
     - 12.509
   * - ``sequential_power_mw``
     - 5.472
     - 4.158
     - 16.957
     - 8.416
   * - ``combinational_power_mw``
     - 2.695
     - 2.280
     - 1.583
     - 1.368
   * - ``macro_power_mw``
     - 2.452
     - 2.450
     - 53.902
     - 43.754
   * - ``workload_energy_nj``
     - 2,478.5
     - 2,003.8
     - 16,162.8
     - 12,360.6

Both goals are met: ``rxa_top`` at 66.05 mW against 70.0 mW, ``rxa_carrier`` at
10.71 mW against 13.24 mW. The top's own cells fell from 33.39 to 23.22 mW, mostly in
the registers (16.96 to 8.42 mW). Its clock tree fell less (13.92 to 12.51 mW), since
the trees of the SRAM wrappers' launch registers still run in every cycle. The
breakdown by unit, group and tree level is ``runs/power-1.2.rst``.

The skew, insertion delay and slack on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure (own checks, flat, slow corner, derated)
     - 1.1
     - 1.2
   * - skew within clk_ref, setup / hold
     - 0.513 / 0.482 ns
     - 0.623 / 0.536 ns
   * - skew within the test clock, setup / hold
     - 0.520 / 0.550 ns
     - 0.574 / 0.642 ns
   * - worst ratio-path skew (clk_div2 into clk_ref, hold)
     - 0.584 ns
     - 0.650 ns
   * - insertion delay, clk_ref / clk_div2 / clk_div4
     - 3.53 / 3.35 / 3.45 ns
     - 3.58 / 3.32 / 3.34 ns
   * - top setup / hold at sign-off
     - +0.137 / +0.115 ns
     - +0.448 / +0.073 ns
   * - flat setup (func, slow) / hold (func, fast) / hold (shift, fast)
     - +0.155 / +0.116 / +0.075 ns
     - +0.241 / +0.034 / +0.074 ns
   * - hold buffers, partition / top
     - 0.94% / 2.01%
     - 0.88% / 5.22%

What was not run: power at corners other than the typical one (the sign-off's
``[power]`` setting is that of 1.1), and glitch power, which a run without cell delays
does not give.
