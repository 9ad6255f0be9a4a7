# the speed grade measures release 1.1's patched copy on a layout of its own, at its 800 ps period and with its own
# constraints. A make call with GRADE=1g25 measures it, so that a rule reached builds the speed grade and never
# release 1.0
ifeq ($(GRADE),1g25)
OWN ?= build/own-1g25
OWN_RTL ?= $(ECO_RTL)
OWN_MODEL ?= $(ECO_SRC)/model/ksr_model.sv
OWN_BENCH ?= $(ECO_SRC)/tb/koala_sr_tb.sv
OWN_TESTS ?= $(ECO_SRC)/tests
OWN_MACRO_MODELS ?= $(addprefix $(ECO_SRC)/tb/macros/,fakeram_256x128.v fakeram7_64x256.v)
OWN_SIGNOFF ?= build/signoff-1g25
OWN_SDC ?= constraints/$(GRADE_NAME).func.sdc
OWN_PERIOD_NS ?= 0.8
OWN_EXTRA_WORKLOADS ?= bilinear
endif

OWN ?= build/own
OWN_THREADS := 4
include tools/own_tools.mk

.PHONY: own own-scan own-four-state own-power own-power-sessions own-isolation own-isolation-count own-clock own-final own-selftest own-sram own-gates own-floorplan \
  own-idle-window own-check-selftest own-1g25 own-1g25-selftest

# the design measured, its sources and its sign-off run; release 1.1 gives its own build and patched copy
OWN_BUILD ?= $(B)
OWN_RTL ?= $(RTL)
OWN_MODEL ?= model/ksr_model.sv
OWN_BENCH ?= tb/koala_sr_tb.sv
OWN_TESTS ?= tests
OWN_MACRO_MODELS ?= tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x256.v
OWN_SIGNOFF ?= build/signoff-full

# the layout measured: the final one, or the placed one with placement parasitics (OWN_STAGE=place)
OWN_STAGE ?= final
ifeq ($(OWN_STAGE),place)
OWN_DEF := $(OWN_BUILD)/3_place.def
OWN_NETLIST := $(OWN_BUILD)/3_place.v
OWN_SPEF :=
else
OWN_DEF := $(OWN_BUILD)/6_final.def
OWN_NETLIST := $(OWN_BUILD)/6_final.v
OWN_SPEF := $(OWN_BUILD)/6_final.spef
endif
OWN_CHAINS ?= $(OWN_BUILD)/3_2_scan_chains.tsv
OWN_RUN := $(OWN)/$(OWN_STAGE)
OWN_SDC ?= constraints/$(DESIGN).func.sdc

# clock period of the bench in every functional rtl and netlist run, which must be the period of OWN_SDC; it is kept in
# a file that changes only with it, so that a run made at another period is made again
OWN_PERIOD_NS ?= 0.889
OWN_PERIOD := $(OWN)/period_ns
$(OWN_PERIOD): FORCE
	@mkdir -p $(@D)
	@echo '$(OWN_PERIOD_NS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# views of every threshold flavour at each corner, and the srams' one typical view
OWN_VIEWS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

own: own-gates own-scan own-four-state own-power own-isolation own-clock own-final own-sram

# cell models for simulation, from the platform's, in every threshold flavour
OWN_CELLS := $(OWN)/cells/kit_cells.v
$(OWN_CELLS): scripts/kit_cells.py
	python3 scripts/kit_cells.py $(PLATFORM_DIR)/verilog/stdcell $@

# scan shift through every chain of the netlist
own-scan: $(OWN_CELLS) $(OWN_NETLIST) $(OWN_CHAINS) scripts/scan_bench.py
	@mkdir -p $(OWN_RUN)/scan
	python3 scripts/scan_bench.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_RUN)/scan/scan_tb.sv
	timeout 1200 $(call own_four_state,own_scan_tb,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(OWN_RUN)/scan/scan_tb.sv) \
	  > $(OWN_RUN)/scan/sim.log 2>&1 || { grep -E '^(FAIL|scan shift)' $(OWN_RUN)/scan/sim.log || tail -5 $(OWN_RUN)/scan/sim.log; exit 1; }
	@grep -q '^SCAN PASS' $(OWN_RUN)/scan/sim.log || { echo "scan shift: no verdict in $(OWN_RUN)/scan/sim.log"; exit 1; }
	@grep -E '^scan (chain|shift)' $(OWN_RUN)/scan/sim.log

