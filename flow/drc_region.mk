# Salzwedel-SGE region DRC for the ECO

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
DRC_GDS ?= $(FLOW_RESULTS)/final.gds
DRC_TOP ?= sge
DRC_REGIONS ?=
DRC_REFERENCE ?=
DRC_OUT ?= build/drc_region/eco
DRC_MARGIN ?= 3
DRC_JOBS ?= 3
DRC_STOCK_RULES ?=
DRC_REGION = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/drc_region.py --margin $(DRC_MARGIN) --jobs $(DRC_JOBS) \
  $(if $(DRC_STOCK_RULES),--stock-rules $(DRC_STOCK_RULES))

.PHONY: drc-region drc-region-bad

# Check the regions that the ECO touched, against the layout before it when given
drc-region: $(DRC_GDS) $(DRC_REFERENCE)
	@test -n "$(DRC_REGIONS)" || { echo "drc-region: set DRC_REGIONS to a JSON list of regions"; exit 2; }
	$(DRC_REGION) --gds $(DRC_GDS) --top $(DRC_TOP) --regions $(DRC_REGIONS) --out $(DRC_OUT) \
	  $(if $(DRC_REFERENCE),--reference $(DRC_REFERENCE))

# Bad inputs, each made from a clip of the routed GDS
DRC_BAD_SOURCE ?= $(FLOW_RESULTS)/final.gds
DRC_BAD_DIR ?= build/drc_region/bad
DRC_BAD_REGIONS = tests/cases/drc_region_bad.json
DRC_BAD_RUN = $(DRC_REGION) --top sge --reference $(DRC_BAD_DIR)/reference.gds --out $(DRC_BAD_DIR)/out

# Run one case, and pass only on the expected exit status and line
define drc_region_case
	@echo "== $(1), expecting exit $(2) and a line matching '$(3)'"
	@( $(4); echo "exit status $$?" ) 2>&1 | tee $(DRC_BAD_DIR)/$(1).log | grep -v '^  '
	@status=$$(sed -n 's/^exit status //p' $(DRC_BAD_DIR)/$(1).log); \
	if [ "$$status" = "$(2)" ] && grep -Eq '$(3)' $(DRC_BAD_DIR)/$(1).log; then \
	  echo "$(1): exit $$status, as expected"; \
	else \
	  echo "$(1): exit $$status, not as expected, see $(DRC_BAD_DIR)/$(1).log"; exit 1; \
	fi
endef

drc-region-bad: $(DRC_BAD_SOURCE)
	@mkdir -p $(DRC_BAD_DIR)
	$(PYTHON) tests/cases/drc_region_bad.py --gds $(DRC_BAD_SOURCE) --top sge --regions $(DRC_BAD_REGIONS) --out $(DRC_BAD_DIR)
	$(call drc_region_case,strap_good,0,^PASS ,$(DRC_BAD_RUN) --gds $(DRC_BAD_DIR)/good.gds --regions $(DRC_BAD_REGIONS))
	$(call drc_region_case,strap_close,1,^rose +M9\.S\.8 ,$(DRC_BAD_RUN) --gds $(DRC_BAD_DIR)/bad.gds --regions $(DRC_BAD_REGIONS))
	$(call drc_region_case,wire_narrow,1,^judged +M9\.W\.1 ,$(DRC_BAD_RUN) --gds $(DRC_BAD_DIR)/narrow.gds --regions $(DRC_BAD_REGIONS))
	$(call drc_region_case,stock_rules_missing,2,^ERROR +stock rules .*No such file,$(DRC_BAD_RUN) --gds $(DRC_BAD_DIR)/good.gds --regions $(DRC_BAD_REGIONS) --stock-rules $(DRC_BAD_DIR)/missing_stock_rules.txt)
	$(call drc_region_case,no_regions,0,^N/A .*lists no region,$(DRC_BAD_RUN) --gds $(DRC_BAD_DIR)/good.gds --regions tests/cases/drc_region_empty.json)
	$(call drc_region_case,no_regions_no_gds,2,^ERROR .*does not exist,$(DRC_BAD_RUN) --gds $(DRC_BAD_DIR)/missing.gds --regions tests/cases/drc_region_empty.json)
	$(call drc_region_case,no_m8,2,^ERROR .*no shapes on deck layers m8,$(DRC_BAD_RUN) --gds $(DRC_BAD_DIR)/no_m8.gds --regions $(DRC_BAD_REGIONS))
	@echo "drc-region-bad: the good strap passes, the empty list is N/A, and the close strap, the narrow wire, the missing stock rules, the empty list without a layout and the missing layer fail"
