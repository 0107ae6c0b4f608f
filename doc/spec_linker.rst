Track linker
============

Function
--------

The track linker ``linker`` groups the segments of the segment builder into
objects that span several revolutions. Every segment is matched against the
segments of the previous revolution that lie within the tolerance of it in
angle. A segment that matches nothing opens a new object. A segment that
matches one object adds its moments to that object, and a segment that matches
several objects merges them into one. An object closes once the walker has
passed its last segment of the previous revolution and no segment of the
current revolution continued it. A closed object is handed to the finisher.

The linker holds up to 512 open objects. Their moment records live in five
object banks, their links and the free IDs in a link memory, and the segments
of the current and previous revolution in two segment tables. The reference
model ``model/linker.py`` follows the rules below bit for bit. Its
entry point ``link(cfg, tokens)`` returns the closed objects in close order and
the counters.

Ports
-----

The linker runs on ``clk`` and is reset by ``rst_n`` (the combined core reset).
Its ports are listed below. The segment stream and the horizon are those of the
segment builder.

======================  =====  =====  ==================================================
Port                    Dir    Width  Function
======================  =====  =====  ==================================================
``cfg_tolerance``       in     24     overlap tolerance in angle LSB
``seg_valid``           in     1      segment token in this cycle
``seg_start``           in     24     angle of the first sample
``seg_end``             in     24     angle of the last sample
``seg_x0``, ``seg_y0``  in     21     coordinates of the first sample, signed
``seg_m0``              in     22     sum of *w*
``seg_mx``, ``seg_my``  in     34     first moments, signed
``seg_mxx``             in     44     second moment in x
``seg_myy``             in     44     second moment in y
``seg_mxy``             in     45     mixed moment, signed
``seg_peak``            in     12     largest *w*
``seg_count``           in     10     samples in the part
``seg_sat``             in     1      a saturated sample is in the part
``seg_ovf``             in     1      a coordinate offset was clamped
``seg_join``            in     1      the part continues the previous token's object
``rev_valid``           in     1      index token
``hz_angle``            in     24     horizon
``hz_valid``            in     1      angles are valid
``cls_valid``           out    1      a closed object is offered
``cls_ready``           in     1      the finisher takes it
``cls_id``              out    9      object ID
``cls_obj``             out    320    the object in the record layout (section 4.3.2)
``cnt_segments``        out    32     segments accepted into the queue, wraps
``cnt_drop_queue``      out    16     DROP_QUEUE, saturating
``cnt_drop_nofree``     out    16     DROP_NOFREE, saturating
``cnt_drop_table``      out    16     DROP_TABLE, saturating
``cnt_drop_close``      out    16     DROP_CLOSE, saturating
``cnt_drop_seam``       out    16     DROP_SEAM, saturating
``linker_ready``        out    1      high from the first cycle after reset
======================  =====  =====  ==================================================

A segment token and an index token never arrive in the same cycle.

Memories and records
--------------------

Segment tables
~~~~~~~~~~~~~~

The two tables ``u_seg0`` and ``u_seg1`` swap roles at every index token. The
current table is only written, in the order in which segments are stored, and
the previous table is only read, by the walker. An entry holds the start angle
in bits 23 to 0, the end angle in bits 47 to 24 and the object ID under which
the segment was stored in bits 56 to 48. The other bits are 0. The table
address of an entry is its index.

Object banks
~~~~~~~~~~~~

The object record holds 312 bits. Moments are relative to the object's anchor,
the first sample of its first segment with bit 0 of x and y cleared. The anchor
of an object never changes. The record reaches the finisher on ``cls_obj`` in
the record layout below, which the finisher's specification reads.

==========  ====================================================
Bits        Field
==========  ====================================================
25:0        m0, unsigned, saturating
63:26       mx, 38 bits signed, saturating
101:64      my, 38 bits signed, saturating
111:102     count of samples, saturating at 1023
119:112     revs, revolutions from the first segment to the last, saturating at 255
127:120     0
171:128     mxx, unsigned, saturating
191:172     bits 20 to 1 of the anchor's x
235:192     myy, unsigned, saturating
255:236     bits 20 to 1 of the anchor's y
300:256     mxy, 45 bits signed, saturating
312:301     peak, the largest *w*
313         ``sat``, a saturated sample was added
314         ``ovf``, a clamp or a saturation occurred
315         ``merged``, the object absorbed another one
316         ``cut``, a part with ``seg_join`` was added
319:317     revolution tag of the newest segment added
==========  ====================================================

The revolution tag is the linker's revolution count modulo 8. The flag ``ovf``
is set by a segment's own ``seg_ovf``, by a clamped anchor offset, and by any
field that saturates, including ``count`` and ``revs``.

In the banks ``u_obj0`` to ``u_obj4``, addressed by object ID, the fields are
arranged as given below. Each bank has its own datapath slice (section 4.6.1),
and the arrangement keeps the data that a slice needs from other banks small.
The five moments other than m0 are each wider than 32 bits, so no two of them
share a bank and every bank holds one of them. Bank 4 holds m0 and mx, the
only moments whose update needs from the other slices no more than mx + m0·dx,
which slice 0 forms for slice 3 as well, and it stands beside the controller. Banks 0 to 3 face one channel. The anchor's halves lie
beside the second moment of the same axis, where the offsets are formed.

======  =========  ====================================================
Bank    Bits       Field
======  =========  ====================================================
0       43:0       mxx
0       63:44      bits 20 to 1 of the anchor's x
1       43:0       myy
1       63:44      bits 20 to 1 of the anchor's y
2       37:0       my
2       47:38      count
2       55:48      revs
2       58:56      revolution tag
2       63:59      0
3       44:0       mxy
3       56:45      peak
3       57         ``sat``
3       58         ``ovf``
3       59         ``merged``
3       60         ``cut``
3       63:61      0
4       25:0       m0
4       63:26      mx
======  =========  ====================================================

