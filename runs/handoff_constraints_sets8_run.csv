command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-check,d8981c7,519ac3e7a772f0fa,1800,0.00,0
