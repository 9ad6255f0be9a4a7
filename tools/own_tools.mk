# hooks of the project's own measurement scripts, called from scripts/own.mk

# four-state run of a bench: top, files; timing checks off, since the kit's cell models carry zero delays
own_four_state = $(SIMULATOR) sim --top $(1) --seed 1 -nospecify --threads $(OWN_THREADS) $(2)

# the scan-frame bench on one rtl copy: top, files. The first error ends the run, so the bench never reaches its
# verdict behind a failed assertion. SCAN_FRAME_ALL=1 lets the run go on to report every failure
own_scan_frame = $(SIMULATOR) sim --top $(1) --seed 1 -nospecify --threads $(SCAN_FRAME_THREADS) \
  --build-threads $(SCAN_FRAME_THREADS) $(if $(SCAN_FRAME_ALL),,--stop-after-errors 1) $(2)

# a run's log with each failed assertion on one line: assertion SCOPE at TIME ps
own_assertion_lines = sed '/ProcAssertFail/{N;s/.*\n *Time: *\([0-9]*\) *Scope: *\([^ ]*\).*/assertion \2 at \1 ps/;}' $(1)

# two-state build of a netlist bench that records SAIF: top, build folder, files; then the program it makes
own_activity_build = $(SIMULATOR) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal \
  --timescale 1ns/1ps -j $(OWN_THREADS) --top $(1) -Mdir $(2) $(3)
own_activity_program = $(2)/V$(1)

# one session of the layout tool on a script
OWN_LAYOUT_RUN = $(PLACE_ROUTE) -exit -no_splash -threads $(OWN_THREADS)

# the simulator's release goes into the measurements' stamps, so a new release makes its runs again
OWN_SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null)
