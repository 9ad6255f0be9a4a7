mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_outq.out_data[49]$_DFFE_PP_/CLK,249.97,150,in_valid,117.93,118.43,0.50
func,SS,hold,u_outq.out_data[49]$_DFFE_PP_/CLK,212.07,150,in_data[3],32.31,31.44,0.87
func,TT,setup,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,184.56,150,in_valid,232.02,232.69,0.68
func,TT,hold,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,156.14,150,in_data[3],19.78,19.23,0.55
func,FF,setup,u_config.g_word[2].part[3]$_DFF_P_/CLK,147.16,150,in_valid,295.39,295.86,0.47
func,FF,hold,u_config.g_word[2].part[3]$_DFF_P_/CLK,124.60,150,scan_in[2],12.96,12.18,0.78
shift,SS,setup,u_outq.out_data[49]$_DFFE_PP_/CLK,249.97,150,in_valid,5584.53,5585.03,0.50
shift,SS,hold,u_outq.out_data[49]$_DFFE_PP_/CLK,212.07,150,in_data[3],32.31,31.44,0.87
shift,TT,setup,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,184.56,150,in_valid,5698.61,5699.29,0.68
shift,TT,hold,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,156.14,150,in_data[3],19.78,19.23,0.55
shift,FF,setup,u_config.g_word[2].part[3]$_DFF_P_/CLK,147.16,150,in_valid,5761.99,5762.46,0.47
shift,FF,hold,u_config.g_word[2].part[3]$_DFF_P_/CLK,124.60,150,scan_in[2],12.96,12.18,0.78
