Sheathbill-TSR integration notes
================================

Sheathbill-TSR is placed in the SSD controller as one hard block,
``tsr_top``, beside the LDPC decoder. The decoder abuts the block's south
edge, where both 256-bit streams and the core clock and reset enter. The
register port and the test pins enter on the west edge. Inside, four
instances of one hardened rescue slice (``tsr_slice``) stand two on each
side of a central spine, which holds the top logic and three SRAMs. Top
signals are routed up to M7, and the M8 and M9 straps carry power only,
fed by bumps over the whole block.

We keep the figures in tables so that they can be replaced from the
release run. A figure names its source. "Run 22" is the last full build
and sign-off (commit a0615cb) in the run record, *Runs*. Sizes, pin places
and budgets that come from the floorplan scripts or the constraints hold
for the current scripts. Figures that rest on the SRAMs' typical-only
views are estimates.

Every run-22 figure predates the slice RTL change of commit dd53b71, in
which the active column's clock gate takes its enable from a registered
anchor count, and the slice floorplan changes of 25f6410 and 8b2d3d4
(port strip, pin channel, clock layers). The outline, the top's pins, the
bump plan and the func constraints have not changed since run 22, and the
shift constraints only in the reference of ``scan_out[23]`` (commit
76e2ec3). The slice's timing, power, flop and chain counts, and its pin positions along its east
edge, can change with the next full run.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``tsr_top``
     - ``tsr_slice``
     - Source
   * - Die
     - 365.904 x 277.83 um (1.32:1, long edge south)
     - 136.08 x 131.22 um
     - Floorplan settings, frozen with the port order
   * - Area goal
     - 101,660 um2
     - 17,860 um2
     - The specification's limits
   * - Core
     - 2.16 um inside every edge
     - 2.16 um inside every edge
     - Floorplan settings
   * - Orientation
     - R0, south edge toward the decoder
     - R0 (west pair), MY (east pair)
     - Frozen port order (top), top floorplan script (slices)

The frozen port order runs west to east with the block placed R0, so a
mirrored placement would reverse it.

.. list-table:: Slice instances (run 22 final layout, placed by the top floorplan script)
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - ``cfg_slice_id``
     - Columns
   * - ``u_slice0``
     - 2.16, 2.16
     - R0
     - 0
     - c mod 4 = 0
   * - ``u_slice1``
     - 2.16, 144.192
     - R0
     - 1
     - c mod 4 = 1
   * - ``u_slice2``
     - 227.664, 2.16
     - MY
     - 2
     - c mod 4 = 2
   * - ``u_slice3``
     - 227.664, 144.192
     - MY
     - 3
     - c mod 4 = 3

The slice pitch is 142.032 um north to south, which leaves a plain channel
of 10.812 um, and 225.504 um west to east. The spine runs between the
slice halos from x = 140.24 um to 225.664 um (85.424 um wide).

Pins
----

.. list-table:: Top pins (run 22 final layout, placed by the top floorplan script)
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Layer
     - Pitch
     - Place
   * - Streams, ``clk``, ``rst_n``
     - 528
     - South
     - M5, 0.024 x 0.2 um
     - 0.096 um
     - x = 157.644 to 208.236 um, centred on the spine
   * - Register port, test pins
     - 223
     - West
     - M4 (128 pins, 0.2 x 0.024 um), M6 (95 pins, 0.2 x 0.032 um)
     - Spread evenly over every M4 (0.048 um) and M6 (0.064 um) track
     - y = 133.692 to 143.868 um, in the channel between ``u_slice0`` and
       ``u_slice1``
   * - ``VDD``, ``VSS``
     - 2
     - Top face
     - M9 straps
     - 5.556 um pair pitch
     - Full core height

The order of both edges is frozen and defined in *Sheathbill-TSR
interface*, section *Pin order*. The groups lie as follows.

