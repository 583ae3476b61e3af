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

The finished slice (run 46 in `runs/runs.rst`), 136.08 x 131.22 um: two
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
- e634bb0, the register core: the read data is held from the core's
  acceptance of a read until it sees the request fall, across a core
  reset, and an access that the core has served is acknowledged again
  after a core reset without being performed again (a core reset during
  a read's acknowledge reloaded `core_rdata` 121 ps before the front end
  sampled it). The bench's `core_reset` run sweeps a core reset across a
  read and fails on the earlier RTL, as does the new assertion
  `read_data_held`. Top bench 16 of 16, coverage 3 of 3, mutants 100% and
  90% (at 0daccbb, no layout); first laid out in run 46.

The slice port budgets carry 94.4 ps of skew between the levels, twice
the 47.2 ps (5% of the period) that the sign-off's clocks check and the
flow hold each level's port registers to (b6174ec; the sums are in the
plan's "Slice port budgets").

The latest layout sign-off is run 46 (`runs/runs.rst`), a `make signoff`
from an empty build folder in a clean clone of b6174ec, with the top
built beside the slice on the slice's tree-stage views
(`SLICE_VIEWS_FROM=5_cts`); the clone went to 0daccbb (the ECO's useful
skew step; 02ac81c between them changes documents only) during the
slice's route stage, before its ECO began.

The slice's ECO was kept: setup -112.5 ps at the route stage, -24.9 ps
after its two rounds, and its reroute with the route stage's guides cost
0.4 ps at the worst path; router violations 43 -> 40; its buffer step
then took them to 20 and slew pins 20 -> 16. `signoff run` on that slice
gave **SIGNOFF FAIL**, 21 checks passed. Failed: ir, only because its
pending row is still listed: the drop passes (VSS 0.330%, VDD 0.312%,
against 0.5%), and that row is removed. Open, all on the pending list:

- routing: 20 router violations, 7 shorts among them, all but one at
  x 35.3 to 40.6 um, y 48.3 to 74.6 um: against the via stacks of the
  first M5 strap pair east of the syndrome SRAMs and beside the syndrome
  SRAM's east edge; lvs: 5 of them as shorts;
- slack: setup -32.2 ps at SS (4 endpoints, -82.9 ps in all), from the
  rotators' copies through the anchor test and an OR4 reduction into
  `u_anchor.count[1]`; TT and FF met; hold met at every corner in func
  and shift, output hold in shift +18.1 ps at FF (run 44: -30.1 ps);
- clocks: one clock pin at 68.8 ps of slew at TT (limit 60 ps); port
  skew passes at every corner, worst 37.0 ps at SS;
- electrical: slew over 0.32 ns at 16 pins at SS; record: no row yet.

Bench 15 of 15, gatesim 24 of 24, coverage 100% and 100%, mutants 93.3%
and 95% (survivors 11, 18 and 96, as in run 44), equivalence passes, drc
passes, power 54.7 mW (estimate).

The latest layout is run 52 (`runs/runs.rst`), a `make signoff` from an
empty build folder in a clean clone of cb094b4 (8d60bc1 with records
since), with the top built beside the slice on the slice's tree-stage
views (`SLICE_VIEWS_FROM=5_cts`), so that it carries every change above:
the slice's cut rows at the syndrome gap and calibrated clock estimate,
the views' 100 ps input transition and limit, and the top's calibrated
clock estimate. It has no final database yet:

- The slice's route stage left 28 router violations (run 46: 43), all
  shorts, 9 of them at the gap's two corners against the first strap
  pair's via stacks, and setup -85.3 ps at SS (rotator copies into
  `u_anchor.g_entry[0].several`), hold -17.0 ps at FF, on its
  extraction. Its ECO was killed twice by the kernel for memory, beside
  the top's route stage and then beside the top's ECO, so the slice has
  no ECO, final stage, GDS or sign-off from this run yet.
