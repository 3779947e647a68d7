FLOW_THREADS ?= $(if $(THREADS),$(THREADS),8)
FLOW_DIR ?= build/flow
FLOW_DESIGN ?= design.json
FLOW_SDC ?= constraints/itp_func.sdc
FLOW_OVERRIDES ?=
FLOW_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_OPENROAD ?= openroad
FLOW_YOSYS ?= yosys
FLOW_HOME ?= /opt/orfs/flow

design_field = $(shell $(FLOW_PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value))' $(FLOW_DESIGN) $(1))

FLOW_RTL = $(call design_field,files)
FLOW_INCLUDES = $(call design_field,inc)
FLOW_DEFINES = $(call design_field,defines)

FLOW_SETUP = flow/setup.tcl $(FLOW_OVERRIDES)
FLOW_CHECKS = flow/checks.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) $(wildcard constraints/*.sdc constraints/*/*.sdc) constraints/itp.pin_order

export FLOW_DIR FLOW_SDC FLOW_OVERRIDES FLOW_HOME FLOW_THREADS

# Each stage has a key file that holds the hashes of its inputs. A key is
# rewritten only when its content changes, so make redoes a stage on a change
# of content and never on a date alone.
define flow_key
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

flow_openroad = $(FLOW_OPENROAD) -threads $(FLOW_THREADS) -exit -no_init \
  -log $(FLOW_DIR)/logs/$(1).log flow/$(2).tcl

# A stage that fails leaves no database behind, even one it wrote early.
.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn place cts groute route eco final gds clock-check scan-check flow-ci flow-check flow-clean flow-key-force

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
groute: $(FLOW_DIR)/6_1_groute.odb
route: $(FLOW_DIR)/6_2_route.odb
eco: $(FLOW_DIR)/6_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# SYNTHESIS
$(FLOW_DIR)/1_synth.key: flow-key-force
	@test -n "$(strip $(FLOW_RTL))" || { echo "no RTL files in $(FLOW_DESIGN)"; exit 1; }
	$(call flow_key,$(FLOW_DESIGN) $(FLOW_RTL) $(FLOW_SETUP) flow/synthesis.tcl flow/itp_clock_gate.v,$(FLOW_DEFINES) $(FLOW_INCLUDES) $(FLOW_OVERRIDES))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.key
	FLOW_RTL="$(FLOW_RTL)" FLOW_DEFINES="$(FLOW_DEFINES)" FLOW_INCLUDES="$(FLOW_INCLUDES)" \
	  $(FLOW_YOSYS) -q -c flow/synthesis.tcl -l $(FLOW_DIR)/logs/1_synth.log

$(FLOW_DIR)/reports/synth_vt.rpt: $(FLOW_DIR)/1_synth.v
	$(FLOW_PYTHON) scripts/count_vt $< > $@.new
	@mv -f $@.new $@
	@cat $@

# FLOORPLAN
# A grade may run a script of its own that sources flow/floorplan.tcl and
# changes its result.
FLOW_FLOORPLAN ?= floorplan
FLOW_FLOORPLAN_EXTRA = $(filter-out flow/floorplan.tcl,flow/$(FLOW_FLOORPLAN).tcl)

$(FLOW_DIR)/2_floorplan.key: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/reports/synth_vt.rpt flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) $(FLOW_CHECKS) flow/floorplan.tcl $(FLOW_FLOORPLAN_EXTRA) $(FLOW_CONSTRAINTS),$(FLOW_SDC) $(FLOW_OVERRIDES))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.key
	$(call flow_openroad,2_floorplan,$(FLOW_FLOORPLAN))

# POWER GRID
$(FLOW_DIR)/3_pdn.key: $(FLOW_DIR)/2_floorplan.odb flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) flow/power_grid.tcl,$(FLOW_OVERRIDES))

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.key
	$(call flow_openroad,3_pdn,power_grid)

# PLACEMENT
$(FLOW_DIR)/4_place.key: $(FLOW_DIR)/3_pdn.odb flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) $(FLOW_CHECKS) flow/placement.tcl flow/scan_chains.tcl flow/scan_hops.tcl flow/scan_enable.tcl $(FLOW_CONSTRAINTS),$(FLOW_SDC) $(FLOW_OVERRIDES))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.key
	$(call flow_openroad,4_place,placement)

