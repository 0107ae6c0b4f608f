==========================
Beauly-DME verification
==========================

.. sectnum::
   :depth: 2

Chip testbench
==============

The chip testbench ``beauly_chip_tb`` (``tb/beauly_chip_tb.sv``) drives the pins of
``beauly_chip`` as the scanner would: it feeds converter levels to the converter model, pulses
the index, acts as the ring host and as the board, and checks every record, register read and
status pin against the reference model. It was written from the interface specification and
the unit specifications. The instance ``dut`` is driven only at its pins, with no hierarchical
reference, no DPI and no file output.

Each run is selected by ``+test=NAME`` and reads three files that
``tests/cases/gen_cases.py`` generates from the reference model. The converter model takes its
levels from the package ``beauly_adc_pkg`` (``tb/beauly_adc_pkg.sv``), which the testbench
fills before the first conversion. The parts of the testbench are listed below.

=====================  =======================================================================
Part                   Function
=====================  =======================================================================
clocks                 ``clk_core`` from ``+period_ns`` (default 8.695 ns), ``clk_out`` 20 ns
                       from 3.1 ns, ``clk_ring`` 40 ns from 7.3 ns
converter levels       run-length lines expanded into ``level_a`` and ``level_b``, one entry
                       per conversion number
index and gate         ``stage_index`` rises a quarter period after the edge that made the
                       first conversion of a revolution and stays high 4 cycles;
                       ``stage_gate`` changes with the same alignment
ring host              40-bit frames, load cycles and idle cycles, inputs changed 10 ns after
                       the ``clk_ring`` edge, ``ring_sdo`` read at the same time
board receiver         ``out_ready`` patterns changed 5 ns after the ``clk_out`` edge, word
                       counter, record assembly and the handshake rules
test mode              ``test_mode`` changed only while ``rst_n`` is low, ``clk_out`` and
                       ``clk_ring`` stopped, ring host and board receiver on ``clk_core``
                       with inputs changed a quarter period after its edge
record checker         received records against the expected list, in order
script                 one command per line, run in order (section 2.3)
watchdog               the limit that the script sets, 2 ms by default
=====================  =======================================================================

The core clock halves are whole picoseconds that add up to the period, so that the measured
throughput is not biased by rounding. The core clock can be held low by the script, which keeps
a configuration transfer in flight as the interface specification allows.

In test mode the ``clk_core`` pad clocks all three domains, so the testbench stops the other two
clock pads. A domain that still ran on its own pad would then stop, and the run would end at the
watchdog.

Stimulus and expected results
=============================

Generator
---------

``tests/cases/gen_cases.py`` builds each run as a converter timeline, a command script and an
expected record list. The timeline gives the two levels, the index mark and the gate of every
conversion. The expected records come from ``model/beauly.py``, which chains the sample path
model, the track linker model and the finisher model. The linker model is given the sample
path's horizon after every sample, so that it closes objects when the chip does. This moves
no record, and it gives the conversion at which each object closes. The generator uses those
conversions to place the final counter reads, and to decide which records may be lost around
a reset.

Every conversion that follows a converter start is used from the third on, as the interface
specification states. After a pad or core reset the model is run again from the restart, and
the generator checks that the records do not change when the restart moves by 40 conversions.

The generator also checks its own cases: each R1 shape and the R14 particle give exactly one
record, the particles placed in the first revolution after a core reset give none, the tables
case fills both tables and saturates the area and count of its heaviest object, the range case
saturates samples, and the coord case mixes clamped and exact records, forces two resolutions
at one index and gives no shape to an object at the wafer centre. Where a run restarts the core
with a new configuration, no object may close within 150 conversions of the reset. ``python3
tests/cases/gen_cases.py`` rewrites all files in about half a minute, and names given on the
command line rewrite only those runs.

Files
-----

Each run reads the files listed below, all in ``tests/cases``. Each file starts with a comment
line that names the generator.

========================  ===================================================================
File                      Content, one hexadecimal word a line
========================  ===================================================================
``NAME_levels.hex``       [63:48] repeat count, [33] gate, [32] index mark on the first
                          conversion, [31:16] level B, [15:0] level A; a count of 0 ends it
