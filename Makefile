# Cresset-RAS: synthesis and layout, one level at a time (LEVEL=plane or LEVEL=cresset)

LEVEL ?= plane
BUILD_DIR ?= build/$(LEVEL)
B := $(BUILD_DIR)

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE
SHELL := /bin/bash

# Kit: ASAP7 at the slow corner. RVT comes first, so that flops and clock
# buffers are RVT; LVT and SLVT serve the late paths.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_FILES := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(if $(filter RVT,$(vt)),$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib))
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
# Weak cells crowd the pins, DFFHQx4 has no scan twin, and the design has
# no latches or falling-edge flops
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*
# Threshold flavours by cell name; at most 25% of the cells may be SLVT
REPORT_VT_FLAVOURS := SLVT:*_SL LVT:*_L RVT:*_R
REPORT_LIMITED_FLAVOUR := SLVT
REPORT_LIMITED_FLAVOUR_PCT := 25
SCAN_TWINS := DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R \
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R

include tools/tools.mk
include flow/$(LEVEL).mk
-include model/model.mk
-include tests/formal/formal.mk
# The project's own sign-off scripts, each with its make fragment. They
# measure the top's final layout. During layout work, before the top is
# routed, TOP_VIEW=placed points util, scan and xreset at its placed
# database instead, and their verdict lines name what they measured.
TOP_VIEW ?= final
ifneq ($(filter-out final placed,$(TOP_VIEW)),)
$(error TOP_VIEW is final or placed, not $(TOP_VIEW))
endif
-include $(sort $(wildcard scripts/*.mk))

# Unit benches and the engine's pipeline model run in their own make, since
# their fragments share target names
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*.mk)))
.PHONY: unit $(UNIT_BENCHES:%=unit-%) model-engine
unit: $(UNIT_BENCHES:%=unit-%)
$(UNIT_BENCHES:%=unit-%): unit-%:
	$(MAKE) --no-print-directory -f tests/unit/$*.mk
model-engine:
	$(MAKE) --no-print-directory -f tests/unit/ctx_engine.mk model-engine
model: model-engine

FLOW_COMMON := flow/common
# The constraints with the files that they source
SDC_DEPS = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
KIT_VARS := PLATFORM_DIR TECH_LEF SC_LEFS LIB_FILES SITE TAP_CELL DONT_USE SCAN_TWINS
LEVEL_VARS := TOP SDC_FILE MACRO_LEFS MACRO_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PNR_RUN

# Settings from the environment (such as those that the make of another
# level passes on) are left out.
own_vars = $(foreach v,$(1),$(if $(filter file override command line,$(origin $(v))),$(v)))

export LEVEL BUILD_DIR FLOW_COMMON $(KIT_VARS) $(LEVEL_VARS)
export $(call own_vars,$(filter SYNTH_% FLOORPLAN_% PDN_% SCAN_% PLACE_% REPORT_% CHECK_% EQUIV_%,$(.VARIABLES)))

# Content stamps. A stage's stamp holds the sums of its input files and the
# values of its settings, and is rewritten only when they change, so make
# reruns a stage on new content and never on a new date alone.
stage_vars = $(sort $(KIT_VARS) $(LEVEL_VARS) $(call own_vars,$(filter $(addsuffix _%,$(1)),$(.VARIABLES))))
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && \
   $(foreach v,$(2),printf '%s=%s\n' '$(v)' '$(strip $($(v)))' &&) true; } > $@.part
@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; echo "$(notdir $@): inputs changed"; fi
endef

stage_script = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/common/$(1).tcl)
# A stage's script with every script that it sources, directly or through
# another
stage_sources = $(shell flow/sourced_files $(call stage_script,$(1)))

define run_stage
@mkdir -p $(B)/logs $(B)/reports
@echo "$(LEVEL) $(1)"
@start=$$(date +%s); \
if $(PNR_RUN) $(call stage_script,$(1)) > $(B)/logs/$(1).log 2>&1; then \
  echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s"; \
else \
  tail -n 30 $(B)/logs/$(1).log; echo "$(LEVEL) $(1) failed, log in $(B)/logs/$(1).log"; \
  if [ -f $@ ]; then mv $@ $@.failed; echo "its database kept as $@.failed"; fi; exit 1; \
fi
endef

# Synthesis. SYNTH_DEFINES, given on the command line, holds macro
# definitions for the RTL, such as CRESSET_EB_DEPTH=12 for a plane of another
# elastic buffer depth.
SYNTH_TOP = $(TOP)
# Synthesis reads a copy of the RTL taken when it starts, and the equivalence
# check proves the netlist against the same copy, so that an RTL file saved
# during a run cannot part the two.
RTL_COPY = $(addprefix $(B)/rtl_copy/,$(RTL))
SYNTH_RTL = $(RTL_COPY)
SYNTH_SDC = $(SDC_FILE)
SYNTH_SDC_DIR = /opt/signoff
SYNTH_LIBS = $(LIB_FILES) $(MACRO_LIBS)
SYNTH_STAGES = $(B)/synth_stages
SYNTH_REPORTS = $(B)/reports
SYNTH_OUT = $(B)/synth.v
SYNTH_THREADS = $(THREADS)
SYNTH_KEEP_CELLS := ICG*
export SYNTH_KEEP_CELLS SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_SDC_DIR SYNTH_LIBS SYNTH_STAGES SYNTH_REPORTS SYNTH_OUT SYNTH_THREADS

$(B)/stamps/1_synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC_DEPS) $(MACRO_LIBS) $(wildcard tools/synth.tcl),$(call stage_vars,SYNTH) SYNTH_RUN)

$(B)/synth.v: $(B)/stamps/1_synth.sha
	@mkdir -p $(B)/logs $(B)/reports
	@rm -rf $(SYNTH_STAGES) $(B)/rtl_copy
	@for file in $(RTL); do mkdir -p $(B)/rtl_copy/$$(dirname $$file) && cp $$file $(B)/rtl_copy/$$file; done
	@echo "$(LEVEL) synthesis"
	@start=$$(date +%s); \
	if $(SYNTH_RUN) > $(B)/logs/1_synth.log 2>&1; then \
	  echo "$(LEVEL) synthesis: $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(B)/logs/1_synth.log; echo "$(LEVEL) synthesis failed, log in $(B)/logs/1_synth.log"; exit 1; \
	fi

# Layout stages, each from the last one's result
LAYOUT_STAGES := 2_floorplan 3_pdn 4_scan 5_place
input_2_floorplan := $(B)/synth.v
input_3_pdn := $(B)/2_floorplan.odb
input_4_scan := $(B)/3_pdn.odb
input_5_place := $(B)/4_scan.odb
prefix_2_floorplan := FLOORPLAN SCAN_TWINS
prefix_3_pdn := PDN
prefix_4_scan := SCAN
prefix_5_place := PLACE SCAN

define layout_stage
$(B)/stamps/$(1).sha: $(input_$(1)) FORCE
	$$(call stamp,$(input_$(1)) $$(call stage_sources,$(1)) $$(SDC_DEPS) $$(MACRO_LEFS) $$(MACRO_LIBS),$$(call stage_vars,$(prefix_$(1))))

$(B)/$(1).odb: $(B)/stamps/$(1).sha
	$$(call run_stage,$(1))
endef
$(foreach s,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(s))))

# Clock tree and routing, each from the last one's result. These stages time
# both modes at the slow and the fast corner in one session, for repair in
# all four.
ROUTE_STAGES := 6_cts 7_groute 8_route 8_eco 9_final
FAST_LIB_FILES = $(call corner_libs,FF)
export FAST_LIB_FILES
export $(call own_vars,$(filter CTS_% GROUTE_% ROUTE_% ECO_% FAST_MACRO_%,$(.VARIABLES)))
input_6_cts := $(B)/5_place.odb
input_7_groute := $(B)/6_cts.odb
input_8_route := $(B)/7_groute.odb
input_8_eco := $(B)/8_route.odb
input_9_final := $(B)/8_eco.odb
prefix_6_cts := CTS SCAN FAST
prefix_7_groute := CTS GROUTE FAST
prefix_8_route := CTS GROUTE ROUTE FAST
prefix_8_eco := ROUTE ECO FAST
prefix_9_final :=
define route_stage
$(B)/stamps/$(1).sha: $(input_$(1)) FORCE
	$$(call stamp,$(input_$(1)) $$(call stage_sources,$(1)) $$(LAYOUT_TOOL_TCL) $$(SDC_DEPS) $$(CTS_SHIFT_SDC) $$(MACRO_LEFS) $$(MACRO_LIBS) $$(FAST_MACRO_LIBS),$$(call stage_vars,$(prefix_$(1))))

$(B)/$(1).odb: $(B)/stamps/$(1).sha
	$$(call run_stage,$(1))
endef
$(foreach s,$(ROUTE_STAGES),$(eval $(call route_stage,$(s))))

$(B)/final.def: $(B)/9_final.odb

$(B)/final.gds: $(B)/9_final.odb flow/common/9_final_gds.py $(FINAL_GDS_MACROS)
	@echo "$(LEVEL) GDS"
	@FINAL_GDS_MACROS="$(abspath $(FINAL_GDS_MACROS))" FINAL_GDS_EMPTY="$(FINAL_GDS_EMPTY)" MACRO_LEFS="$(abspath $(MACRO_LEFS))" $(PYTHON_EXE) flow/common/9_final_gds.py $(B)/final.def $@.part > $(B)/logs/9_final_gds.log 2>&1 || \
	  { cat $(B)/logs/9_final_gds.log; echo "$(LEVEL) GDS failed"; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -n 1 $(B)/logs/9_final_gds.log

# Netlist of the final layout, for the level's own simulations and timing
$(B)/final.v: $(B)/9_final.odb
	$(call run_stage,write_final_netlist)

# Picture of the final layout for the run records, drawn at
# PICTURE_RESOLUTION um a pixel and scaled to PICTURE_WIDTH pixels
PICTURE_RESOLUTION ?= 0.05
PICTURE_WIDTH ?= 600
$(B)/picture_final.png: $(B)/final.def flow/common/picture.tcl
	@mkdir -p $(B)/logs
	@PICTURE_DEF=$< PICTURE_FILE=$(B)/picture_final_full.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/common/picture.tcl > $(B)/logs/picture_final.log 2>&1 || \
	  { tail -n 20 $(B)/logs/picture_final.log; exit 1; }
	@magick $(B)/picture_final_full.png -resize $(PICTURE_WIDTH)x -colors 64 $@

.PHONY: cts groute route eco final netlist
cts: $(B)/6_cts.odb
eco: $(B)/8_eco.odb
groute: $(B)/7_groute.odb
route: $(B)/8_route.odb
final: $(B)/final.def $(B)/final.gds
netlist: $(B)/final.v

# The placed design as DEF, for the early sign-off and the floorplan check
$(B)/5_place.def: $(B)/5_place.odb
	$(call run_stage,write_def)

# Reports after placement; fails on unconstrained endpoints, constraints that
# match nothing, illegal macros and unconnected supplies
$(B)/stamps/6_report.sha: $(B)/5_place.odb FORCE
	$(call stamp,$(B)/5_place.odb $(call stage_sources,6_report) $(SDC_DEPS) $(MACRO_LEFS) $(MACRO_LIBS),$(call stage_vars,REPORT))

$(B)/reports/6_report.done: $(B)/stamps/6_report.sha
	$(call run_stage,6_report)
	@touch $@

# Views for the level above: the abstract and a timing model for each
# corner, each corner in a session of its own (a session with several
# corners gives every model the slow clock-to-output). A level sets
# VIEWS_FROM to its routed database once it has one.
VIEWS_FROM ?= $(B)/5_place.odb
VIEWS_ROUTED ?= 0
VIEW_CORNERS := slow:SS typical:TT fast:FF
VIEWS := $(B)/views/$(TOP).lef $(foreach c,$(VIEW_CORNERS),$(B)/views/$(TOP)_$(firstword $(subst :, ,$(c))).lib)
export VIEWS_FROM VIEWS_ROUTED
corner_libs = $(subst _SS_,_$(1)_,$(LIB_FILES))

$(B)/stamps/views.sha: $(VIEWS_FROM) FORCE
	$(call stamp,$(VIEWS_FROM) $(shell flow/sourced_files flow/common/write_views.tcl) $(SDC_DEPS) $(foreach c,$(VIEW_CORNERS),$(call corner_libs,$(lastword $(subst :, ,$(c))))),VIEW_CORNERS VIEWS_ROUTED)

$(VIEWS) &: $(B)/stamps/views.sha
	@mkdir -p $(B)/logs $(B)/views
	@$(foreach c,$(VIEW_CORNERS),\
	  echo "$(LEVEL) views, $(firstword $(subst :, ,$(c))) corner"; \
	  VIEW_CORNER=$(firstword $(subst :, ,$(c))) LIB_FILES="$(call corner_libs,$(lastword $(subst :, ,$(c))))" \
	    $(PNR_RUN) flow/common/write_views.tcl > $(B)/logs/views_$(firstword $(subst :, ,$(c))).log 2>&1 || \
	  { tail -n 30 $(B)/logs/views_$(firstword $(subst :, ,$(c))).log; echo "$(LEVEL) views failed"; exit 1; };)
	@touch $(VIEWS)

.PHONY: synth floorplan pdn scan place def report views
synth: $(B)/synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
place: $(B)/5_place.odb $(B)/5_place.def
def: $(B)/5_place.def
report: $(B)/reports/6_report.done
views: $(VIEWS)

# Any script in a stage's environment: make run-tcl SCRIPT=file.tcl
.PHONY: run-tcl
run-tcl:
	$(PNR_RUN) $(SCRIPT)

# Equivalence of the placed netlist with the RTL, scan held off
EQUIV_DIR = $(B)/equiv
EQUIV_NETLIST = $(B)/equiv_netlist.v
EQUIV_STAGES = $(SYNTH_STAGES)
EQUIV_TOP = $(TOP)
EQUIV_RTL = $(RTL_COPY)
EQUIV_LIBS = $(LIB_FILES) $(MACRO_LIBS)
EQUIV_REMOVE_PORTS = $(SCAN_OUT)
EQUIV_CONSTANTS = $(SCAN_ENABLE)=0
EQUIV_THREADS = $(THREADS)
EQUIV_DEFINES = $(SYNTH_DEFINES)
export EQUIV_DEFINES EQUIV_DIR EQUIV_NETLIST EQUIV_STAGES EQUIV_TOP EQUIV_RTL EQUIV_LIBS EQUIV_REMOVE_PORTS EQUIV_CONSTANTS EQUIV_THREADS

$(B)/equiv_netlist.v: $(B)/5_place.odb
	$(call run_stage,write_netlist)

$(B)/stamps/equiv.sha: $(B)/equiv_netlist.v FORCE
	$(call stamp,$(B)/equiv_netlist.v $(B)/synth.v $(MACRO_LIBS) tools/equiv.sh,$(call stage_vars,EQUIV) EQUIV_RUN)

$(B)/equiv.pass: $(B)/stamps/equiv.sha
	@echo "$(LEVEL) equivalence"
	@start=$$(date +%s); \
	if $(EQUIV_RUN) > $(B)/logs/equiv.log 2>&1; then \
	  echo "$(LEVEL) equivalence: $$(( $$(date +%s) - start )) s"; touch $@; \
	else \
	  tail -n 30 $(B)/logs/equiv.log; echo "$(LEVEL) equivalence failed, log in $(B)/logs/equiv.log"; exit 1; \
	fi

.PHONY: equiv
equiv: $(B)/equiv.pass

# The placed design against the floorplan and scan targets
# CHECK_DEF names another DEF, such as a copy with a fault put in.
CHECK_DEF ?= $(B)/5_place.def
.PHONY: check-floorplan
check-floorplan: $(CHECK_DEF)
	@mkdir -p $(B)/reports
	@$(OPENROAD_RUN) <(echo 'set argv {$(LEVEL) $(CHECK_DEF)}; source scripts/check_floorplan.tcl') \
	  > $(B)/reports/check_floorplan.txt 2>&1; status=$$?; \
	grep '^PASS\|^FAIL\|^  \|checks,\|^Error' $(B)/reports/check_floorplan.txt; \
	if [ $$status -ne 0 ]; then echo "floorplan check failed (exit $$status), log in $(B)/reports/check_floorplan.txt"; exit 1; fi

# Continuous integration: the plane through placement, its checks, the
# equivalence of its placed netlist with the RTL, and the floorplan check
.PHONY: ci-flow
ci-flow:
	@mkdir -p build/plane/reports
	@start=$$(date +%s); \
	$(MAKE) -k --no-print-directory LEVEL=plane BUILD_DIR=build/plane report equiv check-floorplan; status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status" | tee build/plane/reports/ci_flow_time.txt; \
	exit $$status

# The project's test, as CI runs it from a clean checkout: the function
# checks of both levels, beside the plane through placement with its checks,
# the plane on to its final layout for the own checks' self-tests, and the
# early sign-off of both levels on what the flow built (the top synthesized
# on the plane's views). It fails when any part fails.
SIGNOFF_RUN = signoff run -j $(THREADS)
CI_DIR := build/ci

.PHONY: check ci-function ci-layout
check:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 3 ci-function ci-layout unit; status=$$?; \
	echo "check: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# The function checks of both levels run side by side. Mutants run from the
# first landing whose bench passes, coverage from the first full pass; their
# misses stand in signoff/pending.
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_FUNCTION_THREADS := 5
ci-function:
	@mkdir -p $(CI_DIR); \
	status=0; \
	for level in cresset plane; do \
	  signoff run -j $(CI_FUNCTION_THREADS) signoff/$$level.toml --only $(CI_FUNCTION_CHECKS) \
	    --out $(CI_DIR)/$$level-function > $(CI_DIR)/$$level-function.txt 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in cresset plane; do cat $(CI_DIR)/$$level-function.txt; done; \
	exit $$status

ci-layout:
	@status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory LEVEL=plane BUILD_DIR=build/plane final netlist || status=1; \
	$(MAKE) --no-print-directory selftest || status=1; \
	$(SIGNOFF_RUN) signoff/plane.toml --early build/plane/5_place.def --out $(CI_DIR)/plane-early || status=1; \
	if $(MAKE) --no-print-directory LEVEL=cresset BUILD_DIR=build/cresset synth; then \
	  $(SIGNOFF_RUN) signoff/cresset.toml --early build/cresset/synth.v --out $(CI_DIR)/cresset-early || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

# Sign-off: each level rebuilt from its sources to GDS, the sign-off command
# on each (the plane first, since the top reads its run), then the project's
# own checks of what the command does not measure. It fails when any part
# fails, and runs every part regardless.
SIGNOFF_LEVELS := plane cresset
SIGNOFF_THREADS ?= 8
OWN_CHECKS := scan xreset flat clocks gray latency util vt handoff
.PHONY: signoff selftest
signoff:
	@mkdir -p build/signoff; status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(call make_level,$$level,build/$$level) final netlist views || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run -j $(SIGNOFF_THREADS) signoff/$$level.toml --out build/signoff/$$level > build/signoff/$$level.txt 2>&1 || status=1; \
	  tail -n 1 build/signoff/$$level.txt; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory signoff-$$check TOP_VIEW=final > build/signoff/own-$$check.txt 2>&1 || status=1; \
	  grep -v "^make" build/signoff/own-$$check.txt | tail -n 1; \
	done; \
	exit $$status

# Each own check on its bad input, which it must fail
selftest:
	@mkdir -p build/own
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory selftest-$$check > build/own/selftest-$$check.txt 2>&1; then \
	    echo "selftest-$$check: the check fails its bad input"; \
	  else \
	    tail -n 5 build/own/selftest-$$check.txt; echo "selftest-$$check failed"; status=1; \
	  fi; \
	done; \
	exit $$status

# A level's results that another level reads come from a make of that
# level, which takes none of this make's command-line settings, so that its
# content stamps stay the same whichever level asks
make_level = env -u SYNTH_DEFINES -u THREADS -u VIEWS_FROM -u VIEWS_ROUTED -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory LEVEL=$(1) BUILD_DIR=$(2)
LEVELS := plane cresset
define other_level
$(foreach pattern,%.odb %.def %.gds %.v views/%,
build/$(1)/$(pattern): FORCE
	@$$(call make_level,$(1),build/$(1)) $$@
)
endef
$(foreach level,$(filter-out $(LEVEL),$(LEVELS)),$(eval $(call other_level,$(level))))
