#!/usr/bin/env python3
"""Write a small supply grid and three current files for scripts/supply_em.py.

grid.def holds a VDD strap on TopMetal1 (5 um), a Metal5 strap (2 um) and a Metal1 rail (0.44 um),
joined by a TopVia1 array of five cuts and a Via1 array of two. good/ passes. over/ puts 40 mA into
the TopMetal1 strap, which at 1.25 times is 10 mA/um against 9. unreadable/ has a current of 'n/a'.
"""

import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"

GRID = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 2 ;
    - via5_6_case + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 610 420  + ROWCOL 1 5  ;
    - via1_2_case + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 200000 50000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 50000 ) via5_6_case
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 200000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_2_case
      + USE POWER ;
END SPECIALNETS
END DESIGN
"""


def segments(strap_amperes, current_text=None):
    rows = [
        ("TopMetal1", 100.0, 0.0, "TopMetal1", 100.0, 25.0, strap_amperes),
        ("TopMetal1", 100.0, 25.0, "TopMetal1", 100.0, 50.0, strap_amperes / 2),
        ("Metal5", 100.5, 50.0, "TopMetal1", 100.0, 50.0, 1.0e-3),
        ("Metal5", 99.5, 50.0, "TopMetal1", 100.0, 50.0, 1.0e-3),
        ("Metal5", 50.0, 50.0, "Metal5", 100.0, 50.0, 1.5e-3),
        ("Metal1", 50.0, 20.0, "Metal1", 60.0, 20.0, 0.2e-3),
        ("Metal1", 50.0, 20.0, "Metal2", 50.0, 20.0, 0.1e-3),
    ]
    lines = [HEADER]
    for number, row in enumerate(rows):
        current = current_text if current_text and number == 3 else f"{row[6]:.3e}"
        lines.append(f"{row[0]},{row[1]:.4f},{row[2]:.4f},{row[3]},{row[4]:.4f},{row[5]:.4f},{current}\n")
    return "".join(lines)


def main():
    with open(os.path.join(FOLDER, "grid.def"), "w") as handle:
        handle.write("# written by tests/cases/em/make_cases.py\n" + GRID)
    cases = {"good": segments(20e-3), "over": segments(40e-3), "unreadable": segments(20e-3, current_text="n/a")}
    for name, text in cases.items():
        os.makedirs(os.path.join(FOLDER, name), exist_ok=True)
        with open(os.path.join(FOLDER, name, "VDD.current.csv"), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
