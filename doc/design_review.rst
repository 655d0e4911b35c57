Design review
=============

The plan was reviewed before design work began, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Findings
R1 to R12 come from that review, S1 to S3 from a second review of the
alignment and reset changes, C1 to C5 from a review of the top's clock stage
after the skew closure (``runs/top-clock-skew.rst``), G1 to G6 from a review of
the clock-gating plan of release 1.2, given the requirements and the plan alone, and E1
to E12 from a review of the ECO of release 1.3 (the lost-carrier flags), given the
requirements, the interface specification and the plan alone, and F1 to F10 from a
review of the floorplan of release 1.4 at 56% utilization, given the requirements and
the plan alone, and M1 to M19 from a review of the spare cells and the metal-only ECO
of release 1.5, given the requirements and the plan alone, and D1 to D11 from a review of
the derivative rxa_top_b1k of release 1.6 (one 1024x64 bank per carrier), given the
requirements, the interface specification, the kit's views of the two SRAMs and the
plan alone, and V1 to V6 from a review of release 1.6 as released (commit c9ad74a), and W1 to W9
from a review of release 1.7 as released (commit 471a9b8) and of the changes of release 1.8. The ECO stage, ``rxa_top_eco2`` and the patched top's own checks that rows
M1 to M19 name stand at release 1.5's commit, dac9d4d. Every fix is in the plan (doc/plan.rst) or the
interface specification (doc/interface.rst). Testbench runs are given by name,
and the RTL assertions are checked in every testbench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At +100 ppm the NCO advances by two on about one output in 10,000, but a
       window of TAPS samples refilled once per output takes at most one, so the
       capture buffer fills in about 42 ms.
     - high
     - The window holds TAPS+1 samples, the spare entry is filled at the
       mid-output clk_div2 edge, and an output advances the window by 0, 1 or 2.
     - run ppm (+100 and -100 ppm, capture-buffer fill stays bounded, overflow
       asserts), run advance (forces advances of 0 and 2)
   * - R2
     - Counted from the tag leaving the buffer, the queueing before the window
       made the loop latency 5.25 to 6.25 clk_div4 cycles.
     - medium
     - Latency counts from the clk_div2 edge at which the window takes the
       tagged sample. The plan is 4 clk_div4 cycles against the bound of 6.
     - RTL check that follows each tag's value to its phase (over 12 clk_div2
       edges fails), seen firing on five broken copies by ``make loop-latency-fault``
   * - R3
     - With bank slots tied only to clk_div4, a read register reloads between
       the two halves of a word, and a writer's even sample overwrites a word
       still waiting for its slot.
     - high
     - A writer uses slot 1 or 5, the first after its word completes, and the
       reader slot 3 or 7 by the parity of the common read index.
     - run frame (frame_sync and each frame strobe in both parities), RTL
       assertion on the bank schedule
   * - R4
     - The output rate equals the input rate, so a reader stalled by
       ``out_ready`` never catches up. The writer overruns it after 2,048
       stalled cycles and sets come out 66.7 us stale.
     - high
     - The read position always follows ``frame_sync``. ``out_stage`` holds the
       presented set, drops later sets whole and counts them, and the next
       timestamp shows the gap.
     - run backpressure (``out_ready`` low for 1, 3 and 5,000 cycles and at
       random, checking drops, timestamps and alignment afterwards)
   * - R5
     - With no drift to dither the tag, two carriers captured 7 ns apart get
       equal tags and stay 7 ns apart.
     - low
     - No change of design. Accuracy is stated as one clk_ref period plus the
       ``ref_time_gray`` spread, which a maximum-delay constraint bounds.
     - run phases (0 ppm, receive clocks at several fixed phases), the
       maximum-delay check in the sign-off timing reports
   * - R6
     - SRAM input hold at the slow corner is 0.85 to 1.1 ns, so rising-edge
       launches need one or two delay cells on over a thousand pins, about 9% of
       the top's cell area.
     - high
     - Every SRAM input of the banks and of both capture-buffer ports is
       launched from a falling-edge register at the macro's pins. Bit masks are
       tied high. In scan mode clock muxes swap both edges, so these registers
       shift on the rising edge and the macro still captures half a period
       later.
     - sign-off hold slack in both modes at both corners, the hold-buffer area
       script at both levels
   * - R7
     - A 2-bit counter with clk_div2 from bit 0 and clk_div4 from bit 1 gives
       divided clocks that never rise together, while timing assumes they do.
     - high
     - Every clk_div4 rising edge is a clk_div2 rising edge, and both first
       rise on the first clk_ref edge after release.
     - RTL assertion on the divided clock edges, also after every reset in runs
       resets and minreset
   * - R8
     - An asynchronous clear of the divider flops cuts a clk_div4 pulse short,
       and during ``rst_n`` the divided clocks have no edges to clear
       synchronous state.
     - medium
     - The divider reset is synchronous from the clk_ref synchronizer, every
       control register of the divided domains has an asynchronous reset, the
       minimum ``rst_n`` is counted in clk_ref cycles, and the integration notes
       say that ``clk_div4_out`` stops.
     - run minreset (``rst_n`` asserted in each clk_ref phase of clk_div4,
       pulse widths and state after release)
   * - R9
     - A receive reset released on a Q word swaps I and Q for the rest of the
       run.
     - medium
     - After its reset ``rx_capture`` writes nothing until ``rx_frame``, which
       marks an I word.
     - run resets (each receive reset released on an I word and on a Q word)
   * - R10
     - The insertion-delay budget of 5.0 ns becomes 5.25 ns with the 5% late
       derate, over the 5.1 ns limit, and top sinks were budgeted 1.3 ns
       earlier than partition sinks.
     - high
     - The nominal budget is 1.2 + 2.2 + 1.3 = 4.7 ns (4.94 ns derated), and top
       sinks are 3.5 ns from the roots.
     - the insertion-delay script on late-derated arrivals, at each level and
       flat
   * - R11
     - Derates on the unshared trees add 0.4 ns to a skew budget of 0.35 ns,
       over the 0.7 ns limit, and direct ratio paths then need about 0.5 ns of
       hold delay.
     - medium
     - Physical skew budget of 0.25 ns, skew measured on derated arrivals, about
       1.5% of partition area set aside for ratio-path hold cells.
     - the skew script at ratio-path registers, flat, and the hold-buffer area
       script
   * - R12
     - Referenced to the ``clk_ref`` pin, the 3.7 ns input delay of
       ``frame_sync`` needs about 1.6 ns of hold delay.
     - low
     - None needed. The locked budgets count the frame sync and configuration
       delays from the mean clock arrival, and the plan says so.
     - sign-off hold slack on ``frame_sync`` at both corners
   * - S1
     - Placing samples by the frame strobe can leave two lanes a whole output
       sample apart, when the marked words of two carriers fall on either side
       of an output instant.
     - high
     - The sample index is the reference time at which the bank writer accepts
       the sample (``s = ref_time[12:2]``), one rule for every carrier. The
       strobe only admits a carrier and marks exactly one output.
     - runs phases and frame, the model's tests
   * - S2
     - After a receive reset a lane went live with old samples and an unlocked
       loop.
     - high
     - ``smp_valid`` is high only while locked, the carrier is readmitted at the
       first frame strobe after lock, and its lane is zero until the common
       read index reaches the first sample written from that strobe.
     - run resets, the model's admission test
   * - S3
     - An asynchronously asserted reset could reach the divider's D input near a
       clk_ref edge, making it metastable and sending a runt pulse out on
       ``clk_div4_out``.
     - high
     - The divider reset passes two clk_ref registers with no asynchronous
       reset, and the divider stops only in its all-low state.
     - run minreset (pulse widths with ``rst_n`` asserted in every clk_ref
       phase), sign-off timing of the divider-reset path
   * - C1
     - In shift mode the banks' launch muxes pass the test clock ahead of the
       inverter and their macro muxes the inverted clock from high on the tree:
       skew within the test clock 0.93 ns (writers into the launch registers)
       and 1.09 ns (macros into their read registers), and nothing measured it.
     - medium
     - Each bank clock mux's test input takes delay buffers up to its
       functional input's arrival, kept from repair. The own skew check also
       runs in shift mode. ``cfg_port`` into ``align_ctrl`` read 0.783 ns at
       hold while the divided pins led (row C4); with the pins aligned it is
       within the limit.
     - own check clock-skew-shift (top-route-47: 0.634 ns setup, 0.588 ns hold; top-route-48: 0.520 ns, 0.550 ns)
   * - C2
     - The skew check read a register on the inverted clock from the pin's
       falling transition after the rising clock edge, understating hold skew
       there by up to 0.083 ns.
     - low
     - Each pin's own active transition is read, rising at a register or
       SRAM clock pin and falling at a latch's GATE_N.
     - own checks clock-skew and clock-skew-shift
   * - C3
     - The resize of the last balance buffer at a root took the root cell for
       that buffer, so it could never act and said nothing.
     - medium
     - The buffer is found on the root net, and a refused resize stops the
       stage.
     - clock-tree stage of every top run (not triggered in top-route-46)
   * - C4
     - The partitions' divided pins led their clk_ref pins by 0.09 to 0.15 ns in
       shift mode where the flow's estimate said 0.036 ns, since it took the
       mux's test arc as slow as its functional arc.
     - low
     - The test arc comes from the delay calculator, scaled as the timer
       scales the functional arc, and the divided pins are aligned with the
       clk_ref pins. A lead of 0.08 ns, which the partitions' synchronizers
       from the receive domain needed, put the top's clk_div4 registers ahead
       of its clk_ref registers (0.783 ns of skew), so each partition now holds
       its paths between clock pins to a 0.15 ns tolerance in shift mode.
     - flat timing in shift mode (top-route-47: hold +0.060 ns at fast; top-route-48: +0.075 ns)
   * - C5
     - The clk_ref tree is built with a skew bound of 0.05 ns but reaches
       135.6 ps in the builder's own report, which the plan called a held bound.
     - low
     - The plan says that the bound stops the builder from spending skew on
       timing, not that the tree keeps it.
     - own check clock-skew on every layout
   * - G1
     - The frame bank's 64 read registers lie along the 784 um bank under one
       gate, the arrangement that the plan had rejected for the SRAM wrapper's
       write data, which would lead the registers by some 2.3 ns and break the
       insertion and skew budgets.
     - medium
     - No change of the read gate. It is on the register tree, not behind the
       wrapper's inverter and mux, so the builder balances it with its own
       tree (lead up to 0.7 ns, now stated). The wrapper's write-side gates
       were dropped for the reason the finding gives.
     - own checks clock-skew and clock-skew-shift (read registers within
       clk_ref, hold 0.516 ns in the run of ``runs/power-gating.rst``)
   * - G2
     - Crossings among clk_ref, clk_div2 and clk_div4 that end at a gate's
       enable (the bank writers' accept from the partitions' stream) have an
       arrival difference of 0.9 to 1.2 ns, outside the 0.7 ns limit if they
       counted.
     - medium
     - The skew limit applies at registers. A gate's enable is held by the
       clock-gating setup and hold checks at every corner, and the hand-off
       crossing table now lists each gate enable with its slack and arrival
       difference.
     - sign-off slack (gating checks), ``doc/ratio_crossings.rst``
   * - G3
     - The plan's table of ratio paths left out the spare-entry take inside
       the partition and the clk_ref to clk_div4 paths into ``out_stage`` and
       ``cfg_port``.
     - low
     - The table lists them.
     - ``doc/ratio_crossings.rst`` (every timed crossing of the flat design)
   * - G4
     - The SRAM wrapper's gates on the inverted clock had about 0.8 ns less
       for their enables than the plan claimed, and the write request fanned
       out to nine gates across the bank.
     - low
     - The wrapper's input registers stay on the free launch clock.
     - port comparison and the bench (unchanged wrapper)
   * - G5
     - The reset rule did not say which reset opens a gate, and a gate opened
       by another domain's reset misses the divided clocks' first edges.
     - low
     - Each gate opens on the clear of its own registers, the module's reset
       input, as the plan now states.
     - bench runs resets and minreset, port comparison (every run matches
       release 1.1)
   * - G6
     - Wording and arithmetic: the derated skew is 0.64 ns, not 0.63 ns, the
       insertion claim quoted a measurement instead of the budget, and the 0.03
       ns skew growth holds only for a 0.3 ns lead.
     - low
     - Corrected in the plan.
     - none needed
   * - E1
     - The lost flags' clear was given relative to the edge W where a write takes
       effect, but the specification tied W to no edge at the ports, so a loss 6 to
       16 clk_ref edges after the last word could read 0 or 1.
     - high
     - The configuration port's timing now gives W = E + 2 and the read's edge E + 3,
       counted from the edge E that takes the packet's last word.
     - the lost phase of bench run resets (a loss at W + 2, the only edge of a clearing write that a
       port reaches) and the recovery run (admission codes left at each edge from
       W - 3 to W + 4), both with the edge W from E + 2
   * - E2
     - The edge at which a ``STATUS`` read takes bits 19:16 pointed at an undefined
       "wait cycle".
     - medium
     - Same as E1: a read takes its register at E + 3.
     - none: no run aims a read at the edge of a loss; the flags never change at a
       clk_div4 edge in function mode, which the RTL assertion checks in every run
   * - E3
     - With an illegal aligner code held into an output slot's edge, "the next output
       slot" was open, and a carrier dropped there for a missing ``smp_valid`` could
       lose its flag.
     - medium
     - The recovery slot is the first output slot whose edge leaves the code or comes
       after it, and every live or pending enabled carrier's flag is set there,
       whatever its ``smp_valid``.
     - recovery run (aligner codes in three of the four clk_ref phases of a clk_div4
       cycle, the flags checked after each); a pending or disabled carrier at the
       recovery is not run
   * - E4
     - The claim that the flags never change at a clk_div4 edge fails in scan mode and
       when an illegal admission code is left at a clk_div4 edge, and the assertion
       was said to run in every run.
     - medium
     - Scan mode has its own row in the specification; the plan states that the
       assertion is off in scan mode and that the recovery run leaves no admission
       code at a clk_div4 edge.
     - RTL assertion in every function-mode run, bench run scan
   * - E5
     - The ECO's timing left out function-mode hold on the new ratio paths, and the
       table missed the path from ``CTRL.carrier_enable`` (clk_div4) into ``lost``
       (clk_ref).
     - low
     - The path is listed, and up to 13 hold cells are counted in the estimate.
     - the ECO's sign-off (slack, both modes) and the flat timing
   * - E6
     - The estimate's parts add to 122 cells against a goal of 120.
     - low
     - The estimate and the goal are 122.
     - the ECO's sign-off (goals)
   * - E7
     - The partition's hold rule between clock pins bounded only the clk_div2 and
       clk_div4 view latencies, while the clk_ref pin loses hold the same way.
     - medium
     - All three pins' view latencies are held within 0.02 ns pair by pair.
     - next hardening; stated in the plan and the integration notes
   * - E8
     - The hold-loss figure took 0.03 ns of balance tolerance where release 1.2
       shows 0.04 ns, and subtracted a common-path credit from an unshared tree.
     - low
     - 0.04 ns, no credit, and the fast corner named: 0.15 ns beyond the uncertainty
       (0.19 ns with the latencies of release 1.2).
     - flat timing (make flat-timing-func) on each new layout
   * - E9
     - The lead sentence of the lost flags exempted "a write to CTRL", which could
       be read as a carrier's own ``CTRL``, and limited the flags to live or pending
       carriers while the admission-code row set them unconditionally.
     - low
     - The top's ``CTRL`` (unit 4) is named, a carrier's own ``CTRL`` is listed as a
       cause, and the admission-code row says that it sets the flag whatever the
       state.
     - the lost phase of bench run resets (a carrier's loop disabled), recovery run
   * - E10
     - The outcome of an illegal code left during the clear of bit 2 was not
       specified.
     - low
     - Releases 1.2 to 1.4 kept bit 2's rule of release 1.2: cleared at each edge of
       the write's clk_div4 cycle without a code, so a code at the first three
       edges did not show. From release 1.5 (ECO 2) bit 2 takes the rule of bits
       19:16: cleared once, at the first clk_ref edge after the write takes effect.
     - recovery run (make sim-recovery), which fails on each broken copy of bit 2's
       rule (make bench-faults); at commit dac9d4d the patched copy's recovery run,
       seen to fail on release 1.4's RTL
   * - E11
     - No latency was given from a receive reset to its loss, so the order against a
       clearing write in that window was open.
     - low
     - The specification states that the order is free within that window.
     - none needed; the lost phase of bench run resets checks the flag only after the drop
   * - E12
     - The new text cited two documents by file name.
     - low
     - Cited by title and section.
     - none needed
   * - F1
     - The ratio-path skew budget leaves 0.06 ns, release 1.3 measured 0.671 ns, and a
       rebalance of a partition pin within the top's 0.04 ns tolerance would take it
       to 0.711 ns, over the 0.7 ns limit.
     - high
     - The plan states the budget against the measurement and the measured figure of
       each release. Release 1.4 reads 0.583 ns at hold (clk_div2 into clk_ref), more
       than the tolerance under the limit.
     - own skew check (make clock-skew) on each layout
   * - F2
     - Insertion delay was budgeted at the mean sink: a sink 0.25 ns after a mean of
       4.70 ns reads 5.20 ns late-derated.
     - medium
     - The budgets are upper bounds for the latest sink, which must stay within
       4.86 ns before derating. Release 1.4 reads 3.77 ns late-derated.
     - own skew check, insertion delay lines
   * - F3
     - The 0.19 ns hold margin between the partition's clock pins covers a view
       latency difference of at most 0.065 ns, and the new views' difference was not
       given.
     - medium
     - The plan gives the loss model and the new views' latencies: 0.048 ns at most
       (clk_ref against clk_div4, fast corner), within the 0.065 ns.
     - flat timing in function mode (make flat-timing-func) at each corner
   * - F4
     - The shift-mode margin of 0.15 ns between pins leaves 0.025 ns for the drift of
       the slow-corner alignment at the fast corner.
     - medium
     - The plan names the flat check in shift mode as the judge of this margin, with
       the top's arrivals at both corners.
     - flat timing in shift mode (make flat-timing-shift)
   * - F5
     - The output bus's shift-mode reference was given as ``clk_div4_out`` in one
       place and the mean arrival in another, so the delay cells on it had no stated
       cause.
     - medium
     - The plan states that shift mode times every port against the mean arrival,
       why the output registers are early, and that the 176 delay cells count among
       the hold buffers.
     - sign-off timing in shift mode, own hold-share check with the project's 2.5% goal
   * - F6
     - The partition's ECO hold target could be read as 0.05 ns of slack under the
       0.24 ns uncertainty between pins, 0.29 ns in all.
     - low
     - Paths between pins are repaired to 0 ns under 0.24 ns, others to 0.05 ns
       under 0.05 ns.
     - partition sign-off timing, flat timing
   * - F7
     - The west scan pins stand mostly beside partition 0, which blocks Metal1 to
       Metal5, so their routes leave through the die margin.
     - low
     - No change: the pins keep their places of release 1.3 for the chip. The routes
       to partition 3's chains were the longest, and the layout repairs them against
       a bound that counts the partition's internal share.
     - sign-off routing and DRC, flat timing in function mode
   * - F8
     - The column-stack table (40, 100, 20 and 172 um) disagreed with the text and
       left out the gap under the north strip.
     - low
     - The table gives the derived stack.
     - floorplan check (make check-floorplan)
   * - F9
     - Two die areas were miscomputed (577,347 and 5,640,053 um2).
     - low
     - 577,353 and 5,640,037 um2.
     - die-area goals in both sign-off configurations
   * - F10
     - The top's TopMetal1 straps at a 201.6 um pitch cannot line up with the
       partitions' TopMetal1 pins at a pitch of 824.64 um.
     - low
     - The plan states that the top's TopMetal1 straps stop at the partition
       outlines, and that TopMetal2 joins the partitions' pins.
     - sign-off power grid and LVS
   * - M1
     - The shortest new path of ECO 2 (``recovered_clear`` through one OR2 into ``clear_seen``) was reckoned to miss hold by 0.06 to 0.16 ns against 0.6 to 0.7 ns of ratio-path skew, and two spare buffers of 0.1 ns could not mend it.
     - high
     - Each cluster gains a delay cell, an ECO gate goes ahead of any buffer run on a data pin, and the plan gives the path's hold on the routed estimate (0.127 ns at the fast corner, against 0.117 ns on the base's path into ``clear_seen``).
     - ECO stage report (eco_paths_func.rpt), rxa_top_eco2 sign-off slack
   * - M2
     - ECO 2 ran on a base that no sign-off or commit froze, built by scripts of the ECO's own release.
     - high
     - The base of 1.5 is signed off on its own (rxa_carrier, rxa_top), and the ECO's files (eco/, flow/eco2/, its configuration) leave the base's scripts unchanged, so make rebuilds the base byte for byte at the release commit.
     - rxa_carrier and rxa_top sign-off, clean-clone make signoff
   * - M3
     - The lattice rule gave 88 clusters at the top, not 77.
     - medium
     - The plan gives the clusters by band (11, 11, 22 and 33): rows under 60 um and the halos leave the other lattice cells without rows.
     - floorplan check (cluster count)
   * - M4
     - The paths through the old data inputs of ``clear_seen`` and ``reply_data[0]`` (read multiplexer, lost clears) were not listed.
     - medium
     - The plan lists every path into the changed registers and through the touched nets with base and patched slack.
     - ECO stage report, rxa_top_eco2 sign-off slack
   * - M5
     - Timing on a spare's wires took a clock period for slack and left out the driver's leg, and a buffer of the same cluster cannot split the wire.
     - medium
     - The rule is by slack: about 0.6 ns per gate at full reach; a split uses a cluster half-way.
     - plan only (no fix of this kind in ECO 2)
   * - M6
     - The tie nets that ECO 2 frees were undercounted (up to eight), so 20 rerouted nets could be exceeded.
     - medium
     - The plan gives the tie order (eight inputs a tie-low, in kind order), by which ECO 2's five spares free four tie nets.
     - rxa_top_eco2 frozen check (nets_rerouted 15)
   * - M7
     - A touched net with wires on TopMetal1 in the base would change a frozen layer.
     - medium
     - The ECO stage stops on a touched net with wires on a frozen layer, in the base or the patched top.
     - ECO stage, rxa_top_eco2 frozen check (layers)
   * - M8
     - Spare flops on clk_div2 in the partition could raise that pin's view latency beyond the 0.065 ns that the pin-to-pin hold margin covers.
     - medium
     - The partition's spare flops hang on clk_div4, since on clk_div2 they cut the flat hold between its clk_div4 and clk_div2 registers to 0.002 ns; the views' latest latencies are 0.491, 0.524 and 0.525 ns at the fast corner, 0.034 ns apart.
     - partition views, flat timing
   * - M9
     - Stitching a spare flop into a chain by metal had no budget for shift hold, scan-enable and reset fanout, and the scan checks left every spare flop out.
     - medium
     - The plan budgets the links' hold with the delay cell and buffers and asks for leaves with fewer than eight loads; the chain check takes a listed spare flop as any flop.
     - floorplan check with the ECO's list of spares in use
   * - M10
     - The new ratio crossing of ECO 2 was missing from the hand-off table.
     - medium
     - The patched top's crossing table is written and lists it.
     - crossing-table of the patched top (own checks at commit dac9d4d)
   * - M11
     - The figures for a change of ECO 1's size (650 um, 0.4 ns) were wrong.
     - low
     - 20 to 34 clusters, 750 to 1,200 um away, 1.3 to 2.1 ns of wire; the conclusion stands.
     - plan only
   * - M12
     - The reach budget (200 um plus the cluster's spread) did not close at 220 um.
     - low
     - The plan derives about 219 um before legalization and holds 220 um on the legalized layout (worst 210 um).
     - floorplan check (spare reach)
   * - M13
     - The nearest cluster to the channels between bank columns was about 250 um, not 230 um.
     - low
     - The short rows count for reach, and the layout script adds a cluster on the nearest long row for each short row point out of reach: two clusters at the top, worst 209 um on the short rows (spares-reach-2).
     - floorplan check (spare reach)
   * - M14
     - Spare flops in the port band and in clock_gen's region would need long clk_ref branches or sit at the roots.
     - low
     - No cluster stands in clock_gen's region (its rows are too short), the port band's clusters hold no flop, and the top's spare flops hang on clk_div4, which also cut 2.4 mW of clock power.
     - rxa_top sign-off clocks and power, own skew checks
   * - M15
     - The reach check on a patched top fails once a cluster's one OR2 is used.
     - low
     - On a patched top the check counts every spare, since none moves; 220 um is held in the base only.
     - floorplan check of the patched top
   * - M16
     - The fanout of nets that ECO 2 loads and the arrivals on a moved flop's leaves were unchecked.
     - low
     - The ECO stage checks the fanout of every touched net; an ECO that moves a flop reads both leaves' sinks.
     - ECO stage, sign-off electrical
   * - M17
     - "The router starts on Metal2" seemed to contradict routing on Metal1.
     - low
     - Both levels route signals from Metal2 up; Metal1 changes only through via enclosures and pin patches.
     - rxa_top_eco2 frozen check
   * - M18
     - The spares serve no function, against "every cell serves the function".
     - low
     - The plan gives the reason: they are the block's repair after the base masks.
     - plan only
   * - M19
     - The spare shares of cell area were not marked as estimates.
     - low
     - They are of the final layouts' cell area, which the plan now says.
     - floorplan check (spare area)
   * - D1
     - The 1024x64 bank's clock to data out (7.33 ns at the slow corner with 5% OCV, 0.32 ns scan-flop setup, 0.30 ns skew) misses one clk_ref period by 0.43 ns, against the requirement that each bank read fits one period, and the plan did not say so.
     - high
     - The plan states that the one-period read holds for rxa_top only; the derivative reads in two clk_ref cycles as a multicycle inside clk_ref, held by an RTL assertion. Two 512x64 banks per carrier would fit one period but would put the die at or over its ceiling and are not the derivative's macro.
     - derivative sign-off timing (read path slack), frame store assertion in every bench run, seen failing on a copy that loads one edge after the read
   * - D2
     - A read launched at the falling edge just before a reset still takes place, and the read register, which loads at every edge in reset, took the new output one edge later, a one-cycle path under the multicycle.
     - medium
     - A register samples the wrapper's read enables at each rising edge and holds the read register's gate closed at the edge after any read edge, in reset too; the assertion runs without the reset's disable.
     - runs resets and minreset (random start), frame store assertion
   * - D3
     - The clock-gating rule's check that D equals Q while the gate is closed fails at the edge after every read, where the macro's output is already new.
     - medium
     - The derivative's check excludes the edge after a read edge; the plan says so.
     - frame store assertion in every bench run, seen failing with the exclusion removed
   * - D4
     - Gating the 64 write-data registers behind the wrapper's mux broke the plan's own rule, which rxa_top's trial had shown costs 1.6 to 2.4 ns of tree.
     - medium
     - The write-data registers stay on the free launch clock (about 1.4 mW more in the estimate). The wrappers' input registers were later gated ahead of the launch inverter instead, where the gate adds no tree behind the mux (plan, Clock gating); that change has not been through a review.
     - derivative sign-off clocks, own skew check, bank gate proof
   * - D5
     - The banks' power of 1.6 mW was scaled from rxa_top's analysis, which weighs the enables one by one; one bank per carrier raises each enable's duty, and by access energy the four banks draw 12.5 mW.
     - medium
     - The estimate takes 3.5 mW by the analysis's method and states the 12.5 mW against rxa_top's 6.9 mW by access energy; the power goal is 62.0 mW.
     - derivative sign-off power and goals
   * - D6
     - At the least distance a word is read 58 clk_ref cycles after its write, not at least eight schedules.
     - low
     - The plan gives 58 cycles; no conflict results, since reads and writes keep their slots.
     - plan only; the second bench's bank checks judge every access's slot
   * - D7
     - The north strip is 63 rows (238.14 um), since the bank's halo was left out of the stack; the die area is 4,531,950 um2; rxa_top's SRAM area is 1,490,889 um2.
     - low
     - Figures corrected; the die area goal holds the exact outline.
     - derivative floorplan check, sign-off goals
   * - D8
     - The 4,800,000 um2 ceiling appeared in neither the requirements nor the interface specification.
     - low
     - The plan cites the derivative's locked limits, which hold it.
     - derivative sign-off goals
   * - D9
     - The spare-cluster count was left to the layout.
     - low
     - The plan gives 55 clusters, 44 with a flop, by its rule on the derivative's rows.
     - derivative floorplan check
   * - D10
     - The top's 2.5% hold-buffer goal was not re-derived for a top of half the cell area; the output bus's 176 delay cells alone take about 1.3%.
     - low
     - The plan derives the allowance (about 2,790 um2 besides the delay cells) and leaves its proof to the layout.
     - own hold-share check of the derivative
   * - D11
     - The signals that cross the bank left out the reference time into the Gray copies, and no place was given for repeaters over the bank.
     - low
     - The plan lists every crossing group and routes them on TopMetal1 over the bank without repeaters.
     - derivative sign-off electrical (slew), routing
   * - V1
     - The derivative's function-mode constraints took ``scan_in`` from a plain clk_ref input delay with a bound that ignores clock latency, the form that read each path 0.94 to 1.23 ns better at the top than flat at rxa_top in release 1.5.
     - medium
     - The derivative times the scan inputs as rxa_top does, from the mean clk_ref arrival with latency at both ends and the bound ending at clocked pins, and is laid out again. The top now reads these paths 0.105 to 0.179 ns worse than flat at the slow corner (``runs/b1k-scan-inputs.rst``).
     - derivative sign-off timing, own checks ``scan-input-slack-func`` and ``scan-input-slack-shift`` on the flat layout
   * - V2
     - The reference-time bound was said to keep the spread of the four routes under 1 ns, but it ends on the partition view's setup arcs, so it bounds each copy's route and part of the partition's inside and leaves out the skew between the copies' clocks.
     - medium
     - The spread is measured on each top's flat layout at the partitions' first registers (0.742 ns at rxa_top and 0.835 ns at the derivative, slow corner, against 1 ns); both tops' constraints and the plan's Alignment accuracy say what the bound holds, and the bound is unchanged.
     - own check ``ref-time-spread`` at both tops (``runs/ref-time-spread.rst``), seen failing with partition 3's copies four times slower
   * - V3
     - The power figures left out most of the SRAMs' access energy: the analysis weighs each macro's clock-pin energy by the product of its enable duties.
     - high
     - The plan's section SRAM access power derives each SRAM's access power from the typical Liberty and the workload's access counts; each configuration adds the part that the analysis leaves out per instance, and each power goal rises by exactly that part.
     - sign-off power, IR and goals at the three levels; ``make sram-access``, seen failing on a wrong analysis figure, a short count and a missing addition
   * - V4
     - A release counts the design's own bench alone, by which both tops stayed under the mutant bar, and the lost run stood in the second benches only.
     - medium
     - The specification now states the loop's restart after ``CTRL.enable`` is set, the frame strobe for close ``frame_sync`` edges, and ``FILL`` after ``rst_n`` and the lanes of constant levels in scan mode; the design's bench checks them, and the lost scenario is the resets run's last phase. The design's bench alone catches 27 of 30 at both tops.
     - bench runs cfg, frame, scan and resets; release mutant check at both tops (``tb/README.rst``, ``runs/mutants-16.rst``)
   * - V5
     - The plan gave the derivative's power goal as 60.0 mW where its configuration held 62.0 mW.
     - low
     - Corrected, and raised by the access power with the configuration.
     - derivative sign-off goals
   * - V6
     - The README's list of documents stopped at release 1.5.
     - low
     - Corrected.
     - none (document)
   * - W1
     - Every power figure averaged the whole workload run, reset, configuration and the carriers' lock included, where the integration notes budget continuous operation. Over the bench's workload window rxa_top drew 81.30 mW against its goal of 79.848 mW.
     - high
     - Every configuration averages the bench's workload window (``[power] from_ns``, ``to_ns``), each SRAM's access power is derived again on the window's counts, and the goals keep their values on that stricter basis. The integration notes budget the window's figures, the whole run's beside them.
     - sign-off power and goals at the three levels; ``make sram-access``, seen failing on a whole-run report and a configuration without the window; the own IR sum, seen failing on a whole-run top
   * - W2
     - The clock trees behind the sixteen frame-bank wrappers' launch muxes clocked the wrappers' 75 input registers in every cycle: 7.27 mW of tree and about 5 mW of register clock power at rxa_top over the window, for a bank that is accessed in 2 of 32 cycles.
     - high
     - Each wrapper's input registers take a clock gate ahead of the launch inverter, open for a request's cycle and the one after, in reset and in scan mode; the writer's term comes from the schedule alone. The ports and the macro pins behave as in release 1.7.
     - bank gate proof in function and scan mode (``make bank-gate-proof``, seen failing on two broken copies), wrapper assertions in every bench run, sign-off power, the top's netlist against release 1.5's RTL with the gates' patch
   * - W3
     - The flow's final timing read the sign-off's worst setup paths up to 0.23 ns better at rxa_top and 0.36 ns better on the derivative's reference-time path, which the derivative's ECO made up for with a wider margin under an eased bound. Both corners took one nominal extraction, and the router's extractor reads the long carry nets up to 8% above the sign-off's.
     - medium
     - The tops extract their routes as the sign-off does, with each corner's capacitance scale, and the derivative's eased-bound round is gone (run record Flow against sign-off timing).
     - ``make timing-correlation`` among the own checks, within 0.05 ns over the sign-off's ten worst ends at both tops, seen failing on a shifted report with a missing end
   * - W4
     - No limit short of the kit's 2.507 ns bounded a data net's slew, and nets of the bank readers slewed up to 2.13 ns at the slow corner, where the delay tables step by 0.62 ns and more.
     - medium
     - Every net of both tops is held to 0.80 ns in both modes (the plan, section Slew limit), and the flow repairs it to that limit after its last reroute.
     - sign-off electrical check at both tops
   * - W5
     - The frame-bank wrapper stood among the partition's design files and synthesis inputs, though the partition never instantiates it, so a change of the wrapper reached the partition's build.
     - low
     - The partition's design list, synthesis and equivalence reference leave it out; its benches, which run the whole top, keep it.
     - the partition's netlist, DEF and GDS byte-equal to release 1.6's in the release run; the partition's mutant draw equal to release 1.7's
   * - W6
     - With ``scan_mode`` holding the launch gates open, a scan capture cycle no longer tests the OR that forms each gate's enable.
     - low
     - Listed as a test weakness; the enable's terms are held by the bank gate proof and by the function-mode runs.
     - bank gate proof in function mode, wrapper assertions in every bench run
   * - W7
     - The own proof of the top's netlist against release 1.5's RTL found the wrappers' gated input registers different, as designed.
     - low
     - The proof's reference now takes the launch gates' RTL change after the ECO's patch, so that every other register is still held to release 1.5's RTL.
     - own check ``equiv-release15`` and its fault case
   * - W8
     - With the launch gates, the derivative's routed clk_div4 pins took the test clock 0.30 ns behind its clk_ref pins, where the clock stage had placed them 0.12 ns behind on placement estimates, and the skew within the test clock reached 0.80 ns between clk_ref and clk_div4 registers, with 421 hold buffers in the shift ECO.
     - medium
     - The derivative aims its divided test inputs 0.12 ns ahead of the partitions' clk_ref pins and delays its lane gates by 0.20 ns in place of 0.32 ns (run record Frame-bank launch gates: layouts). The test-clock skew is 0.526 / 0.507 ns and the ratio-path skew 0.596 ns.
     - own checks ``clock-skew`` and ``clock-skew-shift`` of the derivative
   * - W9
     - The derivative's frame stores' write data registers take the test clock behind the launch gate, 0.255 ns after the writer's registers that feed them at the fast corner, and 152 hold buffers stand there: 2.97% of the cell area against the project's goal of 2.5%.
     - low
     - The clock stage delays each frame store's read and lane gates, and shift-mode hold is repaired to 0.05 ns (``runs/b1k-hold-buffers.rst``); the derivative's hold buffers take 2.31% of its cell area. Taking the test clock ahead of the gate had removed them, but the shift ECO then strung buffers along the untimed reset network in every trial.
     - own check ``hold-share-top`` of the derivative, which passes (release-13)

