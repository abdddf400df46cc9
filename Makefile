# Olkhon-RAT build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

FLOW_BUILD ?= build/flow
export FLOW_BUILD
B := $(FLOW_BUILD)
FLOW_THREADS ?= 8
export FLOW_THREADS
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
YOSYS := yosys

# Sources listed in design.json
RTL_LIST ?= $(B)/rtl.f
export RTL_LIST
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SETTINGS := flow/config.tcl
OPEN := $(SETTINGS) flow/open.tcl

.PHONY: eco check-final final-report signoff synth scan floorplan pdn taps place report scan-stitch cts global-route route final early check-floorplan check-floorplan-cases check-floorplan-chain-case check-flow xcheck xcheck-case scan-sim scan-sim-case power-sources metrics metrics-case bench ci clean-flow FORCE

synth: $(B)/synth.v
scan: $(B)/scan.odb
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
taps: $(B)/taps.odb
place: $(B)/detail_place.odb
report: $(B)/reports/place_timing.txt
scan-stitch: $(B)/scan_stitch.odb
cts: $(B)/cts.odb
global-route: $(B)/global_route.odb
route: $(B)/detail_route.odb
final: $(B)/final.odb

$(B)/rtl.f: FORCE
	@mkdir -p $(B)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stage inputs, hashed by content
synth_inputs := $(SETTINGS) flow/synth.tcl $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null || echo $(RTL_FILES)) views/thermal_sensor_ss.lib
scan_inputs := $(OPEN) flow/scan.tcl $(B)/synth.v
floorplan_inputs := $(OPEN) flow/floorplan.tcl $(B)/scan.odb
pdn_inputs := $(OPEN) flow/pdn.tcl flow/ir.tcl flow/bumps.tcl $(B)/floorplan.odb
taps_inputs := $(OPEN) flow/taps.tcl $(B)/pdn.odb
FLOW_SDC := flow/flow_constraints.tcl flow/wire_rc.tcl constraints/func.sdc
global_place_inputs := $(OPEN) flow/global_place.tcl $(FLOW_SDC) $(B)/taps.odb
detail_place_inputs := $(OPEN) flow/detail_place.tcl $(B)/global_place.odb
scan_stitch_inputs := $(OPEN) flow/scan_stitch.tcl $(B)/detail_place.odb
cts_inputs := $(OPEN) flow/cts.tcl $(FLOW_SDC) $(B)/scan_stitch.odb
global_route_inputs := $(OPEN) flow/global_route.tcl $(FLOW_SDC) $(B)/cts.odb
detail_route_inputs := $(OPEN) flow/detail_route.tcl $(B)/global_route.odb
final_inputs := $(OPEN) flow/final.tcl $(B)/eco_second.odb
eco_inputs := $(OPEN) flow/eco.tcl flow/extract.tcl $(FLOW_SDC) $(B)/detail_route.odb
report_inputs := $(OPEN) flow/report.tcl flow/wire_rc.tcl constraints/func.sdc $(B)/detail_place.odb

$(B)/synth.hash: FORCE $(RTL_LIST)
	@flow/stamp.sh $@ $(synth_inputs)
$(B)/synth.v: $(B)/synth.hash
	@mkdir -p $(B)/logs
	@date +%s > $(B)/logs/synth.start
	$(YOSYS) -c flow/synth.tcl > $(B)/logs/synth.log 2>&1 || (tail -20 $(B)/logs/synth.log; exit 1)
	@echo "synth $$(( $$(date +%s) - $$(cat $(B)/logs/synth.start) ))" >> $(B)/logs/stage_seconds.txt
	@grep -A3 "Chip area" $(B)/reports/synth_stat.txt

define openroad_stage
$(B)/$(1).hash: FORCE $(2)
	@flow/stamp.sh $$@ $$($(1)_inputs)
$(B)/$(1).odb: $(B)/$(1).hash
	@mkdir -p $(B)/logs
	@date +%s > $(B)/logs/$(1).start
	$(OPENROAD) flow/$(1).tcl > $(B)/logs/$(1).log 2>&1 || (tail -20 $(B)/logs/$(1).log; exit 1)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(B)/logs/$(1).start) ))" >> $(B)/logs/stage_seconds.txt
endef

