# Simulator commands of the project's own scan and reset checks
# (scripts/scan.mk and scripts/xreset.mk)

# Gate-level runs with the kit's cell models, whose timing paths and checks
# are left out; the cell models' delayed inputs then follow their pins.
GATE_SIM = poppy sim --timescale 1ps/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) --top

# Thread cap for runs of FOUR_STATE_SIM
SIM_CHECK_THREADS = --threads $(THREADS) --build-threads $(THREADS)