.. list-table:: South edge, west to east (run 22)
   :header-rows: 1

   * - Group
     - Pins
     - x (um)
   * - ``synd_valid``, ``synd_ready``, ``synd_last``
     - 3
     - 157.644 to 157.836
   * - ``synd_data[0]`` to ``synd_data[255]``
     - 256
     - 157.932 to 182.412
   * - ``clk``, ``rst_n``
     - 2
     - 182.508, 182.604
   * - ``mask_valid``, ``mask_ready``, ``mask_last``
     - 3
     - 182.700 to 182.892
   * - ``mask_column[0]`` to ``mask_column[7]``
     - 8
     - 182.988 to 183.660
   * - ``mask_data[0]`` to ``mask_data[255]``
     - 256
     - 183.756 to 208.236

.. list-table:: West edge, south to north (run 22)
   :header-rows: 1

   * - Group
     - Pins
     - y (um)
   * - ``reg_clk``, ``reg_rst_n``
     - 2
     - 133.692, 133.712
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 42
     - 133.776 to 135.632
   * - ``reg_ack``, ``reg_rdata``
     - 33
     - 135.696 to 137.168
   * - ``test_mode``, ``scan_en``
     - 2
     - 137.196, 137.244
   * - ``scan_in[0]`` to ``scan_in[71]``
     - 72
     - 137.296 to 140.556
   * - ``scan_out[0]`` to ``scan_out[71]``
     - 72
     - 140.604 to 143.868

The slice puts its 514 signal pins on its east edge, on M4, at least
0.192 um apart and 2 um clear of the corners. In run 22's abstract they
lie from y = 2.016 to 117.048 um. The MY instances therefore face the
spine with their pins too. The slice's supply pins are its M6 straps.

Routing layers and keep-outs
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - Source
   * - ``tsr_top``
     - M2 to M7, over the slices on M7 only
     - M1 and M2 rails, M7 straps, M8 and M9 for power only
     - The specification's limits, flow settings
   * - ``tsr_slice``
     - M2 to M5 (the SRAMs block M1 to M4)
     - M1 and M2 rails, M5 straps, M6 straps
     - The specification's limits, flow settings

* The chip routes nothing over the block below the bump layer. Every
  layer from M1 to M9 is used inside, and M8 and M9 are almost all supply
  straps. The block's abstract obstructs the whole outline on each layer
  that it occupies (views script).
* Signal connections are made only at the pins on the die boundary.
  The west pins must be reached from the west within their 10.2 um window.
* Inside the die, every slice and SRAM has a 2.0 um halo without rows, the
  channels between the slices hold no rows, and the 2.16 um core margin
  holds none either. The project sets no keep-out outside the outline.

Power grid and bumps
--------------------

The block has no ring. It is fed only through bumps over it, which land
on its M9 straps. The slices are fed from the top's M7 through their own
M6 pins.

.. list-table:: Bump plan
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Pattern
     - VDD and VSS in a checkerboard on a 50 um grid
     - Top grid script
   * - Origin
     - A VDD bump on the die centre (182.952, 138.915 um)
     - Top grid script, recorded in the grid database
   * - Sites
     - 7 columns at x = 32.952 + 50 k um (k = 0 to 6), 5 rows at
       y = 38.915 + 50 j um (j = 0 to 4), VDD where k + j is odd
     - ``signoff/gen_bumps.tcl`` on run 22's grid database
   * - Count
     - 35 bumps, 17 VDD and 18 VSS
     - ``signoff/gen_bumps.tcl``, run 22
   * - Pad
     - 16 um square, used only where it lies wholly inside the die
     - ``signoff/gen_bumps.tcl``
   * - Feed
     - Three whole M9 straps of the bump's net under each pad, 24 feed
       points per bump, 408 VDD and 432 VSS in all
     - ``signoff/gen_bumps.tcl``, run 22

