# Scan shift simulation through every chain of both levels, on their layout
# netlists with the kit's cell models

ifndef GATE_SIM
include tools/sim_checks.mk
endif

# The names avoid the SCAN_ prefix, which the layout stages stamp.
SHIFT_DIR ?= build/own/scan
SHIFT_PLANE_NETLIST ?= build/plane/final.v
# The top's final netlist. With TOP_VIEW=placed it is one written here from
# a layout database, the placed one unless another stage is named.
SHIFT_TOP_DATABASE ?= build/cresset/5_place.odb
SHIFT_TOP_NETLIST ?= $(if $(filter placed,$(TOP_VIEW)),$(SHIFT_DIR)/cresset_layout.v,build/cresset/final.v)
# A netlist as the verdict names it
shift_view = $(1)$(if $(filter $(SHIFT_DIR)/cresset_layout.v,$(1)), (written from $(SHIFT_TOP_DATABASE)))
SHIFT_CELL_MODELS ?= $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
  SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
SHIFT_SRAM_MODELS ?= tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
SHIFT_TIMEOUT ?= 1800

# One level: $(1) module, $(2) chains, $(3) folder, $(4) netlists
shift_level = python3 scripts/scan_chains.py run $(4) --top $(1) --chains $(2) --dir $(3) \
  --sim "$(GATE_SIM)" --models $(SHIFT_CELL_MODELS) $(SHIFT_SRAM_MODELS) \
  --timeout $(SHIFT_TIMEOUT) --report $(3)/report.txt > $(3).log 2>&1

.PHONY: signoff-scan selftest-scan shift-top-netlist

# The top's netlist from its layout database, which is read only and never
# rebuilt here, so it is no prerequisite
$(SHIFT_DIR)/cresset_layout.v: scripts/scan_netlist.tcl
	@mkdir -p $(SHIFT_DIR)
	@test -f $(SHIFT_TOP_DATABASE) || { echo "FAIL scan: no $(SHIFT_TOP_DATABASE)"; exit 1; }
	@SHIFT_DATABASE=$(SHIFT_TOP_DATABASE) SHIFT_NETLIST=$@ $(PNR_RUN) scripts/scan_netlist.tcl \
	  > $(SHIFT_DIR)/cresset_layout.log 2>&1 || { tail -n 20 $(SHIFT_DIR)/cresset_layout.log; exit 1; }
shift-top-netlist: $(SHIFT_DIR)/cresset_layout.v

signoff-scan:
	@mkdir -p $(SHIFT_DIR)
	@rm -f $(SHIFT_DIR)/report.txt
	@$(if $(filter $(SHIFT_DIR)/cresset_layout.v,$(SHIFT_TOP_NETLIST)),$(MAKE) --no-print-directory -B shift-top-netlist &&) true
	@status=0; \
	for netlist in $(SHIFT_PLANE_NETLIST) $(SHIFT_TOP_NETLIST); do \
	  test -s $$netlist || { echo "FAIL scan: no netlist $$netlist" > $(SHIFT_DIR)/report.txt; cat $(SHIFT_DIR)/report.txt; exit 1; }; \
	done; \
	$(call shift_level,cresset_plane,4,$(SHIFT_DIR)/plane,$(SHIFT_PLANE_NETLIST)) || status=1; \
	$(call shift_level,cresset,25,$(SHIFT_DIR)/cresset,$(SHIFT_TOP_NETLIST) $(SHIFT_PLANE_NETLIST)) || status=1; \
	{ echo "plane: $(SHIFT_PLANE_NETLIST)"; cat $(SHIFT_DIR)/plane/report.txt 2>/dev/null || tail -n 5 $(SHIFT_DIR)/plane.log; \
	  echo; echo "top: $(call shift_view,$(SHIFT_TOP_NETLIST)) with the plane's $(SHIFT_PLANE_NETLIST)"; \
	  cat $(SHIFT_DIR)/cresset/report.txt 2>/dev/null || tail -n 5 $(SHIFT_DIR)/cresset.log; echo; } > $(SHIFT_DIR)/report.txt; \
	plane=$$(tail -n 1 $(SHIFT_DIR)/plane/report.txt 2>/dev/null); \
	top=$$(tail -n 1 $(SHIFT_DIR)/cresset/report.txt 2>/dev/null); \
	measured="netlists $(SHIFT_PLANE_NETLIST) and $(call shift_view,$(SHIFT_TOP_NETLIST))"; \
	if [ $$status -eq 0 ] && [[ "$$plane" == "PASS scan:"* ]] && [[ "$$top" == "PASS scan:"* ]]; then \
	  echo "PASS scan: $${plane#PASS scan: }; $${top#PASS scan: }; $$measured" >> $(SHIFT_DIR)/report.txt; \
	else \
	  echo "FAIL scan: plane: $${plane:-no report}; top: $${top:-no report}; $$measured" >> $(SHIFT_DIR)/report.txt; \
	  status=1; \
	fi; \
	cat $(SHIFT_DIR)/report.txt; \
	exit $$status

