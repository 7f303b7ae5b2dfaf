"""Writer of small placed DEF files for the layout checks' cases, in um."""


def write_def(path, generator, pins, components, nets, rules=""):
    """pins: (name, direction, x, y); components: (name, master, x, y); nets: (name, [(instance or PIN, pin)], text)."""
    lines = [f"# written by {generator}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN skate_spa ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 200000 ) ;"]
    if rules:
        lines.append(rules.rstrip())
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, x, y in pins:
        use = " + USE CLOCK" if name.endswith("clk") else ""
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction}{use}")
        lines.append(f"      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    lines.append("END PINS")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for name, members, text in nets:
        connections = " ".join(f"( {instance} {pin} )" for instance, pin in members)
        lines.append(f"    - {name} {connections}{(' ' + text) if text else ''} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
