Pad exits, seal ring and fill density on the first routed layout
================================================================

1. Run
------

The whole sign-off run of ``signoff_first`` left three classes of DRC marker
that belong to the pad ring and the finishing step rather than to the router's
own spacing and shorts. Its report lists them as follows.

::

   rule/Pad.fR_M3   335 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um'
                    at (2939.00, 1543.50) in beauly_chip, (2939.00, 2244.48) ...
   rule/Seal.d.Via2 6 of 'Min. EdgeSeal-Activ enclosure of EdgeSeal-Via2 ring = 1.30'
                    at (3048.47, 1268.40) in beauly_chip, (3048.23, 1389.36) ...
   rule/M3Fil.h     13 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage
                    ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
   note: not counted: 806 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

Each class was traced on the databases and GDS of that run
(``6_final.odb``, ``6_final.gds``, ``6_sealed.gds``, route guide), fixed in
``flow/pad_ring.tcl`` or ``flow/seal_fill.py``, and the fix was shown on the
same layout. The layout was not routed again. The runs are listed below, each
with two threads.

==========================================================  ===========  =======
Run                                                         Input        Time
==========================================================  ===========  =======
global route with and without the new pad ring blockages    4_cts.odb    3 min
seal ring and fill, ``flow/seal_fill.sh``                   6_final.gds  2.4 min
kit density deck, ``run_drc.py --density_only``             sealed GDS   14 min
kit main deck, tables ``pad`` and ``vian``                  sealed GDS   6 min
kit main deck, filler and seal ring tables                  sealed GDS   18 min
kit main and extra decks on clips                           clips        1 to 9 min
==========================================================  ===========  =======

2. Pad exits and seal ring
--------------------------

Both classes come from the router. The band between the die edge and the I/O
cells, which holds the bond pads and the seal ring, had no routing blockage,
and the converter span opens it to the core, since it holds no I/O cell. The
global router took the band as free capacity around the overflowed core, and
the detailed router followed its guide. In ``6_final.def`` 372 core nets have
wires within 310 um of the die edge, some of them over 1000 um long. For
example, Metal2 wires of several nets run along the east edge at x = 3040 to
3049 um, from y = 1268 to 2423 um, and their Via2 cuts stand on the seal
ring's Via2 ring at x = 3048.08 um. That breaks the ring's width (Seal.c1.Via2,
and V2.a where the cuts merge) and its Activ enclosure (Seal.d.Via2). Other
wires end on or beside the bond pads and the pad ends of the I/O cells, where
the kit's exit strip of 7 um is not covered, so the markers that touch them
count (Pad.fR). The 806 markers where the kit's own bond pad meets its I/O cell
are not the layout's, since the I/O cell's metal is not solid over the 7 um
next to the pad. The sign-off command notes them and does not count them.

``flow/pad_ring.tcl`` now places routing blockages on every routing layer,
Metal1 to TopMetal2, from the die edge to halfway into the I/O cells (230 um)
on all four sides, and over the converter span to the inner edge of the I/O
row (320 um). A first version stopped at 140 um, the nominal outer edge of the
I/O cells. The north and east rows stand on whole microns, 0.48 um further
out, and the router's wires in that sliver still touched 136 Pad.fR markers in
the check below. The pad nets are special nets that the router leaves alone,
and the I/O cells' core-side pins stay outside the blockages. The global route of the first
pass's tree database (``4_cts.odb``) was run with the flow's layer settings
(``flow/fastroute.tcl``, ``flow/pre_global_route.tcl``) and the flow's
options, once as it was and once with the blockages of the new script added.
Both versions of the blockages gave the same guide, since the I/O cells
obstruct every layer. A guide counts in the 140 um band when it reaches more
than half a routing cell past its edge.

==============================================  ============  ============
Figure                                          As routed     Blockages
==============================================  ============  ============
Guides in the 140 um band                       1,912         0
Nets with guides in the band                    176           0
Guides in the converter span (140 to 317 um)    2,584         37
Nets with guides in the span                    279           4
Total overflow                                  13,112        9,860
Wire length (m)                                 16.82         16.11
==============================================  ============  ============

The four nets left in the span are guides that the global router, which is
allowed to leave overflow, put across blocked cells on their way round the
converter. The detailed router treats the blockages as hard, so it has to find
them another way.

