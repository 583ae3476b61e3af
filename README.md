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

![Finished rescue slice](runs/tsr_slice_final.png)

The finished slice (run 16 in `runs/runs.rst`), 134.136 x 131.22 um: two
syndrome SRAMs on the west side, the rotator strip east of them, the four
way SRAMs and two variable-list SRAMs centred in height, facing each other
across the compare logic, and every signal pin on the east edge, which
faces the top's spine. The red verticals are the M5 supply straps at a
2.16 um pair pitch.

## Status

The design is **not signed off**. The RTL, the specification, the reference
model and the testbench are complete at full size. The RTL is frozen at
commit f556479, the last RTL change; after it an RTL change needs a reason
from a report, a review or a failing test. The south-edge port order is
frozen with the outline in `doc/interface.rst`.

The first whole `make signoff` run (run 16, commit 42f8708) took the slice
to GDS and through `signoff run`, which ended **SIGNOFF FAIL**: 21 checks
passed, and gatesim, routing, drc, lvs, slack, electrical and record
failed. Each miss stands in `signoff/pending` with its figure. The top was
placed, clocked and detail-routed on views of the routed slice: its router
converged to 2,164 violations in six passes, with setup -157.1 ps on its
own extraction. Its ECO fixed setup (+63.2 ps) but broke hold (-62.5 ps),
so the stage passed the routed top through. The top's final stage then
waited for the slice's ECO stage, rerun with the changed script, and the
run was stopped there with the session: the top has no GDS yet, its
`signoff run` was not reached, and the project's own sign-off scripts (`checks/`,
run by `make signoff` after both levels) have not been run on final
databases. The run resumes from the stages that are built: `make signoff`
with the thread counts in run 16.

Open, in order of weight:

- Detailed routing does not converge on the slice, which ends with
  8,064 router violations, 2,456 shorts, 495 DRC markers in the 40 of 196
  windows that the deck checked and 470 LVS shorts (run 16). A third of the
  slice's violations lie in the 16 um rotator strip; a 22 um strip took
  12% off the router's first pass (run 17, not adopted: utilization fell to
  48.6%). The dense M5 grid's via stacks account for about 40% (run 13).
- Slice timing at sign-off: setup -428 ps at SS (427 of 8,352 endpoints),
  -122 ps at TT, made by the ECO stage; the routed slice before it read
  -82.2 ps on the route stage's extraction. The ECO stage now keeps its
  result only if setup and hold are both no more than 5 ps worse, and it
  passed both levels through (run 16): an ECO that repairs without
  breaking the other side is open. The routed top reads -157.1 ps.
- Shift-mode hold at the slice's twelve scan inputs: -131 ps at SS, -107 ps
  at FF.
- Gatesim: the top's mask-builder assertion fires at the first clock edge
  from a random start, since it is disabled by the synchronized reset and
  not by the reset port. The fix (the same `checks_on` as the other top
  assertions) changes the top's netlist and waits for the top's first
  whole run.
- The top is built on slice views written from the routed slice before its
  ECO, with one extraction for every corner, so its boundary timing is an
  estimate until views of the finished slice are used.
- Cells total about 164,200 (4 x 27,077 finished slices and 55,850 in the
  routed top) against the 113,000 of the requirements,
  mostly because the ranker keeps the 16-entry list with its 127-bit
  payloads in order.
- Mutant survivors, each judged unreachable or outside the specification by
  reading the RTL, with no proof run: three in the slice and two in its
  control set in run 16, four in the top's control set (run 09).
- The bench does not reach `CODEWORDS` wrapping or unsorted variable
  lists, which software must not write, and takes about 30 s alone and up
  to 42 s loaded, against the 40 s aimed for.
- `runs/signoff.csv` has no row yet, so the sign-off's record check fails;
  it is written with `--record` once a baseline is accepted.

![Clocked top](runs/tsr_top_cts.png)

