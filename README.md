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

The placed slice (run 10 in `runs/runs.rst`): two syndrome SRAMs on the
west side, the four way SRAMs and two variable-list SRAMs centred in height, facing
each other across the compare logic, and every signal pin on the east edge,
which faces the top's spine.

## Status

The design is **not signed off**. The RTL, the specification, the reference
model and the testbench are complete at full size. Both levels are placed
and meet their placement targets at SS (run 10 and 11 in `runs/runs.rst`).
The slice has its clock tree and routes globally with no overflow; its
detailed routing was started and not finished (run 10). GDS, the hand-off
views from the routed slice, the top's clock tree and routing, and a whole `signoff run` have not been
done yet, so every layout, timing and decks check of the sign-off is still
open. The project's own sign-off scripts (`checks/`, run by `make signoff`)
have been run on the placed databases only. The RTL is not frozen.

Known weaknesses, not yet mended:

- The slice's immediate assertions are guarded by a reset that comes from a
  top flop with no reset of its own, so an RTL simulation from a random start
  can fire them in the first cycles. The top's assertions are guarded by the
  reset port and pass from random starts.
- Mutant survivors, each judged unreachable or outside the specification by
  reading the RTL, with no proof run: three in the slice (the column-last
  register, the clock-gate clock pin and `count0_entry`, which need two
  scans ending in back-to-back cycles, and the way-write decode) and four in
  the top's control set (the ranker's `source_entry`, the merge-buffer
  toggle, `~held_we` in the read-data capture, and `CODEWORDS` bits above 16).
- The bench does not reach `CODEWORDS` wrapping (2^32 closes) or unsorted
  variable lists, which software must not write. The clear-length check
  resolves about 17 cycles, since the acknowledge is quantized to `reg_clk`.
- The bench takes about 30 s alone and up to 42 s on a loaded machine,
  against the 40 s aimed for.
- Placed cells total about 142,800 against the 113,000 of the requirements,
  mostly because the ranker keeps the 16-entry list with its 127-bit
  payloads in order (about 23,000 of the top's 47,200 synthesized cells).
- The slice gains about 2,000 hold cells at its clock tree (the SRAMs' 50 ps
  hold, the -25 ps input budget and the scan chains), which take its
  utilization from 53.0% at placement to 57.0%.
- The static drop figures are estimates from uniform activity on placed
  databases, not from the workload run on routed ones.

![Placed top](runs/tsr_top_place.png)

## Targets

Figures name the run in `runs/runs.rst` that gave them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed, ideal clock | WNS >= -47 ps at placement | slice +1.4 ps, top +13.3 ps | 10, 11 |
| Core clock at SS, slice after its tree | >= 0 at sign-off | +1.5 ps (placement parasitics) | 10 |
| Hold at FF, placed | >= 0 | slice +10.1 ps, top +14.8 ps | 10, 11 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2) | 04, 09 |
| Rotators per slice | 2 to 4 | 2 | 01 |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | 01 |
| Placed cells, all levels | about 113,000 | 4 x 23,432 + 49,103 = 142,831 | 10, 11 |
| Slice utilization | 53% | 53.0% placed, 57.0% after the tree | 10 |
| Top utilization | 52% | 51.1% placed | 11 |
| Top aspect ratio, long edge south | about 1.3:1 | 368.5 x 263.5 um (1.40:1) | 11 |
| Plain channel between slices | <= 12 um | 10.8 um | 11 |
| SLVT share per level | <= 28% of cells | slice 3.3% after the tree, top 1.7% placed | 10, 11 |
| Scan chains | <= 400 flops, one clock each | slice 12 of 301 to 302, top 24 of at most 365 | 10, 11 |
| Bench | passes | 11 runs pass at both levels | 09, 12 |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20, top 30 of 30 and 16 of 20 | 09 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.5% | 09 |
| Static IR drop | 0.5% slice, 1.9% top, at 1.0 x peak | slice 0.38% VDD, 0.47% VSS; top 1.21% to 1.27% at the slices (estimates) | plan, Power grid |
| Register port, stream budgets | 3.6 ns, 375 ps | in the constraints; early checks pass; not timed on a layout | 09 |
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
