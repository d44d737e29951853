# Unit testbench of the plane partition, run from the repository root

PLANE_UNIT_BUILD ?= build/plane/unit
PLANE_UNIT_DEPTHS := 12 16 24
PLANE_UNIT_SEEDS ?= 1 2 3
PLANE_RTL := rtl/common/cresset_reset_sync.sv rtl/common/cresset_clock_gate.sv $(wildcard rtl/plane/*.sv) \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/cresset_sync_jitter.sv

.PHONY: plane-unit

plane-unit: $(addprefix plane-unit-d,$(PLANE_UNIT_DEPTHS))

plane-unit-d%:
	rm -rf $(PLANE_UNIT_BUILD)/d$*
	mkdir -p $(PLANE_UNIT_BUILD)/d$*
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -DCRESSET_EB_DEPTH=$* --top-module plane_tb \
	  --Mdir $(PLANE_UNIT_BUILD)/d$*/obj -o plane_tb \
	  $(PLANE_RTL) tests/unit/plane_tb.sv > $(PLANE_UNIT_BUILD)/d$*/build.log 2>&1 || \
	  { cat $(PLANE_UNIT_BUILD)/d$*/build.log; exit 1; }
	@for seed in $(PLANE_UNIT_SEEDS); do \
	  $(PLANE_UNIT_BUILD)/d$*/obj/plane_tb +seed=$$seed > $(PLANE_UNIT_BUILD)/d$*/seed$$seed.log 2>&1; \
	  grep -E 'ERROR|depth|restart|FAIL' $(PLANE_UNIT_BUILD)/d$*/seed$$seed.log | head -5; \
	  grep -q '^BENCH PASS' $(PLANE_UNIT_BUILD)/d$*/seed$$seed.log || exit 1; \
	done
