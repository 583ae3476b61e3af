import argparse
import os
import re
import subprocess
from pathlib import Path

from gatesim import ROOT, CannotRun, main_guard, need, verdict, write_netlist

NAME = "flat_timing"
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
TIMEOUT = 1800


def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # NETLISTS AND PARASITICS
    if arguments.top_netlist:
        top_netlist = need(arguments.top_netlist, "netlist").resolve()
        slice_netlist = need(arguments.slice_netlist, "netlist").resolve()
    else:
        top_netlist = write_netlist(arguments.top_database, work / "tsr_top.v", work)
        slice_netlist = write_netlist(arguments.slice_database, work / "tsr_slice.v", work)
    spef = {(level, corner): need(Path(folder) / f"{CORNERS[corner]}.spef", f"{level} parasitics").resolve()
            for level, folder in (("top", arguments.top_parasitics), ("slice", arguments.slice_parasitics))
            for corner in CORNERS}

    # SESSIONS
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = work / f"{mode}_{corner}"
            folder.mkdir(exist_ok=True)
            environment = dict(os.environ, FLOW_DIR=str(ROOT / "flow"), TIMING_MODE=mode, TIMING_CORNER=corner,
                               TIMING_WORK=str(folder), TOP_NETLIST=str(top_netlist),
                               SLICE_NETLIST=str(slice_netlist), TOP_SPEF=str(spef["top", corner]),
                               SLICE_SPEF=str(spef["slice", corner]),
                               TIMING_PROPAGATED="0" if arguments.ideal_clocks else "1")
            log = open(folder / "sta.log", "w")
            sessions[mode, corner] = (subprocess.Popen(
                ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "checks/flat_timing.tcl")],
                cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT), folder / "sta.log")

    results = {}
    clocks = {}
    for (mode, corner), (process, log) in sessions.items():
        try:
            code = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CannotRun(f"sta timed out on {mode} at {corner}; see {log}")
        text = log.read_text(errors="replace")
        row = re.search(r"^TIMING (\w+) (\w+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+) "
                        r"unannotated (\d+)$", text, re.M)
        if code != 0 or not row or re.search(r"^Error", text, re.M):
            raise CannotRun(f"sta gave no figures for {mode} at {corner}; see {log}")
        results[mode, corner] = [float(value) for value in row.groups()[2:]]
        if not arguments.ideal_clocks:
            offsets = re.search(r"^CLOCKS \w+ \w+ top (\S+)((?: u_slice\d \S+)+)$", text, re.M)
            if not offsets:
                raise CannotRun(f"sta gave no clock arrivals by level for {mode} at {corner}; see {log}")
            clocks[mode, corner] = (float(offsets.group(1)), offsets.group(2).split())

    # TABLE
    lines = [f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>10} "
             f"{'unannotated':>12}  (ps, drivers)"]
    for (mode, corner), (setup_wns, setup_tns, hold_wns, hold_tns, unannotated) in results.items():
        lines.append(f"{mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:12.1f} {hold_wns:10.1f} {hold_tns:10.1f} "
                     f"{unannotated:12.0f}")
    # Each slice instance's register mean against the top's, which the slice
    # port budgets take as one.
    if clocks:
        lines.append("")
        lines.append(f"{'mode':6} {'corner':6} {'top mean':>10}  slice register mean less the top's (ps)")
        for (mode, corner), (top_mean, fields) in clocks.items():
            pairs = " ".join(f"{fields[index]} {float(fields[index + 1]):+.1f}" for index in range(0, len(fields), 2))
            lines.append(f"{mode:6} {corner:6} {top_mean:10.1f}  {pairs}")
    table = "\n".join(lines)
    (work / "summary.txt").write_text(table + "\n")
    print(table)

    worst_setup = min(values[0] for values in results.values())
    worst_hold = min(values[2] for values in results.values())
    unannotated = max(values[4] for values in results.values())
    clocks = "ideal clocks, " if arguments.ideal_clocks else ""
    return verdict(NAME, worst_setup >= 0 and worst_hold >= 0 and not unannotated and not arguments.ideal_clocks,
                   f"{clocks}worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps over "
                   f"{len(results)} mode and corner sessions, {unannotated:.0f} drivers without parasitics")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-database")
    parser.add_argument("--slice-database")
    parser.add_argument("--top-parasitics", required=True, help="folder with SS.spef and FF.spef")
    parser.add_argument("--slice-parasitics", required=True, help="folder with SS.spef and FF.spef")
    parser.add_argument("--ideal-clocks", action="store_true", help="before the clock tree; never a pass")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if not (arguments.top_netlist and arguments.slice_netlist) and not (arguments.top_database and arguments.slice_database):
        parser.error("give both netlists or both databases")
    main_guard(NAME, lambda: check(arguments))


if __name__ == "__main__":
    main()
