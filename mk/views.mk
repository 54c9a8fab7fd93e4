# Hand-off views

# make views writes the views of the closed base database (flow variant
# closed, the closure ECO's result) into build/views/closed,
# make views VARIANT=eco those of the ECO into build/views/eco, and
# make views VARIANT=compact those of the compact derivative's closed database
# (flow variant compact_closed in build/compact) into build/views/compact.
VARIANT ?= closed
VIEWS = $(CURDIR)/build/views/$(VARIANT)
VIEWS_WORK = $(CURDIR)/build/views/work/$(VARIANT)
ifeq ($(VARIANT),compact)
VIEWS_RESULTS = $(COMPACT_BUILD)/results/asap7/rce/compact_closed
VIEWS_FLOW = $(COMPACT_ORFS) WORK_HOME=$(COMPACT_BUILD) FLOW_VARIANT=compact_closed VIEW_BUMPS=$(CURDIR)/$(VIEWS_BUMPS)
VIEWS_BUMPS = signoff/rce_compact.bumps.toml
else
VIEWS_RESULTS = $(BUILD)/results/asap7/rce/$(VARIANT)
VIEWS_FLOW = $(ORFS) FLOW_VARIANT=$(VARIANT)
VIEWS_BUMPS = signoff/rce.bumps.toml
endif
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift

# Sign-off's parasitics and drop reports are taken when its report names this
# database; otherwise the views extract and solve the grid themselves.
VIEWS_SIGNOFF ?= $(CURDIR)/build/signoff/$(if $(filter closed,$(VARIANT)),rce,rce_$(VARIANT))

# The ECO and the derivative are timed and extracted with the updated kit's
# copies under build/kit
VIEWS_KIT = $(if $(KIT_DIR),$(KIT_DIR),$(CURDIR)/build/kit)
VIEWS_LIB_DIR ?= $(if $(filter eco compact,$(VARIANT)),$(VIEWS_KIT)/lib)
VIEWS_RCX_RULES ?= $(if $(filter eco compact,$(VARIANT)),$(VIEWS_KIT)/rcx_patterns.rules,$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# Each OpenROAD run takes at most four threads
VIEWS_THREADS := $(shell n=$(NUM_CORES); echo $$(( n < 4 ? n : 4 )))
VIEWS_RUN = $(VIEWS_FLOW) run NUM_CORES=$(VIEWS_THREADS) \
  VIEW_ODB=$(VIEWS_ODB) VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEWS_WORK) VIEW_LIB_DIR=$(VIEWS_LIB_DIR)

VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/rce_$(corner).spef)
VIEWS_STEMS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_REPORTS = $(foreach stem,$(VIEWS_STEMS),$(VIEWS)/timing/rce_$(stem).rpt)
VIEWS_SDCS = $(foreach stem,$(VIEWS_STEMS),$(VIEWS)/sdc/rce_$(stem).sdc)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/liberty/rce_$(corner).lib $(VIEWS)/liberty/rce_$(corner)_min.lib)
VIEWS_IR = $(VIEWS)/ir/rce_VDD.rpt $(VIEWS)/ir/rce_VSS.rpt
VIEWS_FILES = $(VIEWS)/rce.gds $(VIEWS)/rce.lef $(VIEWS)/rce.v $(VIEWS)/rce_phys.v $(VIEWS)/rce_pins.tsv \
  $(VIEWS)/rce_scan_chains.txt \
  $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_REPORTS) $(VIEWS_IR)

.PHONY: views pin-table
views: $(VIEWS)/README
	@echo "views: $(VARIANT) views in $(VIEWS)"

# Routed GDS. The views name the database rather than the GDS, which is the
# closure's and the ECO's own target, so that they never start a rebuild.
$(VIEWS)/rce.gds: $(VIEWS_ODB)
	mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.gds $@

# Scan chain order, as the flow stitched it
$(VIEWS)/rce_scan_chains.txt: $(VIEWS_RESULTS)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# LEF abstract and netlists
$(VIEWS)/rce.lef $(VIEWS)/rce.v $(VIEWS)/rce_phys.v &: $(VIEWS_ODB) scripts/views_abstract.tcl
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract

