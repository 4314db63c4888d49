FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base

# Thread count is fixed, since the placer and router results depend on it.
NUM_CORES = 8

RESULTS = $(FLOW_WORK)/results/asap7/mre_engine/$(FLOW_VARIANT)
SHIFT_HOLD_LOG = $(FLOW_WORK)/logs/asap7/mre_engine/$(FLOW_VARIANT)/4_2_shift_hold.log

# DFFHQx4 has no scan twin, and the platform overwrites a list set in the design's own file.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

CHECK_FLOORPLAN = openroad -python -exit -no_init scripts/check_floorplan.py

.PHONY: image picture congestion-image ci synth floorplan place cts route final repair gds timing-place timing-cts timing-final check-scan-shift check-scan-shift-bad check-floorplan check-floorplan-catches early clean-flow

ci:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	signoff run signoff/mre_engine.toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-sources
	signoff run signoff/mre_engine_eco.toml --only lock,design,bench
	$(MAKE) check-reset-x check-reset-x-bad check-merge-spef check-signoff-verdict-bad
	$(MAKE) check-cam-depth check-cam-depth-bad
	$(MAKE) check-floorplan check-floorplan-catches early

# Each stage is redone when the content of its inputs changes, whatever the file dates say.
STAMPS = scripts/flow_stamps.sh

# Each stage asks for the one before it, so that a later stage never builds an earlier one
# through the flow's own rules and skips a step that only this file runs.
floorplan: synth
place: floorplan
cts: place
route: cts
final: route

synth floorplan place route final:
	$(STAMPS) check $@ $(FLOW_WORK) "$(DONT_USE) $(NUM_CORES)"
	$(ORFS) $@
	$(STAMPS) record $@ $(FLOW_WORK) "$(DONT_USE) $(NUM_CORES)"

# The tree stage ends with a hold repair in shift mode, in a session of its own, which writes the
# stage's database once.
cts:
	$(STAMPS) check $@ $(FLOW_WORK) "$(DONT_USE) $(NUM_CORES)"
	$(ORFS) $@
	grep -qs "^shift hold: written" $(SHIFT_HOLD_LOG) || \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_tree_shift.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	grep -q "^shift hold: written" $(SHIFT_HOLD_LOG)
	$(STAMPS) record $@ $(FLOW_WORK) "$(DONT_USE) $(NUM_CORES)"

gds: final

# Timing and slew repair on the routed database, in a flow variant of its own. Slew and setup are
# repaired with both corners loaded, hold in each mode with the fast corner alone, and the changed
# database is routed again.
REPAIR_WORK = $(FLOW_WORK)/results/asap7/mre_engine/repaired
REPAIR_RUN = $(ORFS) FLOW_VARIANT=repaired run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_repair.tcl
# estimated parasitics of the nets that a session made, in place of the extraction's, for each
# corner; $(1) is the results folder, $(2) the estimate's stem, $(3) the list of nets, $(4) the
# merge's stem
define merge_spef
	for corner in slow fast; do \
		python3 flow/scripts/merge_spef.py --base $(1)/6_2_repair_before.spef --estimate $(1)/$(2)_$$corner.spef \
			--nets $(1)/$(3) --out $(1)/$(4)_$$corner.spef || exit 1; \
	done
endef
# The base is signed off on the repair stage's routed database.
FINAL_RESULTS = $(REPAIR_WORK)

# the revision with both functional changes, made on the routed base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/mre_engine/eco

repair: final
	$(STAMPS) check $@ $(FLOW_WORK) "$(DONT_USE) $(NUM_CORES)"
	mkdir -p $(REPAIR_WORK)
	test -f $(REPAIR_WORK)/6_2_repair_in.odb || cp $(RESULTS)/6_final.odb $(REPAIR_WORK)/6_2_repair_in.odb
	test -f $(REPAIR_WORK)/6_2_repair_in.sdc || cp $(RESULTS)/6_final.sdc $(REPAIR_WORK)/6_2_repair_in.sdc
	test -f $(REPAIR_WORK)/6_2_repair_before.spef || cp $(RESULTS)/6_final.spef $(REPAIR_WORK)/6_2_repair_before.spef
	test -f $(REPAIR_WORK)/6_2_repair_clocks.odb || $(REPAIR_RUN) MRE_REPAIR_STEP=clocks RUN_LOG_NAME_STEM=6_2_repair_clocks
	$(call merge_spef,$(REPAIR_WORK),6_2_repair_estimate,6_2_repair_clock_nets.txt,6_2_repair_merged)
	test -f $(REPAIR_WORK)/6_2_repair_func.odb || $(REPAIR_RUN) MRE_REPAIR_STEP=func RUN_LOG_NAME_STEM=6_2_repair_func
	$(call merge_spef,$(REPAIR_WORK),6_2_repair_estimate_func,6_2_repair_func_nets.txt,6_2_repair_merged_func)
	test -f $(REPAIR_WORK)/6_2_repair_hold_func.odb || \
		$(REPAIR_RUN) MRE_REPAIR_STEP=hold_func RUN_LOG_NAME_STEM=6_2_repair_hold_func CORNERS=fast
	test -f $(REPAIR_WORK)/6_2_repair.odb || $(REPAIR_RUN) MRE_REPAIR_STEP=shift RUN_LOG_NAME_STEM=6_2_repair_shift CORNERS=fast
	cp $(REPAIR_WORK)/6_2_repair.odb $(REPAIR_WORK)/6_1_fill.odb
	cp $(REPAIR_WORK)/6_2_repair_in.sdc $(REPAIR_WORK)/6_1_fill.sdc
	cp $(REPAIR_WORK)/6_2_repair_in.sdc $(REPAIR_WORK)/6_final.sdc
	test -f $(REPAIR_WORK)/6_final.gds || $(ORFS) FLOW_VARIANT=repaired do-6_report do-gds
	$(STAMPS) record $@ $(FLOW_WORK) "$(DONT_USE) $(NUM_CORES)"

