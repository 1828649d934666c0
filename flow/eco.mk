# Salzwedel-SGE ECO level on the routed database

ECO_THREADS ?= 4
ECO_DIR ?= build/eco
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs

.PHONY: eco eco-timing eco-gds eco-ir-maps eco-probe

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
ECO_REFERENCE_GDS ?= $(FLOW_RESULTS)/final.gds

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
  ECO_DIR=$(abspath $(ECO_DIR)) \
  ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
  ECO_PYTHON=$(PYTHON)

# Run the IR-drop ECO, keeping its log and run time
eco_command = mkdir -p $(ECO_LOGS) $(ECO_REPORTS); echo "== eco_ir"; start=$$(date +%s); \
  $(ECO_ENV) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) \
    -log $(ECO_LOGS)/eco_ir.log -exit flow/scripts/eco_ir.tcl; \
  status=$$?; \
  echo "eco_ir: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/eco_ir.time; \
  exit $$status

# Stop with a hint when the sign-off run of the routed database is missing
$(ECO_SIGNOFF)/report.json $(ECO_SPEF) $(addprefix $(ECO_IR_DROP)/,VDD.voltage.csv VSS.voltage.csv VDD.log):
	@echo "$@ does not exist: run the sge sign-off on $(ECO_IR_IN) first (make signoff)"; exit 1

# The stage writes the database, the DEF for the GDS and the regions it touched
# The sign-off results come first, so that make stops at once without them.
$(ECO_ODB) $(ECO_DEF) $(ECO_REGIONS) &: $(ECO_SIGNOFF)/report.json $(ECO_IR_DROP)/VDD.voltage.csv \
    $(ECO_IR_DROP)/VSS.voltage.csv $(ECO_IR_DROP)/VDD.log $(ECO_SPEF) $(ECO_IR_IN) $(ECO_LIMITS) \
    flow/scripts/eco_ir.tcl flow/scripts/eco_common.tcl flow/scripts/eco_markers.tcl flow/scripts/closure.tcl scripts/ir_hotspots.py $(FLOW_COMMON) FORCE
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
# The die size comes from the routed database's DEF, so the maps before and
# after the ECO share a scale.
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
    $(PYTHON) scripts/ir_map.py --ir $(ECO_MAP_IR) --net $$net --limits $(ECO_LIMITS) --die $$die \
      --width $(ECO_MAP_WIDTH) --out $(ECO_MAP_DIR)/$(ECO_MAP_RUN)_$$net.png || exit 1; \
  done

$(ECO_MAPS) &: $(ECO_MAP_IR)/VDD.voltage.csv $(ECO_MAP_IR)/VSS.voltage.csv $(ECO_MAP_IR)/VDD.log \
    $(FLOW_RESULTS)/final.def $(ECO_LIMITS) scripts/ir_map.py scripts/ir_hotspots.py FORCE
	$(call when_changed,$(eco_map_command),PYTHON ECO_MAP_WIDTH,$(ECO_MAPS))

eco-ir-maps: $(ECO_MAPS)

# Probe of the ECO at full size
# The routed database has no place over the level's limit, so the ECO adds
# nothing there. The probe runs it again into a folder of its own with the
# limit lowered to 2.0% (tests/cases/ir_probe_limits.toml), so that its strap,
# via and clock-buffer steps and its region DRC run on the full-size database.
# Its database is not signed off and no view is built from it.
ECO_PROBE_DIR ?= build/eco_probe

eco-probe:
	$(MAKE) --no-print-directory eco ECO_DIR=$(ECO_PROBE_DIR) ECO_LIMITS=tests/cases/ir_probe_limits.toml
