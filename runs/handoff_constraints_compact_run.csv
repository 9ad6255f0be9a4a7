command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-check,1397ab3-dirty,5feddbe23670aa6d,1800,0.00,0
