# views for chip integration, written by laypnr from the routed databases of
# both levels into build/handoff

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := flow/handoff/views.txt
HANDOFF_MEMORIES := fakeram7_256x256 fakeregfile_128x64

# each corner's cells, the memories' one view and the partition's view of
# the same corner
HANDOFF_LIBS_ss = $(SS_LIBS) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_ss.lib
HANDOFF_LIBS_tt = $(TT_LIBS) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_tt.lib
HANDOFF_LIBS_ff = $(FF_LIBS) $(MACRO_SS_LIBS) $(PORT_ROUTED_VIEWS)/rcl_port_ff.lib

# The committed constraints source the sign-off installation's helper for the
# port budgets. The copy falls back to budgets at the clock ports where that
# helper is absent, so that an integrator's tool can read it.
HANDOFF_SDC_HELPER = if {[file exists /opt/signoff/sdc.tcl]} { source /opt/signoff/sdc.tcl } \
  else { proc at_mean_arrival {clock} { list -clock $$clock } }

# one session a mode and corner, since with several corners loaded the fast
# model takes the slow clock-to-output, and each from constraints without the
# driving cells, which the model would count into its arcs
HANDOFF_MODEL = HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_LIBS='$(HANDOFF_LIBS_$(2))' \
  HANDOFF_SDC=$(HANDOFF_WORK)/rcl_top.$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_LIBERTY=$(HANDOFF_DIR)/rcl_top_$(1)_$(2).lib HANDOFF_CLOCKS=$(HANDOFF_DIR)/rcl_top_$(1)_$(2).clocks.txt \
  FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff/timing_model.tcl \
  > $(HANDOFF_WORK)/timing_model_$(1)_$(2).log 2>&1 || { tail -5 $(HANDOFF_WORK)/timing_model_$(1)_$(2).log; exit 1; }

.PHONY: handoff handoff_views handoff_list handoff_list_bad skew_export_bad gds_cells_bad abstract_bad \
  timing_model_bad

# the routed layouts of both levels, then their views
handoff: top_final port_routed_abstract
	$(MAKE) --no-print-directory handoff_views

# views of an existing build, with no layout stage before them
handoff_views:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)

# layout
	$(PYTHON) flow/handoff/gds_cells.py --gds $(TOP_RESULTS)/6_final.gds --top rcl_top --partition rcl_port \
	  --abstract $(HANDOFF_MEMORIES) --out $(HANDOFF_DIR)/rcl_top.gds.txt
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/rcl_top.gds
	cp $(PORT_RESULTS)/6_final.gds $(HANDOFF_DIR)/rcl_port.gds

# abstracts
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF_DIR)/rcl_top.lef \
	  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/abstract.log; exit 1)
	cp $(PORT_ROUTED_VIEWS)/rcl_port.lef $(HANDOFF_DIR)/rcl_port.lef

# constraints
	$(foreach mode,$(HANDOFF_MODES),\
	  sed 's|^source /opt/signoff/sdc.tcl$$|$(HANDOFF_SDC_HELPER)|' constraints/rcl_top.$(mode).sdc \
	    | cat flow/handoff/sdc_note.sdc - > $(HANDOFF_DIR)/rcl_top.$(mode).sdc && \
	  grep -q '^if {\[file exists /opt/signoff/sdc.tcl\]}' $(HANDOFF_DIR)/rcl_top.$(mode).sdc && \
	  grep -v set_driving_cell $(HANDOFF_DIR)/rcl_top.$(mode).sdc > $(HANDOFF_WORK)/rcl_top.$(mode).sdc &&) true
	$(PYTHON) scripts/handoff/skew_export.py --schedule $(SKEW_SCHEDULE) --corners ss ff --out $(HANDOFF_DIR)/rcl_top.skew_schedule.txt

# timing models
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_MODEL,$(mode),$(corner));))

# netlists and parasitics
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/rcl_top.v
	cp $(PORT_RESULTS)/6_final.v $(HANDOFF_DIR)/rcl_port.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/rcl_top.spef
	cp $(PORT_RESULTS)/6_final.spef $(HANDOFF_DIR)/rcl_port.spef

	$(MAKE) --no-print-directory handoff_list

handoff_list:
	$(PYTHON) scripts/handoff/list.py --dir $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) --out $(HANDOFF_DIR)/MANIFEST.txt

