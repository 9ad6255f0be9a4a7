command,commit,sign-off layout (DEF sha256),port slacks,largest difference (ps),over 1 ps
make handoff-spef,7349d0f,434574d79fd728ed,1800,8.12,1366
