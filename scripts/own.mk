# the speed grade measures release 1.1's patched copy on a layout of its own, at its 800 ps period and with its own
# constraints. A make call with GRADE=1g25 measures it, so that a rule reached builds the speed grade and never
# release 1.0
ifeq ($(GRADE),1g25)
OWN ?= build/own-1g25
OWN_RTL ?= $(ECO_RTL)
OWN_MODEL ?= $(ECO_SRC)/model/ksr_model.sv
OWN_BENCH ?= $(ECO_SRC)/tb/koala_sr_tb.sv
OWN_TESTS ?= $(ECO_SRC)/tests
OWN_MACRO_MODELS ?= $(addprefix $(ECO_SRC)/tb/macros/,$(MACROS:=.v))
OWN_SIGNOFF ?= build/signoff-1g25
OWN_SDC ?= constraints/$(GRADE_NAME).func.sdc
OWN_PERIOD_NS ?= 0.8
OWN_EXTRA_WORKLOADS ?= bilinear
endif

# the compact derivative measures the same patched copy on its own smaller layout, at release 1.0's 889 ps and
# constraints, with the spare cells in its netlist
ifeq ($(GRADE),compact)
OWN ?= build/own-compact
OWN_RTL ?= $(ECO_RTL)
OWN_MODEL ?= $(ECO_SRC)/model/ksr_model.sv
OWN_BENCH ?= $(ECO_SRC)/tb/koala_sr_tb.sv
OWN_TESTS ?= $(ECO_SRC)/tests
OWN_MACRO_MODELS ?= $(addprefix $(ECO_SRC)/tb/macros/,$(MACROS:=.v))
OWN_SIGNOFF ?= build/signoff-compact
OWN_PERIOD_NS ?= 0.889
OWN_EXTRA_WORKLOADS ?= bilinear
endif

# release 1.4 measures the doubly patched copy on release 1.3's layout with the FIXED register on its spare cells; the
# map tells the checks which spare cells are used
ifeq ($(GRADE),compact_eco)
OWN ?= build/own-compact-eco
OWN_RTL ?= $(FIXED_RTL)
OWN_MODEL ?= $(FIXED_SRC)/model/ksr_model.sv
OWN_BENCH ?= $(FIXED_SRC)/tb/koala_sr_tb.sv
OWN_TESTS ?= $(FIXED_SRC)/tests
OWN_MACRO_MODELS ?= $(addprefix $(FIXED_SRC)/tb/macros/,$(MACROS:=.v))
OWN_SIGNOFF ?= build/signoff-compact-eco
OWN_PERIOD_NS ?= 0.889
OWN_EXTRA_WORKLOADS ?= bilinear fixed
OWN_ECO_MAP ?= $(FIXED_MAP)
OWN_CLOCK_REFERENCE ?= build/own-compact/final/clock
endif

# release 1.5 measures its own patched copy on its own layout in release 1.3's slot
ifeq ($(GRADE),compact_lp)
OWN ?= build/own-compact-lp
OWN_RTL ?= $(LP_RTL)
OWN_MODEL ?= $(LP_SRC)/model/ksr_model.sv
OWN_BENCH ?= $(LP_SRC)/tb/koala_sr_tb.sv
OWN_TESTS ?= $(LP_SRC)/tests
OWN_MACRO_MODELS ?= $(addprefix $(LP_SRC)/tb/macros/,$(MACROS:=.v))
OWN_SIGNOFF ?= build/signoff-compact-lp
OWN_PERIOD_NS ?= 0.889
OWN_EXTRA_WORKLOADS ?= bilinear fixed
endif

# release 1.6 measures its own patched copy, with two weight banks, on its own layout in release 1.3's slot
ifeq ($(GRADE),sets8)
OWN ?= build/own-sets8
OWN_RTL ?= $(SETS8_RTL)
OWN_MODEL ?= $(SETS8_SRC)/model/ksr_model.sv
OWN_BENCH ?= $(SETS8_SRC)/tb/koala_sr_tb.sv
OWN_TESTS ?= $(SETS8_SRC)/tests
OWN_MACRO_MODELS ?= $(addprefix $(SETS8_SRC)/tb/macros/,$(MACROS:=.v))
OWN_SIGNOFF ?= build/signoff-sets8
OWN_PERIOD_NS ?= 0.889
OWN_EXTRA_WORKLOADS ?= bilinear fixed
OWN_SRAMS ?= 7
endif

OWN ?= build/own
OWN_THREADS := 4
include tools/own_tools.mk

# release 1.4's eco map, where given: the scan shift, floorplan and netlist checks then hold the spare cells that the
# metal-only change uses to the rules of ordinary cells
OWN_ECO_MAP ?=
OWN_MAP_OPTION = $(if $(OWN_ECO_MAP),--map $(OWN_ECO_MAP) )

.PHONY: own own-scan own-four-state scan-frame own-power own-power-sessions own-isolation own-isolation-count own-clock own-final own-selftest own-sram own-gates own-floorplan \
  own-idle-window own-check-selftest own-1g25 own-1g25-selftest own-compact own-compact-selftest own-compact-eco own-compact-lp own-compact-lp-selftest own-sets8 own-sets8-selftest own-fixed-mutants own-lp-mutants own-sets8-mutants own-stamp-selftest

# the design measured, its sources and its sign-off run; release 1.1 gives its own build and patched copy
OWN_BUILD ?= $(B)
OWN_RTL ?= $(RTL)
OWN_MODEL ?= model/ksr_model.sv
OWN_BENCH ?= tb/koala_sr_tb.sv
OWN_TESTS ?= tests
OWN_MACRO_MODELS ?= $(addprefix tb/macros/,$(MACROS:=.v))
# srams in the netlist: five line buffers and the weight banks
OWN_SRAMS ?= 9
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
# the functional constraints source the port constraints from their own folder
OWN_CONSTRAINTS = $(OWN_SDC) $(dir $(OWN_SDC))$(DESIGN).ports.sdc

