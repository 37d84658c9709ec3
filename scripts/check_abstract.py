#!/usr/bin/env python3
# Block abstract check
import argparse
import re
import sys


PIN_STATEMENT = re.compile(r"^\s*(DIRECTION|USE|SHAPE|PORT|END|ANTENNA\w*)\b")


def strip(text):
    text = re.sub(r'"[^"]*"', "", text)
    return re.sub(r"#[^\n]*", "", text)


def read_tech(path):
    text = strip(open(path).read())
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(units.group(1)) if units else 1000
    wide_obs = re.search(r"USEMINSPACING\s+OBS\s+OFF", text) is not None
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1) if table else ""):
            spacings += [float(value) for value in row.split()[1:]]
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if spacings and width:
            layers.append((name, round((max(spacings) if wide_obs else min(spacings)) * scale),
                           round(min(spacings) * scale), round(float(width.group(1)) * scale)))
    return layers, scale


def read_rects(body, scale, where):
    rects = []
    layer = None
    for line in body.splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)\s*;\s*$", line)
        if named:
            layer = named.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$", line)
        if found and layer:
            try:
                x0, y0, x1, y1 = (round(float(value) * scale) for value in found.groups())
            except ValueError:
                found = None
            else:
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
        if not line.strip() or PIN_STATEMENT.match(line):
            continue
        sys.exit(f"check_abstract: FAIL: {where}: cannot parse the line {line.strip()!r}")
    return rects


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def minus(spans, holes):
    left = []
    for low, high in spans:
        for hole_low, hole_high in holes:
            if hole_high <= low or hole_low >= high:
                continue
            if hole_low > low:
                left.append((low, hole_low))
            low = max(low, hole_high)
            if low >= high:
                break
        if low < high:
            left.append((low, high))
    return left


