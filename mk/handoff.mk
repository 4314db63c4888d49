HANDOFF ?= build/handoff
HANDOFF_STAGE ?= 6_final
HANDOFF_DB ?= $(RESULTS)/$(HANDOFF_STAGE).odb
# placement in place of a SPEF estimates the parasitics, for a stage before routing
HANDOFF_PARASITICS ?= $(RESULTS)/$(HANDOFF_STAGE).spef
HANDOFF_THREADS ?= 3

HANDOFF_RUN = $(ORFS) run NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(abspath $(HANDOFF))/logs \
	MRE_HANDOFF_DB=$(abspath $(HANDOFF_DB))

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/mre_engine, .gds .v .spef _func.sdc _shift.sdc .lef _slow.lib _fast.lib _pin_order.cfg)

.PHONY: handoff

# views of the routed block for chip integration
# The target reads the results of make final and does not run the flow, so a missing result
# stops it by name.
handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF)/mre_engine.gds: $(RESULTS)/$(HANDOFF_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mre_engine.v: $(RESULTS)/$(HANDOFF_STAGE).v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mre_engine.spef: $(RESULTS)/$(HANDOFF_STAGE).spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mre_engine_func.sdc $(HANDOFF)/mre_engine_shift.sdc: $(HANDOFF)/mre_engine_%.sdc: flow/constraints/mre_engine_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mre_engine_pin_order.cfg: flow/pin_order.cfg
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mre_engine.lef: $(HANDOFF_DB) flow/scripts/handoff_lef.tcl
	mkdir -p $(@D)/logs
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
		MRE_HANDOFF_LEF=$(abspath $@)

# Each corner has a session of its own, since with both loaded the fast model takes the slow
# clock-to-output times.
$(HANDOFF)/mre_engine_slow.lib $(HANDOFF)/mre_engine_fast.lib: $(HANDOFF)/mre_engine_%.lib: $(HANDOFF_DB) \
		$(filter-out placement,$(HANDOFF_PARASITICS)) flow/constraints/mre_engine_func.sdc flow/scripts/handoff_liberty.tcl
	mkdir -p $(@D)/logs
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_$* \
		MRE_HANDOFF_CORNER=$* MRE_HANDOFF_SDC=$(CURDIR)/flow/constraints/mre_engine_func.sdc \
		MRE_HANDOFF_PARASITICS=$(if $(filter placement,$(HANDOFF_PARASITICS)),placement,$(abspath $(HANDOFF_PARASITICS))) \
		MRE_HANDOFF_LIBERTY=$(abspath $@)
