Rework of the track linker
==========================

1. Cause
--------

The first routed pass put the linker at the root of most of its misses. The
record *First routed layout and whole sign-off run* (section 5, Causes) traces
the global-route overflow, the slew and capacitance misses and most of the
setup miss of -12.20 ns to the linker's banks, queue and controller, with the
worst path from the queue's head pointer to ``load_overlaps``. The record
*First pass through clock tree, routing and GDS* (section 3, Global routing)
shows the linker's nets crossing the overflowed edges, and its section 2 the
setup of -4.26 ns after the tree. The five bank slices took wide data from one
shared pipeline (segment payload at ages 0 to 2, old fields to age 6, products
at ages 3 to 5), so they could not stand at their own banks, and six full shift
multipliers (3,536 partial-product bits) made up most of the unit's 44,000
cells. A defect on either side of the index one track apart also gave two
records (design review, case S4).

2. Changes
----------

Each change of the RTL is listed below with its reason. The specification
(track linker section) and the Murphi pipeline model were revised first and
reviewed, and the design review document lists that review's findings and
their fixes.

=======================================  =============================================================
Change                                   Reason
=======================================  =============================================================
bank fields rearranged: u_obj4 holds     every moment wider than 32 bits needs a bank of its own; m0
m0 and mx, banks 0 and 1 a second        and mx are the only pair whose update needs no other bank's
moment and an anchor half                read data, so bank 4's slice takes only the operation, dx and
                                         the segment payload
five slice modules with their own        each slice can stand at its macro; the operation, the offsets
request registers, operation copies,     and the source operands are the only signals between them
operands and result registers
one array of 3:2 counters per product     one product set serves updates and merges, a byte of the
level and slice, used for the two        offset per cycle, since a datapath operation comes at most
bytes of the offset in consecutive       every other cycle; sums stay in carry-save form, because an
cycles, with radix-4 digits              array multiplier with its adder took 9.4 ns and a 60-bit add
                                         7.8 ns at the slow corner in this mapping; radix-4 digits
                                         halve the product rows
exact sum at age 8, saturation into      the write stays an odd distance after the read, so the
the write data at age 9                  accesses of segments four cycles apart never meet
segment payload kept in its queue slot   the pipeline no longer carries 290 bits through three stages
until age 2
token angles in a shift register         the walker's flags and decisions no longer start at a queue
                                         pointer
store before the first merge, datapath   fills the cycle that the spacing of products leaves, so a
operations two cycles apart              segment with a merge still takes four controller cycles
anchor of a forwarding operation taken   replaces the comparison over ages 3 to 8; a non-forwarding
from the operation before it             update is held until its target's writes are visible
two wrap entries of the current table    mirror of case S4: a segment just before the index is matched
                                         with the start of its own revolution
join clear stated, sweep before an       review findings L2, L3 and L5
opening once the fresh IDs are gone,
retired IDs straight to the stack top
sweeper keeps a written word, reads      openings now owe sweep steps, and without this a close waited
ahead of the loader                      for a reread on every segment
second output register for records       with the finisher ready half the time the close path
                                         discarded too many records at one close every four cycles
=======================================  =============================================================

3. Runs
-------

The linker unit bench (``tests/unit/linker/run.sh``) passes all 68 runs, 34
cases each with ``cls_ready`` always high and low about half the time, 18 of
them new::

    PASS s4_mirror          tokens 28    records 5    operations 18    cycles 694     forwards 9 holds 0 merges 2 anchors 9 retires 1  stall 0
    PASS merge_hold_join    tokens 11    records 1    operations 7     cycles 446     forwards 5 holds 4 merges 1 anchors 5 retires 0  stall 0
    PASS sweep_opens        tokens 1587  records 512  operations 2048  cycles 41784   forwards 512 holds 240 merges 512 anchors 512 retires 256  stall 0
    68 passed, 0 failed

At commit f10f42a ``make unit`` passes every unit bench, ``make bench`` passes the 12 chip runs
with ``FIGURE msamples_per_s 115.008``, and ``make rtl-lint`` is clean. The run
``signoff run signoff/beauly_chip.toml --only lock,design,bench,mutants,coverage
-j 4 --out build/signoff/bench`` at commit f10f42a ended ``SIGNOFF PARTIAL``
with design, bench, coverage and mutants passed::

    PASS  bench        17 of 17 items passed, 18 s
    PASS  coverage     3 of 3 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 440 s
    figures: bench_msamples_per_s=115.01 bench_cycles=33838

