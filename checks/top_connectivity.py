import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from gatesim import PLATFORM, CannotRun, main_guard, need, verdict

NAME = "top_connectivity"
METALS = [f"M{number}" for number in range(1, 10)]
CUTS = [f"V{number}" for number in range(1, 9)]
TRACED = METALS + CUTS
SUPPLY_TYPES = {"POWER", "GROUND"}
TIMEOUT = 1800
MEMORY_LIMIT_GB = 8.0
LISTED_TERMINALS = 6

# ODB orientations as KLayout rotations and mirror flags
ORIENTATIONS = {"R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
                "MX": (0, True), "MYR90": (1, True), "MY": (2, True), "MXR90": (3, True)}

DATABASE_DUMP = r'''
import sys
import odb

output, database, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
db = odb.dbDatabase.create()
if database.endswith(".def"):
    for path in lefs:
        odb.read_lef(db, path)
    if db.getTech() is None:
        sys.exit("the LEFs define no technology")
    if odb.read_def(db.getTech(), database) is None:
        sys.exit(f"cannot read DEF {database}")
elif odb.read_db(db, database) is None:
    sys.exit(f"cannot read database {database}")
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"{database} holds no block")
block = chip.getBlock()
with open(output, "w") as stream:
    write = lambda *fields: stream.write("\t".join(str(field) for field in fields) + "\n")
    write("UNITS", block.getDbUnitsPerMicron())
    write("BLOCK", block.getName())
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, master in sorted(masters.items()):
        write("MASTER", name, master.getWidth(), master.getHeight())
    for net in block.getNets():
        write("NET", net.getName(), net.getSigType())
    for inst in block.getInsts():
        transform = inst.getTransform()
        offset = transform.getOffset()
        write("INST", inst.getName(), inst.getMaster().getName(), transform.getOrient(), offset[0], offset[1],
              inst.getPlacementStatus())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            write("TERM", iterm.getMTerm().getName(), net.getName() if net else "")
    for bterm in block.getBTerms():
        net = bterm.getNet()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                write("BPIN", bterm.getName(), net.getName() if net else "", layer.getName() if layer else "-",
                      box.xMin(), box.yMin(), box.xMax(), box.yMax())
    write("END")
'''


# LAYER MAP
def read_layer_map(path):
    text = need(path, "layer map").read_text()
    found = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not found:
        raise CannotRun(f"{path} has no LEF/DEF layer map")
    layers = {name: (int(number), int(datatype))
              for name, number, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", found[1])}
    missing = [name for name in TRACED if name not in layers]
    if missing:
        raise CannotRun(f"{path} maps no {', '.join(missing)}")
    return layers


# LEF
def lef_tokens(path):
    text = need(path, "LEF").read_text(errors="replace")
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not token.startswith("#")]


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_port(tokens, index, path, macro, pin):
    shapes = []
    layer = None
    while tokens[index] != "END":
        keyword = tokens[index]
        end = skip_statement(tokens, index)
        fields = tokens[index + 1:end - 1]
        if keyword == "LAYER":
            layer = fields[0]
        elif keyword in ("RECT", "POLYGON"):
            if fields[0] == "MASK":
                fields = fields[2:]
            if fields[0] == "ITERATE":
                raise CannotRun(f"{path}: {macro}/{pin} has an ITERATE shape, which is not read")
            numbers = [float(field) for field in fields]
            if keyword == "RECT":
                x1, y1, x2, y2 = numbers
                numbers = [x1, y1, x2, y1, x2, y2, x1, y2]
            shapes.append((layer, list(zip(numbers[0::2], numbers[1::2]))))
        elif keyword in ("PATH", "VIA"):
            raise CannotRun(f"{path}: {macro}/{pin} has a {keyword} in its port, which is not read")
        index = end
    return index + 1, shapes


def read_macro(tokens, index, path, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "PIN":
            pin = tokens[index + 1]
            index += 2
            shapes = []
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index] == "PORT":
                    index, port = read_port(tokens, index + 1, path, name, pin)
                    shapes += port
                else:
                    index = skip_statement(tokens, index)
            macro["pins"][pin] = shapes
            index += 2
        elif keyword in ("OBS", "DENSITY"):
            index += 1
            while tokens[index] != "END":
                index = skip_statement(tokens, index)
            index += 1
        elif keyword == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = skip_statement(tokens, index)
        elif keyword == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
            index = skip_statement(tokens, index)
        else:
            index = skip_statement(tokens, index)
    return index + 2, macro


