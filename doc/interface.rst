Sheathbill-TSR interface
========================

Sheathbill-TSR is seen through three ports: the syndrome stream from the
decoder, the mask stream back to it, and a 32-bit register port on its own
clock. This note gives everything that is visible at those ports. The
internal slice interface is given at the end, because the slice is a
hardened block and its ports are timed at its own level.

Top-level ports
---------------

All stream signals are sampled on the rising edge of ``clk``. The register
port is sampled on the rising edge of ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943.4 ps
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 8 ns, asynchronous to ``clk``; ``clk`` must rise
       at least eight times in every ``reg_clk`` cycle
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register-domain reset, active low, asynchronous assertion
   * - ``synd_valid``
     - in
     - 1
     - clk
     - Syndrome beat offered
   * - ``synd_ready``
     - out
     - 1
     - clk
     - Syndrome beat accepted when both are high
   * - ``synd_data``
     - in
     - 256
     - clk
     - One block row of the syndrome, bit i is check i of the row
   * - ``synd_last``
     - in
     - 1
     - clk
     - High on the sixteenth beat of a codeword
   * - ``mask_valid``
     - out
     - 1
     - clk
     - Mask beat offered
   * - ``mask_ready``
     - in
     - 1
     - clk
     - Mask beat taken when both are high
   * - ``mask_data``
     - out
     - 256
     - clk
     - Flip mask, bit j flips variable j of ``mask_column``
   * - ``mask_column``
     - out
     - 8
     - clk
     - Column of the mask, 0 to 143, or 255 for the empty beat
   * - ``mask_last``
     - out
     - 1
     - clk
     - High on the last mask beat of a codeword
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Register access requested
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Access complete, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers for test
   * - ``scan_in``
     - in
     - 72
     -
     - Scan chain inputs, 24 chains of the top and 12 of each slice
   * - ``scan_out``
     - out
     - 72
     -
     - Scan chain outputs, in the same order

Scan chains ``scan_in[23:0]`` are the top's own. Chains
``scan_in[24+12*s+11:24+12*s]`` belong to slice ``u_slice<s>``. The RTL
ties every ``scan_out`` low; chains are stitched after placement.

Pin order
---------

Both streams and the core clock and reset are on the south edge, on M5,
in this order from west to east: ``synd_valid``, ``synd_ready``,
``synd_last``, ``synd_data[0]`` to ``synd_data[255]``, ``clk``, ``rst_n``,
``mask_valid``, ``mask_ready``, ``mask_last``, ``mask_column[0]`` to
``mask_column[7]``, ``mask_data[0]`` to ``mask_data[255]``. The register
port and test pins are on the west edge, from south to north: ``reg_clk``,
``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata``, ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``.

This order is frozen with the outline at RTL freeze (commit f556479). The
top is 365.904 x 277.83 um and each slice instance 136.08 x 131.22 um.
After the freeze, either changes only for a reason from a report, a review
or a failing test. The outline changed once since (commit ae75efd, from
358.128 x 277.83 and 134.136 x 131.22 um): run 20's finished layouts stood
at 54.8% and 56.4% against the 53% and 52% targets, and most of their
router violations lay in the slice's rotator strip and the top's spine,
which the wider outline widens. The port order did not change.

Syndrome stream
---------------

A codeword is exactly 16 beats, block rows 0 to 15 in order. A beat
transfers at a rising edge where ``synd_valid`` and ``synd_ready`` are both
high. The decoder may drop ``synd_valid`` between beats; the block counts
beats and does not rely on ``synd_last``. If ``synd_last`` is low on the
sixteenth beat or high on any other, ``STATUS.frame_error`` is set and the
beat count still decides where the codeword ends.

Between codewords ``synd_ready`` is high only while the next codeword can
be admitted, and it may fall again without a transfer when a register
command arrives first. A codeword is admitted when its first beat is taken,
which happens only when all of the following hold:

* every slice has issued the last probe of the previous codeword,
* the ranker holds no list (a closed list waits there until a flip-mask
  buffer is free),
* the column prefetch for the new codeword is complete,
* no register command (dictionary write, dictionary clear, column-table
  write, configuration write) is pending or running.

Once admitted, ``synd_ready`` stays high until the sixteenth beat has been
taken, except while the core reset is asserted.

Mask stream
-----------

For each codeword the block returns its nonzero flip masks in ascending
column order, one per beat, with ``mask_last`` on the final one. A codeword
with no flips returns one beat with ``mask_column`` = 255, an all-zero
``mask_data`` and ``mask_last`` high. Codewords leave in the order in which
they arrived.

