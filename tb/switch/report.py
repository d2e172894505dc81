import argparse
import hashlib
import pathlib
import re
import sys

NUMBER = r"(-?[\d.]+)"
LINES = {
    "run": re.compile(r"^RUN corner (\S+) seed (\d+)$"),
    "bound": re.compile(rf"^BOUND (core|rx) half_period {NUMBER} ps duty_tolerance {NUMBER} ps "
                        rf"delay_tolerance {NUMBER} ps bound {NUMBER} ps$"),
    "case": re.compile(r"^CASE (\S+): .*$"),
    "settled": re.compile(rf"^SETTLED at {NUMBER} ns$"),
    "verdict": re.compile(rf"^VERDICT \w+ at {NUMBER} ns$"),
    "switch": re.compile(rf"^SWITCH (\d) (core|rx) (A->B|B->A) select {NUMBER} ns ack {NUMBER} ns "
                         rf"span end {NUMBER} ns beat (\d+) DCI (\w+)$"),
    "dci": re.compile(rf"^DCI (\d+) at {NUMBER} ns: (\w+)$"),
    "stream": re.compile(rf"^STREAM ended at {NUMBER} ns$"),
    "stat_dci": re.compile(r"^STAT_DCI (\d+)$"),
    "words": re.compile(r"^WORDS coreset (\d) sent (\d+) stored_once (\d+)$"),
    "result": re.compile(rf"^RESULT (core|rx) (A->B|B->A) high {NUMBER} ps low {NUMBER} ps "
                         rf"bound {NUMBER} ps phases (\d+) words (\d+) stored (\d+) dci (\w+) "
                         rf"crossings (\d+)$"),
    "gate": re.compile(rf"^GATE (core|rx) edges (\d+) from {NUMBER} ns to {NUMBER} ns shortest "
                       rf"high {NUMBER} ps low {NUMBER} ps bound {NUMBER} ps short (\d+) "
                       rf"enable_faults (\d+)$"),
    "total": re.compile(r"^TOTAL words (\d+) stored (\d+) dcis_expected (\d+) dcis_received "
                        r"(\d+) faults (\d+)$"),
    "pass": re.compile(r"^PASS switch_sim corner (\S+)$"),
    "fail": re.compile(r"^FAIL switch_sim corner (\S+) faults (\d+)$"),
    "fault": re.compile(rf"^FAULT {NUMBER} ns (.*)$"),
}

# A crossing's first stage may see its asynchronous input change in its window, and so may
# a reset synchronizer see the pin's release. Any other check that fails after power-up does.
SYNCHRONIZER = re.compile(r"\.stage1(\[\d+\])?\$|\.chain_[ab]_(select1|peer1)\$")
RESET_STAGE = re.compile(r"\.u_(core|rx|ring)_reset\.stage[12]\$")
RESET_CHECKS = {"recovery", "removal", "recrem"}
EXCERPT_KINDS = ("bound", "switch", "result", "gate", "words", "total", "pass", "fail", "fault")
EXCERPT_FAULTS = 6


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:8]


