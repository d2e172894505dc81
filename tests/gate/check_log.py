import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from prepare import CHAIN  # noqa: E402

SCAN_LINES = {
    "chain": re.compile(
        r"^CHAIN (\d+) length (\d+) inverted ([01]) first_known (-?\d+) compared (\d+) mismatches (\d+)$"
    ),
    "mismatch": re.compile(r"^MISMATCH chain \d+ shift \d+ scan_out \S+ expected \S+$"),
    "pass": re.compile(r"^PASS scan_shift chains (\d+) shifts (\d+)$"),
    "fail": re.compile(r"^FAIL scan_shift .*$"),
}
RESET_LINES = {
    "output": re.compile(
        r"^OUTPUT (\S+) samples (\d+) unknown (\d+) high_in_reset (\d+) high (\d+)$"
    ),
    "pass": re.compile(r"^PASS reset mode ([ab]) outputs (\d+) samples (\d+)$"),
    "fail": re.compile(r"^FAIL reset .*$"),
    "fault": re.compile(r"^FAULT .*$"),
    "progress": re.compile(r"^(SWITCHES settled|RELEASE|READ \w+ \w+|RESET \w+ alone) .*$"),
    "info": re.compile(r"^INFO .*$"),
}
CONTROL_OUTPUTS = [
    "clk_core_ack", "clk_rx_ack", "sym_ready", "dci_valid", "sleep_req", "sleep_wake",
    "ring_out[0]", "ring_out[1]", "ring_out[2]", "ring_out[3]",
]


# Every line must be one that the testbench writes, so that a message of the simulator fails.
def classify(path, patterns):
    found = []
    unexpected = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                found.append((kind, match, line))
                break
        else:
            unexpected.append(f"{path}:{number}: unexpected line: {line!r}")
    return found, unexpected


def check_scan(log, report):
    lengths = {}
    for line in report.read_text().splitlines():
        match = CHAIN.match(line)
        if not match:
            return [f"{report}: line not understood: {line!r}"]
        lengths[int(match["index"])] = int(match["length"])

    found, errors = classify(log, SCAN_LINES)
    errors += [line for kind, _, line in found if kind in ("mismatch", "fail")]
    chains = {}
    for kind, match, line in found:
        if kind == "chain":
            index, length, inverted, first_known, compared, mismatches = map(int, match.groups())
            chains[index] = line
            if length != lengths.get(index):
                errors.append(f"chain {index}: the run took length {length}, the report {lengths.get(index)}")
            if inverted != length % 2:
                errors.append(f"chain {index}: polarity {inverted} for length {length}")
            if mismatches or first_known != length or compared <= length:
                errors.append(line)
    if sorted(chains) != sorted(lengths):
        errors.append(f"chains in the log {sorted(chains)}, in the report {sorted(lengths)}")
    passes = [match for kind, match, _ in found if kind == "pass"]
    if len(passes) != 1 or int(passes[0].group(1)) != len(lengths):
        errors.append("no PASS line for every chain")
    if not errors:
        for index in sorted(chains):
            print(chains[index])
    return errors


def check_reset(log):
    found, errors = classify(log, RESET_LINES)
    errors += [line for kind, _, line in found if kind in ("fail", "fault")]
    outputs = {}
    for kind, match, line in found:
        if kind == "output":
            name, samples, unknown, high_in_reset, _ = match.groups()
            outputs[name] = line
            if int(samples) == 0 or int(unknown) or int(high_in_reset):
                errors.append(line)
    if sorted(outputs) != sorted(CONTROL_OUTPUTS):
        errors.append(f"outputs in the log {sorted(outputs)}, expected {sorted(CONTROL_OUTPUTS)}")
    if [kind for kind, _, _ in found].count("pass") != 1:
        errors.append("no PASS line")
    if not errors:
        for name in CONTROL_OUTPUTS:
            print(outputs[name])
    return errors


def check_status(log):
    status = log.with_suffix(".status")
    if not status.is_file():
        return [f"{status} does not exist"]
    value = status.read_text().strip()
    if value == "124":
        return ["the simulator ran out of time"]
    if value != "0":
        return [f"the simulator exited with status {value}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan_shift", "reset"])
    parser.add_argument("logs", type=pathlib.Path, nargs="+")
    parser.add_argument("--chains", type=pathlib.Path, help="stitch report, for the scan shift")
    args = parser.parse_args()

    failed = 0
    for log in args.logs:
        if not log.is_file():
            errors = [f"{log} does not exist"]
        elif args.kind == "scan_shift":
            if not args.chains or not args.chains.is_file():
                sys.exit("check_log: the scan shift needs the stitch report")
            errors = check_status(log) + check_scan(log, args.chains)
        else:
            errors = check_status(log) + check_reset(log)
        for error in errors[:20]:
            print(f"check_log: {error}")
        print(f"check_log: {log} {'FAILED' if errors else 'passed'}")
        failed += bool(errors)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