def read_lefs(paths):
    macros, layer_types, sources = {}, {}, {}
    blocks = {"VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        try:
            while index < len(tokens):
                keyword = tokens[index]
                if keyword == "MACRO":
                    name = tokens[index + 1]
                    index, macro = read_macro(tokens, index + 2, path, name)
                    if name in macros and macros[name] != macro:
                        raise CannotRun(f"macro {name} differs between {sources[name]} and {path}")
                    macros[name], sources[name] = macro, path
                elif keyword == "LAYER":
                    name = tokens[index + 1]
                    end = skip_block(tokens, index + 2, name)
                    body = tokens[index + 2:end]
                    if "TYPE" in body:
                        layer_types[name] = body[body.index("TYPE") + 1]
                    index = end
                elif keyword in blocks:
                    index = skip_block(tokens, index + 2, tokens[index + 1])
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
                    index = skip_block(tokens, index + 1, keyword)
                elif keyword == "END":
                    index += 2
                else:
                    index = skip_statement(tokens, index)
        except (IndexError, ValueError) as error:
            raise CannotRun(f"cannot parse {path} near token {index}: {type(error).__name__} {error}")
    return macros, layer_types


# DATABASE
def dump_database(arguments, work):
    script = work / "database_dump.py"
    script.write_text(DATABASE_DUMP)
    output = work / "database.tsv"
    output.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_splash", "-no_init", str(script), str(output),
               str(Path(arguments.database).resolve())] + [str(Path(path).resolve()) for path in arguments.lef]
    seconds, peak = run_limited(command, work / "database.log", arguments.timeout, arguments.memory_limit)
    text = output.read_text() if output.is_file() else ""
    if not text.endswith("END\n"):
        raise CannotRun(f"the database dump of {arguments.database} is missing or cut short; see {work}/database.log")
    return seconds, peak


def read_database(path):
    database = {"masters": {}, "nets": {}, "insts": [], "bpins": []}
    inst = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "TERM":
            inst["terms"][fields[1]] = fields[2]
        elif kind == "INST":
            inst = {"name": fields[1], "master": fields[2], "orient": fields[3], "x": int(fields[4]),
                    "y": int(fields[5]), "status": fields[6], "terms": {}}
            database["insts"].append(inst)
        elif kind == "NET":
            database["nets"][fields[1]] = fields[2]
        elif kind == "BPIN":
            database["bpins"].append((fields[1], fields[2], fields[3], *map(int, fields[4:8])))
        elif kind == "MASTER":
            database["masters"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif kind == "UNITS":
            database["units"] = int(fields[1])
        elif kind == "BLOCK":
            database["block"] = fields[1]
        elif kind != "END":
            raise CannotRun(f"{path}: unparsed line {line.strip()[:80]}")
    return database


# RUNNING UNDER LIMITS
def run_limited(command, log, timeout, memory_limit):
    """Runs a stage with its output in log; returns seconds and peak resident GB."""
    start = time.monotonic()
    limit_kb = memory_limit * 1024 * 1024
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=stream)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        peak_kb = 0
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                peak_kb = max(peak_kb, usage.ru_maxrss)
                break
            try:
                for line in open(f"/proc/{process.pid}/status"):
                    if line.startswith("VmRSS:"):
                        peak_kb = max(peak_kb, int(line.split()[1]))
            except OSError:
                pass
            if peak_kb > limit_kb or time.monotonic() - start > timeout:
                process.kill()
                os.wait4(process.pid, 0)
                reason = f"grew past {memory_limit:g} GB" if peak_kb > limit_kb else f"timed out after {timeout} s"
                raise CannotRun(f"{Path(command[1]).name if command[0].endswith('python3') else command[0]} "
                                f"{reason}; see {log}")
            time.sleep(0.5)
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        if lines and lines[-1].startswith("cannot run: "):
            raise CannotRun(f"{lines[-1][len('cannot run: '):]} (see {log})")
        errors = [line.strip() for line in lines if line.startswith("[ERROR") or "what():" in line]
        tail = " | ".join(errors[:2] or lines[-4:])
        raise CannotRun(f"{Path(command[0]).name} exited with {code}; see {log}: {tail}")
    return seconds, peak_kb / 1024 / 1024


