mode,corner,check,reference register,arrival folded in (ps),ports,least slack at,sign-off (ps),handed-off (ps),largest difference (ps)
func,SS,setup,u_weights.g_active[0].shown_word_q[71]$_DFF_P_/CLK,250.95,150,in_valid,119.43,119.43,0.00
func,SS,hold,u_weights.g_active[0].shown_word_q[71]$_DFF_P_/CLK,214.40,150,in_cfg,42.34,42.34,0.00
func,TT,setup,u_config.g_word[2].part[38]$_DFF_P_/CLK,186.62,150,in_valid,232.91,232.91,0.00
func,TT,hold,u_config.g_word[2].part[38]$_DFF_P_/CLK,157.13,150,in_data[16],27.13,27.13,0.00
func,FF,setup,u_classify.sum_xy_q[3]$_DFF_P_/CLK,148.58,150,in_valid,296.69,296.69,0.00
func,FF,hold,u_classify.sum_xy_q[3]$_DFF_P_/CLK,126.23,150,in_data[16],15.30,15.30,0.00
shift,SS,setup,u_weights.g_active[0].shown_word_q[71]$_DFF_P_/CLK,250.95,150,in_valid,5586.03,5586.03,0.00
shift,SS,hold,u_weights.g_active[0].shown_word_q[71]$_DFF_P_/CLK,214.40,150,in_cfg,42.34,42.34,0.00
shift,TT,setup,u_config.g_word[2].part[38]$_DFF_P_/CLK,186.62,150,in_valid,5699.51,5699.51,0.00
shift,TT,hold,u_config.g_word[2].part[38]$_DFF_P_/CLK,157.13,150,in_data[16],27.13,27.13,0.00
shift,FF,setup,u_classify.sum_xy_q[3]$_DFF_P_/CLK,148.58,150,in_valid,5763.29,5763.29,0.00
shift,FF,hold,u_classify.sum_xy_q[3]$_DFF_P_/CLK,126.23,150,in_data[16],15.30,15.30,0.00