# Pin table by edge, also pasted into the integration notes
$(VIEWS)/rce_pins.tsv $(VIEWS_WORK)/rce_pins.rst &: $(VIEWS_ODB) scripts/pin_table.tcl
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	PIN_ODB=$(VIEWS_ODB) PIN_TSV=$(VIEWS)/rce_pins.tsv PIN_RST=$(VIEWS_WORK)/rce_pins.rst \
	  openroad -exit -no_splash -no_init -threads 1 scripts/pin_table.tcl

pin-table: $(VIEWS_WORK)/rce_pins.rst
	@cat $<

# Parasitics of each corner: sign-off's extraction when its report names this
# database, else OpenROAD's with the platform's rules. ASAP7 has one set of
# rules, so one extraction serves every corner.
$(VIEWS_SPEFS) &: $(VIEWS_ODB) scripts/views_spef.tcl
	mkdir -p $(VIEWS)/spef $(VIEWS_WORK)
	@sha=$$(sha256sum $(VIEWS_ODB) | cut -d' ' -f1); \
	if [ -f $(VIEWS_SIGNOFF)/report.json ] && grep -q "\"$$sha\"" $(VIEWS_SIGNOFF)/report.json \
	    && [ -f $(VIEWS_SIGNOFF)/parasitics/SS.spef ] && [ -f $(VIEWS_SIGNOFF)/parasitics/TT.spef ] \
	    && [ -f $(VIEWS_SIGNOFF)/parasitics/FF.spef ]; then \
	  for corner in $(VIEWS_CORNERS); do \
	    echo "views: rce_$$corner.spef from $(VIEWS_SIGNOFF)/parasitics/$$corner.spef"; \
	    cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/spef/rce_$$corner.spef || exit 1; \
	  done; \
	  echo "sign-off's extraction in $(VIEWS_SIGNOFF)/parasitics, whose report names this database" \
	    > $(VIEWS_WORK)/spef.source; \
	else \
	  echo "views: sign-off has no extraction of $(VIEWS_ODB); extracting"; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_spef.tcl RUN_LOG_NAME_STEM=views_spef \
	    VIEW_RCX_RULES=$(VIEWS_RCX_RULES) VIEW_SPEF=$(VIEWS_WORK)/rce.spef || exit 1; \
	  for corner in $(VIEWS_CORNERS); do cp $(VIEWS_WORK)/rce.spef $(VIEWS)/spef/rce_$$corner.spef || exit 1; done; \
	  echo "OpenROAD's extract_parasitics with $(VIEWS_RCX_RULES), one extraction for every corner" \
	    > $(VIEWS_WORK)/spef.source; \
	fi

# Timing report and standalone SDC of each mode and corner
$(VIEWS)/timing/rce_%.rpt $(VIEWS)/sdc/rce_%.sdc: $(VIEWS_SPEFS) constraints/rce_func.sdc constraints/rce_shift.sdc \
    scripts/views_timing.tcl scripts/views_liberty.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$* \
	  VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEW_SPEF=$(VIEWS)/spef/rce_$(lastword $(subst _, ,$*)).spef

# Liberty model of each corner, one corner a session, and its companion with
# the early clock-to-output times
$(VIEWS)/liberty/rce_%.lib $(VIEWS)/liberty/rce_%_min.lib: $(VIEWS)/sdc/rce_func_%.sdc $(VIEWS_SPEFS) scripts/views_model.tcl scripts/views_liberty.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_model.tcl RUN_LOG_NAME_STEM=views_model_$* \
	  VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/spef/rce_$*.spef

