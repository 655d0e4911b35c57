Sign-off of release 1.6 in the checkout
=======================================

These runs judged the candidate of release 1.6 in the checkout before its release
commit: the partition rebuilt from release 1.5's frozen RTL and scripts, ``rxa_top`` laid
out again from ``rtl/`` with ECO 2 in it, and the derivative ``rxa_top_b1k`` after its
hold-buffer fix (b1k-hold-3). The layouts are those of commit f21e7bf.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - carrier-signoff-15
     - rxa_carrier, final.def and GDS byte-equal to release 1.5's
     - SIGNOFF PASS, 30 checks (record compared: 18 of 18)
   * - top-signoff-16, ``--record``
     - rxa_top
     - SIGNOFF PASS, 30 checks
   * - b1k-signoff-1, ``--record``
     - rxa_top_b1k
     - SIGNOFF PASS, 30 checks
   * - own-16a, own-b1k-16a
     - ``make signoff-own``, ``make signoff-own-b1k``
     - every check passed, after the derivative's four-state broken-input case was
       moved to the write-data registers (below)

From b1k-signoff-1::

    PASS  slack        48 of 48 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 851 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 924 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rxa_top_b1k: 30 passed; not applicable: frozen, rebuilt, faults, record
    goals power_mw 57.582 (at most 62)
    goals die_area_um2 4.532e+06 (at most 4.8e+06)
    ir drop/VDD 0.50183 % (at most 1.5), 6.02 mV at clkbuf_0_u_store_c1_u_sram__001_

From top-signoff-16::

    setup/func/slow_1p08V_125C  0.30141 ns, u_ref_timer/ref_time[2] to u_bank_reader_c1_0/read_enable[1]
    hold/func/fast_1p32V_m40C   0.091116 ns, u_out_stage/out_data[3] to u_out_stage/skid_data[7]
    hold/shift/fast_1p32V_m40C  0.087815 ns, u_bank_writer_c0_0/odd_q[12] to u_bank_c0_0/u_sram/wdata_q[44]
    SIGNOFF PASS rxa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Before these, two sign-off runs of the derivative failed. b1k-16a (on the layout before
the hold fix) failed its mutants: the derivative's second bench bound a record of each
partition's sample stream to ``rxa_carrier``, which the mutant runs' flat netlist does
not hold, so the run without a mutant failed. The bank checks now leave the written data
unjudged where no record binds, and keep checking the schedule and addresses
(so-b1k-mut: 26 of 30). The derivative's own broken-input case for the four-state run
tied off the write-data gate that the plan's review had removed from the wrapper, so
``make signoff-sim-faults-b1k`` could not apply it; the case now leaves the write-data
registers unloaded, and the four-state run fails on it as it must.

``rxa_top``'s first sign-off runs on its new layout failed the slow corner's slew on a
bank reader's net (2.59 to 3.26 ns against 2.507 ns) and, once, setup by 0.049 ns on a
Gray copy's path. The flow's extraction took a tenth of the technology LEF's cut
resistances, so its ECO saw both as met. With the LEF's resistances the ECO mended them
(so-top-t3: slack, electrical and clocks pass, hold buffers 2.30%).
