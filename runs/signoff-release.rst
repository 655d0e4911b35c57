Sign-off for releases 1.0 to 1.6
================================

This record covers the whole sign-off of both levels on top-route-46 (the layouts of
commit 312c5fa, unchanged to the release commit) and the release run that followed it.
You repeat the first with::

    make layout
    make signoff-runs SIGNOFF_FLAGS=--record
    make signoff-own

Recorded run (carrier-signoff-5, top-signoff-6)
-----------------------------------------------

The partition's layout is bit for bit that of 09a3edd. The run of each level, with
``--record``, took about 10 minutes for the partition and 40 minutes for the top,
31 of them in DRC, with other work on the machine:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lvs          11 of 11 items passed, 432 s
   OPEN  mutants      1 of 2 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1884 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN rxa_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The mutants of the top read ``fail all: 80 % (at least 85), 24 of 30 caught (2 others
proved equivalent)``. The project's own checks (``make signoff-own-sta``) all passed on
these layouts but the skew within the test clock in shift mode:

.. code-block:: text

   FAIL  skew within scan_clk hold   0.783 ns over 11714 endpoints, worst u_cfg_port/offset to u_align_ctrl/lane_delay (limit 0.7 ns, 7 clock-generation endpoints left out)
   PASS  IR drop VDD summed 0.283% (limit 3%): rxa_carrier 0.447 mV (0.037%) + rxa_top 2.950 mV (0.246%)
   PASS  IR drop VSS summed 0.337% (limit 3%): rxa_carrier 0.448 mV (0.037%) + rxa_top 3.600 mV (0.300%)

==============================================  ================  ================
Figure (sign-off)                               ``rxa_carrier``   ``rxa_top``
==============================================  ================  ================
setup WNS, slow, func (ns)                      +2.027            +0.325
hold WNS, fast, func (ns)                       +0.071            +0.098
setup WNS, slow, shift (ns)                     +11.890           +7.302
hold WNS, fast, shift (ns)                      +0.055            +0.098
IR drop, VDD and VSS (share of 1.5% each)       0.037%, 0.037%    0.246%, 0.300%
DRC markers                                     0                 0
placed cells, no fill                           18,994            24,022
cell area (um2)                                 265,577           442,436
coverage, lines and branches                    100%, 100%        100%, 100%
mutants, all modules and control                27 of 30,         24 of 30,
                                                15 of 20          16 of 20
==============================================  ================  ================

Against top-signoff-3 (09a3edd) the top's setup WNS fell from +0.395 to +0.325 ns, at
the reference time into ``u_bank_writer_c3_1/odd_q[8]``, its hold WNS went from +0.101
to +0.098 ns, and its cell area fell by 2.9%, mostly the shift-mode ECO's hold cells.
top-signoff-5, on top-route-41, had given +0.468 ns and +0.108 ns with the same checks
passed.

Open
----

``rxa_top:mutants`` stays open at 24 of 30 against 26, and at 20 of 30 for the design's
own bench, which a release counts. ``clock-skew-shift`` stays open at 0.783 ns.
``signoff/pending`` gives the reasons.

Release run (release-1)
-----------------------

``make signoff`` in a fresh clone of the release commit 9dc4e0b, with an empty build
folder, took 50 minutes beside other work. Both levels' final DEFs came out bit for bit
equal to those of the recorded run above, and the record check passed at both levels,
so the results equal the recorded figures and the README's within the sign-off's
tolerance:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN rxa_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   FAIL  skew within scan_clk hold   0.783 ns over 11714 endpoints, worst u_cfg_port/offset to u_align_ctrl/lane_delay (limit 0.7 ns, 7 clock-generation endpoints left out)
   scan shift: PASS at both levels
   fourstate: PASS at both levels
   recovery: PASS
   own sign-off faults: every case caught
   signoff: some steps failed

The lock check does not apply in a clone that stands alone. Every own check passed
but ``clock-skew-shift``, the listed miss, and every broken-input case failed as it
must.

``signoff run --release`` on the same layouts in the working build, one level after
the other:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1115 s
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release the second bench does not count, so the top's mutants read 21 of 30 by
the design's own bench, and the open item fails.

Release 1.1
-----------

