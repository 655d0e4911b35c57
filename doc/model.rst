Reference model
===============

The reference model is a Python description of one carrier's resampling and of the
frame aligner. It checks the arithmetic of the interface specification and gives the
testbench and the plan their expected figures. It needs Python 3.11 and numpy, and
its tests need pytest.

What it covers
--------------

The carrier model (``model/rxa_model.py``) steps on clk_ref. It tags every receive
word through the Gray synchronizer with one clk_ref period of resolution and
random resolution near a transition. It writes the 256-word capture buffer
with synchronized pointers, pairs I and Q in the feeder, and keeps a window of
TAPS+1 samples that advances by 0, 1 or 2 per output. The interpolator
(``model/farrow.py``) evaluates the Lagrange polynomial of order TAPS-1 exactly at
the 14-bit mu, rounds half up and saturates to 16 bits. The rate loop
(``model/rate_loop.py``) uses the specification's widths, update equations, coarse
pull-in and lock rules. A receive reset restarts the window with the loop in its
reset state, so the count towards ``LOCK.count`` starts with the new window's first
output. The loop latency ``L`` is counted in outputs, from the
output whose phase error is measured to the first output whose phase includes the
correction.

The aligner model (``model/aligner.py``) also steps on clk_ref. It contains the
sample index ``s = ref_time[12:2]``, the bank writers in slots 1 and 5, the reader
in slots 3 and 7 with its read registers, the admission states (dropped, pending,
live), the common read index with offsets, and the two-place output stage with
whole-set drops, ``DROPS``, the ``4 R`` timestamp and ``out_frame``. It counts bank
conflicts and any read of a word in the 8-cycle schedule in which it was written.

Where the model differs from the specification
-----------------------------------------------

The model takes these choices until the specification settles them.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Model
   * - coarse pull-in limit
     - 8 clk_ref periods
     - 16 periods (``COARSE_LIMIT``). With 8 the loop chatters between forced
       advances of 0 and 2 at latencies of 4 to 6
   * - read slot of carrier c
     - parity of the common read index
     - parity of ``r - OFFSET[c]`` (``reader_rule="lane"``). The common parity
       gives wrong data on every other set for an odd offset
   * - a set that arrives at the edge where the presented set is taken
     - not stated
     - takes the freed place (``take_frees_place=True``)
   * - ``4 mu`` in ``e``
     - not stated
     - mu truncated to 10 bits, the unit of ``e``
   * - ``round()``
     - not stated
     - half up, for negative values too
   * - feeder depth
     - not stated
     - two complex samples beyond the window
   * - window after an underflow
     - starts again, with the loop in its reset state
     - the loop unlocks and the window goes on from where it stood

Running it
----------

Run these from the top of the checkout::

   python3 -m model.report          # every figure below, about 70 s
   python3 -m pytest tests/test_model.py

To see that a test can fail, set ``RXA_MODEL_BREAK`` to one of ``fill``, ``lock``,
``relock``, ``alignment``, ``lanes``, ``frames``, ``admission``, ``drops``, ``throughput``,
``interpolator`` or ``stability``. The named test then runs with a wrong setting and
must fail.

Figures
-------

Every figure comes from ``python3 -m model.report`` with ``D`` = 256 clk_ref periods,
TAPS = 4 and a latency of 4 outputs unless a row says otherwise. An output lasts
32.55 ns. The proposed gains are ``GAINS`` = 0x00400800 (Kp 2048, Ki 64).

.. list-table::
   :header-rows: 1

   * - Figure
     - Reset gains 0x04000400
     - Proposed gains
   * - damping, natural frequency (rad per output)
     - 1.0, 0.0078
     - 8.0, 0.0020
   * - gain margin at latency 4 and 6
     - 28.3, 18.0
     - 14.2, 9.1
   * - phase margin at latency 4 and 6
     - 73 and 71 degrees
     - 84 and 80 degrees
   * - largest stable latency
     - 83 outputs
     - 50 outputs
   * - runs that lock, coarse limit 8, latency 4 and 6
     - 19 of 24, 0 of 24
     -
   * - lock time, coarse limit 16, latency 4 to 6
     - 315 to 386 outputs (12.6 us)
     - 315 to 359 outputs (11.7 us)
   * - coarse pull-in
     - 56 to 60 outputs
     - 56 to 60 outputs
   * - ``e`` at 0 ppm, locked
     - -1 to 1
     - -4 to 0
   * - ``e`` at +100 and -100 ppm, locked (1/256 period)
     - -256 to 50, -43 to 256, standard deviation 30
     - -258 to 89, -80 to 255, standard deviation 22
   * - capture buffer fill at 0 and +-100 ppm
     - 112 to 115 words
     - 113 to 115 words
   * - advances of 0 and 2 per 10,000 locked outputs, +100 ppm
     - 1.5 and 2.5
     - 31 and 32
   * - advances of 0 and 2 per 10,000 locked outputs, -100 ppm
     - 20 and 19
     - 1.0 and 0
   * - range of the timing error over 0, 5, 20 and +-100 ppm
     - 9.44 ns
     - 8.10 ns

The fill is about ``D/2 - 14`` words. It measures 49, 114 and 178 words for
``D`` = 128, 256 and 384 at +100 ppm, and four carriers started 0 to 3,700 clk_ref
periods apart all settle at 113 to 114 words. Advances of 0 and 2 come in pairs
while mu sits near a wrap, so their rate depends on the receive clock's phase and
can be many times the nominal one in 10,000.

.. list-table::
   :header-rows: 1

   * - TAPS
     - worst error at 1 MHz (LSB)
     - ideal error at 1, 5 and 9 MHz (dB)
   * - 3
     - 17.0
     - -65, -24, -9.6
   * - 4
     - 2.0
     - -88, -33, -13.9
   * - 5
     - 1.2
     - -108, -39, -15.7
   * - 6
     - 1.1
     - -129, -46, -19.0

The 1 MHz column is the 16-bit output against a tone of amplitude 30,000 and
includes the input quantization. A Horner datapath with 16 fraction bits matched
the exact value in every case tried.

.. list-table::
   :header-rows: 1

   * - Alignment or output bus case
     - Result
   * - four carriers at 0 ppm, phases 0.02 to 1.52 periods, routes 0 to 1 ns
     - 8.14 ns
   * - two carriers at 0 ppm whose tags round apart, routes 0 and 1 ns
     - 8.81 ns
   * - ``out_ready`` high
     - 1,000 sets per 1,000 cycles, no drops
   * - ``out_ready`` low for 1, 3 and 5,000 cycles
     - 0, 2 and 4,999 drops (1, 3 and 5,000 if a taken set frees no place)
   * - ``out_ready`` random, 90% and 50% high
     - 900 and 521 sets, 99 and 478 drops
