SRAM access power in the sign-off
=================================

The sign-off's power analysis weighs each SRAM's clock-pin energy by the product of its
enable duties. The wrappers make MEN and the write or read enable one event, so the
analysis counts the frame banks of rxa_top at 7% of their access energy, the 1024x64 banks
at 23% and the capture buffer at 72%. The derivation in the plan (section SRAM access
power) gives each instance's access power from the typical Liberty's energy per write and
per read and the workload run's counts. Each configuration now adds what the analysis
leaves out, as ``[power] macro_mw``, and each power goal is raised by exactly that. These
runs judged the configurations on the layouts of release 1.6 (commit f21e7bf), which did
not change.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Result
   * - sram-access-1
     - ``make sram-access-runs``, counting testbench on the RTL of both tops
     - BENCH PASS in both, window 54.337 to 187.670 us
   * - pw-rxa_carrier-1
     - rxa_carrier, ``--only power,ir``
     - power 11.832 mW, not usable by the tops (below)
   * - pw-rxa_top-1, pw-rxa_top_b1k-1
     - the tops, ``--only power,ir``
     - 30.319 mW and 23.041 mW, the partitions counted as nothing
   * - pw-rxa_carrier-2
     - rxa_carrier, ``--only power,ir,lvs``
     - power 11.832 mW, IR 0.034% VDD and 0.028% VSS
   * - pw-rxa_top-2, pw-rxa_top_b1k-2
     - the tops, ``--only power,ir --record``
     - 77.648 mW and 70.370 mW, each partition at 11.83 mW
   * - pw-rxa_carrier-3
     - rxa_carrier, ``--only power --record``
     - 11.832 mW recorded

A top takes each partition's power from the newest report of the partition whose inputs
hold the partition's GDS, among the reports beside its own output folder and in
build/signoff. The power and IR checks do not read the GDS, so the first partition run
was passed over and the tops reported::

   note: the power of rxa_carrier is only what Liberty and power.macro_mw state, if anything,
   so power and IR drop are estimates
   figures: power_mw=23.041

With LVS in the partition run, which reads the GDS, both tops found it::

   note: each rxa_carrier counts with the 11.83 mW of its own run
   figures: power_mw=77.648

The top's IR script then gives every ``u_carrier`` instance 0.011832 W, and each frame bank
its analysed figure plus the configuration's share (``u_bank_c0_0`` 0.433 mW,
``u_store_c0`` 2.961 mW).

.. list-table:: Power at the bench's workload, typical corner
   :header-rows: 1

   * - Level
     - Release 1.6 sign-off (mW)
     - Added (mW)
     - Now (mW)
     - Goal before (mW)
     - Goal now (mW)
   * - rxa_carrier
     - 10.894
     - 0.938
     - 11.832
     - 13.24
     - 14.178
   * - rxa_top
     - 67.800
     - 9.848
     - 77.648
     - 70.0
     - 79.848
   * - rxa_top_b1k
     - 57.582
     - 12.788
     - 70.370
     - 62.0
     - 74.788

.. list-table:: Static IR drop at that power
   :header-rows: 1

   * - Level
     - Release 1.6 sign-off, VDD and VSS
     - Now, VDD and VSS
   * - rxa_carrier
     - 0.034%, 0.028%
     - 0.034%, 0.028%
   * - rxa_top
     - 0.206%, 0.236%
     - 0.207%, 0.237%
   * - rxa_top_b1k
     - 0.502%, 0.406%
     - 0.502%, 0.406%

The worst points stay where they were (a clock buffer of the capture buffer in the
partition, ``_3327__share1`` and a bank's clock leaf at rxa_top, the 1024x64 banks' clock
roots at the derivative), because each SRAM takes its current straight from the Metal5
straps over its supply pins.

The counting testbench and the analysis's activity were compared over the whole run.
They agree within 2% in each macro's total, and in the window every count equals the
schedule's rate. The counting run's window starts 520 ns later than the sign-off's
(53.817 us), since the project's simulator draws the bench's start-up spread
differently. The derivation's three checks were each seen to fail on a bad input: an
analysis figure raised by 10% at one bank (the split of the instance's power does not add
up), a window count three writes short at one 1024x64 bank (the schedule's rate), and a
configuration without the derived ``macro_mw``.

The goals were judged by ``--only power,placement,goals`` runs (goals-rxa_carrier-1,
goals-rxa_top-1, goals-rxa_top_b1k-1)::

   rxa_carrier pass power_mw 11.832 (at most 14.178)
   rxa_top pass power_mw 77.648 (at most 79.848)
   rxa_top_b1k pass power_mw 70.37 (at most 74.788)

Both tops' goal checks end in an error on the throughput goal
(``bench_out_sets_per_kcycle``), which needs the bench that these runs left out. The die
area goals pass at every level.

The analysis averages the whole workload run, because no configuration sets a window. A
trial judged the power over the bench's window alone (win-rxa_carrier-1, win-rxa_top-1,
win-rxa_top_b1k-1, ``--only power``), each with a configuration in build/ that holds the
level's configuration with ``[power] from_ns = "workload_start_ns"`` and ``to_ns =
"workload_end_ns"`` in place of ``macro_mw``. Its activity gives every SRAM exactly the
schedule's rates (3.840, 15.360 and 61.44 million writes and reads a second), which
confirms that an enable's duty times the clock's edges counts the accesses. The access
power that the analysis leaves out there was derived as above and added by hand.

.. list-table:: Power over the bench's workload window, typical corner (trial)
   :header-rows: 1

   * - Level
     - Analysis alone (mW)
     - Access left out (mW)
     - With access (mW)
     - Goal (mW)
   * - rxa_carrier
     - 11.811
     - 0.790
     - 12.600
     - 14.178
   * - rxa_top
     - 71.675
     - 6.468 + 4 x 0.790
     - 81.299
     - 79.848
   * - rxa_top_b1k
     - 61.682
     - 9.455 + 4 x 0.790
     - 74.294
     - 74.788

The tops' rows count each partition at its window figure (the trial's top runs took the
partition's whole-run 11.83 mW, which was taken out again). Over the window rxa_top would
miss its goal by 1.45 mW, and its analysis alone already reads 71.68 mW against the 70.0 mW
of the goal before the raise.

Not run: a whole sign-off of any level with the new configurations, the project's own IR
check that adds the levels, and IR drop at the window's power.