Link memory
~~~~~~~~~~~

The link memory ``u_link`` holds one 16-bit word per object ID. Its kinds are
given below. Bits 13 and 12 are always 0.

========  ==========  =================  ==================================
Kind      Bits 15:14  Bits 11:9          Bits 8:0
========  ==========  =================  ==================================
free      00          0                  ID below it in the free stack
root      01          tag of last entry  table index of last entry
absorbed  10          tag of the merge   survivor ID
========  ==========  =================  ==================================

The last entry of a root is the newest table entry that names it, or for a root
continued only by unstored segments the newest entry of it or of the objects it
absorbed. A closed root keeps its root word until the ID is reused. The word
of an ID that was never allocated is never written and is not read for any
decision.

Free IDs
~~~~~~~~

A free ID is in one of three places. IDs that were never allocated are
handed out first, in the order 0, 1, ..., 511, from a counter. An ID released by a
close enters a quarantine of four entries. When a fifth ID is released, the oldest one leaves the
quarantine for the top of the free stack. An allocation takes the next never
used ID, else the top of the stack, else the oldest ID in the quarantine. The
free count is the sum of the three.

The top four entries of the stack are held in registers, and the rest is
linked through the free link words. The stack moves one ID between the
registers and the link memory when four are held (spill) or fewer than two
(fill), so an allocation that follows a release touches no link word. A move
takes the port only while the controller is idle, or for a fill that an
allocation waits for, because the controller writes no link in those cycles
and the choice then depends on registers alone. The quarantine keeps a closed ID from being handed out again before
its close read has been issued (section 4.5.5). The order of releases and
allocations follows the token stream, so the ID that an object gets is the
same in the RTL and in the model. No free list is built after reset, and
``linker_ready`` is high from the first cycle after reset.

Walker
------

Frame and previous track
~~~~~~~~~~~~~~~~~~~~~~~~

During revolution *R* the walker compares angles in a frame that runs from
-2\ :sup:`24` to 2\ :sup:`24`. The previous track is the list of unresolved
entries in walk order: first the seam entries of revolution *R* - 2, at their
angle less 2\ :sup:`24`, then the previous table of revolution *R* - 1 at its
own angle. Every entry carries its revolution tag and table index.

The walker keeps the first four entries of the previous track in a window of
registers, each with the root of its object and that root's last entry, and
the first two entries of the current table as wrap entries (section 4.4.5). The
next entry of the previous table waits in a look-ahead register. A loader moves
it into the window through a root lookup, which reads the link word of the
stored ID and follows survivor links until it reaches a root word. The loader
works beside the controller and reads the link memory in cycles that the
controller leaves free. A link word that the controller writes while the loader
reads it is read again, so the window never holds a stale root.

Each table has a read register at its pins, and the look-ahead register takes
the previous table's entry from it one cycle later, so the select between the
two tables lies between registers. The next read is requested in the cycle in
which the loader takes the look-ahead entry, or once the look-ahead register is
empty with no read in flight. The stages of a read are given below.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
0      read requested at the table's pins
1      SRAM access; the read index steps to the next entry
2      read register at the pins of each table
3      look-ahead register, from the read register of the previous table; the
       loader may take the entry
4      overlap flag of the look-ahead entry registered, so that the decision
       can use it
=====  ======================================================================

An entry taken in cycle 0 of the next read is followed in cycle 3 by the next
one, which is the pace of the loader.

Resolution and horizon
~~~~~~~~~~~~~~~~~~~~~~

An entry *e* is resolved, and leaves the window, when *e*.end + tolerance < *H*.
The horizon *H* is the following, and every value is a lower bound on the start
of any later segment in the frame.

==============================  ==============================================
Queue head                      *H*
==============================  ==============================================
a segment                       its ``seg_start``
an index token                  2\ :sup:`24`
empty, ``hz_valid`` high        ``hz_angle`` of the previous cycle
empty, ``hz_valid`` low         no resolution
==============================  ==============================================

``hz_angle`` is taken as 0 in the cycle after an index token. Resolving on the
horizon while the queue is empty only brings a resolution forward. It always
falls between the same two tokens as without it, so the records, their order
and the object IDs do not depend on it.

The comparisons of every window entry, of every wrap entry, of the loader's
entry and of the look-ahead entry with the head token are registered one cycle
before the controller uses them. They are formed against the head and against the token
behind it, and the flags follow their entries when the window pops or pushes,
so they are valid for the head of the next cycle. The controller waits one
cycle after a token enters an empty queue and after an index swap, because
the flags are then stale. With an empty queue the horizon of the flags is one
cycle old, which only delays a resolution.

Overlap
~~~~~~~

A segment *s* overlaps an unresolved entry *e* when
*e*.start - tolerance ≤ *s*.end. After resolution the overlapped entries are a
prefix of the window. When all four window entries and the look-ahead entry
overlap *s*, *s* is matched against the four window entries only and DROP_SEAM
counts one. The comparisons are in 27-bit two's complement, so no angle wraps.

Index and seam
~~~~~~~~~~~~~~

An index token resolves every entry with end + tolerance < 2\ :sup:`24`. The
entries left are the tail of the previous table whose tolerance reaches past
the index. While more than four are left, the first one in walk order is
resolved at once and DROP_SEAM counts one. The remaining entries become seam
entries (their frame angles drop by 2\ :sup:`24`), the tables swap, and the
revolution count rises by one. A seam entry is matched by the first segments of
the new revolution and is resolved during it, at the latest by the next index
token. So a defect whose track crosses the index within the tolerance gives
one object, and the previous table is never read after it has become the
current table.

