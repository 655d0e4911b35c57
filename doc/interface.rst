Interface specification
=======================

frascati-rxa takes four receive paths, each on its own forwarded clock, resamples
every carrier onto the reference time grid and delivers the four carriers aligned,
one 128-bit set per clk_div4 cycle. This document gives what is seen at the ports
and registers of both levels, fully enough to verify the design from. Clocking,
floorplan and the derivation of sizes and margins are in the plan (doc/plan.rst).

Times are counted in clk_ref periods (8.138 ns) unless a unit is given. "The
reference time" is the 48-bit count ``ref_time`` of clk_ref rising edges since
``rst_n`` was released.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``clk_ref``
     - port
     - 122.88 MHz
     - master clock
   * - ``clk_div2``
     - divide by 2 in the block
     - 61.44 MHz
     - rises on clk_ref rising edges
   * - ``clk_div4``
     - divide by 4 in the block
     - 30.72 MHz
     - every rising edge is also a clk_div2 rising edge
   * - ``clk_div4_out``
     - port, copy of clk_div4
     - 30.72 MHz
     - the output bus is timed against it
   * - ``rx0_clk`` to ``rx3_clk``
     - ports
     - 61.44 MHz +/-100 ppm
     - asynchronous to clk_ref and to each other

The divided clocks are stopped low while ``rst_n`` is asserted. After release, both
first rise on the same clk_ref rising edge, and every clk_div4 rising edge is a
clk_div2 rising edge. They never produce a pulse shorter than one clk_ref period.

Functional operation needs ``scan_mode`` = 0 and ``scan_en`` = 0. Scan mode is
described under `Scan mode`_ at the end of this document.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_ref``
     - in
     - 1
     -
     - reference clock, tester clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the reference family and the top, active low
   * - ``frame_sync``
     - in
     - 1
     - clk_ref
     - frame start, captured on its rising edge
   * - ``rx{n}_clk``
     - in
     - 1
     -
     - forwarded clock of receive path n
   * - ``rx{n}_rst_n``
     - in
     - 1
     - async
     - reset of carrier n's capture domain alone, active low
   * - ``rx{n}_data``
     - in
     - 16
     - rx{n}_clk
     - real sample, two's complement, I and Q words alternating
   * - ``rx{n}_valid``
     - in
     - 1
     - rx{n}_clk
     - ``rx{n}_data`` holds a word
   * - ``rx{n}_frame``
     - in
     - 1
     - rx{n}_clk
     - with ``rx{n}_valid``, marks an I word at a frame start
   * - ``clk_div4_out``
     - out
     - 1
     -
     - forwarded clk_div4, stops low during ``rst_n``
   * - ``out_data``
     - out
     - 128
     - clk_div4_out
     - lane c (bits 32c+31 to 32c) is carrier c, I in the upper 16 bits
   * - ``out_valid``
     - out
     - 1
     - clk_div4_out
     - a set is offered
   * - ``out_ready``
     - in
     - 1
     - clk_div4_out
     - the receiver takes the set
   * - ``out_frame``
     - out
     - 1
     - clk_div4_out
     - the set is the first of a frame
   * - ``out_timestamp``
     - out
     - 48
     - clk_div4_out
     - reference time of the set
   * - ``cfg_in_data``
     - in
     - 32
     - clk_div4
     - configuration packet word
   * - ``cfg_in_valid``
     - in
     - 1
     - clk_div4
     - a packet word is offered
   * - ``cfg_in_ready``
     - out
     - 1
     - clk_div4
     - the word is taken
   * - ``cfg_out_data``
     - out
     - 32
     - clk_div4
     - response word
   * - ``cfg_out_valid``
     - out
     - 1
     - clk_div4
     - a response word is offered
   * - ``cfg_out_ready``
     - in
     - 1
     - clk_div4
     - the receiver takes the response word
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - clk_ref
     - shift enable
   * - ``scan_in``
     - in
     - 24
     - clk_ref
     - chain inputs: 0 to 7 at the top, 8+4c to 11+4c in partition c
   * - ``scan_out``
     - out
     - 24
     - clk_ref
     - chain outputs, numbered as ``scan_in``

