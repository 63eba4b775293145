# standard cells of each level and of the whole block, by kind, after synthesis and in the
# final layout; the block holds four partitions and the top

COUNTS := $(BUILD)/cell_counts
COUNT_KINDS := logic,flip_flops,clock_gates,lockup_latches,ties,flow_buffers,clock_tree,hold,diodes,fill

.PHONY: cell-counts
cell-counts:
	@mkdir -p $(COUNTS)
	@status=0; \
	for row in "mqc_partition synthesized $(PART)/synth.v" "mqc_partition final $(PART)/final.odb" \
		"brechin_mqc synthesized $(BUILD)/brechin_mqc/synth.v" "brechin_mqc final $(BUILD)/brechin_mqc/final.odb"; do \
		set -- $$row; \
		COUNT_LEVEL=$$1 COUNT_INPUT=$$3 COUNT_LEF=$(PART)/views/mqc_partition.lef COUNT_ROW=$(COUNTS)/$$1_$$2.csv \
			$(OPENROAD) -no_init -no_splash -threads 1 -exit -log $(COUNTS)/$$1_$$2.log scripts/cell_counts.tcl > /dev/null \
			|| { tail -3 $(COUNTS)/$$1_$$2.log; status=1; }; \
		grep -h "^cell_counts:" $(COUNTS)/$$1_$$2.log || status=1; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	{ echo "level,stage,$(COUNT_KINDS),placed,placed_area_um2"; \
	  cat $(COUNTS)/mqc_partition_synthesized.csv $(COUNTS)/mqc_partition_final.csv \
	      $(COUNTS)/brechin_mqc_synthesized.csv $(COUNTS)/brechin_mqc_final.csv; } > $(COUNTS)/levels.csv; \
	for stage in synthesized final; do \
		awk -F, -v stage=$$stage '$$2 == stage { copies = ($$1 == "mqc_partition") ? 4 : 1; \
			for (i = 3; i <= NF; i++) sum[i] += copies * $$i; n = NF } \
			END { line = "block," stage; for (i = 3; i <= n; i++) line = line "," sum[i]; print line }' \
			$(COUNTS)/levels.csv >> $(COUNTS)/levels.csv; \
	done; \
	column -s, -t $(COUNTS)/levels.csv

# clock insertion delay and skew at the top's port registers on the final layout, each corner
.PHONY: port-clock
port-clock:
	@mkdir -p $(BUILD)/port_clock
	@status=0; for corner in slow typ fast; do \
		PORT_CLOCK_CORNER=$$corner PORT_CLOCK_OUT=$(BUILD)/port_clock/$$corner.txt \
			sta -no_init -threads 1 -exit scripts/port_clock.tcl > $(BUILD)/port_clock/$$corner.log 2>&1 \
			|| { tail -3 $(BUILD)/port_clock/$$corner.log; status=1; }; \
		cat $(BUILD)/port_clock/$$corner.txt 2>/dev/null || status=1; \
	done; exit $$status