``NAME_script.hex``       [63:56] command, [55:48] small operand, [47:0] value
``NAME_records.hex``      [135:128] tag, [127:0] record; tag 0xFF ends the list
========================  ===================================================================

The record tags are given below.

=====  =========  ============================================================================
Tag    Name       Meaning
=====  =========  ============================================================================
0x00   must       the record must arrive, in this place
0x01   may        the record may be missing, and each missing one is counted as lost
0x02   barrier    the point of a pad reset, where every record not yet received is lost
=====  =========  ============================================================================

Commands
--------

The script commands are listed below. A command that waits has no timeout of its own, so the
watchdog ends a run that hangs.

==========  ==================  ===============================================================
Code        Command             Action
==========  ==================  ===============================================================
0x00        END                 check the lost count against the value, exact when sub bit 0
0x01        WAIT_CONV           wait for a conversion number; late arrival fails when sub bit 0
0x02        WAIT_CORE           wait a number of core cycles
0x03        WAIT_RECORDS        wait until that many records have been received
0x04        WAIT_OUT            wait a number of board cycles
0x05        WAIT_STALL          wait until the port holds the word set by READY
0x06        WAIT_BOUNDARY       wait for the end of the record on the bus, at most one record
0x0F        LIMIT               watchdog limit in microseconds
0x10        FRAME               shift a 40-bit frame and capture the 40 bits shifted out
0x11        LOAD                one load cycle
0x12        EXPECT              compare the captured frame, data under the mask
0x13        MASK                data mask for the next EXPECT
0x14        EXPECT_FIELD        compare a field of the last record received, from bit sub,
                                [39:32] its width, [31:0] its value
0x15        MARK                keep the captured value and the time of the last SNAPSHOT load
0x16        FIGURE_RATE         print ``FIGURE msamples_per_s`` from marks 0 and 1
0x17        EXPECT_SAMPLES      captured SAMPLES against the conversions since the last start
0x18        EXPECT_LOST         captured counter equal to the records lost so far
0x19        RING_IDLE           ring cycles with load low
0x20        READY               ``out_ready`` high, low, random of a density, or held at a word
0x30        RESET_ASSERT        ``rst_n`` low after a delay in picoseconds
0x31        RESET_RELEASE       ``rst_n`` high after a delay in picoseconds
0x32        EXPECT_FROZEN       no conversion for a number of core cycles
0x33        EXPECT_RUNNING      a conversion at every core edge for a number of cycles
0x34        EXPECT_PINS         ``status_active`` and ``status_error`` under a mask
0x35        EXPECT_QUIET        ``out_valid`` low for a number of board cycles
0x40        CORE_CLOCK          hold ``clk_core`` low (1) or run it (0)
0x41        TEST_MODE           ``test_mode`` high (1) or low (0), only while ``rst_n`` is low
==========  ==================  ===============================================================

A load leaves its result in the shift register, so the result of a load is checked when the
next frame shifts it out. The ring domain leaves reset after two ``clk_ring`` edges, and the
first frame of every run starts one idle cycle after ``rst_n`` rises.

Checks
======

The testbench applies the checks below in every run. A run passes when its last line is
``BENCH PASS``. Any failed check prints ``BENCH FAIL`` with the time and the values, and the
run ends with ``BENCH FAIL``.

===========================  ==================================================================
Check                        Rule
===========================  ==================================================================
records                      each record equals the next expected one; a ``may`` record that
                             does not match is skipped and counted lost
missing records              at the end every ``must`` record has arrived
board handshake              ``out_valid`` and ``out_data`` hold until the word is taken
pad reset at the port        ``out_valid`` low from the second ``clk_out`` edge of a reset
converter in pad reset       no conversion later than two core cycles after ``rst_n`` falls
output reset                 at most one record completes after ``out_reset`` is taken, then
                             ``out_valid`` stays low
ring                         every captured frame as the register model gives it
counters                     read after a SNAPSHOT write and equal to the model's
SAMPLES                      within 8 of the conversions since the last converter start
lost records                 equal to DROP_FIFO where the FIFO is overfilled, exact after a
                             pad reset, bounded after a core reset
