import argparse
import csv
import gzip
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import tomllib
from collections import Counter, defaultdict
from pathlib import Path
from string import Template

from gatesim import PLATFORM, ROOT, CannotRun, main_guard, need, run, verdict

NAME = "grid_note"
RAILS = ["VDD", "VSS"]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
PEAK_FACTOR = 1.25
LIMIT_PCT = 3.0
ESTIMATE_ACTIVITY = 0.5
IDEAL_FACTOR = 1e-3
TEMPLATE = ROOT / "doc/grid_note.rst.in"
LEVELS = {"tsr_slice": "slice", "tsr_top": "top"}

# Layers made almost ideal in turn, from the sources down, each with the
# cuts below it, and what is left below them.
STAGES = {"tsr_top": [("M9", "V8"), ("M8", "V7"), ("M7", "V6")], "tsr_slice": [("M6", "V5"), ("M5", "V4")]}
BELOW = {"tsr_top": "M6 to M1 and V5 to V1 at the top", "tsr_slice": "M4 to M1 and V3 to V1 in the slice"}

# GRID REASONS
# One for each strap layer that the databases hold; a layer without one, or
# a reason without its layer, stops the note.
REASONS = {
    ("slice", "M1"): "The cells' own supply rails, on every row.",
    ("slice", "M2"): "A copy of each M1 rail, joined to it over its length, so that the rail current reaches the "
                     "via stacks through both layers in parallel.",
    ("slice", "M5"): "The straps run across the SRAMs as one grid, since the SRAMs' supply pins are on M4 and "
                     "straps that stopped at a macro halo left the rails along it without a via stack. Wider "
                     "straps lower the drop but take M5 and M3 tracks from the router, so they are held back "
                     "for a slice that misses its limit.",
    ("slice", "M6"): "The slice's supply pins, which the top's M7 lands on. M6 carries no slice signal, so its "
                     "straps can be denser than those of M5 (2.16 um against 2.7 um).",
    ("top", "M1"): "The supply rails of the spine's rows.",
    ("top", "M2"): "The M2 copy of each rail, as in the slice. In the spine the rails are joined to M7 "
                   "directly, through stacks of every cut in between.",
    ("top", "M5"): "Over the spine's SRAMs only, to take their M4 supply pins up to M7.",
    ("top", "M6"): "Over the spine's SRAMs only, between their M5 straps and M7.",
    ("top", "M7"): "The narrow straps are those of the grid outside the slices, in the spine and across the "
                   "channel between the north and south slices. The spine's rows join M7 directly, so the M7 "
                   "pitch sets the distance from a cell to its rail's tap, and narrow straps at a short pitch keep "
                   "it short for about the tracks of wide straps at twice the pitch. Over the slices M7 has the "
                   "slice's M6 pitch, so that each slice's current spreads over all of its pins. Top signals could "
                   "cross a slice only on M7, so the dense straps cost little routing there, and their V6 cuts "
                   "need the wider strap.",
    ("top", "M8"): "Power only. The pair pitch is a ninth of the bump pitch, so that every bump row sees nearly "
                   "the same pattern of straps, and the width is what the spacing rule for straps this long "
                   "leaves of the pitch.",
    ("top", "M9"): "Power only, and the top's supply pins, at the pitch and width of M8, so that whole straps of "
                   "each net lie under every pad and are its feed points.",
}
BUMP_REASONS = {
    "pitch": "The specification's bump pitch, with VDD and VSS alternating in a checkerboard, so that each "
             "rail's bumps are the pitch times the square root of two apart on the diagonal.",
    "origin": "A VDD bump on the centre of the die makes the mirrored east slices see the same alignment and "
              "polarity as their west twins. Every bump whose pad lies inside the die is used.",
    "pad": "The bump's footprint on the M9 straps. The analysis feeds each rail over the part of its straps "
           "that lies under the pad, rather than at one point a bump.",
}


def supply_volts():
    library = PLATFORM / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
    found = re.search(r"nom_voltage\s*:\s*([\d.]+)", gzip.open(need(library, "Liberty")).read(200000).decode())
    if not found:
        raise CannotRun(f"{library} states no nom_voltage")
    return float(found[1])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bump_points(database, work):
    """The feed points that signoff/gen_bumps.tcl writes, from a scratch copy of the top's configuration."""
    scratch = work / "bumps"
    (scratch / "signoff").mkdir(parents=True, exist_ok=True)
    shutil.copy(ROOT / "signoff/tsr_top.toml", scratch / "signoff/tsr_top.toml")
    environment = dict(os.environ, BUMP_DB=str(Path(database).resolve()))
    log = scratch / "gen_bumps.log"
    with open(log, "w") as stream:
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "signoff/gen_bumps.tcl")]
        done = subprocess.run(command, cwd=scratch, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                              timeout=600)
    summary = re.search(r"^gen_bumps: (\d+) bumps,", log.read_text(), re.M)
    if done.returncode != 0 or not summary:
        raise CannotRun(f"gen_bumps.tcl failed; see {log}")
    sources = tomllib.loads((scratch / "signoff/tsr_top.toml").read_text())["power"]["sources"]
    points = work / "bumps.txt"
    points.write_text("".join(f"{net} {layer} {x} {y}\n" for net, rows in sources.items() for layer, x, y in rows))
    pad = re.search(r"^set pad ([\d.]+)", (ROOT / "signoff/gen_bumps.tcl").read_text(), re.M)
    if not pad:
        raise CannotRun("signoff/gen_bumps.tcl states no pad size")
    configured = tomllib.loads((ROOT / "signoff/tsr_top.toml").read_text()).get("power", {}).get("sources", {})
    return {"file": points, "pad": float(pad[1]), "bumps": int(summary[1]), "sources": sources,
            "same_as_configured": {net: sorted(map(tuple, rows)) == sorted(map(tuple, configured.get(net, [])))
                                   for net, rows in sources.items()}}


