# GDS stream from a routed DEF

import os
import re
import sys

import klayout.db as db


# Drop wire ends that their neighbour's extension already covers
# The router ends some wires with a segment a few nm long and no extension, inside the half-width
# extension of the segment before. KLayout's DEF reader cuts such a wire back to that short end, and
# the GDS then misses the end of the wire that the database has. The point is dropped, unless a via
# stands on it.
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def trim_short_ends(text, limit=8):
    lines = text.split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    body = " \n ".join(lines[start + 1:end])
    tokens = re.split(r"(\([^()]*\))", body)
    trimmed = 0
    current = None
    current_extension = None
    points = 0
    for index, token in enumerate(tokens):
        match = POINT.fullmatch(token.strip()) if token.startswith("(") else None
        if match is None:
            if re.search(r"\b(ROUTED|NEW|FIXED|COVER|SHIELD|NOSHIELD)\b|;|\+|RECT|VIRTUAL", token):
                current = None
                points = 0
            continue
        x, y, extension = match.groups()
        if not re.fullmatch(r"-?\d+|\*", x) or not re.fullmatch(r"-?\d+|\*", y):
            current = None
            points = 0
            continue
        point = (int(x) if x != "*" else current[0], int(y) if y != "*" else current[1]) if current else (int(x), int(y))
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        ends_wire = re.match(r"\s*(\n\s*)?(;|NEW\b|\+)", following) is not None
        covered = current is not None and current_extension is None and points >= 2
        if extension == "0" and covered and ends_wire and abs(point[0] - current[0]) + abs(point[1] - current[1]) <= limit:
            tokens[index] = ""
            trimmed += 1
            continue
        current, current_extension = point, extension
        points += 1
    lines[start + 1:end] = "".join(tokens).split(" \n ")
    return "\n".join(lines), trimmed


def main():
    if len(sys.argv) != 4:
        print("usage: stream_gds.py DEF GDS TOP")
        sys.exit(2)
    def_path, gds_path, top_name = sys.argv[1:]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # Take the layer map and reader options from the platform's technology
    # Its LEF paths are relative to the DEF's folder, so the LEFs are named here in full.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.startswith("fakeram"))
    config.lef_files = lefs
    config.read_lef_with_def = False

    # Read each wire as one path
    # Split into two-point paths, a wire whose first or last segment is shorter than half its width
    # loses that end, which left 19 router patches on M2 out of the partition's GDS.
    config.joined_paths = True

    # Read the DEF, with the short wire ends dropped
    with open(def_path) as handle:
        text, trimmed = trim_short_ends(handle.read())
    trimmed_path = gds_path + ".def"
    with open(trimmed_path, "w") as handle:
        handle.write(text)
    print(f"stream: dropped {trimmed} short wire ends")
    layout = db.Layout()
    layout.read(trimmed_path, options)
    os.remove(trimmed_path)
    top = layout.cell(top_name)
    if top is None:
        print(f"stream: FAIL {def_path} has no cell {top_name}")
        sys.exit(1)
    print(f"stream: read {def_path} with {len(lefs)} LEF files")

    # Replace the cells' abstracts by their layout
    # Vias that the DEF defines stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    gds_dir = os.path.join(platform, "gds")
    for tag in ("L", "R", "SL"):
        path = os.path.join(gds_dir, f"asap7sc7p5t_28_{tag}_220121a.gds")
        layout.read(path)
        print(f"stream: merged {path}")

    # Keep only the design's own tree
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(top_name).copy_tree(top)

    # Check that every cell has its layout
    # The kit ships no layout for the fakeram macros, so they stay empty and count as black boxes.
    missing = [cell.name for cell in final.each_cell() if cell.is_empty() and not re.match(r"fakeram", cell.name)]
    empty_macros = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and re.match(r"fakeram", cell.name))
    if missing:
        print(f"stream: FAIL {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
        sys.exit(1)
    if empty_macros:
        print(f"stream: macros without layout in the kit, left empty: {' '.join(empty_macros)}")

    # Name the format, since the flow writes to a temporary name first
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    final.write(gds_path, options)
    print(f"stream: wrote {gds_path} with {final.cells()} cells")


if __name__ == "__main__":
    main()
