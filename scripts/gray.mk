# Per-bus Gray pointer report of every plane copy, at the slow and fast corners

GRAY_BUILD ?= build/own/gray
GRAY_CONFIG ?= signoff/plane.toml
GRAY_WIDTH ?= 6
GRAY_SPREAD_LIMIT_PS ?= 200
GRAY_DELAY_LIMIT_PS ?= 640
GRAY_CORNERS := SS FF
GRAY_TIMEOUT ?= 900

# Layouts from the sign-off runs, where % in a parasitics name stands for the corner
GRAY_TOP_DIR ?= build/signoff/cresset
GRAY_PLANE_DIR ?= build/signoff/plane
GRAY_TOP_NETLIST ?= $(GRAY_TOP_DIR)/layout/final.v
GRAY_TOP_SPEF ?= $(GRAY_TOP_DIR)/parasitics/%.spef
GRAY_PLANE_NETLIST ?= $(GRAY_PLANE_DIR)/layout/final.v
GRAY_PLANE_SPEF ?= $(GRAY_PLANE_DIR)/parasitics/%.spef

GRAY_PLANES ?= u_plane0 u_plane1 u_plane2 u_plane3
GRAY_LANES ?= 0 1

# GRAY_LEVEL=plane measures the plane alone, before the top is routed, and
# reports its figures for every copy
GRAY_LEVEL ?= cresset
ifeq ($(GRAY_LEVEL),plane)
GRAY_DESIGN ?= cresset_plane
GRAY_MEASURED ?= plane
GRAY_INSTANCES ?= -
GRAY_NETLISTS ?= $(GRAY_PLANE_NETLIST)
GRAY_SPEFS ?= - $(GRAY_PLANE_SPEF)
GRAY_SDC ?= constraints/plane_func.sdc
GRAY_MACRO_LIBS ?=
else
GRAY_DESIGN ?= cresset
GRAY_MEASURED ?= flat
GRAY_INSTANCES ?= $(GRAY_PLANES)
GRAY_NETLISTS ?= $(GRAY_PLANE_NETLIST) $(GRAY_TOP_NETLIST)
GRAY_SPEFS ?= - $(GRAY_TOP_SPEF) $(foreach plane,$(GRAY_PLANES),$(plane) $(GRAY_PLANE_SPEF))
GRAY_SDC ?= constraints/cresset_func.sdc
GRAY_MACRO_LIBS ?= $(foreach m,fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
endif

gray_libs = $(call corner_libs,$(1)) $(GRAY_MACRO_LIBS)
# Instance and parasitics pairs at one corner, and their files alone
gray_spefs = $(subst %,$(1),$(GRAY_SPEFS))
gray_spef_files = $(foreach i,$(shell seq 2 2 $(words $(GRAY_SPEFS))),$(word $(i),$(call gray_spefs,$(1))))

.PHONY: signoff-gray selftest-gray

signoff-gray:
	@mkdir -p $(GRAY_BUILD)
	@rm -f $(GRAY_BUILD)/report.txt $(GRAY_BUILD)/*.figures
	@fail() { echo "FAIL gray: $$1" | tee $(GRAY_BUILD)/report.txt; exit 1; }; \
	patterns=$$(python3 scripts/gray.py buses $(GRAY_CONFIG)) || fail "no Gray buses named in $(GRAY_CONFIG)"; \
	for file in $(GRAY_NETLISTS) $(sort $(foreach c,$(GRAY_CORNERS),$(call gray_spef_files,$(c)))) $(GRAY_SDC); do \
	  test -s $$file || fail "missing input $$file"; \
	done; \
	echo "gray: $$patterns in $(GRAY_INSTANCES)"; \
	$(foreach c,$(GRAY_CORNERS),\
	GRAY_CORNER=$(c) GRAY_LIBS="$(call gray_libs,$(c))" GRAY_NETLISTS="$(GRAY_NETLISTS)" GRAY_TOP=$(GRAY_DESIGN) \
	  GRAY_SPEFS="$(call gray_spefs,$(c))" GRAY_SDC=$(GRAY_SDC) GRAY_INSTANCES="$(GRAY_INSTANCES)" \
	  GRAY_BUSES="$$patterns" GRAY_OUT=$(GRAY_BUILD)/$(c).figures \
	  timeout $(GRAY_TIMEOUT) $(PNR_RUN) scripts/gray_measure.tcl > $(GRAY_BUILD)/$(c).log 2>&1; \
	grep -q '^gray_measure: $(c) done' $(GRAY_BUILD)/$(c).log || { tail -n 20 $(GRAY_BUILD)/$(c).log; fail "timing at $(c) did not finish"; }; )\
	checkout="$$(git rev-parse --short HEAD 2>/dev/null)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')"; \
	python3 scripts/gray.py report --design $(GRAY_DESIGN) --measured $(GRAY_MEASURED) \
	  --patterns $$patterns --lanes $(GRAY_LANES) --instances $(GRAY_INSTANCES) --copies $(GRAY_PLANES) \
	  --netlists $(GRAY_NETLISTS) --spefs $(foreach c,$(GRAY_CORNERS),"$(c)=$(call gray_spefs,$(c))") --libs $(foreach c,$(GRAY_CORNERS),"$(c)=$(call gray_libs,$(c))") \
	  --sdc $(GRAY_SDC) --checkout "$$checkout" --width $(GRAY_WIDTH) \
	  --spread-limit $(GRAY_SPREAD_LIMIT_PS) --delay-limit $(GRAY_DELAY_LIMIT_PS) \
	  --figures $(foreach c,$(GRAY_CORNERS),$(c)=$(GRAY_BUILD)/$(c).figures) --report $(GRAY_BUILD)/report.txt

# Bad inputs, each of which must fail the check: a cut-down plane alone,
# whose write pointer has one bit behind twelve buffers and whose read
# pointer crosses on wires far too long; two copies of it in a top that
# should hold three; and a figure line that cannot be read.
GRAY_CASE := tests/cases/gray_skewed
GRAY_SELFTEST := $(GRAY_BUILD)/selftest
gray_case_run = $(MAKE) --no-print-directory signoff-gray GRAY_CONFIG=$(GRAY_CASE)/plane.toml GRAY_LANES=0 \
  GRAY_MACRO_LIBS=
selftest-gray:
	@rm -rf $(GRAY_SELFTEST)
	@mkdir -p $(GRAY_SELFTEST)/spef
	@python3 $(GRAY_CASE)/spef.py $(GRAY_CASE)/plane.v $(GRAY_SELFTEST)/spef/plane.spef
	@if $(gray_case_run) GRAY_LEVEL=plane GRAY_BUILD=$(GRAY_SELFTEST)/plane GRAY_NETLISTS=$(GRAY_CASE)/plane.v \
	    GRAY_SPEFS="- $(GRAY_SELFTEST)/spef/plane.spef" GRAY_SDC=$(GRAY_CASE)/plane.sdc > $(GRAY_SELFTEST)/plane.log 2>&1; then \
	  echo "selftest-gray: the check passed the cut-down plane"; exit 1; \
	fi
	@for reason in "SS: g_lane\[0\].u_buffer.u_write_pointer.gray spread" "SS: g_lane\[0\].u_buffer.u_read_pointer.gray delay"; do \
	  grep -q "^  $$reason" $(GRAY_SELFTEST)/plane/report.txt || { echo "selftest-gray: no fault '$$reason'"; exit 1; }; \
	done
	@if $(gray_case_run) GRAY_BUILD=$(GRAY_SELFTEST)/top GRAY_DESIGN=gray_case_top GRAY_PLANES="u_plane0 u_plane1 u_plane2" \
	    GRAY_NETLISTS="$(GRAY_CASE)/plane.v $(GRAY_CASE)/top.v" \
	    GRAY_SPEFS="u_plane0 $(GRAY_SELFTEST)/spef/plane.spef u_plane1 $(GRAY_SELFTEST)/spef/plane.spef" \
	    GRAY_SDC=$(GRAY_CASE)/top.sdc > $(GRAY_SELFTEST)/top.log 2>&1; then \
	  echo "selftest-gray: the check passed a top with a plane missing"; exit 1; \
	fi
	@for reason in "SS: u_plane1/g_lane\[0\].u_buffer.u_write_pointer.gray spread" "FF: u_plane2/g_lane\[0\].u_buffer.u_read_pointer.gray missing"; do \
	  grep -q "^  $$reason" $(GRAY_SELFTEST)/top/report.txt || { echo "selftest-gray: no fault '$$reason'"; exit 1; }; \
	done
	@sed "0,/^bit /s//bit torn /" $(GRAY_SELFTEST)/top/SS.figures > $(GRAY_SELFTEST)/torn.figures
	@if python3 scripts/gray.py report --design gray_case_top --measured flat --patterns $$(python3 scripts/gray.py buses $(GRAY_CASE)/plane.toml) \
	    --lanes 0 --instances u_plane0 u_plane1 --sdc $(GRAY_CASE)/top.sdc \
	    --figures SS=$(GRAY_SELFTEST)/torn.figures FF=$(GRAY_SELFTEST)/top/FF.figures \
	    --report $(GRAY_SELFTEST)/torn.txt > /dev/null; then \
	  echo "selftest-gray: the check read a torn figure line"; exit 1; \
	fi
	@grep -q "^  SS: .*torn.figures:[0-9]*: unparsed line" $(GRAY_SELFTEST)/torn.txt || { echo "selftest-gray: no fault for the torn line"; exit 1; }
	@for name in plane top; do tail -n 1 $(GRAY_SELFTEST)/$$name/report.txt; done
	@tail -n 1 $(GRAY_SELFTEST)/torn.txt
	@echo "selftest-gray: the check fails on each bad input of $(GRAY_CASE), as it must"