# clock period of the bench in every functional rtl and netlist run, which must be the period of OWN_SDC
OWN_PERIOD_NS ?= 0.889

# views of every threshold flavour at each corner, and the srams' one typical view
OWN_VIEWS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
OWN_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# a measurement's stamp holds the sha256 sums of its inputs and a line of its settings, and is rewritten only when
# they change. A result depends on its stamp alone, so it is made again on new content and never on a new date, and
# results that another layout left in the folder are not taken as current. The second argument names inputs that are
# summed but never built here
define own_stamp
@python3 scripts/own_stamp.py $@ '$(1)' $(filter-out FORCE,$^) $(2)
endef
OWN_STAMPS := $(OWN)/stamps
OWN_RUN_STAMPS := $(OWN_RUN)/stamps

own: own-gates own-scan own-four-state own-power own-isolation own-clock own-final own-sram

# cell models for simulation, from the platform's, in every threshold flavour
OWN_CELLS := $(OWN)/cells/kit_cells.v
$(OWN_STAMPS)/cells: scripts/kit_cells.py FORCE
	$(call own_stamp,$(PLATFORM_DIR)/verilog/stdcell)
$(OWN_CELLS): $(OWN_STAMPS)/cells
	python3 scripts/kit_cells.py $(PLATFORM_DIR)/verilog/stdcell $@

# scan shift through every chain of the netlist
OWN_SCAN_RUN = $(call own_four_state,own_scan_tb,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(OWN_RUN)/scan/scan_tb.sv)
$(OWN_RUN_STAMPS)/scan: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_ECO_MAP) scripts/scan_bench.py \
  scripts/spare_map.py FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_SCAN_RUN) srams $(OWN_SRAMS))
$(OWN_RUN)/scan/result.txt: $(OWN_RUN_STAMPS)/scan
	@mkdir -p $(@D)
	python3 scripts/scan_bench.py $(OWN_MAP_OPTION)--srams $(OWN_SRAMS) $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_RUN)/scan/scan_tb.sv
	timeout 1200 $(OWN_SCAN_RUN) > $(@D)/sim.log 2>&1 || { grep -E '^(FAIL|scan shift)' $(@D)/sim.log || tail -5 $(@D)/sim.log; exit 1; }
	@grep -q '^SCAN PASS' $(@D)/sim.log || { echo "scan shift: no verdict in $(@D)/sim.log"; exit 1; }
	@grep -E '^scan (chain|shift)' $(@D)/sim.log > $@.part
	@mv $@.part $@
own-scan: $(OWN_RUN)/scan/result.txt
	@cat $<

# the rtl from an all-unknown start through reset and one small frame
OWN_FOUR_STATE_RUN = $(call own_four_state,four_state_tb,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_TESTS)/four_state_tb.sv)
$(OWN_RUN_STAMPS)/four_state: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_TESTS)/four_state_tb.sv FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_FOUR_STATE_RUN))
$(OWN_RUN)/four_state/result.txt: $(OWN_RUN_STAMPS)/four_state
	@mkdir -p $(@D)
	timeout 600 $(OWN_FOUR_STATE_RUN) \
	  > $(@D)/sim.log 2>&1 || { grep -E '^(FAIL|four-state)' $(@D)/sim.log || tail -5 $(@D)/sim.log; exit 1; }
	@grep -q '^FOUR-STATE PASS' $(@D)/sim.log || { echo "four-state: no verdict in $(@D)/sim.log"; exit 1; }
	@grep -E '^four-state' $(@D)/sim.log > $@.part
	@mv $@.part $@
own-four-state: $(OWN_RUN)/four_state/result.txt
	@cat $<

# a scan test that starts in mid-frame, on the rtl copy of each release with that copy's macro models: release 1.0's
# own, release 1.1's (which releases 1.2 and 1.3 share), and those of releases 1.4, 1.5 and 1.6. Every copy runs, and
# the target fails at the end if one of them failed
SCAN_FRAME := build/scan-frame
SCAN_FRAME_BENCH ?= tests/scan_frame_tb.sv
SCAN_FRAME_THREADS := 2
SCAN_FRAME_TIMEOUT ?= 300
SCAN_FRAME_RELEASES := 1.0 1.1 1.4 1.5 1.6
SCAN_FRAME_SOURCE_1.0 ?= .
SCAN_FRAME_SOURCE_1.1 ?= $(ECO_SRC)
SCAN_FRAME_SOURCE_1.4 ?= $(FIXED_SRC)
SCAN_FRAME_SOURCE_1.5 ?= $(LP_SRC)
SCAN_FRAME_SOURCE_1.6 ?= $(SETS8_SRC)
SCAN_FRAME_BANK_1.6 := fakeram7_256x256
# release 1.6 also loads sets 4 to 7, which header bit 8 selects there and the older releases would take as sets 0 to 3
SCAN_FRAME_OPTIONS_1.6 := +sets=8
scan_frame_files = $(OWN_CELLS) \
  $(addprefix $(SCAN_FRAME_SOURCE_$(1))/tb/macros/,fakeram_256x128.v $(or $(SCAN_FRAME_BANK_$(1)),fakeram7_64x256).v) \
  $(addprefix $(SCAN_FRAME_SOURCE_$(1))/,$(RTL)) $(SCAN_FRAME_BENCH)

