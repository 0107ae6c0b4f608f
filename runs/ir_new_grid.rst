Static drop of the new grid
===========================

1. Run
------

The only drop figure of the chip (0.93% at ``u_adc/dvdd``) comes from the
first routed layout, whose grid had 5 um TopMetal1 stripes every 40 um and
rail stacks as wide as the stripe. The grid of ``flow/pdn.tcl`` now has
TopMetal1 pairs every 80 um, one pair just east of the converter's halo, and
rail stacks three cuts wide. No routed layout of the reworked design exists,
so the drop was measured on the global-route stage database of commit
dca527c, whose grid is that of the current ``flow/pdn.tcl``. Its cells are
placed and its grid is complete, but it has no signal wires, no fill cells and
none of the repair buffers of the later stages. Every run used two threads.

2. Sign-off on the stage database
---------------------------------

The database was copied as ``build/grt_results/6_final.odb`` and the sign-off
power and drop checks were run on it::

   signoff run signoff/beauly_chip.toml -D results=build/grt_results --only power,ir \
     -j 2 --out build/signoff/ir_grt -v

The power check passed (161 mW on ``test=workload`` at typical), and the drop
check stopped::

   ERROR ir           0 of 1 items passed, 335 s
           error run: the current of ANTENNA_3983, ANTENNA_3982, ANTENNA_3981 and 5554 more
           cannot be counted, since their supply pins are on no supply net

The global-route stage adds 3,983 antenna diodes and 1,574 repair and hold
buffers (1,088 ``sg13g2_buf_8``, 206 ``sg13g2_buf_1``, 118
``sg13g2_dlygate4sd3_1``, 110 ``sg13g2_buf_4``, 45 ``sg13g2_buf_2`` and 7
``sg13g2_buf_16``) and leaves their supply pins open. The repair on the
routed database (``flow/eco.tcl``) and the final stage both run
``global_connect``, so a final database will not have these open pins, but
the stage database cannot be judged as it stands.

3. Method
---------

The drop was then solved by OpenROAD's ``analyze_power_grid`` in a session of
the flow (``make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk NUM_CORES=2 run``
with a scratch ``RUN_SCRIPT``, and the database as ``5_1_grt.odb`` in a
separate work folder). The session
did the following, in this order:

- ``load_design``, which reads the slow and fast Liberty and sources the
  flow's ``setRC.tcl``, then ``global_connect`` in memory (11,114 open supply
  pins before, 0 after).
- ``estimate_parasitics -placement`` and ``report_power -corner slow``. The
  guides read back give no parasitics (``GRT-0008``), and the power with
  ``-global_routing`` was the same to four digits.
- Pad cells set to zero power, as sign-off leaves the pads' own current out,
  and ``u_adc`` set to 8.64 mW, its 8 mA at 1.08 V, because its Liberty carries
  no power. This leaves 668 mW on the grid.
- ``set_pdnsim_net_voltage`` at 1.08 V and 0 V, then ``analyze_power_grid
  -corner slow -enable_em`` on VDD and VSS, writing the voltage and current
  files that ``scripts/layout/ir_converter.py`` reads.

The grid is fed at the bond pads of the six VDD and six VSS pads, which the
solver found on its own (0.04 to 0.12 mV at the bond pads). The session was
run twice. In the first the layers kept the database's resistances. In the
second each layer was given the kit tech LEF's resistance with
``set_layer_rc`` (per micron at its minimum width, and per cut), since the
sign-off drop check takes the kit's resistances. The converter check was run
on each result with the slow supply::

   scripts/layout/ir_converter.py <ir folder> --supply 1.08

Finally a copy of the database with ``global_connect`` applied and nothing
else was written, and the sign-off run and the converter check were repeated
on it the way the Makefile runs them::

   signoff run signoff/beauly_chip.toml -D results=build/grt_connected --only power,ir \
     -j 2 --out build/signoff/ir_grt_connected -v
   make ir-converter IR_FOLDER=build/signoff/ir_grt_connected/ir

4. Results
----------

The table gives the worst drop of each rail against 2% of the supply, and the
drop and current at the converter's supply pins against the chip's share of
1.5%. The last column is the sign-off figure of the first routed layout on
the old grid.

======================  =============  =============  ===============  ==============
Figure                  Solver, kit    Solver,        Sign-off on the  Old grid,
                        resistances    database's     connected copy   first layout
======================  =============  =============  ===============  ==============
Corner and supply       slow, 1.08 V   slow, 1.08 V   typical, 1.2 V   typical, 1.2 V
Power, pads included    763.7 mW       763.7 mW       161 mW           168.3 mW
Activity                flow estimate  flow estimate  workload         workload
Rail limit (2%)         21.6 mV        21.6 mV        24.0 mV          24.0 mV
VDD worst               91.35 mV       117.56 mV      12.99 mV         0.93%
                        (8.46%)        (10.88%)       (1.08%)
