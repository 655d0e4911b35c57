Top: reset distribution and repeater sizing
===========================================

Two findings of the review of release 1.1's top layout (top-route-48) came from one
pattern: long nets repaired with strings of the smallest buffer.

* The worst recovery path (+0.48 ns) ran from ``u_reset_gen/u_ref_sync/stage2``
  through about 40 repeaters (7.1 ns) to ``u_bank_reader_c2_1``.
* The worst setup path (+0.137 ns) ran from ``u_ref_timer/ref_time[9]`` through one
  gate and nine ``sg13g2_buf_1`` into ``ref_time_gray[57]``, the Gray copy of
  carrier 3.

The runs were made on the release 1.1 RTL in an experiment copy (run top-route-49 in
``runs/runs.csv``), then taken into the clock-gated flow of release 1.2.

Cause
-----

The reference reset leaves the synchronizer on one net of 360 loads: 354 clears at the
top, the four partitions' ``rst_ref_n`` and three D pins. The repair at the
detailed-placement stage buffered it along its Steiner tree, and it treats nets into
set and reset pins as nets that need sharp edges, so the loads hung off one chain that
passed from group to group, 7 to 37 buffer levels deep.

The repair always inserts ``sg13g2_buf_1`` for long wires, slew and fanout. The kit
gives every cell a 2.5 ns slew limit and 0.3 pF, so ``buf_1`` is legal on 100 to
300 fF. The setup repair at the clock-tree stage then sizes every cell down to its
0.1 ns margin on the placement estimate, and the later repairs act only on negative
slack. Routed over the banks, the load of those stages about doubled, and the sign-off
read the Gray path 0.71 ns slower than the clock-tree stage had.

Tried and dropped: a design slew limit of 0.5 ns added 673 buffers and kept ``buf_1``;
barring ``buf_1`` cost 10,000 um2; a wire length limit of 400 um added 1,100 buffers.
Moving the Gray copies to the partition pins gained 0.9 ns on their inputs but none on
their 1.0 ns crossing bound, and with the clock gates it put 0.735 ns of skew between
them and the partitions' registers (run gate-4 in ``runs/power-gating.rst``), so they
stay where the placer puts them.

Fix
---

* The detailed-placement stage builds the reset distribution before the repair. It
  finds the net that leaves ``u_reset_gen/u_ref_sync`` with the most loads outside
  it, splits the loads by place into groups of up to eight, puts a buffer at each
  group's centre, level by level (``buf_4``, ``buf_8``, then ``buf_16``), and marks the
  tree dont_touch so that the repairs keep it.
* After each setup repair that sizes every cell, buffers on paths with less than
  1.5 ns of slack are sized to the smallest buffer that gives a slew of 0.20 ns at the
  slow corner, from the loads back to the drivers (about 100 buffers).
* The repair at the clock-tree stage keeps 50% of the slew limit in hand and the ECO
  20%. Without this one variant drove a net of 0.20 pF from an ``xor2_1`` with a slew
  of 2.60 ns at sign-off, over the limit.

Figures
-------

Sign-off (``signoff run --only slack,electrical``) and the timer on the sign-off's slow
parasitics, release 1.1's layout against the same RTL with the fix. Arrival is the late
rising arrival at each load less that at the synchronizer output.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-48
     - top-route-49
   * - reset arrival, min / max / mean
     - 1.139 / 6.573 / 3.440 ns
     - 0.762 / 1.492 / 1.117 ns
   * - reset arrival spread
     - 5.434 ns
     - 0.731 ns
   * - buffer levels to the clears
     - 7 to 37
     - 3 to 4
   * - worst recovery from the synchronizer (slow)
     - +0.484 ns
     - +5.512 ns
   * - worst removal from the synchronizer (fast)
     - +0.577 ns
     - +0.483 ns
   * - setup into ``ref_time_gray[57]``
     - +0.137 ns, nine ``buf_1``
     - +2.823 ns
   * - worst setup into any Gray copy
     - +0.137 ns
     - +1.054 ns
   * - hold buffers (own check)
     - 2.01%
     - 1.87%
   * - cell area
     - 410,559 um2
     - 409,653 um2

The top-route-49 column has the Gray copies moved to the partition pins. The same run
without the move, which is the flow of release 1.2, gave setup +0.496 ns and hold
+0.070 ns at sign-off and passed the own checks, with the same reset tree. The figures
of release 1.2, with the clock gates, are in ``runs/signoff-release.rst``.

Not checked in that run: the whole sign-off (DRC, LVS, antennas, IR, power). Repeaters
on paths with more than 1.5 ns of slack stay ``buf_1``.
