# re-initialization queue of the engine, and proofs for mutants with no effect at a port

FORMAL_EXTRA := $(BUILD)/formal_extra
MUTANTS := $(FORMAL_EXTRA)/mutants
MUTATE := tclsh formal/mutate.tcl

# The engine before its unused re-initialization bits were removed, from the repository's
# history: the proof shows that those bits were never set.
REINIT_ENGINE := 812f67a^:rtl/mqc_engine.v

.PHONY: formal-extra formal-reinit formal-mutant-input-stage formal-mutant-qe formal-mutant-read-enable
.PHONY: formal-engine-streams formal-mutant-chunk-lane formal-mutant-chunk-buffer

formal-extra: formal-reinit formal-mutant-input-stage formal-mutant-qe formal-mutant-read-enable formal-engine-streams \
	formal-mutant-chunk-lane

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

# fill == lane stuck at 1 for word 13 lane 3, then for word 0 lane 0, which must fail. The miter's
# induction step has not closed (stopped after 31 minutes), so the proof is undecided and neither
# make formal nor CI runs it. formal-mutant-chunk-lane decides the same mutant on one buffer.
CHUNK_MUTANT := $(MUTANTS)/chunk_buffer
FIRST_HERE := wire       first_here = any_byte & (fill == lane) & (write_pointer == entry);

define chunk_copies
	$(MUTATE) rtl/mqc_chunk_packer.v $(CHUNK_MUTANT)/packer.v "module mqc_chunk_packer #(" "module mqc_chunk_packer_mutant #("
	$(MUTATE) $(CHUNK_MUTANT)/packer.v $(CHUNK_MUTANT)/mqc_chunk_packer_mutant.v "mqc_chunk_buffer u_buffer (" "mqc_chunk_buffer_mutant u_buffer ("
	$(MUTATE) rtl/mqc_chunk_buffer.v $(CHUNK_MUTANT)/buffer.v "module mqc_chunk_buffer (" "module mqc_chunk_buffer_mutant ("
	$(MUTATE) $(CHUNK_MUTANT)/buffer.v $(CHUNK_MUTANT)/mqc_chunk_buffer_mutant.v "$(FIRST_HERE)" \
		"wire       first_here = any_byte & (((entry == $(1)) & (lane == $(2))) | (fill == lane)) & (write_pointer == entry);"
endef

formal-mutant-chunk-buffer:
	rm -rf $(CHUNK_MUTANT)
	mkdir -p $(CHUNK_MUTANT)
	$(call chunk_copies,13,3)
	cd formal && sby -f -d ../$(CHUNK_MUTANT)/accounting mqc_chunk_packer_miter.sby accounting
	cd formal && sby -f -d ../$(CHUNK_MUTANT)/prove mqc_chunk_packer_miter.sby prove
	$(call chunk_copies,0,0)
	cd formal && sby -f -d ../$(CHUNK_MUTANT)/bad mqc_chunk_packer_miter.sby bad

# The top's functional constraints hold the partitions' scan_out pins at 0. With scan_en at 0,
# every scan_out of the signed-off partition netlist must be 0 from any state, and the same
# proof must fail once scan_out_gate_1 has its enable tied high.
SCAN_OUT_NETLIST ?= $(BUILD)/mqc_partition/signoff/layout/final.v
SCAN_OUT_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_OUT_GATE := $(FORMAL_EXTRA)/scan_out_gate
scan_out_proof = $(YOSYS) -q -l $(SCAN_OUT_GATE)/$(1).log -p "read_liberty -ignore_miss_func $(SCAN_OUT_LIBERTY); \
	read_verilog $(SCAN_OUT_NETLIST); hierarchy -top mqc_partition; $(2) flatten; opt_clean; \
	sat -ignore_unknown_cells -set scan_en 0 -prove scan_out 4'b0000 -verify" > /dev/null 2>&1

