command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-check,1d5693d,e81b58c32fee9b43,1800,0.00,0