A transfer on a valid/ready pair happens at a rising edge of its clock where both
are high. An offered word or set stays unchanged until it is taken. The
configuration port's clock is clk_div4 inside the block, and the chip balances it
with clk_ref, so ``clk_div4_out`` is the timing reference only for the output bus.

Receive path
------------

Each ``rx{n}_valid`` word is captured at the rising edge of ``rx{n}_clk``. Words
alternate I, Q, I, Q. A word with ``rx{n}_frame`` high is an I word and starts a
frame. Words may have gaps (``rx{n}_valid`` low); the alternation counts valid
words only. The nominal rate is one valid word every rx clock cycle, which is one
complex sample every 4 clk_ref periods.

Each word is tagged with the reference time at which it was captured, read
through a Gray-coded copy of ``ref_time[15:0]`` that is synchronized into the rx
clock. The tag has a resolution of one clk_ref period and a fixed offset, which is
the same for every carrier, so output k (see `Rate loop and resampling`_) carries
the input at ``T_k - D`` plus 2 to 3 clk_ref periods.

After any reset of the carrier (``rx{n}_rst_n``, or ``rst_n``), the capture side
writes nothing until the next word with ``rx{n}_frame`` high, and the I/Q
alternation restarts at that word. Words presented during the first two
``rx{n}_clk`` rising edges after ``rx{n}_rst_n`` rises are ignored, so a frame
strobe there is missed and capture starts at the following one. After ``rst_n``
rises, words are ignored in the same way for up to 2.5 ``rx{n}_clk`` periods. Those
at the first two ``rx{n}_clk`` rising edges are always ignored. One at the third is
ignored too when the first ``rx{n}_clk`` rising edge after the release comes no
later than the first clk_ref rising edge. A frame word at the fourth edge or later
is captured.

The capture buffer is empty after each reset. Its first word is that frame word,
and every later valid word follows in the order it arrived, each with its frame
flag, its I/Q flag and its tag, until a word finds the buffer full. The read
side returns the words in the same order, from the first. A word already on its
way when a reset asserts may still be written and read behind the old ones.

The capture buffer holds 256 words. If it is full, an arriving word is discarded
and the carrier's sticky overflow flag is set. If the read side finds it empty
when a sample is needed, the sticky underflow flag is set. A reset sets neither
flag. Both unlock the carrier's loop.

Rate loop and resampling
------------------------

Each carrier's rate loop resamples its receive stream onto the reference grid.
Output k of a carrier is produced at a fixed clk_div2 edge, the same for every
carrier, once every two clk_div2 cycles. It is the interpolated value of the
carrier's input signal at the time whose tag is ``T_k - D``, where ``T_k`` is the
reference time at which the bank writer accepts output k and ``D`` is a constant given
in the plan. ``D`` places each capture buffer near half full, so that ``FILL`` reads
126 to 129 once the loop has settled.

Arithmetic of the loop, per output:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - phase error ``e``
     - signed 24 bits, unit 1/256 clk_ref period; positive when the interpolated
       point is later than the expected time
   * - rate estimate
     - unsigned 32 bits, input samples per output sample, 30 fraction bits
   * - PI integrator
     - signed 40 bits, unit 2^-38 input samples per output sample
   * - NCO phase
     - 8 integer and 30 fraction bits, in input samples
   * - ``mu``
     - the top 14 fraction bits of the NCO phase
   * - ``Kp``, ``Ki``
     - unsigned 16 bits

The interpolated point of output k lies at ``mu`` between input samples n and n+1,
so its time is ``tag(n) + 4 mu`` clk_ref periods. The phase detector reads the tag
of the newest sample m that the window has taken, and takes the nominal
spacing of 4 clk_ref periods for the distance back to n:
``e = tag(m) - 4 (m - n) + 4 mu - (T_k - D)``, all modulo 2^14 and taken as a
signed value. The term ``4 mu`` is truncated to the unit of ``e`` (``mu >> 4``).
The loop updates once per output:

- ``integrator += Ki * e * 2^4`` (saturating at the 40-bit limits)
- ``rate = RATE_NOM - Kp * e * 2^4 - round(integrator / 2^8)``, saturating to the
  range 0 to ``2 - 2^-30``, so that the carry below never exceeds 2; ``round``
  adds one half and truncates
