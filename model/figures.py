# Figures for the plan and the testbench

import numpy

from . import farrow
from .aligner import Aligner, AlignerConfig, synthetic_stream
from .rate_loop import (GAINS_RESET, LOCK_RESET, SPECIFIED_COARSE_LIMIT, COARSE_LIMIT, damping, gain_margin,
                        phase_margin, pole_radius)
from .rxa_model import CarrierModel, ReceivePath, REF_PERIOD_NS, DEFAULT_DELAY

PROPOSED_GAINS = 0x00400800
OUTPUT_PERIOD_US = 4 * REF_PERIOD_NS * 1e-3
SETTLE_OUTPUTS = 3000
PHASES = (0.1, 0.55, 1.05, 1.6)


def gains_word(kp, ki):
    return (ki << 16) | kp


def stability(gains=GAINS_RESET, latencies=(4, 6)):
    kp, ki = gains & 0xFFFF, gains >> 16
    zeta, natural = damping(kp, ki)
    rows = []
    for latency in latencies:
        margin, crossover = phase_margin(kp, ki, latency)
        rows.append({"latency": latency, "pole_radius": pole_radius(kp, ki, latency),
                     "gain_margin": gain_margin(kp, ki, latency), "phase_margin_deg": margin})
    largest = 1
    while pole_radius(kp, ki, largest + 1) < 1.0 and largest < 400:
        largest += 1
    return {"kp": kp, "ki": ki, "damping": zeta, "natural_rad_per_output": natural, "rows": rows,
            "largest_stable_latency": largest}


def lock_runs(gains=GAINS_RESET, coarse_limit=COARSE_LIMIT, latency=4, ppms=(0, 100, -100), seeds=range(8),
              cycles=16000, delay=DEFAULT_DELAY):
    """Lock and pull-in times over random receive clock phases and start times."""
    results = []
    for ppm in ppms:
        for seed in seeds:
            generator = numpy.random.default_rng(1000 + seed)
            path = ReceivePath(ppm=ppm, phase=float(generator.uniform(0, 2)), start=float(generator.uniform(0, 500)),
                               seed=seed)
            model = CarrierModel(path, gains=gains, latency=latency, coarse_limit=coarse_limit, delay=delay)
            outputs = model.run(cycles)
            first = outputs[0].k
            lock = next((o.k - first for o in outputs if o.locked), None)
            pull_in = next((o.k - first for o in outputs if abs(o.error) < coarse_limit and o.k - first > 4), None)
            forced_two = sum(1 for o in outputs if o.forced and o.advance == 2)
            results.append({"ppm": ppm, "seed": seed, "lock": lock, "pull_in": pull_in, "forced_two": forced_two})
    return results


def lock_summary(results):
    locks = [r["lock"] for r in results if r["lock"] is not None]
    pulls = [r["pull_in"] for r in results if r["pull_in"] is not None]
    return {"runs": len(results), "locked": len(locks), "lock_max": max(locks) if locks else None,
            "lock_min": min(locks) if locks else None, "pull_in_max": max(pulls) if pulls else None,
            "chatter": sum(1 for r in results if r["forced_two"] > 0)}


def steady_state(ppm, gains=GAINS_RESET, phases=PHASES, cycles=120000, delay=DEFAULT_DELAY, taps=4):
    """Phase error, timing error, fill and advance counts of a locked carrier."""
    errors, times, fills = [], [], []
    advances = {0: 0, 2: 0}
    locked_count = 0
    for phase in phases:
        model = CarrierModel(ReceivePath(ppm=ppm, phase=phase), gains=gains, delay=delay, taps=taps)
        outputs = model.run(cycles)
        locked = [o for o in outputs if o.locked]
        settled = locked[SETTLE_OUTPUTS:]
        errors.extend(o.error for o in settled)
        times.extend(o.point_time - o.accept_time + delay for o in settled)
        fills.extend(o.fill for o in settled)
        for o in locked:
            if o.advance in advances:
                advances[o.advance] += 1
        locked_count += len(locked)
    errors = numpy.array(errors)
    times = numpy.array(times)
    return {"ppm": ppm, "error_mean": float(errors.mean()), "error_std": float(errors.std()),
            "error_min": int(errors.min()), "error_max": int(errors.max()),
            "time_min": float(times.min()), "time_max": float(times.max()),
            "time_std_ns": float(times.std() * REF_PERIOD_NS),
            "fill_min": int(min(fills)), "fill_max": int(max(fills)), "locked_outputs": locked_count,
            "advance_0_per_10k": 1e4 * advances[0] / locked_count, "advance_2_per_10k": 1e4 * advances[2] / locked_count}


def startup_spread(starts=(0.0, 700.0, 1900.0, 3700.0), ppms=(100, -100, 0, 50), gains=GAINS_RESET, cycles=40000):
    rows = []
    for start, ppm in zip(starts, ppms):
        model = CarrierModel(ReceivePath(ppm=ppm, phase=0.3, start=start), gains=gains)
        outputs = model.run(cycles)
        locked = [o for o in outputs if o.locked]
        rows.append({"start": start, "ppm": ppm, "lock_output": locked[0].k, "lock_us": locked[0].accept_time
                     * REF_PERIOD_NS * 1e-3, "fill": locked[-1].fill, "max_fill": model.max_fill,
                     "time_offset": locked[-1].point_time - locked[-1].accept_time + DEFAULT_DELAY})
    return rows