The top after its tree (run 16), 358.128 x 277.83 um: four slices, their
10.812 um channel, the spine between them with its mask SRAMs, and the
pins on the south edge.

## Targets

Figures name the run in `runs/runs.rst` that gave them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | WNS >= -47 ps at placement | slice +1.5 ps, top +31.5 ps | 13, 14 |
| Core clock at SS, after the tree | >= 0 at sign-off | slice +2.4 ps, top +0.5 ps (placement parasitics) | 13, 16 |
| Core clock at SS, global route | >= 0 at sign-off | slice -47.6 ps, top -36.9 ps; not extracted | 13, 16 |
| Core clock, sign-off (extracted) | >= 0 | slice -428 ps SS, -122 ps TT, +50 ps FF; top's sign-off not reached (the flow's extraction of the routed top: -157.1 ps) | 16 |
| Hold at FF, after the tree | >= 0 | slice +8.5 ps, top +7.1 ps; at global route -23.8 and -2.1 ps | 13, 16 |
| Hold, sign-off (extracted) | >= 0 | slice func +4.4 ps FF; shift -131 ps SS, -107 ps FF at the scan inputs | 16 |
| Routing violations | 0 | slice 8,064 and 2,456 shorts (sign-off), 495 DRC markers in 40 of 196 windows, 470 LVS shorts; top 2,164 (router's count, before its ECO) | 16 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2) | 04, 15 |
| Rotators per slice | 2 to 4 | 2 | 01 |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | 01 |
| Cells, all levels | about 113,000 | 4 x 27,077 finished slices + 55,850 routed top = 164,158 | 16 |
| Slice utilization | 53% | 49.5% placed, 53.2% after the tree (13); 55.5% finished (16) | 13, 16 |
| Top utilization | 52% | 52.2% placed, 56.6% after the tree, 57.2% routed | 16 |
| Top aspect ratio, long edge south | about 1.3:1 | 358.128 x 277.83 um (1.29:1) | 16 |
| Plain channel between slices | <= 12 um | 10.812 um | 16 |
| SLVT share per level | <= 28% of cells | slice 5.8% finished, top 1.5% after the tree (flow reports; the own check not run) | 16 |
| Scan chains | <= 400 flops, one clock each | slice 12, longest 302; top 24 of at most 365 | 13, 11 |
| Bench | passes | 11 runs pass at both levels (15); at the slice's sign-off (16); gatesim fails (16) | 15, 16 |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 18 of 20 (16), top 30 of 30 and 16 of 20 (15) | 15, 16 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.5% | 09 |
| Static IR drop | 0.5% slice, 1.9% top, at 1.0 x peak | slice 0.396% at the sign-off's workload power (16; estimate, typical-only SRAM power); top 1.21% to 1.27% at the slices (estimates, old outline, plan) | 16, plan |
| Register port, stream budgets | 3.6 ns, 375 ps | in the constraints; early checks pass; not timed on extracted wires | 15 |
| Modes | func and shift | both timed on the finished slice: shift setup +7.18 ns, hold -131 ps | 16 |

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
inputs changes, or its thread count: `THREADS` sets every stage's count and
`THREADS_<level>_<stage>` one stage's (results differ with the count, so
the stamps record it). `SLICE_VIEWS_FROM` names the slice stage that the
top's views come from (default `7_final`). Run 16 was made with:

    make signoff THREADS=12 THREADS_tsr_slice_synth=6 THREADS_tsr_slice_floorplan=6 \
      THREADS_tsr_slice_pdn=6 THREADS_tsr_slice_place=6 THREADS_tsr_slice_cts=6 \
      SLICE_VIEWS_FROM=6_route

`make signoff` builds the slice and its views, then runs the slice's
`signoff run` while the top is built, then the top's, then the project's
own scripts; `build/signoff/summary.txt` lists every item. A whole run
from an empty `build/` takes several hours: about 1.5 h for the slice to
its route, 43 minutes for the slice's sign-off, and over 3 h for the top's
detailed route at 12 threads.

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