Lines are covered at 99.09% (2,502 of 2,525), branches at 97.52% (943 of 967),
and 26 of 30 mutants (86.7%) and 17 of 20 in control logic (85%) are caught.
Five linker mutants survive the chip bench, listed in the verification plan.

``make model`` passes (pipeline model 6,563,024 states, 188 s on two
threads), and every rule of ``make planned`` still gives a counterexample.

The unit synthesis and timing (``scripts/timing/unit_sta.sh linker``) gave
the lines below at commit f10f42a. Every path meets the period less the
uncertainty; the script's failure is its 1.2 ns layout allowance::

    SUMMARY linker, slack in ns, margin 1.2, wire load none
      register    0.037  u_banks.u_slice3.u_second_product.carry[2]_reg/Q -> u_banks.u_slice3.exact_9[58]_reg/D
      input       1.349  cfg_tolerance[1] -> wrap_overlaps[2]_reg/D
      output      7.043  hold_valid_reg/Q -> cls_id[0]
    TIMING FAIL
    cells 44154 (buffers and ties excluded), flops 7725

Two earlier forms of the slices were replaced: array multipliers shared
between the two bytes (commit 6140196) gave -3.399 ns at 46,934 cells, and
carry-save arrays with a row for each bit of a byte (commit 6c4b3c0) gave
+0.168 ns at 48,515 cells, and radix-4 arrays with the old search for the
newest last entry (commit 0e7f1ff) +0.005 ns at 44,632. ABC maps every path
for area up to its 7.2 ns target, so the slack of the longest paths stays
near zero in each form.

The same script on the RTL before the rework did not finish: ABC ran for 42
minutes on the six multipliers under the Kogge-Stone adder map and was stopped.
Both designs were therefore also counted with ``synth -flatten`` and ``abc``
against the slow library, the method of the record *Cell count of the first
synthesis and the CORDIC iteration count*.

4. Before and after
-------------------

The figures before (commit c782732) and after (commit f10f42a) are given
below. The timing before is that of the record *Pre-layout timing of the
units* (section 3.2), under the script's first plain mapping.

==============================================  ==================  ==================
Figure                                          Before              After
==============================================  ==================  ==================
cells, ``synth -flatten`` and ``abc``           44,433              42,851
flops                                           6,598               7,725
cells, unit timing script (Kogge-Stone map)     not finished        44,154
shift products                                  six full            seven radix-4 arrays
                                                multipliers         of four rows a cycle
unit timing, worst register path, slow          -6.152 ns           0.037 ns
worst controller path, slow                     not given           0.21 ns
a segment every 4 cycles, four rate patterns    no drop             no drop
a segment every 3 cycles, four rate patterns    82 to 235 lost      224 to 389 lost
S4 mirror defect                                two records         one record
==============================================  ==================  ==================

5. What failed or went unchecked
--------------------------------

