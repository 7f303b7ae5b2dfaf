#!/usr/bin/env python3
"""Count the cells that placement, clock tree and repair added to the synthesized netlist, by kind."""

import argparse
import re
import sys
from collections import Counter

# kinds by the names that each step gives its cells, first match wins
KINDS = (
    ("tie cells", lambda name, master: master.startswith(("sg13g2_tiehi", "sg13g2_tielo"))),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("clock tree and trunk delay", lambda name, master: name.startswith(("clkbuf", "clkload", "axi_clk_delay"))),
    ("hold buffers", lambda name, master: name.startswith("hold") or master.startswith("sg13g2_dlygate")),
    ("port buffers", lambda name, master: name.startswith(("input", "output", "port_buffer"))),
    ("placement and setup repair", lambda name, master: name.startswith(("rebuffer", "split", "clone"))),
    ("slew, capacitance and fanout repair", lambda name, master: name.startswith(("fanout", "max_", "wire", "load"))),
)
SKIPPED = ("sg13g2_fill", "sg13g2_decap")


def synthesized(path):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            names.add(match.group(1).lstrip("\\"))
    return names


def placed(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    args = parser.parse_args()
    source = synthesized(args.netlist)
    if not source:
        sys.exit(f"cannot read any instance from {args.netlist}")
    cells = [(name, master) for name, master in placed(args.layout) if not master.startswith(SKIPPED)]
    if not cells:
        sys.exit(f"cannot read any component from {args.layout}")
    kept = sum(1 for name, _ in cells if name in source)
    counts = Counter()
    unknown = Counter()
    for name, master in cells:
        if name in source:
            continue
        kind = next((label for label, test in KINDS if test(name, master)), None)
        if kind is None:
            unknown[re.sub(r"\d+$", "", re.split(r"[\[._]", name)[0]) + " " + master] += 1
            kind = "other"
        counts[kind] += 1
    added = sum(counts.values())
    print(f"synthesized instances {len(source)}, placed cells {len(cells)} (fill and decap left out), "
          f"of them from synthesis {kept}, added {added}")
    for label, _ in KINDS + (("other", None),):
        if counts[label]:
            print(f"  {label:38s} {counts[label]:7d} {100.0 * counts[label] / added:5.1f} %")
    for key, count in unknown.most_common(10):
        print(f"  other: {key} {count}")


if __name__ == "__main__":
    main()
