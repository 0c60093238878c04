#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lookup.py : lookup accuracy over every table interval
# ----------------------------------------------------------------------------

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import cd_tracker_model as model

FULL_SCALE = 2047
INTERVALS = 256
FRACTIONS = 4096
SHOWN_FRACTIONS = (0, 1024, 2048, 3072, 4095)

# One eighth of an LSB before the last rounding, so the result stays within
# five eighths after it
PRE_ROUNDING_BOUND = 0.125
FINAL_BOUND = 0.5 + PRE_ROUNDING_BOUND
APPROXIMATION_BOUND = 0.04

# ----------------------------------------------------------------------------
# Interpolation before the last rounding
# ----------------------------------------------------------------------------

COS_TABLE = np.array(model.COS_TABLE, dtype=np.int64)
SIN_TABLE = np.array(model.SIN_TABLE, dtype=np.int64)
INDEX = np.repeat(np.arange(INTERVALS, dtype=np.int64), FRACTIONS)
FRACTION = np.tile(np.arange(FRACTIONS, dtype=np.int64), INTERVALS)
PHASE = (INDEX << 18) | (FRACTION << 6)
ANGLE = 2 * np.pi * PHASE / 2 ** model.PHASE_BITS


def interpolate(slope):
    """c16 and s16 of the lookup at every phase of the first quadrant."""
    delta = (FRACTION * slope) >> 16
    c16 = COS_TABLE[INDEX] - model.rhe(delta * SIN_TABLE[INDEX], 16)
    s16 = SIN_TABLE[INDEX] + model.rhe(delta * COS_TABLE[INDEX], 16)
    return c16, s16


def pre_rounding_errors(slope):
    c16, s16 = interpolate(slope)
    return c16 / 16 - FULL_SCALE * np.cos(ANGLE), s16 / 16 - FULL_SCALE * np.sin(ANGLE)


def worst(errors):
    position = int(np.argmax(np.abs(errors)))
    return float(abs(errors[position])), position // FRACTIONS, position % FRACTIONS


def report_pre_rounding(label, slope):
    """Print the error before the last rounding and return its maximum."""
    cos_error, sin_error = pre_rounding_errors(slope)
    print(label)
    print("  fraction   max |cos error|   max |sin error|   (12-bit LSB, over all 256 intervals)")
    for fraction in SHOWN_FRACTIONS:
        selected = FRACTION == fraction
        print(f"  {fraction:8d}   {np.max(np.abs(cos_error[selected])):15.4f}   "
              f"{np.max(np.abs(sin_error[selected])):15.4f}")
    for name, errors in (("cos", cos_error), ("sin", sin_error)):
        value, index, fraction = worst(errors)
        print(f"  max |{name} error| over every phase {value:.4f} at interval {index}, fraction {fraction}")
    per_interval = np.max(np.maximum(np.abs(cos_error), np.abs(sin_error)).reshape(INTERVALS, FRACTIONS), axis=1)
    print(f"  largest error of each interval: from {per_interval.min():.4f} to {per_interval.max():.4f}")
    return float(max(np.max(np.abs(cos_error)), np.max(np.abs(sin_error))))


# ----------------------------------------------------------------------------
# Model's 12-bit result
# ----------------------------------------------------------------------------


def model_results(quadrant, stride):
    """Model lookup at every stride-th phase word of one quadrant."""
    phases = (quadrant << 26) | PHASE[::stride]
    results = np.array([model.lookup(int(p)) for p in phases], dtype=np.int64)
    return phases, results[:, 0], results[:, 1]


def main():
    started = time.time()
    verdicts = []

    # Pre-rounding error
    print("Error before the last rounding, c16/16 and s16/16 against 2047 cos and sin")
    pre_rounding = report_pre_rounding("model interpolation", model.SLOPE_CONSTANT)
    print(f"  maximum {pre_rounding:.4f} LSB (bound {PRE_ROUNDING_BOUND})")
    verdicts.append(("pre-rounding error", pre_rounding <= PRE_ROUNDING_BOUND))

    # Exact first-order step
    step = 2 * np.pi * FRACTION / (1024 * FRACTIONS)
    table_angle = 2 * np.pi * INDEX / 1024
    approximation = FULL_SCALE * np.maximum(
        np.abs(np.cos(table_angle) - step * np.sin(table_angle) - np.cos(ANGLE)),
        np.abs(np.sin(table_angle) + step * np.cos(table_angle) - np.sin(ANGLE)))
    table_error = max(np.max(np.abs(COS_TABLE / 16 - FULL_SCALE * np.cos(2 * np.pi * np.arange(INTERVALS) / 1024))),
                      np.max(np.abs(SIN_TABLE / 16 - FULL_SCALE * np.sin(2 * np.pi * np.arange(INTERVALS) / 1024))))
    print(f"  first-order approximation alone, in exact arithmetic: {np.max(approximation):.4f} LSB "
          f"(bound {APPROXIMATION_BOUND})")
    print(f"  rounding of the table entries alone: {table_error:.4f} LSB")
    verdicts.append(("first-order approximation", np.max(approximation) <= APPROXIMATION_BOUND))

    # Bad input: interpolation off
    print()
    flat = report_pre_rounding("interpolation off (must fail)", 0)
    print(f"  maximum {flat:.4f} LSB (bound {PRE_ROUNDING_BOUND})")
    verdicts.append(("interpolation off fails", flat > PRE_ROUNDING_BOUND))

    # Model results, first quadrant at every phase word with P[5:0] = 0
    print("\nModel's 12-bit result against 2047 cos and sin")
    c16, s16 = interpolate(model.SLOPE_CONSTANT)
    expected_cos = np.minimum(model.rhe(c16, 4), FULL_SCALE)
    expected_sin = np.minimum(model.rhe(s16, 4), FULL_SCALE)
    first_quadrant = model_results(0, 1)
    _, in_phase, quadrature = first_quadrant
    mismatches = int(np.sum(in_phase != expected_cos) + np.sum(-quadrature != expected_sin))
    print(f"  first quadrant, {PHASE.size} phases: {mismatches} differences from c16 and s16 rounded")
    verdicts.append(("model matches the interpolation", mismatches == 0))

    final = 0.0
    for quadrant in range(4):
        phases, in_phase, quadrature = first_quadrant if quadrant == 0 else model_results(quadrant, 16)
        angle = 2 * np.pi * phases / 2 ** model.PHASE_BITS
        error = np.maximum(np.abs(in_phase - FULL_SCALE * np.cos(angle)),
                           np.abs(quadrature + FULL_SCALE * np.sin(angle)))
        print(f"  quadrant {quadrant}, {phases.size:7d} phases: max |error| {np.max(error):.4f} LSB")
        final = max(final, float(np.max(error)))
    print(f"  maximum {final:.4f} LSB (bound {FINAL_BOUND})")
    verdicts.append(("12-bit result error", final <= FINAL_BOUND))

    print()
    for name, passed in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    print(f"run time {time.time() - started:.1f} s")
    return 0 if all(passed for _, passed in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
