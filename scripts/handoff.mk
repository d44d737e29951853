# Hand-off to chip integration: both levels' final views in build/handoff

HANDOFF_DIR ?= build/handoff
HANDOFF_GRAY_REPORT ?= build/own/gray/report.txt
HANDOFF_MODES := func shift
# The corners of the level's views; this file is read before the Makefile
# sets VIEW_CORNERS
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HW = $(B)/handoff

# Sessions run at the level's own thread count unless HANDOFF_THREADS is set
# in the environment. The setting is private to the hand-off files, so that a
# stage rebuilt on their behalf keeps the count that its results depend on.
ifndef HANDOFF_THREADS
HANDOFF_THREADS := $(THREADS)
endif

handoff_sdc_func = $(SDC_FILE)
handoff_sdc_shift = $(CTS_SHIFT_SDC)
handoff_sdc_deps = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
corner_name = $(firstword $(subst :, ,$(1)))
corner_kit = $(lastword $(subst :, ,$(1)))
handoff_metals = $(wordlist 1,$(patsubst M%,%,$(MAX_ROUTING_LAYER)),M1 M2 M3 M4 M5 M6 M7 M8 M9)

# The top is timed with the plane's model of the same mode and corner
handoff_plane_lib = $(if $(PLANE_BUILD_DIR),$(PLANE_BUILD_DIR)/handoff/$(1)/cresset_plane_$(1)_$(2).lib)
handoff_macro_libs = $(filter-out $(PLANE_LIB),$(MACRO_LIBS)) $(call handoff_plane_lib,$(1),$(2))

# Abstracts. The top's is written here, with its M8 and M9 straps as supply
# pins; the plane's is the one that the top was built with.
HANDOFF_STRAP_PINS_cresset := M8 M9
HANDOFF_SUPPLY_LAYERS_cresset := M8 M9
HANDOFF_SUPPLY_LAYERS_cresset_plane := M5
HANDOFF_LEF_cresset = $(HW)/func/cresset.lef
HANDOFF_LEF_cresset_plane = $(B)/views/cresset_plane.lef

HANDOFF_FILES := $(HANDOFF_DIR)/gds/$(TOP).gds $(HANDOFF_DIR)/lef/$(TOP).lef \
  $(HANDOFF_DIR)/netlist/$(TOP).v $(HANDOFF_DIR)/netlist/$(TOP)_supply.v \
  $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(TOP)_$(m)_$(call corner_name,$(c)).sdc)) \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(TOP)_$(call corner_name,$(c)).spef) \
  $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(TOP)_$(m)_$(call corner_name,$(c)).lib))

# One session a mode and corner writes the timing model and the wires, and
# at the slow corner the abstract
define handoff_session
handoff_session_$(1)_$(2) := $(HW)/$(1)/$(TOP)_$(1)_$(2).lib $(HW)/$(1)/$(2).spef $(if $(filter slow,$(2)),$(HW)/$(1)/$(TOP).lef)
$$(handoff_session_$(1)_$(2)): private THREADS := $$(HANDOFF_THREADS)
$$(handoff_session_$(1)_$(2)) &: \
    $(B)/9_final.odb $(handoff_sdc_$(1)) $(handoff_sdc_deps) flow/common/write_views.tcl flow/common/init.tcl \
    $(call handoff_macro_libs,$(1),$(2))
	@mkdir -p $(HW)/$(1) $(B)/logs
	@echo "$(LEVEL) hand-off views, $(1) mode, $(2) corner"
	@VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_SDC=$(handoff_sdc_$(1)) VIEWS_DIR=$(HW)/$(1) \
	  VIEWS_FROM=$(B)/9_final.odb VIEWS_ROUTED=1 VIEWS_SUPPLY_LAYERS="$(HANDOFF_STRAP_PINS_$(TOP))" \
	  LIB_FILES="$$(call corner_libs,$(3))" MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2))" \
	  $$(PNR_RUN) flow/common/write_views.tcl > $(B)/logs/handoff_$(1)_$(2).log 2>&1 || \
	  { tail -n 30 $(B)/logs/handoff_$(1)_$(2).log; echo "$(LEVEL) hand-off views failed"; exit 1; }

$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib: $(HW)/$(1)/$(TOP)_$(1)_$(2).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_session,$(m),$(call corner_name,$(c)),$(call corner_kit,$(c))))))

