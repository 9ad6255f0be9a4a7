command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-check,8dd6ecf,d315c3d098a69e76,1800,0.00,0
