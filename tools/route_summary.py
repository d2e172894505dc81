"""Pass a global route whose overflowing gcell edges are each one track over the reserve and
all have free tracks, by the router's own summary."""

import re
import sys

EXCEED = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.+)\.$")
ROUND = re.compile(r"GRT-9038\] Overflow[^:]*: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.$")


def main(log_path):
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]

    verdicts = []
    for line in lines:
        if "GRT-9010]" in line:
            found = EXCEED.search(line)
            if not found:
                print(f"global route: unread summary: {line}")
                return 1
            verdicts.append((int(found.group(1)), int(found.group(2)), found.group(3)))

    rounds = [ROUND.search(line) for line in lines if "GRT-9038]" in line]
    if None in rounds or not rounds:
        print("global route: no readable overflow rounds in the log")
        return 1

    if not verdicts:
        last = rounds[-1]
        if int(last.group(1)) != 0:
            print("global route: overflow without a closing summary")
            return 1
        print("global route: no overflow")
        return 0

    for edges, tracks, verdict in verdicts:
        if verdict != "all have free tracks" or tracks != edges:
            print(f"global route: {edges} edges over the reserve by {tracks} tracks, {verdict}")
            return 1
    print(f"global route: {verdicts[-1][0]} edges one track over the reserve at the end, all with free tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
