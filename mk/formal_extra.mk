# re-initialization queue of the engine, and proofs for mutants with no effect at a port

FORMAL_EXTRA := $(BUILD)/formal_extra
MUTANTS := $(FORMAL_EXTRA)/mutants
MUTATE := tclsh formal/mutate.tcl

# The engine before its unused re-initialization bits were removed, from the repository's
# history: the proof shows that those bits were never set.
REINIT_ENGINE := 812f67a^:rtl/mqc_engine.v

.PHONY: formal-extra formal-reinit formal-mutant-input-stage

formal-extra: formal-reinit formal-mutant-input-stage

# prove_first_pixel drops the template geometry and is expected to fail
formal-reinit:
	rm -rf $(FORMAL_EXTRA)/reinit
	mkdir -p $(FORMAL_EXTRA)/reinit
	git show $(REINIT_ENGINE) > $(FORMAL_EXTRA)/reinit/mqc_engine.v
	grep -q "reinit_pending\[10\]" $(FORMAL_EXTRA)/reinit/mqc_engine.v
	cd formal && sby -f -d ../$(FORMAL_EXTRA)/reinit/prove mqc_engine_reinit.sby prove
	cd formal && sby -f -d ../$(FORMAL_EXTRA)/reinit/prove_slack mqc_engine_reinit.sby prove_slack
	cd formal && sby -f -d ../$(FORMAL_EXTRA)/reinit/prove_first_pixel mqc_engine_reinit.sby prove_first_pixel
	cd formal && sby -f -d ../$(FORMAL_EXTRA)/reinit/cover mqc_engine_reinit.sby cover

# colors_ok with bit 0 of the color count stuck at 0 in the compare with 9, then a compare
# with 8 that must fail
formal-mutant-input-stage:
	rm -rf $(MUTANTS)/input_stage
	mkdir -p $(MUTANTS)/input_stage
	$(MUTATE) rtl/mqc_input_stage.v $(MUTANTS)/input_stage/mqc_input_stage.v \
		"(header_colors <= 4'd9)" "({header_colors[3:1], 1'b0} <= 4'd9)"
	eqy -j 4 -f -d $(MUTANTS)/input_stage/proof formal/mqc_input_stage_mutant.eqy
	$(MUTATE) rtl/mqc_input_stage.v $(MUTANTS)/input_stage/mqc_input_stage.v \
		"(header_colors <= 4'd9)" "(header_colors <= 4'd8)"
	! eqy -j 4 -f -d $(MUTANTS)/input_stage/bad formal/mqc_input_stage_mutant.eqy > $(MUTANTS)/input_stage/bad.log 2>&1
	grep -q "Failed to prove equivalence of partition mqc_input_stage.colors_ok" $(MUTANTS)/input_stage/bad.log
