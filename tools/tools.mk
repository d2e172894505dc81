# TOOLS
# Synthesis is gatesyn, the router laypnr, the simulator Poppy and equivalence eqcheck. The
# Makefile reaches them only through the names below.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH_SETTINGS = effort=$(SYNTH_EFFORT) threads=$(THREADS)
SYNTH_SCRIPTS := tools/synth.tcl flow/kit.tcl

# Netlist, reports, stages, units kept as modules, RTL files
define run_synthesis
env DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(5)" DESIGN_UNITS="$(4)" \
  SYNTH_SDC=$(SYNTH_SDC) SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(3) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
  $(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
endef

# LAYOUT
# Script, log; the stage's inputs and outputs come in as environment variables.
define run_layout
$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
  || { grep -E 'ERROR|Error' $(2) | tail -20; exit 1; }
endef

# The global route stands if each overflowing gcell edge is one track over the reserve and the
# router finds free tracks on all of them (its summary lines GRT-9010 and GRT-9038)
define check_global_route
python3 tools/route_summary.py $(1)
endef

# Netlist of a checkpoint for equivalence
define write_layout_netlist
env INPUT_DB=$(1) OUTPUT_NETLIST=$(2) $(PNR_TOOL) -exit -no_splash tools/write_netlist.tcl > $(2).log 2>&1
endef

# EQUIVALENCE
# The proof goes in two jobs. The first holds the synthesis netlist to the RTL, guided by the
# synthesis stages. The second holds the layout's netlist to the synthesis netlist register by
# register, which buffers, sizes and the scan swap leave paired. Both leave out the scan outputs
# that the RTL ties low, and hold scan_en low. Several clocks need control_rule off, so glitches
# and crossings are left to the other checks. eqcheck wants its inputs one folder below its own
# folder and no symbolic link on the way, and only its exit status 0 passes.
EQUIV_CLOCKS := clk_core_a clk_core_b clk_rx_a clk_rx_b clk_ring clk_scan

# Folder, synthesis netlist, stages, RTL files
define prove_synthesis
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(KIT_LIBRARIES),--lib $(lib)) \
  --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/golden.v $(4) > $(1)/ref.log 2>&1 \
  || { tail -20 $(1)/ref.log; exit 1; }
mv $(1)/in/golden.v.boxes $(1)/in/boxes.v
python3 tools/remove_ports.py $(DESIGN_TOP) scan_out $(2) $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
python3 tools/equivalence_job.py --top $(DESIGN_TOP) --kind synthesis --findings $(1)/in/ref.found \
  --clocks "$(EQUIV_CLOCKS)" --libs "$(KIT_LIBRARIES)" > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; status=$$?; \
  tail -3 equivalence.log; exit $$status
endef

# Folder, synthesis netlist, layout netlist, boxes
define prove_layout
rm -rf $(1) && mkdir -p $(1)/in
python3 tools/remove_ports.py $(DESIGN_TOP) scan_out $(2) $(1)/in/golden.v
python3 tools/remove_ports.py $(DESIGN_TOP) scan_out $(3) $(1)/in/netlist.v
cp $(4) $(1)/in/boxes.v
python3 tools/equivalence_job.py --top $(DESIGN_TOP) --kind layout \
  --clocks "$(EQUIV_CLOCKS)" --libs "$(KIT_LIBRARIES)" > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equivalence.log 2>&1; status=$$?; \
  tail -3 equivalence.log; exit $$status
endef
