Design plan
===========

frascati-rxa is the receive capture aligner of a radio-unit front end in IHP
SG13G2. It takes four 20 MHz carriers, each from its own receive path on its own
forwarded clock, resamples every carrier onto the reference time grid with a
digital PLL and a Farrow interpolator, and delivers the four carriers aligned to a
common frame as one 128-bit set per clk_div4 cycle. This plan gives the structure,
clocking, floorplan and the derivation of the main sizes and margins. The ports
and registers, and what is seen at them, are specified in the interface
specification (doc/interface.rst), which you should read for any port or register
detail.

Figures marked *estimate* are taken from cell counts or kit data before
synthesis. Measured values are kept in the run records in runs/.

Levels and units
----------------

The block has two levels. The partition ``rxa_carrier`` is hardened once and placed
four times (``u_carrier0`` to ``u_carrier3``), one per carrier. The top ``rxa_top``
holds the four partitions, the frame banks and the common logic.

.. list-table:: Partition ``rxa_carrier``
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rx_capture``
     - rx_clk
     - registers the receive pins, tags each word with the reference time, writes
       port A of the capture buffer
   * - ``capture_buffer``
     - A rx_clk, B clk_ref
     - two-port 256x32 SRAM with Gray-coded pointers on each side
   * - ``sample_feeder``
     - clk_ref
     - reads port B, pairs I with Q, offers one complex sample and its tag
   * - ``farrow_interp``
     - clk_div2
     - window of TAPS+1 complex samples, Lagrange interpolator of order TAPS-1
   * - ``rate_loop``
     - clk_div4
     - phase detector, PI filter, NCO and lock detector
   * - ``carrier_regs``
     - clk_div4
     - the carrier's registers on the register bus

.. list-table:: Top ``rxa_top``
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``clock_gen``
     - clk_ref
     - dividers, scan bypass muxes, matched root cells, ``clk_div4_out``
   * - ``reset_gen``
     - each
     - ``rst_n`` synchronized into clk_ref, clk_div2 and clk_div4
   * - ``ref_timer``
     - clk_ref
     - 48-bit reference time, its registered Gray copy (bits 15:0), ``frame_sync``
       capture
   * - ``bank_writer`` (eight)
     - clk_ref
     - one per bank pair, in the pair's channel: packs two samples of its
       carrier into a 64-bit word and writes the pair's banks
   * - ``frame_bank`` (sixteen)
     - clk_ref
     - single-port 256x64 SRAM, four per carrier
   * - ``bank_reader`` (eight)
     - clk_ref
     - one per bank pair, in the pair's channel: read requests, bank and half
       select into a 32-bit register; the upper pair's register is the lane
       that goes to ``out_stage``
   * - ``align_ctrl``
     - clk_ref
     - the aligner's state machine, the carriers' admission and the common
       read position
   * - ``out_stage``
     - clk_div4
     - two-place output buffer, frame strobe and timestamp
   * - ``cfg_port``
     - clk_div4
     - packet parser and responder, top registers, register bus to the partitions

The interpolator's tap count ``TAPS`` moves the partition's size most. Four taps
are planned and three to six are accepted. Throughput does not depend on it, so
``TAPS`` is set after the first synthesis to the value that comes nearest the
planned partition size. The first synthesis gave 10,685, 14,300, 17,072 and
22,205 cells for three to six taps (runs/synth-first.rst), so ``TAPS`` is 5.

Data flow and rates
-------------------

Every rate in the block is fixed by the clk_ref period of 8.138 ns (122.88 MHz):

.. list-table::
   :header-rows: 1

   * - Point
     - Rate
   * - receive pins
     - one real 16-bit word per rx clock cycle, I and Q alternating
   * - capture buffer, port A
     - one 32-bit word (frame flag, I/Q flag, 14-bit tag, sample) per rx clock
       cycle
   * - capture buffer, port B
     - up to one word per clk_ref cycle, twice the nominal need
   * - interpolator output and ``smp_`` stream
     - one complex sample (16+16 bits) every 4 clk_ref cycles (30.72 Msps)
   * - bank writes
     - one 64-bit word per carrier every 8 clk_ref cycles
   * - output bus
     - one 128-bit set per clk_div4 cycle

Port B runs on clk_ref because a receive path may be 100 ppm fast. A read port on
clk_div2 would give exactly the nominal 61.44 Mwords/s, so at +100 ppm the buffer
would gain 6,144 words a second and fill its 256 words in about 42 ms.

At +100 ppm the NCO advances by two input samples on about one output in 10,000.
The window holds one more sample than the interpolator needs, and the feeder
fills that spare entry at the clk_div2 edge in the middle of an output, so an
advance of two never waits.

The read position of the frame banks follows ``frame_sync`` and the offsets and
never stalls. The output rate equals the input rate, so a reader that stalled for
``out_ready`` could never catch up. ``out_stage`` holds the presented set while
``out_ready`` is low, drops whole sets when both places are full, and counts them.

Clocking
--------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
   * - ``clk_ref``
     - port ``clk_ref``
     - 8.138
     - 0.245
   * - ``clk_div2``
     - divide by 2 in ``clock_gen``
     - 16.276
     - 0.489
   * - ``clk_div4``
     - divide by 4 in ``clock_gen``
     - 32.552
     - 0.977
   * - ``clk_div4_out``
     - generated on port ``clk_div4_out``
     - 32.552
     - 0.977
   * - ``rx0_clk`` to ``rx3_clk`` (``rx_clk`` in the partition)
     - ports
     - 16.274 (61.44 MHz + 100 ppm)
     - 0.489
   * - ``scan_clk``, shift mode only
     - port ``clk_ref``
     - 40.0
     - 1.2

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps for every
clock. The receive clocks are asynchronous to clk_ref and to each other.

Divider and its reset
~~~~~~~~~~~~~~~~~~~~~

The divider is two clk_ref flops. clk_div2 toggles on every clk_ref rising edge
and clk_div4 toggles on the edges where clk_div2 rises. From the all-low state the
pair (clk_div2, clk_div4) runs through (1,1), (0,1), (1,0) and back to (0,0), so every clk_div4 rising
edge is a clk_div2 rising edge, and both first rise on the same clk_ref edge after
the divider's reset is released. The generated clocks in the SDC assume this,
and timing would pass a divider that broke it, so an RTL assertion checks it in
every run.

The divider reset comes from the output of the clk_ref reset synchronizer and
then passes two clk_ref registers that have no asynchronous reset. An
asynchronously asserted ``rst_n`` therefore never reaches the divider's D inputs
near a clk_ref edge, and the divider can never go metastable or send a runt
pulse to its sinks or to ``clk_div4_out``. The path is an ordinary timed clk_ref
path.

While its reset is asserted the divider keeps counting until it reaches the
all-low state and then holds there. This takes at most three clk_ref cycles and
never cuts a high phase short. If the divider is not all-low after four cycles of
reset (at power-up its state is unknown), it is forced there. The divided clocks,
and ``clk_div4_out`` with them, are therefore stopped low during ``rst_n``.

Shift mode
~~~~~~~~~~

With ``scan_mode`` at 1 the tester's 25 MHz clock enters on ``clk_ref``. The
dividers are bypassed by the clock muxes in ``clock_gen``, each partition's
``rx_clk`` is replaced by its ``clk_ref`` pin, and the reset synchronizers are
bypassed, so every register is on the test clock and ``rst_n`` reaches every
register directly. The clock muxes, clock gates and synchronizers are wrapper
modules around kit cells, and every clock gate has a test enable.

Ratio paths
~~~~~~~~~~~

All paths among clk_ref, clk_div2 and clk_div4 are timed as synchronous ratio
paths. There are no false paths or clock groups among them, and a multicycle path
is allowed only with a written reason in the SDC and an RTL assertion that the
launching register holds its value across the window.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bits
     - Where
   * - clk_ref
     - clk_div2
     - complex sample and tag
     - feeder to interpolator, in each partition
   * - clk_div4
     - clk_div2
     - NCO phase (advance and mu)
     - rate loop to interpolator, in each partition
   * - clk_div2
     - clk_div4
     - tag and fraction of the consumed sample
     - interpolator to phase detector
   * - clk_div4
     - clk_ref, clk_div2
     - configuration words
     - ``carrier_regs`` and ``cfg_port``
   * - clk_div2
     - clk_ref
     - ``smp_`` stream, 34 bits per carrier
     - partition pins to ``bank_writer``
   * - clk_ref
     - clk_div4
     - 128 bits of bank read data
     - ``bank_reader`` to ``out_stage``
   * - clk_div2
     - clk_ref
     - take of the spare window entry
     - interpolator to feeder, in each partition
   * - clk_ref
     - clk_div4
     - valid, frame strobe and 48-bit timestamp
     - ``align_ctrl`` and ``ref_timer`` to ``out_stage``
   * - clk_ref
     - clk_div4
     - frame time and aligner status
     - ``ref_timer`` and ``align_ctrl`` to ``cfg_port``

The divided trees start after the divider and enter four partitions, so setup and
hold on these paths contend over the difference in clock arrival. The clock
budgets below keep that difference small enough for setup, and hold is met mainly
by the trees, not by delay cells.

Asynchronous crossings
~~~~~~~~~~~~~~~~~~~~~~

Every asynchronous crossing goes through the two-flop synchronizer wrapper.
Multi-bit values cross only as Gray codes that change by one bit per step.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
   * - clk_ref
     - rx_clk
     - reference time, 16-bit Gray, registered at the top
   * - rx_clk
     - clk_ref
     - capture-buffer write pointer, 9-bit Gray
   * - clk_ref
     - rx_clk
     - capture-buffer read pointer, 9-bit Gray
   * - rx_clk and clk_ref
     - each other
     - reset-state flags of the two sides of the capture buffer
   * - rx_clk
     - clk_div4
     - capture status flags
   * - pins
     - each domain
     - ``rst_n`` and ``rx{n}_rst_n``, through reset synchronizers

The capture buffer is a circular queue whose pointers carry one extra wrap bit, so
full and empty are told apart by comparing the pointers, as in the FIFO of
"VHDL programming: relazione sul lavoro svolto in laboratorio" (Politecnico di
Torino), section 3 "Coda FIFO" of the first exercise set. Here each pointer
crosses to the other side as a 9-bit Gray code, so a pointer sampled while it
changes is off by at most one position, and the buffer then only looks fuller
or emptier than it is.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

``clock_gen`` starts the three reference-family trees at one point. clk_ref passes
an always-enabled clock gate that matches the divider flop's clock-to-output, so
the three roots leave together. Each tree is built to one target at every
register and SRAM of the family, partitions included, and the top allows for
each partition clock pin's internal latency from the partition's timing views.
SRAM clock pins hang on the register tree. Each partition's rx_clk tree is its
own and is not balanced with the others.

The budgets below are nominal. The limits hold at the slow corner with 5% OCV, so
insertion delay is measured on late-derated arrivals and skew as the late
arrival of one sink against the early arrival of the other after common-path
removal.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
   * - ``clk_ref`` pin to the roots in ``clock_gen``
     - 1.2
   * - roots to partition clock pins
     - 2.2
   * - partition clock pin to its sinks
     - 1.3
   * - roots to top sinks
     - 3.5
   * - insertion delay, nominal
     - 4.7
   * - physical skew within a domain, and between clk_ref and a divided clock at
       ratio-path registers
     - 0.25

Insertion delay is 1.2 + 2.2 + 1.3 = 4.7 ns to a partition sink and
1.2 + 3.5 = 4.7 ns to a top sink. These are targets for the mean sink, and the
limit binds the latest one. With the 5% late derate the latest sink must stay
within 5.1 / 1.05 = 4.86 ns, 0.16 ns above the target, so a spread of 0.25 ns
above the mean would break it. The budgets are therefore upper bounds, and the
routed trees come in well under them: the late-derated insertion delay of release
1.4 is 3.77 ns in clk_ref at its latest sink, measured by the own skew check.

For skew the common path ends where clk_ref splits into the matched gate and the
divider, about 0.4 ns before the roots (*estimate*), so each of two sinks lies
about 3.9 ns from the split point. The derates then add 5% of both arrivals,
0.05 x 7.8 = 0.39 ns, to the physical skew, which gives 0.25 + 0.39 = 0.64 ns
against the 0.7 ns limit. Within one domain the common path is longer and the
derated skew is smaller.

Each frame bank's launch registers sit behind the wrapper's launch gate, inverter,
launch mux and a tree of their own, and its macro clock pin behind the macro mux. The
tree builder sees only the wrapper's clock cells as sinks, so after the tree is built
each side (the launch gate's clock pin, and the macro mux's functional input) hangs on a
buffer of its own, on the latest net of the register tree that leaves it early, and
delay buffers bring it to the mean arrival of the clk_ref registers. The builder is
given a skew bound of 0.05 ns, which keeps it from spending skew on timing. The tree it
builds does not keep that bound (the clk_ref tree reports 0.14 ns), and the skew is
judged on the routed design.

In shift mode the banks' muxes take the test clock at their other inputs: the launch
mux from the launch gate, ahead of the launch inverter, and the macro mux from the macro
side's own inverter, which stays on the bank's leaf of the register tree. These test inputs take
delay buffers up to their functional inputs' arrival, so that the banks keep their
balance in both modes. The divided roots skip the divider registers. Their test inputs
are delayed, once the family is balanced, until each partition's clk_div2 and clk_div4
pins take the test clock with its clk_ref pin, so that the top's divided registers also
take it with its clk_ref registers. The alignment is made at the slow corner and drifts
by some tens of ps at the fast one. Inside a partition the receive registers shift on
the clk_ref pin and hand flags to clk_div4 synchronizers with little data delay, paths
that the partition's views do not carry to the top. Each partition therefore holds every
path between two of its clock pins to 0.15 ns of hold beyond the 50 ps uncertainty in
shift mode: its ECO times shift mode with a clock on each pin and repairs hold between
pins with that tolerance.