Release 1.1 takes the layouts of commit 0a29b6a (carrier-route-4 and top-route-48),
which the release commit 26c9ad8 leaves unchanged. carrier-signoff-6 and top-signoff-7
are the recorded runs of these layouts (``runs/runs.csv``). A first clean-clone run on
commit 2b3ab7d (release-2) passed every step with 24 of 30 mutants. The bench then
gained the ``out_frame`` check and the own checks the mutant proofs, and the release
commit 26c9ad8 was run again.

``make signoff`` in a fresh clone of 26c9ad8 (release-3), with an empty build folder,
took 41 minutes beside other work. Both levels' final DEFs and GDS came out bit for bit
equal to those of the recorded runs, and the record check passed at both levels:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN rxa_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   scan shift: PASS at both levels
   fourstate: PASS at both levels
   own sign-off faults: every case caught
   mutant proofs: every survivor proved
   signoff: every step passed

Every own check passed, ``clock-skew-shift`` and the mutant proofs among them, and
every broken-input case failed as it must. ``signoff run --release`` on the same
layouts in the working build, at commit 26c9ad8 (release-3-bars):

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 888 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top's mutants are the one open item: 25 of 30 with the second bench and 22 of 30
at a release, where the design's own bench alone counts.

Release 1.2
-----------

Release 1.2 takes the layouts of commit 3c6b4b1 (carrier-route-5 and top-route-50), built by
a clean clone's ``make signoff`` (release-4-pre). That run failed four steps, each fixed
without touching a netlist or a layout before the recorded runs:

* The top's gate-level runs from a random start fired the partition's RTL checks at time
  0, before the reset had acted (``mu stage 4 changed while its clock was off``, then
  ``capture buffer overflow while the loop is locked``). The checks are now armed at the
  first clock edge in reset, in simulation only; the netlists are the same byte for byte.
* The partition's mutants were 25 of 30 until its second bench was added.
* The own checks' slow-tree case expected clk_div4's insertion delay to fail, which now
  stays 7 ps under the limit while clk_ref's fails. The case takes any family clock.
* The mutant proofs still named the survivors of 1.1.

