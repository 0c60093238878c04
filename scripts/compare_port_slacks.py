#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_port_slacks.py : timing model against the flat block, port by port
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys


def read_table(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected a port and two slacks, got '{line}'")
            port = fields[0]
            if port in slacks:
                raise ValueError(f"{path}:{number}: port {port} listed twice")
            values = []
            for text in fields[1:]:
                if text == "INF":
                    values.append(math.inf)
                    continue
                try:
                    values.append(float(text))
                except ValueError:
                    raise ValueError(f"{path}:{number}: cannot read slack '{text}'") from None
            slacks[port] = values
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--exempt", action="append", default=[], metavar="PATTERN",
                        help="regular expression of ports whose difference is reported but not judged")
    arguments = parser.parse_args()

    try:
        model = read_table(arguments.model)
        flat = read_table(arguments.flat)
    except (OSError, ValueError) as error:
        print(f"port slack comparison: cannot run: {error}")
        return 1

    failures = []
    for port in sorted(set(model) ^ set(flat)):
        side = "model" if port in model else "flat block"
        failures.append(f"{port}: only in the {side}")

    exempt = {pattern: [] for pattern in arguments.exempt}
    for port in sorted(set(model) & set(flat)):
        patterns = [pattern for pattern in exempt if re.fullmatch(pattern, port)]
        if patterns:
            exempt[patterns[0]].append(port)
    for pattern, ports in exempt.items():
        if not ports:
            failures.append(f"exempt pattern {pattern} matches no port")
    exempt_ports = {port for ports in exempt.values() for port in ports}

    compared = 0
    worst = (0.0, "", "")
    lowest = {"setup": (math.inf, ""), "hold": (math.inf, "")}
    for port in sorted(set(model) & set(flat) - exempt_ports):
        for kind, model_slack, flat_slack in zip(("setup", "hold"), model[port], flat[port]):
            if math.isinf(model_slack) or math.isinf(flat_slack):
                if model_slack != flat_slack:
                    failures.append(f"{port} {kind}: model {model_slack}, flat block {flat_slack}")
                continue
            compared += 1
            difference = model_slack - flat_slack
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, kind)
            if flat_slack < lowest[kind][0]:
                lowest[kind] = (flat_slack, port)
            if abs(difference) > arguments.tolerance_ps:
                failures.append(f"{port} {kind}: model {model_slack:.1f} ps, flat block {flat_slack:.1f} ps")

    if compared == 0:
        failures.append("no port has a finite slack in both tables")

    label = f" {arguments.label}" if arguments.label else ""
    print(f"port slack comparison{label}: {compared} slacks of {len(flat)} ports, "
          f"largest difference {worst[0]:+.1f} ps ({worst[1]} {worst[2]}), "
          f"tolerance {arguments.tolerance_ps:.1f} ps")
    for kind, (slack, port) in lowest.items():
        if port:
            print(f"  lowest flat {kind} slack {slack:.1f} ps at {port}")
    for pattern, ports in exempt.items():
        for port in ports:
            print(f"  exempt {port}: model {model[port][0]:.1f} / {model[port][1]:.1f} ps, "
                  f"flat block {flat[port][0]:.1f} / {flat[port][1]:.1f} ps (setup / hold)")
    for failure in failures[:20]:
        print(f"  FAIL: {failure}")
    if len(failures) > 20:
        print(f"  ... and {len(failures) - 20} more")
    print(f"port slack comparison{label}: {'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