# one line a release: the bench's summary, or the reason and the first failed assertion with the case that it fell
# in, else the bench's first fault or the log's last line that is no warning
scan_frame_release = log=$(SCAN_FRAME)/$(1)/sim.log; mkdir -p $(SCAN_FRAME)/$(1); \
  timeout $(SCAN_FRAME_TIMEOUT) $(call own_scan_frame,scan_frame_tb,$(call scan_frame_files,$(1))) $(SCAN_FRAME_OPTIONS_$(1)) \
    > $$log 2>&1; \
  code=$$?; \
  if [ $$code = 0 ] && grep -q '^SCAN-FRAME PASS' $$log; then \
    echo "scan-frame $(1) ($(SCAN_FRAME_SOURCE_$(1))): pass, $$(grep '^scan-frame: [0-9]* sets' $$log | cut -d' ' -f2-)"; \
  else \
    case $$code in 0) reason='no verdict';; 124) reason='timed out after $(SCAN_FRAME_TIMEOUT) s';; *) reason="exit $$code";; esac; \
    first=$$($(call own_assertion_lines,$$log) | awk '/^scan-frame: case [0-9]+, /{where = substr($$0, 13)} \
      /^assertion /{print where ": " substr($$0, 11); exit}'); \
    [ -n "$$first" ] || first=$$(grep -m1 '^FAIL' $$log || grep -iv 'warning' $$log | tail -1); \
    echo "scan-frame $(1) ($(SCAN_FRAME_SOURCE_$(1))): FAIL, $$reason, $$first"; \
    false; \
  fi

scan-frame: $(OWN_CELLS) $(ECO_SRC)/applied $(FIXED_SRC)/applied $(LP_SRC)/applied $(SETS8_SRC)/applied
	@status=0; $(foreach release,$(SCAN_FRAME_RELEASES),{ $(call scan_frame_release,$(release)); } || status=1;) exit $$status

# every gate held open, and each mutant that opens a gate more often, must fail the gate's enable assertion
OWN_GATES_RUN = $(call own_four_state,koala_sr_tb,$(OWN_CELLS) $(OWN_MACRO_MODELS) {rtl} $(OWN_MODEL) $(OWN_BENCH)) +period_ns=$(OWN_PERIOD_NS)
$(OWN_STAMPS)/gates: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH) scripts/gate_selftest.py FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_GATES_RUN))
$(OWN)/gates.txt: $(OWN_STAMPS)/gates
	python3 scripts/gate_selftest.py $(OWN)/gates '$(OWN_GATES_RUN)' $(patsubst %/,%,$(sort $(dir $(OWN_RTL)))) > $@.part \
	  || { grep -E '^(FAIL|gate checks)' $@.part || tail -5 $@.part; exit 1; }
	@mv $@.part $@
own-gates: $(OWN)/gates.txt
	@cat $<

# release 1.4: mutants of the FIXED logic on the bench's FIXED cases
$(OWN_STAMPS)/fixed_mutants: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH) scripts/fixed_mutants.py FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_GATES_RUN))
$(OWN)/fixed_mutants.txt: $(OWN_STAMPS)/fixed_mutants
	python3 scripts/fixed_mutants.py $(OWN)/fixed_mutants '$(OWN_GATES_RUN)' $(patsubst %/,%,$(sort $(dir $(OWN_RTL)))) > $@.part \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@
own-fixed-mutants: $(OWN)/fixed_mutants.txt
	@cat $<

# release 1.5: mutants of the active weights' pair select and load on the bench tests that change weights
$(OWN_STAMPS)/lp_mutants: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH) scripts/lp_mutants.py FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_GATES_RUN))
$(OWN)/lp_mutants.txt: $(OWN_STAMPS)/lp_mutants
	python3 scripts/lp_mutants.py $(OWN)/lp_mutants '$(OWN_GATES_RUN)' $(patsubst %/,%,$(sort $(dir $(OWN_RTL)))) > $@.part \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@
own-lp-mutants: $(OWN)/lp_mutants.txt
	@cat $<

# release 1.6: mutants of the two-bank fetch, the write wait and the set bits, each killed by a bench run or an assertion
$(OWN_STAMPS)/sets8_mutants: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH) scripts/sets8_mutants.py FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_GATES_RUN))
$(OWN)/sets8_mutants.txt: $(OWN_STAMPS)/sets8_mutants
	python3 scripts/sets8_mutants.py $(OWN)/sets8_mutants '$(OWN_GATES_RUN)' $(patsubst %/,%,$(sort $(dir $(OWN_RTL)))) > $@.part \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@
own-sets8-mutants: $(OWN)/sets8_mutants.txt
	@cat $<

# activity of the three workloads on the netlist, then standard-cell power at the typical corner
OWN_POWER := $(OWN_RUN)/power
OWN_POWER_STAMPS := $(OWN_POWER)/stamps
OWN_WORKLOADS := workload idle hd1080
OWN_SIGNOFF_REPORT ?= $(OWN_SIGNOFF)/report.json
OWN_POWER_SCOPE := power_tb/bench/dut
OWN_POWER_PROGRAM := $(call own_activity_program,power_tb,$(OWN_POWER)/sim)
OWN_POWER_BENCH := $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(OWN_MODEL) $(OWN_BENCH) $(OWN_TESTS)/power_tb.sv
OWN_POWER_BUILD = $(call own_activity_build,power_tb,$(OWN_POWER)/sim,$(OWN_POWER_BENCH))

# workloads reported without a target; release 1.1 adds bilinear
OWN_EXTRA_WORKLOADS ?=
OWN_POWER_WORKLOADS = $(OWN_WORKLOADS) $(OWN_EXTRA_WORKLOADS)