Function mode needs the same care. The top balances each partition pin by the
internal latency that the partition's view gives for it, so a difference between two
pins' view latencies becomes an offset between the pins at the top, while the
partition's own sign-off times all three pins from one instant. In release 1.2 the
partition's clock gates made its clk_div2 latency about 0.06 ns shorter than its
clk_div4 latency, the top delivered clk_div2 0.06 to 0.10 ns after clk_div4 at the fast
corner, and the NCO phase path from ``u_rate_loop/phase`` (clk_div4) to
``u_farrow_interp/mu_taken`` (clk_div2) read +0.199 ns of hold in the partition's
sign-off and +0.034 ns flat, a loss of 0.165 ns (run record `Flat hold at the
partition's divided clock pins`). A path between two clock pins loses at the fast
corner the two pins' view latency difference, plus up to 0.04 ns of balance tolerance
at the top, plus the 5% derates on the top's tree between its split and each pin
(about 0.85 ns each at the fast corner, so 0.085 ns): about 0.125 ns beyond the latency
difference, with no credit taken for common path. The partition must therefore keep
the view latencies of its clk_ref, clk_div2 and clk_div4 pins within 0.02 ns of each
other, pair by pair, and hold every function-mode path between two of its clock pins to
0.15 ns of hold beyond the 50 ps uncertainty, or hold those paths to 0.19 ns where the
latencies differ by up to 0.065 ns. Release 1.4 takes the second way (`Margins at
56%`_).

With 0.64 ns of derated skew and 50 ps of hold uncertainty, direct
register-to-register ratio paths are still about 0.5 ns short of hold. About 250
such endpoints per partition need one delay cell each (sg13g2_dlygate4sd3_1,
16.3 um2), about 1.5% of the partition's cell area (*estimate*), which is set
aside in the partition's area and stays well under the 10% hold-buffer limit.

SRAM inputs on the falling edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' input hold at the slow corner is 0.85 to 1.1 ns on the address and
data pins. Launched from rising-edge registers on the same tree, more than a
thousand macro pins would each need one or two delay cells, about 9% of the top's
cell area. Every SRAM input (address, data and enables) of the frame banks and of
both capture-buffer ports is therefore launched from a falling-edge register
placed at the macro's pins, inside the SRAM wrapper. The bit masks are tied high,
the BIST inputs are tied off, and A_DLY and B_DLY are tied to 1.

Half a clk_ref period is 4.069 ns. Hold then has 4.069 - 1.1 - 0.05 = 2.92 ns
before the launching register's clock-to-output is added, so about 3 ns. Setup
has 4.069 - 0.85 - 0.245 = 2.97 ns for the enables, of which about 1 ns goes to
clock-to-output, the short wire to the pin and the duty-cycle error of the
falling edge (*estimate*), so about 2 ns remain.

In scan mode each wrapper swaps both edges with two clock muxes selected by
``scan_mode``. The input registers then take the rising edge of the test clock,
like every other scan flop, and the macro takes the falling edge. Shift paths from
``scan_en`` and ``scan_in`` therefore have a whole 40 ns period, and the macro's
inputs still keep half a period of hold. With the macro on the rising edge as
well, the partition's shift hold at the macro pins missed by 0.73 ns at the slow
corner, and with the registers on the falling edge the shift setup from
``scan_en`` missed by 5.2 ns against the port budget.

The read side is the other way round. Clock to data out is 5.2 to 5.3 ns at the
slow corner, so each bank's DOUT goes straight into its own 64-bit rising-edge
read register at the bank's pins, and the bank select follows that register.
This leaves 8.138 - 5.3 - 0.245 = 2.59 ns for the DOUT wire, the register's
setup and the skew.

Clock gating
~~~~~~~~~~~~

In release 1.1 most register power at the workload was the clock power of
registers that hold their value, and the frame banks alone took 9.8 mW of the
top's 33.4 mW (``runs/power-1.1.rst``). Registers that take a new value in few
cycles are therefore clocked through a clock gate. Each gate is the clock-gate
wrapper ``rxa_clock_gate`` around the kit's latch-based gate with a test enable
(``sg13g2_slgcp_1``). A group is the set of registers of one module that load
under one enable, and each group has one gate, instantiated in that module. A
gated register has no enable mux. It takes its next value at every edge of its
gated clock.

The groups below are gated. Load rates are the share of clock cycles in which
the group takes a new value at the workload, from the 1.1 activity.

.. list-table::
   :header-rows: 1
   :widths: 10 20 26 28 8 8

   * - Level
     - Module (instances)
     - Registers
     - Enable
     - Count
     - Load rate
   * - rxa_top
     - frame_bank (16)
     - ``read_data``
     - ``read_load``, a register that follows ``read_enable`` one edge later and is set in reset
     - 64
     - 3.1%
   * - rxa_top, rxa_top_b1k
     - rxa_sram_1p_256x64 (16), rxa_sram_1p_1024x64 (4)
     - ``men_q``, ``wen_q``, ``ren_q``, ``addr_q``, ``wdata_q``
     - ``launch_enable`` from ``frame_bank`` or ``frame_store``: the next request, the current one, reset or scan mode
     - 75 or 77
     - 12.5% or 50%, from the schedule
   * - rxa_top
     - bank_writer (8)
     - ``even_q``, ``odd_q``
     - ``accept_even``, ``accept_odd``
     - 2 x 32
     - 6.3%
   * - rxa_top
     - bank_writer (8)
     - ``write_addr``
     - reference time 0 modulo 8
     - 8
     - 12.5%
   * - rxa_top
     - bank_reader (8)
     - ``read_addr``, and ``sample`` of the lower pair
     - reference time 0 modulo 4, or the aligner idle
     - 8 or 40
     - 25%
   * - rxa_top
     - bank_reader, upper pair (4)
     - ``sample``
     - ``lane_load``
     - 32
     - 25%
   * - rxa_top
     - align_ctrl
     - ``lane_delay``, ``set_index``, ``lane_index``, ``start_index`` (one gate a carrier)
     - aligner idle, set update, accept, carrier update
     - 44, 46, 44, 4 x 11
     - 0 to 25%
   * - rxa_top
     - ref_timer
     - ``frame_time``, ``frame_seen``
     - frame capture
     - 49
     - 0.02%
   * - rxa_top
     - out_stage
     - ``skid_data`` and ``skid_index``, ``drops``
     - skid load, drop count
     - 174, 32
     - 0%
   * - rxa_top
     - cfg_port
     - ``header``, ``wdata``, ``reply_data``, ``cfg_out_data``, ``frame_time_high``, ``read_delay``, offsets (one gate each)
     - their write or load strobes
     - 11 to 32
     - 0 to 27%
   * - rxa_carrier
     - farrow_interp
     - window entries 0 to 4
     - a window shift by one or two
     - 162
     - 45 to 49%
   * - rxa_carrier
     - farrow_interp
     - spare window entry
     - a fill or spare take
     - 47
     - 50 to 54%
   * - rxa_carrier
     - farrow_interp
     - ``mu_taken``, ``measure_tag``, ``out_i``; ``smp_data``
     - output boundary; the clk_div4 edge between
     - 44; 32
     - 50%
   * - rxa_carrier
     - farrow_interp
     - phase stages of the Horner chain (two gates)
     - clk_div4 edge or boundary, or the loop inactive
     - 2 x 28
     - 50 to 54%
   * - rxa_carrier
     - sample_feeder
     - queue entries 0 to 3 (one gate each)
     - append, or pop into that entry
     - 4 x 47
     - 0 to 49%
   * - rxa_carrier
     - sample_feeder
     - ``held_frame``, ``held_tag``, ``held_i``; ``pair_q``
     - read of a word's first half; pair complete
     - 31; 16
     - 23%
   * - rxa_carrier
     - capture_buffer
     - ``read_data``
     - a read executing or flushing
     - 32
     - 45 to 49%
   * - rxa_carrier
     - rate_loop
     - ``expected``
     - the clk_div4 edge ahead
     - 14
     - 25%
   * - rxa_carrier
     - carrier_regs
     - ``rate_nom``, loop gains, lock settings, ``cfg_rdata`` (one gate each)
     - write or read of that register
     - 32 each
     - 0 to 2.7%

The rules for a group are as follows.

* The smallest group worth a gate holds eight registers. The gate's clock pin and
  latch cost about as much as one register's clock pin, and its output net
  replaces the registers' share of a leaf net, so a smaller group saves little.
* A group that loads in more than about 60% of its cycles stays on the free
  clock, as the output register and the reference time do.
* Synchronizers, the reset synchronizers, the clock generator's registers and
  the scan lockup latches are never gated.
* The frame-bank SRAM wrappers' input registers are gated by one gate in each
  wrapper (``u_launch_gate``), placed ahead of the launch inverter and the launch
  mux. A gate behind the mux, with its own tree across the 784 um bank, put the
  registers 1.6 to 2.4 ns behind the mux, and eight of the sixteen banks found no
  net early enough on the register tree, also with a gate for each data byte at
  the macro pins (``runs/power-gating.rst``). Ahead of the inverter the gate adds
  only its own delay to the launch side, which is hung on an earlier net of the
  register tree as before (see `Clock tree budgets`_). The macro mux keeps the
  free clock through an inverter of its own.
* Where a group had an enable, the gate takes that enable. Where the registers
  loaded at every edge but take a new value only after an event, the enable is
  derived from the request that causes the event, and an RTL assertion checks
  in every testbench run that the register's D input equals its Q whenever the
  gate is closed. The frame bank's read register is one case: the macro holds
  its output between reads, so the register is clocked only at the edge after a
  read request, in both modes.
* The gates of registers with an asynchronous clear also open while that clear
  is asserted, on the same reset input as the registers. The clear does not need
  a clock edge, but a simulation that starts with the reset low applies it only
  at one.

The wrapper's launch gate needs an enable of its own, because its registers take the
falling edge. The gate's latch holds the enable from the rising edge, so an open gate
passes the falling edge of the same cycle. For a request in cycle N the enable must be
high before rising edge N, so that the registers load the request, and high again
before rising edge N+1, so that they load the enables back to 0. ``launch_enable`` in
``frame_bank`` and ``frame_store`` is therefore the OR of these terms:

* the next request, which the writer and the reader give beside their request
  registers (``write_next``, ``read_next``);
* the current request (``write_enable``, ``read_enable``);
* ``~rst_n``, so that the registers clear from power-up in reset, as they did on the
  free clock;
* ``scan_mode``. In scan mode the registers take the rising edge after the request,
  one edge later than the current request covers, so the gate stays open there.

The reader's term is the D input of its ``read_enable``. The writer's term is its
write slot from the schedule alone (``accept_odd`` with the bank select), without
``smp_valid`` and the carrier enable. Those two come from the divided clocks, with
1.99 and 2.45 ns of setup slack into ``write_enable`` in the hand-off table of ratio
crossings of rxa_top, and the gate's clock pin leads the launch registers by the
inverter, the mux and the launch tree. In a write slot without a sample the registers
load 0.

The registers load a new address and new data in every open cycle, so the check that D
equals Q while the gate is closed does not apply to them. Assertions in the wrapper
check instead, in every testbench run, that at each rising edge where the gate is
closed in function mode ``men_q``, ``wen_q`` and ``ren_q`` are 0 and the cycle that
follows brings no request, and that the gate is open throughout scan mode. The bank
gate proof (``make bank-gate-proof``) shows each bank pair of rxa_top and the frame
store of rxa_top_b1k equal to release 1.7's at the macro pins by induction, in
function and in scan mode: A_MEN, A_WEN, A_REN and the macro clock at every instant
from the first falling edge in reset, A_ADDR and A_DIN whenever A_MEN is high, and the
derivative's ``reading``.

In the bench's workload window each 256x64 bank takes one write and one read in 32
cycles, so its gate opens in 4 of 32 cycles. Each 1024x64 bank takes two accesses in 8
cycles, so its gate opens in 4 of 8. In release 1.2's layout the trees behind the
sixteen launch muxes drew 6.7 mW (``runs/power-gating.rst``, gate-6) and the 1,200
launch registers 5.3 mW (``wdata_q`` 4.45, ``addr_q`` 0.57 and the enables 0.28 mW,
``runs/power-1.2.rst``). Both fall to 4 of 32, a saving of 0.875 x 12.0 = 10.5 mW, less
about 0.1 mW for the sixteen gates and the macro sides' second inverters (*estimate*,
typical corner, before any layout of the change). The analysis averages over the whole
workload run, where a bank is enabled in 5.6% of its cycles (`SRAM access power`_), so
the gate opens in about 11% of them there, and in every cycle of reset. The derivative's
308 launch registers, about 1.7 mW of tree and 1.4 mW of register clock power by the same
figures, save half of it, about 1.5 mW (*estimate*). The gate does not change the
enables that the macros see, so the SRAM access power that each configuration adds stays
as it is.

Gates in the clock tree
^^^^^^^^^^^^^^^^^^^^^^^

After global placement each gate is moved to the centre of the clock pins that
it drives, so that the tree behind it stays short. The tree builder then builds
the trees behind the gates first, then those behind the bank wrappers' inverters
and clock muxes, and the roots last, so that each tree is balanced with the time
behind the cells that it reaches. A gate's clock pin therefore sees the clock
earlier than its registers by the gate's delay and its own tree. The lead is
about 0.3 ns for eight registers near the gate and up to 0.7 ns for the frame
bank's 64 read registers along the macro's pins (*estimate*, slow corner).

The gate's latch is open while its clock is low and closes at the rising edge,
so the enable must settle before that edge at the gate's clock pin. An enable
launched from a rising-edge register of the same tree has one clk_ref period
less the gate's lead of up to 0.7 ns, the setup uncertainty and the latch setup,
about 6.9 ns. Hold at a gate is easier than at a register, since its clock
arrives early. Every gate is on the rising edge.

A frame-bank wrapper's launch gate differs in both respects. It drives only the
launch inverter and the launch mux, so it is moved beside them at the macro pins, and
its clock pin heads the launch side, which hangs on the register tree ahead of the
registers by the gate, the inverter, the mux and the launch tree (see `Clock tree
budgets`_). In the layouts of release 1.8 that lead is 0.87 to 1.11 ns at rxa_top
and 0.93 to 1.21 ns at the derivative (slow corner, flow timing on the sign-off's
extraction), so the enable has about 8.138 - 1.1 - 0.245 - 0.26 = 6.5 ns from a
rising-edge register. The longest path into it is the reader's term, the 11-bit
subtraction of ``lane_next`` and its compare, which keeps 0.59 ns of setup slack at
worst at rxa_top and 3.09 ns at the derivative. The writer's term leaves out the
partitions' ``smp_valid`` for the same reason (`Clock gating`_).