- ``phase += rate`` (30 fraction bits), and the integer part carried out (0, 1 or 2)
  is the number of input samples by which the window advances.

While the loop is not locked and ``|e|`` is 16 clk_ref periods or more, the
window advance is forced, to 0 when ``e`` is positive and to 2 when it is
negative, and the integrator is held. This pulls the loop in within about
``D/4`` outputs.

The loop is locked once ``|e|`` has stayed below ``LOCK.threshold`` for
``LOCK.count`` consecutive outputs, and unlocked when ``|e|`` reaches four times
the threshold, when the capture buffer overflows or underflows, when the
carrier is disabled, and by any reset of the carrier.

The window starts again after every reset of the carrier, after an underflow and
after ``CTRL.enable`` changes from 0 to 1, once it holds its first samples. A write
of 1 to an enabled carrier restarts nothing. Its loop then starts
from the reset state: integrator 0, rate ``RATE_NOM``, NCO phase 0, unlocked. The
first update takes the error of the window's first output, and the count towards
``LOCK.count`` starts with that output, so no error measured before the window
started is used again. The loop therefore locks at the earliest at the update that
takes the error of the window's output number ``LOCK.count`` - 1, counted from 0.
The advance is forced according to the lock state before each update, so the
update that completes the count still forces its advance.

You can see this at the registers. With both gains at 0 and ``RATE_NOM`` at 1.0, a
window at 0 ppm moves only by forced advances, each of which moves ``e`` by 4
clk_ref periods (1,024 units) towards 0. If the first error e0 is below
``LOCK.threshold`` and ``|e|`` stays at 16 periods or more until the loop locks,
the loop locks after exactly ``LOCK.count`` forced advances and then keeps
``e`` = e0 - 1,024 ``LOCK.count`` units (e0 + 1,024 ``LOCK.count`` for a negative
e0), which ``PHASE_ERR`` shows.

The interpolator is a Farrow structure of ``TAPS`` complex taps with fixed Lagrange
coefficients of order ``TAPS - 1``, through the samples n-floor((TAPS-1)/2) to
n+ceil((TAPS-1)/2). Results are rounded to the nearest and saturated to 16 bits.

The latency from the clk_div2 edge at which the window takes a tagged sample to
the clk_div2 edge at which the interpolator takes the phase that this tag
produced is at most 6 clk_div4 cycles. An assertion in the RTL checks it for every
tag at its first use by the phase detector once the window has filled, and checks
that the error, the rate, the NCO phase and ``mu`` that follow are the ones this tag
produced.

At +100 ppm the window advances by two samples a few tens of times in 10,000
outputs, mostly in pairs of 0 and 2 while ``mu`` sits near a wrap. The window
holds ``TAPS + 1`` samples, so the advance of two never waits.

While a carrier's ``CTRL.enable`` is 0, its read side discards every word that
reaches it, so the capture buffer stays nearly empty (``FILL`` at most 2), the loop is held in its
reset state and ``smp_valid`` is low. Setting the bit starts pull-in from the
words that arrive next.

Partition stream
----------------

The partition drives ``smp_data`` (I in bits 31:16, Q in 15:0), ``smp_valid`` and
``smp_frame`` on clk_div2, for one clk_div2 cycle per output, at a fixed phase.
``smp_valid`` is high only on outputs produced while the carrier's loop is
locked. ``smp_frame`` marks exactly one output for each captured frame word: the
first output whose window sample n is at or after the frame word. A window
advance of two that passes the frame word carries the mark to that output, and
an advance of zero does not repeat it. The mark is only given with
``smp_valid``: a frame word whose output falls while the loop is unlocked
gives no mark.

Frame banks and alignment
-------------------------

Sample index
   Every sample that a bank writer accepts gets the index ``s = ref_time[12:2]``
   of the clk_ref edge at which it is accepted. The rule is the same for every
   carrier, so samples taken at one reference time share one index, whatever
   the carriers' frame strobes. Carrier c's sample s is stored in its bank
   ``s[10:9]``, word ``s[8:1]``, half ``s[0]`` (bits 63:32 hold the odd sample).