# TRACE
def trace(arguments):
    import klayout.db as db

    work = Path(arguments.work)
    layers = read_layer_map(arguments.layer_map)
    macros, layer_types = read_lefs(arguments.lef)
    database = read_database(work / "database.tsv")
    top_name = arguments.top or database["block"]
    notes = []

    # TECHNOLOGY
    for name in TRACED:
        expected = "ROUTING" if name in METALS else "CUT"
        if layer_types.get(name) != expected:
            raise CannotRun(f"the LEFs define {name} as {layer_types.get(name)}, not {expected}")

    # LIBRARY CELLS
    for master, (width, height) in database["masters"].items():
        if master not in macros:
            users = [inst["name"] for inst in database["insts"] if inst["master"] == master]
            raise CannotRun(f"instance {users[0]} of {master} has no LEF among the {len(arguments.lef)} given")
        macro = macros[master]
        if macro["origin"] != (0.0, 0.0):
            raise CannotRun(f"{master} has LEF ORIGIN {macro['origin']}, which is not handled")
        size = macro["size"]
        units = database["units"]
        if size is None or round(size[0] * units) != width or round(size[1] * units) != height:
            raise CannotRun(f"{master} is {width / units} by {height / units} um in the database "
                            f"but {size} in its LEF")
        for pin, shapes in macro["pins"].items():
            for layer, _ in shapes:
                if layer not in TRACED:
                    raise CannotRun(f"pin {master}/{pin} has a shape on {layer}, which is not traced")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{arguments.gds} has no cell {top_name}")
    scale = database["units"] * layout.dbu
    scale = round(1 / scale) if abs(1 / scale - round(1 / scale)) < 1e-9 else None
    if not scale:
        raise CannotRun(f"database units {database['units']} per um do not divide into the GDS unit {layout.dbu} um")
    units = round(1 / layout.dbu)
    by_number = {value: name for name, value in layers.items()}
    index_of = {}
    for name in TRACED:
        index_of[name] = layout.find_layer(*layers[name])
        if index_of[name] is None:
            index_of[name] = layout.insert_layer(db.LayerInfo(*layers[name]))

    # PLACED INSTANCES
    # Every database instance must be placed in the GDS with the same cell and
    # transformation, since its pins are taken from the database placement.
    def placement(inst):
        rotation, mirror = ORIENTATIONS[inst["orient"]]
        return db.Trans(rotation, mirror, inst["x"] * scale, inst["y"] * scale)

    wanted = Counter()
    for inst in database["insts"]:
        if inst["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            raise CannotRun(f"instance {inst['name']} is {inst['status']}")
        if inst["orient"] not in ORIENTATIONS:
            raise CannotRun(f"instance {inst['name']} has orientation {inst['orient']}")
        wanted[(inst["master"], placement(inst).to_s())] += 1
    found = Counter()
    boxes = []
    traced_cells = set()
    for gds_inst in top.each_inst():
        name = gds_inst.cell.name
        transforms = list(gds_inst.cell_inst.each_trans()) if gds_inst.is_regular_array() else [gds_inst.trans]
        if name in database["masters"]:
            if gds_inst.is_complex():
                raise CannotRun(f"{name} is placed with a magnification or odd angle in {top_name}")
            for transform in transforms:
                found[(name, transform.to_s())] += 1
            boxes.append(gds_inst)
        else:
            traced_cells.add(gds_inst.cell_index)
    missing = wanted - found
    extra = found - wanted
    if missing or extra:
        sample = ", ".join(f"{master} at {where}" for master, where in list((missing or extra).keys())[:3])
        raise CannotRun(f"the GDS and the database differ: {sum(missing.values())} database instances without a "
                        f"GDS placement, {sum(extra.values())} GDS placements without a database instance ({sample})")

    cells = set()
    for index in traced_cells:
        cells.add(index)
        cells.update(layout.cell(index).called_cells())
    for index in cells:
        if layout.cell(index).name in database["masters"]:
            raise CannotRun(f"{layout.cell(index).name} is placed inside another cell of {top_name}")

    # LAYERS
    untraced = Counter()
    for index in cells | {top.cell_index()}:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            count = cell.shapes(layer).size()
            if not count:
                continue
            info = layout.get_info(layer)
            name = by_number.get((info.layer, info.datatype))
            if name is None:
                raise CannotRun(f"cell {cell.name} has shapes on layer {info.layer}/{info.datatype}, "
                                f"which the layer map does not name")
            if name not in TRACED:
                untraced[name] += count

    box_cells = {gds_inst.cell_index for gds_inst in boxes}
    for gds_inst in boxes:
        gds_inst.delete()
    for index in box_cells:
        layout.prune_cell(index, -1)

    # VIA ARRAYS
    # A via cell whose cuts all lie inside one enclosure below and one above
    # keeps a single cut, which joins the same two shapes. The grid's via
    # arrays otherwise make up more than half of the top's shapes.
    reduced = 0
    for index in cells:
        cell = layout.cell(index)
        for number, cut in enumerate(CUTS):
            cuts = cell.shapes(index_of[cut])
            if cuts.size() < 2:
                continue
            region = db.Region(cuts)
            enclosures = [db.Region(cell.shapes(index_of[METALS[number + step]])).merged() for step in (0, 1)]
            if all(enclosure.count() == 1 and (region - enclosure).is_empty() for enclosure in enclosures):
                kept = next(iter(cuts.each())).polygon
                reduced += 1
                cuts.clear()
                cuts.insert(kept)
    notes.append(f"{reduced} via cells traced with one cut")

    # PIN SHAPES
    # Each pin is drawn flat where its instance places it, so that the traced
    # metal meets it on the same layer. A marker at one point inside each
    # merged pin shape ties the pin to the piece that it lies in.
    pin_polygons, probes = {}, {}
    for master in database["masters"]:
        pin_polygons[master], probes[master] = {}, {}
        for pin, shapes in macros[master]["pins"].items():
            polygons = [(layer, db.Polygon([db.Point(round(x * units), round(y * units)) for x, y in points]))
                        for layer, points in shapes]
            by_layer = defaultdict(db.Region)
            for layer, polygon in polygons:
                by_layer[layer].insert(polygon)
            points = []
            for layer, region in by_layer.items():
                for polygon in region.merged().each():
                    corners = list(polygon.decompose_trapezoids()[0].each_point())
                    points.append((layer, db.Point(sum(point.x for point in corners) // len(corners),
                                                   sum(point.y for point in corners) // len(corners))))
            pin_polygons[master][pin], probes[master][pin] = polygons, points

    regions = {name: db.Region(top.begin_shapes_rec(index_of[name])) for name in TRACED}
    if all(region.is_empty() for region in regions.values()):
        raise CannotRun(f"{top_name} in {arguments.gds} has no shapes on M1 to M9 or V1 to V8")
    terminals = []
    for number, inst in enumerate(database["insts"]):
        transform = placement(inst)
        for pin in inst["terms"]:
            if pin not in pin_polygons[inst["master"]]:
                raise CannotRun(f"{inst['name']}/{pin} has no pin in the LEF of {inst['master']}")
        for pin, polygons in pin_polygons[inst["master"]].items():
            net = inst["terms"].get(pin, "")
            label = f"{inst['name']}/{pin}"
            if not polygons:
                if net:
                    raise CannotRun(f"{label} is on net {net} but has no shape in its LEF")
                continue
            for layer, polygon in polygons:
                regions[layer].insert(polygon.transformed(transform))
            terminals.append({"net": net, "label": label, "inst": number, "pin": pin,
                              "points": [(layer, transform * point) for layer, point in probes[inst["master"]][pin]]})
    ports = {}
    for bterm, net, layer, x1, y1, x2, y2 in database["bpins"]:
        if layer not in TRACED:
            raise CannotRun(f"port {bterm} has a shape on {layer}, which is not traced")
        box = db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale)
        if bterm not in ports:
            ports[bterm] = {"net": net, "label": f"port {bterm}", "inst": None, "pin": bterm, "points": [],
                            "polygons": []}
            terminals.append(ports[bterm])
        ports[bterm]["points"].append((layer, box.center()))
        ports[bterm]["polygons"].append((layer, db.Polygon(box)))
        regions[layer].insert(box)
    markers = {name: db.Region() for name in TRACED}
    marked = defaultdict(list)
    for number, terminal in enumerate(terminals):
        for layer, point in terminal["points"]:
            markers[layer].insert(db.Box(point.x, point.y, point.x + 1, point.y + 1))
            marked[(layer, point.x, point.y)].append(number)
    stamp(notes, f"{len(terminals)} terminals placed")

    # CONNECTIVITY
    # Every shape is flattened into one layer per mask and joined by overlap:
    # each metal to itself and to the cuts above and below it.
    netlist = db.LayoutToNetlist(top_name, layout.dbu)
    for name in TRACED:
        netlist.register(regions[name], name)
        netlist.register(markers[name], f"{name}.MARKER")
        netlist.connect(regions[name])
        netlist.connect(markers[name], regions[name])
    for number, cut in enumerate(CUTS):
        netlist.connect(regions[METALS[number]], regions[cut])
        netlist.connect(regions[cut], regions[METALS[number + 1]])
    shape_count = sum(region.count() for region in regions.values())
    stamp(notes, f"{shape_count} shapes flattened")
    netlist.extract_netlist()
    circuit = netlist.netlist().circuit_by_name(top_name)
    if circuit is None:
        raise CannotRun(f"the extraction made no circuit {top_name}")
    stamp(notes, "pieces traced")

    # TERMINALS TO PIECES
    parent = {}

    def find(node):
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while node != root:
            parent[node], node = root, parent.get(node, node)
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    marker_layers = [name for name in TRACED if not markers[name].is_empty()]
    piece_count = touched = 0
    reached = set()
    for piece in circuit.each_net():
        piece_count += 1
        hit = False
        for name in marker_layers:
            for polygon in netlist.shapes_of_net(piece, markers[name], False).each():
                box = polygon.bbox()
                for x in range(box.left, box.right):
                    for y in range(box.bottom, box.top):
                        for number in marked.get((name, x, y), ()):
                            join(("terminal", number), ("piece", piece.cluster_id))
                            reached.add((name, x, y))
                            hit = True
        touched += hit
    if len(reached) != len(marked):
        missing = next(key for key in marked if key not in reached)
        raise CannotRun(f"{len(marked) - len(reached)} pin markers reached no piece, the first of "
                        f"{terminals[marked[missing][0]]['label']}")
    stamp(notes, f"{piece_count} pieces tied to their terminals")
    netlist._destroy()
    del netlist, regions, markers, circuit

    # OPENS
    def where(number):
        terminal = terminals[number]
        layer, point = terminal["points"][0]
        return f"{plain(terminal['label'])} ({layer} at {point.x / units:.3f} {point.y / units:.3f})"

    groups_of_net = defaultdict(lambda: defaultdict(list))
    nets_of_group = defaultdict(set)
    unconnected = defaultdict(list)
    for number, terminal in enumerate(terminals):
        root = find(("terminal", number))
        if terminal["net"]:
            groups_of_net[terminal["net"]][root].append(number)
            nets_of_group[root].add(terminal["net"])
        else:
            unconnected[root].append(number)
    opens = []
    for net, groups in groups_of_net.items():
        if len(groups) > 1:
            pieces = sorted((sorted(group, key=lambda number: terminals[number]["label"]) for group in groups.values()),
                            key=lambda piece: (-len(piece), terminals[piece[0]]["label"]))
            opens.append({"net": plain(net), "type": database["nets"].get(net, "?"),
                          "pieces": [[where(number) for number in piece[:LISTED_TERMINALS]]
                                     + ([f"and {len(piece) - LISTED_TERMINALS} more"]
                                        if len(piece) > LISTED_TERMINALS else []) for piece in pieces],
                          "sizes": [len(piece) for piece in pieces]})
    opens.sort(key=lambda item: item["net"])

    # SHORTS
    short_groups = [root for root, nets in nets_of_group.items() if len(nets) > 1]
    size_of = {net: sum(len(group) for group in groups.values()) for net, groups in groups_of_net.items()}
    supplies = {net for net, kind in database["nets"].items() if kind in SUPPLY_TYPES}
    searched = {}
    for root in short_groups:
        nets = nets_of_group[root]
        largest = max(nets, key=lambda net: (size_of[net], net))
        searched[root] = {plain(net) for net in (nets - supplies if nets & supplies else nets - {largest})}
    searcher = JunctionSearch(layout, top, index_of, units, database, terminals, pin_polygons, placement,
                              set().union(*searched.values()) if searched else set())
    stamp(notes, "short search indexed")
    shorts = []
    for root in short_groups:
        nets = {plain(net) for net in nets_of_group[root]}
        junctions = searcher.search(nets, searched[root])
        for first, second in sorted((plain(first), plain(second)) for first in nets_of_group[root] & supplies
                                    for second in nets_of_group[root] & supplies if first < second):
            stamp(notes, f"{len(nets)} nets searched from {len(searched[root])}")
            junctions += searcher.supply_junctions(first, second)
            stamp(notes, f"{first} against {second} searched")
        located = {net for junction in junctions for net in junction["nets"]}
        shorts.append({"nets": sorted(nets), "junctions": junctions, "unlocated": sorted(nets - located)})
    shorts.sort(key=lambda item: (-len(item["nets"]), item["nets"]))
    pairs = sorted({tuple(junction["nets"]) for item in shorts for junction in item["junctions"]})
    strays = [{"nets": sorted(plain(net) for net in nets_of_group[root]), "pins": [where(number) for number in numbers]}
              for root, numbers in unconnected.items() if root in nets_of_group]
    stamp(notes, f"{len(shorts)} shorts located")

    checked = sum(1 for net, size in size_of.items() if size > 1)
    if not checked:
        raise CannotRun(f"{top_name} has no net with two or more terminals")
    result = {"top": top_name, "gds": str(arguments.gds), "database": str(arguments.database),
              "instances": len(database["insts"]), "terminals": len(terminals), "shapes": shape_count,
              "pieces": piece_count, "floating_pieces": piece_count - touched, "nets": len(database["nets"]),
              "checked_nets": checked, "opens": opens, "shorts": shorts, "short_pairs": pairs,
              "strays": strays, "untraced": dict(untraced), "notes": notes}
    (work / "result.json").write_text(json.dumps(result, indent=1))
    return 0


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def plain(name):
    return name.replace("\\", "")


def stamp(notes, text):
    resident = next((int(line.split()[1]) for line in open("/proc/self/status") if line.startswith("VmRSS:")), 0)
    notes.append(f"{time.process_time():7.1f} s cpu {resident / 1048576:5.2f} GB  {text}")
    print(notes[-1], flush=True)


# SHORT LOCATIONS
# The GDS carries each wire's net name as a property, which places a short
# where shapes of two nets touch. The vias carry no name, so a via takes the
# names of the wires and pins that its metal touches. The search starts from
# the signal nets of a short, or from all but its largest net where it joins
# no supply, since every junction has such a net on one side. Supply against
# supply is found with whole-layer operations, because the grid is too large
# to walk shape by shape.
class JunctionSearch:
    def __init__(self, layout, top, index_of, units, database, terminals, pin_polygons, placement, searched):
        import klayout.db as db

        self.db, self.layout, self.top, self.index_of, self.units = db, layout, top, index_of, units
        self.database, self.pin_polygons, self.placement = database, pin_polygons, placement
        self.metal_of = {index_of[name]: name for name in METALS}
        self.cut_of = {index_of[name]: name for name in CUTS}
        self.net_of_prop = {}
        self.terminals_of_net = defaultdict(list)
        self.pins = layout.create_cell(f"{NAME}_pins")
        tags = {}
        for terminal in terminals:
            net = plain(terminal["net"] or terminal["label"])
            if net not in tags:
                tags[net] = layout.properties_id([[1, net]])
            for layer, polygon in self.terminal_polygons(terminal):
                self.pins.shapes(layer).insert(polygon, tags[net])
            if terminal["net"]:
                self.terminals_of_net[net].append(terminal)
        self.wires_of_net = defaultdict(list)
        for layer in self.metal_of:
            for shape in top.shapes(layer).each():
                net = self.net_of(shape.prop_id)
                if net in searched:
                    self.wires_of_net[net].append((layer, shape.polygon))
        self.via_nets, self.via_junctions, self.via_shapes = {}, {}, {}

    def net_of(self, prop_id):
        if prop_id not in self.net_of_prop:
            name = dict(self.layout.properties(prop_id)).get(1) if prop_id else None
            self.net_of_prop[prop_id] = plain(name) if name else None
        return self.net_of_prop[prop_id]

    def terminal_polygons(self, terminal):
        if terminal["inst"] is None:
            return [(self.index_of[layer], polygon) for layer, polygon in terminal["polygons"]]
        inst = self.database["insts"][terminal["inst"]]
        transform = self.placement(inst)
        return [(self.index_of[layer], polygon.transformed(transform))
                for layer, polygon in self.pin_polygons[inst["master"]][terminal["pin"]]]

    def touching(self, layer, polygon):
        """Nets of the wires and pins on a layer that touch a polygon, each with a point where they meet."""
        nets = {}
        box = polygon.bbox()
        for shapes in (self.top.shapes(layer), self.pins.shapes(layer)):
            for shape in shapes.each_touching(box):
                net = self.net_of(shape.prop_id)
                if net and net not in nets and shape.polygon.touches(polygon):
                    nets[net] = (shape.bbox() & box).center()
        return nets

    def via_metal(self, via, layer):
        if via.cell_index not in self.via_shapes:
            shapes = defaultdict(list)
            for index in list(self.metal_of) + list(self.cut_of):
                for shape in via.cell.shapes(index).each():
                    shapes[index].append(shape.polygon)
            self.via_shapes[via.cell_index] = shapes
        return [polygon.transformed(via.trans) for polygon in self.via_shapes[via.cell_index].get(layer, ())]

    def meets(self, via, layer, polygon):
        return any(metal.touches(polygon) for metal in self.via_metal(via, layer))

    def own_nets(self, via):
        """Nets of the wires and pins that a via's metal touches."""
        key = (via.cell_index, via.trans)
        if key not in self.via_nets:
            nets = set()
            for layer in self.metal_of:
                for polygon in self.via_metal(via, layer):
                    nets |= set(self.touching(layer, polygon))
            self.via_nets[key] = nets
        return self.via_nets[key]

    def nets_of_via(self, via):
        """Nets of a via and of the vias whose metal touches its own, since two vias of different nets
        can short through their enclosures alone, with the via's cut."""
        key = (via.cell_index, via.trans)
        if key not in self.via_junctions:
            nets = set(self.own_nets(via))
            for layer in self.metal_of:
                for polygon in self.via_metal(via, layer):
                    for other in self.top.each_touching_inst(polygon.bbox()):
                        if (other.cell_index, other.trans) != key and self.meets(other, layer, polygon):
                            nets |= self.own_nets(other)
            cut = None
            for layer, name in self.cut_of.items():
                for polygon in self.via_metal(via, layer)[:1]:
                    cut = (name, polygon.bbox().center())
            self.via_junctions[key] = (nets, cut)
        return self.via_junctions[key]

    def junction(self, found, nets, layer, point):
        key = (tuple(sorted(nets)), layer)
        if key not in found:
            found[key] = {"nets": list(key[0]), "layer": layer, "x": point.x / self.units,
                          "y": point.y / self.units}

    def search(self, nets, searched):
        found = {}
        for net in sorted(searched):
            seeds = list(self.wires_of_net.get(net, []))
            for terminal in self.terminals_of_net[net]:
                seeds += self.terminal_polygons(terminal)
            for layer, polygon in seeds:
                if layer not in self.metal_of:
                    continue
                for other, point in self.touching(layer, polygon).items():
                    if other in nets and other != net:
                        self.junction(found, (net, other), self.metal_of[layer], point)
                for via in self.top.each_touching_inst(polygon.bbox()):
                    if not self.meets(via, layer, polygon):
                        continue
                    via_nets, cut = self.nets_of_via(via)
                    if cut:
                        for other in via_nets:
                            if other in nets and other != net:
                                self.junction(found, (net, other), cut[0], cut[1])
        return sorted(found.values(), key=lambda junction: (junction["nets"], junction["layer"]))

    def supply_junctions(self, first, second):
        db = self.db
        metal = {}
        for layer in self.metal_of:
            metal[(first, layer)], metal[(second, layer)] = db.Region(), db.Region()
            for container in (self.top.shapes(layer), self.pins.shapes(layer)):
                for shape in container.each():
                    net = self.net_of(shape.prop_id)
                    if net == first or net == second:
                        metal[(net, layer)].insert(shape.polygon)
        found = {}
        for layer, name in self.metal_of.items():
            for polygon in (metal[(first, layer)] & metal[(second, layer)]).each():
                self.junction(found, (first, second), name, polygon.bbox().center())

        # A via joins the two nets where its metal meets one net below and
        # the other above, or both on one layer. Each via shape is taken on
        # its own, so a chain of touching vias is not followed here.
        vias, reach = {}, {}
        for layer in list(self.metal_of) + list(self.cut_of):
            iterator = self.top.begin_shapes_rec(layer)
            iterator.min_depth = 1
            vias[layer] = db.Region(iterator)
            vias[layer].merged_semantics = False
        for (net, layer), region in metal.items():
            region.merged_semantics = False
            reach[(net, layer)] = vias[layer].interacting(region)
            reach[(net, layer)].merged_semantics = False
        for number, cut in enumerate(CUTS):
            below, above = self.index_of[METALS[number]], self.index_of[METALS[number + 1]]
            cuts = vias[self.index_of[cut]]
            joined = db.Region()
            for low, high in ((first, second), (second, first)):
                joined += cuts.interacting(reach[(low, below)]).interacting(reach[(high, above)])
            for polygon in joined.each():
                self.junction(found, (first, second), cut, polygon.bbox().center())
        for layer, name in self.metal_of.items():
            for polygon in reach[(first, layer)].interacting(metal[(second, layer)]).each():
                self.junction(found, (first, second), name, polygon.bbox().center())
        return sorted(found.values(), key=lambda junction: junction["layer"])


# REPORT
def report(result):
    lines = [f"Connectivity of {result['top']} traced in {result['gds']}",
             f"against {result['database']}: a stand-in for the LVS opens and shorts, not sign-off.", ""]
    lines += [f"instances (black boxes)   {result['instances']}",
              f"terminals                 {result['terminals']}",
              f"shapes traced             {result['shapes']}",
              f"pieces traced             {result['pieces']} ({result['floating_pieces']} touch no terminal)",
              f"nets in the database      {result['nets']} ({result['checked_nets']} with two or more terminals)",
              f"open nets                 {len(result['opens'])}",
              f"shorts (joined pieces)    {len(result['shorts'])}",
              f"short net pairs located   {len(result['short_pairs'])}",
              f"wires on unconnected pins {len(result['strays'])}"]
    lines += [f"not traced                {name} {count}" for name, count in sorted(result["untraced"].items())]
    lines += ["", "OPENS"]
    for item in result["opens"]:
        lines.append(f"{item['net']} ({item['type'].lower()}): {len(item['pieces'])} pieces")
        for number, piece in enumerate(item["pieces"], 1):
            lines.append(f"  piece {number} ({count(item['sizes'][number - 1], 'terminal')}): " + ", ".join(piece))
    lines += ["", "SHORTS"]
    for item in result["shorts"]:
        lines.append(f"{len(item['nets'])} nets joined: " + " ".join(item["nets"]))
        for junction in item["junctions"]:
            lines.append(f"  {junction['nets'][0]} and {junction['nets'][1]} on {junction['layer']} at "
                         f"{junction['x']:.3f} {junction['y']:.3f} um")
        if item["unlocated"]:
            lines.append("  not located: " + " ".join(item["unlocated"]))
    lines += ["", "WIRES ON UNCONNECTED PINS"]
    for item in result["strays"]:
        lines.append(" ".join(item["nets"]) + ": " + ", ".join(item["pins"]))
    return "\n".join(lines)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Trace a level's GDS for opens and shorts against its database.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--database", required=True, help="7_final.odb, or a DEF written from it")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer-map", default=str(PLATFORM / "KLayout/asap7.lyt"))
    parser.add_argument("--top", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=TIMEOUT)
    parser.add_argument("--memory-limit", type=float, default=MEMORY_LIMIT_GB)
    parser.add_argument("--stage", default="check", choices=["check", "trace"])
    arguments = parser.parse_args()
    if arguments.stage == "trace":
        try:
            sys.exit(trace(arguments))
        except CannotRun as error:
            print(f"cannot run: {error}")
        except Exception as error:
            print(f"cannot run: {type(error).__name__}: {error}")
        sys.exit(2)

    def body():
        need(arguments.gds, "GDS")
        need(arguments.database, "database")
        for path in arguments.lef:
            need(path, "LEF")
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        (work / "result.json").unlink(missing_ok=True)
        dump_seconds, dump_peak = dump_database(arguments, work)
        command = [sys.executable, str(Path(__file__).resolve())] + sys.argv[1:] + ["--stage", "trace"]
        trace_seconds, trace_peak = run_limited(command, work / "trace.log", arguments.timeout,
                                                arguments.memory_limit)
        result = json.loads((work / "result.json").read_text())
        text = report(result)
        text += (f"\n\ndatabase read in {dump_seconds:.0f} s (peak {dump_peak:.2f} GB), "
                 f"traced in {trace_seconds:.0f} s (peak {trace_peak:.2f} GB)")
        (work / f"{NAME}.rpt").write_text(text + "\n")
        print(text)
        opens, shorts = len(result["opens"]), len(result["shorts"])
        passed = not opens and not shorts and not result["strays"]
        return verdict(NAME, passed, f"{result['top']}: {count(opens, 'open net')}, {count(shorts, 'short')} "
                                     f"({count(len(result['short_pairs']), 'net pair')} located), "
                                     f"{count(len(result['strays']), 'wire')} on unconnected pins, of "
                                     f"{result['checked_nets']} nets with two or more terminals; a stand-in, "
                                     f"not sign-off")

    main_guard(NAME, body)


if __name__ == "__main__":
    main()
