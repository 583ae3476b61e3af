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

The finished slice (run 20 in `runs/runs.rst`), 134.136 x 131.22 um: two
syndrome SRAMs on the west side, the rotator strip east of them, the four
way SRAMs and two variable-list SRAMs centred in height, facing each other
across the compare logic, and every signal pin on the east edge, which
faces the top's spine. The red verticals are the M5 supply straps at a
2.16 um pair pitch.

## Status

The design is **not signed off**. The RTL, the specification, the reference
model and the testbench are complete at full size. The RTL is frozen at
commit f9d38ad, the last RTL change that stands (the top's mask-builder
assertion, for the slice's failing gatesim in run 16); after it an RTL
change needs a reason from a report, a review or a failing test. The
next one is known: the slice checks' reset guard (below). The south-edge port order is frozen with the
outline in `doc/interface.rst`.

Run 20 (`runs/runs.rst`) is the first whole `make signoff` run from an
empty build folder that reached every item: both levels were synthesized,
placed, stitched, clocked, routed, passed through the ECO stage, filled,
extracted and streamed to GDS; `signoff run` ran on the slice and on the
top, in func and shift mode at SS, TT and FF; and the project's own
scripts ran on the final databases. Both levels end **SIGNOFF FAIL**:

- slice (commit c318c23): 21 passed; failed gatesim (the run-16 pending
  row that no longer fails); open routing, drc, lvs, slack, electrical,
  record;
- top (commit c318c23): 20 passed; failed gatesim, crossings, routing,
  drc, lvs, slack, clocks, electrical, levels, record.

Every miss stands in `signoff/pending` with its figure. The own scripts:
scan shift through every chain of both final netlists, reset X at both
levels, utilization and SLVT share at both levels, the grid note and the
clear-time check pass, and each of the scan, reset and clear-time checks
failed its bad input as it should; flat timing fails (setup -156.9 ps at
SS, hold -49.4 ps at FF). From an empty build folder the run took
4 h 40 min across its three starts (see run 20).

The top was built on views of the slice after its tree
(`SLICE_VIEWS_FROM=5_cts`), so that it could be routed while the slice was
routed. Its boundary timing is therefore an estimate, and the slice's GDS
in the top's layout is not drawn as in the abstract that the top was
built on, so the top's LVS was not traced and its DRC counts that too.

Open, in order of weight:

- Detailed routing does not converge at either level in the router's five
  passes: the slice ends with 9,279 violations and 2,775 shorts (389 DRC
  markers in 40 of 196 windows, 211 LVS shorts), the top with 8,693 and
  2,391 shorts (12,733 DRC markers in 202 of 1,008 windows). A third of
  the slice's violations lie in the 16 um rotator strip; a 22 um strip
  took 12% off the router's first pass (run 17, not adopted: utilization
  fell to 48.6%).
- Setup at SS: slice -157 ps (331 of 8,352 endpoints, from the rotator
  copies), top -147 ps (1,037 of 18,962, the mask builder); TT and FF are
  met at both levels. The ECO stage repaired the top's setup to +37.9 ps
  but its single router pass left paths without wire delay and broke hold
  (-93.3 ps), and on the slice it lost setup (-325 ps); the guard
  rejected both and passed the routed databases through.
- Hold: slice -46.5 ps at FF (20 scan hops from the rotator's early
  copies into the anchor entries, with 120 ps of clock skew), top
  -20.9 ps at FF (29 scan hops into the register core); flat timing
  -49.4 ps. The scan inputs' shift-mode hold is met since the flow stopped
  inheriting the func SDC's hold cut (f9d38ad).
- The top's crossing entries do not describe the register port's
  handshake (49 unlisted crossings, scan_in to the slices among them);
  clock slew of 128 ps at TT at 52 register-front clock pins; data slew
  over 0.32 ns at 137 slice and 349 top pins.
