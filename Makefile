DESIGN := koala_sr
THREADS ?= 8
B := build/$(DESIGN)
LOGS := $(B)/logs
SUMS := $(B)/sums

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/$(DESIGN).flow.sdc
SDC := $(FLOW_SDC) constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).ports.sdc

# release 1.1, the bilinear-only mode, as an ECO on the routed layout of release 1.0; the rtl, model and bench
# changes are one patch, applied to a copy, so that the files of release 1.0 and its build stay as they are
ECO := $(DESIGN)_bilinear
EB := build/$(ECO)
ECO_PATCH := eco/bilinear.patch
ECO_SRC := $(EB)/src
ECO_COPIED := $(RTL) $(sort $(wildcard model/*.sv tb/*.sv tb/macros/*.v tests/*.sv))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# release 1.4, the FIXED register as a metal-only fix on release 1.3's routed layout with its spare cells: its patch
# goes on after release 1.1's, to a copy of its own
FIXED := $(DESIGN)_compact_eco
FB := build/$(FIXED)
FIXED_PATCH := eco/fixed_class.patch
FIXED_MAP := eco/fixed_class_map.tsv
FIXED_SRC := $(FB)/src
FIXED_RTL := $(addprefix $(FIXED_SRC)/,$(RTL))
CB := build/$(DESIGN)_compact
FIXED_STAGE := $(addprefix flow/eco_fixed/,pins.tcl edit_def.py route.tcl splice.py chains.py final.tcl)

# release 1.5, the low-power revision of the compact derivative: release 1.4's function in the RTL, with the power
# change of its own patch after the other two, on a copy of its own
LP_PATCH := eco/low_power.patch
LP_SRC := build/$(DESIGN)_compact_lp/src
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL))

# release 1.6, the eight-set derivative: release 1.5's copy with the two-bank weight memory of its own patch after the
# three others, on a copy of its own
SETS8_PATCH := eco/eight_sets.patch
SETS8_SRC := build/$(DESIGN)_sets8/src
SETS8_RTL := $(addprefix $(SETS8_SRC)/,$(RTL))

# release 1.2, the speed grade at 1.25 GHz: release 1.1's patched copy laid out anew in a build folder of its own,
# with its own threshold voltages, synthesis options, constraints at 800 ps and settings, read after the common ones.
# A make call with GRADE=1g25 builds it; a stage of release 1.0 or 1.1 reads none of these, so their sums stay as
# they were
GRADE ?=
GRADE_NAME := $(DESIGN)_1g25
GB ?= build/$(GRADE_NAME)
SYNTH_RTL := $(RTL)
SYNTH_OPTIONS :=
SYNTH_DONT_USE :=
GRADE_SETTINGS :=
VIEW_NAME := $(DESIGN)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
EARLY_OUT := build/signoff-early
RELEASE_SUMS_CSV := doc/release_sums.csv
HANDOFF_CSV := runs/handoff_constraints.csv
HANDOFF_ARRIVALS_CSV := doc/handoff_arrivals.csv
HANDOFF_SPEF_CSV := runs/handoff_delivered_spef.csv
LIBERTY_CSV := doc/liberty_check.csv
ifeq ($(GRADE),1g25)
B := $(GB)
LOGS := $(B)/logs
SUMS := $(B)/sums
SYNTH_RTL := $(ECO_RTL)
FLOW_SDC := constraints/$(GRADE_NAME).flow.sdc
SDC := $(FLOW_SDC) constraints/$(GRADE_NAME).func.sdc constraints/$(GRADE_NAME).shift.sdc constraints/$(DESIGN).ports.sdc
ASAP7_USE_VT := LVT RVT
SYNTH_VT := LVT RVT
# synthesis for delay at its own effort, from the tools' include
export SYNTH_OPTIONS = $(GRADE_SYNTH_OPTIONS)
# the carry-save trees of the convolution map to gates, not to the kit's full adder, whose sum output took 35 to 70 ps
# a stage on the worst path at SS; the first placement at 800 ps went from -55.9 to +42.1 ps with it
export SYNTH_DONT_USE := FAx1*
export GRADE_SETTINGS := flow/settings_1g25.tcl
VIEW_NAME := $(GRADE_NAME)
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
EARLY_OUT := build/signoff-early-1g25
SIGNOFF_RUN := build/signoff-1g25
HANDOFF := build/handoff-1g25
LIBERTY_CHECK := build/liberty_check-1g25
RELEASE_SUMS_CSV := doc/release_sums_1g25.csv
HANDOFF_CSV := runs/handoff_constraints_1g25.csv
HANDOFF_ARRIVALS_CSV := doc/handoff_arrivals_1g25.csv
HANDOFF_SPEF_CSV := runs/handoff_delivered_spef_1g25.csv
LIBERTY_CSV := doc/liberty_check_1g25.csv
else ifeq ($(GRADE),compact)
# release 1.3, the compact derivative: release 1.1's patched copy at 889 ps, laid out anew in 80% of release 1.0's
# area with spare cells. Its constraints are release 1.0's; its outline, macro rows, pins, grid and spares stand in
# its own settings, which the common stage scripts read
COMPACT_NAME := $(DESIGN)_compact
B := build/$(COMPACT_NAME)
LOGS := $(B)/logs
SUMS := $(B)/sums
SYNTH_RTL := $(ECO_RTL)
export GRADE_SETTINGS := flow/settings_compact.tcl
SPARE_STAGE := 1
VIEW_NAME := $(COMPACT_NAME)
SIGNOFF_CONFIG := signoff/$(COMPACT_NAME).toml
EARLY_OUT := build/signoff-early-compact
SIGNOFF_RUN := build/signoff-compact
HANDOFF := build/handoff-compact
LIBERTY_CHECK := build/liberty_check-compact
RELEASE_SUMS_CSV := doc/release_sums_compact.csv
HANDOFF_CSV := runs/handoff_constraints_compact.csv
HANDOFF_ARRIVALS_CSV := doc/handoff_arrivals_compact.csv
HANDOFF_SPEF_CSV := runs/handoff_delivered_spef_compact.csv
LIBERTY_CSV := doc/liberty_check_compact.csv
else ifeq ($(GRADE),compact_eco)
# release 1.4: release 1.3's layout with the FIXED register on its spare cells. Its layout comes from the fix's own
# stage, not from the layout stages, and its views, checks and measurements take release 1.3's settings
B := $(FB)
LOGS := $(B)/logs
SUMS := $(B)/sums
SYNTH_RTL := $(FIXED_RTL)
export GRADE_SETTINGS := flow/settings_compact.tcl
SPARE_STAGE := 1
FIXED_STAGE_ONLY := 1
SPARE_MAP_ARGS := --map $(FIXED_MAP)
VIEW_NAME := $(FIXED)
SIGNOFF_CONFIG := signoff/$(FIXED).toml
SIGNOFF_RUN := build/signoff-compact-eco
HANDOFF := build/handoff-compact-eco
LIBERTY_CHECK := build/liberty_check-compact-eco
RELEASE_SUMS_CSV := doc/release_sums_compact_eco.csv
HANDOFF_CSV := runs/handoff_constraints_compact_eco.csv
HANDOFF_ARRIVALS_CSV := doc/handoff_arrivals_compact_eco.csv
HANDOFF_SPEF_CSV := runs/handoff_delivered_spef_compact_eco.csv
LIBERTY_CSV := doc/liberty_check_compact_eco.csv
else ifeq ($(GRADE),compact_lp)
# release 1.5: release 1.4's patched copy laid out anew in release 1.3's slot for less power at full load. Its settings
# are release 1.3's with its own after them, and its flow, functional and shift constraints are its own
LP_NAME := $(DESIGN)_compact_lp
B := build/$(LP_NAME)
LOGS := $(B)/logs
SUMS := $(B)/sums
SYNTH_RTL := $(LP_RTL)
FLOW_SDC := constraints/$(LP_NAME).flow.sdc
SDC := $(FLOW_SDC) constraints/$(LP_NAME).func.sdc constraints/$(LP_NAME).shift.sdc constraints/$(DESIGN).ports.sdc
export GRADE_SETTINGS := flow/settings_compact_lp.tcl
GRADE_SETTINGS_BASE := flow/settings_compact.tcl
SPARE_STAGE := 1
VIEW_NAME := $(LP_NAME)
SIGNOFF_CONFIG := signoff/$(LP_NAME).toml
EARLY_OUT := build/signoff-early-compact-lp
SIGNOFF_RUN := build/signoff-compact-lp
HANDOFF := build/handoff-compact-lp
LIBERTY_CHECK := build/liberty_check-compact-lp
RELEASE_SUMS_CSV := doc/release_sums_compact_lp.csv
HANDOFF_CSV := runs/handoff_constraints_compact_lp.csv
HANDOFF_ARRIVALS_CSV := doc/handoff_arrivals_compact_lp.csv
HANDOFF_SPEF_CSV := runs/handoff_delivered_spef_compact_lp.csv
LIBERTY_CSV := doc/liberty_check_compact_lp.csv
else ifeq ($(GRADE),sets8)
# release 1.6: release 1.5's function with eight weight sets in two fakeram7_256x256 banks, laid out anew in release
# 1.3's slot. Its settings are release 1.5's with its own after them, and its constraints are its own
SETS8_NAME := $(DESIGN)_sets8
B := build/$(SETS8_NAME)
LOGS := $(B)/logs
SUMS := $(B)/sums
SYNTH_RTL := $(SETS8_RTL)
FLOW_SDC := constraints/$(SETS8_NAME).flow.sdc
SDC := $(FLOW_SDC) constraints/$(SETS8_NAME).func.sdc constraints/$(SETS8_NAME).shift.sdc constraints/$(DESIGN).ports.sdc
WEIGHT_BANK_MASTER := fakeram7_256x256
export GRADE_SETTINGS := flow/settings_sets8.tcl
GRADE_SETTINGS_BASE := flow/settings_compact.tcl flow/settings_compact_lp.tcl
SPARE_STAGE := 1
VIEW_NAME := $(SETS8_NAME)
SIGNOFF_CONFIG := signoff/$(SETS8_NAME).toml
EARLY_OUT := build/signoff-early-sets8
SIGNOFF_RUN := build/signoff-sets8
HANDOFF := build/handoff-sets8
LIBERTY_CHECK := build/liberty_check-sets8
RELEASE_SUMS_CSV := doc/release_sums_sets8.csv
HANDOFF_CSV := runs/handoff_constraints_sets8.csv
HANDOFF_ARRIVALS_CSV := doc/handoff_arrivals_sets8.csv
HANDOFF_SPEF_CSV := runs/handoff_delivered_spef_sets8.csv
LIBERTY_CSV := doc/liberty_check_sets8.csv
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE): the derived builds are 1g25, compact, compact_eco, compact_lp and sets8)
endif

# platform views at the slow corner, low and regular threshold first
export ASAP7_USE_VT ?= LVT RVT
SYNTH_VT ?= $(ASAP7_USE_VT)
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAG = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
# a derived build may name its own weight-bank master in its block above
WEIGHT_BANK_MASTER ?= fakeram7_64x256
MACROS := fakeram_256x128 $(WEIGHT_BANK_MASTER)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the fast corner for hold from the clock tree on, in the views of 2021 and 2022 that sign-off reads
# the srams have one typical view, read at both corners
export FAST_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# the typical corner, for the hand-off constraints alone
TYP_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2[12]*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis maps to its own list of threshold voltages, which layout repair may widen
SYNTH_LIB_FILES := $(foreach vt,$(SYNTH_VT),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export DESIGN_NAME := $(DESIGN)
export RESULTS_DIR := $(B)
export NUM_CORES := $(THREADS)
export SDC_FILE := $(FLOW_SDC)

# plain make builds the placed design, whatever the includes define first
.DEFAULT_GOAL := all

include tools/tools.mk
-include scripts/own.mk

.PHONY: fixed-proof eco-proof eco-source eco-synth eco-layout eco-views eco-release-views all synth outline floorplan place cts global_route route final gds views release-views release-sums handoff-check handoff-spef liberty-check picture check check-selftest stage-report run-script equiv early ci signoff clean FORCE
all: place

# a stage's sum is rewritten only when the content of its inputs changes, so stages are redone on new content and not on new dates
define sum
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(B)/1_synth.v
$(SUMS)/synth: tools/synth.tcl $(SYNTH_RTL) $(SDC) FORCE
	$(call sum,$(SYNTHESIS_VERSION) $(SYNTH_VT) $(SYNTH_LIB_FILES)$(if $(SYNTH_OPTIONS), $(SYNTH_OPTIONS))$(if $(SYNTH_DONT_USE), $(SYNTH_DONT_USE)))
$(B)/1_synth.v: $(SUMS)/synth
	@mkdir -p $(LOGS)
	LIB_FILES="$(SYNTH_LIB_FILES)" $(SYNTH_RUN) $(DESIGN) $(B) $(FLOW_SDC) $(SYNTH_RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(LOGS)/synth.log

# layout stages: name, input checkpoint, further inputs, output checkpoint
define stage
$(SUMS)/$(1): flow/$(1).tcl flow/settings.tcl $(GRADE_SETTINGS_BASE) $(GRADE_SETTINGS) flow/load.tcl flow/checks.tcl $(PNR_HOOKS) $(B)/$(2) $(3) FORCE
	$$(call sum,$$(PLACE_ROUTE_VERSION) $$(ASAP7_USE_VT) $$(LIB_FILES) $$(FAST_LIB_FILES))
$(B)/$(4): $(SUMS)/$(1)
	@mkdir -p $(LOGS)
	$$(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@$$(call pnr_log_gate,$(LOGS)/$(1).log)
endef

# release 1.4's layout comes from its own stage alone
ifneq ($(FIXED_STAGE_ONLY),1)
$(eval $(call stage,floorplan,1_synth.v,,2_1_floorplan.odb))
$(eval $(call stage,macros,2_1_floorplan.odb,,2_2_macros.odb))
$(eval $(call stage,scan_swap,2_2_macros.odb,,2_3_scan_swap.odb))
$(eval $(call stage,tapcell,2_3_scan_swap.odb,,2_4_tapcell.odb))
$(eval $(call stage,pdn,2_4_tapcell.odb,,2_5_pdn.odb))
$(eval $(call stage,pins,2_5_pdn.odb,,2_6_pins.odb))
$(eval $(call stage,global_place,2_6_pins.odb,$(SDC),3_1_global_place.odb))
$(eval $(call stage,scan_stitch,3_1_global_place.odb,,3_2_scan_stitch.odb))
# the compact derivative places its spare cells in a stage of its own between scan stitching and repair
ifeq ($(SPARE_STAGE),1)
$(eval $(call stage,spares,3_2_scan_stitch.odb,,3_2_spares.odb))
$(eval $(call stage,repair,3_2_spares.odb,$(SDC),3_3_repair.odb))
else
$(eval $(call stage,repair,3_2_scan_stitch.odb,$(SDC),3_3_repair.odb))
endif
$(eval $(call stage,detail_place,3_3_repair.odb,$(SDC),3_4_detail_place.odb))
$(B)/3_place.def $(B)/3_place.v $(B)/3_2_scan_chains.tsv: $(B)/3_4_detail_place.odb ;
$(eval $(call stage,cts,3_4_detail_place.odb,$(SDC),4_1_cts.odb))
$(eval $(call stage,global_route,4_1_cts.odb,$(SDC),5_1_global_route.odb))
$(eval $(call stage,detail_route,5_1_global_route.odb,$(SDC),5_2_detail_route.odb))
$(eval $(call stage,extract,5_2_detail_route.odb,,5_2_detail_route.spef))
$(eval $(call stage,eco,5_2_detail_route.spef,$(B)/5_2_detail_route.odb $(SDC),5_3_eco.odb))
$(eval $(call stage,fill,5_3_eco.odb,,6_1_fill.odb))
$(eval $(call stage,final,6_1_fill.odb,$(SDC),6_final.odb))
$(B)/6_final.def $(B)/6_final.v $(B)/6_final.spef: $(B)/6_final.odb ;
endif

# the merge of the routed DEF with the cells' drawn views, in the platform's layer map; the srams stay black boxes
GDS_FILES := $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
$(B)/6_final.gds: $(B)/6_final.def flow/gds.py
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  GDS_DEF=$< GDS_CELLS="$(GDS_FILES)" GDS_ALLOW_EMPTY='fakeram.*' GDS_OUT=$@ \
	  klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -5 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

floorplan: $(B)/2_6_pins.odb
place: $(B)/3_place.def
cts: $(B)/4_1_cts.odb
global_route: $(B)/5_1_global_route.odb
route: $(B)/5_2_detail_route.odb
final: $(B)/6_final.def
gds: $(B)/6_final.gds

# the outline from the netlist as it enters placement, at the starting utilization
outline: $(B)/2_6_pins.odb
	$(PNR_RUN) flow/outline.tcl > $(LOGS)/outline.log 2>&1 || { tail -5 $(LOGS)/outline.log; exit 1; }
	@sed -n '/^standard cells/,$$p' $(LOGS)/outline.log

# hand-off views of the final layout: the abstract, a timing model at SS and FF, each mode's constraints at every
# corner that sign-off times, one corner a session, and copies
VIEWS := $(B)/views

# the hand-off parasitics come from the open extractor that sign-off runs, because the router's own extraction reads
# about 8% more wire capacitance on the same routes, which left the models' input hold arcs up to 5 ps optimistic
$(B)/6_final.handoff.spef: $(B)/6_final.def flow/extract_handoff.tcl
	@mkdir -p $(LOGS)
	openroad -no_splash -threads $(THREADS) -exit flow/extract_handoff.tcl > $(LOGS)/extract_handoff.log 2>&1 \
	  || { tail -5 $(LOGS)/extract_handoff.log; exit 1; }
	sed -i 's/^\*DATE .*/*DATE ""/' $@

VIEW_COPIES := $(addprefix $(VIEWS)/,$(VIEW_NAME).v $(VIEW_NAME).spef $(VIEW_NAME).gds $(VIEW_NAME).scan_chains.tsv)
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME).$(mode).$(corner).sdc))
# the compact derivative hands off a map of its spare cells for a later metal-only fix
SPARE_MAP := $(if $(filter 1,$(SPARE_STAGE)),$(VIEWS)/$(VIEW_NAME).spares.tsv)
views: $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).pins.tsv $(VIEWS)/$(VIEW_NAME)_ss.lib $(VIEWS)/$(VIEW_NAME)_ff.lib $(VIEW_SDC) $(VIEW_COPIES) $(SPARE_MAP)
$(SUMS)/views: flow/views.tcl flow/settings.tcl flow/load.tcl $(PNR_HOOKS) $(VIEW_HOOKS) $(B)/6_final.odb $(B)/6_final.handoff.spef $(SDC) FORCE
	$(call sum,$(PLACE_ROUTE_VERSION) $(ASAP7_USE_VT) $(LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES))
