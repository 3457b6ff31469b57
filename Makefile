# stage targets live in the fragments below, one per area of the flow
SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
THREADS ?= 4
export THREADS

.PHONY: all
all: place

# a stage depends on the digest of its inputs, which is rewritten only when their
# content changes, so a fresh checkout or a touched file reruns nothing
digest = @mkdir -p $(@D); sha256sum $^ | sha256sum > $@.new; cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.SECONDEXPANSION:

# digests and stage databases are kept, never removed as intermediates
.SECONDARY:

include tb/bench.mk
include formal/model.mk
include flow/synth.mk
include flow/pnr.mk
include flow/checks.mk

# continuous integration: every step runs, and the summary line counts them
CI_OUT := $(BUILD)/ci
CI_STEPS := lock-function link-function forced-bench model-test link-flow link-early port-synth port-early floorplan-check

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-16s %-4s %5d s\n" $$step $$verdict $$(( $$(date +%s) - start )); \
	  [ $$verdict = pass ] || tail -25 $(CI_OUT)/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lock-function:
	signoff run signoff/tl_port.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/port_function

ci-link-function:
	signoff run signoff/tl_link.toml --only lock,design,bench,coverage -j $(THREADS) --out $(CI_OUT)/link_function

# the bench run that forces a level's synchronized reset, which sign-off's bench may not do
ci-forced-bench:
	$(MAKE) --no-print-directory BUILD=$(CI_OUT)/forced bench RUN="$(FORCED_RUNS)"

ci-model-test:
	python3 -m pytest -q tests

ci-link-flow: tl_link-place

ci-link-early: tl_link-place
	signoff run signoff/tl_link.toml --early $(BUILD)/tl_link/place.odb -j $(THREADS) --out $(CI_OUT)/link_early

ci-port-synth: synth-tl_port

ci-port-early: synth-tl_port
	signoff run signoff/tl_port.toml --early $(BUILD)/tl_port/synth.v -j $(THREADS) --out $(CI_OUT)/port_early

ci-floorplan-check: tl_link-place
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_link $(BUILD)/tl_link

# sign-off from a clean checkout: both levels to GDS with the partition's views, the command at
# each level, then the project's own checks; every step runs, and the summary counts them
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_ARGS passes options to both sign-off runs, such as --record
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := link-layout port-layout link-signoff port-signoff flat-timing check-ir check-reset-x \
	check-slvt check-scan check-floorplan check-partition-clocks

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory signoff-$$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-16s %-4s %6d s\n" $$step $$verdict $$(( $$(date +%s) - start )); \
	  [ $$verdict = pass ] || tail -15 $(SIGNOFF_OUT)/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-link-layout: tl_link-gds tl_link-abstract

signoff-port-layout: tl_port-gds

signoff-link-signoff: tl_link-gds
	signoff run signoff/tl_link.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-port-signoff: tl_port-gds tl_link-abstract
	signoff run signoff/tl_port.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-flat-timing: flat-timing

signoff-check-ir: check-ir

signoff-check-reset-x: check-reset-x

signoff-check-slvt:
	$(MAKE) --no-print-directory check-slvt CHECK_STAGE=final

signoff-check-scan:
	$(MAKE) --no-print-directory check-scan CHECK_STAGE=final

signoff-check-partition-clocks: check-partition-clocks

signoff-check-floorplan: tl_link-final tl_port-final
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_link $(PNR_BUILD)/tl_link \
		$(PNR_BUILD)/tl_link/final.odb
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_port $(PNR_BUILD)/tl_port \
		$(PNR_BUILD)/tl_port/final.odb