The recorded runs, ``signoff run --record`` on those layouts at commit 2e4094f
(carrier-signoff-7, top-signoff-8), and the release runs on the same build
(release-4-pre-bars):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 483 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rxa_carrier: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  power        7 of 7 items passed, 218 s
   PASS  gatesim      24 of 24 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rxa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

   --release:
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rxa_carrier (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

==============================================  ================  ================
Figure (sign-off)                               ``rxa_carrier``   ``rxa_top``
==============================================  ================  ================
setup WNS, slow, func (ns)                      +1.954            +0.448
hold WNS, fast, func (ns)                       +0.082            +0.095
setup WNS, slow, shift (ns)                     +12.257           +1.464
hold WNS, fast, shift (ns)                      +0.074            +0.073
power at the workload, typical (mW)             10.707            66.047
IR drop, VDD and VSS (share of 1.5% each)       0.033%, 0.030%    0.195%, 0.226%
DRC markers                                     0                 0
cell area (um2)                                 257,013           424,297
coverage, lines and branches                    100%, 100%        100%, 100%
mutants, all modules and control                27 of 30,         27 of 30,
                                                18 of 20          16 of 20
==============================================  ================  ================

The top's shift-mode setup fell from +8.855 to +1.464 ns. Its worst path is the recovery
from ``rst_n``, which in shift mode passes the bypassed synchronizers, into the clock-gated
``u_out_stage/drops``. The top's function-mode setup rose from +0.137 to +0.448 ns with
the repeater sizing. The partition's power is read by the top from the partition's own run.

Release run (release-4)
~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of the release commit b98e48c ran ``make signoff`` in 38 minutes. Both
final DEFs and the top's GDS came out byte for byte those of release-4-pre, the record
check passed 18 of 18 at both levels, and every step passed:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own sign-off checks: PASS
   signoff: every step passed

``signoff run --release`` on that build (release-4-bars) fails at both levels on the mutants
alone, by the design's own bench, with the record passing 18 of 18:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rxa_carrier (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

Release 1.3
-----------

Release 1.3 keeps the partition and the top of release 1.2 and adds the ECO's patched top
(``runs/eco1.rst``), judged by its own configuration, ``signoff/rxa_top_eco1.toml``. The
recorded runs on the release's layouts are carrier-signoff-8, top-signoff-9 and
eco1-signoff-1 (``--record``, which wrote the ECO's row of ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       7 of 7 items passed, 84 s
   PASS  goals        ... cells_added 123 (at most 145), cells_moved 0 (at most 0), nets_rerouted 552 (at most 600)
   SIGNOFF PASS rxa_top_eco1: 31 passed; not applicable: rebuilt, faults, record

==============================================  ================  ================
Figure (sign-off)                               ``rxa_top`` 1.2   ``rxa_top_eco1``
==============================================  ================  ================
setup WNS, slow, func (ns)                      +0.448            +0.419
hold WNS, fast, func (ns)                       +0.095            +0.082
setup WNS, slow, shift (ns)                     +1.464            +0.331
hold WNS, fast, shift (ns)                      +0.073            +0.072
power at the workload, typical (mW)             66.047            66.181
clock power (mW)                                12.509            12.589
cell area (um2)                                 424,297           425,662
placed cells                                    18,361            18,447
mutants, all and control (with second bench)    27 of 30,         27 of 30,
                                                16 of 20          16 of 20
==============================================  ================  ================

The patched top's shift-mode setup is the ``scan_en`` tree into partition 3, whose nets
gained the new registers' scan enables; release 1.2's was the recovery from ``rst_n``.

Release runs (release-6, release-6-bars)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of the release commit 142848d ran ``make signoff`` in 69 minutes. The
partition's and the top's final DEFs and GDS of release 1.2 came out byte for byte those of
release-4 (SHA-256 ``b3f1545f...`` and ``ba39e344...`` for the DEFs), and the patched top's
DEF, GDS and netlist byte for byte those of eco1-signoff-1. Every step passed, the own
checks of both tops, the mutant proofs, the ECO's bench faults and both port comparisons
included:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rxa_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   own sign-off checks: PASS
   own checks of the patched top: PASS
   PORT COMPARE PASS
   signoff: every step passed

The lock check has nothing to compare in a clone outside the project's workspace, so it
reads not applicable there; the runs in the checkout pass it.

``signoff run --release`` at each configuration on the build of the release commit
142848d (release-6-bars), with the record passing at each:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The partition's release passes with its overflow run (``runs/mutants-release.rst``). The
top and the ECO's configuration draw the same thirty mutants (the draw follows each
expression's own text, and the ECO's new logic drew none), and the same six survive by
the design's own bench: 1, 2, 7, 19, 20 and 22. The replay of each survivor in every run
of the bench found no output changed by 1, 2, 7, 19 and 20, and 22 changes the outputs
only within what the specification allows; the top's list holds the twelve runs that the
command takes, so no run can be added for them (``tb/README.rst``, Survivors at a
release). This is the listed shortfall of the release.

Release 1.4
-----------

Release 1.4 lays out both levels again at 56% (``runs/layout-1.4.rst``). The partition
is carrier-56-4 and the top top-56-7; ``make handoff`` rebuilt both from the committed
scripts byte for byte (DEF and GDS) before the hand-off views were written.

The first whole run of the top (top-signoff-10) passed every check but ``record``, whose
die, core and cell areas had moved with the outline, and ``levels``, because the
partition's run of the same outline had not been recorded yet. The partition's run with
``--record`` (carrier-signoff-9) passed. The top's run with ``--record``
(top-signoff-11) started while the partition's own run (carrier-signoff-10) was emptying
and refilling its folder, so it read no partition power (23.7 mW for the block),
could not run LVS against the partition's run and failed ``levels``; its record was
overwritten by the next run. Run the partition's sign-off to its end before the top's.

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1241 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxa_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals now hold each level's die area to its outline at 56% (577,353 and
5,527,984 um2) beside the power goals.

==============================================  ================  ================
Figure (sign-off)                               ``rxa_carrier``   ``rxa_top``
==============================================  ================  ================
setup WNS, slow, func (ns)                      +2.042            +0.318
hold WNS, fast, func (ns)                       +0.102            +0.062
setup WNS, slow, shift (ns)                     +13.067           +0.788
hold WNS, fast, shift (ns)                      +0.095            +0.057
power at the workload, typical (mW)             10.831            67.004
die area (um2)                                  577,353           5,527,983
cell area (um2)                                 260,033           415,075
DRC markers                                     0                 0
==============================================  ================  ================

