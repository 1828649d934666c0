# Salzwedel-SGE ECO level on the routed database

ECO_THREADS ?= 4
ECO_DIR ?= build/eco
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs

.PHONY: eco eco-timing eco-gds eco-ir-maps

# The timing ECO is the flow's stage 9_eco_timing, ahead of the final stage
eco-timing: eco_timing

# Inputs of the IR-drop ECO
# The hot spots and the parasitics come from the sge level's sign-off run,
# which must have judged the same routed database.
ECO_IR_IN ?= $(FLOW_RESULTS)/final.odb
ECO_SIGNOFF ?= build/signoff/sge
ECO_IR_DROP = $(ECO_SIGNOFF)/ir
ECO_SPEF = $(ECO_SIGNOFF)/parasitics/SS.spef $(ECO_SIGNOFF)/parasitics/FF.spef
ECO_LIMITS ?= signoff/sge_eco.limits.toml
ECO_POWER = $(ECO_SIGNOFF)/power/instances.tsv
ECO_BUMPS ?= signoff/sge_bumps.toml
ECO_REFERENCE_GDS ?= $(FLOW_RESULTS)/final.gds

# Design target of the IR-drop ECO
# The specification holds each rail's static drop at this level to 2.0% of
# the supply, 0.4 points under sign-off's limit. The passes clear every place
# over the target less a guard, because sign-off works out the power again
# after the ECO, and on a probe of the full-size database a place away from
# every new strap rose by 0.06 mV (0.009 points) with it.
ECO_IR_TARGET_PCT = 2.0
ECO_IR_GUARD_PCT = 0.03
ECO_IR_PASSES = 4

# KLayout runs of the stage's region DRC at a time, one thread each
ECO_DRC_JOBS ?= 6

# Outputs, all under ECO_DIR
ECO_ODB = $(ECO_DIR)/sge_eco.odb
ECO_DEF = $(ECO_DIR)/sge_eco.def
ECO_REGIONS = $(ECO_DIR)/eco_regions.json
ECO_GDS = $(ECO_DIR)/sge_eco.gds
ECO_DRC = $(ECO_DIR)/drc_region

ECO_ENV = $(FLOW_ENV) SGE_FAST_LIBS='$(strip $(FAST_LIBS))' \
  ECO_IR_IN=$(abspath $(ECO_IR_IN)) \
  ECO_IR_DROP=$(abspath $(ECO_IR_DROP)) \
  ECO_SPEF='$(abspath $(ECO_SPEF))' \
  ECO_LIMITS=$(abspath $(ECO_LIMITS)) \
  ECO_POWER=$(abspath $(ECO_POWER)) \
  ECO_BUMPS=$(abspath $(ECO_BUMPS)) \
  ECO_IR_TARGET_PCT=$(ECO_IR_TARGET_PCT) \
  ECO_IR_GUARD_PCT=$(ECO_IR_GUARD_PCT) \
  ECO_IR_PASSES=$(ECO_IR_PASSES) \
  ECO_DIR=$(abspath $(ECO_DIR)) \
  ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
  ECO_PYTHON=$(PYTHON) \
  ECO_GDS_TECHNOLOGY=$(ASAP7_PLATFORM)/KLayout/asap7.lyt \
  ECO_GDS_LEFS='$(GDS_LEFS)' \
  ECO_GDS_CELLS='$(GDS_CELLS)' \
  ECO_REFERENCE_GDS=$(abspath $(ECO_REFERENCE_GDS)) \
  ECO_DRC=$(abspath $(ECO_DRC)) \
  ECO_DRC_MARGIN=$(DRC_MARGIN) \
  ECO_DRC_JOBS=$(ECO_DRC_JOBS)

# Run the IR-drop ECO, keeping its log and run time
eco_command = mkdir -p $(ECO_LOGS) $(ECO_REPORTS); echo "== eco_ir"; start=$$(date +%s); \
  $(ECO_ENV) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) \
    -log $(ECO_LOGS)/eco_ir.log -exit flow/scripts/eco_ir.tcl; \
  status=$$?; \
  echo "eco_ir: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/eco_ir.time; \
  exit $$status

# Stop with a hint when the sign-off run of the routed database is missing
$(ECO_SIGNOFF)/report.json $(ECO_SPEF) $(ECO_POWER) $(addprefix $(ECO_IR_DROP)/,VDD.voltage.csv VSS.voltage.csv VDD.log):
	@echo "$@ does not exist: run the sge sign-off on $(ECO_IR_IN) first (make signoff)"; exit 1

