import argparse
import csv
import sys

COLUMNS = ["corner", "mode", "class", "endpoints", "under_15", "under_20", "under_30", "unresolved",
           "worst_ps", "startpoint", "endpoint", "launch", "capture"]
MODES = ["func_a", "func_b", "shift"]
CLASSES = {"scan": "Scan chain", "macro": "SRAM macro pins", "crossing": "Clock crossings",
           "logic": "Ordinary logic", "all": "All endpoints"}
COUNTS = ["endpoints", "under_15", "under_20", "under_30", "unresolved"]


def read_table(path, columns):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != columns:
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path}: no rows")
    for row in rows:
        if None in row.values() or None in row:
            raise ValueError(f"{path}: unreadable row {row}")
    return rows


def check_row(row):
    counts = [int(row[name]) for name in COUNTS]
    endpoints, under_15, under_20, under_30, _ = counts
    if not under_15 <= under_20 <= under_30 <= endpoints:
        raise ValueError(f"counts out of order in {row['mode']} {row['class']}: {counts}")
    if endpoints:
        worst = float(row["worst_ps"])
        # The worst slack is rounded to 0.01 ps, the counts are not.
        if any((worst < limit - 0.01 and not count) or (worst > limit + 0.01 and count)
               for limit, count in ((15, under_15), (20, under_20), (30, under_30))):
            raise ValueError(f"worst slack {worst} ps disagrees with the counts in {row['mode']} {row['class']}")
    elif any(row[name] != "-" for name in COLUMNS[8:]):
        raise ValueError(f"a worst path without endpoints in {row['mode']} {row['class']}")


def simple_table(lines):
    widths = [max(len(line[index]) for line in lines) for index in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)).rstrip(), rule]
    for line in lines[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def literal(name):
    return f"``{name}``" if name != "-" else "-"


def main():
    parser = argparse.ArgumentParser(description="table of the hold slack classes at FF")
    parser.add_argument("--database", required=True, help="name of the layout database in the text")
    parser.add_argument("--spef", required=True, help="name of the parasitics file in the text")
    parser.add_argument("--buffers", required=True, help="hold_buffers.tsv")
    parser.add_argument("--output", required=True)
    parser.add_argument("table", help="hold_FF.tsv")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table, COLUMNS)
        buffers = read_table(arguments.buffers, ["master", "count"])
        by_key = {(row["mode"], row["class"]): row for row in rows}
        if len(by_key) != len(rows):
            raise ValueError(f"{arguments.table}: a mode and class appear twice")
        missing = [f"{mode} {name}" for mode in MODES for name in CLASSES if (mode, name) not in by_key]
        if missing:
            raise ValueError(f"{arguments.table}: no row for {', '.join(missing)}")
        for row in rows:
            check_row(row)
        for mode in MODES:
            if int(by_key[(mode, "all")]["endpoints"]) == 0:
                raise ValueError(f"{arguments.table}: no timed endpoints in {mode}")
        buffer_counts = {row["master"]: int(row["count"]) for row in buffers}
    except (OSError, ValueError) as error:
        sys.exit(f"hold classes: {error}")

    counts = [["Mode", "Class", "Endpoints", "< 15 ps", "< 20 ps", "< 30 ps", "Worst (ps)"]]
    paths = [["Mode", "Class", "Worst path from", "To", "Clocks"]]
    for mode in MODES:
        for name, label in CLASSES.items():
            row = by_key[(mode, name)]
            counts.append([mode, label] + [row[column] for column in COUNTS[:4]] + [row["worst_ps"]])
            if name != "all" and row["endpoint"] != "-":
                clocks = row["launch"] if row["launch"] == row["capture"] else f"{row['launch']} to {row['capture']}"
                paths.append([mode, label, literal(row["startpoint"]), literal(row["endpoint"]), clocks])

    unresolved = sum(int(by_key[(mode, "logic")]["unresolved"]) for mode in MODES)
    total_buffers = sum(buffer_counts.values())
    masters = ", ".join(f"{count} {master}" for master, count in sorted(buffer_counts.items()))
    title = "Hold slack by path class at FF"
    text = (
        f"{title}\n{'=' * len(title)}\n\n"
        f"Written by flow/hold_classes.py from the tables of make hold_classes.\n\n"
        f"Hold slack of {arguments.database} at the FF corner with the parasitics of {arguments.spef}, "
        f"in each mode. Slack includes the 10 ps hold uncertainty and the derates of the constraints. "
        f"A scan chain path ends at a scan input or a chain output, or starts at a chain input. A "
        f"macro path starts or ends at an SRAM pin, and a crossing is launched and captured on "
        f"different clocks. An endpoint is counted in every class of which it has a path, with the "
        f"slack of its worst path of that class, and ordinary logic takes the paths of no other "
        f"class. The last row of each mode counts every endpoint once.\n\n"
        + simple_table(counts) + "\n\n" + simple_table(paths) + "\n\n"
        f"The netlist holds {total_buffers} hold buffers ({masters}).\n"
    )
    if unresolved:
        text += (f"\n{unresolved} endpoints had only paths of other classes among their searched paths "
                 f"under 30 ps, so their ordinary logic slack is not counted.\n")
    with open(arguments.output, "w") as file:
        file.write(text)
    print(text)


if __name__ == "__main__":
    main()
