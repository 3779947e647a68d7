# 1 GHZ GRADE
# A copy of the tree, built at 1,000 ps by the stages of flow/flow.mk in a
# folder of its own. The grade's settings enter through FLOW_OVERRIDES and its
# constraints through FLOW_SDC, so no key of an 850 MHz stage changes.
GHZ_DIR ?= build/1ghz
GHZ_SOURCE = $(GHZ_DIR)/source
GHZ_TREE = rtl model tb doc tests/unit tests/cases design.json
GHZ_FLOW_DIR = $(GHZ_DIR)/flow
GHZ_HANDOFF_DIR = $(GHZ_DIR)/handoff
GHZ_CONFIG = signoff/itp_1ghz.toml
GHZ_SDC = constraints/1ghz/modes/itp_func.sdc
GHZ_CONSTRAINTS = $(GHZ_SDC) $(wildcard constraints/*.sdc constraints/*/*.sdc constraints/1ghz/*/*.sdc) \
  constraints/itp.pin_order
GHZ_MAKE = $(MAKE) --no-print-directory GHZ_NESTED=1 \
  FLOW_DIR=$(GHZ_FLOW_DIR) FLOW_DESIGN=$(GHZ_DIR)/design.json FLOW_SDC=$(GHZ_SDC) \
  FLOW_OVERRIDES=flow/1ghz.tcl FLOW_FLOORPLAN=1ghz_floorplan FLOW_ECO=1ghz_eco FLOW_CONSTRAINTS="$(GHZ_CONSTRAINTS)" \
  FLOW_VT_TAGS="L R SL" \
  HANDOFF_DIR=$(GHZ_HANDOFF_DIR) HANDOFF_MODE_SDC=constraints/1ghz/modes/itp_%.sdc HANDOFF_MODEL=tables

ifndef GHZ_NESTED

.PHONY: 1ghz-source 1ghz-synth 1ghz-place 1ghz-cts 1ghz-groute 1ghz-route 1ghz-eco 1ghz-gds \
  1ghz-handoff 1ghz 1ghz-function 1ghz-final-checks 1ghz-signoff

1ghz-source: $(GHZ_DIR)/design.json

# COPY
# The grade's run list sets the bench's core period to 1 ns.
$(GHZ_DIR)/source.key: flow-key-force
	$(call flow_key,$(shell find $(GHZ_TREE) -type f | sort) scripts/fold_design scripts/grade_design,)

$(GHZ_DIR)/design.json: $(GHZ_DIR)/source.key
	rm -rf $(GHZ_SOURCE)
	mkdir -p $(GHZ_SOURCE)
	cp -r --parents $(GHZ_TREE) $(GHZ_SOURCE)/
	$(FLOW_PYTHON) scripts/fold_design $(GHZ_SOURCE) > $@.copy
	$(FLOW_PYTHON) scripts/grade_design $@.copy 1.0 $(GHZ_SDC) > $@.new
	@rm -f $@.copy
	@mv -f $@.new $@

# STAGES
# Each target runs the stage of flow/flow.mk with the grade's variables.
GHZ_STAGES = synth place cts groute route eco gds

$(addprefix 1ghz-,$(GHZ_STAGES)): 1ghz-%: 1ghz-source
	$(GHZ_MAKE) $*

1ghz-handoff: 1ghz-gds
	$(GHZ_MAKE) handoff

# The grade from RTL to GDS and its hand-off views.
1ghz: 1ghz-handoff

# SIGN-OFF
1ghz-function: 1ghz-source
	signoff run $(GHZ_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-1ghz-function

1ghz-final-checks: 1ghz-gds
	FLOW_DIR=$(GHZ_FLOW_DIR) FLOW_OVERRIDES=flow/1ghz.tcl FLOW_SDC=$(GHZ_SDC) scripts/final_checks

# Like make signoff: the views, their models against the flat block, the
# abstract's outline and signal pins against the 850 MHz abstract, the whole
# sign-off of the grade's configuration and the project's own checks.
1ghz-signoff: 1ghz
	@status=0; \
	FLOW_DIR=$(GHZ_FLOW_DIR) HANDOFF_DIR=$(GHZ_HANDOFF_DIR) FLOW_OVERRIDES=flow/1ghz.tcl FLOW_SDC=$(GHZ_SDC) \
	  TIMING_MODEL_SDC=$(GHZ_SDC) TIMING_MODEL_SHIFT_SDC=constraints/1ghz/modes/itp_shift.sdc \
	  TIMING_MODEL_WORK=$(GHZ_DIR)/timing_model TIMING_MODEL_RELEASE=2.2 THREADS=$(THREADS) scripts/check_timing_model || status=1; \
	$(call compare_steps,$(GHZ_DIR)/timing_model/steps,handoff/1ghz) \
	scripts/compare_abstract handoff/itp.lef $(GHZ_HANDOFF_DIR)/itp.lef || status=1; \
	signoff run $(GHZ_CONFIG) -j $(THREADS) --out build/signoff-1ghz --record || status=1; \
	FLOW_DIR=$(GHZ_FLOW_DIR) FLOW_OVERRIDES=flow/1ghz.tcl FLOW_SDC=$(GHZ_SDC) scripts/final_checks || status=1; \
	exit $$status

endif
