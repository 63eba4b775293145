# hand-off views of both levels, from the databases that sign-off judged

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := mqc_partition brechin_mqc
HANDOFF_CORNERS := slow typ fast
HANDOFF_EXTRACTED := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/top/load.tcl flow/handoff/abstract.tcl flow/handoff/liberty.tcl flow/handoff/model_checks.tcl flow/handoff/sdc.tcl \
	scripts/release_views.tcl
HANDOFF_OPENROAD := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: handoff handoff-partition handoff-top handoff-readback

# The views are read as they stand and never rebuilt from here, so the kit's views are hashed
# directly and not through the views stamp.
HANDOFF_KIT := $(wildcard $(VIEWS)/*.list $(VIEWS)/lef/*.lef $(VIEWS)/lib/*.lib)

# the level's database, layout, netlist and extracted parasitics, as sign-off read them
handoff_inputs = $(addprefix $(BUILD)/$(1)/,final.odb final.gds final.v signoff/layout/final.v) \
	$(foreach corner,$(HANDOFF_EXTRACTED),$(BUILD)/$(1)/signoff/parasitics/$(corner).spef) \
	flow/sdc/$(1).func.sdc flow/sdc/$(1).shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/mqc_partition/views/mqc_partition_$(corner).lib)

# One session writes the abstract and one each corner's timing model. The level's folder is
# emptied first, and its GDS is copied last, so the GDS stands for a complete set.
define handoff_level
$(HANDOFF)/stamps/$(1).sha: FORCE $(2)
	$$(call stamp,$(HANDOFF_SCRIPTS) $(call handoff_inputs,$(1)) $(HANDOFF_KIT) $(2),$(TOOL_VERSIONS) $(THREADS))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/stamps/$(1).sha | $(3)
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)
	cmp $(BUILD)/$(1)/final.v $(BUILD)/$(1)/signoff/layout/final.v
	HANDOFF_LEVEL=$(1) $$(call timed,$(HANDOFF)/work/$(1)/abstract.time,$(HANDOFF_OPENROAD) \
		-log $(HANDOFF)/work/$(1)/abstract.log flow/handoff/abstract.tcl) > /dev/null
	@grep -h "^abstract:" $(HANDOFF)/work/$(1)/abstract.log; cat $(HANDOFF)/work/$(1)/abstract.time
	$$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$(corner) \
		$$(call timed,$(HANDOFF)/work/$(1)/liberty_$$(corner).time,$(HANDOFF_OPENROAD) \
		-log $(HANDOFF)/work/$(1)/liberty_$$(corner).log flow/handoff/liberty.tcl) > /dev/null; \
		cat $(HANDOFF)/work/$(1)/liberty_$$(corner).time;)
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	$$(foreach corner,$(HANDOFF_EXTRACTED),cp $(BUILD)/$(1)/signoff/parasitics/$$(corner).spef \
		$(HANDOFF)/$(1)/$(1)_$$(corner).spef;)
	$$(foreach mode,func shift,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(mode) $(HANDOFF_OPENROAD) \
		-log $(HANDOFF)/work/$(1)/sdc_$$(mode).log flow/handoff/sdc.tcl > /dev/null; \
		grep -h "^sdc:" $(HANDOFF)/work/$(1)/sdc_$$(mode).log;)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/work/$(1)/$(1).gds
	tclsh scripts/release_views.tcl -check $(HANDOFF)/$(1) $(HANDOFF)/work/$(1)/$(1).gds
	mv $(HANDOFF)/work/$(1)/$(1).gds $$@
endef

$(eval $(call handoff_level,mqc_partition))
$(eval $(call handoff_level,brechin_mqc,$(HANDOFF)/stamps/mqc_partition.sha,$(HANDOFF)/mqc_partition/mqc_partition.gds))

handoff-partition: $(HANDOFF)/mqc_partition/mqc_partition.gds
handoff-top: $(HANDOFF)/brechin_mqc/brechin_mqc.gds

# The manifest and the release check run on every call, so a view changed or added by hand
# is caught too.
handoff: handoff-partition handoff-top
	tclsh flow/handoff/manifest.tcl $(HANDOFF) $(HANDOFF_LEVELS)
	@head -4 $(HANDOFF)/manifest.csv
	tclsh scripts/release_views.tcl -check $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) manifest.csv)

# the top's abstract and slow model in a wrapper, and its netlist linked with the partition's views
handoff-readback: handoff
	mkdir -p $(BUILD)/handoff_check
	$(call timed,$(BUILD)/handoff_check/readback.time,tclsh scripts/handoff_readback.tcl \
		-handoff $(HANDOFF) -out $(BUILD)/handoff_check/readback)
	@cat $(BUILD)/handoff_check/readback.time
