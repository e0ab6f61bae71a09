#!/usr/bin/env python3
"""Group the worst setup endpoints of a timing report by the registers or ports at their ends."""
import argparse
import re
from collections import defaultdict

# Instance and bit indices, the synthesized flop suffix and the pin name are dropped, so that
# every bit, lane and copy of one register falls into one class.
INDEX = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
NUMBERED = re.compile(r"_\d+$")


def register_class(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = SUFFIX.sub("", INDEX.sub("", name))
    parts = [part for part in name.split(".") if not part.startswith("gen_")]
    parts[-1] = NUMBERED.sub("_N", parts[-1])
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="lines of slack in ps, start pin, end pin")
    parser.add_argument("--below", type=float, required=True, help="slack in ps under which an endpoint counts")
    parser.add_argument("--limit", type=int, default=30, help="classes printed")
    args = parser.parse_args()

    classes = defaultdict(list)
    with open(args.report) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{args.report}: unreadable line: {line.rstrip()}")
            slack = float(fields[0])
            if slack < args.below:
                classes[(register_class(fields[1]), register_class(fields[2]))].append(slack)

    rows = [f"{'endpoints':>9} {'worst ps':>9}  start -> end"]
    for (start, end), slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        rows.append(f"{len(slacks):>9} {min(slacks):>9.1f}  {start} -> {end}")
    print("\n".join(rows[:args.limit + 1]))


if __name__ == "__main__":
    main()
