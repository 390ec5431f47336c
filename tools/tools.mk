# Project tools

THREADS := 8
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# synthesis: $(SYNTH) TOP OUT_DIR "SDC.." SOURCES..
SYNTH = gatesyn tools/synth.tcl

# place and route: $(PNR) SCRIPT, with the tool's own commands in hooks
export FLOW_HOOKS := tools/hooks.tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# simulator: $(SIM) SOURCES.. --top TOP
SIM = poppy sim
SIM_VERILATE = poppy verilate

# equivalence: $(EQUIV) JOB
EQUIV = eqcheck --config

# Liberty that the equivalence check reads, the same cells that synthesis and layout use
EQUIV_LIBS = $(PLATFORM_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(PLATFORM_LIB)/fakeram_256x64.lib $(PLATFORM_LIB)/fakeram_256x128.lib

# equivalence reference: $(call equiv_reference,TOP,OUT,SOURCES)
equiv_reference = gatesyn ref --threads $(THREADS) --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(2) $(3)

# Equivalence job for one netlist against the reference, both without scan outputs and with scan_en held low.
# $(call equiv_job,TOP,FOLDER); the folder holds in/ref.v, in/ref.v.boxes, in/net.v and in/stages
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(2)/job.yaml
endef
comma := ,

# netlist copy without the scan outputs, which the reference lacks
strip_scan_outputs = sed -z -e 's/\n\(\s*\)output \[15:0\] scan_out;/\n\1wire [15:0] scan_out;/' \
  -e 's/,\s*scan_out\s*)/)/' -e 's/\bscan_out,\s*//' $(1) > $(2)

# unit testbench run: $(call unit_sim,FILE_LIST,TOP,PLUSARGS)
unit_sim = $(SIM) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 2 --build-threads 2 $(3)

# own checks, pinned to four threads
CHECK_THREADS := 4
PNR_CHECK = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# check testbench run: $(call check_sim,FILE_LIST,TOP,MORE)
check_sim = $(SIM) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(3)

# the same on a netlist with the kit's cell models, their timing checks and delays off
check_gate_sim = $(call check_sim,$(1),$(2),-nospecify $(3))

# start every register of a module at 0, at 1 or at random values of seed N: $(call sim_start,zeros|ones|seedN,MODULE)
sim_start = --two-state=$(if $(filter zeros,$(1)),0,$(if $(filter ones,$(1)),1,random:$(patsubst seed%,%,$(1)))) --two-state-module $(2)
