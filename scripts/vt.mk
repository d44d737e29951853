# SLVT share of the cells at each level and over the whole design

VT_BUILD ?= build/own/vt
VT_PLANE_NETLIST ?= build/plane/final.v
VT_TOP_NETLIST ?= build/cresset/final.v
VT_MACROS ?= cresset_plane fakeram_256x64 fakeram_256x128
VT_LIMIT_PCT ?= 25

.PHONY: signoff-vt selftest-vt

signoff-vt:
	@mkdir -p $(VT_BUILD)
	python3 scripts/vt.py --plane $(VT_PLANE_NETLIST) --top $(VT_TOP_NETLIST) \
	  --macros "$(VT_MACROS)" --limit $(VT_LIMIT_PCT) --report $(VT_BUILD)/report.txt

# A plane netlist with half its cells SLVT must fail the check, and for that reason
selftest-vt:
	@mkdir -p $(VT_BUILD)/selftest
	@if $(MAKE) --no-print-directory signoff-vt VT_BUILD=$(VT_BUILD)/selftest \
	    VT_PLANE_NETLIST=tests/cases/vt_slvt_plane.v VT_TOP_NETLIST=tests/cases/vt_top.v > $(VT_BUILD)/selftest/log.txt 2>&1; then \
	  echo "selftest-vt: the check passed an SLVT-heavy plane"; exit 1; \
	fi
	@tail -n 1 $(VT_BUILD)/selftest/report.txt
	@tail -n 1 $(VT_BUILD)/selftest/report.txt | grep -q '^FAIL vt: .*plane.* over' || \
	  { echo "selftest-vt: the check failed for another reason"; exit 1; }
	@echo "selftest-vt: the check fails on tests/cases/vt_slvt_plane.v, as it must"
