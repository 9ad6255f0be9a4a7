mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_conv.g_phase[1].g_level[2].g_held.g_row[13].g_bit[13].g_flop.held$_DFF_P_/CLK,301.48,150,out_ready,102.29,102.29,0.00
func,SS,hold,u_conv.g_phase[1].g_level[2].g_held.g_row[13].g_bit[13].g_flop.held$_DFF_P_/CLK,260.07,150,scan_in[0],63.63,63.63,0.00
func,TT,setup,u_window.g_column[1].taps_q[24]$_DFF_P_/CLK,220.80,150,out_ready,230.89,230.89,0.00
func,TT,hold,u_window.g_column[1].taps_q[24]$_DFF_P_/CLK,192.05,150,scan_in[0],37.36,37.36,0.00
func,FF,setup,u_conv.g_phase[1].g_level[8].g_held.g_row[1].g_bit[9].g_flop.held$_DFF_P_/CLK,175.66,150,out_ready,301.33,301.33,0.00
func,FF,hold,u_conv.g_phase[1].g_level[8].g_held.g_row[1].g_bit[9].g_flop.held$_DFF_P_/CLK,152.37,150,scan_in[0],21.23,21.23,0.00
shift,SS,setup,u_conv.g_phase[1].g_level[2].g_held.g_row[13].g_bit[13].g_flop.held$_DFF_P_/CLK,301.48,150,out_ready,5568.89,5568.89,0.00
shift,SS,hold,u_conv.g_phase[1].g_level[2].g_held.g_row[13].g_bit[13].g_flop.held$_DFF_P_/CLK,260.07,150,scan_in[0],63.63,63.63,0.00
shift,TT,setup,u_window.g_column[1].taps_q[24]$_DFF_P_/CLK,220.80,150,out_ready,5697.49,5697.49,0.00
shift,TT,hold,u_window.g_column[1].taps_q[24]$_DFF_P_/CLK,192.05,150,scan_in[0],37.36,37.36,0.00
shift,FF,setup,u_conv.g_phase[1].g_level[8].g_held.g_row[1].g_bit[9].g_flop.held$_DFF_P_/CLK,175.66,150,out_ready,5767.93,5767.93,0.00
shift,FF,hold,u_conv.g_phase[1].g_level[8].g_held.g_row[1].g_bit[9].g_flop.held$_DFF_P_/CLK,152.37,150,scan_in[0],21.23,21.23,0.00
