# Sheathbill-TSR

Sheathbill-TSR is the trapping-set rescue engine of an SSD controller's LDPC
decoder. When layered min-sum stalls, the decoder hands over the syndrome of
the codeword (16 block rows of 256 checks, 144 columns of weight 4). The
engine finds anchor variables whose checks look like a known trapping set,
looks them up in a 2,048-entry dictionary spread over four rescue slices,
keeps the 16 heaviest matches and streams per-column flip masks back to the
decoder. It is built in ASAP7 at 943.4 ps (1.06 GHz) at SS, as a top level
(`tsr_top`) and a rescue slice (`tsr_slice`) hardened once and placed four
times.

![Placed rescue slice](runs/tsr_slice_place.png)

The placed slice (run 03 in `runs/runs.rst`): two syndrome SRAMs on the
west side, the four way SRAMs and two variable-list SRAMs facing each other
across the compare logic, and every signal pin on the east edge, which faces
the top's spine.

## Status

The design is **not signed off**. The RTL, the specification, the reference
model and the testbench are complete at full size, and both levels are taken
through placement. Clock trees, routing, GDS and a whole `signoff run` have
not been done, so every layout, timing and decks check of the sign-off is
still open. The RTL is not frozen.

## Targets

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS (setup, placed, ideal clock) | 943.4 ps, WNS >= -47 ps at placement | slice +0.8 ps; top see `runs/runs.rst` | runs 03, 05 |
| Hold at FF (placed) | >= 0 | slice +8.2 ps | run 03 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2) | bench `throughput`, run 04 |
| Rotators per slice | 2 to 4 | 2 | plan, Size and the choice of R |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | synthesized netlists |
| Placed cells, all levels | about 113,000 | 4 x 24,004 + top, see run 05 | runs 03, 05 |
| Slice utilization | 53% | 53.4% | run 03 |
| Top utilization | 52% | see run 05 | run 05 |
| Top aspect ratio, long edge south | about 1.3:1 | 365.9 x 263.5 um (1.39:1) | top floorplan |
| Plain channel between slices | <= 12 um | 12 um | top floorplan |
| SLVT share per level | <= 28% | slice 3.1% | run 03 |
| Scan chains | <= 400 flops | slice 12 chains of 301 to 302 | run 03 |
| Static IR drop at 1.25 x peak | <= 3% per rail (1.9% top, 0.5% slice at 1.0 x) | not run | |
| Register port, stream budgets | 3.6 ns, 375 ps | in the constraints; not yet timed on a layout | |
| Modes | func and shift | constraints for both; shift not yet timed on a layout | |

Figures from the SRAMs' typical-only Liberty views (derated by 10%) are
estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking, budgets), `interface.rst` (ports, registers, ordering rules), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds simulation models of the SRAM macros |
| `model/` | Untimed reference model |
| `tb/` | Self-checking top-level testbench; `tb/runs.txt` lists its runs |
| `tests/cases/` | The project's own column table and throughput windows, written by `gen_cases.py`, and the bad input for the floorplan check |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/` | `tsr_top.json` and `tsr_slice.json`, written by `designs/gen_designs.py` |
| `signoff/` | Sign-off configurations and the locked limits |
| `runs/` | Table and records of the runs |

## Building

    make slice-place            # synthesis, floorplan, power grid, placement of the slice
    make slice-views SLICE_VIEWS_FROM=4_place
    make top-place SLICE_VIEWS_FROM=4_place
    make check-floorplan LEVEL=tsr_slice

`build/` holds every database. Each stage reruns when the content of its
inputs changes.

## Test command

    .ci/run

It runs `make ci`: the sign-off's lock, design, bench and mutants checks at
both levels, the slice flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed slice and on
the synthesized top, and the floorplan check.

## Tools

- `signoff`, the sign-off command installed on the machine (only its
  SIGNOFF PASS signs the design off)
- Yosys with `read_slang`, OpenROAD and OpenSTA
- Verilator 5
- The ASAP7 kit and its fakeram macros, as installed with
  OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`)
- Python 3 and KLayout's Python module for the layout pictures