$(eval $(call openroad_stage,scan,$(B)/synth.v))
$(eval $(call openroad_stage,floorplan,$(B)/scan.odb))
$(eval $(call openroad_stage,pdn,$(B)/floorplan.odb))
$(eval $(call openroad_stage,taps,$(B)/pdn.odb))
$(eval $(call openroad_stage,global_place,$(B)/taps.odb))
$(eval $(call openroad_stage,detail_place,$(B)/global_place.odb))
$(eval $(call openroad_stage,scan_stitch,$(B)/detail_place.odb))
$(eval $(call openroad_stage,cts,$(B)/scan_stitch.odb))
$(eval $(call openroad_stage,global_route,$(B)/cts.odb))
$(eval $(call openroad_stage,detail_route,$(B)/global_route.odb))

# Repair on the routed database with extracted parasitics, routing only the
# nets it touched; it fails rather than pass on a worse database.
$(eval $(call openroad_stage,eco,$(B)/detail_route.odb))

# Second round on the first round's result
eco_second_inputs := $(eco_inputs) $(B)/eco.odb
$(B)/eco_second.hash: FORCE $(B)/eco.odb
	@flow/stamp.sh $@ $(eco_second_inputs)
$(B)/eco_second.odb: $(B)/eco_second.hash
	@mkdir -p $(B)/logs
	@date +%s > $(B)/logs/eco_second.start
	ECO_ROUND=2 $(OPENROAD) flow/eco.tcl > $(B)/logs/eco_second.log 2>&1 || (tail -20 $(B)/logs/eco_second.log; exit 1)
	@echo "eco_second $$(( $$(date +%s) - $$(cat $(B)/logs/eco_second.start) ))" >> $(B)/logs/stage_seconds.txt
eco: $(B)/eco_second.odb

$(eval $(call openroad_stage,final,$(B)/eco_second.odb))

$(B)/report.hash: FORCE $(B)/detail_place.odb
	@flow/stamp.sh $@ $(report_inputs)
$(B)/reports/place_timing.txt: $(B)/report.hash
	$(OPENROAD) flow/report.tcl > $(B)/logs/report.log 2>&1 || (tail -20 $(B)/logs/report.log; exit 1)
	@grep -E "^(wns|tns|hold)" $@ || true

# Placed and stitched design against the floorplan and scan targets
check-floorplan: $(B)/scan_stitch.odb
	openroad -python scripts/check_floorplan.py $(B)/floorplan.odb $(B)/scan_stitch.odb

# The routed and filled design against the same targets
check-final: $(B)/final.odb
	openroad -python scripts/check_floorplan.py $(B)/floorplan.odb $(B)/final.odb

# Picture of the routed layout
final-report: $(B)/final.gds
	$(OPENROAD) flow/final_report.tcl > $(B)/logs/final_report.log 2>&1 || (tail -20 $(B)/logs/final_report.log; exit 1)

# Everything from a clean checkout to GDS, signoff in full and the own scripts
signoff:
	scripts/signoff.sh

# The same check must fail on a layout with the sensor moved off the tables.
check-floorplan-cases: $(B)/detail_place.odb
	@mkdir -p $(B)/cases
	openroad -exit -no_init tests/cases/sensor_moved.tcl > $(B)/cases/sensor_moved.log 2>&1
	@if openroad -python scripts/check_floorplan.py $(B)/floorplan.odb $(B)/cases/sensor_moved.odb \
	    > $(B)/cases/sensor_moved.txt 2>&1; then \
	    cat $(B)/cases/sensor_moved.txt; echo "the check passed a layout with the sensor moved"; exit 1; fi
	@grep "^FAIL" $(B)/cases/sensor_moved.txt
	@grep -q "^FAIL sensor_distance" $(B)/cases/sensor_moved.txt

