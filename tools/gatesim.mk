POPPY ?= poppy
PYTHON ?= python3
TOOL_THREADS ?= 4
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow

# netlists: the routed partition, and the top, which instantiates it
GATESIM_PORT_NETLIST ?= $(BUILD_DIR)/flow/rcl_port/results/asap7/rcl_port/base/6_final.v
GATESIM_TOP_NETLIST ?= $(BUILD_DIR)/flow/rcl_top/results/asap7/rcl_top/base/6_final.v
GATESIM_SEED ?= 1
GATESIM_DIR := $(CURDIR)/$(BUILD_DIR)/gatesim

gatesim_stdcell := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
gatesim_kit := $(addprefix $(gatesim_stdcell)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
gatesim_macros := $(CURDIR)/models/fakeram7_256x256.sv $(CURDIR)/models/fakeregfile_128x64.sv
gatesim_port = $(abspath $(GATESIM_PORT_NETLIST))
gatesim_top = $(abspath $(GATESIM_TOP_NETLIST))
gatesim_tb := $(CURDIR)/tb/gate
gatesim_python = $(PYTHON) -B

# run folder, netlists for the LVT wrappers
define gatesim_prepare
rm -rf $(1)
mkdir -p $(1)
for netlist in $(2); do test -f $$netlist || { echo "gatesim: $$netlist is missing" >&2; exit 1; }; done
$(gatesim_python) $(gatesim_tb)/lvt_cells.py --cells $(gatesim_kit) --netlists $(2) --output $(1)/lvt_cells.v
endef

# run folder, top module, sources; the log is sim.log and the status sim.status
define gatesim_run
cd $(1) && timeout 900 $(POPPY) sim -nospecify --timescale 1ns/1ps $(3) $(1)/lvt_cells.v $(gatesim_kit) \
  --top $(2) --seed $(GATESIM_SEED) --threads $(TOOL_THREADS) > sim.log 2>&1; echo $$? > sim.status
endef

# chain table of a netlist, with its partition where it has one
define gatesim_chains
$(gatesim_python) $(gatesim_tb)/scan_chains.py --netlist $(2) $(if $(3),--partition $(3)) \
  --cells $(gatesim_kit) $(gatesim_macros) --package $(1)/scan_chains_pkg.sv --report $(1)/chains.txt > /dev/null
endef

gatesim_scan_sources = $(1)/scan_chains_pkg.sv $(gatesim_tb)/scan_shift_checker.sv
gatesim_reset_sources := $(gatesim_tb)/reset_stimulus.sv $(gatesim_tb)/unknown_watch.sv

define gatesim_pass
@cat $(1)/sim.status | grep -qx 0 || { tail -20 $(1)/sim.log; exit 1; }
@grep -F "$(2)" $(1)/sim.log
endef

.PHONY: gatesim scan_shift_sim scan_shift_sim_port scan_shift_sim_top scan_shift_sim_bad \
  four_state_reset_sim four_state_reset_sim_port four_state_reset_sim_top four_state_reset_sim_bad

gatesim: scan_shift_sim scan_shift_sim_bad four_state_reset_sim four_state_reset_sim_bad

# scan shift through every chain
scan_shift_sim: scan_shift_sim_port scan_shift_sim_top

scan_shift_sim_port:
	$(call gatesim_prepare,$(GATESIM_DIR)/scan_rcl_port,$(gatesim_port))
	$(call gatesim_chains,$(GATESIM_DIR)/scan_rcl_port,$(gatesim_port))
	$(call gatesim_run,$(GATESIM_DIR)/scan_rcl_port,rcl_port_scan_tb,\
	  $(call gatesim_scan_sources,$(GATESIM_DIR)/scan_rcl_port) $(gatesim_tb)/rcl_port_scan_tb.sv $(gatesim_port))
	$(call gatesim_pass,$(GATESIM_DIR)/scan_rcl_port,SCAN SHIFT PASS)

scan_shift_sim_top:
	$(call gatesim_prepare,$(GATESIM_DIR)/scan_rcl_top,$(gatesim_top) $(gatesim_port))
	$(call gatesim_chains,$(GATESIM_DIR)/scan_rcl_top,$(gatesim_top),$(gatesim_port))
	$(call gatesim_run,$(GATESIM_DIR)/scan_rcl_top,rcl_top_scan_tb,\
	  $(call gatesim_scan_sources,$(GATESIM_DIR)/scan_rcl_top) $(gatesim_tb)/rcl_top_scan_tb.sv \
	  $(gatesim_top) $(gatesim_port) $(gatesim_macros))
	$(call gatesim_pass,$(GATESIM_DIR)/scan_rcl_top,SCAN SHIFT PASS)

# The bad case is the partition with one chain cut by its own script. It must
# fail on that chain alone, with the other chains intact.
SCAN_BAD = tests/cases/scan_chain_cut
scan_shift_sim_bad:
	$(call gatesim_prepare,$(GATESIM_DIR)/scan_bad,$(gatesim_port))
	$(gatesim_python) $(SCAN_BAD)/cut_link.py --netlist $(gatesim_port) --cells $(gatesim_kit) --chain 3 \
	  --output $(GATESIM_DIR)/scan_bad/cut.v
	$(call gatesim_chains,$(GATESIM_DIR)/scan_bad,$(GATESIM_DIR)/scan_bad/cut.v)
	$(call gatesim_run,$(GATESIM_DIR)/scan_bad,rcl_port_scan_tb,\
	  $(call gatesim_scan_sources,$(GATESIM_DIR)/scan_bad) $(gatesim_tb)/rcl_port_scan_tb.sv $(GATESIM_DIR)/scan_bad/cut.v)
	grep -qx 1 $(GATESIM_DIR)/scan_bad/sim.status
	grep -E "^chain 3: .*broken, reaches an open pin" $(GATESIM_DIR)/scan_bad/chains.txt
	grep -F "chain 3: no known bit within" $(GATESIM_DIR)/scan_bad/sim.log
	grep -F "chain 2: length 2957 (netlist 2957), inverts, 200 bits compared, 0 mismatches" $(GATESIM_DIR)/scan_bad/sim.log
	grep -F "SCAN SHIFT FAIL: 2 faults" $(GATESIM_DIR)/scan_bad/sim.log

# four-state reset from an unknown start
four_state_reset_sim: four_state_reset_sim_port four_state_reset_sim_top

four_state_reset_sim_port:
	$(call gatesim_prepare,$(GATESIM_DIR)/reset_rcl_port,$(gatesim_port))
	$(call gatesim_run,$(GATESIM_DIR)/reset_rcl_port,rcl_port_reset_tb,\
	  $(gatesim_reset_sources) $(gatesim_tb)/rcl_port_reset_tb.sv $(gatesim_port))
	$(call gatesim_pass,$(GATESIM_DIR)/reset_rcl_port,RESET X PASS)

four_state_reset_sim_top:
	$(call gatesim_prepare,$(GATESIM_DIR)/reset_rcl_top,$(gatesim_top) $(gatesim_port))
	$(call gatesim_run,$(GATESIM_DIR)/reset_rcl_top,rcl_top_reset_tb,\
	  $(gatesim_reset_sources) $(gatesim_tb)/rcl_top_reset_tb.sv $(gatesim_top) $(gatesim_port) $(gatesim_macros))
	$(call gatesim_pass,$(GATESIM_DIR)/reset_rcl_top,RESET X PASS)

# The bad case is the partition with the register behind stg_push left
# without data. It must fail on that output alone.
RESET_BAD = tests/cases/reset_output_open
four_state_reset_sim_bad:
	$(call gatesim_prepare,$(GATESIM_DIR)/reset_bad,$(gatesim_port))
	$(gatesim_python) $(RESET_BAD)/open_output_flop.py --netlist $(gatesim_port) --cells $(gatesim_kit) --port stg_push \
	  --output $(GATESIM_DIR)/reset_bad/open.v
	$(call gatesim_run,$(GATESIM_DIR)/reset_bad,rcl_port_reset_tb,\
	  $(gatesim_reset_sources) $(gatesim_tb)/rcl_port_reset_tb.sv $(GATESIM_DIR)/reset_bad/open.v)
	grep -qx 1 $(GATESIM_DIR)/reset_bad/sim.status
	grep -F "control stg_push: unknown in 200 of 200 samples" $(GATESIM_DIR)/reset_bad/sim.log
	grep -F "control win_free: known in 200 samples" $(GATESIM_DIR)/reset_bad/sim.log
	grep -F "RESET X FAIL: 1 of 5 control outputs unknown after reset" $(GATESIM_DIR)/reset_bad/sim.log
