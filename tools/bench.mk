# top-level testbench in the four-state simulator (poppy), every run of design.json's bench
# use: make -f tools/bench.mk bench-four-state, or include it beside tools/tools.mk
PDK_ROOT ?= /opt/pdk
BENCH_FOUR_STATE := build/bench_four_state
BENCH_PERIOD_NS ?= 12
BENCH_SEED ?= 1
CELL_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# the kit's cell and macro models are library files, so only the cells that the RTL uses are elaborated
$(BENCH_FOUR_STATE)/bench.f: design.json
	@mkdir -p $(dir $@)
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	print("\n".join(["+incdir+" + i for i in d["inc"] + b["inc"]] + \
	["-v $(CELL_VERILOG)/primitives.v", "-v $(CELL_VERILOG)/sky130_fd_sc_hd.v", \
	"-v $(SRAM_VERILOG)/sky130_sram_1kbyte_1rw1r_32x256_8.v", "-v $(SRAM_VERILOG)/sky130_sram_2kbyte_1rw1r_32x512_8.v"] + \
	d["files"] + b["files"]))' > $@
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(dir $@)plusargs.txt

# a run passes when poppy exits 0 and its log has BENCH PASS and no BENCH FAIL
.PHONY: bench-four-state
bench-four-state: $(BENCH_FOUR_STATE)/bench.f
	@status=0; while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_FOUR_STATE)/$$name.log; \
	  poppy sim -f $< -DFUNCTIONAL -DUNIT_DELAY= --top abiu_pca_tb --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name"; else echo "FAIL $$name (exit $$rc, $$log)"; status=1; fi; \
	done < $(BENCH_FOUR_STATE)/plusargs.txt; exit $$status
