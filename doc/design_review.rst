Design review
=============

Before design work, concrete cases were worked through the plan with only
the requirements and the plan at hand. A second reading of the plan against the requirements added five cases
(R9 to R13). Each row gives the failing case, its severity, the fix taken
into the specification, and the test or run that covers it. The bench runs
are named as ``tsr_tb`` takes them (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back codewords share the syndrome SRAMs and the ranker: the
       second codeword's row writes take cycles from the first one's
       probes, its matches reach the ranker before the first closes, and it
       clears about 460 cycles after its first beat.
     - high
     - Admission rule: a codeword is taken only when every slice has issued
       the previous codeword's last probe, the ranker holds no list and
       the column prefetch is complete. Two syndrome slots alternate.
     - ``throughput`` (``FIGURE clear_cycles``), ranker assertion that
       every match belongs to the open codeword
   * - R2
     - One slice with 64 anchors in its first column holds back an in-order
       column walk, so the last slice gets its last column late and the
       codeword clears at about 530 cycles at R = 2.
     - high
     - One walk pointer and one credit count per slice, an 8-entry column
       queue in every slice, service in turn among slices with credit.
     - ``throughput`` (all anchors of a slice in its first column, and in
       its last)
   * - R3
     - During the 16 intake beats no scan can start, so with one column
       register per slice the walk slips and R = 2 misses 400 cycles.
     - high
     - Column queues absorb the walk during intake, and the sequencer
       prefetches the next codeword's first 32 columns once a walk ends.
     - ``throughput``; clear-time derivation in the plan
   * - R4
     - Streaming each mask as it is merged needs a write and a read of one
       single-port buffer in the same cycle, which doubles the streaming
       time.
     - high
     - While ``mask_ready`` is high a finished mask goes straight to the
       output register and into the buffer in the same cycle. The buffer
       is read only to resume after backpressure.
     - ``throughput``, ``backpressure``
   * - R5
     - With ``mask_ready`` held low, both buffers and the ranker fill and
       the next codeword's matches are lost.
     - high
     - Admission needs the ranker to hold no list (a closed list waits
       there until a flip-mask buffer is free), so backpressure fills the
       two flip-mask buffers and the ranker's list, and then stops intake.
     - ``backpressure`` (held low across several codewords)
   * - R6
     - A beat transferred in the cycle in which ``rst_n`` falls is counted
       by the decoder and dropped by the reset intake.
     - high
     - ``synd_ready``, ``mask_valid`` and ``reg_ack`` are ANDed with the
       reset synchronizer output, which falls with the reset, and the path
       is constrained as asynchronous.
     - ``core_reset`` and ``reg_reset`` (each reset asserted part-way
       through a cycle in which a transfer is offered)
   * - R7
     - XORing the column into the signature's low byte lets an anchor of
       column 0 hit an entry of column 4 in the same slice.
     - high
     - The signature carries the column in its top byte above the four
       folds. An empty way has column byte 255.
     - ``dictionary`` (two columns of one slice whose folds differ only
       in those bits)
   * - R8
     - The IR-drop split gave the top 1.6% where the SRAMs alone drop
       about 2.2%.
     - high
     - Limits of 1.9% at the top and 0.5% in the slice at 1.0 times peak
       power. Each bump is fed as its pad footprint, and M8 and M9 are
       mostly power.
     - ``ir`` check of the sign-off at both levels, grid note
   * - R9
     - A syndrome beat that follows a gap in ``synd_valid`` meets a scan or
       probe of its own codeword in the single-port syndrome SRAM, because
       columns were scanned once their own four rows were written.
     - high
     - A slice scans a column only when all 16 rows of its slot are
       written. The slot is marked empty when the slice has issued the
       codeword's last probe.
     - ``gaps`` (rows 0 to 7, 20 idle cycles, rows 8 to 15)
   * - R10
     - A dictionary write or clear meets a probe of the same way SRAM, or a
       syndrome row on the write bus, and T or L change between two
       columns of one codeword.
     - high
     - Every command (dictionary write, clear, column-table write,
       ``CTRL`` write) waits until no codeword is in progress, blocks
       admission while pending and is acknowledged once applied.
     - ``register_traffic``; write-bus assertions in the RTL
   * - R11
     - A column-table write cannot empty the prefetched columns that sit in
       the slices without losing the current codeword's last columns.
     - high
     - Column-table writes wait until no codeword is in progress. The
       slice has a ``col_flush`` input, registered in order with
       ``col_valid``, and the prefetch is refilled before the next
       admission.
     - ``register_traffic`` (column-table writes during traffic)
   * - R12
     - The reset synchronizer output asserts asynchronously into
       synchronous reset logic, so one write-bus transfer can be loaded in
       part and damage a dictionary entry that reset does not restore.
     - high
     - Two further flops without reset follow the synchronizer and drive
       every ordinary flop's synchronous reset. The port handshakes are
       gated by both signals.
     - ``core_reset`` and ``reg_reset``; the delayed reset is timed as an
       ordinary path
   * - R13
     - An 8-bit dropped count wraps: 320 anchors with L = 64 report none
       dropped.
     - medium
     - ``match_dropped`` and ``DROPPED0`` to ``DROPPED3`` are 14 bits and
       ``DROPPED_TOTAL`` 16 bits. A slice finds at most 9,216 anchors.
     - ``limits`` (half-density syndrome, counts above 255)