Wrap entries
~~~~~~~~~~~~

A segment near the end of revolution *R* lies one track outward of the start of
the same revolution, across the index. The first two entries of the current
table are therefore wrap entries, at their angle plus 2\ :sup:`24` in the
frame. A segment *s* overlaps a wrap entry *e* when
*e*.start + 2\ :sup:`24` - tolerance ≤ *s*.end. Entries are stored in angle
order, so the overlapped wrap entries are a prefix. When both wrap entries and
the third entry of the current table overlap *s*, *s* is matched against the
two wrap entries only and DROP_SEAM counts one.

A wrap entry is never resolved in its own revolution. At the index it becomes
an entry of the previous table, and it is walked and resolved as any other in
revolution *R* + 1. Every object named by a current-table entry is still open
during *R*, because its last entry lies in that table. A wrap entry holds its
start angle, the root of its object and that root's last entry, which follow
merges and stores as those of the window do. So a defect whose section on one
track lies just after the index and on the next track just before it gives one
record.

Segment processing
------------------

Roots and survivor
~~~~~~~~~~~~~~~~~~

The roots of a segment are, in order, the join object when ``seg_join`` is set
and the previous token created or continued an object, then the roots of the
overlapped window entries in walk order, then those of the overlapped wrap
entries in table order, each root taken once. The first root
is the survivor *T*. A segment with ``seg_join`` whose first part was dropped is
processed as a plain segment. A close of the join object, recorded, dropped at
the close queue or forced at an index, clears the join state, so a later part
with ``seg_join`` is processed as a plain segment as well. A close is a resolve
step of its own, so the clear reaches the decision of the next token.

Cases
~~~~~

The outcome depends on the roots and the table state as follows.

=====================  ===================  =======================================
Roots                  Condition            Outcome
=====================  ===================  =======================================
none                   free count 0         dropped, DROP_NOFREE
none                   current table full   dropped, DROP_TABLE
none                   otherwise            new object with a free ID, stored
one or more            table not full       update of *T*, merges, stored under *T*
one or more            current table full   update of *T*, merges, not stored, DROP_TABLE
=====================  ===================  =======================================

A new object's anchor is (``seg_x0``, ``seg_y0``) with bit 0 of each cleared.
Storing writes the entry at index *j* of the current table and sets the root
word of *T* to (current tag, *j*). An unstored segment leaves the last entry of
*T* at the newest of the last entries of *T* and of the objects it absorbed, so
*T* closes, with the unstored moments, when that entry is resolved. A dropped
segment clears the join state.

Update and merge
~~~~~~~~~~~~~~~~

An update adds a segment to *T*, and a merge adds an absorbed object *A* to *T*.
Both shift the source moments from the source reference *P* to the anchor of
*T*. For a segment *P* is (``seg_x0``, ``seg_y0``), and for *A* it is the anchor
of *A*. With *d* = *P* - anchor of *T*, each axis clamped to -32768 to 32767, the
shifted source moments are the following.

* mx' = mx + m0·dx and my' = my + m0·dy
* mxx' = mxx + 2·dx·mx + m0·dx², and myy' likewise
* mxy' = mxy + dx·my + dy·mx + m0·dx·dy

Each moment of *T* becomes the exact sum of its old value and the shifted
source moment, saturated to its field. ``count`` adds and saturates at 1023, and
``peak`` takes the larger value. The flags ``sat``, ``ovf`` and ``cut`` are ORed.
``revs`` counts the revolutions from the object's first segment to its last,
both included, so a revolution between two segments counts whether or not it
holds a segment. An allocation sets ``revs`` to 1. An update adds the age of
the tag of *T*, the current tag less the tag read, modulo 8, and then sets the
tag. The age is 1 for a continuation from the previous revolution, 2 through a
seam entry and 0 when *T* already has a segment in the current revolution. A
merge follows the update of *T*, so the span of *T* already ends at the
current revolution. The merge adds the age of the tag of *A* to the ``revs`` of
*A* in the same way, sets ``revs`` to the larger of the two values, keeps the
tag of *T* and sets ``merged``. The link word of *A* becomes (absorbed, current
tag, *T*), and every window and wrap entry whose root is *A* takes root *T* in
the same cycle.

Both spans end at the current revolution, so the span of the merged object is
exactly the longer of the two. A live object's tag is at most two revolutions
old, because every entry that can name it is a window, seam or wrap entry, so
the age modulo 8 is exact.

Close rule
~~~~~~~~~~

When an entry *e* is resolved and the last entry of its root *r* is *e*, the
object *r* closes. Otherwise nothing happens. The closed ID is released
(section 4.3.4) and put into the close queue. Closes happen in walk order of the
resolved entries, which is the order of the records.

Close path
~~~~~~~~~~

The close queue holds four IDs. Its head is read from the banks (a close read)
once no operation on that ID is in flight, and the record is offered on
``cls_valid`` with ``cls_id`` and ``cls_obj`` straight from the read register,
three cycles after the read is requested. A record that the finisher does not
take at once is held in one of two output registers, and ``cls_valid``,
``cls_id`` and ``cls_obj`` hold until ``cls_ready``. One close read is in flight
at a time, and the next one may be requested in the cycle in which a record
arrives. A record that arrives while both output registers are full is
discarded and read again later. The ID leaves the close queue only when its record is taken into
the output, so its bank word cannot have been reused. The output registers are
built in five groups of 64 bits, one per bank, and each group holds its own
copies of the two valid flags, loaded exactly as the flags themselves, which
select its part of ``cls_obj``. With a finisher that
takes every record at once, the close path delivers one record every three
cycles. A close that finds the close queue full waits
while the token queue has room. Once the token queue is full as well, the
object is not recorded, DROP_CLOSE counts one and the walker goes on. Its ID
is released like that of a recorded close. An allocation waits while the ID
that it would take is still in the close queue, which only happens after such
a drop or with fewer than five free IDs.

