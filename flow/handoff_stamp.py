import argparse
import sys

STYLES = {"hash": "# {}", "block": "/* {} */"}


def main():
    parser = argparse.ArgumentParser(description="copy a view with a first comment line naming its generator")
    parser.add_argument("--style", choices=sorted(STYLES), required=True)
    parser.add_argument("--line", required=True, help="text of the first comment line")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # The writer's own stamp line, which carries its version, gives way to the project's. A view
    # stamped in place before keeps one project stamp line.
    stamp = STYLES[arguments.style].format(arguments.line)
    with open(arguments.source) as file:
        lines = file.read().split("\n")
    if not lines or not lines[0].strip():
        sys.exit(f"handoff stamp: {arguments.source} is empty")
    first = lines[0].strip()
    if first == stamp or ("generated-by:" in first and (first.startswith("#") or first.startswith("/*"))):
        lines = lines[1:]
    text = "\n".join([stamp] + lines)
    with open(arguments.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
