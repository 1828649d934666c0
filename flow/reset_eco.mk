# Salzwedel-SGE functional ECO level sge_reset_eco
# Not included by the Makefile: release 1.2 is laid out by a new run of the
# flow. This stage and its patches in eco/ run at commit 36547de.

RESET_ECO_DIR ?= build/reset_eco
RESET_ECO_SRC = $(RESET_ECO_DIR)/src
RESET_ECO_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: reset-eco-src

# Apply the patches to a copy of the released sources
# The copy holds the RTL, the bench and the design description. The patched
# design description names the copy's files, so the sge_reset_eco level reads
# the patched sources and the released ones stay as they are.
$(RESET_ECO_SRC)/design.json: design.json $(wildcard rtl/*.sv) tb/sge_tb.sv $(RESET_ECO_PATCHES)
	rm -rf $(RESET_ECO_SRC)
	mkdir -p $(RESET_ECO_SRC)
	cp -r rtl tb design.json $(RESET_ECO_SRC)/
	for patch in $(RESET_ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(RESET_ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(RESET_ECO_SRC)/rtl/#' -e 's#"tb/#"$(RESET_ECO_SRC)/tb/#' $(RESET_ECO_SRC)/design.json

reset-eco-src: $(RESET_ECO_SRC)/design.json

# Run the patched bench on the released RTL, where +test=clock_ratio must fail
# The copy takes the bench patch alone. The target passes when that run, and
# no other, fails, whatever verdict the pending list gives the level.
RESET_ECO_RELEASED = $(RESET_ECO_DIR)/released

.PHONY: reset-eco-released-bench

reset-eco-released-bench: design.json $(wildcard rtl/*.sv) tb/sge_tb.sv eco/tb.patch
	rm -rf $(RESET_ECO_RELEASED)
	mkdir -p $(RESET_ECO_RELEASED)
	cp -r rtl tb design.json $(RESET_ECO_RELEASED)/
	patch -d $(RESET_ECO_RELEASED) -p1 --no-backup-if-mismatch < eco/tb.patch
	sed -i -e 's#"rtl/#"$(RESET_ECO_RELEASED)/rtl/#' -e 's#"tb/#"$(RESET_ECO_RELEASED)/tb/#' $(RESET_ECO_RELEASED)/design.json
	$(SIGNOFF) run signoff/sge_reset_eco.toml -D source=$(RESET_ECO_RELEASED) -j $(JOBS) --only lock,design,bench \
	  --out build/signoff/reset_eco_released_bench > $(RESET_ECO_DIR)/released_bench.log 2>&1; \
	  echo "signoff exit $$?" >> $(RESET_ECO_DIR)/released_bench.log
	cat $(RESET_ECO_DIR)/released_bench.log
	grep -Eq '^(FAIL|OPEN)  bench' $(RESET_ECO_DIR)/released_bench.log
	grep -h '^BENCH FAIL' build/signoff/reset_eco_released_bench/bench/run.test=clock_ratio.log
	for log in build/signoff/reset_eco_released_bench/bench/run.test=*.log; do \
	  case $$log in *clock_ratio*) continue;; esac; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || { echo "$$log did not pass on the released RTL"; exit 1; }; \
	done

# Synthesise the patched copy with the flow's settings
RESET_ECO_RTL = $(RESET_ECO_SRC)/rtl/sge_pkg.sv \
  $(filter-out %/sge_pkg.sv,$(sort $(patsubst rtl/%,$(RESET_ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))))
RESET_ECO_ORFS_WORK = $(abspath $(RESET_ECO_DIR)/orfs)
RESET_ECO_SYNTH = $(RESET_ECO_DIR)/1_synth.v
RESET_ECO_LOGS = $(RESET_ECO_DIR)/logs
RESET_ECO_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk SGE_BUILD=$(abspath $(FLOW_DIR)) \
  WORK_HOME=$(RESET_ECO_ORFS_WORK) NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  'SGE_RTL=$(abspath $(RESET_ECO_RTL))'

reset_eco_synth_command = mkdir -p $(RESET_ECO_LOGS); echo "== reset_eco_synth"; start=$$(date +%s); \
  $(RESET_ECO_ORFS) clean_synth >/dev/null && $(RESET_ECO_ORFS) synth && \
  cp $(RESET_ECO_ORFS_WORK)/results/asap7/sge/base/1_2_yosys.v $(RESET_ECO_SYNTH); \
  status=$$?; \
  echo "reset_eco_synth: $$(( $$(date +%s) - start )) s" | tee $(RESET_ECO_LOGS)/synth.time; \
  exit $$status

.PHONY: reset-eco-synth reset-eco-cones

$(RESET_ECO_RTL) $(RESET_ECO_SRC)/tb/sge_tb.sv: $(RESET_ECO_SRC)/design.json

$(RESET_ECO_SYNTH): $(RESET_ECO_RTL) constraints/sge_func.sdc flow/config.mk $(MACRO_LIBS) FORCE
	$(call when_changed,$(reset_eco_synth_command),FLOW_HOME FLOW_THREADS FLOW_DONT_USE RESET_ECO_RTL)

reset-eco-synth: $(RESET_ECO_SYNTH)

# Compare the patched copy's synthesis with the released one's
# The start is the sge_eco level's database, whose nets the new cones may read.
RESET_ECO_START ?= $(ECO_ODB)
RESET_ECO_CONES = $(RESET_ECO_DIR)/cones.json
RESET_ECO_NETS = $(RESET_ECO_DIR)/start_nets.txt
RESET_ECO_CELL_LIBS = $(filter %.gz,$(SLOW_LIBS))

$(RESET_ECO_NETS): $(RESET_ECO_START) scripts/list_nets.py FORCE
	$(call when_changed,mkdir -p $(RESET_ECO_DIR) && $(OPENROAD) -no_init -no_splash -python -exit scripts/list_nets.py \
	  --odb $(RESET_ECO_START) --out $@)

$(RESET_ECO_CONES): $(RESET_ECO_SYNTH) $(FLOW_RESULTS)/1_synth.v $(RESET_ECO_NETS) scripts/eco_cones.py FORCE
	$(call when_changed,$(PYTHON) scripts/eco_cones.py --old $(FLOW_RESULTS)/1_synth.v --new $(RESET_ECO_SYNTH) \
	  --nets $(RESET_ECO_NETS) --liberty $(RESET_ECO_CELL_LIBS) --out $@ > $(RESET_ECO_DIR)/cones.log; status=$$?; cat $(RESET_ECO_DIR)/cones.log; exit $$status)

reset-eco-cones: $(RESET_ECO_CONES)

# Inputs of the functional ECO
# The start is the sge_eco level's database, timed on that level's sign-off
# parasitics. The chains are the clock tree stage's, which the IR-drop ECO
# leaves as they are.
RESET_ECO_THREADS ?= 4
RESET_ECO_SIGNOFF ?= build/signoff/sge_eco
RESET_ECO_SPEF = $(RESET_ECO_SIGNOFF)/parasitics/SS.spef $(RESET_ECO_SIGNOFF)/parasitics/FF.spef
RESET_ECO_POWER = $(RESET_ECO_SIGNOFF)/power/instances.tsv
RESET_ECO_START_GDS ?= $(ECO_GDS)
RESET_ECO_START_DEF ?= $(ECO_DEF)
RESET_ECO_REPORTS = $(RESET_ECO_DIR)/reports
RESET_ECO_STAGE = $(RESET_ECO_DIR)/stage
RESET_ECO_IR = $(RESET_ECO_DIR)/ir

# Outputs
RESET_ECO_ODB = $(RESET_ECO_DIR)/sge_reset_eco.odb
RESET_ECO_DEF = $(RESET_ECO_DIR)/sge_reset_eco.def
RESET_ECO_GDS = $(RESET_ECO_DIR)/sge_reset_eco.gds
RESET_ECO_CHAIN_FILE = $(RESET_ECO_STAGE)/scan_chains.json

RESET_ECO_ENV = $(FLOW_ENV) SGE_FAST_LIBS='$(strip $(FAST_LIBS))' \
  RESET_ECO_IN=$(abspath $(RESET_ECO_START)) \
  RESET_ECO_START_DEF=$(abspath $(RESET_ECO_START_DEF)) \
  RESET_ECO_SPEF='$(abspath $(RESET_ECO_SPEF))' \
  RESET_ECO_CONES=$(abspath $(RESET_ECO_CONES)) \
  RESET_ECO_CHAINS=$(abspath $(FLOW_RESULTS)/scan_chains.json) \
  RESET_ECO_DIR=$(abspath $(RESET_ECO_STAGE)) \
  RESET_ECO_REPORTS=$(abspath $(RESET_ECO_REPORTS)) \
  ECO_PYTHON=$(PYTHON) \
  ECO_GDS_TECHNOLOGY=$(ASAP7_PLATFORM)/KLayout/asap7.lyt \
  ECO_GDS_LEFS='$(GDS_LEFS)' \
  ECO_GDS_CELLS='$(GDS_CELLS)' \
  ECO_REFERENCE_GDS=$(abspath $(RESET_ECO_START_GDS)) \
  ECO_DRC=$(abspath $(RESET_ECO_STAGE)/drc_region) \
  ECO_DRC_MARGIN=$(DRC_MARGIN) \
  ECO_DRC_JOBS=$(ECO_DRC_JOBS)

# Hold the drop with the IR-drop ECO's own stage
# It reads the drop that the functional ECO's database gives with the sge_eco
# run's instance power, and the functional ECO's extraction for both corners.
# Where no place is over the design target it changes nothing but the fill.
RESET_ECO_IR_ENV = $(FLOW_ENV) SGE_FAST_LIBS='$(strip $(FAST_LIBS))' \
  ECO_IR_IN=$(abspath $(RESET_ECO_STAGE))/sge_reset_eco.odb \
  ECO_IR_DROP=$(abspath $(RESET_ECO_STAGE))/ir \
  ECO_SPEF='$(abspath $(RESET_ECO_STAGE))/sge_reset_eco.spef $(abspath $(RESET_ECO_STAGE))/sge_reset_eco.spef' \
  ECO_LIMITS=$(abspath signoff/sge_reset_eco.limits.toml) \
  ECO_POWER=$(abspath $(RESET_ECO_POWER)) \
  ECO_BUMPS=$(abspath $(ECO_BUMPS)) \
  ECO_SUPPLY_LOG=$(abspath $(RESET_ECO_SIGNOFF))/ir/VDD.log \
  ECO_IR_TARGET_PCT=$(ECO_IR_TARGET_PCT) \
  ECO_IR_GUARD_PCT=$(ECO_IR_GUARD_PCT) \
  ECO_IR_PASSES=$(ECO_IR_PASSES) \
  ECO_DIR=$(abspath $(RESET_ECO_IR)) \
  ECO_REPORTS=$(abspath $(RESET_ECO_IR))/reports \
  ECO_PYTHON=$(PYTHON) \
  ECO_GDS_TECHNOLOGY=$(ASAP7_PLATFORM)/KLayout/asap7.lyt \
  ECO_GDS_LEFS='$(GDS_LEFS)' \
  ECO_GDS_CELLS='$(GDS_CELLS)' \
  ECO_REFERENCE_GDS=$(abspath $(RESET_ECO_STAGE))/sge_reset_eco.gds \
  ECO_DRC=$(abspath $(RESET_ECO_IR))/drc_region \
  ECO_DRC_MARGIN=$(DRC_MARGIN) \
  ECO_DRC_JOBS=$(ECO_DRC_JOBS)

# Run the functional ECO, analyse its drop, then run the IR-drop ECO on it
# Each step keeps its log and run time.
reset_eco_command = mkdir -p $(RESET_ECO_LOGS) $(RESET_ECO_REPORTS); \
  echo "== reset_eco"; start=$$(date +%s); \
  $(RESET_ECO_ENV) $(OPENROAD) -no_init -no_splash -threads $(RESET_ECO_THREADS) \
    -log $(RESET_ECO_LOGS)/eco_reset.log -exit flow/scripts/eco_reset.tcl || exit 1; \
  echo "reset_eco: $$(( $$(date +%s) - start )) s" | tee $(RESET_ECO_LOGS)/eco_reset.time; \
  echo "== reset_eco_drop"; start=$$(date +%s); \
  $(RESET_ECO_IR_ENV) $(OPENROAD) -no_init -no_splash -threads 2 \
    -log $(RESET_ECO_LOGS)/eco_reset_drop.log -exit flow/scripts/eco_reset_drop.tcl || exit 1; \
  echo "reset_eco_drop: $$(( $$(date +%s) - start )) s" | tee $(RESET_ECO_LOGS)/eco_reset_drop.time; \
  echo "== reset_eco_ir"; start=$$(date +%s); \
  mkdir -p $(RESET_ECO_IR)/reports; \
  $(RESET_ECO_IR_ENV) $(OPENROAD) -no_init -no_splash -threads $(RESET_ECO_THREADS) \
    -log $(RESET_ECO_LOGS)/eco_ir.log -exit flow/scripts/eco_ir.tcl || exit 1; \
  echo "reset_eco_ir: $$(( $$(date +%s) - start )) s" | tee $(RESET_ECO_LOGS)/eco_ir.time; \
  cp $(RESET_ECO_IR)/sge_eco.odb $(RESET_ECO_ODB) && cp $(RESET_ECO_IR)/sge_eco.def $(RESET_ECO_DEF)

RESET_ECO_SCRIPTS = $(addprefix flow/scripts/,eco_reset.tcl eco_reset_drop.tcl eco_ir.tcl eco_ir_steps.tcl \
  eco_ir_drop.tcl eco_drc_markers.tcl eco_common.tcl eco_markers.tcl closure.tcl gds.py) \
  scripts/ir_hotspots.py scripts/drc_region.py scripts/rerouted_nets.py scripts/def_patches.py \
  flow/scripts/eco_reset_round.tcl flow/scripts/eco_reset_hold.tcl

.PHONY: reset-eco reset-eco-stage

$(RESET_ECO_ODB) $(RESET_ECO_DEF) &: $(RESET_ECO_START) $(RESET_ECO_START_GDS) $(RESET_ECO_START_DEF) $(RESET_ECO_CONES) $(FLOW_RESULTS)/scan_chains.json \
    $(RESET_ECO_SPEF) $(RESET_ECO_POWER) signoff/sge_reset_eco.limits.toml $(ECO_BUMPS) \
    $(RESET_ECO_SCRIPTS) $(FLOW_COMMON) FORCE
	$(call when_changed,$(reset_eco_command),OPENROAD RESET_ECO_THREADS RESET_ECO_ENV RESET_ECO_IR_ENV \
	  ECO_IR_TARGET_PCT ECO_IR_GUARD_PCT ECO_IR_PASSES,$(RESET_ECO_ODB) $(RESET_ECO_DEF))

# Stream the final GDS and check the regions of both steps against the start
$(RESET_ECO_GDS): $(RESET_ECO_DEF) flow/scripts/gds.py FORCE
	$(call when_changed,$(call gds_command,$(RESET_ECO_LOGS),reset_eco_gds),GDS_LEFS GDS_CELLS)

reset-eco: $(RESET_ECO_GDS)

# Sign-off checks of the patched copy's sources
.PHONY: reset-eco-bench reset-eco-mutants reset-eco-coverage reset-eco-early

reset-eco-bench: $(RESET_ECO_SRC)/design.json
	$(SIGNOFF) run signoff/sge_reset_eco.toml -j $(JOBS) --only lock,design,bench --out build/signoff/reset_eco_bench

reset-eco-mutants: $(RESET_ECO_SRC)/design.json
	$(SIGNOFF) run signoff/sge_reset_eco.toml -j $(JOBS) --only mutants --out build/signoff/reset_eco_mutants

reset-eco-coverage: $(RESET_ECO_SRC)/design.json
	$(SIGNOFF) run signoff/sge_reset_eco.toml -j $(JOBS) --only coverage --out build/signoff/reset_eco_coverage

# Constraints of the level on the patched copy's synthesis, which CI does not place
reset-eco-early: $(RESET_ECO_SYNTH)
	$(SIGNOFF) run signoff/sge_reset_eco.toml --early $(RESET_ECO_SYNTH) --out build/signoff/reset_eco_early

# Hand-off views of the level, built as make views builds those of sge_eco
.PHONY: reset-eco-views reset-eco-views-copy reset-eco-checks

RESET_ECO_VIEWS = VIEWS_ODB=$(RESET_ECO_ODB) VIEWS_GDS=$(RESET_ECO_GDS) VIEWS_DIR=$(RESET_ECO_DIR)/views

reset-eco-views: $(RESET_ECO_GDS)
	$(MAKE) --no-print-directory $(RESET_ECO_VIEWS) views

reset-eco-views-copy:
	$(MAKE) --no-print-directory $(RESET_ECO_VIEWS) views-copy

# The own checks on the level's database, with its own chains
RESET_ECO_CHECKS = CHECK_ODB=$(RESET_ECO_ODB) CHECKS_ODB=$(RESET_ECO_ODB) CHECKS_DIR=$(RESET_ECO_DIR)/checks \
  SCAN_CHAINS=$(RESET_ECO_CHAIN_FILE)
RESET_ECO_CHECK_STEPS = check-utilization check-slvt check-clocks check-clocks-bad check-reset-x check-reset-x-bad \
  check-scan-shift check-scan-shift-bad

reset-eco-check-ir-target:
	@$(PYTHON) scripts/check_ir_target.py --ir build/signoff/sge_reset_eco/ir --level sge_reset_eco \
	  --target-pct $(ECO_IR_TARGET_PCT)

reset-eco-checks: $(RESET_ECO_ODB)
	@status=0; \
	for check in $(RESET_ECO_CHECK_STEPS); do \
	  $(MAKE) --no-print-directory $(RESET_ECO_CHECKS) $$check || { echo "$$check failed on $(RESET_ECO_ODB)"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory reset-eco-check-ir-target || { echo "reset-eco-check-ir-target failed"; status=1; }; \
	exit $$status

# Check that the patch reader finds the patches of a small DEF, and that it
# stops on a patch whose layer it cannot tell
.PHONY: check-def-patches

check-def-patches:
	@mkdir -p $(RESET_ECO_DIR)
	$(PYTHON) scripts/def_patches.py --def tests/cases/def_patches.def --out $(RESET_ECO_DIR)/def_patches.txt
	printf 'a M2 4900 950 5100 1050\nb M3 1964 1960 2036 2040\n' | cmp - $(RESET_ECO_DIR)/def_patches.txt
	! $(PYTHON) scripts/def_patches.py --def tests/cases/def_patches_bad.def --out $(RESET_ECO_DIR)/def_patches_bad.txt \
	  2> $(RESET_ECO_DIR)/def_patches_bad.log
	grep -q 'RECT after a via' $(RESET_ECO_DIR)/def_patches_bad.log
	@echo "def_patches reads tests/cases/def_patches.def and stops on tests/cases/def_patches_bad.def, as it must"