- The aim of about 25,000 cells is missed: the linker fell by 4% only. The
  bank datapath lost about 5,100 cells, but the controller gained about 3,800
  (wrap entries and seven root candidates, the second output register, the
  sweeper's read ahead), and the slices carry more values between stages than
  the shared pipeline did.
- Every path meets the period less the uncertainty at the slow corner without
  wire load, but the slices' longest paths only by 0.037 ns, so the 1.2 ns
  that the unit script allows for layout is not there.
- The wire-load runs are not a usable measure: with the library's ``200k``
  model the unbuffered select nets give -226 ns. No placement was run, and the
  layout was not rebuilt with the new linker.
- The walker model that the review asked for (window, wrap entries, loader
  rereads, join state) was not written; unit cases cover those parts.
- The raise of ``max_run`` to 6 in the ring and the segment builder (review
  finding L1) is outside the linker and stays open.
- Patterns that pass two or three previous entries per segment drop tokens at
  one segment every four cycles; the datasheet states their rate.

6. Follow-up: table read registers, run-length bound and size
-------------------------------------------------------------

6.1 Segment table read registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record *Clock tree on the second floorplan* (section 5) found the read
paths from ``u_seg1`` and ``u_seg0`` missing setup at the slow corner by 0.707
and 0.334 ns, through the 1.84 ns select between the two tables into
``peek_end``. That netlist came from the RTL before the rework. In the
reworked RTL the object banks (``read_word``) and the link memory
(``link_word``) take their SRAM outputs straight into registers, and the
record memory feeds the output port's buffer through its load enable only, on
the 20 ns clock. The segment tables still had the select
(``previous_rdata``) ahead of the look-ahead register.

Each table now has a 57-bit read register at its pins (``table_word``), and
the look-ahead register takes the previous table's entry from it one cycle
later (commit ab6d35a). The next read is issued in the cycle in which the
loader takes the look-ahead entry, so an entry still follows the taken one
three cycles later. The unit netlist (``scripts/timing/unit_sta.sh linker``,
then the SRAM pins reported separately by the same timer setup) shows::

    table_word[100]_reg/D (sg13g2_dfrbpq_1)    8.229    6.739    1.490 (MET)
    u_seg0.u_macro/A_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)    7.927    5.631    2.295 (MET)

The table outputs now meet their registers with the same 1.490 ns as the
banks' read registers (no wire load). The enable of each table arrives 2.2 ns
later than before, since it follows the loader's take, and keeps 2.3 ns.

Every unit case passes with the same records and bank writes. The first entry
after an index swap reaches the look-ahead register one cycle later than
before, so hold counts and cycle counts of some cases moved by one or two.
The rate patterns at a segment every four cycles still drop nothing. Above
the envelope the losses changed by 1 to 13 tokens, and the linker datasheet
gives the new figures.

