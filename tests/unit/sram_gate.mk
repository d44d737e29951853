# Unit testbench of the gated SRAM wrappers: make -f tests/unit/sram_gate.mk
# It runs once with the bench's SRAM models and once with the kit's, which
# the sign-off simulates and which drive the read data unknown on an edge
# with ce low.
BUILD ?= build/sram_gate/unit
SEEDS ?= 1 2 3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Tool commands, when run on its own
ifndef FOUR_STATE_SIM
include tools/tools.mk
endif

MODELS_bench = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
MODELS_kit = $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram_256x128.v

SOURCES = \
	tb/models/ICGx1_ASAP7_75t_R.sv \
	rtl/common/cresset_clock_gate.sv \
	rtl/top/cresset_sram_256x64.sv \
	rtl/top/cresset_sram_256x128.sv \
	tests/unit/sram_gate_tb.sv

.PHONY: run run-bench run-kit four clean

run: run-bench run-kit

run-bench run-kit: run-%: $(BUILD)/%/Vsram_gate_tb
	@for seed in $(SEEDS); do \
	  $(BUILD)/$*/Vsram_gate_tb +seed=$$seed > $(BUILD)/$*/seed$$seed.log 2>&1; \
	  echo "$* models:"; grep -E '^(ERROR|sram_gate|BENCH)' $(BUILD)/$*/seed$$seed.log; \
	  verdict=$$(grep '^BENCH' $(BUILD)/$*/seed$$seed.log | tail -n 1); \
	  [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(BUILD)/$*/seed$$seed.log || exit 1; \
	done

$(BUILD)/%/Vsram_gate_tb: $(SOURCES)
	mkdir -p $(BUILD)/$*
	verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module sram_gate_tb \
		--Mdir $(BUILD)/$* -o Vsram_gate_tb $(MODELS_$*) $(SOURCES) > $(BUILD)/$*/build.log 2>&1 || \
		{ cat $(BUILD)/$*/build.log; exit 1; }

# The same bench in the four-state simulator, with the bench's models
four:
	$(FOUR_STATE_SIM) sram_gate_tb $(MODELS_bench) $(SOURCES) +seed=1

clean:
	rm -rf $(BUILD)
