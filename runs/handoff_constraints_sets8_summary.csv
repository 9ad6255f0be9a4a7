mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_conv.digit_operand[0][18][0]$_DFF_P_/CLK,260.95,150,out_ready,91.60,91.60,0.00
func,SS,hold,u_conv.digit_operand[0][18][0]$_DFF_P_/CLK,224.78,150,in_data[10],51.74,51.74,0.00
func,TT,setup,u_window.g_column[1].taps_q[7]$_DFF_P_/CLK,192.23,150,out_ready,219.78,219.78,0.00
func,TT,hold,u_window.g_column[1].taps_q[7]$_DFF_P_/CLK,165.78,150,in_data[10],28.77,28.77,0.00
func,FF,setup,u_window.stage_q[8]$_DFF_P_/CLK,153.50,150,out_ready,286.25,286.25,0.00
func,FF,hold,u_window.stage_q[8]$_DFF_P_/CLK,132.43,150,in_data[2],14.38,14.38,0.00
shift,SS,setup,u_conv.digit_operand[0][18][0]$_DFF_P_/CLK,260.95,150,out_ready,5558.20,5558.20,0.00
shift,SS,hold,u_conv.digit_operand[0][18][0]$_DFF_P_/CLK,224.78,150,in_data[10],51.74,51.74,0.00
shift,TT,setup,u_window.g_column[1].taps_q[7]$_DFF_P_/CLK,192.23,150,out_ready,5686.38,5686.38,0.00
shift,TT,hold,u_window.g_column[1].taps_q[7]$_DFF_P_/CLK,165.78,150,in_data[10],28.77,28.77,0.00
shift,FF,setup,u_window.stage_q[8]$_DFF_P_/CLK,153.50,150,out_ready,5752.85,5752.85,0.00
shift,FF,hold,u_window.stage_q[8]$_DFF_P_/CLK,132.43,150,in_data[2],14.38,14.38,0.00
