# Worst slack into and out of every SRAM of the routed top: setup at SS,
# hold at FF, clocks propagated, one corner a session
# make sram-slack [SRAM_SLACK_BUILD=folder of another build]

SRAM_SLACK_BUILD ?= build
SRAM_SLACK_DIR ?= build/own/sram_slack
SRAM_SLACK_DB ?= $(SRAM_SLACK_BUILD)/cresset/9_final.odb
# % stands for the corner
SRAM_SLACK_SPEF ?= $(SRAM_SLACK_BUILD)/signoff/cresset/parasitics/%.spef
SRAM_SLACK_PLANE_VIEW ?= $(SRAM_SLACK_BUILD)/plane/views/cresset_plane_%.lib
SRAM_SLACK_SDC ?= constraints/cresset_func.sdc
SRAM_SLACK_MASTERS ?= fakeram_256x128 fakeram_256x64
SRAM_SLACK_INSTANCES ?= $(foreach i,0 1 2 3 4 5 6 7,u_cell_ram$(i).u_macro) \
  $(foreach i,0 1 2 3,u_ctx_ram$(i).u_macro u_rob_ram$(i).u_macro)
# The typical view's clock to output, setup and hold (ps), and the SDC's
# derate on the SRAMs (%)
SRAM_SLACK_VIEW ?= 218 50 50
SRAM_SLACK_DERATE ?= 10
SRAM_SLACK_THREADS ?= 3
SRAM_SLACK_TIMEOUT ?= 900
# The layout tool by default; OPENROAD_RUN for the open timer
SRAM_SLACK_RUN ?= $(PNR_RUN)

sram_slack_view = $(subst %,$(if $(filter FF,$(1)),fast,slow),$(SRAM_SLACK_PLANE_VIEW))
sram_slack_libs = $(subst _SS_,_$(1)_,$(LIB_FILES)) \
  $(foreach m,$(SRAM_SLACK_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(call sram_slack_view,$(1))

# One session: $(1) corner, $(2) check
define sram_slack_session
SRAM_SLACK_LIBS="$(call sram_slack_libs,$(1))" SRAM_SLACK_DB=$(SRAM_SLACK_DB) \
  SRAM_SLACK_SPEF=$(subst %,$(1),$(SRAM_SLACK_SPEF)) SRAM_SLACK_SDC=$(SRAM_SLACK_SDC) \
  SRAM_SLACK_MASTERS="$(SRAM_SLACK_MASTERS)" SRAM_SLACK_INSTANCES="$(SRAM_SLACK_INSTANCES)" \
  SRAM_SLACK_CORNER=$(1) SRAM_SLACK_CHECK=$(2) SRAM_SLACK_OUT=$(SRAM_SLACK_DIR)/$(2)_$(1).txt \
  timeout $(SRAM_SLACK_TIMEOUT) $(SRAM_SLACK_RUN) scripts/sram_slack.tcl \
  > $(SRAM_SLACK_DIR)/$(2)_$(1).log 2>&1 || \
  { tail -n 5 $(SRAM_SLACK_DIR)/$(2)_$(1).log; echo "FAIL sram-slack: the $(2) session at $(1) stopped"; exit 1; }
endef

.PHONY: sram-slack

sram-slack: THREADS = $(SRAM_SLACK_THREADS)
sram-slack:
	@mkdir -p $(SRAM_SLACK_DIR)
	@rm -f $(SRAM_SLACK_DIR)/*.txt
	@$(call sram_slack_session,SS,setup)
	@$(call sram_slack_session,FF,hold)
	@SRAM_SLACK_TABLE="$(SRAM_SLACK_DIR)/setup_SS.txt $(SRAM_SLACK_DIR)/hold_FF.txt" \
	  SRAM_SLACK_VIEW="$(SRAM_SLACK_VIEW)" SRAM_SLACK_DERATE=$(SRAM_SLACK_DERATE) \
	  tclsh scripts/sram_slack.tcl | tee $(SRAM_SLACK_DIR)/table.txt; exit $${PIPESTATUS[0]}