# the rtl from an all-unknown start through reset and one small frame
own-four-state: $(OWN_CELLS) $(OWN_RTL) $(OWN_TESTS)/four_state_tb.sv
	@mkdir -p $(OWN_RUN)/four_state
	timeout 600 $(call own_four_state,four_state_tb,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_TESTS)/four_state_tb.sv) \
	  > $(OWN_RUN)/four_state/sim.log 2>&1 || { grep -E '^(FAIL|four-state)' $(OWN_RUN)/four_state/sim.log || tail -5 $(OWN_RUN)/four_state/sim.log; exit 1; }
	@grep -q '^FOUR-STATE PASS' $(OWN_RUN)/four_state/sim.log || { echo "four-state: no verdict in $(OWN_RUN)/four_state/sim.log"; exit 1; }
	@grep -E '^four-state' $(OWN_RUN)/four_state/sim.log

# every gate held open, and each mutant that opens a gate more often, must fail the gate's enable assertion
own-gates: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH) scripts/gate_selftest.py
	python3 scripts/gate_selftest.py $(OWN)/gates \
	  '$(call own_four_state,koala_sr_tb,$(OWN_CELLS) $(OWN_MACRO_MODELS) {rtl} $(OWN_MODEL) $(OWN_BENCH)) +period_ns=$(OWN_PERIOD_NS)' \
	  $(patsubst %/,%,$(sort $(dir $(OWN_RTL))))

# activity of the three workloads on the netlist, then standard-cell power at the typical corner
OWN_POWER := $(OWN_RUN)/power
OWN_WORKLOADS := workload idle hd1080
OWN_SIGNOFF_REPORT ?= $(OWN_SIGNOFF)/report.json
OWN_POWER_SCOPE := power_tb/bench/dut
OWN_POWER_PROGRAM := $(call own_activity_program,power_tb,$(OWN_POWER)/sim)
OWN_POWER_BENCH := $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(OWN_MODEL) $(OWN_BENCH) $(OWN_TESTS)/power_tb.sv

# workloads reported without a target; release 1.1 adds bilinear
OWN_EXTRA_WORKLOADS ?=

$(OWN_POWER_PROGRAM): $(OWN_POWER_BENCH)
	@mkdir -p $(OWN_POWER)
	$(call own_activity_build,power_tb,$(OWN_POWER)/sim,$(OWN_POWER_BENCH)) > $(OWN_POWER)/build.log 2>&1 \
	  || { tail -20 $(OWN_POWER)/build.log; exit 1; }

$(OWN_POWER)/workload.saif $(OWN_POWER)/hd1080.saif: $(OWN_POWER)/%.saif: $(OWN_POWER_PROGRAM) $(OWN_PERIOD)
	timeout 3600 $(OWN_POWER_PROGRAM) +test=$* +period_ns=$(OWN_PERIOD_NS) +activity=$@.part > $(OWN_POWER)/$*.sim.log 2>&1 \
	  || { tail -5 $(OWN_POWER)/$*.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN_POWER)/$*.sim.log || { echo "power: the $* run fails on the netlist"; exit 1; }
	@mv $@.part $@

# full load with BILINEAR set, which only the patched testbench knows; a run that reports no bilinear frame fails
$(OWN_POWER)/bilinear.saif: $(OWN_POWER_PROGRAM) $(OWN_PERIOD)
	timeout 3600 $(OWN_POWER_PROGRAM) +test=workload +bilinear +period_ns=$(OWN_PERIOD_NS) +activity=$@.part > $(OWN_POWER)/bilinear.sim.log 2>&1 \
	  || { tail -5 $(OWN_POWER)/bilinear.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN_POWER)/bilinear.sim.log || { echo "power: the bilinear run fails on the netlist"; exit 1; }
	@grep -q '^SUMMARY bilinear frames [1-9]' $(OWN_POWER)/bilinear.sim.log || { echo "power: the bilinear run shows no bilinear frame"; exit 1; }
	@mv $@.part $@

# the idle window comes from the rtl run and must last exactly 20,000 periods; the netlist runs must print the same start
OWN_IDLE_LOG := $(OWN)/idle_rtl.log
OWN_IDLE_WINDOW := $(OWN)/idle_window
$(OWN_IDLE_LOG): $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH) $(OWN_PERIOD)
	@mkdir -p $(OWN)
	timeout 600 $(call own_four_state,koala_sr_tb,$(filter-out $(OWN_PERIOD),$^)) +test=idle +period_ns=$(OWN_PERIOD_NS) \
	  > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@grep -q '^BENCH PASS' $@.part || { echo "power: the idle run fails on the rtl"; exit 1; }
	@mv $@.part $@

