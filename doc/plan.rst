Sheathbill-TSR design plan
==========================

Sheathbill-TSR is the trapping-set rescue engine that sits beside the LDPC
decoder of an SSD controller. When layered min-sum stalls, the decoder hands
over the syndrome of the codeword. The engine finds variables whose
unsatisfied checks look like a known trapping set, looks them up in a
dictionary of 2,048 entries, keeps the 16 heaviest matches and returns
per-column flip masks. It is built in ASAP7 with a core clock of 943.4 ps
(1.06 GHz) at SS, 0.63 V, 100 C.

This note is the specification. The function seen at the ports, the
register map and the ordering rules are in the interface note
(``doc/interface.rst``), which this note does not repeat.

Function
--------

The code is quasi-cyclic with 256-bit circulants, 16 block rows and 144
columns of weight 4. The column table holds, for each column, its four block
rows and four shifts. The engine works in five steps.

* Intake admits a codeword and writes each of its 16 block rows into every
  slice.
* The column sequencer reads the column table and issues each column to the
  slice that owns it (column ``c`` goes to slice ``c mod 4``).
* Each slice scans its columns for anchors and probes each anchor against
  its quarter of the dictionary.
* The ranker keeps the 16 heaviest matches of the codeword in order.
* The flip-mask builder ORs the listed variables into one mask per column
  and streams the nonzero masks in ascending column order.

Anchor rule
   A scan of column ``c`` reads the column's four rows and rotates row
   ``k`` by its shift ``s_k``, so that bit ``j`` of every rotated row is a
   check of variable ``(c, j)``. Each bit position counts its ones, and a
   count of at least ``T`` marks an anchor.

Probe and fold
   A probe of anchor ``(c, j)`` reads the same four rows and rotates row
   ``k`` by ``(s_k + j) mod 256``, so the anchor's four checks land on bit
   0. Each rotated row is XOR-folded to 14 bits. The signature is the column
   index above the four folds, so an entry can only match anchors of its
   own column.

Hash and lookup
   A 7-bit XOR fold of the signature selects one of 128 sets of four ways.
   The ways' tags are compared with the signature, the lowest matching way
   wins, and the hit's variable list is read and shifted to the anchor's
   offset.

Ranking order
   Weight descending, then anchor column, then anchor offset, both
   ascending. Every anchor is probed at most once per codeword, so the
   order is total.

Mask building
   Each variable list is sorted by column. The builder merges the 16 lists
   by column, one variable per cycle, and emits a column's mask when the
   next variable belongs to a higher column.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Memories
     - Job
   * - Intake
     - top
     -
     - Admission, beat count, row broadcast on the write bus
   * - Column sequencer
     - top
     - 1 x ``fakeram_256x64``
     - One walk pointer per slice, credit-based issue, prefetch
   * - Rescue slice
     - block, 4 instances
     - R x ``fakeram7_64x256``, 4 x ``fakeram7_128x64``, 2 x
       ``fakeram_256x128``
     - Syndrome copy per rotator, scan, probe, lookup
   * - Ranker
     - top
     -
     - Four matches per cycle into a sorted list of 16
   * - Flip-mask builder
     - top
     - 2 x ``fakeram7_256x256``
     - Ping-pong buffers, merge and stream
   * - Register port
     - top
     -
     - ``reg_clk`` front end, crossing, configuration, status, commands

R is the parameter ``ROTATORS`` (2 or 4, set in ``tsr_pkg``). Any other
value stops elaboration. With R = 2 the block holds 4 x (2 + 4 + 2) + 3 =
35 SRAM macros, and with R = 4 it holds 43.

Memory formats
   * Syndrome SRAM (64 x 256, one per rotator): address ``{0, slot, row}``.
     The codeword being probed occupies one slot of 16 words. The other 32
     words are unused.
   * Way SRAM (128 x 64, one per way): address set, data tag.
   * Variable-list SRAM (256 x 128, two): SRAM ``way[1]``, address
     ``{way[0], set}``, data as the variable-list format of the interface
     note.
   * Column table (256 x 64): address column, bits 31:0 shifts, bits 47:32
     rows. Entries 144 to 255 are unused.
   * Flip-mask buffer (256 x 256, two): address column, data mask.

