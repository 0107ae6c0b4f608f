Reset trees and converter pin registers
=======================================

1. Run
------

The flow of commit d7dc42a was run from synthesis through the tree stage
(``make -f flow/flow.mk cts NUM_CORES=3``) into ``build/flow``. Later commits
change only comments and names in its hooks. It differs from the first routed
pass (``route_first``, ``signoff_first``) in one RTL line and two flow steps,
described below. The reference is the first pass's tree database
(``4_cts.odb`` of RTL 52a7828) and its placed database, which the flow of
commit c782732 rebuilt byte for byte (``3_place.odb``). Every figure below
rests on the placement or global-route estimate of the parasitics, so none
of them is a sign-off figure.

2. Reset distribution
---------------------

The first sign-off run missed recovery by 2.46 ns in ``func`` and 7.64 ns in
``shift``. Each reset of ``rstgen`` leaves through a test-mode bypass gate
(``sg13g2_o21ai_1``) that selects between its release register and
``rst_n``. At global placement that gate drove the net alone, about 12,100
loads for the core reset. Placement repair (``repair_design`` in
``3_4_place_resized``) then split every net over the Liberty fanout limit of
8, and its fanout repair inserts the kit's weakest buffer. The placement log of the first pass
shows the counts, which include those nets::

   [INFO RSZ-0035] Found 1436 fanout violations.
   [INFO RSZ-0038] Inserted 13410 buffers in 2279 nets.

Repair only checks the design rules, and the kit allows 2.51 ns of slew and
0.3 pF on ``sg13g2_buf_1``, so each buffer was loaded up to that limit at the
placement estimate. The first pass's placed database holds 2,349 such
buffers on the five release nets, 2,346 of them ``sg13g2_buf_1``, up to ten
deep on the core reset. Nothing in the flow judged the recovery paths that
they carry. Global placement is not timing driven, and the bounded setup
repair after the tree works on the worst setup endpoints in the linker. The
SDC sets no tighter slew limit. Routing then raised the wire load of these
buffers past their limit (562 fF at sign-off).

The flow now builds the trees itself in ``flow/reset_tree.tcl``, a hook
before placement repair (``PRE_RESIZE_TCL``). At that point the loads have
their global positions and the scan chains are stitched, so the set of reset
pins is final, and repair finds every reset net inside the fanout limit and
leaves it alone. Detailed placement legalizes the buffers with everything
else, and the clock tree is built afterwards around them. The hook takes
every net that drives more than 8 asynchronous reset pins (the five release
nets and the ``rst_n`` pad net) and the gated ``rst_n`` net that the five
bypass gates share. Loads are grouped by position into groups of at most 8,
each group behind the weakest buffer that drives its estimated load, and a
root buffer stands beside the bypass gate or the pad. Its log for this run::

   Reset tree 3 on _153899_: 12098 loads, 7 levels, 1764 buffers, driven by _455715_
   Reset tree 5 on p2c_rst_n: 11 loads, 3 levels, 5 buffers, driven by u_pad_rst_n
   Reset tree 6 on _153882_: 5 loads, 2 levels, 3 buffers, driven by _455696_
   Reset trees: 7 nets

The seven trees hold 1,947 buffers (1,456 ``sg13g2_buf_4``, 387
``sg13g2_buf_8``, 99 ``sg13g2_buf_16`` and 5 ``sg13g2_buf_2``). Repair then
inserted 11,035 buffers in 2,295 nets, and the placed design has 132,297
instances against 134,249 in the first pass.

The timing was read by ``scripts/layout/reset_report.tcl DATABASE MODE
CORNER REPORT [-placement|-global_routing]``, one OpenROAD session per mode
and corner with only that corner's libraries, the mode's SDC from
``constraints/`` and placement parasitics, with ideal clocks on the placed
database and propagated clocks on the tree database. The script is a report for this record and gives no verdict. The
worst slack of the 13,246 reset pins is given below in ns, with the number of
failing endpoints where there are any.