# Static IR drop of each rail: sign-off's report when it names this database,
# else analyze_power_grid fed at the bump points of the bump model
$(VIEWS_IR) &: $(VIEWS_ODB) $(VIEWS)/spef/rce_SS.spef scripts/views_ir.tcl $(VIEWS_BUMPS)
	mkdir -p $(VIEWS)/ir $(VIEWS_WORK)
	@sha=$$(sha256sum $(VIEWS_ODB) | cut -d' ' -f1); \
	if [ -f $(VIEWS_SIGNOFF)/report.json ] && grep -q "\"$$sha\"" $(VIEWS_SIGNOFF)/report.json \
	    && grep -q "Percentage drop" $(VIEWS_SIGNOFF)/ir/VDD.log && grep -q "Percentage drop" $(VIEWS_SIGNOFF)/ir/VSS.log; then \
	  for net in VDD VSS; do \
	    echo "views: rce_$$net.rpt from $(VIEWS_SIGNOFF)/ir/$$net.log"; \
	    cp $(VIEWS_SIGNOFF)/ir/$$net.log $(VIEWS)/ir/rce_$$net.rpt || exit 1; \
	  done; \
	  echo "sign-off's ir check in $(VIEWS_SIGNOFF)/ir, whose report names this database" > $(VIEWS_WORK)/ir.source; \
	else \
	  echo "views: sign-off has no drop report of $(VIEWS_ODB); solving the grid"; \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_ir.tcl RUN_LOG_NAME_STEM=views_ir \
	    VIEW_SPEF=$(VIEWS)/spef/rce_SS.spef || exit 1; \
	  echo "analyze_power_grid in scripts/views_ir.tcl at the bump points of $(VIEWS_BUMPS), default activity" \
	    > $(VIEWS_WORK)/ir.source; \
	fi

# Manifest
$(VIEWS)/README: $(VIEWS_FILES) scripts/views_manifest.sh
	scripts/views_manifest.sh $(VARIANT) $(VIEWS) $(VIEWS_WORK) $(VIEWS_ODB) > $@.new
	mv $@.new $@
	@cat $@

# Read each view back: LEF pins and obstructions against the database, the
# GDS outline, each Liberty model against the flat timing, and each SPEF and
# SDC in a fresh sta
VIEWS_LEF ?= $(VIEWS)/rce.lef
VIEWS_CHECKS = views-check-lef views-check-gds $(foreach corner,$(VIEWS_CORNERS),views-check-model-$(corner)) \
  $(foreach stem,$(VIEWS_STEMS),views-check-sta-$(stem))

.PHONY: views-check views-check-lef views-check-gds views-check-fault
views-check:
	@passed=0; failed=0; \
	for step in $(VIEWS_CHECKS); do \
	  echo "views-check: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "views-check: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "views-check: $$step FAILED"; \
	  fi; \
	done; \
	echo "views-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

views-check-lef:
	CHECK_ODB=$(VIEWS_ODB) CHECK_LEF=$(VIEWS_LEF) openroad -exit -no_splash -no_init -threads 1 scripts/check_views_lef.tcl

views-check-gds:
	python3 scripts/check_views_gds.py $(VIEWS)/rce.gds $(VIEWS_RESULTS)/6_final.def rce

# sta's exit status does not reach make through the pipe, so the verdict is
# read from the log
views-check-model-%:
	mkdir -p $(VIEWS_WORK)
	CHECK_DIR=$(VIEWS) CHECK_WORK=$(VIEWS_WORK) CHECK_CORNER=$* \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views_model.tcl 2>&1 \
	  | tee $(VIEWS_WORK)/check_model_$*.log
	grep -q "^check_views_model: PASS $*$$" $(VIEWS_WORK)/check_model_$*.log

views-check-sta-%:
	mkdir -p $(VIEWS_WORK)
	CHECK_DIR=$(VIEWS) CHECK_WORK=$(VIEWS_WORK) CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_views_sta.tcl 2>&1 \
	  | grep -v "STA-1212" | tee $(VIEWS_WORK)/check_sta_$*.log
	grep -q "^check_views_sta: PASS $(subst _, ,$*)$$" $(VIEWS_WORK)/check_sta_$*.log

# The LEF check must fail on copies of the abstract with one pin removed, with
# the obstructions stopping 2.062 um short of the east edge as those of
# release 1.0 did, and with the obstructions' design rule width removed, which
# makes them wide metal too close to the M4 and M5 pins
VIEWS_FAULT_PIN = tile_data[38]
VIEWS_FAULT_TRIM = 2.062
VIEWS_FAULT_LAYERS = M1 M2 M3 M4 M5 M6 M7
VIEWS_FAULT_PIN_LAYERS = M4 M5