status pins                  ``status_active`` and ``status_error`` as the counters give them
output timing                ``out_data``, ``out_valid``, ``ring_sdo`` and the status pins
                             change only while the clock of their domain is high, outside
                             ``rst_n``
===========================  ==================================================================

Every output except ``scan_out`` comes from a flop, so in the zero-delay simulation it changes
at the rising edge of its clock and never while that clock is low. An output that moves at a
falling edge shows a domain that runs on an inverted clock, which the record checks alone would
not find when the handshake still lines up.

The sustained workload also prints ``FIGURE msamples_per_s``. It writes SNAPSHOT and reads
SAMPLES at the start and the end of a window of 26,000 core cycles, and divides the increase by
the time between the two SNAPSHOT loads. Every run prints ``FIGURE cycles`` with the core cycles
that it simulated.

Runs
====

The sixteen runs are listed below with the review findings that they cover at chip level and
their result on the RTL as it stands. All sixteen take about 8 seconds together, after a build of
about 20 seconds. Sign-off takes at most twelve runs of a testbench, so its bench, mutant and
coverage checks run the first twelve, as ``design.json`` lists them. ``one_sample``,
``merge_revs``, ``seam_revs`` and ``seam_revs_four`` run in ``make bench``, which CI runs beside
them.

================  ===========================================================  ===========  ======
Run               Cases                                                        Findings     Result
================  ===========================================================  ===========  ======
workload          30 revolutions of 1024 samples with 9 defects a revolution,  R12          pass
                  forty objects split in two prongs so that segments come
                  every 8 cycles and closes every 16, random ``out_ready`` at
                  7/8, the throughput window; 232 records
resets_pad        ``rst_n`` with records queued and the port held at word 3,   R7           pass
                  no conversion and no ``out_valid`` in reset, a ring write
                  in reset ignored, a frame from the first ring edge after
                  the release, a fresh start; 8 records lost exactly as
                  queued; then ``test_mode`` set during a second ``rst_n``,
                  ring frames and a stream of records with random
                  ``out_ready`` at 5/8, all on ``clk_core`` with the other
                  clock pads stopped
reset_core        ``core_reset`` twice in mid-traffic with records queued, a   R5, R7, R13  pass
                  THRESHOLD write during the reset used after it, the
                  converter held while the bit is set, SAMPLES counted from
                  the first cycle after the release, releases in mid
                  revolution and 410 samples before an index, no record from
                  the revolution after a release
reset_out         ``out_reset`` with the port held at each of the eight        R6, R7       pass
                  words, then eight times while a backlog streams,
                  ``out_valid`` low in reset, 199 records whole and in order
linker            R1 disc growing 6 samples a revolution over 8 revolutions    R1, S4, L1   pass
                  and two arms joined by one run at a tolerance of 4 samples,
                  a fork, a comb of teeth bridged pairwise, three defects
                  joined by one run, tilted defects, a defect just after the
                  index on one track and just before it on the next, a
                  scratch of 400 samples over three revolutions; every run
                  cut at the smallest ``max_run`` (a write of 2 reads back 6)
interleave        tolerance of one sample: R1 unchanged chord, six columns of  R1, R4       pass
                  A B A segments 8 samples apart, a merge followed by a
                  segment of the survivor
envelope          reset values: rows of segments every 4 cycles over three     R4, R12      pass
                  revolutions, the bridging pattern with a merge in every
                  segment, three bursts of 30 objects closing within 300
                  cycles; behind two of the bursts the segments A, B, A
                  (update hold) and two passed prongs of one object; no
                  drop counter may move
tables            an object in two prongs with two objects between them, 508   R8           pass
                  isolated defects in one 8800-sample revolution, then 8 new
                  defects with no free object and 828 segments, 512 of them
                  stored, a merge that is not stored, a run across the index
                  whose first part finds the table full; one object of 8196
                  samples (area and count saturated, a reciprocal digit near
                  its boundary); 512 objects again, the last free ID and the
                  last table entry taken by the first part of a cut run whose
                  second part joins Q unstored; a burst of six closes with
                  six allocations right behind it; an ID retired by the sweep
                  and allocated again
backpressure      ``out_ready`` low until 100 records wait, released; then     R7           pass
                  held until the FIFO overflows, lost records equal to
                  DROP_FIFO; random ``out_ready`` at 1/2
