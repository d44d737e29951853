# Flat timing across the hierarchy: the top's and the planes' final netlists
# with their own parasitics, in the top's constraints

FLAT_DIR ?= build/own/flat
FLAT_TOP_DIR ?= build/signoff/cresset
FLAT_PLANE_DIR ?= build/signoff/plane
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_PLANE_NETLIST ?= $(FLAT_PLANE_DIR)/layout/final.v
# In the parasitics' names % stands for the corner (SS, FF)
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/parasitics/%.spef
FLAT_PLANE_SPEF ?= $(FLAT_PLANE_DIR)/parasitics/%.spef
FLAT_PLANES ?= u_plane0 u_plane1 u_plane2 u_plane3
FLAT_SRAM_LIBS ?= $(foreach m,fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
FLAT_TIMEOUT ?= 900
# The layout tool by default; OPENROAD_RUN for the open timer
FLAT_RUN ?= $(PNR_RUN)

# FLAT_LEVEL=plane times the plane alone in its own constraints
FLAT_LEVEL ?= cresset
ifeq ($(FLAT_LEVEL),plane)
FLAT_DESIGN ?= cresset_plane
FLAT_NETLISTS ?= $(FLAT_PLANE_NETLIST)
FLAT_SPEFS ?= - $(FLAT_PLANE_SPEF)
FLAT_SDCS ?= func:constraints/plane_func.sdc shift:constraints/plane_shift.sdc
else
# The top's constraints as its sign-off resolved them for each mode and
# corner (% the corner), so that every port budget counts from the same
# reference pin as there
FLAT_DESIGN ?= cresset
FLAT_NETLISTS ?= $(FLAT_PLANE_NETLIST) $(FLAT_TOP_NETLIST)
FLAT_SPEFS ?= - $(FLAT_TOP_SPEF) $(foreach plane,$(FLAT_PLANES),$(plane) $(FLAT_PLANE_SPEF))
FLAT_SDCS ?= func:$(FLAT_TOP_DIR)/timing/func/%/effective.sdc shift:$(FLAT_TOP_DIR)/timing/shift/%/effective.sdc
FLAT_SDC_UNITS ?= ns
endif

# Sessions as mode:corner:checks; setup at the slow corner, hold at both
FLAT_SESSIONS ?= func:SS:setup,hold func:FF:hold shift:SS:setup,hold shift:FF:hold

flat_libs = $(subst _SS_,_$(1)_,$(LIB_FILES)) $(FLAT_SRAM_LIBS)
# The files of a list of instance and file pairs
flat_files = $(foreach i,$(shell seq 2 2 $(words $(1))),$(word $(i),$(1)))
flat_inputs = $(FLAT_NETLISTS) $(sort $(foreach corner,SS FF,$(subst %,$(corner),$(call flat_files,$(FLAT_SPEFS)) \
  $(foreach pair,$(FLAT_SDCS),$(lastword $(subst :, ,$(pair)))))))

# One session: $(1) mode, $(2) corner, $(3) checks, $(4) output folder
define flat_session
FLAT_LIBS="$(call flat_libs,$(2))" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_DESIGN=$(FLAT_DESIGN) \
  FLAT_SPEFS="$(subst %,$(2),$(FLAT_SPEFS))" \
  FLAT_SDC=$(subst %,$(2),$(lastword $(subst :, ,$(filter $(1):%,$(FLAT_SDCS))))) FLAT_SDC_UNITS=$(FLAT_SDC_UNITS) \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SIDES="$(subst $(comma), ,$(3))" FLAT_OUT=$(4)/$(1)_$(2).txt \
  timeout $(FLAT_TIMEOUT) $(FLAT_RUN) scripts/flat.tcl > $(4)/$(1)_$(2).log 2>&1
endef
comma := ,
flat_field = $(word $(1),$(subst :, ,$(2)))

.PHONY: signoff-flat selftest-flat flat-estimate

signoff-flat:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/report.txt $(FLAT_DIR)/stopped.txt $(FLAT_DIR)/*_SS.txt $(FLAT_DIR)/*_FF.txt
	@missing=""; \
	for file in $(flat_inputs); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL flat: missing input$$missing" | tee $(FLAT_DIR)/report.txt; exit 1; \
	fi
	@$(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(call flat_field,1,$(session)),$(call flat_field,2,$(session)),$(call flat_field,3,$(session)),$(FLAT_DIR)) || \
	  echo "session $(session) stopped with exit $$?" >> $(FLAT_DIR)/stopped.txt;)
	@tclsh scripts/flat_report.tcl $(FLAT_DIR)/report.txt "$(FLAT_SESSIONS)" $(FLAT_DIR) $(FLAT_DESIGN) "$(FLAT_NETLISTS)"

# Until the sign-off has run on the top: its netlist and parasitics from a
# database of the flow, for FLAT_TOP_NETLIST and FLAT_TOP_SPEF. A routed
# database (FLAT_ESTIMATE_FROM=routes) is extracted with the kit's rules,
# without the sign-off's via resistances, and any other is estimated from
# its placement. The file is the same at every corner.
FLAT_ESTIMATE_DB ?= build/cresset/5_place.odb
FLAT_ESTIMATE_FROM ?= placement
# For example -allow_connection_faults, on a route that is not yet clean
FLAT_EXTRACT_OPTIONS ?=
FLAT_ESTIMATE_DIR ?= $(FLAT_DIR)/estimate
FLAT_ESTIMATE_LIBS ?= $(LIB_FILES) $(FLAT_SRAM_LIBS) build/plane/views/cresset_plane_slow.lib
flat-estimate:
	@mkdir -p $(FLAT_ESTIMATE_DIR)
	@FLAT_LIBS="$(FLAT_ESTIMATE_LIBS)" FLAT_DATABASE=$(FLAT_ESTIMATE_DB) FLAT_ESTIMATE_DIR=$(FLAT_ESTIMATE_DIR) \
	  FLAT_ESTIMATE_FROM=$(FLAT_ESTIMATE_FROM) FLAT_EXTRACT_OPTIONS="$(FLAT_EXTRACT_OPTIONS)" \
	  $(PNR_RUN) scripts/flat_estimate.tcl > $(FLAT_ESTIMATE_DIR)/estimate.log 2>&1 || \
	  { tail -n 20 $(FLAT_ESTIMATE_DIR)/estimate.log; exit 1; }
	@echo "flat-estimate: $(FLAT_ESTIMATE_DIR)/cresset.v and cresset.spef from $(FLAT_ESTIMATE_DB)"

# The check on a small hierarchy with a setup violation, a hold violation,
# an unconstrained output, nets left out of its parasitics and an output
# budget counted from a register inside the plane. It must fail for each of
# those reasons.
FLAT_CASE := tests/cases/flat_bad
selftest-flat:
	@mkdir -p $(FLAT_DIR)
	@if $(MAKE) --no-print-directory signoff-flat FLAT_DIR=$(FLAT_DIR)/selftest FLAT_LEVEL=cresset \
	  FLAT_DESIGN=flat_case_top FLAT_NETLISTS="$(FLAT_CASE)/plane.v $(FLAT_CASE)/top.v" \
	  FLAT_SPEFS="- $(FLAT_CASE)/top.spef u_plane0 $(FLAT_CASE)/plane.spef" \
	  FLAT_SDCS="func:$(FLAT_CASE)/func.sdc" FLAT_SDC_UNITS=ps FLAT_SESSIONS="func:SS:setup,hold func:FF:hold" \
	  FLAT_SRAM_LIBS= > $(FLAT_DIR)/selftest.log 2>&1; then \
	  echo "selftest-flat: the check passed a bad input"; exit 1; \
	fi
	@tail -n 1 $(FLAT_DIR)/selftest/report.txt
	@for reason in "setup WNS" "hold WNS" "unconstrained" "unannotated" "plane_references"; do \
	  tail -n 1 $(FLAT_DIR)/selftest/report.txt | grep -q "$$reason" || \
	  { echo "selftest-flat: the check did not report '$$reason'"; exit 1; }; \
	done
	@echo "selftest-flat: the check failed on $(FLAT_CASE) as it should"
