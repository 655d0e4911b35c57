# Model figures report

import sys
import time

from . import figures
from .rate_loop import GAINS_RESET, SPECIFIED_COARSE_LIMIT, COARSE_LIMIT
from .rxa_model import REF_PERIOD_NS, DEFAULT_DELAY


def line(text=""):
    print(text, flush=True)


def heading(text):
    line()
    line(text)
    line("-" * len(text))


def report_stability():
    heading("Loop stability")
    line(f"{'GAINS':>10} {'damping':>8} {'wn rad/out':>10} {'latency':>7} {'pole |z|':>9} {'gain mgn':>8}"
         f" {'phase mgn':>9} {'max stable L':>12}")
    for gains in (GAINS_RESET, figures.PROPOSED_GAINS):
        result = figures.stability(gains)
        for row in result["rows"]:
            line(f"{gains:#010x} {result['damping']:8.2f} {result['natural_rad_per_output']:10.5f} {row['latency']:7d}"
                 f" {row['pole_radius']:9.5f} {row['gain_margin']:8.1f} {row['phase_margin_deg']:9.1f}"
                 f" {result['largest_stable_latency']:12d}")


def report_lock():
    heading("Pull-in and lock over 8 start phases at 0, +100 and -100 ppm (outputs of 32.55 ns)")
    line(f"{'GAINS':>10} {'coarse':>6} {'latency':>7} {'locked':>9} {'chatter':>7} {'pull-in max':>11}"
         f" {'lock min':>8} {'lock max':>8} {'lock max us':>11}")
    cases = [(GAINS_RESET, SPECIFIED_COARSE_LIMIT, 4), (GAINS_RESET, SPECIFIED_COARSE_LIMIT, 6),
             (GAINS_RESET, COARSE_LIMIT, 4), (GAINS_RESET, COARSE_LIMIT, 6),
             (figures.PROPOSED_GAINS, COARSE_LIMIT, 4), (figures.PROPOSED_GAINS, COARSE_LIMIT, 6)]
    for gains, limit, latency in cases:
        summary = figures.lock_summary(figures.lock_runs(gains, limit, latency))
        lock_us = summary["lock_max"] * figures.OUTPUT_PERIOD_US if summary["lock_max"] else float("nan")
        line(f"{gains:#010x} {limit // 256:6d} {latency:7d} {summary['locked']:4d}/{summary['runs']:<4d}"
             f" {summary['chatter']:7d} {str(summary['pull_in_max']):>11} {str(summary['lock_min']):>8}"
             f" {str(summary['lock_max']):>8} {lock_us:11.1f}")


def report_steady():
    heading(f"Steady state, D = {DEFAULT_DELAY} clk_ref periods, 4 receive clock phases")
    line(f"{'GAINS':>10} {'ppm':>5} {'e mean':>7} {'e std':>6} {'e min':>6} {'e max':>6} {'time p-p ns':>11}"
         f" {'time std ns':>11} {'fill':>8} {'adv 0/10k':>9} {'adv 2/10k':>9}")
    for gains in (GAINS_RESET, figures.PROPOSED_GAINS):
        for ppm in (0, 100, -100):
            result = figures.steady_state(ppm, gains)
            span = (result["time_max"] - result["time_min"]) * REF_PERIOD_NS
            line(f"{gains:#010x} {ppm:5d} {result['error_mean']:7.1f} {result['error_std']:6.1f}"
                 f" {result['error_min']:6d} {result['error_max']:6d} {span:11.2f} {result['time_std_ns']:11.3f}"
                 f" {result['fill_min']:3d}..{result['fill_max']:<3d} {result['advance_0_per_10k']:9.2f}"
                 f" {result['advance_2_per_10k']:9.2f}")
    line("e in 1/256 clk_ref periods; time is the interpolated point against T_k - D; fill in words, read side.")


def report_startup():
    heading("Start-up spread, four carriers")
    line(f"{'start':>6} {'ppm':>5} {'lock us':>8} {'fill':>5} {'max fill':>8} {'offset':>7}")
    for row in figures.startup_spread():
        line(f"{row['start']:6.0f} {row['ppm']:5d} {row['lock_us']:8.1f} {row['fill']:5d} {row['max_fill']:8d}"
             f" {row['time_offset']:7.3f}")
    heading("Capture buffer fill against D at +100 ppm")
    line(f"{'D':>5} {'fill min':>8} {'fill max':>8} {'max fill':>8}")
    for row in figures.fill_versus_delay():
        line(f"{row['delay']:5d} {row['fill_min']:8d} {row['fill_max']:8d} {row['max_fill']:8d}")


def report_interpolator():
    heading("Interpolator error, 16-bit output, tone amplitude 30000")
    line(f"{'TAPS':>4} {'worst LSB 1 MHz':>15} {'rms LSB':>7} {'ideal 1 MHz dB':>14} {'5 MHz dB':>8} {'9 MHz dB':>8}"
         f" {'Horner 16b LSB':>14}")
    for taps in range(3, 7):
        result = figures.interpolator_error(taps)
        relative = result["relative_db"]
        line(f"{taps:4d} {result['worst_lsb']:15.2f} {result['rms_lsb']:7.2f} {relative[1.0]:14.1f}"
             f" {relative[5.0]:8.1f} {relative[9.0]:8.1f} {figures.horner_deviation(taps):14d}")


def report_alignment():
    heading("Alignment between carriers (bound 9.14 ns plus the interpolator's error)")
    worst, count = figures.alignment(figures.fixed_phase_paths())
    line(f"0 ppm, phases 0.02 to 1.52 periods, routes 0 to 1 ns: {worst:.2f} ns over {count} sets")
    worst, count = figures.alignment(figures.worst_fixed_phase_pair())
    line(f"0 ppm, tags rounding apart, routes 0 and 1 ns: {worst:.2f} ns over {count} sets")
    for gains in (GAINS_RESET, figures.PROPOSED_GAINS):
        span = figures.drift_envelope(gains)
        line(f"GAINS {gains:#010x}, offsets 0, 5, 20, +-100 ppm, same route: timing error range {span:.2f} ns")


def report_output_bus():
    heading("Output bus over 1,000 clk_div4 cycles")
    line(f"{'out_ready':<28} {'sets':>5} {'drops':>6} {'drops, strict':>13}")
    patterns = [("always high", lambda c: True, 1000), ("low for 1 cycle", lambda c: not 100 <= c < 101, 1000),
                ("low for 3 cycles", lambda c: not 100 <= c < 103, 1000),
                ("low for 5,000 cycles", lambda c: not 100 <= c < 5100, 6000),
                ("random, 90% high", figures.random_ready(0.9), 1000),
                ("random, 50% high", figures.random_ready(0.5), 1000)]
    for name, pattern, cycles in patterns:
        result = figures.output_bus(pattern, cycles)
        strict = figures.output_bus(pattern, cycles, take_frees_place=False)
        sets = result["accepted"] * 1000 // cycles
        line(f"{name:<28} {sets:5d} {result['drops']:6d} {strict['drops']:13d}")
    line("sets per 1,000 cycles; drops counted over the run; strict: a set taken at the same edge frees no place.")


def main():
    start = time.time()
    line("frascati-rxa reference model figures")
    report_stability()
    report_interpolator()
    report_output_bus()
    report_alignment()
    report_steady()
    report_startup()
    report_lock()
    line()
    line(f"done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