$(VIEWS)/$(VIEW_NAME)_ss.lib: $(SUMS)/views
	@mkdir -p $(LOGS)
	VIEW_CORNER=ss VIEW_NAME=$(VIEW_NAME) $(PNR_RUN) flow/views.tcl > $(LOGS)/views_ss.log 2>&1 || { tail -20 $(LOGS)/views_ss.log; exit 1; }
	@$(call pnr_log_gate,$(LOGS)/views_ss.log)
$(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).pins.tsv: $(VIEWS)/$(VIEW_NAME)_ss.lib ;
$(VIEWS)/$(VIEW_NAME)_ff.lib: $(SUMS)/views
	@mkdir -p $(LOGS)
	VIEW_CORNER=ff VIEW_NAME=$(VIEW_NAME) LIB_FILES="$(FAST_LIB_FILES)" $(PNR_RUN) flow/views.tcl > $(LOGS)/views_ff.log 2>&1 || { tail -20 $(LOGS)/views_ff.log; exit 1; }
	@$(call pnr_log_gate,$(LOGS)/views_ff.log)

# the handed-off constraints are resolved in the open timer that sign-off runs, whose choice of reference register and
# whose arrivals the router's timer missed by up to a picosecond
HANDOFF_LIBS_ss = $(LIB_FILES)
HANDOFF_LIBS_tt = $(TYP_LIB_FILES)
HANDOFF_LIBS_ff = $(FAST_LIB_FILES)
$(SUMS)/handoff_constraints: flow/handoff_constraints.tcl $(B)/6_final.def $(B)/6_final.handoff.spef $(SDC) FORCE
	$(call sum,$(ASAP7_USE_VT) $(LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES))
