#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py
# L outline and metal obstructions of the LEF abstract
# ============================================================================
import argparse
import re
import sys

METALS = [f"M{level}" for level in range(1, 10)]
PIN_LAYERS = {"vertical": "M4", "horizontal": "M5"}


def fail(text):
    sys.exit(f"handoff_lef: {text}")


def main():
    parser = argparse.ArgumentParser(description="Give the abstract from write_abstract_lef its L outline and metal obstructions.")
    parser.add_argument("--lef", required=True, help="LEF written by write_abstract_lef")
    parser.add_argument("--outline", required=True, help="die polygon as 'x,y x,y ...' in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        outline = [tuple(float(value) for value in point.split(",")) for point in args.outline.split()]
    except ValueError:
        fail(f"outline not understood: {args.outline}")
    if len(outline) < 4:
        fail(f"outline has {len(outline)} points")
    edges = list(zip(outline, outline[1:] + outline[:1]))
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        fail("outline has an edge that is not upright")

    try:
        with open(args.lef) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {args.lef}: {error}")

    # ------------------------------------------------------------------------
    # Parts of the abstract
    # ------------------------------------------------------------------------
    header = re.match(r"(.*?)^MACRO (\S+)\n", text, re.S | re.M)
    if not header:
        fail(f"{args.lef}: no MACRO")
    name = header[2]
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;$", text, re.M)
    pin_blocks = [match[0] for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M)]
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not size or not pin_blocks or not obstructions:
        fail(f"{args.lef}: no SIZE, PIN or OBS")
    width, height = float(size[1]), float(size[2])
    if (width, height) != (max(x for x, _ in outline), max(y for _, y in outline)):
        fail(f"SIZE {width} BY {height} is not the box of the outline")

    occupied = set(re.findall(r"LAYER (\S+) ;", obstructions[1]))
    metals = [layer for layer in METALS if layer in occupied]
    if not metals:
        fail(f"{args.lef}: no metal obstruction")

    # ------------------------------------------------------------------------
    # Pins on their edges
    # ------------------------------------------------------------------------
    # A signal pin sits on M4 at an upright edge and on M5 at a level edge.
    # Supply pins are the M9 straps.
    for block in pin_blocks:
        pin = block.split()[1]
        use = re.search(r"USE (\w+) ;", block)
        layers = set(re.findall(r"LAYER (\S+) ;", block))
        rects = [tuple(float(v) for v in rect) for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block)]
        if not rects:
            fail(f"pin {pin} has no shape")
        if use and use[1] in ("POWER", "GROUND"):
            if layers != {"M9"}:
                fail(f"supply pin {pin} is on {sorted(layers)}, not on M9 alone")
            continue
        if len(rects) != 1 or len(layers) != 1:
            fail(f"pin {pin} has {len(rects)} shapes on {sorted(layers)}")
        x0, y0, x1, y1 = rects[0]
        found = None
        for a, b in edges:
            if a[0] == b[0] and a[0] in (x0, x1) and min(a[1], b[1]) <= y0 and y1 <= max(a[1], b[1]):
                found = "vertical"
            elif a[1] == b[1] and a[1] in (y0, y1) and min(a[0], b[0]) <= x0 and x1 <= max(a[0], b[0]):
                found = "horizontal"
        if found is None:
            fail(f"pin {pin} at {x0} {y0} touches no edge of the outline")
        if layers.pop() != PIN_LAYERS[found]:
            fail(f"pin {pin} is not on {PIN_LAYERS[found]} at its {found} edge")

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    # Every occupied metal layer is closed over the L, with the pins inside
    # it, as in the kit's macros. OVERLAP comes last, because a reader whose
    # technology has no such layer drops the rest of the OBS after it.
    polygon = " ".join(f"{x:.3f} {y:.3f}" for x, y in outline)
    lines = [header[1].rstrip() + "\n", f"MACRO {name}",
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             f"  FOREIGN {name} 0 0 ;",
             f"  SIZE {size[1]} BY {size[2]} ;"]
    lines += [block.rstrip("\n") for block in pin_blocks]
    lines.append("  OBS")
    for layer in metals + ["OVERLAP"]:
        lines += [f"    LAYER {layer} ;", f"      POLYGON {polygon} ;"]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]

    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    supplies = sum(1 for block in pin_blocks if re.search(r"USE (POWER|GROUND) ;", block))
    print(f"handoff_lef: {args.out}, {len(pin_blocks) - supplies} signal and {supplies} supply pins,"
          f" L obstructions on {' '.join(metals)}")


if __name__ == "__main__":
    main()
