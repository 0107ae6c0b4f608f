Setup repair at placement on the second placement
=================================================

1. Run
------

The stock flow repairs setup only after the clock tree. To see how much of the
second placement's miss is fanout that repair mends, and how much is depth of
the RTL, ``repair_timing`` was run on its placed database (commit e8db4db) in
a session of its own, at the slow corner with placement parasitics::

    repair_timing -setup -setup_margin 0 -max_passes 3 -sequence "unbuffer,sizeup,swap,buffer"

The session read the same Liberty files and SDC as the flow and the
platform's ``setRC.tcl``, with the pads and the gating cells kept out as the
flow keeps them. The repaired database was not taken further, and the flow
itself was not changed by this run.

2. Results
----------

Repair ran for 901 s and added 0.4% of cell area. The figures before and after
are listed below.

=======================================  ===========  ===========
Figure                                   Before       After
=======================================  ===========  ===========
Worst setup slack                        -25.24 ns    -10.71 ns
Total negative slack                     -50,333 ns   -37,298 ns
Failing endpoints                        19,256       18,949
=======================================  ===========  ===========

The worst groups after repair are listed below.

==============================================  ============  ==========
Start unit to end unit                          Worst (ns)    Endpoints
==============================================  ============  ==========
linker banks to linker banks                    -10.71        972
segment builder to segment builder              -10.36        359
linker queue to link memory                     -8.91         26
segment builder to linker queue                 -8.64         1,358
linker queue to linker controller               -8.58         754
finisher to finisher                            -6.29         693
``rst_n`` to every reset pin (8 ns bound)       -4.57         10,000+
==============================================  ============  ==========

3. Diagnosis
------------

Repair spent its passes on the linker controller's paths, the worst endpoints,
and took them from -25.2 ns to -8.6 ns by sizing and rebuffering the decision
logic, which is still about 17 ns deep. It did not reach the other groups,
whose worst slacks are unchanged. The controller therefore needs a pipeline
stage in the RTL, and the fanout groups (the segment builder's ``load_3``
select over about 400 accumulator bits, the bank pipeline's forwarding select)
need registered copies of their selects, since repair at placement does not
reach them within a usable run time. The controller's pipeline stage and
the bank pipeline's registered select copies were done in the RTL next
(commit 52a7828), whose netlist is the third placement. The segment builder's
select was not split.
