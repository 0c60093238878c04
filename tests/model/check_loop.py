#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_loop.py : closed-loop settling and drift of the model
# ----------------------------------------------------------------------------

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import copy
import multiprocessing
import sys
import time

import numpy as np

import channel
from channel import model

WORKERS = 4
WINDOW = 32
BOUND = 6.0
SUMMARY_BLOCKS = (0, 5, 10, 20, 50, 100, 150, 200, 300, 400)

# ----------------------------------------------------------------------------
# Lookup cache
# ----------------------------------------------------------------------------

# The transforms ask for the same twiddle and chirp phase lists in every block,
# so the model's lookup is memoized per list. lookup() is a pure function, so
# the results are unchanged.
_model_lookup_array = model.lookup_array
_lookup_cache = {}


def _cached_lookup_array(phases):
    key = tuple(int(p) for p in phases)
    if key not in _lookup_cache:
        _lookup_cache[key] = _model_lookup_array(phases)
    return _lookup_cache[key]


model.lookup_array = _cached_lookup_array

# ----------------------------------------------------------------------------
# Loop variants
# ----------------------------------------------------------------------------


class UngainedLoop(model.LoopFilter):
    """Update without the loop gain 1/L."""

    def update(self, costs, config):
        # The offset enters the update only in the step numerator, so scaling
        # it by L cancels the L of the denominator exactly.
        scaled = copy.copy(config)
        scaled.offset = config.offset * config.averaging
        return super().update(costs, scaled)


class IntegerLoop(model.LoopFilter):
    """Setting accumulator without fraction bits."""

    def update(self, costs, config):
        before = self.accumulator
        result = super().update(costs, config)
        fraction = model.SETTING_FRACTION_BITS
        whole = (abs(result["step"]) + (1 << (fraction - 1))) >> fraction
        step = (whole if result["step"] > 0 else -whole) << fraction
        self.accumulator = before + step
        result["step"] = step
        result["setting"] = self.setting()
        return result


LOOPS = {"model": model.LoopFilter, "no gain": UngainedLoop, "integer": IntegerLoop}

# ----------------------------------------------------------------------------
# Closed-loop run
# ----------------------------------------------------------------------------


def run(case):
    """Errors D - s seen by every block of one closed-loop run."""
    loop_name, length, blocks, start_error, drift, seed = case
    rng = np.random.default_rng(seed)
    config = model.Config(averaging=length)
    loop = LOOPS[loop_name](0)
    setting = 0
    errors = []
    for n in range(blocks):
        error = start_error + drift * n - setting
        errors.append(error)
        beats = channel.block_beats(rng, error)
        costs = model.block_costs(beats, config.offset, config.radius, config.overlap)
        setting = loop.update(costs, config)["setting"]
    return np.array(errors, dtype=float)


def trailing_means(errors):
    return np.convolve(errors, np.ones(WINDOW) / WINDOW, mode="valid")


def settling_block(errors):
    """Block from which every trailing mean error stays within BOUND, or None."""
    outside = np.flatnonzero(np.abs(trailing_means(errors)) > BOUND)
    if outside.size == 0:
        return WINDOW - 1
    if outside[-1] == len(errors) - WINDOW:
        return None
    return int(outside[-1]) + WINDOW


def summary(errors):
    marks = [f"{n}:{errors[n]:+.1f}" for n in SUMMARY_BLOCKS if n < len(errors)]
    return "  error at block " + " ".join(marks)


def settles(label, errors, limit):
    """Print the settling figures of one run and return whether it settled."""
    block = settling_block(errors)
    final = float(np.mean(errors[-WINDOW:]))
    final_rms = float(np.sqrt(np.mean(errors[-WINDOW:] ** 2)))
    peak = float(np.max(np.abs(errors)))
    print(f"{label}")
    print(summary(errors))
    settled_text = "never settled" if block is None else f"settled at block {block}"
    print(f"  {settled_text} (limit {limit}), last {WINDOW} blocks: mean {final:+.2f}, "
          f"rms {final_rms:.2f}; peak |error| {peak:.1f}")
    return block is not None and block <= limit and abs(final) <= BOUND