# The stage writes the database, the DEF for the GDS and the regions it touched
# The sign-off results come first, so that make stops at once without them.
# The stage streams and checks its regions itself, so that it can repair the
# markers that the region DRC finds.
ECO_SCRIPTS = $(addprefix flow/scripts/,eco_ir.tcl eco_ir_steps.tcl eco_ir_drop.tcl eco_drc_markers.tcl \
  eco_common.tcl eco_markers.tcl closure.tcl gds.py) scripts/ir_hotspots.py scripts/drc_region.py

$(ECO_ODB) $(ECO_DEF) $(ECO_REGIONS) &: $(ECO_SIGNOFF)/report.json $(ECO_IR_DROP)/VDD.voltage.csv \
    $(ECO_IR_DROP)/VSS.voltage.csv $(ECO_IR_DROP)/VDD.log $(ECO_SPEF) $(ECO_POWER) $(ECO_IR_IN) $(ECO_LIMITS) \
    $(ECO_BUMPS) $(ECO_REFERENCE_GDS) $(ECO_SCRIPTS) $(FLOW_COMMON) FORCE
	$(call when_changed,$(eco_command),OPENROAD ECO_THREADS ECO_ENV,$(ECO_ODB) $(ECO_DEF) $(ECO_REGIONS))

# Stream the GDS as the flow's gds target does
$(ECO_GDS): $(ECO_DEF) flow/scripts/gds.py FORCE
	$(call when_changed,$(call gds_command,$(ECO_LOGS),eco_gds),GDS_LEFS GDS_CELLS)

eco-gds: $(ECO_GDS)

# Check the design rules in the regions that the ECO touched
# The sub-make is named through a variable, so that make -n only prints it and
# never stamps a check that it did not run.
eco_drc_command = $(MAKE) --no-print-directory drc-region DRC_GDS=$(ECO_GDS) DRC_REGIONS=$(ECO_REGIONS) \
  DRC_REFERENCE=$(ECO_REFERENCE_GDS) DRC_OUT=$(ECO_DRC)

$(ECO_DRC)/summary.txt: $(ECO_GDS) $(ECO_REGIONS) $(ECO_REFERENCE_GDS) scripts/drc_region.py \
    $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc FORCE
	$(call when_changed,$(eco_drc_command),DRC_MARGIN DRC_TOP)

eco: $(ECO_DRC)/summary.txt

# Maps of the static drop of both rails from a sign-off run's IR results
# The colour runs from no drop to the design target, and the die size comes
# from the routed database's DEF, so the maps before and after the ECO share
# a scale.
ECO_MAP_IR ?= $(ECO_IR_DROP)
ECO_MAP_DIR ?= $(ECO_DIR)/maps
ECO_MAP_WIDTH ?= 960
ECO_MAP_RUN = $(notdir $(patsubst %/,%,$(dir $(ECO_MAP_IR))))
ECO_MAPS = $(foreach net,VDD VSS,$(ECO_MAP_DIR)/$(ECO_MAP_RUN)_$(net).png)

eco_map_command = mkdir -p $(ECO_MAP_DIR); \
  die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} \
    /^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;/ {print $$7 / unit, $$8 / unit}' $(FLOW_RESULTS)/final.def); \
  test -n "$$die" || { echo "no rectangular DIEAREA in $(FLOW_RESULTS)/final.def"; exit 1; }; \
  for net in VDD VSS; do \
    $(PYTHON) scripts/ir_map.py --ir $(ECO_MAP_IR) --net $$net --scale-pct $(ECO_IR_TARGET_PCT) --die $$die \
      --width $(ECO_MAP_WIDTH) --out $(ECO_MAP_DIR)/$(ECO_MAP_RUN)_$$net.png || exit 1; \
  done

$(ECO_MAPS) &: $(ECO_MAP_IR)/VDD.voltage.csv $(ECO_MAP_IR)/VSS.voltage.csv $(ECO_MAP_IR)/VDD.log \
    $(FLOW_RESULTS)/final.def scripts/ir_map.py scripts/ir_hotspots.py FORCE
	$(call when_changed,$(eco_map_command),PYTHON ECO_MAP_WIDTH ECO_IR_TARGET_PCT,$(ECO_MAPS))

eco-ir-maps: $(ECO_MAPS)
