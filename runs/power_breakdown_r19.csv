table,item,detail,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct
groups,clock,standard cells,685,1.3681,1.8740,0.0021,3.2441,16.78
groups,sequential,standard cells,6744,6.4042,1.2731,0.0059,7.6832,39.74
groups,combinational,standard cells,28310,3.1348,5.2649,0.0089,8.4087,43.49
groups,standard cells,sum of the three groups,35739,10.9071,8.4120,0.0168,19.3360,100.00
groups,macros,instance table,9,3.9180,0.1179,1.1601,5.1960,26.87
groups,macros,allowance added by the sign-off,,,,,17.5000,
groups,power_mw,report,,,,,42.0320,
groups,macro_power_mw,report,,,,,22.6960,
groups,power_mw - macro_power_mw,goal at most 17.40,,,,,19.3360,100.00
groups,saving needed,to reach the goal,,,,,1.9360,
groups,internal,report (macro instances included),,,,,14.8252,
groups,internal,standard cells,,,,,10.9071,
groups,switching,report (macro instances included),,,,,8.5299,
groups,switching,standard cells,,,,,8.4120,
groups,leakage,report (macro instances included),,,,,1.1769,
groups,leakage,standard cells,,,,,0.0168,
kinds,clock-tree buffers,,606,1.2260,1.7340,0.0017,2.9616,15.32
kinds,clock gates,,79,0.1421,0.1400,0.0004,0.2825,1.46
kinds,flops,,6714,6.4036,1.2731,0.0058,7.6825,39.73
kinds,hold buffers,,4319,0.3061,0.1622,0.0007,0.4690,2.43
kinds,port buffers,,150,0.0071,0.0171,0.0000,0.0243,0.13
kinds,repair buffers,,2236,0.1864,1.0744,0.0022,1.2630,6.53
kinds,tie cells,,264,0.0000,0.0000,0.0000,0.0000,0.00
kinds,spare cells,,330,0.0008,0.0004,0.0000,0.0012,0.01
kinds,logic,,21041,2.6351,4.0108,0.0060,6.6519,34.40
clock,clock-net switching,instance table (tree buffers and gates),685,,1.8740,,1.8740,9.69
clock,clock wires,"spef capacitance, estimate",686,,0.6414,,0.6414,3.32
clock,clock pins,"clock gates, liberty capacitance, estimate",,,0.1873,,0.1873,0.97
clock,clock pins,"clock-tree buffers, liberty capacitance, estimate",,,0.1411,,0.1411,0.73
clock,clock pins,"flops, liberty capacitance, estimate",,,0.8879,,0.8879,4.59
clock,clock pins,"spare cells, liberty capacitance, estimate",,,0.0001,,0.0001,0.00
clock,clock pins,"not priced, no Liberty: fakeram7_64x256 fakeram_256x128",,,,,,
clock,flop internal energy at CLK,"liberty at a 40 ps edge, estimate",6714,2.1899,,,2.1899,11.33
hold,release 1.4 cts,hold4087 to hold5994,1908,0.1041,0.0727,0.0005,0.1773,0.92
hold,release 1.4 cts,SRAM inputs,624,0.0146,0.0468,0.0002,0.0616,0.32
hold,release 1.4 cts,logic inputs,89,0.0056,0.0016,0.0000,0.0072,0.04
hold,release 1.4 cts,mixed,270,0.0005,0.0031,0.0002,0.0038,0.02
hold,release 1.4 cts,register data,113,0.0016,0.0004,0.0000,0.0021,0.01
hold,release 1.4 cts,scan links,812,0.0818,0.0208,0.0001,0.1027,0.53
hold,release 1.4 global_route,hold6130 to hold7903,1632,0.1077,0.0518,0.0002,0.1596,0.83
hold,release 1.4 global_route,SRAM inputs,388,0.0090,0.0182,0.0000,0.0272,0.14
hold,release 1.4 global_route,logic inputs,69,0.0027,0.0015,0.0000,0.0042,0.02
hold,release 1.4 global_route,mixed,81,0.0003,0.0002,0.0000,0.0005,0.00
hold,release 1.4 global_route,register data,112,0.0051,0.0016,0.0000,0.0066,0.03
hold,release 1.4 global_route,scan links,982,0.0906,0.0303,0.0001,0.1210,0.63
hold,release 1.4 eco,hold7904 to hold8689,779,0.0943,0.0378,0.0001,0.1321,0.68
hold,release 1.4 eco,SRAM inputs,43,0.0011,0.0026,0.0000,0.0037,0.02
hold,release 1.4 eco,logic inputs,5,0.0003,0.0019,0.0000,0.0023,0.01
hold,release 1.4 eco,mixed,5,0.0001,0.0002,0.0000,0.0003,0.00
hold,release 1.4 eco,register data,149,0.0248,0.0092,0.0000,0.0340,0.18
hold,release 1.4 eco,scan links,577,0.0679,0.0239,0.0000,0.0918,0.47
hold,release 1.4 all stages,,4319,0.3061,0.1622,0.0007,0.4690,2.43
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
units,none,combinational,398,0.0000,0.0000,0.0014,0.0014,0.01
units,none,hold buffers,43,0.0000,0.0000,0.0000,0.0000,0.00
units,shared,clock-tree buffers,606,1.2260,1.7340,0.0017,2.9616,15.32
units,shared,spare cells,330,0.0008,0.0004,0.0000,0.0012,0.01
units,u_base,registers,80,0.1290,0.0138,0.0000,0.1428,0.74
units,u_base,clock gates,4,0.0081,0.0263,0.0000,0.0344,0.18
units,u_base,combinational,359,0.0361,0.0635,0.0001,0.0997,0.52
units,u_base,hold buffers,21,0.0031,0.0010,0.0000,0.0041,0.02
units,u_classify,registers,701,0.5566,0.0767,0.0014,0.6347,3.28
units,u_classify,clock gates,7,0.0172,0.0115,0.0000,0.0287,0.15
units,u_classify,combinational,5272,0.2405,0.3396,0.0026,0.5827,3.01
units,u_classify,hold buffers,58,0.0038,0.0012,0.0000,0.0050,0.03
units,u_config,registers,342,0.0314,0.0002,0.0001,0.0316,0.16
units,u_config,clock gates,7,0.0038,0.0001,0.0000,0.0039,0.02
units,u_config,combinational,387,0.0035,0.0103,0.0001,0.0139,0.07
units,u_config,hold buffers,167,0.0001,0.0000,0.0000,0.0002,0.00
units,u_conv,registers,1586,2.6989,0.6758,0.0029,3.3777,17.47
units,u_conv,clock gates,5,0.0120,0.0161,0.0000,0.0282,0.15
units,u_conv,combinational,11504,2.1881,3.7281,0.0029,5.9191,30.61
units,u_conv,hold buffers,622,0.1106,0.0333,0.0001,0.1439,0.74
units,u_ctrl,registers,46,0.0381,0.0027,0.0000,0.0408,0.21
units,u_ctrl,clock gates,1,0.0019,0.0005,0.0000,0.0023,0.01
units,u_ctrl,combinational,236,0.0058,0.0097,0.0001,0.0156,0.08
units,u_ctrl,hold buffers,2,0.0002,0.0001,0.0000,0.0002,0.00
units,u_input,registers,162,0.0571,0.0097,0.0001,0.0668,0.35
units,u_input,clock gates,3,0.0023,0.0006,0.0000,0.0029,0.02
units,u_input,combinational,389,0.0105,0.0225,0.0000,0.0331,0.17
units,u_input,hold buffers,157,0.0053,0.0013,0.0000,0.0065,0.03
units,u_linebuf,registers,492,0.3090,0.0314,0.0002,0.3406,1.76
units,u_linebuf,clock gates,14,0.0284,0.0236,0.0001,0.0521,0.27
units,u_linebuf,combinational,1158,0.0453,0.1406,0.0005,0.1864,0.96
units,u_linebuf,hold buffers,705,0.0296,0.0680,0.0001,0.0977,0.51
units,u_outq,registers,741,0.2387,0.0156,0.0002,0.2545,1.32
units,u_outq,clock gates,9,0.0144,0.0100,0.0001,0.0244,0.13
units,u_outq,combinational,762,0.0290,0.0745,0.0001,0.1035,0.54
units,u_outq,hold buffers,348,0.0061,0.0017,0.0000,0.0078,0.04
units,u_recon,registers,85,0.0595,0.0060,0.0000,0.0655,0.34
units,u_recon,clock gates,4,0.0063,0.0069,0.0000,0.0132,0.07
units,u_recon,combinational,85,0.0142,0.0346,0.0000,0.0489,0.25
units,u_recon,hold buffers,29,0.0022,0.0007,0.0000,0.0029,0.02
units,u_weights,registers,1825,1.9199,0.3981,0.0005,2.3185,11.99
units,u_weights,clock gates,13,0.0255,0.0264,0.0001,0.0520,0.27
units,u_weights,combinational,2378,0.2218,0.5991,0.0003,0.8211,4.25
units,u_weights,hold buffers,1845,0.1293,0.0501,0.0005,0.1798,0.93
units,u_window,registers,654,0.3654,0.0432,0.0003,0.4089,2.11
units,u_window,clock gates,12,0.0222,0.0181,0.0001,0.0404,0.21
units,u_window,combinational,765,0.0339,0.0797,0.0001,0.1137,0.59
units,u_window,hold buffers,321,0.0159,0.0048,0.0000,0.0208,0.11
units,cells reaching more than one unit,"split evenly, included above",998,0.0534,0.4976,0.0001,0.5511,2.85
threshold,LVT,clock-tree buffers,606,1.2260,1.7340,0.0017,2.9616,15.32
threshold,LVT,clock gates,60,0.1148,0.1283,0.0004,0.2434,1.26
threshold,RVT,clock gates,19,0.0274,0.0117,0.0000,0.0391,0.20
threshold,LVT,flops,1424,2.0857,0.4854,0.0043,2.5754,13.32
threshold,RVT,flops,5290,4.3178,0.7877,0.0015,5.1071,26.41
threshold,LVT,hold buffers,225,0.0013,0.0161,0.0003,0.0177,0.09
threshold,RVT,hold buffers,4094,0.3048,0.1460,0.0004,0.4513,2.33
threshold,LVT,port buffers,1,0.0000,0.0000,0.0000,0.0000,0.00
threshold,RVT,port buffers,149,0.0071,0.0171,0.0000,0.0243,0.13
threshold,LVT,repair buffers,1171,0.0816,0.4714,0.0021,0.5551,2.87
threshold,RVT,repair buffers,1065,0.1048,0.6030,0.0001,0.7079,3.66
threshold,LVT,tie cells,264,0.0000,0.0000,0.0000,0.0000,0.00
threshold,RVT,spare cells,330,0.0008,0.0004,0.0000,0.0012,0.01
threshold,LVT,logic,6675,0.8262,1.6691,0.0048,2.5001,12.93
threshold,RVT,logic,14366,1.8089,2.3417,0.0012,4.1518,21.47
threshold,LVT,all standard cells,10426,4.3355,4.5042,0.0136,8.8534,45.79
threshold,RVT,all standard cells,25313,6.5716,3.9078,0.0033,10.4826,54.21
threshold,LVT to RVT,"internal power of the LVT cells (tree aside), and as RVT",,3.1096,,,2.7835,
threshold,LVT to RVT,"internal power saved if every one changed, estimate",,0.3261,,,0.3261,1.69
