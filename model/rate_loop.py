# Rate loop arithmetic

from collections import deque

import numpy

from .fixed import round_shift, saturate_signed, wrap_signed

RATE_NOM_RESET = 0x40000000
GAINS_RESET = 0x00400800
LOCK_RESET = 0x01000200

ERROR_BITS = 24
ERROR_UNITS_PER_PERIOD = 256
TAG_BITS = 14
INTEGRATOR_BITS = 40
RATE_BITS = 32
PHASE_FRACTION_BITS = 30
# The rate saturates below 2, so that one NCO step carries at most 2
RATE_MAX = (2 << PHASE_FRACTION_BITS) - 1
PHASE_BITS = 38
MU_BITS = 14
SPECIFIED_COARSE_LIMIT = 8 * ERROR_UNITS_PER_PERIOD

# Force at 16 periods rather than 8, because forced steps of 4 periods that are still in the pipeline carry e up to
# 4 x latency periods past the limit, and with 8 the loop chatters between advances of 0 and 2 at latencies of 4 to 6.
COARSE_LIMIT = 16 * ERROR_UNITS_PER_PERIOD
DEFAULT_LATENCY = 4


def phase_error(tag, mu, target):
    """e in 1/256 clk_ref periods, modulo 2**14 periods; 4 mu is truncated to the unit of e."""
    raw = (tag - target) * ERROR_UNITS_PER_PERIOD + (mu >> (MU_BITS - 10))
    return wrap_signed(raw, TAG_BITS + 8)


class RateLoop:
    """PI loop and NCO of one carrier, one update per output."""

    def __init__(self, rate_nom=RATE_NOM_RESET, gains=GAINS_RESET, lock=LOCK_RESET,
                 latency=DEFAULT_LATENCY, coarse=True, advance_limit=2, coarse_limit=COARSE_LIMIT):
        self.rate_nom = rate_nom
        self.kp = gains & 0xFFFF
        self.ki = gains >> 16
        self.lock_threshold = lock & 0xFFFF
        self.lock_count = lock >> 16
        self.latency = latency
        self.coarse = coarse
        self.advance_limit = advance_limit
        self.coarse_limit = coarse_limit
        self.reset()

    def reset(self):
        self.integrator = 0
        self.rate = self.rate_nom
        self.phase = 0
        self.locked = False
        self.count = 0
        self.error = 0
        self.updates = 0
        self.pipeline = deque([(self.rate_nom, None)] * (self.latency - 1))
        self.clamped = 0

    def unlock(self):
        self.locked = False
        self.count = 0

    @property
    def mu(self):
        return (self.phase >> (PHASE_FRACTION_BITS - MU_BITS)) & ((1 << MU_BITS) - 1)

    def advance(self):
        """Step the NCO at an output boundary and return the window advance."""
        rate, forced = self.pipeline.popleft()
        integer_before = self.phase >> PHASE_FRACTION_BITS
        total = self.phase + rate
        carry = (total >> PHASE_FRACTION_BITS) - integer_before
        self.phase = total & ((1 << PHASE_BITS) - 1)
        if forced is not None:
            return forced
        if carry > self.advance_limit:
            self.clamped += 1
            return self.advance_limit
        return carry

    def update(self, error):
        """Take the phase error of one output and queue the NCO step that it produces."""
        self.error = error
        self.updates += 1
        magnitude = abs(error)
        coarse = self.coarse and not self.locked and magnitude >= self.coarse_limit
        if not coarse:
            self.integrator = saturate_signed(self.integrator + self.ki * error * 16, INTEGRATOR_BITS)
        rate = self.rate_nom - self.kp * error * 16 - round_shift(self.integrator, 8)
        self.rate = max(0, min(RATE_MAX, rate))

        # lock detector
        if self.locked:
            if magnitude >= 4 * self.lock_threshold:
                self.unlock()
        elif magnitude < self.lock_threshold:
            self.count += 1
            if self.count >= self.lock_count:
                self.locked = True
        else:
            self.count = 0

        forced = None
        if coarse:
            forced = 0 if error > 0 else 2
        self.pipeline.append((self.rate, forced))


def loop_gains(kp, ki):
    """Proportional and integral gains in input samples per output per input sample of phase error."""
    return kp * 2.0 ** -16, ki * 2.0 ** -24


def characteristic(kp, ki, latency):
    """Coefficients of z**(L-1) (z-1)**2 + Kp'(z-1) + Ki' z, highest power first."""
    proportional, integral = loop_gains(kp, ki)
    polynomial = numpy.zeros(latency + 2)
    polynomial[:3] = [1.0, -2.0, 1.0]
    polynomial[-2] += proportional + integral
    polynomial[-1] -= proportional
    return polynomial


def pole_radius(kp, ki, latency):
    return float(max(abs(numpy.roots(characteristic(kp, ki, latency)))))


def gain_margin(kp, ki, latency):
    """Factor by which both gains can grow before a pole reaches the unit circle."""
    low, high = 1.0, 1.0
    if pole_radius(kp, ki, latency) >= 1.0:
        return 0.0
    while pole_radius(kp * high, ki * high, latency) < 1.0:
        high *= 2.0
        if high > 1e6:
            return float("inf")
    for _ in range(40):
        middle = (low + high) / 2
        if pole_radius(kp * middle, ki * middle, latency) < 1.0:
            low = middle
        else:
            high = middle
    return low


def phase_margin(kp, ki, latency):
    """Phase margin in degrees of the open loop z**-(L-1) (Kp'(z-1) + Ki' z) / (z-1)**2."""
    proportional, integral = loop_gains(kp, ki)
    omega = numpy.logspace(-7, numpy.log10(numpy.pi), 200000)
    z = numpy.exp(1j * omega)
    open_loop = z ** -(latency - 1) * (proportional * (z - 1) + integral * z) / (z - 1) ** 2
    crossing = numpy.argmin(abs(abs(open_loop) - 1.0))
    return float(180.0 + numpy.degrees(numpy.angle(open_loop[crossing]))), float(omega[crossing])


def damping(kp, ki):
    proportional, integral = loop_gains(kp, ki)
    natural = numpy.sqrt(integral)
    return float(proportional / (2 * natural)), float(natural)
