# Salzwedel-SGE implementation through detailed placement

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
# Every stage runs at this thread count, because the router's result depends
# on it and a rebuild must repeat the recorded run. Detailed routing has a
# count of its own, because at 8 threads its second iteration ran at half the
# speed of 14 on this machine.
FLOW_THREADS ?= 8
DETAIL_ROUTE_THREADS ?= 14
FLOW_DIR ?= build/flow
FLOW_SETTINGS ?= flow/floorplan.yaml
FLOW_RESULTS = $(FLOW_DIR)/sge
FLOW_LOGS = $(FLOW_RESULTS)/logs
FLOW_RTL ?= $(wildcard rtl/*.sv)

# Synthesis in OpenROAD-flow-scripts
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list is given on make's command line.
ORFS_WORK = $(abspath $(FLOW_DIR)/orfs)
SYNTH_ODB = $(ORFS_WORK)/results/asap7/sge/base/1_synth.odb
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk SGE_BUILD=$(abspath $(FLOW_DIR)) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)'

# Memory Liberty without internal power or leakage
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_MACROS = fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(FLOW_MACROS),$(FLOW_DIR)/lib/$(macro).lib)

# Slow corner for the OpenROAD stages, primary threshold voltage first
SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(abspath $(MACRO_LIBS))

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) \
  SGE_SETTINGS=$(abspath $(FLOW_SETTINGS)) \
  SGE_SDC=$(CURDIR)/constraints/sge_func.sdc \
  SGE_SYNTH_ODB=$(SYNTH_ODB) \
  SGE_RESULTS=$(abspath $(FLOW_RESULTS)) \
  SGE_LIBS='$(strip $(SLOW_LIBS))' \
  SGE_DONT_USE='$(FLOW_DONT_USE)'

# Rerun a recipe only when its inputs change
# The recipe $(1) runs when an output is missing, or when a prerequisite or one
# of the make variables named in $(2) hashes differently from the stamp beside
# the first output ($(3), or else the target). The stamp is written after the
# recipe succeeds. Dates are never compared, and FORCE hands every stamped
# target to the check.
STAMP = $(PYTHON) scripts/stamp.py
stamp_arguments = $(addprefix --output ,$(or $(2),$@)) $(filter-out FORCE,$^) \
  $(foreach name,$(1),"--value=$(name)=$($(name))")

define when_changed
	@$(STAMP) check $(call stamp_arguments,$(2),$(3)) || { \
	  rm -f $(firstword $(or $(3),$@)).inputs; \
	  ( $(1) ) && $(STAMP) write $(call stamp_arguments,$(2),$(3)); }
endef

.PHONY: FORCE
FORCE:

# Run one stage, keeping its log and run time
stage_command = mkdir -p $(FLOW_LOGS); echo "== $(1)"; start=$$(date +%s); \
  $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -threads $(or $(3),$(FLOW_THREADS)) \
    -log $(FLOW_LOGS)/$(1).log -exit flow/scripts/$(2).tcl; \
  status=$$?; \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time; \
  exit $$status

run_stage = $(call when_changed,$(call stage_command,$(1),$(2)),OPENROAD FLOW_THREADS FLOW_ENV)

FLOW_COMMON = flow/scripts/common.tcl $(FLOW_SETTINGS) constraints/sge_func.sdc $(MACRO_LIBS)

.PHONY: synth floorplan pdn scan global_place detail_place check-floorplan check-floorplan-bad signoff-early

synth: $(SYNTH_ODB)
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
pdn: $(FLOW_RESULTS)/3_pdn.odb
scan: $(FLOW_RESULTS)/4_scan.odb
global_place: $(FLOW_RESULTS)/5_global_place.odb
detail_place: $(FLOW_RESULTS)/6_detail_place.odb

$(FLOW_DIR)/lib/%.lib: $(ASAP7_LIB)/%.lib flow/macro_liberty.py FORCE
	$(call when_changed,$(PYTHON) flow/macro_liberty.py --out $(FLOW_DIR)/lib $<)

synth_command = mkdir -p $(FLOW_LOGS); echo "== 1_synth"; start=$$(date +%s); \
  $(ORFS) clean_synth >/dev/null && $(ORFS) synth && \
  cp $(ORFS_WORK)/results/asap7/sge/base/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v; \
  status=$$?; \
  echo "1_synth: $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/1_synth.time; \
  exit $$status

$(SYNTH_ODB): $(FLOW_RTL) constraints/sge_func.sdc flow/config.mk $(MACRO_LIBS) FORCE
	$(call when_changed,$(synth_command),FLOW_HOME FLOW_THREADS FLOW_DONT_USE,$(SYNTH_ODB) $(FLOW_RESULTS)/1_synth.v)

$(FLOW_RESULTS)/2_floorplan.odb: $(SYNTH_ODB) flow/scripts/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,2_floorplan,floorplan)

$(FLOW_RESULTS)/3_pdn.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scripts/pdn.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,3_pdn,pdn)

$(FLOW_RESULTS)/4_scan.odb: $(FLOW_RESULTS)/3_pdn.odb flow/scripts/scan.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,4_scan,scan)

$(FLOW_RESULTS)/5_global_place.odb: $(FLOW_RESULTS)/4_scan.odb flow/scripts/global_place.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,5_global_place,global_place)

$(FLOW_RESULTS)/6_detail_place.odb: $(FLOW_RESULTS)/5_global_place.odb flow/scripts/detail_place.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,6_detail_place,detail_place)

# Hold the placed design to the floorplan and scan targets
CHECK_ODB ?= $(FLOW_RESULTS)/6_detail_place.odb
check-floorplan: $(CHECK_ODB)
	@$(FLOW_ENV) $(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py \
	  --odb $(CHECK_ODB) --settings $(FLOW_SETTINGS) --chains $(FLOW_RESULTS)/scan_chains.json

# Show that the check rejects a known bad floorplan
check-floorplan-bad:
	@mkdir -p $(FLOW_LOGS)
	@$(FLOW_ENV) $(OPENROAD) -no_init -no_splash -python -exit scripts/check_floorplan.py \
	  --def tests/cases/floorplan_bad.def --settings $(FLOW_SETTINGS) > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1 || true
	@grep -v '^\[INFO' $(FLOW_LOGS)/check_floorplan_bad.log
	@grep -q '^check_floorplan: [1-9][0-9]* failed' $(FLOW_LOGS)/check_floorplan_bad.log \
	  && echo "check_floorplan rejects tests/cases/floorplan_bad.def, as it must" \
	  || { echo "check_floorplan did not reject tests/cases/floorplan_bad.def"; exit 1; }

signoff-early: $(FLOW_RESULTS)/6_detail_place.odb
	$(SIGNOFF) run signoff/sge.toml --early $(FLOW_RESULTS)/6_detail_place.odb --out build/signoff/early

# Fast corner for hold repair, primary threshold voltage first
FAST_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(abspath $(MACRO_LIBS))

CLOSURE_STAGES = $(addprefix $(FLOW_RESULTS)/,7_cts.odb 8_global_route.odb 9_detail_route.odb 9_eco_timing.odb final.odb)
# Keep the fast corner to these stages, because their prerequisites would
# otherwise inherit it and see a different environment in their stamps.
$(CLOSURE_STAGES): private FLOW_ENV += SGE_FAST_LIBS='$(strip $(FAST_LIBS))'

.PHONY: cts global_route detail_route eco_timing final gds

cts: $(FLOW_RESULTS)/7_cts.odb
global_route: $(FLOW_RESULTS)/8_global_route.odb
detail_route: $(FLOW_RESULTS)/9_detail_route.odb
eco_timing: $(FLOW_RESULTS)/9_eco_timing.odb
final: $(FLOW_RESULTS)/final.odb
gds: $(FLOW_RESULTS)/final.gds

$(FLOW_RESULTS)/7_cts.odb: $(FLOW_RESULTS)/6_detail_place.odb flow/scripts/cts.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,7_cts,cts)

$(FLOW_RESULTS)/8_global_route.odb: $(FLOW_RESULTS)/7_cts.odb flow/scripts/global_route.tcl flow/scripts/closure.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,8_global_route,global_route)

$(FLOW_RESULTS)/9_detail_route.odb: $(FLOW_RESULTS)/8_global_route.odb flow/scripts/detail_route.tcl flow/scripts/closure.tcl $(FLOW_COMMON) FORCE
	$(call when_changed,$(call stage_command,9_detail_route,detail_route,$(DETAIL_ROUTE_THREADS)),OPENROAD DETAIL_ROUTE_THREADS FLOW_ENV)

# Repair the timing that fails after detailed routing, on that stage's extraction
$(FLOW_RESULTS)/reports/9_detail_route.spef: $(FLOW_RESULTS)/9_detail_route.odb

$(FLOW_RESULTS)/9_eco_timing.odb: $(FLOW_RESULTS)/9_detail_route.odb $(FLOW_RESULTS)/reports/9_detail_route.spef \
    flow/scripts/eco_timing.tcl flow/scripts/eco_common.tcl flow/scripts/eco_markers.tcl flow/scripts/closure.tcl \
    $(FLOW_COMMON) FORCE
	$(call run_stage,9_eco_timing,eco_timing)

$(FLOW_RESULTS)/final.odb: $(FLOW_RESULTS)/9_eco_timing.odb flow/scripts/finish.tcl flow/scripts/closure.tcl $(FLOW_COMMON) FORCE
	$(call run_stage,final,finish)

$(FLOW_RESULTS)/final.def: $(FLOW_RESULTS)/final.odb

# Stream the GDS with the standard cells kept as instances
# The LEFs are given by absolute path, because a technology file's own LEF
# paths count from the DEF's folder. The memories have no layout.
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(FLOW_MACROS),$(ASAP7_PLATFORM)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stream a DEF to GDS, with the log and run time in folder $(1) under name $(2)
gds_command = mkdir -p $(1); echo "== $(2)"; start=$$(date +%s); \
  klayout -zz -rd design=sge -rd in_def=$< -rd out_gds=$@ \
    -rd technology_file=$(ASAP7_PLATFORM)/KLayout/asap7.lyt \
    -rd lefs='$(GDS_LEFS)' -rd cells='$(GDS_CELLS)' -rd allow_empty='fake.*' \
    -r flow/scripts/gds.py > $(1)/$(2).log 2>&1; \
  status=$$?; \
  cat $(1)/$(2).log; \
  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(1)/$(2).time; \
  exit $$status

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/final.def flow/scripts/gds.py FORCE
	$(call when_changed,$(call gds_command,$(FLOW_LOGS),final_gds),GDS_LEFS GDS_CELLS)