VDD median              54.96 mV       48.29 mV       10.52 mV         not recorded
VSS worst               96.70 mV       206.13 mV      11.49 mV         not recorded
                        (8.95%)        (19.09%)       (0.96%)
VSS median              45.18 mV       40.36 mV       8.66 mV          not recorded
Pin limit (1.5%)        16.2 mV        16.2 mV        18.0 mV          18.0 mV
``u_adc/dvdd`` drop     56.21 mV       49.54 mV       12.99 mV         0.93%
``u_adc/dvss`` drop     46.65 mV       41.25 mV       11.49 mV         not recorded
``u_adc/dvdd`` current  8.00 mA        9.07 mA        8.00 mA          8.00 mA
``u_adc/dvss`` current  8.00 mA        8.28 mA        8.00 mA          8.00 mA
Verdict                 fail           fail           pass             pass
======================  =============  =============  ===============  ==============

The solver with the kit's resistances reported, for VDD and then VSS::

   Net              : VDD
   Total power      : 6.68e-01 W
   Average IR drop  : 5.17e-02 V
   Worstcase IR drop: 9.13e-02 V
   Percentage drop  : 8.46 %
   Net              : VSS
   Average IR drop  : 4.20e-02 V
   Worstcase IR drop: 9.67e-02 V
   Percentage drop  : 8.95 %

The sign-off run on the connected copy reported::

   PASS  ir           2 of 2 items passed, 589 s
           pass drop/VSS: 0.95792 % (at most 2), 11.5 mV at u_adc (760.28, 1339.84)
           pass drop/VDD: 1.0822 % (at most 2), 13 mV at u_adc (760.28, 1739.84)
           note: the pads' own current is left out
           note: static, with ideal supplies: VSS over its 6 pin shapes on TopMetal1, at pads; VDD over its 6 pin shapes on TopMetal1, at pads

and the converter check passed its four items::

   PASS ir_dvdd 12.99 mV (1.08% of 1.2 V) at u_adc/dvdd (760.28, 1739.84), limit 18.0 mV (1.5%, the rail's 2% less 0.5% inside the macro)
   PASS ir_dvss 11.49 mV (0.96% of 1.2 V) at u_adc/dvss (760.28, 1339.84), limit 18.0 mV (1.5%, the rail's 2% less 0.5% inside the macro)

5. Causes
---------

At the workload's power the new grid holds both rails within 2%. The worst
drop is at the converter's pins, where 8 mA enters over three or four
straps, and it stands 0.15 points above the old grid's at a slightly lower
power. The grids differ in the TopMetal1 stripes, which are halved, but the
netlists differ as well, so the share of each is not known. Across the core
the drop rises from the pads to 10 to 11 mV in the middle, and no VDD pin
lies more than 2.5 mV above the median of 10.5 mV. Most of the drop thus
builds up in the ring and the top stripes rather than in the rails.

The flow's power estimate is 763.7 mW at slow (104.7 mW of it in the pads),
against 161 mW on the workload at typical. It takes the default activity
of OpenSTA, which gives some logic cones far more switching than the
workload does. At that power every rail misses by about four times. The
shape is the same. VDD drops about 30 mV at the edge of the core and 60 mV in
the middle, and the supply pins of the east pads, which are joined to the
core ring on that side, stand near 50 mV, since that edge has no core supply
pad. The worst point lies in a window of 78 small cells near
(1500, 1535), a cone of XNOR, NAND and NOR gates, which draw 4.08 mW in the
flow's estimate and 0.012 mW in the workload.

The database's layers do not carry the kit's resistances. The flow's
``setRC.tcl`` writes its fit for signal wires into the layers, and the stage
saves them: Metal1 1.367 ohm per square against the kit's 0.135, Metal2 to
Metal5 0.126 to 0.507 against 0.103, and a tenth of the kit's resistance
for every cut (2 ohm for Via1 to Via4 against 20). The solver takes them
unless ``set_layer_rc`` is given again, so with the database's values the
Metal1 rails are ten times too resistive, and the VSS rail at the hot spot
reaches 206 mV. With those values 0.53 mA of the grid's own current enters
the converter's ``dvdd`` strip at one strap and leaves it at the next, and
the converter check, which adds the currents of the straps, counts 9.07 mA.

6. What failed or went unchecked
--------------------------------

- The sign-off drop check cannot judge the global-route stage database as it
  stands (section 2). The passing figures come from a copy with only
  ``global_connect`` applied, as the final stage does it.
- There are no signal wires. The solver's power rests on placement
  parasitics, and sign-off's power on an extraction that finds none on the
  signal nets, so its switching power lacks the wire capacitance.
- Fill cells, the repair buffers of the detailed-route stage and of
  ``flow/eco.tcl``, and any decoupling cells are not in the database.
- The workload's power was solved at typical only, the sign-off check's
  corner. The slow corner was solved only with the flow's estimate.
- The pads' own current is left out in every run. The converter's 8 mA is the
  figure of its integration notes, and the 0.5% left to the drop inside the
  macro is not measured.
- Current density was not judged, and glitch power is left out of the
  workload's power.
