# Bad input for scripts/layout/analog_straps.tcl

make_bad_analog_straps.tcl copies a database that holds the converter straps and breaks five of
them. The wire of adc_avdd1 is removed. The jog of adc_avdd0 is removed, so that its pad run and
pin run are left 55 um apart. The whole strap of adc_vcm is moved 30 um north, where it still
lands on its bond pad but misses its port pin and u_adc/vcm. The strap of adc_refn is drawn
again as special wiring on TopMetal2, as the first layout had it. A piece of the VDD ring is put
back across the pin run of adc_inb. The check must print a FAIL line for exactly the items in
bad_analog_straps.expected, pass the other four, and exit with status 1.

    tests/cases/analog_straps/make_bad_analog_straps.tcl GOOD.odb BAD.odb
    scripts/layout/analog_straps.tcl GOOD.odb
    ! scripts/layout/analog_straps.tcl BAD.odb > BAD.log
    diff <(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' BAD.log | sort) \
         <(sort tests/cases/analog_straps/bad_analog_straps.expected)

On the floorplan database (2_floorplan.odb) the bad copy gives these lines:

    FAIL strap_adc_inb 4 wire shapes in 1 piece, length 287.39 um, narrowest 20.00 um, 0.00 um from VDD on TopMetal1, rule 1.64 um
    FAIL strap_adc_refn no wire on adc_refn, 4 special wire shapes on TopMetal2, which extraction does not read
    FAIL strap_adc_vcm 4 wire shapes in 1 piece, length 245.04 um, narrowest 20.00 um, misses port pin adc_vcm, misses u_adc/vcm
    FAIL strap_adc_avdd0 3 wire shapes in 2 pieces, length 282.88 um, narrowest 20.00 um, limit 1 piece
    FAIL strap_adc_avdd1 no wire on adc_avdd1
    analog_straps: 5 of 9 items fail on bad.odb
