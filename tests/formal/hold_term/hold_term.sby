[tasks]
prove
short_core_reset

[options]
prove: mode prove
prove: timeout 3600
short_core_reset: mode bmc
short_core_reset: depth 60

[engines]
prove: abc pdr
short_core_reset: smtbmc yices

[script]
read_verilog -formal environment.v
prove: read_slang --top hold_term_check cresset_reset_sync.sv cresset_sync.sv cresset_clock_gate.sv cresset_gray_pointer.sv cresset_flush_control.sv cresset_elastic_buffer.sv cresset_lane_rx.sv cresset_lane_rx_without_term.sv hold_slice.sv hold_term_check.sv
short_core_reset: read_slang --top hold_term_check -G CORE_RESET_EDGES=2 cresset_reset_sync.sv cresset_sync.sv cresset_clock_gate.sv cresset_gray_pointer.sv cresset_flush_control.sv cresset_elastic_buffer.sv cresset_lane_rx.sv cresset_lane_rx_without_term.sv hold_slice.sv hold_term_check.sv
prep -top hold_term_check
flatten
opt_dff
select -assert-min 1 t:$adff
techmap -max_iter 1 -map removal_flop.v t:$adff
dffunmap
select -assert-none t:$*ff* t:$*latch* %u t:$dff t:$adff t:$dlatch t:$ff %u %u %u %d
techmap -max_iter 1 -map step_flops.v t:$dff t:$adff t:$dlatch
select -assert-none t:$*ff* t:$*latch* %u t:$ff %d
opt_clean
stat

[files]
rtl/common/cresset_reset_sync.sv
rtl/common/cresset_sync.sv
rtl/common/cresset_clock_gate.sv
rtl/plane/cresset_gray_pointer.sv
rtl/plane/cresset_flush_control.sv
HOLD_RTL/cresset_elastic_buffer.sv
HOLD_RTL/cresset_lane_rx.sv
HOLD_RTL/cresset_lane_rx_without_term.sv
tests/formal/hold_term/environment.v
tests/formal/hold_term/hold_slice.sv
tests/formal/hold_term/hold_term_check.sv
tests/formal/reset/removal_flop.v
tests/formal/hold_term/step_flops.v
