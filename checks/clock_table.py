import argparse
import os
import re
import subprocess
import time
from pathlib import Path

from gatesim import ROOT, CannotRun, main_guard, need, verdict

NAME = "clock_table"
STAGES = {"5_cts": "tree", "6_route.grt": "global route", "7_final": "extracted"}
STAGE_FILES = {"5_cts": ["5_cts.odb"], "6_route.grt": ["6_route.grt.odb", "6_route.clock_layers"],
               "7_final": ["7_final.odb", "7_final.slow.spef", "7_final.fast.spef"]}
CORNERS = {"slow": "SS", "fast": "FF"}
BLOCKS = {"tsr_slice": [], "tsr_top": ["tsr_slice"]}
INSERTION_AGREEMENT = 20.0
PORT_SKEW_SHARE = 0.05
TIMEOUT = 3600

CLOCK_LINE = re.compile(r"^CLOCK (\S+) (\w+) mean (\S+) earliest (\S+) (\S+) latest (\S+) (\S+) "
                        r"setup_skew (\S+)$", re.M)
SRAM_LINE = re.compile(r"^SRAM (\S+) (\w+) count (\d+)(?: earliest (\S+) latest (\S+))?$", re.M)
PORT_LINE = re.compile(r"^PORT (\S+) (\w+) count (\d+) worst (\S+) (\S+)$", re.M)


def run_stage(stage, arguments, work):
    folder = work / stage
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("registers.txt", "port_registers.txt", "floorplan.txt"):
        (folder / name).unlink(missing_ok=True)
    build = Path(arguments.build).resolve()
    environment = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       FLOW_DIR=str(ROOT / "flow"), LEVEL=arguments.level, LEVEL_DIR=str(build), THREADS="1",
                       SDC_FILE=str(ROOT / f"constraints/{arguments.level}_func.sdc"),
                       BLOCK_VIEWS=str(Path(arguments.block_views).resolve()) if arguments.block_views else "",
                       CLOCK_STAGE=stage, CLOCK_WORK=str(folder))
    log = folder / "openroad.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                    str(ROOT / "checks/clock_table.tcl")],
                                   cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CannotRun(f"openroad timed out on {stage} after {TIMEOUT} s; see {log}")
    minutes = (time.monotonic() - start) / 60
    text = log.read_text(errors="replace")
    if code != 0 or re.search(r"^Error", text, re.M):
        error = re.search(r"^Error.*$", text, re.M)
        tail = error[0] if error else " | ".join(text.splitlines()[-3:])
        raise CannotRun(f"openroad failed on {stage} (exit {code}); see {log}: {tail}")

    # FIGURES
    rows = {}
    for match in CLOCK_LINE.finditer(text):
        rows[match[2]] = {"mean": float(match[3]), "earliest": float(match[4]), "earliest_pin": match[5],
                          "latest": float(match[6]), "latest_pin": match[7], "setup_skew": float(match[8])}
    for match in SRAM_LINE.finditer(text):
        if match[2] in rows:
            rows[match[2]]["srams"] = int(match[3])
            rows[match[2]]["sram_range"] = (float(match[4]), float(match[5])) if match[4] else None
    for match in PORT_LINE.finditer(text):
        if match[2] in rows:
            rows[match[2]].update(port_count=int(match[3]), port_worst=float(match[4]), port_pin=match[5])
    period = re.search(r"^CLOCK_PERIOD \S+ (\S+)$", text, re.M)
    for corner in CORNERS:
        if corner not in rows or "srams" not in rows[corner] or "port_count" not in rows[corner]:
            raise CannotRun(f"no clock figures for {stage} at {corner}; see {log}")
    if not period or not re.search(rf"^REGISTERS {re.escape(stage)} \d+$", text, re.M):
        raise CannotRun(f"the {stage} session stopped before its last figure; see {log}")

    registers = need(folder / "registers.txt", "register list").read_text().split()
    floorplan = set(need(folder / "floorplan.txt", "floorplan list").read_text().splitlines())
    offsets = {corner: [] for corner in CORNERS}
    for line in need(folder / "port_registers.txt", "port register list").read_text().splitlines():
        corner, pin, offset = line.split()
        offsets[corner].append(float(offset))
    for corner in CORNERS:
        if len(offsets[corner]) != rows[corner]["port_count"]:
            raise CannotRun(f"{stage} lists {len(offsets[corner])} port registers at {corner}, "
                            f"its log {rows[corner]['port_count']}")
        rows[corner]["offsets"] = offsets[corner]
    return {"rows": rows, "registers": set(registers), "floorplan": floorplan, "period": float(period[1]),
            "minutes": minutes}