# a run's stamp sums the program's stamp, not the program, which the simulator need not rebuild bit for bit
$(OWN_POWER_STAMPS)/program: $(OWN_POWER_BENCH) FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_POWER_BUILD))
$(OWN_POWER_PROGRAM): $(OWN_POWER_STAMPS)/program
	@mkdir -p $(OWN_POWER)
	$(OWN_POWER_BUILD) > $(OWN_POWER)/build.log 2>&1 || { tail -20 $(OWN_POWER)/build.log; exit 1; }

$(OWN_POWER_STAMPS)/workload.saif $(OWN_POWER_STAMPS)/hd1080.saif $(OWN_POWER_STAMPS)/bilinear.saif $(OWN_POWER_STAMPS)/fixed.saif: $(OWN_POWER_STAMPS)/program FORCE
	$(call own_stamp,$(notdir $@) period $(OWN_PERIOD_NS))
$(OWN_POWER)/workload.saif $(OWN_POWER)/hd1080.saif: $(OWN_POWER)/%.saif: $(OWN_POWER_STAMPS)/%.saif | $(OWN_POWER_PROGRAM)
	timeout 3600 $(OWN_POWER_PROGRAM) +test=$* +period_ns=$(OWN_PERIOD_NS) +activity=$@.part > $(OWN_POWER)/$*.sim.log 2>&1 \
	  || { tail -5 $(OWN_POWER)/$*.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN_POWER)/$*.sim.log || { echo "power: the $* run fails on the netlist"; exit 1; }
	@mv $@.part $@

# full load with BILINEAR set, which only the patched testbench knows; a run that reports no bilinear frame fails
$(OWN_POWER)/bilinear.saif: $(OWN_POWER_STAMPS)/bilinear.saif | $(OWN_POWER_PROGRAM)
	timeout 3600 $(OWN_POWER_PROGRAM) +test=workload +bilinear +period_ns=$(OWN_PERIOD_NS) +activity=$@.part > $(OWN_POWER)/bilinear.sim.log 2>&1 \
	  || { tail -5 $(OWN_POWER)/bilinear.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN_POWER)/bilinear.sim.log || { echo "power: the bilinear run fails on the netlist"; exit 1; }
	@grep -q '^SUMMARY bilinear frames [1-9]' $(OWN_POWER)/bilinear.sim.log || { echo "power: the bilinear run shows no bilinear frame"; exit 1; }
	@mv $@.part $@

# full load with FIXED set, which only release 1.4's testbench knows; a run that reports no fixed frame fails
$(OWN_POWER)/fixed.saif: $(OWN_POWER_STAMPS)/fixed.saif | $(OWN_POWER_PROGRAM)
	timeout 3600 $(OWN_POWER_PROGRAM) +test=workload +fixed +period_ns=$(OWN_PERIOD_NS) +activity=$@.part > $(OWN_POWER)/fixed.sim.log 2>&1 \
	  || { tail -5 $(OWN_POWER)/fixed.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN_POWER)/fixed.sim.log || { echo "power: the fixed run fails on the netlist"; exit 1; }
	@grep -q '^SUMMARY fixed frames [1-9]' $(OWN_POWER)/fixed.sim.log || { echo "power: the fixed run shows no fixed frame"; exit 1; }
	@mv $@.part $@

# the idle window comes from the rtl run and must last exactly 20,000 periods; the netlist runs must print the same start
OWN_IDLE_LOG := $(OWN)/idle_rtl.log
OWN_IDLE_WINDOW := $(OWN)/idle_window
OWN_IDLE_RUN = $(call own_four_state,koala_sr_tb,$(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH)) +test=idle +period_ns=$(OWN_PERIOD_NS)
$(OWN_STAMPS)/idle_rtl: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_MODEL) $(OWN_BENCH) FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_IDLE_RUN))
$(OWN_IDLE_LOG): $(OWN_STAMPS)/idle_rtl
	@mkdir -p $(OWN)
	timeout 600 $(OWN_IDLE_RUN) > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@grep -q '^BENCH PASS' $@.part || { echo "power: the idle run fails on the rtl"; exit 1; }
	@mv $@.part $@

$(OWN_STAMPS)/idle_window: $(OWN_IDLE_LOG) scripts/idle_window.py FORCE
	$(call own_stamp,period $(OWN_PERIOD_NS))
$(OWN)/idle_window: $(OWN_STAMPS)/idle_window
	python3 scripts/idle_window.py $(OWN_IDLE_LOG) $(OWN_PERIOD_NS) $@

# the window check alone, on a given rtl log, for the selftest
own-idle-window:
	python3 scripts/idle_window.py $(OWN_IDLE_LOG) $(OWN_PERIOD_NS) $(OWN_IDLE_WINDOW)

$(OWN_POWER_STAMPS)/idle_start.saif $(OWN_POWER_STAMPS)/idle_end.saif: $(OWN_POWER_STAMPS)/program $(OWN)/idle_window FORCE
	$(call own_stamp,$(notdir $@) period $(OWN_PERIOD_NS))
$(OWN_POWER)/idle_start.saif: $(OWN_POWER_STAMPS)/idle_start.saif | $(OWN_POWER_PROGRAM)
	timeout 3600 $(OWN_POWER_PROGRAM) +test=idle +period_ns=$(OWN_PERIOD_NS) +activity=$@.part \
	  +activity_end_ns=$$(cut -d' ' -f1 $(OWN)/idle_window) > $(OWN_POWER)/idle_start.sim.log 2>&1 || { tail -5 $(OWN_POWER)/idle_start.sim.log; exit 1; }
	@mv $@.part $@

