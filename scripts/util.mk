# Utilization of the routed plane, the top and its regions, and the top's channels

UTIL_BUILD ?= build/own/util
UTIL_PLANE_DEF ?= build/plane/final.def
UTIL_TOP_DEF ?= $(if $(filter placed,$(TOP_VIEW)),build/cresset/5_place.odb,build/cresset/final.def)
UTIL_PLANE_LIMIT_PCT ?= 58
UTIL_TOP_LIMIT_PCT ?= 52
UTIL_REGION_LIMIT_PCT ?= 52
UTIL_CHANNEL_LIMIT_UM ?= 12
util_measure = $(PNR_RUN) <(echo 'set argv {$(1) $(2) $(3)}; source scripts/util_measure.tcl') > $(3:.txt=.log) 2>&1 && \
  grep -q '^util_measure: done' $(3:.txt=.log) || { tail -n 20 $(3:.txt=.log); echo "util: measuring $(2) failed"; false; }

.PHONY: signoff-util selftest-util util-measure-top

signoff-util:
	@mkdir -p $(UTIL_BUILD)
	@rm -f $(UTIL_BUILD)/plane.txt $(UTIL_BUILD)/top.txt $(UTIL_BUILD)/report.txt
	@for layout in $(UTIL_PLANE_DEF) $(UTIL_TOP_DEF); do \
	  test -s $$layout || { echo "FAIL util: no layout $$layout" | tee $(UTIL_BUILD)/report.txt; exit 1; }; \
	done
	@echo "util: plane $(UTIL_PLANE_DEF), top $(UTIL_TOP_DEF)"
	@MACRO_LEFS= $(call util_measure,plane,$(UTIL_PLANE_DEF),$(UTIL_BUILD)/plane.txt) || \
	  { echo "FAIL util: the plane's layout $(UTIL_PLANE_DEF) could not be measured" | tee $(UTIL_BUILD)/report.txt; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=cresset util-measure-top UTIL_TOP_DEF=$(UTIL_TOP_DEF) UTIL_BUILD=$(UTIL_BUILD) || \
	  { echo "FAIL util: the top's layout $(UTIL_TOP_DEF) could not be measured" | tee $(UTIL_BUILD)/report.txt; exit 1; }
	python3 scripts/util.py --plane $(UTIL_BUILD)/plane.txt --top $(UTIL_BUILD)/top.txt \
	  --plane-limit $(UTIL_PLANE_LIMIT_PCT) --top-limit $(UTIL_TOP_LIMIT_PCT) \
	  --region-limit $(UTIL_REGION_LIMIT_PCT) --channel-limit $(UTIL_CHANNEL_LIMIT_UM) --report $(UTIL_BUILD)/report.txt

# Run with LEVEL=cresset, for the top's LEFs and floorplan settings
UTIL_TOP_LEFS ?= $(MACRO_LEFS)
util-measure-top:
	@MACRO_LEFS="$(UTIL_TOP_LEFS)" $(call util_measure,cresset,$(UTIL_TOP_DEF),$(UTIL_BUILD)/top.txt)

# A plane packed to 70% and two facing SRAMs 20 um apart must both fail
selftest-util:
	@mkdir -p $(UTIL_BUILD)/selftest
	@if $(MAKE) --no-print-directory signoff-util UTIL_BUILD=$(UTIL_BUILD)/selftest \
	    UTIL_PLANE_DEF=tests/cases/util_dense_plane.def UTIL_TOP_DEF=tests/cases/util_wide_channel.def \
	    UTIL_TOP_LEFS="$(foreach m,fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(m).lef)" \
	    > $(UTIL_BUILD)/selftest/log.txt 2>&1; then \
	  echo "selftest-util: the check passed the bad layouts"; exit 1; \
	fi
	@tail -n 1 $(UTIL_BUILD)/selftest/report.txt
	@tail -n 1 $(UTIL_BUILD)/selftest/report.txt | grep '^FAIL util: ' | grep 'plane at' | grep -q 'channel u_cell_ram0' || \
	  { echo "selftest-util: the check failed for another reason"; exit 1; }
	@echo "selftest-util: the check fails on tests/cases/util_dense_plane.def and util_wide_channel.def, as it must"
