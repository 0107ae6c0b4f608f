# Bad input for scripts/layout/analog_straps.tcl

make_bad_analog_straps.tcl copies a database that holds the converter straps and breaks three of
them. The strap of adc_avdd1 is removed, the jog of adc_avdd0 is removed so that its pad run and
pin run are left 55 um apart, and the whole strap of adc_vcm is moved 30 um north, where it still
lands on its bond pad but misses u_adc/vcm. The check must print a FAIL line for exactly the
items in bad_analog_straps.expected, pass the other six, and exit with status 1.

    tests/cases/analog_straps/make_bad_analog_straps.tcl GOOD.odb BAD.odb
    scripts/layout/analog_straps.tcl GOOD.odb
    ! scripts/layout/analog_straps.tcl BAD.odb > BAD.log
    diff <(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' BAD.log | sort) \
         <(sort tests/cases/analog_straps/bad_analog_straps.expected)

On the floorplan database (2_floorplan.odb) the bad copy gives these lines:

    FAIL strap_adc_vcm 3 shapes in 1 piece, length 235.04 um, narrowest 20.00 um, misses u_adc/vcm
    FAIL strap_adc_avdd0 2 shapes in 2 pieces, length 272.88 um, narrowest 20.00 um, limit 1 piece
    FAIL strap_adc_avdd1 no special wire shapes on adc_avdd1
    analog_straps: 3 of 9 items fail on bad.odb
