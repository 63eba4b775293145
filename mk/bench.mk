# state loop of the sustained workload, measured by the project's own bench build

.PHONY: state-loop state-loop-late state-loop-netlist state-loop-check-cases

BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
PDK_ROOT ?= /opt/pdk
THREADS ?= 4

json_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')

BENCH_RTL := $(call json_list,design.json,["files"])
BENCH_TB := $(call json_list,design.json,["bench"]["files"])
PARTITION_RTL := $(call json_list,designs/mqc_partition.json,["files"])
BENCH_SRAM := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
STATE_LOOP_BIND := tb/mqc_state_loop_bind.sv
STATE_LOOP_ARGS := +verilator+seed+1 +verilator+quiet +test=workload +state_loop +period_ns=8.0
STATE_LOOP_SECONDS := 120
STATE_LOOP := $(BUILD)/state_loop
STATE_LOOP_NETLIST ?= $(BUILD)/brechin_mqc/signoff/layout/final.v $(BUILD)/mqc_partition/signoff/layout/final.v
STATE_LOOP_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# the same build options as the sign-off bench
VERILATOR_BENCH := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --top-module brechin_mqc_tb -o bench -j $(THREADS) \
	--output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Build in $(1) from the design files $(2) and run the workload with the monitor into $(1)/run.log.
define state_loop_run
	rm -rf $(1)
	mkdir -p $(1)
	$(VERILATOR_BENCH) --Mdir $(1)/obj -Itb tb/mqc_kit_cells.sv $(BENCH_SRAM) $(2) $(BENCH_TB) \
		$(STATE_LOOP_BIND) > $(1)/build.log 2>&1
	timeout $(STATE_LOOP_SECONDS) $(1)/obj/bench $(STATE_LOOP_ARGS) > $(1)/run.log 2>&1; \
		echo "exit $$?" > $(1)/run.exit
endef

STATE_LOOP_LIMIT := 5
state_loop_check = scripts/state_loop_check.sh $@ $(1)/run.log $(1)/run.exit $(STATE_LOOP_LIMIT)

state-loop: state-loop-check-cases
	$(call state_loop_run,$(STATE_LOOP)/rtl,$(BENCH_RTL))
	$(call state_loop_check,$(STATE_LOOP)/rtl)

# The check must reject a count over the limit, a missing figure and one it cannot read.
state-loop-check-cases:
	@for case in over none garbled; do \
		test -f tests/cases/state_loop_check/$$case.out || { echo "$@: FAIL, no case $$case"; exit 1; }; \
		if scripts/state_loop_check.sh $$case tests/cases/state_loop_check/$$case.out \
			tests/cases/state_loop_check/$$case.exit $(STATE_LOOP_LIMIT) > /dev/null; then \
			echo "$@: FAIL, the check passed tests/cases/state_loop_check/$$case"; exit 1; fi; \
	done; \
	echo "$@: PASS, the check rejects every case"

# The signed-off layout's netlists of the top and the partition. The probes bind to the
# partition's ports and the SRAM macros, which both netlists keep. Cell models come from the
# kit's Liberty, apart from the two cells of tb/mqc_kit_cells.sv.
state-loop-netlist:
	rm -rf $(STATE_LOOP)/netlist
	mkdir -p $(STATE_LOOP)/netlist
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(STATE_LOOP_LIBERTY); delete sg13g2_dfrbpq_1; \
		write_verilog -noattr $(STATE_LOOP)/netlist/cells.v"
	$(call state_loop_run,$(STATE_LOOP)/netlist/run,$(STATE_LOOP)/netlist/cells.v $(STATE_LOOP_NETLIST))
	$(call state_loop_check,$(STATE_LOOP)/netlist/run)

# The same run on a copy of the RTL whose write-back is one edge late must fail in the monitor.
state-loop-late:
	rm -rf $(STATE_LOOP)/late
	mkdir -p $(STATE_LOOP)/late
	cp -r rtl $(STATE_LOOP)/late/rtl
	patch -s -p1 -d $(STATE_LOOP)/late < tests/cases/state_loop_late.patch
	$(call state_loop_run,$(STATE_LOOP)/late/run,$(patsubst rtl/%,$(STATE_LOOP)/late/rtl/%,$(BENCH_RTL)))
	@log=$(STATE_LOOP)/late/run/run.log; \
	last=$$(grep -v "^- " $$log | tail -n 1); \
	cat $(STATE_LOOP)/late/run/run.exit; \
	echo "$$last"; \
	if grep -q "^exit 124" $(STATE_LOOP)/late/run/run.exit; then echo "$@: FAIL, the run timed out"; exit 1; fi; \
	if ! grep -m 1 "^BENCH FAIL: .*state loop: " $$log; then echo "$@: FAIL, no failure from the state-loop monitor"; exit 1; fi; \
	case "$$last" in "BENCH FAIL: "*) ;; *) echo "$@: FAIL, the last line is not BENCH FAIL"; exit 1;; esac; \
	echo "$@: PASS, the monitor rejects a write-back one edge late"