Once ``mask_valid`` is high it stays high, and ``mask_data``,
``mask_column`` and ``mask_last`` stay unchanged, until the beat is taken.
``mask_ready`` may be held low for any time. Backpressure fills the two
flip-mask buffers and the ranker's list, and then stops admission, so no
match is lost.

Function seen at the ports
--------------------------

The code has 16 block rows of 256 checks and 144 columns of 256 variables.
The column table gives each column ``c`` four rows ``r_k`` and four shifts
``s_k`` (k = 0 to 3). Variable ``j`` of column ``c`` is connected to check
``(j + s_k) mod 256`` of block row ``r_k``.

We write ``rot(x, a)`` for the 256-bit vector whose bit ``i`` is
``x[(i + a) mod 256]``, and ``S_r`` for row ``r`` of the syndrome.

Anchors
   Variable ``(c, j)`` is an anchor when at least ``T`` of the four bits
   ``rot(S_rk, s_k)[j]`` are one. ``T`` is ``CTRL.threshold``. A value of 0
   makes every variable an anchor and a value of 5 to 7 makes none.

Slices and limit
   Slice ``s`` owns the 36 columns with ``c mod 4 = s``. It takes its
   anchors in ascending column order and, within a column, ascending
   offset, probes the first ``L`` of them and drops the rest. ``L`` is
   ``CTRL.anchor_limit``; a value of 0 probes nothing. The number dropped by
   each slice is reported in ``DROPPED0`` to ``DROPPED3``.

Signature
   For an anchor ``(c, j)`` let ``p_k = rot(S_rk, (s_k + j) mod 256)``, so
   that bit 0 of ``p_k`` is the anchor's check in row ``r_k``. The fold
   ``f_k`` is 14 bits, with ``f_k[i]`` the XOR of the bits ``p_k[b]`` for
   every ``b`` in 0 to 255 with ``b mod 14 = i``. The signature is
   ``{c[7:0], f_0, f_1, f_2, f_3}`` (64 bits, ``c`` in bits 63:56 and
   ``f_3`` in bits 13:0).

Hash
   ``h[i]`` (i = 0 to 6) is the XOR of the signature bits ``sig[i + 7m]``
   for every ``m`` with ``i + 7m < 64``. ``h`` selects one of 128 sets in
   the owning slice.

Lookup
   Each set has four ways. A way matches when its 64-bit tag equals the
   signature. A tag whose bits 63:56 are 255 is empty and never matches,
   since no column has that index. If several ways match, the lowest way
   wins.

Match
   The hit gives a weight, a variable count ``n`` and six variables, each
   a column and an offset relative to the anchor. The match reports the
   weight, the anchor ``(c, j)``, ``n``, and each variable with its offset
   replaced by ``(offset + j) mod 256``.

Ranking
   Of all matches of a codeword, the 16 greatest are kept, ordered by
   weight (descending), then anchor column (ascending), then anchor offset
   (ascending). No two matches of one codeword share an anchor, so the order
   is total and independent of timing.

Masks
   For each kept match, each of its first ``min(n, 6)`` variables with a
   column below 144 sets bit ``offset`` of the mask of that column. Masks
   of one column from several matches are ORed together.

Dictionary entry format
-----------------------

The dictionary has 2,048 entries, 512 in each slice (128 sets of four ways).
An entry is a 64-bit tag and a 128-bit variable list. The entry index is
``{slice[1:0], way[1:0], set[6:0]}``. Software places an entry for column
``c`` in slice ``c mod 4`` at set ``h`` of its signature; an entry placed
elsewhere is stored but never matches.

