GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
PYTHON ?= python3
TOOL_THREADS ?= 4
BUILD_DIR ?= build
export FLOW_HOME ?= /opt/orfs/flow

rtl_sources := rtl/rcl_pkg.sv $(filter-out rtl/rcl_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# slow corner, RVT and LVT, macros last
asap7_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs := $(foreach vt,RVT LVT,\
  $(asap7_lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(asap7_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(asap7_lib_dir)/fakeram7_256x256.lib \
  $(asap7_lib_dir)/fakeregfile_128x64.lib

.PHONY: synth synth-rcl_port synth-rcl_top eqcheck-rcl_port eqcheck-rcl_top sim regs_sim

# synthesis
synth: synth-rcl_port synth-rcl_top
synth-rcl_port: $(BUILD_DIR)/rcl_port/synth/rcl_port.v
synth-rcl_top: $(BUILD_DIR)/rcl_top/synth/rcl_top.v

$(eval $(call content_stamp,synth-rcl_port,$(rtl_sources) constraints/rcl_port.func.sdc tools/synth.tcl))
$(BUILD_DIR)/rcl_port/synth/rcl_port.v: $(BUILD_DIR)/stamps/synth-rcl_port.sha
	mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl rcl_port $(@D) $(TOOL_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(eval $(call content_stamp,synth-rcl_top,$(rtl_sources) constraints/rcl_top.func.sdc tools/synth.tcl))
$(BUILD_DIR)/rcl_top/synth/rcl_top.v: $(BUILD_DIR)/stamps/synth-rcl_top.sha
	mkdir -p $(@D)
	rm -f $@
	$(GATESYN) tools/synth.tcl rcl_top $(@D) $(TOOL_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# equivalence
# The checker refuses linked paths and inputs in its own folder, so it runs in
# the resolved build folder with its inputs in in/. EQ_NETLIST_<level> names a
# layout netlist, and with EQ_SCAN=1 its scan outputs are taken off both sides.
# The top is checked with the partition as a box, compared at its pins.
EQ_SCAN ?= 0
comma := ,
space := $() $()
eq_liberty = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(slow_libs),'$(lib)')))
eq_boxes_rcl_port :=
eq_boxes_rcl_top := --blackbox rcl_port

eq_dir = $(or $(realpath $(BUILD_DIR)),$(error $(BUILD_DIR) is missing))/$(1)/eqcheck

define eqcheck_rule
EQ_NETLIST_$(1) ?= $$(BUILD_DIR)/$(1)/synth/$(1).v

eqcheck-$(1): $$(EQ_NETLIST_$(1)) $$(BUILD_DIR)/$(1)/synth/$(1).v
	rm -rf $$(call eq_dir,$(1))
	mkdir -p $$(call eq_dir,$(1))/in
	cd $$(call eq_dir,$(1)) && $$(GATESYN) ref --top $(1) $$(eq_boxes_$(1)) $$(addprefix --lib ,$$(slow_libs)) \
	  $$(if $$(filter 1,$$(EQ_SCAN)),--remove-port scan_out) --threads $$(TOOL_THREADS) \
	  --findings in/findings.txt -o in/ref.v $$(addprefix $$(CURDIR)/,$$(rtl_sources)) > ref.log 2>&1 || (tail -20 ref.log; exit 1)
	$$(if $$(filter 1,$$(EQ_SCAN)),$$(PYTHON) tools/eqcheck/drop_output.py scan_out,cp) $$(EQ_NETLIST_$(1)) $$(call eq_dir,$(1))/in/net.v
	cp -r $$(BUILD_DIR)/$(1)/synth/stages $$(call eq_dir,$(1))/in/stages
	sed "s|@LIBERTY@|$$(eq_liberty)|; s|@THREADS@|$$(TOOL_THREADS)|" tools/eqcheck/$(1).yaml > $$(call eq_dir,$(1))/job.yaml
	cd $$(call eq_dir,$(1)) && $$(EQCHECK) --config job.yaml
endef

$(foreach level,rcl_port rcl_top,$(eval $(call eqcheck_rule,$(level))))

# simulation of the bench on the RTL, from the design's own file lists
# The clock gate wrapper instantiates a kit cell, which takes the kit's model.
SEED ?= 1
SIM_ARGS ?= +test=workload
SIM_THREADS ?= 1
SIM_DIR ?= $(BUILD_DIR)/sim
# generated files that stand in for the listed files of the same name
SIM_OVERRIDES ?=
sim_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
sim_sources = $(foreach file,$(sim_files),$(or $(filter %/$(notdir $(file)),$(SIM_OVERRIDES)),$(file)))
sim_top = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

sim:
	mkdir -p $(SIM_DIR)
	cd $(SIM_DIR) && $(POPPY) sim $(abspath $(sim_sources)) \
	  $(addprefix $(CURDIR)/,$(wildcard models/*.sv)) $(sim_cells) --top $(sim_top) --seed $(SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(SIM_ARGS)

# the register bench in the simulator, on the same files as regs_bench
regs_sim:
	mkdir -p $(BUILD_DIR)/regs/sim
	cd $(BUILD_DIR)/regs/sim && $(POPPY) sim $(addprefix $(CURDIR)/,$(call regs_sources,rtl/rcl_apb_regs.sv)) \
	  --top rcl_apb_regs_tb --seed $(REGS_SEED) --threads 1 +seed=$(REGS_SEED) > sim.log 2>&1; \
	  grep -q '^REGS PASS' sim.log || { tail -20 sim.log; exit 1; }
	@grep -E '^(INFO|REGS)' $(BUILD_DIR)/regs/sim/sim.log

# tool-neutral names for the rest of the project
.PHONY: equivalence-rcl_port equivalence-rcl_top
equivalence-rcl_port: eqcheck-rcl_port
equivalence-rcl_top: eqcheck-rcl_top
