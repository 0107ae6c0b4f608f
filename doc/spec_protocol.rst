Linker bank protocol
====================

The ordering rules of the track linker's object banks, link memory and free list are
model-checked with two Murphi models in ``model/murphi``. The object model follows object IDs
through allocation, update, merge, close, finisher read and retirement over whole revolutions.
The pipeline model runs the bank pipeline of the track linker section cycle by cycle, with its
forwarding, cancelled writes and hold rules, against a reference that applies every segment in
issue order. Both models run with ``make`` in ``model/murphi`` (rumur, C compiled with ``-O2
-mcx16``), outside CI.

Models
------

Each model is run at the smallest size at which requests collide. The sizes and the results of
the runs with the rules as specified are given below. Run times are for two threads.

.. list-table:: Model sizes and runs
   :header-rows: 1
   :widths: 18 42 22 18

   * - model
     - size
     - states
     - run time
   * - ``linker_objects``
     - 3 IDs, 2 table entries per revolution, 1 close-queue entry, 6 segments
     - 5,705
     - under 1 s
   * - ``linker_pipeline``
     - 3 IDs, 5 segments, 2 queue entries, 1 close-queue entry, pipeline ages 0 to 9
     - 6,563,024
     - about 190 s

The object model also passes at 4 IDs, 3 table entries and 9 segments (541,545 states, about
10 s), and the pipeline model at 3 queue entries and 2 close-queue entries (5,469,802 states,
about 160 s). The rules as first planned are run with ``make planned``, which takes a few minutes and
fails unless every one of them gives a counterexample.

In the pipeline model an update reads its target at issue, a merge reads the absorbed object at
issue and always forwards the survivor's running sum, the anchor is chosen at age 2, the old value
is added at age 7 and the write is at age 9. Datapath operations are at least two cycles apart,
and an operation that forwards takes the anchor of the datapath operation before it. A close read
is a pipeline operation of its own, which may fall between an update and its merge and touches
neither the anchor nor the result register. The walker is left free. Segments arrive in any cycle, continue
or bridge any live object, follow their first part as a cut run, and any object that no queued
segment refers to can be closed at any time. This covers every schedule of the sequential
controller and every horizon.

Sums are kept as the set of segments in them, and an anchor as the number of the segment that
founded the object. An add that shifts a segment or an absorbed object to an anchor other than
that of the running sum, or adds a segment twice, marks the word bad.

Properties
----------

The properties below are checked in every reachable state. A violation stops the run with the
shortest trace that leads to it.

.. list-table:: Checked properties
   :header-rows: 1
   :widths: 14 56 30

   * - class
     - property
     - model
   * - ownership
     - Every operation finds the ID in the state it expects. An allocation takes a free ID, an
       update or merge a live one, the finisher a closing one, and a retirement an absorbed
       one. A lookup never reaches a free or closing ID.
     - both
   * - ownership
     - The free list holds exactly the free IDs, and the close queue exactly the closing ones.
     - both
   * - ownership
     - Every live object is named by an unresolved table entry, so no ID is lost. No ID is freed
       or retired while a table entry refers to it.
     - objects
   * - data
     - A close read returns exactly the segments given to the object, with its own anchor. When
       the queue and pipeline are empty every live object's bank word matches.
     - pipeline
   * - order
     - An object closes only after its last table entry is resolved, and its close read follows
       its last write. Closes reach the finisher in the order the walker decides them.
     - both
   * - deadlock
     - From every state the queues and the pipeline can drain, and every ID can return to the
       free list once segments stop.
     - both

Cover points confirm that merges, forwarding, cancelled writes, a close read between an update
and its merge, a second part behind its allocation, a held close read and the reuse of a
returned ID are all reached.

Decisions
---------

The plan leaves several points open that the models had to fix. The choices below agree with
the track linker section (section 4) unless stated.

* A merge writes the absorbed object's link when it issues, and cached roots of later segments
  are renamed in the same cycle.
