"""Splices the wiring of rerouted nets into a patched DEF, and checks that nothing else moved."""
import argparse
import re
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def split_nets(path):
    """The DEF's lines before and after its NETS section, and the section's entries by net name."""
    lines = Path(path).read_text().splitlines(keepends=True)
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise SpliceError(f"{path}: no NETS section")
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            if current in entries:
                raise SpliceError(f"{path}: net {current} stands twice")
            entries[current] = []
            order.append(current)
        elif current is None:
            raise SpliceError(f"{path}: unparsed line in NETS: {line.strip()}")
        entries[current].append(line)
    return lines[:start], lines[start], entries, order, lines[end:]


def connections(entry):
    """The entry's text up to its wiring or attributes."""
    return re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|NONDEFAULTRULE)", "".join(entry))[0].split()


def layers(entry):
    found = set()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", "".join(entry)):
        found.add(match.group(1))
    for match in re.finditer(r"\b(VIA\d+)\b", "".join(entry)):
        found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF before the fix")
    parser.add_argument("--patched", required=True, help="DEF with the fix's connections, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets")
    parser.add_argument("--touched", required=True, help="file with the names of the touched nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = set(Path(args.touched).read_text().split())
    if not touched:
        raise SpliceError("no touched nets are listed")
    head_start, _, start, _, tail_start = split_nets(args.start)
    head, count, patched, order, tail = split_nets(args.patched)
    _, _, routed, _, _ = split_nets(args.routed)

    # UNTOUCHED PARTS
    # Outside the NETS section only the net count may differ, and every untouched net keeps its
    # entry to the character
    if head_start != head or tail_start != tail:
        raise SpliceError("the patched DEF differs from the start outside its NETS section")
    for name, entry in start.items():
        if name in touched:
            continue
        if patched.get(name) != entry:
            raise SpliceError(f"untouched net {name} differs between the start and the patched DEF")
    for name in patched:
        if name not in start and name not in touched:
            raise SpliceError(f"new net {name} is not listed as touched")

    # TOUCHED NETS
    spliced_layers = set()
    for name in sorted(touched):
        if name not in patched or name not in routed:
            raise SpliceError(f"touched net {name} is missing from the patched or the routed DEF")
        if connections(patched[name]) != connections(routed[name]):
            raise SpliceError(f"touched net {name} has other pins in the routed DEF")
        if not any("ROUTED" in line for line in routed[name]):
            raise SpliceError(f"touched net {name} is not routed")
        spliced_layers |= layers(routed[name])
        patched[name] = routed[name]

    with open(args.out, "w") as file:
        file.writelines(head)
        file.write(count)
        for name in order:
            file.writelines(patched[name])
        file.writelines(tail)
    print(f"SPLICE {len(touched)} nets rerouted on {' '.join(sorted(spliced_layers))}; "
          f"{len(start) - len(touched & set(start))} nets unchanged")


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        sys.exit(1)