ring              reset values, RUN normalization with 1 and 1 (R14) and       R5, R14, L1  pass
                  ``max_run`` 2, 5 and 7 (L1), unused bits, unknown
                  addresses, read-only registers, a transfer
                  and a snapshot held in flight by stopping ``clk_core``
                  with STATUS bits 2 and 3, consecutive loads, every
                  configuration register changed before a run of defects
range             levels above 4095 on one channel or both, the range loop,    none         pass
                  SATURATED, baseline, weights and threshold changed, noise,
                  ``stage_gate`` low over whole defects
coord             revolutions 1 and 200 samples longer than the one before     R3, R14      pass
                  and shorter ones, radius 0x300 and pitch 0x8000, lines
                  along, across and diagonal to the track, a 2-sample defect
                  across the index, runs cut by the index and by ``max_run``
                  of 16, a defect over five revolutions at the index; then
                  three phases, each after a core reset with a new
                  configuration: offsets past their clamps with six tail
                  entries at one index, the radius at its limit, and the
                  wafer centre with a revolution of 480 samples
one_sample        ``min_run`` 1 and RADIUS0 0x9A1B, revolutions of 1,500       none         pass
                  samples, one sample of level 2,496 on collector A at sample
                  130 of the revolution of the third index, at an odd y, and
                  level 0 elsewhere; the record must read area 2240, count 1,
                  revolutions 1, centroid 134992 and 81756, elongation 0 and
                  orientation 0, which the generator checks on the model and
                  the testbench on the received record
merge_revs        ``min_run`` 1, revolutions of 1,200 samples at level 1,500   none         pass
                  on collector A: object A at samples 162 to 165 in the
                  revolutions of the fourth and fifth index, object T at 150
                  to 153 in the fifth, one run from 150 to 165 in the sixth
                  that joins both; the merged record must read area 34,832,
                  count 28 and revolutions 3, checked as in one_sample
seam_revs         ``min_run`` 1, TOLERANCE 0x0006_6648 (about 40 samples),     none         pass
                  revolutions of 1,600 samples at level 1,500 on collector
                  A: object X at samples 1,590 and 1,591 in the revolution
                  of the third index, within the tolerance of the index, so
                  its entry becomes a seam entry at the fifth; object Y at
                  40 and 41 in the fourth; one run from 2 to 45 in the
                  fifth that continues X through its seam entry and absorbs
                  Y; the merged record must read area 59,712, count 48 and
                  revolutions 3, checked as in one_sample
seam_revs_four    as seam_revs, with X also at samples 1,590 and 1,591 in      none         pass
                  the revolution of the second index; the record must read
                  area 62,200, count 50 and revolutions 4
================  ===========================================================  ===========  ======

The close bursts of the envelope run fill the linker's close queue while the finisher takes one
record every 16 cycles, so the walker waits and the segments behind the burst are queued. The
walker then takes them on consecutive cycles, which is the only way to bring two updates of one
object within the bank pipeline's write latency from the pins.

The tables run reaches several rules that show only with full tables. In revolution 8 every ID
is taken, and the last free one goes to the first part of a run that ``max_run`` cuts, which also
fills the segment table. The second part joins object Q to it without being stored, so the
survivor's last entry must stay that of its own first part, which is newer than Q's. In
revolution 9 six objects close in a burst while the finisher is busy, and six new objects right
behind them take the released IDs, so allocations wait until the close reads of their IDs have
been issued. The sweep then retires the ID that the merge of revolution 4 left, and a new object
after the spread takes it. The heavy object's zeroth moment of 8195 · 4095 + 690 puts one
radix-4 step of the reciprocal less than 64 below three divisors with bit 6 of the trial clear,
and its centroid lies close enough to a rounding step that a wrong digit there shows in the
record. The generator checks each of these on the model: the record list must change when the
reciprocal's test against three divisors slips by 64, when a segment takes the last entry of its
last root instead of the newest, and when the sweep retires nothing.

Reset cases
-----------

Each reset is tested alone, in mid-traffic, and with an access in the first cycle that its
domain can take after the release. The runs that do so are listed below.

