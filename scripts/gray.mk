# Per-bus Gray pointer report of the routed plane, at the slow and fast corners

GRAY_BUILD ?= build/own/gray
GRAY_CONFIG ?= signoff/plane.toml
GRAY_NETLIST ?= build/signoff/plane/layout/final.v
GRAY_SPEF_DIR ?= build/signoff/plane/parasitics
GRAY_SDC ?= constraints/plane_func.sdc
GRAY_WIDTH ?= 6
GRAY_SPREAD_LIMIT_PS ?= 200
GRAY_DELAY_LIMIT_PS ?= 640
GRAY_CORNERS := SS FF
gray_libs_SS = $(LIB_FILES)
gray_libs_FF = $(call corner_libs,FF)

.PHONY: signoff-gray selftest-gray

signoff-gray:
	@mkdir -p $(GRAY_BUILD)/inputs
	@rm -f $(GRAY_BUILD)/report.txt $(GRAY_BUILD)/*.figures
	@fail() { echo "FAIL gray: $$1" | tee $(GRAY_BUILD)/report.txt; exit 1; }; \
	buses=$$(python3 scripts/gray.py buses $(GRAY_CONFIG)) || fail "no Gray buses named in $(GRAY_CONFIG)"; \
	cp $(GRAY_NETLIST) $(GRAY_BUILD)/inputs/final.v || fail "no netlist $(GRAY_NETLIST)"; \
	for corner in $(GRAY_CORNERS); do \
	  cp $(GRAY_SPEF_DIR)/$$corner.spef $(GRAY_BUILD)/inputs/ || fail "no parasitics $(GRAY_SPEF_DIR)/$$corner.spef"; \
	done; \
	echo "gray: $$buses"; \
	$(foreach c,$(GRAY_CORNERS),\
	GRAY_CORNER=$(c) GRAY_LIBS="$(gray_libs_$(c))" GRAY_NETLIST=$(GRAY_BUILD)/inputs/final.v \
	  GRAY_SPEF=$(GRAY_BUILD)/inputs/$(c).spef GRAY_SDC=$(GRAY_SDC) GRAY_TOP=cresset_plane \
	  GRAY_BUSES="$$buses" GRAY_OUT=$(GRAY_BUILD)/$(c).figures \
	  timeout 900 $(PNR_RUN) scripts/gray_measure.tcl > $(GRAY_BUILD)/$(c).log 2>&1; \
	grep -q '^gray_measure: $(c) done' $(GRAY_BUILD)/$(c).log || { tail -n 20 $(GRAY_BUILD)/$(c).log; fail "timing at $(c) did not finish"; }; )\
	python3 scripts/gray.py report --layout "$(GRAY_NETLIST) with $(GRAY_SPEF_DIR)" --width $(GRAY_WIDTH) \
	  --spread-limit $(GRAY_SPREAD_LIMIT_PS) --delay-limit $(GRAY_DELAY_LIMIT_PS) \
	  --figures $(foreach c,$(GRAY_CORNERS),$(c)=$(GRAY_BUILD)/$(c).figures) --report $(GRAY_BUILD)/report.txt

# A cut-down plane whose bit 5 runs through twelve buffers must fail on its spread
GRAY_CASE := tests/cases/gray_skewed
selftest-gray:
	@mkdir -p $(GRAY_BUILD)/selftest/spef
	@for corner in $(GRAY_CORNERS); do \
	  python3 $(GRAY_CASE)/spef.py $(GRAY_CASE)/plane.v $(GRAY_BUILD)/selftest/spef/$$corner.spef || exit 1; \
	done
	@if $(MAKE) --no-print-directory signoff-gray GRAY_BUILD=$(GRAY_BUILD)/selftest GRAY_CONFIG=$(GRAY_CASE)/plane.toml \
	    GRAY_NETLIST=$(GRAY_CASE)/plane.v GRAY_SPEF_DIR=$(GRAY_BUILD)/selftest/spef GRAY_SDC=$(GRAY_CASE)/plane.sdc \
	    > $(GRAY_BUILD)/selftest/log.txt 2>&1; then \
	  echo "selftest-gray: the check passed a bus with a skewed bit"; exit 1; \
	fi
	@tail -n 1 $(GRAY_BUILD)/selftest/report.txt
	@tail -n 1 $(GRAY_BUILD)/selftest/report.txt | grep -q '^FAIL gray: SS: g_lane\[0\].u_buffer.u_write_pointer.gray spread' || \
	  { echo "selftest-gray: the check failed for another reason"; exit 1; }
	@echo "selftest-gray: the check fails on $(GRAY_CASE), as it must"
