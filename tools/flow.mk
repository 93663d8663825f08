# Physical flow: OpenROAD-flow-scripts driven with laypnr, from the gatesyn
# netlists, per level in build/flow/<level>.

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
FLOW_BUILD := $(CURDIR)/build/flow
LAYPNR := /usr/local/bin/laypnr
PICTURE_EXE := /usr/local/bin/openroad

# DFFHQx4 has no scan twin, the flops are swapped to SDFH by the flow itself
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASR*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1

PORT_NETLIST ?= build/syn/rcl_port/rcl_port.v
PORT_SDC ?= constraints/rcl_port.func.sdc
TOP_NETLIST ?= build/syn/rcl_top/rcl_top.v
TOP_SDC ?= constraints/rcl_top.func.sdc

PORT_WORK := $(FLOW_BUILD)/rcl_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/rcl_port/base
PORT_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rcl_port/config.mk WORK_HOME=$(PORT_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST)) \
  -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

TOP_WORK := $(FLOW_BUILD)/rcl_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rcl_top/base
PORT_VIEWS := $(FLOW_BUILD)/rcl_port/views
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rcl_top/config.mk WORK_HOME=$(TOP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) PORT_VIEWS=$(PORT_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# a database's DEF and picture, written after each stage
FLOW_DEF = FLOW_ODB=$(1) FLOW_DEF=$(2) $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/write_def.tcl
FLOW_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_DEF=$(1) FLOW_IMAGE=$(2) FLOW_LEFS='$(3)' \
  $(PICTURE_EXE) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/save_image.tcl

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
MACRO_SS_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

ASAP7_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: port_floorplan port_place port_abstract top_floorplan top_place \
  check_floorplan check_floorplan_bad flow_clean

# partition
$(PORT_RESULTS)/1_2_yosys.v: $(PORT_NETLIST)
	mkdir -p $(PORT_RESULTS)
	rm -f $(PORT_RESULTS)/1_synth.* $(PORT_RESULTS)/2_* $(PORT_RESULTS)/3_*
	cp $< $@

$(PORT_RESULTS)/1_2_yosys.sdc: $(PORT_SDC)
	mkdir -p $(PORT_RESULTS)
	rm -f $(PORT_RESULTS)/1_synth.* $(PORT_RESULTS)/2_* $(PORT_RESULTS)/3_*
	cp $< $@

port_floorplan: $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_ORFS) floorplan
	$(call FLOW_DEF,$(PORT_RESULTS)/2_floorplan.odb,$(PORT_RESULTS)/2_floorplan.def)

port_place: port_floorplan
	$(PORT_ORFS) place place_repair_timing
	$(call FLOW_DEF,$(PORT_RESULTS)/3_place.odb,$(PORT_RESULTS)/3_place.def)
	$(call FLOW_DEF,$(PORT_RESULTS)/3_6_place_repair_timing.odb,$(PORT_RESULTS)/3_6_place_repair_timing.def)
	$(call FLOW_PICTURE,$(PORT_RESULTS)/3_6_place_repair_timing.def,$(PORT_WORK)/rcl_port_place.png,$(ASAP7_LEFS))
	FLOW_ODB=$(PORT_RESULTS)/3_6_place_repair_timing.odb FLOW_SDC=$(PORT_RESULTS)/3_place.sdc FLOW_LIBS='$(SS_LIBS)' \
	  FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/report_placed.tcl \
	  | tee $(PORT_WORK)/placed_timing.rpt

# views of the placed partition for the top, one corner a session
port_abstract: port_place
	mkdir -p $(PORT_VIEWS)
	grep -v set_driving_cell $(PORT_RESULTS)/3_place.sdc > $(PORT_VIEWS)/rcl_port.views.sdc
	FLOW_ODB=$(PORT_RESULTS)/3_6_place_repair_timing.odb FLOW_SDC=$(PORT_VIEWS)/rcl_port.views.sdc \
	  FLOW_VIEWS=$(PORT_VIEWS) FLOW_LIBS='$(SS_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/rcl_port/abstract.tcl

# top
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $< $@

top_floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) floorplan
	$(call FLOW_DEF,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def)

top_place: top_floorplan
	$(TOP_ORFS) place place_repair_timing
	$(call FLOW_DEF,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.def)
	$(call FLOW_DEF,$(TOP_RESULTS)/3_6_place_repair_timing.odb,$(TOP_RESULTS)/3_6_place_repair_timing.def)
	$(call FLOW_PICTURE,$(TOP_RESULTS)/3_6_place_repair_timing.def,$(TOP_WORK)/rcl_top_place.png,$(ASAP7_LEFS) $(MACRO_LEFS) $(PORT_VIEWS)/rcl_port.lef)
	FLOW_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb FLOW_SDC=$(TOP_RESULTS)/3_place.sdc \
	  FLOW_LIBS='$(SS_LIBS) $(MACRO_SS_LIBS) $(PORT_VIEWS)/rcl_port_ss.lib' FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/report_placed.tcl \
	  | tee $(TOP_WORK)/placed_timing.rpt

# floorplan and scan targets
check_floorplan:
	python3 scripts/check_floorplan.py --level rcl_port --def $(PORT_RESULTS)/3_6_place_repair_timing.def \
	  --config flow/rcl_port/config.mk --lef $(ASAP7_LEFS)
	python3 scripts/check_floorplan.py --level rcl_top --def $(TOP_RESULTS)/3_6_place_repair_timing.def \
	  --config flow/rcl_top/config.mk --lef $(ASAP7_LEFS) $(MACRO_LEFS) $(PORT_VIEWS)/rcl_port.lef

# the check must reject the bad case, for these reasons and without a crash
FLOORPLAN_BAD = tests/cases/floorplan_bad
check_floorplan_bad:
	mkdir -p $(FLOW_BUILD)
	python3 scripts/check_floorplan.py --level rcl_top --def $(FLOORPLAN_BAD)/bad.def \
	  --config $(FLOORPLAN_BAD)/config.mk --lef $(ASAP7_LEFS) $(MACRO_LEFS) \
	  > $(FLOW_BUILD)/check_floorplan_bad.log; test $$? -eq 1
	grep -F "in orientation E" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "chain 64 mixes clocks" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "routing layers are M2 to M8" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "pin scan_out[64] is on the north edge" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "was not swapped for a scan flop" $(FLOW_BUILD)/check_floorplan_bad.log

flow_clean:
	rm -rf $(FLOW_BUILD)
