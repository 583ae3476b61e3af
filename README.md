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

The finished slice (run 44 in `runs/runs.rst`), 136.08 x 131.22 um: two
syndrome SRAMs on the west side, the rotator strip east of them, the four
way SRAMs and two variable-list SRAMs centred in height, facing each other
across the compare logic, and every signal pin on the east edge, which
faces the top's spine. The red verticals are the M5 supply straps.

## Status

The design is **not signed off**. The RTL, the specification, the
reference model and the testbench are complete at full size. After the
RTL freeze at ae75efd, each RTL change has a reason from a report, a
review or a failing test, named in its commit and in `runs/runs.rst`:

- dd53b71, the slice's active-column clock gate takes its enable from a
  registered anchor count (run 22's clock gating check, -293 ps at SS).
- cdabe4a, the top's stream inputs: the intake's row index and slot load
  every cycle, and the mask builder's output register loads through its
  own clock gate (run 22's `synd_valid` -80.9 ps and `mask_ready`
  -21.1 ps).
- c2e0568, the register core: a request withdrawn by a register reset
  during a dictionary clear is no longer acknowledged at the clear's end
  with the host's next request standing in for it (the bench's
  `reg_reset` case and a SymbiYosys counterexample; a read returned the
  previous read's data). Top bench 16 of 16, coverage 3 of 3, mutants
  100% and 85%.
- 8d717bd, the slice's anchor queue keeps a two-or-more-anchors flag
  beside each entry, so the issue logic no longer counts the head's
  256-bit vector along the bus (run 41's setup, -182.2 ps at SS). Slice
  bench 15 of 15, coverage 3 of 3, mutants 90% and 95%; first laid out
  and signed off in run 42.
- 0d78278, the slice's issue logic registers the anchor-limit compare
  from the next probe count (run 42's setup, -122.3 ps at SS, through
  that compare into the 149-load select of `u_issue.active_vector`).
  Slice bench 15 of 15, gatesim 24 of 24, coverage 100% and 100%,
  mutants 90% and 95%, equivalence 3,627 of 3,627 registers (run 43).

The latest layout sign-off is run 44 (`runs/runs.rst`), a `make signoff`
from an empty build folder in a clean clone of e2969b9, continued at
ae48256 and b918641, whose slice went on from its route stage with the
bench's new case, the port skew trim and the ECO of f150086 picked in
(64c84d4, 3d9514f, c7532ad). Its changes against run 43: the port edge's
own clock feed from the clock port (9891703), the ECO's second swap round
applied by its buffer step (44c30c7), the route stage's guides kept for
every net that the ECO does not touch, and a trim of the tree buffers of
late port registers in the ECO.

The slice's ECO stopped as it read its extraction back (a loop variable of
the trim had overwritten the list of loaded corners), and since make kept
the database that it had saved after its detailed route, the final stage,
the views and the sign-off ran on that database, without the ECO's guard,
its second round or its buffer step. e82147b fixes the variable, and a
failed stage now removes its target. `signoff run` on that slice gave
**SIGNOFF FAIL**, 20 checks passed, drc passing (run 43: 2
markers; its pending row is gone). Failed: ir, VSS 0.511% against 0.5% at two
tree buffers and two long-wire buffers stacked at the west end of the rows
beside the way SRAMs, whose rails meet their first M5 strap pair 1.8 um
in. Open, all on the pending list:

- routing: 10 router violations and 6 shorts (route stage: 57, 50 of them
  at the south syndrome SRAM's north-east corner); 9 lie against the
  via stacks of the first strap pair east of the syndrome SRAMs' halo;
  lvs: the same 6 shorts;
- slack: setup -95.5 ps at SS (108 endpoints, the rotators' late copies
  into the anchor queue, launched 100 ps after the capture); the ECO's
  second round, run by hand on the same database, reads -38.4 ps; func
  hold met at every corner; shift-mode output hold at `scan_out[5]`
  -30.1 ps at FF, a check that the flow's SDC had cut (0be8ce4 restores
  it in the flow);
- clocks: port skew passes at every corner (run 43: 121.8 ps over);
  one clock pin at 72.5 ps of slew at TT;
- electrical: slew over 0.32 ns at 35 pins at SS; record: no row yet.

Run 44's top was placed (setup +55.3 ps) on those views, its tree built
and its global route repaired (+48.2 ps, hold -0.3 ps at FF); its
detailed route read 6,159 violations after six passes and was still
running when these records were written. It is a trial of the top's
route, since its slice is not the ECO's result. The top's own opens and shorts have a stand-in for its
lvs, `checks/top_connectivity.py` (not sign-off): on run 22's top it finds
the 27 open nets and all 1,318 router short pairs. The top has no
extracted result since run 22, and its figures below are run 22's where
a row names no other run. The clock table check (`checks/clock_table.py`)
was last read on run 32's slice.

Open, in order of weight:

- The slice's setup. The ECO's reroute costs 60 ps against its round
  one even with the route stage's guides kept (80 ps with a full new
  route in run 43); the worst paths start at the rotators' late copies,
  clocked 100 ps after the anchor entries that capture them, and cross a
  58-load net whose far end the extraction loads with all of the wire's
  coupling. A trial that split long wires at 50 um on global routes
  doubled the miss there (2,606 buffers). The clock skew between those
  two groups is the larger lever and is not yet worked.
