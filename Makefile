# Field mapper

.DEFAULT_GOAL := help

include model/model.mk
include tests/unit/unit.mk
include tb/bench.mk
include flow/Makefile
include scripts/checks.mk
include tests/scan/scan.mk
include tests/formal/formal.mk

.PHONY: help test signoff

help:
	@echo "make test       model self-test, case check, proofs, unit benches and the top-level bench"
	@echo "make place      synthesis, floorplan, power grid and placement of the block"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make finish     the block through routing to the final database and GDS"
	@echo "make views      the hand-off views: LEF, Liberty by corner, netlist, SPEF, SDC, pin order"
	@echo "make signoff    the block from its sources to GDS, the sign-off run and the project's own checks"
	@echo "                GRADE=1g2 builds and signs off the 1.2 GHz grade in a build folder of its own"

# Tests of the README
test: test-model check-cases formal unit bench

# Sign-off of the block from its sources
# Every step runs even when an earlier one fails, and the target fails at the end if any did. Each timing view and
# check keeps its thread count, so the run repeats exactly.
SIGNOFF_OUT ?= build/signoff/$(GRADE_NAME)

signoff: finish views
	@failed=""; \
	for target in routed-checks scan-shift scan-xstate; do \
	  echo "signoff: make $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "signoff: signoff run"; \
	signoff run signoff/$(GRADE_NAME).toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
