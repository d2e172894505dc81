# GATE-LEVEL SIMULATION
# Poppy runs a layout netlist in four states from X, with the kit's cell models, the macro
# models and no timing (-nospecify). The simulator reaches the Makefile only through the
# recipe below.
GATE_SIM := poppy
GATE_SIM_THREADS ?= 4
GATE_SIM_SECONDS ?= 600

# Folder from the preparation, testbench top, testbench files, plusargs, run name.
# The run's exit status goes to NAME.status beside its log, for the log check to judge, so
# that both runs of a target finish before it fails. A time-out gives status 124.
define run_gate_sim
start=$$(date +%s); \
timeout -k 10 $(GATE_SIM_SECONDS) $(GATE_SIM) sim -f $(1)/design.f $(3) +incdir+$(1) --top $(2) \
  -nospecify --threads $(GATE_SIM_THREADS) $(4) > $(1)/$(5).log 2>&1; status=$$?; \
echo $$status > $(1)/$(5).status; \
echo "$(5): status $$status after $$(( $$(date +%s) - start )) s"
endef

# TIMED SIMULATION
# The same run with the delays of an SDF annotated below the testbench's dut instance. Timing
# checks only report, into NAME.checks, and never turn a flop unknown, so a synchronizer's first
# stage takes the old or the new value and is never metastable. timed_sim_log.py then splits
# the log into the testbench's lines (NAME.bench.log), the annotation summary
# (NAME.annotation) and the violations (NAME.violations) for the project's own check.
TIMED_SIM_SECONDS ?= 1500

# Folder, testbench top, testbench files, plusargs, run name, SDF, SDF value (min, typ or max)
define run_timed_sim
start=$$(date +%s); \
timeout -k 10 $(TIMED_SIM_SECONDS) $(GATE_SIM) sim -f $(1)/design.f $(3) +incdir+$(1) --top $(2) \
  --threads $(GATE_SIM_THREADS) -sdf $(7):$(2).dut=$(6) -tchk_report $(1)/$(5).checks \
  $(4) > $(1)/$(5).log 2>&1; status=$$?; \
echo $$status > $(1)/$(5).status; \
echo "$(5): status $$status after $$(( $$(date +%s) - start )) s"; \
python3 tools/timed_sim_log.py $(1) $(5)
endef