Gates in scan
^^^^^^^^^^^^^

Every gate's test enable is ``scan_en``. While ``scan_en`` is high every gate
passes the clock, so every register shifts. In scan capture (``scan_mode`` at 1,
``scan_en`` at 0) each gate follows its functional enable, and a capture cycle
tests the enable logic as function mode does. The frame-bank wrappers' launch gates
are the exception: ``scan_mode`` holds them open (`Clock gating`_), so a capture
cycle does not test the OR that forms their enable. The gate's latch is not a scan
cell. In the shift-mode constraints ``scan_en`` reaches the gates' test enables
within the 40 ns shift period, like the scan flops' select pins.

Because ``scan_en`` opens every gate in the RTL too, the state is not defined from the
first edge with ``scan_en`` at 1 until ``rst_n`` is asserted. The tops' RTL checks of gated
registers are left out in that time, and the partition leaves out all its checks until the
eighth clk_ref edge of the reset, since in the top's netlist, which the gate-level runs
simulate around the partition's RTL, a shift also pulses the partition's resets.

Budgets
^^^^^^^

The gated registers have the same insertion-delay target as every other
register of the family, and the gate moves up the tree by its own delay, so the
insertion delay keeps the budget of `Clock tree budgets`_ (4.7 ns nominal). A
gate adds a branch point below the common path of a gated and a free register,
so their derated skew grows by 5% of the gate's lead on each side, 0.03 ns for
a lead of 0.3 ns and 0.07 ns for 0.7 ns (*estimate*), out of the 0.06 ns that
the budget leaves. The tree builder's balance, not the budget, decides the
skew, which is measured on the routed design. The bank writers' sample registers are
ratio-path registers (clk_div2 data into clk_ref) and the bank readers' sample
registers feed clk_div4 registers, so their gates must reach the family target
like any register. Skew within a domain and at ratio-path registers is judged
on the routed design, at the clock pins of registers and SRAMs. A gate's clock
pin is a node of the tree that leads its registers by design, so the path into
a gate's enable counts for the clock-gating setup and hold checks, which the
sign-off times with the other checks at every corner, and not for the skew
limit. This holds for enables from another clock of the family too, such as the
bank writers' accept from the partitions' clk_div2 stream. The hand-off table of
ratio crossings lists every gate enable with its slack and arrival difference.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Time left inside the block (ns)
   * - receive n
     - input 8.1 ns against the rx clock pin
     - 16.274 - 8.1 - 0.489 = 7.69
   * - ``frame_sync``
     - input 3.7 ns against the mean clk_ref arrival
     - 8.138 - 3.7 - 0.245 = 4.19
   * - output bus
     - output 13.0 ns against ``clk_div4_out`` at its pin, minimum 0 ns
     - 32.552 - 13.0 - 0.977 = 18.58
   * - configuration
     - input and output 14.6 ns against the mean clk_div4 arrival
     - 32.552 - 14.6 - 0.977 = 16.98
   * - scan, shift mode
     - input and output 16.0 ns
     - 40.0 - 16.0 - 1.2 = 22.8
   * - scan inputs, function mode
     - input 0 ns against the mean clk_ref arrival, bounded to 8.138 ns with latency
     - 8.138 less the capture clock's uncertainty (7.16 to 7.89) to a reference-family
       chain, about 5.3 to an rx_clk chain

The frame sync and configuration budgets count from the mean clock arrival at the
block's registers, because the chip balances clk_ref to them, so these ports
need no delay cells for hold. ``clk_div4_out`` leaves the divider beside the
clk_div4 root, so the ``out_`` data, launched from sinks of the same tree, change after it at
the pins and meet the 0 ns minimum.