# STAGES AFTER PLACEMENT
# Each reads the database of the stage before it, with the constraints. A
# fourth argument names the scripts that a stage runs in sessions of its own.
define openroad_stage
$(FLOW_DIR)/$(1).key: $(FLOW_DIR)/$(2).odb flow-key-force
	$$(call flow_key,$$< $$(FLOW_SETUP) $$(FLOW_CHECKS) flow/$(3).tcl $(4) $$(FLOW_CONSTRAINTS),$$(FLOW_SDC) $$(FLOW_OVERRIDES))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key
	$$(call flow_openroad,$(1),$(3))
endef

$(eval $(call openroad_stage,5_cts,4_place,clock,flow/scan_hops.tcl))
$(eval $(call openroad_stage,6_1_groute,5_cts,route))
$(eval $(call openroad_stage,6_2_route,6_1_groute,detail_route))
# A grade may run an ECO driver of its own in place of flow/eco.tcl.
FLOW_ECO ?= eco
$(eval $(call openroad_stage,6_3_eco,6_2_route,$(FLOW_ECO),flow/eco_measure.tcl flow/eco_markers.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_cells.tcl))

# FILL AND FINAL VIEWS
$(FLOW_DIR)/6_final.key: $(FLOW_DIR)/6_3_eco.odb flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) $(FLOW_CHECKS) flow/final.tcl,$(FLOW_OVERRIDES))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.key
	$(call flow_openroad,6_final,final)

# GDS
# The cells' and the technology's LEF paths in the KLayout technology count
# from the DEF's folder, so it is written beside the DEF.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_VT_TAGS = $(shell sed -n 's/^set vt_tags {\(.*\)}$$/\1/p' flow/setup.tcl)
FLOW_MACROS = $(shell sed -n 's/^set macro_masters {\(.*\)}$$/\1/p' flow/setup.tcl)
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS = $(foreach vt,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds_stream
	@test -n "$(FLOW_VT_TAGS)" -a -n "$(FLOW_MACROS)" || { echo "no Vt tags or macros in flow/setup.tcl"; exit 1; }
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=itp \
	  -rd in_def=$(1)/6_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" \
	  -rd out_file=$(1)/6_final.partial.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(1)/logs/6_final_gds.log; exit 1; }
	@mv -f $(1)/6_final.partial.gds $@
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(call gds_stream,$(FLOW_DIR))

# CHECKS
clock-check: $(FLOW_DIR)/5_cts.odb
	CLOCK_DATABASE=$< $(FLOW_OPENROAD) -threads $(FLOW_THREADS) -exit -no_init \
	  -log $(FLOW_DIR)/logs/clock_report.log scripts/clock_report.tcl

scan-check: $(FLOW_DIR)/4_place.odb
	scripts/scan_shift $(FLOW_DIR)/4_place.v $(FLOW_DIR)/reports/scan_chains.rpt

flow-check: $(FLOW_DIR)/4_place.odb
	$(FLOW_PYTHON) scripts/count_vt $(FLOW_DIR)/4_place.v > $(FLOW_DIR)/reports/place_vt.rpt; \
	  status=$$?; cat $(FLOW_DIR)/reports/place_vt.rpt; exit $$status
	$(FLOW_OPENROAD) -exit -no_init -log $(FLOW_DIR)/logs/check_floorplan.log \
	  scripts/check_floorplan.tcl

flow-ci: flow-check

flow-clean:
	rm -rf $(FLOW_DIR)

# HAND-OFF VIEWS
# Abstract, netlist and parasitics come from one session, each corner's
# timing model from a session of its own, and each mode's constraints as the
# timer read them.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_MODE_SDC ?= constraints/itp_%.sdc
HANDOFF_VIEWS = $(HANDOFF_DIR)/itp.gds $(HANDOFF_DIR)/itp.lef $(HANDOFF_DIR)/itp.v \
  $(HANDOFF_DIR)/itp.spef $(HANDOFF_DIR)/itp.pin_order \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itp_$(corner).lib $(HANDOFF_DIR)/itp_$(corner)_min.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/itp_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/itp.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/itp.pin_order: constraints/itp.pin_order
	@mkdir -p $(@D)
	(echo "# Generated by make handoff from constraints/itp.pin_order. Do not edit."; cat $<) > $@

# Like the stages, the views are redone on a change of content only.
# Releases after 1.0 take their timing models from the block's own tables
# (HANDOFF_MODEL=tables). 1.0's views keep the rules they were released with.
HANDOFF_MODEL ?= tables
HANDOFF_MODEL_KEYS = $(if $(filter tables,$(HANDOFF_MODEL)),$(HANDOFF_DIR)/tables.key,\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itp_$(corner).key))
HANDOFF_KEYS = $(HANDOFF_DIR)/handoff.key $(HANDOFF_MODEL_KEYS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc_$(mode).key)
.SECONDARY: $(HANDOFF_KEYS)

