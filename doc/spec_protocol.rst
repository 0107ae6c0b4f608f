Linker bank protocol
====================

The ordering rules of the track linker's object banks, link memory and free IDs are
model-checked with three Murphi models in ``model/murphi``. The object model follows object IDs
through allocation, update, merge, close, finisher read and retirement over whole revolutions.
The pipeline model runs the controller, the token queue, the bank pipeline and the close path of
the track linker section cycle by cycle, against a reference that applies every segment in issue
order. The walker model runs the window, the loader and the link memory cycle by cycle over one
revolution and its index. All three run with ``make`` in ``model/murphi`` (rumur, C compiled
with ``-O2 -mcx16``), outside CI.

Models
------

Each model is run at the smallest size at which requests collide. The sizes and the results of
the runs with the rules as specified are given below. The pipeline model is run twice, once with
a free segment source and once inside the envelope. Run times are those of the compiled
verifier on two threads with rumur v2025.02.02. ``make`` takes about 110 s with compilation.

.. list-table:: Model sizes and runs
   :header-rows: 1
   :widths: 18 46 18 18

   * - run
     - size
     - states
     - run time
   * - ``linker_objects``
     - 3 IDs, 2 table entries per revolution, 1 close-queue entry, 6 segments
     - 5,705
     - under 1 s
   * - ``linker_pipeline``
     - 3 IDs, 4 segments, 2 queue entries and payload slots, 2 close-queue entries, 1 quarantine
       entry, up to 3 roots per segment, ages 0 to 9
     - 212,417
     - 33 s
   * - ``linker_envelope``
     - the same with 7 IDs, 4 queue entries, 2 objects of the previous revolution, a segment
       every 4 cycles or less often
     - 789,384
     - 24 s
   * - ``linker_walker``
     - 3 previous entries, 1 current entry, 2 window entries, 3 segments and the index, 6 IDs
     - 263,608
     - 14 s

The rules as first planned are run with ``make planned``, which takes about four minutes and
fails unless every one of them gives a counterexample. ``make weak`` removes the rules that no
run tells apart from their removal (section 5.5) and reports what the runs find.

In the pipeline model the controller takes the steps of the track linker section: a close as a
resolve step, the segment decision, the update, the store between the update and the first
merge, each merge, and the allocation. An update is requested unless it is held, reads its
target at age 0, takes its segment fields from its payload slot at age 1, chooses its anchor at
age 2, adds at age 7 and writes at age 9. A slot is claimed from the request to age 2, and the
free slot at the queue's write pointer takes the input in every cycle. Each shift-product array
serves one operation for two cycles (ages 3 and 4, and 6 and 7), and two operations in one array
mark the word bad. The old value of a forwarding operation is the word of the operation before
it at its age 9, or the result register. A close read is a pipeline operation of its own, takes
a cycle in which the controller requests nothing, and delivers its record at age 2 into two
output registers, with the finisher's ready free in every cycle. A record that finds both full
is discarded and read again. Closed IDs pass a quarantine of one entry to the free stack, and
allocation takes never used IDs first. The walker is left free: segments continue or bridge any
object, follow their first part as a cut run, may join and bridge two objects at once, and any
object that no queued segment refers to can close in any idle cycle. This covers every schedule
of the walker and every horizon.

The envelope run keeps the pipeline model but sends a segment every four cycles or less often,
with at most one merge or one close for each, lets the controller wait only when it has no
work, and keeps the finisher ready. Segments overlap and close only the objects of the previous
revolution, which are open at the start, because an object opened in this revolution has its
last entry in the current table. Never used IDs remain for every allocation, which leaves out
the wait for an ID in the close queue, as the envelope of the track linker section does.

Sums are kept as the set of segments in them, and an anchor as the number of the segment that
founded the object. An add that shifts a segment or an absorbed object to an anchor other than
that of the running sum, adds a segment twice, takes an overwritten payload or shares an array
marks the word bad.

In the walker model the previous table holds three entries that name up to three objects of the
last revolution, one of which may have been absorbed there. Segments come in angle order, each
resolving the entries below its start and overlapping the unresolved entries up to its reach, at
most two. The table is read into the look-ahead register over three cycles, and the loader looks
each entry's root up through the link memory, whose port the controller has first. In any cycle
the sweeper or the free stack may take the port from the loader, and a bank hazard, the spacing
or a stack fill may hold an allocation, update or merge. The current table holds one entry, so
later segments are not stored and the last entry of an unstored segment's root is the newest of
its candidates. The seam, the wrap entries and the bank data are left out.

Properties
----------

Every property is an invariant or a liveness property of its model, written with its reason. A
check made at an event (a record, an allocation, a decision, a close) records a fault that an
invariant then rejects. A violation stops the run with the shortest trace that leads to it.

