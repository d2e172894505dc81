import argparse
import csv
import sys

COLUMNS = ["corner", "mode", "domain", "clock", "sinks", "macro_pins", "earliest_ps", "mean_ps",
           "latest_ps", "skew_ps", "nominal_skew_ps", "insertion_limit_ps", "skew_limit_ps",
           "insertion", "skew", "parasitics"]

HEADINGS = ["Corner", "Mode", "Domain", "Clock", "Sinks", "Macro pins", "Earliest (ps)", "Mean (ps)",
            "Latest (ps)", "Skew (ps)", "Nominal skew (ps)", "Result"]


def read_rows(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path}: no rows")
    for row in rows:
        if None in row.values() or row["skew"] not in ("PASS", "FAIL") or row["insertion"] not in ("PASS", "FAIL", "-"):
            raise ValueError(f"{path}: unreadable row {row}")
    return rows


def result(row):
    missed = [name for name in ("insertion", "skew") if row[name] == "FAIL"]
    return "FAIL " + " and ".join(missed) if missed else "PASS"


def simple_table(lines):
    widths = [max(len(line[index]) for line in lines) for index in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)).rstrip(), rule]
    for line in lines[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="one table of the clock reports of all corners")
    parser.add_argument("--database", required=True, help="name of the layout database in the text")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", help="a title over the table, for a copy in runs/")
    parser.add_argument("tables", nargs="+", help="clock_CORNER.tsv of each corner")
    arguments = parser.parse_args()

    try:
        rows = [row for path in arguments.tables for row in read_rows(path)]
    except (OSError, ValueError) as error:
        sys.exit(f"clock report: {error}")

    limits = {(row["insertion_limit_ps"], row["skew_limit_ps"]) for row in rows}
    parasitics = sorted({row["parasitics"] for row in rows})
    if len(limits) != 1:
        sys.exit(f"clock report: the corners were judged against different limits {sorted(limits)}")
    insertion_limit, skew_limit = limits.pop()

    lines = [HEADINGS] + [[row[name] for name in COLUMNS[:11]] + [result(row)] for row in rows]
    heading = ""
    if arguments.title:
        heading = f"{arguments.title}\n{'=' * len(arguments.title)}\n\nWritten by flow/clock_report.py from the corner tables of make clock_report.\n\n"
    text = heading + (
        f"Clock insertion and skew of {arguments.database} (parasitics: {', '.join(parasitics)}), "
        f"with the 5% derates of the constraints. Insertion counts from the source port, and the "
        f"latest late arrival of the core domain in func_a and func_b is held to {insertion_limit} ps. "
        f"Skew is the latest late arrival less the earliest early one, with no credit for the common "
        f"path, and is held to {skew_limit} ps in every domain and mode. The nominal skew leaves "
        f"the derates out.\n\n" + simple_table(lines) + "\n"
    )
    with open(arguments.output, "w") as file:
        file.write(text)
    print(text)


if __name__ == "__main__":
    main()