Retirement of absorbed IDs
~~~~~~~~~~~~~~~~~~~~~~~~~~

An absorbed ID stays reserved while table entries name it. The walker examines
one link word, in ID order, wrapping after 511, in a sweep step after every
plain segment (one that updates a single object without a merge) and after
every segment dropped at a full table while never used IDs remain. Once the
never used IDs are gone, a segment with no roots takes its step before its free
count is checked, so that a retirement can serve its allocation. Segments that
merge objects take no step, because their link writes leave no port cycle for
it. A stream in which every segment opens or merges objects therefore still
retires absorbed IDs, at one step for every opening, and while never used IDs
remain no retirement is needed. An absorbed word whose merge tag
is three or more revolutions old is written free and its ID is released. By
then every entry stored under that ID, or under an ID linked to it, has been
resolved.

A sweeper reads the next word ahead and holds it, and its read goes ahead of
the loader's. A held word that the controller writes is replaced by the
written word, and a word written while its read is in flight is read again.
Only a merge turns a word into an absorbed word, and it gives the word the
current tag, so the outcome of a step does not depend on when the word was
read. A close, an index swap and, once the never used IDs are gone, an
allocation wait until the sweeper has finished the steps of all earlier
segments, which keeps the order of releases equal to that of the model. A
step that ends in the same cycle on a held word that retires nothing does not
hold them up.

Bank pipeline
-------------

Operations and slices
~~~~~~~~~~~~~~~~~~~~~

The banks run four kinds of operation. An update reads *T*, an allocation reads
nothing, a merge reads *A* and a close read reads the closing ID. Updates,
allocations and merges are datapath operations. The controller and the close
path request at most one operation per cycle, and a datapath operation is
never requested in the cycle after another one, because each shift product
takes two cycles of its multiplier.

Every bank has a slice of its own at its macro pins. A slice holds the request
register that drives the macro, the read register, the operands, multipliers,
adders and saturation of its own fields, and its result register. The signals
between the controller, the token queue and the slices are listed below. The
operation is the only signal that every slice takes, and each slice has its own
registered copy of it. The source operands are the only wide transfers,
because every shifted moment needs the source's m0 and a first moment.

==========================================  =====  =====================  ==========  ===
Signal                                      Width  From                   To          Age
==========================================  =====  =====================  ==========  ===
operation, one copy per slice               15     controller             each slice  0
revolution tag, with the operation          3      controller             2           0
difference of x from the anchor, unclamped  22     slice 0                0, 3        3
difference of y from the anchor, unclamped  22     slice 1                1, 3        3
source m0 and mx                            64     slice 4                0, 1        3
source my                                   38     slice 2                1, 2, 3     3
segment fields of the slice                 each   queue slot             own slice   2
mx + m0·dx of the source                    43     slice 0                3           6, 7
mx + m0·dx of the source                    43     slice 0                4           6
m0·dy of the source                         42     slice 1                2           6
saturation hits                             1      slices 0, 1, 2, 4      3           9
==========================================  =====  =====================  ==========  ===

The operation holds its kind, the forwarding select, the enables, the address
and the payload slot. The age is that at which the receiving slice uses the
signal. Each slice reads its segment fields from the queue slot at age 1, with
its own registered copy of the slot select, and registers them for age 2. A
slot is claimed from the request until its release at age 2, so it cannot be
written in between, and a merge, which claims no slot, takes no segment field.
No slot select therefore drives the loads of more than one slice, and the
pipeline carries no segment payload. A merge takes its source m0 and mx from
the read register of bank 4 and its source my from that of bank 2, and the
other operations take the segment's. The source operands, the revolution tag,
m0·dy, mx + m0·dx into slice 4 and the hit bits pass between registers with at
most a multiplexer or an OR on the way. Two transfers have logic on their path
and are timed as such: the differences, which leave slices 0 and 1 after the
anchor multiplexer and a 22-bit subtraction of age 2 and are clamped in each
receiving slice at age 3, and mx + m0·dx, which leaves slice 0 through the
carry select of its sum and enters the array of slice 3 at ages 6 and 7. The
unit timing check measures both, with and without a wire-load model (section
4.7.1).

Stages
~~~~~~

The request is registered in each slice, and the read follows in the next
cycle (age 0), so no logic of the controller drives the macro pins. A read is
not requested for a cycle in which age 9 writes. An offset *d* is split as
256·\ *d*\ :sub:`h` + *d*\ :sub:`l`, with *d*\ :sub:`h` its signed high byte and
*d*\ :sub:`l` its unsigned low byte, and recoded into eight radix-4 digits of
-2 to 2, four for each byte. A product *X*·\ *d* is formed in two cycles on one
array of 3:2 counters: the four rows of *X*·\ *d*\ :sub:`h` in the first, then
the partial sum times 256 with the four rows of *X*·\ *d*\ :sub:`l` and up to
two further values in the second. A value that is known from the first cycle
(the early value) enters there without its low byte, and the byte enters in
the second cycle. A row is 0, *X* or 2·\ *X*, inverted for a negative digit,
and is cut to the width of 2·\ *X* with its sign bit inverted. The ones that
the inversions need and the early value's low byte lie in the low eight bits
of the shifted partial sum and carry, which are zero. In the first cycle the
sum's row holds instead the constant that takes off the excess of the
inverted sign bits of both cycles, so an array has seven rows. The result stays in carry-save form
(a sum and a carry word) until a value is needed in binary, and the operands
are held for both cycles. The wide sums of slices 0, 1, 3 and 4 are added in
two halves in one cycle, the high half once with each carry in, and the next cycle selects
the high half by the carry of the low half (a carry select across the
register). The stages by age in cycles after the read are given below.