def read_voltages(path, rail, volts):
    """Worst drop in mV of each instance, with its place in um."""
    worst = {}
    with open(need(path, "voltage file")) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            voltage = float(row["Voltage"])
            drop = 1e3 * (volts - voltage if rail == "VDD" else voltage)
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, float(row["X location"]), float(row["Y location"]))
    if not worst:
        raise CannotRun(f"{path} holds no voltages")
    return worst


def analyse(level, database, activity, work, volts, slice_mw=0.0, bumps=None):
    """Runs the power and grid steps of one level and reads what they wrote."""
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    stages = STAGES[level]
    environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LEVEL=level, GRID_NETS=" ".join(RAILS),
                       GRID_WORK=str(folder), GRID_DB=str(need(database, "database").resolve()),
                       GRID_ACTIVITY=str(Path(activity).resolve()) if activity != "estimate" else activity, GRID_SLICE_MW=str(slice_mw),
                       GRID_BUMPS=str(bumps["file"]) if bumps else "", GRID_VOLTS=str(volts),
                       GRID_STAGES=" ".join(",".join(stage) for stage in stages),
                       GRID_ESTIMATE_ACTIVITY=str(ESTIMATE_ACTIVITY), GRID_IDEAL_FACTOR=str(IDEAL_FACTOR))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(ROOT / "checks/grid_note.tcl")]
    for step in ["power", "grid"]:
        log = run(command, folder / f"{step}.log", env=dict(environment, GRID_STEP=step), timeout=7200)
    result = {"level": level, "database": Path(database), "stages": stages}

    # POWER
    groups = Counter()
    srams = Counter()
    with open(need(folder / "power.tsv", "power list")) as stream:
        for line in stream:
            _, _, master, group, watts = line.rstrip("\n").split("\t")
            if not math.isfinite(float(watts)) or float(watts) < 0:
                raise CannotRun(f"{level}: power {watts} W in {folder / 'power.tsv'}")
            groups[group] += 1e3 * float(watts)
            if group == "sram":
                srams[1e3 * float(watts)] += 1
    if groups["cell"] <= 0:
        raise CannotRun(f"{level}: the power step gives its cells no power")
    result.update(power=dict(groups), total_mw=sum(groups.values()), srams=dict(srams))

    # VOLTAGES
    result["drops"] = {rail: read_voltages(folder / f"{rail}.voltage.csv", rail, volts) for rail in RAILS}
    result["stage_drops"] = {rail: [read_voltages(folder / f"{rail}.stage{index}.voltage.csv", rail, volts)
                                    for index in range(1, len(stages) + 1)] for rail in RAILS}
    for rail in RAILS:
        if not re.search(rf"Net\s+:\s+{rail}\b", log):
            raise CannotRun(f"{level}: the grid step's log holds no analysis of {rail}")

    # GRID
    units = re.search(r"^UNITS (\d+)", log, re.M)
    if not units:
        raise CannotRun(f"{level}: the grid step states no database units")
    result["units"] = int(units[1])
    result["bump"] = {name: float(value) for name, value in re.findall(r"^BUMP bump_(\w+) ([\d.eE+-]+)", log, re.M)}
    result["layers"] = []
    with open(need(folder / "layers.tsv", "layer list")) as stream:
        for line in stream:
            name, kind, ohms = line.split()
            result["layers"].append((name, kind, float(ohms)))
    result["wires"] = read_wires(need(folder / "wires.tsv", "wire list"))
    return result


# GRID TABLE
def read_wires(path):
    straps = defaultdict(set)
    vias = []
    macros = []
    die = None
    with open(path) as stream:
        for line in stream:
            net, kind, layers, *box = line.rstrip("\n").split("\t")
            box = tuple(int(value) for value in box)
            if kind == "VIA":
                bottom, top = layers.split()
                vias.append((net, bottom, top, box[0] + box[2], box[1] + box[3]))
            elif kind in ("STRIPE", "FOLLOWPIN", "PIN"):
                straps[(net, layers)].add(box)
            elif kind == "DRCFILL":
                continue
            elif kind == "MACRO":
                macros.append((net, layers, box))
            elif kind == "DIE":
                die = box
            else:
                raise CannotRun(f"{path}: supply shape of type {kind} on {layers}")
    if die is None or not straps or not vias:
        raise CannotRun(f"{path} holds no die, strap or via")
    return {"straps": straps, "vias": vias, "macros": macros, "die": die}


