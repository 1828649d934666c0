# Salzwedel-SGE hand-off views

# The views are the IR-drop ECO's, the database that the sge_eco level signs off
VIEWS_ODB ?= build/eco/sge_eco.odb
VIEWS_GDS ?= build/eco/sge_eco.gds
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 3
VIEWS_LOGS = $(VIEWS_DIR)/logs

# Typical corner, primary threshold voltage first
TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(abspath $(MACRO_LIBS))

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) \
  VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_ODB=$(VIEWS_ODB) \
  VIEWS_SPEF=$(VIEWS_DIR)/sge.spef

# Run one views session, keeping its log and run time
views_command = mkdir -p $(VIEWS_LOGS); echo "== views $(1)"; start=$$(date +%s); \
  $(VIEWS_ENV) $(2) $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) \
    -log $(VIEWS_LOGS)/$(1).log -exit flow/scripts/$(3).tcl; \
  status=$$?; \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/$(1).time; \
  exit $$status

run_views = $(call when_changed,$(call views_command,$(1),$(2),$(3)),OPENROAD VIEWS_THREADS VIEWS_ENV $(4),$(5))

VIEWS_PHYSICAL = $(addprefix $(VIEWS_DIR)/,sge.v sge_pg.v sge.spef sge_abstract.lef)
VIEWS_MODES = func shift
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sge_$(mode).sdc)
VIEWS_TIMING = $(addprefix $(VIEWS_DIR)/,sge_ss.lib sge_tt.lib sge_ff.lib)
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,sge.gds sge.lef sge.v sge_pg.v sge.spef sge_virus.saif) $(VIEWS_SDC) $(VIEWS_TIMING)

# The virus window's activity comes from the sge level's sign-off run, whose
# benches the sge_eco level shares
VIEWS_SIGNOFF ?= build/signoff/sge

.PHONY: views views-copy views-maps check-lef check-lef-bad

# The text abstracts that are committed, and held to the rebuilt ones by the
# sge_eco level's [[rebuilt]] entries
VIEWS_COMMITTED = views/sge.lef views/sge_ss.lib views/sge_tt.lib views/sge_ff.lib

views-copy: $(addprefix $(VIEWS_DIR)/,sge.lef sge_ss.lib sge_tt.lib sge_ff.lib)
	mkdir -p views
	cp $^ views/

views: $(VIEWS_FILES) check-lef
	@ls -l $(VIEWS_FILES)

# Write the netlists, parasitics and raw abstract
$(VIEWS_PHYSICAL) &: $(VIEWS_ODB) flow/scripts/views_physical.tcl flow/scripts/common.tcl \
    constraints/sge_func.sdc $(MACRO_LIBS) FORCE
	$(call run_views,physical,SGE_SDC=$(CURDIR)/constraints/sge_func.sdc SGE_LIBS='$(strip $(SLOW_LIBS))',views_physical,SLOW_LIBS,$(VIEWS_PHYSICAL))

# Write each mode's interface constraints in a session of its own
$(VIEWS_SDC): $(VIEWS_DIR)/sge_%.sdc: $(VIEWS_ODB) $(VIEWS_DIR)/sge.spef flow/scripts/views_sdc.tcl \
    flow/scripts/common.tcl constraints/sge_%.sdc $(MACRO_LIBS) FORCE
	$(call run_views,sdc_$*,SGE_SDC=$(CURDIR)/constraints/sge_$*.sdc VIEWS_MODE=$* SGE_LIBS='$(strip $(SLOW_LIBS))',views_sdc,SLOW_LIBS)

# Write each corner's timing view in a session of its own
$(VIEWS_DIR)/sge_ss.lib: VIEWS_CORNER = SS
$(VIEWS_DIR)/sge_ss.lib: VIEWS_LIBS = $(SLOW_LIBS)
$(VIEWS_DIR)/sge_tt.lib: VIEWS_CORNER = TT
$(VIEWS_DIR)/sge_tt.lib: VIEWS_LIBS = $(TYPICAL_LIBS)
$(VIEWS_DIR)/sge_ff.lib: VIEWS_CORNER = FF
$(VIEWS_DIR)/sge_ff.lib: VIEWS_LIBS = $(FAST_LIBS)

$(VIEWS_TIMING): $(VIEWS_DIR)/sge_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/sge.spef flow/scripts/views_timing.tcl \
    flow/scripts/common.tcl constraints/sge_views.sdc constraints/sge_func.sdc $(MACRO_LIBS) FORCE
	$(call run_views,timing_$*,SGE_SDC=$(CURDIR)/constraints/sge_views.sdc VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_LIBS='$(strip $(VIEWS_LIBS))',views_timing,VIEWS_CORNER VIEWS_LIBS)

# Give the abstract the L-shaped outline
$(VIEWS_DIR)/sge.lef: $(VIEWS_DIR)/sge_abstract.lef $(VIEWS_ODB) scripts/lef_outline.py $(FLOW_SETTINGS) FORCE
	$(call when_changed,$(OPENROAD) -python -no_init -no_splash -exit scripts/lef_outline.py \
	  --odb $(VIEWS_ODB) --abstract $< --settings $(FLOW_SETTINGS) --out $@,OPENROAD)

# Copy the GDS of the same database
$(VIEWS_DIR)/sge.gds: $(VIEWS_GDS) FORCE
	$(call when_changed,mkdir -p $(VIEWS_DIR) && cp $< $@)

# Hold the abstract to the database's outline, ports and notch
check-lef: $(VIEWS_DIR)/sge.lef
	@$(OPENROAD) -python -no_init -no_splash -exit scripts/check_lef.py \
	  --odb $(VIEWS_ODB) --lef $< --settings $(FLOW_SETTINGS)

# Show that the check rejects a rectangular abstract that blocks the notch
check-lef-bad: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_LOGS)
	@$(OPENROAD) -python -no_init -no_splash -exit scripts/check_lef.py \
	  --odb $(VIEWS_ODB) --lef tests/cases/lef_bad.lef --settings $(FLOW_SETTINGS) \
	  > $(VIEWS_LOGS)/check_lef_bad.log 2>&1 || true
	@cat $(VIEWS_LOGS)/check_lef_bad.log
	@for item in outline 'signal pins' notch; do \
	  grep -q "^FAIL  $$item:" $(VIEWS_LOGS)/check_lef_bad.log \
	    || { echo "check_lef did not find the $$item fault of tests/cases/lef_bad.lef"; exit 1; }; \
	done
	@echo "check_lef rejects tests/cases/lef_bad.lef on its outline, pins and notch, as it must"

# Write the virus window's switching activity as SAIF
$(VIEWS_DIR)/sge_virus.saif: $(VIEWS_SIGNOFF)/activity/activity.tcl $(VIEWS_SIGNOFF)/report.json scripts/activity_saif.py FORCE
	$(call when_changed,mkdir -p $(VIEWS_DIR) && $(PYTHON) scripts/activity_saif.py --activity $< \
	  --window-ns $$($(PYTHON) -c "import json; print(json.load(open('$(VIEWS_SIGNOFF)/report.json'))['figures']['workload_ns'])") \
	  --out $@)

# Drop maps of both rails at the virus load, from the sge_eco level's sign-off
# run of the database that the views come from; make signoff builds them after
# that run
VIEWS_IR ?= build/signoff/sge_eco/ir

views-maps:
	$(MAKE) --no-print-directory eco-ir-maps ECO_MAP_IR=$(VIEWS_IR) ECO_MAP_DIR=$(VIEWS_DIR)/maps
