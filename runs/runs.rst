Runs
====

Each row is one run of the flow or the bench that decided something. WNS,
TNS and hold are at placement with ideal clocks, scan flops, clock gates,
5% OCV, a 10% derate on the typical-only SRAM views and 28 ps of setup
uncertainty, so the SRAM-bound figures are estimates. Hold is the worst of
the SS and FF corners. Overflow is the global placer's final overflow.
Routing has not been run, so no DRC count exists yet.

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
  change that registers the compare results, which adds a cycle to the
  close (13 of 14 at R = 2 become 14) and to the clear time (381 become
  382).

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
