"""Replace the obstructions of OpenROAD's abstract with the die minus the pins.

write_abstract_lef -bloat_occupied_layers covers each used layer, implants
too, with one rectangle over the whole die, pins included, so that a router
at the top finds no access to them. This keeps the pins and writes, for each
layer named, the die outline less the pin shapes on that layer.

usage: abstract_lef.py IN.lef OUT.lef LAYER...
"""
import re
import sys

import klayout.db as db


def main(source, target, layers):
    text = open(source).read()
    units = re.search(r"DATABASE MICRONS (\d+) ;", text)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    body = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not units or not size or not body:
        sys.exit(f"{source}: no units, size or obstruction section")
    dbu = int(units.group(1))

    def scaled(value):
        return round(float(value) * dbu)

    die = db.Box(0, 0, scaled(size.group(1)), scaled(size.group(2)))

    # pin shapes by layer
    pins = {layer: db.Region() for layer in layers}
    layer = None
    for line in text[:body.start()].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in pins:
            box = db.Box(*[scaled(value) for value in words[1:5]])
            if not die.contains(box.p1) or not die.contains(box.p2):
                sys.exit(f"{source}: pin shape {line.strip()} on {layer} lies outside the die")
            pins[layer].insert(box)
        elif words[:1] == ["POLYGON"] and layer in pins:
            sys.exit(f"{source}: pin polygon on {layer} is not handled")

    lines = ["  OBS"]
    for layer in layers:
        free = db.Region(die) - pins[layer]
        lines.append(f"    LAYER {layer} ;")
        pieces = free.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        for piece in sorted(pieces.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
            if not piece.is_box():
                sys.exit(f"{source}: obstruction piece on {layer} is not a rectangle")
            box = piece.bbox()
            lines.append("     RECT  {:g} {:g} {:g} {:g} ;".format(
                box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu))
    lines.append("  END")

    with open(target, "w") as out:
        out.write(text[:body.start()] + "\n".join(lines) + "\n" + text[body.end():])


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