# the listing must fail on a folder with a view missing, one empty and one
# that was not asked for
HANDOFF_BAD := tests/cases/handoff_list_bad
handoff_list_bad:
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff/list.py --dir $(HANDOFF_BAD)/views --views $(HANDOFF_BAD)/views.txt \
	  --out $(HANDOFF_WORK)/bad/MANIFEST.txt > $(HANDOFF_WORK)/list_bad.log; test $$? -eq 1
	grep -F "FAULT rcl_top.gds is missing" $(HANDOFF_WORK)/list_bad.log
	grep -F "FAULT rcl_top.lef is empty" $(HANDOFF_WORK)/list_bad.log
	grep -F "FAULT stray.txt is not in the list of views" $(HANDOFF_WORK)/list_bad.log
	grep -F "handoff list: 1 of 3 views" $(HANDOFF_WORK)/list_bad.log

# the export must refuse an offset without its measured figures
skew_export_bad:
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff/skew_export.py --schedule $(SKEW_BAD)/listed_late.toml --corners ss ff \
	  --out $(HANDOFF_WORK)/skew_bad.txt > $(HANDOFF_WORK)/skew_export_bad.log; test $$? -eq 1
	grep -F "offset partition_capture has no measured figure for ff: FAIL" $(HANDOFF_WORK)/skew_export_bad.log
	test ! -e $(HANDOFF_WORK)/skew_bad.txt

# the cell report must fail on a top whose partition and cells have no layout
GDS_CELLS_BAD := tests/cases/gds_cells_bad
gds_cells_bad:
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) $(GDS_CELLS_BAD)/make_bad.py $(HANDOFF_WORK)/cells_bad.gds
	$(PYTHON) flow/handoff/gds_cells.py --gds $(HANDOFF_WORK)/cells_bad.gds --top rcl_top --partition rcl_port \
	  --abstract $(HANDOFF_MEMORIES) --out $(HANDOFF_WORK)/cells_bad.txt > $(HANDOFF_WORK)/gds_cells_bad.log; test $$? -eq 1
	grep -F "partition rcl_port is placed but has no layout" $(HANDOFF_WORK)/gds_cells_bad.log
	grep -F "cell INVx1_ASAP7_75t_R is placed but has no layout" $(HANDOFF_WORK)/gds_cells_bad.log
	grep -F "memory fakeram7_256x256: 1 placed, no layout" $(HANDOFF_WORK)/gds_cells_bad.log

# the abstract must fail on a copy of the routed top whose ground pin is
# named otherwise
abstract_bad:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/no_ground.odb
	HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_BAD_ODB=$(HANDOFF_WORK)/no_ground.odb \
	  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) $(CURDIR)/tests/cases/abstract_bad/no_ground.tcl > $(HANDOFF_WORK)/no_ground.log 2>&1
	HANDOFF_ODB=$(HANDOFF_WORK)/no_ground.odb HANDOFF_LEF=$(HANDOFF_WORK)/no_ground.lef \
	  $(LAYPNR) -exit -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract_bad.log 2>&1; test $$? -eq 1
	grep -F "abstract: supply pin VSS is missing" $(HANDOFF_WORK)/abstract_bad.log
	rm -f $(HANDOFF_WORK)/no_ground.odb

# the model must fail on a small block whose second clock reaches no register
TIMING_MODEL_BAD := tests/cases/timing_model_bad
timing_model_bad:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/tiny.odb
	HANDOFF_LEFS='$(word 1,$(ASAP7_LEFS)) $(word 2,$(ASAP7_LEFS))' HANDOFF_BAD_NETLIST=$(TIMING_MODEL_BAD)/tiny.v \
	  HANDOFF_BAD_ODB=$(HANDOFF_WORK)/tiny.odb $(LAYPNR) -exit -threads $(HANDOFF_THREADS) $(CURDIR)/$(TIMING_MODEL_BAD)/make_db.tcl \
	  > $(HANDOFF_WORK)/tiny_db.log 2>&1
	HANDOFF_ODB=$(HANDOFF_WORK)/tiny.odb HANDOFF_LIBS='$(SS_LIBS)' HANDOFF_SDC=$(TIMING_MODEL_BAD)/tiny.sdc \
	  HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_LIBERTY=$(HANDOFF_WORK)/tiny.lib HANDOFF_CLOCKS=$(HANDOFF_WORK)/tiny.clocks.txt \
	  FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff/timing_model.tcl \
	  > $(HANDOFF_WORK)/timing_model_bad.log 2>&1; test $$? -eq 1
	grep -F "timing model: clock rx_clk_0 has no insertion delay" $(HANDOFF_WORK)/timing_model_bad.log