==========  ======  =========================  =========================  ==================  ==================
Mode        Corner  First pass, placed         First pass, tree           This run, placed    This run, tree
==========  ======  =========================  =========================  ==================  ==================
func        slow    recovery -0.850 (411)      recovery +0.239            recovery +4.166     recovery +3.703
func        slow    removal +1.170             removal +1.104             removal +0.986      removal +0.871
func        fast    recovery +4.514            recovery +4.884            recovery +6.132     recovery +5.842
func        fast    removal +0.444             removal +0.419             removal +0.379      removal +0.304
shift       slow    recovery -5.906 (13,060)   recovery -2.601 (10,789)   recovery +1.928     recovery +1.898
shift       fast    recovery +1.779            recovery +3.065            recovery +4.418     recovery +4.400
==========  ======  =========================  =========================  ==================  ==================

In ``shift`` the recovery paths start at ``rst_n`` under its 8 ns bound, and
``rst_n`` has no hold check, so no removal path is timed. The worst ``shift``
path of the tree database now runs from the pad through 17 cells::

   u_pad_rst_n/p2c (sg13g2_IOPadIn)     0.479
   reset_tree_5_root/X (sg13g2_buf_16)  0.707
   _455696_/Y (sg13g2_nand2_1)          2.366   gated rst_n, shared bypass input
   _455715_/Y (sg13g2_o21ai_1)          2.988   core reset bypass gate
   reset_tree_3_0_463/X (sg13g2_buf_4)  5.865
   ...payload_age2[214]$_DFF_PN0_/RESET_B  slack 1.898 (MET)

The tree databases were also routed globally by the flow's global route step
alone (``make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk
WORK_HOME=$PWD/build/flow NUM_CORES=3 do-5_1_grt``), which left 13,219
overflowed edges in this run and 13,278 in the first. The report was then run
with parasitics from that route (``-global_routing``). This estimate follows
the wiring that the detailed router starts from, but
not its detours. The first pass's figures there stand between its placement
estimate and its sign-off run.

==========  ======  =========================  ======================
Mode        Corner  First pass, global route   This run, global route
==========  ======  =========================  ======================
func        slow    recovery -1.079 (272)      recovery +4.033
func        slow    removal +1.096             removal +0.882
func        fast    recovery +3.290            recovery +5.803
func        fast    removal +0.364             removal +0.284
shift       slow    recovery -5.616 (12,969)   recovery +1.571
shift       fast    recovery +1.387            recovery +4.174
==========  ======  =========================  ======================

In the ``shift`` path of the global route the leaf buffer of the pad's tree
drives 0.44 pF, because the shared bypass gate stands about 1 mm from the
release registers that it groups with, and that gate then takes 1.25 ns. A
limit of 800 um on every branch of a tree was tried in its own flow folder
(``build/flow_reach``). It gave +0.58 ns in ``shift`` and +3.96 ns in ``func``
at slow on the same estimate, because the extra splits added levels, so it
was not kept.

The worst slew and load on any reset net are listed below for both
databases at the slow corner.

============================  ========================  ========================
Figure                        First pass, tree          This run, tree
============================  ========================  ========================
Worst slew                    1.65 ns (limit 2.51)      0.79 ns (limit 2.51)
Largest load against limit    0.26 pF (limit 0.30)      0.07 pF (limit 0.51)
Nets over a limit             none                      none
============================  ========================  ========================

3. Converter pin registers
--------------------------

The first routed pass missed setup at ``en`` by 2.40 ns. Synthesis had
merged the ``en`` register with ``u_core.u_cordic.g_angle[4].z_in[0]``, a
CORDIC register that also resets to 0 and loads a constant 1 under the same
reset, and placement put it far from the converter. The RTL change (commit
1650127, in ``frontend.sv``) gives the enable its own state as input,
``adc_en <= adc_en || settle == 2'd0``. The
value is the same in every state that the design reaches, but no other
register has that input, so synthesis keeps it apart. A ``keep`` attribute on
the register or on its wire does not stop Yosys from merging it, which was
tried on a small case first. The synthesized netlist now drives ``u_adc/en``
from ``u_core.u_frontend.adc_en$_DFF_PN0_``.