views-check-fault:
	mkdir -p $(VIEWS_WORK)/fault
	awk -v pin='$(VIEWS_FAULT_PIN)' '$$1 == "PIN" && $$2 == pin {skip = 1} !skip {print} $$1 == "END" && $$2 == pin {skip = 0}' \
	  $(VIEWS)/rce.lef > $(VIEWS_WORK)/fault/rce.lef
	@if $(MAKE) --no-print-directory views-check-lef VIEWS_LEF=$(VIEWS_WORK)/fault/rce.lef > $(VIEWS_WORK)/fault/check.log 2>&1; then \
	  cat $(VIEWS_WORK)/fault/check.log; \
	  echo "views-check-fault: the LEF without $(VIEWS_FAULT_PIN) passed, which it must not"; \
	  exit 1; \
	elif grep -qF "FAIL port $(VIEWS_FAULT_PIN) is missing from the LEF" $(VIEWS_WORK)/fault/check.log; then \
	  grep "check_views_lef:" $(VIEWS_WORK)/fault/check.log; \
	  echo "views-check-fault: the LEF without $(VIEWS_FAULT_PIN) failed, as it must"; \
	else \
	  cat $(VIEWS_WORK)/fault/check.log; \
	  echo "views-check-fault: the LEF check failed, but not on the missing $(VIEWS_FAULT_PIN)"; \
	  exit 1; \
	fi
	awk -v trim='$(VIEWS_FAULT_TRIM)' '$$1 == "SIZE" && !width {width = $$2} $$1 == "OBS" {obstruction = 1} \
	  obstruction && $$1 == "END" {obstruction = 0} obstruction && $$1 == "RECT" && $$2 >= width - trim {next} \
	  obstruction && $$1 == "RECT" && $$4 > width - trim {$$4 = width - trim} {print}' \
	  $(VIEWS)/rce.lef > $(VIEWS_WORK)/fault/rce_short.lef
	@if $(MAKE) --no-print-directory views-check-lef VIEWS_LEF=$(VIEWS_WORK)/fault/rce_short.lef > $(VIEWS_WORK)/fault/check_short.log 2>&1; then \
	  cat $(VIEWS_WORK)/fault/check_short.log; \
	  echo "views-check-fault: the LEF obstructed $(VIEWS_FAULT_TRIM) um short of the east edge passed, which it must not"; \
	  exit 1; \
	elif missing=$$(for layer in $(VIEWS_FAULT_LAYERS); do \
	    grep -q "FAIL $$layer leaves .* unobstructed" $(VIEWS_WORK)/fault/check_short.log || echo $$layer; done); \
	    [ -z "$$missing" ]; then \
	  grep "check_views_lef:" $(VIEWS_WORK)/fault/check_short.log; \
	  echo "views-check-fault: the LEF obstructed $(VIEWS_FAULT_TRIM) um short of the east edge failed on $(VIEWS_FAULT_LAYERS), as it must"; \
	else \
	  cat $(VIEWS_WORK)/fault/check_short.log; \
	  echo "views-check-fault: the LEF check failed, but found no open strip on" $$missing; \
	  exit 1; \
	fi
	sed 's/ DESIGNRULEWIDTH [0-9.]*//' $(VIEWS)/rce.lef > $(VIEWS_WORK)/fault/rce_wide.lef
	@if $(MAKE) --no-print-directory views-check-lef VIEWS_LEF=$(VIEWS_WORK)/fault/rce_wide.lef > $(VIEWS_WORK)/fault/check_wide.log 2>&1; then \
	  cat $(VIEWS_WORK)/fault/check_wide.log; \
	  echo "views-check-fault: the LEF without design rule widths passed, which it must not"; \
	  exit 1; \
	elif missing=$$(for layer in $(VIEWS_FAULT_PIN_LAYERS); do \
	    grep -q "FAIL $$layer obstruction reaches within" $(VIEWS_WORK)/fault/check_wide.log || echo $$layer; done); \
	    [ -z "$$missing" ]; then \
	  grep "check_views_lef:" $(VIEWS_WORK)/fault/check_wide.log; \
	  echo "views-check-fault: the LEF without design rule widths failed on the pins of $(VIEWS_FAULT_PIN_LAYERS), as it must"; \
	else \
	  cat $(VIEWS_WORK)/fault/check_wide.log; \
	  echo "views-check-fault: the LEF check failed, but found no blocked pin on" $$missing; \
	  exit 1; \
	fi

# A database that the views need and the flow has not written
$(VIEWS_RESULTS)/%:
	@echo "views: $@ does not exist; build the $(VARIANT) database first"
	@exit 1