$(OWN)/idle_window: $(OWN_IDLE_LOG) scripts/idle_window.py
	python3 scripts/idle_window.py $(OWN_IDLE_LOG) $(OWN_PERIOD_NS) $@

# the window check alone, on a given rtl log, for the selftest
own-idle-window:
	python3 scripts/idle_window.py $(OWN_IDLE_LOG) $(OWN_PERIOD_NS) $(OWN_IDLE_WINDOW)

$(OWN_POWER)/idle_start.saif: $(OWN_POWER_PROGRAM) $(OWN)/idle_window
	timeout 3600 $(OWN_POWER_PROGRAM) +test=idle +period_ns=$(OWN_PERIOD_NS) +activity=$@.part \
	  +activity_end_ns=$$(cut -d' ' -f1 $(OWN)/idle_window) > $(OWN_POWER)/idle_start.sim.log 2>&1 || { tail -5 $(OWN_POWER)/idle_start.sim.log; exit 1; }
	@mv $@.part $@

$(OWN_POWER)/idle_end.saif: $(OWN_POWER_PROGRAM) $(OWN)/idle_window
	timeout 3600 $(OWN_POWER_PROGRAM) +test=idle +period_ns=$(OWN_PERIOD_NS) +activity=$@.part \
	  +activity_end_ns=$$(cut -d' ' -f2 $(OWN)/idle_window) > $(OWN_POWER)/idle_end.sim.log 2>&1 || { tail -5 $(OWN_POWER)/idle_end.sim.log; exit 1; }
	@grep -q "^FIGURE idle_start_ns $$(cut -d' ' -f1 $(OWN)/idle_window)$$" $(OWN_POWER)/idle_end.sim.log \
	  || { echo "power: the idle window of the netlist run is not the rtl's"; exit 1; }
	@mv $@.part $@

$(OWN_POWER)/idle.saif: scripts/saif_window.py $(OWN_POWER)/idle_start.saif $(OWN_POWER)/idle_end.saif
	python3 scripts/saif_window.py $(OWN_POWER_SCOPE) $(OWN_POWER)/idle_start.saif $(OWN_POWER)/idle_end.saif $@.part
	@mv $@.part $@

own_power_session = POWER_WORKLOAD=$(1) POWER_SAIF=$(OWN_POWER)/$(1).saif POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) \
  POWER_SDC=$(OWN_SDC) PERIOD_NS=$(OWN_PERIOD_NS) POWER_SCOPE=$(OWN_POWER_SCOPE) POWER_LIB_FILES="$(call OWN_VIEWS,TT)" \
  NUM_CORES=$(OWN_THREADS) \
  timeout 1200 $(OWN_LAYOUT_RUN) scripts/power.tcl > $(OWN_POWER)/$(1).power.log 2>&1 \
  || { grep -E '^FAIL' $(OWN_POWER)/$(1).power.log || tail -5 $(OWN_POWER)/$(1).power.log; exit 1; }

own-power: $(OWN)/idle_window $(OWN_DEF) $(OWN_SPEF) scripts/power.tcl scripts/clock_period.tcl scripts/power_report.py
	@$(MAKE) --no-print-directory -j $(OWN_THREADS) $(foreach workload,$(OWN_WORKLOADS) $(OWN_EXTRA_WORKLOADS),$(OWN_POWER)/$(workload).saif)
	$(foreach workload,$(OWN_WORKLOADS) $(OWN_EXTRA_WORKLOADS),$(call own_power_session,$(workload));)
	@grep -h '^activity' $(foreach workload,$(OWN_WORKLOADS) $(OWN_EXTRA_WORKLOADS),$(OWN_POWER)/$(workload).power.log)
	python3 scripts/power_report.py --period-ns $(OWN_PERIOD_NS) --idle-window $(OWN_IDLE_WINDOW) \
	  $(OWN_POWER) $(OWN_SIGNOFF_REPORT) $(OWN_DEF) $(OWN_EXTRA_WORKLOADS)

# power of a given activity folder, for the selftest
own-power-sessions:
	$(foreach workload,$(OWN_WORKLOADS) $(OWN_EXTRA_WORKLOADS),$(call own_power_session,$(workload));)
	python3 scripts/power_report.py --period-ns $(OWN_PERIOD_NS) --idle-window $(OWN_IDLE_WINDOW) \
	  $(OWN_POWER) $(OWN_SIGNOFF_REPORT) $(OWN_DEF) $(OWN_EXTRA_WORKLOADS)

