#!/usr/bin/env python3
"""Hold the block's abstract to the hand-off rules: obstructions over the whole outline on every routing
layer of the block, and supply pins at the supply taps of the limits file and nowhere else."""

import argparse
import sys
import tomllib

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
TOLERANCE = 0.001


def read_macro(path, design):
    """SIZE, the pins' shapes with their use, and the obstructions of one macro, in um."""
    size = None
    pins = {}
    obstructions = []
    macro = pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != design:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == design:
                macro = None
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
                section = "pin"
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
                section = None
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(float(value) for value in words[-4:])
                except ValueError:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                if section == "pin":
                    pins[pin]["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions.append((layer, box))
            elif words[0] in ("POLYGON", "PATH"):
                raise ValueError(f"{path}:{number}: {words[0]} shapes are not read")
    if size is None:
        raise ValueError(f"{path} has no macro {design} with a SIZE")
    return size, pins, obstructions


def covers(boxes, width, height):
    """Whether the union of the boxes covers the whole outline."""
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2]) if 0 < value < width})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3]) if 0 < value < height})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
                       for box in boxes):
                return False, (x, y)
    return True, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--design", default="skate_spa")
    parser.add_argument("--limits", default="signoff/skate_spa.limits.toml")
    args = parser.parse_args()

    failures = []
    try:
        size, pins, obstructions = read_macro(args.lef, args.design)
        with open(args.limits, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL lef: cannot read the abstract or the taps: {error}")
        return 1
    if not sources:
        print(f"FAIL lef: {args.limits} lists no supply taps")
        return 1

    # obstructions, layer by layer
    for layer in LAYERS:
        boxes = [box for name, box in obstructions if name == layer]
        whole, hole = covers(boxes, *size)
        if not whole:
            failures.append(f"{layer} is not obstructed at ({hole[0]:.2f}, {hole[1]:.2f})")
    others = sorted({name for name, _ in obstructions} - set(LAYERS))
    if others:
        failures.append(f"obstructions on {', '.join(others)}, above or beside the block's layers")

    # supply pins: one shape at each tap, on the tap's layer
    for net, taps in sources.items():
        if net not in pins or pins[net]["use"] not in ("POWER", "GROUND"):
            failures.append(f"no supply pin {net}")
            continue
        shapes = pins[net]["shapes"]
        for layer, x, y in taps:
            hits = [box for name, box in shapes if name == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if len(hits) != 1:
                failures.append(f"{net} has {len(hits)} pin shapes at its tap ({x}, {y}) on {layer}")
        for name, box in shapes:
            if not any(name == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for layer, x, y in taps):
                failures.append(f"{net} pin shape on {name} at ({box[0]}, {box[1]}) holds no tap")
    extra = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and name not in sources)
    if extra:
        failures.append(f"supply pins without taps: {', '.join(extra)}")

    for failure in failures:
        print(f"FAIL lef: {failure}")
    if failures:
        return 1
    signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    taps = sum(len(taps) for taps in sources.values())
    print(f"lef: {size[0]} x {size[1]} um, obstructed on {', '.join(LAYERS)}, {taps} supply pins at the taps, "
          f"{signals} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
