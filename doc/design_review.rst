=====================================
Beauly-DME design review of the plan
=====================================

.. sectnum::
   :depth: 1

Scope
=====

The plan was reviewed against the requirements before design work started. Each finding below
was worked through as a concrete case. The tables keep the failing case, its severity, the fix
that the design carries, and the test or run that covers it. The plan as changed by the design
work was reviewed again, which gave five more cases (S1 to S5, section 3). The first routed pass
showed six faults (F1 to F6, section 4), and the corrected plan was read once more (V1 to V4,
section 5). The rework of the track linker after the first routed pass was reviewed from its
specification, which gave ten more cases (L1 to L10, section 6).

Findings of the first review
============================

The first review gave the following findings.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The walker closes an object while the run that continues it is still open. A previous
       segment at samples 1000 to 1009 with tolerance 4 is closed once the angle passes 1013,
       although a wider run from 998 to 1020 is still being built, so one defect gives two
       records.
     - serious
     - The walker resolves a previous segment only when the horizon (start angle of the open
       run, or the newest angle when none is open) has passed its end plus the tolerance.
       The horizon travels with the segments. ``MAX_RUN`` bounds how far it can lag.
     - linker unit cases ``r1_disc``, ``r1_arms`` and ``r1_chord``, chip runs ``linker`` and
       ``interleave``
   * - R2
     - Twelve to eighteen CORDIC iterations cannot separate neighbouring samples of a
       1,380,000-sample revolution at 150 mm, so small defects get wrong second moments.
     - serious
     - A last stage rotates by the residual angle as (x - y*z, y + x*z), so the result is
       within one LSB at any iteration count.
     - CORDIC unit bench at 12, 16 and 18 iterations over a 1,380,000-sample revolution at 150 mm
   * - R3
     - A 24-bit increment drifts by 1.3% at 1,380,000 samples, a long revolution wraps the
       angle to zero before the index, and the period counter overflows at 2^24.
     - serious
     - 25-bit period counter, increment 2^48/P, 48-bit phase held at its end until the
       index.
     - coordinate unit bench at P = 1,025, 2^20 + 1, 1,380,000, 2^23 + 1 and 2^24, each with
       revolutions 1 and 200 samples longer, chip run ``coord`` at short periods
   * - R4
     - The anchor shift makes the write lag the read by about five cycles, so the sequence
       A, B, A reads stale sums of A, and a merge counted as three slots drops segments of a
       bridging pattern.
     - serious
     - Forwarding from the add's own result, a hold while the segment's root matches a
       read-modify-write in flight, a merge as one extra read, and an envelope stated in bank
       accesses.
     - linker unit cases ``r4_alternate``, ``r4_hold``, ``r4_merge_survivor`` and ``rate_*``, chip
       runs ``interleave`` and ``envelope``
   * - R5
     - A core soft reset silently restores the reset configuration while the ring still reads
       back the programmed values.
     - serious
     - The core's copy of the configuration, both handshakes and the soft-reset
       synchronizers are reset by ``rst_n`` only.
     - ring unit bench, chip runs ``reset_core`` and ``ring``
   * - R6
     - ``out_reset`` in the middle of a record leaves the board misaligned for good.
     - serious
     - ``out_reset`` acts between records, or at once when the port is idle.
     - output-path unit bench (``out_reset`` after each of the eight words, ``out_ready`` high and
       low), chip run ``reset_out``
   * - R7
     - Resetting one side of the record FIFO publishes a torn record on the other side.
     - serious
     - Pointers and their synchronizers are reset by ``rst_n`` only, pointers are published
       per complete record, and the write side reports full while in reset.
     - output-path unit bench (release at 16 phases, ``core_reset`` on each load cycle), chip runs
       ``reset_core``, ``reset_out``, ``resets_pad`` and ``backpressure``
   * - R8
     - Neither the segment table nor the object table has a rule for running full, so a
       513th segment overwrites entry 0.
     - serious
     - Free count checked on allocation, drops counted, a full current table still updates a
       continued object, a close that finds the queue full returns the object at once.
     - linker unit cases ``r8_particles`` and ``r8_dense``, chip run ``tables``
   * - R9
     - No output pad meets the 10 pF board load within its Liberty limits.
     - serious
     - ``sg13g2_IOPadOut30mA`` on every output, its outside pin listed as a macro pin held to
       its tables' range.
     - slow- and fast-corner electrical checks of the full sign-off run, not run yet
   * - R10
     - The first cell-area estimate of 0.55 mm2 does not cover the units.
     - serious
     - Estimate raised to 0.75 mm2 and replaced by the cell count of the first synthesis.
     - first synthesis count in the run record ``synth_full_rtl``, floorplan check on the placed
       design
   * - R11
     - The floorplan stack leaves the north channel nearly impassable.
     - minor
     - 20 um SRAM halos, ``u_obj2`` and ``u_obj3`` about 120 um apart, core height derived
       from the stack.
     - floorplan check (halos, utilization), with the global-route usage over N2 not run yet
   * - R12
     - One sequential divider cannot deliver a record every 16 cycles.
     - minor
     - One radix-4 reciprocal per record, multiplications for the rest, and the vectoring
       CORDIC overlapped with the next reciprocal.
     - finisher unit bench (one record every 16 cycles back to back), chip runs ``workload`` and
       ``envelope``
   * - R13
     - After a reset the core uses samples and angles that are not yet valid.
     - minor
     - Samples are used from the third edge after ``en``, and angles only after one whole
       revolution has been timed.
     - four-state Icarus run ``scripts/fourstate/run.sh``, chip run ``reset_core``
   * - R14
     - ``MIN_RUN`` and ``MIN_GAP`` can be written below the bank budget, and short parts of an
       index-cut run are lost.
     - minor
     - ``MIN_RUN + MIN_GAP`` is raised to 4 on write, and ``MIN_RUN`` applies to the joined run.
     - segment-builder unit bench (R14 case), chip runs ``ring`` (RUN read-back) and ``coord``
       (2-sample defect across the index)
   * - R15
     - Converter capture hold fails at the fast corner with a 0 ns early arc.
     - minor
     - Hold delay is allowed on the 24 capture paths.
     - fast-corner hold report after the clock tree, not run yet