$(OWN_POWER)/idle_end.saif: $(OWN_POWER_STAMPS)/idle_end.saif | $(OWN_POWER_PROGRAM)
	timeout 3600 $(OWN_POWER_PROGRAM) +test=idle +period_ns=$(OWN_PERIOD_NS) +activity=$@.part \
	  +activity_end_ns=$$(cut -d' ' -f2 $(OWN)/idle_window) > $(OWN_POWER)/idle_end.sim.log 2>&1 || { tail -5 $(OWN_POWER)/idle_end.sim.log; exit 1; }
	@grep -q "^FIGURE idle_start_ns $$(cut -d' ' -f1 $(OWN)/idle_window)$$" $(OWN_POWER)/idle_end.sim.log \
	  || { echo "power: the idle window of the netlist run is not the rtl's"; exit 1; }
	@mv $@.part $@

$(OWN_POWER_STAMPS)/idle.saif: scripts/saif_window.py $(OWN_POWER)/idle_start.saif $(OWN_POWER)/idle_end.saif FORCE
	$(call own_stamp,scope $(OWN_POWER_SCOPE))
$(OWN_POWER)/idle.saif: $(OWN_POWER_STAMPS)/idle.saif
	python3 scripts/saif_window.py $(OWN_POWER_SCOPE) $(OWN_POWER)/idle_start.saif $(OWN_POWER)/idle_end.saif $@.part
	@mv $@.part $@

# one power session: workload, log
own_power_session = POWER_WORKLOAD=$(1) POWER_SAIF=$(OWN_POWER)/$(1).saif POWER_DEF=$(OWN_DEF) POWER_SPEF=$(OWN_SPEF) \
  POWER_SDC=$(OWN_SDC) PERIOD_NS=$(OWN_PERIOD_NS) POWER_SCOPE=$(OWN_POWER_SCOPE) POWER_LIB_FILES="$(call OWN_VIEWS,TT)" \
  NUM_CORES=$(OWN_THREADS) \
  timeout 1200 $(OWN_LAYOUT_RUN) scripts/power.tcl > $(2) 2>&1 \
  || { grep -E '^FAIL' $(2) || tail -5 $(2); exit 1; }
OWN_POWER_REPORT = python3 scripts/power_report.py --period-ns $(OWN_PERIOD_NS) --idle-window $(OWN_IDLE_WINDOW) \
  $(OWN_POWER) $(OWN_SIGNOFF_REPORT) $(OWN_DEF) $(OWN_EXTRA_WORKLOADS)

# each workload's session on its own activity, then the report over all of them and the sign-off's figure, if any
$(foreach workload,$(OWN_POWER_WORKLOADS),$(OWN_POWER_STAMPS)/$(workload).power): $(OWN_POWER_STAMPS)/%.power: \
  $(OWN_POWER)/%.saif $(OWN_DEF) $(OWN_SPEF) $(OWN_CONSTRAINTS) scripts/power.tcl scripts/clock_period.tcl FORCE
	$(call own_stamp,$(PLACE_ROUTE_VERSION) $(OWN_LEFS) $(call OWN_VIEWS,TT) period $(OWN_PERIOD_NS) scope $(OWN_POWER_SCOPE))
$(OWN_POWER)/%.power.log: $(OWN_POWER_STAMPS)/%.power
	$(call own_power_session,$*,$@.part)
	@mv $@.part $@
$(OWN_POWER_STAMPS)/report: $(foreach workload,$(OWN_POWER_WORKLOADS),$(OWN_POWER)/$(workload).power.log) $(OWN)/idle_window \
  $(OWN_POWER)/idle.saif $(OWN_DEF) $(wildcard $(OWN_SIGNOFF_REPORT)) scripts/power_report.py scripts/idle_window.py FORCE
	$(call own_stamp,period $(OWN_PERIOD_NS) sign-off $(OWN_SIGNOFF_REPORT) extra $(OWN_EXTRA_WORKLOADS))
$(OWN_POWER)/result.txt: $(OWN_POWER_STAMPS)/report
	@{ grep -h '^activity' $(foreach workload,$(OWN_POWER_WORKLOADS),$(OWN_POWER)/$(workload).power.log); $(OWN_POWER_REPORT); } > $@.part \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@

# the activity runs four at a time, then the sessions one at a time at four threads each
own-power: $(OWN)/idle_window
	@$(MAKE) --no-print-directory -j $(OWN_THREADS) $(foreach workload,$(OWN_POWER_WORKLOADS),$(OWN_POWER)/$(workload).saif)
	@$(MAKE) --no-print-directory $(OWN_POWER)/result.txt
	@cat $(OWN_POWER)/result.txt

# power of a given activity folder, for the selftest
own-power-sessions:
	$(foreach workload,$(OWN_POWER_WORKLOADS),$(call own_power_session,$(workload),$(OWN_POWER)/$(workload).power.log);)
	$(OWN_POWER_REPORT)

# value changes on the lane operands and both carry-save tree stages in the idle and hd1080 runs, by clock cycle
OWN_ISOLATION := $(OWN_RUN)/isolation
OWN_ISOLATION_STAMPS := $(OWN_ISOLATION)/stamps
OWN_ISOLATION_RUNS := idle hd1080
OWN_ISOLATION_PROGRAM := $(call own_activity_program,isolation_tb,$(OWN_ISOLATION)/sim)
OWN_ISOLATION_BENCH = $(filter-out $(OWN_TESTS)/power_tb.sv,$(OWN_POWER_BENCH)) $(OWN_ISOLATION)/isolation_probe.sv $(OWN_TESTS)/isolation_tb.sv
OWN_ISOLATION_BUILD = $(call own_activity_build,isolation_tb,$(OWN_ISOLATION)/sim,$(OWN_ISOLATION_BENCH))

