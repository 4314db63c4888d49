HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_REVISIONS = mre_engine mre_engine_eco
HANDOFF_RESULTS_mre_engine = $(FINAL_RESULTS)
HANDOFF_RESULTS_mre_engine_eco = $(ECO_RESULTS)
# sequential Liberty with the clock gates mended (flow/scripts/clock_gate_liberty.tcl)
HANDOFF_LIBERTY = $(HANDOFF)/liberty

.PHONY: handoff check-handoff-sdc check-handoff-sdc-bad

# Views of one revision, from its routed results: $(1) is the revision, $(2) its results folder.
# Each Liberty corner has a session of its own, since with both loaded the fast model takes the
# slow clock-to-output times.
define handoff_views
$(1)_VIEWS = $(addprefix $(HANDOFF)/$(1)/mre_engine, .gds .v .spef _func.sdc _shift.sdc .lef _slow.lib _fast.lib _pin_order.cfg)
$(1)_RUN = $$(ORFS) run NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(abspath $(HANDOFF))/$(1)/logs \
	MRE_HANDOFF_DB=$(abspath $(2))/6_final.odb

$(HANDOFF)/$(1)/mre_engine.gds $(HANDOFF)/$(1)/mre_engine.v $(HANDOFF)/$(1)/mre_engine.spef: $(HANDOFF)/$(1)/mre_engine.%: $(2)/6_final.%
	mkdir -p $$(@D)
	cp $$< $$@

# The SDC of each mode names the reference pins that the sign-off helper picks on this revision's
# own routed database with all three corners loaded, so that the file reads without the helper.
$(HANDOFF)/$(1)/mre_engine_func.sdc $(HANDOFF)/$(1)/mre_engine_shift.sdc: $(HANDOFF)/$(1)/mre_engine_%.sdc: flow/constraints/mre_engine_%.sdc \
		$(2)/6_final.odb $(2)/6_final.spef flow/scripts/handoff_sdc.tcl flow/scripts/clock_gate_liberty.tcl
	mkdir -p $$(@D)/logs
	$$($(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$* \
		MRE_HANDOFF_SDC=flow/constraints/mre_engine_$$*.sdc MRE_HANDOFF_PARASITICS=$(abspath $(2))/6_final.spef \
		MRE_HANDOFF_OUT=$$(abspath $$@) MRE_HANDOFF_REVISION=$(1) MRE_HANDOFF_MENDED=$(abspath $(HANDOFF_LIBERTY))

$(HANDOFF)/$(1)/mre_engine_pin_order.cfg: flow/pin_order.cfg
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/mre_engine.lef: $(2)/6_final.odb flow/scripts/handoff_lef.tcl
	mkdir -p $$(@D)/logs
	$$($(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
		MRE_HANDOFF_LEF=$$(abspath $$@)

$(HANDOFF)/$(1)/mre_engine_slow.lib $(HANDOFF)/$(1)/mre_engine_fast.lib: $(HANDOFF)/$(1)/mre_engine_%.lib: $(2)/6_final.odb \
		$(2)/6_final.spef flow/constraints/mre_engine_func.sdc flow/scripts/handoff_liberty.tcl
	mkdir -p $$(@D)/logs
	$$($(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_$$* \
		MRE_HANDOFF_CORNER=$$* MRE_HANDOFF_SDC=$(CURDIR)/flow/constraints/mre_engine_func.sdc \
		MRE_HANDOFF_PARASITICS=$(abspath $(2))/6_final.spef MRE_HANDOFF_LIBERTY=$$(abspath $$@) \
		MRE_HANDOFF_LIBRARY=$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_views,$(revision),$(HANDOFF_RESULTS_$(revision)))))

# views of both routed revisions for chip integration
# The target reads the routed results and does not run the flow, so a missing result stops it
# by name.
handoff: $(foreach revision,$(HANDOFF_REVISIONS),$($(revision)_VIEWS))
	ls -l $^

# SDC check
# Each hand-off SDC is read with the revision's hand-off netlist and SPEF in a plain OpenSTA
# session, one for each mode and corner, with the kit's Liberty in the flow's own flavours.
HANDOFF_CHECK ?= $(CHECK_WORK)/handoff_sdc
HANDOFF_CORNERS = SS TT FF
HANDOFF_FLAVOURS = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
HANDOFF_SESSIONS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(revision)-$(mode)-$(corner))))

# one session: $(1) label, $(2) corner, $(3) SDC, $(4) revision folder, $(5) log
handoff_sdc_session = MRE_CHECK_LABEL="$(1)" MRE_CHECK_CORNER=$(2) MRE_CHECK_SDC=$(3) \
	MRE_CHECK_NETLIST=$(4)/mre_engine.v MRE_CHECK_SPEF=$(4)/mre_engine.spef \
	MRE_CHECK_FLAVOURS="$(HANDOFF_FLAVOURS)" MRE_CHECK_LIBERTY=$(HANDOFF_LIBERTY) FLOW_HOME=$(FLOW_HOME) \
	sta -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl > $(5) 2>&1