Cases of the second review
==========================

The second review gave five cases. Each was settled in the specification and the reference model,
and each has a test that fails when the rule is taken out.

.. list-table:: Cases of the second review
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A merge reads the absorbed object while an update of it is still in flight, because the hold
       checked only the segment's own root and exempted the forwarding update. The survivor is
       written without that update.
     - serious
     - A merging segment waits while its absorbed root matches any operation in flight, forwarding
       one included. The link is written when the merge issues and the window's roots are renamed
       in the same cycle, so no later lookup is stale.
     - Murphi pipeline model (both halves), linker unit case ``murphi``
   * - S2
     - An object continued only by a segment that found the current table full is never closed,
       and its ID is lost.
     - serious
     - An object counts as continued only when a segment of it is stored. Otherwise it closes, with
       the added moments, when its last previous-track entry is resolved.
     - Murphi objects model, linker unit case ``unstored_close``, chip run ``tables``
   * - S3
     - The second part of a cut run reads its new ID before the first write and is shifted to the
       anchor of the ID's former owner.
     - serious
     - An operation that forwards takes the anchor of the datapath operation before it; the
       first design took that of the youngest operation on the same ID in the pipeline.
     - Murphi pipeline model, linker unit case ``join``
   * - S4
     - A previous-track entry whose tolerance reaches past the index can only be resolved in the
       revolution after next, when its table is being overwritten.
     - serious
     - Up to four such tail entries are carried as seam entries into the next revolution and
       resolved there. More are resolved at the index and counted in DROP_SEAM. For the mirror
       case, a defect whose section on one track lies just after the index and on the next track
       just before it, the first two entries of the current table are matched as wrap entries at
       their angle plus a revolution, so it gives one record.
     - linker unit cases ``seam`` and ``s4_mirror``, chip runs ``coord`` and ``linker``
   * - S5
     - ``out_reset`` clears a record that the port had prefetched after the read pointer moved past
       it, so the record is lost without a count.
     - serious
     - The read pointer moves only when a record's eighth word is accepted. A separate prefetch
       address restarts from it after ``out_reset``.
     - output-path unit bench (prefetched record kept through ``out_reset``), which fails when the
       read pointer moves at the load

Faults of the first routed pass
===============================

The first routed layout and its whole sign-off run (run record of the first sign-off) showed
six faults of the plan or of its first implementation. Each row gives the failing case from that
run, the fix that the design now carries, and the run that covers it.

