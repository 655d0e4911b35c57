Flow against sign-off timing
============================

On release 1.7's layouts the ECO read the sign-off's ten worst function-mode setup ends at
the slow corner up to 0.23 ns better than the sign-off at rxa_top, and the derivative's path
into ``u_align_ctrl/lane_index[43]`` 0.36 ns better. These runs separate the causes, move the
tops' routed extraction onto the sign-off's, add a slew limit, and check the derivative's
eased-bound ECO round again. The partition's flow is unchanged: its final database, DEF, GDS
and views are byte-equal to release 1.7's after a rebuild of every stage at 6 threads.

Cause
-----

Both corners of the flow's sessions took one extraction at nominal, where the sign-off's slow
SPEF is OpenRCX's extraction with ``*C_UNIT 1.12 PF`` (0.88 at the fast corner). That
accounts for the derivative, whose ``xor2_1`` on 73 fF slewed 0.87 ns in the flow and 0.96 ns
at sign-off. At rxa_top part of it was hidden, since the router's own extractor reads more
capacitance than OpenRCX on the same rules file and cut resistances: 3.5% more in total at
rxa_top and 2.8% at the derivative, and up to 8% on the long carry nets into the bank
readers, where it keeps far more couplings. For the worst net of the worst path (``_2819_``):

.. code-block:: text

    router     ground 103.81 fF  coupling 46.56 fF (185)  total 150.4 fF  res 656.9 ohm
    sign-off   ground 131.60 fF  coupling  7.31 fF  (68)  total 138.9 fF  res 660.9 ohm

Scaling the router's extraction by 1.12 therefore overshoots at rxa_top. The program, the
number of corners, ``-for_timing``, the derates and the timer's settings do not matter for
setup at the slow corner.

Factors
~~~~~~~

Each table gives flow slack less sign-off slack over the sign-off's ten worst function-mode
setup ends at the slow corner (rel17b), as the largest magnitude and the mean, in ns. Every
session loads release 1.7's final database. "Flow session" means the ECO's own loading (slow
and fast corners, function mode, the flow's constraints with ``scan_en`` free). The flow as
it was reproduces ``final_slack.rpt`` exactly (0.474 ns at ``u_carrier3/ref_time_gray[10]``
at the derivative, 0.476 ns at ``read_enable[1]`` at rxa_top).

.. list-table:: Parasitics
   :header-rows: 1

   * - Flow session with
     - rxa_top
     - rxa_top_b1k
   * - the router's extraction (as released)
     - 0.230, +0.143
     - 0.049, +0.034
   * - the sign-off's slow and fast SPEF
     - 0.002, -0.001
     - 0.001, -0.000

.. list-table:: Capacitance scale
   :header-rows: 1

   * - Flow session with
     - rxa_top
     - rxa_top_b1k
   * - the sign-off's SPEF at ``*C_UNIT 1 PF``
     - 0.401, +0.308
     - 0.052, +0.037
   * - the router's extraction, scaled 1.12 and 0.88 by corner
     - 0.269, -0.185
     - 0.009, -0.003
   * - the router's older extraction engine, scaled
     - 0.085, -0.046
     - 0.007, -0.003

.. list-table:: ``-for_timing``
   :header-rows: 1

   * - Flow session with
     - rxa_top
     - rxa_top_b1k
   * - extraction handed to the timer (``-for_timing``)
     - 0.230, +0.143
     - 0.049, +0.034
   * - extraction written to SPEF and read back
     - 0.230, +0.143
     - 0.049, +0.034

.. list-table:: Corners loaded, with the sign-off's SPEF
   :header-rows: 1

   * - Session
     - rxa_top
     - rxa_top_b1k
   * - slow and fast
     - 0.002, -0.001
     - 0.001, -0.000
   * - slow alone
     - 0.002, -0.001
     - 0.001, -0.000

.. list-table:: Derates and the timer's settings, one corner, the sign-off's SPEF
   :header-rows: 1

   * - Session
     - rxa_top
     - rxa_top_b1k
   * - the flow's constraints and settings
     - 0.002, -0.001
     - 0.001, -0.000
   * - ``SIGNOFF_MODE`` set (``scan_en`` held low), OCV analysis, clocks propagated
     - 0.002, -0.001
     - 0.001, -0.000

.. list-table:: Program, sign-off's inputs and settings
   :header-rows: 1

   * - Program
     - rxa_top
     - rxa_top_b1k
   * - the place and route program
     - 0.002, -0.001
     - 0.001, -0.000
   * - openroad on the sign-off's exported database
     - 0.000, +0.000
     - 0.000, -0.000

Both programs read the 5% derates from the same constraints. Through the sign-off's exported
layout the router's timer and OpenROAD agree within 2 ps. The router's timer gives no slew to
a net that case analysis holds, which OpenROAD does (see `Slew limit`_).

Tables before
~~~~~~~~~~~~~

``make timing-correlation`` with the flow's report rebuilt from release 1.7's final databases
by the old extraction, and the rel17b sign-off (the derivative's ten worst are the bounded
Gray-copy routes, which the capacitance scale moves little):

.. include:: timing-correlation-rel17-rxa_top.rst

.. include:: timing-correlation-rel17-rxa_top_b1k.rst

Fix
---

At the tops, ``extract_routed`` writes a DEF of the session's design, extracts it in
OpenROAD with the sign-off's rules file, model 0 and cut resistances, and gives each scene a
copy with its corner's capacitance scale in the ``*C_UNIT`` line (slow 1.12, typical 1.0,
fast 0.88), as the sign-off does. This takes 3 to 8 s per extraction. The ECO's repairs, the
detailed-route report and the final report all time on it. The final stage also writes the
100 worst function-mode setup ends at the slow corner to ``final_setup_ends.rpt``, which
``make timing-correlation`` holds against the sign-off's ``sta.tsv`` within 0.05 ns.
``make timing-correlation-faults`` drops the sign-off's worst end from a copy of the flow's
report and reads every other end 0.06 ns better: both tops' cases fail with the missing end
and ten differences named.

