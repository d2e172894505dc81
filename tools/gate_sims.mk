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