* An allocation sets the link word of its ID to a root when it issues.
* Either root of a bridging segment may survive, which covers any fixed survivor rule.
* A second part whose first part was dropped is processed as a plain segment.
* A new segment that finds the current table full is dropped without an allocation.
* Without the seam an absorbed ID can be retired at the second index after its merge. Retiring
  it at the first index fails. The track linker waits three revolutions because seam entries
  stay one revolution longer.
* An ID returned at once for a full close queue may be allocated again while a write to it is
  still in flight. The model shows that this is safe, because the later allocation also writes
  later.

Counterexamples
---------------

Each rule of the plan that was changed was put back in turn, and each gave the counterexample
below (``make planned``). The cycle numbers are those of the shortest trace. The linker's unit
bench repeats every case as a token sequence.

.. list-table:: Counterexamples of the planned rules
   :header-rows: 1
   :widths: 24 50 26

   * - rule as first planned
     - shortest case
     - fix
   * - No hold on the segment's root (review finding R4).
     - A is allocated at cycle 2 and updated by the second parts of its cut run at cycles 4
       and 6. B is allocated at cycle 8, and a segment of A issued at cycle 10 reads A before the
       update of cycle 6 is written at cycle 16. A loses that update.
     - Hold an update while its target is in flight, unless it forwards.
   * - The hold checks only the survivor and exempts the forwarded update.
     - A and B are allocated at cycles 2 and 4. A segment that bridges B and A updates B at
       cycle 6 and merges A at cycle 8, before A's allocation is written at cycle 12. The
       survivor loses A's segment.
     - Hold a merge while the absorbed object is the target of any operation in flight.
   * - The link is written with the survivor's bank word.
     - A segment looked up at cycle 22, while the merge of A into B of cycle 15 is still in the
       pipeline, finds root A and updates the absorbed ID, so its segment is lost.
     - Write the link and rename cached roots when the merge issues.
   * - The shift uses the anchor from the read register.
     - The second part of a cut run is issued at cycle 4, two cycles after its first part's
       allocation. It forwards the running sum but shifts its moments to the anchor of the
       word's former owner.
     - An operation that forwards takes the anchor of the datapath operation before it.
   * - Nothing orders a close read after writes.
     - An object is closed right after its allocation issues at cycle 2, and the close read of
       cycle 3 returns the word without the allocation.
     - Hold a close read while its ID is the target of an operation in flight.
   * - A segment that is not stored still marks its object continued.
     - With the current table full, an object continued only by an unstored segment is
       neither closed at its last resolution nor named by any entry after the index, so its ID
       is lost.
     - Mark an object continued only by a stored segment, and otherwise close it with the
       added moments when its last entry is resolved.

A close decided within a few cycles of the object's last update only occurs with the fix for
unstored segments or at the seam, but the close-read hold is needed in both.

What the models leave out
-------------------------

The models are small, and the following parts of the track linker are not covered by them.

* The seam of the revolution tables, seam entries, wrap entries and DROP_SEAM are left out.
  Every previous entry is resolved before the index.
* The walker's window caches the root and last entry of four entries, the wrap entries do the
  same for two, and their overlap and resolution flags are formed one cycle ahead. The models
  look roots up and compare angles in the cycle they are used, so a cache that misses a rename,
  a store or a change of the head is not found. The loader's re-read of a written link, the
  join state and its clear at a close are not modelled either. The unit testbench covers them
  (cases ``loader_race``, ``s4_mirror``, ``join_close`` and ``merge_hold_join``).
* Access conflicts on the link-memory port and the sweep that retires absorbed IDs are not
  modelled. The free IDs are one list, without the never-used counter, the register top of the
  free stack and the quarantine of the track linker.
* The five bank slices are one word, and saturation, field widths and the ``revs`` count are
  not modelled. The two-cycle products appear only as the spacing of datapath operations, and
  the folding of the read fields at age 2 is not modelled.
* The token queue's payload slots, which stay taken until a segment's operation has passed
  age 2, are not modelled. A segment's payload is part of its token.
* The segment and close queues hold 2 and 1 entries instead of 4, and there are 3 IDs instead
  of 512. The finisher takes a close record at once.
* Throughput, the envelope and the drop counters are not checked. Resets are not modelled.