=====  ============================================================================
Age    Work
=====  ============================================================================
0      bank access, a read of the operation or the write of age 9
1      SRAM access; each slice reads its segment fields from the payload slot
2      read register and segment fields; in slices 0 and 1 the anchor of *T*,
       the reference *P* and the difference *P* - anchor, unclamped; in every
       slice the source fields and the old value read, and the operands
       taken into held registers
3      differences clamped to dx and dy in slices 0, 1 and 3, the clamp
       taken into the ``ovf`` flag of slice 3; high byte of the first
       products: m0·dx in slice 0, m0·dy in slice 1, my·dx in slice 3 with
       the source mxy as early value; in slices 0 and 1 the source and the
       old value read added in halves into the base, in slice 2 into the
       base of my
4      low byte of the first products, with the old value read in slice 3;
       the base of slices 0 and 1 selected
5      first products added in halves: 2·mx + m0·dx and mx + m0·dx in slice
       0, 2·my + m0·dy and m0·dy in slice 1, the sum of slice 3
6      first products selected; high byte of the second products,
       dx·(2·mx + m0·dx) in slice 0, dy·(2·my + m0·dy) in slice 1 and
       dy·(mx + m0·dx) in slice 3, each with the base or the first sum of
       its slice as early value
7      low byte of the second products, with the forwarded old value; in
       slice 4 mx + m0·dx of slice 0 added in halves to the old mx read
8      exact sums added in halves in slices 0, 1 and 3; in slice 2 the
       forwarded old value added; in slice 4 the sum of age 7 selected and
       the forwarded old value added in halves
9      exact sums selected; saturation into the banks' write data and the
       result registers, small fields, and the ``ovf`` bit from the
       saturation of every slice
=====  ============================================================================

A close read goes from the read register to the output at age 2 and takes no
further part. The arrays per slice and their rows are given below. Each array
is used in two consecutive cycles by one operation, so an operation every
other cycle keeps every one of them busy.

=====  ==========================  ==========================  =====================
Slice  Ages 3 and 4                Ages 6 and 7                Rows in a cycle
=====  ==========================  ==========================  =====================
0      m0 by a byte, 44 bits wide  2·mx + m0·dx by a byte, 59  7 and 7
1      m0 by a byte, 44 bits wide  2·my + m0·dy by a byte, 59  7 and 7
2      none                        none                        none
3      my by a byte, 56 bits wide  mx + m0·dx by a byte, 59    7 and 7
4      none                        none                        none
=====  ==========================  ==========================  =====================

Six arrays, with four product rows of 28 to 44 bits each in a cycle, serve
updates and merges alike, against six full multipliers with 3,536
partial-product bits before the rework of the linker.

An update that does not forward takes the fields that it read as its old value:
the moments enter the sums at ages 3 and 4 (mx at age 7), and in slices 2 and 3 ``count``,
``revs`` (raised by the age of the tag read),
``peak`` and the flags are combined with the segment's at age 2. An operation
that forwards takes the old value of the operation before it, at age 7 in
slices 0, 1 and 3 and at age 8 in slices 2 and 4, and combines its small fields
with those of the result register at age 8, where an update raises ``revs`` by
the age of the forwarded tag. A merge raises the ``revs`` that it reads from
*A* by the age of its tag at age 2 and takes the larger value at age 8. An allocation's
old value is zero.
Every moment is formed as the exact sum of the old value, the source moment and
the products and saturated once, which is the rule of section 4.5.3.

Each slice sets a hit bit at age 9 when one of its fields saturates, and slice
3 clamps the differences of slices 0 and 1 itself and keeps the clamp with its
flags. The ``ovf`` bit of
bank 3, as written and as kept in the result register, is the OR of the
operation's own ``ovf`` and the hits of every slice.

Forwarding and hold
~~~~~~~~~~~~~~~~~~~

An update or merge forwards when the datapath operation requested just before
had the same target, and its old value is then the word of that operation. An
allocation never forwards. A merge is always requested after the update or
merge of its survivor, so it always forwards. Datapath operations are at least
two cycles apart. An operation at age 7 therefore finds the one before it at
age 9, where it takes the saturated word on its way to the banks, or later, in
the result registers, which load at age 9 and hold until the next operation's
age 9. A forwarded operation cancels the pending writes of older
operations on its target at ages 0 to 8, which keeps a segment with one merge
and one close to four bank accesses. Each slice takes the forwarding select and the enable
of its result register from its own copy of the operation.

The anchor of *T* at age 2 is the following. An operation that forwards takes
the anchor of the datapath operation before it, which slices 0 and 1 hold in
a register from that operation's age 2. An allocation takes its own reference
point. An update that does not forward takes the read register, because it is
held until every write to *T* is visible. This covers the second part of a cut
run, whose object may have been allocated two cycles earlier.

An operation is held at its request in the cases below. The operations at
ages 0 to 8 are those whose write will not yet be visible to its read.

=============  =============================================================
Operation      Held while
=============  =============================================================
update         *T* is such a target and the update does not forward
merge          *A* is such a target
close read     the closing ID is such a target, or another close read is in flight
allocation     never
any            the read would meet the write of age 9
datapath       a datapath operation was requested in the cycle before
=============  =============================================================

Root lookups cannot see a stale link, because the controller writes the
absorbed link and renames the window and wrap roots in the cycle in which it
issues the merge, and the loader reads again a link written during its lookup.

Both holds act. The update hold acts, for example, in the sequence A, B, A,
C, A of consecutive segments. The merge hold acts when the survivor is the join
object, which comes before every window root: a segment updates P, the first
part of a cut run opens J, and the second part overlaps an entry of P, so J
absorbs P while the update of P is still in flight.

