# ECO on the kit update

# Kit update views, written from the installed kit into the build folder
KIT_DIR ?= $(CURDIR)/build/kit
BANNED_LIST = $(KIT_DIR)/banned_cells.txt

.PHONY: kit-update kit-update-fault
kit-update:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/kit_update.py --out $(KIT_DIR)

$(BANNED_LIST): scripts/kit_update.py
	FLOW_HOME=$(FLOW_HOME) python3 scripts/kit_update.py --out $(KIT_DIR)

# The check must fail on a copy with M4 raised by 8% instead of 5%, and on one
# with a banned cell left usable at SS
KIT_FAULT = $(CURDIR)/build/kit_fault
KIT_FAULT_LIB = asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

kit-update-fault: $(BANNED_LIST)
	rm -rf $(KIT_FAULT)_rules $(KIT_FAULT)_liberty
	cp -r $(KIT_DIR) $(KIT_FAULT)_rules
	awk '/^Metal /{metal = $$2; family = $$3} /^END DIST/{table = 0} \
	  table && metal == 4 && family != "RESOVER" {$$2 = sprintf("%.9g", $$2 / 1.05 * 1.08); \
	  $$3 = sprintf("%.9g", $$3 / 1.05 * 1.08)} /^DIST count/{table = 1} {print}' \
	  $(KIT_DIR)/rcx_patterns.rules > $(KIT_FAULT)_rules/rcx_patterns.rules
	cp -r $(KIT_DIR) $(KIT_FAULT)_liberty
	zcat $(KIT_DIR)/lib/$(KIT_FAULT_LIB) | sed '/cell (XOR2xp5_ASAP7_75t_R)/{n;/dont_use/d}' | \
	  gzip > $(KIT_FAULT)_liberty/lib/$(KIT_FAULT_LIB)
	@if FLOW_HOME=$(FLOW_HOME) python3 scripts/kit_update.py --check $(KIT_FAULT)_rules > $(KIT_FAULT)_rules.log; then \
	  echo "kit-update-fault: the rules with M4 raised by 8% passed, which they must not"; exit 1; \
	elif grep -q "FAIL rules M4: capacitance ratio 1.08" $(KIT_FAULT)_rules.log; then \
	  echo "kit-update-fault: the rules with M4 raised by 8% failed on M4, as they must"; \
	else \
	  echo "kit-update-fault: the rules failed, but not on M4's ratio"; cat $(KIT_FAULT)_rules.log; exit 1; \
	fi
	@if FLOW_HOME=$(FLOW_HOME) python3 scripts/kit_update.py --check $(KIT_FAULT)_liberty > $(KIT_FAULT)_liberty.log; then \
	  echo "kit-update-fault: the Liberty with XOR2xp5 unmarked passed, which it must not"; exit 1; \
	elif grep -q "FAIL SS: banned cells not marked dont_use: XOR2xp5_ASAP7_75t_R$$" $(KIT_FAULT)_liberty.log; then \
	  echo "kit-update-fault: the Liberty with XOR2xp5 unmarked failed on that cell, as it must"; \
	else \
	  echo "kit-update-fault: the Liberty failed, but not on XOR2xp5"; cat $(KIT_FAULT)_liberty.log; exit 1; \
	fi

# Banned instances of a database (ODB=) or netlist; fails on any
.PHONY: banned-count banned-count-fault
banned-count: $(BANNED_LIST)
	BANNED_DESIGN=$(ODB) BANNED_CELLS=$(BANNED_LIST) \
	  openroad -exit -no_splash -no_init -threads 1 scripts/banned_cells.tcl

# The count must fail on a copy with one XOR2x2 swapped for XOR2xp5
BANNED_FAULT_ODB = $(BUILD)/banned_fault.odb

banned-count-fault: $(BANNED_LIST)
	PLANT_ODB=$(ODB) PLANT_OUT=$(BANNED_FAULT_ODB) PLANT_ADDERS=0 \
	  openroad -exit -no_splash -no_init -threads 1 tests/faults/plant_banned.tcl
	@if $(MAKE) --no-print-directory banned-count ODB=$(BANNED_FAULT_ODB) > $(BUILD)/banned_fault.log 2>&1; then \
	  echo "banned-count-fault: the planted copy passed, which it must not"; exit 1; \
	elif grep -q "FAIL 1 banned instances" $(BUILD)/banned_fault.log; then \
	  echo "banned-count-fault: the planted copy failed on its one banned instance, as it must"; \
	else \
	  echo "banned-count-fault: the count failed, but not on one banned instance"; \
	  cat $(BUILD)/banned_fault.log; exit 1; \
	fi

