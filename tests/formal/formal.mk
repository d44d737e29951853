# Proof of the elastic buffer's offset Gray pointer, run from the repository root

FORMAL_BUILD ?= build/plane/formal
GRAY_DEPTHS := 12 14 16 18 20 22 24
GRAY_SBY := tests/formal/gray/gray.sby

.PHONY: formal-gray formal-gray-plain

formal-gray: $(addprefix formal-gray-d,$(GRAY_DEPTHS))

formal-gray-d%:
	rm -rf $(FORMAL_BUILD)/gray_d$*
	mkdir -p $(FORMAL_BUILD)
	sby -f -d $(FORMAL_BUILD)/gray_d$* $(GRAY_SBY) d$*
	grep -q '^PASS' $(FORMAL_BUILD)/gray_d$*/status

# Reproduces the failure of the plain Gray code of period 2 x EB_DEPTH. The
# pointer and the check are copied into the build folder with OFFSET forced to
# 0 and proved at depth 12, where the wrap from 23 to 0 (11100 to 00000)
# changes three bits. The target passes only if the base case fails, and only
# on the one-bit assertions.
GRAY_PLAIN := $(FORMAL_BUILD)/plain

formal-gray-plain:
	rm -rf $(GRAY_PLAIN)
	mkdir -p $(GRAY_PLAIN)
	for f in rtl/plane/cresset_gray_pointer.sv tests/formal/gray/gray_check.sv; do \
	  sed 's/localparam int OFFSET = .*/localparam int OFFSET = 0;/' $$f > $(GRAY_PLAIN)/$$(basename $$f); \
	  grep -q 'localparam int OFFSET = 0;' $(GRAY_PLAIN)/$$(basename $$f) || exit 1; \
	done
	sed 's#^\(rtl/plane\|tests/formal/gray\)/#$(GRAY_PLAIN)/#' $(GRAY_SBY) > $(GRAY_PLAIN)/gray.sby
	! sby -f -d $(GRAY_PLAIN)/d12 $(GRAY_PLAIN)/gray.sby d12 > $(GRAY_PLAIN)/sby.log 2>&1
	grep -q 'returned FAIL for basecase' $(GRAY_PLAIN)/sby.log
	grep 'failed assertion' $(GRAY_PLAIN)/sby.log | sed 's/.* at gray_check.sv:\([0-9]*\)\..*/\1/' | sort -u > $(GRAY_PLAIN)/failed_lines
	grep -n countones tests/formal/gray/gray_check.sv | cut -d: -f1 | sort > $(GRAY_PLAIN)/one_bit_lines
	test -s $(GRAY_PLAIN)/failed_lines
	test -z "$$(comm -23 $(GRAY_PLAIN)/failed_lines $(GRAY_PLAIN)/one_bit_lines)"
	@echo "plain Gray code fails at depth 12 as expected"

# Release of the reset synchronizer at any time against its clock, with a
# removal violation at each flop
RESET_SBY := tests/formal/reset/reset.sby
RESET_BUILD := $(FORMAL_BUILD)/reset

.PHONY: formal-reset formal-reset-bad

formal-reset:
	rm -rf $(RESET_BUILD)/prove $(RESET_BUILD)/cover
	mkdir -p $(RESET_BUILD)
	sby -f -d $(RESET_BUILD)/prove $(RESET_SBY) prove
	grep -q '^PASS' $(RESET_BUILD)/prove/status
	sby -f -d $(RESET_BUILD)/cover $(RESET_SBY) cover
	grep -q '^PASS' $(RESET_BUILD)/cover/status

# The synchronizer with its second stage taken out, so that the output flop
# is the one that can go metastable. The target passes only if the proof
# fails, and only on output_resolved.
RESET_BAD := $(RESET_BUILD)/bad

formal-reset-bad:
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)
	sed -e 's/assign rst_out_n = stage2;/assign rst_out_n = stage1;/' -e '/stage2/d' \
	  rtl/common/cresset_reset_sync.sv > $(RESET_BAD)/cresset_reset_sync.sv
	grep -q 'assign rst_out_n = stage1;' $(RESET_BAD)/cresset_reset_sync.sv
	sed 's#^rtl/common/#$(RESET_BAD)/#' $(RESET_SBY) > $(RESET_BAD)/reset.sby
	grep -q '^$(RESET_BAD)/cresset_reset_sync.sv' $(RESET_BAD)/reset.sby
	! sby -f -d $(RESET_BAD)/prove $(RESET_BAD)/reset.sby prove > $(RESET_BAD)/sby.log 2>&1
	grep -q 'DONE (FAIL' $(RESET_BAD)/sby.log
	grep 'summary: *failed assertion' $(RESET_BAD)/sby.log > $(RESET_BAD)/failed
	test -s $(RESET_BAD)/failed
	! grep -v 'reset_release_check\.output_resolved ' $(RESET_BAD)/failed
	@echo "synchronizer without its second stage fails output_resolved as expected"

