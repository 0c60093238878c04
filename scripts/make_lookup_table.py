#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_lookup_table.py : writes the quarter-wave table package
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cd_tracker_model as model  # noqa: E402

PACKAGE_PATH = ROOT / "rtl" / "lookup_table_pkg.sv"
ENTRY_BITS = 15
PER_LINE = 8


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def check_ranges():
    """Fail unless the lookup's shortcuts hold over every entry and slope."""
    largest_slope = ((1 << 12) - 1) * model.SLOPE_CONSTANT >> 16
    limit = 2047 << 4
    for index in range(model.TABLE_ROWS):
        cosine = model.COS_TABLE[index]
        sine = model.SIN_TABLE[index]
        if not (0 <= cosine < (1 << ENTRY_BITS) and 0 <= sine < (1 << ENTRY_BITS)):
            raise SystemExit(f"entry {index} does not fit {ENTRY_BITS} unsigned bits")
        for slope in range(largest_slope + 1):
            cosine16 = cosine - model.rhe(slope * sine, 16)
            sine16 = sine + model.rhe(slope * cosine, 16)
            # The RTL leaves out the clamp at 2047 and the sign of the
            # interpolated value, which holds only while both stay in range
            for value in (cosine16, sine16):
                if not 0 <= value <= limit:
                    raise SystemExit(f"entry {index}, slope {slope}: {value} leaves 0 to {limit}")
            # The RTL rounds the interpolation products half up
            cosine_up = cosine - round_half_up(slope * sine, 16)
            sine_up = sine + round_half_up(slope * cosine, 16)
            if model.rhe(cosine_up, 4) != model.rhe(cosine16, 4) or model.rhe(sine_up, 4) != model.rhe(sine16, 4):
                raise SystemExit(f"entry {index}, slope {slope}: rounding half up changes the coefficient")


def table_lines(name, values):
    lines = [f"    localparam logic [{ENTRY_BITS - 1}:0] {name} [{len(values)}] = '{{"]
    for start in range(0, len(values), PER_LINE):
        chunk = values[start:start + PER_LINE]
        text = ", ".join(f"{ENTRY_BITS}'d{value:5d}" for value in chunk)
        last = start + PER_LINE >= len(values)
        lines.append(f"        {text}{'' if last else ','}")
    lines.append("    };")
    return lines


def package_text():
    rule = "// " + "-" * 76
    lines = [
        rule,
        "// lookup_table_pkg.sv : quarter-wave tables, written by scripts/make_lookup_table.py",
        rule,
        "",
        "package lookup_table_pkg;",
        "",
        "    // Entry i is floor(32752 cos(2 pi i / 1024) + 1/2), and the same of sin",
    ]
    lines += table_lines("COSINE_TABLE", model.COS_TABLE)
    lines.append("")
    lines += table_lines("SINE_TABLE", model.SIN_TABLE)
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write or check the lookup table package.")
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE_PATH)
    arguments = parser.parse_args()

    check_ranges()
    text = package_text()

    if arguments.check:
        if not arguments.output.exists():
            print(f"{arguments.output}: missing")
            return 1
        if arguments.output.read_text() != text:
            print(f"{arguments.output}: differs from the model's tables")
            return 1
        print(f"{arguments.output}: matches the model's tables")
        return 0

    arguments.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