``flow/converter_registers.tcl``, a hook before global placement
(``PRE_GLOBAL_PLACE_TCL``), then finds the 27 registers by their connection to
the converter's pins and fixes each in the row at its pin's height, at the
first free site east of the 40 um halo. Global placement builds the front end
around them. After the tree stage their pins stand 43.5 to 45.2 um (capture
inputs) and 57.7 to 59.0 um (``en`` and range outputs) from the converter's
pins, and the hold repair after the tree put three ``sg13g2_dlygate4sd3_1``
cells on each of the 24 capture paths (72 in all). No other cell stands
between a pin and its register.

``make converter-timing LAYOUT_DB=<4_cts.odb> SPEF_DIR=-placement`` passes on
every item of this run's tree database. Its worst figures are listed below in
ns, against the same check on the first pass's tree database.

=========================  ===============================  ===============================
Item                       First pass, tree                 This run, tree
=========================  ===============================  ===============================
``en`` setup, slow         -2.004                           +0.767
``range_a`` setup, slow    -0.053                           +0.670
``range_b`` setup, slow    +0.037                           +0.643
``dout`` setup, slow       +0.943 (``dout_a[4]``)           +0.895 (``dout_b[11]``)
``dout`` hold, slow        -0.003 (``dout_b[0]``)           +0.304 (``dout_b[4]``)
``dout`` hold, fast        +0.020 (``dout_b[0]``)           +0.140 (``dout_b[9]``)
Verdict                    3 items fail                     every item passes
=========================  ===============================  ===============================

The first routed pass, with extracted parasitics, gave ``en`` -2.40 ns,
``range_a`` -0.24 ns and ``range_b`` -0.19 ns of setup and hold misses of
-0.008 to -0.051 ns on ``dout_a[3]``, ``dout_b[0]`` and ``dout_b[1]``.

4. Other checks
---------------

``make -f flow/flow.mk check-place`` passes in both modes and
``make -f flow/flow.mk check-floorplan`` meets every target, with 51.7% of the
free rows used, no cell in a halo, chains of 3314, 3309, 3312 and 3311 flops
and 4 lockup latches. ``make floorplan-figures`` and ``make keepout`` pass on
the placed database, ``make scan-shift`` passes on the tree database (every
chain shifts its length), and ``signoff run --early`` on the placed database
ends with ``SIGNOFF PARTIAL`` with its ``sdc``, ``constrained`` and
``exceptions`` checks passed.

The RTL change was checked for behaviour on the RTL of commit 1650127. The
results are listed below.

=====================  ==============================================
Command                Result
=====================  ==============================================
``make rtl-lint``      passes
``make unit``          every unit bench passes
``make fourstate``     ``FOURSTATE PASS``
``make bench``         12 passed, 0 failed, 115.008 Msample/s
=====================  ==============================================

After the tree the setup repair of ``flow/post_cts.tcl`` started from 3,598
failing endpoints (WNS -11.63 ns, TNS -11,087 ns), against 16,858 in the first
pass, where the reset pins under the 8 ns bound from ``rst_n`` made up most of
them. Its bound of 10% of the failing endpoints then took 359 endpoints
instead of 1,685, and it ended at -5.84 ns (TNS -3,431 ns) against -4.26 ns
(TNS -3,045 ns). The worst endpoints are in the linker controller and banks in
both runs.

5. What failed or went unchecked
--------------------------------

- Detailed routing, extraction and sign-off were not run, so the recovery
  and converter figures rest on estimates. In the first pass the sign-off
  figure was 1.4 ns (``func``) and 2.0 ns (``shift``) below the global-route
  estimate, mostly on buffers loaded to their limit. The tree buffers of this
  run are loaded far below theirs, but the ``shift`` margin of 1.57 ns at the
  global route is not proven until the chip is routed. The open row
  ``slack:recovery`` in ``signoff/pending`` stays until a whole sign-off run
  shows it closed.
- The converter's setup margin of about 0.65 ns at slow rests on the present
  clock tree, which reaches ``u_adc/clk`` at 2.33 ns and its latest register
  at 3.96 ns at slow (``make clock-tree`` on this tree database, which fails
  on insertion and skew as in the first pass). Balancing the macro tree will
  move it.
- The reset report is not a check and has no bad input.