$(HANDOFF_DIR)/handoff.key: $(FLOW_DIR)/6_final.odb flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) $(FLOW_CHECKS) flow/handoff.tcl,$(FLOW_OVERRIDES))

$(HANDOFF_DIR)/itp.lef $(HANDOFF_DIR)/itp.v $(HANDOFF_DIR)/itp.spef &: $(HANDOFF_DIR)/handoff.key
	HANDOFF_DIR=$(HANDOFF_DIR) $(FLOW_OPENROAD) -threads $(FLOW_THREADS) -exit -no_init \
	  -log $(FLOW_DIR)/logs/handoff.log flow/handoff.tcl

ifeq ($(HANDOFF_MODEL),tables)
# One pair of models for each corner serves both modes. They are measured
# with the shift mode's constraints and scan_en free.
HANDOFF_SHIFT_SDC = $(subst %,shift,$(HANDOFF_MODE_SDC))
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/itp_$(corner).lib $(HANDOFF_DIR)/itp_$(corner)_min.lib)

$(HANDOFF_DIR)/tables.key: $(HANDOFF_DIR)/itp.spef flow-key-force
	$(call flow_key,$< $(FLOW_DIR)/6_final.odb $(FLOW_SETUP) $(FLOW_CHECKS) flow/timing_model_tables.tcl \
	  flow/timing_model_write.tcl scripts/timing_model_tables $(FLOW_CONSTRAINTS) $(HANDOFF_SHIFT_SDC),$(FLOW_OVERRIDES))

$(HANDOFF_LIBS) &: $(HANDOFF_DIR)/tables.key
	HANDOFF_DIR=$(HANDOFF_DIR) MODEL_SDC=$(HANDOFF_SHIFT_SDC) THREADS=$(FLOW_THREADS) scripts/timing_model_tables
else
$(HANDOFF_DIR)/itp_%.key: $(HANDOFF_DIR)/itp.spef flow-key-force
	$(call flow_key,$< $(FLOW_DIR)/6_final.odb $(FLOW_SETUP) $(FLOW_CHECKS) flow/timing_model.tcl $(FLOW_CONSTRAINTS),$(FLOW_SDC) $(FLOW_OVERRIDES))

# Each corner's session writes its late model and its early model for min
# analysis together.
$(HANDOFF_DIR)/itp_%.lib $(HANDOFF_DIR)/itp_%_min.lib: $(HANDOFF_DIR)/itp_%.key
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* $(FLOW_OPENROAD) -threads $(FLOW_THREADS) -exit -no_init \
	  -log $(FLOW_DIR)/logs/timing_model_$*.log flow/timing_model.tcl
endif

$(HANDOFF_DIR)/itp_%.sdc: $(HANDOFF_DIR)/sdc_%.key
	HANDOFF_DIR=$(HANDOFF_DIR) FLOW_SDC=$(subst %,$*,$(HANDOFF_MODE_SDC)) $(FLOW_OPENROAD) -threads $(FLOW_THREADS) -exit -no_init \
	  -log $(FLOW_DIR)/logs/handoff_$*.log flow/handoff_constraints.tcl

$(HANDOFF_DIR)/sdc_%.key: $(FLOW_DIR)/6_final.odb flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) $(FLOW_CHECKS) flow/handoff_constraints.tcl $(FLOW_CONSTRAINTS),$(FLOW_OVERRIDES))
