#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# expect_failure.py : a sign-off check that must fail on its items
# ----------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Passes only when the named check of a sign-off report "
                                     "ran and failed on at least one item.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--says", required=True,
                        help="text that every failed item must hold, so that no other failure passes for it")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        check = report["checks"][args.check]
        status = check["status"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("expected failure: cannot read %s of %s (%s)" % (args.check, args.report, error))
    failed = [item for item in items if item.get("status") == "fail"]
    if status != "fail" or not failed:
        sys.exit("expected failure: %s ended '%s' with %d failed items, not a failure" % (
            args.check, status, len(failed)))
    other = [item for item in failed if args.says not in str(item.get("text", ""))]
    for item in failed:
        print("%s failed: %s: %s" % (args.check, item.get("name"), item.get("text", "")))
    if other:
        sys.exit("expected failure: %d of %d failed items of %s do not say '%s'" % (
            len(other), len(failed), args.check, args.says))
    print("%s failed as expected, %d items, each with '%s'" % (args.check, len(failed), args.says))


if __name__ == "__main__":
    main()