def read_corner(folder):
    corner = {"folder": folder, "errors": [], "lines": [], "switches": [], "results": [],
              "gates": {}, "bounds": {}, "faults": [], "name": folder.name}
    errors = corner["errors"]
    log = folder / "run.bench.log"
    status = folder / "run.status"
    annotation = folder / "run.annotation"
    violations = folder / "run.violations"
    for path in (log, status, annotation, violations):
        if not path.is_file():
            errors.append(f"{path} does not exist")
    if errors:
        return corner
    code = status.read_text().strip()
    if code != "0":
        errors.append(f"simulator status {code}" + (" (time-out)" if code == "124" else ""))

    # ANNOTATION
    # Every cell, delay and check of the SDF must have found its place in the netlist.
    figures = {}
    for line in annotation.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "annotation":
            figures[words[1]] = words[2]
    try:
        numbers = {key: int(value) for key, value in figures.items() if key != "value"}
        complete = (numbers["cells"] > 0 and numbers["cells"] == numbers["cells_total"]
                    and numbers["cells_missing"] == 0 and numbers["celltype_mismatch"] == 0
                    and numbers["iopaths"] > 0 and numbers["iopaths"] == numbers["iopaths_applied"]
                    and numbers["interconnects_unresolved"] == 0
                    and numbers["checks"] == numbers["checks_applied"]
                    and numbers["parse_errors"] == 0 and numbers["macros"] == numbers["macros_total"])
    except (KeyError, ValueError):
        numbers = {}
        complete = False
    if not complete:
        summary = "; ".join(line.replace("annotation ", "") for line in annotation.read_text().split("\n") if line)
        errors.append(f"SDF not fully annotated: {summary}")
    corner["annotation"] = numbers

    # LOG
    # Every line must be one that the testbench writes.
    found = {}
    for number, line in enumerate(log.read_text().splitlines(), 1):
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                found.setdefault(kind, []).append(match)
                corner["lines"].append((kind, line))
                break
        else:
            errors.append(f"{log}:{number}: unexpected line: {line[:120]}")

    for kind in ("run", "settled", "total", "stat_dci"):
        if len(found.get(kind, [])) != 1:
            errors.append(f"{len(found.get(kind, []))} {kind} lines, one expected")
    if len(found.get("run", [])) != 1 or len(found.get("settled", [])) != 1:
        return corner

    corner["name"] = found["run"][0].group(1)
    corner["seed"] = found["run"][0].group(2)
    corner["case"] = found["case"][0].group(1) if "case" in found else "-"
    settled_ns = float(found["settled"][0].group(1))
    for match in found.get("bound", []):
        corner["bounds"][match.group(1)] = tuple(map(float, match.group(2, 3, 4, 5)))
    for match in found.get("switch", []):
        corner["switches"].append({
            "mux": match.group(2), "direction": match.group(3),
            "select": float(match.group(4)), "ack": float(match.group(5)),
        })
    for match in found.get("result", []):
        result = {
            "mux": match.group(1), "direction": match.group(2),
            "high": float(match.group(3)), "low": float(match.group(4)),
            "bound": float(match.group(5)), "phases": int(match.group(6)),
            "words": int(match.group(7)), "stored": int(match.group(8)),
            "crossings": int(match.group(10)),
        }
        corner["results"].append(result)
        name = f"{result['mux']} {result['direction']}"
        if result["phases"] == 0:
            errors.append(f"{name}: no phase measured in the switch")
        elif min(result["high"], result["low"]) < result["bound"]:
            errors.append(f"{name}: phase below the bound")
        if result["words"] == 0 or result["stored"] != result["words"]:
            errors.append(f"{name}: {result['stored']} of {result['words']} words stored once")
        if result["crossings"] != 1:
            errors.append(f"{name}: waiting DCI crossed {result['crossings']} times")
    if len(corner["results"]) != 4 or {(r["mux"], r["direction"]) for r in corner["results"]} \
            != {("core", "A->B"), ("core", "B->A"), ("rx", "A->B"), ("rx", "B->A")}:
        errors.append(f"{len(corner['results'])} switch results, four expected")
    for match in found.get("gate", []):
        gate = dict(zip(("edges", "first", "last", "high", "low", "bound", "short", "enable"),
                        map(float, match.group(2, 3, 4, 5, 6, 7, 8, 9))))
        corner["gates"][match.group(1)] = gate
        if gate["short"] or gate["enable"] or gate["edges"] < 100:
            errors.append(f"{match.group(1)} gate: {int(gate['short'])} short phases, "
                          f"{int(gate['enable'])} enable faults, {int(gate['edges'])} edges")
    if set(corner["gates"]) != {"core", "rx"}:
        errors.append("gate figures missing")

    if found.get("total"):
        total = found["total"][0]
        words, stored, expected, received, faults = map(int, total.groups())
        corner["total"] = {"words": words, "stored": stored, "expected": expected,
                           "received": received, "faults": faults}
        if words == 0 or stored != words or expected == 0 or received != expected or faults:
            errors.append(f"totals: {total.group(0)}")
        if found.get("stat_dci"):
            corner["stat_dci"] = int(found["stat_dci"][0].group(1))
            if corner["stat_dci"] != received:
                errors.append(f"STAT_DCI {corner['stat_dci']} against {received} DCIs taken")
    corner["faults"] = [match.group(0) for match in found.get("fault", [])]
    if len(found.get("pass", [])) != 1 or found.get("fail"):
        errors.append("the testbench did not pass")

    # TIMING CHECKS
    late = {"synchronizer": 0, "other": 0}
    others = {}
    rows = violations.read_text().splitlines()
    if not rows or rows[0] != "time_ns\tinstance\tcheck":
        errors.append(f"{violations}: header not understood")
        rows = []
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 3:
            errors.append(f"{violations}: row not understood: {row[:120]}")
            continue
        if float(fields[0]) < settled_ns:
            continue
        instance, check = fields[1], fields[2]
        if SYNCHRONIZER.search(instance) or (RESET_STAGE.search(instance)
                                             and check in RESET_CHECKS):
            late["synchronizer"] += 1
        else:
            late["other"] += 1
            others.setdefault(f"{instance} {check}", 0)
            others[f"{instance} {check}"] += 1
    corner["late_checks"] = late
    for name, count in sorted(others.items())[:5]:
        errors.append(f"timing check failed {count} times after power-up at {name}")
    return corner


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def phase(value):
    return "-" if value >= 1.0e8 else f"{value:,.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--database", type=pathlib.Path, required=True)
    parser.add_argument("--retimed", help="enable flop moved to the other edge")
    parser.add_argument("folders", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    corners = [read_corner(folder) for folder in args.folders]
    netlist_hash = short_hash(args.netlist) if args.netlist.is_file() else "missing"
    case = next((corner.get("case") for corner in corners if corner.get("case")), "-")
    seed = next((corner.get("seed") for corner in corners if corner.get("seed")), "-")

    text = [f".. Written by tb/switch/report.py from the runs in "
            f"{', '.join(str(folder) for folder in args.folders)}", "",
            "Clock switch simulation", "=======================", "",
            f"Netlist ``{args.netlist}`` (sha256 {netlist_hash}), delays from "
            f"``{args.database}`` with ``{args.spef}``, case ``{case}``, seed {seed}."]
    for corner in corners:
        numbers = corner.get("annotation")
        if numbers:
            text.append("")
            text.append(f"At {corner['name']} the SDF gave {numbers['cells']:,} cells, "
                        f"{numbers['iopaths_applied']:,} path delays, "
                        f"{numbers['interconnects_applied']:,} of {numbers['interconnects']:,} "
                        f"wire delays ({numbers['interconnects_unresolved']} unresolved) and "
                        f"{numbers['checks_applied']:,} timing checks, and the "
                        f"{numbers['macros']} macros were timed at their pins.")
    if args.retimed:
        text.append(f"The flop ``{args.retimed}*`` was moved to the other clock edge in a copy of "
                    f"the netlist and its SDF.")
    text.append("")

    # BOUNDS
    rows = []
    for corner in corners:
        for mux, (half, duty, delay, bound) in sorted(corner["bounds"].items()):
            rows.append([corner["name"], mux, f"{half:,.1f}", f"{duty:,.1f}", f"{delay:,.1f}",
                         f"{bound:,.1f}"])
    text += ["Phase bound", "-----------", ""]
    text += table(["Corner", "Mux", "Half period of A (ps)", "Duty tolerance (ps)",
                   "Delay tolerance (ps)", "Bound (ps)"], rows, [12, 10, 20, 18, 20, 20])

    # SWITCHES
    rows = []
    for corner in corners:
        acks = {(switch["mux"], switch["direction"]): switch["ack"] - switch["select"]
                for switch in corner["switches"]}
        for result in corner["results"]:
            key = (result["mux"], result["direction"])
            ack = f"{acks[key]:.1f}" if key in acks else "-"
            rows.append([corner["name"], result["mux"], result["direction"], ack,
                         phase(result["high"]), phase(result["low"]), f"{result['bound']:,.1f}",
                         f"{result['words']} / {result['stored']}",
                         f"1 / {result['crossings']}"])
    text += ["Switches", "--------", ""]
    text += table(["Corner", "Mux", "Direction", "Select to ack (ns)", "Shortest high (ps)",
                   "Shortest low (ps)", "Bound (ps)", "Words sent / stored once",
                   "DCI waiting / crossings"], rows, [8, 7, 9, 10, 11, 11, 10, 14, 12])

    # RUNS
    rows = []
    for corner in corners:
        total = corner.get("total", {})
        late = corner.get("late_checks", {})
        for mux in ("core", "rx"):
            gate = corner["gates"].get(mux)
            if gate is None:
                continue
            rows.append([corner["name"], mux, f"{int(gate['edges']):,}", phase(gate["high"]),
                         phase(gate["low"]), f"{gate['bound']:,.1f}",
                         f"{total.get('words', '-')} / {total.get('stored', '-')}",
                         f"{total.get('expected', '-')} / {total.get('received', '-')} / "
                         f"{corner.get('stat_dci', '-')}",
                         f"{late.get('synchronizer', '-')} / {late.get('other', '-')}",
                         "FAIL" if corner["errors"] else "PASS"])
        if not corner["gates"]:
            rows.append([corner["name"], "-", "-", "-", "-", "-", "-", "-", "-", "FAIL"])
    text += ["Whole run", "---------", ""]
    text += table(["Corner", "Mux", "Gate edges", "Shortest high (ps)", "Shortest low (ps)",
                   "Bound (ps)", "Words sent / stored once", "DCIs expected / taken / STAT_DCI",
                   "Late timing checks (synchronizer / other)", "Result"], rows,
                  [7, 6, 8, 9, 9, 8, 11, 13, 14, 7])

    # FAILURES AND EXCERPT
    failures = [(corner["name"], error) for corner in corners for error in corner["errors"]]
    if failures:
        text += ["Failures", "--------", ""]
        text += [f"- {name}: {error}" for name, error in failures] + [""]
    text += ["Log excerpt", "-----------", ""]
    for corner in corners:
        text += [f"{corner['name']}::", ""]
        faults = 0
        for kind, line in corner["lines"]:
            if kind == "fault":
                faults += 1
                if faults > EXCERPT_FAULTS:
                    continue
            if kind in EXCERPT_KINDS:
                text.append(f"   {line}")
        text.append("")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(text))
    for name, error in failures:
        print(f"switch_sim {name}: {error}", file=sys.stderr)
    verdict = "FAIL" if failures or not corners else "PASS"
    print(f"switch_sim: {verdict}, {len(corners)} corners, table in {args.output}")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
