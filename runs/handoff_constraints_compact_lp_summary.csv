mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_conv.g_phase[0].g_level[8].g_held.g_row[0].g_bit[9].g_flop.held$_DFF_P_/CLK,252.17,150,out_ready,111.80,111.80,0.00
func,SS,hold,u_conv.g_phase[0].g_level[8].g_held.g_row[0].g_bit[9].g_flop.held$_DFF_P_/CLK,212.80,150,scan_in[8],28.28,28.28,0.00
func,TT,setup,u_weights.g_active[1].waiting_word_q[195]$_DFF_P_/CLK,182.69,150,out_ready,236.54,236.54,0.00
func,TT,hold,u_weights.g_active[1].waiting_word_q[195]$_DFF_P_/CLK,159.25,150,scan_in[8],17.03,17.03,0.00
func,FF,setup,u_weights.pending_data_q[153]$_DFF_P_/CLK,146.27,150,out_ready,302.30,302.30,0.00
func,FF,hold,u_weights.pending_data_q[153]$_DFF_P_/CLK,126.18,150,in_data[6],8.37,8.37,0.00
shift,SS,setup,u_conv.g_phase[0].g_level[8].g_held.g_row[0].g_bit[9].g_flop.held$_DFF_P_/CLK,252.17,150,out_ready,5578.40,5578.40,0.00
shift,SS,hold,u_conv.g_phase[0].g_level[8].g_held.g_row[0].g_bit[9].g_flop.held$_DFF_P_/CLK,212.80,150,scan_in[8],28.28,28.28,0.00
shift,TT,setup,u_weights.g_active[1].waiting_word_q[195]$_DFF_P_/CLK,182.69,150,out_ready,5703.14,5703.14,0.00
shift,TT,hold,u_weights.g_active[1].waiting_word_q[195]$_DFF_P_/CLK,159.25,150,scan_in[8],17.03,17.03,0.00
shift,FF,setup,u_weights.pending_data_q[153]$_DFF_P_/CLK,146.27,150,out_ready,5768.90,5768.90,0.00
shift,FF,hold,u_weights.pending_data_q[153]$_DFF_P_/CLK,126.18,150,in_data[6],8.37,8.37,0.00
