# Carrier resampling model

import math
from collections import deque
from dataclasses import dataclass

import numpy

from . import farrow
from .rate_loop import RateLoop, phase_error, COARSE_LIMIT, DEFAULT_LATENCY, RATE_NOM_RESET, GAINS_RESET, LOCK_RESET

REF_PERIOD_NS = 1e3 / 122.88
RX_PERIOD = 2.0
BUFFER_WORDS = 256
TAG_MASK = (1 << 14) - 1
SYNC_STAGES = 2
METASTABLE_WINDOW = 0.004
DEFAULT_DELAY = 256
ACCEPT_DELAY = 4
BOUNDARY_PHASE = 2
FEEDER_DEPTH = 2


@dataclass
class ReceivePath:
    """Stimulus of one receive port: clock offset and phase, start, frames and a complex tone."""
    ppm: float = 0.0
    phase: float = 0.0
    start: float = 100.0
    route_delay_ns: float = 0.5
    frame_period: int = 4096
    frame_origin: int = 8
    tone_hz: float = 1.0e6
    amplitude: float = 16000.0
    gap_probability: float = 0.0
    seed: int = 1

    def edges(self, count):
        period = RX_PERIOD / (1.0 + self.ppm * 1e-6)
        return self.start + self.phase + period * numpy.arange(count)

    def words(self, count):
        """Edge times, data, valid, frame and tag of the first count rx clock edges."""
        generator = numpy.random.default_rng(self.seed)
        times = self.edges(count + SYNC_STAGES)[SYNC_STAGES:]
        sampled = self.edges(count + SYNC_STAGES)[:count] - self.route_delay_ns / REF_PERIOD_NS
        whole = numpy.floor(sampled)
        fraction = sampled - whole
        near = (fraction < METASTABLE_WINDOW) | (fraction > 1.0 - METASTABLE_WINDOW)
        resolved = numpy.where(fraction > 0.5, whole + 1, whole)
        pick = generator.random(count) < 0.5
        tags = numpy.where(near & pick, resolved - 1, numpy.where(near, resolved, whole)) - 1
        valid = generator.random(count) >= self.gap_probability
        word_index = numpy.cumsum(valid) - 1
        sample_index = word_index // 2
        is_q = (word_index % 2) == 1
        frame = valid & ~is_q & (((sample_index - self.frame_origin) % self.frame_period) == 0)

        # sample each complex tone value at the time of its I word
        last_i = numpy.maximum.accumulate(numpy.where(valid & ~is_q, numpy.arange(count), 0))
        sample_time = times[last_i]
        angle = 2 * numpy.pi * self.tone_hz * sample_time * REF_PERIOD_NS * 1e-9
        values = numpy.where(is_q, numpy.sin(angle), numpy.cos(angle)) * self.amplitude
        data = numpy.clip(numpy.round(values), -32768, 32767).astype(int)
        return times, data, valid, frame, tags.astype(int) & TAG_MASK, sample_time


@dataclass
class Output:
    k: int
    accept_time: int
    n: int
    mu: int
    error: int
    advance: int
    i: int
    q: int
    valid: bool
    frame: bool
    locked: bool
    fill: int
    point_time: float
    forced: bool


@dataclass
class ResetEvent:
    assert_time: float
    release_time: float