$(VIEWS)/$(VIEW_NAME).func.%.sdc: $(SUMS)/handoff_constraints
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* VIEW_NAME=$(VIEW_NAME) LIB_FILES="$(HANDOFF_LIBS_$*)" openroad -no_splash -threads 1 -exit flow/handoff_constraints.tcl \
	  > $(LOGS)/handoff_constraints_$*.log 2>&1 || { tail -20 $(LOGS)/handoff_constraints_$*.log; exit 1; }
	@$(call pnr_log_gate,$(LOGS)/handoff_constraints_$*.log)
$(VIEWS)/$(VIEW_NAME).shift.%.sdc: $(VIEWS)/$(VIEW_NAME).func.%.sdc ;
$(VIEWS)/$(VIEW_NAME).v: $(B)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(VIEW_NAME).spef: $(B)/6_final.handoff.spef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(VIEW_NAME).gds: $(B)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(VIEW_NAME).scan_chains.tsv: $(B)/3_2_scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(VIEW_NAME).spares.tsv: $(B)/6_final.def scripts/spare_map.py $(if $(SPARE_MAP_ARGS),$(FIXED_MAP))
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $(SPARE_MAP_ARGS) $< $@

# the released views that are no netlist, parasitics or layout are committed, and sign-off compares them with the built ones
RELEASED_VIEWS := $(VIEW_NAME).lef $(VIEW_NAME)_ss.lib $(VIEW_NAME)_ff.lib $(VIEW_NAME).pins.tsv $(VIEW_NAME).scan_chains.tsv$(if $(SPARE_MAP), $(VIEW_NAME).spares.tsv)
release-views: $(addprefix $(VIEWS)/,$(RELEASED_VIEWS))
	@mkdir -p views
	cp $^ views/

# checksums of the built netlist, parasitics and layout, as the integration notes list them
release-sums: $(addprefix $(VIEWS)/,$(VIEW_NAME).v $(VIEW_NAME).spef $(VIEW_NAME).gds)
	python3 scripts/release_sums.py $^ > $(RELEASE_SUMS_CSV)

# port slacks of the handed-off constraints against the last whole sign-off, on its layout and parasitics and with its
# run-time copies of the libraries
SIGNOFF_RUN ?= build/signoff-full
HANDOFF ?= build/handoff
handoff_corner = $(word 2,$(subst ., ,$(1)))
upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
signoff_lib = $(if $(wildcard $(SIGNOFF_RUN)/liberty$(1)),$(SIGNOFF_RUN)/liberty$(1),$(1))
$(HANDOFF)/%.tsv: $(VIEWS)/$(VIEW_NAME).%.sdc scripts/handoff_timing.tcl $(SIGNOFF_RUN)/layout/final.odb $(SIGNOFF_RUN)/report.json
	@mkdir -p $(@D)
	HANDOFF_SDC=$< HANDOFF_ODB=$(SIGNOFF_RUN)/layout/final.odb \
	  HANDOFF_SPEF=$(SIGNOFF_RUN)/parasitics/$(call upper_corner,$(call handoff_corner,$*)).spef \
	  HANDOFF_LIBS="$(foreach lib,$(HANDOFF_LIBS_$(call handoff_corner,$*)),$(call signoff_lib,$(lib)))" HANDOFF_OUT=$@.new \
	  openroad -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(HANDOFF)/$*.log 2>&1 || { tail -5 $(HANDOFF)/$*.log; exit 1; }
	mv $@.new $@
