#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_coverage.py - test coverage of an ATPG report against a floor
# ----------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Fail when the collapsed test coverage is under the floor.")
    parser.add_argument("report", help="report.json of an ATPG run")
    parser.add_argument("--min-test-coverage", type=float, required=True, help="percent")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        coverage = float(report["coverage"]["test_collapsed"])
        counts = report["counts"]["collapsed"]
        total = int(report["faults"]["collapsed"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_coverage: cannot read {arguments.report}: {error}", file=sys.stderr)
        return 1
    if sum(counts.values()) != total:
        print(f"check_coverage: {arguments.report}: class counts add up to {sum(counts.values())}, "
              f"not {total}", file=sys.stderr)
        return 1
    detected = counts.get("DT", 0) + counts.get("DI", 0)
    untestable = sum(count for name, count in counts.items() if name.startswith("UD."))
    if total == untestable:
        print(f"check_coverage: {arguments.report}: no testable faults", file=sys.stderr)
        return 1
    recomputed = 100.0 * detected / (total - untestable)
    if abs(recomputed - coverage) > 0.001:
        print(f"check_coverage: {arguments.report}: stated coverage {coverage}% against {recomputed:.3f}% "
              "from the counts", file=sys.stderr)
        return 1
    verdict = "PASS" if coverage >= arguments.min_test_coverage else "FAIL"
    print(f"test coverage {coverage:.3f}% (collapsed, {detected} of {total - untestable}), "
          f"floor {arguments.min_test_coverage}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