The project's own checks (``make signoff-own-sta`` and the simulations of
``make signoff-own``) all passed on these layouts, among them::

   PASS  IR drop VDD summed 0.267% (limit 3%): rxa_carrier 0.418 mV (0.035%) + rxa_top 2.790 mV (0.232%)
   PASS  IR drop VSS summed 0.309% (limit 3%): rxa_carrier 0.382 mV (0.032%) + rxa_top 3.330 mV (0.278%)
   PASS  rxa_top hold buffers 1.86% of standard-cell area (project's goal at most 2.5%)

``signoff run --release`` on the same build (release14-bars) passed at the partition,
27 of 30 mutants by the design's bench, and failed at the top on the mutants and on the
record, which the top's recorded run had not yet written::

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, rebuilt, faults

The top's release run again on the build of the release commit 29229a8, with its record
written (release14-bars-2), fails on the mutants alone::

   PASS  record       18 of 18 items passed, 0 s
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top draws the same thirty mutants as release 1.3 and the same six survive by the
design's own bench (1, 2, 7, 19, 20 and 22), which is the listed shortfall of the
release.

Release run (release-7)
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of the release commit 29229a8, with an empty build
folder, took 41 minutes beside other work. Both levels' final DEFs and GDS came out byte
for byte equal to those of top-56-7 and carrier-56-4, signed off above, and every step
passed:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own sign-off checks: PASS
   signoff: every step passed

The lock check has nothing to compare in a clone outside the project's workspace, so it
reads not applicable there; the runs in the checkout pass it. CI (``env HOME= bash
.ci/run``) in a fresh clone of the same commit passed in 18.2 minutes.

Release 1.5
-----------

Release 1.5's base is spares-6 (``runs/spares-1.5.rst``) and its patched top eco2-2 on it
(``runs/eco2.rst``). The runs that recorded the figures, with ``--record``, passed at each
configuration (carrier-signoff-14, top-signoff-15 and eco2-signoff-3):

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rxa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  frozen       11 of 11 items passed
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS rxa_top_eco2: 31 passed; not applicable: rebuilt, faults, record

The ECO's ``[frozen]`` figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved``
0, ``cells_resized`` 0 and ``nets_rerouted`` 15, against goals of 0, 0, 0, 0 and 20.

==============================================  ================  ================  ================
Figure (sign-off)                               ``rxa_carrier``   ``rxa_top``       ``rxa_top_eco2``
==============================================  ================  ================  ================
setup WNS, slow, func (ns)                      +2.069            +0.655            +0.655
hold WNS, fast, func (ns)                       +0.063            +0.048            +0.048
setup WNS, slow, shift (ns)                     +13.093           +0.901            +0.901
hold WNS, fast, shift (ns)                      +0.063            +0.054            +0.054
power at the workload, typical (mW)             10.894            68.023            68.023
cell area (um2)                                 265,233           437,800           437,800
DRC markers                                     0                 0                 0
==============================================  ================  ================  ================

The project's own checks passed on the base (``make signoff-own``) and on the patched top
(``make signoff-own-eco``), among them::

   PASS   func  fast  hold  clk_div2          0.087      0.000  u_carrier3/u_farrow_interp/smp_valid$_DFF_PN0_/D
   PASS   shift fast  hold  scan_clk          0.056      0.000  u_out_stage/skid_data[77]$_DFF_P_/SCD
   PASS  skew clk_div2 to clk_ref  hold   0.498 ns over 1116 endpoints
   PASS  IR drop VDD summed 0.232% (limit 3%): rxa_carrier 0.408 mV (0.034%) + rxa_top 2.370 mV (0.198%)
   PASS  IR drop VSS summed 0.247% (limit 3%): rxa_carrier 0.337 mV (0.028%) + rxa_top 2.630 mV (0.219%)
   PASS  rxa_top hold buffers 1.80% of standard-cell area (project's goal at most 2.5%)
   PASS  spares in use by the ECO: 5 of 5 listed, left out of the checks below

``signoff run --release`` at each configuration on the checkout's build of the release
commit dac9d4d, whose layouts are those of the recorded runs (release15-bars), with the
record passing at each (18 of 18):

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top_eco2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The top and the ECO's configuration draw the thirty mutants of releases 1.3 and 1.4, and
the same six survive by the design's own bench (1, 2, 7, 19, 20 and 22), none in logic
that the ECO changes. This is the listed shortfall of the release.

Release run (release-8)
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of the release commit dac9d4d, with an empty build
folder, took 72 minutes beside other work. It built the base of both levels, the ECO on
the base's routed top and every hand-off, then signed off all three configurations and
ran the project's own checks on the base and on the patched top. The final DEFs and GDS
of both levels and of the patched top came out byte for byte equal to those signed off
above, and every step passed:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rxa_top_eco2: 31 passed; not applicable: lock, rebuilt, faults
   own sign-off checks: PASS
   own checks of the patched top: PASS
   signoff: every step passed

The lock check has nothing to compare in a clone outside the project's workspace, so it
reads not applicable there; the runs in the checkout pass it. CI (``env HOME= bash
.ci/run``) in a fresh clone of the same commit passed in 20.7 minutes. A CI run before
it, with all three configurations' mutants, took 29.9 minutes under load, so the patched
copy's mutants run at sign-off and at a release only.

Release 1.6
-----------

Release 1.6's commit is c9ad74a. It holds the partition of release 1.5, ``rxa_top`` laid
out again from its RTL with ECO 2 in it, and the derivative ``rxa_top_b1k``; their
sign-off in the checkout is recorded in ``runs/signoff-1.6.rst`` (top-signoff-16 and
b1k-signoff-1 with ``--record``).

Release run (release-9)
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of c9ad74a, with an empty build folder, took 63
minutes beside other work. It built the three levels and every hand-off (48 files and the
three spare tables), signed off all three configurations and ran the project's own
checks of the partition and ``rxa_top`` and of the derivative. The final DEF and GDS of
each level came out byte for byte equal to those signed off in the checkout, and the
partition's to release 1.5's. Every step passed:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rxa_top_b1k: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own sign-off checks: PASS
   own checks of rxa_top_b1k: PASS
   signoff: every step passed

As before, the lock check reads not applicable in a clone outside the workspace; the runs
in the checkout pass it. CI (``env HOME= bash .ci/run``) in a fresh clone of c9ad74a
passed in 20.8 minutes (ci-16b), with the derivative's lock, design, bench and coverage
and without its mutants.

Release bars (rel16-bars)
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the checkout's build of the same layouts:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL rxa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rxa_top_b1k (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Both tops fail on the mutants alone, which a release counts by the design's own (locked)
bench: ``rxa_top`` keeps release 1.5's six survivors (1, 2, 7, 19, 20 and 22) and
``rxa_top_b1k`` five (1, 2, 7, 20 and 30). The record passes at each (18 and 19 items).
``tb/README.rst`` (Survivors at a release) gives their analysis.


Release 1.7
-----------

Release 1.7's commit is 471a9b8. It holds release 1.6's RTL at every level, the bench with
the new checks of ``runs/mutants-16.rst`` and ``tb/README.rst``, the SRAM access power in
each configuration's power (``runs/power-sram-access.rst``), and the derivative laid out
again with rxa_top's scan-input constraints (``runs/b1k-scan-inputs.rst``).

Release run (release-10)
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 471a9b8, with an empty build folder, took
63 minutes beside CI and the release bars. The final DEF and GDS of each level
came out byte for byte equal to the checkout's, and those of the partition and of
``rxa_top`` to release 1.6's (release-9). Every step passed:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rxa_top_b1k: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own sign-off checks: PASS
   own checks of rxa_top_b1k: PASS
   signoff: every step passed

Its sign-off of ``rxa_top``, which counts the second bench too, caught 28 of 30 mutants, and
the partition's 27 of 30. The own checks give the summed IR drop at the new power::

   PASS  IR drop VDD summed 0.241% (limit 3%): rxa_carrier 0.408 mV (0.034%) + rxa_top 2.480 mV (0.207%)
   PASS  IR drop VSS summed 0.265% (limit 3%): rxa_carrier 0.337 mV (0.028%) + rxa_top 2.840 mV (0.237%)
   PASS  IR drop VDD summed 0.482% (limit 3%): rxa_carrier 0.408 mV (0.034%) + rxa_top_b1k 5.380 mV (0.448%)
   PASS  IR drop VSS summed 0.427% (limit 3%): rxa_carrier 0.337 mV (0.028%) + rxa_top_b1k 4.790 mV (0.399%)

The lock check reads not applicable in a clone outside the workspace; the runs in the
checkout pass it. CI (``env HOME= bash .ci/run``) in a fresh clone of 471a9b8 passed in
24.5 minutes (ci-17), beside the release run and the release bars, and in 21.6 minutes
alone on commit 21fc4f3 (ci-17b), which changes documents and records only; release 1.6's
took 20.8 minutes.

Release bars (rel17b)
~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the checkout's build of the same layouts passes at every
level, the mutants counted by the design's own bench alone:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 652 s
   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 955 s
   SIGNOFF PASS rxa_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed, 726 s
   SIGNOFF PASS rxa_top_b1k: 31 passed; not applicable: frozen, rebuilt, faults

=================  ==========================  ==========================  ================
Level              all draw                    control draw                survivors
=================  ==========================  ==========================  ================
``rxa_carrier``    27 of 30 (1 proved equal)   18 of 20                    4, 12, 30
``rxa_top``        27 of 30                    16 of 20                    1, 2, 20
``rxa_top_b1k``    27 of 30                    18 of 20                    1, 2, 30
=================  ==========================  ==========================  ================

The record passes at each level (18, 18 and 19 items). The derivative's record was then
written in a run of its own on the same build (rel17b-b1k-record), since a release run
compares with the record and cannot write it.

Release 1.10
------------

Release 1.10's layouts are those of commit 9b1c7b7. It lays out ``rxa_top`` again with its
shift-mode hold repaired to 0.05 ns and the ECO's route repair (``runs/top-shift-hold-margin.rst``);
the partition and the derivative are release 1.9's, and no RTL changed.

Release run (release-13)
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 9b1c7b7, with an empty build folder,
took 87 minutes beside the release bars. ``rxa_top``'s final DEF, GDS and netlist came out byte
for byte equal to the checkout's (top-try2), and the partition's and the derivative's DEF equal
to those of a clean clone of 4cb7576 (rel43). Every level signed off and every own check of both
tops passed:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rxa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS rxa_top_b1k: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  rxa_top hold buffers 463 cells, 6392 um2 of 446344 um2 standard-cell area: 1.43% (specification's limit under 10%)
   PASS  rxa_top hold buffers 1.43% of standard-cell area (project's goal at most 2.5%)
   PASS  rxa_top: 10 ends within 0.050 ns, largest difference 0.001 ns
   own sign-off checks: PASS
   own checks of rxa_top_b1k: PASS
   signoff: every step passed

The record check reads not applicable under ``--record``, which wrote this run's figures to
``runs/signoff.csv``; the lock check reads not applicable in a clone outside the workspace. The
own checks give the summed IR drop at the window's power::

   PASS  IR drop VDD summed 0.214% (limit 3%): rxa_carrier 0.411 mV (0.034%) + rxa_top 2.160 mV (0.180%)
   PASS  IR drop VSS summed 0.209% (limit 3%): rxa_carrier 0.359 mV (0.030%) + rxa_top 2.150 mV (0.179%)

``rxa_top``'s bank read into its read registers, which ``make signoff`` does not run at that
level, was run in the checkout on the same layout (``make bank-read-path``)::

   PASS  bank read setup at slow: worst slack 1.347 ns, u_bank_c0_2/u_sram/u_macro to u_bank_c0_2/read_data[3]$_DFF_P_
   PASS  bank read hold at fast: worst slack 1.666 ns, u_bank_c1_3/u_sram/u_macro to u_bank_c1_3/read_data[31]$_DFF_P_

The clone at 9b1c7b7 runs ``make bench-faults`` without the case
``tests/cases/bench_frame_time_high_reset.patch`` of commit e15a06d, which changes no layout;
the checkout ran the bench faults with it, and every broken copy failed where it must. CI
(``env HOME= bash .ci/run``) in a fresh clone of e15a06d passed in 39.6 minutes (ci-43).

Release bars (rel110)
~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the checkout's build of the same layouts passes at every level,
the mutants counted by the design's own bench alone, and the record passes at each:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 572 s
   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1030 s
   SIGNOFF PASS rxa_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed, 707 s
   SIGNOFF PASS rxa_top_b1k: 31 passed; not applicable: frozen, rebuilt, faults

=================  ==========================  ==========================  ====================
Level              all draw                    control draw                survivors
=================  ==========================  ==========================  ====================
``rxa_carrier``    27 of 30                    18 of 20                    2, 13, 31; 93, 97
``rxa_top``        26 of 30                    15 of 20                    1, 2, 15, 18; 92, 95,
                                                                           98, 100, 104
``rxa_top_b1k``    27 of 30                    17 of 20                    2, 3, 23; 96, 98, 107
=================  ==========================  ==========================  ====================

A first ``rxa_top`` release run on the checkout's build failed its DRC check because that
build's GDS was still ``top-try1``'s while its DEF was ``top-try2``'s; it was stopped, the GDS
written again (equal to release-13's) and the run repeated as above.

The recorded figures of release-13 (``runs/signoff.csv``):

.. code-block:: text

   rxa_carrier  power_mw=12.3594 setup_slack_ns=1.97553 hold_slack_ns=0.07225
   rxa_top      power_mw=69.5725 setup_slack_ns=0.540364 hold_slack_ns=0.05167 cell_area_um2=446344
   rxa_top_b1k  power_mw=71.9762 setup_slack_ns=0.425041 hold_slack_ns=0.050014 cell_area_um2=239744

Release 1.9
-----------

Release 1.9's commit is a77ec93. It repairs the partition's RTL and its checks and lays out
all three levels again (``runs/partition-repairs.rst``); the tops' synthesized netlists are
release 1.8's.

Release run (release-12)
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of a77ec93, with an empty build folder, took 68 minutes
beside the release bars. The final DEF and GDS of each level came out byte for byte equal to
the checkout's. Every level signed off, every own check of the derivative passed, and every
own check of ``rxa_top`` but its hold-buffer share, so make ended with ``signoff: some steps
failed``:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rxa_top_b1k: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FAIL  rxa_top hold buffers 2.61% of standard-cell area (project's goal at most 2.5%)
   own checks of rxa_top_b1k: PASS
   signoff: some steps failed

``rxa_top``'s hold-buffer share is a listed miss (run record Partition repairs: layouts and
sign-off); every other own check of it passed. The own checks give the summed IR drop at the
window's power::

   PASS  IR drop VDD summed 0.216% (limit 3%): rxa_carrier 0.411 mV (0.034%) + rxa_top 2.180 mV (0.182%)
   PASS  IR drop VSS summed 0.207% (limit 3%): rxa_carrier 0.359 mV (0.030%) + rxa_top 2.130 mV (0.177%)
   PASS  IR drop VDD summed 0.419% (limit 3%): rxa_carrier 0.411 mV (0.034%) + rxa_top_b1k 4.620 mV (0.385%)
   PASS  IR drop VSS summed 0.414% (limit 3%): rxa_carrier 0.359 mV (0.030%) + rxa_top_b1k 4.610 mV (0.384%)

The lock check reads not applicable in a clone outside the workspace; the runs in the
checkout pass it. CI (``env HOME= bash .ci/run``) in a fresh clone of a77ec93 passed in
27.9 minutes (ci-19), beside the release run and the release bars.

Release bars (rel19b)
~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the checkout's build of the same layouts passes at every
level, the mutants counted by the design's own bench alone, and the record passes at each:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 551 s
   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 926 s
   SIGNOFF PASS rxa_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed, 685 s
   SIGNOFF PASS rxa_top_b1k: 31 passed; not applicable: frozen, rebuilt, faults

=================  ==========================  ==========================  ====================
Level              all draw                    control draw                survivors
=================  ==========================  ==========================  ====================
``rxa_carrier``    27 of 30                    18 of 20                    2, 13, 31; 93, 97
``rxa_top``        26 of 30                    15 of 20                    1, 2, 15, 18; 92, 95,
                                                                           98, 100, 104
``rxa_top_b1k``    27 of 30                    17 of 20                    2, 3, 23; 96, 98, 107
=================  ==========================  ==========================  ====================

The figures of these layouts were written to ``runs/signoff.csv`` by the checkout's
sign-off runs so19-rxa_carrier, so19-rxa_top and so19-rxa_top_b1k with ``--record``, each
of which passed (29, 30 and 30 checks):

.. code-block:: text

   rxa_carrier  power_mw=12.359 setup_slack_ns=1.9755 hold_slack_ns=0.07225
   rxa_top      power_mw=69.595 setup_slack_ns=0.52981 hold_slack_ns=0.076114 cell_area_um2=4.5177e+05
   rxa_top_b1k  power_mw=71.976 setup_slack_ns=0.42504 hold_slack_ns=0.050014 cell_area_um2=2.3974e+05

Release 1.8
-----------

Release 1.8's commit is 7a4d5b5. It judges every level's power over the bench's workload
window (``runs/power-window.rst``), gates the frame-bank wrappers' input registers at both
tops (``runs/launch-gate-layouts.rst``), and extracts the routed tops in the flow as the
sign-off does (``runs/flow-signoff-timing.rst``). The partition is release 1.6's, byte for
byte.

Release run (release-11)
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of 7a4d5b5, with an empty build folder, took 85 minutes
beside the release bars and CI. The final DEF and GDS of each level came out byte for byte
equal to the checkout's, and the partition's to release 1.7's and 1.6's. Every level
signed off, every own check of ``rxa_top`` passed, and every own check of the derivative
but its hold-buffer share, so make ended with ``signoff: some steps failed``:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rxa_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS rxa_top_b1k: 30 passed; not applicable: lock, frozen, rebuilt, faults
   own sign-off checks: PASS
   FAIL  rxa_top_b1k hold buffers 2.97% of standard-cell area (project's goal at most 2.5%)
   own checks of rxa_top_b1k: FAIL
   signoff: some steps failed

The derivative's hold-buffer share is a listed miss (run record Frame-bank launch gates:
layouts); every other own check of it passed. The own checks give the summed IR drop at the
window's power::

   PASS  IR drop VDD summed 0.205% (limit 3%): rxa_carrier 0.425 mV (0.035%) + rxa_top 2.040 mV (0.170%)
   PASS  IR drop VSS summed 0.194% (limit 3%): rxa_carrier 0.354 mV (0.030%) + rxa_top 1.970 mV (0.164%)
   PASS  IR drop VDD summed 0.445% (limit 3%): rxa_carrier 0.425 mV (0.035%) + rxa_top_b1k 4.910 mV (0.409%)
   PASS  IR drop VSS summed 0.484% (limit 3%): rxa_carrier 0.354 mV (0.030%) + rxa_top_b1k 5.460 mV (0.455%)

The lock check reads not applicable in a clone outside the workspace; the runs in the
checkout pass it. CI (``env HOME= bash .ci/run``) in a fresh clone of 7a4d5b5 passed in
28.8 minutes (ci-18), beside the release run and the release bars.

Release bars (rel18b)
~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on the checkout's build of the same layouts passes at every
level, the mutants counted by the design's own bench alone, and the record passes at each:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 756 s
   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1015 s
   SIGNOFF PASS rxa_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  mutants      2 of 2 items passed, 848 s
   SIGNOFF PASS rxa_top_b1k: 31 passed; not applicable: frozen, rebuilt, faults

=================  ==========================  ==========================  ================
Level              all draw                    control draw                survivors
=================  ==========================  ==========================  ================
``rxa_carrier``    27 of 30 (1 proved equal)   18 of 20 (1 proved equal)   4, 12, 30
``rxa_top``        26 of 30                    15 of 20                    1, 2, 15, 18
``rxa_top_b1k``    27 of 30                    17 of 20                    2, 3, 23
=================  ==========================  ==========================  ================

The figures of these layouts were written to ``runs/signoff.csv`` by the checkout's
sign-off runs so18-rxa_carrier, so18-rxa_top and so18-rxa_top_b1k with ``--record``, each
of which passed (29, 30 and 30 checks):

.. code-block:: text

   rxa_carrier  power_mw=12.601 setup_slack_ns=2.0687 hold_slack_ns=0.063318
   rxa_top      power_mw=69.932 setup_slack_ns=0.58651 hold_slack_ns=0.08455 cell_area_um2=4.4678e+05
   rxa_top_b1k  power_mw=72.632 setup_slack_ns=0.49119 hold_slack_ns=0.049782 cell_area_um2=2.4026e+05