$(HANDOFF_DIR)/spef/$(TOP)_%.spef: $(HW)/func/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/lef/$(TOP).lef: $(HANDOFF_LEF_$(TOP))
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gds/$(TOP).gds: $(B)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/$(TOP).v: $(B)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/$(TOP)_supply.v: $(B)/9_final.odb scripts/handoff_netlist.tcl
	@mkdir -p $(@D) $(B)/logs
	@echo "$(LEVEL) hand-off netlist with supply pins"
	@HANDOFF_FROM=$(B)/9_final.odb HANDOFF_NETLIST=$@ $(PNR_RUN) scripts/handoff_netlist.tcl > $(B)/logs/handoff_netlist.log 2>&1 || \
	  { tail -n 30 $(B)/logs/handoff_netlist.log; echo "$(LEVEL) hand-off netlist failed"; exit 1; }

# Constraints of a mode and corner, resolved on the routed level with that
# corner's wires. Sign-off picks each mean-arrival reference pin with one
# corner loaded, and the pin differs between corners, so each corner has its
# own file, as it has its own timing model.
define handoff_constraints
$(HANDOFF_DIR)/sdc/$(TOP)_$(1)_$(2).sdc: $(HW)/$(1)/$(2).spef scripts/handoff_sdc.tcl $(handoff_sdc_$(1)) $(handoff_sdc_deps) \
    $(call handoff_macro_libs,$(1),$(2))
	@mkdir -p $$(@D) $(B)/logs
	@echo "$(LEVEL) hand-off constraints, $(1) mode, $(2) corner"
	@HANDOFF_FROM=$(B)/9_final.odb HANDOFF_SDC=$(handoff_sdc_$(1)) HANDOFF_SPEF=$(HW)/$(1)/$(2).spef HANDOFF_SDC_OUT=$$@ \
	  HANDOFF_CORNER=$(2) LIB_FILES="$$(call corner_libs,$(3))" MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2))" \
	  $$(PNR_RUN) scripts/handoff_sdc.tcl > $(B)/logs/handoff_sdc_$(1)_$(2).log 2>&1 || \
	  { tail -n 30 $(B)/logs/handoff_sdc_$(1)_$(2).log; echo "$(LEVEL) hand-off constraints failed"; exit 1; }
endef
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(m),$(call corner_name,$(c)),$(call corner_kit,$(c))))))

$(filter %.sdc %_supply.v,$(HANDOFF_FILES)): private THREADS := $(HANDOFF_THREADS)

# The plane's models come from the plane's own make
ifdef PLANE_BUILD_DIR
$(PLANE_BUILD_DIR)/handoff/%.lib: FORCE
	@$(call make_level,plane,$(PLANE_BUILD_DIR)) HANDOFF_DIR=$(HANDOFF_DIR) $@
endif