The detailed route was not run again. To show which markers the blockages
remove, the wires and vias of the top cell that touch the blocked areas were
taken out of ``6_final.gds`` (1,445 shapes on Metal2, 2,164 on Metal3, 907 on
Metal4, 473 on Metal5, 43 on TopMetal1, and 2,538 vias), which leaves their
nets open, and the result was sealed and filled with the new step. The kit's
main deck ran its tables ``pad`` and ``vian`` on the whole die, and the main
and extra decks ran on a clip of the east edge, 2880 to 3084.48 um by 1150 to
2550 um, with the seal ring::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=GDS --topcell=beauly_chip --table=pad --table=vian --mp=1 --density_thr=2
   $PYTHON_EXE .../run_drc.py --path=CLIP --topcell=beauly_chip --no_density --mp=1 --density_thr=2

The markers are listed below. A Pad.fR marker counts in sign-off only where
it touches a shape of the top cell, so that column is given as well.

==============================  =============  ==============
Rule                            ``6_sealed``   Wires removed,
                                               new step
==============================  =============  ==============
Pad.fR, Metal2 to TopMetal2     1,430          866
of those touching a top shape   470            0
V2.a, whole die                 7              3
Seal.c1.Via2, east clip         2              0
Seal.d.Via2, east clip          6              0
V2.a, east clip                 2              0
M2.b, M3.b, M3.d, east clip     26             0
==============================  =============  ==============

The 866 Pad.fR markers left are the kit's own, one set at each of the 59 I/O
cells where its bond pad meets it, and touch no shape of the top cell. The
three V2.a markers left on the die stand in the core on the router's wires.

3. Fill density
---------------

The step kept its metal squares 0.6 um from every wire and filled only where a
2 um square fitted. The routed core has few gaps of 3.2 um between wires, so
it took almost no metal fill there. On ``6_sealed.gds`` the core's metal fill
covered 0.7% of a 200 um square at (1300, 1300) on Metal2 and 1.0% on Metal3,
against 23% and 18% of wiring. Its failing 800 um windows of Metal2 to Metal5
lay between 12.6% and 24.9%, and the global Metal2 density at 31.1%.

``flow/seal_fill.py`` now keeps the metal squares 0.42 um from wires (MFil.c)
and adds a gap fill on Metal1 to Metal5. The room that the squares leave,
0.42 um from every wire and square, is cut into cells of 2.38 um at a 2.8 um
pitch (3.78 um in y on Metal1, so that the cuts fall on the rails), and every
piece at least 1.0 um wide is drawn. The SG13G2 Layout Rules (section 5.18,
Metal(n):filler) ask 1.0 um minimum width, 5.0 um maximum, and 0.42 um to
other fill and to metal. The fill is computed from whatever wires the GDS holds, so the next
route gets its own. The three Activ windows over the converter were a second
cause. Its halo took no front-end fill, and with the converter a black box of
no Activ the window at (0, 1200) to (800, 2000) could not reach 25% even if
the converter held 25% itself (20.9% by the figures of that window). The halo
now takes front-end fill, 5 um clear of the converter's outline. It stays free
of cells, as the requirements ask.

The step ran on ``6_final.gds`` of the first pass in 142 s on two threads and
wrote ``sealed_fix.gds``, and the kit's density deck was run on it. The
figures before are those of the sign-off run on ``6_sealed.gds``, which runs
the same deck::

   flow/seal_fill.sh 6_final.gds sealed_fix.gds
   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=sealed_fix.gds --topcell=beauly_chip --density_only --density_thr=2 --mp=1

The global densities below are the deck's own report.

=========  ===============  ==============  ==============
Layer      Fill after (%)   Density before  Density after
           of the die       (%)             (%)
=========  ===============  ==============  ==============
Activ      7.6              37.25           37.63
GatPoly    9.0              18.97           19.41
Metal1     17.9             40.78           45.95
Metal2     17.6             31.14           36.81
Metal3     14.1             38.88           46.01
Metal4     15.8             44.17           50.52
Metal5     25.0             40.80           52.87
TopMetal1  5.1              46.53           46.53
TopMetal2  9.6              39.90           39.90
=========  ===============  ==============  ==============

The markers of the deck and the lowest 800 um window of each rule are listed
below. No window exceeds its maximum (65% for Activ, 75% for the metals), and
every global density lies within its limits.

