Pad list in bond order
======================

.. Written by scripts/layout/pad_list.tcl from 4_cts.odb.

The table below lists every bond pad of the die, counted clockwise from the
north-west corner. Each bond pad takes one wire to the package lead of the
same number. The pad cell is the I/O cell behind the bond pad, and the
converter's bond pads have none. The supply domain gives the nets on the
cell's supply pins, and a signal pad's cell drives its bond pad from IOVDD
and meets the core on VDD. X and Y give the centre of the bond pad in um from the
lower left corner of the die.

====  ===========================  ==============  =====  ===================  =======================  ========  ========
Lead  Bond pad                     Signal          Side   Pad cell             Supply domain                   X         Y
====  ===========================  ==============  =====  ===================  =======================  ========  ========
1     IO_BOND_u_pad_vdd_0          VDD             north  sg13g2_IOPadVdd      VDD/VSS (core)             401.00   2979.00
2     IO_BOND_u_pad_vss_0          VSS             north  sg13g2_IOPadVss      VDD/VSS (core)             564.00   2979.00
3     IO_BOND_u_pad_clk_ring       clk_ring        north  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS       727.00   2979.00
4     IO_BOND_u_pad_ring_sdi       ring_sdi        north  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS       890.00   2979.00
5     IO_BOND_u_pad_ring_load      ring_load       north  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      1053.00   2979.00
6     IO_BOND_u_pad_ring_sdo       ring_sdo        north  sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      1216.00   2979.00
7     IO_BOND_u_pad_iovdd_0        IOVDD           north  sg13g2_IOPadIOVdd    IOVDD/IOVSS (I/O)         1379.00   2979.00
8     IO_BOND_u_pad_iovss_0        IOVSS           north  sg13g2_IOPadIOVss    IOVDD/IOVSS (I/O)         1542.00   2979.00
9     IO_BOND_u_pad_stage_index    stage_index     north  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      1705.00   2979.00
10    IO_BOND_u_pad_stage_gate     stage_gate      north  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      1868.00   2979.00
11    IO_BOND_u_pad_rst_n          rst_n           north  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      2031.00   2979.00
12    IO_BOND_u_pad_status_active  status_active   north  sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2194.00   2979.00
13    IO_BOND_u_pad_status_error   status_error    north  sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2357.00   2979.00
14    IO_BOND_u_pad_vdd_1          VDD             north  sg13g2_IOPadVdd      VDD/VSS (core)            2520.00   2979.00
15    IO_BOND_u_pad_vss_1          VSS             north  sg13g2_IOPadVss      VDD/VSS (core)            2683.00   2979.00
16    IO_BOND_u_pad_out_ready      out_ready       east   sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      2979.00   2706.00
17    IO_BOND_u_pad_out_valid      out_valid       east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   2590.00
18    IO_BOND_u_pad_out_data_15    out_data[15]    east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   2473.00
19    IO_BOND_u_pad_out_data_14    out_data[14]    east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   2357.00
20    IO_BOND_u_pad_out_data_13    out_data[13]    east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   2241.00
21    IO_BOND_u_pad_out_data_12    out_data[12]    east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   2124.00
22    IO_BOND_u_pad_out_data_11    out_data[11]    east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   2008.00
23    IO_BOND_u_pad_out_data_10    out_data[10]    east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   1891.00
24    IO_BOND_u_pad_out_data_9     out_data[9]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   1775.00
25    IO_BOND_u_pad_out_data_8     out_data[8]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   1659.00
26    IO_BOND_u_pad_iovss_1        IOVSS           east   sg13g2_IOPadIOVss    IOVDD/IOVSS (I/O)         2979.00   1542.00
27    IO_BOND_u_pad_clk_out        clk_out         east   sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      2979.00   1426.00
28    IO_BOND_u_pad_iovdd_1        IOVDD           east   sg13g2_IOPadIOVdd    IOVDD/IOVSS (I/O)         2979.00   1309.00
29    IO_BOND_u_pad_out_data_7     out_data[7]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   1193.00
30    IO_BOND_u_pad_out_data_6     out_data[6]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00   1077.00
31    IO_BOND_u_pad_out_data_5     out_data[5]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00    960.00
32    IO_BOND_u_pad_out_data_4     out_data[4]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00    844.00
33    IO_BOND_u_pad_out_data_3     out_data[3]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00    727.00
34    IO_BOND_u_pad_out_data_2     out_data[2]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00    611.00
35    IO_BOND_u_pad_out_data_1     out_data[1]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00    495.00
36    IO_BOND_u_pad_out_data_0     out_data[0]     east   sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2979.00    378.00
37    IO_BOND_u_pad_vss_3          VSS             south  sg13g2_IOPadVss      VDD/VSS (core)            2688.00    105.00
38    IO_BOND_u_pad_vdd_3          VDD             south  sg13g2_IOPadVdd      VDD/VSS (core)            2535.00    105.00
39    IO_BOND_u_pad_scan_out_3     scan_out[3]     south  sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2383.00    105.00
40    IO_BOND_u_pad_scan_out_2     scan_out[2]     south  sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2230.00    105.00
41    IO_BOND_u_pad_scan_out_1     scan_out[1]     south  sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      2077.00    105.00
42    IO_BOND_u_pad_scan_out_0     scan_out[0]     south  sg13g2_IOPadOut30mA  IOVDD/IOVSS, VDD/VSS      1924.00    105.00
43    IO_BOND_u_pad_test_mode      test_mode       south  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      1771.00    105.00
44    IO_BOND_u_pad_scan_en        scan_en         south  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      1619.00    105.00
45    IO_BOND_u_pad_iovss_2        IOVSS           south  sg13g2_IOPadIOVss    IOVDD/IOVSS (I/O)         1466.00    105.00
46    IO_BOND_u_pad_iovdd_2        IOVDD           south  sg13g2_IOPadIOVdd    IOVDD/IOVSS (I/O)         1313.00    105.00
47    IO_BOND_u_pad_scan_in_3      scan_in[3]      south  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      1160.00    105.00
48    IO_BOND_u_pad_scan_in_2      scan_in[2]      south  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS      1008.00    105.00
49    IO_BOND_u_pad_scan_in_1      scan_in[1]      south  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS       855.00    105.00
50    IO_BOND_u_pad_scan_in_0      scan_in[0]      south  sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS       702.00    105.00
51    IO_BOND_u_pad_vss_2          VSS             south  sg13g2_IOPadVss      VDD/VSS (core)             549.00    105.00
52    IO_BOND_u_pad_vdd_2          VDD             south  sg13g2_IOPadVdd      VDD/VSS (core)             396.00    105.00
53    IO_BOND_u_pad_iovdd_3        IOVDD           west   sg13g2_IOPadIOVdd    IOVDD/IOVSS (I/O)          105.00    496.00
54    IO_BOND_u_pad_iovss_3        IOVSS           west   sg13g2_IOPadIOVss    IOVDD/IOVSS (I/O)          105.00    711.00
55    IO_BOND_u_pad_vdd_4          VDD             west   sg13g2_IOPadVdd      VDD/VSS (core)             105.00    927.00
56    IO_BOND_u_pad_vss_4          VSS             west   sg13g2_IOPadVss      VDD/VSS (core)             105.00   1142.00
57    u_pad_adc_avdd1              adc_avdd1       west   -                    converter analog           105.00   1222.00
58    u_pad_adc_avss1              adc_avss1       west   -                    converter analog           105.00   1302.00
59    u_pad_adc_inb                adc_inb         west   -                    converter analog           105.00   1382.00
60    u_pad_adc_refn               adc_refn        west   -                    converter analog           105.00   1462.00
61    u_pad_adc_vcm                adc_vcm         west   -                    converter analog           105.00   1542.00
62    u_pad_adc_refp               adc_refp        west   -                    converter analog           105.00   1622.00
63    u_pad_adc_ina                adc_ina         west   -                    converter analog           105.00   1702.00
64    u_pad_adc_avss0              adc_avss0       west   -                    converter analog           105.00   1782.00
65    u_pad_adc_avdd0              adc_avdd0       west   -                    converter analog           105.00   1862.00
66    IO_BOND_u_pad_clk_core       clk_core        west   sg13g2_IOPadIn       IOVDD/IOVSS, VDD/VSS       105.00   1942.00
67    IO_BOND_u_pad_vdd_5          VDD             west   sg13g2_IOPadVdd      VDD/VSS (core)             105.00   2229.00
68    IO_BOND_u_pad_vss_5          VSS             west   sg13g2_IOPadVss      VDD/VSS (core)             105.00   2517.00
====  ===========================  ==============  =====  ===================  =======================  ========  ========