- The slice's router violations at the first strap pair east of the
  syndrome SRAMs and at the south syndrome SRAM's north-east corner, where
  the rotator logic split round the SRAM turns every net; its 6 LVS
  shorts, which are the router's; its slew, which the ECO's buffer step
  repairs once it runs (on a copy of run 44's ECO database it stopped on
  scan enable pins without an access point, which 06900b6 routes again);
  and the drop at the row ends beside the way SRAMs, where no offset of
  the strap pitch serves every row end.
- The top: not routed to the end since run 22 (4,571 violations and 27
  open nets into the mirrored mask SRAM's write data pins then; that
  SRAM now sits on the mirrored track phase, not yet routed); its
  sign-off does not fit in the machine as one run, and its lvs not even
  alone (killed at 49 GB), a `tool:` row with the own stand-in above.
- Flat timing and the grid note were last run on run 22's databases (the
  grid note with the corrected solve: 1.17% at 1.25 times peak).
- Mutant survivors: a bench case at the slice's own ports
  (`test_lone_slice`, 551b9ee) now kills slice 6, and proofs in
  `tb/proofs` (SymbiYosys) settle the mutated conditions of slice
  survivors 11, 18 and 96 and of top 108, and a bench case kills slice
  103; the proofs for top 91 and 98 were undecided after 20 minutes, so
  those stay listed weaknesses. Slice 96 is equivalent only at R = 2: at
  R = 4, which the requirements allow, it would change the anchor count,
  and the bench cannot set R. The proofs are run by hand
  (`sby -f NAME.sby` in `tb/proofs`), not by `make signoff` or CI.
- The bench does not reach `CODEWORDS` wrapping or unsorted variable
  lists, which software must not write.

![Finished top](runs/tsr_top_final.png)

The finished top (run 22), 365.904 x 277.83 um: four slices, their
10.812 um channel, the spine between them with its mask SRAMs, and the
pins on the south edge.

## Targets

