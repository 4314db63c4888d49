# next-state proof of the registers that the equivalence check of the revision leaves undecided
REGISTER_EQUIV_NAMES = u_key_lookup.bank_addr[1] u_key_lookup.bank_addr[2] u_key_lookup.bank_addr[6] u_key_lookup.bank_addr[9]
REGISTER_EQUIV_WORK = $(CHECK_WORK)/register_equiv
REGISTER_EQUIV = python3 scripts/check_register_equiv.py \
	--gold $(ECO_FLOW)/step2/results/asap7/mre_engine/base/1_2_yosys.v \
	$(addprefix --liberty ,$(ECO_LIBERTY)) --jobs $(ECO_CORES)

.PHONY: check-register-equiv check-register-equiv-bad

check-register-equiv:
	mkdir -p $(REGISTER_EQUIV_WORK)
	$(REGISTER_EQUIV) --gate $(ECO_RESULTS)/6_final.v $(foreach name,$(REGISTER_EQUIV_NAMES),--register '$(name)') \
		--work $(REGISTER_EQUIV_WORK)

# Reads the netlist twice, as records ending in ';'. The first pass notes each net's driver and
# each cell's loads, then the nearest XOR2 or XNOR2 gate behind the D pin of the flop is found
# breadth first. The second pass writes the netlist with that gate's function swapped.
define REGISTER_EQUIV_SWAP_AWK
NR == FNR {
	cell[FNR] = $$1
	name = $$2
	sub(/^\\/, "", name)
	rest = $$0
	while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
		pin = substr(rest, RSTART + 1, RLENGTH - 2)
		rest = substr(rest, RSTART + RLENGTH)
		net = substr(pin, index(pin, "(") + 1)
		gsub(/[ \t\n]/, "", net)
		pin = substr(pin, 1, index(pin, "(") - 1)
		if (pin ~ /^(Y|Q|QN|CON|SN|H|L|GCLK)$$/)
			driver[net] = FNR
		else
			loads[FNR] = loads[FNR] " " net
		if (index(name, flop) == 1 && pin == "D")
			queue[++tail] = net
	}
	next
}

FNR == 1 {
	for (head = 1; head <= tail && !target; head++) {
		gate = driver[queue[head]]
		if (!gate || seen[gate]++ || cell[gate] ~ /^(SDF|DFF|ICG|DHL|DLL|fakeram)/)
			continue
		if (cell[gate] ~ /^X(N)?OR2/) {
			target = gate
			continue
		}
		count = split(loads[gate], more, " ")
		for (i = 1; i <= count; i++)
			queue[++tail] = more[i]
	}
	if (!target) {
		print "no XOR2 or XNOR2 gate behind " flop > "/dev/stderr"
		exit 1
	}
}

{
	if (FNR == target) {
		before = $$1
		if ($$1 ~ /^XNOR2/)
			sub(/XNOR2/, "XOR2")
		else
			sub(/XOR2/, "XNOR2")
		print "changed " $$2 " from " before " to " $$1 > "/dev/stderr"
	}
	printf "%s%s", (FNR > 1 ? ";" : ""), $$0
}
endef

# An XOR2 and XNOR2 swap behind bank_addr[1] must show as a difference, and bank_addr[2] renamed
# in the final netlist as a missing register.
check-register-equiv-bad: export REGISTER_EQUIV_SWAP := $(REGISTER_EQUIV_SWAP_AWK)
check-register-equiv-bad:
	mkdir -p $(REGISTER_EQUIV_WORK)/swapped $(REGISTER_EQUIV_WORK)/missing
	awk -v RS=';' -v flop='u_key_lookup.bank_addr[1]$$' "$$REGISTER_EQUIV_SWAP" $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v \
		> $(REGISTER_EQUIV_WORK)/swapped/6_final.v
	! $(REGISTER_EQUIV) --gate $(REGISTER_EQUIV_WORK)/swapped/6_final.v --register 'u_key_lookup.bank_addr[1]' \
		--work $(REGISTER_EQUIV_WORK)/swapped > $(REGISTER_EQUIV_WORK)/swapped.log 2>&1
	grep "^PASS\|^FAIL" $(REGISTER_EQUIV_WORK)/swapped.log
	grep -q "^FAIL register_equiv u_key_lookup\.bank_addr\[1\] different" $(REGISTER_EQUIV_WORK)/swapped.log
	sed 's/\\u_key_lookup\.bank_addr\[2\]\$$/\\u_key_lookup.bank_addr_renamed[2]$$/' $(ECO_RESULTS)/6_final.v \
		> $(REGISTER_EQUIV_WORK)/missing/6_final.v
	! $(REGISTER_EQUIV) --gate $(REGISTER_EQUIV_WORK)/missing/6_final.v --register 'u_key_lookup.bank_addr[2]' \
		--work $(REGISTER_EQUIV_WORK)/missing > $(REGISTER_EQUIV_WORK)/missing.log 2>&1
	grep "^PASS\|^FAIL" $(REGISTER_EQUIV_WORK)/missing.log
	grep -q "^FAIL register_equiv u_key_lookup\.bank_addr\[2\] register missing in the gate netlist" \
		$(REGISTER_EQUIV_WORK)/missing.log
