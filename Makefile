# Top-level targets of the itp block

SIGNOFF_CONFIG := signoff/itp.toml
THREADS ?= 8

include flow/flow.mk

.PHONY: lint bench mutants function early ci

lint:
	scripts/lint_rtl

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff-mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_place.odb -j $(THREADS) --out build/signoff-early

ci:
	scripts/ci_checks
