# Top-level targets of the itp block

SIGNOFF_CONFIG := signoff/itp.toml
THREADS ?= 8

include flow/flow.mk
include flow/1ghz.mk

.PHONY: lint bench mutants function early ci signoff final-checks timing-model-check

lint:
	verilator --lint-only -Wall --top-module itp $(FLOW_RTL) model/sram/*.sv

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff-mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_place.odb -j $(THREADS) --out build/signoff-early

ci:
	scripts/ci_checks

# SIGN-OFF
# Every stage to GDS, the hand-off views, their timing models against the flat
# block, the abstract's outline and signal pins against the committed ones,
# the whole sign-off in both modes and the project's own checks on the final
# views. The views come first, so that sign-off compares the committed ones
# with them. Each part always runs, and the target fails if any does. The
# step tables that the model check measured must be the ones committed beside
# the models, which CI's checks of those models read.
define compare_steps
for corner in SS TT FF; do \
	  if cmp $(1)/itp_steps_$$corner.txt $(2)/itp_steps_$$corner.txt; then \
	    echo "PASS step table $$corner: $(2)/itp_steps_$$corner.txt equals the one measured"; \
	  else \
	    echo "FAIL step table $$corner: $(2)/itp_steps_$$corner.txt differs from $(1)/itp_steps_$$corner.txt"; status=1; \
	  fi; \
	done;
endef

signoff: gds
	@status=0; \
	$(MAKE) handoff || status=1; \
	TIMING_MODEL_RELEASE=1.3 THREADS=$(THREADS) scripts/check_timing_model || status=1; \
	$(call compare_steps,build/timing_model/steps,handoff) \
	scripts/compare_abstract handoff/itp.lef build/handoff/itp.lef || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff --record || status=1; \
	scripts/final_checks || status=1; \
	exit $$status

final-checks: gds
	scripts/final_checks

timing-model-check: handoff
	TIMING_MODEL_RELEASE=1.3 THREADS=$(THREADS) scripts/check_timing_model