In function mode the scan ports carry nothing, since the tester holds ``scan_in`` still
and ``scan_en`` is low. The scan inputs still count 0 ns from the mean clk_ref arrival, as
each partition's own scan inputs do, and every path from them to a register is bounded to
one clk_ref period with the clock latency counted at both ends and no hold check. A chain
that starts on clk_ref or a divided clock then has the time of a ratio path. Each
partition's first chain starts on an rx_clk register, so its scan input crosses into
rx_clk, and there the bound also loses the lead of the mean clk_ref arrival over the
register's rx_clk latency (3.3 against 0.95 ns at the slow corner, run record `Top: scan
inputs against flat timing`). The route from the west edge, the partition's input buffer
and the register's setup must fit the rest, about 5.3 ns.

The latency must be counted because the partition's timing view folds the clock latency of
each chain's first register, 0.9 to 1.2 ns at the slow corner, into the setup of its
``scan_in`` pin. A bound that ignores latency, as the partition's own crossings use, takes
only the top's share of the capture latency off, and the top then reads these paths that
much better than the flat timing does. With latency at both ends the two agree within
0.14 ns, the top on the pessimistic side.

Slew limit
~~~~~~~~~~

Every net of both tops is held to a slew of 0.80 ns, set by ``set_max_transition`` in
the constraints of both modes, so that the sign-off's electrical check holds it at
every corner. The kit's own limit on every cell pin is 2.507 ns, the largest input
slew that its tables are characterized for, and under it the repairs had left nets of
the bank readers at over 2 ns. The value follows from the slow corner's Liberty
(1.08 V, 125 C) and the period:

- The delay tables index input slew at 0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and
  2.507 ns, so above 0.64 ns the timer interpolates over steps of 0.62 ns and more. At
  39 fF the table value at 0.64 ns lies 15 to 23 ps above the line from 0.33 to 1.26 ns
  (``inv_1``, ``nand2_1``, ``a21oi_1``, ``nand3_1``, ``o21ai_1``, ``xor2_1``), which is
  the error that such a step can hide.
- Between 0.64 and 1.26 ns these gates' delay grows by 0.30 to 0.37 ns for each ns of
  input slew (``buf_1`` by 0.15 ns). A slew read 10% short, as the router's extraction
  read the derivative's ``xor2_1`` on 73 fF (0.87 against 0.96 ns), then takes 0.036 ns
  off the next gate alone at 0.96 ns and at most 0.030 ns at 0.80 ns. The flow's timing
  must follow the sign-off's within 0.05 ns.
- A transition of 0.80 ns is a tenth of the clk_ref period (8.138 ns).

The tables' own point of 0.64 ns was tried as the limit. The derivative's ECO then
repaired slew in shift mode, where ``rst_n`` is not timed, strung 40 buffers along
``rst_n``, and its 4.0 ns bound missed by 3.44 ns.

On release 1.7's layouts 434 nets of rxa_top (1,143 pins, worst 2.13 ns) and 232 of
rxa_top_b1k (622 pins, worst 1.32 ns) break the limit at the slow corner on the
sign-off's parasitics. Every one is a data net, clock-gate enables included. The SRAMs'
input pins keep the tighter 0.595 ns of their own views, and clock pins the sign-off's
150 ps at the typical corner.

Floorplan
---------

Utilization counts a level's standard cells and its own SRAMs over its core. At the
top the partition outlines are taken out of the core. Both levels start at 56%
utilization for die cost, counted on the synthesized netlist at the floorplan, and the
floorplan check holds each level within half a percent of it (55.5% to 56.5%). The
outlines below are derived from the netlists of release 1.4, whose RTL holds the
function of release 1.3.

The partition's width is set by the bank column above it. Partition n stands under
carrier n's column of banks (784.48 um wide), and the channels between partitions are
at most 25 um, so the partition pitch equals the column pitch and the partition keeps
its 1,666 sites (799.68 um). Its height gives. The top's width is four partitions and
three 24.96 um channels, so at the top the height gives as well, and of the column
stack only the north strip changes.

.. list-table:: Outlines at 56% (release 1.4)
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - standard cells at the floorplan
     - 219,165 um2
     - 249,905 um2
   * - SRAMs
     - 96,267 um2 (capture buffer)
     - 1,490,889 um2 (16 frame banks)
   * - core area needed at 56%
     - 563,271 um2
     - 3,108,561 um2 outside the partitions
   * - core width, fixed
     - 790.08 um (1,646 sites)
     - 3,273.60 um
   * - rows of 3.78 um, nearest to 56%
     - 189 (188 gives 56.2%, 190 gives 55.6%)
     - 438 (437 gives 56.2%, 439 gives 55.7%)
   * - core
     - 790.08 x 714.42 um
     - 3,273.60 x 1,655.64 um
   * - utilization at the floorplan
     - 55.9%
     - 56.0%
   * - die (margins)
     - 799.68 x 721.98 um (4.80 um, 3.78 um)
     - 3,293.76 x 1,678.32 um (10.08 um, 11.34 um)
   * - die area, against release 1.3
     - 577,353 um2 (595,490 um2, -3.0%)
     - 5,527,983 um2 (5,640,037 um2, -2.0%)

Releases 1.1 to 1.3 kept the outlines that the frozen RTL of 1.1 gave
(799.68 x 744.66 um and 3,293.76 x 1,712.34 um). The clock-gated netlists of release
1.2 are about 10,000 um2 smaller per partition and gave only 54.2% and 55.2% in them.
The run record `Area of release 1.3` (runs/area-1.3.rst) gives the cell area by kind
and by the stage that adds it. The layout adds about 17% to the partition's netlist
and about 70% to the top's (scan flops, port and repair buffers, clock trees), so both
levels end at about 62% (*estimate*).

The floorplan scripts state these outlines instead of sizing the core from each
netlist, and the floorplan stage logs the utilization that a netlist gives in them.

Partitions
~~~~~~~~~~

The four partitions stand in a row along the south side, partition n under
carrier n's bank column, with plain 24.96 um channels between them. No channel between
partitions is wider than 25 um. Below them a band of three rows and a free row
(15.12 um) runs the width of the core and holds an input buffer for each receive
port, right below its partition pin.

In a partition the capture buffer lies on the south edge at the core's corner,
mirrored so that its pins face north, with a 10 um halo. The receive pins are in the
97 um gap beside it. Capture and feeder logic run along the SRAM's pin edge, with the
interpolator and the rate loop above them. The core holds 189 rows of 1,646 sites. The
partition routes signals on Metal1 to Metal5.

The pins keep the order and the x positions of release 1.3, since they are placed
from the middle of the north edge and from the capture buffer's east edge, and the
width is unchanged. Only the north pins' y position follows the new height.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north, middle
     - ``clk_ref``, ``clk_div2``, ``clk_div4``
   * - north
     - ``rst_ref_n``, ``rst_div2_n``, ``rst_div4_n``, ``ref_time_gray[15:0]``,
       ``smp_``, register bus, scan (136 pins in all)
   * - south, beside the capture buffer
     - ``rx_clk``, ``rx_rst_n``, ``rx_data[15:0]``, ``rx_valid``, ``rx_frame``

Bank columns and top logic
~~~~~~~~~~~~~~~~~~~~~~~~~~

Above each partition is its carrier's column of four frame banks, 784.48 um wide in
the 800 um column. The banks face in pairs across a logic channel: bank 0 mirrored
with its pins north, the channel, bank 1 upright with its pins south, and the same
for banks 2 and 3. The carrier's bank writer and the falling-edge input registers
and read registers of both banks sit in each channel, at the pins that they
drive or take.

.. list-table:: Column stack, from the core's south edge
   :header-rows: 1

   * - Band
     - Height (um)
   * - port band, three rows and a free row
     - 15.12
   * - partition
     - 721.98
   * - gap for the partition's pin fan-out (20.24 um of rows beside bank 0's halo)
     - 30.24
   * - bank 0, pins north
     - 118.78
   * - logic channel for banks 0 and 1
     - 100.80
   * - bank 1, pins south
     - 118.78
   * - gap between the pairs
     - 18.90
   * - bank 2, pins north
     - 118.78
   * - logic channel for banks 2 and 3
     - 100.80
   * - bank 3, pins south
     - 118.78
   * - gap under the north strip
     - 18.90
   * - north strip, ``out_stage``, ``cfg_port``, ``ref_timer``, ``align_ctrl``
     - 173.78

The column below the north strip is 1,481.86 um. The north strip takes the rest of the core, 173.78 um (185.12 um in
release 1.3), which keeps room above its 60.48 um minimum. The banks are centred in
their columns and snapped to the site grid, with a 10 um halo, and banks 0 and 2 are
mirrored so that each pair faces across its channel. The rows in the gaps between
bank columns beside the banks, and in the channels between partitions, are removed.

``clock_gen`` sits in the middle of the die, in the gap between columns 1 and 2 just
above the partitions, so that the roots are equally far from the two inner
partitions and the two outer ones are symmetric. The top routes signals on
Metal1 to TopMetal1.

The top's global placement keeps none of the repairs that it makes at its timing
iterations, because the cells are then still far from their places. The repair on
the legal placement buffers the long nets of the north strip and of the partitions'
register buses instead. About 3,700 reset pins of registers without a reset are held
high, and one tie cell serves at most eight neighbouring pins within a 30 um bin, so
that neither a buffer tree nor a tie cell for each pin is built for a constant.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north, middle
     - ``clk_ref``, ``rst_n``, ``clk_div4_out``
   * - north
     - ``out_data`` ordered by carrier from west to east, so each lane lies above
       its column, ``out_valid``, ``out_ready``, ``out_frame``,
       ``out_timestamp``, the configuration port
   * - west
     - ``frame_sync`` at the north end, by the strip, and ``scan_mode``,
       ``scan_en``, ``scan_in``
   * - east
     - ``scan_out``
   * - south
     - receive port n below partition n's receive pins

The top's north pins keep their x positions, since the die is as wide as before and
each row of pins is placed over its column. The west scan pins run from the core's
south edge to bank 1 and ``frame_sync`` along the north strip, so their y positions
follow the new stack. The receive ports follow their partition pins, whose x positions
are unchanged.

Power
~~~~~

A partition has Metal1 rails, TopMetal1 straps 2.20 um wide at a 50.40 um pitch as its
supply pins, and Metal5 straps 1.80 um wide at a 12 um pitch across its SRAM's Metal4
supply pins. The straps run north to south, so the new height only shortens them. The top carries power on TopMetal2 straps 4.0 um wide at a
40 um pitch, east to west, joined to the partitions' TopMetal1 pins and to TopMetal1
straps at a 201.6 um pitch that stop at the partition outlines, with a VDD strap up each channel between partitions and
Metal5 straps at a 36 um pitch over the banks. The SRAM array supply (VDDARRAY!) joins
VDD inside the block.

TopMetal2 lines must keep 5 um apart wherever one of them is wider than 5 um and
they run side by side for over 50 um (the kit's rule TM2.bR). The top's TopMetal2
straps are 4.0 um wide, under the rule's width, and stand 16 um apart, and no level
has a TopMetal2 ring. A project script measures the spacing on the final layout.

The static IR-drop limit of 3% per rail is split into 1.5% for the partition and
1.5% for the top, because the two drops add. Strap pitch is set so that the
static analysis at the workload's activity meets each share.

Margins at 56%
~~~~~~~~~~~~~~

The smaller outlines leave less room for repair, so the layout keeps the following
margins by construction rather than by repair to a large margin.

Hold between the partition's clock pins. The top balances each partition pin by the
latency that the partition's timing view gives it, so the difference between two pins'
view latencies, the top's balance tolerance and its derates come off every path
between two pins in the flat timing (`Clock tree budgets`_). That loss is the view
difference plus about 0.125 ns (0.04 ns of balance at the top and the 5% derates on
about 0.85 ns of tree from the split to the pins at the fast corner, less the common
path). The partition holds every function-mode path between two of its clock pins to
0.19 ns of hold beyond the 50 ps uncertainty, which covers a view difference of up to
0.065 ns. Its ECO stage times function mode with 0.24 ns of hold uncertainty between
the clk_ref, clk_div2 and clk_div4 clocks and repairs these paths to 0 ns of slack
under it, and every other path to 0.05 ns under the 50 ps uncertainty.

The new views bear this out. At the fast corner their latest internal latencies are
0.472 ns at clk_ref, 0.515 ns at clk_div2 and 0.520 ns at clk_div4, so the largest
difference is 0.048 ns (clk_ref against clk_div4), where release 1.3 had 0.052 ns
between clk_div2 and clk_div4. The flat check reads every path between the pins,
with the top's real arrivals, at each corner.

Shift mode keeps 0.15 ns between pins. There the top aligns the divided roots' test
inputs at the slow corner, and the alignment drifts at the fast corner. The flat
check in shift mode is what judges this margin, and it reads the paths between pins
with the top's arrivals at both corners.

Hold repair at the top. Release 1.2 repaired hold to 0.10 ns at every stage and
carried 5.2% of its cell area in hold buffers, most of them on paths that met hold
(run record `Top: hold buffers of release 1.2`). The top now repairs to 0.05 ns, and
only at the ends that miss it: at the clock tree stage on the placement, at global
route only where hold misses there (to 0 ns, since that estimate read up to 0.07 ns
worse than the extraction), and in the ECO stage on the extracted routes, to 0.05 ns
in both modes. The ECO stage extracts the routes with the technology's cut resistances and
the sign-off's capacitance scales, and its view of the final layout reads the shift-mode
hold of the top's endpoints at the fast corner within 0.016 ns of the flat timing on the
sign-off's extraction, and within 0.003 ns under 0.12 ns (run record `Top: shift-mode hold
margin`). The output bus (``out_data``, ``out_timestamp``, ``out_valid``, ``out_frame``)
leaves through delay cells. In function mode these ports are timed against
``clk_div4_out`` and have about 15 ns of setup to spare. In shift mode the dividers
are bypassed, ``clk_div4_out`` carries no clock, and every port is timed against the
mean arrival of the test clock at the block's registers, with 0 ns of hold. The top
aligns the divided roots' test inputs at the partition pins, and through the clk_div4
bypass the output registers take the test clock about 0.24 ns before that mean at the
fast corner, so their ports missed hold by up to 0.12 ns. The 176 delay cells (about 2,900 um2) count among the hold buffers. The
project holds the top's hold buffers, delay cells included, to 2.5% of its cell area,
the share of release 1.1 (2.0%) with some room. The partition repairs hold to 0.10 ns
at its clock tree stage and to 0.05 ns in its ECO stage.

Skew between clk_div2 and clk_ref at ratio-path registers. The limit is 0.7 ns, and
the budget of `Clock tree budgets`_ (0.25 ns physical and 0.39 ns of derates) leaves
0.06 ns. Release 1.3 read 0.671 ns at hold, on the partitions' ``smp_data`` into the
bank writers, already over the budget. The skew comes from the tree builder's balance
of the gated branches and from the partition's view latencies, which the top
balances to within 0.04 ns. The own skew check judges it on every layout against the
limit. Release 1.4 reads 0.583 ns, which leaves more than the 0.04 ns of balance
tolerance to the limit.

Scan enable in shift mode. ``scan_en`` has 40 ns of shift period, 16 ns of input
delay and 1.2 ns of uncertainty, and the partition's shift view asks for its pin up to
6.3 ns ahead of the partition's clock pins. Left to repair, its net grew into a chain
of some twenty buffers and inverters, 14.6 ns from the port to partition 3, and the
ECO of release 1.3 hung new loads on it, which left 0.331 ns. Each level now takes out
the repairs' buffers on ``scan_en`` after its input buffer and drives every load
through a tree of buffers built by place, up to eight loads a buffer, with
sg13g2_buf_4 at the leaves and sg13g2_buf_8 and sg13g2_buf_16 above. Later repairs
leave the tree as it is. The partition's tree has four levels over 1,573 loads and
the top's five over 4,261. In release 1.4 the port reaches partition 3's pin in
1.86 ns at the slow corner, the partition's shift view asks for the pin 0.67 ns ahead
of its clock, and the worst ``scan_en`` end keeps 17.3 ns of shift-mode setup.

Rate loop
---------

Arithmetic
~~~~~~~~~~

The rate estimate limits alignment accuracy, so the specification fixes the loop's
arithmetic widths, and those in the interface specification are the minimum. The
RTL may widen them, never narrow them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Minimum width
   * - rate estimate
     - 32 bits unsigned, 30 fraction bits (LSB 2^-30 input samples per output)
   * - PI integrator
     - 40 bits, rounded into the rate estimate
   * - NCO phase
     - 8 integer and 30 fraction bits, mu is the top 14 fraction bits; the
       integer part is kept as the window position, which each output's
       carry of 0, 1 or 2 advances
   * - Kp, Ki
     - 16 bits
   * - phase error
     - 24 bits signed, 1/256 clk_ref period

The loop aims output k at reference time ``T_k - D``. ``D`` is 304 clk_ref periods.
At lock the buffer holds (D - P) / 2 words, where P is the time in clk_ref periods
that a sample spends outside the buffer between its tag and the bank writer. With
the RTL's pipeline ``FILL`` reads 126 to 129 of the 256 words once the loop has
settled, near half full, with room on both sides for the start-up spread and for
the slewing during pull-in. Output k carries the input at ``T_k - D`` plus 2 to 3
clk_ref periods, the same on every carrier, because the tag lags the capture by the
Gray register and the synchronizer (interface specification, section Receive path).

Latency
~~~~~~~

Loop latency counts from the clk_div2 edge at which the window takes a tagged
sample to the clk_div2 edge at which the interpolator takes the phase that this tag
produced. Time that a sample waits in the buffer or the feeder is outside the loop,
since its tag fixes when it was captured. The specification's bound is 6 clk_div4
cycles. An RTL check in ``rxa_carrier`` copies each tag as the window takes it, forms
its error, and follows that value through the filter's error, rate and integrator,
the NCO phase and the window's ``mu``, each compared exactly with what the
specification's formulas give. It fails where a value differs or where the tag's
phase arrives more than 12 clk_div2 edges after its take. ``make loop-latency-fault``
runs it on five broken copies (four more clk_div4 registers ahead of the filter, a
late error value, a filter on a flag of its own, a register between the rate and the
NCO, a late ``mu``), and each must stop on its own part of the check. The bench runs
measure 6 edges for a tag taken at a boundary and 7 for one taken as the spare
entry.

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan (clk_div4 cycles)
     - RTL
   * - window takes the sample; at the output boundary the newest tag is
       registered, corrected back to sample n by 4 clk_ref periods a sample
     - 1
     - 0.5
   * - phase error registered at the next clk_div4 edge
     -
     - 0.5
   * - PI filter, rate, forced advance and lock detector
     - 1
     - 1
   * - NCO phase and advance
     - 1
     - 1
   * - crossing back into clk_div2, taken at the output boundary midway between
       clk_div4 edges
     - 1
     - 0.5
   * - total, against the bound of 6
     - 4
     - 3.5 for a sample taken as the spare entry, 3 at a boundary

So the phase error of output k steers output k+3.

Alignment accuracy
~~~~~~~~~~~~~~~~~~

The tag resolves one clk_ref period, 8.138 ns, and when the receive clock has no
drift to dither it, two carriers captured less than a period apart can keep equal
tags. The tags of two carriers also differ by the spread of the times at which a bit
of the reference time changes at their synchronizers. ``ref_timer`` registers one
Gray copy of the reference time for each partition, placed at that partition's pins,
and the alignment bound takes the spread of the copies' arrivals at the four
partitions' synchronizers as under 1 ns. The alignment bound is the sum, one clk_ref
period plus that spread, and the testbench checks it.

The top's constraints bound each copy from its clock pin to its partition's pins to
1.0 ns without clock latency. This bound ends on the setup arc of the partition's
timing view at the pin, which takes the partition's clock latency off its own path
to the first register, so each copy gets 1.2 to 1.3 ns at the slow corner for its
clock-to-output delay and its route. It bounds each route, not their spread, and the
skew between the copies' clocks is not in it. The flat timing, where these pins lie
inside the design, times the same paths whole against the 6.0 ns that the two levels
share for this crossing.

The spread itself is measured on the flat layout by ``make ref-time-spread``, one of
the own checks of both tops. At each corner it takes the arrival of each bit and edge
at the four synchronizers, counted from the clk_ref edge at the port, so the copies'
clock skew is included. The window runs from the earliest early arrival to the latest
late arrival, with the 5% OCV at both ends, and must stay under 1 ns at every bit.

.. list-table:: Spread of the reference time at the synchronizers, worst bit (ns)
   :header-rows: 1

   * - Layout
     - Corner
     - Window
     - Late arrivals alone
     - From the copies' clock pins
   * - rxa_top, release 1.6
     - slow
     - 0.742
     - 0.355
     - 0.199
   * - rxa_top, release 1.6
     - fast
     - 0.264
     - 0.101
     - 0.073
   * - rxa_top_b1k, layout b1k-scan-3
     - slow
     - 0.835
     - 0.454
     - 0.495
   * - rxa_top_b1k, layout b1k-scan-3
     - fast
     - 0.361
     - 0.201
     - 0.190

The spread meets the 1 ns at both tops and both corners, so the 1.0 ns bound stays as
it is. The clk_ref registers behind the same pins spread by up to 0.02 ns more than
the synchronizers. The run record "Reference time at the partitions" gives the
figures in full.

The rate estimate's LSB is 2^-30 input samples per output. Across the 2,048
samples of a frame bank column the error that it can add is
2,048 x 2^-30 x 32.552 ns = 0.062 ps, well under 1 ps, so the rate width does not
limit alignment.

Bank schedule
-------------

Each bank pair has its own writer and reader in the channel between its two
banks, fed by the 34-bit sample stream and the common read position. Only the
lane's 32 bits, the sample stream, the read position and the register bus cross
the bank rows, which keeps global routing over the banks within its capacity
(runs/top-crossings.rst).

Every sample that a bank writer accepts gets the index ``s = ref_time[12:2]`` of the
clk_ref edge at which it is accepted. The rule is the same for every carrier, so
samples taken at one reference time share one index whatever the carriers' frame
strobes. Carrier c's sample s is stored in its bank s[10:9], word s[8:1] and half
s[0], so the four banks of a carrier hold 2,048 samples. The frame strobe only
admits a carrier and marks one output.

The banks run an 8-cycle schedule aligned to clk_div4. A writer uses slot 1 or 5,
the first that follows the completion of its word. Since every word completes at
the edge that accepts its odd sample (reference time 7 modulo 8), that is always
slot 5. The reader uses slot 3 or 7, chosen by the parity of the common read index.
A bank is written only by its own carrier's writer, at most once in 8 cycles and
only in slot 5, and
read only by the reader, at most once in 8 cycles and only in slot 3 or 7. The
two sets of slots never meet, so a bank never sees two requests in one cycle, and
an RTL assertion checks this.

A lane reads its carrier's sample ``READ_DELAY + OFFSET[c]`` samples behind the
write index. The legal ranges of the two registers give 16 to 2,031 samples, so a
word is read at least 8 schedules after it is written and at least 8 schedules
before it is written again. A read and a write of one word therefore never fall in
one schedule.

``align_ctrl`` has the states idle, fill and run. Its encoding has unused codes, and
every unused code returns to idle on the next clk_ref edge, as the safe machine of
"Języki Opisu Sprzętu, Wykład 6: Automat skończony FSM" (AGH WFiIS), section
"Bezpieczny automat", recommends. The status register shows the recovery.

SRAM access power
-----------------

The kit's typical Liberty of each SRAM (the libraries
``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C``,
``RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C`` and
``RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C``) gives the energy of an access as the
internal power of the clock pin (``A_CLK``, and ``B_CLK`` of the two-port macro), one value
for each state of the enables MEN, WEN and REN. The sign-off's power analysis weighs each
state by the product of the enables' duties, each pin taken alone. In the wrappers MEN and
the write or read enable are one event: the single-port wrappers derive WEN and REN from the
enable, and each port of the capture buffer ties MEN to its own WEN or REN. The analysis
therefore counts a write at the product of the MEN and WEN duties, where the write rate is
the WEN duty alone. In the bench's workload window a frame bank of rxa_top is written in
3.1% of its cycles and enabled in 6.3%, so the analysis counts 0.2% of them as writes. Port
B of the capture buffer, read in half of the clk_ref cycles, counts a quarter. The analysis
also gives weight to states that never occur, such as WEN and REN together.

The access power of each instance is therefore derived apart from the analysis, as its
writes times the energy of a write plus its reads times the energy of a read. The counts
come from the workload run of the sign-off itself. Its activity gives each enable's duty,
and because the wrappers launch the enables from falling-edge registers, an enable is
steady across every rising edge of the macro's clock, so its duty times the clock's rising
edges is the number of accesses. A counting testbench (tests/benches/sram_access_count.sv,
bound to the kit's macro models in the bench's workload run) counts the accesses directly
in the bench's workload window, as a second source.

Every level's sign-off averages its power over the bench's workload window, from the bench's
``workload_start_ns`` to its ``workload_end_ns`` figure (``[power] from_ns`` and ``to_ns``),
where all four carriers are live. Reset, configuration and the carriers' lock are left out,
so the figure is that of continuous operation. Up to release 1.7 the analysis averaged the
whole workload run of 187.15 us, which draws less. The figure that a configuration adds is
derived on the same window, so that ``power_mw`` stays the average of one basis.

The analysis's figure for an instance is split into its clock pins, which carry the access
energy, and its other pins (address, data and enables). The derivation recomputes the
instance's internal power from the activity and the Liberty as the analysis weighs them, and
stops where the sum differs from the analysis's own figure by more than 0.5%. On the window
runs of release 1.7's layouts it agrees within 0.001% at all 21 instances. What the analysis
leaves out is the derived access power less the clock pins' share. Each level's sign-off
configuration adds the mean of that over the instances of its macro to every instance, as
``[power] macro_mw``. The partition's figure reaches both tops through the partition's own
power, which each top takes for every ``u_carrier`` instance.

You regenerate the tables with ``make sram-access`` after a sign-off run of every level. The
script (scripts/sram_access_power.py) fails where a rate in the window departs from the
schedule by more than 0.1%, in the analysis's activity or in the counting run, where a run
averages the whole workload run, or where a configuration does not set the window or the
mean that it derives. ``make sram-access-faults`` runs it on broken copies of its inputs,
each of which must fail. Every figure of this section rests on the typical Liberty of the
kit's macros alone and is an *estimate*.

.. include:: sram_access_power.rst

In the window every frame bank of rxa_top is written and read 3.84 million times a second
(one of its carrier's four banks, one write and one read in each 8-cycle schedule), every
1024x64 bank 15.36 million times, and every capture buffer takes 61.44 million writes and
reads a second, one per receive sample and one per feeder take. These are the rates of
`Data flow and rates`_ and `Bank schedule`_, and both sources give them exactly. The
counting run uses the project's simulator, which draws the bench's start-up spread
differently from the sign-off's run, so its window starts 520 ns later.

.. list-table:: Power over the bench's workload window with the SRAM access added (*estimate*)
   :header-rows: 1

   * - Level
     - Analysis alone (mW)
     - Added at the level (mW)
     - With access (mW)
     - Whole run, release 1.7 (mW)
     - Goal (mW)
   * - rxa_carrier
     - 11.811
     - 0.790, the capture buffer
     - 12.601
     - 11.832
     - 14.178
   * - rxa_top
     - 71.673
     - 16 x 0.404 in the frame banks and 4 x 0.790 in the partitions, 9.624
     - 81.297
     - 77.648
     - 79.848
   * - rxa_top_b1k
     - 61.564
     - 4 x 2.364 in the frame banks and 4 x 0.790 in the partitions, 12.616
     - 74.180
     - 70.257
     - 74.788

The window figures come from the runs base18-rxa_carrier, base18-rxa_top and
base18-rxa_top_b1k on release 1.7's layouts, and the whole-run figures from its release run
(release-10). The goals were set in release 1.7 on the whole run: 13.24, 70.0 and 62.0 mW,
each raised by the access power that its level added over the whole run (0.938 mW at the
partition, 9.848 mW at rxa_top and 12.788 mW at the derivative). They keep these values and
are judged over the window from release 1.8. The window draws more than the whole run, so
the same goal is stricter, and no goal is raised for the new basis. On release 1.7's layouts
rxa_top misses its goal by 1.449 mW over the window, while the partition and the derivative
meet theirs.

Resets
------

``rst_n`` resets the reference family and the top. ``rx{n}_rst_n`` resets carrier n's
capture domain alone. Both assert asynchronously and are released through reset
synchronizers. The divided clocks are stopped during ``rst_n``, so every control and
valid register on clk_div2 and clk_div4 has an asynchronous reset, and the
minimum length of ``rst_n`` is counted in clk_ref cycles. The resets reach the
partitions as the timed resets ``rst_ref_n``, ``rst_div2_n`` and ``rst_div4_n``,
whose release is checked for recovery and removal like any data path.

Minimum lengths
~~~~~~~~~~~~~~~

Each minimum adds the stages that the reset must clear, one after another, and
counts each at its longest. Some of them overlap in practice, so the figures hold
for any phase of the reset against every clock.

.. list-table:: ``rst_n``, 16 clk_ref cycles
   :header-rows: 1

   * - Stage
     - clk_ref cycles
   * - phase of ``rst_n`` against clk_ref
     - 1
   * - clk_ref reset synchronizer
     - 2
   * - two divider-reset registers
     - 2
   * - divider reaches its all-low state (at most 3), or is forced there after 4
     - 4
   * - reset-state flag through the two-flop synchronizer into each rx clock and
       taken by the write side, 3 rx clock cycles at -100 ppm (6.0006 clk_ref
       cycles), counted whole
     - 7
   * - total
     - 16

.. list-table:: ``rx{n}_rst_n``, 8 rx clock cycles
   :header-rows: 1

   * - Stage
     - rx clock cycles
   * - phase of ``rx{n}_rst_n`` against rx_clk
     - 1
   * - rx reset synchronizer
     - 2
   * - reset-state flag into clk_ref and taken by the read side, 3 clk_ref
       cycles, counted whole
     - 2
   * - the read side's cleared pointer back through the rx synchronizer, so that
       the write side leaves reset with both pointers at zero
     - 3
   * - total
     - 8

Reset of one domain
~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the dividers, the top and every partition's clk_ref,
clk_div2 and clk_div4 logic, and through the reset-state flags both sides of every
capture buffer. Every carrier is dropped, the aligner returns to idle and the
registers return to their reset values. ``clk_div4_out`` stops low, and
``cfg_in_ready``, ``cfg_out_valid`` and ``out_valid`` are low.

``rx{n}_rst_n`` alone flushes both sides of carrier n's capture buffer through the
reset-state flags, unlocks the carrier's loop and drops the carrier from alignment.
Its lane carries zeros and the status registers show it, while the other carriers
and the output bus go on. After its release ``rx_capture`` writes nothing until the
next ``rx_frame``, which marks an I word, so a release on a Q word cannot swap I
and Q. The carrier's ``smp_valid`` returns only when its loop has locked again, it
is readmitted at the first frame strobe after lock, and its lane stays at zero
until the common read index reaches the first sample written from that strobe.

No port accepts a transfer while the logic behind it is in reset.

Release
~~~~~~~

After ``rst_n`` rises:

#. The clk_ref synchronizer releases ``rst_ref_n`` after two clk_ref edges, and the
   reference time starts counting.
#. The divider-reset registers release the divider two edges later, and
   clk_div2 and clk_div4 both rise on the next clk_ref edge.
#. ``rst_div2_n`` and ``rst_div4_n`` release after two edges of their own clocks,
   and the configuration port starts taking words.
#. Each capture side sees the read side's reset-state flag fall and waits for the
   next ``rx_frame``.
#. Each loop pulls in and locks, and its carrier is admitted at the next frame
   strobe. The aligner stays idle until ``CTRL.enable`` is set, then fills for
   ``READ_DELAY`` samples and runs.

The interface specification gives the resulting limits on when the divided clocks
start and when the configuration port first takes a word.

Scan
----

Scan uses mux-D flops, swapped in after the floorplan and stitched by location
after the first global placement. Chains stay inside their level and hold at most
800 flops each. Each partition has four chains and the top up to eight, so the
block has 24 scan ports (``scan_in`` and ``scan_out`` 0 to 7 at the top, 8+4c to
11+4c in partition c). A partition holds about 2,500 flops and the top about 4,000
(*estimate*), so four chains of 800 suffice in a partition and five to eight at
the top. The first synthesis gives the real counts.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - a lockup latch where a chain passes from one clock tree to another
     - in shift every tree runs on the test clock but the trees are not balanced
       with each other
   * - every scan flop shifts on the rising edge, the SRAM input registers
       included (their clock muxes select the plain clock in scan mode)
     - a falling-edge flop after a rising-edge flop would take the bit just
       shifted into its neighbour in the same cycle, and ``scan_en`` could not
       reach a falling-edge flop within half a shift period
   * - a synchronizer's second stage follows its first in the chain, and no
       chain ends on a first stage
     - that stage must drive only its second stage, to keep its full resolution
       time

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup and hold in func and shift, slow corner with OCV, hold also fast
     - slack of 0 or more
     - sign-off, and the flat timing script
   * - clock uncertainty
     - 3% of the period, 50 ps hold
     - sign-off (SDC)
   * - skew within a domain and at ratio-path registers, derated
     - 0.7 ns
     - project script
   * - insertion delay from the clk_ref pin, late-derated
     - 5.1 ns
     - project script
   * - hold buffers
     - under 10% of cell area per level; the project's own goal at the top is 2.5%
     - project script
   * - static IR drop
     - 1.5% per level, 3% summed
     - sign-off and project script
   * - throughput
     - one set per clk_div4 cycle
     - bench figure ``bench_out_sets_per_kcycle`` of 1000
   * - loop latency
     - 6 clk_div4 cycles
     - RTL assertion
   * - alignment accuracy
     - one clk_ref period plus the ``ref_time_gray`` spread
     - testbench, and the spread under 1 ns by project script
   * - dropped sets under back-pressure
     - counted, never silent
     - testbench
   * - utilization
     - 56% at the floorplan, within half a percent
     - project script (floorplan check); die area as a goal of each sign-off
       configuration
   * - TopMetal2 spacing
     - 5 um
     - project script
   * - spare cells (from release 1.5): each kind within reach of every row point
     - 220 um, the clusters complete and tied, the plan's cluster count
     - project script (floorplan check)
   * - a metal-only ECO: cells added, removed, moved or resized; nets rerouted
     - 0; the ECO's estimate
     - sign-off of the ECO's configuration (``[frozen]``)
   * - derivative rxa_top_b1k (from release 1.6): ports cycle for cycle as rxa_top
     - every run of the design's bench; the lane samples equal to rxa_top's frame banks
     - sign-off bench, the lane comparison (``make compare-frame-store``)
   * - derivative rxa_top_b1k: die area
     - under 4,800,000 um2, at the 56% outline
     - sign-off goal (4,531,951 um2) and the floorplan check
   * - power over the bench's workload window, SRAM access included (`SRAM access power`_)
     - partition 14.178 mW, rxa_top 79.848 mW: 13.24 mW and 70.0 mW raised by the access
       power over the whole run in release 1.7, judged over the window from release 1.8
     - sign-off goal
   * - derivative rxa_top_b1k: power over the bench's workload window, SRAM access included
     - 74.788 mW: 62.0 mW raised by the access power over the whole run in release 1.7, judged
       over the window from release 1.8
     - sign-off goal

Limits stand in the locked sign-off configuration of each level
(signoff/rxa_carrier.limits.toml, signoff/rxa_top.limits.toml and
signoff/rxa_top_b1k.limits.toml) and are never relaxed.

RTL freeze
----------

The RTL is frozen at commit 73ce2a9. The first full pass to GDS and the whole
sign-off runs of both levels asked for three last changes, all in the RTL by then:
the SRAM wrappers swap both clock edges in scan mode, the divided-clock reset
synchronizers take ``rst_n`` as their clear, and the rate saturates below 2 as the
interface specification states. The bench then covers every line and branch at both
levels, with the exclusions listed in the sign-off configurations. After the freeze
an RTL change needs a reason from a report, a review or a failing test, named in its
commit message.

Release 1.2 opened the freeze for the clock gates of `Clock gating`_ and their enables,
on the power record of release 1.1, and for arming the partition's RTL checks at the
first edge in reset, which the sign-off's gate-level runs from a random start asked for.
The RTL is frozen again at the release commit of 1.2.

ECO 1: lost carriers (release 1.3)
----------------------------------

Release 1.3 adds the lost-carrier flags of ``STATUS`` bits 19:16 and revision 0x02 of
``ID`` (see the interface specification, `Top registers (unit 4)`). The change is made
as a functional ECO on the routed top of release 1.2, whose RTL, scripts and databases
stay as they are: at the release commit of 1.3 (142848d), ``make`` rebuilds release 1.2
byte for byte and the ECO runs on its routed top. The partitions, the block's ports, its
pins and its outline do not change.

Release 1.4 takes this change into the RTL and the bench. The ECO's patches, stage and
sign-off configuration named below stand at commit 142848d, from which you build
release 1.3.

Change and cones
~~~~~~~~~~~~~~~~

The RTL change is eco/rtl.patch, which make applies to a copy of the RTL under
build/eco1/src. The copy is synthesized with the frozen synthesis script. Six
registers of release 1.2 change their next-state function and ten registers are new.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock and reset
     - Change
   * - ``reply_data[16]`` to ``[19]``
     - cfg_port
     - clk_div4, none
     - a read of ``STATUS`` returns ``lost``
   * - ``reply_data[0]``, ``[1]``
     - cfg_port
     - clk_div4, none
     - a read of ``ID`` returns revision 0x02
   * - ``lost_clear[3:0]`` (new)
     - cfg_port
     - clk_div4, ``rst_div4_n``
     - the bits 19:16 of a ``STATUS`` write, for one clk_div4 cycle, like
       ``recovered_clear``
   * - ``clear_seen`` (new)
     - align_ctrl
     - clk_ref, ``rst_ref_n``
     - set in every clk_ref cycle after the first one of a clear, so that a clear
       acts once
   * - ``recovery_drop`` (new)
     - align_ctrl
     - clk_ref, ``rst_ref_n``
     - marks the output slot after an illegal aligner code, at which every carrier
       is dropped
   * - ``lost[3:0]`` (new)
     - align_ctrl
     - clk_ref, ``rst_ref_n``
     - set by a drop other than by ``CTRL`` or ``rst_n``, cleared by the first clk_ref
       edge of a clear; a set wins

``lost`` is set from the carrier admission states, ``update``, ``active``,
``recovery_drop``, the slot's ``smp_valid``, ``CTRL.enable`` and ``CTRL.carrier_enable``,
all registers of align_ctrl or cfg_port. The
new registers take no clock gate, since each of them may change in any output slot.

The ECO script copies the fan-in cone of every new and changed register from the
resynthesized netlist into the routed database, up to registers, ports, macros and the
kept wrappers (clock gates, clock muxes, synchronizers), whose names match in both
netlists. Both netlists are then simulated from the same random register values, and
every cone net whose function equals a net of the routed top is taken from the routed
top instead of being copied, if at least 16 of 65,536 random patterns give it a 1 and
16 a 0 (a rarer function, such as a wide decode, cannot be told apart from another by
so few patterns). Of 198 gates in the cones, 83 are copied and the rest, among them the
address decode, ``update`` and the admission decode, are taken from the routed top. The
old read multiplexers of the six changed bits are then read by nothing, and the sweep of
dead logic removes them (37 cells). The sign-off's equivalence
check proves the patched netlist against the resynthesized one.

Ratio paths
~~~~~~~~~~~

The ECO adds three ratio paths, all timed as single-cycle paths with no exception.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Relation
   * - ``u_cfg_port/lost_clear`` (clk_div4)
     - ``u_align_ctrl/clear_seen``, ``u_align_ctrl/lost`` (clk_ref)
     - setup to the first clk_ref edge after the launching clk_div4 edge (8.138 ns),
       hold at the launching edge
   * - ``u_align_ctrl/lost`` (clk_ref)
     - ``u_cfg_port/reply_data[19:16]`` (clk_div4)
     - setup to the next clk_div4 edge, one clk_ref period after the last clk_ref
       edge that can launch (8.138 ns), hold at the clk_div4 edge
   * - ``u_cfg_port/enable``, ``u_cfg_port/carrier_enable`` (clk_div4)
     - ``u_align_ctrl/lost`` (clk_ref)
     - as for ``lost_clear``; both registers already reach the aligner and the
       admission states this way
   * - ``u_align_ctrl/lost`` and the admission state (clk_ref)
     - ``u_align_ctrl/lost`` (clk_ref)
     - within clk_ref

``lost`` changes only at the first and second clk_ref edges after a clk_div4 rising
edge (the clear and the drops of an output slot), so the value that the clk_div4
capture takes is stable around its edge, as for the other status bits. An illegal
admission code, which the recovery run deposits, is the exception, as it is for
``recovered``. An RTL assertion checks that ``lost`` holds across each clk_div4 rising
edge in function mode; it is off in scan mode, where clk_div4 is clk_ref, and the
recovery run leaves no illegal admission code at a clk_div4 edge. The new rows of the
ratio crossing table (`Ratio crossings`), written from the patched top, are those with
capture registers ``u_align_ctrl/clear_seen`` and ``u_align_ctrl/lost`` and the
``reply_data`` row that now lists ``u_align_ctrl/lost`` among its launch registers.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell is placed at the mean of its loads' places, which lie in cfg_port and
align_ctrl in the north strip, and legalized with every start cell locked, so no start
cell moves. The sources weigh nothing there, because the partitions' read data would
otherwise pull the read multiplexers across the bank rows, where TopMetal1 has no
spare tracks. A net of release 1.2 that the new cones read and that has less than
3.0 ns of setup slack at the routed estimate gives the new loads a buffer of its own
beside its driver: the admission states' decode, driven by an inv_1 and a nor2_1, lost
2.4 ns in flat timing when it drove the new loads directly. A net that the new loads
take above the fanout limit of eight gives them their own buffer too.

The new registers of each clock hang on a leaf buffer of their own, a twin of a leaf
buffer of the tree, placed beside the driver of that leaf's parent net. No leaf of
release 1.2 gains a load, so its registers keep their arrival, and the parent gains only
a short stub. The parent drives leaf buffers alone, so the twin stands at a leaf's
depth (17 buffers from the clk_ref root gate). Where the twin stood at the new registers
instead, 100 um from the parent's driver, the rerouted parent moved its other leaves
enough that the skew from clk_div2 into clk_ref at hold read 0.735 ns.

Each new register goes into the nearest scan chain at a register of the same clock
tree, ahead of the register whose scan input it takes over, so no lockup latch is
needed. The six clk_ref registers join the chain of ``scan_in[5]`` (527 to 533 flops)
and the four clk_div4 registers the chain of ``scan_in[0]`` (522 to 526 flops), well
within the limit of 800.

Timing
~~~~~~

The new paths are short and local. In function mode each ratio path has a clk_ref
period of setup. For hold, the new ratio paths are direct register-to-register paths
in the north strip, and by the budget above such a path can be up to 0.5 ns short of
hold, so up to 13 endpoints (``lost``, ``clear_seen`` and ``reply_data[19:16]``) may
need a delay cell each. The other place where the ECO costs timing is the extra load
on nets of release 1.2 that the new cones read: the admission states' decode into the
bank readers lost 0.3 ns of setup at the routed estimate when the new loads joined it,
and three buffers give that back. In shift mode every register shifts on the test
clock at 25 MHz, and a new register's scan input is fed by its neighbour in the chain,
which needs a delay cell or two of hold at the fast corner, up to 20 for the ten new
registers.

Repair after the ECO works only under floors taken from the frozen top's own worst
routed slack, 0.50 ns of setup and 0.09 ns of hold in both modes, and holds every start
cell unchanged, so it buffers the ECO's nets and sizes the ECO's own cells and nothing
else.

Estimate
~~~~~~~~

From the cone copy's own count, before the ECO's routing and sign-off: 83 gates of the
cones, 10 registers and 2 leaf buffers, up to 20 buffers on nets with little slack and
up to 10 for fanout, and up to 20 repair cells (hold cells on the new paths in both
modes and a few setup buffers), so at most 145 cells added; no cell moved, and the
sweep's dead cells removed; and the nets of the new cells, those that gain or lose a
load, and the neighbours that the router reroutes, at most 600 nets.
These are the goals ``cells_added``, ``cells_moved`` and ``nets_rerouted`` of the ECO's
sign-off configuration, signoff/rxa_top_eco1.toml.

Sign-off
~~~~~~~~

The ECO has a sign-off configuration of its own, signoff/rxa_top_eco1.toml. It includes
the top's locked limits, judges the patched copy's RTL and bench, and names the
resynthesized netlist as the reference for equivalence; its RTL check compares the
patched top with the patched RTL. Its ``[frozen]`` table holds the ports, pins, pin
order, outline, the place of every start cell and the clock tree to release 1.2's
routed top, with the new registers on the tree and any cell that the sweep removes
listed as exceptions. The bench change is a second patch, eco/bench.patch, applied
with the RTL patch, and the project's own checks run on the patched top as they run on
release 1.2's.

Spare cells
-----------

From release 1.5 both levels carry clusters of spare cells, so that a fix found after
the base layers are fixed can be made in metal and via masks alone. A metal-only change
rewires spares that stand in the base with their inputs tied, and reroutes only the nets
whose pins change. The spares serve no function of the base. They are the block's
means of repair after the base masks are made, which a production block needs, and
they cost 1.9% of a partition's cell area and 3.8% of the top's.
`ECO 2: STATUS bit 2 (release 1.5)`_ is the first such change.

Mix and count
~~~~~~~~~~~~~

Each cluster holds the same 19 cells, but for the flop and its tie-low cell in the
clusters of the top's port band:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - inverter
     - sg13g2_inv_2
     - 2
     - 14.5
   * - NAND2, NOR2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 29.0
   * - AND2, OR2
     - sg13g2_and2_1, sg13g2_or2_1
     - 1 each
     - 18.1
   * - XOR2
     - sg13g2_xor2_1
     - 1
     - 14.5
   * - MUX2
     - sg13g2_mux2_1
     - 1
     - 18.1
   * - buffer
     - sg13g2_buf_2
     - 2
     - 18.1
   * - delay cell, for hold
     - sg13g2_dlygate4sd3_1
     - 1
     - 16.3
   * - flop with reset, scan input
     - sg13g2_sdfrbpq_1
     - 1
     - 63.5
   * - tie low, for the 26 inputs (8 loads at most each)
     - sg13g2_tielo
     - 4
     - 29.0
   * - tie high, free
     - sg13g2_tiehi
     - 1
     - 7.3
   * - cluster
     -
     - 19
     - 228.6

The mix follows the fixes that this block has needed. ECO 1 of release 1.3 added 123
cells and removed 37 at the top: 10 registers, 2 clock leaf buffers, 83 gates of the
resynthesized cones and 28 buffers for slack, fanout and hold. Most of its gates were
AND-OR forms (a21oi, a22oi, o21ai), each of which takes two or three of the cluster's
NAND2, NOR2 and inverters, so its logic comes to about 200 two-input spares beside its
10 flops and about 30 buffers. The two-input gates, inverters and buffers are therefore
most of each cluster, with one flop, an XOR2 for parity and compare fixes, a MUX2 for a
changed select or a held value, and a delay cell for the hold of a short new path.

The inputs are tied in the order of the table, eight to a tie-low cell: the first
tie-low takes the inverters, NAND2s and the first NOR2, the second the other NOR2, the
AND2, OR2 and XOR2, the third the MUX2, the buffers, the delay cell and two of the
flop's inputs, and the fourth the flop's other two. In a cluster without a flop the
third takes six inputs and there is no fourth. A change that takes a few gates from one cluster therefore
touches one or two of its tie nets.

.. list-table:: Spares of release 1.5
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um2)
     - Of the level's cell area
     - Utilization added
   * - partition (each of four)
     - 22
     - 418
     - 5,030
     - 1.9%
     - 0.9 points
   * - top
     - 77 (66 with a flop)
     - 1,441
     - 16,825
     - 3.8%
     - 0.5 points

The shares are of each level's final cell area (265,233 um2 and 437,800 um2), and the
utilization added counts the spares over the core that the floorplan check counts
(564,449 um2, and 3,110,493 um2 outside the partitions). The spares are inserted after
the floorplan, so both levels still start at 55.9% and 56.0%. The block holds 165
clusters (36,945 um2) in all.

At the top the clusters stand in four bands:

.. list-table::
   :header-rows: 1

   * - Band
     - Rows of clusters
     - Clusters
   * - port band under the partitions
     - 1
     - 11
   * - channel between banks 0 and 1
     - 1
     - 11
   * - channel between banks 2 and 3
     - 2
     - 22
   * - north strip (with the port rows along the north edge)
     - 3
     - 33

Within 220 um of the centre of align_ctrl's cells the top has 4 clusters, within
450 um 10, within 750 um 23 and within 1,200 um 40. A fix of ECO 2's size (five cells)
takes one or two clusters in reach. A change of ECO 1's size does not fit the spares in
reach. Its 10 registers take the clusters within 450 um. Its gates, about 200 two-input
cells, take the NAND2, NOR2 and inverters of 34 clusters, or of 20 if every logic
kind of a cluster serves, and so clusters up to 750 to 1,200 um away. Its 30 buffers
take 15 clusters, and its two clock leaf buffers have no spare of their kind. Wires of
1.5 to 2.4 mm to and from such spares cost 1.3 to 2.1 ns on a nand2_1 at the slow
corner. Such a change stays a functional ECO with new base cells, as release 1.3's was.

Placement
~~~~~~~~~

Clusters stand on a lattice of 300 um by 100 um, from half a pitch inside the core's
lower-left corner. The layout script reads the rows after scan stitching, samples each
row every 10 um, and puts a cluster on each lattice point whose lattice cell holds a
row point, at the row point nearest to the lattice point. It then adds a cluster at
every row point that is still over 200 um (Manhattan) from a cluster, half that
distance along its row. The cells of a cluster are laid side by side on the cluster's
row and the next, centred on its point, so they stand up to 15 um either side of it
and one row above, and detailed placement then moves them a few um. A row point is
thus at most 200 um from a cluster's point and about 219 um from its farthest cell
before legalization, and the checks hold every row point to 220 um of each kind,
measured to the cells' centres on the legalized layout. The worst is 205 um in the
partition and 214 um at the top (the flop in both, run spares-reach-2). The flops'
reach counts the rows above the port band only.

Rows shorter than 60 um take no cluster, because the legalizer spreads a cluster along
such a row (spares-3 had three clusters spread over 220 um of the channels), but they
count for reach like every other row. At the top these are the 52 rows of 19.68 um in
the gaps between the bank columns, which hold clock buffers and repeaters only: those
beside bank 0 in the gap between columns 1 and 2, where clock_gen's region lies, and
single rows at the edges of the bank channels and between banks 1 and 2. After the
lattice and the gap fill, the layout script samples the short rows too, and for each
short row point still over 200 um from a cluster it adds a cluster at the nearest
point of a long row. At the top this adds two clusters to the 77 of release 1.5, in
the channel between banks 0 and 1 below the gaps between columns 0 and 1 and between
columns 2 and 3. They serve the rows between banks 1 and 2 in those gaps, which lie
about 144 um from the bank channels above and below and stood up to 254 um from a
spare flop in release 1.5's top. Every short row point is now within 209 um of each
kind (the flop, beside bank 0 in the gap between columns 1 and 2). The partition has
no row under 60 um, so its clusters stand as in release 1.5.

A cluster whose point falls in a placement region joins that region, since the placer
keeps other cells out of it: the 22 clusters of the north hubs do. The region of
clock_gen lies in the gap between columns 1 and 2, whose rows are too short, so no
cluster stands there.

Every spare input but the flop's clock is tied low, on tie-low cells of the cluster
with at most eight loads each, the Liberty fanout limit. The flop's reset is tied low
too, so the flop sits in reset and its output stays at 0 from power-up in every
simulation. Outputs are open. The logic cells, the tie cells and their nets are held
from optimization (dont_touch), so repair never sizes, buffers or removes them. The
flops are left free, because the clock tree builder moves their clock pins onto its
leaves and a held instance takes no pin change. They have no timing path, so repair
does not touch them either.

The flops hang on a clock like any register, so the clock tree builder takes them as
ordinary sinks. A flop tied to a constant clock would leave its pins unclocked, which
the sign-off's check of the constraints rejects. The flops hang on clk_div4 at both
levels: at the top on clk_div4's root (the output of clock_gen's clk_div4
multiplexer), in the partition on its clk_div4 pin. Three placements were tried:

- On clk_ref's root at the top, the tree drew branches out to every cluster. The top's
  clock buffers took 2.0 mW more and the spare flops 0.4 mW, which brought the top to
  69.6 mW against its goal of 70.0 mW. clk_div4 toggles at a quarter of that rate.
- In the top's port band, which holds no register, the flops drew clk_div4's tree
  700 um down the channels between the partitions, which made the whole tree later.
  The family balance then delayed clk_div2, and the top's clk_div2 pins reached a
  partition 0.26 ns after its clk_div4 pins at the fast corner (0.10 ns in release
  1.4). The port band's clusters hold no flop.
- On clk_div2 in the partition, the flops deepened that tree, and the flat hold from
  the partition's clk_div4 registers into its clk_div2 registers fell to 0.002 ns.
  On clk_div4 it reads 0.087 ns.

The clock family is balanced on the mean arrival of its registers without the spare
flops, which meet no ratio path. The 66 flops at the top and 22 in each partition are
counted in the skew and insertion-delay checks like any sink. In the partition they
leave the views' latencies within the margin of `Margins at 56%`_: at the fast corner
the latest internal latencies are 0.491 ns at clk_ref, 0.524 ns at clk_div2 and
0.525 ns at clk_div4, 0.034 ns apart at most.

Revision field of ID
~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.4 is frozen, and synthesis folds the constant ``ID`` into the read
multiplexer of ``reply_data``, so the base has no tie cell per revision bit. Each bit of
the revision (``ID`` bits 7:0) can still be changed by a metal-only change through the
spares near cfg_port. The netlist has the decode of a legal top read of address 0xA
or 0xE as an active-low net (the output of ``u_cfg_port/_0730_``), and header bit 2
tells the two addresses apart, so a spare NOR2 of the two gives the select of ``ID``.
A bit that goes from 0 to 1 takes an OR2 of its ``reply_data`` input and the select,
and a bit that goes from 1 to 0 an AND2 of its input and the inverted select. Every
cluster has the cells for one such bit, and the eight clusters within 400 um of the
centre of cfg_port's reply registers cover all eight bits.

Masks that an ECO changes
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO changes Metal1 to Metal5 and Via1 to Via4. The layouts route signals
from Metal2 up at both levels, so Metal1 changes only through the enclosures of vias
on cell pins and the router's short pin patches. TopVia1, TopMetal1, TopVia2 and
TopMetal2 keep every shape of the base: the touched nets' global routes are held to
Metal2 to Metal5, and the detailed router keeps the base's layers, since limiting it
to Metal5 would make it route anew every net that has wires on TopMetal1 (1,271 nets
at the top, seen in the ECO's first run). The ECO stage stops if a touched net has
wires on a frozen layer in the base, or gets one in the patched top. Every base layer (wells, diffusion,
poly, implants and contacts) keeps its shapes, because no cell is added, removed,
moved or resized.

Hold, antennas and fill are met without base cells:

- Hold: a short path takes the cluster's delay cell (sg13g2_dlygate4sd3_1), its two
  buffers (sg13g2_buf_2, about 0.1 ns each at the fast corner) or a detour of its
  route. A gate that an ECO puts in front of a register goes ahead of any run of
  buffers or delay cells on the register's data pin, so that its new inputs share the
  run's delay. A fix on a direct or one-gate ratio path reads its hold on the base's
  fast-corner extraction before it is taken as metal-only.
- Antennas: a touched net that breaks the rule is routed with a jump to a higher
  layer near its gate. The clusters hold no diode. The ECO stage runs the antenna
  check on the patched top, and the sign-off checks it again.
- Fill: filler cells are base cells and the spares already stand in the base, so the
  fill keeps every place. Neither level draws metal fill.

Timing on a spare's wires
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare within reach is at most 220 um from the point it serves, so a gate inserted on
a net adds up to about 440 um of wire, some 45 fF on each leg on Metal2 and Metal3. The
net's own driver takes the first leg and the spare the second: with a weak driver, a
nand2_1 or an inv_1, the two legs and the gate cost about 0.6 ns at the slow corner.
The rule is by slack, whatever the clocks: a path through a changed pin needs about
0.6 ns of setup slack on the base for each gate inserted at the full reach, less for a
nearer spare. A path with less uses a nearer cluster, or a spare buffer of a cluster
half-way to split the wire. The base's worst setup slack at the top is about 0.2 to
0.3 ns (clk_ref, the bank readers' enables), so the north strip's clk_ref paths are the
ones that need this care.

Clock, scan and coverage of a spare flop in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop that an ECO takes into use on its own clock keeps its leaf and its
arrival. On another clock its clock pin moves to a leaf of that clock within reach
that has fewer than eight sinks, since Liberty's fanout limit of eight binds the
leaves. The move changes the clock tree, so such an ECO lists the flop under the
``[frozen]`` table's exceptions. Its stub changes the arrivals of the other sinks of
both leaves, so the ECO's skew and slack checks read every sink of the old and the new
leaf. Its reset pin moves from the tie to a net of its domain's reset tree with fewer
than eight loads, and its data pin to the new logic.

A spare flop is in no scan chain, and the own scan checks leave the idle spare flops
out. A flop that the ECO lists as taken into use counts as any flop, so it must be on
a chain. An ECO can take a flop into use in either of two ways. It can stitch the flop
into the nearest chain of the same clock tree by metal alone: scan input from the
previous flop's output, scan enable from a leaf of the ``scan_en`` tree with fewer
than eight loads, and its output to the next flop's scan input. Each new link needs
its shift hold at the fast corner, which the cluster's delay cell and buffers give
(a link in ECO 1 needed one or two delay cells). Or it can leave the flop out of the
chains, which loses the stuck-at faults of its cone for test and is written down with
the ECO. ECO 2 uses no spare flop.

The reach check runs on a patched top over every spare, used or not, since an ECO
moves none. It holds 220 um in the base only: a fix that takes a cluster's one OR2
leaves the next OR2 farther away, which the ECO's record gives.

ECO 2: STATUS bit 2 (release 1.5)
---------------------------------

Release 1.5 gives ``STATUS`` bit 2 the clearing rule of bits 19:16 and moves ``ID`` to
revision 0x03 (see the interface specification, `Top registers (unit 4)`). The change
is made as a metal-only ECO on the routed top of release 1.5's base. The base is the
spare-carrying layout of both levels, built by release 1.5's scripts from release 1.4's
RTL and signed off on its own (configurations rxa_carrier and rxa_top). The ECO leaves
the base's RTL, scripts and settings as they are: its own files are eco/, flow/eco2/
and signoff/rxa_top_eco2.toml. So at the release commit ``make`` rebuilds the base byte
for byte and then runs the ECO on its routed top. The partitions, the block's ports,
pins and outline do not change, and no cell is added, removed, moved or resized.

The checkout now holds this change in its RTL and bench. The ECO's patches, stage and
sign-off configuration named below stand at commit dac9d4d, from which you build
release 1.5.

Change
~~~~~~

The RTL change is eco/rtl.patch, which make applied to a copy of the RTL under
build/eco2/src. Three registers change their next-state function, and no register is
new.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Clock
     - Change
   * - ``clear_seen``
     - align_ctrl
     - clk_ref
     - also set after the first clk_ref edge of a write of 1 to bit 2, as after one to
       bits 19:16
   * - ``recovered``
     - align_ctrl
     - clk_ref
     - cleared only at the first clk_ref edge of the write's clk_div4 cycle, where
       ``clear_seen`` is still 0; an illegal code at that edge or later keeps it set
   * - ``reply_data[0]``
     - cfg_port
     - clk_div4 (gated)
     - a read of ``ID`` returns revision 0x03

``recovered_clear`` and ``lost_clear`` come from the same write and are held for the
same clk_div4 cycle, and writes are at least six clk_div4 cycles apart, so one
``clear_seen`` serves both.

Gate-level mapping
~~~~~~~~~~~~~~~~~~

The ECO script (flow/eco2/apply.tcl) finds each pin by query on the routed top and
takes the spares from the cluster nearest to the pins that they serve.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output drives
   * - OR2
     - the old ``clear_seen`` input (NAND4 of the inverted ``lost_clear`` bits),
       ``recovered_clear``
     - ``clear_seen``'s data pin
   * - inverter
     - ``clear_seen``
     - the AND2 below
   * - AND2
     - ``recovered_clear``, inverted ``clear_seen``
     - the ``A_N`` pin of the NAND2B that forms ``recovered``'s hold term, in place of
       ``recovered_clear``
   * - NOR2
     - the active-low decode of addresses 0xA and 0xE (``u_cfg_port/_0730_``), header
       bit 2
     - the OR2 below
   * - OR2
     - the old ``reply_data[0]`` input, the ``ID`` select
     - ``reply_data[0]``'s data pin

The first three come from one cluster near align_ctrl and the last two from one near
cfg_port, both in the north strip. The script stops if a pin it looks for is missing
or a cluster lacks a free cell of a kind, and it checks at the end that every cell
stands as it did in the base.

Nets and routes
~~~~~~~~~~~~~~~

Five nets are new (the outputs of the five spares), six nets of the base gain or lose
pins (the old ``clear_seen`` input, ``recovered_clear``, ``clear_seen``, the old
``reply_data[0]`` input, the decode and header bit 2's net), and the spares' inputs
leave four tie-low nets: by the order of ties above, the inverter and NOR2 leave the
first tie-low of their cluster and the OR2s and the AND2 the second. Only these nets
lose their wires, and they are routed again incrementally, the global routes on Metal2
to Metal5. Every net that gains a load stays within the fanout limit of eight, which
the stage checks.

Timing
~~~~~~

No exception is added. The paths that the ECO changes are every path into the three
changed registers and every path through a touched net:

- ``recovered_clear`` (clk_div4) through the AND2 into ``recovered`` (clk_ref), and
  ``recovered_clear`` and the lost clears through the OR2 into ``clear_seen``, are ratio
  paths with a clk_ref period of setup, hold at the launching edge. The first is a new
  ratio crossing (into ``clear_seen``), which the crossing table of the patched top
  lists.
- ``clear_seen`` through the inverter and the AND2 into ``recovered`` is a clk_ref path.
- Every path into ``reply_data[0]``, from the read multiplexer (the frame time and
  aligner status from clk_ref, the partitions' read data) and from the header bits
  through the NOR2, passes the new OR2. These are clk_div4 paths and ratio paths from
  clk_ref into clk_div4 (8.138 ns of setup).

The shortest new path, ``recovered_clear`` through the OR2 into ``clear_seen``, passes
one gate and the wire to the spare and back. The ECO stage reports the worst slack of
each of these paths on the routed estimate of the base and of the patched top
(``eco_paths_func.rpt``, function mode):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow (ns), base / patched
     - Hold, fast (ns), base / patched
   * - into ``clear_seen``
     - 6.536 / 6.091
     - 0.117 / 0.127
   * - into ``recovered``
     - 6.277 / 6.227
     - 0.203 / 0.251
   * - into ``reply_data[0]``
     - 5.007 / 4.939
     - 0.195 / 0.278
   * - through ``recovered_clear``
     - 6.437 / 6.284
     - 0.187 / 0.127
   * - through the decode of 0xA and 0xE
     - 24.974 / 24.162
     - 1.041 / 0.783

Each has several ns of setup left, and hold stays above its 50 ps uncertainty without a
spare buffer or delay cell. The sign-off's figures of the patched top are in the run
records.

Estimate
~~~~~~~~

No cell is added, removed, moved or resized. The nets rerouted are the 15 nets above
and up to five neighbours that the router moves, at most 20 nets. These goals were written
after the ECO's first trial layout, which rerouted 15 nets, and before its first
sign-off run. These are the goals
``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` and
``nets_rerouted`` of the ECO's sign-off configuration, signoff/rxa_top_eco2.toml.