.. list-table:: Checked properties
   :header-rows: 1
   :widths: 14 58 28

   * - class
     - property
     - run
   * - ownership
     - An allocation takes a free ID, and updates, merges and stores act on open objects only.
       The free IDs are exactly the free and closing ones, each in one place, and the close
       queue holds exactly the closing IDs.
     - all
   * - ownership
     - Every live object is named by an unresolved table entry, so no ID is lost, and no ID is
       freed or retired while a table entry refers to it.
     - objects
   * - data
     - A close record equals the object's segments with its own anchor, and when the queue,
       controller, pipeline and close path are empty every open object's bank word matches.
     - pipeline
   * - data
     - A window entry holds the root of its stored ID and that root's last entry, and a segment
       takes exactly the join object and the roots of the entries it overlaps.
     - walker
   * - order
     - Records follow the close order, a discarded record is read again, and the join object is
       open.
     - pipeline, walker
   * - order
     - An object closes once, and only after no unresolved or current entry names it. After the
       index every open object is stored in the new table.
     - objects, walker
   * - rate
     - Inside the envelope no token and no record is lost.
     - envelope
   * - deadlock
     - From every state the controller, queues, pipeline and close path can drain, and the
       walker can reach the end of its index.
     - pipeline, walker, objects

Cover points confirm that merges, forwarding, cancelled writes, both hazard holds, a close read
between an update and its merge, a join object that absorbs another, a held close read, a
discarded record, an allocation that waits for a record and a queue full at a claimed slot are
reached. In the walker model they confirm a loader re-read, a followed absorbed link, a renamed
window entry, a head entry resolved with the decision, a decision that waits for the loader and
an unstored segment.

Decisions
---------

The plan leaves several points open that the models had to fix. The choices below agree with
the track linker section (section 4) unless stated.

* A merge writes the absorbed object's link when it issues, and the window and wrap roots are
  renamed in the same cycle, taking the last entry that the store before the merge set.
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
* A close read is requested from the close level before the edge, so it follows its close by at
  least one cycle.
* Inside the envelope the token queue needs three of its four entries. With two, a token is lost
  in a cycle in which one payload slot is still claimed by an update before age 2 and the other
  by an allocation, although no token waits.

Counterexamples
---------------

Each rule below was taken out in turn, and each removal gave the counterexample shown
(``make planned``). Cycle numbers are those of the shortest trace, counted as the cycle in which
an operation is requested. The linker's unit bench repeats the cases of the first models as token
sequences.

.. list-table:: Counterexamples of the planned rules, pipeline model
   :header-rows: 1
   :widths: 22 52 26

   * - rule taken out
     - shortest case
     - property that fails
   * - Hold an update while its target is in flight, unless it forwards (``HOLD_OWN_ROOT``,
       review finding R4).
     - A is allocated in cycle 4 and updated by the second part of its cut run in cycle 6. B is
       allocated in cycle 11, and a segment of A requested in cycle 13 reads A before the update
       of cycle 6 is written in cycle 16.
     - banks match the objects
   * - Hold a merge while the absorbed object is in flight (``HOLD_ABSORBED_ROOT``, S1).
     - A and B are allocated in cycles 4 and 12. A segment that bridges them updates A in cycle
       16 and merges B in cycle 18, before B's allocation is written in cycle 22.
     - banks match the objects
   * - Hold a close read while its ID is in flight (``HOLD_CLOSE_READ``).
     - An object is closed in cycle 5, right after its allocation in cycle 4, and the close read
       of cycle 6 returns the word without the allocation.
     - records match the objects
   * - No read in a cycle in which age 9 writes (``HOLD_PORT``).
     - A close read requested in cycle 20 meets the write of the allocation of cycle 11 and
       returns the written word's garbage.
     - records match the objects
   * - Datapath operations two cycles apart (``SPACE_DATAPATH``).
     - A second part that joins C and bridges A and B merges twice. The second merge follows the
       first by one cycle, shares its product arrays and forwards a result not yet formed.
     - banks match the objects
   * - Link written at the merge's issue (``LINK_AT_ISSUE``).
     - A segment decided in cycle 16, while the merge of A into B of cycle 15 is in the
       pipeline, finds root A and updates the absorbed object.
     - operations on open objects
   * - A forwarding operation takes the anchor of the one before it (``FORWARD_ANCHOR``, S3).
     - The second part of a cut run forwards in cycle 7, three cycles after its first part's
       allocation, but shifts to the anchor read from a word that the allocation has not yet
       written.
     - banks match the objects
   * - A payload slot stays claimed until age 2 (``CLAIM_SLOT``).
     - The slot of an allocation requested in cycle 4 is freed as its token leaves the queue, and
       the queue writes its input into it in cycle 5, before the slices read it in cycle 6.
     - records match the objects
   * - One close read in flight (``ONE_CLOSE_READ``).
     - Three reads of one closing ID go out in cycles 14 to 16, and the second record is taken
       into the spare output register after the first has released the ID.
     - records match the objects
   * - An ID leaves the close queue when its record is taken (``KEEP_CLOSE_ID``).
     - The ID leaves the queue at its read in cycle 14 while its record is not yet taken, so a
       discarded record would not be read again.
     - close queue holds the closing IDs
   * - An allocation waits while its ID is in the close queue (``ALLOC_AFTER_CLOSE``).
     - A closes in cycle 9, and with the never used IDs gone the allocation of cycle 14 takes A
       from the quarantine before its record is read.
     - allocation takes a free ID
   * - A close of the join object clears the join state (``JOIN_CLEAR``, L2).
     - The join object closes in cycle 6 and stays the join object.
     - join object is open

