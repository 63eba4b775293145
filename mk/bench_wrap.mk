# epoch wrap: states changed in an engine's region r must read as initial in its region r + 512

.PHONY: bench-wrap bench-wrap-bad

BENCH_WRAP := $(BUILD)/bench_wrap
BENCH_WRAP_TB := tb/mqc_reference_pkg.sv tests/brechin_mqc_wrap_tb.sv
BENCH_WRAP_SECONDS := 60
VERILATOR_WRAP := $(subst --top-module brechin_mqc_tb,--top-module brechin_mqc_wrap_tb,$(VERILATOR_BENCH))

# Build in $(1) from the design files $(2).
define bench_wrap_build
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR_WRAP) --Mdir $(1)/obj -Itb tb/mqc_kit_cells.sv $(BENCH_SRAM) $(2) $(BENCH_WRAP_TB) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
endef

# The bench reads +seed and ignores +test, so the seed script runs it at seeds 1 to 8 and from
# all ones and random start values.
bench-wrap:
	$(call bench_wrap_build,$(BENCH_WRAP)/build,$(BENCH_RTL))
	scripts/bench_seeds.sh $@ $(BENCH_WRAP)/build/obj/bench $(BENCH_WRAP)/runs $(BENCH_SEEDS_JOBS) \
		$(BENCH_WRAP_SECONDS) wrap

# Bank 0's due pair marked settled whenever bank 0 re-initializes any address, so its odd address
# is left with an old epoch. Every run must fail on a check region's own verdict.
BENCH_WRAP_BAD := $(BENCH_WRAP)/bad
bench-wrap-bad:
	rm -rf $(BENCH_WRAP_BAD)
	mkdir -p $(BENCH_WRAP_BAD)/rtl
	$(MUTATE) rtl/mqc_engine.v $(BENCH_WRAP_BAD)/rtl/mqc_engine.v \
		"{2{reinit0}} & reinit_choice0[1:0]};" "{2{reinit0}} | reinit_choice0[1:0]};"
	$(call bench_wrap_build,$(BENCH_WRAP_BAD)/build,$(patsubst rtl/mqc_engine.v,$(BENCH_WRAP_BAD)/rtl/mqc_engine.v,$(BENCH_RTL)))
	@if scripts/bench_seeds.sh reinit-pair $(BENCH_WRAP_BAD)/build/obj/bench $(BENCH_WRAP_BAD)/runs $(BENCH_SEEDS_JOBS) \
		$(BENCH_WRAP_SECONDS) wrap > $(BENCH_WRAP_BAD)/result.txt; then \
		cat $(BENCH_WRAP_BAD)/result.txt; echo "$@: FAIL, the bench passed the faulty copy"; exit 1; fi
	@cat $(BENCH_WRAP_BAD)/result.txt
	@runs=0; for log in $(BENCH_WRAP_BAD)/runs/*.log; do \
		runs=$$((runs + 1)); \
		grep -q "^BENCH FAIL: mask [1-8]: check region .* differs from its coding from initial states" $$log \
			|| { echo "$@: FAIL, $$log has no check region's verdict"; exit 1; }; \
	done; \
	[ $$runs -eq 12 ] || { echo "$@: FAIL, $$runs runs, expected 12"; exit 1; }; \
	echo "$@: PASS, every run fails on a check region coded from an aliased state"