$(HANDOFF)/delivered/%.tsv: $(VIEWS)/$(VIEW_NAME).%.sdc $(VIEWS)/$(VIEW_NAME).spef scripts/handoff_timing.tcl $(SIGNOFF_RUN)/layout/final.odb
	@mkdir -p $(@D)
	HANDOFF_SDC=$< HANDOFF_ODB=$(SIGNOFF_RUN)/layout/final.odb HANDOFF_SPEF=$(VIEWS)/$(VIEW_NAME).spef \
	  HANDOFF_LIBS="$(foreach lib,$(HANDOFF_LIBS_$(call handoff_corner,$*)),$(call signoff_lib,$(lib)))" HANDOFF_OUT=$@.new \
	  openroad -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(HANDOFF)/delivered/$*.log 2>&1 || { tail -5 $(HANDOFF)/delivered/$*.log; exit 1; }
	mv $@.new $@
handoff-check: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(mode).$(corner).tsv))
	python3 scripts/handoff_compare.py --view-name $(VIEW_NAME) $(SIGNOFF_RUN) $(VIEWS) $(HANDOFF) $(HANDOFF_CSV) "$(VIEW_MODES)" "$(VIEW_CORNERS)" \
	  $(HANDOFF_ARRIVALS_CSV)

# the same with the delivered parasitics, the flow's extraction, as a measurement of what the parent sees
handoff-spef: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/delivered/$(mode).$(corner).tsv))
	python3 scripts/handoff_compare.py --view-name $(VIEW_NAME) $(SIGNOFF_RUN) $(VIEWS) $(HANDOFF)/delivered $(HANDOFF_SPEF_CSV) \
	  "$(VIEW_MODES)" "$(VIEW_CORNERS)" $(HANDOFF)/delivered/arrivals.csv measure

