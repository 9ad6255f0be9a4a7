table,item,detail,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
groups,clock,standard cells,393,0.7609,1.4813,0.0014,2.2437,13.68
groups,sequential,standard cells,6748,5.1906,1.0335,0.0052,6.2292,37.97
groups,combinational,standard cells,25624,2.7620,5.1627,0.0077,7.9324,48.35
groups,standard cells,sum of the three groups,32765,8.7135,7.6774,0.0143,16.4053,100.00
groups,macros,instance table,9,3.9180,0.1019,1.1601,5.1801,31.58
groups,macros,allowance added by the sign-off,,,,,17.5000,
groups,power_mw,report,,,,,39.0853,
groups,macro_power_mw,report,,,,,22.6801,
groups,power_mw - macro_power_mw,goal at most 17.40,,,,,16.4053,100.00
groups,saving needed,to reach the goal,,,,,-0.9947,
groups,internal,report (macro instances included),,,,,12.6315,
groups,internal,standard cells,,,,,8.7135,
groups,switching,report (macro instances included),,,,,7.7793,
groups,switching,standard cells,,,,,7.6774,
groups,leakage,report (macro instances included),,,,,1.1744,
groups,leakage,standard cells,,,,,0.0143,
kinds,clock-tree buffers,,314,0.5990,1.2887,0.0009,1.8886,11.51
kinds,clock gates,,79,0.1619,0.1926,0.0005,0.3550,2.16
kinds,flops,,6718,5.1906,1.0335,0.0051,6.2292,37.97
kinds,hold buffers,,1394,0.0579,0.0419,0.0001,0.1000,0.61
kinds,port buffers,,150,0.0076,0.0190,0.0000,0.0266,0.16
kinds,repair buffers,,2670,0.2108,1.2424,0.0019,1.4551,8.87
kinds,tie cells,,264,0.0000,0.0000,0.0000,0.0000,0.00
kinds,spare cells,,330,0.0000,0.0000,0.0000,0.0000,0.00
kinds,logic,,20846,2.4856,3.8594,0.0057,6.3507,38.71
clock,clock-net switching,instance table (tree buffers and gates),393,,1.4813,,1.4813,9.03
clock,clock wires,"spef capacitance, estimate",394,,0.4421,,0.4421,2.69
clock,clock pins,"clock gates, liberty capacitance, estimate",,,0.2224,,0.2224,1.36
clock,clock pins,"clock-tree buffers, liberty capacitance, estimate",,,0.0677,,0.0677,0.41
clock,clock pins,"flops, liberty capacitance, estimate",,,0.7324,,0.7324,4.46
clock,clock pins,"not priced, no Liberty: fakeram7_64x256 fakeram_256x128",,,,,,
clock,flop internal energy at CLK,"liberty at a 40 ps edge, estimate",6718,1.8104,,,1.8104,11.04
hold,release 1.5 cts,hold5375 to hold6368,994,0.0387,0.0217,0.0001,0.0606,0.37
hold,release 1.5 cts,SRAM inputs,452,0.0079,0.0128,0.0001,0.0208,0.13
hold,release 1.5 cts,logic inputs,289,0.0067,0.0018,0.0000,0.0085,0.05
hold,release 1.5 cts,register data,9,0.0003,0.0001,0.0000,0.0004,0.00
hold,release 1.5 cts,scan links,244,0.0238,0.0070,0.0000,0.0309,0.19
hold,release 1.5 global_route,hold6461 to hold6860,400,0.0192,0.0202,0.0000,0.0394,0.24
hold,release 1.5 global_route,SRAM inputs,117,0.0033,0.0150,0.0000,0.0184,0.11
hold,release 1.5 global_route,logic inputs,60,0.0029,0.0010,0.0000,0.0039,0.02
hold,release 1.5 global_route,register data,1,0.0000,0.0000,0.0000,0.0000,0.00
hold,release 1.5 global_route,scan links,222,0.0129,0.0042,0.0000,0.0172,0.10
hold,release 1.5 eco,,0,0.0000,0.0000,0.0000,0.0000,0.00
hold,release 1.5 all stages,,1394,0.0579,0.0419,0.0001,0.1000,0.61
hold,release 1.0 cts,hold4184 to hold5941,1758,,,,,
hold,release 1.0 cts,SRAM inputs,803,,,,,
hold,release 1.0 cts,logic inputs,63,,,,,
hold,release 1.0 cts,mixed,30,,,,,
hold,release 1.0 cts,register data,32,,,,,
hold,release 1.0 cts,scan links,830,,,,,
hold,release 1.0 global_route,hold6093 to hold7921,1779,,,,,
hold,release 1.0 global_route,SRAM inputs,417,,,,,
hold,release 1.0 global_route,logic inputs,77,,,,,
hold,release 1.0 global_route,mixed,56,,,,,
hold,release 1.0 global_route,register data,283,,,,,
hold,release 1.0 global_route,scan links,946,,,,,
hold,release 1.0 eco,hold7922 to hold8670,742,,,,,
hold,release 1.0 eco,SRAM inputs,156,,,,,
hold,release 1.0 eco,logic inputs,45,,,,,
hold,release 1.0 eco,mixed,3,,,,,
hold,release 1.0 eco,register data,148,,,,,
hold,release 1.0 eco,scan links,390,,,,,
hold,release 1.0 all stages,no power run on this netlist,4279,,,,,
units,none,combinational,352,0.0002,0.0021,0.0011,0.0034,0.02
units,none,hold buffers,26,0.0000,0.0000,0.0000,0.0000,0.00
units,shared,clock-tree buffers,314,0.5990,1.2887,0.0009,1.8886,11.51
units,shared,spare cells,330,0.0000,0.0000,0.0000,0.0000,0.00
units,u_base,registers,80,0.1289,0.0151,0.0000,0.1441,0.88
units,u_base,clock gates,4,0.0075,0.0228,0.0000,0.0303,0.18
units,u_base,combinational,327,0.0323,0.0536,0.0001,0.0860,0.52
units,u_classify,registers,702,0.5484,0.0838,0.0013,0.6335,3.86
units,u_classify,clock gates,7,0.0229,0.0164,0.0001,0.0394,0.24
units,u_classify,combinational,5171,0.2374,0.3310,0.0028,0.5713,3.48
units,u_classify,hold buffers,11,0.0003,0.0001,0.0000,0.0005,0.00
units,u_config,registers,344,0.0310,0.0002,0.0001,0.0313,0.19
units,u_config,clock gates,7,0.0054,0.0002,0.0000,0.0056,0.03
units,u_config,combinational,394,0.0028,0.0112,0.0001,0.0141,0.09
units,u_config,hold buffers,39,0.0000,0.0000,0.0000,0.0000,0.00
units,u_conv,registers,1586,2.7162,0.7165,0.0023,3.4351,20.94
units,u_conv,clock gates,5,0.0193,0.0623,0.0000,0.0816,0.50
units,u_conv,combinational,12027,2.2657,4.2307,0.0024,6.4988,39.61
units,u_conv,hold buffers,151,0.0249,0.0075,0.0000,0.0325,0.20
units,u_ctrl,registers,46,0.0376,0.0030,0.0000,0.0406,0.25
units,u_ctrl,clock gates,1,0.0039,0.0071,0.0000,0.0111,0.07
units,u_ctrl,combinational,247,0.0063,0.0098,0.0001,0.0161,0.10
units,u_input,registers,162,0.0566,0.0098,0.0001,0.0664,0.40
units,u_input,clock gates,3,0.0044,0.0024,0.0000,0.0069,0.04
units,u_input,combinational,384,0.0099,0.0232,0.0000,0.0332,0.20
units,u_input,hold buffers,72,0.0023,0.0006,0.0000,0.0029,0.02
units,u_linebuf,registers,492,0.3085,0.0286,0.0002,0.3373,2.06
units,u_linebuf,clock gates,14,0.0315,0.0424,0.0001,0.0740,0.45
units,u_linebuf,combinational,1354,0.0546,0.1877,0.0005,0.2428,1.48
units,u_linebuf,hold buffers,440,0.0166,0.0287,0.0000,0.0454,0.28
units,u_outq,registers,741,0.2376,0.0169,0.0002,0.2546,1.55
units,u_outq,clock gates,9,0.0148,0.0064,0.0001,0.0213,0.13
units,u_outq,combinational,767,0.0290,0.0792,0.0001,0.1082,0.66
units,u_outq,hold buffers,8,0.0005,0.0002,0.0000,0.0006,0.00
units,u_recon,registers,85,0.0595,0.0058,0.0000,0.0654,0.40
units,u_recon,clock gates,4,0.0077,0.0068,0.0000,0.0145,0.09
units,u_recon,combinational,82,0.0131,0.0289,0.0000,0.0421,0.26
units,u_recon,hold buffers,19,0.0010,0.0003,0.0000,0.0013,0.01
units,u_weights,registers,1826,0.7016,0.1097,0.0006,0.8118,4.95
units,u_weights,clock gates,13,0.0243,0.0210,0.0001,0.0455,0.28
units,u_weights,combinational,2057,0.0190,0.0785,0.0002,0.0977,0.60
units,u_weights,hold buffers,572,0.0091,0.0034,0.0001,0.0126,0.08
units,u_window,registers,654,0.3647,0.0441,0.0003,0.4092,2.49
units,u_window,clock gates,12,0.0202,0.0046,0.0001,0.0249,0.15
units,u_window,combinational,769,0.0337,0.0848,0.0001,0.1186,0.72
units,u_window,hold buffers,56,0.0032,0.0010,0.0000,0.0042,0.03
units,cells reaching more than one unit,"split evenly, included above",594,0.0174,0.1010,0.0001,0.1185,0.72
threshold,LVT,clock-tree buffers,314,0.5990,1.2887,0.0009,1.8886,11.51
threshold,LVT,clock gates,70,0.1432,0.1663,0.0005,0.3099,1.89
threshold,RVT,clock gates,9,0.0188,0.0263,0.0000,0.0451,0.27
threshold,LVT,flops,1079,1.5055,0.3643,0.0035,1.8733,11.42
threshold,RVT,flops,5639,3.6851,0.6691,0.0017,4.3559,26.55
threshold,RVT,hold buffers,1394,0.0579,0.0419,0.0001,0.1000,0.61
threshold,LVT,port buffers,2,0.0000,0.0000,0.0000,0.0000,0.00
threshold,RVT,port buffers,148,0.0076,0.0190,0.0000,0.0266,0.16
threshold,LVT,repair buffers,897,0.0693,0.4709,0.0017,0.5418,3.30
threshold,RVT,repair buffers,1773,0.1416,0.7716,0.0002,0.9134,5.57
threshold,LVT,tie cells,264,0.0000,0.0000,0.0000,0.0000,0.00
threshold,RVT,spare cells,330,0.0000,0.0000,0.0000,0.0000,0.00
threshold,LVT,logic,6245,0.6966,1.5894,0.0046,2.2906,13.96
threshold,RVT,logic,14601,1.7891,2.2699,0.0011,4.0601,24.75
threshold,LVT,all standard cells,8871,3.0135,3.8796,0.0112,6.9042,42.09
threshold,RVT,all standard cells,23894,5.7000,3.7979,0.0032,9.5010,57.91
threshold,LVT to RVT,"internal power of the LVT cells (tree aside), and as RVT",,2.4145,,,2.1309,
threshold,LVT to RVT,"internal power saved if every one changed, estimate",,0.2836,,,0.2836,1.73
