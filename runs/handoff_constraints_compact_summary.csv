mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_conv.g_phase[1].g_level[2].g_held.g_row[10].g_bit[16].g_flop.held$_DFF_P_/CLK,301.33,150,out_ready,102.30,102.30,0.00
func,SS,hold,u_conv.g_phase[1].g_level[2].g_held.g_row[10].g_bit[16].g_flop.held$_DFF_P_/CLK,260.07,150,scan_in[0],63.62,63.62,0.00
func,TT,setup,u_conv.g_phase[1].g_level[8].g_held.g_row[0].g_bit[8].g_flop.held$_DFF_P_/CLK,221.38,150,out_ready,230.22,230.22,0.00
func,TT,hold,u_conv.g_phase[1].g_level[8].g_held.g_row[0].g_bit[8].g_flop.held$_DFF_P_/CLK,191.36,150,scan_in[0],36.66,36.66,0.00
func,FF,setup,u_linebuf.col_pix[21]$_DFF_P_/CLK,176.70,150,out_ready,300.24,300.24,0.00
func,FF,hold,u_linebuf.col_pix[21]$_DFF_P_/CLK,151.27,150,scan_in[0],20.12,20.12,0.00
shift,SS,setup,u_conv.g_phase[1].g_level[2].g_held.g_row[10].g_bit[16].g_flop.held$_DFF_P_/CLK,301.33,150,out_ready,5568.90,5568.90,0.00
shift,SS,hold,u_conv.g_phase[1].g_level[2].g_held.g_row[10].g_bit[16].g_flop.held$_DFF_P_/CLK,260.07,150,scan_in[0],63.62,63.62,0.00
shift,TT,setup,u_conv.g_phase[1].g_level[8].g_held.g_row[0].g_bit[8].g_flop.held$_DFF_P_/CLK,221.38,150,out_ready,5696.82,5696.82,0.00
shift,TT,hold,u_conv.g_phase[1].g_level[8].g_held.g_row[0].g_bit[8].g_flop.held$_DFF_P_/CLK,191.36,150,scan_in[0],36.66,36.66,0.00
shift,FF,setup,u_linebuf.col_pix[21]$_DFF_P_/CLK,176.70,150,out_ready,5766.84,5766.84,0.00
shift,FF,hold,u_linebuf.col_pix[21]$_DFF_P_/CLK,151.27,150,scan_in[0],20.12,20.12,0.00