- Gatesim: the top's runs fail from seeds 2 and 3 on a slice check that
  fires at time 0 (run 20), since the slice's rst comes from the top's
  synchronizer. Arming the slice checks on the first reset that they see
  (699b646) passed 22 of 22 top gatesim runs, but synthesis then gives
  another slice netlist (the flag has no load, yet ABC's result and the
  cells' thresholds moved), whose placement reads 50.1% against the
  floorplan check's 49.1% +- 1, and CI failed on it. The change was
  reverted, so the landed RTL is the one that run 20 built; it goes in
  with the next rebuild, with the floorplan check judged on its result.
- The grid note solves the slice's share of the drop at 1.26% (VDD) and
  1.54% (VSS) under the top's bumps, against the 0.5% that the slice's
  own sign-off reads (0.39%, with ideal supplies at its pins); the sum,
  2.64% at 1.25 times peak, is within the note's 3.0%.
- Mutant survivors, each judged unreachable or outside the specification by
  reading the RTL, with no proof run: three in the slice and two in its
  control set, four in the top's control set (run 20).
- The bench does not reach `CODEWORDS` wrapping or unsorted variable
  lists, which software must not write.
- `runs/signoff.csv` has no row yet, so the sign-off's record check fails;
  it is written with `--record` once a baseline is accepted.

![Finished top](runs/tsr_top_final.png)

The finished top (run 20), 358.128 x 277.83 um: four slices, their
10.812 um channel, the spine between them with its mask SRAMs, and the
pins on the south edge.

## Targets

Figures name the run in `runs/runs.rst` that gave them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | WNS >= -47 ps at placement | slice +1.5 ps, top +9.4 ps | 20 |
| Core clock at SS, after the tree | >= 0 at sign-off | slice +2.4 ps, top -10.3 ps (placement parasitics) | 20 |
| Core clock at SS, global route | >= 0 at sign-off | slice -92.6 ps, top -39.1 ps; not extracted | 20 |
| Core clock, sign-off (extracted) | >= 0 | slice -157 ps SS (331 of 8,352 endpoints), +130 ps TT, +252 ps FF; top -147 ps SS (1,037 of 18,962), +73 ps TT, +144 ps FF; flat -156.9 ps SS | 20 |
| Hold at FF, after the tree | >= 0 | slice +8.5 ps, top +8.2 ps; at global route -32.7 and -16.3 ps | 20 |
| Hold, sign-off (extracted) | >= 0 | slice -10 ps SS, -46.5 ps FF; top +2.2 ps SS, -20.9 ps FF; the same in shift mode (scan inputs met); flat -49.4 ps FF | 20 |
| Routing violations | 0 | slice 9,279 and 2,775 shorts, 389 DRC markers in 40 of 196 windows, 211 LVS shorts; top 8,693 and 2,391 shorts, 12,733 DRC markers in 202 of 1,008 windows, LVS not traced (slice abstract from its tree stage) | 20 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2), at both levels' sign-off bench | 20 |
| Rotators per slice | 2 to 4 | 2 | 01 |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | 01 |
| Cells, all levels | about 113,000 | 117,856 logic cells in the sign-off's count (4 x 18,813 + 42,604); placed with taps, tree and repair buffers 4 x 26,575 + 55,634 = 161,934 | 20 |
| Slice utilization | 53% | 49.5% placed, 53.2% after the tree, 54.8% finished (own check: pass) | 20 |
| Top utilization | 52% | 51.5% placed, 55.7% after the tree, 56.4% finished (own check: pass) | 20 |
| Top aspect ratio, long edge south | about 1.3:1 | 358.128 x 277.83 um (1.29:1) | 20 |
| Plain channel between slices | <= 12 um | 10.812 um | 16 |
| SLVT share per level | <= 28% of cells | slice 5.5%, top 1.7% (own check: pass) | 20 |
| Scan chains | <= 400 flops, one clock each | slice 12 of 301 to 302 flops; top 72 chains through the slices, 79 to 365 flops; all shift in the own simulation of the final netlists | 20 |
| Bench | passes | 14 of 14 (slice), 15 of 15 (top) at sign-off; gatesim passes at the slice, fails at the top (a fix, 699b646, reverted; see Status) | 20 |
| Mutants | 85% of 30, 70% of 20 in control | slice 90% and 90%, top 100% and 80% | 20 |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.5%; in CI | 20 |
| Static IR drop | 0.5% slice, 1.9% top, at 1.0 x peak | sign-off: slice 0.390%, top 0.968% (estimates, typical-only SRAM power); grid note at 1.0 x: top share 1.55% VDD, 1.75% VSS, slice share 1.26% VDD, 1.54% VSS under the top's bumps, 2.11% summed (2.64% at 1.25 x) | 20 |
| Power | | slice 54.6 mW, top 255.3 mW at the sign-off's workload (estimates: SRAMs 47.9 and 240.5 mW from typical-only views) | 20 |
| Register port, stream budgets | 3.6 ns, 375 ps | in the constraints; at the top's sign-off output setup +0.221 ns and output hold +0.102 ns at SS; the input paths are within the setup figure and were not read out apart | 20 |
| Modes | func and shift | both timed at both levels: shift setup +6.91 ns (slice), +5.71 ns (top) | 20 |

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
`5_cts`, `make signoff` builds the top beside the rest of the slice. Run 20
was made with:

    make signoff THREADS=10 THREADS_tsr_slice_synth=6 THREADS_tsr_slice_floorplan=6 \
      THREADS_tsr_slice_pdn=6 THREADS_tsr_slice_place=6 THREADS_tsr_slice_cts=6 \
      THREADS_tsr_slice_route=5 THREADS_tsr_slice_eco=5 THREADS_tsr_slice_final=5 \
      THREADS_tsr_slice_views=5 THREADS_tsr_top_synth=6 SLICE_VIEWS_FROM=5_cts \
      SIGNOFF_JOBS_tsr_slice=4 SIGNOFF_JOBS_tsr_top=8

`make signoff` builds the slice to the stage that its views come from,
writes the views and then builds the top beside the rest of the slice;
the slice's `signoff run` follows the slice's final stage, the top's
follows both, then the project's own scripts run;
`build/signoff/summary.txt` lists every item. In run 20 the slice's route
took 1 h 41 min at 5 threads, the top's 1 h 44 min at 10 threads (31.5 GB
at its peak), the slice's sign-off about 25 minutes and the top's about
36 minutes.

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
