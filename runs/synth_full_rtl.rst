First synthesis of the full RTL
===============================

1. Run
------

The whole of ``rtl/`` was synthesized flat by ``make -f flow/flow.mk synth``
with the slow Liberty, ``ABC_AREA = 1`` and a clock of 8695 ps for ABC.

2. Cause and fix
----------------

The first attempt spent more than twelve minutes in Yosys's own generic pass
(``abc -fast``, step 4.6 of the log) on a 20 MB netlist, before the mapping to
the kit's cells had started. That pass only prepares a netlist that the
mapping pass with the area script maps again, so it was left out with
``SYNTH_ARGS = -noabc``, and the attempt was stopped. The second attempt
completed in about 19 minutes, five of them in the mapping pass.

The netlist is far larger than the plan. The statistics report gives these
lines::

      278545 5.18E+06 cells
      142572 1.03E+06   sg13g2_buf_1
       13522 6.62E+05   sg13g2_dfrbpq_1

The floorplan step then removed the buffers that ABC inserted::

    [INFO RSZ-0026] Removed 142882 buffers.

The table below compares the netlist with the plan.

==============================  ============  ============
Figure                          Plan          Netlist
==============================  ============  ============
Cells, without ABC buffers      31,000        135,973
Flops                           5,600         13,522
Standard-cell area, mm2         0.75          1.81
Core side at 53%, um            about 1800    2389
Die side, um                    about 2550    3115
==============================  ============  ============

The flops fall mostly in the track linker (6,996, of which 4,445 in the bank
datapath and 1,363 in the segment queue), the CORDIC (2,038), the finisher
(1,239) and the segment builder (1,195). The count is above the ceiling of
62,000 cells in the limits even without the buffers. It was reported to the
RTL owners, and the flow goes on with this netlist.

3. Not checked
--------------

Timing was not judged at synthesis. The RTL kept changing during the run, so
the placement in the record of the first placement is of a later snapshot.