.. list-table:: Straps (grid scripts)
   :header-rows: 1

   * - Layer
     - ``tsr_top``
     - ``tsr_slice``
   * - M1, M2
     - 0.018 um rails on the spine rows
     - 0.018 um rails on every row
   * - M5
     - 0.12 um, pair pitch 2.16 um, over the spine SRAMs
     - 0.12 um, pair pitch 2.7 um (2.16 um in run 22), also across the SRAMs
   * - M6
     - 0.288 um, pair pitch 2.16 um, over the spine SRAMs
     - 0.288 um, pair pitch 2.16 um (the supply pins)
   * - M7
     - 0.288 um at 2.7 um in the spine, 0.544 um at 2.16 um over the
       slices
     -
   * - M8
     - 1.778 um, pair pitch 5.556 um, horizontal
     -
   * - M9
     - 1.778 um, pair pitch 5.556 um, vertical (the supply pins)
     -

The M8 and M9 pair pitch is a ninth of the bump pitch, and the top grid
script takes the strap offsets from the bump origin, so every pad covers
three whole straps of its own net. The chip's bumps must therefore sit
exactly on this plan. A chip bump grid of another pitch or phase would put
pads between straps or over the other net. In that case the grid script
must take the chip's origin, ``signoff/gen_bumps.tcl`` must write the feed
points again, and the top's ir check must be run again.

The bump column on the die's centre line gives the mirrored east slices
the alignment and polarity of their west twins. The north-south slice
pitch is not a multiple of 50 um, so the north and south pairs see the
bump rows 8 um apart, and the drop is judged at every instance.