$(OWN_ISOLATION_STAMPS)/probe: $(OWN_NETLIST) $(OWN_CELLS) scripts/isolation_probe.py FORCE
	$(call own_stamp,probe)
$(OWN_ISOLATION)/isolation_probe.sv $(OWN_ISOLATION)/nets.tsv &: $(OWN_ISOLATION_STAMPS)/probe
	@mkdir -p $(OWN_ISOLATION)
	python3 scripts/isolation_probe.py $(OWN_NETLIST) $(OWN_CELLS) $(OWN_ISOLATION)/isolation_probe.sv $(OWN_ISOLATION)/nets.tsv

$(OWN_ISOLATION_STAMPS)/program: $(OWN_ISOLATION_BENCH) FORCE
	$(call own_stamp,$(OWN_SIMULATOR_VERSION) $(OWN_ISOLATION_BUILD))
$(OWN_ISOLATION_PROGRAM): $(OWN_ISOLATION_STAMPS)/program
	$(OWN_ISOLATION_BUILD) > $(OWN_ISOLATION)/build.log 2>&1 || { tail -20 $(OWN_ISOLATION)/build.log; exit 1; }

$(foreach run,$(OWN_ISOLATION_RUNS),$(OWN_ISOLATION_STAMPS)/$(run).cycles): $(OWN_ISOLATION_STAMPS)/program FORCE
	$(call own_stamp,$(notdir $@) period $(OWN_PERIOD_NS))
$(foreach run,$(OWN_ISOLATION_RUNS),$(OWN_ISOLATION)/$(run).cycles): $(OWN_ISOLATION)/%.cycles: $(OWN_ISOLATION_STAMPS)/%.cycles \
  | $(OWN_ISOLATION_PROGRAM)
	timeout 3600 $(OWN_ISOLATION_PROGRAM) +test=$* +period_ns=$(OWN_PERIOD_NS) +activity=$@.part > $(OWN_ISOLATION)/$*.sim.log 2>&1 \
	  || { tail -5 $(OWN_ISOLATION)/$*.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(OWN_ISOLATION)/$*.sim.log || { echo "isolation: the $* run fails on the netlist"; exit 1; }
	@mv $@.part $@

# the idle run's own log is summed too, since its window start is checked against the rtl's
OWN_ISOLATION_COUNTED = $(foreach run,$(OWN_ISOLATION_RUNS),$(run)=$(OWN_ISOLATION)/$(run).cycles)
$(OWN_ISOLATION_STAMPS)/count: $(OWN_ISOLATION)/nets.tsv $(OWN)/idle_window $(foreach run,$(OWN_ISOLATION_RUNS),$(OWN_ISOLATION)/$(run).cycles) \
  $(OWN_ISOLATION)/idle.sim.log scripts/isolation_count.py FORCE
	$(call own_stamp,count)
$(OWN_ISOLATION)/result.txt: $(OWN_ISOLATION_STAMPS)/count
	@grep -q "^FIGURE idle_start_ns $$(cut -d' ' -f1 $(OWN)/idle_window)$$" $(OWN_ISOLATION)/idle.sim.log \
	  || { echo "isolation: the idle window of the netlist run is not the rtl's"; exit 1; }
	@python3 scripts/isolation_count.py $(OWN_ISOLATION)/nets.tsv $(OWN)/idle_window $(OWN_ISOLATION_COUNTED) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
$(OWN_ISOLATION)/idle.sim.log: $(OWN_ISOLATION)/idle.cycles ;

own-isolation: $(OWN)/idle_window
	@$(MAKE) --no-print-directory -j $(OWN_THREADS) $(foreach run,$(OWN_ISOLATION_RUNS),$(OWN_ISOLATION)/$(run).cycles)
	@$(MAKE) --no-print-directory $(OWN_ISOLATION)/result.txt
	@cat $(OWN_ISOLATION)/result.txt

# the count alone, on given runs, for the selftest
own-isolation-count:
	python3 scripts/isolation_count.py $(OWN_ISOLATION)/nets.tsv $(OWN)/idle_window $(OWN_ISOLATION_COUNTED)

# insertion delay and skew of the clock tree, and the registers on port paths around the mean arrival
OWN_CLOCK_WINDOW_PS := 30
$(OWN_RUN_STAMPS)/clock: $(OWN_DEF) $(OWN_SPEF) $(OWN_CONSTRAINTS) $(OWN_ECO_MAP) scripts/clock.tcl scripts/clock_period.tcl \
  $(if $(OWN_CLOCK_REFERENCE),$(foreach corner,SS TT FF,$(OWN_CLOCK_REFERENCE)/$(corner).arrivals)) FORCE
	$(call own_stamp,$(PLACE_ROUTE_VERSION) $(OWN_LEFS) $(foreach corner,SS TT FF,$(corner) $(call OWN_VIEWS,$(corner))) \
	  period $(OWN_PERIOD_NS) window $(OWN_CLOCK_WINDOW_PS))
$(OWN_RUN)/clock/result.txt: $(OWN_RUN_STAMPS)/clock
	@mkdir -p $(@D)
	@status=0; { printf '%-9s%6s %7s %7s %7s %6s %8s %8s %6s %7s %7s %7s\n' corner flops min mean max skew 'SRAM min' 'SRAM max' ports early late outside; \
	  $(foreach corner,SS TT FF,CLOCK_CORNER=$(corner) CLOCK_LIB_FILES="$(call OWN_VIEWS,$(corner))" \
	  CLOCK_LAYOUT=$(OWN_DEF) CLOCK_SPEF=$(OWN_SPEF) CLOCK_SDC=$(OWN_SDC) PERIOD_NS=$(OWN_PERIOD_NS) CLOCK_WINDOW_PS=$(OWN_CLOCK_WINDOW_PS) NUM_CORES=$(OWN_THREADS) \
	  CLOCK_ECO_MAP=$(OWN_ECO_MAP) CLOCK_ARRIVALS=$(@D)/$(corner).arrivals \
	  CLOCK_REFERENCE=$(if $(OWN_CLOCK_REFERENCE),$(OWN_CLOCK_REFERENCE)/$(corner).arrivals) \
	  timeout 1200 $(OWN_LAYOUT_RUN) scripts/clock.tcl > $(@D)/$(corner).log 2>&1 || status=1; \
	  grep -E '^(clock|spare|leaf|FAIL)' $(@D)/$(corner).log || status=1;) } > $@.part; \
	  if [ $$status = 0 ]; then mv $@.part $@; else cat $@.part; exit 1; fi
own-clock: $(OWN_RUN)/clock/result.txt
	@cat $<

# threshold flavours, gated flops and utilization of the final layout
$(OWN_RUN_STAMPS)/final: $(OWN_NETLIST) $(OWN_DEF) $(OWN_ECO_MAP) scripts/netlist_check.py scripts/spare_map.py scripts/utilization.tcl FORCE
	$(call own_stamp,$(PLACE_ROUTE_VERSION) $(OWN_LEFS))
$(OWN_RUN)/final.txt: $(OWN_RUN_STAMPS)/final
	@mkdir -p $(OWN_RUN)
	python3 scripts/netlist_check.py $(OWN_MAP_OPTION)$(OWN_NETLIST) > $@.part || { cat $@.part; exit 1; }
	UTILIZATION_DEF=$(OWN_DEF) timeout 600 $(OWN_LAYOUT_RUN) scripts/utilization.tcl > $(OWN_RUN)/utilization.log 2>&1 \
	  || { grep -E '^FAIL' $(OWN_RUN)/utilization.log || tail -5 $(OWN_RUN)/utilization.log; exit 1; }
	@grep -E '^utilization' $(OWN_RUN)/utilization.log >> $@.part
	@mv $@.part $@
own-final: $(OWN_RUN)/final.txt
	@cat $<

# each check on a planted fault, in scratch copies under the measurement's selftest folder; the activity of own-power
# and own-isolation is read as it stands, and summed
OWN_SELFTEST_READS = $(foreach workload,$(OWN_WORKLOADS),$(OWN_POWER)/$(workload).saif) \
  $(foreach run,$(OWN_ISOLATION_RUNS),$(OWN_ISOLATION)/$(run).cycles) $(OWN_SPEF) \
  $(OWN_SRAM_PARASITICS)/FF.spef $(OWN_SRAM_PARASITICS)/SS.spef
$(OWN_STAMPS)/selftest: $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_TESTS)/four_state_tb.sv $(OWN_NETLIST) $(OWN_DEF) \
  $(OWN_CHAINS) $(OWN_CONSTRAINTS) $(OWN_IDLE_LOG) scripts/own_selftest.py scripts/own.mk tools/own_tools.mk scripts/own_stamp.py \
  scripts/scan_bench.py scripts/power.tcl scripts/clock_period.tcl scripts/power_report.py scripts/idle_window.py \
  scripts/isolation_probe.py scripts/isolation_count.py scripts/clock.tcl scripts/netlist_check.py scripts/utilization.tcl \
  scripts/sram_pins.tcl scripts/spare_map.py scripts/selftest.py FORCE
	$(call own_stamp,$(PLACE_ROUTE_VERSION) $(OWN_SIMULATOR_VERSION) period $(OWN_PERIOD_NS),$(OWN_SELFTEST_READS))