def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    build = Path(arguments.build)
    stages = [stage for stage in STAGES if stage in arguments.stages]

    # INPUTS
    for stage in stages:
        for name in STAGE_FILES[stage]:
            need(build / name, f"{STAGES[stage]} file")
    for block in BLOCKS[arguments.level]:
        if not arguments.block_views:
            raise CannotRun(f"{arguments.level} needs --block-views with the views of {block}")
        for name in [f"{block}.lef"] + [f"{block}_{corner}.lib" for corner in CORNERS]:
            need(Path(arguments.block_views) / name, "block view")

    # SESSIONS
    results = {}
    for stage in stages:
        results[stage] = run_stage(stage, arguments, work)
    period = results[stages[0]]["period"]
    port_limit = PORT_SKEW_SHARE * period

    # TABLE
    reference = "7_final" if "7_final" in results else stages[-1]
    lines = [f"{arguments.level} from {build.resolve()}",
             f"{'stage':13} {'corner':6} {'mean':>7} {'earliest':>8} {'latest':>7} {'spread':>7} {'setup skew':>10} "
             f"{'SRAM clocks':>15} {'port worst':>10} {'over':>9} {'to ' + STAGES[reference]:>13}"]
    names = []
    misses = []
    for stage in stages:
        for corner in CORNERS:
            row = results[stage]["rows"][corner]
            sram = row["sram_range"]
            srams = f"{sram[0]:.1f} to {sram[1]:.1f}" if sram else "none"
            over = sum(abs(offset) > port_limit for offset in row["offsets"])
            difference = row["mean"] - results[reference]["rows"][corner]["mean"]
            count = f"{over}/{row['port_count']}"
            lines.append(f"{STAGES[stage]:13} {CORNERS[corner]:6} {row['mean']:7.1f} {row['earliest']:8.1f} "
                         f"{row['latest']:7.1f} {row['latest'] - row['earliest']:7.1f} {row['setup_skew']:10.1f} "
                         f"{srams:>15} {row['port_worst']:10.1f} {count:>9} "
                         f"{difference:13.1f}")
            names.append(f"{STAGES[stage]:13} {CORNERS[corner]:6} port {row['port_pin']}, earliest "
                         f"{row['earliest_pin']}, latest {row['latest_pin']}")
            if stage != reference and abs(difference) > INSERTION_AGREEMENT:
                misses.append(f"{STAGES[stage]} insertion {difference:+.1f} ps from {STAGES[reference]} at "
                              f"{CORNERS[corner]}")
            if over:
                misses.append(f"{over} of {row['port_count']} port registers over {port_limit:.1f} ps "
                              f"at {STAGES[stage]} {CORNERS[corner]} (worst {row['port_worst']:+.1f} ps)")
    lines.append("")
    lines.append("ps; mean, earliest and latest at the flops; SRAM clocks and port registers from the mean; "
                 "setup skew as report_clock_skew gives it, with the setup uncertainty")
    lines += names
    lines.append("session minutes: " + ", ".join(f"{stage} {results[stage]['minutes']:.1f}" for stage in stages))
    table = "\n".join(lines)
    (work / "table.txt").write_text(table + "\n")
    print(table)

    # ONE BUILD
    # Stages of one build hold the same flops, core, macros and pins.
    first = results[stages[0]]
    for stage in stages[1:]:
        faults = []
        for here, there in ((stage, stages[0]), (stages[0], stage)):
            only = sorted(results[here]["registers"] - results[there]["registers"])
            if only:
                faults.append(f"{len(only)} flops only in {here} (first {only[0]})")
        changed = sorted(results[stage]["floorplan"] - first["floorplan"])
        if changed:
            faults.append(f"{len(changed)} floorplan lines of {stage} not in {stages[0]} (first '{changed[0]}')")
        if faults:
            raise CannotRun(f"{stage} and {stages[0]} are not from one build: " + ", ".join(faults))

    left_out = [stage for stage in STAGES if stage not in stages]
    if left_out:
        misses.insert(0, f"stages left out ({', '.join(left_out)}), so it cannot pass")
    worst = max((results[stage]["rows"][corner] for stage in stages for corner in CORNERS),
                key=lambda row: abs(row["port_worst"]))
    insertions = ", ".join(f"{STAGES[stage]} {results[stage]['rows']['slow']['mean']:.1f}" for stage in stages)
    figure = (f"{arguments.level} insertion at SS {insertions} ps; worst port register {worst['port_worst']:+.1f} ps "
              f"(at most {port_limit:.1f})")
    if misses:
        figure += "; " + "; ".join(misses)
    return verdict(NAME, not misses, figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BLOCKS))
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--block-views", help="folder with the slice's LEF and Liberty, for the top")
    parser.add_argument("--stages", default=",".join(STAGES),
                        help="some of " + ",".join(STAGES) + ", while a build is in progress; never a pass")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.stages = arguments.stages.split(",")
    unknown = [stage for stage in arguments.stages if stage not in STAGES]
    if unknown or not arguments.stages:
        parser.error(f"unknown stages {unknown}; choose from {', '.join(STAGES)}")
    main_guard(NAME, lambda: check(arguments))


if __name__ == "__main__":
    main()
