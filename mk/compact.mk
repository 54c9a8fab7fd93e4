# Compact derivative, flow variant compact on the updated kit

COMPACT_BUILD ?= $(CURDIR)/build/compact
COMPACT_RESULTS = $(COMPACT_BUILD)/results/asap7/rce/compact
KIT_DIR ?= $(CURDIR)/build/kit
COMPACT_KIT = $(KIT_DIR)/banned_cells.txt

# The banned cells are dont_use in the kit's Liberty and in the flow's own list
COMPACT_DONT_USE = $(DONT_USE_CELLS) $(shell cat $(COMPACT_KIT))
COMPACT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config_compact.mk \
  FLOW_VARIANT=compact NUM_CORES=$(NUM_CORES) KIT_DIR=$(KIT_DIR) 'DONT_USE_CELLS=$(COMPACT_DONT_USE)'

# Flow stages
.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-finish
compact-synth compact-floorplan compact-place compact-cts compact-route compact-finish: $(COMPACT_KIT)
	$(COMPACT_ORFS) WORK_HOME=$(COMPACT_BUILD) $(subst compact-,,$@)

compact-flow-%: $(COMPACT_KIT)
	$(COMPACT_ORFS) WORK_HOME=$(COMPACT_BUILD) $*

# Floorplan trials, each in a folder of its own from the variant's netlist,
# through the clock tree and global route. TRIAL names the folder; settings
# of the trial go on the command line (OUTLINE_ASPECT=1.55 and so on).
TRIAL ?= trial
TRIAL_BUILD = $(CURDIR)/build/compact-$(TRIAL)
TRIAL_RESULTS = $(TRIAL_BUILD)/results/asap7/rce/compact

.PHONY: compact-trial compact-trial-floorplan
compact-trial-floorplan: compact-synth
	mkdir -p $(TRIAL_RESULTS)
	cp -p $(COMPACT_RESULTS)/1_* $(COMPACT_RESULTS)/clock_period.txt $(COMPACT_RESULTS)/synchronizers.txt \
	  $(COMPACT_RESULTS)/mem.json $(TRIAL_RESULTS)/
	$(COMPACT_ORFS) WORK_HOME=$(TRIAL_BUILD) floorplan

compact-trial: compact-trial-floorplan
	$(COMPACT_ORFS) WORK_HOME=$(TRIAL_BUILD) grt

# Figures of a database of the variant, or of a trial where TRIAL is given.
# ODB names the database and OUT the picture or table.
COMPACT_HOME = $(if $(filter command line,$(origin TRIAL)),$(TRIAL_BUILD),$(COMPACT_BUILD))
COMPACT_RUN = $(COMPACT_ORFS) WORK_HOME=$(COMPACT_HOME) run