6.2 Run-length bound (review finding L1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring's RUN normalization now stores max(``max_run``, ``min_run``, 6), and
the segment builder raises a ``max_run`` below 6 to 6, in the RTL and in both
models (commit afe02b4). The ring unit vectors add writes of ``max_run`` 5, 6
and 7 (704 frames), the chip run ``ring`` writes 0x0002_0202 and expects
0x0006_0202, and the chip run ``linker`` now cuts every run at that
``max_run``, with a scratch of 400 samples over three revolutions, one record
and DROP_QUEUE 0. With the floor of 2 put back into ``ringif`` and
``segbuild`` in a scratch copy, the chip runs ``linker`` and ``ring`` both
failed, and they pass with the new rule.

6.3 Size
~~~~~~~~

The linker and its submodules were synthesized alone with ``synth -flatten``
and ``abc`` against the slow library, as in section 3. At commit ab6d35a the
bank datapath took 26,928 cells, of which the seven offset arrays made up
about 20,000, the token queue 3,167 and the controller about 12,950. Each
step below keeps the unit bench bit exact (the same records, bank writes and
cycle counts in all 68 runs) and the chip bench passing.

=======  ================================================  ========  ======
Commit   Change                                            Cells     Flops
=======  ================================================  ========  ======
f10f42a  rework, as in section 4                           42,851    7,725
ab6d35a  read registers at the segment tables              43,050    7,840
7da2736  tolerance applied once to each of the two         41,772    7,840
         candidates instead of to 13 entries
eb07aee  inversion ones moved into the shifted sum row,    41,355    7,842
         eight rows per array instead of nine
a7aeef3  mx + m0·dx for bank 4 taken from slice 0, which   39,328    7,782
         forms it for slice 3, instead of a seventh array
af4c452  Booth rows cut to the width of 2·X, the sign      38,815    7,782
         excess of both cycles taken off in the first
1f4e957  kept operation copies of the slices only to the   38,569    7,756
         last age that reads them
892aafa  early value of an array added without its low     37,438    7,636
         byte in the first cycle, the byte in the zero
         low byte of the shifted carry: seven rows
154dc66  source and read value of mxy added at age 2 for   37,253    7,591
         one row less in slice 3, reverted in 3231f75
=======  ================================================  ========  ======

The tolerance change is exact because no sum leaves the 27-bit frame. The
array changes alter only how the rows are split, so the sum and the carry
words differ from before while their total does not. Before the linker bench,
the arrays of commits af4c452 and 892aafa were each compared with that of
commit 7da2736 over 200,000 random operand pairs, including the extreme
multiplicands and offsets, at the three sizes in use (44 by 27, 56 by 38 and
59 by 43 bits), with no difference in the total. The same harness with a
wrong multiplicand width gave about 100,000 differences. That harness is not
part of the repository.

The step of commit 154dc66 passed both benches, but its 46-bit add after the
read register at age 2 missed the unit timing check by 0.244 ns
(``u_banks.u_slice3.stage_kind`` into ``base_held[44]``), so it was reverted.

The shared product adds one 43-bit transfer, register to register, from slice
0 to slice 4 at age 6, and slice 4 no longer takes dx. Its 17 wires are
replaced by 43, from the north channel to row N3, which no placement has
checked yet.

The unit timing script gives the following at commit 3231f75::

    SUMMARY linker, slack in ns, margin 1.2, wire load none
      register    0.225  u_banks.slot_copy[4]_reg/Q -> u_banks.u_slice2.base_my[231]_reg/D
      input       1.888  cfg_tolerance[1] -> passed[3]_reg/D
      output      6.974  hold_valid_reg/Q -> cls_obj[101]
    TIMING FAIL
    cells 38230 (buffers and ties excluded), flops 7636

At commit ab6d35a the same script gave -0.042 ns on slice 0's exact sum, a
path that the read registers did not touch, at commit a7aeef3 +0.028 ns and
at commit 1f4e957 +0.248 ns.
ABC maps the slices for area up to its target, so their worst slack moves
with any change of the netlist.

6.4 Runs
~~~~~~~~

At commit 3231f75 ``make unit`` passes every unit bench (the linker's 68
runs), ``make bench`` passes the 12 chip runs with ``FIGURE msamples_per_s
115.008``, and ``make rtl-lint`` is clean. The run ``signoff run
signoff/beauly_chip.toml --only lock,design,bench,mutants,coverage -j 4 --out
build/signoff/bench`` on that commit ended ``SIGNOFF PARTIAL`` with design,
bench, coverage and mutants passed::

    PASS  bench        17 of 17 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 16 s
    PASS  mutants      2 of 2 items passed, 368 s
    figures: bench_msamples_per_s=115.01 bench_cycles=33838

Lines are covered at 99.17% (2,518 of 2,539) and branches at 97.50% (937 of
961). Mutants are caught at 27 of 30 (4 more proved equivalent) and 18 of 20
in control logic (1 more proved equivalent). The three linker survivors are
among those of section 3.

The figures before and after the follow-up are given below.

==============================================  ==================  ==================
Figure                                          f10f42a             3231f75
==============================================  ==================  ==================
cells, ``synth -flatten`` and ``abc``           42,851              37,438
flops                                           7,725               7,636
cells, unit timing script (Kogge-Stone map)     44,154              38,230
unit timing, worst register path, slow          0.037 ns            0.225 ns
worst controller path, slow                     0.21 ns             0.89 ns
a segment every 4 cycles, four rate patterns    no drop             no drop
a segment every 3 cycles, four rate patterns    224 to 389 lost     226 to 393 lost
segment table outputs                           through the table   straight into
                                                select              registers
``max_run`` floor                               2                   6
==============================================  ==================  ==================

6.5 What failed or went unchecked in the follow-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The aim of about 25,000 cells is still missed: the linker stands at 37,438.
  The six arrays, the payload slots of the token queue and the two output
  registers make up most of it, and none of them can go without a change of
  the datasheet.
- The unit timing script still fails on its 1.2 ns layout allowance, and no
  placement was run, so the table read paths, the new transfer from slice 0
  to slice 4 and the wider wiring to row N3 are unchecked on a layout.
- The link memory's address and enable come from the controller's decision
  through logic, with 1.41 ns of slack at ``A_WEN`` in the unit netlist of
  commit 3231f75 without wire load (1.16 ns at commit f10f42a). That is
  allowed, since only SRAM outputs must be registered, but it is the
  tightest SRAM pin of the linker. The segment tables' enables keep 2.20 ns.
- The array comparison harness of section 6.3 is not in the repository, and
  the step of commit eb07aee alone was checked by the linker bench only.

7. Layout margin of the bank slices
-----------------------------------

7.1 Cause
~~~~~~~~~

The tree of the reworked design on the kept floorplan (record *Placement,
tree and global route of the reworked design*, section 3) missed setup by
-5.75 ns at slow with placement parasitics, almost all in the linker. Its
worst path ran from the payload slot select ``u_banks.slot_copy[6]`` through
six ``sg13g2_buf_1`` fan-out buffers (3.1 ns), the source multiplexer and the
offset subtraction and clamp of slice 1 (about 6 ns) into
``u_slice1.offset_held``. The unit timing check of commit 3231f75 left 72
register endpoints under its 1.2 ns layout allowance, in the groups below
(worst path of each endpoint, no wire load).

======================================================  =========  ==========
Group                                                   Endpoints  Worst (ns)
======================================================  =========  ==========
payload slot select into the offsets (slices 0 and 3)   18         1.110
payload slot select into slice 2's base of my           8          0.225
exact sums of slices 0, 1 and 3, 59 bits, age 8         23         0.312
first products of age 5, bases, sum of slice 3          15         0.843
slices 2 and 4, forwarded old value and mx sum          5          0.969
controller (queue level, sweeper)                       3          0.894
======================================================  =========  ==========

Every group but the controller's is one long carry chain between two
registers. ABC maps such a chain for area up to its 7.2 ns target, so a
59-bit sum comes out as 36 levels of ``a221oi`` and ``o21ai`` cells (7.6 ns),
and the placed design adds its wires on top.

7.2 Changes
~~~~~~~~~~~

No change moves the read, the write or the forwarding of an operation, so the
write stays at age 9, an odd distance after the read, and the hazard and
forwarding rules are unchanged. Each step below kept the linker unit bench
bit exact: all 68 runs print the same lines as at commit 3231f75 (records,
operations, cycles, forwards, holds, merges, anchors, retires), and the bench
compares the banks with the model after every write. ``make unit bench
rtl-lint`` passed on each commit. Slack and cells are those of
``scripts/timing/unit_sta.sh linker`` (no wire load, buffers and ties not
counted).

=======  ==============================================  ==========  =========  ======  =====
Commit   Change                                          Worst reg.  Endpoints  Cells   Flops
                                                         slack (ns)  < 1.2 ns
=======  ==============================================  ==========  =========  ======  =====
3231f75  before                                          0.225       72         38,230  7,636
25d8e4d  segment fields read from the slot at age 1,      0.390       not        38,652  7,960
         with each slice's own slot select, and                      counted
         registered at the slice
658996e  difference registered at age 2, clamped at       -0.055      74         38,698  7,984
         age 3 in slices 0, 1 and 3
5ec807e  exact sums of slices 0, 1 and 3 split at bit     0.247       44         39,456  8,074
         30, high half added with either carry at age
         8 and selected at age 9
3fdfd5f  the same carry select (``linker_split_sum``)     0.691       9          41,171  8,290
         for the bases, the first products, the sum
         of slice 3 and the two sums of slice 4
6b96d6f  slice 2's base of my added at age 3 from         1.272       0          41,108  8,327
         registered operands
5aabfd9  close output registers in five groups of 64      0.998       2          41,219  8,337
         bits, each with its own copies of the hold
         and spare flags
cec5a8c  segment table read index stepped in the cycle    1.419       0          41,392  8,337
         after its read
=======  ==============================================  ==========  =========  ======  =====

The slot register is safe because a slot is claimed from its request until
its release at age 2, so the queue cannot write it between the read at age 1
and the use at age 2, and a merge, which claims no slot, takes no segment
field. After the second step every offset path had left the list. The worst
figure fell because ABC mapped the exact sums slower in that netlist, the
variation noted in section 6.3. The carry selects cut the long chains of
slices 0, 1, 3 and 4 to 30 bits or less and add a 2:1 multiplexer at the
start of the next cycle. Slice 2's base of my is only read at age 8, so it can be added a cycle
later with no selection at all.

The close path's ``hold_obj`` made up 235 of the worst 3,000 placed
endpoints. On ``4_cts.odb`` its worst path (-2.27 ns) runs from ``hold_valid``
through two chains of ``sg13g2_buf_1`` fan-out buffers (about 6 ns) into the
select of a record bit. The output registers are now five groups, one per
bank, and each group loads its own copies of the two flags with the same
rules, so a flag drives the selects and enables of 128 bits. The flags stay
equal to their copies, since both start at zero and take the same inputs.
That netlist mapped the read index of the segment tables slower (0.998 ns,
from the sweeper's first flag through the loader's take into the index's
increment). The index now steps in the cycle after its read, from a
registered flag, which is exact because no read can follow while
``fill_busy`` is set, and a swap in the read's cycle cancels the step.

The unit timing check now passes::

    SUMMARY linker, slack in ns, margin 1.2, wire load none
      register    1.419  sweep_first_reg/Q -> cache[27]_reg/D
      input       2.224  cfg_tolerance[1] -> overlaps[2]_reg/D
      output      6.806  g_output[0].hold_copy_reg/Q -> cls_obj[47]
    TIMING PASS
    cells 41392 (buffers and ties excluded), flops 8337

7.3 Before and after
~~~~~~~~~~~~~~~~~~~~

The figures before (commit 3231f75) and after (commit cec5a8c) are given
below. The cells of ``synth -flatten`` and ``abc`` are counted as in section
6.3, which gives the same 37,438 for commit 3231f75.

==============================================  ==================  ==================
Figure                                          3231f75             cec5a8c
==============================================  ==================  ==================
cells, ``synth -flatten`` and ``abc``           37,438              39,936
flops                                           7,636               8,337
cells, unit timing script (Kogge-Stone map)     38,230              41,392
unit timing, worst register path, slow          0.225 ns            1.419 ns
register endpoints under 1.2 ns                 72                  0
unit timing check                               TIMING FAIL         TIMING PASS
longest two-operand carry chain in a slice      59 bits             30 bits
loads of one slot select                        five slices         one slice
record bits under one close output flag         640                 128
a segment every 4 cycles, rate cases            no drop             no drop
==============================================  ==================  ==================

7.4 Runs
~~~~~~~~

At commit cec5a8c ``make unit`` passes every unit bench (the linker's 68
runs with unchanged lines), ``make bench`` passes the 12 chip runs with
``FIGURE msamples_per_s 115.008``, and ``make rtl-lint`` is clean. The run
``signoff run signoff/beauly_chip.toml --only lock,design,bench,mutants,coverage
-j 4 --out build/signoff/bench`` on that commit gave the lines below.

    PASS  bench        17 of 17 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 397 s
    figures: bench_msamples_per_s=115.01 bench_cycles=33838
    SIGNOFF PARTIAL beauly_chip (not signed off): 4 passed; not applicable: lock; ...

Lines are covered at 99.03% (2,556 of 2,581) and branches at 97.34% (950 of
976). Two arms of the offset clamp of slices 0 and 1 are no longer covered:
the clamp now reads a register that only a datapath operation loads, and
before it also ran on unrelated words in cycles without an operation, which
reached them (the coverage run on commit 3231f75 misses no point in the
slices). Mutants are caught at 26 of 30 (4 more proved equivalent) and 18 of
20 in control logic (1 more proved equivalent). The draw changed with the
RTL and holds one new survivor, slice 1's ``read_3`` without reset, whose
reset value no operation reads. The verification plan lists both.

7.5 What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No synthesis, placement or tree of the flow was run on the new RTL, so the
  placed slack of -5.75 ns is not remeasured. The unit check gives every
  register path of the linker 1.27 ns or more without wire load, which is
  not a layout figure.
- The queue's ``entry_control``, the window entries and ``absorbed`` are
  among the worst placed endpoints but keep the allowance in the unit check,
  and they were not changed. The close output groups still take their
  enables from ``cls_ready``, which reaches all five groups.
- The coordinate unit's ``phase_carry`` and the finisher's ``scale_value``
  were not pipelined.
- The nearest paths to the allowance are the sweeper's first flag into the
  free-ID cache (1.419 ns) and the window count into the seam drop counter
  (1.437 ns), both in the controller. ABC's mapping moves such figures by
  0.2 to 0.4 ns with any change of the netlist, as the second and fifth steps
  showed, so the controller's margin is not secured by its structure.
- The losses above the envelope (a segment every three cycles) and the
  Murphi pipeline model were not run again. The schedule of every operation
  is unchanged, and every unit case gives the same cycle counts.
