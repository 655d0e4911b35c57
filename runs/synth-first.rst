First synthesis
===============

This run gives the first cell counts of both levels and of the partition at each
accepted tap count, so that ``TAPS`` can be set to come nearest the planned 17,000
cells per partition. You repeat it with::

    make synth synth-taps equiv

Synthesis read the RTL of ``rtl/lib``, ``rtl/carrier`` and (for the top) ``rtl/top``, the
kit's slow corner (``slow_1p08V_125C``) for the standard cells and the SRAMs, the
technology and cell LEF, and the functional constraints of each level. The partition is a
black box at the top. Registers keep their RTL names, which adds cells over a free build.

Results
-------

Counts are of the synthesized netlist, before scan, clock tree and repair. Standard cells
include the buffers that synthesis puts on high-fanout and constant nets, and area is that
of the standard cells alone, without the SRAMs.

===================  ==============  =========  =========  ==================
Level                Standard cells  Buffers    Registers  Cell area (um2)
===================  ==============  =========  =========  ==================
Partition, TAPS = 3  10,685          910        1,150      147,617
Partition, TAPS = 4  14,300          1,107      1,323      189,191
Partition, TAPS = 5  17,072          1,326      1,487      222,584
Partition, TAPS = 6  22,205          1,623      1,744      283,278
Top                  9,531           1,073      3,563      227,709
===================  ==============  =========  =========  ==================

The partition adds one capture-buffer SRAM (96,267 um2) and the top sixteen frame banks
(1,490,889 um2). TAPS = 5 comes nearest 17,000 cells. The RTL's own value, 4, gives the
same netlist as TAPS = 4 given as a parameter.

The partition's RTL was still changing during this run. An earlier sweep, with the same
constraints and older partition RTL, gave 14,263 cells at TAPS = 4 and 17,055 at
TAPS = 5, so the counts hold to within about 0.3% while the RTL settles.

The top's 9,531 cells lie under the planned 13,000. Both levels meet their clocks by the
synthesis estimate, which counts wires, a clock tree and port buffers.

Equivalence
-----------

Both netlists were proved equal to their RTL, with the SRAMs and the partition compared at
their pins and the guard against pulses on clocks and resets off. The crossings are left
to the sign-off.

What was not checked
--------------------

- Timing beyond the synthesis estimate. The constraints were read by the sign-off's
  early run on both netlists, in a trial configuration with the partition's port budgets
  as ``[[timing.port]]`` entries. The project's own configuration does not exist yet.
- The top against the partition's timing view, which was tried only with a view written
  from the synthesized partition, before scan.
- The figures at other tap counts once the partition's RTL changes. Rerun
  ``make synth-taps`` after each change to the interpolator.
