# top level

TOP := $(BUILD)/brechin_mqc
TOP_JSON := design.json
TOP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC := flow/sdc/brechin_mqc.func.sdc flow/sdc/brechin_mqc.shift.sdc
TOP_PERIOD_PS := $(call sdc_period_ps,flow/sdc/brechin_mqc.func.sdc)
TOP_THREADS := 8
TOP_OPENROAD := $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: top synth-top abstract-partition floorplan-top pins-top pdn-top place-top cts-top repair-top route-top eco-top final-top \
	gds-top scan-sim-top early-top signoff-top clean-top


# top: synthesis, with the partition as a black box

$(TOP)/stamps/synth.sha: FORCE $(BUILD)/stamps/views.sha
	$(call stamp,flow/synth.tcl $(TOP_JSON) $(TOP_RTL) $(BUILD)/stamps/views.sha,$(TOOL_VERSIONS) $(TOP_PERIOD_PS) $(TOP_RTL))

$(TOP)/synth.v: $(TOP)/stamps/synth.sha | $(VIEWS)/lef.list
	rm -f $(TOP)/synth.log
	SYNTH_JSON=$(TOP_JSON) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=mqc_partition SYNTH_VIEWS=$(VIEWS) \
	SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) SYNTH_OUT=$@ \
	$(call timed,$(TOP)/synth.time,$(YOSYS) -q -l $(TOP)/synth.log -c flow/synth.tcl)
	tclsh scripts/release_views.tcl -check $@
	@grep -h -A1 "Chip area\|cells$$" $(TOP)/synth.stat.txt $(TOP)/synth.stat_nobuf.txt | grep -v "^--" || true

synth-top: $(TOP)/synth.v


# partition views
# The top is built on the partition's hand-off from its routed layout. With PART_VIEWS_FROM=place
# it is built on views of the placed partition instead, written here, which early sign-off uses too.

PLACED_VIEWS := $(TOP)/partition_views

$(TOP)/stamps/abstract.sha: FORCE $(PART)/stamps/place_detail.sha
	$(call stamp,flow/top/load.tcl flow/top/partition_views.tcl flow/sdc/mqc_partition.func.sdc \
		$(PART)/stamps/place_detail.sha,$(TOOL_VERSIONS) $(TOP_THREADS))

$(PLACED_VIEWS)/mqc_partition.lef $(PLACED_VIEWS)/mqc_partition_slow.lib $(PLACED_VIEWS)/mqc_partition_typ.lib \
$(PLACED_VIEWS)/mqc_partition_fast.lib &: $(TOP)/stamps/abstract.sha | $(PART)/place_detail.odb
	mkdir -p $(TOP)
	$(foreach corner,slow typ fast,rm -f $(TOP)/abstract_$(corner).log; \
		PARTITION_DB=$(PART)/place_detail.odb PARTITION_VIEWS=$(PLACED_VIEWS) VIEW_CORNER=$(corner) \
		$(call timed,$(TOP)/abstract_$(corner).time,$(TOP_OPENROAD) -log $(TOP)/abstract_$(corner).log \
		flow/top/partition_views.tcl) > /dev/null; cat $(TOP)/abstract_$(corner).time;)
	tclsh scripts/release_views.tcl -check $(PLACED_VIEWS)

abstract-partition: $(PLACED_VIEWS)/mqc_partition.lef

PART_VIEWS_FROM ?= handoff
ifeq ($(PART_VIEWS_FROM),place)
PART_VIEWS := $(PLACED_VIEWS)
PART_VIEWS_STAMP := $(TOP)/stamps/abstract.sha
PART_VIEWS_TARGET := $(PLACED_VIEWS)/mqc_partition.lef
else
PART_VIEWS := $(PART)/views
PART_VIEWS_STAMP := $(PART)/stamps/views.sha
PART_VIEWS_TARGET := $(PART_VIEWS)/mqc_partition.gds
endif
export PARTITION_VIEWS := $(PART_VIEWS)


# top: floorplan with scan flip-flops, pins, power grid, placement with the chains stitched,
# clock tree, global and detailed route, fill and the final views
# Each stage reads the previous stage's database and writes its own.

define top_stage
$(TOP)/stamps/$(1).sha: FORCE $(2)
	$$(call stamp,flow/top/load.tcl flow/top/$(1).tcl $(4) $(2),$(TOOL_VERSIONS) $(TOP_THREADS))

$(TOP)/$(1).odb: $(TOP)/stamps/$(1).sha | $(3)
	rm -f $(TOP)/$(1).log
	$$(call timed,$(TOP)/$(1).time,$(TOP_OPENROAD) -log $(TOP)/$(1).log flow/top/$(1).tcl) > /dev/null
	@grep -h "^$(1):" $(TOP)/$(1).log || true; cat $(TOP)/$(1).time
endef

$(eval $(call top_stage,floorplan,$(TOP)/stamps/synth.sha $(PART_VIEWS_STAMP),\
	$(TOP)/synth.v $(PART_VIEWS_TARGET),flow/scan/replace.tcl))