class CarrierModel:
    """One carrier partition from the receive pins to the smp_ stream, stepped on clk_ref."""

    def __init__(self, path, taps=4, delay=DEFAULT_DELAY, rate_nom=RATE_NOM_RESET, gains=GAINS_RESET,
                 lock=LOCK_RESET, latency=DEFAULT_LATENCY, coarse=True, resets=(), buffer_words=BUFFER_WORDS,
                 advance_limit=2, coarse_limit=COARSE_LIMIT):
        self.path = path
        self.taps = taps
        self.before, self.after = farrow.tap_span(taps)
        self.delay = delay
        self.loop = RateLoop(rate_nom, gains, lock, latency, coarse, advance_limit, coarse_limit)
        self.resets = sorted(resets, key=lambda event: event.assert_time)
        self.buffer_words = buffer_words
        self.outputs = []
        self.overflow = False
        self.underflow = False
        self.overflow_events = 0
        self.underflow_events = 0
        self.max_fill = 0
        self.min_fill_locked = None
        self.advance_counts = {0: 0, 1: 0, 2: 0}
        self.locked_advance_counts = {0: 0, 1: 0, 2: 0}
        self.captured_frames = []

    # capture side state
    def _reset_capture(self):
        self.waiting_frame = True
        self.ignore_edges = SYNC_STAGES
        self.iq = 0
        self.written = 0
        self.pending_writes = deque()

    # read side state
    def _reset_read(self):
        self.buffer = deque()
        self.read_pointer = 0
        self.feeder = deque()
        self.half = None
        self.window = deque()
        self.window_first = 0
        self.started = False
        self.k_started = None
        self.frames = deque()
        self.loop.reset()

    def run(self, cycles):
        path = self.path
        edge_count = int(cycles / RX_PERIOD * (1 + abs(path.ppm) * 1e-6)) + 4
        times, data, valid, frame, tags, sample_time = path.words(edge_count)
        self.sample_times = {}
        self._reset_capture()
        self._reset_read()
        read_history = numpy.zeros(cycles + 1, dtype=numpy.int64)
        in_reset = False
        reset_index = 0
        edge = 0
        captured_samples = -1
        taps = self.taps

        for t in range(cycles):
            # apply receive resets
            if reset_index < len(self.resets):
                event = self.resets[reset_index]
                if not in_reset and t >= event.assert_time:
                    in_reset = True
                    self._reset_capture()
                    self._reset_read()
                    self.loop.unlock()
                if in_reset and t >= event.release_time:
                    in_reset = False
                    reset_index += 1

            # capture rx words
            while edge < edge_count - 1 and times[edge] <= t:
                if not in_reset:
                    if self.ignore_edges:
                        self.ignore_edges -= 1
                    elif valid[edge]:
                        if self.waiting_frame and frame[edge]:
                            self.waiting_frame = False
                            self.iq = 0
                        if not self.waiting_frame:
                            if self.iq == 0:
                                captured_samples += 1
                                self.sample_times[captured_samples] = sample_time[edge]
                                if frame[edge]:
                                    self.captured_frames.append(captured_samples)
                            word = (bool(frame[edge]), self.iq, int(tags[edge]), int(data[edge]), captured_samples)
                            self.pending_writes.append((times[edge + 1], word))
                            self.iq ^= 1
                edge += 1

            # write capture buffer
            while self.pending_writes and self.pending_writes[0][0] <= t:
                write_time, word = self.pending_writes.popleft()
                seen = int(math.floor(write_time - RX_PERIOD))
                read_seen = read_history[max(seen, 0)] if seen < t else self.read_pointer
                if self.written - read_seen >= self.buffer_words:
                    self.overflow = True
                    self.overflow_events += 1
                    self.loop.unlock()
                    continue
                self.buffer.append((int(math.floor(write_time)) + SYNC_STAGES, word))
                self.written += 1

            # feeder read decision from the state before this edge
            room = len(self.feeder) < FEEDER_DEPTH
            can_read = room and self.buffer and self.buffer[0][0] <= t

            # window at clk_div2 edges
            if t % 2 == 0:
                boundary = (t % 4) == BOUNDARY_PHASE
                if boundary and self.started:
                    self._output(t)
                elif len(self.window) < taps + 1:
                    self._take(t)
                    if not self.started and len(self.window) == taps + 1:
                        self.started = True

            # feeder read and pairing
            if can_read:
                _, word = self.buffer.popleft()
                self.read_pointer += 1
                frame_flag, iq, tag, value, index = word
                if iq == 0:
                    self.half = (frame_flag, tag, value, index)
                elif self.half is not None:
                    frame_flag, tag, i_value, index = self.half
                    self.feeder.append((t + 2, index, frame_flag, tag, i_value, value))
                    self.half = None
            read_history[t] = self.read_pointer

        return self.outputs

    def _take(self, t):
        if self.feeder and self.feeder[0][0] <= t:
            _, index, frame_flag, tag, i_value, q_value = self.feeder.popleft()
            self.window.append((index, tag, i_value, q_value))
            if frame_flag:
                self.frames.append(index)
            return True
        return False

    def _output(self, t):
        taps = self.taps
        loop = self.loop
        k = (t - BOUNDARY_PHASE) // 4
        if self.k_started is None:
            self.k_started = k
            advance = 0
            forced = False
        else:
            forced = loop.pipeline[0][1] is not None
            advance = loop.advance()

        # shift the window and refill it
        ready = 1 if self.feeder and self.feeder[0][0] <= t else 0
        possible = len(self.window) + ready - taps
        applied = min(advance, possible)
        if applied < advance:
            self.underflow = True
            self.underflow_events += 1
            loop.unlock()
            applied = max(applied, 0)
        for _ in range(applied):
            self.window.popleft()
        if len(self.window) < taps + 1:
            self._take(t)
        self.advance_counts[advance] = self.advance_counts.get(advance, 0) + 1
        if loop.locked:
            self.locked_advance_counts[advance] = self.locked_advance_counts.get(advance, 0) + 1

        # interpolate at mu
        entries = list(self.window)[:taps]
        n_entry = entries[self.before]
        n = n_entry[0]
        mu = loop.mu
        i_value = farrow.interpolate([entry[2] for entry in entries], mu, taps)
        q_value = farrow.interpolate([entry[3] for entry in entries], mu, taps)

        # mark the first output at or after each frame word
        marked = False
        while self.frames and self.frames[0] <= n:
            self.frames.popleft()
            marked = True

        accept_time = t + ACCEPT_DELAY
        locked = loop.locked
        error = phase_error(n_entry[1], mu, accept_time - self.delay)
        fill = len(self.buffer)
        self.max_fill = max(self.max_fill, fill + len(self.pending_writes))
        if locked:
            self.min_fill_locked = fill if self.min_fill_locked is None else min(self.min_fill_locked, fill)

        time_n = self.sample_times[n]
        time_next = self.sample_times.get(n + 1, time_n + 2 * RX_PERIOD / (1 + self.path.ppm * 1e-6))
        point_time = time_n + (mu / (1 << farrow.MU_BITS)) * (time_next - time_n)

        self.outputs.append(Output(k, accept_time, n, mu, error, advance, i_value, q_value, locked,
                                   marked and locked, locked, fill, point_time, forced))
        loop.update(error)
