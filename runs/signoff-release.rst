Sign-off of both levels for release 1.0
=======================================

This record covers the whole sign-off of both levels on top-route-41 (the layouts of
commit 2e03047, unchanged to the release commit) and the release run that followed it.
You repeat the first with::

    make layout
    make signoff-runs SIGNOFF_FLAGS=--record
    make signoff-own

Recorded run (carrier-signoff-4, top-signoff-5)
-----------------------------------------------

The partition's layout is bit for bit that of 09a3edd. The run of each level, with
``--record``, took 6 minutes for the partition and 33 minutes for the top, 27 of them
in DRC:

.. code-block:: text

   SIGNOFF PASS rxa_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1637 s
   PASS  lvs          11 of 11 items passed, 322 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 583 s
   SIGNOFF OPEN rxa_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's bench then gained the scan-mode run and the second bench's checks at the SRAM
macros, so its bench, coverage and mutants were run and recorded again
(``--only bench,coverage,mutants --record``):

.. code-block:: text

   PASS  coverage     10 of 10 items passed, 95 s
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The project's own checks (``make signoff-own-sta``) all passed on these layouts, the
skew within each domain among them (``runs/top-clock-skew.rst``).

==============================================  =============  =============
Figure (sign-off)                               ``rxa_carrier``  ``rxa_top``
==============================================  =============  =============
setup WNS, slow, func (ns)                      +2.027         +0.468
hold WNS, fast, func (ns)                       +0.071         +0.108
setup WNS, slow, shift (ns)                     +11.890        +5.938
hold WNS, fast, shift (ns)                      +0.055         +0.108
IR drop, VDD and VSS (share of 1.5% each)       0.037%, 0.037%  0.206%, 0.269%
DRC markers                                     0              0
placed cells, no fill                           18,994         23,566
cell area (um2)                                 265,577        440,406
coverage, lines and branches                    100%, 100%     100%, 100%
mutants, all modules and control                27 and 15      24 and 16
                                                of 30 and 20   of 30 and 20
==============================================  =============  =============

Against top-signoff-3 (09a3edd) the top's setup WNS rose from +0.395 to +0.468 ns and
its hold WNS from +0.101 to +0.108 ns, and its cell area fell by 3.3%, mostly the
shift-mode ECO's hold cells. The worst setup path is the reference time into
``u_carrier1/ref_time_gray[0]``.

Open
----

``rxa_top:mutants`` stays open at 24 of 30 against 26, and at 20 of 30 for the design's
own bench, which a release counts. ``signoff/pending`` gives each survivor's reason.
