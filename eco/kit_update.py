#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

CAPACITANCE_SCALE = 1.10
SCALED_METALS = (1, 2, 3, 4)
SMALL_XOR = ("XOR2xp5", "XNOR2xp5")
SLVT_INPUT_LIMIT = 4
CORNER_KEYS = {"SS": "WC", "TT": "TC", "FF": "BC"}

GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"\s*direction\s*:\s*(\w+)\s*;")
DONT_USE = re.compile(r"\s*dont_use\s*:")
STRING = re.compile(r"\"[^\"]*\"")
COMMENT = re.compile(r"/\*.*?\*/")


def fail(message):
    print(f"kit update: {message}", file=sys.stderr)
    sys.exit(1)


def platform_libraries(platform, flavours):
    config = (platform / "config.mk").read_text().replace("\\\n", " ")
    libraries = []
    for corner, key in CORNER_KEYS.items():
        match = re.search(rf"^export\s+{key}_NLDM_LIB_FILES_T\s*=\s*(.+)$", config, re.MULTILINE)
        if not match:
            fail(f"no {key}_NLDM_LIB_FILES_T in {platform / 'config.mk'}")
        for flavour in flavours:
            tag = flavour.removesuffix("VT")
            for template in match.group(1).split():
                name = Path(template).name.replace("PLACEHOLDER", tag)
                libraries.append((corner, tag, platform / "lib" / "NLDM" / name))
    return libraries


def read_lines(path):
    with open(path, "rb") as source:
        packed = source.read(2) == b"\x1f\x8b"
    with (gzip.open if packed else open)(path, "rt") as source:
        return source.readlines()


# Only braces outside strings and comments count for the nesting, and only the pins of a cell's
# own pin groups count as its inputs (internal pins and ff groups are not pins).
def cell_pins(lines, path):
    cells = {}
    depth = 0
    cell = None
    pin = None
    in_comment = False
    for number, line in enumerate(lines):
        code = line
        if '"' in code:
            code = STRING.sub("", code)
        if in_comment or "/*" in code:
            if in_comment:
                end = code.find("*/")
                if end < 0:
                    continue
                code = code[end + 2:]
                in_comment = False
            code = COMMENT.sub("", code)
            if "/*" in code:
                code = code[:code.find("/*")]
                in_comment = True

        group = GROUP.match(code)
        if group:
            kind, name = group.group(1), group.group(2)
            if kind == "cell" and depth == 1:
                cell = name
                cells[cell] = {"line": number, "inputs": 0, "dont_use": None}
            elif kind == "pin" and cell and depth == 2:
                pin = name
            elif kind in ("bus", "bundle") and cell and depth == 2:
                fail(f"{path.name}: cell {cell} has a {kind} group, which the input count does not read")
        elif pin and depth == 3:
            direction = DIRECTION.match(code)
            if direction and direction.group(1) == "input":
                cells[cell]["inputs"] += 1
        elif cell and depth == 2 and DONT_USE.match(code):
            cells[cell]["dont_use"] = number

        depth += code.count("{") - code.count("}")
        if pin and depth < 3:
            pin = None
        if cell and depth < 2:
            cell = None

    if depth != 0:
        fail(f"{path.name}: braces do not balance ({depth} left open)")
    headers = sum(1 for line in lines if re.match(r"\s*cell\s*\(", line))
    if headers != len(cells) or not cells:
        fail(f"{path.name}: read {len(cells)} cells of {headers} cell groups")
    return cells


def banned(name, inputs, tag):
    if any(name == f"{base}_ASAP7_75t_{tag}" for base in SMALL_XOR):
        return True
    return name.endswith("_ASAP7_75t_SL") and inputs >= SLVT_INPUT_LIMIT


def update_liberty(job):
    corner, tag, source, target = job
    lines = read_lines(source)
    cells = cell_pins(lines, source)
    foreign = [name for name in cells if not name.endswith(f"_ASAP7_75t_{tag}")]
    if foreign:
        fail(f"{source.name}: {len(foreign)} cells of another flavour, such as {foreign[0]}")

    names = sorted(name for name, cell in cells.items() if banned(name, cell["inputs"], tag))
    for name in names:
        cell = cells[name]
        header = lines[cell["line"]]
        indent = header[:len(header) - len(header.lstrip())] + "  "
        if cell["dont_use"] is not None:
            lines[cell["dont_use"]] = f"{indent}dont_use : true;\n"
        else:
            lines[cell["line"]] = header + f"{indent}dont_use : true;\n"
    lines.insert(0, f"/* {len(names)} cells set dont_use by eco/kit_update.py, from {source} */\n")

    temporary = target.with_name(target.name + ".part")
    if target.suffix == ".gz":
        with open(temporary, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=1, mtime=0) as output:
                output.write("".join(lines).encode())
    else:
        temporary.write_text("".join(lines))
    os.replace(temporary, target)

    wide = [name for name in names if not name.startswith(SMALL_XOR)]
    return corner, tag, source.name, len(cells), names, len(wide)


