"""Holds the block's static IR drop to its share of the chip's budget."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--share", type=float, default=1.5, help="largest drop, percent of the supply")
    options = parser.parse_args()

    # The top's grid takes the other half of the 3% that the two levels share, since their
    # drops add. The sign-off's own limit is the whole 3%.
    try:
        with open(options.report) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"ir share: can't read the sign-off figures: {error}")
    drop = figures.get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        sys.exit("ir share: the sign-off run gave no ir_drop_pct")
    verdict = "PASS" if drop <= options.share else "FAIL"
    print(f"ir share: {verdict}, static drop {drop:.2f}% of the supply, share {options.share}%")
    sys.exit(0 if verdict == "PASS" else 1)


main()