Codeword flow
-------------

Admission
   A codeword is admitted only when every slice has issued the previous
   codeword's last probe, the ranker holds no list, the column prefetch is
   complete and no register command is pending. Exactly one codeword probes
   at a time, the ranker never holds matches of two codewords, and mask
   backpressure stops intake instead of losing matches.

Syndrome slots
   Codewords alternate between the two slots of the syndrome SRAMs. A
   slice marks a slot full when row 15 of that slot is written, and empty
   when the slice has issued the last probe of the codeword in that slot.
   A slice scans a queued column only when the column's slot is full, so no
   scan or probe shares a syndrome SRAM cycle with an intake write, however
   the decoder spaces its beats.

Column walk
   Each slice has an 8-entry column queue. The sequencer keeps one credit
   count and one walk pointer per slice, and each cycle reads the next
   column of one slice that has credit, in turn. A slow slice therefore
   holds back only its own columns. Once a slice's walk ends, the sequencer
   goes on into the next codeword's columns for that slice until its queue
   is full (the prefetch). Prefetched columns wait in the queue until their
   slot is full.

Slice processing
   The rotators are shared by scans and probes. A slice scans queued
   columns ahead into a small anchor-vector queue, so that the scan latency
   is hidden behind the probes of earlier columns. Columns with no anchor
   take a scan slot and nothing else. Probes take anchors in ascending
   offset, column by column. The slice counts all anchors of the codeword
   and stops probing after ``L``; the difference is the dropped count,
   reported with ``match_end``.

Close
   When a slice has issued its last probe of the codeword it sends an end
   token down the probe pipeline, which leaves the slice as ``match_end``
   with the dropped count. The ranker closes the codeword when it has the
   end of all four slices and the matches before them. The probe pipeline
   never stalls, so a probe's match reaches the ranker 8 cycles after its
   issue at R = 2 (7 at R = 4); the close follows the rules in "Slice
   pipeline".

Commands
   Dictionary writes, dictionary clears, column-table writes and ``CTRL``
   writes wait until no codeword is in progress and block admission until
   they have taken effect. A column-table write then sends ``col_flush`` to
   every slice, in order with the column issue, resets the walk pointers
   and refills the prefetch.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Use
   * - ``clk``
     - 943.4 ps
     - 10 ns
     - Core, every slice
   * - ``reg_clk``
     - 8 ns
     - 10 ns
     - Register front end, asynchronous to ``clk``

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. The modes
are ``func`` and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).

Each reset is asserted asynchronously into a two-flop synchronizer of its
own domain. Its output drives two further flops without reset, and those
drive the synchronous reset of every other flop of the domain. All ordinary
flops thus see a reset that changes only at a clock edge and is timed like
any other path, so a reset that asserts close to an edge cannot load half
of a write-bus transfer. The handshake outputs (``synd_ready``,
``mask_valid``, ``reg_ack``) are ANDed with both the synchronizer output and
the delayed reset, so no transfer completes at an edge where the logic
behind the port is about to reset. In ``test_mode`` the synchronizer is
bypassed and the reset port drives the delayed flops directly.

The register front end crosses to the core with a four-phase level
handshake through two-flop synchronizers. Address, write data and read data
are held stable while the level that qualifies them is high. The core takes
the read data when it accepts a read and holds it until it sees the request
fall. It accepts each access once: after a core reset it acknowledges again,
without performing again, an access that it had served, since that first
acknowledge may already be crossing.

Scan
----

Every flop except the reset synchronizers is a scan flop, and chains are
at most 400 flops long, each in one clock domain. The slice has 12 chains
on its own ``scan_in`` and ``scan_out`` pins for its 3,627 flops. The top
has 8,471 scan flops of its own, so it gives them 24 chains: 23 for ``clk``
(at most 365 flops each) and one of 79 for ``reg_clk``. The top passes each
slice's 12 chains straight to its ports, so the top has 72 chains in all.

