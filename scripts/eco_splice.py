#!/usr/bin/env python3
# ECO route splice

import sys

WIRING = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}


class SpliceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().split(b"\n")
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def section_bounds(lines, path, keyword):
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [keyword]:
            start = index
        elif start is not None and words[:2] == [b"END", keyword]:
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"{path}: no complete {keyword.decode()} section")
    return start, end


def design_units(lines, path):
    for line in lines:
        words = line.split()
        if words[:1] == [b"UNITS"]:
            return words
    raise SpliceError(f"{path}: no UNITS line")


def parse_entry(path, first_line, words):
    """Name, sorted connections and whether the entry carries wiring."""
    if len(words) < 3 or words[0] != b"-" or words[-1] != b";":
        raise SpliceError(f"{path}:{first_line}: cannot parse the NETS entry")
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == b"(":
        try:
            close = words.index(b")", index)
        except ValueError:
            close = -1
        if close - index < 3:
            raise SpliceError(f"{path}:{first_line}: cannot parse a connection of net {name.decode()}")
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    wired = False
    for position in range(index, len(words) - 1):
        if words[position] == b"+" and words[position + 1] in WIRING:
            wired = True
    return name, sorted(connections), wired


def net_entries(lines, path):
    """Each NETS entry as (first line, last line, name, connections, wired)."""
    start, end = section_bounds(lines, path, b"NETS")
    entries = []
    index = start + 1
    while index < end:
        if not lines[index].strip():
            index += 1
            continue
        first = index
        words = lines[index].split()
        if words[:1] != [b"-"]:
            raise SpliceError(f"{path}:{index + 1}: a NETS entry must begin with '-'")
        while words[-1:] != [b";"]:
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1}: NETS entry without a closing ';'")
            if lines[index].split()[:1] == [b"-"]:
                raise SpliceError(f"{path}:{first + 1}: NETS entry without a closing ';'")
            words += lines[index].split()
        name, connections, wired = parse_entry(path, first + 1, words)
        entries.append((first, index, name, connections, wired))
        index += 1
    return start, end, entries


def splice(input_path, routed_path, output_path):
    input_lines = read_lines(input_path)
    routed_lines = read_lines(routed_path)
    if design_units(input_lines, input_path) != design_units(routed_lines, routed_path):
        raise SpliceError(f"{input_path} and {routed_path} have different UNITS")

    # Find the nets to route in the input
    _, _, input_entries = net_entries(input_lines, input_path)
    to_route = {}
    single = 0
    for first, last, name, connections, wired in input_entries:
        if wired:
            continue
        if len(connections) < 2:
            single += 1
            continue
        if name in to_route:
            raise SpliceError(f"{input_path}: net {name.decode()} is listed twice")
        to_route[name] = connections
    print(f"eco_splice: {len(input_entries)} nets in {input_path}, {len(to_route)} to route, "
          f"{single} with fewer than two connections kept as they are")

    # Take their entries, and those of the routed nets that the router freed, from the routed design
    # Held nets stand among its special nets, so every wired entry of its NETS section was routed there.
    _, _, routed_entries = net_entries(routed_lines, routed_path)
    input_connections = {name: connections for _, _, name, connections, _ in input_entries}
    replacements = {}
    freed = 0
    for first, last, name, connections, wired in routed_entries:
        if name not in to_route and not wired:
            continue
        if name not in input_connections:
            raise SpliceError(f"{routed_path}: net {name.decode()} is not in {input_path}")
        if connections != input_connections[name]:
            raise SpliceError(f"{routed_path}: net {name.decode()} has other connections than in {input_path}")
        if not wired:
            raise SpliceError(f"{routed_path}: net {name.decode()} is still unrouted")
        if name not in to_route:
            freed += 1
        replacements[name] = routed_lines[first:last + 1]
    missing = sorted(name.decode() for name in to_route if name not in replacements)
    if missing:
        shown = " ".join(missing[:10])
        raise SpliceError(f"{routed_path}: {len(missing)} nets to route are missing, such as {shown}")
    print(f"eco_splice: {len(replacements)} routed entries found in {routed_path}, {freed} of them routed nets "
          f"that the router freed")

    # Write the input with those entries replaced
    output = []
    cursor = 0
    added = 0
    for first, last, name, connections, wired in input_entries:
        if name not in replacements:
            continue
        output.extend(input_lines[cursor:first])
        output.extend(replacements[name])
        added += len(replacements[name]) - (last - first + 1)
        cursor = last + 1
    output.extend(input_lines[cursor:])
    with open(output_path, "wb") as handle:
        handle.write(b"\n".join(output))
    print(f"eco_splice: {len(replacements)} entries replaced, {len(input_entries) - len(replacements)} kept, "
          f"{added} lines added, wrote {output_path}")


def main():
    if len(sys.argv) != 4:
        print("usage: eco_splice.py INPUT.def ROUTED.def OUTPUT.def", file=sys.stderr)
        return 1
    try:
        splice(*sys.argv[1:])
    except SpliceError as error:
        print(f"eco_splice: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
