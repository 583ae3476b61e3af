import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBRARY_GROUPS = ["AO_{vt}_TT_nldm_211120", "INVBUF_{vt}_TT_nldm_220122", "OA_{vt}_TT_nldm_211120",
                  "SIMPLE_{vt}_TT_nldm_211120"]
MACRO_MODELS = sorted((ROOT / "rtl/macros").glob("*.sv"))
TIMEOUT = 1200


class CannotRun(Exception):
    pass


def run(command, log, timeout=TIMEOUT, env=None):
    """Runs a tool with its output in log; a crash, a non-zero exit or a time-out cannot pass."""
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s; see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-5:]
        raise CannotRun(f"{command[0]} exited with {done.returncode}; see {log}: " + " | ".join(tail))
    return Path(log).read_text(errors="replace")


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def write_netlist(database, netlist, work):
    """Writes the netlist of a database, with the scan chains that the flow stitched."""
    need(database, "database")
    environment = dict(os.environ, CHECK_DB=str(Path(database).resolve()), CHECK_NETLIST=str(Path(netlist).resolve()))
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "checks/netlist.tcl")],
        Path(work) / (Path(netlist).stem + ".netlist.log"), env=environment)
    return need(netlist, "netlist")


# SEQUENTIAL CELLS
# read_liberty leaves out the clock gate, and its flops have no delay, so a
# flop behind a deeper branch of the zero-delay clock tree would take the
# data that a shallower one has just loaded. Each flop's output therefore
# changes 1 ps after its edge.
SEQUENTIAL = {
    "SDFH": """module {name} (input CLK, input D, input SE, input SI, output reg QN);
  always @(posedge CLK) QN <= #1 SE ? ~SI : ~D;
endmodule
""",
    "DFFHQN": """module {name} (input CLK, input D, output reg QN);
  always @(posedge CLK) QN <= #1 ~D;
endmodule
""",
    "DFFASRHQN": """module {name} (input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= #1 1'b0;
    else if (!RESETN) QN <= #1 1'b1;
    else QN <= #1 ~D;
endmodule
""",
    "ICG": """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
""",
}


def cell_models(netlists, models, work):
    """Writes a model for every kit cell that the netlists use, and fails on a cell it has no model for."""
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", need(netlist, "netlist").read_text(), re.M))

    combinational = Path(work) / "combinational_cells.v"
    reads = [f"read_liberty -ignore_miss_func {PLATFORM}/lib/NLDM/asap7sc7p5t_{group.format(vt=vt)}.lib.gz"
             for vt in ("LVT", "RVT", "SLVT") for group in LIBRARY_GROUPS]
    run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {combinational}"])],
        Path(work) / "combinational_cells.log")
    text = combinational.read_text()
    modelled = set(re.findall(r"^module (\w+)", text, re.M))

    sequential = []
    for name in sorted(used - modelled):
        kind = next((kind for kind in SEQUENTIAL if re.match(rf"{kind}x\d", name)), None)
        if kind is None:
            raise CannotRun(f"no simulation model for the cell {name}")
        sequential.append(SEQUENTIAL[kind].format(name=name))
    Path(models).write_text("`timescale 1ps/1ps\n" + text + "\n".join(sequential))
    return models


def verdict(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'}: {figure}")
    return 0 if passed else 1


def cannot_run(name, reason):
    print(f"{name}: FAIL: cannot run: {reason}")
    return 1


def main_guard(name, body):
    try:
        code = body()
    except CannotRun as error:
        code = cannot_run(name, error)
    except Exception as error:
        code = cannot_run(name, f"{type(error).__name__}: {error}")
    sys.exit(code)
