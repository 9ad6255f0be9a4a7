mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_outq.out_data[49]$_DFFE_PP_/CLK,249.97,150,in_valid,117.93,114.77,8.12
func,SS,hold,u_outq.out_data[49]$_DFFE_PP_/CLK,212.07,150,in_data[3],32.31,33.83,7.69
func,TT,setup,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,184.56,150,in_valid,232.02,230.42,5.22
func,TT,hold,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,156.14,150,in_data[3],19.78,20.93,5.73
func,FF,setup,u_config.g_word[2].part[3]$_DFF_P_/CLK,147.16,150,in_valid,295.39,294.15,3.26
func,FF,hold,u_config.g_word[2].part[3]$_DFF_P_/CLK,124.60,150,scan_in[2],12.96,14.85,4.88
shift,SS,setup,u_outq.out_data[49]$_DFFE_PP_/CLK,249.97,150,in_valid,5584.53,5581.37,8.12
shift,SS,hold,u_outq.out_data[49]$_DFFE_PP_/CLK,212.07,150,in_data[3],32.31,33.83,7.69
shift,TT,setup,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,184.56,150,in_valid,5698.61,5697.02,5.22
shift,TT,hold,u_linebuf.g_write[2].part[25]$_DFF_P_/CLK,156.14,150,in_data[3],19.78,20.93,5.73
shift,FF,setup,u_config.g_word[2].part[3]$_DFF_P_/CLK,147.16,150,in_valid,5761.99,5760.75,3.25
shift,FF,hold,u_config.g_word[2].part[3]$_DFF_P_/CLK,124.60,150,scan_in[2],12.96,14.85,4.88
