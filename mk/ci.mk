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
	$(MAKE) --no-print-directory -j3 -Otarget formal-extra

bench-top:
	$(SIGNOFF) run signoff/brechin_mqc.toml --only $(CI_CHECKS) --out $(BUILD)/ci/brechin_mqc

bench-partition:
	$(SIGNOFF) run signoff/mqc_partition.toml --only lock,design --out $(BUILD)/ci/mqc_partition

CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := model formal bench-seeds-bad bench-seeds bench-wrap-bad bench-wrap state-loop bench-top bench-partition ci-partition early-top

# every step runs; the summary line counts them
define run_steps
	@passed=0; failed=0; failed_steps=""; \
	for step in $(1); do \
		echo "==== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
		else failed=$$((failed + 1)); failed_steps="$$failed_steps $$step"; result=failed; fi; \
		echo "==== $$step $$result, $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failed_steps" ] || echo "failed steps:$$failed_steps"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

ci:
	$(call run_steps,$(CI_STEPS))

# every level from a clean checkout to GDS, the sign-off command at each level, then the
# project's own checks
SIGNOFF_STEPS := bench-seeds-bad bench-seeds bench-wrap-bad bench-wrap signoff-partition-beside-top signoff-top state-loop state-loop-netlist formal-scan-out-gate flat-timing model-timing scan-sim-partition scan-sim-top reset-xcheck tm2-spacing antenna-strict utilization check-ties check-ties-bad check-diodes check-diodes-bad port-domains port-domains-bad formal model

# The partition's sign-off runs beside the top's flow, which needs only the partition's views.
.PHONY: signoff signoff-partition-beside-top
signoff-partition-beside-top:
	$(MAKE) --no-print-directory -k -j2 signoff-partition gds-top

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# release bars at both levels, after make signoff and make handoff-readback
.PHONY: release
release:
	@status=0; \
	for level in mqc_partition brechin_mqc; do \
		$(SIGNOFF) run signoff/$$level.toml --release --out $(BUILD)/release/$$level || status=1; \
	done; \
	exit $$status