# Each broken copy of the plane's netlist (scripts/scan_break.py) must fail
# the check, on the chain that was broken
SHIFT_BROKEN_CHAIN := 2
SHIFT_FAULTS := cut enable swap
selftest-scan:
	@mkdir -p $(SHIFT_DIR)/selftest
	@test -f $(SHIFT_PLANE_NETLIST) || { echo "selftest-scan: no $(SHIFT_PLANE_NETLIST)"; exit 1; }
	@for fault in $(SHIFT_FAULTS); do \
	  folder=$(SHIFT_DIR)/selftest/$$fault; \
	  mkdir -p $$folder; \
	  python3 scripts/scan_break.py $$fault $(SHIFT_PLANE_NETLIST) --top cresset_plane --chains 4 \
	    --chain $(SHIFT_BROKEN_CHAIN) --out $$folder/broken.v || exit 1; \
	  if $(call shift_level,cresset_plane,4,$$folder,$$folder/broken.v); then \
	    echo "selftest-scan: the check passed a plane netlist with a $$fault fault"; exit 1; \
	  fi; \
	  tail -n 1 $$folder/report.txt; \
	  tail -n 1 $$folder/report.txt | grep -q '^FAIL scan: .*chain $(SHIFT_BROKEN_CHAIN)\|^FAIL scan: .*on no chain' || \
	    { echo "selftest-scan: the $$fault fault failed for another reason"; exit 1; }; \
	done
	@echo "selftest-scan: every broken copy fails the check, as it must"

# Shift-mode hold right after the clock tree and before repair, once with
# the chains as placed and once stitched again by clock leaf, for the run
# records. The placed database is read only here, so it is no prerequisite.
SHIFT_HOLD_DIR ?= $(B)/scan_hold
.PHONY: shift-hold
shift-hold:
	@mkdir -p $(SHIFT_HOLD_DIR)
	@test -f $(B)/5_place.odb || { echo "shift-hold: no $(B)/5_place.odb"; exit 1; }
	@for restitch in 0 1; do \
	  rm -f $(SHIFT_HOLD_DIR)/report_$$restitch.txt; \
	  SHIFT_HOLD_RESTITCH=$$restitch SHIFT_HOLD_REPORT=$(SHIFT_HOLD_DIR)/report_$$restitch.txt \
	    $(PNR_RUN) scripts/scan_hold.tcl > $(SHIFT_HOLD_DIR)/log_$$restitch.txt 2>&1 || \
	    { tail -n 20 $(SHIFT_HOLD_DIR)/log_$$restitch.txt; echo "shift-hold failed, log in $(SHIFT_HOLD_DIR)/log_$$restitch.txt"; exit 1; }; \
	  cat $(SHIFT_HOLD_DIR)/report_$$restitch.txt; echo; \
	done

# Hold buffers of a stage's database by the pin that they serve
SHIFT_HOLD_STAGE ?= 6_cts
SHIFT_HOLD_DATABASE ?= $(B)/$(SHIFT_HOLD_STAGE).odb
.PHONY: shift-hold-buffers
shift-hold-buffers:
	@mkdir -p $(SHIFT_HOLD_DIR)
	@test -f $(SHIFT_HOLD_DATABASE) || { echo "shift-hold-buffers: no $(SHIFT_HOLD_DATABASE)"; exit 1; }
	@rm -f $(SHIFT_HOLD_DIR)/buffers_$(SHIFT_HOLD_STAGE).txt
	@SHIFT_HOLD_DATABASE=$(SHIFT_HOLD_DATABASE) SHIFT_HOLD_REPORT=$(SHIFT_HOLD_DIR)/buffers_$(SHIFT_HOLD_STAGE).txt \
	  $(PNR_RUN) scripts/scan_hold_buffers.tcl > $(SHIFT_HOLD_DIR)/buffers_$(SHIFT_HOLD_STAGE).log 2>&1 || \
	  { tail -n 20 $(SHIFT_HOLD_DIR)/buffers_$(SHIFT_HOLD_STAGE).log; exit 1; }
	@cat $(SHIFT_HOLD_DIR)/buffers_$(SHIFT_HOLD_STAGE).txt