Figures name the run in `runs/runs.rst` that gave them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | WNS >= -47 ps at placement | slice +1.4 ps, top +5.2 ps | 22 |
| Core clock at SS, after the tree | >= 0 at sign-off | slice +2.8 ps, top +5.2 ps (placement parasitics) | 22 |
| Core clock at SS, global route | >= 0 at sign-off | slice -163.8 ps, top -24.6 ps; not extracted | 22 |
| Core clock, sign-off (extracted) | >= 0 | slice -95.5 ps SS (108 of 8,360 endpoints), +152.7 ps TT, +264.3 ps FF (run 44); top -84.7 ps SS (427 of 18,962), TT and FF met (run 22); flat -301.7 ps SS (run 22) | 44, 22 |
| Hold at FF, after the tree | >= 0 | slice +9.0 ps, top +4.2 ps; at global route -51.1 and -19.0 ps | 22 |
| Hold, sign-off (extracted) | >= 0 | slice +23.3 ps SS, +12.8 ps TT, +6.9 ps FF, the same in shift mode but for output hold at `scan_out[5]` (-8.3 ps TT, -30.1 ps FF) (run 44); top +1.7 ps SS, -12.5 ps FF, the same in shift mode (run 22); flat -91.4 ps FF (run 22) | 44, 22 |
| Routing violations | 0 | slice 10 and 6 shorts, drc clean, 6 LVS shorts (run 44); top 4,571 and 1,318 shorts, 27 open nets, 509 DRC markers in 208 of 1,036 windows, LVS not judged (run 22) | 44, 22 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2), at both levels' sign-off bench | 22 |
| Rotators per slice | 2 to 4 | 2 | 01 |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | 01 |
| Cells, all levels | about 113,000 | slice 18,689 logic cells (sign-off's count), the top's count lost with its killed run (run 20: 117,856 at all levels); placed with taps, tree and repair buffers 4 x 26,965 + 54,863 = 162,723 | 22 |
| Slice utilization | 53% | 47.2% placed, 50.8% after the tree, 52.6% routed, 53.4% finished (stage reports; the own check was not run in run 44) | 44 |
| Top utilization | 52% | 48.4% placed, 51.6% after the tree, 52.4% finished (own check: pass) | 22 |
| Top aspect ratio, long edge south | about 1.3:1 | 365.904 x 277.83 um (1.32:1) | 22 |
| Plain channel between slices | <= 12 um | 10.812 um | 16 |
| SLVT share per level | <= 28% of cells | slice 5.3%, top 1.6% (own check: pass) | 22 |
| Scan chains | <= 400 flops, one clock each | slice 12 of 301 to 302 flops; top 72 chains through the slices, 79 to 365 flops; all shift in the own simulation of the final netlists | 22 |
| Bench | passes | 15 of 15 and gatesim 24 of 24 (slice, run 44, with the lone slice case); 16 of 16 (top, at 551b9ee, no layout) | 44 |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 95% (run 44), top 100% and 85% (at c2e0568, no layout) | 44 |
| Coverage | 90% of lines and branches | slice 100% and 100% (run 44), top passes (run 22); in CI | 44, 22 |
| Static IR drop | 0.5% slice, 1.9% top, at 1.0 x peak | sign-off: slice 0.511% VSS, over its limit (run 44), top 1.060% (run 22) (estimates, typical-only SRAM power); grid note (`doc/grid_note.rst`, run 22's databases, corrected solve): slice 0.167% VDD, 0.338% VSS and top 0.598% VDD, 0.595% VSS alone, worst 1.17% at 1.25 x combined (VSS at `u_slice3`, at most 3.0%) | 44, 22 |
| Power | | slice 54.6 mW (run 44), top 255.2 mW (run 22) at the sign-off's workload (estimates: SRAMs 47.9 and 240.5 mW from typical-only views) | 44, 22 |
| Register port, stream budgets | 3.6 ns, 375 ps | in the constraints; at the top's sign-off the stream inputs miss at SS (`synd_valid` -80.9 ps into `u_intake.row_slot`, `mask_ready` -21.1 ps, 58 endpoints), TT and FF met | 22 |
| Modes | func and shift | both timed at both levels: slice shift setup +6.92 ns SS | 22 |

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
top's views come from (default `7_final`); with an earlier stage, such as
`5_cts`, `make signoff` builds the top beside the rest of the slice. Runs 20
and 22 were made with:

    make signoff THREADS=10 THREADS_tsr_slice_synth=6 THREADS_tsr_slice_floorplan=6 \
      THREADS_tsr_slice_pdn=6 THREADS_tsr_slice_place=6 THREADS_tsr_slice_cts=6 \
      THREADS_tsr_slice_route=5 THREADS_tsr_slice_eco=5 THREADS_tsr_slice_final=5 \
      THREADS_tsr_slice_views=5 THREADS_tsr_top_synth=6 SLICE_VIEWS_FROM=5_cts \
      SIGNOFF_JOBS_tsr_slice=4 SIGNOFF_JOBS_tsr_top=8

`make signoff` builds the slice to the stage that its views come from,
writes the views and then builds the top beside the rest of the slice;
the slice's `signoff run` follows the slice's final stage, the top's
follows both, then the project's own scripts run;
`build/signoff/summary.txt` lists every item. In run 22 the slice's route
stage took 1 h 56 min at 5 threads, the top's 1 h 51 min at 10 threads
(about 31 GB at its peak, beside the slice's 13 GB), the ECO stages about
40 minutes, the slice's sign-off about 28 minutes. The top's sign-off
outgrew the machine's 47 GB in run 22 (the kernel killed it with drc,
routing and lvs running at -j 8); its remaining checks ran apart at -j 4
and -j 1 (`signoff run --only ... --out`); lvs alone was killed at 49 GB.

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
