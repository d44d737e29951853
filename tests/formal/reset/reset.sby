[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 16
multiclock on

[engines]
prove: abc pdr
cover: smtbmc z3

[script]
read -formal cresset_reset_sync.sv reset_release_check.sv
prep -top reset_release_check

# every flop of the synchronizer is an $adff and gets the removal model
select -assert-min 1 cresset_reset_sync/t:$adff
select -assert-none cresset_reset_sync/t:$*ff* cresset_reset_sync/t:$*latch* %u cresset_reset_sync/t:$adff %d
techmap -max_iter 1 -map removal_flop.v cresset_reset_sync

[files]
rtl/common/cresset_reset_sync.sv
tests/formal/reset/reset_release_check.sv
tests/formal/reset/removal_flop.v