ASAP7 has no working scan replacement, so the flow swaps each plain flop
for the ``SDFH`` scan flop by script before placement and stitches the
chains by location after global placement. ``SDFH`` has only an inverted
output, so the chains invert, and the shift simulation allows for it. Clock
gates are ``ICG`` cells behind the ``tsr_clock_gate`` wrapper with their
test enable on ``scan_en``.

The synchronizer flops of ``tsr_reset_sync`` have an asynchronous reset and
no scan twin, so they are left out of the chains. In ``test_mode`` the
reset port drives the delayed reset flops directly, so scan controls the
reset of every other flop. No chain ends on the first stage of a
``tsr_sync2``, because that flop feeds nothing but the second stage.

Power grid
----------

VDD and VSS bumps alternate in a checkerboard on a 50 um grid, so each
rail's bumps are 70.7 um apart on the diagonal. A VDD bump sits on the
centre of the die, and every bump whose 16 um pad lies inside the die is
used. On the 358.1 x 277.8 um die that gives 7 columns and 5 rows, with 17
VDD and 18 VSS bumps. The top's grid script records the pitch and the
origin in the database, and the sign-off's feed points are placed from that
record, so the bumps and the straps come from one definition. A bump feeds
the M9 straps of its own net that lie wholly under its pad.

The bump column on the die's centre line makes the mirrored east slices see
the same alignment and polarity as their west twins. The north-south slice
pitch of 142.032 um is not a multiple of 50 um, so the north and south pairs
see the bump rows 8 um apart, and the drop is judged at both alignments.

The static drop limit is 3% per rail at 1.25 times peak power, shared
between the levels because their drops add. The sign-off judges drop at 1.0
times the workload's power, so the limits are 1.9% at the top and 0.5% in
the slice (2.375% and 0.625% at 1.25 times). The slice is checked in a run
of its own, fed over all of its M6 pins, so its 0.5% (3.5 mV at 0.7 V) is
the drop from the M6 straps down to the cells.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - 0.018 um rails on every row
     - The same, in the spine
   * - M5
     - 0.12 um straps, pair pitch 2.7 um (2.16 um up to run 31), across the SRAMs too
     - Over the spine SRAMs only
   * - M6
     - 0.288 um straps, pair pitch 2.16 um (the supply pins)
     - The same, over the spine SRAMs only
   * - M7
     -
     - 0.288 um straps at 2.7 um in the spine, 0.544 um straps at 2.16 um
       over the slices
   * - M8, M9
     -
     - 1.778 um straps, pair pitch 5.556 um (M9 straps are the supply pins)

In the slice the drop builds up next to the cells, in the M1 and M2 rail
and in the via stack (3, 2 and 2 cuts of V2 to V4, about 20 ohm) down from
the nearest M5 strap of the net. M5 and M6 add little, because the M6 pins
are the sources. The worst places are cells of high current and rail ends
beside a macro column, where the nearest strap of the net can be 2 um away.
We first kept the M5 pitch of 2.16 um that the floorplan was routed with. Run 32 widened it to 2.7 um, since the router's violations stood three times as dense at the via stacks of the M5 straps, and the estimated worst drop did not rise.

* The M5 straps run over the SRAMs as one grid. Straps that stopped at a
  macro halo left the rail along that halo without a via stack, and the row
  beside the upper syndrome SRAM dropped 2.65%.
* M6 carries no slice signal, so its straps keep the 2.16 um pitch, denser
  than those of M5 since run 32.
* Straps of 0.216 um on M5 lower the worst drop after the clock tree from
  0.47% to 0.31%, but they take 10% of the M5 and 8% of the M3 routing
  resource, so they are kept back for the case that the routed slice
  misses its limit.
* The M5 phase decides which row ends beside a macro column are left with
  a stub. Moving the straps by 0.78 um raised the worst drop to 0.72%.

At the top, 271 mW at 0.7 V is 387 mA, or about 22 mA a bump. Most of the
top's drop is the spread from the bumps through M8 and M9. The deck asks
1 um between straps this long, so each net can have about a third of each
layer, or 1.25 ohm a square. Nine strap pairs to a bump pitch put three
whole straps of each net under every pad, and every bump sees the same
pattern. Over the slices M7 has the slice's M6 pitch, which spreads the
slice current at little cost, since top signals could cross a slice only on
M7. In the spine the rows join M7 directly, so the M7 pitch sets the
distance from a cell to a rail tap. Straps of 0.288 um at 2.7 um keep it
short for about the M7 tracks of 0.544 um straps at 5.4 um, and they
lowered the drop of the worst 0.1% of the spine cells from 1.97% to 1.51%.

