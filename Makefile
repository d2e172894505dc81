include tools/tools.mk
include tools/gate_sims.mk

DESIGN_TOP := pdcch
THREADS ?= 8
SIGNOFF_CORES ?= 12
SIGNOFF_ROUTED_CORES ?= 7
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
RTL_FILES := $(sort $(wildcard rtl/*.sv))
UNITS := sym_ingress symbol_buffer dmrs_estimator llr_buffer cand_sequencer polar_decoder verdict_unit ring_node
SYNTH_SDC := constraints/func_a.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
KIT_LIBRARIES := $(shell echo 'source flow/kit.tcl; puts [kit_libraries SS]' | tclsh)

# LAYOUTS
# Two layouts are built and signed off: release 1.0's (build/route, signoff/pdcch.toml) and ECO 1
# on it (build/eco, signoff/pdcch_eco1.toml), which releases 1.1 and later ship. Reports, views,
# gate-level simulations and sign-off read the layout that LAYOUT names: eco1 by default, or 1.0.
# Make expands a rule's prerequisites as it reads the rule, so the files that these variables
# name are defined here, before the first rule that lists them.
LAYOUT ?= eco1
ROUTE_DIR := build/route
HANDOFF_DIR := build/handoff
GDS_DIR := build/gds
ROUTED_DEF := $(ROUTE_DIR)/$(DESIGN_TOP).def
GDS := $(GDS_DIR)/$(DESIGN_TOP).gds
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
ECO_DIR := build/eco
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_ROUTED_DEF := $(ECO_ROUTE_DIR)/$(DESIGN_TOP).def
ECO_FINISH_DB := $(ECO_ROUTE_DIR)/2_finish.odb
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_GDS := $(ECO_DIR)/gds/$(DESIGN_TOP).gds
ECO_LOGIC_DIR := $(ECO_DIR)/logic
ECO_LOGIC_NETLIST := $(ECO_LOGIC_DIR)/$(DESIGN_TOP).v
ifeq ($(LAYOUT),eco1)
RELEASE_CONFIG := signoff/pdcch_eco1.toml
RELEASE_DB := $(ECO_FINISH_DB)
RELEASE_VIEWS := $(ECO_HANDOFF_DIR)
RELEASE_DEF := $(ECO_ROUTED_DEF)
RELEASE_GDS := $(ECO_GDS)
RELEASE_DIR := $(ECO_ROUTE_DIR)
RELEASE_SYNTH := $(ECO_LOGIC_NETLIST)
RELEASE_COMMITTED := handoff
SIGNOFF_OUT := build/signoff/full
else ifeq ($(LAYOUT),1.0)
RELEASE_CONFIG := signoff/pdcch.toml
RELEASE_DB := $(ROUTE_DIR)/12_finish.odb
RELEASE_VIEWS := $(HANDOFF_DIR)
RELEASE_DEF := $(ROUTED_DEF)
RELEASE_GDS := $(GDS)
RELEASE_DIR := $(ROUTE_DIR)
RELEASE_SYNTH := $(SYNTH_NETLIST)
RELEASE_COMMITTED := handoff/release-1.0
SIGNOFF_OUT := build/signoff/release-1.0
else
$(error LAYOUT is eco1 or 1.0, not '$(LAYOUT)')
endif

UNITS_DIR := build/synth_units
PLACE_DIR := build/place
EQUIV_DIR := build/equivalence
PLACED_DEF := $(PLACE_DIR)/placed.def
STITCHED_DEF := $(PLACE_DIR)/5_scan_stitch.def

.PHONY: signoff_layout hold_margin eco_logic eco_rtl eco_synth eco_edits eco_layout eco_gds switch_sim pin_table formal ci_function ci_layout ir_share handoff handoff_copy layout_check scan_shift_sim reset_sim gate_netlist clock_report hold_classes slack signoff own_checks clock_tree clock_repair global_route detail_route eco finish gds pictures all synth unit_counts floorplan pdn scan_swap global_place scan_stitch place check_floorplan equivalence early bench model_tests ci clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT SUMS
# A stage's inputs are summed into its .sum file, which is rewritten only when the sum changes.
# A stage therefore reruns when the content of its scripts, settings or inputs changes, and
# never for a file's date alone.
define record_sum
@mkdir -p $(@D)
@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# The flow's netlist is flat. A second build keeps the units as modules, for their cell counts.
# Synthesis reads a copy of the RTL, which the equivalence proof reads too, so that an RTL edit
# during a run can't set the two apart.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_DIR)/synth.sum: FORCE
	$(call record_sum,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	rm -rf $(SYNTH_DIR)/reports $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/reports $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(call run_synthesis,$@,$(SYNTH_DIR)/reports,$(SYNTH_DIR)/stages,,$(SYNTH_RTL))

$(UNITS_DIR)/units.txt: $(SYNTH_DIR)/synth.sum
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)/reports
	$(call run_synthesis,$(UNITS_DIR)/units.v,$(UNITS_DIR)/reports,$(UNITS_DIR)/stages,$(UNITS),$(RTL_FILES))
	python3 flow/count_cells.py $(UNITS_DIR)/reports/cell_usage.txt > $@

synth: $(SYNTH_NETLIST)
unit_counts: $(UNITS_DIR)/units.txt

# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own.
LAYOUT_SCRIPTS := flow/kit.tcl flow/scan.tcl flow/checks.tcl

$(PLACE_DIR)/1_floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call record_sum,$(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS),threads=$(THREADS))
$(PLACE_DIR)/1_floorplan.odb: $(PLACE_DIR)/1_floorplan.sum
	env DESIGN_TOP=$(DESIGN_TOP) SYNTH_NETLIST=$(SYNTH_NETLIST) STAGE_DB=$@ \
	  $(call run_layout,flow/floorplan.tcl,$(PLACE_DIR)/1_floorplan.log)

$(PLACE_DIR)/2_pdn.sum: $(PLACE_DIR)/1_floorplan.odb FORCE
	$(call record_sum,$< flow/pdn.tcl $(LAYOUT_SCRIPTS),threads=$(THREADS))
$(PLACE_DIR)/2_pdn.odb: $(PLACE_DIR)/2_pdn.sum
	env INPUT_DB=$(PLACE_DIR)/1_floorplan.odb STAGE_DB=$@ \
	  $(call run_layout,flow/pdn.tcl,$(PLACE_DIR)/2_pdn.log)

$(PLACE_DIR)/3_scan_swap.sum: $(PLACE_DIR)/2_pdn.odb FORCE
	$(call record_sum,$< flow/scan_swap.tcl $(LAYOUT_SCRIPTS),threads=$(THREADS))
$(PLACE_DIR)/3_scan_swap.odb: $(PLACE_DIR)/3_scan_swap.sum
	env INPUT_DB=$(PLACE_DIR)/2_pdn.odb STAGE_DB=$@ STAGE_DEF=$(PLACE_DIR)/3_scan_swap.def \
	  $(call run_layout,flow/scan_swap.tcl,$(PLACE_DIR)/3_scan_swap.log)

$(PLACE_DIR)/4_global_place.sum: $(PLACE_DIR)/3_scan_swap.odb FORCE
	$(call record_sum,$< flow/global_place.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS),threads=$(THREADS))
$(PLACE_DIR)/4_global_place.odb: $(PLACE_DIR)/4_global_place.sum
	env INPUT_DB=$(PLACE_DIR)/3_scan_swap.odb STAGE_DB=$@ \
	  $(call run_layout,flow/global_place.tcl,$(PLACE_DIR)/4_global_place.log)

$(PLACE_DIR)/5_scan_stitch.sum: $(PLACE_DIR)/4_global_place.odb FORCE
	$(call record_sum,$< flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS),threads=$(THREADS))
$(PLACE_DIR)/5_scan_stitch.odb: $(PLACE_DIR)/5_scan_stitch.sum
	mkdir -p $(PLACE_DIR)/5_scan_stitch
	env INPUT_DB=$(PLACE_DIR)/4_global_place.odb STAGE_DB=$@ STAGE_DEF=$(STITCHED_DEF) STAGE_REPORTS=$(PLACE_DIR)/5_scan_stitch \
	  $(call run_layout,flow/scan_stitch.tcl,$(PLACE_DIR)/5_scan_stitch.log)
$(STITCHED_DEF): $(PLACE_DIR)/5_scan_stitch.odb
$(PLACE_DIR)/3_scan_swap.def: $(PLACE_DIR)/3_scan_swap.odb

$(PLACE_DIR)/6_place.sum: $(PLACE_DIR)/5_scan_stitch.odb FORCE
	$(call record_sum,$< flow/place_repair.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS),threads=$(THREADS))
$(PLACE_DIR)/6_place.odb: $(PLACE_DIR)/6_place.sum
	mkdir -p $(PLACE_DIR)/6_place
	env INPUT_DB=$(PLACE_DIR)/5_scan_stitch.odb STAGE_DB=$@ STAGE_DEF=$(PLACED_DEF) STAGE_REPORTS=$(PLACE_DIR)/6_place \
	  $(call run_layout,flow/place_repair.tcl,$(PLACE_DIR)/6_place.log)
$(PLACED_DEF): $(PLACE_DIR)/6_place.odb

floorplan: $(PLACE_DIR)/1_floorplan.odb
pdn: $(PLACE_DIR)/2_pdn.odb
scan_swap: $(PLACE_DIR)/3_scan_swap.odb
global_place: $(PLACE_DIR)/4_global_place.odb
scan_stitch: $(PLACE_DIR)/5_scan_stitch.odb
place: $(PLACE_DIR)/6_place.odb

# CLOCK TREE AND ROUTING
# The same pattern as placement, one checkpoint a stage. The router's own commands that a stage
# uses stand in tools/hooks, which every stage's sum takes in.
# The layout stages' hooks are named, so that a hook of another script doesn't rebuild the layout.
LAYOUT_HOOKS := tools/hooks/estimates.tcl tools/hooks/pre_clock_tree.tcl tools/hooks/routed_repair.tcl
ROUTE_SCRIPTS := flow/kit.tcl flow/checks.tcl flow/hooks.tcl $(LAYOUT_HOOKS) tools/route_summary.py

# A stage may name a check of its log, which must pass for its checkpoint to stand.
define layout_stage
$(ROUTE_DIR)/$(1).sum: $(2) FORCE
	$$(call record_sum,$(2) flow/$(3) $$(ROUTE_SCRIPTS) $$(CONSTRAINTS),threads=$$(THREADS))
$(ROUTE_DIR)/$(1).odb: $(ROUTE_DIR)/$(1).sum
	rm -rf $(ROUTE_DIR)/$(1) && mkdir -p $(ROUTE_DIR)/$(1) $(HANDOFF_DIR)
	env INPUT_DB=$(2) STAGE_DB=$$@ STAGE_REPORTS=$(ROUTE_DIR)/$(1) STAGE_DEF=$(ROUTED_DEF) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $$(call run_layout,flow/$(3),$(ROUTE_DIR)/$(1).log)
	$(if $(4),$$(call $(4),$(ROUTE_DIR)/$(1).log) || { rm -f $$@; exit 1; })
endef

$(eval $(call layout_stage,7_clock_tree,$(PLACE_DIR)/6_place.odb,clock_tree.tcl,))
$(eval $(call layout_stage,8_clock_repair,$(ROUTE_DIR)/7_clock_tree.odb,clock_repair.tcl,))
$(eval $(call layout_stage,9_global_route,$(ROUTE_DIR)/8_clock_repair.odb,global_route.tcl,check_global_route))
$(eval $(call layout_stage,10_detail_route,$(ROUTE_DIR)/9_global_route.odb,detail_route.tcl,))
$(eval $(call layout_stage,11_eco,$(ROUTE_DIR)/10_detail_route.odb,eco.tcl,))
$(eval $(call layout_stage,12_finish,$(ROUTE_DIR)/11_eco.odb,finish.tcl,))
# A recipe of its own makes make read the DEF's new date, so that the GDS follows a rebuilt layout.
$(ROUTED_DEF): $(ROUTE_DIR)/12_finish.odb
	@test -f $@

clock_tree: $(ROUTE_DIR)/7_clock_tree.odb
clock_repair: $(ROUTE_DIR)/8_clock_repair.odb
global_route: $(ROUTE_DIR)/9_global_route.odb
detail_route: $(ROUTE_DIR)/10_detail_route.odb
eco: $(ROUTE_DIR)/11_eco.odb
finish: $(ROUTE_DIR)/12_finish.odb

# GDS
# The routed DEF and the cells' own layouts. The SRAM macros have no drawn layout in the kit and
# keep their LEF outline and pins.
GDS_LEFS := $(shell echo 'source flow/kit.tcl; puts [kit_lefs]' | tclsh)
GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(GDS): $(ROUTED_DEF) flow/gds_merge.py
	mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) flow/gds_merge.py --def $(ROUTED_DEF) --top $(DESIGN_TOP) --output $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --allow-empty 'fake.*' \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS))

gds: $(GDS)

# HAND-OFF VIEWS
# The finishing stage writes the DEF, netlist, SPEF and LEF abstract into its hand-off folder.
# This target joins the GDS, writes each mode's SDC as one self-contained file, the timing
# model of each mode at each corner, and the clock latency views from the clock report, then
# reads the SDC and models back in new sessions and compares them with the source constraints.
# HANDOFF_DB, HANDOFF_FROM, HANDOFF_DEF, HANDOFF_GDS and CLOCK_TABLES can name another layout.
# The finishing stage's own SDC files in the hand-off folder are replaced.
HANDOFF_OUT ?= $(RELEASE_VIEWS)
HANDOFF_WORK ?= $(HANDOFF_OUT)_work
HANDOFF_DB ?= $(RELEASE_DB)
HANDOFF_FROM ?= $(RELEASE_VIEWS)
HANDOFF_DEF ?= $(RELEASE_DEF)
HANDOFF_GDS ?= $(RELEASE_GDS)
CLOCK_TABLES ?= $(CLOCK_REPORT_DIR)
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func_a func_b shift
HANDOFF_CORNERS := SS FF
HANDOFF_COMMITTED := pdcch.lef $(foreach mode,$(HANDOFF_MODES),pdcch_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),pdcch_$(mode)_$(corner).lib latency/pdcch_$(mode)_$(corner).sdc)) \
  latency/pdcch_latency.rst pdcch_views.rst

# The sessions of this target take fewer threads than a layout stage, and two run side by side.
handoff: private THREADS = $(HANDOFF_THREADS)
handoff: $(HANDOFF_DEF) $(HANDOFF_GDS)
	test $(CLOCK_TABLES)/clock_SS.tsv -nt $(HANDOFF_DB) -a $(CLOCK_TABLES)/clock_FF.tsv -nt $(HANDOFF_DB) \
	  || { echo "the clock report in $(CLOCK_TABLES) is missing or older than $(HANDOFF_DB): run make clock_report"; exit 1; }
	rm -rf $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK) $(HANDOFF_OUT)/latency
	for view in pdcch.def pdcch.v pdcch.spef; do \
	  cmp -s $(HANDOFF_FROM)/$$view $(HANDOFF_OUT)/$$view || cp $(HANDOFF_FROM)/$$view $(HANDOFF_OUT)/ || exit 1; \
	done
	cmp -s $(HANDOFF_GDS) $(HANDOFF_OUT)/pdcch.gds || cp $(HANDOFF_GDS) $(HANDOFF_OUT)/pdcch.gds
	python3 flow/handoff_stamp.py --style hash --line "Abstract of pdcch, written by the finishing stage (flow/finish.tcl)" \
	  $(HANDOFF_FROM)/pdcch.lef $(HANDOFF_OUT)/pdcch.lef

	env INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_OUT)/pdcch.spef WORK_DIR=$(HANDOFF_WORK) \
	  $(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc.log)
	for mode in $(HANDOFF_MODES); do \
	  python3 flow/handoff_sdc.py --mode $$mode --records $(HANDOFF_WORK)/$$mode.records \
	    --output $(HANDOFF_OUT)/pdcch_$$mode.sdc || exit 1; \
	  python3 flow/handoff_sdc.py --mode $$mode --records $(HANDOFF_WORK)/$$mode.records --no-driving-cells \
	    --output $(HANDOFF_WORK)/pdcch_$${mode}_model.sdc || exit 1; \
	done

	status=0; pids=; \
	for corner in $(HANDOFF_CORNERS); do \
	  ( env VIEW_CORNER=$$corner INPUT_DB=$(HANDOFF_DB) INPUT_SPEF=$(HANDOFF_OUT)/pdcch.spef WORK_DIR=$(HANDOFF_WORK) \
	    $(call run_layout,flow/handoff_views.tcl,$(HANDOFF_WORK)/views_$$corner.log) ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    python3 flow/handoff_stamp.py --style block --line "Timing model of pdcch in mode $$mode at $$corner, written by flow/handoff_views.tcl" \
	      $(HANDOFF_WORK)/pdcch_$${mode}_$$corner.lib $(HANDOFF_OUT)/pdcch_$${mode}_$$corner.lib || exit 1; \
	  done; \
	done
	python3 flow/latency_views.py --database $(notdir $(HANDOFF_DB)) --sdc-dir $(HANDOFF_OUT) --output-dir $(HANDOFF_OUT)/latency \
	  $(CLOCK_TABLES)/clock_SS.tsv $(CLOCK_TABLES)/clock_FF.tsv

	env HANDOFF_OUT=$(HANDOFF_OUT) WORK_DIR=$(HANDOFF_WORK) \
	  $(call run_layout,flow/handoff_check.tcl,$(HANDOFF_WORK)/check.log)
	for library in $(HANDOFF_OUT)/pdcch_*_SS.lib $(HANDOFF_OUT)/pdcch_*_FF.lib; do \
	  env HANDOFF_OUT=$(HANDOFF_OUT) WORK_DIR=$(HANDOFF_WORK) MODEL_LIBRARY=$$library \
	    sta -no_splash -exit flow/handoff_models.tcl > $(HANDOFF_WORK)/models.log 2>&1 || exit 1; \
	done
	python3 flow/handoff_check.py --views $(HANDOFF_OUT) --work $(HANDOFF_WORK) --output $(HANDOFF_WORK)/check.txt > /dev/null \
	  || { tail -20 $(HANDOFF_WORK)/check.txt; exit 1; }
	python3 flow/handoff_list.py --views $(HANDOFF_OUT) --kept-in $(RELEASE_COMMITTED)/ --output $(HANDOFF_OUT)/pdcch_views.rst
	ls -l $(HANDOFF_OUT) $(HANDOFF_OUT)/latency

# The text views of modest size are kept in handoff/ for ECO 1's layout and in handoff/release-1.0/
# for release 1.0's, and each sign-off holds its layout's built views equal to them.
handoff_copy:
	rm -f $(RELEASE_COMMITTED)/pdcch* && rm -rf $(RELEASE_COMMITTED)/latency && mkdir -p $(RELEASE_COMMITTED)/latency
	for view in $(HANDOFF_COMMITTED); do cp $(HANDOFF_OUT)/$$view $(RELEASE_COMMITTED)/$$view || exit 1; done

# PIN TABLE
# The pins of a routed DEF by edge and layer, which the integration notes include. It reads the
# DEF as it stands and never rebuilds it.
PIN_DEF ?= $(RELEASE_DEF)

pin_table:
	python3 flow/pin_table.py --def $(PIN_DEF) --output doc/pins.rst

# CLOCK REPORT
# Insertion delay and skew of one layout per mode and corner, in one session a corner. Both
# corners run even if the first fails, and the target fails if either did. By default it reads
# the finished layout with its extracted parasitics; CLOCK_DB and the SPEF variables point it
# at an earlier stage, which is then timed on estimates.
CLOCK_DB ?= $(RELEASE_DB)
CLOCK_SPEF_SS ?= $(RELEASE_VIEWS)/$(DESIGN_TOP).spef
CLOCK_SPEF_FF ?= $(RELEASE_VIEWS)/$(DESIGN_TOP).spef
CLOCK_REPORT_DIR ?= $(RELEASE_DIR)/clock_report

clock_report: $(CLOCK_DB)
	rm -rf $(CLOCK_REPORT_DIR) && mkdir -p $(CLOCK_REPORT_DIR)
	status=0; \
	( env INPUT_DB=$(CLOCK_DB) INPUT_SPEF=$(CLOCK_SPEF_SS) CLOCK_CORNER=SS REPORT_DIR=$(CLOCK_REPORT_DIR) \
	  $(call run_layout,flow/clock_report.tcl,$(CLOCK_REPORT_DIR)/SS.log) ) || status=1; \
	( env INPUT_DB=$(CLOCK_DB) INPUT_SPEF=$(CLOCK_SPEF_FF) CLOCK_CORNER=FF REPORT_DIR=$(CLOCK_REPORT_DIR) \
	  $(call run_layout,flow/clock_report.tcl,$(CLOCK_REPORT_DIR)/FF.log) ) || status=1; \
	python3 flow/clock_report.py --database $(notdir $(CLOCK_DB)) --output $(CLOCK_REPORT_DIR)/clock_report.rst \
	  $(CLOCK_REPORT_DIR)/clock_SS.tsv $(CLOCK_REPORT_DIR)/clock_FF.tsv || status=1; \
	exit $$status

# HOLD CLASSES
# Hold slack at FF in each mode by path class (scan chain, SRAM pins, clock crossings, ordinary
# logic) and the count of hold buffers, on the finished layout with its extracted parasitics.
# It reads the layout as it stands and never rebuilds it.
HOLD_DB ?= $(RELEASE_DB)
HOLD_SPEF ?= $(RELEASE_VIEWS)/$(DESIGN_TOP).spef
HOLD_REPORT_DIR ?= $(RELEASE_DIR)/hold_classes

hold_classes:
	rm -rf $(HOLD_REPORT_DIR) && mkdir -p $(HOLD_REPORT_DIR)
	test -f $(HOLD_DB) || { echo "hold classes: no layout at $(HOLD_DB)"; exit 1; }
	test -f $(HOLD_SPEF) || { echo "hold classes: no SPEF at $(HOLD_SPEF)"; exit 1; }
	env INPUT_DB=$(HOLD_DB) INPUT_SPEF=$(HOLD_SPEF) REPORT_DIR=$(HOLD_REPORT_DIR) \
	  $(call run_layout,flow/hold_classes.tcl,$(HOLD_REPORT_DIR)/FF.log)
	python3 flow/hold_classes.py --database $(notdir $(HOLD_DB)) --spef $(notdir $(HOLD_SPEF)) \
	  --buffers $(HOLD_REPORT_DIR)/hold_buffers.tsv --output $(HOLD_REPORT_DIR)/hold_classes.rst \
	  $(HOLD_REPORT_DIR)/hold_FF.tsv

# GATE-LEVEL SIMULATIONS
# Both run on the routed netlist unless NETLIST names another. The router keeps the chains of
# the stitch, so the scan shift takes their lengths from the stitch report.
NETLIST ?= $(RELEASE_VIEWS)/$(DESIGN_TOP).v
CHAINS ?= $(PLACE_DIR)/5_scan_stitch/scan_chains.txt
GATE_DIR := build/gate/$(LAYOUT)
GATE_SEED ?= 1

scan_shift_sim:
	python3 tests/gate/prepare.py --netlist $(NETLIST) --chains $(CHAINS) --folder $(GATE_DIR)/scan_shift
	$(call run_gate_sim,$(GATE_DIR)/scan_shift,scan_shift_tb,tests/gate/scan_shift_tb.sv,,run)
	python3 tests/gate/check_log.py scan_shift $(GATE_DIR)/scan_shift/run.log --chains $(CHAINS)

reset_sim:
	python3 tests/gate/prepare.py --netlist $(NETLIST) --switches --folder $(GATE_DIR)/reset
	$(call run_gate_sim,$(GATE_DIR)/reset,reset_tb,tests/gate/source_clock.sv tests/gate/reset_tb.sv,+mode=a +seed=$(GATE_SEED),mode_a)
	$(call run_gate_sim,$(GATE_DIR)/reset,reset_tb,tests/gate/source_clock.sv tests/gate/reset_tb.sv,+mode=b +seed=$(GATE_SEED),mode_b)
	python3 tests/gate/check_log.py reset $(GATE_DIR)/reset/mode_a.log $(GATE_DIR)/reset/mode_b.log

# Netlist of the stitched placement, for both simulations before the layout is routed
gate_netlist:
	test -f $(PLACE_DIR)/5_scan_stitch.odb
	mkdir -p $(GATE_DIR)/stitched
	$(call write_layout_netlist,$(PLACE_DIR)/5_scan_stitch.odb,$(GATE_DIR)/stitched/pdcch.v)

# SWITCH SIMULATION
# Both clock switches in each direction in mid-stream, on the routed netlist with the delays of
# its extracted layout, at SS and then at FF. Each corner's SDF is written in a router session
# from the routed database and its SPEF. Both corners run even if the first fails, and the
# report fails if either did. Outside CI.
# SWITCH_RETIME names the start of a switch enable flop's instance name. The run then takes a
# copy of the netlist and of the SDF with that flop on the other clock edge, and must fail.
SWITCH_DB ?= $(RELEASE_DB)
SWITCH_SPEF ?= $(RELEASE_VIEWS)/$(DESIGN_TOP).spef
SWITCH_NETLIST ?= $(RELEASE_VIEWS)/$(DESIGN_TOP).v
SWITCH_DIR ?= build/switch_sim
SWITCH_CORNERS ?= SS FF
SWITCH_CASE ?= tests/cases/windows.txt
SWITCH_SEED ?= 1
SWITCH_RETIME ?=
SWITCH_TB := tb/pdcch_tb_pkg.sv tb/pdcch_tb_switch.sv tb/switch/switch_tb.sv

# SS takes the slowest delays of its SDF and FF the fastest.
switch_sim: THREADS = 4
switch_sim:
	rm -rf $(SWITCH_DIR) && mkdir -p $(SWITCH_DIR)
	status=0; \
	for corner in $(SWITCH_CORNERS); do \
	  folder=$(SWITCH_DIR)/$$corner; value=max; [ $$corner = FF ] && value=min; \
	  netlist=$(SWITCH_NETLIST); sdf=$$folder/sdf/$(DESIGN_TOP).sdf; \
	  ( mkdir -p $$folder/sdf && \
	    env INPUT_DB=$(SWITCH_DB) INPUT_SPEF=$(SWITCH_SPEF) SDF_CORNER=$$corner OUTPUT_SDF=$$sdf \
	      $(call run_layout,tb/switch/write_sdf.tcl,$$folder/sdf/write_sdf.log) && \
	    if [ -n '$(SWITCH_RETIME)' ]; then \
	      python3 tb/switch/retime_enable.py --netlist $$netlist --sdf $$sdf --flop '$(SWITCH_RETIME)' \
	        --output-netlist $$folder/sdf/retimed.v --output-sdf $$folder/sdf/retimed.sdf && \
	      netlist=$$folder/sdf/retimed.v && sdf=$$folder/sdf/retimed.sdf; \
	    fi && \
	    python3 tests/gate/prepare.py --netlist $$netlist --switches --folder $$folder && \
	    python3 tb/switch/gate_tolerance.py --netlist $$netlist --sdf $$sdf --mtm $$value \
	      --output $$folder/gate_tolerance.svh && \
	    $(call run_timed_sim,$$folder,switch_tb,$(SWITCH_TB),+corner=$$corner +seed=$(SWITCH_SEED) +case=$(SWITCH_CASE),run,$$sdf,$$value) \
	  ) || status=1; \
	done; \
	python3 tb/switch/report.py --output $(SWITCH_DIR)/switch_sim.rst --netlist $(SWITCH_NETLIST) \
	  --spef $(SWITCH_SPEF) --database $(SWITCH_DB) $(if $(SWITCH_RETIME),--retimed '$(SWITCH_RETIME)') \
	  $(addprefix $(SWITCH_DIR)/,$(SWITCH_CORNERS)) || status=1; \
	exit $$status

# The project's own checks on the routed design: insertion and skew, the scan shift through
# every chain, the four-state reset, the floorplan, scan and threshold targets, the IR share and
# the hold margin
own_checks: clock_report scan_shift_sim reset_sim layout_check ir_share hold_margin

# The block's share of the static drop, from the whole sign-off run's figure
ir_share:
	python3 flow/ir_share.py --report $(SIGNOFF_OUT)/report.json --share 1.5

# The hold margin at FF in every mode that a top's flat timing needs, from the same run
hold_margin:
	python3 flow/hold_margin.py --report $(SIGNOFF_OUT)/report.json --modes func_a func_b shift --corner FF --margin 0.015

layout_check: $(RELEASE_DEF) $(PLACE_DIR)/3_scan_swap.def
	python3 flow/check_floorplan.py --def $(RELEASE_DEF) --floorplan-def $(PLACE_DIR)/3_scan_swap.def --legal

# CHECKS
# The floorplan and scan targets, on the stitched design in CI and on the placed one after it
check_floorplan: $(STITCHED_DEF) $(PLACE_DIR)/3_scan_swap.def
	python3 flow/check_floorplan.py --def $(STITCHED_DEF) --floorplan-def $(PLACE_DIR)/3_scan_swap.def

# EQUIVALENCE
# The stitched netlist, the last of the flow that CI runs, is proved equal to the synthesis
# netlist, and that one to the RTL.
$(EQUIV_DIR)/synthesis.sum: $(SYNTH_NETLIST) FORCE
	$(call record_sum,$(SYNTH_RTL) $(SYNTH_NETLIST) tools/tools.mk tools/remove_ports.py tools/equivalence_job.py,)
$(EQUIV_DIR)/synthesis.pass: $(EQUIV_DIR)/synthesis.sum
	$(call prove_synthesis,$(EQUIV_DIR)/synthesis,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(SYNTH_RTL))
	touch $@

$(EQUIV_DIR)/layout.sum: $(PLACE_DIR)/5_scan_stitch.odb FORCE
	$(call record_sum,$(SYNTH_NETLIST) $(PLACE_DIR)/5_scan_stitch.odb tools/tools.mk tools/write_netlist.tcl tools/remove_ports.py tools/equivalence_job.py,)
$(EQUIV_DIR)/layout.pass: $(EQUIV_DIR)/layout.sum $(EQUIV_DIR)/synthesis.pass
	$(call write_layout_netlist,$(PLACE_DIR)/5_scan_stitch.odb,$(EQUIV_DIR)/stitched.v)
	$(call prove_layout,$(EQUIV_DIR)/layout,$(SYNTH_NETLIST),$(EQUIV_DIR)/stitched.v,$(EQUIV_DIR)/synthesis/in/boxes.v)
	touch $@

equivalence: $(EQUIV_DIR)/layout.pass

# SIGN-OFF
# The early run holds the constraints and taps of the stitched design to the limits.
early: $(STITCHED_DEF)
	signoff run signoff/$(DESIGN_TOP).toml --early $(STITCHED_DEF) -j $(SIGNOFF_CORES) --out build/signoff/early

# Between layouts, the routed design's slack and electrical checks alone. A session of the
# routed design takes several gigabytes, so the routed runs use fewer cores. At seven jobs a
# whole run peaked at 35 GB.
slack: $(RELEASE_DEF) $(RELEASE_GDS)
	signoff run $(RELEASE_CONFIG) --only slack,electrical -j $(SIGNOFF_ROUTED_CORES) --out build/signoff/slack

# For each layout, release 1.0's and then ECO 1's: the clock report and the hand-off views, which
# sign-off holds equal to the committed copies, then the whole run on the routed design, then the
# rest of the project's own checks. Each step runs even if an earlier one fails, and the target
# fails if any did. SIGNOFF_RECORD=--record renews the figures in runs/signoff.csv, and
# SIGNOFF_RELEASE=--release applies the release bars.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_LAYOUTS := 1.0 eco1

signoff: $(ROUTED_DEF) $(GDS) $(SYNTH_NETLIST) $(ECO_ROUTED_DEF) $(ECO_GDS) $(ECO_LOGIC_NETLIST)
	status=0; results=; \
	for layout in $(SIGNOFF_LAYOUTS); do \
	  if $(MAKE) signoff_layout LAYOUT=$$layout; then results="$$results $$layout:pass"; \
	  else results="$$results $$layout:FAIL"; status=1; fi; \
	done; \
	for result in $$results; do echo "make signoff: layout $${result%%:*}: $${result#*:}"; done; \
	exit $$status

# One layout's part of make signoff, on the layout that LAYOUT names
signoff_layout: $(RELEASE_DEF) $(RELEASE_GDS) $(RELEASE_SYNTH)
	status=0; \
	$(MAKE) clock_report && $(MAKE) handoff || status=1; \
	signoff run $(RELEASE_CONFIG) -j $(SIGNOFF_ROUTED_CORES) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) \
	  --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k scan_shift_sim reset_sim layout_check ir_share hold_margin || status=1; \
	exit $$status

bench: eco_rtl
	signoff run $(RELEASE_CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/function

model_tests:
	cd model && python3 -m pytest -q tests

# Property checks that show three drawn mutants unobservable, outside CI
FORMAL_CHECKS := decoder_control sorter_order dci_queue_store

formal:
	mkdir -p build/formal
	for check in $(FORMAL_CHECKS); do \
	  sby -f -d build/formal/$$check tb/formal/$$check.sby > build/formal/$$check.log 2>&1 \
	    || { tail -5 build/formal/$$check.log; exit 1; }; \
	done

# CI
# The flow runs through global placement and scan stitching, whose stage fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
# The function checks and the layout checks share no files, so they run side by side. The
# early run times nine mode and corner sessions at once, then audits the three modes, and the
# proof of the stitched netlist runs beside it.
ci:
	$(MAKE) -j2 ci_function ci_layout

ci_function:
	$(MAKE) model_tests
	$(MAKE) bench SIGNOFF_CORES=6

ci_layout:
	$(MAKE) check_floorplan THREADS=8
	$(MAKE) -j2 equivalence early THREADS=8 SIGNOFF_CORES=9

clean:
	rm -rf $(SYNTH_DIR) $(UNITS_DIR) $(PLACE_DIR) $(EQUIV_DIR) $(ROUTE_DIR) $(HANDOFF_DIR) $(GDS_DIR)

# PICTURES
# The placed layout by unit with its pins and straps, the routed wires by layer, and the global
# route's congestion. The target reads the files as they stand and never rebuilds them. The
# congestion map takes each gcell's capacity and usage from the global-route database, which a
# short session of the router writes out, since only the router reads its own database.
PICTURE_PLACED_DEF ?= $(PLACED_DEF)
PICTURE_ROUTED_DEF ?= $(RELEASE_DEF)
PICTURE_ROUTE_DB ?= $(ROUTE_DIR)/9_global_route.odb
PICTURE_CONGESTION ?= $(ROUTE_DIR)/9_global_route/congestion.rpt
PICTURE_RUN ?= $(DESIGN_TOP)
PICTURE_DIR ?= build/pictures
PICTURE_ARGS = $(addprefix --lef ,$(GDS_LEFS)) --run "$(PICTURE_RUN)"

pictures:
	mkdir -p $(PICTURE_DIR)
	env INPUT_DB=$(PICTURE_ROUTE_DB) OUTPUT_GRID=$(PICTURE_DIR)/congestion_grid.tsv \
	  $(call run_layout,flow/congestion_grid.tcl,$(PICTURE_DIR)/congestion_grid.log)
	$(PYTHON_EXE) flow/layout_pictures.py placed --def $(PICTURE_PLACED_DEF) $(PICTURE_ARGS) \
	  --output $(PICTURE_DIR)/placed.png
	$(PYTHON_EXE) flow/layout_pictures.py routed --def $(PICTURE_ROUTED_DEF) $(PICTURE_ARGS) \
	  --output $(PICTURE_DIR)/routed.png
	$(PYTHON_EXE) flow/layout_pictures.py congestion --def $(PICTURE_PLACED_DEF) $(PICTURE_ARGS) \
	  --grid $(PICTURE_DIR)/congestion_grid.tsv --report $(PICTURE_CONGESTION) --database $(PICTURE_ROUTE_DB) \
	  --output $(PICTURE_DIR)/congestion.png

# ECO 1: PORT GATING AND CORESET SLOT
# The frozen design keeps its RTL in rtl/ and its layout in build/route. The ECO's RTL is a copy
# of the sources with eco/ports_slot.patch applied, and synthesis of that copy gives the netlist
# that the changed database is compared with.
ECO_PATCH := eco/ports_slot.patch
ECO_SOURCES := $(RTL_FILES) tests/unit/frontend/tb_frontend.sv
ECO_SRC_DIR := $(ECO_DIR)/src
ECO_RTL := $(addprefix $(ECO_SRC_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(ECO_DIR)/src.sum: FORCE
	$(call record_sum,$(ECO_SOURCES) $(ECO_PATCH),)
$(ECO_SRC_DIR)/rtl/pdcch.sv: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC_DIR) && mkdir -p $(ECO_SRC_DIR)
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC_DIR)
	patch -d $(ECO_SRC_DIR) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)

$(ECO_SYNTH_DIR)/synth.sum: $(ECO_SRC_DIR)/rtl/pdcch.sv FORCE
	$(call record_sum,$(ECO_RTL) $(CONSTRAINTS) $(SYNTH_SCRIPTS),$(SYNTH_SETTINGS))
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.sum
	rm -rf $(ECO_SYNTH_DIR)/reports $(ECO_SYNTH_DIR)/stages
	mkdir -p $(ECO_SYNTH_DIR)/reports
	$(call run_synthesis,$@,$(ECO_SYNTH_DIR)/reports,$(ECO_SYNTH_DIR)/stages,,$(ECO_RTL))

eco_rtl: $(ECO_SRC_DIR)/rtl/pdcch.sv
eco_synth: $(ECO_SYNTH_NETLIST)

# The ECO starts from the frozen layout's routed database before fill. The planner compares the
# new synthesis with that database's netlist and writes the edits, which the ECO stage applies,
# places and routes; the finishing stage then fills, extracts and writes the views as before.
ECO_START_DB := $(ROUTE_DIR)/11_eco.odb
ECO_EDITS := $(ECO_ROUTE_DIR)/edits.tcl
ECO_START_DEF := $(ECO_ROUTE_DIR)/start.def
# The patch adds five registers and changes the logic of thirteen, and of eight output ports.
ECO_EXPECT := --expect-registers 18 --expect-ports 8

$(ECO_ROUTE_DIR)/edits.sum: $(ECO_START_DB) $(ECO_SYNTH_NETLIST) FORCE
	$(call record_sum,$(ECO_START_DB) $(ECO_SYNTH_NETLIST) eco/plan_eco.py eco/netlist.py tools/write_netlist.tcl,$(ECO_EXPECT))
$(ECO_EDITS): $(ECO_ROUTE_DIR)/edits.sum
	$(call write_layout_netlist,$(ECO_START_DB),$(ECO_ROUTE_DIR)/start.v)
	python3 eco/plan_eco.py --synth $(ECO_SYNTH_NETLIST) --layout $(ECO_ROUTE_DIR)/start.v $(addprefix --lef ,$(GDS_LEFS)) \
	  $(ECO_EXPECT) --output $@ > $(ECO_ROUTE_DIR)/plan.txt || { cat $(ECO_ROUTE_DIR)/plan.txt; exit 1; }

$(ECO_ROUTE_DIR)/1_ports_slot.sum: $(ECO_EDITS) FORCE
	$(call record_sum,$(ECO_START_DB) $(ECO_EDITS) eco/ports_slot.tcl eco/edit_commands.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS),threads=$(THREADS))
$(ECO_ROUTE_DIR)/1_ports_slot.odb: $(ECO_ROUTE_DIR)/1_ports_slot.sum
	rm -rf $(ECO_ROUTE_DIR)/1_ports_slot && mkdir -p $(ECO_ROUTE_DIR)/1_ports_slot
	env INPUT_DB=$(ECO_START_DB) ECO_EDITS=$(ECO_EDITS) START_DEF=$(ECO_START_DEF) STAGE_DB=$@ \
	  STAGE_REPORTS=$(ECO_ROUTE_DIR)/1_ports_slot $(call run_layout,eco/ports_slot.tcl,$(ECO_ROUTE_DIR)/1_ports_slot.log)
$(ECO_START_DEF): $(ECO_ROUTE_DIR)/1_ports_slot.odb

$(ECO_ROUTE_DIR)/2_finish.sum: $(ECO_ROUTE_DIR)/1_ports_slot.odb FORCE
	$(call record_sum,$(ECO_ROUTE_DIR)/1_ports_slot.odb flow/finish.tcl $(ROUTE_SCRIPTS) $(CONSTRAINTS),threads=$(THREADS))
$(ECO_FINISH_DB): $(ECO_ROUTE_DIR)/2_finish.sum
	rm -rf $(ECO_ROUTE_DIR)/2_finish && mkdir -p $(ECO_ROUTE_DIR)/2_finish $(ECO_HANDOFF_DIR)
	env INPUT_DB=$(ECO_ROUTE_DIR)/1_ports_slot.odb STAGE_DB=$@ STAGE_REPORTS=$(ECO_ROUTE_DIR)/2_finish \
	  STAGE_DEF=$(ECO_ROUTED_DEF) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  $(call run_layout,flow/finish.tcl,$(ECO_ROUTE_DIR)/2_finish.log)
# A recipe of its own makes make read the DEF's new date, so that the GDS follows a rebuilt layout.
$(ECO_ROUTED_DEF): $(ECO_FINISH_DB)
	@test -f $@

$(ECO_GDS): $(ECO_ROUTED_DEF) flow/gds_merge.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_merge.py --def $(ECO_ROUTED_DEF) --top $(DESIGN_TOP) --output $@ \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --allow-empty 'fake.*' \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS))

# LOGIC OF THE ECO
# The same planner, run against the synthesis netlist of release 1.0, gives the netlist of
# release 1.1 that the changed database is proved equal to. Logic that the patch leaves alone
# keeps the choices of release 1.0's synthesis there, where the RTL leaves a value open (an
# indexed part select beyond its vector in states that are never reached), which a new synthesis
# of the whole RTL may make otherwise. The patched copy's own synthesis stays the reference for
# what the planner copies.
ECO_LOGIC_EDITS := $(ECO_LOGIC_DIR)/edits.tcl

$(ECO_LOGIC_DIR)/edits.sum: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) FORCE
	$(call record_sum,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) eco/plan_eco.py eco/netlist.py,$(ECO_EXPECT))
$(ECO_LOGIC_EDITS): $(ECO_LOGIC_DIR)/edits.sum
	python3 eco/plan_eco.py --synth $(ECO_SYNTH_NETLIST) --layout $(SYNTH_NETLIST) $(addprefix --lef ,$(GDS_LEFS)) \
	  $(ECO_EXPECT) --output $@ > $(ECO_LOGIC_DIR)/plan.txt || { cat $(ECO_LOGIC_DIR)/plan.txt; exit 1; }
$(ECO_LOGIC_NETLIST): $(ECO_LOGIC_EDITS) eco/logic_eco.tcl eco/edit_commands.tcl
	env DESIGN_TOP=$(DESIGN_TOP) INPUT_NETLIST=$(SYNTH_NETLIST) ECO_EDITS=$(ECO_LOGIC_EDITS) OUTPUT_NETLIST=$@ \
	  $(call run_layout,eco/logic_eco.tcl,$(ECO_LOGIC_DIR)/logic.log)

eco_logic: $(ECO_LOGIC_NETLIST)
eco_edits: $(ECO_EDITS)
eco_layout: $(ECO_FINISH_DB)
eco_gds: $(ECO_GDS)