class StrapIndex:
    """Finds the strap of a net and layer that holds a point; coordinates are doubled database units."""

    def __init__(self, straps, bucket=4000):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for (net, layer), boxes in straps.items():
            for x0, y0, x1, y1 in boxes:
                for column in range(2 * x0 // bucket, 2 * x1 // bucket + 1):
                    for row in range(2 * y0 // bucket, 2 * y1 // bucket + 1):
                        self.cells[(net, layer, column, row)].append((2 * x0, 2 * y0, 2 * x1, 2 * y1))

    def width_at(self, net, layer, x, y):
        for x0, y0, x1, y1 in self.cells.get((net, layer, x // self.bucket, y // self.bucket), []):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return min(x1 - x0, y1 - y0) // 2
        return None


def metal_order(layers):
    return [name for name, kind, _ in layers if kind == "ROUTING"]


def cuts_between(layers, lower, upper):
    names = [name for name, _, _ in layers]
    cuts = [name for name, kind, _ in layers[names.index(lower):names.index(upper)] if kind == "CUT"]
    return cuts[0] if len(cuts) == 1 else f"{cuts[0]} to {cuts[-1]}"


def joins(wires, layers):
    """Counts, per net, the joins between straps (layer and width) or macro pins made by via stacks."""
    index = StrapIndex(wires["straps"])
    metals = metal_order(layers)
    stacks = defaultdict(list)
    for net, bottom, top, x, y in wires["vias"]:
        stacks[(net, x, y)].append((metals.index(bottom), metals.index(top)))
    counts = Counter()
    loose = Counter()
    for (net, x, y), cuts in stacks.items():
        cuts.sort()
        chains = []
        for bottom, top in cuts:
            if chains and chains[-1][-1] == bottom:
                chains[-1].append(top)
            else:
                chains.append([bottom, top])
        for chain in chains:
            nodes = []
            for position, metal in enumerate(chain):
                name = metals[metal]
                width = index.width_at(net, name, x, y)
                if width is not None:
                    nodes.append((name, width, None))
                elif position in (0, len(chain) - 1):
                    owner = macro_at(wires["macros"], x, y)
                    if owner:
                        nodes.append((name, None, owner))
                    else:
                        loose[(net, name)] += 1
            for lower, upper in zip(nodes, nodes[1:]):
                counts[(net, lower, upper)] += 1
    return counts, loose


def macro_at(macros, x, y):
    for _, master, (x0, y0, x1, y1) in macros:
        if 2 * x0 <= x <= 2 * x1 and 2 * y0 <= y <= 2 * y1:
            return "slice pins" if master == "tsr_slice" else "SRAM pins"
    return None


def strap_groups(wires, units):
    """Groups the straps by layer, direction and width, with their tracks per net."""
    groups = defaultdict(lambda: {"tracks": defaultdict(set), "area": Counter()})
    for (net, layer), boxes in wires["straps"].items():
        for x0, y0, x1, y1 in boxes:
            if x1 - x0 >= y1 - y0:
                key, track = (layer, "horizontal", y1 - y0), y0 + y1
            else:
                key, track = (layer, "vertical", x1 - x0), x0 + x1
            group = groups[key]
            group["tracks"][net].add(track)
            area = (x1 - x0) * (y1 - y0)
            group["area"]["all"] += area
            for _, master, (mx0, my0, mx1, my1) in wires["macros"]:
                overlap = max(0, min(x1, mx1) - max(x0, mx0)) * max(0, min(y1, my1) - max(y0, my0))
                group["area"]["slices" if master == "tsr_slice" else "SRAMs"] += overlap
    rows = []
    for (layer, direction, width), group in groups.items():
        pitches = Counter()
        for tracks in group["tracks"].values():
            ordered = sorted(tracks)
            pitches.update(b - a for a, b in zip(ordered, ordered[1:]))
        pitch = pitches.most_common(1)[0][0] / 2 / units if pitches else None
        area = group["area"]
        shares = {name: 100 * area[name] / area["all"] for name in ("slices", "SRAMs")}
        shares["elsewhere"] = 100 - sum(shares.values())
        rows.append({"layer": layer, "direction": direction, "width": width / units, "pitch": pitch,
                     "counts": {net: len(tracks) for net, tracks in group["tracks"].items()},
                     "shares": shares})
    return rows


def fold_small_groups(rows):
    """Folds a group of one or two straps into the nearest group of its layer, as a trimmed strap."""
    kept = [row for row in rows if max(row["counts"].values()) > 2]
    for row in rows:
        if row in kept:
            continue
        twins = [other for other in kept if other["layer"] == row["layer"] and other["direction"] == row["direction"]]
        if not twins:
            kept.append(row)
            continue
        twin = min(twins, key=lambda other: abs(other["width"] - row["width"]))
        twin.setdefault("trimmed", []).append(row)
    return kept


def grid_table(result, link_counts):
    level = LEVELS[result["level"]]
    units = result["units"]
    metals = metal_order(result["layers"])
    ohms = {name: value for name, _, value in result["layers"]}
    rows = fold_small_groups(strap_groups(result["wires"], units))
    rows.sort(key=lambda row: (metals.index(row["layer"]), row["width"]))
    counts, loose = link_counts
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Layer", "     - Direction", "     - Width (um)", "     - Pair pitch (um)",
             "     - Straps (VDD, VSS)", "     - Area over", "     - Joined to (vias, VDD and VSS)",
             "     - Sheet (ohm/sq)"]
    for row in rows:
        span = ", ".join(f"{name} {share:.0f}%" for name, share in row["shares"].items() if share >= 0.5)
        straps = f"{row['counts'].get('VDD', 0)}, {row['counts'].get('VSS', 0)}"
        for trimmed in row.get("trimmed", []):
            for net, count in trimmed["counts"].items():
                straps += f", and {count} {net} at {trimmed['width']:.3f}"
        widths = {round(row["width"] * units)} | {round(trimmed["width"] * units) for trimmed in row.get("trimmed", [])}
        linked = defaultdict(Counter)
        for (net, lower, upper), count in counts.items():
            for here, there in ((lower, upper), (upper, lower)):
                if here[0] == row["layer"] and here[1] in widths:
                    linked[(there[0], there[2])][net] += count
        partners = []
        for (layer, owner), by_net in linked.items():
            ordered = sorted([row["layer"], layer], key=metals.index)
            partners.append((metals.index(layer), f"{describe(layer, owner)} through "
                                                  f"{cuts_between(result['layers'], *ordered)} "
                                                  f"({by_net['VDD']:,} and {by_net['VSS']:,})"))
        if not partners:
            raise CannotRun(f"the {level}'s {row['layer']} straps join no other layer")
        pitch = f"{row['pitch']:.3f}" if row["pitch"] else "one strap"
        lines += [f"   * - {row['layer']}", f"     - {row['direction']}", f"     - {row['width']:.3f}",
                  f"     - {pitch}", f"     - {straps}", f"     - {span}",
                  "     - " + "; ".join(text for _, text in sorted(partners)), f"     - {ohms[row['layer']]:.3f}"]
    layers = sorted({row["layer"] for row in rows}, key=metals.index)
    for layer in layers:
        if (level, layer) not in REASONS:
            raise CannotRun(f"no reason is written for the {level}'s {layer} straps")
    for (reason_level, layer) in REASONS:
        if reason_level == level and layer not in layers:
            raise CannotRun(f"a reason is written for the {level}'s {layer} straps, which the database lacks")
    reasons = [f"* {layer}: {REASONS[(level, layer)]}" for layer in layers]
    if loose:
        reasons.append("* Via stacks that end on no strap of their net and on no macro: " + ", ".join(
            f"{count:,} on {net} {layer}" for (net, layer), count in sorted(loose.items())) + ".")
    return "\n".join(lines), "\n".join(reasons), rows


def describe(layer, owner):
    return f"the {owner.replace(' pins', '')}s' {layer} pins" if owner else layer


# BUMPS
def bump_pattern(top, bumps):
    if set(top["bump"]) != {"pitch", "x", "y"}:
        raise CannotRun("the top's grid step gives no bump pitch and origin")
    pitch, origin_x, origin_y = top["bump"]["pitch"], top["bump"]["x"], top["bump"]["y"]
    sites = defaultdict(lambda: defaultdict(set))
    points = Counter()
    for net, rows in bumps["sources"].items():
        for layer, x, y in rows:
            site = (round((x - origin_x) / pitch), round((y - origin_y) / pitch))
            sites[net][site].add(x)
            points[(net, site)] += 1
    for net, net_sites in sites.items():
        for column, row in net_sites:
            if ((column + row) % 2 == 0) != (net == "VDD"):
                raise CannotRun(f"a {net} feed point lies at the bump site of the other rail ({column}, {row})")
    x0, y0, x1, y1 = top["wires"]["die"]
    units = top["units"]
    centre = ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
    straps = [len(xs) for net_sites in sites.values() for xs in net_sites.values()]
    return {"pitch": pitch, "origin": (origin_x, origin_y), "centre": centre,
            "count": {net: len(net_sites) for net, net_sites in sites.items()},
            "straps_per_pad": (min(straps), max(straps)),
            "points_per_pad": (min(points.values()), max(points.values()))}


def slice_alignment(top, pattern):
    """Each slice instance's centre against the nearest VDD bump site."""
    units = top["units"]
    pitch = pattern["pitch"]
    origin_x, origin_y = pattern["origin"]
    boxes = {name: box for name, master, box in top["wires"]["macros"] if master == "tsr_slice"}
    places = {}
    for name in SLICES:
        x0, y0, x1, y1 = boxes[name]
        x, y = (x0 + x1) / 2 / units, (y0 + y1) / 2 / units
        column = round((x - origin_x) / pitch)
        row = round((y - origin_y) / pitch)
        offsets = [(x - origin_x - c * pitch, y - origin_y - r * pitch) for c in range(column - 1, column + 2)
                   for r in range(row - 1, row + 2) if (c + r) % 2 == 0]
        places[name] = min(offsets, key=lambda offset: math.hypot(*offset))
    return places


# SIGN-OFF REPORTS
def signoff_figures(paths, databases):
    """Each level's sign-off drop and power, each from the one given report that judged it."""
    found = {level: {"ir": {}, "power_mw": None, "macro_power_mw": None, "from": {}, "matches": []}
             for level in LEVELS}
    erred = []
    for path in paths:
        report = json.loads(need(path, "sign-off report").read_text())
        level = report.get("name")
        if level not in LEVELS:
            raise CannotRun(f"{path} is the report of {level}, not of a level of this note")
        checks = report.get("checks", {})
        figures = report.get("figures", {})
        if checks.get("power", {}).get("status") in ("pass", "fail"):
            for name in ("power_mw", "macro_power_mw"):
                if found[level][name] is not None or name not in figures:
                    raise CannotRun(f"{path}: {name} is missing or given twice")
                found[level][name] = float(figures[name])
            found[level]["from"]["power"] = path
        ir = checks.get("ir", {})
        if ir.get("status") == "error":
            erred.append(path)
        elif ir:
            for item in ir.get("items", []):
                rail = item["name"].split("/")[-1]
                parsed = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), "
                                  r"([-\d.]+)\)$", item["text"])
                if not parsed or rail in found[level]["ir"]:
                    raise CannotRun(f"{path}: unread or repeated ir item {item['name']}: {item['text']}")
                found[level]["ir"][rail] = {"pct": float(parsed[1]), "mv": float(parsed[3]), "place": parsed[4],
                                            "x": float(parsed[5]), "y": float(parsed[6])}
            found[level]["from"]["ir"] = path
        digests = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(f"{level}/7_final.odb")]
        if len(digests) != 1:
            raise CannotRun(f"{path} names no {level} database among its inputs")
        found[level]["matches"].append(digests[0] == sha256(databases[level]))
    missing = []
    for level, figures in found.items():
        missing += [f"{level} {name}" for name in ("power_mw", "macro_power_mw") if figures[name] is None]
        missing += [f"{level} ir item drop/{rail}" for rail in RAILS if rail not in figures["ir"]]
        figures["database_match"] = all(figures["matches"])
    if missing:
        raise CannotRun("the sign-off reports give no " + ", ".join(missing))
    found["erred"] = erred
    return found


