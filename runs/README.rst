Flow runs
=========

1. Runs
-------

Every run of the layout flow that decided something is listed below, failed
ones too, with its own record. The figures are those of the flow's own reports
at the stage reached (``3_detailed_place.rpt`` after placement), at the slow
corner with placement parasitics. Setup figures are for all clocks together
unless the record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 12 10 12 8 14

   * - run
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area mm2
   * - `synth_full_rtl <synth_full_rtl.rst>`_
     - synthesis
     - not judged
     - not judged
     - not judged
     - none
     - none
     - 1.81 cells
   * - `floorplan_metal5 <floorplan_metal5.rst>`_
     - power grid, failed
     - not judged
     - not judged
     - not judged
     - none
     - none
     - 2.01 cells
   * - `place_first <place_first.rst>`_
     - detailed placement
     - -21.14
     - -62,697
     - -0.57
     - 365 (6.6%)
     - none
     - 2.21 cells

2. Rebuilding
-------------

Each run is rebuilt from a clean checkout with the make rules of the flow,
which restart from the saved database of the first stage whose inputs changed.

::

    make -f flow/flow.mk place            # synthesis, floorplan, placement
    make -f flow/flow.mk check-place      # constraints, macros, supplies
    make -f flow/flow.mk check-floorplan  # floorplan and scan targets
    make -f flow/flow.mk picture          # placed layout as a PNG
