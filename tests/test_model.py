# Reference model checks

import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import farrow, figures  # noqa: E402
from model.aligner import LIVE, Aligner, AlignerConfig, carrier_stream, expected_lane, lane_word, synthetic_stream  # noqa: E402
from model.rate_loop import GAINS_RESET, LOCK_RESET, SPECIFIED_COARSE_LIMIT, gain_margin, pole_radius  # noqa: E402
from model.rxa_model import BUFFER_WORDS, CarrierModel, ReceivePath, ResetEvent  # noqa: E402

# Set RXA_MODEL_BREAK to a test's key to run it once with a wrong setting, which must make it fail.
BREAK = os.environ.get("RXA_MODEL_BREAK", "")
ALIGNMENT_BOUND_NS = 8.138 + 1.0


def wrong(key):
    return BREAK == key


def report(text):
    print(text, flush=True)


@pytest.mark.parametrize("ppm", [100, -100])
def test_fill_bounded(ppm):
    delay = 560 if wrong("fill") else 256
    model = CarrierModel(ReceivePath(ppm=ppm, phase=0.7), delay=delay)
    outputs = model.run(80000)
    locked = [o for o in outputs if o.locked]
    fills = [o.fill for o in locked[2000:]]
    report(f"{ppm:+d} ppm: fill {min(fills)} to {max(fills)} words, most {model.max_fill}")
    assert not model.overflow and not model.underflow
    assert model.max_fill < BUFFER_WORDS
    assert BUFFER_WORDS * 3 // 8 <= min(fills) and max(fills) <= BUFFER_WORDS * 5 // 8


@pytest.mark.parametrize("ppm", [0, 100, -100])
def test_lock_reached(ppm):
    coarse = SPECIFIED_COARSE_LIMIT if wrong("lock") else None
    latency = 6
    for seed, phase in enumerate((0.05, 0.45, 0.95, 1.35, 1.8)):
        extra = {} if coarse is None else {"coarse_limit": coarse}
        model = CarrierModel(ReceivePath(ppm=ppm, phase=phase, start=37.0 * seed, seed=seed), latency=latency, **extra)
        outputs = model.run(24000)
        first = outputs[0].k
        lock = next((o.k - first for o in outputs if o.locked), None)
        report(f"{ppm:+d} ppm, phase {phase}: locked after {lock} outputs")
        assert lock is not None and lock < 600
        after = [o for o in outputs if o.k - first >= lock]
        assert all(o.locked for o in after), "unlocked after lock"


def test_lock_counted_from_first_output():
    count = 8
    forced = count - 1 if wrong("relock") else count
    model = CarrierModel(ReceivePath(ppm=0, phase=0.7), gains=0, lock=count << 16 | 0xFFFF)
    outputs = model.run(3000)
    first = outputs[0].error
    settled = outputs[-1].error
    report(f"first error {first}, {settled} once locked after a count of {count}")
    assert 4096 + 1024 * count < first < 0xFFFF
    assert outputs[-1].locked
    assert sum(1 for o in outputs if o.forced) == count
    assert settled == first - 1024 * forced

def test_alignment_fixed_phases():
    spread = 3.0 if wrong("alignment") else 1.0
    for paths in (figures.fixed_phase_paths(spread), figures.worst_fixed_phase_pair(spread)):
        worst, sets = figures.alignment(paths, cycles=24000)
        report(f"alignment {worst:.2f} ns over {sets} sets")
        assert sets > 2000
        assert worst <= ALIGNMENT_BOUND_NS


def test_lanes_hold_one_index():
    rule = "common" if wrong("lanes") else "lane"
    for read_delay, offsets in ((16, (0, 1, 2, 3)), (1008, (1023, 0, 6, 1))):
        streams = [synthetic_stream(c, 0, 16000) for c in range(4)]
        config = AlignerConfig(read_delay=read_delay, offsets=offsets, reader_rule=rule)
        aligner = Aligner(config, streams)
        sets = aligner.run(16000)
        checked = 0
        for entry in sets:
            for c in range(4):
                if entry.lanes[c]:
                    checked += 1
                    assert entry.lanes[c] == lane_word(entry.index - offsets[c], c), f"set {entry.index} lane {c}"
        report(f"READ_DELAY {read_delay}, offsets {offsets}: {checked} lanes checked")
        assert checked > 4 * len(sets) // 2
        assert aligner.bank_conflicts == 0 and aligner.same_schedule == 0


@pytest.mark.parametrize("ppm", [1000, -1000])
def test_frame_marks_across_advances(ppm):
    frame_period = 1 if wrong("frames") else 3
    path = ReceivePath(ppm=ppm, phase=0.3, frame_period=frame_period, frame_origin=1)
    model = CarrierModel(path)
    outputs = model.run(48000)
    locked = [o for o in outputs if o.locked]
    first, last = locked[0], locked[-1]
    frames = [f for f in model.captured_frames if first.n < f <= last.n]
    marks = [o for o in locked[1:] if o.frame]
    by_output = []
    previous = first.n
    for o in locked[1:]:
        passed = [f for f in frames if previous < f <= o.n]
        by_output.append((o, passed))
        previous = o.n
    zero_after_mark = sum(1 for (a, _), (b, _) in zip(by_output, by_output[1:]) if a.frame and b.advance == 0)
    two_over_frame = sum(1 for o, passed in by_output if o.advance == 2 and passed and passed[0] != o.n)
    report(f"{len(frames)} frame words, {len(marks)} marks, {zero_after_mark} advances of 0 after a mark, "
           f"{two_over_frame} advances of 2 over a frame word")
    assert (two_over_frame if ppm > 0 else zero_after_mark) > 0
    for o, passed in by_output:
        assert o.frame == (len(passed) > 0)
        assert len(passed) <= 1, f"output {o.k} passed frame words {passed}"
    assert len(marks) == len(frames)


