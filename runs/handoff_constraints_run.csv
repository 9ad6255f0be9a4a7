command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-check,7349d0f,434574d79fd728ed,1800,0.87,0