.. list-table:: Faults of the first routed pass
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The object banks were split across the core: ``u_obj0`` to ``u_obj3`` in the north rows
       and ``u_obj4`` in the south, with the linker's datapath, queue and controller in the middle
       band. Every 320-bit bank operation crossed 2.36 mm. Global overflow was 13,278 and setup
       -12.20 ns from the queue head to the loader.
     - serious
     - Each 64-bit slice of the reworked linker stands at its own bank's pins, and the grid's
       rail stacks take 3.3% of the Metal2 to Metal5 tracks instead of 16.5%. The cluster rows
       of the corrected plan were built and judged, but on the reworked netlist they left 74,991
       global-route overflow against 8,722 for the first rows, which are kept.
     - global route of the placed design (run records of the bank cluster rows and of the
       reworked design's placement); still open: overflow 9,947 after five rounds and setup
       -4.91 ns after the tree
   * - F2
     - The analog straps and the converter's analog pins were on TopMetal2, so sign-off
       ``routing:top_layer`` failed, and the straps were special wiring, which the sign-off
       extraction does not read, so ``parasitics`` failed.
     - serious
     - Analog pins and straps on TopMetal1, drawn as ordinary wiring, crossing the core ring on
       Metal5 or through an opening of the ring across the converter span.
     - own strap check (passes on the floorplan and placed databases); sign-off ``routing`` and
       ``parasitics``, not yet run on a routed layout
   * - F3
     - The planned size was far below what the specified arithmetic needs: 118,624 cells against
       31,000, with the linker's shift products neither shared between update and merge nor
       spread over the segment envelope.
     - serious
     - Planned size 80,000 cells with a ceiling of 160,000; the linker's shift products
       time-shared over the envelope; die area bounded by its outline at RTL freeze.
     - sign-off ``size`` (passes, 232,980 cells as the check counts them at commit 666269b); the linker alone at
       39,936 cells against its aim of 25,000 (run record of the linker rework), open
   * - F4
     - The clock gate was a discrete latch and AND. The tree builder treated the latch as a leaf
       and the AND as a node, so the enable reached the AND after its clock (gating setup
       -1.82 ns at slow).
     - serious
     - The kit's integrated clock-gating cell stands in the netlist behind the wrapper, with a
       behavioural model for simulation only.
     - gating setup at the tree stage +3.14 ns at slow (run record of the second tree); chip bench
       and scan shift pass; sign-off ``slack:gating_setup`` not yet run on a routed layout
   * - F5
     - The scan stitcher did not pass through the project's clock gates, so the flops behind the
       ring interface's two gates counted as separate trees, and the lockup latches on cloned
       test-multiplexer nets gave 1.00 ns and 0.78 ns of skew on ``clk_out`` and ``clk_ring``.
     - minor
     - The stitcher and the floorplan check pass through every clock gate, and lockups stand only
       where a chain changes tree.
     - scan shift check (two lockup latches); own clock-tree check at the tree stage, ``clk_out``
       skew 0.353 ns and ``clk_ring`` 0.147 ns at slow (run record of the reworked design's
       placement)
   * - F6
     - The reset distribution was not a tree. Single-strength buffers carried the core reset's
       release to 13,245 flops (one drove 562 fF in 2.4 ns), so recovery failed by 2.46 ns in
       ``func`` and 7.64 ns in ``shift``.
     - serious
     - A buffered reset tree from each release register, and from the ``rst_n`` pad through the
       test-mode bypass.
     - recovery at the tree stage +3.70 ns in ``func`` and +1.90 ns in ``shift`` at slow (run
       record of the reset trees, netlist before the linker rework); sign-off
       ``slack:recovery`` not yet run on a routed layout

Review of the corrected plan
============================

The corrected floorplan, converter and sign-off sections were read once more against the
budgets and the geometry. The review gave four findings.

.. list-table:: Review of the corrected plan
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - The cell setting no longer limits growth. The sign-off size check allows 1.5 times the
       setting, so 160,000 lets 240,000 cells pass, while the locked outline holds about 122,000
       cells at 53%.
     - serious
     - No change to the setting, which stays twice the planned size. The die-area ceiling is the
       bound that binds.
     - sign-off ``size``; the die-area check of the floorplan step, which stops above the
       ceiling (die 9,514,017 um2)
   * - V2
     - The corrected estimate did not follow from its parts. The flow's synthesis mapped 40% more
       cells than the unit syntheses (135,973 against 97,374), and sharing the shift products
       alone leaves the linker above 27,000 cells.
     - serious
     - The estimate is stated in unit-synthesis terms with the measured flow ratio. The linker's
       25,000 cells need its products spread over the envelope and a narrower pipeline as well as
       sharing.
     - unit counts in the run record of the linker rework (linker 39,936 cells); the aim of
       25,000 is missed
   * - V3
     - Five banks cannot face one channel. Three 512x64 banks with halos need 2,433 um of a
       2,359 um core row, so a channel faces at most four.
     - serious
     - Rows N1 and N2 face the north channel with four slices. ``u_obj4`` and ``u_link`` stand
       in row N3 beside the linker control, and ``u_obj4`` holds the fields whose update needs
       no other bank's read data.
     - global route of the placed design: the four-bank channel and ``u_obj4`` in N3 routed worse
       than the first rows on the reworked netlist (run record of the reworked design's
       placement)
   * - V4
     - A Metal5 jumper under the ring is tight at the converter edge: 4.0 um between the ring's
       inner edge and the converter's west edge leave 1.24 um for the return via to TopMetal1.
     - minor
     - The floorplan script may open the ring across the converter span instead. The own strap
       check covers the crossing either way.
     - own strap check; sign-off DRC

Cases of the review of the linker rework
========================================

The reworked track linker specification was reviewed from the requirements and the
specification alone. Each case below was settled in the specification, the reference model or
the RTL, and each has a unit case unless the table says otherwise.

.. list-table:: Cases of the review of the linker rework
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - With ``max_run`` at 2 a long run sends a part every 2 cycles, faster than the linker's
       envelope of one segment every four cycles.
     - serious
     - The ring's RUN normalization stores max(``max_run``, ``min_run``, 6), and the segment
       builder raises a ``max_run`` below 6 to 6, so the parts of a cut run come six or more
       cycles apart. The last part can follow the one before it by two cycles, which the queue
       absorbs.
     - ring unit bench and chip run ``ring`` (a write of 2 reads back 6); chip run ``linker``
       with every run cut at that ``max_run`` and a scratch of 400 samples over three
       revolutions, DROP_QUEUE 0; linker unit case ``rate_cut``
   * - L2
     - The join object closes between two parts of a cut run, and a later part joins the
       released ID.
     - serious
     - A close of the join object, recorded, dropped or forced at an index, clears the join
       state. The model already did so.
     - linker unit case ``join_close``, which fails when the clear is taken out
   * - L3
     - Segments that only open or merge objects never step the sweeper, so absorbed IDs pile up
       and the free count runs out with 64 objects open.
     - serious
     - Once the never used IDs are gone, a segment without roots takes a sweep step before its
       allocation.
     - linker unit case ``sweep_opens`` (DROP_NOFREE 22 before, 0 after)
   * - L4
     - The merge hold was called a guard, but it acts when the survivor is the join object.
     - minor
     - The specification states that the hold acts and gives the case.
     - linker unit case ``merge_hold_join``, which fails when the hold is taken out
   * - L5
     - A retired ID pushes a closed ID out of the quarantine, so an allocation waits for the
       finisher with hundreds of IDs free.
     - minor
     - A retired ID goes straight to the top of the free stack, and only closed IDs pass the
       quarantine.
     - linker unit case ``retire_ready`` with ``cls_ready`` held low
   * - L6
     - The port schedule claimed that the accesses of consecutive segments never meet, and the
       priority of close reads was not stated.
     - minor
     - The controller has the port first; close reads take a cycle in which the controller
       requests none and the read meets no write. The slots are stated.
     - linker unit case ``rate_continue_close``
   * - L7
     - A segment that merges while another object closes needs five controller cycles and three
       previous entries, outside the stated envelope.
     - minor
     - The envelope counts previous entries per segment and states such segments at one every
       ten cycles.
     - linker unit case ``rate_merge_close`` and its rate sweep
   * - L8
     - The pipeline model could not take a second close-queue entry, left close reads out of the
       pipeline and had no walker.
     - minor
     - Close reads are pipeline operations, with a close queue of two, two output registers and
       a discarded record read again. The pipeline model follows the reworked controller, payload
       slots, two-cycle products and write at age 9, and a run inside the envelope loses no
       token. A walker model covers the window, loader re-reads, renames, the store before
       merges, the join state and the close rule, but not the seam and the wrap entries. The
       cancellation of superseded writes has no counterexample (linker bank protocol, section
       5.5).
     - ``make model`` (pipeline 212,417 states in 33 s, envelope 789,384 in 24 s, walker 263,608
       in 14 s, rumur v2025.02.02) and ``make planned``; linker unit cases ``loader_race``,
       ``s4_mirror``, ``join_close``
   * - L9
     - The revolution tag reached slice 2 from the controller rather than with the operation.
     - minor
     - The tag is taken with the operation at its request.
     - linker unit case ``tag_index``
   * - L10
     - Transfers between slices were said to run from register to register, but the offsets and
       mx + m0·dx have logic on their path.
     - minor
     - The specification names both as timed paths.
     - unit timing check; placed timing not run
