command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-check,3f2b00b-dirty,94cbe2deb2431b7a,1800,0.00,0