==============  ============================  ===============================  ==================================
Reset           In mid-traffic                First access after the release   Run
==============  ============================  ===============================  ==================================
``rst_n``       records queued and the port   a ring frame one idle ring       resets_pad, and the first frame of
                held at word 3; a ring write  cycle after ``rst_n`` rises;     every run
                during the reset is ignored   conversions start afresh
``core_reset``  twice, with records queued    SAMPLES counted from the first   reset_core
                and the port held; a          core cycle after the release;
                THRESHOLD write during the    a SNAPSHOT frame right after
                reset                         the clearing CTRL write
``out_reset``   at each of the eight words    ``out_ready`` held high across   reset_out
                with the port stalled, then   the release, so the first word
                eight times while a backlog   offered is taken in its first
                streams                       cycle
==============  ============================  ===============================  ==================================

No run asserts two resets at once apart from ``rst_n``, which acts on every domain, and in
``resets_pad`` a second ``rst_n`` is given with ``test_mode`` set.

Review findings
===============

The findings of the design review that have a test are listed below with the place where each
is covered. A finding that is best shown inside a unit is left to that unit's testbench.

========  ==================================================================================
Finding   Covered by
========  ==================================================================================
R1        chip runs linker and interleave; linker unit bench (``r1_*`` cases)
R2        cordic_rot unit bench, 1,380,000-sample revolution at 12, 16 and 18 iterations
R3        coord unit bench (periods up to 2\ :sup:`24`); chip run coord at short periods
R4        linker unit bench (bank contents after every write); chip runs interleave and
          envelope (update hold behind a close burst)
R5        chip runs reset_core and ring; ringif unit bench
R6        chip run reset_out; outpath unit bench
R7        chip runs reset_out, reset_core, resets_pad and backpressure; outpath unit bench
          for the 16 release phases and ``core_reset`` on each load cycle
R8        chip run tables (full tables, unstored merge, allocations near an empty
          free list); linker unit bench
R12       chip runs workload and envelope; finisher unit bench (record interval)
R13       chip run reset_core; frontend unit bench in Icarus with ``dout`` unknown
R14       chip runs ring and coord; segbuild unit bench
========  ==================================================================================

Mutants and coverage
====================

Mutants
-------

The mutant check was run on the committed RTL, with the testbench and cases as they stand, as
``signoff run signoff/beauly_chip.toml --only design,bench,mutants -j 4``. It draws 30 mutants
over all modules and 20 more in control logic, and a mutant that a proof shows to change no
output is replaced by another one. The draw follows the text of each expression, so it moves
when the RTL changes.

The outcome before and after the cases of this section is given below. The first run is on the
RTL before the linker was reduced and the copy clocks were gated, with the earlier cases. The
second is on the present RTL, whose draw differs in part.

=================  ==========  ======================  ======================
Draw               Required    Before                  After
=================  ==========  ======================  ======================
all modules        26 of 30    25 of 30                27 of 30
control logic      14 of 20    16 of 20                19 of 20
=================  ==========  ======================  ======================

The survivors of the first run that a new case catches were also put by hand into a scratch copy
of the present RTL, and each fails its run there. The survivors of this and of earlier runs that
a case now catches are listed below, with the run that fails on each.

===========================================  ===========  =============================================
Mutant                                       Run          Case
===========================================  ===========  =============================================
hazard compare of the bank pipeline blind    envelope     segments A, B, A of object 118 held behind a
to bit 5 of the target ID                                 close burst, so that the update hold acts
second window entry never resolvable while   envelope     a segment behind a close burst passes both
the window holds two or three entries                     prongs of another object
join state kept after a dropped allocation   tables       a run across the index whose first part finds
                                                          the table full
horizon of an empty queue taken as usable    envelope     the close bursts
finisher ``ovf`` captured in every cycle     coord        clamped and exact records alternating in a
                                                          burst of closes
test clock input of ``u_clkmux_out``         resets_pad   test-mode phase, where ``out_data`` then
inverted                                                  moves at a falling edge of ``clk_core``
trial bit 6 stuck at 1 in the test against   tables       the heavy object, whose reciprocal has a step
three divisors of the reciprocal                          within 64 of three divisors
latest tag taken from the first window root  tables       the second part of a cut run joins Q without
after the join object (control)                           being stored, so its object never closes
age test of the retirement sweep inverted    tables       the new object after the spread of revolution
(control)                                                 9 takes a different ID
===========================================  ===========  =============================================