Sign-off
~~~~~~~~

The ECO has a sign-off configuration of its own, signoff/rxa_top_eco2.toml. It includes
the top's locked limits, judges the patched copy's RTL and bench (eco/bench.patch,
applied with the RTL patch), and names the resynthesized netlist of the patched RTL as
the reference for equivalence. Its ``[frozen]`` table holds the ports, pins, pin order,
outline, the place of every cell, the base layers and the clock tree to the base's
routed top, and freezes TopVia1, TopMetal1, TopVia2 and TopMetal2. The project's own
checks run on the patched top as on the base.

Derivative rxa_top_b1k (release 1.6)
------------------------------------

rxa_top_b1k is the same aligner for a lower die cost. Its frame store is one single-port
1024x64 bank (RM_IHPSG13_1P_1024x64_c2_bm_bist) per carrier in place of four 256x64
banks, around the same partition hard macro. Each carrier still holds 2,048 samples.
The SRAM area falls from 1,490,889 um2 (16 banks of 93,181 um2) to 1,055,784 um2
(4 banks of 263,946 um2), and the block from 20 SRAM macros to 8. The ports, the
registers, ``ID`` (0x52584103) and the behaviour at every port, cycle for cycle, are
those of rxa_top, which stays in the product beside it.

The design module stays ``rxa_top``. Its design description designs/rxa_top_b1k.json
sets the define ``FRAME_BANK_1K``, which makes rtl/top/rxa_top.sv instantiate four
``frame_store`` units (rtl/top_b1k/frame_store.sv, ``u_store_c0`` to ``u_store_c3``)
in place of the bank writers, frame banks and bank readers. Each frame store holds its
carrier's writer, the wrapper of its bank (rtl/top_b1k/rxa_sram_1p_1024x64.sv), the
read register and the lane register. The rest of the top is shared, so ``u_align_ctrl``
and ``u_cfg_port`` keep their names and the recovery run deposits into them as for
rxa_top. The views are delivered under the level's name (rxa_top_b1k.gds and so on),
with the cell named ``rxa_top``.

