# Lane pin to cell_word latency of the plane's final netlist in the simulator

LATENCY_BUILD ?= build/own/latency
LATENCY_NETLIST ?= build/plane/final.v
LATENCY_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
# Skewed lane, skew in lane words and seed of each run. 16 words is the
# tolerance at EB_DEPTH 24 (Interface, Lane words).
LATENCY_RUNS ?= 1:0:1 1:16:2 0:16:3
LATENCY_TIMEOUT_S ?= 600

.PHONY: signoff-latency selftest-latency

signoff-latency:
	@mkdir -p $(LATENCY_BUILD)
	@rm -f $(LATENCY_BUILD)/report.txt $(LATENCY_BUILD)/run_*.log
	@fail() { echo "FAIL latency: $$1" | tee $(LATENCY_BUILD)/report.txt; exit 1; }; \
	test -f $(firstword $(LATENCY_NETLIST)) || fail "no netlist $(LATENCY_NETLIST)"; \
	python3 scripts/latency_models.py $(LATENCY_KIT_MODELS) $(LATENCY_BUILD)/models > /dev/null || fail "no cell models"; \
	models="$$(ls $(LATENCY_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(LATENCY_BUILD)/models/cells_L.v $(LATENCY_BUILD)/models/cells_SL.v"; \
	for run in $(LATENCY_RUNS); do \
	  IFS=: read lane skew seed <<< "$$run"; \
	  log=$(abspath $(LATENCY_BUILD))/run_$${lane}_$${skew}_$${seed}.log; \
	  echo "latency: lane $$lane late by $$skew words, seed $$seed"; \
	  timeout $(LATENCY_TIMEOUT_S) $(FOUR_STATE_SIM) latency_tb $$models \
	    $(LATENCY_NETLIST) tests/latency/latency_tb.sv +late_lane=$$lane +skew=$$skew +seed=$$seed > $$log 2>&1; \
	done
	python3 scripts/latency.py --netlist "$(LATENCY_NETLIST)" --report $(LATENCY_BUILD)/report.txt \
	  $(foreach run,$(LATENCY_RUNS),$(abspath $(LATENCY_BUILD))/run_$(subst :,_,$(run)).log)

# The netlist behind five more output stages must fail the bound
selftest-latency:
	@mkdir -p $(LATENCY_BUILD)/selftest
	@tests/cases/latency_slow/rename.sh $(LATENCY_NETLIST) $(LATENCY_BUILD)/selftest/routed.v
	@if $(MAKE) --no-print-directory signoff-latency LATENCY_BUILD=$(LATENCY_BUILD)/selftest \
	    LATENCY_NETLIST="$(LATENCY_BUILD)/selftest/routed.v tests/cases/latency_slow/slow_plane.sv" \
	    > $(LATENCY_BUILD)/selftest/log.txt 2>&1; then \
	  echo "selftest-latency: the check passed a plane five cycles too slow"; exit 1; \
	fi
	@tail -n 1 $(LATENCY_BUILD)/selftest/report.txt
	@tail -n 1 $(LATENCY_BUILD)/selftest/report.txt | grep -q '^FAIL latency: .*errors' && \
	  grep -q 'took .* allowed' $(LATENCY_BUILD)/selftest/run_*.log || \
	  { echo "selftest-latency: the check failed for another reason"; exit 1; }
	@echo "selftest-latency: the check fails on tests/cases/latency_slow, as it must"