.PHONY: compact-setup-report compact-congestion-map compact-check-floorplan compact-check-place channel-usage
compact-setup-report: $(COMPACT_KIT)
	$(COMPACT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/setup_report.tcl \
	  RUN_LOG_NAME_STEM=setup_report_$(basename $(notdir $(ODB))) TIMING_ODB=$(abspath $(ODB))

compact-congestion-map: $(COMPACT_KIT)
	$(COMPACT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	  CONGESTION_ODB=$(abspath $(ODB)) CONGESTION_PNG=$(abspath $(OUT))

# Floorplan and placement checks on the variant's or the trial's global placement
compact-check-floorplan: $(COMPACT_KIT)
	$(COMPACT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

compact-check-place: $(COMPACT_KIT)
	$(COMPACT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_func CHECK_MODE=func
	$(COMPACT_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift CHECK_MODE=shift

# The derivative's check must fail on the base's global placement, whose die
# of 37,798 um2 is over the derivative's 34,000
COMPACT_FAULT_LOG = $(BUILD)/compact_check_floorplan_fault.log

.PHONY: compact-check-floorplan-fault
compact-check-floorplan-fault: $(COMPACT_KIT)
	@if $(COMPACT_ORFS) WORK_HOME=$(BUILD) FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_compact > $(COMPACT_FAULT_LOG) 2>&1; then \
	  echo "compact-check-floorplan-fault: the base's floorplan passed the derivative's check, which it must not"; exit 1; \
	elif grep "FAIL: die .* um2 (at most 34000)" $(COMPACT_FAULT_LOG); then \
	  echo "compact-check-floorplan-fault: the base's floorplan failed on its die, as it must"; \
	else \
	  cat $(COMPACT_FAULT_LOG); echo "compact-check-floorplan-fault: the check failed, but not on the die"; exit 1; \
	fi

# Vertical routes across each pin channel of a globally routed database
channel-usage:
	CHANNEL_ODB=$(ODB) CHANNEL_REPORT=$(OUT) openroad -exit -no_splash -no_init -threads 1 scripts/channel_usage.tcl

# The table must fail on a placed database, which has no global routes
CHANNEL_FAULT_LOG = $(BUILD)/channel_usage_fault.log

.PHONY: channel-usage-fault
channel-usage-fault:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory channel-usage ODB=$(BUILD)/results/asap7/rce/base/3_place.odb \
	  OUT=$(BUILD)/channel_usage_fault.txt > $(CHANNEL_FAULT_LOG) 2>&1; then \
	  echo "channel-usage-fault: the placed database passed, which it must not"; exit 1; \
	elif grep "FAIL .* holds no global routing data" $(CHANNEL_FAULT_LOG); then \
	  echo "channel-usage-fault: the placed database failed, as it must"; \
	else \
	  cat $(CHANNEL_FAULT_LOG); echo "channel-usage-fault: the table failed, but not for want of routing data"; exit 1; \
	fi

# Base targets on the derivative. With DERIVATIVE=compact and BUILD naming the
# derivative's folder, the closure (mk/closure.mk) and the project's own
# checks run in the derivative's flow settings, in flow variant compact_closed.
ifeq ($(DERIVATIVE),compact)
ORFS = $(COMPACT_ORFS) WORK_HOME=$(BUILD) FLOW_VARIANT=compact_closed
RUN_LOGS = $(BUILD)/logs/asap7/rce/compact_closed
endif

# Closure ECO on the routed derivative, into flow variant compact_closed
COMPACT_CLOSED = $(COMPACT_BUILD)/results/asap7/rce/compact_closed
COMPACT_FINAL = $(COMPACT_CLOSED)/6_final.odb

.PHONY: compact-closure compact-closure-repair
compact-closure compact-closure-repair: $(COMPACT_KIT)
	$(MAKE) --no-print-directory $(subst compact-,,$@) DERIVATIVE=compact BUILD=$(COMPACT_BUILD)

# Bump feed points of the derivative, written from its floorplan into the
# committed signoff/rce_compact.bumps.toml; compact-bumps-check fails if the
# floorplan has moved the M9 straps since
COMPACT_FLOORPLAN = $(COMPACT_RESULTS)/2_floorplan.odb

.PHONY: compact-bumps compact-bumps-check
compact-bumps:
	ODB=$(COMPACT_FLOORPLAN) OUT=signoff/rce_compact.bumps.toml openroad -exit -no_splash -no_init scripts/bumps.tcl

compact-bumps-check:
	mkdir -p $(COMPACT_BUILD)
	ODB=$(COMPACT_FLOORPLAN) OUT=$(COMPACT_BUILD)/rce_compact.bumps.toml openroad -exit -no_splash -no_init scripts/bumps.tcl
	diff signoff/rce_compact.bumps.toml $(COMPACT_BUILD)/rce_compact.bumps.toml

# Full build and sign-off of the derivative: its flow to GDS, the closure ECO,
# the bump check, the whole sign-off and the project's own checks on the
# closed database. The four-state simulation runs on the RTL alone, which the
# derivative shares, so it stays in make signoff. Each step counts, as there.
SIGNOFF_COMPACT_OUT ?= build/signoff/rce_compact
SIGNOFF_COMPACT_STEPS = compact-finish compact-closure compact-bumps-check signoff-run-compact \
  scan-shift-compact scan-shift-fault-compact place-figures-compact clock-report-compact \
  clock-report-fault-compact banned-count-compact

.PHONY: signoff-compact signoff-run-compact scan-shift-compact scan-shift-fault-compact place-figures-compact \
  clock-report-compact clock-report-fault-compact banned-count-compact
signoff-compact:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_COMPACT_STEPS); do \
	  echo "signoff-compact: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "signoff-compact: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff-compact: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run-compact:
	signoff run signoff/rce_compact.toml -j $(NUM_CORES) --out $(SIGNOFF_COMPACT_OUT) $(SIGNOFF_FLAGS)

scan-shift-compact:
	$(MAKE) --no-print-directory scan-shift ODB=$(COMPACT_FINAL) SCAN_SHIFT_OUT=build/scan-sim-compact

scan-shift-fault-compact:
	$(MAKE) --no-print-directory scan-shift-fault ODB=$(COMPACT_FINAL) SCAN_SHIFT_OUT=build/scan-sim-compact

place-figures-compact:
	$(MAKE) --no-print-directory place-figures CHECK_ODB=$(COMPACT_FINAL) DERIVATIVE=compact BUILD=$(COMPACT_BUILD)

# The kit's Liberty and layer RC come with the derivative's flow settings
clock-report-compact:
	$(MAKE) --no-print-directory clock-report ODB=$(COMPACT_FINAL) SPEF=$(COMPACT_CLOSED)/6_final.spef \
	  DERIVATIVE=compact BUILD=$(COMPACT_BUILD)

clock-report-fault-compact:
	$(MAKE) --no-print-directory clock-report-fault ODB=$(COMPACT_FINAL) DERIVATIVE=compact BUILD=$(COMPACT_BUILD)

banned-count-compact:
	$(MAKE) --no-print-directory banned-count ODB=$(COMPACT_FINAL)
