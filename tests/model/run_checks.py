#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_checks.py : runs every model check
# ----------------------------------------------------------------------------

import os
import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TIMEOUT_S = 300

# Script and the number of verdicts it must print
CHECKS = {
    "check_loop.py": 7,
    "check_lookup.py": 5,
}


def run(script, expected):
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1")
    started = time.time()
    try:
        result = subprocess.run([sys.executable, str(HERE / script)], cwd=HERE, env=environment,
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"{script}: timed out after {TIMEOUT_S} s")
        return False
    except OSError as error:
        print(f"{script}: cannot run ({error})")
        return False
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)

    verdicts = [line.split()[0] for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    passed = result.returncode == 0 and len(verdicts) == expected and all(v == "PASS" for v in verdicts)
    print(f"{script}: exit {result.returncode}, {verdicts.count('PASS')} of {expected} verdicts PASS, "
          f"{time.time() - started:.1f} s: {'PASS' if passed else 'FAIL'}\n")
    return passed


def main():
    results = [run(script, expected) for script, expected in CHECKS.items()]
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
