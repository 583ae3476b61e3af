import argparse
import re
from pathlib import Path

from gatesim import ROOT, MACRO_MODELS, CannotRun, cell_models, main_guard, run, verdict, write_netlist

NAME = "reset_x"
PHASES = {"slice": ["power_up", "core_reset"], "top": ["power_up", "core_reset", "register_reset"]}


def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    netlists = [write_netlist(arguments.slice_database, work / "tsr_slice.v", work)]
    if arguments.level == "top":
        netlists.append(write_netlist(arguments.top_database, work / "tsr_top.v", work))
    models = cell_models(netlists, work / "cells.v", work)

    # SIMULATION
    binary = work / "reset_x.vvp"
    define = ["-DLEVEL_TOP"] if arguments.level == "top" else []
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_x_tb", *define, str(models),
         *map(str, MACRO_MODELS), *map(str, netlists), str(ROOT / "checks/reset_x_tb.sv")], work / "compile.log")
    log = run(["vvp", "-n", str(binary)], work / "simulation.log")

    # VERDICT
    if "XCHECK END" not in log:
        raise CannotRun(f"the simulation stopped early; see {work / 'simulation.log'}")
    watched = re.search(r"^WATCH (.*)$", log, re.M)
    phases = {row[0]: (int(row[1]), int(row[2]), row[3])
              for row in re.findall(r"^PHASE (\w+) cycles (\d+) unknown (\d+) first (.*)$", log, re.M)}
    if list(phases) != PHASES[arguments.level] or not watched:
        raise CannotRun(f"the simulation reported phases {list(phases)}, not {PHASES[arguments.level]}")
    misses = []
    for phase, (cycles, unknown, first) in phases.items():
        if unknown:
            misses.append(phase)
            print(f"{NAME}: after {phase}, unknown in {unknown} of {cycles} cycles, first at {first} "
                  f"({watched[1]})")
    return verdict(NAME, not misses,
                   f"{arguments.level} netlist: {watched[1]} known in every cycle after "
                   + ", ".join(phases) if not misses else
                   f"{arguments.level} netlist: unknown output after {', '.join(misses)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--slice-database", required=True)
    parser.add_argument("--top-database")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.level == "top" and not arguments.top_database:
        parser.error("the top needs --top-database")
    main_guard(NAME, lambda: check(arguments))


if __name__ == "__main__":
    main()
