Top: whole sign-off
===================

These runs judge ``rxa_top`` with every check of ``signoff run signoff/rxa_top.toml``,
on the layout of the record of the top's closure, after the partition's own run. You
repeat them with::

    make layout
    signoff run signoff/rxa_carrier.toml -j 8
    signoff run signoff/rxa_top.toml -j 8

The partition must be judged first, because the top's ``levels`` and ``lvs`` checks
take the partition's GDS as clean only on the word of its own passing run.

First run
---------

The first whole run (top-route-33, commit d4e8804) failed the supply grid, the
receive-port buffers, LVS and the partition check:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
           fail connected/VDD: 2000 pins and shapes are cut off: FILLER_42_0/VDD, ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 76 ports meet logic with no buffer or pad between: rx0_data[0], ...
   ERROR ir           1 of 2 items passed
           error drop/VDD: VDD is not in one piece; see the check grid
   FAIL  lvs          10 of 11 items passed
           fail opens: 1 opens: VDD is in 2 pieces, the smallest with u_carrier0/VDD ...

The record of the top's closure gives the causes and fixes: the VDD straps in the
channels between partitions, the port band under the partitions, and the partition's
stronger output buffers.

Second run
----------

The second run (top-route-36 layout at commit 09a3edd) passed every check but LVS,
the partition check and the mutants, with DRC clean after 57 minutes:

.. code-block:: text

   ERROR lvs          11 of 12 items passed
           error inside/rxa_carrier: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
           fail rxa_carrier: no run of its own has judged this GDS
   OPEN  mutants      fail all: 63.333 % (at least 85), 19 of 30 caught

The partition's run had started together with the top's and had not finished when
the top's LVS looked for it, and the partition's design description (its bench runs)
changed before the top's run reached the partition check, so no passing run of the
partition matched. The two levels are now run one after the other.

Third run
---------

With the partition judged first (SIGNOFF PASS, 28 checks), the top's run gives
SIGNOFF OPEN: 29 checks pass, DRC clean in 27 minutes, and only the mutants stay
open, as ``signoff/pending`` lists them.

.. code-block:: text

   PASS  lvs          11 of 11 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed, 1647 s
   OPEN  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   SIGNOFF OPEN rxa_top (not signed off): 29 passed; open: mutants

==============================================  ============  ============
Figure (sign-off)                               Second run    Third run
==============================================  ============  ============
setup WNS, slow, func (ns)                      -             0.395
hold WNS, fast, func (ns)                       -             0.101
setup WNS, slow, shift (ns)                     -             1.541
hold WNS, fast, shift (ns)                      -             0.101
IR drop, VDD and VSS                            -             0.209%, 0.258%
DRC markers, router violations                  0, 0          0, 0
placed cells of the top, no fill                -             25,371
mutants caught, all modules                     19 of 30      21 of 30
==============================================  ============  ============

The second run's report was overwritten by the third before its figures were kept,
so only its verdict lines stand here.

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit 9a1d41d, with an empty build folder, took
37 minutes. Both levels' final DEFs came out bit for bit equal to those judged above.
The partition gave SIGNOFF PASS. The top gave the third run's results, but its record
check failed on one figure, because that commit's ``runs/signoff.csv`` still held the
second run's row, whose power left out the partitions, which the failed partition
check had not counted:

.. code-block:: text

   fail power_mw: 84.435, recorded as 31.51 (within 0.63)

The row now holds the third run's figures. Of the project's own checks, the skew
check failed as listed in ``signoff/pending``, and the scan-shift, four-state and
broken-input checks passed.