def update_layer_rc(source, target):
    changed = []
    lines = [f"# generated by eco/kit_update.py from {source}: M1 to M4 capacitance and the signal "
             f"wire estimate x{CAPACITANCE_SCALE:.2f}\n"]
    layer_line = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)(\S+)(.*)$")
    signal_line = re.compile(r"^(set_wire_rc\s+-signal\b.*-capacitance\s+)(\S+)(.*)$")
    for line in source.read_text().splitlines(keepends=True):
        layer = layer_line.match(line)
        signal = signal_line.match(line)
        if layer and int(layer.group(2)) in SCALED_METALS:
            value = float(layer.group(3)) * CAPACITANCE_SCALE
            line = f"{layer.group(1)}{value:.6E}{layer.group(4)}\n"
            changed.append(f"M{layer.group(2)}")
        # The signal wire estimate is one figure for all routing layers. It is scaled in full,
        # the bound for wires that lie on M2 to M4 only. The clock estimate is left alone,
        # because the project sets it from M5 (set_wire_rc -clock -layer M5).
        elif signal:
            value = float(signal.group(2)) * CAPACITANCE_SCALE
            line = f"{signal.group(1)}{value:.6E}{signal.group(3)}\n"
            changed.append("signal wire estimate")
        lines.append(line)

    missing = [f"M{metal}" for metal in SCALED_METALS if f"M{metal}" not in changed]
    if missing:
        fail(f"{source}: no capacitance for {' '.join(missing)}")
    target.write_text("".join(lines))
    return changed


# OpenRCX rules, one density model. Under each "Metal N <kind>" heading, every DIST row is
# "spacing coupling fringe resistance". In DIAGUNDER tables the third column holds the diagonal
# coupling to the layer above instead of a fringe. For every table of a wire on M1 to M4 (OVER,
# UNDER, OVER m UNDER n and DIAGUNDER) the coupling and the fringe or diagonal columns are scaled
# by 1.10. Spacing, resistance and the RESOVER tables (resistance only) are left alone, as are the
# tables of wires on M5 and above, their capacitance to M1 to M4 below them included.
def update_rules(source, target):
    heading = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|DIAGUNDER|OVER|UNDER)\b")
    metal = None
    kind = None
    in_table = False
    tables = {}
    values = {}
    lines = []
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        found = heading.match(line)
        if found:
            metal, kind = int(found.group(1)), found.group(2)
        elif line.startswith("DIST count"):
            in_table = True
            if metal in SCALED_METALS and kind != "RESOVER":
                tables[metal] = tables.get(metal, 0) + 1
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and metal in SCALED_METALS and kind != "RESOVER":
            if len(words) != 4:
                fail(f"{source}: unexpected row in a Metal {metal} table: {line.strip()}")
            numbers = [float(word) for word in words]
            for column in (1, 2):
                if numbers[column] != 0.0:
                    values[metal] = values.get(metal, 0) + 1
                words[column] = f"{numbers[column] * CAPACITANCE_SCALE:g}"
            line = " ".join(words) + "\n"
        lines.append(line)

    missing = [str(metal) for metal in SCALED_METALS if not values.get(metal)]
    if missing:
        fail(f"{source}: no wire capacitance for Metal {' '.join(missing)}")
    target.write_text("".join(lines))
    return tables, values


def main():
    parser = argparse.ArgumentParser(description="Kit update for the ECO: dont_use cells, M1 to M4 capacitance")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--flavours", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--out", type=Path, default=Path("build/eco/kit"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    library_dir = arguments.out / "lib"
    library_dir.mkdir(parents=True, exist_ok=True)
    banned_list = arguments.out / "banned_cells.txt"
    if banned_list.exists():
        banned_list.unlink()

    # liberty
    jobs = []
    for corner, tag, source in platform_libraries(arguments.platform, arguments.flavours):
        if not source.exists():
            fail(f"no Liberty file {source}")
        jobs.append((corner, tag, source, library_dir / source.name))
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(update_liberty, jobs))

    names_by_corner = {}
    wide_by_corner = {}
    for corner, tag, name, total, names, wide in results:
        print(f"{name}: {len(names)} of {total} cells banned")
        names_by_corner.setdefault(corner, set()).update(names)
        wide_by_corner[corner] = wide_by_corner.get(corner, 0) + wide

    for corner, names in names_by_corner.items():
        for flavour in arguments.flavours:
            tag = flavour.removesuffix("VT")
            missing = [base for base in SMALL_XOR if f"{base}_ASAP7_75t_{tag}" not in names]
            if missing:
                fail(f"no {' or '.join(missing)} in the {flavour} Liberty at {corner}")
        if "SLVT" in arguments.flavours and not wide_by_corner[corner]:
            fail(f"no SLVT cell with {SLVT_INPUT_LIMIT} or more inputs at {corner}")
    first = names_by_corner["SS"]
    for corner, names in names_by_corner.items():
        if names != first:
            fail(f"the cells banned at {corner} differ from those at SS: {sorted(names ^ first)[:5]}")

    # layer rc
    layer_rc = arguments.out / "setRC.tcl"
    changed = update_layer_rc(arguments.platform / "setRC.tcl", layer_rc)
    print(f"{layer_rc.name}: capacitance x{CAPACITANCE_SCALE:.2f} on {', '.join(changed)}")

    # extraction rules
    config = (arguments.platform / "config.mk").read_text()
    match = re.search(r"^export\s+RCX_RULES\s*=\s*\$\(PLATFORM_DIR\)/(\S+)", config, re.MULTILINE)
    if not match:
        fail(f"no RCX_RULES in {arguments.platform / 'config.mk'}")
    rules = Path(match.group(1))
    tables, values = update_rules(arguments.platform / rules, arguments.out / rules.name)
    for metal in SCALED_METALS:
        print(f"{rules.name}: M{metal} capacitance x{CAPACITANCE_SCALE:.2f} in {tables[metal]} tables, {values[metal]} values")

    # written last, so that make sees a complete kit
    banned_list.write_text("".join(f"{name}\n" for name in sorted(first)))
    print(f"{banned_list}: {len(first)} cells")


if __name__ == "__main__":
    main()
