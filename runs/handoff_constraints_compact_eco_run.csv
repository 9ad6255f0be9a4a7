command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-check,d03c702-dirty,57d33a4b778e8b01,1800,0.00,0