# value changes on the lane operands and both carry-save tree stages in the idle and hd1080 runs, by clock cycle
OWN_ISOLATION := $(OWN_RUN)/isolation
OWN_ISOLATION_RUNS := idle hd1080
OWN_ISOLATION_PROGRAM := $(call own_activity_program,isolation_tb,$(OWN_ISOLATION)/sim)

$(OWN_ISOLATION)/isolation_probe.sv $(OWN_ISOLATION)/nets.tsv &: $(OWN_NETLIST) $(OWN_CELLS) scripts/isolation_probe.py
	@mkdir -p $(OWN_ISOLATION)
	python3 scripts/isolation_probe.py $(OWN_NETLIST) $(OWN_CELLS) $(OWN_ISOLATION)/isolation_probe.sv $(OWN_ISOLATION)/nets.tsv

$(OWN_ISOLATION_PROGRAM): $(OWN_POWER_BENCH) $(OWN_ISOLATION)/isolation_probe.sv $(OWN_TESTS)/isolation_tb.sv
	$(call own_activity_build,isolation_tb,$(OWN_ISOLATION)/sim,$(filter-out $(OWN_TESTS)/power_tb.sv,$(OWN_POWER_BENCH)) \
	  $(OWN_ISOLATION)/isolation_probe.sv $(OWN_TESTS)/isolation_tb.sv) > $(OWN_ISOLATION)/build.log 2>&1 || { tail -20 $(OWN_ISOLATION)/build.log; exit 1; }

$(foreach run,$(OWN_ISOLATION_RUNS),$(OWN_ISOLATION)/$(run).cycles): $(OWN_ISOLATION)/%.cycles: $(OWN_ISOLATION_PROGRAM) $(OWN_PERIOD)
	timeout 3600 $(OWN_ISOLATION_PROGRAM) +test=$* +period_ns=$(OWN_PERIOD_NS) +activity=$@.part > $(OWN_ISOLATION)/$*.sim.log 2>&1 \
	  || { tail -5 $(OWN_ISOLATION)/$*.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN_ISOLATION)/$*.sim.log || { echo "isolation: the $* run fails on the netlist"; exit 1; }
	@mv $@.part $@

own-isolation: $(OWN)/idle_window
	@$(MAKE) --no-print-directory -j $(OWN_THREADS) $(foreach run,$(OWN_ISOLATION_RUNS),$(OWN_ISOLATION)/$(run).cycles)
	@grep -q "^FIGURE idle_start_ns $$(cut -d' ' -f1 $(OWN)/idle_window)$$" $(OWN_ISOLATION)/idle.sim.log \
	  || { echo "isolation: the idle window of the netlist run is not the rtl's"; exit 1; }
	@$(MAKE) --no-print-directory own-isolation-count

# the count alone, on given runs, for the selftest
OWN_ISOLATION_COUNTED = $(foreach run,$(OWN_ISOLATION_RUNS),$(run)=$(OWN_ISOLATION)/$(run).cycles)
own-isolation-count:
	python3 scripts/isolation_count.py $(OWN_ISOLATION)/nets.tsv $(OWN)/idle_window $(OWN_ISOLATION_COUNTED)

# insertion delay and skew of the clock tree, and the registers on port paths around the mean arrival
OWN_CLOCK_WINDOW_PS := 30
own-clock: $(OWN_DEF) $(OWN_SPEF) scripts/clock.tcl
	@mkdir -p $(OWN_RUN)/clock
	@printf '%-9s%6s %7s %7s %7s %6s %8s %8s %6s %7s %7s %7s\n' corner flops min mean max skew 'SRAM min' 'SRAM max' ports early late outside
	@status=0; $(foreach corner,SS TT FF,CLOCK_CORNER=$(corner) CLOCK_LIB_FILES="$(call OWN_VIEWS,$(corner))" \
	  CLOCK_LAYOUT=$(OWN_DEF) CLOCK_SPEF=$(OWN_SPEF) CLOCK_SDC=$(OWN_SDC) PERIOD_NS=$(OWN_PERIOD_NS) CLOCK_WINDOW_PS=$(OWN_CLOCK_WINDOW_PS) NUM_CORES=$(OWN_THREADS) \
	  timeout 1200 $(OWN_LAYOUT_RUN) scripts/clock.tcl > $(OWN_RUN)/clock/$(corner).log 2>&1 || status=1; \
	  grep -E '^(clock|FAIL)' $(OWN_RUN)/clock/$(corner).log || status=1;) exit $$status

