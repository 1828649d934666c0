# Salzwedel-SGE ECO stages on the routed database

ECO_THREADS ?= 4
ECO_DIR ?= build/eco
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs
ECO_SCRIPTS = flow/scripts/eco_common.tcl $(FLOW_COMMON)
ECO_ENV = $(FLOW_ENV) SGE_FAST_LIBS='$(strip $(FAST_LIBS))' ECO_REPORTS=$(abspath $(ECO_REPORTS))

# Run one ECO stage, keeping its log and run time
define run_eco
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(2) $(OPENROAD) -no_init -no_splash -threads $(ECO_THREADS) \
	  -log $(ECO_LOGS)/$(1).log -exit flow/scripts/$(1).tcl; \
	status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/$(1).time; \
	exit $$status
endef

# The timing ECO is the flow's stage 9_eco_timing, ahead of the final stage
.PHONY: eco-timing
eco-timing: eco_timing

# IR-drop ECO on the routed database
# The hot spots come from the sge level's sign-off run, and its parasitics time
# the database before the edits.
ECO_IR_IN ?= $(FLOW_RESULTS)/final.odb
ECO_IR_DROP ?= build/signoff/sge/ir
ECO_SPEF ?= build/signoff/sge/parasitics/SS.spef build/signoff/sge/parasitics/FF.spef
ECO_LIMITS ?= signoff/sge_eco.limits.toml
ECO_REFERENCE_GDS ?= $(FLOW_RESULTS)/final.gds
ECO_ODB = $(ECO_DIR)/sge_eco.odb
ECO_GDS = $(ECO_DIR)/sge_eco.gds

.PHONY: eco eco-gds

$(ECO_ODB): $(ECO_IR_IN) $(ECO_IR_DROP)/VDD.voltage.csv $(ECO_IR_DROP)/VSS.voltage.csv $(ECO_LIMITS) \
    flow/scripts/eco_ir.tcl scripts/ir_hotspots.py $(ECO_SCRIPTS)
	$(call run_eco,eco_ir,ECO_IR_IN=$(abspath $(ECO_IR_IN)) ECO_IR_DROP=$(abspath $(ECO_IR_DROP)) \
	  ECO_LIMITS=$(abspath $(ECO_LIMITS)) ECO_DIR=$(abspath $(ECO_DIR)) ECO_PYTHON=$(PYTHON) \
	  ECO_SPEF='$(foreach spef,$(ECO_SPEF),$(abspath $(spef)))')

$(ECO_DIR)/sge_eco.def: $(ECO_ODB)

# Stream the GDS as the flow's gds target does
$(ECO_GDS): $(ECO_DIR)/sge_eco.def flow/scripts/gds.py
	@mkdir -p $(ECO_LOGS)
	@echo "== eco_gds"
	@start=$$(date +%s); \
	klayout -zz -rd design=sge -rd in_def=$< -rd out_gds=$@ \
	  -rd technology_file=$(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs='$(GDS_LEFS)' -rd cells='$(GDS_CELLS)' -rd allow_empty='fake.*' \
	  -r flow/scripts/gds.py > $(ECO_LOGS)/eco_gds.log 2>&1; \
	status=$$?; \
	cat $(ECO_LOGS)/eco_gds.log; \
	echo "eco_gds: $$(( $$(date +%s) - start )) s" | tee $(ECO_LOGS)/eco_gds.time; \
	exit $$status

eco-gds: $(ECO_GDS)

# Check design rules in the regions that the ECO touched
eco: $(ECO_GDS) $(ECO_REFERENCE_GDS)
	$(MAKE) --no-print-directory drc-region DRC_GDS=$(ECO_GDS) DRC_REGIONS=$(ECO_DIR)/eco_regions.json \
	  DRC_REFERENCE=$(ECO_REFERENCE_GDS)

# Maps of the static drop of both rails from a sign-off run's IR results
# The die size comes from the ECO's DEF, so the maps before and after share a scale.
ECO_MAP_IR ?= $(ECO_IR_DROP)
ECO_MAP_DIR ?= $(ECO_DIR)/maps
ECO_MAP_WIDTH ?= 960

.PHONY: eco-ir-maps

ECO_MAP_RUN = $(notdir $(patsubst %/,%,$(dir $(ECO_MAP_IR))))

eco-ir-maps: $(ECO_MAP_IR)/VDD.voltage.csv $(ECO_MAP_IR)/VSS.voltage.csv $(ECO_DIR)/sge_eco.def scripts/ir_map.py
	@mkdir -p $(ECO_MAP_DIR)
	@die=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ).*/\1 \2/p' $(ECO_DIR)/sge_eco.def | awk '{print $$1 / 1000, $$2 / 1000}'); \
	for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py --ir $(ECO_MAP_IR) --net $$net --limits $(ECO_LIMITS) --die $$die \
	    --width $(ECO_MAP_WIDTH) --out $(ECO_MAP_DIR)/$(ECO_MAP_RUN)_$$net.png || exit 1; \
	done