- The top's route stage (1 h 40 min at 11 threads) left 3 router
  violations (run 49: 8), none at the mask SRAMs' channel, with setup
  -43.0 ps at SS inside the mask builder and hold -3.6 ps SS, -4.0 ps FF
  on its extraction; the top's repair kept every slice input pin within
  the views' 100 ps limit, and no hold buffer stands on `synd_valid`.
  Its ECO was kept: setup +0.1 ps (TNS 0), hold -0.5 ps at FF, 0 router
  violations, 4 slew pins, on its own extraction, and its buffer step
  was kept too: setup +0.1 ps, hold +26.7 ps SS, +10.0 ps FF, 3 slew
  pins, 0 router violations, on the slice's tree-stage views.
- The top's final stage waits for the slice's GDS, and both sign-offs
  and flat timing for the final stages.

The top's previous layout is run 49 (`runs/runs.rst`): a clean clone at
a1a03da (8698934 for its route stage, which changes documents only) on
the views of run 46's finished slice (`SLICE_VIEWS_FROM=7_final`), built
from its floorplan with the rows cut back at the table SRAM's corner
(b190aa3) and each slice's clock pin balanced against the top's register
mean after the tree (7bba1d5, d91de94). Placement +61.3 ps, tree +55.7 ps
with hold +7.6 ps at FF, global route -38.2 ps, and a route stage of 8
router violations (run 47: 47), all where the channel between the mask
SRAMs opens north into the spine, none at the table SRAM's corner; on its
extraction setup -125.6 ps (TNS -853.6 ps) at the stream input
`synd_valid`, behind a 313 ps hold buffer, and hold -35.3 ps at SS,
-21.8 ps at FF. Its ECO met setup (+6.5 ps) but left hold at -33.2 ps at FF
(the mask builder into slice 2's write bus) and 29 router violations, 23
of them again at the channel's mouth, so the guard (at most 26) passed the
route stage through to the buffer step, which was running when these
records were written. The top has no final database or sign-off from this
layout; its extracted sign-off figures below are run 22's where a row
names no other run.

Flat timing of run 49's route stage, finished outside the make (a trial,
not a result), with run 46's slice (`checks/flat_timing.py` by hand):
setup -115.8 ps at SS (the `synd_valid` path above), hold -6.7 ps at FF
and -50.3 ps in shift (the flat session's port reference, as in run 47).
The slices' registers now lie within 52 ps of the top's mean at SS and
38 ps at FF (run 47: 53 to 93 ps before it at SS), and every hold check
across a slice boundary has at least 57.5 ps. The one boundary miss is
the sequencer's `col_flush[3]` into slice 3 (-46.3 ps at SS), which the
top's own timing on the slice's views reads as +95.8 ps. The slice's views
give each input a scalar setup and hold, taken at an ideal input
transition, while the top drives that pin with 337 ps of transition, so
that the slice's first cell, a hold buffer, takes 333 ps instead of 118
ps; and the derates on the two levels' clock paths, which part at the
clock port, move launch and capture 69 ps apart, which the slice budgets
do not count. Without the derates the path has +61.2 ps.

The ECO guard (b149a35) keeps an ECO whose router leaves at most twice
the route stage's violations plus ten, where timing comes nearer to
closure. The top's lvs in the sign-off runs alone (296 s, about 5.6 GB
on run 47's finish, 8 shorts), so it is no longer a `tool:` row.

The own checks on run 46's final slice, run by hand with `make
signoff`'s commands: scan shift, reset X, clear time and utilization
pass; the clock table check (`checks/clock_table.py`) fails, since the
tree stage's insertion lies 53.0 ps (SS) under the extracted one against
20 ps of agreement, while its worst port register is 37.0 ps from the
mean (at most 47.2 ps).

Run 50 took the slice from its floorplan to its global route on a copy
of run 46's build (no detailed route, extraction or sign-off):

- The router violations lie where the 256 write data nets branch to
  both syndrome SRAMs, at their pin edge in the gap between them, among
  the via stacks of two strap pairs. The rows there are cut (ad7de15),
  and the global route's usage of that band fell from 86.0% to 74.3%.
  The gap's two corners are still the slice's hottest spots (88 to 93%).
- The tree now estimates the clock with 37 ohm/um and 0.199 fF/um
  (ebb68a1). On run 46's final slice that reads the insertion 3.5 ps
  under (SS) and 2.1 ps over (FF) the extraction, where M5's RC read
  50.4 and 41.8 ps under. A signal estimate from the same extraction
  placed the slice at 51.2% and was taken back (34e675b).
- The route stage loses about 40 ps of its setup repair to the full
  global route after it. A second setup repair on those wires took run
  46's global route from -83.4 to -25.5 ps, with `u_anchor.count[1]` at
  +4.0 ps, but in the flow on run 50's tree only from -66.9 to -58.8 ps,
  while hold moved by 15 to 20 ps; it is not kept.

Run 52 took the slice with these changes through its route stage (28
router violations, setup -85.3 ps at SS); its ECO, final stage and
sign-off are still to run.

Open, in order of weight:

- The slice's setup: the reduction path into `u_anchor.count`, over
  two long wires (a BUFx6f at 32.5 fF ahead of the rotator's last levels
  and the OR4 reduction's output at 33.3 fF), which useful skew cannot
  serve since the count registers' own launches are as tight; the useful
  skew step (0daccbb) took 17 of 161 failing registers and declined the
  others, most of `u_issue.active_vector` for launch slack under their
  miss, and `write_pointer`, `end_slot`, `end_pending` and
  `g_entry[1].several` for 17 to 21 ps of hold at FF against the 24.4 ps
  that its smallest cell and margin need.
- The slice's router violations at the first strap pair east of the
  syndrome SRAMs, its 5 LVS shorts, which are the router's, and its slew.
  Its one clock pin over the slew limit belongs to a register that the
  tree builder left on a trunk net (17.6 fF over 24 x 58 um, 11 leaf
  buffers); c96e9c5 gives such a register a cell of its own in the ECO,
  tried up to the insertion only, not yet in a run.
- The skew between the levels: with the slices' clock pins balanced
  after the tree, run 49's route stage puts the slices' registers within
  52 ps of the top's mean at SS and 38 ps at FF in flat timing, but the
  top's and the slice's trees scale apart between SS and FF by more than
  delay cells can mend, and the budgets do not carry that remainder. The
  registers that drive the slices' pins are held to the top's mean by no
  step of the flow and no check but flat timing (`col_flush[3]`, 56.4 ps
  after it on derated arrivals). The tree stage's clock estimate (M5's RC) reads less
  insertion than the extraction at the top as in the slice, so the
  balancing's figures at the tree moved by up to 43 ps on extraction.
- The slice's views: run 46's views give each input a scalar setup and
  hold taken at an ideal transition, so the top's timing and sign-off do
  not see what a slow transition at a slice pin does to the slice's input
  path (run 49's `col_flush` into slice 3: +95.8 ps on the views,
  -46.3 ps flat). The views now take each input from the top at a
  100 ps transition for setup and a sharp edge for hold, and carry 100 ps
  as that pin's limit, which the top must then meet (561 pins over it on
  run 49's route stage); no layout has been built with them yet. The slice budgets
  leave out the derates on the two levels' unshared clock paths (about
  69 ps at SS), which only flat timing sees.
- The top and the slice: a final database, sign-off and flat timing on
  final databases from run 52. The slice's ECO needs the machine's memory
  to itself or beside less than the top's router (35 GB in the top's
  ECO, 13 GB in the slice's). Run 52's top sits on the slice's
  tree-stage views, so its sign-off and flat timing must show whether
  the slice's routed clock and boundary timing stand where those views
  put them. A whole sign-off on run 47's route stage finished outside the
  make fit in the machine (at most 18 GB in use at -j 3, beside CI).
- The slice's router violations at the first strap pair east of the
  syndrome SRAMs: run 52's route stage still left 9 there (run 46: 36),
  and its LVS shorts and clock table check on the new floorplan are not
  known until its final stage.
- The grid note was last run on run 22's databases (with the corrected
  solve: 1.17% at 1.25 times peak), and flat timing from the make as
  well; flat timing with the budgets of b6174ec ran only on the route
  stages of runs 47 and 49, finished outside the make.
- Mutant survivors: a bench case at the slice's own ports
  (`test_lone_slice`, 551b9ee) now kills slice 6, and proofs in
  `tb/proofs` (SymbiYosys) settle the mutated conditions of slice
  survivors 11, 18 and 96, and of top 91 and 108, and a bench case kills
  slice 103. `ranker_mutants.sby` proves top 91's condition by
  k-induction in 72 min 10 s (run at 8698934 on one core; earlier tries
  were stopped undecided after 20 minutes); the proof for top 98 was
  undecided after 20 minutes, so 98 stays a listed weakness. At 0daccbb
  the top's draw leaves 91 and 102 (`u_slice2.u_rotate.stage1_last`
  inverted, seen through the top's bench); 91 is settled by the proof
  above, 102 is a listed weakness. 102 sets slice 2's `end_pending` at
  the first column of each walk instead of the last, but the end token
  still waits until the slice has nothing queued, active, in the
  rotators or in the tally, which takes 9 cycles without a scan at
  R = 2 (8 at R = 4). Inside the engine a walking slice whose column
  queue is empty still holds credit, no register command runs during a
  codeword, and the sequencer serves the slice at least every fourth
  cycle, so the token leaves in its normal cycle and no legal input at
  the top's ports shows 102. In the top's 12 runs a walking slice with
  nothing to probe went at most 3 cycles without a scan. With the
  inversion in all four engine slices (a scratch build) the engine
  still matched the model in all 12 runs, and only the bench's own
  slice (`test_lone_slice`, columns 40 cycles apart) failed.
  `supply_mutants.sby` states the supply rules for slice 2 as one
  invariant. They held in every cycle of the 12 runs (checked in a
  scratch copy of the bench), and the script's false neighbour fails in
  under a minute, but the proof was undecided after 62
  minutes, as was task slice2 of `walk_mutants.sby` after 11, so 102
  stays a listed weakness. `walk_mutants.sby` and `read_mutants.sby`
  stopped elaborating at e634bb0, whose `read_data_held` uses an
  implication that the front end rejects. The walk and supply scripts
  read the register core without its checks; `read_mutants.sby` waives
  that error (`rtl_waivers.toml`) and elaborates again: its false
  neighbour fails in 61 s, and its proof for top 108 on the current
  register core passes in 36 min 26 s of pdr (run at 8698934 on
  one core; an earlier try was stopped undecided
  after 40 minutes). Slice 96 is equivalent only at R = 2: at
  R = 4, which the requirements allow, it would change the anchor count,
  and the bench cannot set R. The proofs are run by hand
  (`sby -f NAME.sby` in `tb/proofs`), not by `make signoff` or CI.
- The bench does not reach `CODEWORDS` wrapping or unsorted variable
  lists, which software must not write.

![Top after its route stage](runs/tsr_top_route.png)

The top after run 49's route stage, 365.472 x 277.83 um: four slices,
their 10.812 um channel, the spine between them with its mask SRAMs, and
the pins on the south edge.

## Targets

Figures name the run in `runs/runs.rst` that gave them.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | WNS >= -47 ps at placement | slice +1.4 ps, top +5.2 ps | 22 |
| Core clock at SS, after the tree | >= 0 at sign-off | slice +2.8 ps, top +5.2 ps (placement parasitics, run 22); top +55.7 ps with the slices' clock pins balanced (run 49) | 22, 49 |
| Core clock at SS, global route | >= 0 at sign-off | slice -69.2 ps (run 46), top -38.2 ps (run 49); not extracted | 46, 49 |
| Core clock, sign-off (extracted) | >= 0 | slice -32.2 ps SS (4 of 8,360 endpoints), +178.3 ps TT, +274.9 ps FF (run 46); top -84.7 ps SS (427 of 18,962), TT and FF met (run 22); top route stage -125.6 ps SS (run 49, not signed off); flat -115.8 ps SS on run 49's route stage, finished outside the make (run 22: -301.7 ps); run 52: slice route stage -85.3 ps SS, top route stage -43.0 ps SS, top after its ECO and buffer step +0.1 ps SS (no final stage or sign-off yet) | 46, 22, 49, 52 |
| Hold at FF, after the tree | >= 0 | slice +9.0 ps, top +4.2 ps; at global route -51.1 and -19.0 ps (run 22); top +7.6 ps (run 49) | 22, 49 |
| Hold, sign-off (extracted) | >= 0 | slice +17.7 ps SS, +13.5 ps TT, +10.1 ps FF, the same in shift mode, output hold in shift +18.1 ps FF (run 46); top +1.7 ps SS, -12.5 ps FF, the same in shift mode (run 22); top route stage -35.3 ps SS, -21.8 ps FF (run 49, not signed off); top after run 52's ECO and buffer step +26.7 ps SS, +10.0 ps FF (not signed off); flat +4.7 ps SS, -6.7 ps FF, -50.3 ps in shift (the flat session's port reference), at the top's registers, slice boundaries +57.5 ps FF or more (run 49's route stage, finished outside the make; run 22: -91.4 ps FF) | 46, 22, 49, 52 |
| Routing violations | 0 | slice 20 and 7 shorts, drc clean, 5 LVS shorts (run 46); run 52: slice 28 at the route stage, top 3 at the route stage and 0 after its ECO and buffer step; top 8 at the route stage (run 49; run 47: 47, its finish outside the make 0 open nets and 8 shorts in the sign-off's lvs); top sign-off: 4,571 and 1,318 shorts, 27 open nets, 509 DRC markers in 208 of 1,036 windows (run 22) | 46, 52, 49, 47, 22 |
| Clear time, first beat to last mask, 64 anchors | <= 400 cycles | 381 cycles (R = 2), at both levels' sign-off bench | 22 |
| Rotators per slice | 2 to 4 | 2 | 01 |
| SRAM macros | 43 at R = 4 | 35 at R = 2 | 01 |
| Cells, all levels | about 113,000 | slice 18,987 logic cells (sign-off's count, run 46; run 22: 18,689), the top's count lost with its killed run (run 20: 117,856 at all levels); placed with taps, tree and repair buffers 4 x 26,965 + 54,863 = 162,723 | 22 |
| Slice utilization | 53% | 47.9% placed, 51.4% after the tree, 53.1% routed, 53.4% finished (stage reports; the own check was not run in run 46) | 46 |
| Top utilization | 52% | 48.4% placed, 51.6% after the tree, 52.4% finished (own check: pass) | 22 |
| Top aspect ratio, long edge south | about 1.3:1 | 365.904 x 277.83 um (1.32:1) | 22 |
| Plain channel between slices | <= 12 um | 10.812 um | 16 |
| SLVT share per level | <= 28% of cells | slice 9.3% (run 46's final stage report; own check not run), top 1.6% (own check: pass, run 22) | 46, 22 |
| Scan chains | <= 400 flops, one clock each | slice 12 of 301 to 302 flops; top 72 chains through the slices, 79 to 365 flops; all shift in the own simulation of the final netlists | 22 |
| Bench | passes | 15 of 15 and gatesim 24 of 24 (slice, run 46); 16 of 16 (top, at e634bb0, no layout) | 46 |
| Mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 95% (run 46), top 100% and 90% (at 0daccbb, no layout) | 46 |
| Coverage | 90% of lines and branches | slice 100% and 100% (run 46), top passes (at 0daccbb, no layout); in CI | 46 |
| Static IR drop | 0.5% slice, 1.9% top, at 1.0 x peak | sign-off: slice 0.330% VSS, 0.312% VDD (run 46), top 1.060% (run 22) (estimates, typical-only SRAM power); grid note (`doc/grid_note.rst`, run 22's databases, corrected solve): slice 0.167% VDD, 0.338% VSS and top 0.598% VDD, 0.595% VSS alone, worst 1.17% at 1.25 x combined (VSS at `u_slice3`, at most 3.0%) | 46, 22 |
| Power | | slice 54.7 mW (run 46), top 255.2 mW (run 22) at the sign-off's workload (estimates: SRAMs 47.9 and 240.5 mW from typical-only views) | 46, 22 |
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
and -j 1 (`signoff run --only ... --out`); lvs alone was killed at 49 GB
then, and ran in 296 s at about 5.6 GB on run 47's top.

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
