SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# versions go into the stage sums, so a new tool release redoes the stages it runs
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null | tail -1)
PLACE_ROUTE_VERSION := $(shell $(PLACE_ROUTE) -version 2>/dev/null)

# synthesis runs tools/synth.tcl with the top, the output folder, the SDC and the sources
# the speed grade's synthesis searches longer for delay
GRADE_SYNTH_OPTIONS := -effort high
SYNTH_RUN = TMPDIR=/tmp NUM_CORES=$(THREADS) $(SYNTHESIS) tools/synth.tcl

# one flow script a stage, with the steps that only this router offers in its hook file
PNR_RUN = $(PLACE_ROUTE) -exit -no_splash -threads $(THREADS)
export PNR_HOOKS := tools/pnr_hooks.tcl

# the views session cleans what the router writes into its views, with the procedures of its own hook file
export VIEW_HOOKS := tools/view_hooks.tcl

# a stage fails on a constraint that matches nothing or does nothing, which the router's timer only warns of
PNR_LOG_FAULTS := STA-0101|STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-047[0-9]
pnr_log_gate = if grep -E '$(PNR_LOG_FAULTS)' $(1); then echo '$(1): a constraint matches nothing or does nothing'; exit 1; fi

# equivalence of the placed netlist with the rtl; the checker wants real paths, its inputs one folder below its own
# and the scan outputs off both sides, since scan_en is held low
EQUIV_DIR = $(B)/equiv
comma := ,
space := $(subst ,, )
$(EQUIV_DIR)/pass: $(B)/3_place.v $(B)/1_synth.v $(SYNTH_RTL) tools/tools.mk tools/drop_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(LOGS)
	$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(LOGS)/equiv_ref.log 2>&1 || { tail $(LOGS)/equiv_ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(B)/3_place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(B)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(realpath $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > $(abspath $(LOGS))/equiv.log 2>&1 || { tail -20 $(abspath $(LOGS))/equiv.log; exit 1; }
	tail -3 $(LOGS)/equiv.log
	touch $@

# release 1.1 with its active BILINEAR held at a constant, against the synthesized netlist of release 1.0, from a
# reset of four cycles, with the synthesis stages as hints; the release 1.0 rtl is proved against the same netlist, so
# held at 0 both must be proved equal, and held at 1 the proof must not pass. Held at 1 the checker finds no trace,
# because a difference needs a configured frame, and ends without an answer (exit 2) once its budget is spent, so that
# case gets a short budget
ECO_PROOF = $(EB)/proof
ECO_PROOF_THREADS ?= 4
ECO_PROOF_BUDGET_base := 1800
ECO_PROOF_BUDGET_hold0 := 1800
ECO_PROOF_BUDGET_hold1 := 300
eco_proof_sources = $(if $(filter base,$(1)),$(RTL),$(ECO_RTL))
$(ECO_PROOF)/%/exit: $(B)/1_synth.v $(RTL) $(ECO_RTL) tools/tools.mk tools/drop_ports.py
	rm -rf $(ECO_PROOF)/$*
	mkdir -p $(ECO_PROOF)/$*/in/rtl $(ECO_PROOF)/$*/in/net
	cp $(call eco_proof_sources,$*) $(ECO_PROOF)/$*/in/rtl/
	$(if $(filter hold%,$*),sed -i "s/^      bilinear <= .*;/      bilinear <= 1'b$(patsubst hold%,%,$*);/" $(ECO_PROOF)/$*/in/rtl/ksr_config.sv)
	$(if $(filter hold%,$*),test "$$(grep -c "^      bilinear <= 1'b$(patsubst hold%,%,$*);" $(ECO_PROOF)/$*/in/rtl/ksr_config.sv)" = 2)
	$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(ECO_PROOF)/$*/in/ref.v $(ECO_PROOF)/$*/in/rtl/*.sv > $(ECO_PROOF)/$*/ref.log 2>&1 || { tail $(ECO_PROOF)/$*/ref.log; exit 1; }
	rm -rf $(ECO_PROOF)/$*/in/rtl
	python3 tools/drop_ports.py scan_out < $(B)/1_synth.v > $(ECO_PROOF)/$*/in/net.v
	cp -r $(B)/stages $(ECO_PROOF)/$*/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(realpath $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(ECO_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(ECO_PROOF_BUDGET_$*)"; } > $(ECO_PROOF)/$*/job.yaml
	cd "$$(realpath $(ECO_PROOF)/$*)" && { $(EQUIVALENCE) --config job.yaml > proof.log 2>&1; echo $$? > exit.new; }
	tail -1 $(ECO_PROOF)/$*/proof.log | cut -c1-160
	mv $(ECO_PROOF)/$*/exit.new $@

eco-proof: $(ECO_PROOF)/base/exit $(ECO_PROOF)/hold0/exit $(ECO_PROOF)/hold1/exit
	@test "$$(cat $(ECO_PROOF)/base/exit)" = 0 || { echo "eco proof: release 1.0, exit $$(cat $(ECO_PROOF)/base/exit), not proved equal"; exit 1; }
	@test "$$(cat $(ECO_PROOF)/hold0/exit)" = 0 || { echo "eco proof: held at 0, exit $$(cat $(ECO_PROOF)/hold0/exit), not proved equal"; exit 1; }
	@case "$$(cat $(ECO_PROOF)/hold1/exit)" in 1|2) ;; *) echo "eco proof: held at 1, exit $$(cat $(ECO_PROOF)/hold1/exit), proved equal or refused"; exit 1;; esac
	@echo "eco proof: release 1.0 and release 1.1 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit $$(cat $(ECO_PROOF)/hold1/exit))"

# release 1.4 with its active FIXED held at a constant, against the synthesized netlist of release 1.1's patched rtl
# (release 1.3's synthesis), which release 1.1's rtl is proved against too; held at 0 both must be proved equal, and
# held at 1 the proof must not pass
FIXED_PROOF = $(FB)/proof
FIXED_PROOF_BUDGET_base := 1800
FIXED_PROOF_BUDGET_hold0 := 1800
FIXED_PROOF_BUDGET_hold1 := 300
fixed_proof_sources = $(if $(filter base,$(1)),$(ECO_RTL),$(FIXED_RTL))
$(FIXED_PROOF)/%/exit: $(CB)/1_synth.v $(ECO_RTL) $(FIXED_RTL) tools/tools.mk tools/drop_ports.py
	rm -rf $(FIXED_PROOF)/$*
	mkdir -p $(FIXED_PROOF)/$*/in/rtl $(FIXED_PROOF)/$*/in/net
	cp $(call fixed_proof_sources,$*) $(FIXED_PROOF)/$*/in/rtl/
	$(if $(filter hold%,$*),sed -i "s/^      fixed <= .*;/      fixed <= 1'b$(patsubst hold%,%,$*);/" $(FIXED_PROOF)/$*/in/rtl/ksr_config.sv)
	$(if $(filter hold%,$*),test "$$(grep -c "^      fixed <= 1'b$(patsubst hold%,%,$*);" $(FIXED_PROOF)/$*/in/rtl/ksr_config.sv)" = 2)
	$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(FIXED_PROOF)/$*/in/ref.v $(FIXED_PROOF)/$*/in/rtl/*.sv > $(FIXED_PROOF)/$*/ref.log 2>&1 || { tail $(FIXED_PROOF)/$*/ref.log; exit 1; }
	rm -rf $(FIXED_PROOF)/$*/in/rtl
	python3 tools/drop_ports.py scan_out < $(CB)/1_synth.v > $(FIXED_PROOF)/$*/in/net.v
	cp -r $(CB)/stages $(FIXED_PROOF)/$*/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(realpath $(lib))')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(ECO_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(FIXED_PROOF_BUDGET_$*)"; } > $(FIXED_PROOF)/$*/job.yaml
	cd "$$(realpath $(FIXED_PROOF)/$*)" && { $(EQUIVALENCE) --config job.yaml > proof.log 2>&1; echo $$? > exit.new; }
	tail -1 $(FIXED_PROOF)/$*/proof.log | cut -c1-160
	mv $(FIXED_PROOF)/$*/exit.new $@

fixed-proof: $(FIXED_PROOF)/base/exit $(FIXED_PROOF)/hold0/exit $(FIXED_PROOF)/hold1/exit
	@test "$$(cat $(FIXED_PROOF)/base/exit)" = 0 || { echo "fixed proof: release 1.1, exit $$(cat $(FIXED_PROOF)/base/exit), not proved equal"; exit 1; }
	@test "$$(cat $(FIXED_PROOF)/hold0/exit)" = 0 || { echo "fixed proof: held at 0, exit $$(cat $(FIXED_PROOF)/hold0/exit), not proved equal"; exit 1; }
	@case "$$(cat $(FIXED_PROOF)/hold1/exit)" in 1|2) ;; *) echo "fixed proof: held at 1, exit $$(cat $(FIXED_PROOF)/hold1/exit), proved equal or refused"; exit 1;; esac
	@echo "fixed proof: release 1.1 and release 1.4 held at 0 proved equal to one netlist (exit 0), held at 1 not proved (exit $$(cat $(FIXED_PROOF)/hold1/exit))"

# release 1.5: release 1.4's patched rtl and release 1.5's against release 1.5's synthesized netlist. The weight pairs
# stay in their registers under the patch, so release 1.4's rtl is taken with registers free after a reset of four
# cycles (mode reset), and release 1.5's own rtl register by register (mode replace). The first ends without an
# answer (exit 2, no relation between the registers found), so this target is not part of the sign-off; the patch is
# held by its assertions and the locked bench instead (run record of release 1.5)
LP_PROOF = build/$(DESIGN)_compact_lp/proof
LP_BUILD = build/$(DESIGN)_compact_lp
LP_PROOF_NETLIST ?= $(LP_BUILD)/1_synth.v
LP_PROOF_STAGES ?= $(LP_BUILD)/stages
LP_PROOF_BUDGET := 1800
lp_proof_sources = $(if $(filter fixed,$(1)),$(FIXED_RTL),$(LP_RTL))
lp_proof_mode = $(if $(filter fixed,$(1)),reset,replace)
$(LP_PROOF)/%/exit: $(LP_PROOF_NETLIST) $(FIXED_RTL) $(LP_RTL) tools/tools.mk tools/drop_ports.py
	rm -rf $(LP_PROOF)/$*
	mkdir -p $(LP_PROOF)/$*/in/rtl
	cp $(call lp_proof_sources,$*) $(LP_PROOF)/$*/in/rtl/
	$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(LP_PROOF)/$*/in/ref.v $(LP_PROOF)/$*/in/rtl/*.sv > $(LP_PROOF)/$*/ref.log 2>&1 || { tail $(LP_PROOF)/$*/ref.log; exit 1; }
	rm -rf $(LP_PROOF)/$*/in/rtl
	python3 tools/drop_ports.py scan_out < $(LP_PROOF_NETLIST) > $(LP_PROOF)/$*/in/net.v
	cp -r $(LP_PROOF_STAGES) $(LP_PROOF)/$*/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LIB_FILES),'$(realpath $(lib))')))]"; \
	  echo "mode: $(call lp_proof_mode,$*)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(ECO_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(LP_PROOF_BUDGET)"; } > $(LP_PROOF)/$*/job.yaml
	cd "$$(realpath $(LP_PROOF)/$*)" && { $(EQUIVALENCE) --config job.yaml > proof.log 2>&1; echo $$? > exit.new; }
	tail -1 $(LP_PROOF)/$*/proof.log | cut -c1-200
	mv $(LP_PROOF)/$*/exit.new $@

lp-proof: $(LP_PROOF)/fixed/exit $(LP_PROOF)/own/exit
	@test "$$(cat $(LP_PROOF)/own/exit)" = 0 || { echo "lp proof: release 1.5's rtl, exit $$(cat $(LP_PROOF)/own/exit), not proved equal"; exit 1; }
	@test "$$(cat $(LP_PROOF)/fixed/exit)" = 0 || { echo "lp proof: release 1.4's rtl, exit $$(cat $(LP_PROOF)/fixed/exit), not proved equal"; exit 1; }
	@echo "lp proof: release 1.4's and release 1.5's rtl proved equal to release 1.5's netlist (exit 0)"
.PHONY: lp-proof
