# Farrow interpolator with Lagrange coefficients

from fractions import Fraction
from math import factorial

import numpy

from .fixed import saturate_signed

MU_BITS = 14
SAMPLE_BITS = 16


def tap_span(taps):
    before = (taps - 1) // 2
    after = taps - 1 - before
    return before, after


def farrow_matrix(taps):
    """Integer matrix C such that scale * y(mu) = sum_j mu**j * sum_i C[j][i] * x[i], scale = (taps-1)!."""
    before, _ = tap_span(taps)
    points = [i - before for i in range(taps)]
    scale = factorial(taps - 1)
    matrix = [[0] * taps for _ in range(taps)]
    for i, point in enumerate(points):
        polynomial = [Fraction(1)]
        denominator = Fraction(1)
        for other in points:
            if other == point:
                continue
            polynomial = [Fraction(0)] + polynomial
            for j in range(len(polynomial) - 1):
                polynomial[j] -= other * polynomial[j + 1]
            denominator *= point - other
        for j, coefficient in enumerate(polynomial):
            value = coefficient * scale / denominator
            assert value.denominator == 1
            matrix[j][i] = int(value)
    return matrix, scale


_MATRICES = {}


def _matrix(taps):
    if taps not in _MATRICES:
        _MATRICES[taps] = farrow_matrix(taps)
    return _MATRICES[taps]


def interpolate(samples, mu, taps):
    """Exact Lagrange value at mu (14-bit integer), rounded half up and saturated to 16 bits."""
    matrix, scale = _matrix(taps)
    accumulator = 0
    for j in range(taps - 1, -1, -1):
        coefficient = 0
        row = matrix[j]
        for i in range(taps):
            coefficient += row[i] * samples[i]
        accumulator = accumulator * mu + (coefficient << (MU_BITS * (taps - 1 - j)))
    denominator = scale << (MU_BITS * (taps - 1))
    rounded = (2 * accumulator + denominator) // (2 * denominator)
    return saturate_signed(rounded, SAMPLE_BITS)


def interpolate_horner(samples, mu, taps, fraction_bits):
    """Horner evaluation with the coefficients and each product truncated to fraction_bits, as a datapath would."""
    matrix, scale = _matrix(taps)
    coefficients = []
    for j in range(taps):
        total = sum(matrix[j][i] * samples[i] for i in range(taps))
        coefficients.append((total << fraction_bits) // scale)
    accumulator = coefficients[taps - 1]
    for j in range(taps - 2, -1, -1):
        accumulator = ((accumulator * mu) >> MU_BITS) + coefficients[j]
    rounded = (accumulator + (1 << (fraction_bits - 1))) >> fraction_bits
    return saturate_signed(rounded, SAMPLE_BITS)


def lagrange_weights(mu_fraction, taps):
    before, _ = tap_span(taps)
    points = numpy.arange(taps) - before
    weights = numpy.ones(taps)
    for i in range(taps):
        for other in range(taps):
            if other != i:
                weights[i] *= (mu_fraction - points[other]) / (points[i] - points[other])
    return weights


def frequency_error(taps, normalized_frequency, mu_steps=64):
    """Worst relative error of the ideal interpolator on a complex tone, over mu in [0, 1)."""
    before, _ = tap_span(taps)
    points = numpy.arange(taps) - before
    omega = 2 * numpy.pi * normalized_frequency
    worst = 0.0
    for mu_fraction in numpy.arange(mu_steps) / mu_steps:
        response = numpy.sum(lagrange_weights(mu_fraction, taps) * numpy.exp(1j * omega * points))
        worst = max(worst, abs(response - numpy.exp(1j * omega * mu_fraction)))
    return worst