.PHONY: formal-scan-out-gate
formal-scan-out-gate:
	rm -rf $(SCAN_OUT_GATE)
	mkdir -p $(SCAN_OUT_GATE)
	test -f $(SCAN_OUT_NETLIST)
	$(call scan_out_proof,proof,)
	grep -q "SAT proof finished - no model found: SUCCESS" $(SCAN_OUT_GATE)/proof.log
	! $(call scan_out_proof,bad,cd mqc_partition; connect -port scan_out_gate_1 B 1'b1; cd;)
	grep -q "SAT proof finished - model found: FAIL" $(SCAN_OUT_GATE)/bad.log
	@echo "formal-scan-out-gate: PASS, scan_out is 0 while scan_en is 0, and the proof fails with the gate's enable tied high"
# the stream rules that the chunk buffer proof takes from the engine, then a flush copy that ends
# its stream with bytes still queued, which must fail
STREAM_CHECK := $(FORMAL_EXTRA)/stream

formal-engine-streams:
	rm -rf $(STREAM_CHECK)
	mkdir -p $(STREAM_CHECK)
	cd formal && sby -f -d ../$(STREAM_CHECK)/prove mqc_engine_stream.sby prove
	$(MUTATE) rtl/mqc_engine_flush.v $(STREAM_CHECK)/mqc_engine_flush.v \
		"assign stream_end = busy & (queue_count < 3'd3);" "assign stream_end = busy & (queue_count < 3'd5);"
	cd formal && sby -f -d ../$(STREAM_CHECK)/bad mqc_engine_stream.sby bad
	grep -q "failed assertion .*mqc_engine_stream.sv:72\." $(STREAM_CHECK)/bad/logfile.txt

# the same lane mutant on one chunk buffer against its copy, with the packer's pops and tail mask
# modeled, a cover of a sent word whose lane differs, then word 0 lane 0, which must fail.
CHUNK_LANE := $(MUTANTS)/chunk_lane

define lane_copy
	$(MUTATE) rtl/mqc_chunk_buffer.v $(CHUNK_LANE)/buffer.v "module mqc_chunk_buffer (" "module mqc_chunk_buffer_mutant ("
	$(MUTATE) $(CHUNK_LANE)/buffer.v $(CHUNK_LANE)/mqc_chunk_buffer_mutant.v "$(FIRST_HERE)" \
		"wire       first_here = any_byte & (((entry == $(1)) & (lane == $(2))) | (fill == lane)) & (write_pointer == entry);"
endef

formal-mutant-chunk-lane:
	rm -rf $(CHUNK_LANE)
	mkdir -p $(CHUNK_LANE)
	$(call lane_copy,13,3)
	cd formal && sby -f -d ../$(CHUNK_LANE)/accounting mqc_chunk_buffer_miter.sby accounting
	cd formal && sby -f -d ../$(CHUNK_LANE)/prove mqc_chunk_buffer_miter.sby prove
	cd formal && sby -f -d ../$(CHUNK_LANE)/cover mqc_chunk_buffer_miter.sby cover
	$(call lane_copy,0,0)
	cd formal && sby -f -d ../$(CHUNK_LANE)/bad mqc_chunk_buffer_miter.sby bad
	grep -q "failed assertion mqc_chunk_buffer_miter" $(CHUNK_LANE)/bad/logfile.txt

# write_qe[1] stuck at 0: no estimate that the engine writes back has bit 1 set, with banks that
# keep that bit of one word; then a table whose state 1 has bit 1 set, which must fail
QE_CHECK := $(FORMAL_EXTRA)/qe

formal-mutant-qe:
	rm -rf $(QE_CHECK)
	mkdir -p $(QE_CHECK)
	cd formal && sby -f -d ../$(QE_CHECK)/prove mqc_engine_qe.sby prove
	$(MUTATE) rtl/mqc_qe_table.v $(QE_CHECK)/mqc_qe_table.v "6'd1: entry = {16'h3401," "6'd1: entry = {16'h3403,"
	cd formal && sby -f -d ../$(QE_CHECK)/bad mqc_engine_qe.sby bad
	grep -q "failed assertion .*mqc_engine_qe.sv:40\." $(QE_CHECK)/bad/logfile.txt

# ~a_we stuck at 1 in the SRAM wrapper's read enable. The kit's model then writes as before and
# drives the written word on A_DOUT. Only the engine writes on port A with its read data connected,
# and it registers a read word only at the edge after a port-A read. A window let into the clear
# must fail.
READ_CHECK := $(FORMAL_EXTRA)/read

formal-mutant-read-enable:
	rm -rf $(READ_CHECK)
	mkdir -p $(READ_CHECK)
	cd formal && sby -f -d ../$(READ_CHECK)/prove mqc_engine_read.sby prove
	cd formal && sby -f -d ../$(READ_CHECK)/cover mqc_engine_read.sby cover
	cd formal && sby -f -d ../$(READ_CHECK)/bad mqc_engine_read.sby bad
	grep -q "failed assertion .*mqc_engine_read.sv:4[23]\." $(READ_CHECK)/bad/logfile.txt

# Partition mutant: the clearing term of free1 in engine 1. Top mutant: A_REN also high during
# port-A writes, which only the state clear makes. Under the engine's input rule, no window while
# clearing, reinit1 is the same with or without the term and every bank word register loads the
# data of a port-A read. The partition's flow control is proved to keep that rule. Each failing
# task must fail on its own assertion: the rule dropped, reinit_pending left out of the reset, the
# port without flow control.
FREE1 := $(FORMAL_EXTRA)/free1
free1_task = cd formal && sby -f -d ../$(FREE1)/$(1) mqc_engine_free1.sby $(1) > ../$(FREE1)/$(1).log 2>&1

.PHONY: formal-free1
formal-extra: formal-free1

formal-free1:
	rm -rf $(FREE1)
	mkdir -p $(FREE1)
	$(MUTATE) rtl/mqc_engine.v $(FREE1)/mqc_engine.v "reinit_pending <= 12'd0;" ""
	$(call free1_task,prove)
	grep -q "DONE (PASS, rc=0)" $(FREE1)/prove.log
	$(call free1_task,port)
	grep -q "DONE (PASS, rc=0)" $(FREE1)/port.log
	$(call free1_task,cover)
	grep -q "DONE (PASS, rc=0)" $(FREE1)/cover.log
	$(call free1_task,bad_free1)
	grep -q "failed assertion mqc_engine.*u_free1.free1_term at" $(FREE1)/bad_free1.log
	$(call free1_task,bad_bank0)
	grep -q "failed assertion mqc_engine.*u_free1.bank0_word_load at" $(FREE1)/bad_bank0.log
	$(call free1_task,bad_bank1)
	grep -q "failed assertion mqc_engine.*u_free1.bank1_word_load at" $(FREE1)/bad_bank1.log
	$(call free1_task,bad_reset)
	grep -q "failed assertion mqc_engine.*u_free1.free1_term at" $(FREE1)/bad_reset.log
	$(call free1_task,bad_port)
	grep -q "failed assertion mqc_partition.*g_engine\[1\].u_engine.u_free1.window_rule at" $(FREE1)/bad_port.log
	@echo "formal-free1: PASS, proofs decided and every failing task failed on its own assertion"

# Partition mutant: sending left out of the packer's reset. No chunk word may leave after a reset
# before the top grants a chunk, from any start state; the mutant must fail that.
SENDING_CHECK := $(MUTANTS)/sending

.PHONY: formal-mutant-sending
formal-extra: formal-mutant-sending

formal-mutant-sending:
	rm -rf $(SENDING_CHECK)
	mkdir -p $(SENDING_CHECK)
	$(MUTATE) rtl/mqc_chunk_packer.v $(SENDING_CHECK)/mqc_chunk_packer_mutant.v "            sending <= 1'b0;" ""
	cd formal && sby -f -d ../$(SENDING_CHECK)/prove mqc_chunk_packer_reset.sby prove
	cd formal && sby -f -d ../$(SENDING_CHECK)/bad mqc_chunk_packer_reset.sby bad
	grep -q "failed assertion .*mqc_chunk_packer_reset.sv:3[89]\." $(SENDING_CHECK)/bad/logfile.txt
