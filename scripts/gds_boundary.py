import os
import re
import sys

import klayout.db as db

# def2stream writes the DEF's DIEAREA on the DIEAREA layer of the platform's layer map
BOUNDARY = db.LayerInfo(235, 0)


def read_die(def_path):
    design = units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if design is None or units is None or corners is None:
                    sys.exit(f"{def_path}: no rectangular DIEAREA to cut the L from: {line.strip()}")
                return design, units, [int(value) for value in corners.groups()]
            elif line.startswith(("ROW ", "COMPONENTS ")):
                break
    sys.exit(f"{def_path}: no DIEAREA in the header")


# The notch is the northeast quarter, split at the die's midpoint in DEF units as the floorplan
# and the hand-off LEF split it.
def outline(die):
    x_min, y_min, x_max, y_max = die
    notch_x = (x_min + x_max) // 2
    notch_y = (y_min + y_max) // 2
    return [(x_min, y_min), (x_max, y_min), (x_max, notch_y), (notch_x, notch_y), (notch_x, y_max), (x_min, y_max)]


def to_gds(points, units, layout):
    scale = 1.0 / (units * layout.dbu)
    if abs(scale - round(scale)) > 1e-9:
        sys.exit(f"DEF units ({units} per um) are not a whole multiple of the GDS grid ({layout.dbu} um)")
    return db.Polygon([db.Point(x * round(scale), y * round(scale)) for x, y in points])


def boundary_shapes(layout, design):
    top = layout.top_cell()
    if len(layout.top_cells()) != 1 or top.name != design:
        sys.exit(f"expected the single top cell {design}, found {[cell.name for cell in layout.top_cells()]}")
    layer = layout.find_layer(BOUNDARY)
    if layer is None:
        return top, None, []
    return top, layer, list(top.shapes(layer).each())


def check(original_path, written_path, design, polygon):
    original = db.Layout()
    original.read(original_path)
    written = db.Layout()
    written.read(written_path)

    top, layer, shapes = boundary_shapes(written, design)
    if len(shapes) != 1 or not shapes[0].is_polygon() or shapes[0].polygon != polygon:
        sys.exit(f"{written_path}: boundary is {[str(shape) for shape in shapes]}, not the L {polygon}")
    if shapes[0].polygon.num_points_hull() != 6 or shapes[0].polygon.holes() != 0:
        sys.exit(f"{written_path}: boundary polygon {shapes[0].polygon} does not have six corners")
    if written.cells() != original.cells():
        sys.exit(f"{written_path}: {written.cells()} cells, {original.cells()} before")

    for layout in (original, written):
        layout.clear_layer(layout.find_layer(BOUNDARY))
    difference = db.LayoutDiff()
    if not difference.compare(original, written):
        sys.exit(f"{written_path}: shapes, cells or instances differ from {original_path} off the boundary layer")


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    output_path = sys.argv[3] if len(sys.argv) > 3 else gds_path
    design, units, die = read_die(def_path)

    layout = db.Layout()
    layout.read(gds_path)
    x_min, y_min, x_max, y_max = die
    rectangle = to_gds([(x_min, y_min), (x_max, y_min), (x_max, y_max), (x_min, y_max)], units, layout)
    polygon = to_gds(outline(die), units, layout)
    top, layer, shapes = boundary_shapes(layout, design)
    if len(shapes) != 1 or shapes[0].polygon != rectangle:
        sys.exit(f"{gds_path}: expected one die rectangle {rectangle.bbox()} on {BOUNDARY}, "
                 f"found {[str(shape) for shape in shapes]}")

    top.shapes(layer).clear()
    top.shapes(layer).insert(polygon)
    temporary = output_path + ".boundary.gds"
    layout.write(temporary)
    check(gds_path, temporary, design, polygon)
    os.replace(temporary, output_path)

    corners = " ".join(f"({x / units:.3f}, {y / units:.3f})" for x, y in outline(die))
    print(f"{output_path}: boundary of {design} on {BOUNDARY} is the L {corners}")


if __name__ == "__main__":
    main()