.. list-table:: Variable list (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Variable 0: column in 15:8, relative offset in 7:0
   * - 16i+15 : 16i
     - Variable i (i = 0 to 5), same layout
   * - 98:96
     - Count ``n``, 0 to 7; values above 6 list six variables
   * - 110:99
     - Weight, unsigned
   * - 127:111
     - Ignored

Variables are listed in ascending column order. Equal columns are allowed.

.. list-table:: Column-table entry
   :header-rows: 1

   * - Register bits
     - Field
   * - ``COL_SHIFTS[8k+7:8k]``
     - Shift ``s_k``, k = 0 to 3
   * - ``COL_ROWS[4k+3:4k]``
     - Block row ``r_k``, k = 0 to 3

The four rows of a column may repeat; the block does not check the code.

Register map
------------

Addresses are word addresses on ``reg_addr``. Unmapped addresses read as
zero and ignore writes. Bits that a register does not list, and the W
registers (``CMD``, ``DICT_INDEX``, ``COL_INDEX``), read as zero. Writes to
R registers and to unlisted bits are ignored and complete without waiting.
Reset values apply after ``rst_n``; the register domain holds no
configuration.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x5453_0000 + R (0x5453_0002 at R = 2)
     - 31:16 0x5453, 7:0 rotators per slice (R)
   * - 0x01
     - ``CTRL``
     - RW, command
     - 0x0000_4003
     - 2:0 ``threshold`` (T), 15:8 ``anchor_limit`` (L)
   * - 0x02
     - ``CMD``
     - W, command
     - 0
     - Write 1 to bit 0 to clear the dictionary, 1 to bit 1 to clear
       ``STATUS.frame_error``
   * - 0x03
     - ``STATUS``
     - R
     - 0
     - 0 ``busy`` (a codeword is admitted and not yet closed), 1
       ``frame_error``, 2 ``clear_done`` (a dictionary clear has completed
       since reset)
   * - 0x04 to 0x09
     - ``DICT_DATA0`` to ``DICT_DATA5``
     - RW
     - 0
     - Staging for one entry: tag 31:0, tag 63:32, variable list 31:0,
       63:32, 95:64 and 127:96
   * - 0x0A
     - ``DICT_INDEX``
     - W, command
     -
     - 10:0 entry index; writes the staged entry
   * - 0x0B
     - ``COL_SHIFTS``
     - RW
     - 0
     - Staging, four shifts
   * - 0x0C
     - ``COL_ROWS``
     - RW
     - 0
     - Staging, 15:0 four rows
   * - 0x0D
     - ``COL_INDEX``
     - W, command
     -
     - 7:0 column; writes the staged entry to the column table
   * - 0x10 to 0x13
     - ``DROPPED0`` to ``DROPPED3``
     - R
     - 0
     - 13:0 anchors dropped by slice s in the last closed codeword
   * - 0x14
     - ``DROPPED_TOTAL``
     - R
     - 0
     - 15:0 sum of the four
   * - 0x15
     - ``CODEWORDS``
     - R
     - 0
     - 31:0 codewords closed since reset, wrapping

The dropped counts cannot overflow: a slice finds at most 36 x 256 = 9,216
anchors. ``DROPPED_TOTAL`` takes its new value one ``clk`` cycle after
``DROPPED0`` to ``DROPPED3`` and ``CODEWORDS``. A register access takes
several ``clk`` cycles to cross, so software never sees the difference.

Register access
   The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and holds them until ``reg_ack`` is high. The access
   completes at the edge where both are high, and ``reg_rdata`` is valid in
   that cycle. The host may then start the next access at once. ``reg_ack``
   is never high without ``reg_req``.

Command writes
   A write to ``CTRL``, ``CMD``, ``DICT_INDEX`` or ``COL_INDEX`` is a
   command. The core applies it only when no codeword is in progress (from
   admission to close), blocks admission while it is pending or running,
   and acknowledges it when it has taken effect. A dictionary clear writes
   empty tags to all 512 ways of every slice and takes 128 core cycles. A
   column-table write also empties the slices' column queues and refills
   the prefetch. Reads and writes of staging registers complete without
   waiting.

Loading
-------

The dictionary and column table live in SRAMs, which power up with random
contents, so software loads them before the first codeword:

1. Write ``CMD`` = 1 and wait for its acknowledge (dictionary clear).
2. For each column ``c``: write ``COL_SHIFTS``, ``COL_ROWS``, then
   ``COL_INDEX`` = ``c``.
3. For each entry: write ``DICT_DATA0`` to ``DICT_DATA5``, then
   ``DICT_INDEX`` = index.
4. Write ``CTRL`` if T or L differ from their reset values.

None of these contents is changed by either reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Dictionary write and a probe of the same entry
     - The write waits until no codeword is in progress. A codeword
       admitted before ``reg_req`` rises uses the old entry, and one
       admitted after ``reg_ack`` uses the new one. A codeword admitted in
       between uses either, as a whole, and once one codeword has used the
       new entry every later one does too.
   * - Dictionary clear and traffic
     - As a dictionary write. Admission is blocked for the 128 cycles of
       the clear.
   * - Column-table write and the walk
     - The write waits until no codeword is in progress, then empties the
       column queues and refills the prefetch before the next admission. No
       codeword sees a mixture of old and new shifts.
   * - ``CTRL`` write and a codeword
     - Takes effect from the next admitted codeword. T and L never change
       inside a codeword.
   * - Register access during a core reset
     - Held until the core reset ends, then performed on the reset state.
       An access that the core served before the reset, whose acknowledge
       is still crossing, is not performed again: it completes, and a read
       returns the value that it read before the reset.
   * - Command interrupted by a core reset
     - The core drops it and performs it again after the reset, because the
       request is still pending. A dictionary clear restarts from set 0. The
       staging registers are reset too, so a dictionary or column-table write
       that is repeated this way writes zeros (for a dictionary entry, tag 0
       of column 0, which can match). Software stages the entry again and
       repeats the write after a core reset.
   * - Core reset during a syndrome transfer
     - ``synd_ready`` falls as soon as ``rst_n`` falls, so no beat is taken
       at or after that edge. The partial codeword is discarded, and the
       decoder sends it again from row 0.
   * - Core reset during a mask transfer
     - ``mask_valid`` falls as soon as ``rst_n`` falls. The masks not yet
       taken are lost, as is every codeword in the block.
   * - Register reset during an access
     - ``reg_ack`` falls as soon as ``reg_rst_n`` falls. A write that has
       reached the core may still take effect; software repeats it. A read
       has no effect. A command still waiting for the end of a codeword is
       dropped, and the next access does not wait for it. A command that
       has started completes without an acknowledge, and the next access is
       served after it.
   * - Mask backpressure
     - Masks wait in the buffers and a closed list in the ranker, and
       admission stops when both buffers and the ranker's list are in use. The decoder sees ``synd_ready`` low.
   * - Two requests on the register port
     - The port serves one access at a time; the host waits for
       ``reg_ack``.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain and then delayed by two
more flops, which drive the synchronous reset of the domain's logic. The
handshake outputs ``synd_ready``, ``mask_valid`` and ``reg_ack`` are forced
low as soon as the reset asserts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First access after release
     - Effect alone
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - A register access is served from the 5th ``clk`` edge after
       ``rst_n`` rises. ``synd_ready`` rises at the 38th ``clk`` edge
       after ``rst_n`` rises, once the column prefetch is complete
     - Discards every codeword, empties queues and buffers, returns
       ``CTRL`` and the status registers to reset values. The register
       domain keeps running and its pending access waits. No register
       records a core reset, so the system that drives ``rst_n`` must
       tell software.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, with ``reg_clk`` running
     - A request is accepted 5 ``reg_clk`` cycles after ``reg_rst_n``
       rises
     - Ends the access in progress. The core keeps its configuration and
       its traffic.

Slice interface
---------------

Each slice (``tsr_slice``, instances ``u_slice0`` to ``u_slice3``) registers
every input at its boundary and drives every output from a flop. The top
drives and samples them from its own flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - Core clock and synchronous active-high reset
   * - ``cfg_slice_id``
     - in
     - 2
     - Slice number, tied at the top
   * - ``cfg_threshold``, ``cfg_anchor_limit``
     - in
     - 3, 8
     - T and L, changed only between codewords
   * - ``wr_valid``
     - in
     - 1
     - Write-bus transfer
   * - ``wr_kind``
     - in
     - 2
     - 0 syndrome row, 1 dictionary entry, 2 set clear
   * - ``wr_addr``
     - in
     - 11
     - Row: ``{slot, row[3:0]}`` in 4:0. Entry: entry index; an entry
       whose bits 10:9 differ from ``cfg_slice_id`` is ignored. Clear: set
       in 6:0
   * - ``wr_data``
     - in
     - 256
     - Row bits, or tag in 63:0 and variable list in 191:64
   * - ``col_valid``
     - in
     - 1
     - Column issue
   * - ``col_index``, ``col_rows``, ``col_shifts``
     - in
     - 8, 16, 32
     - The column and its table entry
   * - ``col_slot``, ``col_last``
     - in
     - 1, 1
     - Syndrome slot of the codeword, last column of this slice's walk
   * - ``col_flush``
     - in
     - 1
     - Empties the column queue, in order with ``col_valid``
   * - ``col_credit``
     - out
     - 1
     - One pulse per column-queue entry scanned. Entries emptied by
       ``col_flush`` return no credit, and the top resets its count.
   * - ``match_valid``
     - out
     - 1
     - A probe hit
   * - ``match_weight``, ``match_column``, ``match_offset``,
       ``match_count``, ``match_vars``
     - out
     - 12, 8, 8, 3, 96
     - Weight, anchor, count and absolute variables
   * - ``match_end``
     - out
     - 1
     - The slice has finished the codeword. One pulse per codeword, after
       every match of it and never with ``match_valid``
   * - ``match_dropped``
     - out
     - 14
     - Anchors dropped in the codeword, valid with ``match_end``, zero
       otherwise. All match fields are zero while ``match_valid`` is low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - Scan