$(OWN)/selftest.txt: $(OWN_STAMPS)/selftest
	SELFTEST_BASE_MAP=$(OWN_ECO_MAP) python3 scripts/own_selftest.py $(OWN)/selftest $(patsubst %/,%,$(sort $(dir $(OWN_RTL)))) $(OWN_NETLIST) $(OWN_DEF) \
	  $(OWN_CHAINS) $(OWN_POWER) $(OWN_ISOLATION) $(OWN_SDC) $(OWN_IDLE_LOG) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
own-selftest: $(OWN)/selftest.txt
	@cat $<

# hold at every sram input at FF against the flow's 20 ps margin, and setup at SS, on the sign-off's parasitics
OWN_SRAM_HOLD_PS := 20
OWN_SRAM_PARASITICS ?= $(OWN_SIGNOFF)/parasitics
$(OWN_RUN_STAMPS)/sram: $(OWN_DEF) $(OWN_SRAM_PARASITICS)/FF.spef $(OWN_SRAM_PARASITICS)/SS.spef $(OWN_CONSTRAINTS) scripts/sram_pins.tcl \
  scripts/clock_period.tcl FORCE
	$(call own_stamp,$(PLACE_ROUTE_VERSION) $(OWN_LEFS) $(foreach corner,FF SS,$(corner) $(call OWN_VIEWS,$(corner))) \
	  period $(OWN_PERIOD_NS) hold $(OWN_SRAM_HOLD_PS))
