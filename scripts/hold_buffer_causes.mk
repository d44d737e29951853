# Hold cells of a finished layout by the stage that placed them, the ends
# that they serve, the scenes that asked for them and the class of path
# make LEVEL=cresset hold-buffer-causes [HOLD_CAUSES_BUILD=folder of another build]

HOLD_CAUSES_BUILD ?= build
HOLD_CAUSES_IN ?= $(HOLD_CAUSES_BUILD)/$(LEVEL)
HOLD_CAUSES_DIR ?= build/own/hold_buffer_causes/$(LEVEL)
HOLD_CAUSES_RELEASE ?= $(HOLD_CAUSES_IN)/9_final.odb
HOLD_CAUSES_ECO_SPEF ?= $(HOLD_CAUSES_IN)/8_eco_before.spef
HOLD_CAUSES_RELEASE_SPEF ?= $(HOLD_CAUSES_IN)/8_eco.spef
# The sessions run one after another, each at this many threads
HOLD_CAUSES_THREADS ?= 3
HOLD_CAUSES_TIMEOUT ?= 1200
# The top's worst setup path at SS in release 1.5, whose hold buffers are
# listed on their own
HOLD_CAUSES_PATH_FROM ?= $(if $(filter cresset,$(LEVEL)),egress_tready)
HOLD_CAUSES_PATH_TO ?= $(if $(filter cresset,$(LEVEL)),u_egress.read_select\[28\]$$_DFFE_PP_/D)

# The top reads the plane's views of the same build
hold_causes_views = $(if $(PLANE_VIEWS_DIR),$(patsubst $(PLANE_VIEWS_DIR)/%,$(HOLD_CAUSES_BUILD)/plane/views/%,$(1)),$(1))

# One session: $(1) database, $(2) name of its outputs, then settings
define hold_causes_session
MACRO_LIBS="$(call hold_causes_views,$(MACRO_LIBS))" MACRO_LEFS="$(call hold_causes_views,$(MACRO_LEFS))" \
  HOLD_CAUSES_DB=$(1) HOLD_CAUSES_NAMES=$(HOLD_CAUSES_DIR)/names_$(2).txt $(3) \
  timeout $(HOLD_CAUSES_TIMEOUT) $(PNR_RUN) scripts/hold_buffer_causes.tcl > $(HOLD_CAUSES_DIR)/$(2).log 2>&1 || \
  { grep -h FLOW-FAIL $(HOLD_CAUSES_DIR)/$(2).log || tail -n 5 $(HOLD_CAUSES_DIR)/$(2).log; \
    echo "FAIL hold-buffer-causes: the session on $(1) stopped"; exit 1; }
endef

.PHONY: hold-buffer-causes