def largest_root(length, gain):
    """Largest root of e(n+1) = e(n) - gain/L * sum of the last L errors."""
    coefficients = np.zeros(length + 1)
    coefficients[0] = 1.0
    coefficients[1] = -1.0
    coefficients[1:] += gain / length
    return float(np.max(np.abs(np.roots(coefficients))))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SETTLING_LIMITS = {1: 40, 8: 100, 64: 350}
SMALL_ERROR = 31
SMALL_ERROR_LIMIT = 350
DRIFT = 0.2

# Twice the lag of a loop whose gradient estimate has unit gain
DRIFT_LAG_BOUND = 2 * DRIFT * 64
DRIFT_TREND_BOUND = 2.0

CASES = {
    "settle L=1": ("model", 1, 80, 100.0, 0.0, 101),
    "settle L=8": ("model", 8, 160, 100.0, 0.0, 108),
    "settle L=64": ("model", 64, 420, 100.0, 0.0, 164),
    "no gain L=8": ("no gain", 8, 160, 100.0, 0.0, 108),
    "small error": ("model", 64, 420, float(SMALL_ERROR), 0.0, 231),
    "small error, integer": ("integer", 64, 420, float(SMALL_ERROR), 0.0, 231),
    "drift": ("model", 64, 480, 0.0, DRIFT, 302),
}


def main():
    started = time.time()
    context = multiprocessing.get_context("fork")
    with context.Pool(WORKERS) as pool:
        results = dict(zip(CASES, pool.map(run, CASES.values())))
    print(f"{sum(c[2] for c in CASES.values())} blocks in {time.time() - started:.1f} s "
          f"on {WORKERS} processes")
    print(f"settling: |mean error over {WINDOW} blocks| <= {BOUND} units, "
          f"and so over the last {WINDOW} blocks of the run")
    verdicts = []

    print("\nR1 settling from a 100-unit error")
    for length, limit in SETTLING_LIMITS.items():
        if length > 1:
            print(f"  largest root at L = {length}: {largest_root(length, 1 / length):.3f} with the gain, "
                  f"{largest_root(length, 1.0):.3f} without")
        verdicts.append((f"settle L={length}", settles(f"L = {length}", results[f"settle L={length}"], limit)))

    print("\nR1 without the loop gain (must fail)")
    errors = results["no gain L=8"]
    ungained = settles("L = 8, no gain", errors, SETTLING_LIMITS[8])
    crossings = int(np.sum(np.diff(np.sign(errors)) != 0))
    print(f"  sign changes of the error: {crossings}, "
          f"{'settled' if ungained else 'does not settle'}")
    verdicts.append(("no gain L=8 fails", not ungained))

    print(f"\nSmall error of {SMALL_ERROR} units at L = 64")
    verdicts.append(("small error", settles("6 fraction bits", results["small error"], SMALL_ERROR_LIMIT)))
    integer = settles("integer setting (must fail)", results["small error, integer"], SMALL_ERROR_LIMIT)
    verdicts.append(("integer setting fails", not integer))

    print(f"\nDrift of {DRIFT} units per block at L = 64")
    errors = results["drift"]
    last = float(np.mean(errors[-64:]))
    before = float(np.mean(errors[-128:-64]))
    print(summary(errors))
    print(f"  mean lag over the last 64 blocks {last:+.2f} (bound {DRIFT_LAG_BOUND:.1f}), "
          f"over the 64 before {before:+.2f}, change {last - before:+.2f} (bound {DRIFT_TREND_BOUND}), "
          f"peak |lag| {np.max(np.abs(errors)):.1f}")
    verdicts.append(("drift", abs(last) <= DRIFT_LAG_BOUND and abs(last - before) <= DRIFT_TREND_BOUND))

    print()
    for name, passed in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    print(f"run time {time.time() - started:.1f} s")
    return 0 if all(passed for _, passed in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