Peak power and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Source
   * - Peak power, block
     - 302.8 mW (estimate)
     -
     - Grid note, run 22 (every net at half the clock rate)
   * - Peak power, each slice instance
     - 55.7 mW (estimate)
     -
     - Grid note, run 22
   * - Supply current at peak
     - 432.6 mA at 0.7 V, about 25 mA a VDD bump (estimate)
     -
     - Derived from the grid note
   * - Power at the sign-off's workload
     - Top 255.2 mW, slice 54.6 mW (SRAMs 240.5 and 47.9 mW, estimates)
     -
     - Sign-off power check, run 22
   * - Static drop at 1.0 times, sign-off
     - Top 1.060%, slice 0.338% (estimates)
     - 1.9%, 0.5%
     - Sign-off ir check, run 22
   * - Static drop at 1.0 times, top's own cells
     - VDD 1.46%, VSS 2.52%
     -
     - Grid note, run 22
   * - Static drop at 1.25 times, worst
     - 3.14% (VSS at the top's own cells), fails
     - 3.0%
     - Grid note, run 22
   * - Static drop at 1.25 times, at the slices (top and slice added)
     - At most 2.17% (VSS, ``u_slice3``)
     - 3.0%
     - Grid note, run 22

The drop figures start at the bumps, so the drop in the package and the
bumps is not in them. The SRAM share rests on the specification's charge
per access and on typical-only views. The grid note gives M8 and M9 the
sheet resistance of M7, because the kit gives them none. Its reading of
the slice's own drop (VDD 0.38%, VSS 0.63%) is the project's solver on
the peak estimate. It lies above the sign-off's 0.338% at its workload and
above the slice's 0.5% share, and we have not yet reconciled the two.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty (setup, hold)
     - Mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 943.4 ps
     - 10 ns
     - 28 ps, 8 ps
     - 663.3 / 491.4 / 396.6 ps
   * - ``reg_clk``
     - 8 ns
     - 10 ns
     - 28 ps, 8 ps
     - 216.6 / 172.0 / 149.6 ps

Periods and uncertainty come from the constraints. The arrivals are the
reference points of the sign-off timing on run 22's top, whose slices were
timed from the views of their tree stage. Inside a slice, ``clk`` arrives
460.4 / 353.1 / 293.9 ps after the slice's pin (slice sign-off, run 22).

``clk`` drives the core and every slice. ``reg_clk`` drives only the
register front end, and in func it is asynchronous to ``clk``. The
crossing lies inside the block (a four-phase level handshake through
two-flop synchronizers), so the chip need not relate the two clocks, except
that ``clk`` must rise at least eight times in every ``reg_clk`` cycle (the
specified periods give 8.5), the ratio that the crossing is proven for. In
shift the tester drives both at 10 ns in phase, and paths between them are
timed as synchronous, apart from the register crossing's own bounds.

The port budgets count from the mean arrival, not from the clock pin. The
chip's clock tree should therefore clock the decoder's stream registers
near the block's mean ``clk`` arrival, and the host's register-port
registers near the mean ``reg_clk`` arrival.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First access after release
     - Effect alone
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - A register access is served from the 5th ``clk`` edge after
       ``rst_n`` rises, and ``synd_ready`` rises at the 38th ``clk`` edge
       after it
     - Discards every codeword, empties queues and buffers, and returns
       ``CTRL`` and the status registers to reset values. The register
       domain keeps running, and its pending access waits. No register
       records a core reset, so the system that drives ``rst_n`` must
       tell software.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, with ``reg_clk`` running
     - A request is accepted 5 ``reg_clk`` cycles after ``reg_rst_n``
       rises
     - Ends the access in progress. The core keeps its configuration and
       its traffic.

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain and two further flops.
The definitions are those of *Sheathbill-TSR interface*, section *Resets*.

* ``synd_ready`` and ``mask_valid`` fall as soon as ``rst_n`` falls, and
  ``reg_ack`` as soon as ``reg_rst_n`` falls, through a gate at the port.
  The constraints bound each reset port to one period of its clock
  (943.4 ps and 8 ns) with no hold check. Run 22 met them by 887.3 ps and
  7,788 ps at SS.
* Neither reset changes the dictionary or the column table. Both power up
  with random contents, so software loads them after power-up
  (*Sheathbill-TSR interface*, section *Loading*).
* The slices take the core reset from a top flop and register it again at
  their boundary, so slice logic follows the top's by two ``clk`` cycles.
* With ``test_mode`` high the reset ports drive the delayed reset flops
  directly, so the tester controls reset while shifting.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own
registers. After the clock tree, the constraints take as reference pin
the register whose arrival lies nearest the mean, at every corner. An
input may arrive up to the maximum after that edge and must hold until the
minimum. An output needs the maximum outside the block and may change
from the minimum on.

.. list-table:: Budgets (constraints and sign-off configuration)
   :header-rows: 1

   * - Interface
     - Ports
     - Reference
     - Input max, min
     - Output max, min
   * - Syndrome stream
     - ``synd_valid``, ``synd_data``, ``synd_last`` in, ``synd_ready`` out
     - ``clk``
     - 375 ps, 0
     - 375 ps, 0
   * - Mask stream
     - ``mask_ready`` in, ``mask_valid``, ``mask_data``, ``mask_column``,
       ``mask_last`` out
     - ``clk``
     - 375 ps, 0
     - 375 ps, 0
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 3.6 ns, 0
     - 3.6 ns, 0
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - None
     - One period of the clock, no hold check
     -
   * - Test, func
     - ``scan_in``, ``scan_out``
     - None
     - 2 ns, no hold check
     - 2 ns, no hold check
   * - Test, shift
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 2.0 ns, 0
     - 2.0 ns, 0

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 5 fF. The stream and register budgets hold in shift too.

.. list-table:: Port slack (sign-off timing, func, run 22)
   :header-rows: 1

   * - Ports
     - Worst setup, SS
     - Worst hold, FF
   * - Syndrome inputs
     - -80.9 ps (``synd_valid``), fails
     - +36.2 ps (``synd_data``)
   * - ``synd_ready``
     - +226.8 ps
     - +111.3 ps
   * - ``mask_ready``
     - -21.1 ps, fails
     - +22.8 ps
   * - Mask outputs
     - +175.4 ps (``mask_valid``)
     - +43.5 ps (``mask_data``)
   * - Register inputs
     - +3,769.6 ps (``reg_req``)
     - +13.2 ps (``reg_addr``)
   * - Register outputs
     - +3,915.9 ps (``reg_ack``)
     - +116.8 ps (``reg_rdata``)

An input's figure is the worst endpoint whose worst path starts at that
input, so a port that is never an endpoint's worst start does not show
(``synd_last``). At SS, 58 endpoints miss from ``synd_valid`` and
``mask_ready``, the worst into ``u_intake.row_slot``. TT and FF are met.
These misses lie inside the top's setup miss in the pending list.

Slice boundary
--------------

The slice ports are inside the block, and the top drives and samples
them from its own flops. Their budgets count from the mean clock arrival
at the slice's registers, and the top must bring that arrival onto its
own. The slice's views carry the registers' mean arrival behind the clock
pin for each corner (``tsr_slice_<corner>.clock``), and the top balances
each slice's clock pin against it.

.. list-table:: Slice budgets (constraints)
   :header-rows: 1

   * - Ports
     - Budget max, min
   * - ``rst``, ``cfg_*``, ``wr_*``, ``col_*`` in
     - 384.4 ps, -57.4 ps
   * - ``col_credit``, ``match_*`` out
     - 335.4 ps, -95.4 ps
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out, shift
     - 2.5 ns, -94.4 ps

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as
loaded with 10 fF. The slice's views take each input from the top at a
100 ps transition for setup and a sharp edge for hold, and give it 100 ps
as its transition limit, which the top must meet at the pin. Each level holds its port registers within 5% of the
period (47.2 ps) of its own mean arrival, so the budgets allow 94.4 ps
between a top flop and a slice port register. The flat timing of both
final netlists checks these paths.

Scan and test
-------------

.. list-table:: Test pins (constraints)
   :header-rows: 1

   * - Pin
     - Func
     - Shift
   * - ``scan_en``
     - Held at 0
     - 1, also the clock gates' test enable
   * - ``test_mode``
     - Held at 0
     - 1, bypasses the reset synchronizers
   * - ``scan_in[71:0]``
     - Static, bounded at 2 ns
     - Timed on ``clk`` at 2.0 ns
   * - ``scan_out[71:0]``
     - Ignored, bounded at 2 ns
     - Timed on ``clk`` at 2.0 ns

The chip must hold ``scan_en`` and ``test_mode`` low in functional
operation, since func is timed with both at 0. No capture mode is
constrained, so only func and shift are timed.

.. list-table:: Chains (scan shift check on the final netlists, run 22)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops per chain
     - Returned inverted
   * - 0 to 22
     - 23
     - ``clk``
     - 364 to 365
     - 18 (the 365-flop chains)
   * - 23
     - 1
     - ``reg_clk``
     - 79
     - 1
   * - 24 + 12 s to 24 + 12 s + 11, slice ``u_slice<s>``
     - 12 per slice, 48 in all
     - ``clk``
     - 301 to 302
     - 4 (the 301-flop chain of each slice)

The chains hold 22,961 flops. The scan flop (``SDFH``) has only an
inverted output, so a chain returns its pattern inverted when it holds an
odd number of flops. The longest chain takes 365 shift cycles, or 3.65 us
at 10 ns. The project's shift simulation ran 429 cycles (the longest chain and
a margin of 64) and every chain shifted its reported length. Chains are
stitched by location after placement, so their lengths and polarity
change with each layout, and the release run's chain report governs.

