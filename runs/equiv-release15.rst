Top netlist against release 1.5's RTL
=====================================

The checkout's ``rtl/`` now holds ECO 2's change, which release 1.5 made as a patch on a
copy. ``make equiv-release15`` rebuilds release 1.5's RTL from committed files (``rtl/``
of commit dac9d4d with that commit's ``eco/rtl.patch``) under
``build/signoff-own/equiv-release15/reference`` and proves the synthesized top
(``make synth-top``, 8,825 cells) equal to it, with the partition and the SRAMs as black
boxes compared at their pins. ``make equiv-release15-fault`` repeats the proof against
the same RTL with ``ID`` set back to revision 0x02
(``tests/cases/equiv_release15_id.patch``), and passes only when the checker finds the
designs different at ``ID``'s bit 0. Both run among the top's own checks of
``make signoff``.

The run was made on the checkout of fcd5b40 with these rules added::

    make synth-top equiv-release15 equiv-release15-fault

Results
-------

The rebuilt tree equals the checkout's ``rtl/`` file for file (``diff -r``). The checker
proved the netlist equal to it and exited with status 0, with a certificate that its
proof checker accepted. The job is that of ``make equiv``: registers free, an unknown
of the RTL free to take any value, no check of glitches on clocks and resets, and 20
boxes (four partitions and sixteen frame banks). 237 outputs and 4,856 pins of the
boxes were compared in 1.7 s. The broken reference gave exit status 1 with one
difference::

    equiv: rxa_top PASS
    PASS  equiv-release15: build/synth/rxa_top/rxa_top.v equals rtl/ of dac9d4d with its eco/rtl.patch

    equiv: rxa_top differs at output cfg_out_data[0]
    equiv: rxa_top differs at register u_cfg_port.reply_data[0]
    PASS  equiv-release15-fault: not equivalent with equiv_release15_id.patch, at the points that it expects

.. list-table::
   :header-rows: 1

   * - Reference
     - Verdict (exit status)
     - Points that differ
   * - dac9d4d ``rtl/`` with ``eco/rtl.patch``
     - equivalent (0)
     - none
   * - the same with ``ID`` 0x52584102
     - not equivalent (1)
     - ``cfg_out_data[0]``, ``u_cfg_port.reply_data[0]``
   * - the same with bit 2 on its release 1.4 rule (trial, not committed)
     - no answer (2)
     - none named

The checker's own verdict lines are kept among the log excerpts in tools/.

What is not checked
-------------------

The proof does not tell bit 2's clearing rule from release 1.4's. With that rule put
back in the reference the checker gave no answer, and with the reset named in the job
it had no verdict after 15 minutes, so the trial was stopped. Bit 2's rule is covered
by the recovery run (``make sim-recovery``) and its broken copies
(``make bench-faults``). The proof covers the synthesized netlist of this checkout. Release
1.5's routed patched top was proved against its own resynthesized netlist by the
sign-off of ``rxa_top_eco2`` at dac9d4d (eco2-signoff-3).

Launch gates of release 1.8
---------------------------

Release 1.8 gates the frame-bank wrappers' input registers (the plan, section Clock
gating). Against release 1.5's RTL the proof then failed at every wrapper, as it must,
since the registers now hold between requests (trial int-2 on the gated netlist)::

    equiv: rxa_top FAIL, not equivalent (eqcheck exit 1, ...)
    equiv: rxa_top differs at output u_bank_c0_0.u_sram.u_macro.A_ADDR[6]
    equiv: rxa_top differs at register u_bank_c0_0.u_sram.men_q

The reference now takes the gates' RTL change after the ECO's patch
(``scripts/signoff/launch_gate.patch``, the diff of the five RTL files from release 1.7's
commit 471a9b8 to f854f9f, written by ``make launch-gate-patch``), so every register
outside the gates' change is still held to release 1.5's RTL. The bank gate proof
(``make bank-gate-proof``) shows the gated columns equal to release 1.7's at the macro
pins. With the patch both runs pass on the gated netlist of 8,861 cells::

    PASS  equiv-release15: build/synth/rxa_top/rxa_top.v equals rtl/ of dac9d4d with its eco/rtl.patch and launch_gate.patch
    PASS  equiv-release15-fault: not equivalent with equiv_release15_id.patch, at the points that it expects
