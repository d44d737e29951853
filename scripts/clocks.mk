# Clock insertion delay and skew on the final layout of each level and
# across the hierarchy. The inputs are the flat timing check's.

CLOCK_DIR ?= build/own/clocks
CLOCK_PLANE_VIEWS ?= build/plane/views
CLOCK_LEVELS ?= plane top flat
CLOCK_CORNERS ?= SS FF
# Judged at both corners: the planes' trees are RVT and the top's LVT, so
# the skew across the planes' clock pins moves between SS and FF
CLOCK_JUDGED_CORNER ?= SS FF
CLOCK_TIMEOUT ?= 900
# The specification's targets (plan, Clocking)
CLOCK_LANE_INSERTION ?= 350
CLOCK_LANE_SKEW ?= 80
CLOCK_CORE_INSERTION ?= 595
CLOCK_CORE_SKEW ?= 100

clock_view = $(CLOCK_PLANE_VIEWS)/cresset_plane_$(if $(filter FF,$(1)),fast,slow).lib
clock_plane_spef = $(subst %,$(1),$(FLAT_PLANE_SPEF))
clock_top_spef = $(subst %,$(1),$(FLAT_TOP_SPEF))

# Design, netlists, parasitics, constraints and libraries of $(1) at corner $(2)
CLOCK_PLANE_DESIGN ?= cresset_plane
CLOCK_TOP_DESIGN ?= cresset
CLOCK_PLANE_SDC ?= constraints/plane_func.sdc
CLOCK_TOP_SDC ?= constraints/cresset_func.sdc
clock_design_plane = $(CLOCK_PLANE_DESIGN)
clock_netlists_plane = $(FLAT_PLANE_NETLIST)
clock_spefs_plane = - $(call clock_plane_spef,$(1))
clock_sdc_plane = $(CLOCK_PLANE_SDC)
clock_libs_plane = $(call flat_libs,$(1))
clock_design_top = $(CLOCK_TOP_DESIGN)
clock_netlists_top = $(FLAT_TOP_NETLIST)
clock_spefs_top = - $(call clock_top_spef,$(1))
clock_sdc_top = $(CLOCK_TOP_SDC)
clock_libs_top = $(call flat_libs,$(1)) $(call clock_view,$(1))
clock_design_flat = $(CLOCK_TOP_DESIGN)
clock_netlists_flat = $(FLAT_PLANE_NETLIST) $(FLAT_TOP_NETLIST)
clock_spefs_flat = - $(call clock_top_spef,$(1)) $(foreach plane,$(FLAT_PLANES),$(plane) $(call clock_plane_spef,$(1)))
clock_sdc_flat = $(CLOCK_TOP_SDC)
clock_libs_flat = $(call flat_libs,$(1))

clock_sessions = $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(level):$(corner)))
clock_inputs = $(clock_netlists_$(1)) $(call flat_files,$(call clock_spefs_$(1),$(2))) $(clock_sdc_$(1)) \
  $(filter $(CLOCK_PLANE_VIEWS)/%,$(call clock_libs_$(1),$(2)))

# One session: $(1) level, $(2) corner
define clock_session
FLAT_LIBS="$(call clock_libs_$(1),$(2))" FLAT_NETLISTS="$(clock_netlists_$(1))" FLAT_DESIGN=$(clock_design_$(1)) \
  FLAT_SPEFS="$(call clock_spefs_$(1),$(2))" FLAT_SDC=$(clock_sdc_$(1)) \
  CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_JUDGED_CORNER="$(CLOCK_JUDGED_CORNER)" CLOCK_OUT=$(CLOCK_DIR)/$(1)_$(2).txt \
  CLOCK_LANE_INSERTION=$(CLOCK_LANE_INSERTION) CLOCK_LANE_SKEW=$(CLOCK_LANE_SKEW) \
  CLOCK_CORE_INSERTION=$(CLOCK_CORE_INSERTION) CLOCK_CORE_SKEW=$(CLOCK_CORE_SKEW) \
  timeout $(CLOCK_TIMEOUT) $(PNR_RUN) scripts/clocks.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1
endef

# A session whose inputs are missing is skipped and fails the check, so
# that the levels that exist are still measured
define clock_guarded
missing=""; \
for file in $(call clock_inputs,$(1),$(2)); do test -s $$file || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then \
  echo "$(1) $(2) missing input$$missing" >> $(CLOCK_DIR)/stopped.txt; \
else \
  $(call clock_session,$(1),$(2)) || echo "session $(1):$(2) stopped with exit $$?" >> $(CLOCK_DIR)/stopped.txt; \
fi;
endef

.PHONY: signoff-clocks selftest-clocks

signoff-clocks:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/report.txt $(CLOCK_DIR)/stopped.txt $(CLOCK_DIR)/*_SS.txt $(CLOCK_DIR)/*_FF.txt
	@$(foreach session,$(clock_sessions),$(call clock_guarded,$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session)))))
	@tclsh scripts/clocks_report.tcl $(CLOCK_DIR)/report.txt $(CLOCK_DIR) "$(clock_sessions)" \
	  "$(sort $(foreach level,$(CLOCK_LEVELS),$(clock_netlists_$(level))))"

# The check on a small hierarchy whose lane 0 input register is late and
# slow behind a long wire, and whose second plane is far down the core
# clock. It must fail on the lane insertion, lane skew, input branch, core
# skew and clock slew.
CLOCK_CASE := tests/cases/clock_bad
selftest-clocks:
	@mkdir -p $(CLOCK_DIR)
	@if $(MAKE) --no-print-directory signoff-clocks CLOCK_DIR=$(CLOCK_DIR)/selftest CLOCK_LEVELS="plane flat" \
	  CLOCK_PLANE_DESIGN=clock_case_plane CLOCK_TOP_DESIGN=clock_case_top \
	  CLOCK_PLANE_SDC=$(CLOCK_CASE)/plane.sdc CLOCK_TOP_SDC=$(CLOCK_CASE)/top.sdc \
	  FLAT_PLANE_NETLIST=$(CLOCK_CASE)/plane.v FLAT_TOP_NETLIST=$(CLOCK_CASE)/top.v \
	  FLAT_PLANE_SPEF=$(CLOCK_CASE)/plane.spef FLAT_TOP_SPEF=$(CLOCK_CASE)/top.spef \
	  FLAT_PLANES="u_plane0 u_plane1" FLAT_SRAM_LIBS= > $(CLOCK_DIR)/selftest.log 2>&1; then \
	  echo "selftest-clocks: the check passed a bad input"; exit 1; \
	fi
	@tail -n 1 $(CLOCK_DIR)/selftest/report.txt
	@for reason in "lane0 insertion from the plane pin" "lane0 skew" "lane0 plane input registers" \
	  "core skew across the planes" "clock-path transition limit"; do \
	  tail -n 1 $(CLOCK_DIR)/selftest/report.txt | grep -q "$$reason" || \
	  { echo "selftest-clocks: the check did not report '$$reason'"; exit 1; }; \
	done
	@echo "selftest-clocks: the check failed on $(CLOCK_CASE) as it should"
