# Satinwood-RCE build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build/rce
NUM_CORES ?= 4

# The platform sets its own list, so this one goes on the command line
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

# Own scripts run in the flow's environment
RUN = $(ORFS) run
RUN_LOGS = $(BUILD)/logs/asap7/rce/base

# Flow stages
.PHONY: synth floorplan place cts route finish gds
synth floorplan place cts route finish:
	$(ORFS) $@

gds: finish

# Any other target of the flow, such as flow-clean_place or flow-do-cts
flow-%:
	$(ORFS) $*

# Continuous integration: through global placement, then the checks
.PHONY: ci-place check-place check-floorplan check-floorplan-flipped
ci-place:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place check-floorplan

check-place:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_func CHECK_MODE=func
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift CHECK_MODE=shift

check-floorplan:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-flipped:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_flipped.tcl RUN_LOG_NAME_STEM=check_floorplan_flipped

# Testbench sign-off: bench, coverage and mutants on the RTL
.PHONY: bench four-state four-state-fault
SIGNOFF_BENCH_OUT ?= build/signoff-bench

bench:
	signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_BENCH_OUT)

# Four-state reset simulation in Icarus
FOUR_STATE_OUT ?= build/four_state

four-state:
	scripts/four_state.sh --out $(FOUR_STATE_OUT)

# The broken copy must fail by the simulation's own verdict, which is exit status 1
four-state-fault:
	@scripts/four_state.sh --out $(FOUR_STATE_OUT)_fault --fault tests/faults/score_valid_reset.patch; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "four-state-fault: the broken copy failed, as it must"; \
	else \
	  echo "four-state-fault: the broken copy gave exit status $$status instead of a FAIL"; \
	  exit 1; \
	fi

# Placement figures: counts, utilization, SLVT share
.PHONY: place-figures
place-figures:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/place_figures.tcl RUN_LOG_NAME_STEM=place_figures

# The SLVT check must fail on a copy with most cells swapped to SLVT
.PHONY: place-figures-fault
place-figures-fault:
	$(RUN) RUN_SCRIPT=$(CURDIR)/tests/faults/slvt_swap.tcl RUN_LOG_NAME_STEM=slvt_swap FAULT_ODB=$(BUILD)/slvt_fault.odb
	@if $(MAKE) --no-print-directory place-figures CHECK_ODB=$(BUILD)/slvt_fault.odb; then \
	  echo "place-figures-fault: the SLVT-heavy copy passed, which it must not"; \
	  exit 1; \
	else \
	  echo "place-figures-fault: the SLVT-heavy copy failed, as it must"; \
	fi

# Static IR drop estimate at the bump model on the placed design
.PHONY: ir-estimate
ir-estimate:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate PROJECT_DIR=$(CURDIR)

# Continuous integration: the test command of the README
# Each step counts; the last line gives the passed and failed steps.
CI_STEPS = bench four-state four-state-fault ci-place place-figures-ci early check-floorplan-flipped \
  scan-shift-ci scan-shift-fault-ci
PLACED = $(BUILD)/results/asap7/rce/base/3_3_place_gp.odb

.PHONY: ci early place-figures-ci scan-shift-ci scan-shift-fault-ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

early:
	signoff run signoff/rce.toml --early $(PLACED) --out build/signoff-early

place-figures-ci:
	$(MAKE) --no-print-directory place-figures CHECK_ODB=$(PLACED)

# Scan shift simulation through every chain, on the final database once there is one
.PHONY: scan-shift scan-shift-fault
SCAN_RESULTS = $(BUILD)/results/asap7/rce/base
ODB ?= $(if $(wildcard $(SCAN_RESULTS)/6_final.odb),$(SCAN_RESULTS)/6_final.odb,$(SCAN_RESULTS)/3_place.odb)
SCAN_SHIFT_OUT ?= build/scan-sim

scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --odb $(ODB) --out $(SCAN_SHIFT_OUT)

# The copy with a chain one flop short must fail by the simulation's own verdict
scan-shift-fault:
	@FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh --odb $(ODB) --out $(SCAN_SHIFT_OUT)_fault \
	  --fault tests/faults/scan_chain_skip.tcl; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "scan-shift-fault: the broken chain failed, as it must"; \
	else \
	  echo "scan-shift-fault: the broken chain gave exit status $$status instead of a FAIL"; \
	  exit 1; \
	fi

# Scan shift on the database that CI places, whose chains are stitched
scan-shift-ci:
	$(MAKE) --no-print-directory scan-shift ODB=$(PLACED)

scan-shift-fault-ci:
	$(MAKE) --no-print-directory scan-shift-fault ODB=$(PLACED)

# Clock tree figures at both corners. ODB on the command line names the database,
# which is otherwise the final one, or the clock tree's before routing.
.PHONY: clock-report clock-report-fault
CLOCK_RESULTS = $(BUILD)/results/asap7/rce/base
CLOCK_ODB = $(if $(filter file,$(origin ODB)),$(if $(wildcard $(CLOCK_RESULTS)/6_final.odb),$(CLOCK_RESULTS)/6_final.odb,$(CLOCK_RESULTS)/4_cts.odb),$(ODB))

clock-report:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report CLOCK_ODB=$(CLOCK_ODB)

