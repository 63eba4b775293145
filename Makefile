SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := partition

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
THREADS := 4

BUILD := build
VIEWS := $(BUILD)/views
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)

# A stage reruns when the hash of its inputs and settings changes, not on file
# dates: each stage has a stamp holding that hash, rewritten only when it differs.
FORCE:
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# the core clock's period, set once in each level's functional SDC, in ps for synthesis
sdc_period_ps = $(or $(shell awk '$$1 == "set" && $$2 == "clk_period" {printf "%d", $$3 * 1000 + 0.5}' $(1)),$(error no clk_period in $(1)))

# tool run, with its time and peak memory in a .time file
define timed
	/usr/bin/time -o $(1) -f '$(notdir $(basename $(1))): %e s, peak %M KB' $(2)
endef

.PHONY: FORCE views partition synth-partition floorplan-partition pins-partition pdn-partition \
	place-partition cts-partition route-partition final-partition gds-partition views-partition \
	signoff-partition check-floorplan early-partition ci-partition clean-partition


# views

KIT_VIEWS := $(wildcard $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/lef/*.lef sg13g2_stdcell/lib/*.lib sg13g2_stdcell/gds/*.gds sg13g2_stdcell/verilog/*.v \
	sg13g2_sram/lef/*.lef sg13g2_sram/lib/*.lib sg13g2_sram/gds/*.gds sg13g2_sram/verilog/*.v))

$(BUILD)/stamps/views.sha: FORCE
	$(call stamp,scripts/release_views.tcl $(KIT_VIEWS))

$(VIEWS)/lef.list: $(BUILD)/stamps/views.sha
	tclsh scripts/release_views.tcl $(VIEWS)

views: $(VIEWS)/lef.list


# partition: synthesis

PART := $(BUILD)/mqc_partition
PART_JSON := designs/mqc_partition.json
PART_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PART_JSON)"))["files"]))')
PART_SDC := flow/sdc/mqc_partition.func.sdc flow/sdc/mqc_partition.shift.sdc
PART_PERIOD_PS := $(call sdc_period_ps,flow/sdc/mqc_partition.func.sdc)

$(PART)/stamps/synth.sha: FORCE $(BUILD)/stamps/views.sha
	$(call stamp,flow/synth.tcl $(PART_JSON) $(PART_RTL) $(BUILD)/stamps/views.sha,$(TOOL_VERSIONS) $(PART_PERIOD_PS) $(PART_RTL))

$(PART)/synth.v: $(PART)/stamps/synth.sha | $(VIEWS)/lef.list
	rm -f $(PART)/synth.log
	SYNTH_JSON=$(PART_JSON) SYNTH_FILES="$(PART_RTL)" SYNTH_VIEWS=$(VIEWS) SYNTH_PERIOD_PS=$(PART_PERIOD_PS) \
	SYNTH_OUT=$@ $(call timed,$(PART)/synth.time,$(YOSYS) -q -l $(PART)/synth.log -c flow/synth.tcl)
	tclsh scripts/release_views.tcl -check $@
	@grep -h -A1 "Chip area\|cells$$" $(PART)/synth.stat.txt $(PART)/synth.stat_nobuf.txt | grep -v "^--" || true

synth-partition: $(PART)/synth.v


# partition: floorplan, pins, power grid, placement
# Each stage reads the previous stage's database and writes its own.

PART_SCRIPTS := flow/partition/setup.tcl flow/partition/settings.tcl

define part_stage
$(PART)/stamps/$(1).sha: FORCE $(PART)/stamps/$(2).sha
	$$(call stamp,$(PART_SCRIPTS) flow/partition/$(1).tcl $(4) $(PART_SDC) $(PART)/stamps/$(2).sha,$(TOOL_VERSIONS) $(THREADS))

$(PART)/$(1).odb: $(PART)/stamps/$(1).sha | $(3)
	rm -f $(PART)/$(1).log
	$$(call timed,$(PART)/$(1).time,$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(PART)/$(1).log flow/partition/$(1).tcl) > /dev/null
	@grep -h "^$(1):\|^worst slack\|^tns" $(PART)/$(1).log || true
	@cat $(PART)/$(1).time
endef

$(eval $(call part_stage,floorplan,synth,$(PART)/synth.v))
$(eval $(call part_stage,pins,floorplan,$(PART)/floorplan.odb))
$(eval $(call part_stage,pdn,pins,$(PART)/pins.odb))
$(eval $(call part_stage,place_global,pdn,$(PART)/pdn.odb,flow/sram_capture.tcl))
$(eval $(call part_stage,place_detail,place_global,$(PART)/place_global.odb,flow/share_ties.tcl flow/tie_reach.tcl flow/tie_rule.tcl))
$(eval $(call part_stage,cts,place_detail,$(PART)/place_detail.odb,flow/sram_capture.tcl))
$(eval $(call part_stage,route_global,cts,$(PART)/cts.odb,flow/tie_reach.tcl flow/tie_rule.tcl))
$(eval $(call part_stage,route_detail,route_global,$(PART)/route_global.odb,flow/partition/antenna_diodes.tcl))

floorplan-partition: $(PART)/floorplan.odb
pins-partition: $(PART)/pins.odb
pdn-partition: $(PART)/pdn.odb
place-partition: $(PART)/place_detail.odb
cts-partition: $(PART)/cts.odb
route-partition: $(PART)/route_detail.odb
partition: place-partition


# partition: fill, final database, DEF, netlist, parasitics and scan chains

$(PART)/stamps/finish.sha: FORCE $(PART)/stamps/route_detail.sha
	$(call stamp,$(PART_SCRIPTS) flow/partition/finish.tcl $(PART_SDC) $(PART)/stamps/route_detail.sha,$(TOOL_VERSIONS) $(THREADS))

$(PART)/final.odb $(PART)/final.def $(PART)/final.v $(PART)/final.spef $(PART)/scan_chains.txt &: \
		$(PART)/stamps/finish.sha | $(PART)/route_detail.odb
	rm -f $(PART)/finish.log
	$(call timed,$(PART)/finish.time,$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(PART)/finish.log \
		flow/partition/finish.tcl) > /dev/null
	@grep -h "^finish:\|^worst slack\|^tns" $(PART)/finish.log || true
	@cat $(PART)/finish.time

final-partition: $(PART)/final.odb


# partition: layout, the routed DEF merged with the kit's cell and SRAM layouts

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(PART)/stamps/gds.sha: FORCE $(PART)/stamps/finish.sha
	$(call stamp,scripts/stream_gds.py $(PART)/stamps/finish.sha $(BUILD)/stamps/views.sha,$(TOOL_VERSIONS))

$(PART)/final.gds: $(PART)/stamps/gds.sha | $(PART)/final.def
	rm -f $(PART)/gds.log
	$(call timed,$(PART)/gds.time,$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(PART)/final.def --top mqc_partition \
		--lef-list $(VIEWS)/lef.list --gds-list $(VIEWS)/gds.list --out $@) > $(PART)/gds.log 2>&1
	@grep "^stream_gds:" $(PART)/gds.log; cat $(PART)/gds.time
	tclsh scripts/release_views.tcl -check $@

gds-partition: $(PART)/final.gds


# partition: hand-off views for the top from the routed partition, each
# Liberty model in a session with only its own corner loaded

PART_HANDOFF := $(PART)/views

$(PART)/stamps/views.sha: FORCE $(PART)/stamps/finish.sha $(PART)/stamps/gds.sha
	$(call stamp,$(PART_SCRIPTS) flow/partition/views.tcl flow/partition/model_derates.tcl $(PART_SDC) $(PART)/stamps/finish.sha $(PART)/stamps/gds.sha,$(TOOL_VERSIONS))

$(PART_HANDOFF)/mqc_partition.gds: $(PART)/stamps/views.sha | $(PART)/final.odb $(PART)/final.gds
	mkdir -p $(PART_HANDOFF)
	$(foreach view,abstract slow typ fast,rm -f $(PART)/views_$(view).log; \
		VIEW=$(view) $(call timed,$(PART)/views_$(view).time,$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
		-log $(PART)/views_$(view).log flow/partition/views.tcl) > /dev/null; cat $(PART)/views_$(view).time;)
	cp $(PART)/final.gds $(PART_HANDOFF)/mqc_partition.gds.new
	mv $(PART_HANDOFF)/mqc_partition.gds.new $@
	tclsh scripts/release_views.tcl -check $(PART_HANDOFF)

views-partition: $(PART_HANDOFF)/mqc_partition.gds


# partition: scan shift through its four chains on the final netlist
.PHONY: scan-sim-partition
scan-sim-partition: $(PART)/final.gds
	tclsh scripts/scan_shift_sim.tcl -out $(PART)/scan_shift -top mqc_partition \
		-netlist $(PART)/final.v -chains $(PART)/scan_chains.txt

# partition: sign-off of the routed layout

signoff-partition: $(PART)/final.gds
	$(SIGNOFF) run signoff/mqc_partition.toml $(SIGNOFF_FLAGS) --out $(PART)/signoff


# partition: checks

check-floorplan: $(PART)/place_detail.odb
	status=0; CHECK_DB=$< $(OPENROAD) -no_init -no_splash -exit -log $(PART)/check_floorplan.log \
		scripts/check_floorplan.tcl > /dev/null || status=$$?; \
	grep -E "^(FAIL|SKIP)|^check_floorplan:" $(PART)/check_floorplan.log; exit $$status

# The shared-tie rule of the specification's floorplan section on both levels' final layouts,
# and on a copy of the placed partition that breaks it, which must fail.
TIE_RULE_ENV := TIE_RULE="8 9.2 100" TIE_LIBS="$$(cat $(VIEWS)/lib_slow.list)"
.PHONY: check-ties check-ties-bad
check-ties: $(PART)/final.odb $(BUILD)/brechin_mqc/final.odb
	@mkdir -p $(BUILD)/check_ties
	@status=0; for database in $^; do \
		log=$(BUILD)/check_ties/$$(basename $$(dirname $$database)).log; \
		CHECK_DB=$$database $(TIE_RULE_ENV) $(OPENROAD) -no_init -no_splash -exit -log $$log \
			scripts/check_ties_db.tcl > /dev/null || status=1; \
		grep -E "^(PASS|FAIL)|^check_ties:" $$log | cut -c1-300; \
		grep -q "^check_ties: .*, 0 failed" $$log || status=1; \
	done; exit $$status

check-ties-bad: $(PART)/place_detail.odb
	@mkdir -p $(BUILD)/check_ties
	BREAK_DB=$< BREAK_OUT=$(BUILD)/check_ties/broken.odb $(OPENROAD) -no_init -no_splash -exit \
		-log $(BUILD)/check_ties/break.log tests/cases/break_ties.tcl > /dev/null
	@grep "^break_ties:" $(BUILD)/check_ties/break.log
	@CHECK_DB=$(BUILD)/check_ties/broken.odb $(TIE_RULE_ENV) $(OPENROAD) -no_init -no_splash -exit \
		-log $(BUILD)/check_ties/broken.log scripts/check_ties_db.tcl > /dev/null \
		&& { echo "check-ties-bad: the check passed a layout that breaks the rule"; exit 1; } || true
	@grep -c "^FAIL  ties" $(BUILD)/check_ties/broken.log | grep -qx 2 \
		|| { echo "check-ties-bad: expected a fanout and a distance failure"; cat $(BUILD)/check_ties/broken.log | grep -E "^(PASS|FAIL)"; exit 1; }
	@echo "check-ties-bad: the broken copy fails on fanout and on distance, as it must"

# The partition-diode rule of flow/top/partition_diodes.tcl on the top's final layout, and on a
# copy that breaks it once, which must fail.
DIODE_REACH := $(shell sed -n 's/^set diode_reach //p' flow/top/partition_diodes.tcl)
.PHONY: check-diodes check-diodes-bad
check-diodes: $(BUILD)/brechin_mqc/final.odb
	@mkdir -p $(BUILD)/check_diodes
	@CHECK_DB=$< DIODE_REACH=$(DIODE_REACH) $(OPENROAD) -no_init -no_splash -exit \
		-log $(BUILD)/check_diodes/brechin_mqc.log scripts/check_diodes_db.tcl > /dev/null; status=$$?; \
	grep -E "^FAIL|^check_diodes:" $(BUILD)/check_diodes/brechin_mqc.log | head -20; \
	grep -q "^check_diodes: .*, 0 failed" $(BUILD)/check_diodes/brechin_mqc.log || status=1; exit $$status

check-diodes-bad: $(BUILD)/brechin_mqc/final.odb
	@mkdir -p $(BUILD)/check_diodes
	BREAK_DB=$< BREAK_OUT=$(BUILD)/check_diodes/broken.odb $(OPENROAD) -no_init -no_splash -exit \
		-log $(BUILD)/check_diodes/break.log tests/cases/break_diodes.tcl > /dev/null
	@grep "^break_diodes:" $(BUILD)/check_diodes/break.log
	@CHECK_DB=$(BUILD)/check_diodes/broken.odb DIODE_REACH=$(DIODE_REACH) $(OPENROAD) -no_init -no_splash -exit \
		-log $(BUILD)/check_diodes/broken.log scripts/check_diodes_db.tcl > /dev/null \
		&& { echo "check-diodes-bad: the check passed a layout that breaks the rule"; exit 1; } || true
	@grep -c "^FAIL  diode" $(BUILD)/check_diodes/broken.log | grep -qx 1 \
		|| { echo "check-diodes-bad: expected one failure"; grep -E "^FAIL|^check_diodes" $(BUILD)/check_diodes/broken.log; exit 1; }
	@echo "check-diodes-bad: the broken copy fails once, as it must"

# Every path through a top port on the clock that its delay counts from, in each mode, and a
# copy of the shift constraints that times scan chain 4's ports against clk, which must fail.
PORT_DOMAINS_RUN = PORT_DOMAINS_SDC=flow/sdc/brechin_mqc.$(1).sdc PORT_DOMAINS_EXTRA=$(2) \
	PORT_DOMAINS_OUT=$(BUILD)/port_domains/$(3).txt sta -no_init -threads 1 -exit scripts/port_domains.tcl \
	> $(BUILD)/port_domains/$(3).log 2>&1
.PHONY: port-domains port-domains-bad
port-domains: $(BUILD)/brechin_mqc/final.gds
	@mkdir -p $(BUILD)/port_domains
	@status=0; for mode in func shift; do \
		$(call PORT_DOMAINS_RUN,$$mode,,$$mode) || status=1; \
		grep -E "^FAIL|^port_domains:" $(BUILD)/port_domains/$$mode.log | cut -c1-300 || { tail -3 $(BUILD)/port_domains/$$mode.log; status=1; }; \
	done; exit $$status

port-domains-bad: $(BUILD)/brechin_mqc/final.gds
	@mkdir -p $(BUILD)/port_domains
	@$(call PORT_DOMAINS_RUN,shift,tests/cases/port_domains_bad.sdc,bad) \
		&& { echo "port-domains-bad: the check passed constraints that time scan_in[4] against clk"; exit 1; } || true
	@grep -q "^FAIL  scan_in\[4\]: setup" $(BUILD)/port_domains/bad.log && grep -q "^FAIL  scan_out\[4\]: setup" $(BUILD)/port_domains/bad.log \
		|| { echo "port-domains-bad: expected failures on scan_in[4] and scan_out[4]"; tail -5 $(BUILD)/port_domains/bad.log; exit 1; }
	@echo "port-domains-bad: the copy fails on scan_in[4] and scan_out[4], as it must"

early-partition: $(PART)/place_detail.odb
	$(SIGNOFF) run signoff/mqc_partition.toml --early $< --out $(BUILD)/signoff-early/mqc_partition

ci-partition: $(PART)/place_detail.odb
	@if grep -E "\[(WARNING|ERROR) STA-" $(PART)/floorplan.log $(PART)/place_global.log $(PART)/place_detail.log; then \
		echo "ci-partition: the constraints raised the warnings above"; exit 1; fi
	$(MAKE) check-floorplan check-ties-bad early-partition

clean-partition:
	rm -rf $(PART)/stamps $(PART)/*.odb $(PART)/*.log $(PART)/*.time $(PART)/*.rpt $(PART)/synth.* \
		$(PART)/final.* $(PART)/scan_chains.txt $(PART)/signoff $(PART_HANDOFF)


-include flow/top/top.mk
include mk/ci.mk
include mk/bench.mk
include mk/bench_seeds.mk
include mk/bench_wrap.mk
include mk/counts.mk
include mk/handoff.mk
include mk/formal_extra.mk


# project's own checks

.PHONY: flat-timing model-timing reset-xcheck tm2-spacing utilization antenna-strict

OWN_TOP := $(BUILD)/brechin_mqc
OWN_PART := $(BUILD)/mqc_partition

# both levels' final netlists linked flat, with the parasitics that each level's sign-off run
# extracted at its slow and fast corners
OWN_SLOW := slow_1p08V_125C
OWN_FAST := fast_1p32V_m40C
flat-timing:
	tclsh scripts/flat_timing.tcl -out $(BUILD)/flat_timing \
		-top_netlist $(OWN_TOP)/signoff/layout/final.v -partition_netlist $(OWN_PART)/signoff/layout/final.v \
		-top_spef_slow $(OWN_TOP)/signoff/parasitics/$(OWN_SLOW).spef \
		-top_spef_fast $(OWN_TOP)/signoff/parasitics/$(OWN_FAST).spef \
		-partition_spef_slow $(OWN_PART)/signoff/parasitics/$(OWN_SLOW).spef \
		-partition_spef_fast $(OWN_PART)/signoff/parasitics/$(OWN_FAST).spef

# the same timing with the partitions as the timing models that the top's sign-off reads, for
# the comparison of the boundary paths with flat timing
model-timing:
	tclsh scripts/flat_timing.tcl -out $(BUILD)/model_timing -models $(PART)/views \
		-top_netlist $(OWN_TOP)/signoff/layout/final.v \
		-top_spef_slow $(OWN_TOP)/signoff/parasitics/$(OWN_SLOW).spef \
		-top_spef_fast $(OWN_TOP)/signoff/parasitics/$(OWN_FAST).spef

reset-xcheck:
	tclsh scripts/reset_xcheck.tcl -out $(BUILD)/reset_xcheck

tm2-spacing: $(OWN_TOP)/final.gds
	$(or $(KLAYOUT_PYTHON),$(PYTHON_EXE),$(PYTHON)) scripts/tm2_spacing.py $<

# antenna ratios of the merged top GDS with a diode counted only on its own net
antenna-strict: $(OWN_TOP)/final.gds
	$(PYTHON) scripts/antenna_strict.py $< brechin_mqc $(BUILD)/antenna_strict/brechin_mqc --threads 4

utilization: $(OWN_PART)/place_detail.odb $(OWN_TOP)/place.odb
	@mkdir -p $(BUILD)/utilization
	@status=0; for database in $^; do \
		log=$(BUILD)/utilization/$$(basename $$(dirname $$database)).log; \
		UTILIZATION_DB=$$database $(OPENROAD) -no_init -no_splash -threads 1 -exit -log $$log \
			scripts/utilization.tcl > /dev/null || status=1; \
		grep "^utilization" $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status