The figures below are estimates. They rest on every net toggling at half
the clock rate, the specification's SRAM charges, the typical corner and
the slice abstract of the last top floorplan, and the top is not yet placed
with a clock tree.

.. list-table::
   :header-rows: 1

   * - Level, database
     - Power
     - VDD
     - VSS
   * - Slice, after the clock tree
     - 55.2 mW
     - 0.38%
     - 0.47%
   * - Top at the slices (south, north)
     - 271 mW
     - 1.25%, 1.21%
     - 1.25%, 1.27%
   * - Top, 99.9% of the spine cells
     - 271 mW
     - 1.27%
     - 1.51%

The solver puts a hardened block's current on the centre of each of its
supply pin shapes, so at the top the whole slice current enters on the
slice's vertical centre line. The top's figure at the slices is
pessimistic for that reason. Before the clock tree the spine's copy-buffer
clock gate drives its whole branch, and the cells around it read up to
4.2%. That reading must be taken again on the top after its clock tree.
Together, the slice's own drop and the top's drop at the slices come to
1.74% at 1.0 times, or 2.2% at 1.25 times peak power.

Size and the choice of R
------------------------

R was set at the first synthesis to come nearest 113,000 placed cells in
all. Yosys with the delay-driven ABC script at 943.4 ps gave the counts
below (plain flops, SRAMs as black boxes).

.. list-table::
   :header-rows: 1

   * - Level
     - R = 4
     - R = 2
   * - Slice, each
     - 26,755 cells, 3,754 flops
     - about 20,650 cells, 3,623 flops
   * - Four slices
     - 107,000
     - 82,600
   * - Top
     - 42,010 cells, 8,189 flops
     - 42,010
   * - All levels, synthesized
     - 149,000
     - 124,600

Placement adds buffers and the clock tree, so R = 4 would have placed near
165,000 cells and R = 2 near 135,000. We build R = 2. The top's count is
dominated by the ranker, whose sorted list first carried every match's
payload. The plan's estimate (24,000 per slice and 17,000 at the top) is
replaced by these figures, and they are updated from the placed design in
the run records.