Schedule
   Each carrier writes one word and reads one word in every 8 clk_ref cycles, in
   a schedule aligned to clk_div4. Slot n is the clk_ref cycle that starts at
   the rising edge whose reference time t has ``t - 2 = n`` modulo 8, so slots 0
   and 4 start at clk_div4 rising edges. A bank's macro takes a request made in
   a slot at the clk_ref rising edge that ends the slot. In every other slot
   the bank's enable is low.

   A writer writes in slot 5 alone, which starts at the edge that accepts the
   word's odd sample (t = 7 modulo 8). The word goes to bank ``t[12:11]``,
   word ``t[10:3]``.

   The reader of lane c reads in slot 3 or 7. At each edge with t = 1 modulo 4
   in fill and run it takes the lane index ``L = t[12:2] - READ_DELAY -
   OFFSET[c]`` modulo 2,048. If L is even, it reads word ``L[8:1]`` of
   carrier c's bank ``L[10:9]``, which holds samples L and L + 1, in the slot
   that starts at that edge (7 where ``t[2]`` is 0, 3 where it is 1). An odd
   L reads nothing, so an odd offset moves the lane's reads and not its data.
   A bank never sees two requests in one cycle.

Read index
   The common read index follows the write index at a distance of
   ``READ_DELAY`` samples. Lane c shows carrier c's sample at index
   ``r - OFFSET[c]``, where r is the common read index. The reader never
   stalls.

Read and write on one word
   With ``READ_DELAY`` and the offsets in their legal ranges, the reader never
   reads a word in the 8-cycle schedule in which it is written. The write of a
   word in slot 5 is seen by a read of that word in a later slot.

Admission of a carrier
   A carrier is live, pending or dropped. After ``rst_n``, and whenever its
   ``smp_valid`` is missing from an output slot or it is disabled in
   ``CTRL.carrier_enable``, a carrier is dropped, and its lane carries zeros
   from the next set on. A dropped carrier becomes pending at the first output
   with ``smp_valid`` and ``smp_frame`` both high, and its writer starts with that
   sample, whose index is s0. It becomes live when the common read index for
   its lane reaches s0, and its lane carries its samples from that set on. So
   after a receive reset a lane carries zeros until the loop has locked again,
   a frame strobe has passed and the samples written after it reach the
   reader. The other carriers are not disturbed.

Aligner states
   The aligner is idle after reset and while ``CTRL.enable`` is 0, and every
   carrier is then dropped. Fill starts at the first output slot after the write that
   sets ``CTRL.enable`` takes effect (W), lasts ``READ_DELAY`` samples and is
   followed by run. The first set reaches the output stage ``READ_DELAY`` + 1
   clk_div4 cycles after W, and it carries zeros in every lane. In run one set is
   produced every clk_div4 cycle, each lane carrying its carrier's sample or
   zeros.

Illegal state codes
   The aligner's state and each carrier's admission state leave one code (3)
   unused. Either kind of illegal code is left at the next clk_ref edge and
   sets ``STATUS`` bit 2, which stays set until a write of 1 to it.

   From an illegal aligner code the aligner is idle at the next clk_ref edge,
   and every carrier is dropped at the next output slot. Because
   ``CTRL.enable`` is still 1, fill starts at the first output slot at which the
   aligner is idle, and run follows as after setting the bit. The output stage
   therefore receives no set for ``READ_DELAY`` + 1 clk_div4 cycles, or for
   ``READ_DELAY`` cycles when the code appears in the first clk_ref cycle after
   a clk_div4 rising edge. The sets that it holds leave as usual. The
   timestamps skip the sets that were not produced, and ``DROPS`` does not
   count them. The carriers are then admitted again as described above, and
   their loops stay locked. With ``CTRL.enable`` at 0 the aligner stays idle.

   From an illegal admission code the carrier is dropped, and its lane carries
   zeros until it is admitted again as described above. The aligner and the
   other carriers go on.

Output bus
----------

In run, one set a clk_div4 cycle is passed to the output stage, which holds up
to two sets. A set is dropped whole, all four lanes together, when it arrives
while both places are full, and ``DROPS`` counts it. A set that arrives at the
edge where a set is taken gets the freed place. Sets arrive and leave at the
same rate, so the stage keeps the number of sets it holds while ``out_ready`` is
high. The first stall of N cycles after the aligner starts therefore drops
N - 1 sets, and every later stall drops N. While ``out_ready`` is low the presented
set stays on the bus. Sets leave in order.