$(eval $(call top_stage,pins,$(TOP)/stamps/floorplan.sha,$(TOP)/floorplan.odb))
$(eval $(call top_stage,pdn,$(TOP)/stamps/pins.sha,$(TOP)/pins.odb))
$(eval $(call top_stage,place,$(TOP)/stamps/pdn.sha,$(TOP)/pdn.odb,flow/scan/stitch.tcl flow/sram_capture.tcl flow/share_ties.tcl flow/tie_reach.tcl flow/tie_rule.tcl $(TOP_SDC)))
$(eval $(call top_stage,cts,$(TOP)/stamps/place.sha,$(TOP)/place.odb,flow/sram_capture.tcl $(TOP_SDC)))
$(eval $(call top_stage,repair,$(TOP)/stamps/cts.sha,$(TOP)/cts.odb,$(TOP_SDC)))
$(eval $(call top_stage,route_global,$(TOP)/stamps/repair.sha,$(TOP)/repair.odb,flow/top/partition_diodes.tcl flow/tie_reach.tcl flow/tie_rule.tcl $(TOP_SDC)))
$(eval $(call top_stage,route_detail,$(TOP)/stamps/route_global.sha,$(TOP)/route_global.odb,flow/top/violations.tcl $(TOP_SDC)))
$(TOP)/stamps/extract.sha: FORCE $(TOP)/stamps/route_detail.sha
	$(call stamp,flow/top/load.tcl flow/top/extract.tcl $(TOP)/stamps/route_detail.sha,$(TOOL_VERSIONS) $(TOP_THREADS))

$(TOP)/extract_slow.spef $(TOP)/extract_fast.spef &: $(TOP)/stamps/extract.sha | $(TOP)/route_detail.odb
	rm -f $(TOP)/extract.log
	$(call timed,$(TOP)/extract.time,$(TOP_OPENROAD) -log $(TOP)/extract.log flow/top/extract.tcl) > /dev/null
	@cat $(TOP)/extract.time

$(eval $(call top_stage,eco,$(TOP)/stamps/extract.sha,$(TOP)/route_detail.odb $(TOP)/extract_slow.spef,flow/top/partition_diodes.tcl flow/tie_rule.tcl flow/top/violations.tcl $(TOP_SDC)))
$(eval $(call top_stage,final,$(TOP)/stamps/eco.sha,$(TOP)/eco.odb,$(TOP_SDC)))

floorplan-top: $(TOP)/floorplan.odb
pins-top: $(TOP)/pins.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
repair-top: $(TOP)/repair.odb
route-top: $(TOP)/route_detail.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.odb


# top: layout merged with the partition's and the kit's GDS

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(TOP)/stamps/gds.sha: FORCE $(TOP)/stamps/final.sha $(PART_VIEWS_STAMP)
	$(call stamp,flow/top/gds.py $(TOP)/stamps/final.sha $(PART_VIEWS_STAMP) $(BUILD)/stamps/views.sha,$(TOOL_VERSIONS))

$(TOP)/final.gds: $(TOP)/stamps/gds.sha | $(TOP)/final.odb $(PART_VIEWS)/mqc_partition.gds
	rm -f $(TOP)/gds.log
	$(call timed,$(TOP)/gds.time,$(KLAYOUT_PYTHON) flow/top/gds.py --def $(TOP)/final.def --top brechin_mqc \
		--lef-list $(VIEWS)/lef.list --gds-list $(VIEWS)/gds.list \
		--block $(PART_VIEWS)/mqc_partition.lef $(PART_VIEWS)/mqc_partition.gds --out $@) > $(TOP)/gds.log 2>&1
	@grep "^gds:" $(TOP)/gds.log | tail -1; cat $(TOP)/gds.time
	tclsh scripts/release_views.tcl -check $@

gds-top: $(TOP)/final.gds
top: gds-top


# top: scan shift through every chain, partitions included, on both levels' final netlists

PART_NETLIST ?= $(PART)/final.v
PART_CHAINS ?= $(PART)/scan_chains.txt

scan-sim-top: $(TOP)/final.gds
	tclsh scripts/scan_shift_sim.tcl -out $(TOP)/scan_shift -top brechin_mqc \
		-netlist $(TOP)/final.v -chains $(TOP)/scan_chains.txt \
		-netlist $(PART_NETLIST) -chains $(PART_CHAINS)


# top: early sign-off on the synthesized netlist, with the partition's views

early-top: $(TOP)/synth.v $(PLACED_VIEWS)/mqc_partition_slow.lib
	$(SIGNOFF) run signoff/brechin_mqc.toml --early $< -D views=$(PLACED_VIEWS) --out $(BUILD)/signoff-early/brechin_mqc

signoff-top: $(TOP)/final.gds
	$(SIGNOFF) run signoff/brechin_mqc.toml $(SIGNOFF_FLAGS) --out $(TOP)/signoff

clean-top:
	rm -rf $(TOP)/stamps $(TOP)/*.odb $(TOP)/*.log $(TOP)/*.time $(TOP)/*.rpt $(TOP)/synth.* $(TOP)/final.* \
		$(TOP)/place.v $(TOP)/scan_chains.txt $(TOP)/scan_shift $(PLACED_VIEWS)
