# standard cells of each level and of the whole block, by kind, with their area, after synthesis
# and in the final layout; the block holds four partitions and the top
# COUNT_BUILD names the build folder whose files are read (another run's, for example), and the
# results are written under this checkout's build folder.

COUNT_BUILD ?= $(BUILD)
COUNTS := $(BUILD)/cell_counts

.PHONY: cell-counts
cell-counts:
	@mkdir -p $(COUNTS)
	@rm -f $(COUNTS)/levels.*
	@status=0; \
	for row in "mqc_partition synthesized $(COUNT_BUILD)/mqc_partition/synth.v" \
		"mqc_partition final $(COUNT_BUILD)/mqc_partition/final.odb" \
		"brechin_mqc synthesized $(COUNT_BUILD)/brechin_mqc/synth.v" \
		"brechin_mqc final $(COUNT_BUILD)/brechin_mqc/final.odb"; do \
		set -- $$row; \
		rm -f $(COUNTS)/$$1_$$2.csv; \
		COUNT_LEVEL=$$1 COUNT_INPUT=$$3 COUNT_VIEWS=$(COUNT_BUILD)/views \
		COUNT_LEF=$(COUNT_BUILD)/mqc_partition/views/mqc_partition.lef COUNT_ROW=$(COUNTS)/$$1_$$2.csv \
			$(OPENROAD) -no_init -no_splash -threads 1 -exit -log $(COUNTS)/$$1_$$2.log scripts/cell_counts.tcl > /dev/null \
			|| { tail -3 $(COUNTS)/$$1_$$2.log; echo "cell-counts: no count of $$1 $$2 from $$3"; status=1; }; \
		grep -h "^cell_counts:" $(COUNTS)/$$1_$$2.log || status=1; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	tclsh scripts/cell_table.tcl $(COUNTS)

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

# hold cells of each level by the path that they delay, and flow buffers by the repair that
# inserted them, on the final layout
.PHONY: hold-cells
hold-cells:
	@mkdir -p $(BUILD)/hold_cells
	@status=0; for level in mqc_partition brechin_mqc; do \
		rm -f $(BUILD)/hold_cells/$$level.txt; \
		HOLD_LEVEL=$$level HOLD_BUILD=$(COUNT_BUILD) HOLD_OUT=$(BUILD)/hold_cells/$$level.txt \
			$(OPENROAD) -no_init -no_splash -threads 1 -exit -log $(BUILD)/hold_cells/$$level.log \
			scripts/hold_cells.tcl > /dev/null \
			|| { tail -3 $(BUILD)/hold_cells/$$level.log; echo "hold-cells: no table of $$level"; status=1; }; \
		cat $(BUILD)/hold_cells/$$level.txt 2>/dev/null || status=1; \
		echo; \
	done; exit $$status

# signal nets with wires over each of the top's SRAMs, by layer, on the final layout
.PHONY: sram-crossings
sram-crossings:
	$(OPENROAD) -python -exit scripts/sram_crossings.py $(COUNT_BUILD)/brechin_mqc/final.odb 2>&1 | grep "^sram_crossings:"

# setup endpoints of each final layout in func mode at the slow corner, every margin in, sorted by
# the class of path that ends there, on sign-off's parasitics and standard-cell views
CLASS_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: path-classes
path-classes:
	@mkdir -p $(BUILD)/path_classes
	@status=0; for level in mqc_partition brechin_mqc; do \
		rm -f $(BUILD)/path_classes/$$level.tsv; \
		CLASS_LEVEL=$$level CLASS_BUILD=$(COUNT_BUILD) CLASS_LIBERTY="$(CLASS_LIBERTY)" \
		CLASS_SPEF=$(COUNT_BUILD)/$$level/signoff/parasitics/slow_1p08V_125C.spef \
		CLASS_SDC=flow/sdc/$$level.func.sdc CLASS_OUT=$(BUILD)/path_classes/$$level.tsv \
			$(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(BUILD)/path_classes/$$level.log \
			scripts/path_classes.tcl > /dev/null \
			|| { tail -3 $(BUILD)/path_classes/$$level.log; echo "path-classes: no table of $$level"; status=1; }; \
		cat $(BUILD)/path_classes/$$level.tsv 2>/dev/null || status=1; \
		echo; \
	done; exit $$status