def uncovered(outline, cover, allowed):
    """Pieces of the outline that no rectangle of cover or allowed reaches, in vertical slabs."""
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1} | {x for rect in cover + allowed for x in (rect[0], rect[2]) if x0 < x < x1})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = [(y0, y1)]
        for rects in (cover, allowed):
            holes = merge((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
            spans = minus(spans, holes)
        pieces += [(left, low, right, high) for low, high in spans]
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Check that a block abstract covers its outline and opens only at its pins")
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--top-layer", required=True, help="highest routing layer the abstract must cover")
    args = parser.parse_args()

    print(f"check_abstract: reading {args.lef}")
    try:
        text = strip(open(args.lef).read())
        layers, scale = read_tech(args.tech)
    except OSError as error:
        sys.exit(f"check_abstract: FAIL: {error}")
    names = [layer[0] for layer in layers]
    if args.top_layer not in names:
        sys.exit(f"check_abstract: FAIL: {args.top_layer} is no routing layer of {args.tech}")
    rules = {layer[0]: layer[1:] for layer in layers}
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$", text, re.M)
    if not macro or not re.search(rf"^\s*END\s+{re.escape(macro.group(1))}\s*$", text, re.M) or \
            not re.search(r"^\s*END\s+LIBRARY\s*$", text, re.M):
        sys.exit(f"check_abstract: FAIL: {args.lef} has no MACRO closed by its END and END LIBRARY, so it is cut short")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
    if not size or not obs:
        sys.exit(f"check_abstract: FAIL: {args.lef} has no SIZE or no OBS")
    width, height = round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)
    outline = (0, 0, width, height)
    blocked = read_rects(obs.group(1), scale, f"{args.lef} OBS")
    pins = {}
    pin_count = len(re.findall(r"^\s*PIN\s+\S+\s*$", text, re.M))
    found_pins = re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(found_pins) != pin_count:
        sys.exit(f"check_abstract: FAIL: {args.lef} opens {pin_count} pins but closes {len(found_pins)}")
    for name, body in found_pins:
        shapes = read_rects(body, scale, f"{args.lef} pin {name}")
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            pins[name] = shapes
    if not pins:
        sys.exit(f"check_abstract: FAIL: {args.lef} has no signal pin")
    tech_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", strip(open(args.tech).read()), re.M))
    unknown = sorted({layer for layer, *_ in blocked + [rect for rects in pins.values() for rect in rects]
                      if layer not in tech_layers})
    if unknown:
        sys.exit(f"check_abstract: FAIL: {args.lef} draws on {', '.join(unknown)}, which {args.tech} does not define")
    print(f"check_abstract: {width / scale:g} x {height / scale:g} um, {len(pins)} signal pins, "
          f"{len(blocked)} obstruction rectangles")
    faults = []

    def um(rect):
        return " ".join(f"{value / scale:g}" for value in rect)

    # Keep every obstruction inside the outline
    beyond = [(layer, rect) for layer, *rect in blocked
              if rect[0] < 0 or rect[1] < 0 or rect[2] > width or rect[3] > height]
    for layer, rect in beyond[:5]:
        faults.append(f"{layer}: obstruction {um(rect)} reaches beyond the outline 0 0 {um(outline[2:])}")
    if len(beyond) > 5:
        faults.append(f"{len(beyond) - 5} more obstructions reach beyond the outline")

    # Let the top reach every pin from outside
    # A wire on the pin needs the layer's clearance to a wide obstruction and
    # the minimum spacing to one of minimum width.
    reached = 0
    unreached = []
    for name, rects in pins.items():
        if not rects:
            unreached.append(f"pin {name} has no shape")
            continue
        if not any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for _, x0, y0, x1, y1 in rects):
            unreached.append(f"pin {name} lies inside the outline, away from every edge")
            continue
        near = None
        for layer, x0, y0, x1, y1 in rects:
            clearance, spacing, minimum_width = rules.get(layer, (0, 0, 0))
            for other, ox0, oy0, ox1, oy1 in blocked:
                if other != layer:
                    continue
                gap = spacing if min(ox1 - ox0, oy1 - oy0) <= minimum_width else clearance
                if ox0 < x1 and ox1 > x0 and oy0 < y1 and oy1 > y0:
                    near = f"pin {name} is covered by the obstruction on {layer}"
                elif ox0 < x1 + gap and ox1 > x0 - gap and oy0 < y1 + gap and oy1 > y0 - gap:
                    near = near or f"pin {name}: the obstruction on {layer} comes within {gap / scale:g} um of it"
        if near:
            unreached.append(near)
        else:
            reached += 1
    print(f"check_abstract: {reached} of {len(pins)} pins reachable from outside")
    faults += unreached[:5]
    if len(unreached) > 5:
        faults.append(f"{len(unreached) - 5} more pins out of reach")

    # Cover each routing layer up to the top layer, open only at the pins
    for layer in names[:names.index(args.top_layer) + 1]:
        clearance, spacing, minimum_width = rules[layer]
        cover = [tuple(rect) for other, *rect in blocked if other == layer]
        shapes = [rect[1:] for rects in pins.values() for rect in rects if rect[0] == layer]
        allowed = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in shapes]

        # Find room for a wire of another net to cross the outline
        # It must keep the minimum spacing to every pin and, like a wire on a
        # pin, the clearance to a wide obstruction.
        keep = [(x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing) for x0, y0, x1, y1 in shapes]
        for x0, y0, x1, y1 in cover:
            room = spacing if min(x1 - x0, y1 - y0) <= minimum_width else clearance
            keep.append((x0 - room, y0 - room, x1 + room, y1 + room))
        for edge, along, inner, outer in (("south", 0, 0, 1), ("north", 0, height - 1, height),
                                          ("west", 1, 0, 1), ("east", 1, width - 1, width)):
            across = 1 - along
            spans = merge((box[along], box[along + 2]) for box in keep if box[across] < outer and box[across + 2] > inner)
            free = [(low, high) for low, high in minus([(0, outline[along + 2])], spans) if high - low >= minimum_width]
            if free:
                where = ", ".join(f"{low / scale:g} to {high / scale:g}" for low, high in free[:3])
                more = f" and {len(free) - 3} more places" if len(free) > 3 else ""
                faults.append(f"{layer}: a wire of another net can cross the {edge} edge at {where}{more}")

        pieces = uncovered(outline, cover, allowed)
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces)
        if pieces:
            largest = sorted(pieces, key=lambda piece: (piece[0] - piece[2]) * (piece[3] - piece[1]))[:3]
            faults.append(f"{layer}: {area / scale / scale:.4g} um2 of the outline is open away from the pins, "
                          f"the largest pieces at {', '.join(um(piece) for piece in largest)}")
        else:
            print(f"check_abstract: {layer} covered, open at {len(allowed)} pin shapes only")

    for fault in faults:
        print(f"check_abstract: {fault}")
    if faults:
        sys.exit(f"check_abstract: FAIL: {len(faults)} faults in {args.lef}")
    print(f"check_abstract: PASS: {args.lef}")


if __name__ == "__main__":
    main()
