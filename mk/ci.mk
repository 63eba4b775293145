# model, formal proof and continuous integration

.PHONY: model formal ci bench-top bench-partition

model:
	$(PYTHON) model/mqc_model.py selftest

# the write-back bound of the engine, proved and covered
formal:
	rm -rf $(BUILD)/formal
	mkdir -p $(BUILD)/formal
	cd formal && sby -f -d ../$(BUILD)/formal/prove mqc_engine_bound.sby prove
	cd formal && sby -f -d ../$(BUILD)/formal/cover mqc_engine_bound.sby cover
	$(MAKE) --no-print-directory formal-extra

bench-top:
	$(SIGNOFF) run signoff/brechin_mqc.toml --only $(CI_CHECKS) --out $(BUILD)/ci/brechin_mqc

bench-partition:
	$(SIGNOFF) run signoff/mqc_partition.toml --only lock,design --out $(BUILD)/ci/mqc_partition

CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := model formal state-loop bench-top bench-partition ci-partition early-top

# every step runs; the summary line counts them
define run_steps
	@passed=0; failed=0; failed_steps=""; \
	for step in $(1); do \
		echo "==== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; fi; \
	done; \
	[ -z "$$failed_steps" ] || echo "failed steps:$$failed_steps"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

ci:
	$(call run_steps,$(CI_STEPS))

# every level from a clean checkout to GDS, the sign-off command at each level, then the
# project's own checks
SIGNOFF_STEPS := signoff-partition-beside-top signoff-top state-loop flat-timing scan-sim-partition scan-sim-top reset-xcheck tm2-spacing antenna-strict utilization formal model

# The partition's sign-off runs beside the top's flow, which needs only the partition's views.
.PHONY: signoff signoff-partition-beside-top
signoff-partition-beside-top:
	$(MAKE) --no-print-directory -k -j2 signoff-partition gds-top

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))