.. list-table:: Shift timing (sign-off, run 22)
   :header-rows: 1

   * - Check
     - ``tsr_top``
     - ``tsr_slice``
   * - Worst setup, SS
     - +5.82 ns (``reg_rst_n`` to ``reg_ack``)
     - +6.92 ns (``scan_in``)
   * - Scan ports, setup at SS
     - +7.05 ns in, +7.39 ns out
     - +6.92 ns in, +7.14 ns out
   * - Scan ports, hold at FF
     - +12.7 ps in, +105.9 ps out
     - -15.2 ps in, -44.8 ps out, fails
   * - Worst hold, FF
     - -12.5 ps at 24 scan hops into the write bus, fails
     - -47.3 ps, fails

Chain 23 ends on ``u_reg_front.held_we`` and shifts on ``reg_clk``. In
run 22 its output counted from ``clk``, so the crossing bound from
``u_reg_front.held_*`` to ``clk`` (two core periods, no hold check) also
covered the last hop into ``scan_out[23]``, which had no hold check in
shift (setup slack 17.67 ns, no hold item). The shift constraints of commit
76e2ec3 count ``scan_out[23]`` from ``reg_clk``. Timed on run 22's top
database with them, its hold reads +116.9 ps and its setup is unchanged
(an OpenROAD session with the slow and fast corners loaded, not the
sign-off).

