Power over the workload window
==============================

Release 1.7 signed off the power averaged over the whole workload run, reset,
configuration and the carriers' lock included. From release 1.8 every level averages the
bench's workload window instead (``[power] from_ns = "workload_start_ns"`` and ``to_ns =
"workload_end_ns"``), which is continuous operation with all four carriers live. These runs
give the window's figures of release 1.7's layouts (commit 471a9b8, DEF and GDS byte for byte
the release's) as the baseline of that change. The breakdown by level, unit and kind, the
launch clocks of the frame banks and the largest items of each top stand in the generated
record Power of release 1.7 over the workload window.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Result
   * - base18-pre
     - every level, ``--only power``, the window with release 1.7's ``macro_mw``
     - the window's activity, from which each ``macro_mw`` was derived again
   * - base18-rxa_carrier
     - whole sign-off, the window and the new ``macro_mw``
     - 12.601 mW, every check passes except record
   * - base18-rxa_top
     - ``--only power,ir,goals``
     - 81.297 mW, the power goal fails
   * - base18-rxa_top_b1k
     - ``--only power,ir,goals``
     - 74.180 mW, the power goal passes

The access power that the analysis leaves out was derived on the window with ``make
sram-access`` (the plan, section SRAM access power). Every SRAM takes exactly the schedule's
rates in the window, in the analysis's activity and in the counting run alike, so each
level's instances leave out the same figure:

=============  ==================================  =====================  ==================
Level          Macro                               Whole run, 1.7 (mW)    Window (mW)
=============  ==================================  =====================  ==================
rxa_carrier    ``RM_IHPSG13_2P_256x32_c2_bm_bist``                 0.938               0.790
rxa_top        ``RM_IHPSG13_1P_256x64_c2_bm_bist``                 0.381               0.404
rxa_top_b1k    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``                2.259               2.364
=============  ==================================  =====================  ==================

The capture buffer's figure falls because its write port, written in every rx_clk cycle of
the window, is weighed at all of its writes there. The tops took each partition at its window figure::

   note: activity is counted from 53817 to 187150 ns of the run's 187150
   note: each rxa_carrier counts with the 12.6 mW of its own run
   figures: power_mw=81.297

Results
-------

===============  =====================  ===========  ===========  ==============
Level            Whole run, release-10  Window       Goal         Window margin
===============  =====================  ===========  ===========  ==============
``rxa_carrier``  11.832 mW              12.601 mW    14.178 mW    1.577 mW
``rxa_top``      77.648 mW              81.297 mW    79.848 mW    -1.449 mW
``rxa_top_b1k``  70.257 mW              74.180 mW    74.788 mW    0.608 mW
===============  =====================  ===========  ===========  ==============

The goals keep the values set in release 1.7 on the whole run, so the window is the
stricter basis. The goal check of the top reads::

   fail power_mw: 81.297 (at most 79.848)

The frame banks' launch side (the launch mux, the tree below it to the 75 input registers,
and each bank's own hook, pad and inverter cells) draws 7.27 mW at rxa_top and 2.17 mW at
the derivative. It runs free, so the window and the whole run give the same figure, and it
is 23.5% of rxa_top's own 30.89 mW.

The project's IR sum (``make ir-drop-sum`` on these runs) now reads the power basis of each
run and fails on a run over the whole workload run or a top that counted its partitions at
another figure. On the window runs it read 12.601 mW for the partition and 81.297 mW and
74.180 mW for the tops, each partition at 12.60 mW, over 53.817 to 187.150 us::

   PASS  IR drop VDD summed 0.242% (limit 3%): rxa_carrier 0.425 mV (0.035%) + rxa_top 2.480 mV (0.207%)
   PASS  IR drop VSS summed 0.266% (limit 3%): rxa_carrier 0.354 mV (0.030%) + rxa_top 2.840 mV (0.237%)
   PASS  IR drop VDD summed 0.482% (limit 3%): rxa_carrier 0.425 mV (0.035%) + rxa_top_b1k 5.360 mV (0.447%)
   PASS  IR drop VSS summed 0.428% (limit 3%): rxa_carrier 0.354 mV (0.030%) + rxa_top_b1k 4.780 mV (0.398%)

The top's worst points stay where they were, and its drops do not move at the third digit.

Failed or not run
-----------------

- base18-rxa_carrier fails its record check alone (``power_mw: 12.601, recorded as
  11.832``), because runs/signoff.csv still holds the whole-run figure. A run with
  ``--record`` on the release layouts writes the new one. No ``--record`` was run here.
- rxa_top misses its power goal by 1.449 mW over the window on release 1.7's layouts.
- The tops' goal checks end in errors on the throughput and die area goals, which need the
  bench and placement checks that these runs left out.
- No whole sign-off of either top was run with the new configurations, and neither was
  the full set of the project's own checks. The broken-input cases of the IR sum and of the
  SRAM access derivation were run on their own, and each was caught.
- The lock check reads not applicable in the work tree, which has no lock folder beside it.
  The limit files and the locked sources are unchanged against it.
