import argparse
import pathlib
import re
import sys

# The simulator's own lines in a timed run's log: the annotation summary, the count of timing
# check violations, and the two lines of a $fatal.
ANNOTATION = re.compile(
    r"^\[sdf\] \S+ \((\w+), scope \S+\): cells (\d+)/(\d+) matched \((\d+) not found, "
    r"(\d+) CELLTYPE mismatch\); IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) "
    r"\((\d+) applied, (\d+) unresolved\); TIMINGCHECK (\d+) \((\d+) applied\);.* "
    r"parse errors (\d+);.*; macro shells: (\d+)/(\d+) matched.*$")
CHECKS = re.compile(r"^\[tchk\] timing checks \(report-only, unit (\d+)(fs|ps)\): (\d+) violation.*$")
FATAL = re.compile(r"^FATAL: .*$|^\s+Time: \d+\s+Scope: \S+$")
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
UNIT_PS = {"fs": 0.001, "ps": 1.0}
FIELDS = ["value", "cells", "cells_total", "cells_missing", "celltype_mismatch", "iopaths",
          "iopaths_applied", "interconnects", "interconnects_applied", "interconnects_unresolved",
          "checks", "checks_applied", "parse_errors", "macros", "macros_total"]


# Splits the log of a timed run into the testbench's lines, a summary of the annotation and a
# plain list of timing check violations, so that the project's checks need none of the
# simulator's own messages.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("name")
    args = parser.parse_args()
    log = args.folder / f"{args.name}.log"
    report = args.folder / f"{args.name}.checks"
    if not log.is_file():
        sys.exit(f"timed_sim_log: no log {log}")

    bench = []
    summary = []
    unit = None
    for line in log.read_text().splitlines():
        match = ANNOTATION.match(line)
        if match:
            summary += [f"annotation {field} {value}" for field, value in zip(FIELDS, match.groups())]
            continue
        match = CHECKS.match(line)
        if match:
            unit = int(match.group(1)) * UNIT_PS[match.group(2)]
            summary.append(f"violations {match.group(3)}")
            continue
        if FATAL.match(line):
            summary.append("stopped by the testbench")
            continue
        bench.append(line)
    (args.folder / f"{args.name}.bench.log").write_text("\n".join(bench) + "\n")
    (args.folder / f"{args.name}.annotation").write_text("\n".join(summary) + "\n")

    if not report.is_file():
        sys.exit(f"timed_sim_log: no timing check report {report}")
    lines = report.read_text().splitlines()
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        sys.exit(f"timed_sim_log: {report}: header not understood")
    if len(lines) > 1 and unit is None:
        sys.exit(f"timed_sim_log: {report} has rows, but the log gives no time unit")
    rows = ["time_ns\tinstance\tcheck"]
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER):
            sys.exit(f"timed_sim_log: {report}: row not understood: {line[:120]}")
        rows.append(f"{float(fields[0]) * unit / 1000.0:.4f}\t{fields[1]}\t{fields[3].lstrip('$')}")
    (args.folder / f"{args.name}.violations").write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
