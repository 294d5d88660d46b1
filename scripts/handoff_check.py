import argparse
import hashlib
import os
import re
import subprocess
import sys

import klayout.db as db

# SEAL RING AND FILL
# Layer numbers of the kit's GDS map. The seal ring is flattened into the top cell, in the band
# between the die edge and the bond pads, and fill is drawn on datatype 22.
EDGE_SEAL = (39, 0)
DIE_AREA = (189, 4)
SEAL_LAYERS = {"Passiv": (9, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0),
               "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0)}
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
SEAL_BAND_UM = 60.0

# HAND-OFF VIEWS
# Each view with a text near its start, a text that must stand in its last kilobyte, so that a
# file cut short does not pass, and what it is written from.
VIEWS = {
    "ddic.gds": (None, None, "final.gds"),
    "ddic.lef": ("MACRO ddic", "END LIBRARY", "final.odb"),
    "ddic.v": ("module ddic", "endmodule", "final.odb"),
    "ddic_phys.v": ("module ddic", "endmodule", "final.odb"),
    "ddic_slow.lib": ('cell ("ddic")', "}", "final.odb with ddic_slow.spef, func mode"),
    "ddic_typ.lib": ('cell ("ddic")', "}", "final.odb with ddic_typ.spef, func mode"),
    "ddic_fast.lib": ('cell ("ddic")', "}", "final.odb with ddic_fast.spef, func mode"),
    "ddic_slow.spef": ('*DESIGN "ddic"', "*END", "final.odb"),
    "ddic_typ.spef": ('*DESIGN "ddic"', "*END", "final.odb"),
    "ddic_fast.spef": ('*DESIGN "ddic"', "*END", "final.odb"),
    "ddic_func.sdc": ("current_design ddic", "Design Rules", "final.odb, func mode"),
    "ddic_shift.sdc": ("current_design ddic", "Design Rules", "final.odb, shift mode"),
    "ddic_bist.sdc": ("current_design ddic", "Design Rules", "final.odb, bist mode"),
}
GDS_HEADER = b"\x00\x06\x00\x02"


def check_gds(path, design):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        print(f"FAIL {path}: no top cell {design}")
        return 1

    def shapes(pair):
        index = layout.find_layer(*pair)
        return db.Region() if index is None else db.Region(top.shapes(index))

    die = shapes(DIE_AREA)
    if die.count() != 1:
        print(f"FAIL {path}: no die area on {DIE_AREA[0]}/{DIE_AREA[1]}")
        return 1
    die_box = die.bbox()
    band = db.Region(die_box) - db.Region(die_box.enlarged(-int(SEAL_BAND_UM / layout.dbu)))
    failures = 0

    seal = shapes(EDGE_SEAL)
    inside = seal.count() and die_box.contains(seal.bbox().p1) and die_box.contains(seal.bbox().p2)
    print(f"seal ring EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}: {seal.count()} shapes")
    if not inside:
        print("FAIL seal ring: no EdgeSeal shape inside the die")
        failures += 1
    for name, pair in SEAL_LAYERS.items():
        count = (shapes(pair) & band).count()
        print(f"seal ring {name} {pair[0]}/{pair[1]}: {count} polygons within {SEAL_BAND_UM:g} um of the die edge")
        if count == 0:
            print(f"FAIL seal ring: nothing on {name}")
            failures += 1

    for name, number in FILL_LAYERS.items():
        fill = shapes((number, 22))
        density = 100.0 * fill.area() / die_box.area()
        print(f"fill {name} {number}/22: {fill.count()} shapes, {density:.1f}% of the die")
        if fill.count() == 0:
            print(f"FAIL fill: nothing on {name}")
            failures += 1

    print(f"gds: {path}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def liberty_figures(path):
    arcs = 0
    worst = (None, None)
    pin = None
    edge = False
    table = False
    with open(path) as text:
        for line in text:
            if re.match(r'\s*pin\("', line):
                pin = line.split('"')[1]
            elif re.match(r"\s*timing\(\)", line):
                arcs += 1
                edge = False
            elif "timing_type" in line:
                edge = line.split(":")[1].strip(" ;\n") in ("rising_edge", "falling_edge")
            elif re.match(r"\s*cell_(rise|fall)\(", line):
                table = edge
            elif table and "values(" in line:
                delay = max(float(value) for value in re.findall(r"-?\d+\.\d+", line))
                if worst[0] is None or delay > worst[0]:
                    worst = (delay, pin)
                table = False
    return arcs, worst


# The kit's reader parses each Liberty, so that a view that another tool would refuse fails here.
def liberty_reads(path, work):
    script = os.path.join(work, f"read_{os.path.basename(path)}.tcl")
    with open(script, "w") as text:
        text.write(f"read_liberty {path}\n")
        text.write("if {![llength [get_lib_cells -quiet */ddic]]} { error \"no cell ddic\" }\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr).strip()


# The timing model counts a clock port's driving cell into every arc, so the constraints that
# the models are written with (func) may give the clock ports an input transition only.
def driven_clock_ports(path):
    with open(path) as text:
        lines = text.read().replace("\\\n", " ").splitlines()
    clocks = set()
    for line in lines:
        if line.startswith("create_clock"):
            clocks.update(re.findall(r"get_ports \{?([^\s}\]]+)", line))
    found = []
    for line in lines:
        if line.startswith("set_driving_cell"):
            found += [port for port in re.findall(r"get_ports \{?([^\s}\]]+)", line) if port in clocks]
    return found


def check_views(folder, source, manifest, work):
    os.makedirs(work, exist_ok=True)
    failures = 0
    rows = []
    for name, (opening, closing, origin) in VIEWS.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"FAIL {name}: missing")
            failures += 1
            continue
        size = os.path.getsize(path)
        if size == 0:
            print(f"FAIL {name}: empty")
            failures += 1
            continue
        with open(path, "rb") as stream:
            head = stream.read(1 << 16)
            stream.seek(max(0, size - 1024))
            tail = stream.read()
        if opening is None:
            good = head.startswith(GDS_HEADER)
        else:
            good = opening.encode() in head and closing.encode() in tail
        if not good:
            print(f"FAIL {name}: not a whole {name.rsplit('.', 1)[1]} view")
            failures += 1
            continue
        if name.endswith(".lib"):
            reads, log = liberty_reads(path, work)
            if not reads:
                print(f"FAIL {name}: the Liberty reader refuses it\n{log}")
                failures += 1
                continue
            arcs, (delay, pin) = liberty_figures(path)
            print(f"{name}: {arcs} timing arcs, worst clock to output {delay:.3f} ns at the largest load ({pin})")
        if name == "ddic_func.sdc":
            ports = driven_clock_ports(path)
            if ports:
                print(f"FAIL {name}: driving cell on clock port {', '.join(ports)}")
                failures += 1
                continue
        rows.append((name, size, sha256(path), origin))

    sources = []
    for name in ("final.odb", "final.gds"):
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            print(f"FAIL source {path}: missing")
            failures += 1
            continue
        sources.append((name, os.path.abspath(path), sha256(path)))

    if failures:
        if os.path.exists(manifest):
            os.remove(manifest)
        print(f"views: {failures} of {len(VIEWS)} views or sources fail, no manifest")
        return 1

    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    with open(manifest + ".tmp", "w") as text:
        text.write(f"ddic hand-off views, written by make handoff at commit {commit}\n\n")
        for name, path, digest in sources:
            text.write(f"source {name:<10} {digest}  {path}\n")
        text.write(f"\n{'view':<16} {'bytes':>11}  {'sha256':<64}  from\n")
        for name, size, digest, origin in rows:
            text.write(f"{name:<16} {size:>11}  {digest}  {origin}\n")
    os.replace(manifest + ".tmp", manifest)
    print(f"views: {len(rows)} views, manifest {manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("gds_file")
    gds.add_argument("--design", default="ddic")
    views = commands.add_parser("views")
    views.add_argument("folder")
    views.add_argument("--source", required=True)
    views.add_argument("--manifest", required=True)
    views.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.command == "gds":
        return check_gds(arguments.gds_file, arguments.design)
    return check_views(arguments.folder, arguments.source, arguments.manifest, arguments.work)


if __name__ == "__main__":
    sys.exit(main())