def test_admission_after_receive_reset():
    lock = (0xFFFF << 16 | 0x200) if wrong("admission") else LOCK_RESET
    offsets = (0, 3, 0, 0)
    path = ReceivePath(ppm=60, phase=0.8, frame_period=256, frame_origin=5)
    carrier = CarrierModel(path, resets=[ResetEvent(20000, 20016)], lock=lock)
    carrier.run(48000)
    streams = [synthetic_stream(c, 0, 48000) for c in range(4)]
    streams[1] = carrier_stream(carrier.outputs)
    aligner = Aligner(AlignerConfig(offsets=offsets), streams)
    sets = aligner.run(48000)

    # find the first output with valid and frame after the receive reset
    relocked = [o for o in carrier.outputs if o.accept_time > 20000 and o.valid and o.frame]
    assert relocked, "no frame strobe after the receive reset"
    first_index = relocked[0].accept_time >> 2
    report(f"relock frame at index {first_index}, reset at index {20000 >> 2}")
    live_sets = 0
    zero_sets = 0
    for entry in sets:
        lane_index = entry.index - offsets[1]
        if 4 * entry.cycle > 20000 + 8 and lane_index < first_index:
            zero_sets += 1
            assert entry.lanes[1] == 0, f"set {entry.index} lane 1 not zero"
        if lane_index >= first_index:
            assert entry.lanes[1] == expected_lane(streams[1], lane_index), f"set {entry.index} lane 1"
            live_sets += 1
        for c in (0, 2, 3):
            if entry.index > 1000:
                assert entry.lanes[c] == lane_word(entry.index & 0x7FFF, c)
    assert live_sets > 1000 and zero_sets > 100
    assert aligner.state[1] == LIVE


@pytest.mark.parametrize("low_cycles, drops", [(1, 0), (3, 2), (5000, 4999)])
def test_drop_counting(low_cycles, drops):
    strict = wrong("drops")
    result = figures.output_bus(lambda c: not 100 <= c < 100 + low_cycles, cycles=low_cycles + 1000,
                                take_frees_place=not strict)
    report(f"out_ready low for {low_cycles}: {result['drops']} drops, {result['timestamp_gap_sets']} in timestamp gaps")
    assert result["drops"] == drops
    assert result["timestamp_gap_sets"] == drops


def test_throughput():
    pattern = figures.random_ready(0.99) if wrong("throughput") else (lambda c: True)
    result = figures.output_bus(pattern, cycles=1000)
    report(f"{result['accepted']} sets per 1,000 cycles")
    assert result["accepted"] == 1000 and result["drops"] == 0


@pytest.mark.parametrize("taps", [3, 4, 5, 6])
def test_interpolator_exact(taps):
    other = taps + 1 if wrong("interpolator") else taps
    import numpy
    generator = numpy.random.default_rng(taps)
    worst = 0.0
    for _ in range(3000):
        samples = [int(v) for v in generator.integers(-20000, 20000, taps)]
        mu = int(generator.integers(0, 1 << farrow.MU_BITS))
        weights = farrow.lagrange_weights(mu / (1 << farrow.MU_BITS), other)[:taps]
        worst = max(worst, abs(farrow.interpolate(samples, mu, taps) - float(numpy.dot(weights, samples))))
    report(f"TAPS {taps}: worst difference from the Lagrange value {worst:.3f} LSB")
    assert worst <= 0.5 + 1e-6


def test_loop_stable_at_latency_limit():
    gains = 0xFFFF if wrong("stability") else GAINS_RESET
    kp, ki = gains & 0xFFFF, gains >> 16
    for latency in range(1, 7):
        radius = pole_radius(kp, ki, latency)
        margin = gain_margin(kp, ki, latency)
        report(f"latency {latency}: pole radius {radius:.5f}, gain margin {margin:.1f}")
        assert radius < 1.0
        assert margin > 4.0


def test_rate_saturates_below_two():
    import model.rate_loop as rate_loop

    limit = (1 << 32) - 1 if wrong("rate_saturation") else rate_loop.RATE_MAX
    original = rate_loop.RATE_MAX
    rate_loop.RATE_MAX = limit
    try:
        loop = rate_loop.RateLoop(rate_nom=0xFFFF_FFFF, gains=0, latency=1)
        advances = []
        for _ in range(64):
            loop.update(0)
            advances.append(loop.advance())
    finally:
        rate_loop.RATE_MAX = original
    report(f"RATE_NOM FFFFFFFF: rate {loop.rate:08X}, advances {sorted(set(advances))}, clamped {loop.clamped}")
    assert loop.rate == 0x7FFF_FFFF
    assert max(advances) == 2
    assert loop.clamped == 0
