"""Holds the block's hold slack at the fast corner to the margin that the top's flat timing needs."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the slack check")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--margin", type=float, default=0.015, help="least hold slack, ns")
    options = parser.parse_args()

    # A top's flat timing reads the block's inner hold paths 4 to 6 ps worse than the block's
    # own timing, so the block keeps +15 ps in every mode, beyond the hold uncertainty.
    try:
        with open(options.report) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"hold margin: can't read the sign-off figures: {error}")

    failed = False
    for mode in options.modes:
        name = f"hold_slack_{mode}_{options.corner}_ns"
        slack = figures.get(name)
        if not isinstance(slack, (int, float)):
            print(f"hold margin: FAIL, the sign-off run gave no {name}")
            failed = True
            continue
        verdict = "PASS" if slack >= options.margin else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"hold margin: {verdict}, {mode} at {options.corner} {slack * 1000:+.1f} ps, "
              f"margin {options.margin * 1000:+.1f} ps")
    sys.exit(1 if failed else 0)


main()
