# Four-state reset check: no control output of either level is unknown
# after its resets, on the RTL and on the layout netlists

ifndef GATE_SIM
include tools/sim_checks.mk
endif

XRESET_DIR ?= build/own/xreset
XRESET_TIMEOUT ?= 1200
XRESET_PLANE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/plane/*.sv))
XRESET_TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/plane/*.sv rtl/top/*.sv))
XRESET_RTL_MODELS ?= tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
XRESET_PLANE_NETLIST ?= build/plane/final.v
# The scan check's choice: the top's final netlist, or with TOP_VIEW=placed
# the one that it writes from the placed database
XRESET_TOP_NETLIST ?= $(SHIFT_TOP_NETLIST)
XRESET_CELL_MODELS ?= $(SHIFT_CELL_MODELS) tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# Control outputs, as the interface specification defines them: the valid,
# first and last flags, the CRC verdict and the state outputs of the plane;
# the egress valid and last, the status codes and the register acknowledge
# of the top.
XRESET_PLANE_CONTROL := cell_valid cell_sop cell_eop cell_crc_ok state_aligned state_link_down \
  state_overflow state_hdr_err state_resync
XRESET_TOP_CONTROL := egress_tvalid egress_tlast status0 status1 status2 status3 cfg_ack

# One run: $(1) folder, $(2) level, $(3) bench module, $(4) simulator
# command, $(5) files, $(6) control outputs
xreset_run = mkdir -p $(1) && \
  { timeout $(XRESET_TIMEOUT) $(4) $(3) $(5) > $(1)/sim.log 2>&1; status=$$?; \
    python3 scripts/xreset.py judge $(1)/sim.log --level "$(2)" --control $(6) \
      --status $$status --report $(1)/report.txt > /dev/null; }

.PHONY: signoff-xreset selftest-xreset

signoff-xreset:
	@mkdir -p $(XRESET_DIR)
	@rm -f $(XRESET_DIR)/report.txt
	@$(if $(filter $(SHIFT_DIR)/cresset_layout.v,$(XRESET_TOP_NETLIST)),$(MAKE) --no-print-directory -B shift-top-netlist &&) true
	@for netlist in $(XRESET_PLANE_NETLIST) $(XRESET_TOP_NETLIST); do \
	  test -s $$netlist || { echo "FAIL xreset: no netlist $$netlist" | tee $(XRESET_DIR)/report.txt; exit 1; }; \
	done
	@python3 scripts/xreset.py flavours $(XRESET_PLANE_NETLIST) --out $(XRESET_DIR)/plane_netlist.v
	@python3 scripts/xreset.py flavours $(XRESET_TOP_NETLIST) --out $(XRESET_DIR)/top_netlist.v
	@status=0; \
	$(call xreset_run,$(XRESET_DIR)/plane_rtl,cresset_plane RTL,xreset_plane_tb,$(FOUR_STATE_SIM),$(SIM_CHECK_THREADS) \
	  scripts/xreset_plane_tb.sv $(XRESET_RTL_MODELS) $(XRESET_PLANE_RTL),$(XRESET_PLANE_CONTROL)) || status=1; \
	$(call xreset_run,$(XRESET_DIR)/top_rtl,cresset RTL,xreset_cresset_tb,$(FOUR_STATE_SIM),$(SIM_CHECK_THREADS) \
	  scripts/xreset_cresset_tb.sv $(XRESET_RTL_MODELS) $(XRESET_TOP_RTL),$(XRESET_TOP_CONTROL)) || status=1; \
	$(call xreset_run,$(XRESET_DIR)/plane_netlist,cresset_plane netlist $(XRESET_PLANE_NETLIST),xreset_plane_tb,$(GATE_SIM), \
	  scripts/xreset_plane_tb.sv $(XRESET_DIR)/plane_netlist.v $(XRESET_CELL_MODELS),$(XRESET_PLANE_CONTROL)) || status=1; \
	$(call xreset_run,$(XRESET_DIR)/top_netlist,cresset netlist $(XRESET_TOP_NETLIST),xreset_cresset_tb,$(GATE_SIM), \
	  scripts/xreset_cresset_tb.sv $(XRESET_DIR)/top_netlist.v $(XRESET_DIR)/plane_netlist.v $(XRESET_CELL_MODELS),$(XRESET_TOP_CONTROL)) || status=1; \
	summary=""; \
	for run in plane_rtl top_rtl plane_netlist top_netlist; do \
	  cat $(XRESET_DIR)/$$run/report.txt >> $(XRESET_DIR)/report.txt 2>/dev/null || echo "FAIL xreset: $$run has no report" >> $(XRESET_DIR)/report.txt; \
	  echo >> $(XRESET_DIR)/report.txt; \
	  last=$$(tail -n 1 $(XRESET_DIR)/$$run/report.txt 2>/dev/null); \
	  [[ "$$last" == "PASS xreset:"* ]] || status=1; \
	  summary="$$summary$${summary:+; }$$run $${last%% *}"; \
	done; \
	measured="netlists $(XRESET_PLANE_NETLIST) and $(call shift_view,$(XRESET_TOP_NETLIST))"; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS xreset: control outputs known after reset in $$summary; $$measured" >> $(XRESET_DIR)/report.txt; \
	else \
	  echo "FAIL xreset: $$summary; $$measured" >> $(XRESET_DIR)/report.txt; \
	fi; \
	cat $(XRESET_DIR)/report.txt; \
	exit $$status

# A copy of the RTL with one control register's reset removed must fail,
# on that register's output: cell_valid of the plane and cfg_ack of the top
XRESET_PLANE_BREAK := rtl/plane/cresset_header.sv cell_valid
XRESET_TOP_BREAK := rtl/top/cresset_regs.sv cfg_ack
selftest-xreset:
	@mkdir -p $(XRESET_DIR)/selftest
	@python3 scripts/xreset.py unreset $(XRESET_PLANE_BREAK) --out $(XRESET_DIR)/selftest/$(notdir $(firstword $(XRESET_PLANE_BREAK)))
	@python3 scripts/xreset.py unreset $(XRESET_TOP_BREAK) --out $(XRESET_DIR)/selftest/$(notdir $(firstword $(XRESET_TOP_BREAK)))
	@if $(call xreset_run,$(XRESET_DIR)/selftest/plane,cresset_plane RTL without the reset of $(lastword $(XRESET_PLANE_BREAK)), \
	    xreset_plane_tb,$(FOUR_STATE_SIM),$(SIM_CHECK_THREADS) scripts/xreset_plane_tb.sv $(XRESET_RTL_MODELS) \
	    $(patsubst $(firstword $(XRESET_PLANE_BREAK)),$(XRESET_DIR)/selftest/$(notdir $(firstword $(XRESET_PLANE_BREAK))),$(XRESET_PLANE_RTL)), \
	    $(XRESET_PLANE_CONTROL)); then \
	  echo "selftest-xreset: the check passed the plane without the reset of $(lastword $(XRESET_PLANE_BREAK))"; exit 1; \
	fi
	@tail -n 1 $(XRESET_DIR)/selftest/plane/report.txt
	@tail -n 1 $(XRESET_DIR)/selftest/plane/report.txt | grep -q '^FAIL xreset: .* $(lastword $(XRESET_PLANE_BREAK)) unknown' || \
	  { echo "selftest-xreset: the plane failed for another reason"; exit 1; }
	@if $(call xreset_run,$(XRESET_DIR)/selftest/top,cresset RTL without the reset of $(lastword $(XRESET_TOP_BREAK)), \
	    xreset_cresset_tb,$(FOUR_STATE_SIM),$(SIM_CHECK_THREADS) scripts/xreset_cresset_tb.sv $(XRESET_RTL_MODELS) \
	    $(patsubst $(firstword $(XRESET_TOP_BREAK)),$(XRESET_DIR)/selftest/$(notdir $(firstword $(XRESET_TOP_BREAK))),$(XRESET_TOP_RTL)), \
	    $(XRESET_TOP_CONTROL)); then \
	  echo "selftest-xreset: the check passed the top without the reset of $(lastword $(XRESET_TOP_BREAK))"; exit 1; \
	fi
	@tail -n 1 $(XRESET_DIR)/selftest/top/report.txt
	@tail -n 1 $(XRESET_DIR)/selftest/top/report.txt | grep -q '^FAIL xreset: .* $(lastword $(XRESET_TOP_BREAK)) unknown' || \
	  { echo "selftest-xreset: the top failed for another reason"; exit 1; }
	@echo "selftest-xreset: both copies without a control register's reset fail the check, as they must"
