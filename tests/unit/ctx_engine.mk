# Unit testbench of the context engine: make -f tests/unit/ctx_engine.mk
BUILD ?= build/engine/unit
SEED ?= 1

# Tool commands, when run on its own
ifndef FOUR_STATE_SIM
include tools/tools.mk
endif

SOURCES = \
	tb/models/fakeram_256x64.sv \
	tb/models/ICGx1_ASAP7_75t_R.sv \
	rtl/common/cresset_clock_gate.sv \
	rtl/top/cresset_sram_256x64.sv \
	rtl/top/cresset_ctx_queue.sv \
	rtl/top/cresset_ctx_window.sv \
	rtl/top/cresset_ctx_release.sv \
	rtl/top/cresset_ctx_engine.sv \
	tests/unit/ctx_engine_tb.sv

.PHONY: run four clean

run: $(BUILD)/Vctx_engine_tb
	$(BUILD)/Vctx_engine_tb +verilator+seed+$(SEED)

$(BUILD)/Vctx_engine_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ctx_engine_tb \
		--Mdir $(BUILD) -o Vctx_engine_tb $(SOURCES)

# The same bench in the four-state simulator
four:
	$(FOUR_STATE_SIM) ctx_engine_tb $(SOURCES) --seed $(SEED)

clean:
	rm -rf $(BUILD)

# The engine's pipeline model in the model checker, in five parts that each
# run in under five minutes on four threads (see the context engine document)
MODEL_BUILD ?= build/engine/model
MODEL_RUNS := main drain three camrace

model_main :=
model_drain := -e 's/  AGING: 1;/  AGING: 0;/' -e 's/  DRAIN: 0;/  DRAIN: 1;/' -e 's/  BACKPRESSURE: 0;/  BACKPRESSURE: 1;/'
model_three := -e 's/  AGING: 1;/  AGING: 0;/' -e 's/  POINTER_COUNT: 2;/  POINTER_COUNT: 3;/' -e 's/  QUEUE_DEPTH: 1;/  QUEUE_DEPTH: 2;/'
model_camrace := -e 's/  CAM_RACE: 0;/  CAM_RACE: 1;/' -e 's/  BANK_COUNT: 2;/  BANK_COUNT: 1;/' -e 's/  CAM_SIZE: 1;/  CAM_SIZE: 2;/'

.PHONY: model-engine

model-engine: $(addprefix model-engine-,$(MODEL_RUNS))

model-engine-%: model/engine_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(or $(model_$*),-e '') model/engine_pipeline.m > $(MODEL_BUILD)/engine_$*.m
	rumur --threads 4 --deadlock-detection off --set-capacity 4000000000 \
		--output $(MODEL_BUILD)/engine_$*.c $(MODEL_BUILD)/engine_$*.m
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/engine_$* $(MODEL_BUILD)/engine_$*.c
	timeout 300 $(MODEL_BUILD)/engine_$* > $(MODEL_BUILD)/engine_$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/engine_$*.log
	grep 'states, ' $(MODEL_BUILD)/engine_$*.log | tail -1
