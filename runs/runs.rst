Runs
====

Each row is one run of the flow or the bench that decided something. WNS,
TNS and hold are at placement with ideal clocks, scan flops, clock gates,
5% OCV, a 10% derate on the typical-only SRAM views and 28 ps of setup
uncertainty, so the SRAM-bound figures are estimates. Hold is the worst of
the SS and FF corners. Overflow is the global placer's final overflow, or the global router's
where a run reached routing. DRC is the detailed router's own count unless
the row says otherwise; run 16 is the first sign-off run on a layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01
     - adec059
     - both
     - synthesis
     -
     -
     -
     -
     -
     - slice 26,755 cells (R = 4), top 42,010
   * - 02
     - fcf0cd1
     - tsr_slice
     - placement
     - +1.8
     - 0
     - -24.8
     - 0.193
     - not routed
     - 121.2 x 138.2 um, 50.9%, 22,231 cells
   * - 03
     - 3daa4b3
     - tsr_slice
     - placement
     - +0.8
     - 0
     - +8.2
     - 0.099
     - not routed
     - 136.1 x 124.2 um, 53.4%, 24,004 cells
   * - 04
     - 3daa4b3
     - bench
     - throughput
     -
     -
     -
     -
     -
     - ``FIGURE clear_cycles 381``
   * - 05
     - 3daa4b3
     - tsr_top
     - placement
     - -180.3
     - -90,780
     - +11.9
     - 0.098
     - not routed
     - 365.9 x 263.5 um, 51.7%, 50,196 cells
   * - 06
     - 3daa4b3
     - both
     - CI (clean checkout)
     -
     -
     -
     -
     -
     - slice mutants 25 of 30, top 26 or more of 30
   * - 07
     - 7f6e0b6
     - tsr_slice
     - placement, global route
     - +1.5
     - 0
     - +10.4
     - 0.099
     - GR overflow 2
     - 136.1 x 124.2 um, 53.7%, 24,282 cells
   * - 08
     - f556479
     - tsr_top
     - synthesis
     - +155 (worst family)
     -
     -
     -
     -
     - ABC at 855 ps, ideal clock, no wire
   * - 09
     - 67b4807
     - both
     - CI (clean checkout)
     -
     -
     -
     -
     -
     - all items pass in 25.6 min; mutants slice 27 of 30, top 30 of 30
   * - 10
     - 70a0d6a
     - tsr_slice
     - clock tree, global route
     - +1.5
     - 0
     - +6.7
     - GR 0
     - 32,460 after the first pass
     - 137.2 x 124.2 um, 53.0% placed, 57.0% after the tree, 25,459 cells
   * - 11
     - 59231a4
     - tsr_top
     - placement
     - +13.3
     - 0
     - +14.8
     - 0.100
     - not routed
     - 368.5 x 263.5 um, 51.1%, 49,103 cells
   * - 12
     - 9871a19
     - both
     - CI (clean checkout)
     -
     -
     -
     -
     -
     - all items pass in 23.3 min, coverage included

   * - 13
     - 4ffd3f9
     - tsr_slice
     - detailed route (6 passes)
     - -47.6 (global route)
     - -5,177 (global route)
     - -23.8 (global route)
     - 0
     - 9,336 (router)
     - 134.136 x 131.22 um, 54.6%, 26,429 cells
   * - 14
     - 4ffd3f9
     - tsr_top
     - clock tree; route stopped
     - +4.7 (tree); -5.7 (global route)
     - 0 (tree)
     - +7.8 (tree); -3.7 (global route)
     - 0
     - 65,917 after the first pass
     - 358.128 x 277.83 um, 56.5%, 54,952 cells
   * - 15
     - ab2c99a
     - both
     - CI (clean checkout)
     -
     -
     -
     -
     -
     - all items pass in 18.0 min
   * - 16
     - 42f8708
     - tsr_slice
     - sign-off (make signoff)
     - -428 (SS, extracted)
     - 427 of 8,352 endpoints miss
     - -131 (shift, SS); func FF +4.4
     - 0 (ECO's global route)
     - 8,064 (sign-off's router count); 495 DRC markers in 40 of 196 windows
     - 134.136 x 131.22 um, 55.5%, 27,077 cells
   * - 16
     - 42f8708
     - tsr_top
     - detailed route (6 passes); ECO rejected
     - -157.1 (extracted); -36.9 (global route)
     - 0 (tree)
     - -3.5 (extracted); +7.1 (tree)
     - 0
     - 2,164 (router)
     - 358.128 x 277.83 um, 57.2%, 55,850 cells
   * - 17
     - ab6a683
     - tsr_slice
     - detailed route, first pass (trial)
     - -1.7 (tree); -19.9 (global route)
     - 
     - +8.7 (tree); -4.3 (global route)
     - 0
     - 27,879 after the first pass
     - 139.752 x 131.22 um, 48.6%, rotator strip 22 um
   * - 18
     - 634a116
     - both
     - CI (clean checkout)
     -
     -
     -
     -
     -
     - all items pass in 28.9 min (machine loaded)
   * - 19
     - f9d38ad
     - both
     - CI (clean checkout)
     -
     -
     -
     -
     -
     - all items pass in 14.1 min
   * - 20
     - c318c23
     - tsr_slice
     - sign-off (make signoff); ECO rejected
     - -157 (SS, extracted); TT +130, FF +252
     - 331 of 8,352 endpoints miss
     - -46.5 (FF, func and shift); scan inputs met
     - 0 (route stage's global route)
     - 9,279 (sign-off's router count); 389 DRC markers in 40 of 196 windows
     - 134.136 x 131.22 um, 54.8%, 26,575 cells
   * - 20
     - c318c23
     - tsr_top
     - sign-off (make signoff); ECO rejected
     - -146.9 (SS, extracted); -39.1 (global route)
     - 1,037 of 18,962 endpoints miss
     - -20.9 (FF); +8.2 (tree)
     - 0
     - 8,693 (sign-off's router count); 12,733 DRC markers in 202 of 1,008 windows
     - 358.128 x 277.83 um, 56.4%, 55,634 cells

Run 01: first synthesis and the choice of R
-------------------------------------------

Yosys with the delay-driven ABC script at 943.4 ps gave 26,755 cells for a
slice at R = 4 (about 20,650 at R = 2) and 42,010 for the top with its
ranker and builder. Four slices and the top therefore came to 149,000 cells
at R = 4 and 124,600 at R = 2 before placement. R = 2 is nearer the
113,000-cell size, so ``ROTATORS`` was set to 2. The ranker alone is 29,195
cells, most of it the 16-entry sorted list that moves each match's 127-bit
payload. A version that keeps only the keys in order was tried and was 9 to
13% smaller, but it missed 943.4 ps by 122 ps after the flow's synthesis,
so the first design was kept.

Run 02: first placement of the slice at R = 2
---------------------------------------------

The slice was placed in a 121.2 x 138.2 um die at 50.9% utilization.

::

   setup WNS slow   1.8 ps
   hold WNS fast    -24.8 ps (TNS -9818.1 ps)
   global placement overflow 0.193

Hold had not been repaired, and the outline made the top about 1.11:1,
because a 75 um spine between two slices 121 um wide cannot give 1.3:1 at
the top's 52% utilization.

Run 03: slice outline for a 1.3:1 top
-------------------------------------

The slice was made wider than tall (136.1 x 124.2 um), so that two rows of
slices with a 12 um channel and a spine sized for 52% give about 1.3:1.
Hold repair was added at the fast corner after placement.

::

   utilization      53.4 %
   cells            24004 (taps 2519, macros 8)
     SL               744    3.1 %
   setup WNS slow   0.8 ps
   hold WNS fast    8.2 ps (TNS 0.0 ps)
   global placement overflow 0.0987

The worst path runs from a late rotator select copy through the anchor test
and the anchor-count adder (891 ps of 915 ps). The 12 scan chains hold 301
to 302 flops.

Run 04: throughput
------------------

The throughput run of the bench sends six back-to-back codewords of 64
anchors per slice: all anchors in each slice's first column, all in its
last column, and the two mixed, each with 16 matches of six variables in 96
columns.

::

   codeword 0 (first columns): 96 masks, 331 cycles from first beat to last mask
   codeword 1 (last columns): 96 masks, 381 cycles from first beat to last mask
   FIGURE clear_cycles 381

The worst case equals the 381 cycles derived in the plan for R = 2, against
the 400-cycle requirement.

Run 05: first placement of the top
----------------------------------

The top was placed with the four slices as blocks, from the slice's views
of run 03, in 56 minutes at four threads.

::

   RSZ-0094 Found 5895 endpoints with setup violations.
   ...      -391.285 (first iteration)
   RSZ-0062 Unable to repair all setup violations.
   setup WNS slow   -180.3 ps
   setup TNS slow   -90779.8 ps
   hold WNS fast    11.9 ps (TNS 0.0 ps)
   utilization      51.7 %
   cells            50196 (taps 3121, macros 7)

Two causes remain, and neither is the floorplan.

* ``scan_en`` into the slices (-180 ps to -160 ps). The flow times the free
  scan enable at the core clock at both levels, with no input delay inside
  the slice, so the slice's own enable tree (863 ps to 3,623 flops) appears
  in its timing view as a setup requirement on ``scan_en``, leaving the top
  52 ps. In the func SDC ``scan_en`` is held at 0 and in shift the clock is
  10 ns, so this path is an artefact of the flow's constraint. The fix is to
  give the slice's ``scan_en`` the slice's 350 ps input budget in the flow
  and to write the views again.
* The ranker (-113 ps, ``fresh_entry`` to ``rank_entry``). About 780 ps is
  logic: the 28-bit compare of an arriving match against a list entry, the
  rank select and the 127-bit insertion multiplexer share one cycle, and
  about 150 ps is placement buffering across the spine. The fix is an RTL
  change that registers the compare results. It was expected to add a cycle
  to the close, but the version built (run 08) compares each arrival a cycle
  ahead of the merge and keeps the close at 13 cycles and the clear time at
  381.

The top's 23 ``clk`` chains hold 352 to 353 flops and its ``reg_clk`` chain
79. The placed top has 50,196 cells, so the design holds about 146,200
placed cells in all against the 113,000 of the requirements, mostly because
the ranker is 29,195 cells of the top's synthesized 42,010.

Run 06: CI on a clean checkout
------------------------------

``.ci/run`` on a fresh clone of commit 3daa4b3, with an empty HOME, ran the
lock, design, bench and mutants checks at both levels, the slice flow to
placement, both early runs and the floorplan check. All passed except the
slice's mutants:

::

   FAIL  mutants      1 of 2 items passed, 724 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         note: survivor 6 (all): rtl/slice/tsr_slice.sv:127: col_last_q inverted
         note: survivor 98 (control): rtl/slice/tsr_slice.sv:153: entry_write stuck at 1 ...
   PASS  mutants      2 of 2 items passed, 1219 s    (tsr_top)

The slice's score stands in ``signoff/pending`` until the bench gets cases
that catch its survivors. The top's run left six survivors (in the mask
builder's replay, the register core's read-data capture, a staging register
load and two slice search bits), which also need sharper cases.

Run 07: slice global route
--------------------------

The first global route of the slice, after its clock tree, stopped with
15,347 overflows (M2 7,933, M4 5,941), 88% of them in gcells over the two
variable-list SRAMs. These SRAMs block M1 to M4, and the slice routes up to
M5, so no horizontal track crosses them. Both lists and the way stack stood
flush with the north edge, so every net between a pin north of the lists
and the logic west of them ran down the 10 um port strip to the band below
the lists. Of the 350 nets spanning the lists, 285 had every pin north of
that band.

The way stack and the list pair were centred in height, which opens a band
of rows north of them. A trial that also widened the port strip to 14 um
routed worse (1,378 overflows), because it took the width from the compare
and rotator strips.

::

   placement (centred)   utilization 53.7 %, setup WNS slow 1.5 ps, hold WNS fast 10.4 ps
   global route          M2 0, M3 0, M4 1, M5 1 overflow, 46.5% of resources used

The figures are from global routing of the placed slice without its clock
tree. The same run also carried the flow's new timing of the free test
pins, which take the shift requirement for setup (the scan enable had been
timed at the core period, which no mode asks).

Run 08: top logic re-timed
--------------------------

The top's placed misses fell into a few register families. A placement of
the top at commit 67a076a, with the views of the slice placed at the same
commit, gave:

::

   2026 endpoints  u_ranker.fresh_entry -> u_ranker.rank_entry      -136 ps
    476            u_ranker.arrival_offset -> u_ranker.fresh_entry
    288            u_mask_builder.head_buffer -> buffer_bitmap
    152            u_mask_builder.head_buffer -> skid_data
    468 + 4 pins   scan_en -> top flops and slices                   -149 ps

The scan enable rows came from the flow's timing of the free test pins at
the core period (run 07). The ranker now registers each arrival's compares
against the list, the other arrivals and the matches being merged a cycle
before the merge, and selects the stored results by each slot's source. The
mask builder keeps each list's head column and each buffer's lowest pending
column in registers. The register core splits the ``CODEWORDS`` increment
and adds ``DROPPED_TOTAL`` from registered pair sums. ABC now maps the top
for 855 ps (the period less the setup uncertainty and about 60 ps of flop
overhead). No cycle was added, so the close stays at 13 of 14 cycles and
the clear time at 381.

.. list-table::
   :header-rows: 1

   * - Family (synthesized, SS, ideal clock)
     - Before
     - After
   * - into ``rank_entry``
     - +15
     - +286
   * - arrival to fresh list
     - +7
     - +198
   * - ``variable_offset``
     - -2
     - +166
   * - ``buffer_bitmap``
     - +78
     - +346
   * - ``reg_core.dropped_total``
     - +28
     - +267

The worst top family after synthesis is ``u_sequencer.walk_slot`` at
+155 ps. ABC's results moved by up to about 100 ps between runs on nearly
the same code, so these figures are single samples. The top grew from 42,010
to about 47,200 synthesized cells, 221 flops of it in the ranker.

Run 09: CI on a clean checkout
------------------------------

``.ci/run`` on a fresh clone of commit 67b4807, with an empty HOME, passed
every item in 25.6 minutes: lock (not applicable outside the project's own
folder), design, bench, coverage and mutants at both levels, the slice flow
to placement, both early runs and the floorplan check.

::

   PASS  coverage     3 of 3 items passed       (both levels)
   PASS  mutants      2 of 2 items passed       (both levels)
   PASS  utilization 52.9 % against 53 % +- 1
   PASS  12 chains hold all 3623 scan flops, longest 302, one clock each

Mutant survivors, all judged unreachable or outside the specification by
reading the RTL (no proof was run): the slice's column-last register, its
clock-gate clock pin and ``count0_entry`` (two scans ending in back-to-back
cycles, which R = 2 rules out), the way-write decode (row writes always
reset the write address before a probe); at the top, the ranker's
``source_entry`` (four matches in one cycle and another in the next), the
merge-buffer toggle, and ``~held_we`` in the read-data capture (``reg_rdata``
during a write's acknowledge, which the specification leaves free).

Run 11: top placement after the re-timing
-----------------------------------------

The top of commit 59231a4 (runs 08 and the new grid) was placed with the
four slices as blocks, from the views of the slice placed at commit 7f6e0b6.
Those views have the slice's present outline and pins but not its routed
timing, so the boundary paths are estimates.

::

   die              0.0 0.0 368.496 263.52
   utilization      51.1 %
   cells            49103 (taps 3121, macros 7)
   flops            8473 (scan 8469)
   setup WNS slow   13.3 ps
   setup TNS slow   0.0 ps
   hold WNS fast    14.8 ps (TNS 0.0 ps)

.. list-table::
   :header-rows: 1

   * - Top placement
     - Run 05
     - Run 11
   * - Setup WNS (ps)
     - -180.3
     - +13.3
   * - Setup TNS (ps)
     - -90,780
     - 0
   * - Cells
     - 50,196
     - 49,103
   * - Utilization
     - 51.7%
     - 51.1%

A placement of commit 67b4807 with the repair allowance of 1.12 closed at
+20.9 ps but left the spine at 49.2%, because the re-timed logic grew by
5.6% in repair rather than 12%. The allowance is now 1.06. The floorplan
check passes on the placed top (utilization, halos, 751 pins on their
edges, SRAM orientation, slice pitch and channels, 24 chains of at most 365
flops, routing layers). The top's clock tree and routing have not been run.

Run 10: slice through its clock tree and global route
-----------------------------------------------------

The slice of commit 70a0d6a has the centred columns (run 07), the denser M6
grid, HB delay cells for hold repair and a global route with the clock
allowed on M2 to M5 and no tracks held back.

::

   4_place   utilization 53.0 %, cells 23432, setup WNS slow 1.4 ps, hold WNS fast 10.1 ps
   5_cts     utilization 57.0 %, cells 25459, setup WNS slow 1.5 ps, hold WNS fast 6.7 ps
             clock insertion 348.1 ps (slow), 202.7 ps (fast) mean at the flops
             SRAM clocks 40 to 60 ps before the flops' mean (slow)
   6_route   global route overflow 0, after repair 0 (38.5% of resources used)
             global route: setup WNS -46.7 ps, hold WNS -18.5 ps (slow) -41.1 ps (fast)

The first attempts stopped at global route. With the tree's non-default
rule on its nets, the router dropped the rule from one net in each round of
50 congestion iterations and started again; with the clock held to M4 and
M5 and 10% of the tracks held back it did not converge (6,245 overflows
after 50 rounds). The stage then stopped once more on its own check,
because the incremental route after repair prints no congestion table. It
now routes the repaired placement again in full to read the overflow.

Hold cells: the tree stage repairs about 1,600 endpoints (SRAM inputs with
their 50 ps hold, inputs at the -25 ps budget, scan chain links). HB delay
cells took the stage from 27,476 to 26,360 cells on the earlier placement.
The hold misses after global route are for the ECO stage on the routed
database.

Detailed routing at 6 threads was still running when this record was
written, so the slice has no routed database, DRC count, SPEF or GDS yet:

::

   [INFO DRT-0194] Start detailed routing.
       Completing 100% with 32460 violations.    (initial pass, 23 min)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 40% with 31872 violations.

Each pass takes about 20 minutes on this slice, so the router's usual
sequence of passes needs some hours at this thread count. Whether the count
falls to zero is not known yet.

Run 12: CI on a clean checkout
------------------------------

``.ci/run`` on a fresh clone of commit 9871a19, with an empty HOME, passed
every item in 23.3 minutes (exit code 0), with coverage in the function
checks and the slice flow to placement on the new grid.

Run 13: slice sized for its finished cells
------------------------------------------

The detailed route of run 10 did not converge in useful time: its first
pass left 35,571 violations in 23 minutes at 6 threads, and the next pass
had removed only 10% of them by 40%. Global routing used 38% of the tracks
with no overflow, so the violations were not a shortage of tracks. Most
were on M2 (end-of-line keep-out, shorts and spacing), where every cell's
pins are reached, and on M3 and the V3 and V4 cuts around the supply via
stacks.

We tried four changes, each from a placement of commit 4ffd3f9's outline
(134.136 x 131.22 um, the core sized for the tree as well):

::

   variant                               after tree   router, first pass
   run 10, 53% placed                    57.0 %       35,571
   A  core sized for the tree            53.2 %       31,579 (8,971 at 30%)
   B  as A, M5 straps at 10.8 um         53.3 %       19,873
   C  as A, half of M2 held back         53.2 %       global route did not settle
   D  as A, a free site beside each cell 53.2 %       11,632 at 30%

Variant B, with the stock strap pitch, shows that the dense M5 grid that
the slice's 0.5% drop limit needs accounts for about 40% of the count.
Holding back half of M2 left the bands above and below the SRAM columns,
the only horizontal paths past them, without enough tracks, and the global
router was still iterating after 21 rounds. Cell padding made the router's
count a quarter worse and the setup miss at global route -80.4 ps, against
-47.6 ps for A.

A is kept. Its extra area went into height, which brings the top to
358.128 x 277.83 um, 1.29:1 against 1.40:1 before. The router now stops
after five passes and the sign-off counts what is left; a clean route of
the slice needs a grid with fewer via stacks at the same drop, which is
open.

::

   4_place   utilization 49.5 %, setup WNS slow 1.5 ps, hold WNS fast 9.3 ps
   5_cts     utilization 53.2 %, cells 25623, setup WNS slow 2.4 ps, hold WNS fast 8.5 ps
             clock insertion 333.1 ps (slow), 194.6 ps (fast); SRAM clocks -62.1 to -48.5 ps
   6_route   global route overflow 0; setup WNS -47.6 ps, hold WNS fast -23.8 ps
             router passes: 31,579, 19,769, 19,351, 12,121, 10,335, 9,336 violations

The route stage (12 threads, 10 to 14 minutes a pass) ended with 9,336
violations, mostly shorts and spacing on M2 to M4 and cut spacing on V3
and V4. The ECO stage then found 6,073 nets to rewire after its repairs and
was still routing when this record was written, so the slice has no ECO
database, GDS, final SPEF or views from a routed database yet.

Run 14: top on the new outline
------------------------------

The top was floorplanned on the new slice outline and placed and clocked
with timing views written from the slice's tree stage (run 13 A), so its
boundary timing is an estimate. With views of a placed slice, whose clock
pin showed 1.52 ns of clock-tree path from an unbuffered net, the tree
builder had inserted 786 delay buffers; with views from the tree stage
(251 to 414 ps of clock-tree path) it inserted 80.

::

   4_place   358.128 x 277.83 um, utilization 52.2 %, setup WNS slow 31.5 ps, hold WNS fast 14.8 ps
   5_cts     utilization 56.5 %, cells 54952, setup WNS slow 4.7 ps, hold WNS fast 7.8 ps
             clock insertion 650.4 ps (slow), 382.7 ps (fast); SRAM clocks -71.4 to -52.2 ps
   6_route   global route overflow 0 (25% of resources used)
             global route: setup WNS -5.7 ps, hold WNS -3.7 ps (fast)
             router, first pass: 65,917 violations in 49 minutes at 6 threads

The router's first pass shows the same pattern as the slice, led by M2
end-of-line keep-out (16,674) and shorts. The run was stopped after that
pass, because the remaining passes could not end within the session; the
top has no routed database.

Run 15: CI on a clean checkout
------------------------------

``.ci/run`` on a fresh clone of commit ab2c99a, with an empty HOME, passed
every item in 18.0 minutes, with the slice flow to placement on the new
outline and the floorplan check at 49.5% against 49.1% placed.

Run 16: first whole sign-off run, slice signed off as FAIL, top routing
-----------------------------------------------------------------------

``make signoff`` at commit 42f8708, with the thread counts that the
existing stages were built with::

   make signoff THREADS=12 THREADS_tsr_slice_synth=6 THREADS_tsr_slice_floorplan=6 \
     THREADS_tsr_slice_pdn=6 THREADS_tsr_slice_place=6 THREADS_tsr_slice_cts=6 \
     SLICE_VIEWS_FROM=6_route

The slice's stages up to the tree are those of run 13 (6 threads) and its
route that of run 13 (12 threads). The top was built on slice views
written from the routed slice before its ECO (``SLICE_VIEWS_FROM=6_route``),
so that the top could be placed and routed while the slice's ECO and
final stages ran. Those views take the route stage's single extraction
for every corner, so the slice's timing seen by the top is an estimate:

::

   slice views from 6_route   clock-tree path slow: min 294.8 / 323.6 ps, max 473.2 / 510.2 ps
                              clock-tree path fast: min 188.3 / 197.2 ps, max 345.2 / 381.5 ps
                              (views from the tree stage, run 14: max 414.5 / 447.5 ps slow)

Slice ECO. The first ECO of this session ran ``global_route
-end_incremental`` in a fresh session; its maze router ran for over an
hour without ending (a stack sample showed it in
``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``). The rewired
nets now get their guides from a whole global route, which took minutes:

::

   before the ECO: setup 1 hold 1 slew 140 capacitance 0      (violation counts)
   ECO: 6073 nets touched, 5391 rewired; 539 hold buffers
   ECO: global route overflow 0 (28.78% of resources)
   router, one pass: 8,106 violations (9,336 before)
   ECO's own extraction: setup WNS -320.9 ps, hold WNS -29.6 ps (fast)

The ECO made timing much worse. On the route stage's extraction the
routed slice had setup WNS -82.2 ps and TNS -15,071 ps at the slow corner
(a probe in OpenROAD, not a sign-off figure); after the ECO the same
endpoint missed by 428 ps at sign-off. Its path (rotator flop to
``u_anchor.g_entry[0].vector[5]``) ran through a 73 um net that
``place3813`` drove at 39.8 fF before the ECO. ``repair_design``, timing the
new nets on wire-load estimates, put a long-wire buffer ``wire10351`` at
the near end, and the router took the rewired net round the congested
rotator strip: it drove 59.7 fF, with 0.99 ns of slew at ``_23194_/A``.

``signoff run signoff/tsr_slice.toml`` (43 minutes at -j 4) ended
``SIGNOFF FAIL tsr_slice (not signed off): 21 passed; failed: gatesim,
routing, drc, lvs, slack, electrical, record``:

::

   gatesim     22 runs fail from seed 1 and all ones: tsr_mask_builder.sv:362
               lowest_pending_kept fires at the first edge (time 0)
   routing     router_violations 8064; 2456 shorts
   drc         495 markers in 8 rules, deck on 40 of 196 windows; 23,144 markers in
               14 rules that stock blocks also break, not judged
   lvs         470 shorts (traced metal; the kit has no LVS deck)
   slack       setup func SS -0.428 ns (427 of 8352 endpoints), TT -0.122 ns, FF +0.050 ns
               hold func SS +0.028, TT +0.017, FF +0.004 ns
               hold shift SS -0.131, TT -0.117, FF -0.107 ns (scan_in[0..11] to the first SI)
   electrical  slew: 125 pins over 0.32 ns at SS, worst 0.99 ns at _23194_/A
   record      runs/signoff.csv has no row for tsr_slice
   passed      lock design bench coverage mutants size equiv rtl structure crossings
               placement macros grid power ir corners parasitics clocks sdc
               constrained exceptions
   figures     power 54.64 mW (SRAMs 47.92 mW from typical-only views: estimate);
               IR drop 0.396% (2.77 mV); clock arrival SS 0.411 ns; 27,077 cells

The gatesim failure is the top's RTL, simulated around the slice
netlist: the mask builder's assertion is disabled by ``rst``, which is the
output of the reset synchronizer and holds a random value before the
reset port has passed it. The other top assertions use ``checks_on``
(the reset port and ``~rst``). The fix changes the top's synthesized
netlist (a trial synthesis with it differed from the built one), so it waits until the
top's first whole run is done. The shift-mode hold misses are the twelve
scan inputs: the flow repairs hold against the mean clock arrival at the
point where it sets the budget, and the chain heads' clocks arrive 76 ps
later, on a delayed branch of the tree.

Top. Placed on the routed slice's views: setup WNS +14.2 ps, 52.2%; after
the tree +0.5 ps, hold +7.1 ps (FF), 56.6%, 55,030 cells; global route
overflow 0 (25.92%), setup -36.9 ps, hold -2.1 ps (FF). Router, 12
threads, about 2 h 40 min in all; unlike the slice, the top converged:

::

   router passes: 64,472, 24,498, 22,644, 5,202, 2,977, 2,164 violations
   first pass: M2 end-of-line keep-out 16,381, M3 spacing 7,794, M2 shorts 7,067
   left: M3 spacing 299, M2 end-of-line keep-out 273, M2 shorts 272, M3 shorts 250
   routed: 57.2%, 55,850 cells, SLVT 1.6%

The top's ECO stage ran with the working copy's ``flow/eco.tcl``, which
already held the guard committed as ca5dce4 (the run's summary names
42f8708). It fixed setup and slew but broke hold, and the guard passed the
routed top through:

::

   before the ECO: setup 1 hold 1 slew 250 capacitance 0
   ECO: after setup 0 hold 1 slew 0 capacitance 0
   ECO: setup WNS -157.1 -> 63.2 ps, hold WNS -3.5 -> -62.5 ps
   ECO: rejected, it left timing worse; 6_route passed through unchanged
   ECO: 3421 nets touched, 2962 rewired; 360 hold buffers
   router violations 4858 (of the ECO's own route, 2,164 before)

So the routed top reads -157.1 ps of setup on its own extraction, against
-36.9 ps at global route. An ECO that keeps its setup repair without the
hold loss is open. The top's final stage waits for the slice's GDS, and
the slice's ECO stage, whose script had changed, was being run again when
this record was written (its trial above says it will pass 6_route
through). So the top had no GDS, and the top's sign-off and the project's
own checks (scan shift, reset X, flat timing, utilization, grid note,
clear time and their bad-input runs) were not reached in this run.

The guard was tried on a copy of the routed slice with the same ECO
(``flow/eco.tcl`` at 3 threads, outside the Makefile, 1 h 50 min on the
loaded machine). It repeated the first ECO's figures and passed the routed
slice through, byte for byte:

::

   ECO: after setup 1 hold 1 slew 23 capacitance 0
   ECO: setup WNS -82.2 -> -320.9 ps, hold WNS -46.8 -> -34.0 ps
   ECO: rejected, it left timing worse; 6_route passed through unchanged
   router violations 8106 (of the ECO's own route)

The slice's ECO stage reruns with the guard when the run resumes, so the
slice's next sign-off is of the routed database itself (setup -82.2 ps,
hold -46.8 ps and 140 slew pins on the route stage's extraction, 9,336
router violations), unless the ECO is improved first.

Run 17: wider rotator strip (trial)
-----------------------------------

A third of the slice's remaining router violations lie in the rotator
strip, the 16 um column of cells between the syndrome SRAMs and the way
SRAMs (x 37 to 55 um, worst at y 80 to 100 um, the rotator's nets). As a
trial, the strip's minimum was raised to 22 um, which widens the slice to
139.752 um. Placed utilization fell to 45.1%, which the floorplan check
rejects (49.1% +-1); the trial went on from the unchecked placement.

::

   after the tree   48.6 %, setup WNS -1.7 ps, hold WNS fast +8.7 ps
   global route     overflow 0 (33.95%); setup WNS -19.9 ps, hold WNS fast -4.3 ps
   router, first pass (3 threads, 36 minutes): 27,879 violations against 31,579 in run 13

The wider strip took 12% off the first pass and 28 ps off the setup miss
at global route, for 5.6 um of width per slice and 4.6 points of
utilization. The trial was stopped after the first pass; the outline is
unchanged.

Run 18: CI on a clean checkout
------------------------------

``.ci/run`` on a fresh clone of commit 634a116, with an empty HOME,
passed every item in 28.9 minutes while the top's router ran at 12
threads beside it; the floorplan check passed at 49.5% against 49.1%.

Run 19: CI on a clean checkout
------------------------------

``.ci/run`` on a fresh clone of commit f9d38ad, with an empty HOME,
passed every item in 14.1 minutes while the slice's tree stage and the
top's synthesis ran beside it. Mutant survivors in the top's control set:
91, 97, 106 and 108 (16 of 20 killed).

Run 20: whole sign-off run from an empty build folder
-----------------------------------------------------

The machine was new and the build folder empty, so every stage of both
levels was built again. Before the run, the flow gained four changes
(f9d38ad): the func SDC's hold cut on ``scan_in*`` is taken off in the
flow, so that the chain heads get hold repair; the ECO holds the clock
network; ``make signoff`` builds the top beside the slice when the slice's
views are early ones; and the top's mask-builder assertion waits for
``checks_on``. Command:

::

   make signoff THREADS=10 THREADS_tsr_slice_synth=6 THREADS_tsr_slice_floorplan=6 \
     THREADS_tsr_slice_pdn=6 THREADS_tsr_slice_place=6 THREADS_tsr_slice_cts=6 \
     THREADS_tsr_slice_route=5 THREADS_tsr_slice_eco=5 THREADS_tsr_slice_final=5 \
     THREADS_tsr_slice_views=5 THREADS_tsr_top_synth=6 SLICE_VIEWS_FROM=5_cts \
     SIGNOFF_JOBS_tsr_slice=4 SIGNOFF_JOBS_tsr_top=8

The top was built on views of the slice after its tree
(``SLICE_VIEWS_FROM=5_cts``, placement parasitics, one session a corner),
so that it could be placed and routed while the slice was routed; its
boundary timing is therefore an estimate.

The run was started three times. At f9d38ad both ECO stages stopped: the
slice's router with DRT-1231 (``u_issue.active_vector[240]/SE`` had no
access point), and the top's ``repair_design`` with RSZ-3006, since a clock
gate held whole as a clock driver could not take a buffer on its scan
enable. 999985b holds only the tree's own buffers whole and routes again
past pins without access (the nets of each named pin's cell are rewired,
at most five attempts); 0d7ed09, made while the top's router ran,
rewires a net only where its pins changed, since a hold buffer at a
register's input had put the register's clock net among the rewired ones
(82 clock nets on the slice). With those, both ECOs ran and were rejected,
and the top's final stage then started the top's ECO a third time: Tcl's
``file copy`` keeps the source's date, so the passed-through
``6_route_eco.odb`` was older than its stamp. c318c23 touches the result
in the Makefile (no stage's stamp changes); the two passed-through files
were touched by hand, byte-identical to ``6_route.odb``, and the run was
started again at c318c23, from the built stages. The summary names
c318c23 "with local changes": the new slice picture in ``runs/``.

Slice:

::

   placed           49.5 %, setup WNS +1.5 ps, hold WNS fast +9.3 ps
   after the tree   53.2 %, setup WNS +2.4 ps, hold WNS fast +8.5 ps, 1,542 hold buffers, 25,651 cells
                    scan_in[7] to its chain head, flow's timing at SS: +102.5 ps hold (was -131 ps at sign-off)
   global route     overflow 0 (38.22%); setup WNS -92.6 ps, hold WNS fast -32.7 ps
   router, 5 threads, 1 h 41 min:
                    32,121, 19,700, 19,525, 12,245, 10,409, 9,260 violations
   routed           54.8 %, 26,575 cells, SLVT 5.5%
   route stage's extraction (ECO's reading): setup WNS -156.9 ps, hold WNS -46.5 ps

   ECO: 474 clock nets and 461 clock buffers held, registers and clock gates kept at their size
   ECO: 138 hold buffers; 1537 nets touched, 1281 rewired, 0 of them clock nets
   ECO: global route overflow 8; router attempts 3, 14 more nets rewired for pin access
   ECO: setup WNS -156.9 -> -325.0 ps, hold WNS -46.5 -> -34.0 ps
   ECO: rejected, it left timing worse; 6_route passed through unchanged
   router violations 24869 (of the ECO's own route)

``signoff run signoff/tsr_slice.toml`` (-j 4, about 25 minutes) ended
``SIGNOFF FAIL tsr_slice (not signed off): 21 passed; failed: gatesim;
open: routing, drc, lvs, slack, electrical, record``. The gatesim failure
is the pending row of run 16, which no longer fails (22 of 22 runs pass);
the row is removed.

::

   routing     router_violations 9279; 2775 shorts
   drc         389 markers in 9 rules, deck on 40 of 196 windows; 22,928 markers in
               13 rules that stock blocks also break, not judged
   lvs         211 shorts (traced metal; the kit has no LVS deck)
   slack       setup func SS -0.157 ns (331 of 8352 endpoints), TT +0.130, FF +0.252 ns
               hold func and shift SS -0.010, TT -0.033, FF -0.047 ns (20 endpoints at FF),
               from the rotator's early copies to anchor entries' SI
               shift setup +6.91 ns SS; the scan inputs' hold is met
   electrical  slew: 137 pins over 0.32 ns at SS, 104 at FF, worst 0.59 ns at _22823_/A
   record      runs/signoff.csv has no row for tsr_slice
   passed      lock design bench coverage mutants size equiv rtl structure crossings
               placement macros grid power ir corners parasitics clocks sdc
               constrained exceptions
   figures     power 54.64 mW (SRAMs 47.92 mW from typical-only views: estimate);
               IR drop 0.390% (2.73 mV); clock arrival SS 0.413 ns, skew 0.151 ns;
               26,575 cells; mutants 90% and 90% (survivors 6, 11, 15; 90, 98 in control)

Top:

::

   synthesis        1_synth.v with the checks_on fix
   placed           51.5 %, setup WNS +9.4 ps, hold WNS fast +14.6 ps, 49,822 cells
   after the tree   55.7 %, setup WNS -10.3 ps, hold WNS fast +8.2 ps, 559 hold buffers, 54,736 cells
   global route     overflow 0; setup WNS -39.1 ps, hold WNS fast -16.3 ps
   router, 10 threads, 1 h 44 min (peak 31.5 GB):
                    70,475, 30,485, 28,376, 11,534, 9,419, 8,696 violations
   routed           56.4 %, 55,634 cells, SLVT 1.7%
   route stage's extraction (ECO's reading): setup WNS -146.9 ps, hold WNS -20.9 ps

   ECO: 931 clock nets and 915 clock buffers held, registers and clock gates kept at their size
   ECO: 386 hold buffers; 1850 nets touched, 1324 rewired, 0 of them clock nets
   ECO: global route overflow 0; router attempts 2, 5 more nets rewired for pin access
   ECO: setup WNS -146.9 -> 37.9 ps, hold WNS -20.9 -> -93.3 ps
   ECO: rejected, it left timing worse; 6_route passed through unchanged
   router violations 16907 (of the ECO's own route)

With the clock network held and no clock net rewired, the top's ECO still
broke hold. Its in-session hold repair ended at +10.0 ps; after its single
router pass and extraction, the worst paths were scan hops in the register
core (``u_reg_core.g_dict_staging[3].word[3]`` QN to
``u_reg_core.core_rdata[18]`` SI) with no wire delay at all, against 80 ps
of clock skew between the two groups. A net with no delay suggests a net
left without wires by the ECO's single pass; the ECO's database was
replaced by the pass-through, so this was not confirmed. The single pass
also left 3 to 4 times the route stage's violations on both levels.

``signoff run signoff/tsr_top.toml`` (-j 8, about 36 minutes) ended
``SIGNOFF FAIL tsr_top (not signed off): 20 passed; failed: gatesim,
crossings, routing, drc, lvs, slack, clocks, electrical, levels, record``.
The top had no pending rows yet, so every miss is a failure:

::

   gatesim     22 runs fail from seeds 2 and 3: tsr_slice_rotate.sv:289 fires at time 0
               (the slice's rst comes from the top's synchronizer, random from a random start)
   crossings   49 unlisted crossings (scan_in to the slices' scan_in, core_ack to the register
               front's synchronizer); the u_reg_core.state entry matches nothing; reg_rdata
               takes core_rdata with no qualifier from a listed synchronizer
   routing     router_violations 8693; 2391 shorts
   drc         12,733 markers in 19 rules, deck on 202 of 1,008 windows (M4.W.3 8,128,
               M4.S.1 2,909); the slice's GDS is not drawn as in its library
   lvs         not traced, since the slice's GDS differs from its library cell
   slack       setup func SS -0.147 ns (1037 of 18962 endpoints, mask builder), TT +0.073, FF +0.144 ns
               hold func and shift SS +0.002, TT -0.002, FF -0.021 ns (29 endpoints, scan hops
               into u_reg_core's dictionary staging); outputs met (setup +0.221 ns SS)
   clocks      clock slew 128 ps at TT at 52 of 8,473 clock pins (u_reg_front, reg_clk)
   electrical  slew: 349 pins over 0.32 ns at SS, worst 0.52 ns at wire19451/A
   levels      the slice's report says FAIL, and the slice RTL changed since (below)
   record      runs/signoff.csv has no row for tsr_top
   passed      lock design bench coverage mutants size equiv rtl structure placement macros
               grid power ir corners parasitics sdc constrained exceptions goals
   figures     power 255.3 mW (SRAMs 240.5 mW from typical-only views: estimate); IR drop
               0.968% (6.77 mV); clock arrival SS 0.736 ns, skew 0.300 ns; 117,856 logic
               cells at all levels; mutants 100% and 80% (survivors 91, 97, 106, 108 in control)

While the top's sign-off ran, the slice checks were changed in the working
tree to arm on the first reset that they see (committed as 699b646), after
the top's gatesim had read the old RTL; the top's later items, mutants
among them, may have read the new slice RTL, and its levels check saw the
slice's RTL changed since the slice's run. ``signoff run
signoff/tsr_top.toml --only gatesim`` with the change, in an output folder
of its own, passed 22 of 22 runs. A CI trial of the commit (a fresh clone, empty
HOME) then failed the floorplan check: the new slice netlist (20,275
cells against 20,402, other Vt choices) placed at 50.1% against
49.1% +- 1. Two variants that keep the checks out of synthesis (an
``ifndef SYNTHESIS`` block, and a simulation-only flag inside the ignored
assertions) also changed the netlist. The change was reverted, so that the
landed RTL is the one that run 20 built (its synthesis was repeated and
matched byte for byte), and it goes in with the next rebuild.

The slice's GDS differs from the library cell that the top was built on
because the abstract came from the slice's tree stage; the top's DRC
counts the difference and its LVS was not traced. Views of the finished
slice (the default ``SLICE_VIEWS_FROM=7_final``) serialize the run.

Own scripts, after both sign-off runs:

::

   scan-slice            PASS  12 of 12 chains shift their reported length (301 to 302 flops, 3623 in all) over 366 cycles
   scan-top              PASS  72 of 72 chains shift their reported length (79 to 365 flops, 22961 in all) over 429 cycles
   reset-x-slice         PASS  col_credit match_valid match_end known in every cycle after power_up, core_reset
   reset-x-top           PASS  synd_ready mask_valid mask_last reg_ack col_credit match_valid match_end known
                               after power_up, core_reset, register_reset
   flat-timing           FAIL  worst setup -156.9 ps, worst hold -49.4 ps over 4 mode and corner sessions,
                               0 drivers without parasitics
                               func slow -156.9 / -13.1 ps, func fast +123.4 / -49.4 ps (setup / hold)
   utilization-slice     PASS  54.8 % (at least 53 %); SLVT 5.5 % of cells (at most 28 %)
   utilization-top       PASS  56.4 % (at least 52 %); SLVT 1.7 % of cells (at most 28 %)
   grid-note             PASS  worst static drop 2.64 % at 1.25 times peak power (150.6 mW), at most 3.0 %
                               at 1.0 x: top share 1.55 % VDD, 1.75 % VSS; slice share 1.26 % VDD,
                               1.54 % VSS; 35 bumps with 16 um pads
   clear-time            PASS  381 cycles from first beat to last mask (R = 2 as built), at most 400
   scan-bad-input        PASS  failed the bad input as expected
   reset-x-bad-input     PASS  failed the bad input as expected
   clear-time-bad-input  PASS  failed the bad input as expected

The flat worst hold is the slice's own scan hop
(``u_slice1/u_rotate...early[1]`` to ``u_slice1/u_anchor.g_entry[0].vector[184]``
SI): 120 ps of clock skew between the two registers and no cell between
them, 2.9 ps worse than the slice alone. The grid note solves the slice's
share of the drop at 1.26% and 1.54% under the top's bumps, above the
slice's 0.5% target, which the slice's own sign-off reads as 0.39% with
ideal supplies at its pins.

Run 21: CI on a clean checkout
------------------------------

``.ci/run`` on a fresh clone of commit 84e74f9, with an empty HOME,
passed every item in 13.7 minutes (exit code 0); the floorplan check
passed at 49.5% against 49.1%. The same on 699b646 (the slice checks'
reset guard) failed that check at 50.1%.
