# SYNTHESIS
# $(1) level, $(2) top module, $(3) RTL files, $(4) SDC, $(5) black boxes, $(6) box Liberty
synthesize = SYNTH_TOP='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_BOXES='$(5)' \
	SYNTH_MACRO_LIBS='$(6)' SYNTH_OUT=$(BUILD)/$(1) SYNTH_THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/logs/synth.log; false; }

# Reference of the RTL for the equivalence checker, with the scan outputs
# taken off: the RTL ties them low and the layout stitches them.
# $(1) output file, $(2) top, $(3) RTL files, $(4) black boxes, $(5) Liberty
equiv_reference = gatesyn ref --top $(2) $(foreach box,$(4),--blackbox $(box)) $(foreach lib,$(5),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) --findings $(1).findings -o $(1) $(3)

# ROUTER
# One stage script in one session. $(1) level, $(2) stage script, $(3) log
router = ROUTER_HOOKS=tools/router_hooks.tcl laypnr -no_splash -threads $(THREADS) -log $(3) -exit $(2) > /dev/null \
	|| { grep -E '^\[ERROR|^Error' $(3) | tail -20; false; }

# EQUIVALENCE
# $(1) folder of the job, which must be a real path, with its inputs in in/.
# $(2) top, $(3) clocks, $(4) Liberty files, $(5) reset port and level
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(3))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "reset: {$(5)}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1
endef

# SIMULATION
# $(1) files, $(2) bench top, $(3) plusargs
simulate = poppy sim --threads $(THREADS) --timescale 1ns/1ps --cache $(BUILD)/bench --top $(2) $(1) $(3)

# Reset X check: four-state, registers from X, cell timing off.
SIMULATE_XCHECK = poppy sim --threads $(THREADS) --timescale 1ns/1ps -nospecify --seed 1

space := $(empty) $(empty)
comma := ,

# NETLIST CHANGES
# Every compare point where the released netlist and a changed one differ,
# registers paired by name
# (synthesis keeps their names) and one sweep over every point. In mode
# settled the checker stopped at the first difference that reached a RAM
# pin and left points undecided, 1,477 on one run of release 1.1's pair and
# 0 on another, and 31,482 on release 1.2's, among them the two ID bits of
# reg_rdata. The sweep decides every point and ends with exit 2: points-left
# where registers differ, unmatched-registers where new registers have no
# partner (their readers are listed as not compared in full). Equal netlists
# are an error. $(1) folder of the job, a real path, with the inputs in in/;
# $(2) top; $(3) Liberty files
define netlist_changes
	{ echo "input_paths: ['in/released.v', 'in/changed.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(abspath $(lib))'))]"; \
	  echo "registers: paired"; \
	  echo "search: points"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: changes.json"; \
	  echo "log_file: changes.log"; \
	} > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -12 run.log; [ $$status -eq 2 ] && grep -q -E 'INCONCLUSIVE \(exit 2\): (points-left|unmatched-registers) ' run.log
endef