# the setup check at SS and the hold check at FF of one sram input in the last whole sign-off, with the library times
# that its constraints apply (specification, section "Timing")
SRAM_CHECK_PIN ?= u_weights.u_wb0.u_ram/we_in
SRAM_CHECK_LINES := ^(Startpoint|Endpoint|Path Type)|library (setup|hold) time|clock uncertainty|slack [(]
sram-checks: scripts/sram_checks.tcl $(SIGNOFF_RUN)/layout/final.odb $(SIGNOFF_RUN)/report.json
	@$(foreach check,SS:max FF:min,CHECK_ODB=$(SIGNOFF_RUN)/layout/final.odb \
	  CHECK_LIBS="$(foreach lib,$(HANDOFF_LIBS_$(call lower_corner,$(word 1,$(subst :, ,$(check))))),$(call signoff_lib,$(lib)))" \
	  CHECK_SDC=$(SIGNOFF_RUN)/timing/func/$(word 1,$(subst :, ,$(check)))/effective.sdc \
	  CHECK_SPEF=$(SIGNOFF_RUN)/parasitics/$(word 1,$(subst :, ,$(check))).spef CHECK_PIN='$(SRAM_CHECK_PIN)' \
	  CHECK_SIDE=$(word 2,$(subst :, ,$(check))) openroad -no_splash -threads 1 -exit scripts/sram_checks.tcl 2>&1 \
	  | grep -E '$(SRAM_CHECK_LINES)' || exit 1;)
lower_corner = $(subst SS,ss,$(subst FF,ff,$(1)))
.PHONY: sram-checks

# arcs of the timing models against the block's own timing at the same corner, on the sign-off's layout, extraction
# and libraries, and on the flow's own final database and extraction
LIBERTY_CHECK ?= build/liberty_check
MODEL_LOAD := 5
$(LIBERTY_CHECK)/signoff.%.tsv: scripts/liberty_check.tcl $(SIGNOFF_RUN)/layout/final.odb $(SIGNOFF_RUN)/report.json $(SDC)
	@mkdir -p $(@D)
	CHECK_ODB=$(SIGNOFF_RUN)/layout/final.odb CHECK_SPEF=$(SIGNOFF_RUN)/parasitics/$(call upper_corner,$*).spef \
	  CHECK_LIBS="$(foreach lib,$(HANDOFF_LIBS_$*),$(call signoff_lib,$(lib)))" CHECK_SDC="$(FLOW_SDC) constraints/$(DESIGN).ports.sdc" \
	  CHECK_OUT=$@.new openroad -no_splash -threads 1 -exit scripts/liberty_check.tcl > $(LIBERTY_CHECK)/signoff.$*.log 2>&1 \
	  || { tail -5 $(LIBERTY_CHECK)/signoff.$*.log; exit 1; }
	mv $@.new $@
$(LIBERTY_CHECK)/flow.%.tsv: scripts/liberty_check.tcl $(B)/6_final.odb $(B)/6_final.handoff.spef $(SDC)
	@mkdir -p $(@D)
	CHECK_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" CHECK_ODB=$(B)/6_final.odb CHECK_SPEF=$(B)/6_final.handoff.spef \
	  CHECK_LIBS="$(HANDOFF_LIBS_$*)" CHECK_SDC="$(FLOW_SDC) constraints/$(DESIGN).ports.sdc" \
	  CHECK_OUT=$@.new $(PNR_RUN) scripts/liberty_check.tcl > $(LIBERTY_CHECK)/flow.$*.log 2>&1 \
	  || { tail -5 $(LIBERTY_CHECK)/flow.$*.log; exit 1; }
	mv $@.new $@
liberty-check: $(VIEWS)/$(VIEW_NAME)_ss.lib $(VIEWS)/$(VIEW_NAME)_ff.lib $(foreach corner,ss ff,$(LIBERTY_CHECK)/signoff.$(corner).tsv $(LIBERTY_CHECK)/flow.$(corner).tsv)
	python3 scripts/liberty_compare.py $(LIBERTY_CSV) $(MODEL_LOAD) \
	  SS $(VIEWS)/$(VIEW_NAME)_ss.lib $(LIBERTY_CHECK)/signoff.ss.tsv $(LIBERTY_CHECK)/flow.ss.tsv \
	  FF $(VIEWS)/$(VIEW_NAME)_ff.lib $(LIBERTY_CHECK)/signoff.ff.tsv $(LIBERTY_CHECK)/flow.ff.tsv

# placement and routing pictures, drawn by the open tools
picture: $(B)/3_place.png $(B)/6_route.png
$(B)/3_place.png: $(B)/3_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
$(B)/6_route.png: $(B)/6_final.def flow/route_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/route_picture.tcl > $(LOGS)/route_picture.log 2>&1

# own checks: gated flops and SLVT share of both netlists, then the placed floorplan and scan chains
check: $(B)/3_place.def
	python3 scripts/netlist_check.py $(B)/1_synth.v
	python3 scripts/netlist_check.py $(B)/3_place.v
	CHECK_DEF=$(B)/3_place.def CHECK_CHAINS=$(B)/3_2_scan_chains.tsv openroad -exit scripts/floorplan_check.tcl > $(LOGS)/check.log 2>&1 || { grep -E '^FAIL|check' $(LOGS)/check.log; exit 1; }
	@grep -E '^(die|utilization|spare|scan chains|floorplan check)' $(LOGS)/check.log
check-selftest: $(B)/3_place.def
	python3 scripts/selftest.py build/selftest$(if $(GRADE),-$(GRADE)) $(B) $(FLOW_SDC) $(THREADS)

# the worst slack of each path group and the threshold voltage mix at placement, after the tree, at global route and
# on the final layout
STAGE_REPORTS := place cts global_route final
stage-report: $(B)/6_final.odb $(B)/6_final.spef flow/stage_report.tcl
	@mkdir -p $(B)/reports
	@$(foreach stage,$(STAGE_REPORTS),REPORT_STAGE=$(stage) $(PNR_RUN) flow/stage_report.tcl > $(LOGS)/stage_report_$(stage).log 2>&1 \
	  || { tail -5 $(LOGS)/stage_report_$(stage).log; exit 1; };)
	@{ $(foreach stage,$(STAGE_REPORTS),echo "$(stage)"; grep -E '^(group|cells) ' $(LOGS)/stage_report_$(stage).log;) } | tee $(B)/reports/stages.txt

# one flow script on its own, for the selftest
run-script:
	$(PNR_RUN) $(SCRIPT) > $(LOG) 2>&1 || { tail -5 $(LOG); exit 1; }
	@$(call pnr_log_gate,$(LOG))

# the netlist of the placed design against the rtl
equiv: $(B)/equiv/pass

# constraints and taps of the placed design before routing
early: $(B)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(B)/3_place.def --out $(EARLY_OUT)

# every step runs, and ci fails at the end if any of them failed. The patched copies are made first; then the
# sign-off's bench runs, which only read them, go beside the make steps, which alone may rewrite a stage's sum
ci:
	@status=0; \
	$(MAKE) eco-source fixed-source lp-source sets8-source || status=1; \
	$(MAKE) --no-print-directory --output-sync=target -j 2 ci-bench ci-layout || status=1; \
	exit $$status

ci-bench:
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci || status=1; \
	signoff run signoff/$(ECO).toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-bilinear || status=1; \
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-1g25 || status=1; \
	signoff run signoff/$(FIXED).toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-compact-eco || status=1; \
	signoff run signoff/$(DESIGN)_compact_lp.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci-compact-lp || status=1; \
	signoff run signoff/$(DESIGN)_sets8.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci-sets8 || status=1; \
	exit $$status

ci-layout:
	@status=0; \
	$(MAKE) place equiv early check check-selftest eco-proof own-stamp-selftest || status=1; \
	$(MAKE) GRADE=1g25 place early check || status=1; \
	$(MAKE) GRADE=compact place early check equiv || status=1; \
	$(MAKE) fixed-map-check fixed-map-selftest || status=1; \
	$(MAKE) GRADE=compact_lp place early check equiv || status=1; \
	$(MAKE) GRADE=sets8 place early check equiv || status=1; \
	$(MAKE) scan-frame || status=1; \
	exit $$status
.PHONY: ci-bench ci-layout

# the whole sign-off of each release on its final layout, then the own measurements, which read its report; it fails
# at the end
signoff: gds views eco-source eco-synth eco-gds eco-views eco-picture 1g25-gds 1g25-views 1g25-picture compact-gds compact-views \
  compact-picture compact_eco-synth compact_eco-gds compact_eco-views fixed-picture compact_lp-gds compact_lp-views compact_lp-picture \
  sets8-gds sets8-views sets8-picture
	@status=0; \
	$(MAKE) final-def-sums || status=1; \
	$(MAKE) check || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff-full || status=1; \
	$(MAKE) own || status=1; \
	signoff run signoff/$(ECO).toml -j $(THREADS) --out build/signoff-bilinear || status=1; \
	$(MAKE) eco-own eco-proof || status=1; \
	$(MAKE) eco-liberty-diff ECO_LIBERTY_DIFF=build/liberty_eco_diff/liberty_eco_diff.csv || status=1; \
	$(MAKE) GRADE=1g25 check || status=1; \
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --out build/signoff-1g25 || status=1; \
	$(MAKE) own-1g25 || status=1; \
	$(MAKE) GRADE=compact check || status=1; \
	signoff run signoff/$(DESIGN)_compact.toml -j $(THREADS) --out build/signoff-compact || status=1; \
	$(MAKE) own-compact || status=1; \
	signoff run signoff/$(FIXED).toml -j $(THREADS) --out build/signoff-compact-eco || status=1; \
	$(MAKE) own-compact-eco fixed-proof fixed-map-check fixed-net-diff fixed-paths || status=1; \
	$(MAKE) GRADE=compact_lp check || status=1; \
	signoff run signoff/$(DESIGN)_compact_lp.toml -j $(THREADS) --out build/signoff-compact-lp || status=1; \
	$(MAKE) own-compact-lp || status=1; \
	$(MAKE) GRADE=sets8 check || status=1; \
	signoff run signoff/$(DESIGN)_sets8.toml -j $(THREADS) --out build/signoff-sets8 || status=1; \
	$(MAKE) own-sets8 || status=1; \
	exit $$status

# the final layouts of the released versions must equal their releases byte for byte: a moved cell under release 1.4's
# frozen start would still pass its frozen check, since that check compares with the rebuilt start
FINAL_DEF_SUMS ?= doc/final_def_sums.sha256
final-def-sums:
	sha256sum --check --strict $(FINAL_DEF_SUMS)

# the comparison must fail on one wrong digit
final-def-sums-selftest:
	@mkdir -p build/final-def-sums-selftest
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(FINAL_DEF_SUMS) \
	  > build/final-def-sums-selftest/wrong.sha256
	@if $(MAKE) --no-print-directory final-def-sums FINAL_DEF_SUMS=build/final-def-sums-selftest/wrong.sha256; then \
	  echo "final-def-sums-selftest: a wrong sum passed"; exit 1; else echo "final-def-sums-selftest: a wrong sum fails"; fi
.PHONY: final-def-sums final-def-sums-selftest

# power breakdown of a sign-off run by group, cell kind, unit and threshold voltage (run record of release 1.5), with
# the hold buffers counted by name from the stages that add them, on the release and on release 1.0
POWER_BREAKDOWN := build/power_breakdown
BREAKDOWN_STAGES := 4_1_cts 5_1_global_route 5_3_eco
TT_LIBERTY := $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_LVT_TT_nldm_*.lib* $(PLATFORM_DIR)/lib/NLDM/*_RVT_TT_nldm_*.lib*))
.SECONDEXPANSION:
$(POWER_BREAKDOWN)/%.tsv: build/$$(word 1,$$(subst ., ,$$*))/$$(word 2,$$(subst ., ,$$*)).odb scripts/stage_instances.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< STAGE_OUT=$@.part $(PNR_RUN) scripts/stage_instances.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@mv $@.part $@
breakdown_stages = $(2) cts=$(POWER_BREAKDOWN)/$(1).4_1_cts.tsv $(2) global_route=$(POWER_BREAKDOWN)/$(1).5_1_global_route.tsv \
  $(2) eco=$(POWER_BREAKDOWN)/$(1).5_3_eco.tsv
breakdown_lists = $(foreach stage,$(BREAKDOWN_STAGES),$(POWER_BREAKDOWN)/$(1).$(stage).tsv)

# release 1.4 (run R19) before the levers, on release 1.3's stages, which hold all its cells
power-breakdown-r19: $(call breakdown_lists,$(DESIGN)_compact) $(call breakdown_lists,$(DESIGN)) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py build/signoff-compact-eco $(FB)/6_final.v $(call breakdown_stages,$(DESIGN)_compact,--stage) \
	  --count-netlist $(B)/6_final.v $(call breakdown_stages,$(DESIGN),--count-stage) --liberty $(TT_LIBERTY) --csv runs/power_breakdown_r19.csv

# release 1.5 after the levers, on its own stages
power-breakdown-lp: $(call breakdown_lists,$(DESIGN)_compact_lp) $(call breakdown_lists,$(DESIGN)) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py build/signoff-compact-lp build/$(DESIGN)_compact_lp/6_final.v \
	  $(call breakdown_stages,$(DESIGN)_compact_lp,--stage) --release 1.5 \
	  --count-netlist $(B)/6_final.v $(call breakdown_stages,$(DESIGN),--count-stage) --liberty $(TT_LIBERTY) --csv runs/power_breakdown_lp.csv
.PHONY: power-breakdown-r19 power-breakdown-lp

# capacitance per micron of each routing layer in the sign-off's extraction of release 1.4 (run R19), fitted over its
# nets, for the choice of the clock layers
layer-capacitance: scripts/layer_capacitance.py
	python3 scripts/layer_capacitance.py --def build/signoff-compact-eco/layout/final.def --spef build/signoff-compact-eco/parasitics/TT.spef \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules --lef $(TECH_LEF) --out runs/layer_capacitance_r19.txt
.PHONY: layer-capacitance

# DRC window coverage (run record "DRC window coverage"): draws of release 1.2's and release 1.3's layouts until fewer
# than ten windows are untaken or twenty draws exist, DRC_PARALLEL at a time on two cores each, then the record in runs/;
# release 1.2's first draw is its whole sign-off of make signoff (build/signoff-1g25). Hours of work, so not in make signoff.
DRC_PARALLEL ?= 3
DRC_LEFS = $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef)
drc-coverage:
	test -f build/signoff-1g25/report.json || { echo "drc-coverage: run make signoff first (build/signoff-1g25)"; exit 1; }
	PARALLEL=$(DRC_PARALLEL) CORES=2 scripts/drc_draws.sh -l "Release 1.2 (layout of run R14)" signoff/$(GRADE_NAME).toml 2 default=build/signoff-1g25
	PARALLEL=$(DRC_PARALLEL) CORES=2 scripts/drc_draws.sh -l "Release 1.3 (layout of run R16)" signoff/$(DESIGN)_compact.toml 1
	python3 scripts/drc_untaken_places.py --csv runs/drc_coverage_$(GRADE_NAME).csv --def build/$(GRADE_NAME)/6_final.def $(DRC_LEFS)
	python3 scripts/drc_untaken_places.py --csv runs/drc_coverage_$(DESIGN)_compact.csv --def build/$(DESIGN)_compact/6_final.def $(DRC_LEFS)
.PHONY: drc-coverage drc-coverage-eco

# release 1.5 by release 1.3's rule: draws of its layout, its whole sign-off's draw counted first, until fewer than ten
# windows are untaken or twenty draws have run, then the untaken windows by place
drc-coverage-lp:
	test -f build/signoff-compact-lp/report.json || { echo "drc-coverage-lp: run make signoff first (build/signoff-compact-lp)"; exit 1; }
	PARALLEL=$(DRC_PARALLEL) CORES=2 scripts/drc_draws.sh -l "Release 1.5 (layout of run R21)" signoff/$(DESIGN)_compact_lp.toml 2 \
	  default=build/signoff-compact-lp
	python3 scripts/drc_untaken_places.py --csv runs/drc_coverage_$(DESIGN)_compact_lp.csv --def build/$(DESIGN)_compact_lp/6_final.def $(DRC_LEFS)
.PHONY: drc-coverage-lp

# release 1.6 by the same rule, with its own macros' outlines for the places of the untaken windows
drc-coverage-sets8:
	test -f build/signoff-sets8/report.json || { echo "drc-coverage-sets8: run make signoff first (build/signoff-sets8)"; exit 1; }
	PARALLEL=$(DRC_PARALLEL) CORES=2 scripts/drc_draws.sh -l "Release 1.6 (layout of run R23)" signoff/$(DESIGN)_sets8.toml 2 \
	  default=build/signoff-sets8
	python3 scripts/drc_untaken_places.py --csv runs/drc_coverage_$(DESIGN)_sets8.csv --def build/$(DESIGN)_sets8/6_final.def \
	  $(foreach macro,fakeram_256x128 fakeram7_256x256,--lef $(PLATFORM_DIR)/lef/$(macro).lef)
.PHONY: drc-coverage-sets8


# release 1.4: the windows that hold the fix's changed wires, then draws of its layout until each has been taken or
# twenty draws have run, its whole sign-off's draw counted first; the other windows keep release 1.3's coverage
drc-coverage-eco:
	test -f build/signoff-compact-eco/report.json || { echo "drc-coverage-eco: run make signoff first (build/signoff-compact-eco)"; exit 1; }
	python3 scripts/drc_changed_windows.py $(CB)/6_final.def $(FB)/6_final.def $(FB)/eco/nets.txt runs/drc_changed_windows_compact_eco.csv
	NEED=runs/drc_changed_windows_compact_eco.csv UNTAKEN_GOAL=1 PARALLEL=$(DRC_PARALLEL) CORES=2 \
	  scripts/drc_draws.sh -l "Release 1.4 (layout of run R19)" signoff/$(FIXED).toml 1 default=build/signoff-compact-eco

# release 1.1: the copy with the patch applied, its synthesis and the scripted edit of the final layout of release 1.0
eco-source: $(ECO_SRC)/applied
$(EB)/sums/source: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(call sum,patch -p1)
$(ECO_SRC)/applied: $(EB)/sums/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@
$(ECO_RTL): $(ECO_SRC)/applied ;

# a whole synthesis of the patched rtl, against which sign-off proves the edited netlist
eco-synth: $(EB)/1_synth.v
$(EB)/sums/synth: tools/synth.tcl $(ECO_RTL) $(SDC) FORCE
	$(call sum,$(SYNTHESIS_VERSION) $(ASAP7_USE_VT) $(LIB_FILES))
$(EB)/1_synth.v: $(EB)/sums/synth
	@mkdir -p $(EB)/logs
	$(SYNTH_RUN) $(DESIGN) $(EB) $(FLOW_SDC) $(ECO_RTL) > $(EB)/logs/synth.log 2>&1 || { tail -20 $(EB)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(EB)/logs/synth.log

# the hand edit on the final layout of release 1.0, placed, stitched, routed and filled in one scripted stage
eco-layout: $(EB)/6_final.def
$(EB)/sums/eco: flow/eco_bilinear.tcl flow/settings.tcl flow/load.tcl flow/checks.tcl $(PNR_HOOKS) $(B)/6_final.odb \
  $(B)/3_2_scan_chains.tsv $(SDC) FORCE
	$(call sum,$(PLACE_ROUTE_VERSION) $(ASAP7_USE_VT) $(LIB_FILES) $(FAST_LIB_FILES))
$(EB)/6_final.odb: $(EB)/sums/eco
	@mkdir -p $(EB)/logs
	ECO_START=$(B)/6_final.odb RESULTS_DIR=$(EB) $(PNR_RUN) flow/eco_bilinear.tcl > $(EB)/logs/eco.log 2>&1 \
	  || { tail -20 $(EB)/logs/eco.log; exit 1; }
	@$(call pnr_log_gate,$(EB)/logs/eco.log)
$(EB)/6_final.def $(EB)/6_final.v $(EB)/3_2_scan_chains.tsv: $(EB)/6_final.odb ;

# the edit's layout merged with the cells' drawn views, its timing on extracted routes at both corners, and a
# picture of the changed region
.PHONY: eco-gds eco-timing eco-picture
eco-gds: $(EB)/6_final.gds
$(EB)/6_final.gds: $(EB)/6_final.def flow/gds.py
	KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  GDS_DEF=$< GDS_CELLS="$(GDS_FILES)" GDS_ALLOW_EMPTY='fakeram.*' GDS_OUT=$@ \
	  klayout -zz -r flow/gds.py > $(EB)/logs/gds.log 2>&1 || { tail -5 $(EB)/logs/gds.log; exit 1; }
	@tail -1 $(EB)/logs/gds.log

eco-timing: $(EB)/6_final.spef
$(EB)/6_final.spef: $(EB)/6_final.odb flow/eco_bilinear_timing.tcl
	RESULTS_DIR=$(EB) $(PNR_RUN) flow/eco_bilinear_timing.tcl > $(EB)/logs/timing.log 2>&1 \
	  || { tail -20 $(EB)/logs/timing.log; exit 1; }
	@$(call pnr_log_gate,$(EB)/logs/timing.log)
	@grep '^corner' $(EB)/logs/timing.log

eco-picture: $(EB)/eco_region.png
$(EB)/eco_region.png: $(EB)/6_final.def flow/eco_bilinear_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/eco_bilinear_picture.tcl \
	  > $(EB)/logs/picture.log 2>&1 || { tail -5 $(EB)/logs/picture.log; exit 1; }

# views of release 1.1 under names of their own, for the same cell; the abstract must equal the one of release 1.0
ECO_VIEWS := $(EB)/views
ECO_RELEASED_VIEWS := $(ECO).lef $(ECO)_ss.lib $(ECO)_ff.lib $(ECO).pins.tsv $(ECO).scan_chains.tsv
eco-views: $(addprefix $(ECO_VIEWS)/,$(ECO_RELEASED_VIEWS))
$(EB)/6_final.handoff.spef: $(EB)/6_final.def flow/extract_handoff.tcl
	@mkdir -p $(EB)/logs
	RESULTS_DIR=$(EB) openroad -no_splash -threads $(THREADS) -exit flow/extract_handoff.tcl > $(EB)/logs/extract_handoff.log 2>&1 \
	  || { tail -5 $(EB)/logs/extract_handoff.log; exit 1; }
	sed -i 's/^\*DATE .*/*DATE ""/' $@
$(EB)/sums/views: flow/views.tcl flow/settings.tcl flow/load.tcl $(PNR_HOOKS) $(VIEW_HOOKS) $(EB)/6_final.odb $(EB)/6_final.handoff.spef $(SDC) FORCE
	$(call sum,$(PLACE_ROUTE_VERSION) $(ASAP7_USE_VT) $(LIB_FILES) $(FAST_LIB_FILES))
$(ECO_VIEWS)/$(ECO)_ss.lib: $(EB)/sums/views
	@mkdir -p $(EB)/logs
	VIEW_CORNER=ss VIEW_NAME=$(ECO) RESULTS_DIR=$(EB) $(PNR_RUN) flow/views.tcl > $(EB)/logs/views_ss.log 2>&1 \
	  || { tail -20 $(EB)/logs/views_ss.log; exit 1; }
	@$(call pnr_log_gate,$(EB)/logs/views_ss.log)
$(ECO_VIEWS)/$(ECO).lef $(ECO_VIEWS)/$(ECO).pins.tsv: $(ECO_VIEWS)/$(ECO)_ss.lib ;
$(ECO_VIEWS)/$(ECO)_ff.lib: $(EB)/sums/views
	@mkdir -p $(EB)/logs
	VIEW_CORNER=ff VIEW_NAME=$(ECO) RESULTS_DIR=$(EB) LIB_FILES="$(FAST_LIB_FILES)" $(PNR_RUN) flow/views.tcl > $(EB)/logs/views_ff.log 2>&1 \
	  || { tail -20 $(EB)/logs/views_ff.log; exit 1; }
	@$(call pnr_log_gate,$(EB)/logs/views_ff.log)
$(ECO_VIEWS)/$(ECO).scan_chains.tsv: $(EB)/3_2_scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@
eco-release-views: $(addprefix $(ECO_VIEWS)/,$(ECO_RELEASED_VIEWS))
	@mkdir -p views
	cp $^ views/

# the own measurements on the edited layout, with the patched sources, the edit's chains and its own whole sign-off,
# under a folder of their own; every measurement runs, and the target fails at the end if one of them failed
.PHONY: eco-own eco-liberty-diff eco-liberty-diff-selftest
ECO_OWN := build/own-bilinear
ECO_SIGNOFF := build/signoff-bilinear
eco-own: $(ECO_SRC)/applied
	$(MAKE) -k own own-floorplan OWN=$(ECO_OWN) OWN_BUILD=$(EB) OWN_RTL="$(ECO_RTL)" \
	  OWN_MODEL=$(ECO_SRC)/model/ksr_model.sv OWN_BENCH=$(ECO_SRC)/tb/koala_sr_tb.sv OWN_TESTS=$(ECO_SRC)/tests \
	  OWN_MACRO_MODELS="$(addprefix $(ECO_SRC)/tb/macros/,$(MACROS:=.v))" \
	  OWN_CHAINS=$(EB)/3_2_scan_chains.tsv OWN_SIGNOFF=$(ECO_SIGNOFF) OWN_EXTRA_WORKLOADS=bilinear

# every arc and table value of the timing models of release 1.1 against the committed ones of release 1.0, with the
# figures of the liberty check at its load, so that the notes can say whether the chip keeps the views of release 1.0
ECO_LIBERTY_DIFF ?= doc/liberty_eco_diff.csv
eco-liberty-diff: $(ECO_VIEWS)/$(ECO)_ss.lib $(ECO_VIEWS)/$(ECO)_ff.lib views/$(DESIGN)_ss.lib views/$(DESIGN)_ff.lib scripts/liberty_diff.py
	@mkdir -p $(dir $(ECO_LIBERTY_DIFF))
	python3 scripts/liberty_diff.py $(ECO_LIBERTY_DIFF) $(MODEL_LOAD) \
	  SS views/$(DESIGN)_ss.lib $(ECO_VIEWS)/$(ECO)_ss.lib FF views/$(DESIGN)_ff.lib $(ECO_VIEWS)/$(ECO)_ff.lib

# the comparison on a copy with one arc removed, one with a table cut short, a file cut in half and a missing file
eco-liberty-diff-selftest: $(ECO_VIEWS)/$(ECO)_ss.lib views/$(DESIGN)_ss.lib scripts/liberty_diff.py scripts/liberty_diff_selftest.py
	python3 scripts/liberty_diff_selftest.py build/liberty_eco_diff $(MODEL_LOAD) SS views/$(DESIGN)_ss.lib $(ECO_VIEWS)/$(ECO)_ss.lib

# release 1.4: the FIXED register as a metal-only fix on release 1.3's routed layout, with release 1.3's spare cells.
# Its rtl, model and bench changes are one patch applied after release 1.1's to a copy; the fix is a scripted stage
# of its own on release 1.3's final DEF, driven by the committed map of pin changes

.PHONY: fixed-source fixed-layout fixed-map-check fixed-map-selftest fixed-picture fixed-paths fixed-class-paths fixed-net-diff
fixed-source: $(FIXED_SRC)/applied
$(FB)/sums/source: $(ECO_PATCH) $(FIXED_PATCH) $(ECO_COPIED) FORCE
	$(call sum,patch -p1)
$(FIXED_SRC)/applied: $(FB)/sums/source
	rm -rf $(FIXED_SRC)
	mkdir -p $(FIXED_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(FIXED_SRC)
	patch -d $(FIXED_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(FIXED_SRC) -p1 --no-backup-if-mismatch < $(FIXED_PATCH)
	touch $@
$(FIXED_RTL): $(FIXED_SRC)/applied ;

# the map's own check: every spare it names is free in release 1.3 and keeps its master
fixed-map-check: $(FIXED_MAP) views/$(DESIGN)_compact.spares.tsv scripts/eco_map_check.py
	python3 scripts/eco_map_check.py $(FIXED_MAP) views/$(DESIGN)_compact.spares.tsv $(SC_LEF)
fixed-map-selftest: $(FIXED_MAP) views/$(DESIGN)_compact.spares.tsv scripts/eco_map_check.py scripts/eco_map_selftest.py
	python3 scripts/eco_map_selftest.py build/eco-map-selftest $(FIXED_MAP) views/$(DESIGN)_compact.spares.tsv $(SC_LEF)

# the fix on release 1.3's final layout: the map applied to the DEF with the old nets cut at the moved pins, the new
# branches routed in a scratch session on m2 to m5 with every other wire held, spliced in, and the result read back
fixed-layout: $(FB)/6_final.def
$(FB)/sums/eco: $(FIXED_STAGE) flow/settings.tcl flow/load.tcl $(PNR_HOOKS) $(FIXED_MAP) $(CB)/6_final.def $(CB)/6_final.odb \
  $(CB)/3_2_scan_chains.tsv $(SDC) FORCE
	$(call sum,$(PLACE_ROUTE_VERSION) $(ASAP7_USE_VT) $(LIB_FILES) $(FAST_LIB_FILES))
$(FB)/6_final.odb: $(FB)/sums/eco
	@mkdir -p $(FB)/logs $(FB)/eco
	ECO_START=$(CB)/6_final.odb ECO_MAP=$(FIXED_MAP) ECO_PINS=$(FB)/eco/pins.tsv RESULTS_DIR=$(FB) \
	  $(PNR_RUN) flow/eco_fixed/pins.tcl > $(FB)/logs/eco_pins.log 2>&1 || { tail -20 $(FB)/logs/eco_pins.log; exit 1; }
	python3 flow/eco_fixed/edit_def.py $(CB)/6_final.def $(FIXED_MAP) $(FB)/eco/pins.tsv $(FB)/eco/cut.def \
	  $(FB)/eco/tasks.tsv $(FB)/eco/nets.txt $(SC_LEF) > $(FB)/logs/eco_cut.log || { tail -5 $(FB)/logs/eco_cut.log; exit 1; }
	ECO_CUT_DEF=$(FB)/eco/cut.def ECO_TASKS=$(FB)/eco/tasks.tsv ECO_DIR=$(FB)/eco ECO_ROUTED_DEF=$(FB)/eco/routed.def \
	  RESULTS_DIR=$(FB) $(PNR_RUN) flow/eco_fixed/route.tcl > $(FB)/logs/eco_route.log 2>&1 || { tail -20 $(FB)/logs/eco_route.log; exit 1; }
	python3 flow/eco_fixed/splice.py $(FB)/eco/cut.def $(FB)/eco/routed.def $(FB)/eco/tasks.tsv $(FB)/eco/final.def \
	  > $(FB)/logs/eco_splice.log || { tail -5 $(FB)/logs/eco_splice.log; exit 1; }
	python3 flow/eco_fixed/chains.py $(CB)/3_2_scan_chains.tsv $(FIXED_MAP) $(FB)/3_2_scan_chains.tsv
	ECO_FINAL_DEF=$(FB)/eco/final.def RESULTS_DIR=$(FB) $(PNR_RUN) flow/eco_fixed/final.tcl > $(FB)/logs/eco_final.log 2>&1 \
	  || { tail -20 $(FB)/logs/eco_final.log; exit 1; }
	@$(call pnr_log_gate,$(FB)/logs/eco_final.log)
	@tail -1 $(FB)/logs/eco_cut.log
	@echo "changed nets: $$(wc -l < $(FB)/eco/nets.txt)"; tr '\n' ' ' < $(FB)/eco/nets.txt; echo
$(FB)/6_final.def $(FB)/6_final.v $(FB)/6_final.spef $(FB)/3_2_scan_chains.tsv: $(FB)/6_final.odb ;

# the nets whose pins or wires differ between release 1.3's and release 1.4's final DEFs must be the stage's list
fixed-net-diff: $(CB)/6_final.def $(FB)/6_final.def scripts/eco_net_diff.py
	python3 scripts/eco_net_diff.py $(CB)/6_final.def $(FB)/6_final.def $(FB)/eco/nets.txt

# the class paths into the address register on release 1.3's layout, read before the fix's clusters were chosen, and
# the same on release 1.4's layout
fixed-class-paths: $(CB)/6_final.odb $(CB)/6_final.handoff.spef $(FB)/6_final.odb $(FB)/6_final.handoff.spef flow/eco_fixed/class_paths.tcl
	@mkdir -p $(FB)/logs
	@$(foreach build,$(CB) $(FB),echo "$(build)"; RESULTS_DIR=$(build) GRADE_SETTINGS=flow/settings_compact.tcl \
	  $(PNR_RUN) flow/eco_fixed/class_paths.tcl > $(FB)/logs/class_paths_$(notdir $(build)).log 2>&1 \
	  || { tail -5 $(FB)/logs/class_paths_$(notdir $(build)).log; exit 1; }; grep -E '^(path|hold)' $(FB)/logs/class_paths_$(notdir $(build)).log;)

# the paths that the fix made or lengthened, at SS and FF, on release 1.4's whole sign-off
fixed-paths: build/signoff-compact-eco/report.json scripts/eco_paths.tcl
	@$(foreach corner,ss ff,PATHS_CORNER=$(call upper_corner,$(corner)) \
	  PATHS_LIBS="$(foreach lib,$(HANDOFF_LIBS_$(corner)),$(if $(wildcard build/signoff-compact-eco/liberty$(lib)),build/signoff-compact-eco/liberty$(lib),$(lib)))" \
	  PATHS_ODB=build/signoff-compact-eco/layout/final.odb PATHS_SPEF=build/signoff-compact-eco/parasitics/$(call upper_corner,$(corner)).spef \
	  PATHS_SDC=build/signoff-compact-eco/timing/func/$(call upper_corner,$(corner))/effective.sdc \
	  openroad -no_splash -threads 1 -exit scripts/eco_paths.tcl > $(FB)/logs/paths_$(corner).log 2>&1 \
	  || { tail -5 $(FB)/logs/paths_$(corner).log; exit 1; }; grep '^path' $(FB)/logs/paths_$(corner).log;)

# a picture of the fix's region: the used clusters and the new nets
fixed-picture: $(FB)/eco_region.png
$(FB)/eco_region.png: $(FB)/6_final.def flow/eco_fixed_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/eco_fixed_picture.tcl \
	  > $(FB)/logs/picture.log 2>&1 || { tail -5 $(FB)/logs/picture.log; exit 1; }

# the speed grade's targets from a plain make call: make 1g25-gds builds build/koala_sr_1g25/6_final.gds
ifeq ($(GRADE),)
1g25-%: eco-source
	$(MAKE) GRADE=1g25 $*
# and the compact derivative's: make compact-place builds build/koala_sr_compact/3_place.def
compact-%: eco-source
	$(MAKE) GRADE=compact $*
# and release 1.4's: make compact_eco-views builds its views on build/koala_sr_compact_eco
compact_eco-%: fixed-source
	$(MAKE) GRADE=compact_eco $*
# and release 1.5's, from its own patched copy: make compact_lp-place
compact_lp-%: lp-source
	$(MAKE) GRADE=compact_lp $*

# release 1.5's copy: the three patches in order
lp-source: $(LP_SRC)/applied
build/$(DESIGN)_compact_lp/sums/source: $(ECO_PATCH) $(FIXED_PATCH) $(LP_PATCH) $(ECO_COPIED) FORCE
	$(call sum,patch -p1)
$(LP_SRC)/applied: build/$(DESIGN)_compact_lp/sums/source
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(LP_SRC)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $(FIXED_PATCH)
	patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $(LP_PATCH)
	touch $@
$(LP_RTL): $(LP_SRC)/applied ;
.PHONY: lp-source

# and release 1.6's: make sets8-place
sets8-%: sets8-source
	$(MAKE) GRADE=sets8 $*

# release 1.6's copy: the four patches in order
sets8-source: $(SETS8_SRC)/applied
build/$(DESIGN)_sets8/sums/source: $(ECO_PATCH) $(FIXED_PATCH) $(LP_PATCH) $(SETS8_PATCH) $(ECO_COPIED) FORCE
	$(call sum,patch -p1)
$(SETS8_SRC)/applied: build/$(DESIGN)_sets8/sums/source
	rm -rf $(SETS8_SRC)
	mkdir -p $(SETS8_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(SETS8_SRC)
	patch -d $(SETS8_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(SETS8_SRC) -p1 --no-backup-if-mismatch < $(FIXED_PATCH)
	patch -d $(SETS8_SRC) -p1 --no-backup-if-mismatch < $(LP_PATCH)
	patch -d $(SETS8_SRC) -p1 --no-backup-if-mismatch < $(SETS8_PATCH)
	touch $@
$(SETS8_RTL): $(SETS8_SRC)/applied ;
.PHONY: sets8-source
endif

clean:
	rm -rf $(B) $(EB) $(GB) build/$(DESIGN)_compact build/$(DESIGN)_compact_lp build/$(DESIGN)_sets8 build/signoff-ci build/signoff-ci-compact-lp \
	  build/signoff-early-compact-lp build/signoff-ci-sets8 build/signoff-early-sets8 build/signoff-ci-bilinear build/signoff-ci-1g25 build/signoff-early build/signoff-early-1g25 build/signoff-early-compact $(HANDOFF) $(LIBERTY_CHECK)

FORCE:
