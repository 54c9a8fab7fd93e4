# Closure ECO on the routed base, into flow variant closed
#
# The base build's detailed route changes the wires that global routing
# estimated, so a few hold, setup and slew misses appear only on the
# extraction of the routed database. This stage times the base's 6_final.odb
# on its own extraction with the installed kit's Liberty at SS, TT and FF,
# repairs by sizing and buffering alone, routes the touched nets
# incrementally and writes fill, reports and GDS. Sign-off and the kit-update
# ECO start from its 6_final.odb.

# The compact derivative's closure runs these rules with DERIVATIVE=compact
# and BUILD naming its folder (make compact-closure). It starts from the
# derivative's routed database and is timed and extracted with the updated
# kit's views, as the kit-update ECO is.
ifeq ($(DERIVATIVE),compact)
CLOSURE_SOURCE = $(BUILD)/results/asap7/rce/compact
CLOSURE_VARIANT = compact_closed
else
CLOSURE_SOURCE = $(BUILD)/results/asap7/rce/base
CLOSURE_VARIANT = closed
endif
CLOSURE_RESULTS = $(BUILD)/results/asap7/rce/$(CLOSURE_VARIANT)
CLOSURE_SPEF = $(CLOSURE_RESULTS)/6_0_start.spef
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MACRO_LIBS = $(foreach name,fakeram_256x128 fakeram_256x64,$(KIT_LIB_DIR)/$(name).lib)
KIT_LIBS = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*))) $(KIT_MACRO_LIBS)
INSTALLED_VIEWS = CORNERS='SS TT FF' 'SS_LIB_FILES=$(call KIT_LIBS,SS)' 'TT_LIB_FILES=$(call KIT_LIBS,TT)' \
  'FF_LIB_FILES=$(call KIT_LIBS,FF)' 'LIB_FILES=$(call KIT_LIBS,SS)' \
  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules BANNED_CELLS=
CLOSURE_VIEWS = $(if $(filter compact,$(DERIVATIVE)),$(ECO_VIEWS),$(INSTALLED_VIEWS))
# Setup is repaired 10 ps beyond the target and slew 5% beyond the limit,
# because routing the touched nets moves them again.
# Port registers beyond 25 ps of their clock's mean are moved behind a buffer
# of their own, which leaves 5 ps of the specification's 30 ps to routing.
# Shift mode is timed beside the functional mode after every repair round.
# The derivative's closure repairs setup 30 ps beyond the target: in its
# first release build (compact-4) routing the touched nets took 20.1 ps of
# SS setup from the repaired placement (+10.9 to -9.2 ps), where the base's
# took less than its 10 ps.
CLOSURE_SETUP_MARGIN = $(if $(filter compact,$(DERIVATIVE)),30,10)
CLOSURE_MARGINS = ECO_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5 ECO_PORT_SKEW=25 \
  ECO_SHIFT_SDC=$(CURDIR)/constraints/rce_shift.sdc