After the rework of the track linker, the run ``signoff run signoff/beauly_chip.toml --only
lock,design,bench,mutants,coverage -j 4`` on commit f10f42a caught 26 of 30 mutants over all
modules (3 more proved equivalent) and 17 of 20 in control logic (1 more proved equivalent),
against the 26 and 14 required. Its linker survivors, which the chip bench does not reach, are
bit 3 of a window entry's frame start in the overlap test, bit 177 of the token payload (a bit
of ``myy``), a bit of a last-entry index in the search for the newest last entry, the sweeper's
read ahead of the loader (which only costs cycles) and the inverted test of the second output
register. They have no better
chip case yet.

The same run on commit 3231f75, after the segment table read registers, the raised ``max_run``
and the size steps of the linker, caught 27 of 30 mutants over all modules (4 more proved
equivalent) and 18 of 20 in control logic (1 more proved equivalent). Its linker survivors are
a bit of a last-entry index in the search for the newest last entry, bit 177 of the token
payload and the sweeper's read ahead of the loader, all three from the earlier list. The other
two are the finisher's saturation of ``u`` and the halted output port, listed below.

The same run on commit cec5a8c, after the linker was given margin for layout (segment fields
registered at the slices, clamps at age 3, carry selects, grouped close output registers), caught 26 of 30 mutants over
all modules (4 more proved equivalent) and 18 of 20 in control logic (1 more proved
equivalent). Its draw holds one new survivor, slice 1's old value read (``read_3``) without
reset, listed below. The other five are those of the run on commit 3231f75.

The mutants that still survive are listed below with the reason.

===========================================  ==================================================
Mutant                                       Reason
===========================================  ==================================================
window ``aged`` flag without reset           A window slot always takes its flag from the push
                                             or the index swap before it is read, so the reset
                                             value is never used.
old value read of a bank slice               The register loads in every cycle, and only the
(``read_3``) without reset                   base of the operation that loaded it at age 2
                                             reads it, so the reset value is never used.
saturation value of the normalized           The difference of the central moments never
difference ``u`` in the finisher             exceeds their sum, so ``u`` stays within 32768
                                             of 0 and never saturates.
bank enable of the object banks raised for   The allocation then reads the banks at the address
an allocation                                of its source. The read register takes that word,
                                             but an allocation adds to zero and takes its
                                             anchor from the segment, so no output uses it.
record moved into the send register of the   The first word of that record is still held back
output port while it is halted (control)     while the port is halted, and the reset reloads
                                             the record from the FIFO head. Only after a
                                             withdrawn ``out_reset`` does the next record start
                                             one ``clk_out`` cycle earlier, and the interface
                                             specification does not fix that delay.
allocation wait for an ID at the third       An allocation takes the top of the free stack,
entry of the close queue only (control,      else the oldest ID in the quarantine, which closed
first draw)                                  before every younger ID in the close queue. Its ID
                                             can stand third in the queue only when three
                                             retirements or unrecorded closes follow its close
                                             while the two older closes still wait, which no
                                             case builds. With the wait disabled at every
                                             entry, the tables run fails.
===========================================  ==================================================

Coverage
--------

The coverage check was run on the committed RTL with the present cases as ``signoff run
signoff/beauly_chip.toml --only coverage -j 4``. Its figures are given below beside those of the
earlier run, on the RTL before the linker was reduced. The RTL changed between the two runs, so
the totals differ.

============  ========================  ========================  ========================  ========================  ========================
Measure       Before                    After                     Linker rework             Linker follow-up          Slice margin
============  ========================  ========================  ========================  ========================  ========================
lines         99.0 % (2224 of 2246)     99.1 % (2299 of 2320)     99.1 % (2502 of 2525)     99.2 % (2518 of 2539)     99.0 % (2556 of 2581)
branches      96.9 % (801 of 827)       96.6 % (828 of 857)       97.5 % (943 of 967)       97.5 % (937 of 961)       97.3 % (950 of 976)
============  ========================  ========================  ========================  ========================  ========================