# Plane outputs with and without the core reset's direct term in the lane
# hold. The proof runs on copies of the lane receiver and the elastic buffer
# whose entry is narrowed to one data bit and the marker, and the copy
# without the term has the patch applied and its module renamed. The prove
# task stops after an hour, and anything but PASS fails the target.
HOLD_SBY := tests/formal/hold_term/hold_term.sby
HOLD_BUILD := $(FORMAL_BUILD)/hold_term
HOLD_RTL := $(HOLD_BUILD)/rtl

.PHONY: formal-hold-term formal-hold-term-bad hold-term-rtl

hold-term-rtl:
	rm -rf $(HOLD_RTL)
	mkdir -p $(HOLD_RTL)/tree/rtl/plane
	cp rtl/plane/cresset_lane_rx.sv rtl/plane/cresset_plane.sv $(HOLD_RTL)/tree/rtl/plane/
	patch -s -p1 -d $(HOLD_RTL)/tree < tests/formal/hold_term/without_term.patch
	for f in rtl/plane/cresset_lane_rx.sv rtl/plane/cresset_elastic_buffer.sv; do \
	  sed -e 's/\[63:0\]/[0:0]/' -e 's/\[64:0\]/[1:0]/' -e 's/{65{/{2{/' $$f > $(HOLD_RTL)/$$(basename $$f); \
	done
	sed -e 's/^module cresset_lane_rx (/module cresset_lane_rx_without_term (/' \
	  -e 's/\[63:0\]/[0:0]/' -e 's/\[64:0\]/[1:0]/' \
	  $(HOLD_RTL)/tree/rtl/plane/cresset_lane_rx.sv > $(HOLD_RTL)/cresset_lane_rx_without_term.sv
	grep -q 'hold <= flush_seen;' $(HOLD_RTL)/cresset_lane_rx_without_term.sv
	grep -q 'hold <= !core_rst_n || flush_seen;' $(HOLD_RTL)/cresset_lane_rx.sv
	test $$(grep -c '\[1:0\]\|{2{' $(HOLD_RTL)/cresset_elastic_buffer.sv) -eq 6
	test $$(grep -c '\[[01]:0\]' $(HOLD_RTL)/cresset_lane_rx.sv) -eq 2
	! grep -n '63\|64\|65' $(HOLD_RTL)/cresset_lane_rx.sv $(HOLD_RTL)/cresset_lane_rx_without_term.sv $(HOLD_RTL)/cresset_elastic_buffer.sv

formal-hold-term: hold-term-rtl
	rm -rf $(HOLD_BUILD)/prove
	sed 's#^HOLD_RTL/#$(HOLD_RTL)/#' $(HOLD_SBY) > $(HOLD_BUILD)/hold_term.sby
	sby -f -d $(HOLD_BUILD)/prove $(HOLD_BUILD)/hold_term.sby prove
	grep -q '^PASS' $(HOLD_BUILD)/prove/status

# A core reset of two clk_core edges, the plane's own minimum. The target
# passes only if the outputs differ, and only on the equality assertions.
formal-hold-term-bad: hold-term-rtl
	rm -rf $(HOLD_BUILD)/short_core_reset
	sed 's#^HOLD_RTL/#$(HOLD_RTL)/#' $(HOLD_SBY) > $(HOLD_BUILD)/hold_term.sby
	! sby -f -d $(HOLD_BUILD)/short_core_reset $(HOLD_BUILD)/hold_term.sby short_core_reset > $(HOLD_BUILD)/short_core_reset.log 2>&1
	grep -q 'DONE (FAIL' $(HOLD_BUILD)/short_core_reset.log
	grep 'summary: *failed assertion' $(HOLD_BUILD)/short_core_reset.log > $(HOLD_BUILD)/short_core_reset.failed
	test -s $(HOLD_BUILD)/short_core_reset.failed
	! grep -v 'hold_term_check\.[a-z_]*_equal ' $(HOLD_BUILD)/short_core_reset.failed
	@echo "a core reset of two edges makes the two versions differ, as expected"
