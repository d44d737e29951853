# Power of a sign-off run by group, with the SRAMs' idle clock edges and
# the registers that a clock gate would serve
# make power-groups [POWER_GROUPS_DIR=build/signoff/plane]

POWER_GROUPS_DIR ?= build/signoff/cresset
POWER_GROUPS_OUT ?= build/own/power_groups
POWER_GROUPS_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
# D toggles per clock cycle, averaged over a register's bits, below which
# the register counts as rarely changing
POWER_GROUPS_QUIET ?= 0.02
POWER_GROUPS_CANDIDATES ?= 15
# The SRAMs' power for the drop, which the sign-off adds to the macro power
POWER_GROUPS_LIMITS ?= signoff/cresset.limits.toml

.PHONY: power-groups

power-groups:
	@mkdir -p $(POWER_GROUPS_OUT)
	@python3 scripts/power_groups.py $(POWER_GROUPS_DIR) --lib-dir $(POWER_GROUPS_LIB_DIR) \
	  --quiet $(POWER_GROUPS_QUIET) --candidates $(POWER_GROUPS_CANDIDATES) --limits $(POWER_GROUPS_LIMITS) \
	  | tee $(POWER_GROUPS_OUT)/$(notdir $(POWER_GROUPS_DIR)).txt; exit $${PIPESTATUS[0]}