# threshold flavours, gated flops and utilization of the final layout
own-final: $(OWN_NETLIST) $(OWN_DEF) scripts/netlist_check.py scripts/utilization.tcl
	@mkdir -p $(OWN_RUN)
	python3 scripts/netlist_check.py $(OWN_NETLIST)
	UTILIZATION_DEF=$(OWN_DEF) timeout 600 $(OWN_LAYOUT_RUN) scripts/utilization.tcl > $(OWN_RUN)/utilization.log 2>&1 \
	  || { grep -E '^FAIL' $(OWN_RUN)/utilization.log || tail -5 $(OWN_RUN)/utilization.log; exit 1; }
	@grep -E '^utilization' $(OWN_RUN)/utilization.log

# each check on a planted fault, in scratch copies under the measurement's selftest folder
own-selftest: $(OWN_CELLS) $(OWN_NETLIST) $(OWN_DEF) $(OWN_IDLE_LOG)
	python3 scripts/own_selftest.py $(OWN)/selftest $(patsubst %/,%,$(sort $(dir $(OWN_RTL)))) $(OWN_NETLIST) $(OWN_DEF) \
	  $(OWN_CHAINS) $(OWN_POWER) $(OWN_ISOLATION) $(OWN_SDC) $(OWN_IDLE_LOG)

# hold at every sram input at FF against the flow's 20 ps margin, and setup at SS, on the sign-off's parasitics
OWN_SRAM_HOLD_PS := 20
OWN_SRAM_PARASITICS ?= $(OWN_SIGNOFF)/parasitics
own-sram: $(OWN_DEF) scripts/sram_pins.tcl
	@mkdir -p $(OWN_RUN)/sram
	@status=0; $(foreach corner,FF SS,SRAM_CORNER=$(corner) SRAM_LIB_FILES="$(call OWN_VIEWS,$(corner))" SRAM_DEF=$(OWN_DEF) \
	  SRAM_SPEF=$(OWN_SRAM_PARASITICS)/$(corner).spef SRAM_SDC=$(OWN_SDC) PERIOD_NS=$(OWN_PERIOD_NS) SRAM_HOLD_PS=$(OWN_SRAM_HOLD_PS) NUM_CORES=$(OWN_THREADS) \
	  timeout 1200 $(OWN_LAYOUT_RUN) scripts/sram_pins.tcl > $(OWN_RUN)/sram/$(corner).log 2>&1 || status=1; \
	  grep -E '^(sram $(corner) (hold|setup):|FAIL)' $(OWN_RUN)/sram/$(corner).log || status=1;) exit $$status

# the floorplan and scan check of make check, on the measured layout and its chain file
own-floorplan: $(OWN_DEF) $(OWN_CHAINS) scripts/floorplan_check.tcl
	@mkdir -p $(OWN_RUN)
	CHECK_DEF=$(OWN_DEF) CHECK_CHAINS=$(OWN_CHAINS) timeout 600 openroad -no_splash -threads $(OWN_THREADS) -exit scripts/floorplan_check.tcl \
	  > $(OWN_RUN)/floorplan.log 2>&1 || { grep -E '^FAIL|check' $(OWN_RUN)/floorplan.log || tail -5 $(OWN_RUN)/floorplan.log; exit 1; }
	@grep -E '^(die|utilization|scan chains|floorplan check)' $(OWN_RUN)/floorplan.log

# the checks of make check on planted faults, on the measured build's placed layout and its flow constraints
own-check-selftest: $(OWN_BUILD)/3_place.def $(OWN_BUILD)/3_2_scan_chains.tsv scripts/selftest.py
	python3 scripts/selftest.py $(OWN)/check-selftest $(OWN_BUILD) $(FLOW_SDC) $(OWN_THREADS)

# release 1.2, the speed grade, on build/koala_sr_1g25 and its whole sign-off; OWN_BUILD and OWN_SIGNOFF given on the
# command line point it at a trial layout and its sign-off run
own-1g25: $(ECO_SRC)/applied
	$(MAKE) -k own own-floorplan GRADE=1g25

# every own check of the speed grade on its planted faults, after own-1g25
own-1g25-selftest: $(ECO_SRC)/applied
	$(MAKE) -k own-selftest own-check-selftest GRADE=1g25