Bank schedule and read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank keeps rxa_top's schedule (`Bank schedule`_). Carrier c's sample s is stored in
word s[10:1], half s[0], so rxa_top's bank select s[10:9] becomes the top two address
bits. The writer packs the even and the odd sample of a word and writes the word in
slot 5, and the reader reads in slot 3 or 7 on each even lane index. The macro thus sees
at most one write and one read in each 8-cycle schedule, never in one cycle, and the
order of reads and writes to every word is rxa_top's, so every read returns what it
returns in rxa_top.

The bit mask is tied high. Writing each sample into its half as it arrives would save
the even register but double the bank's writes, and the macro's Liberty gives a masked
write the energy of a whole one.

The read side cannot keep rxa_top's one-cycle read register. The Liberty gives the
1024x64 bank a clock to data out of 7.27 ns at the slow corner with the least slew and
load (5.15 ns for the 256x64), and 7.33 ns at a 0.11 ns clock slew and the 5 fF of a
register at its pins. The read register is a scan flop, whose setup at the slow corner
is about 0.32 ns. Within one clk_ref period this leaves

   8.138 - 0.245 - 1.05 x 7.33 - 0.32 (setup) - 0.30 (skew) = -0.43 ns,

with the 5% OCV on the macro's arc and the skew between the macro's clock pin, behind
the wrapper's clock mux, and the read register's clock gate. The requirement that each
bank read into its register fits one clk_ref period therefore holds for rxa_top only.
The derivative's bank stays on clk_ref, and its read register loads at the second
clk_ref edge after the read edge, as a multicycle inside clk_ref with the assertion
below. The budget is then 16.276 - 0.245 - 7.70 - 0.32 - 0.30 = 7.71 ns, and about
0.1 ns of OCV on the uncommon clock paths comes off it. Hold on this path is checked at
the read edge itself, where the fast corner's clock to data out of the macro leaves
about 2 ns.

