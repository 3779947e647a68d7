# RELEASE 1.1: FOLD OF THE UPPER ADDRESS BITS
# The fold is an ECO on the final database of 1.0. Its RTL, model, bench and
# specification changes are patches in eco/fold, applied to a copy of the
# tree, and the copy is synthesized for equivalence only.
FOLD_DIR ?= build/fold
FOLD_SOURCE = $(FOLD_DIR)/source
FOLD_TREE = rtl model tb doc tests/unit tests/cases design.json
FOLD_PATCHES = $(sort $(wildcard eco/fold/*.patch))
FOLD_FLOW_DIR = $(FOLD_DIR)/flow
FOLD_HANDOFF_DIR = $(FOLD_DIR)/handoff
FOLD_CONFIG = signoff/itp_fold.toml
FOLD_SCRIPTS = flow/fold_eco.tcl flow/fold_edit.tcl flow/eco_measure.tcl flow/eco_markers.tcl \
  flow/eco_repair.tcl flow/eco_route.tcl

# Sub-makes for the copy's synthesis and for the views set FOLD_NESTED, so
# that the rules below never shadow the 1.0 rules that they run.
ifndef FOLD_NESTED

.PHONY: fold-source fold-synth fold fold-gds fold-handoff fold-function fold-signoff fold-final-checks

fold-source: $(FOLD_DIR)/design.json
fold-synth: $(FOLD_DIR)/synth/1_synth.v
fold: $(FOLD_FLOW_DIR)/6_final.odb
fold-gds: $(FOLD_FLOW_DIR)/6_final.gds

# PATCHED COPY
$(FOLD_DIR)/source.key: flow-key-force
	$(call flow_key,$(FOLD_PATCHES) $(shell find $(FOLD_TREE) -type f | sort) scripts/fold_design,)

$(FOLD_DIR)/design.json: $(FOLD_DIR)/source.key
	@test -n "$(FOLD_PATCHES)" || { echo "no patches in eco/fold"; exit 1; }
	rm -rf $(FOLD_SOURCE)
	mkdir -p $(FOLD_SOURCE)
	cp -r --parents $(FOLD_TREE) $(FOLD_SOURCE)/
	for patch in $(FOLD_PATCHES); do \
	  patch -d $(FOLD_SOURCE) -p1 -s --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(FLOW_PYTHON) scripts/fold_design $(FOLD_SOURCE) > $@

# The copy's synthesis runs the 1.0 synthesis stage in a folder of its own.
$(FOLD_DIR)/synth/1_synth.v: $(FOLD_DIR)/design.json flow-key-force
	$(MAKE) --no-print-directory FOLD_NESTED=1 FLOW_DIR=$(FOLD_DIR)/synth FLOW_DESIGN=$(FOLD_DIR)/design.json $@

# ECO STAGE
$(FOLD_FLOW_DIR)/6_3_eco.key: $(FLOW_DIR)/6_final.odb flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) $(FLOW_CHECKS) $(FOLD_SCRIPTS) $(FLOW_CONSTRAINTS),$(FLOW_SDC) $(FLOW_OVERRIDES))

$(FOLD_FLOW_DIR)/6_3_eco.odb: $(FOLD_FLOW_DIR)/6_3_eco.key
	FLOW_DIR=$(FOLD_FLOW_DIR) ECO_START=$(FLOW_DIR)/6_final.odb $(FLOW_OPENROAD) -threads $(FLOW_THREADS) \
	  -exit -no_init -log $(FOLD_FLOW_DIR)/logs/7_fold_eco.log flow/fold_eco.tcl

$(FOLD_FLOW_DIR)/6_final.key: $(FOLD_FLOW_DIR)/6_3_eco.odb flow-key-force
	$(call flow_key,$< $(FLOW_SETUP) $(FLOW_CHECKS) flow/final.tcl,$(FLOW_OVERRIDES))

$(FOLD_FLOW_DIR)/6_final.odb: $(FOLD_FLOW_DIR)/6_final.key
	FLOW_DIR=$(FOLD_FLOW_DIR) $(FLOW_OPENROAD) -threads $(FLOW_THREADS) -exit -no_init \
	  -log $(FOLD_FLOW_DIR)/logs/7_final.log flow/final.tcl

$(FOLD_FLOW_DIR)/6_final.gds: $(FOLD_FLOW_DIR)/6_final.odb
	$(call gds_stream,$(FOLD_FLOW_DIR))

# HAND-OFF VIEWS
# The 1.0 rules write the views from this stage's database. Its database is
# marked old, so that they never reach back into the 1.0 stages.
fold-handoff: $(FOLD_FLOW_DIR)/6_final.gds
	$(MAKE) --no-print-directory FOLD_NESTED=1 -o $(FOLD_FLOW_DIR)/6_final.odb -o $(FOLD_FLOW_DIR)/6_final.gds \
	  FLOW_DIR=$(FOLD_FLOW_DIR) HANDOFF_DIR=$(FOLD_HANDOFF_DIR) HANDOFF_MODEL=tables handoff

# SIGN-OFF
fold-function: fold-source
	signoff run $(FOLD_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-fold-function

fold-final-checks: fold-gds
	FLOW_DIR=$(FOLD_FLOW_DIR) CHECK_FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb scripts/final_checks

# Like make signoff for 1.0: the views, their models against the flat block,
# the whole sign-off of the ECO's configuration and the project's own checks.
fold-signoff: fold-gds fold-synth
	@status=0; \
	$(MAKE) --no-print-directory fold-handoff || status=1; \
	FLOW_DIR=$(FOLD_FLOW_DIR) HANDOFF_DIR=$(FOLD_HANDOFF_DIR) TIMING_MODEL_WORK=$(FOLD_DIR)/timing_model \
	  TIMING_MODEL_RELEASE=1.2 THREADS=$(THREADS) scripts/check_timing_model || status=1; \
	$(call compare_steps,$(FOLD_DIR)/timing_model/steps,handoff/1.2) \
	signoff run $(FOLD_CONFIG) -j $(THREADS) --out build/signoff-fold --record || status=1; \
	FLOW_DIR=$(FOLD_FLOW_DIR) CHECK_FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb scripts/final_checks || status=1; \
	exit $$status

endif