``out_timestamp`` is ``4 R``, where R is the 46-bit extended common read index of
the set: the set's samples were accepted by the writers at reference times
``4 R`` to ``4 R + 3``. R is the index of the last sample accepted before the
clk_div4 edge at which the output stage takes the set, less ``READ_DELAY``. Consecutive sets differ by 4, so a gap shows each
dropped set. ``out_frame`` is high on the set whose R equals bits 47:2 of the
reference time captured at the last ``frame_sync`` rising edge, which is the set
whose samples were accepted in the 4-cycle window that holds the frame sync. If
that set is dropped, no frame strobe appears for that frame. For set R the last
rising edge is the last one at a reference time up to 4 (R + ``READ_DELAY`` + 1),
two clk_ref cycles before the clk_div4 edge at which the output stage takes the
set. A later edge up to that time takes the strobe from the set, so of rising edges
closer together than about 4 ``READ_DELAY`` cycles only the last is marked. The captured time
is that of the first clk_ref edge that sees ``frame_sync`` high after seeing it
low. ``frame_sync`` is first sampled at the clk_ref edge with reference time 0, the
third after ``rst_n`` rises, and a level high there is no rising edge. No set carries
``out_frame`` before the first rising edge. While no set is offered, ``out_frame`` has no
defined value, except that it stays low in every cycle from ``rst_n`` until the first
``frame_sync`` rising edge after it.

Alignment accuracy: on a locked carrier, lane values represent the input signals
at one reference time. The error between two carriers is at most one clk_ref
period plus the spread of the ``ref_time_gray`` routes (under 1 ns), so 9.14 ns,
plus the interpolator's own error, once both loops have settled. While a loop
settles, after lock or after a step in its input's timing such as a gap in its
words, its lane can be off by up to four times ``LOCK.threshold`` (in 1/256 clk_ref
period units), which ``PHASE_ERR`` shows.

With ``out_ready`` high, one set is accepted per clk_div4 cycle in run: 1,000
sets per 1,000 cycles.

Configuration port
------------------

Packets travel on ``cfg_in_*`` and responses on ``cfg_out_*``, one word a transfer.
One packet is handled at a time: ``cfg_in_ready`` stays low from the last word of
a packet until its response has been taken, and rises at the edge that takes the
response's last word.

Request header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:30
     - opcode
     - 01 write, 10 read; 00 and 11 are illegal
   * - 29:27
     - unit
     - 0 to 3 carrier c, 4 the top; 5 to 7 are illegal
   * - 26:24
     - reserved
     - must be 0
   * - 23:16
     - tag
     - returned in the response
   * - 15:4
     - reserved
     - must be 0
   * - 3:0
     - address
     - register address in the unit

A write packet is the header followed by one data word. A read packet is the
header alone. A packet with an illegal opcode is one word long.

Response header: bits 31:30 the opcode, 29:27 the unit, 23:16 the tag, 1:0 the
status, all other bits 0. A read response is followed by a data word (0 when the
status is not OK).

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - OK
   * - 1
     - illegal opcode, unit or reserved bits, or an unmapped address; nothing
       is changed
   * - 2
     - busy: the register may only be written while ``CTRL.enable`` is 0;
       nothing is changed
   * - 3
     - value out of range; nothing is changed

A write takes effect before its response header is offered, which is 4 clk_div4
cycles after the last word of the packet. Counted in clk_div4 rising edges from the
edge E that takes a packet's last word (the data word of a write, the header of a
read), a write takes effect at E + 2, and a read takes the addressed register's value
at E + 3, the edge from which its response header is offered. A write to a read-only register
returns OK and changes nothing. Bits outside a register's fields are ignored
on write and read as 0, but a range check takes the whole data word. Where
several statuses apply, illegal wins over busy, and busy over out of range. A carrier's loop reads ``RATE_NOM``, ``GAINS`` and ``LOCK`` at
every update, so the first update after the write uses the new value.

