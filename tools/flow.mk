# OpenROAD-flow-scripts run by laypnr on the gatesyn netlists, each level in
# build/flow/<level>. The clock tree starts from 3_place.odb, so that is the
# placement that CI judges; the flow's side stage of timing repair after
# placement is not run, since nothing downstream reads it.

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
FLOW_THREADS ?= 4
FLOW_BUILD := $(CURDIR)/$(BUILD_DIR)/flow
LAYPNR := /usr/local/bin/laypnr
PICTURE_EXE := /usr/local/bin/openroad

# cells the flow may not add; the platform's own list is overwritten from
# the command line, DFFHQx4 goes because it has no scan twin, and the scan
# flops stay free so that the swapped flops can be sized
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASR*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1

PORT_NETLIST ?= $(BUILD_DIR)/rcl_port/synth/rcl_port.v
PORT_SDC ?= constraints/rcl_port.func.sdc
TOP_NETLIST ?= $(BUILD_DIR)/rcl_top/synth/rcl_top.v
TOP_SDC ?= constraints/rcl_top.func.sdc

# the synthesis outputs are given with -o, so that the flow never redoes them
PORT_WORK := $(FLOW_BUILD)/rcl_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/rcl_port/base
PORT_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rcl_port/config.mk WORK_HOME=$(PORT_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST)) \
  -o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

TOP_WORK := $(FLOW_BUILD)/rcl_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rcl_top/base
PORT_VIEWS := $(PORT_WORK)/views
PORT_ROUTED_VIEWS := $(PORT_WORK)/views_routed
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rcl_top/config.mk WORK_HOME=$(TOP_WORK) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) PORT_VIEWS=$(PORT_ROUTED_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2[0-2]*.lib*))
TT_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2[0-2]*.lib*))
FF_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[0-2]*.lib*))
MACRO_SS_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
ASAP7_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# DEF (and netlist) of a database, its picture, and its placed timing at SS
FLOW_DEF = FLOW_ODB=$(1) FLOW_DEF=$(2) $(if $(3),FLOW_VERILOG=$(3)) \
  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/write_def.tcl
FLOW_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_DEF=$(1) FLOW_IMAGE=$(2) FLOW_LEFS='$(3)' FLOW_AREA='$(4)' \
  $(PICTURE_EXE) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/save_image.tcl
FLOW_TIMING = FLOW_ODB=$(1) FLOW_SDC=$(2) FLOW_LIBS='$(3)' FLOW_HOME=$(FLOW_HOME) \
  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/report_placed.tcl > $(4)

.PHONY: port_floorplan port_place port_abstract top_floorplan top_place top_groute \
  check_floorplan check_floorplan_port check_floorplan_top check_floorplan_bad flow_clean