Hand-off views
--------------

``make handoff`` builds the views of both levels. Each mode's SDC is
written on the final database from that mode's constraints and stands
alone: the port delays keep their reference pins, and every exception
carries its reason as ``-comment`` (SDC 2.1). A second session reads the
file back and compares every port delay, reference pin, clock, case value,
port slack and the worst path between each pair of clocks at each corner;
the file takes its name only when they agree. The reference pin is the
register nearest the mean clock arrival over SS, TT and FF together, so at
one corner it can differ from the register that the sign-off picks.

.. list-table::
   :header-rows: 1

   * - View
     - File in the build folder
     - Target
     - Run 22
   * - Layout
     - ``tsr_top/7_final.gds``, with the slice's GDS merged in
     - ``make top-handoff``
     - Written
   * - Netlist
     - ``tsr_top/7_final.v``
     - ``make top-handoff``
     - Written
   * - Constraints, one file a mode
     - ``tsr_top/7_final.func.sdc``, ``tsr_top/7_final.shift.sdc``
     - ``make top-handoff``
     - Written and read back alike from run 22's database, outside a
       make run (slice and top, both modes)
   * - Parasitics
     - ``tsr_top/7_final.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - ``make top-handoff``
     - Written
   * - Abstract
     - ``tsr_top/views/tsr_top.lef``
     - ``make top-views``
     - Not written
   * - Timing models
     - ``tsr_top/views/tsr_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make top-views``
     - Not written

Open items
----------

The block is not signed off. Every miss below stands in the pending list
with its figure from run 22.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run 22)
     - Bearing on integration
   * - Slice setup at SS
     - -293 ps at the clock gating check of ``u_issue.u_active_gate``
       (536 of 8,352 endpoints), -44 ps at TT, flat -301.7 ps
     - The core clock is not met at SS
   * - Top setup at SS
     - -84.7 ps (427 of 18,962 endpoints), the ranker and the two stream
       inputs above
     - ``synd_valid`` and ``mask_ready`` miss their budget
   * - Hold at FF
     - Slice -47.3 ps (631 endpoints), top -12.5 ps, flat -91.4 ps
     - Not met at any level
   * - Slice port skew
     - 95 ps against 47 ps
     - Behind the flat hold miss
   * - Routing
     - Slice 14,788 violations, 4,277 shorts, 1,002 DRC markers, 213 LVS
       shorts. Top 4,571 violations, 1,318 shorts, 27 open nets into a
       mask SRAM, 509 DRC markers
     - The GDS is not clean
   * - Top LVS
     - Not judged in run 22, when the check outgrew the machine. On run
       47's route, finished outside the make: 8 shorts, no open net
     - The GDS is not clean
   * - Top parasitics
     - 27 nets without parasitics (the open nets)
     - Timing of those nets not seen
   * - Slew
     - Over 0.32 ns at 183 slice and 171 top pins at SS
     - Electrical check open
   * - Grid note
     - 3.14% at 1.25 times peak against 3.0%
     - IR limit not met at the top's own cells

Since run 22 the slice alone was taken to global route on the changed RTL
(run 24). Run 24d read -86.1 ps of setup at global route (run 22:
-163.8 ps), not extracted, and 16,741 router violations after five passes.
Equivalence, the layout sign-off and the top have not been run on it, so
every figure in these notes is still run 22's.
