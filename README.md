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

![Routed rescue slice](runs/tsr_slice_route.png)

The routed slice (run 13 in `runs/runs.rst`), 134.136 x 131.22 um: two
syndrome SRAMs on the west side, the four way SRAMs and two variable-list
SRAMs centred in height, facing each other across the compare logic, and
every signal pin on the east edge, which faces the top's spine. The red
verticals are the M5 supply straps at a 2.16 um pair pitch.

## Status

The design is **not signed off**. The RTL, the specification, the reference
model and the testbench are complete at full size. The RTL is frozen at
commit f556479, the last RTL change; after it an RTL change needs a reason
from a report, a review or a failing test. The south-edge port order is
frozen with the outline in `doc/interface.rst`.

The slice is detail-routed but not clean: the router's sixth pass left
9,336 violations (run 13). Its ECO stage was still running at the end of
the session, so the slice has no GDS, final SPEF or views from a routed
database yet. The top is placed and clocked on the new outline (run 14),
from slice views written at the slice's tree stage; its global route has
no overflow, and its detailed route was stopped after the first pass
(65,917 violations). No whole `make signoff` run and no `signoff run` on a
layout have been made, so `signoff/pending` lists no layout misses yet and
every layout, timing-on-extraction and decks check of the sign-off is
still open. The project's own sign-off scripts (`checks/`, run by
`make signoff`) have been run on placed databases only.

Open, in order of weight:

- Detailed routing does not converge at either level. About 40% of the
  slice's first-pass violations come from the dense M5 grid's via stacks
  (19,873 with a stock 10.8 um strap pitch against 31,579), and most of the
  rest are M2 pin-access violations (run 13). The slice's 0.5% drop limit
  is what asks for the dense grid, so a grid with fewer stacks at the same
  drop is the next work.
- The top's tree was balanced against slice views from the tree stage, not
  from the routed slice.
- Placed cells total about 150,900 (4 x 25,623 after the tree, and 49,899
  at the top) against the 113,000 of the requirements, mostly because the
  ranker keeps the 16-entry list with its 127-bit payloads in order.
- The slice's immediate assertions are guarded by a reset that comes from a
  top flop with no reset of its own, so an RTL simulation from a random
  start can fire them in the first cycles.
- Mutant survivors, each judged unreachable or outside the specification by
  reading the RTL, with no proof run: three in the slice and four in the
  top's control set (listed in `runs/runs.rst`, run 09).
- The bench does not reach `CODEWORDS` wrapping or unsorted variable
  lists, which software must not write, and takes about 30 s alone and up
  to 42 s loaded, against the 40 s aimed for.
- The static drop figures are estimates from uniform activity on placed
  databases, not from the workload run on routed ones.

![Clocked top](runs/tsr_top_cts.png)

## Targets

Figures name the run in `runs/runs.rst` that gave them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | WNS >= -47 ps at placement | slice +1.5 ps, top +31.5 ps | 13, 14 |
| Core clock at SS, after the tree | >= 0 at sign-off | slice +2.4 ps, top +4.7 ps (placement parasitics) | 13, 14 |
| Core clock at SS, global route | >= 0 at sign-off | slice -47.6 ps, top -5.7 ps; not extracted | 13, 14 |
| Hold at FF, after the tree | >= 0 | slice +8.5 ps, top +7.8 ps; at global route -23.8 and -3.7 ps | 13, 14 |
| Routing violations | 0 | slice 9,336 (router's count); top not routed | 13, 14 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2) | 04, 15 |
| Rotators per slice | 2 to 4 | 2 | 01 |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | 01 |
| Cells, all levels | about 113,000 | 4 x 25,623 + 49,899 placed top = 152,391 | 13, 14 |
| Slice utilization | 53% | 49.5% placed, 53.2% after the tree, 54.6% routed | 13 |
| Top utilization | 52% | 52.2% placed, 56.5% after the tree | 14 |
| Top aspect ratio, long edge south | about 1.3:1 | 358.128 x 277.83 um (1.29:1) | 14 |
| Plain channel between slices | <= 12 um | 10.812 um | 14 |
| SLVT share per level | <= 28% of cells | slice 4.7% routed, top 1.5% after the tree | 13, 14 |
| Scan chains | <= 400 flops, one clock each | slice 12, longest 302; top 24 of at most 365 | 13, 11 |
| Bench | passes | 11 runs pass at both levels | 15 |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20, top 30 of 30 and 16 of 20 | 09, 15 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.5% | 09 |
| Static IR drop | 0.5% slice, 1.9% top, at 1.0 x peak | slice 0.38% VDD, 0.47% VSS; top 1.21% to 1.27% at the slices (estimates, old outline) | plan, Power grid |
| Register port, stream budgets | 3.6 ns, 375 ps | in the constraints; early checks pass; not timed on extracted wires | 15 |
| Modes | func and shift | constraints for both; shift not timed on a layout | |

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
| `designs/` | `tsr_top.json` and `tsr_slice.json`, generated by `designs/gen_designs.py` from the RTL folders and `tb/runs.txt` |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `checks/` | The project's own sign-off scripts, run by `make signoff` |
| `runs/` | Table and records of the runs |

## Building

    make slice-place            # synthesis, floorplan, power grid, placement of the slice
    make slice-final            # clock tree, route, ECO, fill, extraction, GDS
    make slice-views            # abstract and timing views of the routed slice
    make top-place SLICE_VIEWS_FROM=4_place
    make check-floorplan LEVEL=tsr_slice
    make signoff                # every level to GDS, signoff run on each, own scripts

`build/` holds every database. Each stage reruns when the content of its
inputs changes.

## Test command

    .ci/run

It runs `make ci`: the sign-off's lock, design, bench, coverage and mutants
checks at both levels, the slice flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed slice and on
the synthesized top, and the floorplan check.

## Tools

- `signoff`, the sign-off command installed on the machine (only its
  SIGNOFF PASS signs the design off)
- Yosys with `read_slang`, OpenROAD and OpenSTA
- Verilator 5 and Icarus Verilog (the own scan and reset simulations)
- The ASAP7 kit and its fakeram macros, as installed with
  OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`)
- Python 3 and KLayout's Python module for the layout pictures
