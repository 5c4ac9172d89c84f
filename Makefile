# Illkirch-MTT build and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all test bench lock model signoff own-checks ci-signoff early clean

all: final

# what CI runs on every landing
test: ci-signoff ci-flow early

ci-signoff:
	$(SIGNOFF) run signoff/mtt.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci

bench:
	$(SIGNOFF) run signoff/mtt.toml --only design,bench -j $(THREADS) --out build/signoff/bench

lock:
	$(SIGNOFF) lock

# protocol models, outside CI
model:
	$(MAKE) -C model

include flow/flow.mk
include scripts/checks.mk
include scripts/ir.mk
include scripts/bench_cases.mk

# constraints and taps on the placed design
early: build/mtt/3_1_global.odb
	$(SIGNOFF) run signoff/mtt.toml --early build/mtt/3_1_global.odb -j $(THREADS) --out build/signoff/early

# full rebuild from a clean checkout to GDS and the hand-off views, then the whole sign-off,
# recorded into runs/signoff.csv, and our own checks; every part runs, and any failure fails
# The own checks run beside the sign-off run, and print after it.
signoff: views
	status=0; \
	$(MAKE) --no-print-directory -k -j 4 own-checks > $(MTT_BUILD)/own_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/mtt.toml -D build=$(MTT_BUILD) -j $(THREADS) --record || status=1; \
	wait $$checks || status=1; \
	cat $(MTT_BUILD)/own_checks.log; \
	exit $$status

own-checks: check-scan check-reset check-targets check-bus-plan check-views

clean:
	rm -rf build/*