Runs
----

Sign-off timing alone (``signoff run ... --only timing``), each in its own folder under the
build's ``corr/``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Run
     - Layout
     - Sign-off timing
   * - rel17b
     - release 1.7
     - rxa_top setup 0.301, hold 0.088 ns; rxa_top_b1k setup 0.438, hold 0.044 ns
   * - so-top-new, so-b1k-eased
     - the new extraction (commit 21ce76e)
     - rxa_top setup 0.468, hold 0.098 ns; rxa_top_b1k 0.473, 0.051 ns. Both within
       0.002 ns of the flow at the ten worst ends
   * - so-b1k-plain
     - the same without the derivative's eased-bound round
     - setup 0.473, hold 0.046 ns
   * - so-top-slew, so-b1k-slew
     - slew limit 0.64 ns
     - rxa_top setup 0.586 ns, 21 pins over the limit (worst 1.163 ns, a scan_en tree
       net). rxa_top_b1k setup -3.599 ns: the shift-mode repair strung 40 buffers along
       ``rst_n``, which that mode does not time
   * - so-top-slew080, so-b1k-slew080
     - slew limit 0.80 ns
     - rxa_top setup 0.462 ns, 22 pins over (worst 1.351 ns, a scan_mode branch). rxa_top_b1k
       setup 0.493 ns, 3 pins over by at most 2 ps
   * - so-rxa_top-r3, so-rxa_top_b1k-r3
     - a last repair_design round with every tree net free, two rounds
     - rxa_top 22 pins over (worst 1.298 ns); rxa_top_b1k setup -0.812 ns, the freed reset
       tree slowed ``u_clock_gen/stop_meta``
   * - so-rxa_top-final, so-rxa_top_b1k-final
     - the last slew round as committed (f877336), rebuilt from scratch
     - every timing item passes: rxa_top setup 0.464, hold 0.069 ns; rxa_top_b1k 0.474,
       0.052 ns. Ten worst ends within 0.001 ns of the flow

.. list-table:: Before and after, sign-off timing and the flow's cell count
   :header-rows: 1

   * - Figure
     - rxa_top 1.7
     - rxa_top now
     - rxa_top_b1k 1.7
     - rxa_top_b1k now
   * - setup, func slow (ns)
     - 0.301
     - 0.464
     - 0.438
     - 0.474
   * - setup, shift slow (ns)
     - 1.490
     - 0.797
     - 1.576
     - 0.915
   * - hold, worst of all (ns)
     - 0.088
     - 0.069
     - 0.044
     - 0.052
   * - largest flow minus sign-off, ten worst (ns)
     - 0.230
     - 0.001
     - 0.049
     - 0.000
   * - pins over 0.80 ns at slow
     - 1,143
     - 0
     - 622
     - 0
   * - cells, area (um2)
     - 18,383, 437,466
     - 19,084, 446,595
     - 10,327, 227,800
     - 10,934, 237,908
   * - hold buffers (own check)
     - not run here
     - 2.02%
     - not run here
     - 2.38%

