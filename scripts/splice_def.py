#!/usr/bin/env python3
"""Put the routing of the changed nets from a scratch DEF into the patched DEF."""
import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4"}
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4")}


def net_entries(lines):
    """NETS entries by name, as (first line index, last line index)."""
    entries = {}
    start = None
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    if not inside:
        raise SystemExit("error: no NETS section")
    return entries


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing_layers(text):
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
    vias = set(re.findall(r"\)\s+(Via\d)\w*", text))
    return layers, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--changed", required=True, help="the edit's list of changed nets")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    changed = []
    with open(args.changed) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "net" or len(fields) < 2:
                raise SystemExit(f"error: unparsed line in {args.changed}: {line.rstrip()}")
            changed.append((fields[1], int(fields[5]) if len(fields) > 5 else 0))
    if not changed:
        raise SystemExit("error: no changed nets")

    with open(args.patched) as handle:
        patched = handle.read().split("\n")
    with open(args.scratch) as handle:
        scratch = handle.read().split("\n")
    patched_entries = net_entries(patched)
    scratch_entries = net_entries(scratch)

    failures = 0
    replacement = {}
    for name, pins in changed:
        escaped = re.sub(r"([\[\]$.])", r"\\\1", name) if name not in patched_entries else name
        key = name if name in patched_entries else escaped
        if key not in patched_entries or key not in scratch_entries:
            print(f"error: net {name} missing from the patched or the scratch DEF")
            failures += 1
            continue
        first, last = patched_entries[key]
        old_text = "\n".join(patched[first:last + 1])
        first_new, last_new = scratch_entries[key]
        new_text = "\n".join(scratch[first_new:last_new + 1])
        if connections(old_text) != connections(new_text):
            print(f"error: net {name} has other pins in the scratch DEF")
            failures += 1
            continue
        if "ROUTED" in old_text:
            print(f"error: net {name} kept wiring in the patched DEF")
            failures += 1
        layers, vias = routing_layers(new_text)
        if len(connections(new_text)) > 1 and not layers:
            print(f"error: net {name} was not routed")
            failures += 1
        outside = sorted(layer for layer in layers if layer not in ALLOWED)
        outside += sorted(via for via in vias if via not in VIA_LAYERS)
        if outside:
            print(f"error: net {name} is routed on {', '.join(outside)}")
            failures += 1
        replacement[first] = (last, scratch[first_new:last_new + 1])
        print(f"net {name}: {len(connections(new_text))} pins, layers {','.join(sorted(layers | vias)) or '-'}")

    if failures:
        print(f"{failures} failures")
        return 1

    output = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, lines = replacement[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"{len(replacement)} nets spliced into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