Controller and throughput
-------------------------

The controller takes one step per cycle. The loader, the free stack and the
sweeper run beside it. They share the link memory, where the controller comes
first. The sweeper's read of its next word comes next, then the loader, unless
the controller waits for a stack fill, a stack spill or a sweep step, which
then go first. The steps are listed below.

===========================  ======  ===================================================
Step                         Cycles  Work
===========================  ======  ===================================================
resolve                      1       head entry leaves the window, close check, release
segment decision             1       roots, survivor and newest last entry registered,
                                     and a passed head entry resolved if it closes
                                     nothing
update                       1       update issued, store when no merge
store before merges          1       table and link writes of *T*
merge                        1       merge issued, absorbed link written, renamed
                                     entries take the last entry of *T*
wait                         1       between two merges
allocation                   1       allocation, table and link writes
forced resolve               1       at an index with more than four tail entries
index swap                   1       window aged, tables swapped
===========================  ======  ===================================================

A segment that continues one object takes two controller cycles, the
decision and the update, which are never in the same cycle. A segment that
also merges one object takes four: the decision, the update, the store and
the merge. The store lies between the update and the merge, in the cycle that
the spacing of datapath operations leaves free, so it writes the root word of
*T* before any absorbed link. A window or wrap entry that the merge renames
takes the last entry of *T* that the store set. The bank hazard check and the
link writes start from registered roots.

The token queue has two parts. The start and end angles, ``seg_join``, the
index flag and the payload slot of each token form a four-entry shift register
whose entry 0 is the head. The controller and the registered flags therefore
read the head and the token behind it from fixed registers, and no path of the
walker starts at a queue pointer. The payload of a segment (290 bits) stays in
one of four slots from its push until its update or allocation has passed age
2, where the slices read it. A segment without a bank operation frees its slot
when it leaves the queue. A push needs the slot at the write pointer to be
free, and the queue is full otherwise.

The loader needs three cycles for each entry that it moves into the window.
The link memory has one port, and its accesses are counted below.

=================================  ==========================================
Work                               Link accesses
=================================  ==========================================
previous entry loaded              1 lookup, plus 1 for each absorbed link
segment that opens an object       1 write of the new root
segment stored under a survivor    1 write of the root
merge                              1 write of the absorbed link
plain or dropped segment           1 sweep read
retirement                         1 write of the free word
stack spill or fill                1, only when releases and allocations
                                   do not balance
=================================  ==========================================

A close costs no access, since the released ID waits in the quarantine and
the stack registers. Over a window of *N* segment tokens at one every four
cycles the horizon passes at most about *N* previous entries, and each of them
is continued, merged or closed. The link memory then serves at most about 3\ *N*
accesses in the 4\ *N* cycles, and the rest covers absorbed links, loader
retries and the stack.

The bank port serves the controller first. The close path requests a read in
a cycle in which the controller requests none and the read meets no write.
Counted from the request of a segment's update in cycle 0, a segment without a
merge reads in cycle 1 and writes in cycle 10. With such segments four cycles
apart, the reads fall in cycles 1 and the writes in cycles 2 modulo 4, so a
close read requested in cycle 2 or 3 reads in cycle 3 or 0. A segment with a
merge requests it in cycle 2, which reads in cycle 3 and writes in cycle 12,
and its update's write is cancelled. With such segments four cycles apart the
reads fall in cycles 1 and 3 and the writes in cycles 0 modulo 4, so a close
read requested in cycle 1 reads in cycle 2. A segment takes at
most three of its four port cycles, so one close read fits each segment,
though it may slip by a few cycles where segments of both kinds alternate.

The unit testbench measures the sustained rate with token patterns that run
over several revolutions, with more than 512 allocations where objects open.
The tokens lost (DROP_QUEUE) at a segment every 3, 4 or 5 cycles, or at the
rate given, are listed below for the RTL of commits ab6d35a and 3231f75, which
give the same figures. They are the same
with ``cls_ready`` always high and with it low in about half of the cycles,
except where two figures are given (the second with ``cls_ready`` low).

==============================================  ===========  =========  =========
Pattern (a segment every 3, 4 or 5 cycles)      3            4          5
==============================================  ===========  =========  =========
each segment continues one object               248 lost     no drop    no drop
each segment opens an object and one closes     250, 262     no drop    no drop
opens, merges of pairs and closes, mixed        393 lost     no drop    no drop
each segment bridges two objects                226 lost     no drop    no drop
==============================================  ===========  =========  =========

The patterns that pass more previous entries per segment lose tokens up to the
rate that the loader sets, as given below.

==================================================  ==============================
Pattern                                             Tokens lost
==================================================  ==============================
each segment continues one object while the one     766 at 4 cycles, 601 at 5,
beside it closes (two previous entries)             none at 6
each segment bridges two objects while a third      151 at 4 cycles, 146 at 5,
closes (three previous entries)                     74 at 9, none at 10
a run cut every six samples over a track of the     none at 6 cycles
same parts
==================================================  ==============================

The envelope inside which nothing is dropped is an average of one segment
every four cycles over any window longer than the four tokens of the queue,
where each segment continues, opens or merges objects and carries at most one
merge or one close, and the horizon passes at most four previous entries for
every three segments. The loader moves one previous entry into the window
every three cycles, and each absorbed link on its lookup adds three more. A
segment that continues one object while the entry beside it closes passes two
previous entries, and one that bridges two objects while a third closes passes
three and takes five controller cycles (the closing resolve, the decision, the
update, the store and the merge), so such segments stay inside the envelope
at one every six and one every ten cycles. The
parts of a run cut at ``max_run`` come every ``max_run`` samples, and the RUN
register holds ``max_run`` at six or more, so a cut run stays inside the
envelope. Its last part can follow the one before it by two cycles, which the
queue absorbs. The count of free IDs must also cover
the absorbed IDs that are not yet retired, at most those of the last three
revolutions. Closes must
not outrun the finisher by more than the four entries of the close queue, so
at the chip level a close every four cycles holds only for a burst of about
six closes, and sustained closes are bound by the finisher's rate.