# $(1) revision, $(2) mode, $(3) corner
define handoff_sdc_check
check-handoff-sdc-$(1)-$(2)-$(3):
	mkdir -p $(HANDOFF_CHECK)
	$(call handoff_sdc_session,$(1) $(2),$(3),$(HANDOFF)/$(1)/mre_engine_$(2).sdc,$(HANDOFF)/$(1),$(HANDOFF_CHECK)/$(1)-$(2)-$(3).log) \
		|| { cat $(HANDOFF_CHECK)/$(1)-$(2)-$(3).log; exit 1; }
	grep "^handoff_sdc $(1) $(2) $(3): setup" $(HANDOFF_CHECK)/$(1)-$(2)-$(3).log
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_check,$(revision),$(mode),$(corner))))))

# The check reads the hand-off folder as it is and builds nothing, so a missing view fails it.
check-handoff-sdc: $(addprefix check-handoff-sdc-,$(HANDOFF_SESSIONS))
	grep -h "^handoff_sdc .*: setup" $(addprefix $(HANDOFF_CHECK)/,$(addsuffix .log,$(HANDOFF_SESSIONS)))

# The flow's own files must fail on the environment and on the helper's source line, a reference
# pin that the netlist lacks must fail the reading, and header outputs or inputs without their
# delays must fail check_setup. The inputs' first registers are scan flip-flops, whose data input
# scan_en selects in this mode, so they are not taken for deselected ones.
HANDOFF_BAD = $(HANDOFF_CHECK)/bad
HANDOFF_BAD_BASE = $(HANDOFF)/mre_engine
check-handoff-sdc-bad:
	mkdir -p $(HANDOFF_BAD)
	! $(call handoff_sdc_session,bad flow_func,TT,flow/constraints/mre_engine_func.sdc,$(HANDOFF_BAD_BASE),$(HANDOFF_BAD)/flow_func.log)
	cat $(HANDOFF_BAD)/flow_func.log
	grep -q "^FAIL handoff_sdc bad flow_func TT: line 11 reads the environment" $(HANDOFF_BAD)/flow_func.log
	! $(call handoff_sdc_session,bad flow_shift,TT,flow/constraints/mre_engine_shift.sdc,$(HANDOFF_BAD_BASE),$(HANDOFF_BAD)/flow_shift.log)
	cat $(HANDOFF_BAD)/flow_shift.log
	grep -q "^FAIL handoff_sdc bad flow_shift TT: line 15 sources a file" $(HANDOFF_BAD)/flow_shift.log
	sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_missing/CLK}]|' \
		$(HANDOFF_BAD_BASE)/mre_engine_func.sdc > $(HANDOFF_BAD)/missing_pin.sdc
	grep -q "u_missing/CLK" $(HANDOFF_BAD)/missing_pin.sdc
	! $(call handoff_sdc_session,bad missing_pin,TT,$(HANDOFF_BAD)/missing_pin.sdc,$(HANDOFF_BAD_BASE),$(HANDOFF_BAD)/missing_pin.log)
	tail -5 $(HANDOFF_BAD)/missing_pin.log
	grep -q "^FAIL handoff_sdc bad missing_pin TT: read_sdc" $(HANDOFF_BAD)/missing_pin.log
	sed '/^set_output_delay .*hdr_out_tdata/d' $(HANDOFF_BAD_BASE)/mre_engine_func.sdc > $(HANDOFF_BAD)/no_output_delay.sdc
	! cmp -s $(HANDOFF_BAD)/no_output_delay.sdc $(HANDOFF_BAD_BASE)/mre_engine_func.sdc
	! $(call handoff_sdc_session,bad no_output_delay,TT,$(HANDOFF_BAD)/no_output_delay.sdc,$(HANDOFF_BAD_BASE),$(HANDOFF_BAD)/no_output_delay.log)
	grep -A3 "unconstrained endpoints" $(HANDOFF_BAD)/no_output_delay.log
	grep -q "^FAIL handoff_sdc bad no_output_delay TT: check_setup reports" $(HANDOFF_BAD)/no_output_delay.log
	sed '/^set_input_delay .*hdr_in_tdata/d' $(HANDOFF_BAD_BASE)/mre_engine_func.sdc > $(HANDOFF_BAD)/no_input_delay.sdc
	! cmp -s $(HANDOFF_BAD)/no_input_delay.sdc $(HANDOFF_BAD_BASE)/mre_engine_func.sdc
	! $(call handoff_sdc_session,bad no_input_delay,TT,$(HANDOFF_BAD)/no_input_delay.sdc,$(HANDOFF_BAD_BASE),$(HANDOFF_BAD)/no_input_delay.log)
	grep -m4 "unconstrained endpoints\|/D$$" $(HANDOFF_BAD)/no_input_delay.log
	grep -q "^FAIL handoff_sdc bad no_input_delay TT: check_setup reports" $(HANDOFF_BAD)/no_input_delay.log