hold-buffer-causes: THREADS = $(HOLD_CAUSES_THREADS)
hold-buffer-causes:
	@mkdir -p $(HOLD_CAUSES_DIR)
	@rm -f $(HOLD_CAUSES_DIR)/*.txt
	@for file in $(HOLD_CAUSES_RELEASE) $(HOLD_CAUSES_IN)/6_cts.odb $(HOLD_CAUSES_IN)/7_1_groute.odb $(HOLD_CAUSES_IN)/7_groute.odb \
	  $(HOLD_CAUSES_IN)/8_route.odb $(HOLD_CAUSES_ECO_SPEF) $(HOLD_CAUSES_RELEASE_SPEF); do \
	  test -f $$file || { echo "FAIL hold-buffer-causes: no $$file"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(call hold_causes_session,$(HOLD_CAUSES_RELEASE),release,HOLD_CAUSES_TRACE=$(HOLD_CAUSES_DIR)/trace.txt \
	  HOLD_CAUSES_PATH_FROM='$(HOLD_CAUSES_PATH_FROM)' HOLD_CAUSES_PATH_TO='$(HOLD_CAUSES_PATH_TO)' \
	  HOLD_CAUSES_PATH=$(HOLD_CAUSES_DIR)/path.txt HOLD_CAUSES_SPEF=$(HOLD_CAUSES_RELEASE_SPEF) HOLD_CAUSES_DERATE='$(ECO_BLOCK_EARLY_DERATE)' \
	  HOLD_CAUSES_FAST_MACROS="$(call hold_causes_views,$(FAST_MACRO_LIBS))"); \
	python3 scripts/hold_buffer_causes.py ends $(HOLD_CAUSES_DIR) || exit 1; \
	$(call hold_causes_session,$(HOLD_CAUSES_IN)/6_cts.odb,groute_replay,HOLD_CAUSES_ENDS=$(HOLD_CAUSES_DIR)/ends.txt \
	  HOLD_CAUSES_GLOBAL_ROUTE=1 HOLD_CAUSES_SLACKS=$(HOLD_CAUSES_DIR)/slacks_groute_fresh.txt \
	  HOLD_CAUSES_REPLAY=groute HOLD_CAUSES_REPLAYED=$(HOLD_CAUSES_DIR)/slacks_groute_replayed.txt \
	  HOLD_CAUSES_REPLAY_UNDER=$(HOLD_CAUSES_DIR)/replay_under_groute.txt \
	  HOLD_CAUSES_REPLAY_TRACE=$(HOLD_CAUSES_DIR)/replay_trace_groute.txt HOLD_CAUSES_REPLAY_SETUP=$(HOLD_CAUSES_DIR)/replay_setup_groute.txt HOLD_CAUSES_DERATE='$(GROUTE_BLOCK_EARLY_DERATE)' \
	  HOLD_CAUSES_FAST_MACROS="$(call hold_causes_views,$(FAST_MACRO_LIBS))") || exit 1; \
	$(call hold_causes_session,$(HOLD_CAUSES_IN)/8_route.odb,eco_before,HOLD_CAUSES_ENDS=$(HOLD_CAUSES_DIR)/ends.txt \
	  HOLD_CAUSES_SLACKS=$(HOLD_CAUSES_DIR)/slacks_eco.txt HOLD_CAUSES_SPEF=$(HOLD_CAUSES_ECO_SPEF) \
	  HOLD_CAUSES_REPLAY=eco HOLD_CAUSES_REPLAYED=$(HOLD_CAUSES_DIR)/slacks_eco_replayed.txt \
	  HOLD_CAUSES_REPLAY_UNDER=$(HOLD_CAUSES_DIR)/replay_under_eco.txt \
	  HOLD_CAUSES_REPLAY_TRACE=$(HOLD_CAUSES_DIR)/replay_trace_eco.txt HOLD_CAUSES_REPLAY_SETUP=$(HOLD_CAUSES_DIR)/replay_setup_eco.txt HOLD_CAUSES_DERATE='$(ECO_BLOCK_EARLY_DERATE)' \
	  HOLD_CAUSES_FAST_MACROS="$(call hold_causes_views,$(FAST_MACRO_LIBS))") || exit 1; \
	$(call hold_causes_session,$(HOLD_CAUSES_IN)/7_1_groute.odb,groute_before,HOLD_CAUSES_ENDS=$(HOLD_CAUSES_DIR)/ends.txt \
	  HOLD_CAUSES_SLACKS=$(HOLD_CAUSES_DIR)/slacks_groute.txt HOLD_CAUSES_DERATE='$(GROUTE_BLOCK_EARLY_DERATE)' \
	  HOLD_CAUSES_FAST_MACROS="$(call hold_causes_views,$(FAST_MACRO_LIBS))") || exit 1; \
	$(call hold_causes_session,$(HOLD_CAUSES_IN)/7_groute.odb,groute_after,) || exit 1; \
	echo "hold-buffer-causes: sessions took $$(( $$(date +%s) - start )) s"
	@HOLD_CAUSES_GROUTE_MARGIN=$(GROUTE_HOLD_MARGIN) HOLD_CAUSES_ECO_MARGIN=$(ECO_HOLD_MARGIN) \
	  python3 scripts/hold_buffer_causes.py table $(HOLD_CAUSES_DIR) | tee $(HOLD_CAUSES_DIR)/table.txt; \
	  exit $${PIPESTATUS[0]}