# partition
# the level's stages start again when the content of a netlist, constraint or
# layout script changes
$(eval $(call content_stamp,flow-rcl_port,$(PORT_NETLIST) $(PORT_SDC) $(wildcard flow/rcl_port/* flow/common/*) tools/flow.mk))
$(BUILD_DIR)/stamps/flow-rcl_port.sha: $(PORT_NETLIST)
$(PORT_RESULTS)/1_2_yosys.v: $(BUILD_DIR)/stamps/flow-rcl_port.sha
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.* $(@D)/2_* $(@D)/3_*
	cp $(PORT_NETLIST) $@

$(PORT_RESULTS)/1_2_yosys.sdc: $(BUILD_DIR)/stamps/flow-rcl_port.sha
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.* $(@D)/2_* $(@D)/3_*
	cp $(PORT_SDC) $@

port_floorplan: $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_ORFS) floorplan
	$(call FLOW_DEF,$(PORT_RESULTS)/2_floorplan.odb,$(PORT_RESULTS)/2_floorplan.def)

port_place: port_floorplan
	$(PORT_ORFS) place
	$(call FLOW_DEF,$(PORT_RESULTS)/3_place.odb,$(PORT_RESULTS)/3_place.def,$(PORT_RESULTS)/3_place.v)
	$(call FLOW_PICTURE,$(PORT_RESULTS)/3_place.def,$(PORT_WORK)/rcl_port_place.png,$(ASAP7_LEFS))
	$(call FLOW_TIMING,$(PORT_RESULTS)/3_place.odb,$(PORT_RESULTS)/3_place.sdc,$(SS_LIBS),$(PORT_WORK)/placed_timing.rpt)
	grep -A1 "^worst slack" $(PORT_WORK)/placed_timing.rpt

# views of the placed partition, which CI's early check of the top reads,
# written from constraints without the driving cells, which the timing model
# would count into its arcs
port_abstract: port_place
	mkdir -p $(PORT_VIEWS)
	grep -v set_driving_cell $(PORT_RESULTS)/3_place.sdc > $(PORT_VIEWS)/rcl_port.views.sdc
	$(call PORT_VIEW,ss,$(SS_LIBS),1)
	$(call PORT_VIEW,tt,$(TT_LIBS),0)
	$(call PORT_VIEW,ff,$(FF_LIBS),0)

# one corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output
PORT_VIEW = FLOW_ODB=$(PORT_RESULTS)/3_place.odb FLOW_SDC=$(PORT_VIEWS)/rcl_port.views.sdc \
	  FLOW_VIEWS=$(PORT_VIEWS) FLOW_LIBS='$(2)' FLOW_VIEW_CORNER=$(1) FLOW_WRITE_LEF=$(3) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/rcl_port/abstract.tcl > $(PORT_VIEWS)/abstract_$(1).log

# top
# the level's stages start again when the content of a netlist, constraint or
# layout script changes
TOP_PORT_VIEWS = $(addprefix $(PORT_ROUTED_VIEWS)/,rcl_port.lef rcl_port_ss.lib rcl_port_tt.lib rcl_port_ff.lib)
$(eval $(call content_stamp,flow-rcl_top,$(TOP_NETLIST) $(TOP_SDC) constraints/rcl_top.shift.sdc $(wildcard flow/rcl_top/* flow/common/*) tools/flow.mk tools/rcl_top_buses.tcl tools/rcl_top_repair.tcl $(TOP_PORT_VIEWS)))
$(BUILD_DIR)/stamps/flow-rcl_top.sha: $(TOP_NETLIST) port_routed_abstract
$(TOP_RESULTS)/1_2_yosys.v: $(BUILD_DIR)/stamps/flow-rcl_top.sha
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.* $(@D)/2_* $(@D)/3_*
	cp $(TOP_NETLIST) $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(BUILD_DIR)/stamps/flow-rcl_top.sha
	mkdir -p $(@D)
	rm -f $(@D)/1_synth.* $(@D)/2_* $(@D)/3_*
	cp $(TOP_SDC) $@

top_floorplan: port_routed_abstract $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) floorplan
	$(call FLOW_DEF,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def)

top_place: top_floorplan
	$(TOP_ORFS) place
	$(call FLOW_DEF,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.def,$(TOP_RESULTS)/3_place.v)
	$(call FLOW_PICTURE,$(TOP_RESULTS)/3_place.def,$(TOP_WORK)/rcl_top_place.png,$(ASAP7_LEFS) $(MACRO_LEFS) $(PORT_ROUTED_VIEWS)/rcl_port.lef)
	$(call FLOW_PICTURE,$(TOP_RESULTS)/3_place.def,$(TOP_WORK)/rcl_top_place_band.png,$(ASAP7_LEFS) $(MACRO_LEFS) $(PORT_ROUTED_VIEWS)/rcl_port.lef,240 190 480 360.99)
	$(call FLOW_TIMING,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.sdc,$(SS_LIBS) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_ss.lib,$(TOP_WORK)/placed_timing.rpt)
	grep -A1 "^worst slack" $(TOP_WORK)/placed_timing.rpt

# floorplan and scan targets of the placed levels
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py
check_floorplan: check_floorplan_port check_floorplan_top

check_floorplan_port:
	$(FLOORPLAN_CHECK) --level rcl_port --def $(PORT_RESULTS)/3_place.def \
	  --config flow/rcl_port/config.mk --lef $(ASAP7_LEFS) --pending signoff/pending

check_floorplan_top:
	$(FLOORPLAN_CHECK) --level rcl_top --def $(TOP_RESULTS)/3_place.def \
	  --config flow/rcl_top/config.mk --lef $(ASAP7_LEFS) $(MACRO_LEFS) $(PORT_ROUTED_VIEWS)/rcl_port.lef \
	  --pending signoff/pending

# the bad case must fail for these reasons, and not by a crash
FLOORPLAN_BAD = tests/cases/floorplan_bad
check_floorplan_bad:
	mkdir -p $(FLOW_BUILD)
	$(FLOORPLAN_CHECK) --level rcl_top --def $(FLOORPLAN_BAD)/bad.def \
	  --config $(FLOORPLAN_BAD)/config.mk --lef $(ASAP7_LEFS) $(MACRO_LEFS) --pending $(FLOORPLAN_BAD)/pending \
	  > $(FLOW_BUILD)/check_floorplan_bad.log; test $$? -eq 1
	grep -F "outline 2.50:1 is outside 2.70:1 to 3.30:1, and the aspect_ratio row of the pending list gives 2.24:1" \
	  $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "in orientation E" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "chain 64 mixes clocks" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "routing layers are M2 to M8" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "pin scan_out[64] is on the north edge" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "pin prs_valid is on M4, M5/M7 wanted" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "pin prs_valid lies over memory ram1" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -F "was not swapped for a scan flop" $(FLOW_BUILD)/check_floorplan_bad.log

flow_clean:
	rm -rf $(FLOW_BUILD)

# legality, supply connection and constraint coverage of the placed partition
.PHONY: port_checks
port_checks: port_place
	FLOW_CHECK_REPORT=$(PORT_WORK)/check_setup.rpt FLOW_LIBS='$(SS_LIBS)' \
	  FLOW_ODB=$(PORT_RESULTS)/3_place.odb FLOW_SDC=$(PORT_RESULTS)/3_place.sdc \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/common/check_placed.tcl > $(PORT_WORK)/check_placed.log 2>&1 \
	  || (tail -20 $(PORT_WORK)/check_placed.log; exit 1)
	grep -F "placed check: pass" $(PORT_WORK)/check_placed.log

# clock tree, routing and finish of the partition
# From the tree on, setup is repaired at the slow corner and hold at the fast
# one, and routing takes eight threads. The hold margin of 10 ps covers the
# 4 to 6 ps that hold inside a partition loses in flat timing at the top.
PORT_ROUTE_THREADS := 8
PORT_CORNERS = CORNERS='slow fast' SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES)' FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES)' \
  HOLD_SLACK_MARGIN=10
PORT_LATE_ORFS = $(PORT_ORFS) $(PORT_CORNERS) NUM_CORES=$(PORT_ROUTE_THREADS)
PORT_STAGE_REPORT = FLOW_ODB=$(PORT_RESULTS)/$(1).odb FLOW_SDC=$(PORT_RESULTS)/$(2).sdc FLOW_LIBS='$(3)' \
  FLOW_SDC_COPY=$(PORT_WORK)/$(5:.rpt=.sdc) FLOW_PARASITICS=$(4) FLOW_HOME=$(FLOW_HOME) \
  $(LAYPNR) -exit -threads $(PORT_ROUTE_THREADS) $(CURDIR)/flow/rcl_port/report_stage.tcl > $(PORT_WORK)/$(5)

.PHONY: port_cts port_groute port_route port_final port_routed_abstract
port_cts: port_place
	$(PORT_LATE_ORFS) cts
	$(call PORT_STAGE_REPORT,4_cts,4_cts,$(SS_LIBS),placement,cts_ss.rpt)
	$(call PORT_STAGE_REPORT,4_cts,4_cts,$(FF_LIBS),placement,cts_ff.rpt)
	grep -A1 "^worst slack\|^tns\|^hold buffers\|^slvt" $(PORT_WORK)/cts_ss.rpt $(PORT_WORK)/cts_ff.rpt

port_groute: port_cts
	$(PORT_LATE_ORFS) grt
	FLOW_GUIDES=$(PORT_RESULTS)/route.guide $(call PORT_STAGE_REPORT,5_1_grt,5_1_grt,$(SS_LIBS),groute,groute_ss.rpt)
	FLOW_GUIDES=$(PORT_RESULTS)/route.guide $(call PORT_STAGE_REPORT,5_1_grt,5_1_grt,$(FF_LIBS),groute,groute_ff.rpt)
	grep -A1 "^worst slack\|^tns\|^hold buffers\|^slvt" $(PORT_WORK)/groute_ss.rpt $(PORT_WORK)/groute_ff.rpt
	grep -A11 "^\[INFO GRT-0096\]" $(PORT_WORK)/logs/asap7/rcl_port/base/5_1_grt.log

port_route: port_groute
	$(PORT_LATE_ORFS) route
	grep "DRT-0199\|Number of violations" $(PORT_WORK)/logs/asap7/rcl_port/base/5_2_route.log | tail -3

# the DEF that sign-off reads is written again from the final database
port_final: port_route
	$(PORT_LATE_ORFS) finish
	$(call FLOW_DEF,$(PORT_RESULTS)/6_final.odb,$(PORT_RESULTS)/6_final.def)
	$(call PORT_STAGE_REPORT,6_final,6_final,$(SS_LIBS),extract,final_ss.rpt)
	$(call PORT_STAGE_REPORT,6_final,6_final,$(FF_LIBS),extract,final_ff.rpt)
	grep -A1 "^worst slack\|^tns\|^hold buffers\|^slvt" $(PORT_WORK)/final_ss.rpt $(PORT_WORK)/final_ff.rpt

# views of the routed partition, which the top reads
# They are written into a folder of their own and copied over only where
# their content changed, since the top's stages start again on newer views.
port_routed_abstract: port_final
	mkdir -p $(PORT_ROUTED_VIEWS)/written
	grep -v set_driving_cell $(PORT_RESULTS)/6_final.sdc > $(PORT_ROUTED_VIEWS)/written/rcl_port.views.sdc
	$(call PORT_ROUTED_VIEW,ss,$(SS_LIBS),1)
	$(call PORT_ROUTED_VIEW,tt,$(TT_LIBS),0)
	$(call PORT_ROUTED_VIEW,ff,$(FF_LIBS),0)
	for view in rcl_port.views.sdc $(notdir $(TOP_PORT_VIEWS)); do \
	  cmp -s $(PORT_ROUTED_VIEWS)/written/$$view $(PORT_ROUTED_VIEWS)/$$view || cp $(PORT_ROUTED_VIEWS)/written/$$view $(PORT_ROUTED_VIEWS)/$$view; \
	done

PORT_ROUTED_VIEW = FLOW_ODB=$(PORT_RESULTS)/6_final.odb FLOW_SDC=$(PORT_ROUTED_VIEWS)/written/rcl_port.views.sdc \
	  FLOW_VIEWS=$(PORT_ROUTED_VIEWS)/written FLOW_LIBS='$(2)' FLOW_VIEW_CORNER=$(1) FLOW_WRITE_LEF=$(3) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/rcl_port/abstract_routed.tcl > $(PORT_ROUTED_VIEWS)/abstract_$(1).log

# clock tree, routing and finish of the top
# As in the partition, setup is repaired at the slow corner and hold at the
# fast one, each corner with the memories and the partition's own view. The
# top's paths are timed the same way flat, so its hold margin is 5 ps.
TOP_CORNER_LIBS_SS = $(SS_LIBS) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_ss.lib
TOP_CORNER_LIBS_FF = $(FF_LIBS) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_ff.lib
TOP_CORNERS = CORNERS='slow fast' SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_ss.lib' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_ff.lib' HOLD_SLACK_MARGIN=5
TOP_LATE_ORFS = $(TOP_ORFS) $(TOP_CORNERS) NUM_CORES=$(PORT_ROUTE_THREADS)
TOP_STAGE_REPORT = FLOW_ODB=$(TOP_RESULTS)/$(1).odb FLOW_SDC=$(TOP_RESULTS)/$(2).sdc FLOW_LIBS='$(3)' \
  FLOW_SDC_COPY=$(TOP_WORK)/$(5:.rpt=.sdc) FLOW_PARASITICS=$(4) FLOW_HOME=$(FLOW_HOME) \
  $(LAYPNR) -exit -threads $(PORT_ROUTE_THREADS) $(CURDIR)/flow/rcl_port/report_stage.tcl > $(TOP_WORK)/$(5)

.PHONY: top_cts top_route top_final
top_cts: top_place
	$(TOP_LATE_ORFS) cts
	$(call TOP_STAGE_REPORT,4_cts,4_cts,$(TOP_CORNER_LIBS_SS),placement,cts_ss.rpt)
	$(call TOP_STAGE_REPORT,4_cts,4_cts,$(TOP_CORNER_LIBS_FF),placement,cts_ff.rpt)
	grep -A1 "^worst slack\|^tns\|^hold buffers\|^slvt" $(TOP_WORK)/cts_ss.rpt $(TOP_WORK)/cts_ff.rpt

top_groute: top_cts
	$(TOP_LATE_ORFS) grt
	FLOW_GUIDES=$(TOP_RESULTS)/route.guide $(call TOP_STAGE_REPORT,5_1_grt,5_1_grt,$(TOP_CORNER_LIBS_SS),groute,groute_ss.rpt)
	FLOW_GUIDES=$(TOP_RESULTS)/route.guide $(call TOP_STAGE_REPORT,5_1_grt,5_1_grt,$(TOP_CORNER_LIBS_FF),groute,groute_ff.rpt)
	grep -A1 "^worst slack\|^tns\|^hold buffers\|^slvt" $(TOP_WORK)/groute_ss.rpt $(TOP_WORK)/groute_ff.rpt
	grep -A11 "^\[INFO GRT-0096\]" $(TOP_WORK)/logs/asap7/rcl_top/base/5_1_grt.log
	$(call FLOW_DEF,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/5_1_grt.def)
	python3 flow/rcl_top/congestion_map.py --report $(TOP_WORK)/reports/asap7/rcl_top/base/congestion.rpt \
	  --def $(TOP_RESULTS)/5_1_grt.def --lef $(MACRO_LEFS) $(PORT_ROUTED_VIEWS)/rcl_port.lef \
	  --out $(TOP_WORK)/rcl_top_congestion.png

top_route: top_groute
	$(TOP_LATE_ORFS) route
	grep "DRT-0199\|Number of violations" $(TOP_WORK)/logs/asap7/rcl_top/base/5_2_route.log | tail -3

top_final: top_route
	$(TOP_LATE_ORFS) finish
	$(call FLOW_DEF,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.def)
	FLOW_IMAGE_WIDTH=800 $(call FLOW_PICTURE,$(TOP_RESULTS)/6_final.def,$(TOP_WORK)/rcl_top_route.png,$(ASAP7_LEFS) $(MACRO_LEFS) $(PORT_ROUTED_VIEWS)/rcl_port.lef)
	$(call TOP_STAGE_REPORT,6_final,6_final,$(TOP_CORNER_LIBS_SS),extract,final_ss.rpt)
	$(call TOP_STAGE_REPORT,6_final,6_final,$(TOP_CORNER_LIBS_FF),extract,final_ff.rpt)
	grep -A1 "^worst slack\|^tns\|^hold buffers\|^slvt" $(TOP_WORK)/final_ss.rpt $(TOP_WORK)/final_ff.rpt

# legality and supply of the routed top, which stand in for sign-off's
# placement check while that check stops on this layout
.PHONY: top_checks
top_checks:
	FLOW_ODB=$(TOP_RESULTS)/6_final.odb $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/rcl_top/check_final.tcl \
	  > $(TOP_WORK)/check_final.log 2>&1 || (tail -20 $(TOP_WORK)/check_final.log; exit 1)
	grep -F "final check: pass" $(TOP_WORK)/check_final.log

# the same check must fail on a copy with two cells on one spot
.PHONY: top_checks_bad
top_checks_bad:
	FLOW_ODB=$(TOP_RESULTS)/6_final.odb FLOW_BAD_ODB=$(TOP_WORK)/final_check_bad.odb \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/tests/cases/final_check_bad/overlap.tcl > $(TOP_WORK)/final_check_bad.log 2>&1
	FLOW_ODB=$(TOP_WORK)/final_check_bad.odb $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/rcl_top/check_final.tcl \
	  > $(TOP_WORK)/check_final_bad.log 2>&1; test $$? -ne 0
	! grep -F "final check: pass" $(TOP_WORK)/check_final_bad.log
	grep -iF "overlap" $(TOP_WORK)/check_final_bad.log