# Timing ECO on the routed database, into flow variant eco, with the kit's
# Liberty at SS, TT and FF and its raised capacitance. The start database is
# first extracted with the kit's rules; ECO_SPEF empty times it on global-route
# estimates instead. ECO_ROUTE_ITERATIONS caps the detailed route.
ECO_SOURCE = $(BUILD)/results/asap7/rce/closed
ECO_RESULTS = $(BUILD)/results/asap7/rce/eco
ECO_SPEF ?= $(ECO_RESULTS)/6_0_start.spef
ECO_ROUTE_ITERATIONS ?=
ECO_MACRO_LIBS = $(foreach name,fakeram_256x128 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
ECO_LIBS = $(sort $(wildcard $(KIT_DIR)/lib/*_$(1)_nldm_*)) $(ECO_MACRO_LIBS)
ECO_VIEWS = CORNERS='SS TT FF' 'SS_LIB_FILES=$(call ECO_LIBS,SS)' 'TT_LIB_FILES=$(call ECO_LIBS,TT)' \
  'FF_LIB_FILES=$(call ECO_LIBS,FF)' 'LIB_FILES=$(call ECO_LIBS,SS)' \
  RCX_RULES=$(KIT_DIR)/rcx_patterns.rules LAYER_PARASITICS_FILE=$(KIT_DIR)/layer_rc.tcl \
  BANNED_CELLS=$(BANNED_LIST)

.PHONY: eco eco-replace-test
$(ECO_RESULTS)/6_0_start.spef: $(ECO_SOURCE)/6_final.odb $(BANNED_LIST)
	$(RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_extract $(ECO_VIEWS) \
	  ECO_STEP=extract ECO_ODB=$(ECO_SOURCE)/6_final.odb ECO_SPEF=$@

# The ECO repairs with the closure's margins and port-register step
# (mk/closure.mk)
# The resizer cannot build trees from the closed database's global routes
# (RSZ-0074, flow/eco.tcl gives the cause), so the ECO routes globally afresh
# and estimates the changed nets from placement
ECO_START = ECO_GLOBAL_ROUTE=1 ECO_ESTIMATE=placement

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(BANNED_LIST) $(ECO_SPEF) $(ECO_SCRIPTS)
	$(RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco $(ECO_VIEWS) $(CLOSURE_MARGINS) $(ECO_START) \
	  ECO_ODB=$(ECO_SOURCE)/6_final.odb ECO_SDC=$(ECO_SOURCE)/6_final.sdc ECO_SPEF=$(ECO_SPEF) \
	  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
	$(ORFS) FLOW_VARIANT=eco $(ECO_VIEWS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=eco do-gds

# The ECO up to the router, which writes 6_0_repaired.odb for the checks
.PHONY: eco-repair
eco-repair: $(BANNED_LIST) $(ECO_SPEF)
	$(RUN) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_repair $(ECO_VIEWS) $(CLOSURE_MARGINS) $(ECO_START) \
	  ECO_STEP=repair ECO_ODB=$(ECO_SOURCE)/6_final.odb ECO_SPEF=$(ECO_SPEF)

# The replacement step alone, on a copy with one banned cell of each kind
# planted; the result must hold no banned instance
ECO_PLANTED = $(BUILD)/eco_planted.odb

eco-replace-test: $(BANNED_LIST)
	PLANT_ODB=$(ECO_SOURCE)/6_final.odb PLANT_OUT=$(ECO_PLANTED) PLANT_ADDERS=1 \
	  openroad -exit -no_splash -no_init -threads 1 tests/faults/plant_banned.tcl
	$(RUN) FLOW_VARIANT=eco-replace RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_replace \
	  $(ECO_VIEWS) ECO_STEP=replace ECO_ODB=$(ECO_PLANTED) ECO_OUT=$(BUILD)/eco_replaced.odb
	$(MAKE) --no-print-directory banned-count ODB=$(BUILD)/eco_replaced.odb

# SRAM places and orientations against the base, and no banned instance
.PHONY: eco-check eco-check-fault
ECO_CHECK_ODB ?= $(ECO_RESULTS)/6_final.odb

eco-check: $(BANNED_LIST)
	CHECK_BASE=$(ECO_SOURCE)/6_final.odb CHECK_ECO=$(ECO_CHECK_ODB) BANNED_CELLS=$(BANNED_LIST) \
	  openroad -exit -no_splash -no_init -threads 1 scripts/check_eco.tcl

# The check must fail on a copy with one SRAM moved by one track, and on one
# with a banned cell planted
eco-check-fault: $(BANNED_LIST)
	FAULT_ODB=$(ECO_CHECK_ODB) FAULT_OUT=$(BUILD)/eco_sram_moved.odb \
	  openroad -exit -no_splash -no_init -threads 1 tests/faults/sram_move.tcl
	@if $(MAKE) --no-print-directory eco-check ECO_CHECK_ODB=$(BUILD)/eco_sram_moved.odb > $(BUILD)/eco_sram_moved.log 2>&1; then \
	  echo "eco-check-fault: the copy with a moved SRAM passed, which it must not"; exit 1; \
	elif grep -q "FAIL SRAM .* moved" $(BUILD)/eco_sram_moved.log; then \
	  echo "eco-check-fault: the copy with a moved SRAM failed, as it must"; \
	else \
	  echo "eco-check-fault: the check failed, but not on the moved SRAM"; cat $(BUILD)/eco_sram_moved.log; exit 1; \
	fi
	PLANT_ODB=$(ECO_CHECK_ODB) PLANT_OUT=$(BUILD)/eco_banned.odb PLANT_ADDERS=0 \
	  openroad -exit -no_splash -no_init -threads 1 tests/faults/plant_banned.tcl
	@if $(MAKE) --no-print-directory eco-check ECO_CHECK_ODB=$(BUILD)/eco_banned.odb > $(BUILD)/eco_banned.log 2>&1; then \
	  echo "eco-check-fault: the copy with a banned cell passed, which it must not"; exit 1; \
	elif grep -q "FAIL 1 banned instances" $(BUILD)/eco_banned.log; then \
	  echo "eco-check-fault: the copy with a banned cell failed, as it must"; \
	else \
	  echo "eco-check-fault: the check failed, but not on the banned cell"; cat $(BUILD)/eco_banned.log; exit 1; \
	fi
