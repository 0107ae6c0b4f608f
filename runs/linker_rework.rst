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