# The report must fail on a copy with one grid bank off the clock tree, and on
# one with a tile-port register clocked late
clock-report-fault:
	$(RUN) RUN_SCRIPT=$(CURDIR)/tests/faults/sram_clock_open.tcl RUN_LOG_NAME_STEM=sram_clock_open \
	  CLOCK_ODB=$(CLOCK_ODB) FAULT_ODB=$(BUILD)/sram_clock_fault.odb
	@if $(MAKE) --no-print-directory clock-report ODB=$(BUILD)/sram_clock_fault.odb; then \
	  echo "clock-report-fault: the copy with an open SRAM clock passed, which it must not"; \
	  exit 1; \
	elif grep -q "FAIL SRAM .* has no clock net" $(RUN_LOGS)/clock_report.log; then \
	  echo "clock-report-fault: the copy with an open SRAM clock failed, as it must"; \
	else \
	  echo "clock-report-fault: the report failed, but not on the open SRAM clock"; \
	  exit 1; \
	fi
	$(RUN) RUN_SCRIPT=$(CURDIR)/tests/faults/port_clock_late.tcl RUN_LOG_NAME_STEM=port_clock_late \
	  CLOCK_ODB=$(CLOCK_ODB) FAULT_ODB=$(BUILD)/port_clock_fault.odb
	@if $(MAKE) --no-print-directory clock-report ODB=$(BUILD)/port_clock_fault.odb; then \
	  echo "clock-report-fault: the copy with a late port register passed, which it must not"; \
	  exit 1; \
	elif grep -q "FAIL clk .*: port register .* over 30.0 ps" $(RUN_LOGS)/clock_report.log; then \
	  echo "clock-report-fault: the copy with a late port register failed, as it must"; \
	else \
	  echo "clock-report-fault: the report failed, but not on the late port register"; \
	  exit 1; \
	fi

# Full build to GDS, the closure ECO on the routed base (mk/closure.mk), the
# whole sign-off of the closed database and the project's own checks, then the
# kit-update ECO (mk/eco.mk) with its checks and sign-off. Each step counts,
# as in CI; a signoff step passes on SIGNOFF PASS or SIGNOFF OPEN (every miss
# on the pending list).
FINAL = $(BUILD)/results/asap7/rce/closed/6_final.odb
ECO_FINAL = $(BUILD)/results/asap7/rce/eco/6_final.odb
SIGNOFF_OUT ?= build/signoff/rce
SIGNOFF_ECO_OUT ?= build/signoff/rce_eco
SIGNOFF_STEPS = flow-final closure bumps-check signoff-run scan-shift-final scan-shift-fault-final four-state four-state-fault \
  place-figures-final clock-report-final clock-report-fault-final \
  kit-update-fault banned-count-final eco eco-check eco-check-fault signoff-run-eco scan-shift-eco

.PHONY: signoff flow-final signoff-run scan-shift-final scan-shift-fault-final place-figures-final \
  clock-report-final clock-report-fault-final banned-count-final signoff-run-eco scan-shift-eco
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

flow-final:
	$(ORFS) finish

# SIGNOFF_FLAGS adds options to both sign-off runs. The command refuses
# --record together with --release, so a release records its figures in a
# run of its own first and then runs with --release alone.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/rce.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-run-eco:
	signoff run signoff/rce_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_FLAGS)

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift ODB=$(FINAL)

scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift ODB=$(ECO_FINAL) SCAN_SHIFT_OUT=build/scan-sim-eco

# The closed database before the kit update holds no banned instance
banned-count-final:
	$(MAKE) --no-print-directory banned-count ODB=$(FINAL)

scan-shift-fault-final:
	$(MAKE) --no-print-directory scan-shift-fault ODB=$(FINAL)

place-figures-final:
	$(MAKE) --no-print-directory place-figures CHECK_ODB=$(FINAL)

clock-report-final:
	$(MAKE) --no-print-directory clock-report ODB=$(FINAL) SPEF=$(dir $(FINAL))6_final.spef

clock-report-fault-final:
	$(MAKE) --no-print-directory clock-report-fault ODB=$(FINAL)

# Bump feed points for sign-off's drop check, written from the floorplan into
# the committed signoff/rce.bumps.toml; bumps-check fails if the floorplan has
# moved the M9 straps since
FLOORPLAN = $(BUILD)/results/asap7/rce/base/2_floorplan.odb
.PHONY: bumps bumps-check
bumps:
	ODB=$(FLOORPLAN) OUT=signoff/rce.bumps.toml openroad -exit -no_splash -no_init scripts/bumps.tcl

bumps-check:
	ODB=$(FLOORPLAN) OUT=$(BUILD)/rce.bumps.toml openroad -exit -no_splash -no_init scripts/bumps.tcl
	diff signoff/rce.bumps.toml $(BUILD)/rce.bumps.toml

# Congestion map of a globally routed database. ODB and OUT on the command line
# name the database and the picture.
.PHONY: congestion-map congestion-map-fault
CONGESTION_ODB = $(if $(filter file,$(origin ODB)),$(BUILD)/results/asap7/rce/base/5_1_grt.odb,$(ODB))
CONGESTION_PNG = $(if $(OUT),$(OUT),$(BUILD)/congestion.png)

congestion-map:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/congestion_map.tcl RUN_LOG_NAME_STEM=congestion_map \
	  CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_PNG=$(CONGESTION_PNG)

# The map must fail on the placed database, which has no global routes
congestion-map-fault:
	@if $(MAKE) --no-print-directory congestion-map ODB=$(BUILD)/results/asap7/rce/base/3_place.odb \
	  OUT=$(BUILD)/congestion_fault.png; then \
	  echo "congestion-map-fault: the placed database passed, which it must not"; \
	  exit 1; \
	elif grep -q "FAIL .* holds no global routing data" $(RUN_LOGS)/congestion_map.log; then \
	  echo "congestion-map-fault: the placed database failed, as it must"; \
	else \
	  echo "congestion-map-fault: the map failed, but not for want of routing data"; \
	  exit 1; \
	fi

# Kit update, ECO, hand-off views and pictures
include $(wildcard mk/*.mk)
