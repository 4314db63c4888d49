CHECK_WORK ?= build/checks
CHECK_RESULTS ?= $(or $(RESULTS),build/flow/results/asap7/mre_engine/base)
RESET_X_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
VT_DESIGN ?= $(CHECK_RESULTS)/6_final.v

.PHONY: check-reset-x check-reset-x-netlist check-reset-x-bad check-vt check-vt-bad check-merge-spef

# four-state reset simulation
check-reset-x:
	scripts/check_reset_x.sh --work $(CHECK_WORK)/reset_x

check-reset-x-netlist:
	scripts/check_reset_x.sh --netlist $(RESET_X_NETLIST) --work $(CHECK_WORK)/reset_x_netlist

# The patch drops the reset of ctrl_ack, which must show as an unknown acknowledge.
check-reset-x-bad:
	mkdir -p $(CHECK_WORK)
	! scripts/check_reset_x.sh --patch tests/cases/bad_reset_x.patch --work $(CHECK_WORK)/reset_x_bad \
		> $(CHECK_WORK)/reset_x_bad.log 2>&1
	cat $(CHECK_WORK)/reset_x_bad.log
	grep -q "^ERROR .* ctrl_ack is x" $(CHECK_WORK)/reset_x_bad.log

# slvt share
check-vt:
	python3 scripts/check_vt_share.py $(VT_DESIGN)

check-vt-bad:
	mkdir -p $(CHECK_WORK)
	! python3 scripts/check_vt_share.py tests/cases/bad_vt_share.v > $(CHECK_WORK)/vt_share_bad.log 2>&1
	cat $(CHECK_WORK)/vt_share_bad.log
	grep -q "^FAIL vt_share: SLVT 3 of 5 cells" $(CHECK_WORK)/vt_share_bad.log

# Estimated parasitics of a few nets merged into an extraction: the case's output must equal the
# expected file, and a net missing from the estimate or an unparsed line must stop the merge.
SPEF_CASES = tests/cases/spef
check-merge-spef:
	mkdir -p $(CHECK_WORK)
	python3 flow/scripts/merge_spef.py --base $(SPEF_CASES)/base.spef --estimate $(SPEF_CASES)/estimate.spef \
		--nets $(SPEF_CASES)/nets.txt --out $(CHECK_WORK)/merged.spef
	diff $(CHECK_WORK)/merged.spef $(SPEF_CASES)/expected.spef
	! python3 flow/scripts/merge_spef.py --base $(SPEF_CASES)/base.spef --estimate $(SPEF_CASES)/estimate.spef \
		--nets $(SPEF_CASES)/nets_missing.txt --out $(CHECK_WORK)/merged_missing.spef 2> $(CHECK_WORK)/merge_missing.log
	grep -q "ERROR .*no estimate for 1 nets of the list, first net_gone" $(CHECK_WORK)/merge_missing.log
	! python3 flow/scripts/merge_spef.py --base $(SPEF_CASES)/base.spef --estimate $(SPEF_CASES)/estimate_bad.spef \
		--nets $(SPEF_CASES)/nets.txt --out $(CHECK_WORK)/merged_bad.spef 2> $(CHECK_WORK)/merge_bad.log
	grep -q "ERROR .*estimate_bad.spef:20: line not understood" $(CHECK_WORK)/merge_bad.log