=========  ========  ==================  ========  ==================
Rule       Before    Lowest window (%)   After     Lowest window (%)
=========  ========  ==================  ========  ==================
AFil.g2    3         11.54               2         17.07
M1Fil.h    1         18.38               1         22.31
M2Fil.h    14        15.58               3         20.47
M3Fil.h    13        12.61               1         21.67
M4Fil.h    3         21.33               0         over 25
M5Fil.h    13        17.21               0         over 25
M2.j       1         31.14 (global)      0         36.81 (global)
Total      48                            7
=========  ========  ==================  ========  ==================

Every window left contains the converter, which is a black box in this GDS
with no shape of its own and no fill over it. It covers 20% to 37.5% of those
windows. The table gives, for each, the density of the rest of the window and
the density that the converter's own layout needs for the window to pass.

=========  ===========================  ==========  ===========  =============
Rule       Window (um)                  Converter   Rest of the  Needed in the
                                        share (%)   window (%)   converter (%)
=========  ===========================  ==========  ===========  =============
AFil.g2    (0, 1200) to (800, 2000)     37.5        27.3         21.2
AFil.g2    (400, 1200) to (1200, 2000)  34.0        36.3         3.0
M1Fil.h    (0, 1200) to (800, 2000)     37.5        35.7         7.2
M2Fil.h    (0, 1200) to (800, 2000)     37.5        39.5         0.9
M2Fil.h    (400, 800) to (1200, 1600)   20.4        30.1         5.2
M2Fil.h    (400, 1200) to (1200, 2000)  34.0        31.0         13.3
M3Fil.h    (400, 1200) to (1200, 2000)  34.0        32.8         9.8
=========  ===========================  ==========  ===========  =============

The rest of each window lies above 25%, so the windows pass once the
converter's layout, with its own fill, is in the GDS.

4. Fill rules
-------------

The kit's main deck ran its filler and seal ring tables (``metalnfiller``,
``activfiller``, ``gatpolyfiller``, ``topmetal1filler``, ``topmetal2filler``,
``sealring``) on the whole of ``sealed_fix.gds`` and found no marker in its
35 rules. The main and extra decks ran on two clips of it, 400 um square at
(1300, 1300) in the core and 600 um by 300 um at (250, 1750) over the
converter's north-west corner, its halo and the strap span. The first version of the gap fill gave
markers inside both clips: pieces with a neck under 1.0 um or a notch under
0.42 um, measured corner to corner, where two wires reach into one cell from
opposite corners.

==========  ==================  ==================
Rule        Core clip, inside   Corner clip, inside
==========  ==================  ==================
MnFil.a1    24                  16
MnFil.b     4                   7
==========  ==================  ==================

The step now runs a width and a space check on its own pieces and drops each
piece that fails, about 0.2% of them on Metal2. After that change both clips
show filler markers only on shapes that the clip edge cuts. The east clip of
section 2 was filled by the step before this change, which does not touch the
pad and seal ring rules.

5. Bad input
------------

``make seal-fill-bad`` seals and fills the small chip of
``tests/cases/seal_fill`` and refuses its three bad copies. It passed with
the new step in 22 s. The good chip took fill on every layer, and each bad
copy stopped the step with its own error and left no output::

   seal_fill: ERROR: beauly_chip holds no die area on layer 189/4
   seal_fill: ERROR: build/checks/seal_fill/bad.gds already holds a seal ring
   seal_fill: ERROR: beauly_other has no layout and no LEF size, so fill could cover it

6. What failed or went unchecked
--------------------------------

- The layout was not routed again with the blockages. The detailed router
  will have to find another way for the four nets whose guides cross the
  blocked span, and no sign-off run has been made on the new scripts.
- Seven density windows stay under 25%, all over the converter, as section 3
  gives. They need the converter's layout.
- The 866 Pad.fR markers at the kit's bond pads and I/O cells stay. Only a
  bond pad with a solid 7 um exit, or the kit's own fix, removes them.
- ``flow/pad_ring.tcl`` has not run in a new floorplan. Its blockage section
  ran on ``4_cts.odb`` with the same variables, for the global route above.
- The extra rule deck ran on clips only. No LVS was run with the new fill.
- The density minima of Metal4 and Metal5 are known only to lie above 25%.
  A run of the density deck with its window limits raised to 100%, which
  lists every window, ran for over 9 minutes on its first rule and was
  stopped.