.. list-table:: Counterexamples of the planned rules, walker model
   :header-rows: 1
   :widths: 22 52 26

   * - rule taken out
     - shortest case
     - property that fails
   * - The loader reads a link written during its lookup again (``LOADER_REREAD``).
     - Entries 0 and 1 name A. The loader reads entry 1's link in cycle 7, and the store of a
       segment of A writes A's last entry in cycle 8. The pushed entry keeps A's old last entry,
       so A would close at entry 1.
     - window entries are current
   * - Window roots renamed at the merge (``RENAME_AT_MERGE``).
     - After B is merged into A, B's window entry keeps root B.
     - window entries are current
   * - The store lies between the update and the merge (``STORE_BEFORE_MERGE``).
     - A segment bridges A (entry 0) and B (entry 1). Merged before the store, B's renamed entry
       takes the last entry of an earlier store instead of A's new one.
     - window entries are current
   * - A store sets the last entry of the survivor's window entries (``STORE_SETS_LAST``).
     - After a store of A, A's window entry keeps its previous last entry, so A would close
       while its segment is in the current table.
     - window entries are current
   * - A decision waits until every overlapped entry is in the window (``WAIT_FOR_LOADER``).
     - A segment that overlaps the first entry is decided before the loader has pushed it and
       opens a second object.
     - segments find their roots
   * - A head entry that closes is resolved in a step of its own (``CLOSE_OWN_STEP``, L2).
     - With the current table full, a segment continues A unstored, and the second part of its
       cut run comes once A's last entry has passed. Resolved with that decision, A closes
       while the decision takes it as join object, and its update acts on a closed object.
     - operations on open objects
   * - A close of the join object clears the join state (``JOIN_CLEAR``, L2).
     - The unstored join object closes at its last entry and stays the join object.
     - join object is open

Taken out of the walker model, the invariant on window entries also lets each of its four rules
fail a property of the outcome: an object closes while an entry names it (``LOADER_REREAD``,
``STORE_SETS_LAST``), a segment misses a root (``RENAME_AT_MERGE``) or a join object closes
(``STORE_BEFORE_MERGE``). The object model's rules are unchanged: an unstored segment that still
marks its object continued loses the object's ID (S2), and retiring an absorbed ID at the first
index instead of the second retires it while an entry stores it.

Rules without a counterexample
------------------------------

The cancellation of superseded writes (``CANCEL_SUPERSEDED``) gives no counterexample, in the
pipeline run or in the envelope run. Without it the older write lands before the newer one, so
the word is right, and inside the envelope a segment carries one merge or one close, so the
extra write still finds a free port cycle. Its gain of one bank access, which the track linker
section counts for a segment with a merge and a close, is not checked. The unit bench found no
effect either (fault list of the track linker section).

The envelope run covers four segments. A stream in which every second segment bridges an object
with the object that the segment before it updated holds each merge for up to seven cycles, and
at one segment every four cycles it gains about four cycles a pair, so by hand it fills the
queue after about eight segments. Such a stream passes three previous entries for every two
segments, more than the envelope's four for every three, so it lies outside the envelope, but
no unit case measures it.

What the models leave out
-------------------------

The models are small, and the following parts of the track linker are not covered by them.

* The seam of the revolution tables, seam entries, wrap entries and DROP_SEAM are left out. The
  walker model resolves every previous entry by the index, and its segments overlap at most the
  two entries that its window holds, so no window overflow occurs.
* The overlap and resolution flags of the walker are formed in the cycle they are used, not one
  cycle ahead, and the controller does not wait after a token enters an empty queue. The unit
  cases ``murphi`` and ``random3`` cover the registered flags.
* The sweeper, its owed steps and the stack spills and fills appear only as cycles in which the
  loader loses the link port and as holds of an allocation. Retirement is a free rule of the
  pipeline model and is left out of the walker model.
* The five bank slices are one word, and saturation, field widths and the ``revs`` count are
  not modelled. The tag is not modelled.
* The queues hold 2 entries in the pipeline run and 4 in the envelope run, the close queue 2,
  the quarantine 1 and the window 2 instead of 4, 4, 4 and 4, and there are at most 7 IDs
  instead of 512.
* The envelope run is bounded to four segments, its finisher is always ready and its walker
  never delays a decision. Resets are not modelled.