Registers, cells and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register groups of the linker at commit cec5a8c are given below, counted
by instance name in the netlist of the unit timing check.

=====================================================  ==========
Group                                                  Flop bits
=====================================================  ==========
token queue, four angle entries and four payload       1,381
slots of 290 bits
bank slices: held operands, carry-save partial sums,   4,254
carried values, exact sums, result registers
bank read registers, requests, operation pipeline      817
and segment fields
close output, two records and the flag copies          654
window, wrap entries, segment table read registers,    1,231
look-ahead, loader, free IDs, counters and control
=====================================================  ==========

A Yosys synthesis (``synth -flatten``, then ``abc`` against the slow library,
buffers and ties not counted) gives the totals below for the RTL before the
rework (commit c782732), after it (commit f10f42a) and at commit 3231f75. The
controller is the total less the two parts synthesized alone.

=====================================  ==========  ==========  ==========
Figure                                 Before      After       3231f75
=====================================  ==========  ==========  ==========
flops                                  6,598       7,725       7,636
cells, flops included                  44,433      42,851      37,438
bank datapath (``linker_banks``)       32,010      26,928      22,556
token queue                            3,456       3,167       3,167
controller, walker and close path      8,967       12,756      11,715
=====================================  ==========  ==========  ==========

The rework takes about 5,100 cells out of the bank datapath and puts about
3,800 into the controller (wrap entries and seven root candidates, the second
output register, the sweeper's read ahead), so the total falls by 4%. Commit
3231f75 takes a further 5,400: one array less, since slice 4 takes mx + m0·dx
from slice 0, narrower rows and two rows less in the others, and the
tolerance applied to the two candidates of the walker's flags rather than to
every entry. The arrays
of 3:2 counters and the adders of the slices make up most of the cells.
At commit cec5a8c the same synthesis gives 39,936 cells and 8,337 flops, 2,498
cells and 701 flops more than at commit 3231f75. The segment fields registered
at the slices take 324 of the flops and the carry selects about 300.

The unit timing check (``scripts/timing/unit_sta.sh linker``, Kogge-Stone
adder map, slow corner, 8.695 ns less 0.261 ns, 5% derate) reports the worst
slacks below at commit cec5a8c, with the segment fields registered at the
slices, the clamp at age 3 and the carry selects of section 4.6.2. Every path
keeps the 1.2 ns that the script asks for as an allowance for layout, and the
script reports a pass. The unit netlist has 41,392 cells (buffers and ties
excluded) and 8,337 flops.

======================  ==========  ===================================================
Group                   Slack (ns)  Worst path
======================  ==========  ===================================================
register to register    1.419       sweeper's first flag into the free-ID cache
input to register       2.224       ``cfg_tolerance`` to a window entry's overlap
                                    flag
register to output      6.806       copy of the hold flag to ``cls_obj``
======================  ==========  ===================================================

ABC maps every path for area up to its target of 7.2 ns, which the timing check
sees as about 8.2 ns, so a path keeps the allowance only when its logic,
mapped for area, stays well under the target. The long carry chains of slices
0, 1, 3 and 4 are therefore cut to about 30 bits by the carry selects, and
slice 2's base of my is added a cycle later. The controller's paths have no such margin by
construction and move with any change of the netlist. The worst path of the controller, the walker and
the queue, into a window entry's resolution flag, keeps 0.89 ns, and no path
starts at a queue pointer. At commit f10f42a, with the library's wire-load
model ``10k`` the worst slack was -6.9 ns, and with ``200k``, which the
library selects for the linker's area, -226 ns, because the netlist has no buffer trees for the selects of the
sweeper, the close queue and the slices and other high fanouts. These figures
only say that those nets need buffering.

Counters
--------

The drop rules and counters of the core are given in the interface
specification, section 3.3. The linker counts DROP_QUEUE, DROP_NOFREE,
DROP_TABLE, DROP_CLOSE and DROP_SEAM, the last for forced resolutions at an
index and for segments with a window or wrap overflow (sections 4.4.3 to
4.4.5).

An index token that finds the queue full is held in a flag and enters the
queue first when space frees, so an index is never lost. Segments that arrive
while it waits are dropped. DROP_QUEUE and DROP_CLOSE depend on timing and are
always 0 in the model. The other counters, the records, their order and the
object IDs do not.

Reset
-----

A reset clears the queue, the window, the table counts, the counters, the
pipeline, the close path and the free IDs, so that every ID counts as never
used. While ``rst_n`` is low, ``cls_valid`` is low and tokens are ignored. Tokens
are taken from the first cycle after reset. The SRAM contents are not cleared.
Only the sweeper reads link words that may not have been written, and it
ignores the words of IDs that were never allocated.

Verification
------------

The unit testbench ``tests/unit/linker/linker_tb.sv`` runs the RTL with the
SRAM models of the PDK. Its run script builds it with Verilator and runs every
case twice, with ``cls_ready`` always high and with ``cls_ready`` low in about
half of the cycles. The token streams and the expected results are written by
``tests/cases/linker/gen_linker_cases.py`` with the model. Every case compares
each closed record and its ID in order, the value written by every bank
operation in order, and the counters at the end. The cases are listed below.

=====================  ===========================================================
Case                   Content
=====================  ===========================================================
basic                  two objects over three revolutions
r1_disc                disc growing 6 samples a revolution for eight revolutions,
                       tolerance 4 samples, one record
r1_arms                two arms joined by one run, one record
r1_chord               unchanged chord at tolerance 1, one record
r4_alternate           objects A and B alternating over revolutions
r4_merge_survivor      merge followed by segments of the survivor
r4_hold                A, B, A, C, A back to back, update hold and forwarding,
                       with ID 0 held by another object
join                   cut runs at max_run and at the index, reused IDs
murphi                 token sequences of the pipeline model-checking findings
seam                   defect across the index within the tolerance, one record,
                       and six tail entries at an index (two forced resolutions)
s4_mirror              a defect just after the index on one track and just before
                       it on the next, one record; three entries near the start
                       (DROP_SEAM); a wrap entry whose object is absorbed first
join_close             the join object closes between two parts, at a resolve and
                       at an index, with the table full
merge_hold_join        the join object absorbs P while P's update is in flight
revs_merge             merges in which the absorbed object has more revolutions
                       than the survivor, through window entries, by the join
                       object of a cut run and with two absorbed objects, the
                       merge of an object already continued in the revolution,
                       and two merges at 255 revolutions, one of them saturating
revs_seam              merges through seam entries at a tolerance of 40 samples:
                       the survivor through a seam entry absorbing an object of
                       the previous revolution, over three revolutions (the tag
                       wrapping) and over four; the absorbed object through the
                       second seam entry with the longer span; a continuation
                       through a seam entry without a merge, revs rising by two;
                       both merges near 255 revolutions, one of them saturating
sweep_opens            64 openings and 32 pairwise merges a revolution pair, for
                       16 pairs, with no plain segment (DROP_NOFREE at 0)
retire_ready           a retirement while five records wait for a finisher held
                       off by ready tokens; the next allocation takes the
                       retired ID
tag_index              an index token right behind the first part of a run cut
                       at the index
saturate               moments and offsets that saturate and clamp
retire                 sixty merges and the retirement of the absorbed IDs
loader_race            a root looked up while the controller writes its last entry
unstored_close         full table, an object continued by an unstored segment and
                       closed by the next token, so its close read must wait
burst                  twelve segments and an index token on consecutive cycles,
                       checked by sums only (DROP_QUEUE, no lost index)
r8_particles           512 particles in one revolution, then new ones at the
                       next start (DROP_NOFREE), then reused IDs
r8_dense               820 segments in a revolution of 8192 samples, with
                       DROP_NOFREE, DROP_TABLE and objects continued by
                       unstored segments
random1 to random3     random blobs over twelve revolutions, with bursts
stack                  512 objects close at one index, so their IDs go down the
                       free stack into the link memory, then 600 new segments
                       take them back one every four cycles
rate_continue          a segment every four cycles, each continuing one object
rate_mixed             a segment every four cycles with allocations, merges of
                       pairs and closes
rate_open_close        a segment every four cycles, each opening an object while
                       one closes, 1,500 allocations
rate_merge_chain       a segment every four cycles at a tolerance of one sample,
                       each bridging two objects
rate_cut               a run cut every six samples over a track of the same parts
rate_continue_close    a segment every seven cycles, each continuing one object
                       while the one beside it closes
rate_merge_close       a segment every ten cycles, each bridging two objects
                       while a third closes
=====================  ===========================================================

All 72 runs pass on the RTL of commit f679e33. The runs count the forwarded operations,
holds, merges, forwarded anchors and retirements, and each of these occurs in
at least one case. DROP_QUEUE and DROP_CLOSE are checked at zero only, since
the model does not predict them, except in the burst case. A token of kind 3
holds ``cls_ready`` low until the next one.

Faults put into a scratch copy of the RTL were found by the cases as follows.
A fault that no case finds is a gap of the testbench. The first nine faults
were put into the design with a free list, the next six into the free stack,
the next eight into the controller with registered flags, the next six into
the reworked linker and the last three into the span rule of ``revs``.

==================================================  ==========================
Fault                                               Result
==================================================  ==========================
no forwarding of the old value                      found
no forwarding of the anchor                         found
no update hold                                      found (r4_hold)
window keeps a stale last entry after a store       found
head entry that closes resolved with the decision   found
loader does not read a written link again           found (loader_race)
close read not held for an operation in flight      found (unstored_close)
hazard check misses the issue register              not found, unreachable
no cancellation of superseded writes                not found, no effect
spill writes a wrong link word                      found (retire, rate_mixed,
                                                    stack)
sweeper acts on words of never used IDs             found (retire,
                                                    rate_continue)
close does not wait for pending sweep steps         not found
allocation does not wait for pending sweep steps    not found
allocation takes an ID still in the close queue     not found
second fill before the first has returned           not found
flags used in the cycle after a head change         found
flags not moved with a window pop                   found
pushed entry keeps the flags of its slot            found
flags formed against the head only                  found
look-ahead flag used while its entry is read        found (murphi, random3)
loader flag not taken from the look-ahead entry     found (murphi, random3)
update hold checks the last segment's survivor      found (r4_hold)
merge hold checks the survivor                      found (rate_mixed,
                                                    rate_merge_chain)
no merge hold                                       found (merge_hold_join)
join state kept through a close                     found (join_close)
no rename of a wrap entry's root at a merge         found (s4_mirror)
retired ID not pushed onto the stack                found (retire)
merge takes the larger count without raising the    found (revs_merge, murphi,
absorbed one                                        r8_particles)
merge raises the absorbed count also when its tag   found (revs_merge)
is current
merge raises the absorbed count by one for an       found (revs_seam)
older tag, not by the age of the tag
update read from the banks raises the count by      found (revs_seam, seam)
one for an older tag, not by the age of the tag
forwarded update raises the count by one for an     found (revs_seam)
older tag, not by the age of the tag
==================================================  ==========================

