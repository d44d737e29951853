# Simulator commands of the project's own scan and reset checks
# (scripts/scan.mk and scripts/xreset.mk), and the top bench's runs and the
# plane's unit testbench on the final netlists (make gate-bench)

# Gate-level runs with the kit's cell models, whose timing paths and checks
# are left out; the cell models' delayed inputs then follow their pins.
GATE_SIM = poppy sim --timescale 1ps/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) --top

# Thread cap for runs of FOUR_STATE_SIM
SIM_CHECK_THREADS = --threads $(THREADS) --build-threads $(THREADS)

# Runs of the top bench on the RTL and on the final netlists of both levels
# (the planes' inside the top's), in the same simulator, so that their
# figures compare. The netlists take the kit's cell models and the bench's
# SRAM models. The kit models RVT cells only, and the LVT and SLVT cells
# have the same functions, so a copy of each netlist names their RVT twins.
GATE_BENCH_DIR ?= build/own/gate_bench
GATE_BENCH_TOP_NETLIST ?= build/cresset/final.v
GATE_BENCH_PLANE_NETLIST ?= build/plane/final.v
# Test and seed of each run
GATE_BENCH_RUNS ?= workload:1 ppm:2
GATE_BENCH_SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
GATE_BENCH_CELL_MODELS ?= $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
  SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
GATE_BENCH_RTL ?= tb/models/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard rtl/common/*.sv rtl/plane/*.sv rtl/top/*.sv))
GATE_BENCH_FILES := tb/cresset_cell_pkg.sv tb/cresset_ref_pkg.sv tb/cresset_stim_pkg.sv tb/cresset_tb.sv

# The plane's unit testbench on the plane's RTL and final netlist, at the
# product's depth. It runs the lanes at -100 and +100 ppm with the skew at the
# tolerance, and here with the RTL's own synchronizer, not the late-resolving
# model of make unit-plane.
GATE_BENCH_PLANE_SEEDS ?= 1 2 3
GATE_BENCH_PLANE_RTL ?= tb/models/ICGx1_ASAP7_75t_R.sv rtl/common/cresset_sync.sv rtl/common/cresset_reset_sync.sv \
  rtl/common/cresset_clock_gate.sv $(sort $(wildcard rtl/plane/*.sv))

# One run: $(1) test, $(2) seed, $(3) rtl or netlist, $(4) design files
gate_bench_run = log=$(GATE_BENCH_DIR)/$(1)_$(3).log; start=$$(date +%s); \
  $(GATE_SIM) cresset_tb -Itb $(GATE_BENCH_SRAM_MODELS) $(4) $(GATE_BENCH_FILES) +test=$(1) +seed=$(2) > $$log 2>&1; \
  verdict=$$(grep -h '^BENCH' $$log | tail -n 1); \
  echo "$(1) seed $(2) on the $(3): $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s wall;" \
    $$(grep -h '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd ',' -) | tee -a $(GATE_BENCH_DIR)/report.txt; \
  [[ "$$verdict" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' $$log

# One run of the plane's unit testbench: $(1) seed, $(2) rtl or netlist, $(3) design files
plane_bench_run = log=$(GATE_BENCH_DIR)/plane_seed$(1)_$(2).log; start=$$(date +%s); \
  $(GATE_SIM) plane_tb -DCRESSET_EB_DEPTH=24 $(3) tests/unit/plane_tb.sv +seed=$(1) > $$log 2>&1; \
  verdict=$$(grep -h 'BENCH' $$log | tail -n 1 | sed 's/^.*\(BENCH\)/\1/'); \
  echo "plane unit bench seed $(1) on the $(2): $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s wall;" \
    $$(grep -h '^depth [0-9]* skew' $$log | tail -n 1) | tee -a $(GATE_BENCH_DIR)/report.txt; \
  [[ "$$verdict" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' $$log

.PHONY: gate-bench

gate-bench:
	@mkdir -p $(GATE_BENCH_DIR)
	@rm -f $(GATE_BENCH_DIR)/report.txt $(GATE_BENCH_DIR)/*.log
	@for netlist in $(GATE_BENCH_TOP_NETLIST) $(GATE_BENCH_PLANE_NETLIST); do \
	  test -f $$netlist || { echo "FAIL gate-bench: no netlist $$netlist" | tee $(GATE_BENCH_DIR)/report.txt; exit 1; }; \
	done
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(GATE_BENCH_TOP_NETLIST) > $(GATE_BENCH_DIR)/top.v
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(GATE_BENCH_PLANE_NETLIST) > $(GATE_BENCH_DIR)/plane.v
	@status=0; \
	for run in $(GATE_BENCH_RUNS); do \
	  IFS=: read test seed <<< "$$run"; \
	  { $(call gate_bench_run,$${test},$${seed},rtl,$(GATE_BENCH_RTL)); } || status=1; \
	  { $(call gate_bench_run,$${test},$${seed},netlist,$(GATE_BENCH_CELL_MODELS) $(GATE_BENCH_DIR)/top.v $(GATE_BENCH_DIR)/plane.v); } || status=1; \
	done; \
	for seed in $(GATE_BENCH_PLANE_SEEDS); do \
	  { $(call plane_bench_run,$${seed},rtl,$(GATE_BENCH_PLANE_RTL)); } || status=1; \
	  { $(call plane_bench_run,$${seed},netlist,$(GATE_BENCH_CELL_MODELS) $(GATE_BENCH_DIR)/plane.v); } || status=1; \
	done; \
	exit $$status
