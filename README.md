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

The finished slice (run 22 in `runs/runs.rst`), 136.08 x 131.22 um: two
syndrome SRAMs on the west side, the rotator strip east of them, the four
way SRAMs and two variable-list SRAMs centred in height, facing each other
across the compare logic, and every signal pin on the east edge, which
faces the top's spine. The red verticals are the M5 supply straps at a
2.16 um pair pitch.

## Status

The design is **not signed off**. The RTL, the specification, the reference
model and the testbench are complete at full size. The RTL is frozen at
commit ae75efd, whose change is the last one that the runs called for: the
slice checks arm on the first reset that they see, for the top's gatesim,
which failed from seeds 2 and 3 in run 20 and passes 22 of 22 runs in
run 22. After it, an RTL change needs a reason from a report, a review or
a failing test. The south-edge port order is frozen with the outline in
`doc/interface.rst`; the outline grew once since (136.08 and 365.904 um
wide, was 134.136 and 358.128 um), for the reason written there.

Since run 22 the RTL changed twice, each time for a reason from run 22's
report. First (dd53b71): the slice's active-column clock gate takes its enable from a
registered anchor count, since its clock gating check missed setup by
293 ps. Bench, coverage and mutants pass at both levels on it (slice 90% and
90%, top 100% and 85%), after a bench test of columns with three or more
anchors (`anchor_tree`) that catches the new count trees' mutants;
equivalence and the layout sign-off have not been run on it. Second
(cdabe4a), at the top's stream inputs, which missed their budget at SS: the
intake's row index and slot load every cycle and the transfer is the last
select of its ready logic (`synd_valid` -80.9 ps into `u_intake.row_slot`),
and the mask builder's output register loads through its own clock gate,
so that `mask_ready` drives one enable instead of a 471-sink tree
(-21.1 ps). The top's bench (16 of 16), coverage and mutants (100% and 85%,
the same three survivors) pass on it; equivalence needs a finished top and
has not been run.

The slice was rebuilt in runs 24 to 34 and the top once more as a trial
(run 35), all recorded in `runs/runs.rst`; no layout of the current
commit has been through `signoff run`, so the figures in the table below
are still run 22's, built at a0615cb, unless a row names another run, and
`signoff/pending` holds run 22's rows. The router's count after each pass
now shows where the slice's violations lie and how fast they fall:

- Run 26 (ed68156) flipped the north syndrome SRAMs, whose read data nets
  had run 36.6 um on average to their loads: 34,518 after the first pass,
  3,170 after the 14th.
- Run 32 (47a96ff) sets the list data ports level with variable list 1's
  matching pins, lets the pin placer follow a full first placement (it had
  set the free pins in name order up the middle of the edge), and widens
  the M5 strap pitch from 2.16 to 2.7 um, a fifth fewer M2-to-M5 via stacks,
  at whose positions the violations stood three to five times as dense:
  30,227 after the first pass, 9,210 after the fourth (run 26: 12,027),
  1,936 after the 14th and 1,514 after the 17th, falling by 4% a pass.
  Global route setup -30.7 ps (run 26: -81.0 ps).
  What is left lies at the ends of the SRAMs' pin edges, where the data
  buses turn into the bands (`runs/tsr_slice_run32_violations.png`).
- Trials not kept: global routing with M2 and M3 held back (runs 29, 30:
  overflow), a grid without via stacks (run 27 failed placement because
  the placer keeps flip-flops off every site under an M3 supply wire; run
  33 gathers those straps and places, but routed worse than run 32),
  blockages at the SRAM pin corners (run 34, no better).

Run 35 built the top with cdabe4a's changes (and 60 ps of setup kept in
repair on estimated wires, and the ranker's key registers moved to their
loads) to global route: setup +38.1 ps against run 22's -24.6 ps there,
`synd_valid` +103.8 ps, `mask_ready` +80.0 ps, hold -8.8 ps at FF; not
extracted. Run 36, `make signoff` from an empty build folder at 50341fd
with the top on the finished slice's views, was started and had not
finished when this was written.