Eased bound at the derivative
-----------------------------

The derivative's ECO ended with a function-mode round to 0.85 ns with the reference time's
bound eased to one period. It covered the flow's optimism on the ``lane_index`` paths. With
the new extraction the sign-off reads the same worst setup with and without it, a Gray-copy
route that no repair shortens:

================================  ==================  ==================
Figure                            with the round      without it
================================  ==================  ==================
setup, worst (ns)                 0.473               0.473
setup, worst other than the Gray  0.914               0.490
copies (ns)
hold (ns)                         0.051               0.046
cells, area (um2)                 10,727, 231,138     10,301, 227,595
================================  ==================  ==================

The round is dropped, since the repair meets setup without it and it cost 1.6% of cell area.

Slew limit
----------

The plan's section Slew limit derives 0.80 ns. On release 1.7's layouts OpenROAD, with the
sign-off's slow SPEF and the new constraints, reads 434 nets of rxa_top (1,143 pins, worst
2.128 ns) and 232 of rxa_top_b1k (622 pins, worst 1.325 ns) over it, in both modes. All are
data nets; the clock pins among them are clock-gate enables (``GATE``). At 0.80 ns the
synthesized netlists of both tops are byte-equal to release 1.7's (at 0.64 ns they changed).

The ECO's last repair runs in shift mode, and with the limit it left 22 and 3 pins over at
the tops (so-top-slew080, so-b1k-slew080). Three kinds were left:

.. code-block:: text

    fanout72359/A                  1.351 ns   buf_1 on 0.208 pF of a scan_mode branch
    scan_en_tree_372341/A          0.900 ns   a scan_en tree net, under dont_touch
    _3220_/X                       0.880 ns   xor2_1 on 7 pins, across the top bank row

The router's timer reads the scan_mode branch at 0.123 ns, since it gives the driver of a net
under case analysis no slew. Repair buffers half way along the bank-row nets find no row
there and were moved up to 436 um. A last round after the ECO now lifts the
case analysis, frees the tree nets over the margin, runs repair_design at a 20% margin, and
then puts a buffer beside the driver of each net still over the limit. At rxa_top that left
6, 4 and then 0 nets over the limit, at rxa_top_b1k 1 and then 0. Freeing every tree net
instead (run r3) rebuilt the derivative's reset tree and broke setup at ``stop_meta``.

Not checked
-----------

- No whole sign-off ran: only the timing group of both tops, and the own hold-buffer and
  utilization checks (``cell_area.py``: 2.02% and 2.38% hold buffers, utilization 78.4% and
  81.3%). Flat timing, skew, the crossing table, the reference-time spread, DRC, LVS, IR and
  the benches were not run on the new layouts. The sign-off's record check will see the
  moved figures (setup, shift setup, hold) and needs a run with ``--record``.
- Shift-mode setup at the slow corner fell from 1.490 to 0.797 ns at rxa_top and from 1.576
  to 0.915 ns at the derivative. It was not traced.
- Hold was not tabulated flow against sign-off. The sign-off's fast corner reads hold at
  0.078 and 0.053 ns in function mode.
- The ECO of rxa_top still mends function mode to a 0.50 ns setup margin that was set to cover
  the missing 1.12 on capacitance. It is no longer needed for that, and its comment is stale.
- The hand-off's parasitics (``make`` parasitics rules) still scale capacitance by 1.115 and
  0.878 and resistance by 1.016 and 0.984 with ``adjust_rc``, where the sign-off scales
  capacitance alone by 1.12 and 0.88, so the flat timing reads a little apart from the
  sign-off.
- The last slew round relies on the level's case ports, and on tree nets named ``*_tree_*``.
- The tops' timing views (``make views-top``, ``views-b1k``) and the hold-buffer path script
  extract through the same procedure, so they now take the sign-off's extraction and scale
  for their corner. They were not rebuilt here.
