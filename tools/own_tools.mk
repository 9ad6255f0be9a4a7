# hooks of the project's own measurement scripts, called from scripts/own.mk

# four-state run of a bench: top, files; timing checks off, since the kit's cell models carry zero delays
own_four_state = $(SIMULATOR) sim --top $(1) --seed 1 -nospecify --threads $(OWN_THREADS) $(2)

# two-state build of a netlist bench that records SAIF: top, build folder, files; then the program it makes
own_activity_build = $(SIMULATOR) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal \
  --timescale 1ns/1ps -j $(OWN_THREADS) --top $(1) -Mdir $(2) $(3)
own_activity_program = $(2)/V$(1)

# one session of the layout tool on a script
OWN_LAYOUT_RUN = $(PLACE_ROUTE) -exit -no_splash -threads $(OWN_THREADS)

# the simulator's release goes into the measurements' stamps, so a new release makes its runs again
OWN_SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)