The grid note is now written by the grid script (`doc/grid_note.rst`).
Its old solve ran in the session that had loaded the Liberty views, which
drew more current than it was given: on run 22's databases the script now
reads 1.17% at 1.25 times peak (VSS at `u_slice3`, each level's workload
power, 150.6 mW, estimates), where run 22's `make signoff` read 3.14%, and
the slice's own VSS drop equals the sign-off's 0.338%. It was run on run
22's databases alone, not in a `make signoff` run. The top's shift
constraints now time `scan_out[23]` against `reg_clk` (76e2ec3), since the
held access's crossing exceptions had left it without a hold check, and
the top's stream inputs miss their budget at SS in run 22 (`synd_valid`
-80.9 ps), which the top's slack row now says. `doc/integration.rst` gives
what chip integration needs, with run 22's figures. `make handoff` builds
both levels' hand-off views; each mode's SDC is written from that mode's
constraints on the final database and read back alike in a second session
(done on run 22's databases, outside a make run).

Run 22 (`runs/runs.rst`, commit a0615cb) is the second whole
`make signoff` run from an empty build folder: both levels were
synthesized, placed, stitched, clocked, routed, passed through the ECO
stage (rejected at both levels), filled, extracted and streamed to GDS;
`signoff run` ran on the slice in func and shift mode at SS, TT and FF;
the own scripts ran on the final databases. The top's `signoff run` was
killed by the kernel for memory (46.8 GB of 47 GB) after 24 of its
checks; the others were run again apart. lvs, run alone, was killed
at 49 GB in turn: it does not fit in this machine, and its pending row
says so (`tool:`); no own check stands in yet.

- slice: **SIGNOFF FAIL**, 21 passed; failed clocks (port skew); open
  routing, drc, lvs, slack, electrical, record;
- top: no verdict as one run. Passed lock, size, placement, design,
  structure, grid, crossings, equiv, coverage, corners, bench, macros, rtl,
  gatesim, clocks, constrained, exceptions, sdc, power, mutants, and ir
  (apart, with the bumps written again for the new outline); failed
  parasitics (27 open nets into a mask SRAM); open routing, drc, slack,
  electrical, levels, record; lvs not judged.

Every miss stands in `signoff/pending` with its figure. Own scripts: scan
shift through every chain of both final netlists, reset X at both levels,
utilization (53.6% and 52.4%, at least 53% and 52%), SLVT share (5.3% and
1.6%), the clear-time check (381 cycles) and the three bad-input runs
pass; flat timing fails (setup -301.7 ps at SS, hold -91.4 ps at FF) and
the grid note failed (3.14% at 1.25 times peak, against 3.0%; 1.17% with
the corrected solve, above).

Against run 20, the top improved (setup -84.7 ps from -147 ps, router
violations 4,566 from 8,693, gatesim, crossings and clock slew passing)
and the slice fell back (setup -293 ps from -157 ps, router violations
14,762 from 9,260).

Open, in order of weight:

- Slice setup at SS, -293 ps in run 22: the clock gating check of
  `u_issue.u_active_gate`, whose enable came from the 256-bit
  lowest-anchor reduction of `u_issue.active_vector`. The RTL change of
  dd53b71 takes that reduction out of the enable; at run 24a's global
  route the worst path is then the anchor count from the rotators
  (-173.5 ps, with 83 ps of clock skew against it), and -86.1 ps in run
24d (run 22: -163.8 ps), not yet extracted.
- Clock wires: the tree is built on an M5 estimate, and the router took
  the clock nets on M2 to M5 in run 22, so the slice's insertion rose from
  334 ps (tree stage) to 460 ps (routed, SS). The route stage now keeps
  the clock on M4 and M5 (run 24a: 385.5 ps at global route against
  330.1 ps estimated; 415.4 ps on M2 to M5), and the estimate still
  leaves out the leaf wires' via stacks. The top was balanced to the tree
  stage's views, and flat timing finds -91.4 ps of hold at FF from the
  top's write bus into the slices' input registers; the slice's port skew
  is 95 ps against 47 ps.
- Routing does not converge in the router's five passes: slice 14,762
  violations (9,100 in the port strip beside the variable-list SRAMs'
  corners, 4,030 in the rotator strip, which the wider outline relieved
  by about 40%), top 4,566 and 27 open nets into a mask SRAM's write-data
  pins. Slice: 1,002 DRC markers, 213 LVS shorts. Run 24d, after the port
  edge's change, counted 16,741 after five passes, no lower than run 22.
  The route stage now runs 20 passes: run 26 counted 2,979 after the 15th,
  run 32 1,514 after the 17th, falling by 4% a pass, at the ends of the
  SRAMs' pin edges, so more passes will not reach 0.
- The ECO stage: its single router pass leaves three to six times the
  violations; on the top it met setup (+76.2 ps) but broke hold (-47.3 ps).
- Hold: slice -47 ps at FF (631 endpoints, queue entries into
  `u_issue.issue_shifts`), top -12.5 ps at FF (24 scan hops).
- Data slew over 0.32 ns at 183 slice and 171 top pins.
- The grid note passes on run 22's databases with the corrected solve
  (1.17% at 1.25 times) but has not been run in a `make signoff` run since.
- The top's sign-off does not fit in the machine's memory as one run,
  and its lvs not even alone (killed at 49 GB): a `tool:` row, with no
  own stand-in yet.
- Mutant survivors, each judged unreachable or outside the specification by
  reading the RTL, with no proof run: three in the slice and two in its
  control set, three in the top's control set. A stress test in a scratch
  copy of the bench caught none of them; the reasons are in *Runs*
  ("Mutant survivors read again"). They stay listed weaknesses.
- The bench does not reach `CODEWORDS` wrapping or unsorted variable
  lists, which software must not write.
- `runs/signoff.csv` has no row yet, so the sign-off's record check fails;
  it is written with `--record` once a baseline is accepted.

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
| Core clock, sign-off (extracted) | >= 0 | slice -293 ps SS (536 of 8,352 endpoints), -44 ps TT, +90 ps FF; top -84.7 ps SS (427 of 18,962), TT and FF met; flat -301.7 ps SS | 22 |
| Hold at FF, after the tree | >= 0 | slice +9.0 ps, top +4.2 ps; at global route -51.1 and -19.0 ps | 22 |
| Hold, sign-off (extracted) | >= 0 | slice -11 ps SS, -47 ps FF; top +1.7 ps SS, -12.5 ps FF; the same in shift mode; flat -91.4 ps FF | 22 |
| Routing violations | 0 | slice 14,788 and 4,277 shorts, 1,002 DRC markers, 213 LVS shorts; top 4,571 and 1,318 shorts, 27 open nets, 509 DRC markers in 208 of 1,036 windows, LVS not judged | 22 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2), at both levels' sign-off bench | 22 |
| Rotators per slice | 2 to 4 | 2 | 01 |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | 01 |
| Cells, all levels | about 113,000 | slice 18,689 logic cells (sign-off's count), the top's count lost with its killed run (run 20: 117,856 at all levels); placed with taps, tree and repair buffers 4 x 26,965 + 54,863 = 162,723 | 22 |
| Slice utilization | 53% | 48.5% placed, 52.1% after the tree, 53.6% finished (own check: pass) | 22 |
| Top utilization | 52% | 48.4% placed, 51.6% after the tree, 52.4% finished (own check: pass) | 22 |
| Top aspect ratio, long edge south | about 1.3:1 | 365.904 x 277.83 um (1.32:1) | 22 |
| Plain channel between slices | <= 12 um | 10.812 um | 16 |
| SLVT share per level | <= 28% of cells | slice 5.3%, top 1.6% (own check: pass) | 22 |
| Scan chains | <= 400 flops, one clock each | slice 12 of 301 to 302 flops; top 72 chains through the slices, 79 to 365 flops; all shift in the own simulation of the final netlists | 22 |
| Bench | passes | 14 of 14 (slice), 15 of 15 (top); gatesim passes at both levels (22 of 22 items each) | 22 |
| Mutants | 85% of 30, 70% of 20 in control | slice 90% and 90%, top 100% and 80% | 22 |
| Coverage | 90% of lines and branches | slice 100% and 100% (run 22), top passes (run 22); in CI | 22 |
| Static IR drop | 0.5% slice, 1.9% top, at 1.0 x peak | sign-off: slice 0.338%, top 1.060% (estimates, typical-only SRAM power); grid note (`doc/grid_note.rst`, run 22's databases, corrected solve): slice 0.167% VDD, 0.338% VSS and top 0.598% VDD, 0.595% VSS alone, worst 1.17% at 1.25 x combined (VSS at `u_slice3`, at most 3.0%) | 22 |
| Power | | slice 54.6 mW, top 255.2 mW at the sign-off's workload (estimates: SRAMs 47.9 and 240.5 mW from typical-only views) | 22 |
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