$(OWN_RUN)/sram/result.txt: $(OWN_RUN_STAMPS)/sram
	@mkdir -p $(@D)
	@status=0; { $(foreach corner,FF SS,SRAM_CORNER=$(corner) SRAM_LIB_FILES="$(call OWN_VIEWS,$(corner))" SRAM_DEF=$(OWN_DEF) \
	  SRAM_SPEF=$(OWN_SRAM_PARASITICS)/$(corner).spef SRAM_SDC=$(OWN_SDC) PERIOD_NS=$(OWN_PERIOD_NS) SRAM_HOLD_PS=$(OWN_SRAM_HOLD_PS) NUM_CORES=$(OWN_THREADS) \
	  timeout 1200 $(OWN_LAYOUT_RUN) scripts/sram_pins.tcl > $(@D)/$(corner).log 2>&1 || status=1; \
	  grep -E '^(sram $(corner) (hold|setup):|FAIL)' $(@D)/$(corner).log || status=1;) } > $@.part; \
	  if [ $$status = 0 ]; then mv $@.part $@; else cat $@.part; exit 1; fi
own-sram: $(OWN_RUN)/sram/result.txt
	@cat $<

# the floorplan and scan check of make check, on the measured layout and its chain file; it reads the common settings
# and the derived build's own
OWN_CHECKER_VERSION = $(shell openroad -version 2>/dev/null)
$(OWN_RUN_STAMPS)/floorplan: $(OWN_DEF) $(OWN_CHAINS) $(OWN_ECO_MAP) scripts/floorplan_check.tcl flow/settings.tcl $(GRADE_SETTINGS) FORCE
	$(call own_stamp,$(OWN_CHECKER_VERSION) $(OWN_LEFS))
$(OWN_RUN)/floorplan.txt: $(OWN_RUN_STAMPS)/floorplan
	@mkdir -p $(OWN_RUN)
	CHECK_DEF=$(OWN_DEF) CHECK_CHAINS=$(OWN_CHAINS) CHECK_ECO_MAP=$(OWN_ECO_MAP) timeout 600 openroad -no_splash -threads $(OWN_THREADS) -exit scripts/floorplan_check.tcl \
	  > $(OWN_RUN)/floorplan.log 2>&1 || { grep -E '^FAIL|check' $(OWN_RUN)/floorplan.log || tail -5 $(OWN_RUN)/floorplan.log; exit 1; }
	@grep -E '^(die|utilization|scan chains|spare|floorplan check)' $(OWN_RUN)/floorplan.log > $@.part
	@mv $@.part $@
own-floorplan: $(OWN_RUN)/floorplan.txt
	@cat $<

# the checks of make check on planted faults, on the measured build's placed layout and its flow constraints
OWN_CHECK_BUILD := $(addprefix $(OWN_BUILD)/,3_place.def 3_place.v 3_2_scan_chains.tsv 3_1_global_place.odb 3_4_detail_place.odb)
$(OWN_STAMPS)/check_selftest: $(OWN_CHECK_BUILD) $(FLOW_SDC) constraints/$(DESIGN).ports.sdc scripts/selftest.py scripts/netlist_check.py scripts/scan_bench.py \
  scripts/spare_map.py \
  scripts/floorplan_check.tcl flow/settings.tcl $(GRADE_SETTINGS) flow/load.tcl flow/checks.tcl flow/scan_stitch.tcl $(PNR_HOOKS) FORCE
	$(call own_stamp,$(PLACE_ROUTE_VERSION) $(OWN_CHECKER_VERSION) $(OWN_LEFS) threads $(OWN_THREADS))
$(OWN)/check-selftest.txt: $(OWN_STAMPS)/check_selftest
	python3 scripts/selftest.py $(OWN)/check-selftest $(OWN_BUILD) $(FLOW_SDC) $(OWN_THREADS) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
own-check-selftest: $(OWN)/check-selftest.txt
	@cat $<

# the stamp helper and the spare flops' figure on small inputs of their own
own-stamp-selftest:
	python3 scripts/own_stamp_selftest.py build/own-stamp-selftest

# release 1.2, the speed grade, on build/koala_sr_1g25 and its whole sign-off; OWN_BUILD and OWN_SIGNOFF given on the
# command line point it at a trial layout and its sign-off run
own-1g25: $(ECO_SRC)/applied
	$(MAKE) -k own own-floorplan GRADE=1g25

# every own check of the speed grade on its planted faults, after own-1g25
own-1g25-selftest: $(ECO_SRC)/applied
	$(MAKE) -k own-selftest own-check-selftest GRADE=1g25

# release 1.3, the compact derivative, on build/koala_sr_compact and its whole sign-off, and its own checks on planted
# faults after it
own-compact: $(ECO_SRC)/applied
	$(MAKE) -k own own-floorplan GRADE=compact

own-compact-selftest: $(ECO_SRC)/applied
	$(MAKE) -k own-selftest own-check-selftest GRADE=compact

# release 1.5 on build/koala_sr_compact_lp and its whole sign-off, and its own checks on planted faults after it
own-compact-lp: $(LP_SRC)/applied
	$(MAKE) -k own own-floorplan own-lp-mutants GRADE=compact_lp

own-compact-lp-selftest: $(LP_SRC)/applied
	$(MAKE) -k own-selftest own-check-selftest GRADE=compact_lp

# release 1.6 on build/koala_sr_sets8 and its whole sign-off
own-sets8: $(SETS8_SRC)/applied
	$(MAKE) -k own own-floorplan own-sets8-mutants GRADE=sets8

own-sets8-selftest: $(SETS8_SRC)/applied
	$(MAKE) -k own-selftest own-check-selftest GRADE=sets8

# release 1.4 on build/koala_sr_compact_eco and its whole sign-off
own-compact-eco: $(FIXED_SRC)/applied
	$(MAKE) -k own own-floorplan own-fixed-mutants GRADE=compact_eco