def earlier_note(path):
    text = need(path, "earlier note").read_text()
    power = re.search(r"^Peak power ([\d.]+) mW at the top", text, re.M)
    rows = {rail: float(value) for rail, value in re.findall(r"^(VDD|VSS)\s+top\s+([\d.]+)\s", text, re.M)}
    if not power or set(rows) != set(RAILS):
        raise CannotRun(f"{path} gives no peak power or no top drop per rail")
    return {"power_mw": float(power[1]), "top": rows}


def stage_parts(result, rail, instance, full_mv, where):
    """The drop at one instance split by the solves with layers made ideal."""
    steps = [full_mv] + [drops[instance][0] for drops in result["stage_drops"][rail] if instance in drops]
    if len(steps) != len(result["stages"]) + 1:
        raise CannotRun(f"the {rail} solves with ideal layers give no voltage for {instance}")
    parts = [(f"{metal} straps and {cut} cuts {where}", steps[index] - steps[index + 1])
             for index, (metal, cut) in enumerate(result["stages"])]
    return parts + [(BELOW[result["level"]], steps[-1])]


# NOTE
def percent(value_mv, volts):
    return 100 * value_mv / 1e3 / volts


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def place_text(name, drops):
    drop, x, y = drops[name]
    return f"``{name}`` ({x:.1f}, {y:.1f})"


