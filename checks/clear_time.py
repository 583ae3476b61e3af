import argparse
import json
import re
from pathlib import Path

from gatesim import ROOT, SEQUENTIAL, CannotRun, main_guard, run, verdict

NAME = "clear_time"
REQUIRED_CYCLES = 400
ROTATORS = 2


def derived_cycles(plan):
    """The last row of the plan's clear-time table, in the column for R = 2."""
    text = plan.read_text()
    section = re.search(r"^Clear time\n-+\n(.*?)(?=^\S[^\n]*\n-+\n)", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{plan} has no section 'Clear time'")
    rows = []
    for row in re.split(r"^   \* - ", section[1], flags=re.M)[1:]:
        cells = re.split(r"^     - ", row, flags=re.M)
        rows.append([" ".join(cell.split("\n\n")[0].split()) for cell in cells])
    header = rows[0] if rows else []
    if f"R = {ROTATORS}" not in header or len(rows) < 2:
        raise CannotRun(f"the clear-time table of {plan} has no column for R = {ROTATORS}")
    value = rows[-1][header.index(f"R = {ROTATORS}")]
    if not value.isdigit():
        raise CannotRun(f"the clear-time table's last row gives '{value}' for R = {ROTATORS}")
    return int(value)


def package_at(work):
    """The package, with R = 2 if it states another value."""
    package = ROOT / "rtl/tsr_pkg.sv"
    text = package.read_text()
    pattern = r"(localparam\s+int\s+ROTATORS\s*=\s*)(\d+)"
    found = re.findall(pattern, text)
    if len(found) != 1:
        raise CannotRun(f"{package} does not state ROTATORS once")
    if int(found[0][1]) == ROTATORS:
        return package, f"R = {ROTATORS} as built"
    copy = work / "tsr_pkg.sv"
    copy.write_text(re.sub(pattern, rf"\g<1>{ROTATORS}", text))
    return copy, f"R = {ROTATORS} in a copy of the package (built with R = {found[0][1]})"


def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    derived = derived_cycles(ROOT / "doc/plan.rst")

    # BENCH
    if arguments.log:
        log = Path(arguments.log).read_text() if Path(arguments.log).is_file() else ""
        return judge(log, derived, f"read from {arguments.log}")
    design = json.loads((ROOT / "designs/tsr_top.json").read_text())
    package, built = package_at(work)
    sources = [str(package) if name == "rtl/tsr_pkg.sv" else str(ROOT / name) for name in design["files"]]
    models = [str(ROOT / f"rtl/macros/{name}.sv") for name in design["macros"] if name != "tsr_slice"]
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    clock_gate = work / "clock_gate.v"
    clock_gate.write_text(SEQUENTIAL["ICG"].format(name="ICGx1_ASAP7_75t_R"))
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench", "-j", "4",
         *[f"-I{ROOT / folder}" for folder in ("model", "tb", "rtl")], str(clock_gate), *models, *sources, *bench],
        work / "build.log")
    log = run([str(work / "obj/bench"), "+test=throughput", f"+period_ns={period}"], work / "throughput.log")
    return judge(log, derived, built)


def judge(log, derived, built):
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"BENCH FAIL|%Error|[Aa]ssertion failed", log):
        raise CannotRun("the throughput run did not pass")
    figures = re.findall(r"^FIGURE clear_cycles (\d+)$", log, re.M)
    if len(figures) != 1:
        raise CannotRun(f"the throughput run printed {len(figures)} clear_cycles figures")
    measured = int(figures[0])
    passed = measured <= REQUIRED_CYCLES and measured <= derived
    return verdict(NAME, passed,
                   f"{measured} cycles from first beat to last mask ({built}), at most {REQUIRED_CYCLES} required "
                   f"and {derived} derived in the plan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--log", help="judge this log of the throughput run instead of running it")
    arguments = parser.parse_args()
    main_guard(NAME, lambda: check(arguments))


if __name__ == "__main__":
    main()
