mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_classify.strength_q[20]$_DFFE_PP_/CLK,288.91,150,out_ready,89.11,89.11,0.00
func,SS,hold,u_classify.strength_q[20]$_DFFE_PP_/CLK,244.12,150,in_data[10],67.77,67.77,0.00
func,TT,setup,u_linebuf.g_write[0].part[35]$_DFF_P_/CLK,212.44,150,out_ready,203.22,203.22,0.00
func,TT,hold,u_linebuf.g_write[0].part[35]$_DFF_P_/CLK,185.30,150,rst_n,42.65,42.65,0.00
func,FF,setup,u_conv.digit_operand[0][10][5]$_DFF_P_/CLK,171.93,150,out_ready,259.72,259.72,0.00
func,FF,hold,u_conv.digit_operand[0][10][5]$_DFF_P_/CLK,148.36,150,rst_n,25.03,25.03,0.00
shift,SS,setup,u_classify.strength_q[20]$_DFFE_PP_/CLK,288.91,150,out_ready,5609.11,5609.11,0.00
shift,SS,hold,u_classify.strength_q[20]$_DFFE_PP_/CLK,244.12,150,in_data[10],67.77,67.77,0.00
shift,TT,setup,u_linebuf.g_write[0].part[35]$_DFF_P_/CLK,212.44,150,out_ready,5723.22,5723.22,0.00
shift,TT,hold,u_linebuf.g_write[0].part[35]$_DFF_P_/CLK,185.30,150,rst_n,42.65,42.65,0.00
shift,FF,setup,u_conv.digit_operand[0][10][5]$_DFF_P_/CLK,171.93,150,out_ready,5779.72,5779.72,0.00
shift,FF,hold,u_conv.digit_operand[0][10][5]$_DFF_P_/CLK,148.36,150,rst_n,25.03,25.03,0.00
