Top: wires across the bank rows
===============================

The first placement of the top overflowed global routing by 7,570 to 10,570
(depending on the strap settings), 3.9% of the die above capacity, over the
middle bank rows. Every signal between the bank channels and the north strip
crosses the banks on Metal5 and TopMetal1, and the placer had put the read select
in the second channel, so all 4 x 64 bits of banks 0 and 1 crossed the middle rows
beside the writer's 64-bit word and address.

The fix was in the RTL: each bank pair got its own packer and read register in
its channel, the pair selects bank and half there, and the common read position
moved to ``align_ctrl`` in the north strip. Port timing is unchanged.

Signal nets crossing each bank row, all four columns, measured on the placed
designs of the same flow and floorplan (scratch runs):

============  ======  ======  ======  ======  ========
Netlist       bank 0  bank 1  bank 2  bank 3  overflow
============  ======  ======  ======  ======  ========
before        382     1,142   1,139   312     10,570
after         382     622     612     374     215
============  ======  ======  ======  ======  ========

The cost is 1,748 cells (9,551 to 11,299) and 596 registers, most of it the
second packer in each column. The register bus (70 wires a column) and the
reference time's Gray copy (16) are now the largest groups across every row.
