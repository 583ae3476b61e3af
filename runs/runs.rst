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
     - (see README)
     - tsr_slice
     - placement
     - +0.8
     - 0
     - +8.2
     - 0.099
     - not routed
     - 136.1 x 124.2 um, 53.4%, 24,004 cells
   * - 04
     - (see README)
     - bench
     - throughput
     -
     -
     -
     -
     -
     - ``FIGURE clear_cycles 381``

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
