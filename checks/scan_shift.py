import argparse
import re
from pathlib import Path

from gatesim import ROOT, MACRO_MODELS, CannotRun, cell_models, main_guard, need, run, verdict, write_netlist

NAME = "scan_shift"
SLICE_CHAINS = 12
TOP_CHAINS = 24
SLICES = 4
MARGIN = 64


def read_report(path, count):
    """Chain lengths from the flow's scan report, each checked against its list of flops."""
    lengths, listed = {}, {}
    for number, line in enumerate(need(path, "scan report").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("chain  "):
            continue
        if row := re.fullmatch(r"(\d+)\s+(\S+)\s+(\d+)\s+\S+ \.\.\. \S+", line):
            lengths[int(row[1])] = int(row[3])
        elif row := re.fullmatch(r"chain (\d+): (.*)", line):
            listed[int(row[1])] = len(row[2].split())
        else:
            raise CannotRun(f"{path} line {number} is not understood: {line[:80]}")
    if sorted(lengths) != list(range(count)) or lengths != listed:
        raise CannotRun(f"{path} does not list chains 0 to {count - 1} with their flops")
    return lengths


def shifts(log):
    """Per cycle, the applied scan_in bits and the scan_out bits, chain 0 first."""
    applied, seen = [], []
    for line in log.splitlines():
        if row := re.fullmatch(r"SHIFT (\d+) ([01xz]+) ([01xzXZ]+)", line.strip()):
            if int(row[1]) != len(applied):
                raise CannotRun(f"cycle {row[1]} is out of order in the simulation log")
            applied.append(row[2][::-1])
            seen.append(row[3][::-1].lower())
    if "SHIFT END" not in log or not applied:
        raise CannotRun("the simulation stopped before the end of the shift")
    return applied, seen


def multiple_drivers(netlist):
    """scan_out bits that the netlist drives from more than one place."""
    text = netlist.read_text()
    drivers = {}
    for bit in re.findall(r"^\s*assign scan_out\[(\d+)\] =", text, re.M):
        drivers[int(bit)] = drivers.get(int(bit), 0) + 1
    for bit in re.findall(r"\.(?:Y|QN|H|L|GCLK)\(scan_out\[(\d+)\]\)", text):
        drivers[int(bit)] = drivers.get(int(bit), 0) + 1
    return sorted(bit for bit, count in drivers.items() if count > 1)


def measure(chain, source, applied, seen):
    """The delay and inversion at which scan_out of chain repeats scan_in of source, or None."""
    cycles = len(applied)
    sent = [applied[t][source] for t in range(cycles)]
    got = [seen[t][chain] for t in range(cycles)]
    for delay in range(0, cycles - MARGIN // 2 + 1):
        for inverted in (0, 1):
            if all(got[t] in "01" and int(got[t]) == int(sent[t - delay]) ^ inverted for t in range(delay, cycles)):
                return delay, inverted
    return None


def check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # NETLISTS AND REPORTS
    slice_netlist = write_netlist(arguments.slice_database, work / "tsr_slice.v", work)
    slice_lengths = read_report(arguments.slice_report, SLICE_CHAINS)
    netlists = [slice_netlist]
    if arguments.level == "top":
        netlists.append(write_netlist(arguments.top_database, work / "tsr_top.v", work))
        top_lengths = read_report(arguments.top_report, TOP_CHAINS)
        expected = dict(top_lengths)
        for instance in range(SLICES):
            for chain, length in slice_lengths.items():
                expected[TOP_CHAINS + SLICE_CHAINS * instance + chain] = length
    else:
        expected = slice_lengths
    scan_flops = sum(len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", need(netlist, "netlist").read_text(), re.M))
                     for netlist in netlists)
    if arguments.level == "top":
        scan_flops += (SLICES - 1) * len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", slice_netlist.read_text(), re.M))

    # SIMULATION
    models = cell_models(netlists, work / "cells.v", work)
    binary = work / "scan_shift.vvp"
    define = ["-DLEVEL_TOP"] if arguments.level == "top" else []
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", *define, str(models),
         *map(str, MACRO_MODELS), *map(str, netlists), str(ROOT / "checks/scan_shift_tb.sv")], work / "compile.log")
    cycles = max(expected.values()) + MARGIN
    log = run(["vvp", "-n", str(binary), f"+cycles={cycles}"], work / "simulation.log")
    applied, seen = shifts(log)

    # CHAINS
    misses = []
    for netlist in netlists:
        if clashes := multiple_drivers(netlist):
            misses.append(f"{netlist.name}: scan_out bits {clashes[:6]}{' ...' if len(clashes) > 6 else ''} "
                          f"have more than one driver")
            print(f"{NAME}: {misses[-1]}")
    lines = []
    for chain, length in sorted(expected.items()):
        found = measure(chain, chain, applied, seen)
        if found is None:
            # A chain that is cut or joined to another is named by the scan_in that it repeats.
            for source in sorted(expected):
                if source != chain and (crossed := measure(chain, source, applied, seen)):
                    misses.append(f"chain {chain}: scan_out repeats scan_in[{source}] after {crossed[0]} flops, "
                                  f"the scan report gives {length}")
                    break
            else:
                unknown = sum(seen[t][chain] not in "01" for t in range(length, cycles))
                misses.append(f"chain {chain}: scan_out never repeats scan_in ({unknown} unknown cycles after {length})")
            continue
        delay, inverted = found
        lines.append(f"chain {chain}: {delay} flops, {'inverted' if inverted else 'true'} (report {length})")
        if delay != length:
            misses.append(f"chain {chain}: {delay} flops shifted, the scan report gives {length}")
        elif inverted != length % 2:
            misses.append(f"chain {chain}: output {'inverted' if inverted else 'true'} after {length} inverting flops")
    (work / "chains.txt").write_text("\n".join(lines + misses) + "\n")
    for miss in misses:
        print(f"{NAME}: {miss}")

    total = sum(expected.values())
    if total != scan_flops:
        misses.append(f"{total} flops on chains, {scan_flops} scan flops in the netlist")
        print(f"{NAME}: {misses[-1]}")
    broken = len([miss for miss in misses if miss.startswith("chain")])
    return verdict(NAME, not misses,
                   f"{arguments.level}: {len(expected) - broken} of "
                   f"{len(expected)} chains shift their reported length ({min(expected.values())} to "
                   f"{max(expected.values())} flops, {total} in all) over {cycles} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--slice-database", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-database")
    parser.add_argument("--top-report")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    if arguments.level == "top" and not (arguments.top_database and arguments.top_report):
        parser.error("the top needs --top-database and --top-report")
    main_guard(NAME, lambda: check(arguments))


if __name__ == "__main__":
    main()
