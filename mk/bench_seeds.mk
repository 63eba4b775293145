# every bench test at eight bench seeds and from ones and random start values, on the RTL

.PHONY: bench-seeds bench-seeds-bad

BENCH_SEEDS := $(BUILD)/bench_seeds
BENCH_TESTS := $(patsubst +test=%,%,$(call json_list,design.json,["bench"]["plusargs"]))
BENCH_SEEDS_JOBS ?= 8
BENCH_SEEDS_SECONDS := 300

# Build the bench in $(1) from the bench files $(2) and the design files $(3).
define bench_seeds_build
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR_BENCH) --Mdir $(1)/obj -Itb tb/mqc_kit_cells.sv $(BENCH_SRAM) $(3) $(2) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
endef

bench-seeds:
	$(call bench_seeds_build,$(BENCH_SEEDS)/build,$(BENCH_TB),$(BENCH_RTL))
	scripts/bench_seeds.sh $@ $(BENCH_SEEDS)/build/obj/bench $(BENCH_SEEDS)/runs $(BENCH_SEEDS_JOBS) \
		$(BENCH_SEEDS_SECONDS) $(BENCH_TESTS)

# The order test with release 1.0's precondition on a copy of the bench fails at some bench
# seeds, and the check must see that.
BENCH_SEEDS_BAD := $(BENCH_SEEDS)/bad
bench-seeds-bad:
	rm -rf $(BENCH_SEEDS_BAD)
	mkdir -p $(BENCH_SEEDS_BAD)
	cp -r tb $(BENCH_SEEDS_BAD)/tb
	patch -s -p1 -d $(BENCH_SEEDS_BAD) < tests/cases/bench_seeds_order_precondition.patch
	$(call bench_seeds_build,$(BENCH_SEEDS_BAD)/build,$(addprefix $(BENCH_SEEDS_BAD)/,$(BENCH_TB)),$(BENCH_RTL))
	@if scripts/bench_seeds.sh old-precondition $(BENCH_SEEDS_BAD)/build/obj/bench $(BENCH_SEEDS_BAD)/runs $(BENCH_SEEDS_JOBS) \
		$(BENCH_SEEDS_SECONDS) order > $(BENCH_SEEDS_BAD)/result.txt; then \
		cat $(BENCH_SEEDS_BAD)/result.txt; echo "$@: FAIL, the check passed the old precondition"; exit 1; fi
	@grep -E ": FAIL" $(BENCH_SEEDS_BAD)/result.txt
	@grep -q "^test=order,seed=[0-9]: FAIL (BENCH FAIL: .*order: " $(BENCH_SEEDS_BAD)/result.txt \
		|| { echo "$@: FAIL, no order run failed on its own check"; exit 1; }
	@echo "$@: PASS, the check rejects the order test's old precondition"