The packet sequence also has an unused code. From it the port returns to
waiting for a request header at the next clk_div4 edge, with ``cfg_in_ready``
high from that edge on, and no status bit shows it. The packet in progress is
abandoned and gets no response, so a response word on offer is withdrawn at
that edge. A word taken at that edge is discarded. A write in the abandoned
packet has taken effect if the code appeared in the second clk_div4 cycle after
the edge that took its last word or later, and has not if it appeared earlier.

Top registers (unit 4)
----------------------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0
     - CTRL
     - rw
     - 0x000000F0
     - 0 enable the aligner; 7:4 carrier_enable
   * - 0x1
     - READ_DELAY
     - rw, only while disabled
     - 64
     - 10:0 distance of the read index behind the write index, 16 to 1008
   * - 0x2 to 0x5
     - OFFSET0 to OFFSET3
     - rw, only while disabled
     - 0
     - 10:0 lane delay of carrier c in samples, 0 to 1023
   * - 0x6
     - STATUS
     - ro, write 1 to clear bits 2 and 19:16
     - 0
     - 1:0 aligner state (0 idle, 1 fill, 2 run); 2 an illegal state was
       recovered (sticky, cleared by a write of 1); 7:4 live carriers; 11:8
       pending carriers; 15:12 carriers with ``smp_valid`` in the last slot;
       19:16 lost carriers (sticky, each cleared by a write of 1 to it)
   * - 0x7
     - DROPS
     - rw
     - 0
     - 31:0 sets dropped by the output stage, saturating; any write clears it
   * - 0x8
     - FRAME_TIME_LO
     - ro
     - 0
     - 31:0 of the reference time captured at the last ``frame_sync``; a read
       returns the time of a rising edge seen at the second clk_ref edge before
       E + 3 or earlier, and holds bits 47:32 for the next FRAME_TIME_HI read
   * - 0x9
     - FRAME_TIME_HI
     - ro
     - 0
     - 15:0 bits 47:32 held at the last FRAME_TIME_LO read
   * - 0xA
     - ID
     - ro
     - 0x52584103
     - block identifier; bits 7:0 are the revision (0x01 in release 1.2,
       0x02 in releases 1.3 and 1.4, 0x03 from release 1.5)

