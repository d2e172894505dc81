import argparse
import os
import re
import sys

MODES = ["func_a", "func_b", "shift"]
CORNERS = ["SS", "FF"]
CORE_CLOCKS = {"func_a": "core_a", "func_b": "core_b"}
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
SLACK = re.compile(r"^(\S+) .*?(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$")


# Worst endpoint and slack of each path group in a report_checks -format end file
def group_slacks(path):
    groups = {}
    group = None
    with open(path) as file:
        for line in file:
            line = line.rstrip()
            match = GROUP.match(line)
            if match:
                group = match.group(2)
                continue
            match = SLACK.match(line)
            if match and group is not None:
                groups[group] = (match.group(1), float(match.group(2)))
                group = None
    return groups


def compare_timing(work_dir, faults, lines):
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                scene = f"{mode}_{corner}"
                source = group_slacks(os.path.join(work_dir, f"source_{side}_{scene}.txt"))
                view = group_slacks(os.path.join(work_dir, f"view_{side}_{scene}.txt"))
                if not source:
                    faults.append(f"{scene} {side}: no path group in the report of the source constraints")
                if set(source) != set(view):
                    faults.append(f"{scene} {side}: groups differ, source {sorted(source)}, hand-off {sorted(view)}")
                for group in sorted(set(source) & set(view)):
                    difference = view[group][1] - source[group][1]
                    state = "same" if abs(difference) <= 0.01 else "DIFFERENT"
                    if state != "same":
                        faults.append(f"{scene} {side} {group}: {source[group][1]:.2f} ps from the source, "
                                      f"{view[group][1]:.2f} ps from the hand-off SDC")
                    lines.append(f"{scene:10} {side:5} {group:14} {source[group][1]:10.2f} {view[group][1]:10.2f} {state}")


def check_files(work_dir, faults):
    for mode in MODES:
        for prefix in ("source", "view"):
            path = os.path.join(work_dir, f"{prefix}_check_setup_{mode}.txt")
            with open(path) as file:
                text = file.read().strip()
            if text:
                faults.append(f"check_setup of the {prefix} constraints in {mode}: {text.splitlines()[0]}")
    with open(os.path.join(work_dir, "view_unmatched.txt")) as file:
        unmatched = file.read().split("\n")
    unmatched = [entry for entry in unmatched if entry]
    if unmatched:
        faults.append(f"{len(unmatched)} queries of the hand-off SDC match nothing: {', '.join(unmatched[:5])}")
    for mode in MODES:
        for corner in CORNERS:
            name = f"pdcch_{mode}_{corner}"
            path = os.path.join(work_dir, f"view_model_{name}.txt")
            words = open(path).read().split() if os.path.exists(path) else []
            if words[1:3] != ["ports_missing", "0"]:
                faults.append(f"{name}.lib: {' '.join(words[1:]) or 'not read'}")


# LIBERTY SPOT CHECK
def liberty_tables(path, pin, related):
    with open(path) as file:
        text = file.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indexes = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[match.group(1)] = {name: indexes[number] for number, name in variables}
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"{path}: no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for timing in re.split(r"\n\s*timing\(\) \{", block)[1:]:
        if f'related_pin : "{related}";' not in timing or "timing_type : rising_edge;" not in timing:
            continue
        side = "min" if "sdf_cond" in timing else "max"
        capacitance = float(re.search(r"capacitance : ([\d.]+);", block).group(1))
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r"\((\w+)\) \{\s*values\((.*?)\);", timing, re.S)
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(2))]
            found[(side, kind)] = (templates[match.group(1)], rows, capacitance)
    return found


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def table_value(template, rows, transition, load):
    row, row_share = interpolate(template["input_net_transition"], transition)
    column, column_share = interpolate(template["total_output_net_capacitance"], load)

    def at(index):
        values = rows[index]
        return values[column] + column_share * (values[column + 1] - values[column])
    return at(row) + row_share * (at(row + 1) - at(row))


def report_path(path, group):
    with open(path) as file:
        for block in file.read().split("Startpoint:")[1:]:
            if f"Path Group: {group}\n" not in block:
                continue
            arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
            edge = re.search(r"^\s+[-\d.]+\s+[-\d.]+ ([v^]) \S+ \(out\)", block, re.M)
            return float(arrival.group(1)), "cell_rise" if edge.group(1) == "^" else "cell_fall"
    raise ValueError(f"{path}: no path of group {group}")


def sdc_value(path, pattern):
    with open(path) as file:
        match = re.search(pattern, file.read(), re.M)
    if not match:
        raise ValueError(f"{path}: no line like '{pattern}'")
    return float(match.group(1))


def compare_models(views, work_dir, faults, lines):
    for mode, clock in CORE_CLOCKS.items():
        sdc = os.path.join(views, f"pdcch_{mode}.sdc")
        derates = {"max": sdc_value(sdc, r"^set_timing_derate -late ([\d.]+)$"),
                   "min": sdc_value(sdc, r"^set_timing_derate -early ([\d.]+)$")}
        load = sdc_value(sdc, r"^set_load ([\d.]+) \[get_ports \{dci_data\[\*\] dci_valid ")
        for corner in CORNERS:
            tables = liberty_tables(os.path.join(views, f"pdcch_{mode}_{corner}.lib"), "dci_valid", "clk_" + clock)
            for side in ("max", "min"):
                arrival, kind = report_path(os.path.join(work_dir, f"spot_{mode}_{corner}_{side}.txt"), clock)
                if (side, kind) not in tables:
                    faults.append(f"pdcch_{mode}_{corner}.lib: no {side} {kind} arc from clk_{clock} to dci_valid")
                    continue
                template, rows, capacitance = tables[(side, kind)]
                model = table_value(template, rows, 0.0, capacitance + load) * derates[side]
                state = "same" if abs(model - arrival) <= max(2.0, 0.01 * arrival) else "DIFFERENT"
                if state != "same":
                    faults.append(f"pdcch_{mode}_{corner}.lib: {side} clk_{clock} to dci_valid {model:.1f} ps, "
                                  f"the block's path {arrival:.1f} ps")
                lines.append(f"{mode:6} {corner} {side} clk_{clock} -> dci_valid {kind:9} model {model:8.1f} "
                             f"block {arrival:8.1f} {state}")


def main():
    parser = argparse.ArgumentParser(description="the hand-off SDC and timing models against the source constraints")
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the sessions' reports")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    faults = []
    timing = []
    models = []
    try:
        compare_timing(arguments.work, faults, timing)
        check_files(arguments.work, faults)
        compare_models(arguments.views, arguments.work, faults, models)
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        faults.append(f"can't read the reports: {error}")

    text = ["Worst slack per path group, source constraints against the hand-off SDC (ps)", ""]
    text += timing
    text += ["", "Clock-to-output arc of each timing model against the block's path, with the SDC's derates", ""]
    text += models
    text += ["", f"Faults: {len(faults)}"] + [f"  {fault}" for fault in faults]
    with open(arguments.output, "w") as file:
        file.write("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