.. list-table:: Slots of one read (reference time at each clk_ref edge, modulo 4)
   :header-rows: 1

   * - Edge
     - rxa_top
     - rxa_top_b1k
   * - 1
     - read requested (lane index even, aligner active)
     - the same
   * - 2
     - macro read edge (address launched at the falling edge before)
     - the same
   * - 3
     - read register of the bank loads; bank and half held
     - half held
   * - 0
     - lower pair's sample loads
     - read register loads
   * - 1
     - lane register loads the lane's sample, or 0 if the carrier is not live
     - the same

The lane register loads at the same edge as in rxa_top from the same word, so
``out_stage`` takes the same sets at the same clk_div4 edges. Between the read edge and
the load the macro sees no read, since reads are at least four cycles apart, and a
write does not change the macro's output (its read enable is low then). The constraints
give the path from the macro's clock pin to the read register two cycles
(``set_multicycle_path -setup 2`` and ``-hold 1``), in function mode only. This is a
multicycle inside clk_ref, and an assertion in the frame store holds it: after every
read edge of the macro, neither a read edge nor a load of the read register follows at
the next edge. Every run of the bench reaches it, and it was seen to fail on a copy
that loads one edge after the read.

As in rxa_top the read register loads at every edge in reset, where the macro holds its
output, and otherwise only behind its clock gate. A read launched at the falling edge
just before a reset still takes place, because the wrapper's registers have no reset,
so the gate's enable is also held low at the edge after any read edge that the macro
sees. A register beside the wrapper samples the macro's read enables at each rising
edge for this. In scan mode the macro reads on the falling edge half a cycle after the
launch, where that register would close the gate at the load's own edge, so the gate
then ignores it. The clock-gating rule that a gated register's D equals its Q whenever
the gate is closed (`Clock gating`_) holds here except at the edge after a read edge,
where the macro's output is already new, and the frame store's assertion says so. The
lane's sample selects its half with the index's low bit held from the edge with
reference time 3.