The third to fifth columns are the runs on commits f10f42a, 3231f75 and cec5a8c named in the
mutant section. In the fifth, two branches of the offset clamp of slices 0 and 1 are missed,
listed below.

The cases added for coverage follow the specification: the saturated radius and the carry of
the pitch into the upper base, a revolution of 480 samples (largest increment), objects at the
wafer centre (no shape), a clamped anchor offset, a forced resolution at the index, a segment
with two merges, a part of one hot sample that reaches ``max_run``, the saturated area and
count, and the unstored merge. The points still missed are listed below. No exclusion was
added, and the only one in use is that of the test-mode arms of ``rstgen``.

===========================================  ==================================================
Point                                        Reason
===========================================  ==================================================
period counter at its limit (``coord``)      It needs a revolution of 2\ :sup:`25` samples.
                                             The coord unit bench covers periods up to
                                             2\ :sup:`24`.
saturation of ``u`` and ``v``, and of the    Not reachable from the pins. The normalized
centroid (``finisher``)                      differences never exceed the sum, and a centroid
                                             of an anchor within 21 bits stays within 24 bits.
second central moment clamped at 0           It needs a rounding that makes the mean square
(``finisher``)                               exceed the second moment. The finisher unit bench
                                             covers it with arbitrary bank contents.
index token held for a full queue            The queue is full at an index only when closes
(``linker``)                                 are dropped, which the model does not predict.
                                             The linker unit bench (burst) covers it.
root lookup through an absorbed link, the    Not built at chip level. The linker unit bench
sweeper's reread and retirement, an          covers them (retire, loader_race).
allocation that waits for owed sweeps
saturation of ``m0``, ``mx``, ``my``,        They need more than 2\ :sup:`26` of weight in
``mxx`` and ``revs`` at the add, and a       one object, 256 revolutions, or offsets and sums
signed field below its range                 near their limits. The linker unit bench covers
(``linker_banks``)                           them (saturate).
offset clamp of slices 0 and 1, two arms      The clamp now reads a register that only a
(``linker_slice_square``)                    datapath operation loads. Before commit 658996e
                                             it also ran in cycles without an operation, on
                                             unrelated words, which reached these arms. No
                                             chip run reaches them with an operation. The
                                             linker unit bench clamps offsets (saturate).
``default`` arms of case statements          No state or kind reaches them.
===========================================  ==================================================

Unit testbenches
================

Each unit owner keeps a Verilator testbench and a run script under ``tests/unit``. They are
listed below as their specifications describe them.

====================  ============================================================================
Testbench             Cases
====================  ============================================================================
frontend              four configurations of 3,000 samples, range changes, saturation, gate, and
                      the Icarus run with unknown converter data in reset
coord                 the R3 periods, revolutions 1 and 200 samples longer, varied periods
cordic_rot            4,096 vectors at 12, 16 and 18 iterations and the R2 revolution
segbuild              35 scenarios of gaps, ``min_run``, ``max_run``, index cuts (R14) and random
                      streams
samplepath            the four sample path units chained as in ``beauly_core``
linker                token streams from the model, closed objects and bank operations compared;
                      36 cases, each with the finisher always ready and ready half the time
finisher              528 objects against the model, record interval, FIFO drops
outpath               FIFO, port and reset generator: ``out_reset`` at each word, release phases,
                      ``core_reset`` on load cycles, back-pressure, ``rst_n`` in mid-record
ringif                704 generated frames, a transfer held in flight, snapshot, every reset
====================  ============================================================================

Running
=======

``tb/run_bench.sh`` builds the testbench with Verilator into ``build/bench`` and runs the
listed runs, or all sixteen, with ``+period_ns=8.695``, and prints a table of results. Verilator
needs ``FUNCTIONAL`` defined for the kit's SRAM models, and ``-Wno-ASSIGNIN`` for the kit's
input pad model, whose pad pin is an inout on a chip input. The kit's cell files are read as
libraries, so that the gating cell ``sg13g2_slgcp_1`` of ``clkgate`` takes its model from
``tb/cells``. The build uses two threads.

Gate-level runs are run by the sign-off command and were not run for this document. The
testbench holds all its variables at defined values from time zero, and judges no output before
the power-up reset has acted.