def fill_versus_delay(delays=(128, 256, 384), ppm=100):
    rows = []
    for delay in delays:
        model = CarrierModel(ReceivePath(ppm=ppm, phase=0.3), delay=delay)
        outputs = model.run(40000)
        locked = [o for o in outputs if o.locked][SETTLE_OUTPUTS:]
        rows.append({"delay": delay, "fill_min": min(o.fill for o in locked), "fill_max": max(o.fill for o in locked),
                     "max_fill": model.max_fill})
    return rows


def interpolator_error(taps, frequencies_mhz=(1.0, 5.0, 9.0), amplitude=30000.0, count=4000):
    """Error of the 16-bit interpolator on a slow tone and relative error of the ideal one at higher tones."""
    fs_mhz = 30.72
    generator = numpy.random.default_rng(taps)
    before, _ = farrow.tap_span(taps)
    omega = 2 * numpy.pi * frequencies_mhz[0] / fs_mhz
    worst = 0.0
    squares = 0.0
    for _ in range(count):
        start = generator.uniform(0, 1000)
        mu = int(generator.integers(0, 1 << farrow.MU_BITS))
        points = start + numpy.arange(taps) - before
        samples = [int(round(amplitude * numpy.cos(omega * p))) for p in points]
        value = farrow.interpolate(samples, mu, taps)
        ideal = amplitude * numpy.cos(omega * (start + mu / (1 << farrow.MU_BITS)))
        worst = max(worst, abs(value - ideal))
        squares += (value - ideal) ** 2
    relative = {f: 20 * numpy.log10(farrow.frequency_error(taps, f / fs_mhz)) for f in frequencies_mhz}
    return {"taps": taps, "slow_mhz": frequencies_mhz[0], "worst_lsb": worst, "rms_lsb": (squares / count) ** 0.5,
            "relative_db": relative}


def horner_deviation(taps, fraction_bits=16, count=20000):
    generator = numpy.random.default_rng(7)
    worst = 0
    for _ in range(count):
        samples = [int(v) for v in generator.integers(-20000, 20000, taps)]
        mu = int(generator.integers(0, 1 << farrow.MU_BITS))
        worst = max(worst, abs(farrow.interpolate(samples, mu, taps) - farrow.interpolate_horner(samples, mu, taps,
                                                                                                fraction_bits)))
    return worst


def alignment(paths, gains=GAINS_RESET, cycles=40000):
    """Largest timing difference in ns between any two carriers' points at one acceptance time."""
    point_times = []
    for path in paths:
        model = CarrierModel(path, gains=gains)
        outputs = model.run(cycles)
        locked = [o for o in outputs if o.locked][SETTLE_OUTPUTS:]
        point_times.append({o.accept_time: o.point_time for o in locked})
    common = set.intersection(*(set(times) for times in point_times))
    worst = 0.0
    for accept_time in common:
        values = [times[accept_time] for times in point_times]
        worst = max(worst, max(values) - min(values))
    return worst * REF_PERIOD_NS, len(common)


def fixed_phase_paths(route_spread_ns=1.0):
    phases = (0.02, 0.52, 1.02, 1.52)
    routes = (0.0, route_spread_ns / 3, 2 * route_spread_ns / 3, route_spread_ns)
    return [ReceivePath(ppm=0, phase=p, route_delay_ns=r, seed=c) for c, (p, r) in enumerate(zip(phases, routes))]


def worst_fixed_phase_pair(route_spread_ns=1.0):
    """Two carriers whose tags round in opposite directions: the case that comes nearest the bound."""
    step = 0.02
    route = route_spread_ns / REF_PERIOD_NS
    return [ReceivePath(ppm=0, phase=1.0 - step + route, route_delay_ns=route_spread_ns),
            ReceivePath(ppm=0, phase=step, route_delay_ns=0.0, seed=2)]


def drift_envelope(gains=GAINS_RESET, ppms=(0, 5, 20, 100, -100), phases=(0.1, 0.9), cycles=100000):
    """Range of the timing error over clock offsets, which bounds alignment between drifting carriers."""
    low, high = None, None
    for ppm in ppms:
        for phase in phases:
            model = CarrierModel(ReceivePath(ppm=ppm, phase=phase), gains=gains)
            outputs = model.run(cycles if ppm not in (5,) else 2 * cycles)
            locked = [o for o in outputs if o.locked][SETTLE_OUTPUTS:]
            times = [o.point_time - o.accept_time + DEFAULT_DELAY for o in locked]
            low = min(times) if low is None else min(low, min(times))
            high = max(times) if high is None else max(high, max(times))
    return (high - low) * REF_PERIOD_NS


def output_bus(ready_pattern, cycles=1000, take_frees_place=True):
    """Sets accepted and dropped in a window of clk_div4 cycles for a given out_ready pattern."""
    read_delay = 16
    first_cycle = read_delay + 32
    total = 4 * (first_cycle + cycles + 8)
    streams = [synthetic_stream(c, 0, total) for c in range(4)]
    config = AlignerConfig(read_delay=read_delay, take_frees_place=take_frees_place)
    aligner = Aligner(config, streams, out_ready=lambda cycle: ready_pattern(cycle - first_cycle))
    aligner.run(4 * (first_cycle + cycles))
    taken = [s for s in aligner.accepted if first_cycle <= s.taken < first_cycle + cycles]
    gaps = [b.timestamp - a.timestamp for a, b in zip(taken, taken[1:])]
    return {"accepted": len(taken), "drops": aligner.drops, "timestamp_gap_sets": sum(g // 4 - 1 for g in gaps)}


def random_ready(probability, seed=5):
    generator = numpy.random.default_rng(seed)
    pattern = generator.random(100000) < probability
    return lambda cycle: bool(pattern[cycle % len(pattern)]) if cycle >= 0 else True