# Checks of one level's views against what they were built from. Each
# writes PASS and FAIL lines to its report; all run, and any FAIL fails.
define handoff_lib_check
work=$(HW)/check/$(1)_$(2); report=$(HANDOFF_DIR)/reports/$(TOP)_lib_$(1)_$(2).txt; rm -f $$work.*; \
{ python3 scripts/handoff_check.py lib-sample --lib $(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib --request $$work.request && { \
  HANDOFF_FROM=$(B)/9_final.odb HANDOFF_SDC=$(handoff_sdc_$(1)) HANDOFF_REQUEST=$$work.request HANDOFF_MEASURED=$$work.measured \
    LIB_FILES="$(call corner_libs,$(3))" MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2))" \
    timeout 1800 $(PNR_RUN) scripts/handoff_measure.tcl > $$work.log 2>&1; \
  python3 scripts/handoff_check.py lib-compare --lib $(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib \
    --request $$work.request --measured $$work.measured --verbose; }; } > $$report 2>&1 || status=1; \
tail -n 1 $$report;
endef

define handoff_sdc_check
work=$(HW)/check/sdc_$(1)_$(2); report=$(HANDOFF_DIR)/reports/$(TOP)_sdc_$(1)_$(2).txt; rm -f $$work.*; \
HANDOFF_LIBS="$(call corner_libs,$(3)) $(call handoff_macro_libs,$(1),$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(TOP).v \
  HANDOFF_SDC_OUT=$(HANDOFF_DIR)/sdc/$(TOP)_$(1)_$(2).sdc timeout 900 $(STA_RUN) scripts/handoff_sdc_read.tcl > $$work.log 2>&1; \
python3 scripts/handoff_check.py sdc --sdc $(HANDOFF_DIR)/sdc/$(TOP)_$(1)_$(2).sdc --read-log $$work.log > $$report 2>&1 || status=1; \
tail -n 1 $$report;
endef

# A chip around the top, read with each of the top's timing models: no path
# may start at a reset port once the exceptions that the integration notes
# give are applied. The same chip without them is read too, and the report
# gives what it times.
HANDOFF_CHIP_LEVELS := cresset
HANDOFF_CHIP_CLOCKS ?= scripts/handoff_chip.sdc
HANDOFF_CHIP_SDC ?= $(HANDOFF_CHIP_CLOCKS) scripts/handoff_chip_exceptions.sdc
define handoff_chip_check
work=$(HW)/check/chip_$(1)_$(2); report=$(HANDOFF_DIR)/reports/$(TOP)_chip_$(1)_$(2).txt; rm -rf $$work; mkdir -p $$work/control; \
HANDOFF_CHIP_LIB=$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib HANDOFF_CHIP_WORK=$$work HANDOFF_CHIP_SDC="$(HANDOFF_CHIP_SDC)" \
  timeout 600 $(STA_RUN) scripts/handoff_chip.tcl > $$work/log.txt 2>&1; \
HANDOFF_CHIP_LIB=$(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib HANDOFF_CHIP_WORK=$$work/control HANDOFF_CHIP_SDC="$(HANDOFF_CHIP_CLOCKS)" \
  timeout 600 $(STA_RUN) scripts/handoff_chip.tcl > $$work/control/log.txt 2>&1; \
python3 scripts/handoff_check.py chip --log $$work/log.txt --control-log $$work/control/log.txt \
  --lib $(HANDOFF_DIR)/lib/$(TOP)_$(1)_$(2).lib > $$report 2>&1 || status=1; \
tail -n 1 $$report;
endef

# The open static timer, for reading a written SDC as integration would
STA_RUN = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: handoff handoff-views handoff-checks signoff-handoff selftest-handoff handoff-selftest
handoff-views: $(HANDOFF_FILES)

# Under the name that the own checks of make signoff take
signoff-handoff: handoff

handoff-checks: private THREADS := $(HANDOFF_THREADS)
handoff-checks:
	@mkdir -p $(HANDOFF_DIR)/reports $(HW)/check
	@status=0; \
	report=$(HANDOFF_DIR)/reports/$(TOP)_lef.txt; \
	python3 scripts/handoff_check.py lef --lef $(HANDOFF_DIR)/lef/$(TOP).lef --def $(B)/final.def --macro $(TOP) \
	  --supply-layers $(HANDOFF_SUPPLY_LAYERS_$(TOP)) --obs-layers $(handoff_metals) > $$report 2>&1 || status=1; \
	tail -n 1 $$report; \
	$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc_check,$(m),$(call corner_name,$(c)),$(call corner_kit,$(c))))) \
	$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	  $(call handoff_lib_check,$(m),$(call corner_name,$(c)),$(call corner_kit,$(c))))) \
	$(if $(filter $(TOP),$(HANDOFF_CHIP_LEVELS)),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	  $(call handoff_chip_check,$(m),$(call corner_name,$(c)))))) \
	exit $$status

