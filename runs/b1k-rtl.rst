Derivative frame store: bench and checks on the RTL
===================================================

The derivative's frame store (rtl/top_b1k) was written against rxa_top's bank schedule and
run on the locked bench before its layout. These are the runs that decided its read
register and its assertions.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - b1k-bench1 (``signoff run ... --only design,bench`` on a scratch configuration)
     - first frame store, read register loaded two edges after the read request's edge
     - bench 19 of 19 items, the twelve runs passed; design failed only on flow files that
       did not exist yet
   * - b1k-bench2
     - after the plan's review: write-data registers on the free launch clock, the read
       register's gate held at the edge after any read edge of the macro
     - bench 19 of 19 items
   * - assertion probe 1, scratch copy
     - the held-register check without its exclusion of the edge after a read
     - workload run failed: "macro output changed while the read register was held"
       (u_store_c3, 15.5 us)
   * - assertion probe 2, scratch copy
     - the read register loaded one edge after the read edge (``read_load <= read_enable``,
       no read-edge term)
     - workload run failed: "read register loaded, or bank read, one cycle after a read"
       (u_store_c0)
   * - compare-1 (``make compare-frame-store``)
     - the read-edge term also in scan mode
     - function mode 0 differences over 400,000 edges; scan-mode traffic showed X on the
       lane from the first live set, since the macro then reads on the falling edge and the
       term closed the gate at the load's own edge
   * - compare-2
     - the term ignored in scan mode, the held-register check judging function mode
     - 0 differences in both modes (400,000 edges each, 74,059 and 73,770 live sets,
       14 and 8 resets)

The comparison instantiates one carrier of rxa_top's banks beside the frame store and
compares the two lane registers at every clk_ref edge under random traffic, lane delay
changes while idle, aligner starts and stops at update edges, lane enables and resets.
Its broken copies (tests/cases/frame_store_half.patch and frame_store_late_read.patch)
fail it as they must (``make compare-frame-store-faults``). A lane that goes live in the
very first set after a start, at an odd index, would read a different stale word in the
two designs; admission keeps a lane dropped for at least ``READ_DELAY`` sets after a
start, so no port sequence reaches it, and the comparison keeps to that rule.

Not run here: the mutants of the derivative, which its sign-off runs.
