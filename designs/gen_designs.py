#!/usr/bin/env python3
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Bench runs used until tb/runs.txt lists them, one plusargs entry a line.
DEFAULT_RUNS = ["+test=smoke", "+test=workload"]

TOP_MACROS = ["fakeram_256x64", "fakeram7_256x256"]
SLICE_MACROS = ["fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128"]


def glob(folder, pattern="*.sv"):
    return [path.relative_to(ROOT).as_posix() for path in sorted((ROOT / folder).glob(pattern))]


def bench_runs():
    runs_file = ROOT / "tb" / "runs.txt"
    if not runs_file.exists():
        return DEFAULT_RUNS
    runs = []
    for line in runs_file.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            runs.append(line)
    return runs


def reference_model():
    for pattern in ("*.py", "*.sv"):
        found = glob("model", pattern)
        if found:
            return found[0]
    return None


def slice_instance():
    # The bench tests the slice where the top places it.
    top_source = (ROOT / "rtl" / "top" / "tsr_top.sv").read_text()
    if "u_slice0" in top_source:
        return "dut.u_slice0"
    return "dut.g_slice[0].u_slice"


# SOURCES
common = ["rtl/tsr_pkg.sv"] + glob("rtl/lib") + glob("rtl/sram")
slice_rtl = glob("rtl/slice")
top_rtl = glob("rtl/top")
bench_files = glob("model") + glob("tb")
bench_data = glob("tests/cases", "*.hex")

# TOP
top = {
    "top": "tsr_top",
    "files": common + slice_rtl + top_rtl,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 0.9434, "target_ns": 0.9434},
        {"port": "reg_clk", "period_ns": 8.0, "target_ns": 8.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "tsr_tb",
        "files": bench_files,
        "inc": [],
        "data": bench_data,
        "seconds": None,
        "plusargs": bench_runs(),
    },
    "spec": "doc/plan.rst",
    "model": reference_model(),
    "macros": TOP_MACROS + SLICE_MACROS + ["tsr_slice"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/tsr_top_func.sdc"]},
    "goal": {"figure": "bench_clear_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# SLICE
slice_design = {
    "top": "tsr_slice",
    "files": common + slice_rtl,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 0.9434, "target_ns": 0.9434}],
    "reset": {"port": "rst", "active": "high", "sync": True},
    "bench": {
        "top": "tsr_tb",
        "instance": slice_instance(),
        "files": top_rtl + bench_files,
        "inc": [],
        "data": bench_data,
        "seconds": None,
        "plusargs": bench_runs(),
    },
    "spec": "doc/plan.rst",
    "model": reference_model(),
    # The bench elaborates the whole engine around the slice.
    "macros": SLICE_MACROS + TOP_MACROS,
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/tsr_slice_func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

# OUTPUT
for name, design in (("tsr_top", top), ("tsr_slice", slice_design)):
    path = ROOT / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(ROOT)}", file=sys.stderr)