def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    volts = supply_volts()
    limits = {level: tomllib.loads((ROOT / f"signoff/{level}.limits.toml").read_text())["limits"]["ir_drop_pct"]
              for level in LEVELS}
    sources = {}
    for level, given in (("tsr_slice", arguments.slice_activity), ("tsr_top", arguments.top_activity)):
        sources[level] = need(given, "activity") if given else "estimate"
    template = Template(need(Path(arguments.template), "note template").read_text())
    databases = {"tsr_slice": arguments.slice_database, "tsr_top": arguments.top_database}
    signoff = signoff_figures([Path(path) for path in arguments.signoff_report], databases) \
        if arguments.signoff_report else None
    earlier = earlier_note(Path(arguments.earlier_note)) if arguments.earlier_note else None

    # SLICE
    piece = analyse("tsr_slice", arguments.slice_database, sources["tsr_slice"], work, volts)

    # TOP
    bumps = bump_points(arguments.top_database, work)
    top = analyse("tsr_top", arguments.top_database, sources["tsr_top"], work, volts,
                  slice_mw=piece["total_mw"], bumps=bumps)
    for name in SLICES:
        for rail in RAILS:
            if name not in top["drops"][rail]:
                raise CannotRun(f"the top's {rail} analysis gives no voltage for {name}")
    slice_instances = [name for name, master, _ in top["wires"]["macros"] if master == "tsr_slice"]
    if sorted(slice_instances) != SLICES:
        raise CannotRun(f"the top's slice instances are {', '.join(slice_instances)}, not {', '.join(SLICES)}")

    # DROPS
    figures = {}
    own = {}
    for rail in RAILS:
        drops = piece["drops"][rail]
        name = max(drops, key=lambda key: drops[key][0])
        own[rail] = (name, drops[name][0])
        top_drops = top["drops"][rail]
        worst_any = max(top_drops, key=lambda key: top_drops[key][0])
        worst_own = max((key for key in top_drops if key not in SLICES), key=lambda key: top_drops[key][0])
        figures[rail] = {"top_any": worst_any, "top_own": worst_own}
    combined = []
    for rail in RAILS:
        top_drops = top["drops"][rail]
        name = figures[rail]["top_own"]
        combined.append({"rail": rail, "place": "the top's own cells", "instance": name,
                         "top_mv": top_drops[name][0], "slice_mv": 0.0})
        for name in SLICES:
            combined.append({"rail": rail, "place": name, "instance": name, "top_mv": top_drops[name][0],
                             "slice_mv": own[rail][1]})
    for row in combined:
        row["total_mv"] = row["top_mv"] + row["slice_mv"]
        row["peak_pct"] = PEAK_FACTOR * percent(row["total_mv"], volts)
    worst = max(combined, key=lambda row: row["peak_pct"])

    # SHARES
    shares = {}
    for rail in RAILS:
        case = max((row for row in combined if row["rail"] == rail), key=lambda row: row["peak_pct"])
        parts = stage_parts(top, rail, case["instance"], case["top_mv"], "at the top")
        if case["slice_mv"]:
            parts += stage_parts(piece, rail, own[rail][0], case["slice_mv"], "in the slice")
        shares[rail] = (case, parts)

    # GRID
    slice_rows = grid_table(piece, joins(piece["wires"], piece["layers"]))
    top_rows = grid_table(top, joins(top["wires"], top["layers"]))
    pattern = bump_pattern(top, bumps)
    alignment = slice_alignment(top, pattern)

    # SUMMARY
    for row in combined:
        print(f"{row['rail']:4} {row['place']:19} top {percent(row['top_mv'], volts):5.2f} % slice "
              f"{percent(row['slice_mv'], volts):5.2f} % sum {percent(row['total_mv'], volts):5.2f} % "
              f"at {PEAK_FACTOR} times {row['peak_pct']:5.2f} %")

    # NOTE
    values = note_values(arguments, volts, limits, sources, piece, top, bumps, pattern, alignment, own, figures,
                         combined, worst, shares, slice_rows, top_rows, signoff, earlier)
    try:
        note = template.substitute(values)
    except (KeyError, ValueError) as error:
        raise CannotRun(f"the template asks for {error}, which the run does not give")
    empty = [key for key, value in values.items() if not str(value).strip()]
    if empty:
        raise CannotRun("no figure for " + ", ".join(empty))
    (work / "grid_note.rst").write_text(note)
    print(f"note: {work / 'grid_note.rst'}")
    estimated = [LEVELS[level] for level, source in sources.items() if source == "estimate"]
    return verdict(NAME, worst["peak_pct"] <= LIMIT_PCT,
                   f"worst static drop {worst['peak_pct']:.2f} % at {PEAK_FACTOR} times peak power "
                   f"({top['total_mw']:.1f} mW{', estimated logic at the ' + ' and '.join(estimated) if estimated else ''}"
                   f"), at most {LIMIT_PCT} %: {worst['rail']} at {worst['place']}, "
                   f"{percent(worst['total_mv'], volts):.2f} % at 1.0 times")