.PHONY: closure closure-repair closure-extract
$(CLOSURE_SPEF): $(CLOSURE_SOURCE)/6_final.odb
	$(RUN) FLOW_VARIANT=$(CLOSURE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_closure_extract \
	  $(CLOSURE_VIEWS) ECO_STEP=extract ECO_ODB=$(CLOSURE_SOURCE)/6_final.odb ECO_SPEF=$@

closure-extract: $(CLOSURE_SPEF)

# The GDS is written last, so it stands for the whole stage
ECO_SCRIPTS = flow/eco.tcl flow/eco_mode_timing.tcl flow/eco_port_skew.tcl flow/clock_arrivals.tcl flow/padding.tcl \
  flow/guard_legalizer.tcl

closure: $(CLOSURE_RESULTS)/6_final.gds

ifeq ($(DERIVATIVE),compact)
# The derivative's closure runs in two passes. In compact-4 the first pass's
# repair read +30.5 ps at SS with its changed nets estimated from their global
# routes, while the same repaired placement on the start extraction read
# -2.3 ps on the worst path, and -11.3 ps once routed. The first pass keeps
# its result when routing leaves a miss; the second starts from that result
# and its own extraction, so it repairs what the extraction shows, with the
# base's 10 ps margin, and fails the stage on any miss after its route. It
# starts from a closed database, as the kit-update ECO does, so it routes
# globally afresh and estimates the changed nets from placement (ECO_START,
# mk/eco.mk): from the first pass's guides the resizer stopped with RSZ-0074.
CLOSURE_PASS1 = $(CLOSURE_RESULTS)/6_1_pass1.odb

# The second pass also repairs the scan-enable tree, whose nets the
# constraints hold constant. It gives BUFx24 to each buffer with 64 or more
# loads, then splits every net with a load over 270 ps on the first pass's
# extraction (sign-off's limit is 320) into groups of up to 20 loads behind a
# BUFx8, until the changed nets read under 150 ps on placement estimates.
# compact-4's sign-off found 27 to 31 pins up to 53 ps over the limit after
# the sizing alone.
CLOSURE_TEST_PORT = ECO_TEST_PORT_FANOUT=64 ECO_TEST_PORT_SLEW=270 ECO_TEST_PORT_TARGET=150 \
  ECO_TEST_PORT_GROUP=20 ECO_TEST_PORT_BUFFER=BUFx8_ASAP7_75t_L

$(CLOSURE_PASS1): $(CLOSURE_SPEF) $(ECO_SCRIPTS)
	$(RUN) FLOW_VARIANT=$(CLOSURE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_closure \
	  $(CLOSURE_VIEWS) $(CLOSURE_MARGINS) ECO_NEXT_PASS=1 ECO_ODB=$(CLOSURE_SOURCE)/6_final.odb \
	  ECO_SDC=$(CLOSURE_SOURCE)/6_final.sdc ECO_SPEF=$(CLOSURE_SPEF)
	cp $(CLOSURE_RESULTS)/6_1_fill.spef $(CLOSURE_RESULTS)/6_1_pass1.spef
	cp $(CLOSURE_RESULTS)/6_1_fill.odb $@

$(CLOSURE_RESULTS)/6_final.gds: $(CLOSURE_PASS1)
	$(RUN) FLOW_VARIANT=$(CLOSURE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_closure_pass2 \
	  $(CLOSURE_VIEWS) $(subst ECO_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN),ECO_SETUP_MARGIN=10,$(CLOSURE_MARGINS)) \
	  $(ECO_START) $(CLOSURE_TEST_PORT) ECO_ODB=$(CLOSURE_PASS1) ECO_SDC=$(CLOSURE_SOURCE)/6_final.sdc \
	  ECO_SPEF=$(CLOSURE_RESULTS)/6_1_pass1.spef
	$(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) do-6_report
	cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(CLOSURE_RESULTS)/6_final.sdc
	cp $(CLOSURE_SOURCE)/scan_chains.txt $(CLOSURE_RESULTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) do-gds
else
$(CLOSURE_RESULTS)/6_final.gds: $(CLOSURE_SPEF) $(ECO_SCRIPTS)
	$(RUN) FLOW_VARIANT=$(CLOSURE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_closure \
	  $(CLOSURE_VIEWS) $(CLOSURE_MARGINS) ECO_ODB=$(CLOSURE_SOURCE)/6_final.odb \
	  ECO_SDC=$(CLOSURE_SOURCE)/6_final.sdc ECO_SPEF=$(CLOSURE_SPEF)
	$(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) do-6_report
	cp $(CLOSURE_RESULTS)/6_1_fill.sdc $(CLOSURE_RESULTS)/6_final.sdc
	cp $(CLOSURE_SOURCE)/scan_chains.txt $(CLOSURE_RESULTS)/scan_chains.txt
	$(ORFS) FLOW_VARIANT=$(CLOSURE_VARIANT) do-gds
endif

# The closure up to the router, which writes 6_0_repaired.odb for judging
closure-repair: $(CLOSURE_SPEF)
	$(RUN) FLOW_VARIANT=$(CLOSURE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_closure_repair \
	  $(CLOSURE_VIEWS) $(CLOSURE_MARGINS) ECO_STEP=repair ECO_ODB=$(CLOSURE_SOURCE)/6_final.odb \
	  ECO_SPEF=$(CLOSURE_SPEF)