Lost carriers
   ``STATUS`` bits 7:4 and 11:8 of a read belong to the set that reaches the output
   stage at E + 3, so a carrier that is dropped and admitted again between two
   reads does not show there. Bit 16 + c is set when carrier c is dropped for any cause other than a
   write to the top's ``CTRL`` (unit 4) or ``rst_n``:

   .. list-table::
      :header-rows: 1

      * - Drop of carrier c
        - Bit 16 + c
      * - ``smp_valid`` missing from an output slot while the aligner is in
          fill or run, carrier c is live or pending, and ``CTRL.enable`` and
          ``CTRL.carrier_enable`` bit c are 1. A receive reset, a write of 0 to
          carrier c's own ``CTRL`` (unit c) and an unlocked loop all show this
          way. A write of 0 to carrier c's ``CTRL`` removes ``smp_valid`` from the
          third output slot after W at the latest.
        - set at the clk_ref edge that drops the carrier
      * - recovery from an illegal aligner code: the first output slot whose edge
          leaves the code or comes after the edge that leaves it
        - set at that slot's edge, for every carrier that is live or pending
          there, with ``CTRL.enable`` and ``CTRL.carrier_enable`` bit c at 1,
          whatever its ``smp_valid``
      * - illegal admission code of carrier c
        - set at the clk_ref edge that leaves the code, whatever the state of the
          aligner and of ``CTRL``
      * - any drop in an output slot at whose edge ``CTRL.enable`` or
          ``CTRL.carrier_enable`` bit c is 0, the slots in which the aligner
          stops or has stopped after ``CTRL.enable`` was cleared included
        - not set, even if ``smp_valid`` is missing in the same slot
      * - ``rst_n``
        - cleared with the rest of the register

   An output slot's drop is decided at the clk_ref rising edge whose reference
   time is 0 modulo 4, one edge after the writers took the slot's samples, and
   ``CTRL`` is read at that edge: a write that takes effect at W affects every slot
   whose edge comes after W. The time from a receive reset to the first slot without ``smp_valid`` depends on
   the loop and the capture buffer and is not specified, so a clearing write made
   while a receive reset takes effect may come before or after the loss.

   A bit stays set until a write of 1 to it. Bits 2 and 19:16 are cleared
   independently, each by a 1 in its own position of the data word, so one write
   can clear any of them and leave the rest.

   A write takes effect at the clk_div4 rising edge W = E + 2 (see
   `Configuration port`_), and bits 19:16 are cleared at the first clk_ref rising
   edge after W. That edge and the three that follow it, up to and including the
   next clk_div4 rising edge, are the four clk_ref cycles of the write's clk_div4
   cycle:

   .. list-table::
      :header-rows: 1

      * - Loss of carrier c at
        - Bit 16 + c after the write of 1
      * - W or earlier
        - cleared (the loss is older than the write)
      * - the first clk_ref edge after W, where the clear acts
        - set: a loss and a clear at one edge leave the bit set
      * - the second, third or fourth clk_ref edge after W
        - set again at that edge, after the clear

   So a loss in any clk_ref cycle of the write's clk_div4 cycle is kept. A
   ``STATUS`` read takes bits 19:16 at E + 3, and the bits never change at a
   clk_div4 rising edge, because the clear falls on the first clk_ref edge after
   one and the drops of an output slot on the second. To clear only what was
   seen, write back the bits that a read returned: a loss after the read keeps
   its bit unless it came before the write took effect.

   Bit 2 follows the same rule. A write of 1 to it clears it at the first clk_ref
   rising edge after W, and a recovery from an illegal code sets it at the edge
   that leaves the code:

   .. list-table::
      :header-rows: 1

      * - Illegal code left at
        - Bit 2 after the write of 1
      * - W or earlier
        - cleared
      * - the first clk_ref edge after W, where the clear acts
        - set: a recovery and a clear at one edge leave the bit set
      * - the second, third or fourth clk_ref edge after W
        - set again at that edge, after the clear

   So no recovery in the write's clk_div4 cycle is lost from bit 2, as no loss is
   lost from bits 19:16. Releases 1.2 to 1.4 cleared bit 2 at each of the four
   edges at which no code was left, so that a recovery at the first three edges
   did not show.

   An illegal code may be left at any clk_ref edge, so bit 2 and the bit of an
   illegal admission code can be set at a clk_div4 edge. A read there returns the
   bit before or after the change.

Carrier registers (units 0 to 3)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0
     - CTRL
     - rw
     - 1
     - 0 enable the carrier's loop
   * - 0x1
     - RATE_NOM
     - rw
     - 0x40000000
     - 31:0 nominal rate, 2 integer and 30 fraction bits
   * - 0x2
     - GAINS
     - rw
     - 0x00400800
     - 15:0 Kp, 31:16 Ki
   * - 0x3
     - LOCK
     - rw
     - 0x01000200
     - 15:0 threshold in 1/256 clk_ref periods, 31:16 count of outputs
   * - 0x4
     - STATUS
     - ro, write 1 to clear bits 1 and 2
     - 0
     - 0 locked; 1 capture overflow (sticky); 2 capture underflow (sticky);
       3 receive domain in reset; 4 a frame word was captured since the last
       reset. Bits 3 and 4 reach the register through a two-stage synchronizer
       on clk_div4, up to 3 clk_div4 cycles after the change. Bit 3 falls in
       the receive domain 3 ``rx{n}_clk`` cycles after ``rx{n}_rst_n`` rises.
   * - 0x5
     - RATE_EST
     - ro
     - 0x40000000
     - 31:0 current rate estimate
   * - 0x6
     - PHASE_ERR
     - ro
     - 0
     - 23:0 last phase error ``e``, sign-extended to 32 bits; 0 from a write of
       0 to ``CTRL.enable`` until the first output of the next window
   * - 0x7
     - FILL
     - ro
     - 0
     - 8:0 capture buffer fill in words, seen from the read side

Addresses 0x8 to 0xF of a carrier and 0xB to 0xF of the top are unmapped.