def note_values(arguments, volts, limits, sources, piece, top, bumps, pattern, alignment, own, figures, combined,
                worst, shares, slice_rows, top_rows, signoff, earlier):
    values = {}
    slice_limit, top_limit = limits["tsr_slice"], limits["tsr_top"]
    if arguments.run and arguments.commit:
        values["provenance"] = f"{arguments.run}, commit {arguments.commit}"
        values["origin_run"] = (f"The figures come from {arguments.run}, whose databases were built at commit "
                                f"{arguments.commit}.")
    else:
        values["provenance"] = "databases whose run and commit were not given"
        values["origin_run"] = "The run and the commit that built the databases were not given to the script."
    values["databases"] = "\n".join(
        f"* {LEVELS[result['level']]}: ``{result['database']}`` (sha256 {sha256(result['database'])[:12]})"
        for result in (piece, top))

    # POWER
    def source_text(level):
        return "workload" if sources[level] != "estimate" else "estimate"

    def sram_text(result):
        return " and ".join(f"{count} at {mw:g} mW" for mw, count in sorted(result["srams"].items(), reverse=True))

    values["power_table"] = list_table(
        ["Level", "Logic (mW)", "Logic from", "SRAMs (mW)", "Slices (mW)", "Total (mW)"],
        [["Slice", f"{piece['power']['cell']:.1f}", source_text("tsr_slice"),
          f"{piece['power']['sram']:.1f} ({sram_text(piece)})", "none", f"{piece['total_mw']:.1f}"],
         ["Top", f"{top['power']['cell']:.1f}", source_text("tsr_top"),
          f"{top['power']['sram']:.1f} ({sram_text(top)})",
          f"{top['power']['slice']:.1f} ({len(SLICES)} at {piece['total_mw']:.1f})", f"{top['total_mw']:.1f}"]])
    sentences = []
    for level, name in (("tsr_slice", "slice"), ("tsr_top", "top")):
        if sources[level] == "estimate":
            sentences.append(f"The {name}'s logic power is the estimate, since no workload run was given for it.")
        else:
            sentences.append(f"The {name}'s logic power is taken from the sign-off's workload run "
                             f"(``{sources[level]}``).")
    if "estimate" in sources.values():
        sentences.append(f"The estimate sets an activity of {ESTIMATE_ACTIVITY} on every net, at the typical corner "
                         "with the placement's parasitics.")
    values["power_sources"] = " ".join(sentences)
    values["peak_mw"] = f"{top['total_mw']:.1f}"
    values["peak_current"] = f"{top['total_mw'] / volts:.0f}"
    values["volts"] = f"{volts}"

    # DROPS
    level_rows = []
    for result, limit, name in ((piece, slice_limit, "Slice"), (top, top_limit, "Top")):
        for rail in RAILS:
            drops = result["drops"][rail]
            worst_name = own[rail][0] if result is piece else figures[rail]["top_any"]
            drop = drops[worst_name][0]
            level_rows.append([name, rail, f"{percent(drop, volts):.3f} ({drop:.2f} mV)",
                               f"{PEAK_FACTOR * percent(drop, volts):.3f}", f"{limit}",
                               f"{limit - percent(drop, volts):+.3f}", place_text(worst_name, drops)])
    values["level_table"] = list_table(["Level", "Rail", "1.0 times (%)", "1.25 times (%)", "Limit at 1.0 (%)",
                                        "Margin (%)", "Worst place"], level_rows)
    combined_rows = []
    for row in combined:
        offset = alignment.get(row["place"])
        where = (f"({offset[0]:+.1f}, {offset[1]:+.1f})" if offset else
                 place_text(row["instance"], top["drops"][row["rail"]]))
        combined_rows.append([row["place"].replace("the top's own cells", "Top's own cells"), row["rail"], where,
                              f"{percent(row['top_mv'], volts):.3f}",
                              f"{percent(row['slice_mv'], volts):.3f}" if row["slice_mv"] else "none",
                              f"{percent(row['total_mv'], volts):.3f}", f"{row['peak_pct']:.3f}",
                              f"{LIMIT_PCT - row['peak_pct']:+.3f}"])
    values["combined_table"] = list_table(["Place", "Rail", "Slice centre to VDD bump (um), or worst cell",
                                           "Top (%)", "Slice (%)", "Sum at 1.0 (%)", "Sum at 1.25 (%)",
                                           "Margin to 3.0 (%)"], combined_rows)
    values["limit"] = f"{LIMIT_PCT}"
    values["slice_limit"] = f"{slice_limit}"
    values["top_limit"] = f"{top_limit}"
    values["slice_limit_peak"] = f"{PEAK_FACTOR * slice_limit:.3f}"
    values["top_limit_peak"] = f"{PEAK_FACTOR * top_limit:.3f}"
    values["split_peak"] = f"{PEAK_FACTOR * (slice_limit + top_limit):.2f}"
    values["worst_pct"] = f"{worst['peak_pct']:.2f}"
    values["worst_place"] = f"{worst['rail']} at {worst['place']}"
    values["verdict"] = "meets" if worst["peak_pct"] <= LIMIT_PCT else "misses"
    values["slice_margin"] = ", ".join(f"{rail} {slice_limit - percent(own[rail][1], volts):+.3f}%" for rail in RAILS)
    values["top_margin"] = ", ".join(
        f"{rail} {top_limit - percent(top['drops'][rail][figures[rail]['top_any']][0], volts):+.3f}%"
        for rail in RAILS)

    # SHARES
    share_rows = [["Bumps and pads", "not modelled", "not modelled"]]
    names = []
    for rail in RAILS:
        names += [part for part, _ in shares[rail][1] if part not in names]
    for part in names:
        cells = [part]
        for rail in RAILS:
            case, parts = shares[rail]
            total = sum(value for _, value in parts)
            value = dict(parts).get(part)
            cells.append(f"{value:.2f} mV, {100 * value / total:.0f}%" if value is not None else "none")
        share_rows.append(cells)
    totals = ["Total"]
    headers = ["Part of the path"]
    for rail in RAILS:
        case, parts = shares[rail]
        total = sum(value for _, value in parts)
        totals.append(f"{total:.2f} mV ({percent(total, volts):.3f}%)")
        headers.append(f"{rail} at {case['place']}" + ("" if case["place"] in SLICES else f" (``{case['instance']}``)"))
    share_rows.append(totals)
    values["share_table"] = list_table(headers, share_rows)
    values["ideal_factor"] = f"{IDEAL_FACTOR:g}"
    values["peak_factor"] = f"{PEAK_FACTOR}"
    values["stage_text"] = "; ".join(
        f"in the {LEVELS[level]}, " + ", then ".join(f"{metal} and {cut}" for metal, cut in STAGES[level])
        for level in ("tsr_top", "tsr_slice"))

    # GRID
    values["slice_grid_table"], values["slice_grid_reasons"], _ = slice_rows
    values["top_grid_table"], values["top_grid_reasons"], rows = top_rows
    values["bump_pitch"] = f"{pattern['pitch']:g}"
    values["bump_diagonal"] = f"{pattern['pitch'] * math.sqrt(2):.1f}"
    values["pad"] = f"{bumps['pad']:g}"
    values["bumps"] = f"{bumps['bumps']}"
    values["vdd_bumps"] = f"{pattern['count'].get('VDD', 0)}"
    values["vss_bumps"] = f"{pattern['count'].get('VSS', 0)}"
    values["feed_points"] = " and ".join(f"{len(bumps['sources'][net])} {net}" for net in RAILS)
    values["origin"] = f"({pattern['origin'][0]:.3f}, {pattern['origin'][1]:.3f})"
    if math.dist(pattern["origin"], pattern["centre"]) > 1e-3:
        raise CannotRun(f"the VDD bump origin {values['origin']} is off the die's centre, and no reason is written "
                        "for that")
    for key, text in BUMP_REASONS.items():
        values[f"bump_reason_{key}"] = text
    low, high = pattern["straps_per_pad"]
    values["straps_per_pad"] = f"{low}" if low == high else f"{low} to {high}"
    low, high = pattern["points_per_pad"]
    values["points_per_pad"] = f"{low}" if low == high else f"{low} to {high}"
    m9 = [row for row in rows if row["layer"] == "M9"]
    if len(m9) != 1 or not m9[0]["pitch"]:
        raise CannotRun("the top's M9 straps have no single width and pitch")
    values["pairs_per_bump"] = f"{pattern['pitch'] / m9[0]['pitch']:.2f}"
    values["configured_sources"] = (
        "They are the same points as the top's sign-off configuration holds." if all(
            bumps["same_as_configured"].values()) else
        "They differ from the points in the top's sign-off configuration for "
        + " and ".join(net for net, same in bumps["same_as_configured"].items() if not same)
        + ", so the sign-off's ir check was fed elsewhere.")

    # COMPARISON
    values["comparison"] = comparison_text(signoff, earlier, piece, top, volts, own, figures, sources)
    return values