Measured sizes. Run 20 counted 117,856 logic cells at both levels (the
sign-off's count, without taps, tree and repair buffers) against the
requirements' 113,000, 4.3% over. The excess is the top: 42,010 synthesized
cells against the plan's 17,000, of which the ranker alone is 29,195,
because its sorted list of matches is built from registers and comparators
rather than an SRAM, so that a match can be inserted in one cycle at any
place of the list. Run 22 placed 4 x 23,987 + 49,748 = 145,696 cells, and
finished 4 x 26,965 + 54,863 = 162,723, taps, tree, hold and repair buffers
included.

Slice pipeline
--------------

A scan, a probe and an end token each hold the rotators for 4/R cycles. The
issue edge loads the rotate amounts and the syndrome addresses, and the
cycles count from it.

.. list-table::
   :header-rows: 1

   * - Cycle (R = 4)
     - Work
   * - 0
     - Issue: lowest anchor found and cleared, rotate amounts registered in
       four copies per select bit (one per 64 multiplexers)
   * - 1
     - Syndrome SRAM read, first five rotator levels
   * - 2
     - Last three rotator levels, fold to the signature (probe) or anchor
       test (scan)
   * - 3
     - Hash, way SRAM address
   * - 4
     - Way tags, four 64-bit compares, lowest-way select, variable-list
       SRAM address
   * - 5
     - Variable list, offset add
   * - 6
     - Slice output register (``match_valid``, ``match_end``)

At R = 2 the second pair of rows adds one cycle, so a match leaves 7 cycles
after issue. A column loads the slice's input register, is written into the
column queue at the next edge, and its scan issues at the edge after that,
two cycles after the input register, the edge that also frees its queue
entry and loads ``col_credit``. The anchor vector of a scan is stored 3
cycles after issue (4 at R = 2), and the first probe of that column can
issue 5 cycles after the scan (6 at R = 2). So at R = 4 a column driven
after edge 0 loads the input register at edge 1, scans at edge 3, probes
first at edge 8 and gives its first ``match_valid`` at edge 14. The slice
keeps two scanned anchor vectors besides the active column, so scans of
later columns overlap the probes of earlier ones and a column with no
anchor costs only its scan. At most two scans are in the rotators or
waiting to be stored, so a run of columns with no anchor issues two scans
every four cycles at R = 4 (``col_credit`` spaced 1, 3, 1, 3) and two
every five at R = 2. A column whose anchors all lie past the limit still
stores its anchor vector until the limit drops it, so a run of such
columns issues two scans every five cycles at R = 4 (1, 4) and two every
six at R = 2 (2, 4).

The top samples the slice outputs one cycle later, so a probe's match
reaches the ranker 7 cycles after its issue at R = 4 and 8 at R = 2. The
end token issues one rotator slot after the last probe, but no earlier
than 8 cycles after the slice's last scan at R = 4 (9 at R = 2), since it
waits until that scan's anchor count is added. The ranker closes the
codeword 3 cycles after the last ``match_end`` leaves a slice, once it
holds all four. With K anchors in the walk's last column, the close comes
13 cycles after the last probe for K = 1 and 12 for K >= 2 at R = 2. At
R = 4, ``match_end`` leaves 3 cycles after the only match for K = 1, 2
after the last for K = 2 and 1 for K >= 3, so the close comes 12, 11 or
10 cycles after the last probe. A walk whose last columns hold no anchor
closes after its last scan, however early its last probe was.

Clear time
----------

The worst codeword of the throughput run has 64 anchors in the last column
of one slice (L = 64), 16 matches of six variables in 96 distinct columns,
its 16 beats on consecutive cycles and ``mask_ready`` high. Cycle 0 is the
edge that takes the first beat.

.. list-table::
   :header-rows: 1

   * - Step
     - R = 4
     - R = 2
   * - Row 15 reaches the slices' SRAMs (2 register stages), slot full
     - 19
     - 19
   * - Last column read: 112 columns after the 32 prefetched, one per
       cycle, paced by credits
     - 132
     - 132
   * - SRAM read, issue register and slice input register
     - 135
     - 135
   * - Column queue write, scan issued, first probe 5 (6) cycles later
     - 142
     - 143
   * - 64 probes, one per 4/R cycles
     - 205
     - 269
   * - End token one rotator slot later, its ``match_end`` leaves the
       slice 6 (7) cycles after it, close 3 cycles after that
     - 215
     - 281
   * - List taken a cycle later, 96 masks merged and streamed in 99
     - 315
     - 381

Every boundary register between the sequencer, the slices, the ranker and
the builder is counted above. The R = 2 figure leaves 19 cycles against the
400-cycle requirement, so a register added on the column, match or mask
path at layout must be entered here. The throughput run measures the figure
at the built R and prints it as ``FIGURE clear_cycles``.

Slice port budgets
------------------

Every slice port is registered inside the slice, and the top drives and
samples it from flops in the spine. A boundary path therefore runs from a top
flop, through the top's wire and buffers, into the slice's input register, or
back the other way. We split each such path so that the top keeps its flop,
its wire and the skew between the levels, and the slice keeps the rest. The
slice budgets below are what the slice's constraints give as input and output
delays, counted from the mean clock arrival at the slice's registers.

The figures come from the ASAP7 RVT Liberty read in OpenSTA, with the 5%
derates applied (late at SS, early at FF). They rest on short test netlists,
not on a placed top, so they are estimates until the flat timing run checks
them.

* Top flop clock-to-output: 86 ps for an SDFHx2 at SS, so 90 ps derated. At
  FF it is 38.5 ps, so 37 ps derated.
* Top wire and buffers: we allow 200 um of route in two BUFx4 stages, each
  driving 100 um of M5 (17 fF) with 18 ps of wire delay. That gives 190 ps
  at SS, so 200 ps derated. The shortest route is taken as zero.
* Top flop setup and hold: 41 ps setup at SS, and at most 1 ps hold at FF.
* Skew between the levels: 94.4 ps. Sign-off holds the registers on port
  paths within 5% of the period (47.2 ps) of their level's mean arrival, at
  the top and in the slice, so a top flop and a slice port register may
  stand twice that apart. This needs the slice's mean arrival on the top's
  own. The slice's views give its registers' mean arrival behind its clock
  pin at each corner. After the tree, the top gives each slice's clock pin
  a driver of its own and delay cells in front of it, chosen to bring the
  pin's arrival plus that figure as near the top's mean as both corners
  allow, and the ECO does the same for what the route moves. The two trees
  scale differently between SS and FF, so a few tens of ps can remain at
  one corner. The flat timing run checks what remains.

.. list-table::
   :header-rows: 1

   * - Budget
     - Sum
     - Value
   * - Input, max
     - 90 + 200 + 94.4
     - 384.4 ps
   * - Input, min
     - 37 + 0 - 94.4
     - -57.4 ps
   * - Output, max
     - 200 + 41 + 94.4
     - 335.4 ps
   * - Output, min
     - 0 - 1 - 94.4
     - -95.4 ps
   * - Scan in and out, max (shift)
     - 2,000 + 400 + 94.4, rounded up
     - 2,500 ps
   * - Scan in and out, min (shift)
     - 0 + 0 - 94.4
     - -94.4 ps

The derates also act on the two levels' clock paths, which part at the
clock port and take about 700 ps each at SS, so a launch and a capture
across the boundary stand about 70 ps further apart than the port register
skew alone gives. These sums do not count that, and flat timing is the
check for it.

The top holds the transition at every slice input pin to 100 ps. A BUFx4
driving 100 um of M5 (17 fF) and the pin gives 80 ps at SS. The first cell
behind a pin, often a hold buffer, is slower on a slow edge (an HB4xp67
takes 118 ps at SS behind a sharp edge, 148 ps behind 100 ps and 333 ps
behind 337 ps). The slice's own timing drives every input with a BUFx4,
since the sign-off asks for a driving cell on each, so that cost is judged
at the top: the slice's views are scalar models, and they take each input
from the top at 100 ps for setup and at a sharp edge for hold, and carry
100 ps as the pin's transition limit, which the top repairs to and signs
off against.

The scan ports of the slices are wired straight to the top's scan ports on
the west edge. Their budget adds to the top's 2 ns scan budget a route of up
to 400 um in four buffered stages to the far slice, about 400 ps at SS.

The slice thus keeps 943.4 - 384.4 - 28 = 531 ps for its input buffer, wire
and setup, and 943.4 - 335.4 - 28 = 580 ps for its clock-to-output and output
buffer. Both are several times what one boundary register and one buffer
need. Hold is the tighter side. An input must take at least 57.4 + 8 =
65.4 ps (plus the flop's hold time) inside the slice at FF, about 45 ps more
than its input buffer gives. An output must arrive at least 95.4 + 8 =
103.4 ps after the clock, so the slice adds about 40 ps to a clock-to-output
of 37 ps and an output buffer of 25 ps. Hold repair adds these delays.

Each input is driven by a BUFx4, the strength of the top's buffers. Each
output is loaded with 10 fF, the top's wire up to its first buffer (about
50 um at 0.17 fF/um) and that buffer's input. In func the scan ports are
static, so the slice bounds them like asynchronous pins and keeps no hold
check on them.

Peak power estimate
-------------------

The grid is sized from an estimate made on the placed slice
(``make power-estimate LEVEL=tsr_slice``), with every net toggling at half
the clock rate, as a half-density random syndrome with the probe pipeline
busy every cycle gives, at the typical corner and before the clock tree.

.. list-table::
   :header-rows: 1

   * - Part
     - Slice (mW)
   * - Flops
     - 9.6
   * - Logic
     - 15.5
   * - Clock (no tree yet)
     - 0.4
   * - SRAMs, charged 3 mW each
     - 24.0
   * - Total
     - 49.5

Four slices therefore draw about 200 mW. With the top's three SRAMs (13 mW)
and its logic, peak power is about 260 mW on a die of 0.096 mm2, or about
2.7 W/mm2. This is above the 1.6 W/mm2 at which the kit's measured top drop
was 1.3% with pad-footprint sources, so M8 and M9 are given to power almost
entirely and the drop must be checked at both levels before the straps are
fixed. The figure is an estimate: the activity is uniform, the SRAM share
rests on the specification's charge, and the clock tree is not yet built.

Floorplan
---------

The top is a central spine with two slices on each side. The spine holds
all top logic and the three top SRAMs. The west slices are placed R0 and
the east slices MY, so one abstract with every signal pin on its east edge
serves all four. The streams enter and leave at the south end of the spine,
and the register port and test pins use the plain channel on the west side.

The slice is wider than tall, so that the top comes out near 1.3:1 at its
52% utilization. From west to east the slice holds both syndrome SRAMs
(flush with the north and south edges), a 16.4 um rotator strip, the four
way SRAMs in a stack, a 12 um compare strip, the two variable-list SRAMs
back to back, and a 10 um port strip. Every SRAM faces rows of logic.

The SRAMs block M1 to M4 and the slice routes signals up to M5, so no
horizontal track crosses a way or list SRAM. The way stack and the list
pair are therefore centred in height, which leaves a band of rows above and
below each. Pins north of the lists reach the west through the north band.
With both columns flush with the north edge, every such net ran down the
port strip to the south band, and global routing ended with 15,347
overflows. Centred, it ends with 2.

The two syndrome SRAMs of a column take the same write data, so each of
the 256 write data nets branches in the gap between them, at the column's
pin edge, and the rotator strip's nets turn round the south SRAM's corner
there into the logic west of that edge. In run 46 that band held 226 of
the placement's repair buffers in 3.5 um of width, its global route read
84 to 99% on M2 to M5 against 57 to 88% beside it, and the route stage
left 39 of its 43 violations there, against the via stacks of the first
two M5 strap pairs. The rows are therefore cut across the gap from 0.5 um
behind the pin edge to 1 um past the halo (x 34.948 to 38.448 um), which
joins the two SRAMs' halos into one channel without cells, rails or via
stacks and takes 106 um2 from the rows.

The slice is sized for its finished cells. The core is sized for the
synthesized area times a repair allowance and a tree allowance, at 53%.
Sized for 53% at placement, an early slice reached 57% after the tree, and
the detailed router could not clear the M2 to M5 tracks that the dense
supply straps leave; that extra area went into height (131.22 um). Run 20,
with allowances of 1.14 and 1.08, placed at 49.5% and finished at 54.8%:
the tree, its hold cells and the routing repair grew the placed cells by
10.7%, not 8%, and 71% of the router's violations lay in the rotator
strip. The allowances are now 1.16 and 1.10 (repair grew the cells by
15.0% in run 20 and by 16.4% with the slice checks' reset guard), which
widens the die to 136.08 um; the extra width goes to the rotator strip,
since every other column is placed from an edge. Run 22 placed at 48.5%.
The top's tree allowance is 1.07 (run 20: 51.5% placed, 56.4% finished),
which widens the spine; run 22 placed the top at 48.4%.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - Die
     - 136.08 x 131.22 um
     - 365.904 x 277.83 um (1.32:1)
   * - Macro area with halos and cut rows
     - 9,241 um2
     - four slices, three SRAMs
   * - Cell area after placement
     - 3,624 um2 (run 22)
     - 7,668 um2 (run 22)
   * - Utilization (cells and taps over free rows)
     - 48.5% placed (run 22)
     - 48.4% placed (run 22)
   * - Slice pitch
     -
     - 142.032 um north-south (10.812 um channel), 225.504 um west-east

The spine width follows from the top's cells at floorplan (7,180 um2 in
run 22), a 6% allowance for repair, 7% for the tree and 52% utilization,
plus the spine SRAMs with their halos, over the 273.5 um core height:
85.4 um. The
north-south pitch is put on the M4 track grid so that the slice pins lie on
the top's tracks. A 50 um multiple is not reached: a west-east offset of
200 um would fill the spine to 83%, and 250 um would leave it at 34%.
