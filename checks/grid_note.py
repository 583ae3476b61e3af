import argparse
import csv
import gzip
import os
import re
import shutil
import subprocess
import tomllib
from pathlib import Path

from gatesim import PLATFORM, ROOT, CannotRun, main_guard, need, run, verdict

NAME = "grid_note"
RAILS = ["VDD", "VSS"]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
PEAK_FACTOR = 1.25
LIMIT_PCT = 3.0


def supply_volts():
    library = PLATFORM / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
    found = re.search(r"nom_voltage\s*:\s*([\d.]+)", gzip.open(need(library, "Liberty")).read(200000).decode())
    if not found:
        raise CannotRun(f"{library} states no nom_voltage")
    return float(found[1])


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
    return points, pad[1], int(summary[1]), {net: len(rows) for net, rows in sources.items()}


def analyse(level, database, activity, work, volts, slice_mw="0", bumps=""):
    """Runs the grid analysis of one level; returns its power in mW and each rail's voltage rows."""
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), LEVEL=level, GRID_NETS=" ".join(RAILS),
                       GRID_WORK=str(folder), GRID_DB=str(need(database, "database").resolve()),
                       GRID_ACTIVITY=str(activity), GRID_SLICE_MW=str(slice_mw), GRID_BUMPS=str(bumps),
                       GRID_VOLTS=str(volts))
    log = run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(ROOT / "checks/grid_note.tcl")],
              folder / "grid.log", env=environment, timeout=3600)
    power = re.search(r"^POWER total ([\d.]+) mW", log, re.M)
    if not power:
        raise CannotRun(f"no power for {level}; see {folder / 'grid.log'}")
    rows = {}
    for rail in RAILS:
        with open(need(folder / f"{rail}.voltage.csv", "voltage file")) as stream:
            rows[rail] = [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in csv.DictReader(stream)]
        if not rows[rail]:
            raise CannotRun(f"analyze_power_grid gave no voltages for {rail} of {level}")
    return float(power[1]), rows


def drop_pct(rail, volts, voltage):
    return 100 * (volts - voltage if rail == "VDD" else voltage) / volts


def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    volts = supply_volts()
    workload = bool(arguments.slice_activity and arguments.top_activity)
    source = "the workload's activity" if workload else "the estimate (every net at half the clock rate), an estimate"

    # SLICE
    slice_mw, slice_rows = analyse("tsr_slice", arguments.slice_database,
                                   need(arguments.slice_activity, "activity") if workload else "estimate", work, volts)
    slice_own = {rail: max(drop_pct(rail, volts, voltage) for _, voltage in slice_rows[rail]) for rail in RAILS}

    # TOP
    points, pad, bumps, counts = bump_points(arguments.top_database, work)
    top_mw, top_rows = analyse("tsr_top", arguments.top_database,
                               need(arguments.top_activity, "activity") if workload else "estimate", work, volts,
                               slice_mw=slice_mw, bumps=points)

    # NOTE
    lines = [f"Peak power {top_mw:.1f} mW at the top, each slice instance {slice_mw:.1f} mW, from {source}.",
             f"Supply {volts} V. {bumps} bumps with pads of {pad} um, feeding {counts.get('VDD', 0)} VDD and "
             f"{counts.get('VSS', 0)} VSS points.",
             "The drop at 1.25 times is 1.25 times the solved drop, since the static solution is linear in the currents.",
             "",
             f"{'rail':5} {'place':10} {'top %':>7} {'slice %':>8} {'sum 1.0x %':>11} {'sum 1.25x %':>12}"]
    worst = 0.0
    for rail in RAILS:
        top_worst = max(drop_pct(rail, volts, voltage) for _, voltage in top_rows[rail])
        lines.append(f"{rail:5} {'top':10} {top_worst:7.2f} {'':>8} {top_worst:11.2f} {PEAK_FACTOR * top_worst:12.2f}")
        worst = max(worst, PEAK_FACTOR * top_worst)
        for instance in SLICES:
            at_pins = [drop_pct(rail, volts, voltage) for name, voltage in top_rows[rail] if name == instance]
            if not at_pins:
                raise CannotRun(f"the top's {rail} analysis gives no voltage for {instance}")
            total = max(at_pins) + slice_own[rail]
            lines.append(f"{rail:5} {instance:10} {max(at_pins):7.2f} {slice_own[rail]:8.2f} {total:11.2f} "
                         f"{PEAK_FACTOR * total:12.2f}")
            worst = max(worst, PEAK_FACTOR * total)
    note = "\n".join(lines)
    (work / "grid_note.txt").write_text(note + "\n")
    print(note)
    return verdict(NAME, worst <= LIMIT_PCT,
                   f"worst static drop {worst:.2f} % at {PEAK_FACTOR} times peak power ({top_mw:.1f} mW"
                   f"{'' if workload else ', estimated'}), at most {LIMIT_PCT} %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-database", required=True)
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--slice-activity", help="the slice's power/instances.tsv from the sign-off's workload run")
    parser.add_argument("--top-activity", help="the top's power/instances.tsv from the sign-off's workload run")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    main_guard(NAME, lambda: check(arguments))


if __name__ == "__main__":
    main()