def comparison_text(signoff, earlier, piece, top, volts, own, figures, sources):
    if not signoff:
        return "No sign-off report was given to this run, so its figures are not compared here."
    lines = []

    # DROPS
    rows = []
    for result, level in ((piece, "tsr_slice"), (top, "tsr_top")):
        for rail in RAILS:
            item = signoff[level]["ir"][rail]
            drops = result["drops"][rail]
            if item["place"] not in drops:
                raise CannotRun(f"the sign-off's worst {rail} place {item['place']} is not an instance of {level}")
            worst = own[rail][0] if result is piece else figures[rail]["top_any"]
            rows.append([LEVELS[level].capitalize(), rail,
                         f"{item['pct']:.3f} at ``{item['place']}`` ({item['x']:.1f}, {item['y']:.1f})",
                         f"{percent(drops[item['place']][0], volts):.3f}",
                         f"{percent(drops[worst][0], volts):.3f} at {place_text(worst, drops)}"])
    lines.append(list_table(["Level", "Rail", "Sign-off (%)", "This note at that instance (%)",
                             "This note's worst (%)"], rows))
    lines.append("")

    # POWER
    slice_mw = signoff["tsr_slice"]["power_mw"]
    top_srams = signoff["tsr_top"]["macro_power_mw"] - len(SLICES) * slice_mw
    own_cells = signoff["tsr_top"]["power_mw"] - signoff["tsr_top"]["macro_power_mw"]
    logic_from = "estimate" if sources["tsr_top"] == "estimate" else "workload"
    lines.append(list_table(["Power (mW)", "Sign-off", "This note"], [
        ["Each slice", f"{slice_mw:.1f}", f"{piece['total_mw']:.1f}"],
        ["In it, the SRAMs", f"{signoff['tsr_slice']['macro_power_mw']:.1f}", f"{piece['power']['sram']:.1f}"],
        ["The top's SRAMs", f"{top_srams:.1f}", f"{top['power']['sram']:.1f}"],
        ["The top's own cells", f"{own_cells:.1f}", f"{top['power']['cell']:.1f} ({logic_from})"],
        ["Top in all", f"{signoff['tsr_top']['power_mw']:.1f}", f"{top['total_mw']:.1f}"]]))
    lines.append("")
    reports = sorted({str(path) for level in LEVELS for path in signoff[level]["from"].values()})
    text = ("The sign-off's figures are read from " + ", ".join(f"``{path}``" for path in reports) + ".")
    if signoff["erred"]:
        text += " The ir check of " + " and ".join(f"``{path}``" for path in signoff["erred"]) + " erred."
    matches = all(signoff[level]["database_match"] for level in LEVELS)
    text += (" They name the same databases as this note reads." if matches else
             " They name other databases than this note reads, so the figures do not compare.")
    lines.append(text)
    lines.append("")
    places = {rail: signoff["tsr_top"]["ir"][rail]["place"] for rail in RAILS}
    ratios = {rail: signoff["tsr_top"]["ir"][rail]["pct"] / percent(top["drops"][rail][places[rail]][0], volts)
              for rail in RAILS}
    own_pct = {rail: percent(top["drops"][rail][figures[rail]["top_own"]][0], volts) for rail in RAILS}
    if all(place in SLICES for place in places.values()):
        lines.append(
            f"Both of the sign-off's worst places at the top are slice instances, where its drops and this note's "
            f"are in the ratio {ratios['VDD']:.2f} (VDD) and {ratios['VSS']:.2f} (VSS), and the slice powers in the "
            f"ratio {slice_mw / piece['total_mw']:.2f}. Its drop among the top's own cells is no more than "
            f"{min(item['pct'] for item in signoff['tsr_top']['ir'].values()):.3f}%. This note reads "
            f"{own_pct['VDD']:.3f}% (VDD) and {own_pct['VSS']:.3f}% (VSS) there, charging those cells "
            f"{top['power']['cell']:.1f} mW against the sign-off's {own_cells:.1f} mW.")
    else:
        lines.append(
            f"At the sign-off's worst places the drops are in the ratio {ratios['VDD']:.2f} (VDD) and "
            f"{ratios['VSS']:.2f} (VSS) to this note's. This note reads {own_pct['VDD']:.3f}% (VDD) and "
            f"{own_pct['VSS']:.3f}% (VSS) among the top's own cells, charging them {top['power']['cell']:.1f} mW "
            f"against the sign-off's {own_cells:.1f} mW.")
    if earlier:
        lines.append("")
        lines.append(
            f"The earlier note on these databases read VDD {earlier['top']['VDD']:.2f}% and VSS "
            f"{earlier['top']['VSS']:.2f}% at the top, at {earlier['power_mw']:.1f} mW, where this note reads VDD "
            f"{percent(top['drops']['VDD'][figures['VDD']['top_any']][0], volts):.2f}% and VSS "
            f"{percent(top['drops']['VSS'][figures['VSS']['top_any']][0], volts):.2f}% at "
            f"{top['total_mw']:.1f} mW. That note's solve ran in the session that had loaded the Liberty views "
            "for the power estimate.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-database", required=True)
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--slice-activity", help="the slice's power/instances.tsv from the sign-off's workload run")
    parser.add_argument("--top-activity", help="the top's power/instances.tsv from the sign-off's workload run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", help="the run that built the databases, as the note names it")
    parser.add_argument("--commit", help="the commit that the databases were built at")
    parser.add_argument("--signoff-report", action="append", default=[],
                        help="a report.json of the top's sign-off, for the comparison; may be given twice")
    parser.add_argument("--earlier-note", help="the grid_note.txt of an earlier note on the same databases")
    parser.add_argument("--template", default=str(TEMPLATE))
    arguments = parser.parse_args()
    main_guard(NAME, lambda: check(arguments))


if __name__ == "__main__":
    main()