# Both levels built through their normal targets, their views, the checks,
# the Gray report and the manifest
handoff:
	@$(call make_level,plane,build/plane) final netlist views
	@$(call make_level,cresset,build/cresset) final netlist
	@$(call make_level,plane,build/plane) HANDOFF_DIR=$(HANDOFF_DIR) handoff-views
	@$(call make_level,cresset,build/cresset) HANDOFF_DIR=$(HANDOFF_DIR) handoff-views
	@rm -rf $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/manifest.txt
	@status=0; \
	for level in plane cresset; do \
	  $(call make_level,$$level,build/$$level) HANDOFF_DIR=$(HANDOFF_DIR) handoff-checks || status=1; \
	done; \
	if [ -f $(HANDOFF_GRAY_REPORT) ]; then \
	  cp $(HANDOFF_GRAY_REPORT) $(HANDOFF_DIR)/reports/gray.txt; \
	  echo "Gray report: $$(tail -n 1 $(HANDOFF_GRAY_REPORT))"; \
	else \
	  echo "FAIL handoff: no Gray report $(HANDOFF_GRAY_REPORT) (make signoff-gray)"; status=1; \
	fi; \
	commit=$$(git describe --always --dirty) || { echo "FAIL handoff: no commit for the manifest"; exit 1; }; \
	{ echo "commit $$commit"; echo "date $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; echo "target make $(MAKECMDGOALS)"; \
	  echo "checks $$([ $$status -eq 0 ] && echo pass || echo fail)"; echo; \
	  ( cd $(HANDOFF_DIR) && find . -type f ! -name 'manifest.txt*' | sort | while read -r file; do \
	    printf '%s %s %s\n' "$${file#./}" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
	  done ); } > $(HANDOFF_DIR)/manifest.txt.part && mv $(HANDOFF_DIR)/manifest.txt.part $(HANDOFF_DIR)/manifest.txt; \
	echo "handoff: $$(find $(HANDOFF_DIR) -type f ! -name manifest.txt | wc -l) files in $(HANDOFF_DIR)/manifest.txt, checks $$([ $$status -eq 0 ] && echo pass || echo fail)"; \
	exit $$status

# Each check on a bad input built from a good one, the plane's: an abstract
# with one pin moved, a timing model with one arc changed, and the project's
# own SDC, which sources the helper. The good inputs must pass first, so that
# each failure is the fault put in.
HANDOFF_CASE := tests/cases/handoff_bad
selftest-handoff:
	@$(call make_level,plane,build/plane) final views handoff-selftest

handoff-selftest:
	@mkdir -p $(HW)/selftest
	@rm -f $(HW)/selftest/*
	@set -e; work=$(HW)/selftest; \
	pass() { if ! "$$@" > $$work/log.txt 2>&1; then cat $$work/log.txt; echo "selftest-handoff: the check failed a good input"; exit 1; fi; }; \
	fail() { reason=$$1; shift; if "$$@" > $$work/log.txt 2>&1; then cat $$work/log.txt; echo "selftest-handoff: the check passed a bad input"; exit 1; fi; \
	  grep -F -- "$$reason" $$work/log.txt || { cat $$work/log.txt; echo "selftest-handoff: the check failed for another reason"; exit 1; }; }; \
	lef_check() { python3 scripts/handoff_check.py lef --lef $$1 --def $(B)/final.def --macro $(TOP) \
	  --supply-layers $(HANDOFF_SUPPLY_LAYERS_$(TOP)) --obs-layers $(handoff_metals); }; \
	pass lef_check $(B)/views/$(TOP).lef; \
	pin=$$(python3 $(HANDOFF_CASE)/break.py lef $(B)/views/$(TOP).lef $$work/moved.lef); \
	fail "moved: $$pin" lef_check $$work/moved.lef; \
	python3 scripts/handoff_check.py lib-sample --lib $(B)/views/$(TOP)_slow.lib --request $$work/request.txt; \
	HANDOFF_FROM=$(B)/9_final.odb HANDOFF_SDC=$(SDC_FILE) HANDOFF_REQUEST=$$work/request.txt HANDOFF_MEASURED=$$work/measured.txt \
	  timeout 900 $(PNR_RUN) scripts/handoff_measure.tcl > $$work/measure.log 2>&1 || { tail -n 20 $$work/measure.log; exit 1; }; \
	lib_check() { python3 scripts/handoff_check.py lib-compare --lib $$1 --request $$work/request.txt --measured $$work/measured.txt; }; \
	pass lib_check $(B)/views/$(TOP)_slow.lib; \
	arc=$$(python3 $(HANDOFF_CASE)/break.py lib $(B)/views/$(TOP)_slow.lib $$work/changed.lib --request $$work/request.txt); \
	fail "FAIL lib: $$arc" lib_check $$work/changed.lib; \
	fail "FAIL sdc: no source command" python3 scripts/handoff_check.py sdc --sdc $(SDC_FILE) --read-log /dev/null; \
	echo "selftest-handoff: the checks fail a moved pin ($$pin), a changed arc ($$arc) and an SDC that sources the helper, as they must"
