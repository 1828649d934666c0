# Salzwedel-SGE build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
JOBS ?= 8
export TMPDIR ?= /tmp

.PHONY: all signoff ci ci-steps cases check-cases model-test bench bench-engines mutants coverage bump-map check-bump-map check-bump-map-bad signoff-early check-floorplan clean

all: ci

# Reference model and its cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/sge_cases.py --output tests/cases

check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/sge_cases.py --output build/cases
	for file in build/cases/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	for file in tests/cases/*.hex; do test -e build/cases/$$(basename $$file) || { echo "$$file has no generator"; exit 1; }; done

# Sign-off checks on the sources
bench:
	$(SIGNOFF) run signoff/sge.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

# Bench runs at one and two engines, each built from a copy of the RTL with ENGINES changed
bench-engines:
	$(PYTHON) scripts/bench_engines.py --engines 1 2 --jobs $(JOBS) --work build/bench_engines

mutants:
	$(SIGNOFF) run signoff/sge.toml -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/sge.toml -j $(JOBS) --only coverage --out build/signoff/coverage

-include flow/flow.mk
-include flow/views.mk
-include flow/checks.mk
-include flow/drc_region.mk
-include flow/eco.mk

# Bump map and the sign-off feed points
BUMP_ODB ?= build/flow/sge/3_pdn.odb
BUMP_MAP = openroad -python -no_init -exit scripts/bump_map.py --odb $(BUMP_ODB)

bump-map: $(BUMP_ODB)
	$(BUMP_MAP) --settings flow/floorplan.yaml --write signoff/sge_bumps.toml

check-bump-map: $(BUMP_ODB)
	$(BUMP_MAP) --settings flow/floorplan.yaml --check signoff/sge_bumps.toml

# Show that the check rejects bumps off the strap columns
check-bump-map-bad: $(BUMP_ODB)
	! $(BUMP_MAP) --settings tests/cases/bump_map_bad.yaml > build/bump_map_bad.log 2>&1
	grep 'FAIL  straps under pads' build/bump_map_bad.log

# Whole sign-off of the two levels, the hand-off views, then the project's own checks
# The sge level judges the routed database; the IR-drop ECO then reads that
# run's drop and writes the sge_eco database, from which the views are built
# before the sge_eco level judges it (its [[rebuilt]] entries compare them).
# Every step runs even when an earlier one fails, and the target fails if any did.
# The own checks read the IR-drop ECO's database, which is the one handed off.
# The floorplan check cannot read an earlier one, because the clock-tree stage
# stitches the chains again and rewrites the chain file that it checks.
SIGNOFF_OWN_CHECKS = check-floorplan check-floorplan-bad check-bump-map check-bump-map-bad \
  $(CHECK_STEPS) check-lef check-lef-bad check-ir-target check-ir-target-bad drc-region-bad

# SIGNOFF_SGE_FLAGS and SIGNOFF_ECO_FLAGS pass options to the two runs, for
# example --record, and --release for the ECO level. Each step prints the time
# at which it starts.
SIGNOFF_SGE_FLAGS ?=
SIGNOFF_ECO_FLAGS ?=

signoff: $(FLOW_RESULTS)/final.gds
	@start=$$(date +%s); status=0; \
	echo "$$(date -u +%T) signoff run sge"; \
	$(SIGNOFF) run signoff/sge.toml -j $(JOBS) $(SIGNOFF_SGE_FLAGS) --out build/signoff/sge || status=1; \
	echo "$$(date -u +%T) eco"; \
	$(MAKE) --no-print-directory eco || status=1; \
	echo "$$(date -u +%T) views"; \
	$(MAKE) --no-print-directory views || status=1; \
	echo "$$(date -u +%T) signoff run sge_eco"; \
	$(SIGNOFF) run signoff/sge_eco.toml -j $(JOBS) $(SIGNOFF_ECO_FLAGS) --out build/signoff/sge_eco || status=1; \
	$(MAKE) --no-print-directory views-maps || status=1; \
	echo "$$(date -u +%T) own checks"; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory CHECK_ODB=$(ECO_ODB) CHECKS_ODB=$(ECO_ODB) $$check || { echo "$$check failed"; status=1; }; \
	done; \
	echo "$$(date -u +%T) signoff: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# Continuous integration, one step a target
# The own checks run on the placed database here, because CI builds no clock tree.
CI_CHECK_ODB = CHECKS_ODB=$(FLOW_RESULTS)/6_detail_place.odb VIEWS_ODB=$(FLOW_RESULTS)/6_detail_place.odb
CI_STEPS = model-test check-cases bench bench-engines mutants coverage detail_place check-floorplan check-floorplan-bad \
  check-bump-map check-bump-map-bad signoff-early ci-check-utilization ci-check-slvt ci-check-reset-x ci-check-scan-shift \
  ci-check-lef-bad

ci-check-%:
	$(MAKE) --no-print-directory $(CI_CHECK_ODB) check-$* check-$*-bad

ci-check-lef-bad:
	$(MAKE) --no-print-directory $(CI_CHECK_ODB) check-lef-bad

ci-steps:
	@echo $(CI_STEPS)

ci:
	bash .ci/run

clean:
	rm -rf build/*
