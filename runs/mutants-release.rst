Mutants at a release: the overflow run
======================================

A release counts the design's own bench alone for the mutants, and release 1.2 missed
the bar of 26 of 30 at both levels (release-4-bars): 25 at the partition and 24 at the
top. The second benches, which reach into the SRAM macros and the partition pins, do not
count there.

Cause
-----

For every survivor the sign-off's mutant netlist was run with and without the mutant in
each run of the level's list, and the top's outputs were recorded at both edges of every
clk_ref cycle. At the partition the records of mutants 4, 5, 12, 15 and 30 equal those
of the design in all twelve runs, the scan run included, so no check at the ports could
catch them on that stimulus. At the top the same holds for mutants 1, 2, 7, 19 and 20.
Only the top's mutant 22 changes the outputs, in four runs, within what the
specification allows. The reasons are given per mutant in the testbench's README
(Survivors at a release).

Mutants 5 and 15 move the level at which the write side of the capture buffer sees it
full. The write side then takes the read pointer as up to three words ahead or behind,
which shows only while the buffer is near full. The one run that fills a buffer
(advance) does so with its reads going on and reads only the status flags then.

Fix
---

The overflow run stops carrier 1's window with a ``RATE_NOM`` and both gains of 0 under
a ``LOCK.threshold`` of 0xFFFF, holds its receive words back, and lets exactly enough
through to fill the buffer. ``FILL`` must then read 256 with the overflow flag clear,
and the next word must set the flag. The run is listed for the partition alone, because
the top's list already holds twelve runs, the most that the sign-off command takes.
Both mutants fail it::

    59.904 us ERROR carrier 1 FILL reads 240 after 93 more words, expected 256
    60.099 us ERROR carrier 1 STATUS 00000012 shows an overflow with 256 words held

A copy of the RTL whose buffer is full at 257 words fails at the next word::

    60.555 us ERROR carrier 1 STATUS 00000011 after a word arrived at 256 words held, expected overflow
    60.750 us ERROR carrier 1 FILL reads 257, more than the buffer holds

Runs
----

``signoff run --release -j 4`` at each level on the build of release 1.2, one after the
other (release-5-bars):

.. code-block:: text

   rxa_carrier
   mutants all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 321 s
   SIGNOFF PASS rxa_carrier: 30 passed; not applicable: frozen, rebuilt, levels, faults

   rxa_top
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   PASS  gatesim      24 of 24 items passed, 468 s
   SIGNOFF FAIL rxa_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Mutants, design's own bench
     - Release 1.2
     - With the overflow run
   * - ``rxa_carrier``, all and control
     - 25 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - ``rxa_carrier`` with its second bench (``--only mutants``)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - ``rxa_top``, all and control
     - 24 of 30, 15 of 20
     - 24 of 30, 15 of 20

The gate-level runs include the overflow run on the synthesized and the final netlist of
the partition, from three random starts and from all ones. ``make port-compare`` against
release 1.2 (``PORT_COMPARE_REF=b98e48c``) passes all thirteen runs, so the existing
runs are unchanged at every port.

What failed or was not checked
------------------------------

- The top stays at 24 of 30 against 26, and its release fails on the mutants alone. No
  check at the ports catches five of its survivors in any run of its list, and no run
  can be added to that list.
- Mutant 22 of the top sets ``error_valid`` in every clk_div4 cycle while the carrier is
  enabled. The patch of its equivalence proof (the run record of the top's mutant
  proofs) sets it while the carrier is disabled, a different change, so the proof does
  not cover this mutant. Its outputs differ in the advance, resets, minreset and frame
  runs, where carrier 3 locks one output early after a receive reset and lane 3 moves by
  1 LSB at times. No rule of the specification is broken there.
- The overflow run switches the RTL's assertions off from the word that overflows the
  buffer until the loop has unlocked (eight clk_div4 cycles), because the RTL asserts
  that its buffer never overflows under a locked loop, which this stimulus breaks on
  purpose.
- The partition's list holds twelve runs now, so the scan run cannot join it, and the
  partition's mutant 4, which acts only in scan mode, stays a survivor.
- ``make port-compare`` with its default reference, release 1.1, still fails the
  minreset run from random values on the partitions' ``smp_data`` while ``smp_valid``
  is low, as before this change.