# The same check must fail on stitched layouts with chains that mix clocks, a
# cut chain and a chain that ends on a synchronizer.
check-floorplan-chain-case: build/scan_sim/cases/scan_mixed_clocks.odb build/scan_sim/cases/scan_broken.odb \
    build/scan_sim/cases/scan_sync_end.odb build/scan_sim/cases/scan_unbalanced.odb
	@for case in scan_mixed_clocks:scan_chain_clocks scan_broken:scan_chains scan_sync_end:scan_chain_ends \
	    scan_unbalanced:scan_chain_balance; do \
	    name=$${case%:*}; rule=$${case#*:}; \
	    if openroad -python scripts/check_floorplan.py $(B)/floorplan.odb build/scan_sim/cases/$$name.odb \
	        > build/scan_sim/cases/$$name.check.txt 2>&1; then \
	        cat build/scan_sim/cases/$$name.check.txt; echo "the check passed $$name"; exit 1; fi; \
	    grep "^FAIL" build/scan_sim/cases/$$name.check.txt; \
	    grep -q "^FAIL $$rule:" build/scan_sim/cases/$$name.check.txt || exit 1; \
	done

# Sign-off constraints and taps on the placed database
early: $(B)/detail_place.odb
	signoff run signoff/olkhon_rat.toml --early $(B)/detail_place.odb --out $(B)/signoff_early -j 8

clean-flow:
	rm -rf $(B)

# Constraints, endpoints, macros and supplies of the placed database
check-flow: $(B)/detail_place.odb
	$(OPENROAD) flow/check_flow.tcl > $(B)/logs/check_flow.log 2>&1 || (tail -20 $(B)/logs/check_flow.log; exit 1)
	@tail -1 $(B)/logs/check_flow.log

# Four-state simulation in Icarus: no control output unknown after reset
XCHECK_FILES := tb/olkhon_rat_xcheck_tb.sv views/thermal_sensor_pkg.sv views/thermal_sensor.sv sim/*.sv $(RTL_FILES)
build/xcheck/sim: $(XCHECK_FILES)
	@mkdir -p build/xcheck
	iverilog -g2012 -gsupported-assertions -o $@ -s olkhon_rat_xcheck_tb $(XCHECK_FILES) 2> build/xcheck/compile.log || (cat build/xcheck/compile.log; exit 1)

xcheck: build/xcheck/sim
	vvp -n build/xcheck/sim | tee build/xcheck/run.log | tail -2
	@grep -q "^XCHECK PASS" build/xcheck/run.log

# The same run with the reset left out must fail.
xcheck-case: build/xcheck/sim
	@if vvp -n build/xcheck/sim +skip_reset > build/xcheck/case.log 2>&1; then echo "the four-state check passed without a reset"; exit 1; fi
	@grep "^XCHECK FAIL" build/xcheck/case.log

# Scan shift through every chain of the stitched netlist, in Icarus
scan-sim: $(B)/scan_stitch.odb
	scripts/scan_sim.sh $(B)/scan_stitch.odb $(B)/reports/scan_chains.tsv build/scan_sim

# Stitched databases made bad on purpose, for the cases of both scan checks
build/scan_sim/cases/%.odb: tests/cases/%.tcl $(B)/scan_stitch.odb
	@mkdir -p build/scan_sim/cases
	CASE_DATABASE=$@ openroad -exit -no_init $< > build/scan_sim/cases/$*.log 2>&1 || (tail -20 build/scan_sim/cases/$*.log; exit 1)

# The simulation must fail on chain 3 with a flop cut out, and pass the seven others.
scan-sim-case: build/scan_sim/cases/scan_broken.odb
	@if scripts/scan_sim.sh $< $(B)/reports/scan_chains.tsv build/scan_sim/cases/scan_broken \
	    > build/scan_sim/cases/scan_broken.txt 2>&1; then \
	    cat build/scan_sim/cases/scan_broken.txt; echo "the scan simulation passed a cut chain"; exit 1; fi
	@grep -E "^(chain|SCAN)" build/scan_sim/cases/scan_broken.txt
	@grep -q "^chain 3 .*FAIL$$" build/scan_sim/cases/scan_broken.txt
	@test "$$(grep -c ' pass$$' build/scan_sim/cases/scan_broken.txt)" -eq 7

# Bump sources for the sign-off ir check, from the power grid
power-sources: signoff/olkhon_rat.power.toml
signoff/olkhon_rat.power.toml: flow/power_sources.tcl flow/bumps.tcl $(SETTINGS) $(B)/pdn.odb
	@mkdir -p $(B)/logs
	$(OPENROAD) flow/power_sources.tcl > $(B)/logs/power_sources.log 2>&1 || (tail -20 $(B)/logs/power_sources.log; exit 1)
	@grep "^power_sources:" $(B)/logs/power_sources.log

# Final-design figures that signoff doesn't measure, with a session for each
# corner's clocks. The report fails on a missed limit and on a figure that
# could not be measured.
metrics: $(B)/final.odb
	@mkdir -p $(B)/logs
	@rm -f $(B)/reports/metrics.txt $(B)/reports/metrics_clocks_*.txt
	@for corner in SS FF; do \
	    METRICS_CORNER=$$corner $(OPENROAD) flow/clock_metrics.tcl > $(B)/logs/metrics_clocks_$$corner.log 2>&1 \
	        || tail -5 $(B)/logs/metrics_clocks_$$corner.log; \
	done
	@$(OPENROAD) flow/metrics.tcl > $(B)/logs/metrics.log 2>&1; status=$$?; \
	    if [ -f $(B)/reports/metrics.txt ]; then cat $(B)/reports/metrics.txt; else tail -20 $(B)/logs/metrics.log; fi; \
	    exit $$status

# The report must fail on the sensor's IR drop with the VDD voltage file edited
# and no VSS file. The file is copied so that it is newer than the database.
metrics-case: $(B)/final.odb
	@rm -rf $(B)/cases/metrics
	@mkdir -p $(B)/cases/metrics/ir
	@cp tests/cases/sensor_ir_drop/VDD.voltage.csv $(B)/cases/metrics/ir/
	@if METRICS_IR=$(B)/cases/metrics/ir METRICS_REPORT=$(B)/cases/metrics/metrics.txt \
	    $(OPENROAD) flow/metrics.tcl > $(B)/cases/metrics/metrics.log 2>&1; then \
	    cat $(B)/cases/metrics/metrics.txt; echo "the metrics passed a drop of 30 mV at the sensor"; exit 1; fi
	@grep "^FAIL sensor_ir_drop" $(B)/cases/metrics/metrics.txt
	@grep -q "^FAIL sensor_ir_drop_vdd_mv 30.00 " $(B)/cases/metrics/metrics.txt
	@grep -q "^FAIL sensor_ir_drop_vss_mv - " $(B)/cases/metrics/metrics.txt

# Top-level bench in Verilator, every run
bench:
	tb/run.sh

# The test command of the README
ci:
	scripts/ci.sh

# Hand-off: GDS and views of a final database, one set of rules for each
# build folder. Release 1.2 hands off the ECO's database (make views), and
# release 1.1's views stay buildable (make views-release-1.1).
.PHONY: gds views views-check views-release-1.1 views-check-release-1.1 gds-case
gds: $(B)/final.gds

# $(1) build folder, $(2) its target suffix
define view_rules
$(1)/gds.hash: FORCE $(1)/final.odb
	@flow/stamp.sh $$@ $$(SETTINGS) flow/gds.tcl $(1)/final.odb
$(1)/final.gds: $(1)/gds.hash
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) $$(OPENROAD) flow/gds.tcl > $(1)/logs/gds.log 2>&1 || (tail -20 $(1)/logs/gds.log; exit 1)

$(1)/abstract.hash: FORCE $(1)/final.odb
	@flow/stamp.sh $$@ $$(OPEN) flow/abstract.tcl $(1)/final.odb
$(1)/views/olkhon_rat.lef $(1)/views/olkhon_rat.v &: $(1)/abstract.hash
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) $$(OPENROAD) flow/abstract.tcl > $(1)/logs/abstract.log 2>&1 || (tail -20 $(1)/logs/abstract.log; exit 1)

# Constraints of each mode, one session each
$(1)/view_constraints.hash: FORCE $(1)/final.odb
	@flow/stamp.sh $$@ $$(OPEN) flow/view_constraints.tcl constraints/func.sdc constraints/shift.sdc $(1)/final.odb
$(1)/views/olkhon_rat.sdc $(1)/views/olkhon_rat_shift.sdc &: $(1)/view_constraints.hash
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) VIEW_MODE=func $$(OPENROAD) flow/view_constraints.tcl > $(1)/logs/view_constraints_func.log 2>&1 \
	    || (tail -20 $(1)/logs/view_constraints_func.log; exit 1)
	FLOW_BUILD=$(1) VIEW_MODE=shift $$(OPENROAD) flow/view_constraints.tcl > $(1)/logs/view_constraints_shift.log 2>&1 \
	    || (tail -20 $(1)/logs/view_constraints_shift.log; exit 1)

# Timing models, one session for each corner
$(call timing_model_corner,$(1),ss)
$(call timing_model_corner,$(1),ff)

views$(2): $(addprefix $(1)/views/olkhon_rat,.lef .v .sdc _shift.sdc _ss.lib _ss_early.lib _ff.lib _ff_early.lib \
    _ss.spef _ff.spef)

# Hand-off views read back by their consumers, and bad views that must fail
views-check$(2): views$(2) $(1)/final.gds
	scripts/views_check.sh $(1) build/views_check$(2)
endef

define timing_model_corner
$(1)/timing_model_$(2).hash: FORCE $(1)/final.odb
	@flow/stamp.sh $$@ $$(OPEN) flow/timing_model.tcl flow/model_outputs.py constraints/func.sdc $(1)/final.odb
$(1)/views/olkhon_rat_$(2).lib $(1)/views/olkhon_rat_$(2)_early.lib $(1)/views/olkhon_rat_$(2).spef &: \
    $(1)/timing_model_$(2).hash
	@mkdir -p $(1)/logs
	FLOW_BUILD=$(1) VIEW_CORNER=$(2) $$(OPENROAD) flow/timing_model.tcl > $(1)/logs/timing_model_$(2).log 2>&1 \
	    || (tail -20 $(1)/logs/timing_model_$(2).log; exit 1)
endef

$(eval $(call view_rules,$(B),-release-1.1))

# The GDS stage must fail on a cell whose layout it does not stream.
gds-case: $(B)/detail_place.odb
	@mkdir -p $(B)/cases
	$(OPENROAD) tests/cases/gds_unstreamed_cell.tcl > $(B)/cases/gds_unstreamed_cell.log 2>&1 \
	    || (tail -20 $(B)/cases/gds_unstreamed_cell.log; exit 1)
	@if FLOW_BUILD=$(B)/cases/gds_unstreamed_cell $(OPENROAD) flow/gds.tcl \
	    > $(B)/cases/gds_unstreamed_cell/gds.log 2>&1; then \
	    echo "the GDS stage passed a cell with no layout"; exit 1; fi
	@grep "^klayout:" $(B)/cases/gds_unstreamed_cell/gds.log
	@grep -q "^klayout: .*'INVx1_ASAP7_75t_SRAM' has no matching GDS" $(B)/cases/gds_unstreamed_cell/gds.log

# Quota rebalancing as a functional ECO on the released final database
.PHONY: eco-balance eco-balance-selftest eco-balance-case eco-balance-synth early-balance xcheck-balance \
    xcheck-netlist-balance xcheck-netlist-balance-case check-final-balance scan-sim-balance metrics-balance \
    final-report-balance frozen-except-balance
ECO_BALANCE := build/eco_balance
EB := $(ECO_BALANCE)/flow
ECO_BALANCE_SOURCES := $(shell git ls-files rtl model tb sim views doc design.json)

# Release registers that the patch removes on purpose
ECO_BALANCE_REMOVED :=

# Tracked sources copied and patched
$(ECO_BALANCE)/source.hash: FORCE
	@flow/stamp.sh $@ eco/balance.patch $(ECO_BALANCE_SOURCES)
$(ECO_BALANCE)/src/design.json: $(ECO_BALANCE)/source.hash
	rm -rf $(ECO_BALANCE)/src
	mkdir -p $(ECO_BALANCE)/src
	tar -cf - $(ECO_BALANCE_SOURCES) | tar -xf - -C $(ECO_BALANCE)/src
	patch -p1 -d $(ECO_BALANCE)/src --no-backup-if-mismatch < eco/balance.patch > $(ECO_BALANCE)/patch.log 2>&1 \
	    || (cat $(ECO_BALANCE)/patch.log; exit 1)
	@touch $@
$(ECO_BALANCE)/rtl.f: $(ECO_BALANCE)/src/design.json
	@python3 -c 'import json, sys; print("\n".join("$(ECO_BALANCE)/src/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	    $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched sources with the release's script
eco_balance_synth_inputs = $(SETTINGS) flow/synth.tcl $(ECO_BALANCE)/rtl.f $(shell cat $(ECO_BALANCE)/rtl.f) views/thermal_sensor_ss.lib
$(EB)/synth.hash: FORCE $(ECO_BALANCE)/rtl.f
	@flow/stamp.sh $@ $(eco_balance_synth_inputs)
$(EB)/synth.v: $(EB)/synth.hash
	@mkdir -p $(EB)/logs
	@date +%s > $(EB)/logs/synth.start
	FLOW_BUILD=$(EB) RTL_LIST=$(ECO_BALANCE)/rtl.f $(YOSYS) -c flow/synth.tcl > $(EB)/logs/synth.log 2>&1 \
	    || (tail -20 $(EB)/logs/synth.log; exit 1)
	@echo "synth $$(( $$(date +%s) - $$(cat $(EB)/logs/synth.start) ))" >> $(EB)/logs/stage_seconds.txt
	@grep -A3 "Chip area" $(EB)/reports/synth_stat.txt

# New and changed registers, and the patched cones to copy
$(EB)/cones.hash: FORCE $(EB)/synth.v $(B)/synth.v
	@mkdir -p $(EB)
	@echo "$(ECO_BALANCE_REMOVED)" > $(EB)/removed.txt.new
	@if cmp -s $(EB)/removed.txt.new $(EB)/removed.txt; then rm $(EB)/removed.txt.new; else mv $(EB)/removed.txt.new $(EB)/removed.txt; fi
	@flow/stamp.sh $@ flow/eco_balance_cones.py $(EB)/removed.txt $(B)/synth.v $(EB)/synth.v
$(EB)/eco_balance_plan.txt: $(EB)/cones.hash
	@mkdir -p $(EB)/logs $(EB)/reports
	@date +%s > $(EB)/logs/cones.start
	python3 flow/eco_balance_cones.py --release $(B)/synth.v --patched $(EB)/synth.v --plan $@ \
	    --report $(EB)/reports/eco_balance_cones.txt --work $(EB)/cones --removed "$$(cat $(EB)/removed.txt)"
	@echo "cones $$(( $$(date +%s) - $$(cat $(EB)/logs/cones.start) ))" >> $(EB)/logs/stage_seconds.txt

# The ECO stage on the release's final database: cones, sweep, chains and placement
eco_balance_inputs := $(OPEN) flow/eco_balance.tcl $(FLOW_SDC) $(B)/final.odb \
    $(B)/reports/scan_chains.tsv $(EB)/eco_balance_plan.txt
$(EB)/eco_balance_place.hash: FORCE $(B)/final.odb $(EB)/eco_balance_plan.txt
	@flow/stamp.sh $@ $(eco_balance_inputs)
$(EB)/eco_balance_place.odb: $(EB)/eco_balance_place.hash
	@mkdir -p $(EB)/logs
	@date +%s > $(EB)/logs/eco_balance.start
	FLOW_BUILD=$(EB) ECO_RELEASE_BUILD=$(B) $(OPENROAD) flow/eco_balance.tcl > $(EB)/logs/eco_balance.log 2>&1 \
	    || (tail -20 $(EB)/logs/eco_balance.log; exit 1)
	@echo "eco_balance $$(( $$(date +%s) - $$(cat $(EB)/logs/eco_balance.start) ))" >> $(EB)/logs/stage_seconds.txt
	@sed -n '1,8p' $(EB)/reports/eco_balance.txt

# Its routing
$(EB)/detail_route.hash: FORCE $(EB)/eco_balance_place.odb
	@flow/stamp.sh $@ $(OPEN) flow/eco_balance_route.tcl $(EB)/eco_balance_place.odb
$(EB)/detail_route.odb: $(EB)/detail_route.hash
	@date +%s > $(EB)/logs/eco_balance_route.start
	@rm -f $(EB)/reports/route_drc.rpt-*.rpt
	FLOW_BUILD=$(EB) $(OPENROAD) flow/eco_balance_route.tcl > $(EB)/logs/eco_balance_route.log 2>&1 \
	    || (tail -20 $(EB)/logs/eco_balance_route.log; exit 1)
	@echo "eco_balance_route $$(( $$(date +%s) - $$(cat $(EB)/logs/eco_balance_route.start) ))" >> $(EB)/logs/stage_seconds.txt
	@sed -n '1,5p' $(EB)/reports/eco_balance_route.txt

# The release's two repair rounds on the routed database, then its final
# stage, each in the ECO's folder
# $(1) stage, $(2) its input, $(3) script, $(4) settings, $(5) a step ahead
define eco_balance_stage
$(EB)/$(1).hash: FORCE $(EB)/$(2).odb
	@flow/stamp.sh $$@ $$(OPEN) flow/$(3).tcl flow/extract.tcl $$(FLOW_SDC) $(EB)/$(2).odb
$(EB)/$(1).odb: $(EB)/$(1).hash
	@date +%s > $(EB)/logs/$(1).start
	$(5)
	FLOW_BUILD=$(EB) $(4) $$(OPENROAD) flow/$(3).tcl > $(EB)/logs/$(1).log 2>&1 || (tail -20 $(EB)/logs/$(1).log; exit 1)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(EB)/logs/$(1).start) ))" >> $(EB)/logs/stage_seconds.txt
endef
$(eval $(call eco_balance_stage,eco,detail_route,eco,ECO_ROUND=1))
# A first round with nothing to repair writes no marker list for the second.
$(eval $(call eco_balance_stage,eco_second,eco,eco,ECO_ROUND=2,@grep -q "nothing to repair" $(EB)/reports/eco.txt && : > $(EB)/reports/eco_drc.rpt || true))
$(eval $(call eco_balance_stage,final,eco_second,final,))

eco-balance: $(EB)/final.gds

# Design description of the ECO level, with its sources under the patched copy
$(ECO_BALANCE)/design.json: $(ECO_BALANCE)/src/design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $(ECO_BALANCE)/src $@

# What CI needs of the ECO level: the patched sources, their design description and synthesis
eco-balance-synth: $(ECO_BALANCE)/design.json $(EB)/synth.v

# Signoff's early check on the ECO level's synthesized netlist
early-balance: eco-balance-synth
	signoff run signoff/olkhon_rat_balance.toml --early $(EB)/synth.v --out $(EB)/signoff_early -j 8

# Four-state simulation of the patched RTL, and of the ECO's routed netlist from the shift simulation's copy
ECO_XCHECK_FILES = $(ECO_BALANCE)/src/tb/olkhon_rat_xcheck_tb.sv views/thermal_sensor_pkg.sv views/thermal_sensor.sv \
    $(ECO_BALANCE)/src/sim/*.sv $(shell cat $(ECO_BALANCE)/rtl.f 2>/dev/null)
xcheck-balance: $(ECO_BALANCE)/rtl.f
	@mkdir -p $(ECO_BALANCE)/xcheck
	iverilog -g2012 -gsupported-assertions -o $(ECO_BALANCE)/xcheck/sim -s olkhon_rat_xcheck_tb $(ECO_XCHECK_FILES) \
	    2> $(ECO_BALANCE)/xcheck/compile.log || (cat $(ECO_BALANCE)/xcheck/compile.log; exit 1)
	vvp -n $(ECO_BALANCE)/xcheck/sim | tee $(ECO_BALANCE)/xcheck/run.log | tail -2
	@grep -q "^XCHECK PASS" $(ECO_BALANCE)/xcheck/run.log

xcheck-netlist-balance: $(EB)/final.odb
	@test -s $(ECO_BALANCE)/scan_sim/olkhon_rat.v || $(MAKE) scan-sim-balance
	scripts/xcheck_netlist.sh $(ECO_BALANCE)/scan_sim $(ECO_BALANCE)/xcheck_netlist $(ECO_BALANCE)/src/tb/olkhon_rat_xcheck_tb.sv

# The same netlist check without a reset must fail.
xcheck-netlist-balance-case: $(EB)/final.odb
	@test -s $(ECO_BALANCE)/scan_sim/olkhon_rat.v || $(MAKE) scan-sim-balance
	@if scripts/xcheck_netlist.sh $(ECO_BALANCE)/scan_sim $(ECO_BALANCE)/xcheck_netlist_case \
	    $(ECO_BALANCE)/src/tb/olkhon_rat_xcheck_tb.sv +skip_reset > $(ECO_BALANCE)/xcheck_netlist_case.log 2>&1; then \
	    echo "the netlist four-state check passed without a reset"; exit 1; fi
	@grep "^XCHECK FAIL" $(ECO_BALANCE)/xcheck_netlist_case.log

# Own checks of the ECO's routed database: floorplan and scan targets, shift simulation and metrics
check-final-balance: $(EB)/final.odb
	openroad -python scripts/check_floorplan.py $(B)/floorplan.odb $(EB)/final.odb

scan-sim-balance: $(EB)/final.odb
	scripts/scan_sim.sh $(EB)/final.odb $(EB)/reports/scan_chains.tsv $(ECO_BALANCE)/scan_sim

metrics-balance: $(EB)/final.odb
	@rm -f $(EB)/reports/metrics.txt $(EB)/reports/metrics_clocks_*.txt
	@for corner in SS FF; do \
	    FLOW_BUILD=$(EB) METRICS_CORNER=$$corner $(OPENROAD) flow/clock_metrics.tcl > $(EB)/logs/metrics_clocks_$$corner.log 2>&1 \
	        || tail -5 $(EB)/logs/metrics_clocks_$$corner.log; \
	done
	@FLOW_BUILD=$(EB) METRICS_IR=build/signoff/olkhon_rat_balance/ir $(OPENROAD) flow/metrics.tcl > $(EB)/logs/metrics.log 2>&1; \
	    status=$$?; \
	    if [ -f $(EB)/reports/metrics.txt ]; then cat $(EB)/reports/metrics.txt; else tail -20 $(EB)/logs/metrics.log; fi; \
	    exit $$status

# Release cells that the ECO removed or moved and its new flops, written into the level's [frozen] exceptions
frozen-except-balance: $(EB)/final.odb
	openroad -python -exit scripts/eco_frozen_except.py $(B)/final.odb $(EB)/final.odb signoff/olkhon_rat_balance.toml

# Picture of the ECO's routed layout
final-report-balance: $(EB)/final.gds
	FLOW_BUILD=$(EB) $(OPENROAD) flow/final_report.tcl > $(EB)/logs/final_report.log 2>&1 \
	    || (tail -20 $(EB)/logs/final_report.log; exit 1)

$(eval $(call view_rules,$(EB),))

# The ECO's placement stage with the release's own netlist as the patched one, whole
# cones of a few release registers copied in as changed ones and two copied
# as new flops: the result must pass the stage's own checks.
ECO_SELFTEST := build/eco_balance_selftest/flow
ECO_SELFTEST_CHANGED := quota[5] apb_prdata[1] snap_tail[1] u_rename.r2_valid flush_valid u_apb_regs.quota_data[3]
ECO_SELFTEST_COPIED := quota[6] apb_pready
ECO_SELFTEST_CONES = python3 flow/eco_balance_cones.py --release $(B)/synth.v --patched $(B)/synth.v --no-reuse \
    --work $(1)/cones --force-changed "$(ECO_SELFTEST_CHANGED)" --force-new "$(ECO_SELFTEST_COPIED)" \
    --report $(1)/reports/eco_balance_cones.txt --plan
eco-balance-selftest: $(B)/final.odb $(B)/synth.v
	@mkdir -p $(ECO_SELFTEST)/logs $(ECO_SELFTEST)/reports
	$(call ECO_SELFTEST_CONES,$(ECO_SELFTEST)) $(ECO_SELFTEST)/eco_balance_plan.txt
	FLOW_BUILD=$(ECO_SELFTEST) ECO_RELEASE_BUILD=$(B) $(OPENROAD) flow/eco_balance.tcl > $(ECO_SELFTEST)/logs/eco_balance.log 2>&1 \
	    || (tail -20 $(ECO_SELFTEST)/logs/eco_balance.log; exit 1)
	@cat $(ECO_SELFTEST)/reports/eco_balance.txt

# The stage must stop on a plan with one cone gate left out, whose loads are
# then open.
ECO_CASE := build/eco_balance_selftest/case
# The cone step's proof on two pairs that differ, one feeding the other's cone, must prove neither
.PHONY: eco-balance-cones-case
eco-balance-cones-case:
	python3 tests/cases/cones_proof.py

eco-balance-case: $(B)/final.odb $(B)/synth.v
	@mkdir -p $(ECO_CASE)/logs $(ECO_CASE)/reports
	$(call ECO_SELFTEST_CONES,$(ECO_CASE)) $(ECO_CASE)/full_plan.txt
	awk -F'\t' '$$1 == "cell" && !dropped { dropped = 1; next } { print }' $(ECO_CASE)/full_plan.txt > $(ECO_CASE)/eco_balance_plan.txt
	@if FLOW_BUILD=$(ECO_CASE) ECO_RELEASE_BUILD=$(B) $(OPENROAD) flow/eco_balance.tcl > $(ECO_CASE)/logs/eco_balance.log 2>&1; then \
	    echo "the stage passed a cone with a gate left out"; exit 1; fi
	@grep "^Error: .*new open inputs" $(ECO_CASE)/logs/eco_balance.log
