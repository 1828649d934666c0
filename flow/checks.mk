# Salzwedel-SGE checks beyond sign-off

CHECKS_DIR ?= build/checks
CHECKS_ODB ?= $(FLOW_RESULTS)/final.odb
CHECKS_NETLIST ?= $(CHECKS_DIR)/sge_final.v
RESET_X_NETLIST ?= $(CHECKS_NETLIST)
SCAN_NETLIST ?= $(CHECKS_NETLIST)
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.json
CHECKS_PYTHON = $(OPENROAD) -no_init -no_splash -python -exit

CHECK_STEPS = check-utilization check-utilization-bad check-slvt check-slvt-bad \
  check-clocks check-clocks-bad check-reset-x check-reset-x-bad check-scan-shift check-scan-shift-bad

.PHONY: $(CHECK_STEPS) check-ir-target check-ir-target-bad

# Run a check on a bad input, and pass only when it fails with the expected line
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@echo "== $(2), expecting 'FAIL  $(3)'"
	@$(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	grep '^FAIL  ' $(CHECKS_DIR)/$(2).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  $(3)' $(CHECKS_DIR)/$(2).log; then \
	  echo "$(2): rejected, as it must be"; \
	else \
	  echo "$(2): not rejected with 'FAIL  $(3)', see $(CHECKS_DIR)/$(2).log"; exit 1; \
	fi
endef

# Utilization over the L-shaped core
check-utilization: $(CHECKS_ODB)
	@$(CHECKS_PYTHON) scripts/check_utilization.py --odb $(CHECKS_ODB) --settings $(FLOW_SETTINGS)

check-utilization-bad:
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_utilization.py --def tests/cases/utilization_bad.def --settings $(FLOW_SETTINGS),utilization_bad,utilization)

# SLVT share of the standard cells
check-slvt: $(CHECKS_ODB)
	@$(CHECKS_PYTHON) scripts/check_slvt.py --odb $(CHECKS_ODB)

check-slvt-bad:
	$(call expect_failure,$(CHECKS_PYTHON) scripts/check_slvt.py --def tests/cases/slvt_bad.def,slvt_bad,SLVT share)

# Clock arrivals at both corners, with the check's own copy of the memory Liberty
CHECKS_MACRO_LIBS = $(foreach macro,$(FLOW_MACROS),$(CHECKS_DIR)/lib/$(macro).lib)
CHECKS_SLOW_LIBS = $(filter-out $(abspath $(MACRO_LIBS)),$(SLOW_LIBS)) $(abspath $(CHECKS_MACRO_LIBS))
CHECKS_FAST_LIBS = $(filter-out $(abspath $(MACRO_LIBS)),$(FAST_LIBS)) $(abspath $(CHECKS_MACRO_LIBS))
CHECK_CLOCKS = $(PYTHON) scripts/check_clocks.py --openroad $(OPENROAD) --settings $(FLOW_SETTINGS) \
  --sdc constraints/sge_func.sdc --slow-libs '$(strip $(CHECKS_SLOW_LIBS))' --fast-libs '$(strip $(CHECKS_FAST_LIBS))'

$(CHECKS_DIR)/lib/%.lib: $(ASAP7_LIB)/%.lib flow/macro_liberty.py FORCE
	$(call when_changed,$(PYTHON) flow/macro_liberty.py --out $(CHECKS_DIR)/lib $<)

check-clocks: $(CHECKS_ODB) $(CHECKS_MACRO_LIBS)
	@FLOW_HOME=$(FLOW_HOME) $(CHECK_CLOCKS) --odb $(CHECKS_ODB) --work $(CHECKS_DIR)/clocks

# Hang one memory on the clock root, ahead of its registers
check-clocks-bad: $(CHECKS_ODB) $(CHECKS_MACRO_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@$(CHECKS_PYTHON) tests/cases/clock_bad.py --odb $(CHECKS_ODB) --out $(CHECKS_DIR)/clock_bad.odb
	$(call expect_failure,FLOW_HOME=$(FLOW_HOME) $(CHECK_CLOCKS) --odb $(CHECKS_DIR)/clock_bad.odb --work $(CHECKS_DIR)/clocks_bad,clocks_bad,clk slow memory offset)

# Gate netlist of the database
$(CHECKS_NETLIST): $(CHECKS_ODB) tb/gate/write_netlist.tcl FORCE
	$(call when_changed,mkdir -p $(dir $@) && \
	  GATE_ODB=$(CHECKS_ODB) GATE_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit tb/gate/write_netlist.tcl,OPENROAD)

# Four-state reset in Icarus
check-reset-x: $(RESET_X_NETLIST)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_reset_x.py --netlist $(RESET_X_NETLIST) --work $(CHECKS_DIR)/reset_x

# Leave the flop behind verdict_valid without a reset
check-reset-x-bad: $(RESET_X_NETLIST)
	@$(PYTHON) tests/cases/gate_netlist_bad.py --netlist $(RESET_X_NETLIST) --unreset verdict_valid \
	  --out $(CHECKS_DIR)/reset_x_bad.v
	$(call expect_failure,FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_reset_x.py --netlist $(CHECKS_DIR)/reset_x_bad.v --work $(CHECKS_DIR)/reset_x_bad,reset_x_bad,verdict_valid)

# Scan shift through every chain in Icarus
check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(CHECKS_DIR)/scan

# Swap two flops of chain 3, and cut a link of chain 5
check-scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@$(PYTHON) tests/cases/gate_netlist_bad.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --swap-scan 3 \
	  --out $(CHECKS_DIR)/scan_swap_bad.v
	$(call expect_failure,FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_scan_shift.py --netlist $(CHECKS_DIR)/scan_swap_bad.v --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_swap_bad,scan_swap_bad,chain 3 order)
	@$(PYTHON) tests/cases/gate_netlist_bad.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cut-scan 5 \
	  --out $(CHECKS_DIR)/scan_cut_bad.v
	$(call expect_failure,FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_scan_shift.py --netlist $(CHECKS_DIR)/scan_cut_bad.v --chains $(SCAN_CHAINS) --work $(CHECKS_DIR)/scan_cut_bad,scan_cut_bad,chain 5 shift)

# IR-drop design target on the sge_eco level's sign-off run
IR_TARGET_RUN ?= build/signoff/sge_eco

check-ir-target:
	@$(PYTHON) scripts/check_ir_target.py --ir $(IR_TARGET_RUN)/ir --level sge_eco --target-pct $(ECO_IR_TARGET_PCT)

# The sge level's own run, whose VDD drop lies over the target
check-ir-target-bad:
	$(call expect_failure,$(PYTHON) scripts/check_ir_target.py --ir build/signoff/sge/ir --level sge --target-pct $(ECO_IR_TARGET_PCT),ir_target_bad,VDD)
