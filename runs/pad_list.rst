Pad list in bond order
======================

.. Written by scripts/layout/pad_list.tcl from 6_final.odb.

The table below lists every bond pad of the die, counted clockwise from the
north-west corner. X and Y give the centre of the bond pad in um from the
lower left corner of the die.

=====  ====================  ====================  ================  =====  ========  ========
Bond   Instance              Master                Net               Side          X         Y
=====  ====================  ====================  ================  =====  ========  ========
1      u_pad_vdd_0           sg13g2_IOPadVdd       VDD               north    401.00   2979.00
2      u_pad_vss_0           sg13g2_IOPadVss       VSS               north    564.00   2979.00
3      u_pad_clk_ring        sg13g2_IOPadIn        clk_ring          north    727.00   2979.00
4      u_pad_ring_sdi        sg13g2_IOPadIn        ring_sdi          north    890.00   2979.00
5      u_pad_ring_load       sg13g2_IOPadIn        ring_load         north   1053.00   2979.00
6      u_pad_ring_sdo        sg13g2_IOPadOut30mA   ring_sdo          north   1216.00   2979.00
7      u_pad_iovdd_0         sg13g2_IOPadIOVdd     IOVDD             north   1379.00   2979.00
8      u_pad_iovss_0         sg13g2_IOPadIOVss     IOVSS             north   1542.00   2979.00
9      u_pad_stage_index     sg13g2_IOPadIn        stage_index       north   1705.00   2979.00
10     u_pad_stage_gate      sg13g2_IOPadIn        stage_gate        north   1868.00   2979.00
11     u_pad_rst_n           sg13g2_IOPadIn        rst_n             north   2031.00   2979.00
12     u_pad_status_active   sg13g2_IOPadOut30mA   status_active     north   2194.00   2979.00
13     u_pad_status_error    sg13g2_IOPadOut30mA   status_error      north   2357.00   2979.00
14     u_pad_vdd_1           sg13g2_IOPadVdd       VDD               north   2520.00   2979.00
15     u_pad_vss_1           sg13g2_IOPadVss       VSS               north   2683.00   2979.00
16     u_pad_out_ready       sg13g2_IOPadIn        out_ready         east    2979.00   2706.00
17     u_pad_out_valid       sg13g2_IOPadOut30mA   out_valid         east    2979.00   2590.00
18     u_pad_out_data_15     sg13g2_IOPadOut30mA   out_data[15]      east    2979.00   2473.00
19     u_pad_out_data_14     sg13g2_IOPadOut30mA   out_data[14]      east    2979.00   2357.00
20     u_pad_out_data_13     sg13g2_IOPadOut30mA   out_data[13]      east    2979.00   2241.00
21     u_pad_out_data_12     sg13g2_IOPadOut30mA   out_data[12]      east    2979.00   2124.00
22     u_pad_out_data_11     sg13g2_IOPadOut30mA   out_data[11]      east    2979.00   2008.00
23     u_pad_out_data_10     sg13g2_IOPadOut30mA   out_data[10]      east    2979.00   1891.00
24     u_pad_out_data_9      sg13g2_IOPadOut30mA   out_data[9]       east    2979.00   1775.00
25     u_pad_out_data_8      sg13g2_IOPadOut30mA   out_data[8]       east    2979.00   1659.00
26     u_pad_iovss_1         sg13g2_IOPadIOVss     IOVSS             east    2979.00   1542.00
27     u_pad_clk_out         sg13g2_IOPadIn        clk_out           east    2979.00   1426.00
28     u_pad_iovdd_1         sg13g2_IOPadIOVdd     IOVDD             east    2979.00   1309.00
29     u_pad_out_data_7      sg13g2_IOPadOut30mA   out_data[7]       east    2979.00   1193.00
30     u_pad_out_data_6      sg13g2_IOPadOut30mA   out_data[6]       east    2979.00   1077.00
31     u_pad_out_data_5      sg13g2_IOPadOut30mA   out_data[5]       east    2979.00    960.00
32     u_pad_out_data_4      sg13g2_IOPadOut30mA   out_data[4]       east    2979.00    844.00
33     u_pad_out_data_3      sg13g2_IOPadOut30mA   out_data[3]       east    2979.00    727.00
34     u_pad_out_data_2      sg13g2_IOPadOut30mA   out_data[2]       east    2979.00    611.00
35     u_pad_out_data_1      sg13g2_IOPadOut30mA   out_data[1]       east    2979.00    495.00
36     u_pad_out_data_0      sg13g2_IOPadOut30mA   out_data[0]       east    2979.00    378.00
37     u_pad_vss_3           sg13g2_IOPadVss       VSS               south   2688.00    105.00
38     u_pad_vdd_3           sg13g2_IOPadVdd       VDD               south   2535.00    105.00
39     u_pad_scan_out_3      sg13g2_IOPadOut30mA   scan_out[3]       south   2383.00    105.00
40     u_pad_scan_out_2      sg13g2_IOPadOut30mA   scan_out[2]       south   2230.00    105.00
41     u_pad_scan_out_1      sg13g2_IOPadOut30mA   scan_out[1]       south   2077.00    105.00
42     u_pad_scan_out_0      sg13g2_IOPadOut30mA   scan_out[0]       south   1924.00    105.00
43     u_pad_test_mode       sg13g2_IOPadIn        test_mode         south   1771.00    105.00
44     u_pad_scan_en         sg13g2_IOPadIn        scan_en           south   1619.00    105.00
45     u_pad_iovss_2         sg13g2_IOPadIOVss     IOVSS             south   1466.00    105.00
46     u_pad_iovdd_2         sg13g2_IOPadIOVdd     IOVDD             south   1313.00    105.00
47     u_pad_scan_in_3       sg13g2_IOPadIn        scan_in[3]        south   1160.00    105.00
48     u_pad_scan_in_2       sg13g2_IOPadIn        scan_in[2]        south   1008.00    105.00
49     u_pad_scan_in_1       sg13g2_IOPadIn        scan_in[1]        south    855.00    105.00
50     u_pad_scan_in_0       sg13g2_IOPadIn        scan_in[0]        south    702.00    105.00
51     u_pad_vss_2           sg13g2_IOPadVss       VSS               south    549.00    105.00
52     u_pad_vdd_2           sg13g2_IOPadVdd       VDD               south    396.00    105.00
53     u_pad_iovdd_3         sg13g2_IOPadIOVdd     IOVDD             west     105.00    496.00
54     u_pad_iovss_3         sg13g2_IOPadIOVss     IOVSS             west     105.00    711.00
55     u_pad_vdd_4           sg13g2_IOPadVdd       VDD               west     105.00    927.00
56     u_pad_vss_4           sg13g2_IOPadVss       VSS               west     105.00   1142.00
57     u_pad_adc_avdd1       bondpad_70x70         adc_avdd1         west     105.00   1222.00
58     u_pad_adc_avss1       bondpad_70x70         adc_avss1         west     105.00   1302.00
59     u_pad_adc_inb         bondpad_70x70         adc_inb           west     105.00   1382.00
60     u_pad_adc_refn        bondpad_70x70         adc_refn          west     105.00   1462.00
61     u_pad_adc_vcm         bondpad_70x70         adc_vcm           west     105.00   1542.00
62     u_pad_adc_refp        bondpad_70x70         adc_refp          west     105.00   1622.00
63     u_pad_adc_ina         bondpad_70x70         adc_ina           west     105.00   1702.00
64     u_pad_adc_avss0       bondpad_70x70         adc_avss0         west     105.00   1782.00
65     u_pad_adc_avdd0       bondpad_70x70         adc_avdd0         west     105.00   1862.00
66     u_pad_clk_core        sg13g2_IOPadIn        clk_core          west     105.00   1942.00
67     u_pad_vdd_5           sg13g2_IOPadVdd       VDD               west     105.00   2229.00
68     u_pad_vss_5           sg13g2_IOPadVss       VSS               west     105.00   2517.00
=====  ====================  ====================  ================  =====  ========  ========
