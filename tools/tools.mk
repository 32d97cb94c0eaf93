# synthesis: gatesyn, by a Tcl script that reads its settings from the environment
# the 100 MHz grade is synthesized at high effort for speed: at 10.0 ns the default build meets the clock by 0.02 ns in
# gatesyn's estimate (FLOW-040), and this one comes to 9.12 ns, for 5% more cells
SPEED_SYNTHESIS := -effort high -goal speed
define synthesize
	SYNTH_OPTIONS='$(SYNTH_OPTIONS)' SYNTH_TOP='$(TOP)' SYNTH_SOURCES='$(RTL)' SYNTH_PARAMETERS='$(PARAMETERS)' SYNTH_SDC='$(FUNC_SDC)' \
	SYNTH_OUT='$(1)' SYNTH_STAGES='$(2)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' THREADS='$(THREADS)' \
	SLOW_LIB='$(SLOW_LIB)' MACRO_LIBS='$(MACRO_LIBS)' TECH_LEF='$(TECH_LEF)' CELL_LEF='$(CELL_LEF)' \
	MACRO_LEFS='$(MACRO_LEFS)' gatesyn --run-record $(1).record.json tools/synth.tcl > $(1).log 2>&1 \
	|| { tail -40 $(1).log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1).log || true
endef

# layout: laypnr, on OpenROAD scripts; $(1) is the script, $(2) the log
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
define layout
	$(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# pictures: OpenROAD itself, since laypnr draws none; $(1) is the script, $(2) the log
define picture
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }
endef

# extraction for the flow's last timing report: OpenROAD's OpenRCX, since laypnr's own extraction read setup 0.19 ns
# below the sign-off's on revision B's layout (run record r43); $(1) the DEF, $(2) max or min rules, $(3) the SPEF
define extract
	EXTRACT_DEF=$(1) EXTRACT_RULES=$(2) EXTRACT_OUT=$(3) openroad -no_init -no_splash -threads $(THREADS) -exit \
	    flow/lib/extract.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# simulation: poppy, $(1) a file list, $(2) the bench top, $(3) the seed
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3)
endef

# equivalence: eqcheck, of the netlist $(1) against the RTL, in folder $(2)
# the RTL's reference lacks the scan outputs, which the netlist drives from the chains, and scan_en is held low
# an x of the RTL (a read past the end of an array, say) may take any value where the findings name one
define prove_equal
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(TOP) $(PARAMETERS:%=-G %) --lib $(SLOW_LIB) $(MACRO_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	tclsh flow/lib/drop_ports.tcl $(1) $(2)/in/net.v scan_out
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(TOP)" \
	    "verilog_design2_top: $(TOP)" \
	    "liberty_files: ['$(SLOW_LIB)', $(subst $(space),$(comma) ,$(patsubst %,'%',$(realpath $(MACRO_LIBS))))]" \
	    "mode: replace" \
	    "golden_x: $$(grep -q '^x ' $(2)/in/ref.findings && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: [clk_core, clk_reg]" \
	    "reset: {rst_core_n: 0, rst_reg_n: 0}" \
	    "reset_cycles: 4" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']" \
	    "budget_wall_s: 1800" \
	    "threads: $(THREADS)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
endef

# netlist simulation: poppy, in four states from unknown, with the kit's functional cell and SRAM models
# $(1) is the file list, $(2) the bench top, $(3) the log, $(4) plusargs; a run passes on exit 0
NETLIST_SIM = poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --seed 1
define simulate_netlist
	$(NETLIST_SIM) -f $(1) --top $(2) $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
