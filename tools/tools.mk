SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# versions go into the stage sums, so a new tool release redoes the stages it runs
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null | tail -1)
PLACE_ROUTE_VERSION := $(shell $(PLACE_ROUTE) -version 2>/dev/null)

# synthesis runs tools/synth.tcl with the top, the output folder, the SDC and the sources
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
$(EQUIV_DIR)/pass: $(B)/3_place.v $(B)/1_synth.v $(RTL) tools/tools.mk tools/drop_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(LOGS)
	$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(LOGS)/equiv_ref.log 2>&1 || { tail $(LOGS)/equiv_ref.log; exit 1; }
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
