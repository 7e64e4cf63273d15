#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_recursion.py
# Delay recursion against the exact geometric delay
# ----------------------------------------------------------------------

import math
import sys

import numpy

import rxbf_model as model

LINE = 4000

# Edge elements, the centre, and steered beams on both sides
CASES = [
    (0.0, 0.0),
    (0.0, 0.5),
    (0.0, -0.5),
    (model.PITCH_SAMPLES * 31.5, 0.0),
    (-model.PITCH_SAMPLES * 31.5, 0.0),
    (160.0, 0.0),
    (-160.0, 0.0),
    (160.0, 0.3),
    (-160.0, 0.3),
    (160.0, -0.5),
    (-160.0, 0.5),
    (100.0, 0.5),
    (-100.0, -0.5),
    (100.0, -0.5),
    (40.0, 0.7),
    (-40.0, -0.7),
    (153.0, 0.7),
    (3.0, 0.25),
]


def bound(n, distance, sin_theta):
    """Largest allowed error of the generator's position at output n.

    U is the nearest eighth of sqrt(Q / 256), which is checked on its own
    and gives 1/16. Q differs from 256 q by the rounding of A and B, so
    |dQ| <= |n| / 2 + |dB|, and |sqrt(x) - sqrt(y)| is at most
    min(|x - y| / sqrt(y), sqrt(|x - y|)).
    """
    a = round(256.0 * distance * sin_theta)
    b_exact = 256.0 * distance * distance
    b = max(round(b_exact), -(-a * a // 256))
    error_q = (abs(n) * abs(a - 256.0 * distance * sin_theta) + abs(b - b_exact)) / 256.0
    q = n * n / 4.0 - n * distance * sin_theta + distance * distance
    root = math.sqrt(max(q, 0.0))
    spread = math.sqrt(error_q)
    if root > 0:
        spread = min(spread, error_q / root)
    return 1.0 / 16.0 + spread + 1e-9


def check_positions(positions, distance, sin_theta):
    """Whether every position is in bound, and the largest error in samples."""
    worst = 0.0
    passed = True
    for n, position in enumerate(positions):
        error = abs(position - model.exact_delay(n, distance, sin_theta))
        worst = max(worst, error)
        if error > bound(n, distance, sin_theta):
            passed = False
    return passed, worst


def generator_positions(distance, sin_theta):
    """Positions of the model's generator, with its own invariants."""
    q, dq, u = model.focal_terms(distance, sin_theta)
    generator = model.Generator(q, dq, u)
    positions = []
    falls = 0
    for n in range(LINE):
        previous = generator.u
        generator.advance()
        if generator.u < previous:
            falls += 1
        if generator.q < 0:
            raise AssertionError(f"Q negative at n = {n}")
        nearest = (math.isqrt(generator.q) + 1) // 2
        if generator.u != nearest:
            raise AssertionError(f"U = {generator.u} against {nearest} at n = {n}")
        if abs(generator.q) >= 1 << 31:
            raise AssertionError(f"Q out of 32 bits at n = {n}")
        positions.append(model.read_position(n, generator.u) / 8.0)
    return positions, falls


def parabolic_positions(distance, sin_theta, fitted):
    """The rejected recursion with one fixed second difference.

    It is either matched to the delay at the start of the line or fitted
    to it over the whole line by least squares.
    """
    exact = [model.exact_delay(n, distance, sin_theta) for n in range(LINE)]
    if fitted:
        second, first, start = numpy.polyfit(numpy.arange(LINE), exact, 2)
        return [start + first * n + second * n * n for n in range(LINE)]
    first = exact[1] - exact[0]
    second = exact[2] - 2 * exact[1] + exact[0]
    return [exact[0] + n * first + n * (n - 1) / 2.0 * second for n in range(LINE)]


def main():
    failures = 0

    # Generator
    for distance, sin_theta in CASES:
        name = f"X {distance:8.2f}  sin {sin_theta:5.2f}"
        try:
            positions, falls = generator_positions(distance, sin_theta)
        except AssertionError as error:
            print(f"{name:<34} FAIL {error}")
            failures += 1
            continue
        passed, worst = check_positions(positions, distance, sin_theta)
        print(f"{name:<34} max error {worst:9.4f} samples  {'pass' if passed else 'FAIL'}")
        if not passed:
            failures += 1
        if distance * sin_theta > 50 and falls == 0:
            print(f"{name:<34} FAIL U never falls on the steered side")
            failures += 1

    # Rejected parabolic recursion
    for distance, sin_theta, fitted in [(153.0, 0.0, False), (153.0, 0.0, True),
                                        (160.0, 0.3, True)]:
        kind = "fitted" if fitted else "matched"
        name = f"parabolic {kind} X {distance:5.1f} sin {sin_theta:3.1f}"
        positions = parabolic_positions(distance, sin_theta, fitted)
        passed, worst = check_positions(positions, distance, sin_theta)
        print(f"{name:<34} max error {worst:9.4f} samples  "
              f"{'FAIL, not rejected' if passed else 'rejected'}")
        if passed or worst < 10.0:
            failures += 1

    if failures:
        print(f"RECURSION FAIL {failures}")
        return 1
    print("RECURSION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