Port conflicts
~~~~~~~~~~~~~~

The one port of each bank serves both the writer and the reader at every frame offset,
because the slots come from the reference time alone.

.. list-table::
   :header-rows: 1

   * - Case
     - What the bank sees
   * - any ``READ_DELAY`` and ``OFFSET[c]``
     - reads stay in slots 3 and 7 and writes in slot 5. The legal ranges give 16 to
       2,031 samples between write and read index, so a word is read at least 58
       clk_ref cycles (more than seven schedules) after its write and as long before
       its next one, as in rxa_top
   * - rx_clk at +/-100 ppm
     - the partition's interpolator absorbs the rate and gives one sample per output
       slot, so the schedule does not depend on the ppm. A slot without a valid sample
       (start-up, flush) loses its write (``smp_valid`` low at the odd sample) and never
       moves it
   * - flush (``CTRL.enable`` cleared) and lane enable
     - writes stop with ``write_allow``; reads stop when the aligner goes idle. A
       carrier that is not live still reads, and its lane register holds 0
   * - reset of clk_ref's domain
     - request registers clear at once; the wrapper's falling-edge registers take the
       low enables at the next falling edge, so at most one access that was already
       launched follows the reset, as in rxa_top. The read register does not load at
       the edge after it
   * - scan mode
     - the wrapper's registers shift on the rising test clock and the macro takes the
       falling edge, so during shift and capture the macro reads and writes at random.
       Its contents are lost, and function starts again from reset

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps rxa_top's width, the partitions in a row along the south side with
the same 24.96 um channels, and the plan's rule for utilization (`Floorplan`_). A bank
is 784.48 um wide, so one stands above each partition in the same 824.64 um column
pitch, and the height gives.

.. list-table:: Outline at 56% (trial synthesis of the derivative)
   :header-rows: 1

   * - Item
     - rxa_top_b1k
     - rxa_top (release 1.5)
   * - standard cells at the floorplan
     - 129,782 um2
     - 249,674 um2
   * - SRAMs
     - 1,055,784 um2 (4 frame banks)
     - 1,490,896 um2 (16 frame banks)
   * - core width, fixed
     - 3,273.60 um
     - 3,273.60 um
   * - rows of 3.78 um, nearest to 56%
     - 358 (357 gives 56.2%, 359 gives 55.6%)
     - 438
   * - core
     - 3,273.60 x 1,353.24 um
     - 3,273.60 x 1,655.64 um
   * - utilization at the floorplan, outside the partitions
     - 55.9%
     - 56.0%
   * - die (margins 10.08 um, 11.34 um)
     - 3,293.76 x 1,375.92 um
     - 3,293.76 x 1,678.32 um
   * - die area
     - 4,531,950 um2 (-18.0%)
     - 5,527,983 um2

The die area lies under the ceiling of 4,800,000 um2 that the derivative's locked limits
set, and the derivative's sign-off configuration holds it to the exact outline as a
goal.

.. list-table:: Column stack of the derivative, from the core's south edge
   :header-rows: 1

   * - Band
     - Height (um)
   * - port band, three rows and a free row
     - 15.12
   * - partition
     - 721.98
   * - gap for the partition's pin fan-out and the Gray copies
     - 30.24
   * - bank, mirrored so that its pins face north
     - 336.46
   * - the bank's halo and the part row above it
     - 11.30
   * - north strip, 63 rows: frame store logic at each bank's pins, ``out_stage``,
       ``cfg_port``, ``ref_timer``, ``align_ctrl``
     - 238.14

The bank faces the north strip because all of its logic lives there: the read register
and the lane register feed ``out_stage``, and the read position comes from
``align_ctrl``. The carrier's 34-bit sample stream, the register bus, the reference
time into the Gray copies at the partition pins and the resets cross the bank, as they
crossed rxa_top's bank rows, on TopMetal1 over the macro (about 239 tracks a column for
some 125 signals). No row stands over the bank, so these wires run 360 um without a
repeater, which TopMetal1 carries within the slew limit. The stream is a clk_div2 to
clk_ref ratio path of one clk_ref period, for about 400 um of wire. The banks are centred in their
columns with a 10 um halo. The rows in the gaps between bank columns beside the banks
and in the channels between partitions are removed. ``clock_gen`` stands in the middle
of the die's width, between columns 1 and 2, just above the partitions, near the
partitions' clock pins.

The pins keep rxa_top's order along each edge. The north rows are placed over the same
column spans and so keep their x positions, and the receive ports stand under their
partition pins as before. ``frame_sync`` is on the west edge along the north strip, and
the scan pins run on the west and east edges from the core's south edge up the
partitions, so only their y positions change.

The power grid is rxa_top's: TopMetal1 straps, TopMetal2 straps 4.0 um wide at a 40 um
pitch, a VDD strap up each channel between partitions and the partitions joined from
TopMetal2. Metal5 straps at a 36 um pitch cross each bank's Metal4 supply pins, now over
the taller macro. The IR-drop share of the top stays 1.5%.

Clocks and power
~~~~~~~~~~~~~~~~

The clocks and the constraints of both modes are rxa_top's, with the frame stores in
place of the banks and the bank read's two cycles. The scan inputs are bounded with
clock latency at both ends, as `Port timing`_ describes. Each bank takes clk_ref
through its wrapper's clock mux, and its read register through a clock gate, from the
same clk_ref tree as the rest of the frame store. The insertion delay limit (5.1 ns)
is easier than in rxa_top, whose die is 302 um taller.

The four wrappers' 308 input registers are gated ahead of the launch inverter as in
rxa_top (`Clock gating`_). Each frame store opens its gate for its writer's write slot
and its reader's next read, for the cycle after each, in reset and in scan mode. A bank
takes two accesses in each 8-cycle schedule, so the gate opens in 4 of 8 cycles, and
the launch side, about 1.7 mW of tree on the free clock, saves about half of its power
(*estimate*). A gate behind the wrapper's mux was not an option here either, since the
derivative's banks stand farther from ``clock_gen`` than rxa_top's. The even and odd
registers and the read register are gated as in rxa_top.

.. list-table:: Power estimate at the bench's workload (typical corner)
   :header-rows: 1

   * - Part
     - rxa_top, release 1.5 sign-off
     - rxa_top_b1k, estimate
   * - partitions
     - 43.6 mW
     - 43.6 mW
   * - top clock cells
     - 12.4 mW
     - 7.5 mW, about half the registers
   * - bank wrappers and read registers
     - 6.7 mW
     - 1.9 mW
   * - bank macros
     - 0.9 mW
     - 3.5 mW
   * - writers and readers
     - 1.7 mW
     - 0.8 mW
   * - other top logic
     - 2.7 mW
     - 2.6 mW
   * - block
     - 68.0 mW
     - 59.9 mW (*estimate*)

The power analysis weighs each of the macro's Liberty states by the probabilities of
its enables taken one by one. One macro per carrier has each enable high four times as
often as one of four banks, so the four banks read about 3.5 mW where rxa_top's sixteen
read 0.9 mW. By the Liberty's energy per access (111 pJ a write and 92 pJ a read at the
typical corner, 63 and 50 pJ for the 256x64) and the schedule's 15.36 million writes
and reads a second per carrier, the banks draw 12.5 mW in the derivative against
6.9 mW in rxa_top in the bench's workload window, so the derivative's saving in power is
smaller than the analysis shows. Each sign-off configuration adds the access power that
the analysis leaves out over the bench's workload window, 2.364 mW to each 1024x64 bank and
0.404 mW to each 256x64 bank, as derived in `SRAM access power`_. With it the derivative
draws 74.2 mW against rxa_top's 81.3 mW over the window, 9% less, on release 1.7's layouts.
Its goal of 62.0 mW, about 9% below rxa_top before the access power was counted, was raised
in release 1.7 by the 12.788 mW that the level added over the whole run to 74.788 mW, and
keeps that value over the window.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare clusters follow the plan's rule (`Spare cells`_) on the derivative's rows: the
same mix of 19 cells, the 300 um by 100 um lattice, a cluster added wherever a row point
is still over 200 um from one, and every row point within 220 um of each kind. The
lattice gives 11 clusters in the port band (without a flop), 11 in the fan-out gap above
the partitions and 33 in the north strip, 55 in all with 44 flops and about 11,800 um2,
and every row point then lies within about 185 um of a cluster. That is about 5% of the
top's expected cell area, against 3.8% in rxa_top, since the derivative spreads less
logic over the same width. The spare flops hang on clk_div4 as at rxa_top.

Hold buffers. The top's cell area after layout is expected at about 227,600 um2 (the
trial netlist grown as rxa_top's grew), so the top's goal of 2.5% allows about
5,690 um2. The 176 delay cells of the output bus (about 2,900 um2) stay, since the ports
and the clk_div4 bypass set them, and leave about 2,790 um2 for every other hold repair,
where rxa_top used about 5,000 um2. Each frame store's lane register stands beside the
``out_stage`` skid register that loads its word, so the derivative's clock stage delays
the frame store's read and lane gates until the lane registers take clk_ref 0.32 ns after
the skid registers take clk_div4 at the slow corner, and the ECO repairs shift-mode hold
to the function mode's 0.05 ns. On layout b1k-hold-3 the top then holds 5,209 um2 of
227,716 um2 (2.29%): 2,874 um2 on the output bus, 1,045 um2 on the receive inputs and
1,290 um2 of repair. The 28 delay buffers on the gates' clock pins (254 um2) are clock
cells and are not counted.

From release 1.8 the frame stores' launch gates stand in the launch registers' test-clock
path, and the routed clk_div4 pins came 0.30 ns behind the clk_ref pins in shift mode
where the clock stage aims them 0.08 ns behind. The derivative therefore aims its divided
test inputs 0.12 ns ahead of the partitions' clk_ref pins, and its lane gates' lag is
0.20 ns, since the clk_div4 tree now takes the test clock first. Its hold buffers are then
7,143 um2 of 240,265 um2 (2.97%), over the 2.5% goal: 152 of the 253 repair buffers stand
at the frame stores' write data registers, which take the test clock 0.26 ns after the
writer's registers that feed them at the fast corner (run record Frame-bank launch gates:
layouts). This is a listed miss.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/rxa_top_b1k.toml includes the locked limits of the derivative, takes the
partition's views as rxa_top does, runs the locked bench's twelve runs as its design's
bench, and has a second bench of its own with the bank checks bound to the 1024x64
macro in place of those of rxa_top's second bench. It holds every target of the
specification in both modes, as rxa_top: setup and hold at both corners, skew and
insertion delay, hold buffers under the top's 2.5%, IR drop summed over both levels,
TopMetal2 spacing, clock slew, DRC and LVS, and the project's own checks (flat timing,
scan shift, four-state simulation, floorplan, scan and spare checks, crossing table).
Its goals are the die area of the outline above and the power of 74.788 mW, SRAM access
included (`SRAM access power`_).