The register bus from the top to each partition runs on clk_div4: ``cfg_sel``
(one per carrier), ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` for one cycle, and
``cfg_rdata``, which holds the addressed register one clk_div4 cycle after a read
select.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 clk_ref cycles
     - the reference family, the dividers, the top, every partition's clk_ref,
       clk_div2 and clk_div4 logic and, through the reset-state flags, both
       sides of each capture buffer
   * - ``rx{n}_rst_n``
     - 8 rx{n}_clk cycles
     - carrier n's capture domain and, through the reset-state flag, the read
       side of its capture buffer, its loop and its admission

Both resets assert asynchronously and are released through synchronizers. While
``rst_n`` is low, ``cfg_in_ready``, ``cfg_out_valid`` and ``out_valid`` are low and
``clk_div4_out`` stops low within 8 clk_ref cycles. The divider reset passes through
two clk_ref registers that have no asynchronous reset, so it never changes near a
clk_ref edge. After ``rst_n`` rises, the divided clocks start within 6 clk_ref
cycles. ``cfg_in_ready`` rises at the third clk_div4 rising edge after ``rst_n``
rises, and the first word is taken at the fourth.

A receive reset alone drops its carrier: the capture buffer is flushed on both
sides, the loop unlocks, the lane carries zeros, and the carrier is readmitted as
described under admission. The other carriers and the output bus go on.

Scan mode
---------

With ``scan_mode`` = 1 the block runs every clock domain on ``clk_ref``, which
carries the tester clock, and hands every reset to its pin. This mode serves scan
test. The chains themselves are stitched in the layout, so ``scan_in`` and
``scan_out`` act only in the netlist, and ``scan_out`` is 0 in the RTL. ``scan_en``
opens every clock gate, in the RTL as well, so after ``scan_en`` = 1 the state is not
defined until ``rst_n`` is asserted. With ``scan_en`` = 0 the logic works as it does in function mode, with these
differences:

.. list-table::
   :header-rows: 1

   * - Item
     - With ``scan_mode`` = 1
   * - ``clk_div2``, ``clk_div4``
     - ``clk_ref`` itself, through the bypass of the dividers
   * - ``clk_div4_out``
     - follows ``clk_ref``, also while ``rst_n`` is low
   * - receive domains
     - clocked by ``clk_ref``, so ``rx{n}_data``, ``rx{n}_valid`` and
       ``rx{n}_frame`` are taken at its rising edges and ``rx{n}_clk`` is not used
   * - resets
     - the reset synchronizers are bypassed, so ``rst_n`` and ``rx{n}_rst_n``
       assert and release their domains at once
   * - frame bank and capture buffer macros
     - clocked on the falling edge of their clock, with their input registers on
       the rising edge (the other way round in function mode)
   * - ``STATUS`` bits 19:16
     - the write's clk_div4 cycle is a single clk_ref cycle, so a loss at the
       first clk_ref edge after W is kept and one at W or earlier is cleared;
       the bits can change at any clk_ref edge, and a read takes the value from
       before its edge

Because the resets pass straight through, the first clk_ref rising edge after
``rst_n`` rises sees reference time 0, and ``cfg_in_ready`` rises at that edge,
so the first packet word is taken at the second. A frame word at the first clk_ref
edge after ``rx{n}_rst_n`` rises is captured. Words at the first two clk_ref edges
after ``rst_n`` rises are ignored, because the read side's reset-state flag still
reaches the receive domain through a two-stage synchronizer, and a frame word at the
third is captured. The capture buffer then fills as in function mode, one word per
clk_ref cycle at most.

The configuration port and the output bus transfer at clk_ref rising edges. The
aligner keeps the bank schedule of `Frame banks and alignment`_ on the reference
time, and in run the output stage takes one set at every clk_ref rising edge: the
set of the edge before it, whose R is the index of the last sample accepted before
that earlier edge, less ``READ_DELAY``.
The rate loops and the interpolators also run on clk_ref, at four times their
rate, so lock, ``FILL`` and the lane contents are not defined in this mode, with two
exceptions:

- Nothing is written to a capture buffer after ``rst_n`` until its carrier's first
  frame word is captured, so from the release of ``rst_n`` until then the carrier's
  ``FILL`` reads 0, as in function mode.
- While every I word that a carrier has captured since its last reset holds one level,
  and every Q word another, the carrier's lane carries zeros or those two levels
  within 1 LSB. The interpolator's weights sum to one at any ``mu``, so its timing
  does not matter there.