# timing with extracted parasitics at each corner
timing-cts: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl MRE_REPORT_STAGE=4_cts MRE_REPORT_MODE=func RUN_LOG_NAME_STEM=4_timing_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl MRE_REPORT_STAGE=4_cts MRE_REPORT_MODE=shift RUN_LOG_NAME_STEM=4_timing_shift

timing-final: final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl MRE_REPORT_STAGE=6_final MRE_REPORT_MODE=func RUN_LOG_NAME_STEM=6_timing_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl MRE_REPORT_STAGE=6_final MRE_REPORT_MODE=shift RUN_LOG_NAME_STEM=6_timing_shift

timing-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl MRE_REPORT_STAGE=3_place MRE_REPORT_MODE=func RUN_LOG_NAME_STEM=timing_place_func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl MRE_REPORT_STAGE=3_place MRE_REPORT_MODE=shift RUN_LOG_NAME_STEM=timing_place_shift

# scan shift through every chain of the final netlist
SCAN_SHIFT = scripts/check_scan_shift.sh --netlist $(FINAL_RESULTS)/6_final.v --chains $(RESULTS)/4_scan_chains.txt

check-scan-shift: final
	$(SCAN_SHIFT) --work build/checks/scan_shift

# A chain cut at its middle flop must show as a failure of that chain alone.
check-scan-shift-bad: final
	mkdir -p build/checks
	! $(SCAN_SHIFT) --work build/checks/scan_shift_bad --break 3 > build/checks/scan_shift_bad.log 2>&1
	grep -q "^FAIL chain 3:" build/checks/scan_shift_bad.log
	! grep -q "^FAIL chain [^3]" build/checks/scan_shift_bad.log

check-floorplan: place
	$(CHECK_FLOORPLAN) --results $(RESULTS) --pin-order flow/pin_order.cfg --config flow/config.mk

# The case lists one header input pin on the north edge, which the check must reject by name.
check-floorplan-catches: place
	! $(CHECK_FLOORPLAN) --results $(RESULTS) --pin-order tests/cases/pin_order_north.cfg --config flow/config.mk \
		> $(RESULTS)/check_floorplan_catches.log 2>&1
	grep -q "^FAIL pin sides.*hdr_in_tvalid on west, listed north" $(RESULTS)/check_floorplan_catches.log

early: place
	signoff run signoff/mre_engine.toml --early $(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(FLOW_WORK)

include $(wildcard mk/*.mk)

# layout picture of a stage, for the run records
IMAGE_STAGE ?= 3_place
IMAGE_RESOLUTION ?= 0.3
image:
	IMAGE_DB=$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_OUT=$(RESULTS)/$(IMAGE_STAGE).png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
		QT_QPA_PLATFORM=offscreen openroad -no_init flow/scripts/layout_image.tcl
	convert $(RESULTS)/$(IMAGE_STAGE).png -resize 700x -colors 16 $(RESULTS)/$(IMAGE_STAGE)_small.png

# picture of the routed block for the README and the run records, drawn from the final database
PICTURE_DB ?= $(FINAL_RESULTS)/6_final.odb
PICTURE_OUT ?= $(FINAL_RESULTS)/6_final_picture.png
picture:
	openroad -python -exit -no_init scripts/layout_picture.py --odb $(PICTURE_DB) --out $(basename $(PICTURE_OUT)).mvg
	convert mvg:$(basename $(PICTURE_OUT)).mvg +dither -colors 64 PNG8:$(PICTURE_OUT)

# Estimated routing demand (RUDY) of the global-route database. Macros and the notch show as
# full, because their blockages leave no capacity.
congestion-image:
	IMAGE_DB=$(RESULTS)/5_1_grt.odb IMAGE_OUT=$(RESULTS)/5_1_grt_rudy.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
		IMAGE_HEATMAP="Estimated Congestion (RUDY)" QT_QPA_PLATFORM=offscreen openroad -no_init flow/scripts/layout_image.tcl
	convert $(RESULTS)/5_1_grt_rudy.png -resize 700x $(RESULTS)/5_1_grt_rudy_small.png
