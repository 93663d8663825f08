# target checks beside sign-off

TARGETS_BUILD := $(BUILD_DIR)/targets
TARGET_THREADS ?= 4
TARGET_CHECK := $(PYTHON) scripts/targets
SKEW_SCHEDULE ?= constraints/rcl_top.skew.toml
TARGET_MODES := func shift
TARGET_CORNERS := ss ff
TARGET_PARTITIONS := $(foreach port,0 1 2 3 4 5 6 7,u_port$(port))

# inputs, the final views by default
TARGET_PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
TARGET_PORT_SPEF ?= $(PORT_RESULTS)/6_final.spef
TARGET_PORT_DEF ?= $(PORT_RESULTS)/6_final.def
TARGET_PORT_LEF ?= $(PORT_WORK)/views_routed/rcl_port.lef
TARGET_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TARGET_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
TARGET_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
TARGET_TRIAL_NETLIST ?= $(TOP_RESULTS)/3_place.v
TARGET_PORT_VIEWS ?= $(PORT_ROUTED_VIEWS)
TARGET_LIBS_ss = $(SS_LIBS)
TARGET_LIBS_tt = $(TT_LIBS)
TARGET_LIBS_ff = $(FF_LIBS)
TARGET_LEFS = $(ASAP7_LEFS) $(MACRO_LEFS) $(TARGET_PORT_LEF)

# one flat session: level, mode, corner, output stem, constraints, settings
# A stale report is removed first, so that a failed session never leaves one
# that a later check could read.
TARGET_SESSION = mkdir -p $(dir $(4)) && rm -f $(4).rpt $(4).arrivals.csv && \
  TARGET_LEVEL=$(1) TARGET_MODE=$(2) TARGET_CORNER=$(3) TARGET_REPORT=$(4).rpt TARGET_ARRIVALS=$(4).arrivals.csv \
  TARGET_LIBS='$(TARGET_LIBS_$(3))' TARGET_SDC=$(5) $(6) \
  $(LAYPNR) -exit -threads $(TARGET_THREADS) $(CURDIR)/scripts/targets/flat_session.tcl > $(4).log 2>&1; \
  status=$$?; grep "^flat session:" $(4).log; test $$status -eq 0

PORT_SESSION = TARGET_NETLIST=$(TARGET_PORT_NETLIST) TARGET_SPEF=$(TARGET_PORT_SPEF)
TOP_SESSION = TARGET_NETLIST=$(TARGET_TOP_NETLIST) TARGET_SPEF=$(TARGET_TOP_SPEF) TARGET_MACRO_LIBS='$(MACRO_SS_LIBS)' \
  TARGET_PARTITION_NETLIST=$(TARGET_PORT_NETLIST) TARGET_PARTITION_SPEF=$(TARGET_PORT_SPEF) \
  TARGET_PARTITIONS='$(TARGET_PARTITIONS)'
TRIAL_SESSION = TARGET_NETLIST=$(TARGET_TRIAL_NETLIST) TARGET_SPEF=none TARGET_TRIAL=1 TARGET_MACRO_LIBS='$(MACRO_SS_LIBS)' \
  TARGET_PARTITION_NETLIST=$(TARGET_PORT_NETLIST) TARGET_PARTITION_SPEF=$(TARGET_PORT_SPEF) \
  TARGET_PARTITIONS='$(TARGET_PARTITIONS)'

# a check's summary is kept beside the sessions, and its status passed on
TARGET_RUN = $(TARGET_CHECK)/$(1) > $(2); status=$$?; cat $(2); exit $$status

.PHONY: targets targets_port targets_bad flat_sessions_port flat_sessions_top flat_sessions_trial \
  flat_timing flat_timing_port flat_timing_trial clock_targets clock_targets_port clock_targets_trial \
  skew_schedule skew_schedule_port skew_schedule_trial hold_buffer_share hold_buffer_share_port \
  hold_buffer_share_top slvt_share slvt_share_port slvt_share_top outline_report outline_report_port \
  outline_report_top flat_timing_bad clock_targets_bad skew_schedule_bad cell_mix_bad \
  view_accuracy view_accuracy_bad

targets: flat_timing clock_targets skew_schedule hold_buffer_share slvt_share outline_report
targets_port: flat_timing_port clock_targets_port skew_schedule_port hold_buffer_share_port slvt_share_port outline_report_port
targets_bad: flat_timing_bad clock_targets_bad skew_schedule_bad cell_mix_bad view_accuracy_bad

# flat sessions of each level
# The trial reads the placed top without parasitics and with ideal budgets,
# and is never a result.
flat_sessions_port:
	$(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS),\
	  $(call TARGET_SESSION,rcl_port,$(mode),$(corner),$(TARGETS_BUILD)/rcl_port/$(mode)_$(corner),constraints/rcl_port.$(mode).sdc,$(PORT_SESSION)) &&)) true

flat_sessions_top:
	$(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS),\
	  $(call TARGET_SESSION,rcl_top,$(mode),$(corner),$(TARGETS_BUILD)/rcl_top/$(mode)_$(corner),constraints/rcl_top.$(mode).sdc,$(TOP_SESSION)) &&)) true

flat_sessions_trial:
	$(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS),\
	  $(call TARGET_SESSION,rcl_top,$(mode),$(corner),$(TARGETS_BUILD)/rcl_top_trial/$(mode)_$(corner),constraints/rcl_top.$(mode).sdc,$(TRIAL_SESSION)) &&)) true

# flat timing
TARGET_STEMS = $(foreach mode,$(2),$(foreach corner,$(TARGET_CORNERS),$(TARGETS_BUILD)/$(1)/$(mode)_$(corner)))

flat_timing: flat_sessions_top
	$(call TARGET_RUN,flat_timing.py --level rcl_top --modes $(TARGET_MODES) --corners $(TARGET_CORNERS) \
	  --sessions $(call TARGET_STEMS,rcl_top,$(TARGET_MODES)),$(TARGETS_BUILD)/rcl_top/flat_timing.txt)

flat_timing_port: flat_sessions_port
	$(call TARGET_RUN,flat_timing.py --level rcl_port --modes $(TARGET_MODES) --corners $(TARGET_CORNERS) \
	  --sessions $(call TARGET_STEMS,rcl_port,$(TARGET_MODES)),$(TARGETS_BUILD)/rcl_port/flat_timing.txt)

flat_timing_trial: flat_sessions_trial
	$(call TARGET_RUN,flat_timing.py --level rcl_top --modes $(TARGET_MODES) --corners $(TARGET_CORNERS) \
	  --sessions $(call TARGET_STEMS,rcl_top_trial,$(TARGET_MODES)),$(TARGETS_BUILD)/rcl_top_trial/flat_timing.txt)

# clock insertion and skew, from the functional sessions
clock_targets: flat_sessions_top
	$(call TARGET_RUN,clock_targets.py --level rcl_top --corners $(TARGET_CORNERS) --schedule $(SKEW_SCHEDULE) \
	  --sessions $(call TARGET_STEMS,rcl_top,func),$(TARGETS_BUILD)/rcl_top/clock_targets.txt)

clock_targets_port: flat_sessions_port
	$(call TARGET_RUN,clock_targets.py --level rcl_port --corners $(TARGET_CORNERS) --schedule $(SKEW_SCHEDULE) \
	  --sessions $(call TARGET_STEMS,rcl_port,func),$(TARGETS_BUILD)/rcl_port/clock_targets.txt)

clock_targets_trial: flat_sessions_trial
	$(call TARGET_RUN,clock_targets.py --level rcl_top --corners $(TARGET_CORNERS) --schedule $(SKEW_SCHEDULE) \
	  --sessions $(call TARGET_STEMS,rcl_top_trial,func),$(TARGETS_BUILD)/rcl_top_trial/clock_targets.txt)

# skew schedule
skew_schedule: flat_sessions_top
	$(call TARGET_RUN,skew_schedule.py --level rcl_top --corners $(TARGET_CORNERS) --schedule $(SKEW_SCHEDULE) \
	  --sessions $(call TARGET_STEMS,rcl_top,func),$(TARGETS_BUILD)/rcl_top/skew_schedule.txt)

skew_schedule_port: flat_sessions_port
	$(call TARGET_RUN,skew_schedule.py --level rcl_port --corners $(TARGET_CORNERS) --schedule $(SKEW_SCHEDULE) \
	  --sessions $(call TARGET_STEMS,rcl_port,func),$(TARGETS_BUILD)/rcl_port/skew_schedule.txt)

skew_schedule_trial: flat_sessions_trial
	$(call TARGET_RUN,skew_schedule.py --level rcl_top --corners $(TARGET_CORNERS) --schedule $(SKEW_SCHEDULE) \
	  --sessions $(call TARGET_STEMS,rcl_top_trial,func),$(TARGETS_BUILD)/rcl_top_trial/skew_schedule.txt)

# partition views against flat timing
# One session per form and corner: form, corner, output stem, level,
# constraints, settings. The sessions are targets of their own so that two can
# run at once. The SRAM views are typical only and are read at every corner.
VIEW_SESSION = mkdir -p $(dir $(3)) && rm -f $(3).rpt $(3).pins.csv && \
  TARGET_LEVEL=$(4) TARGET_FORM=$(1) TARGET_CORNER=$(2) TARGET_REPORT=$(3).rpt TARGET_PINS=$(3).pins.csv \
  TARGET_SDC=$(5) $(6) \
  $(LAYPNR) -exit -threads $(TARGET_THREADS) $(CURDIR)/scripts/targets/view_session.tcl > $(3).log 2>&1; \
  status=$$?; grep "^view session:" $(3).log; test $$status -eq 0

VIEW_CORNERS := ss tt ff
VIEW_FORMS := views flat
VIEW_NAMES := $(foreach corner,$(VIEW_CORNERS),$(foreach form,$(VIEW_FORMS),$(form)_$(corner)))
VIEW_SESSIONS := $(addprefix view_session_,$(VIEW_NAMES))
VIEW_BUILD := $(TARGETS_BUILD)/rcl_top/view_accuracy
VIEW_FORM = $(word 1,$(subst _, ,$(1)))
VIEW_CORNER = $(word 2,$(subst _, ,$(1)))
VIEW_TOP = TARGET_LIBS='$(TARGET_LIBS_$(1)) $(MACRO_SS_LIBS)' TARGET_PARTITIONS='$(TARGET_PARTITIONS)' \
  TARGET_NETLIST=$(TARGET_TOP_NETLIST) TARGET_SPEF=$(TARGET_TOP_SPEF) \
  TARGET_PARTITION_LIB=$(TARGET_PORT_VIEWS)/rcl_port_$(1).lib \
  TARGET_PARTITION_NETLIST=$(TARGET_PORT_NETLIST) TARGET_PARTITION_SPEF=$(TARGET_PORT_SPEF)

.PHONY: $(VIEW_SESSIONS)
$(VIEW_SESSIONS): view_session_%:
	$(call VIEW_SESSION,$(call VIEW_FORM,$*),$(call VIEW_CORNER,$*),$(VIEW_BUILD)/$*,rcl_top,constraints/rcl_top.func.sdc,\
	  $(call VIEW_TOP,$(call VIEW_CORNER,$*)))

view_accuracy: $(VIEW_SESSIONS)
	$(call TARGET_RUN,view_accuracy.py --level rcl_top --corners $(VIEW_CORNERS) \
	  --sessions $(addprefix $(VIEW_BUILD)/,$(VIEW_NAMES)),$(TARGETS_BUILD)/rcl_top/view_accuracy.txt)

# the top's own views against flat timing of the routed top
# One session per form and corner, as for the partition's views. The view
# form times a netlist with the view as its one instance, built from the view.
# TOP_VIEW_LATENCY=reference counts the budgets from the reference registers
# of the clock report instead of the insertion at the view's clock pins.
TARGET_TOP_VIEWS ?= $(BUILD_DIR)/handoff
TOP_VIEW_FORMS := view flat
TOP_VIEW_NAMES := $(foreach corner,$(VIEW_CORNERS),$(foreach form,$(TOP_VIEW_FORMS),$(form)_$(corner)))
TOP_VIEW_SESSIONS := $(addprefix top_view_session_,$(TOP_VIEW_NAMES))
TOP_VIEW_LATENCY ?= view
TOP_VIEW_BUILD := $(TARGETS_BUILD)/rcl_top/top_view_accuracy/$(TOP_VIEW_LATENCY)

# form, corner, output stem, constraints, settings
TOP_VIEW_SESSION = mkdir -p $(dir $(3)) && rm -f $(3).rpt $(3).ports.csv && \
  TARGET_FORM=$(1) TARGET_CORNER=$(2) TARGET_REPORT=$(3).rpt TARGET_PORTS=$(3).ports.csv TARGET_SDC=$(4) $(5) \
  $(LAYPNR) -exit -threads $(TARGET_THREADS) $(CURDIR)/scripts/targets/top_view_session.tcl > $(3).log 2>&1; \
  status=$$?; grep "^top view session:" $(3).log; test $$status -eq 0

# view and clock report of one corner, output stem
TOP_VIEW_WRAPPER = $(TARGET_CHECK)/view_wrapper.py --liberty $(1) --cell rcl_top --module rcl_top_view --out $(3).wrapper.v
TOP_VIEW_VIEW = TARGET_LIBS='$(TARGET_LIBS_$(1))' TARGET_VIEW=$(2) TARGET_CLOCKS=$(3) TARGET_LATENCY=$(TOP_VIEW_LATENCY) \
  TARGET_WRAPPER=$(4).wrapper.v TARGET_WRAPPER_MODULE=rcl_top_view
TOP_VIEW_FLAT = TARGET_LIBS='$(TARGET_LIBS_$(1)) $(MACRO_SS_LIBS)' TARGET_PARTITIONS='$(TARGET_PARTITIONS)' \
  TARGET_NETLIST=$(TARGET_TOP_NETLIST) TARGET_SPEF=$(TARGET_TOP_SPEF) \
  TARGET_PARTITION_NETLIST=$(TARGET_PORT_NETLIST) TARGET_PARTITION_SPEF=$(TARGET_PORT_SPEF)

.PHONY: $(TOP_VIEW_SESSIONS) top_view_accuracy top_view_accuracy_bad
$(addprefix top_view_session_view_,$(VIEW_CORNERS)): top_view_session_view_%:
	mkdir -p $(TOP_VIEW_BUILD)
	$(call TOP_VIEW_WRAPPER,$(TARGET_TOP_VIEWS)/rcl_top_func_$*.lib,,$(TOP_VIEW_BUILD)/view_$*)
	$(call TOP_VIEW_SESSION,view,$*,$(TOP_VIEW_BUILD)/view_$*,constraints/rcl_top.func.sdc,\
	  $(call TOP_VIEW_VIEW,$*,$(TARGET_TOP_VIEWS)/rcl_top_func_$*.lib,$(TARGET_TOP_VIEWS)/rcl_top_func_$*.clocks.txt,$(TOP_VIEW_BUILD)/view_$*))

$(addprefix top_view_session_flat_,$(VIEW_CORNERS)): top_view_session_flat_%:
	$(call TOP_VIEW_SESSION,flat,$*,$(TOP_VIEW_BUILD)/flat_$*,constraints/rcl_top.func.sdc,$(call TOP_VIEW_FLAT,$*))

top_view_accuracy: $(TOP_VIEW_SESSIONS)
	$(call TARGET_RUN,top_view_accuracy.py --corners $(VIEW_CORNERS) \
	  --sessions $(addprefix $(TOP_VIEW_BUILD)/,$(TOP_VIEW_NAMES)),$(TARGETS_BUILD)/rcl_top/top_view_accuracy_$(TOP_VIEW_LATENCY).txt)

# The SS view loses the arcs of ret_valid, which must then fail as a port
# without a view figure, and a report cut short must stop the comparison.
TOP_VIEW_BAD := tests/cases/top_view_accuracy_bad
TOP_VIEW_BAD_BUILD := $(TARGETS_BUILD)/bad/top_view_accuracy
TOP_VIEW_BAD_RUN = $(TARGET_CHECK)/top_view_accuracy.py --corners ss --sessions $(TOP_VIEW_BAD_BUILD)/$(1) $(TOP_VIEW_BUILD)/flat_ss \
  > $(TOP_VIEW_BAD_BUILD)/$(1).txt; test $$? -eq $(2)

top_view_accuracy_bad: top_view_session_flat_ss
	mkdir -p $(TOP_VIEW_BAD_BUILD)
	$(PYTHON) $(TOP_VIEW_BAD)/remove_arcs.py --liberty $(TARGET_TOP_VIEWS)/rcl_top_func_ss.lib --pin ret_valid \
	  --out $(TOP_VIEW_BAD_BUILD)/rcl_top_func_ss.lib
	$(call TOP_VIEW_WRAPPER,$(TOP_VIEW_BAD_BUILD)/rcl_top_func_ss.lib,,$(TOP_VIEW_BAD_BUILD)/no_arcs)
	$(call TOP_VIEW_SESSION,view,ss,$(TOP_VIEW_BAD_BUILD)/no_arcs,constraints/rcl_top.func.sdc,\
	  $(call TOP_VIEW_VIEW,ss,$(TOP_VIEW_BAD_BUILD)/rcl_top_func_ss.lib,$(TARGET_TOP_VIEWS)/rcl_top_func_ss.clocks.txt,$(TOP_VIEW_BAD_BUILD)/no_arcs))
	$(call TOP_VIEW_BAD_RUN,no_arcs,1)
	grep -F "ret_valid, ret_data, ret_meta (in) setup: ret_valid has no figure in the view form: FAIL" $(TOP_VIEW_BAD_BUILD)/no_arcs.txt
	grep -F "ret_valid, ret_data, ret_meta (in) hold: ret_valid has no figure in the view form: FAIL" $(TOP_VIEW_BAD_BUILD)/no_arcs.txt
	head -n -1 $(TOP_VIEW_BAD_BUILD)/no_arcs.rpt > $(TOP_VIEW_BAD_BUILD)/truncated.rpt
	cp $(TOP_VIEW_BAD_BUILD)/no_arcs.ports.csv $(TOP_VIEW_BAD_BUILD)/truncated.ports.csv
	$(call TOP_VIEW_BAD_RUN,truncated,2)
	grep -F "truncated.rpt is incomplete" $(TOP_VIEW_BAD_BUILD)/truncated.txt

# cell mix and outline of each level
CELL_MIX = mkdir -p $(TARGETS_BUILD)/$(1) && \
  $(call TARGET_RUN,cell_mix.py --level $(1) --figure $(2) --def $(3) --lef $(TARGET_LEFS),$(TARGETS_BUILD)/$(1)/$(2).txt)

hold_buffer_share: hold_buffer_share_port hold_buffer_share_top
hold_buffer_share_port:
	$(call CELL_MIX,rcl_port,hold_buffers,$(TARGET_PORT_DEF))
hold_buffer_share_top:
	$(call CELL_MIX,rcl_top,hold_buffers,$(TARGET_TOP_DEF) --partition $(TARGET_PORT_DEF) 8)

slvt_share: slvt_share_port slvt_share_top
slvt_share_port:
	$(call CELL_MIX,rcl_port,slvt,$(TARGET_PORT_DEF))
slvt_share_top:
	$(call CELL_MIX,rcl_top,slvt,$(TARGET_TOP_DEF) --partition $(TARGET_PORT_DEF) 8)

outline_report: outline_report_port outline_report_top
outline_report_port:
	$(call CELL_MIX,rcl_port,outline,$(TARGET_PORT_DEF))
outline_report_top:
	$(call CELL_MIX,rcl_top,outline,$(TARGET_TOP_DEF))

# bad cases
# Each must fail for the reasons named, with exit status 1 for a missed target
# and 2 for a check that cannot run, and never by a crash.
TIMING_BAD := tests/cases/flat_timing_bad
TIMING_BAD_BUILD := $(TARGETS_BUILD)/bad
TIMING_BAD_SESSION = TARGET_NETLIST=$(TIMING_BAD)/tiny_top.v TARGET_SPEF=$(1) \
  TARGET_PARTITION_NETLIST=$(TIMING_BAD)/tiny_port.v TARGET_PARTITION_SPEF=$(TIMING_BAD)/tiny_port.spef \
  TARGET_PARTITIONS=u_port0
TIMING_BAD_STEM := $(TIMING_BAD_BUILD)/func_ss

$(TIMING_BAD_STEM).rpt: $(TIMING_BAD)/tiny_top.v $(TIMING_BAD)/tiny_port.v $(TIMING_BAD)/tiny_top.spef \
  $(TIMING_BAD)/tiny_port.spef $(TIMING_BAD)/tiny_top.func.sdc scripts/targets/flat_session.tcl
	$(call TARGET_SESSION,tiny_top,func,ss,$(TIMING_BAD_STEM),$(TIMING_BAD)/tiny_top.func.sdc,$(call TIMING_BAD_SESSION,$(TIMING_BAD)/tiny_top.spef))

flat_timing_bad: $(TIMING_BAD_STEM).rpt
	$(TARGET_CHECK)/flat_timing.py --level tiny_top --modes func --corners ss --sessions $(TIMING_BAD_STEM) \
	  > $(TIMING_BAD_BUILD)/flat_timing.txt; test $$? -eq 1
	grep -F "flat_timing tiny_top func ss setup: WNS -" $(TIMING_BAD_BUILD)/flat_timing.txt
	grep -F "receive fifo crossings" $(TIMING_BAD_BUILD)/flat_timing.txt
	{ $(call TARGET_SESSION,tiny_top,func,ss,$(TIMING_BAD_BUILD)/nospef,$(TIMING_BAD)/tiny_top.func.sdc,$(call TIMING_BAD_SESSION,$(TIMING_BAD)/absent.spef)); } \
	  > $(TIMING_BAD_BUILD)/nospef.txt; test $$? -eq 1
	grep -F "input $(TIMING_BAD)/absent.spef is missing" $(TIMING_BAD_BUILD)/nospef.txt
	$(TARGET_CHECK)/flat_timing.py --level tiny_top --modes func --corners ss --sessions $(TIMING_BAD_BUILD)/nospef \
	  > $(TIMING_BAD_BUILD)/flat_timing_nospef.txt; test $$? -eq 2
	grep -F "cannot run" $(TIMING_BAD_BUILD)/flat_timing_nospef.txt

# the same session with a truncated report must not pass either
clock_targets_bad: $(TIMING_BAD_STEM).rpt
	$(TARGET_CHECK)/clock_targets.py --level tiny_top --corners ss --schedule $(SKEW_SCHEDULE) --sessions $(TIMING_BAD_STEM) \
	  > $(TIMING_BAD_BUILD)/clock_targets.txt; test $$? -eq 1
	grep -E "clock_targets tiny_top ss core_clk: insertion [0-9]{4,}\.[0-9] ps at u_port0/out_q/CLK.*: FAIL" $(TIMING_BAD_BUILD)/clock_targets.txt
	grep -E "clock_targets tiny_top ss rx_clk_0: .*: pass" $(TIMING_BAD_BUILD)/clock_targets.txt
	head -n -1 $(TIMING_BAD_STEM).rpt > $(TIMING_BAD_BUILD)/truncated.rpt
	cp $(TIMING_BAD_STEM).arrivals.csv $(TIMING_BAD_BUILD)/truncated.arrivals.csv
	$(TARGET_CHECK)/clock_targets.py --level tiny_top --corners ss --schedule $(SKEW_SCHEDULE) --sessions $(TIMING_BAD_BUILD)/truncated \
	  > $(TIMING_BAD_BUILD)/clock_targets_truncated.txt; test $$? -eq 2
	grep -F "is incomplete" $(TIMING_BAD_BUILD)/clock_targets_truncated.txt

SKEW_BAD := tests/cases/skew_schedule_bad
skew_schedule_bad: $(TIMING_BAD_STEM).rpt
	$(TARGET_CHECK)/skew_schedule.py --level tiny_top --corners ss --schedule $(SKEW_BAD)/listed_late.toml --sessions $(TIMING_BAD_STEM) \
	  > $(TIMING_BAD_BUILD)/skew_listed_late.txt; test $$? -eq 1
	grep -E "partition_capture u_port0/out_q/CLK: offset \+[0-9]+\.[0-9] ps .*over the 120 ps limit, no measured figure listed for ss: FAIL" \
	  $(TIMING_BAD_BUILD)/skew_listed_late.txt
	$(TARGET_CHECK)/skew_schedule.py --level tiny_top --corners ss --schedule $(SKEW_BAD)/listed_wrong.toml --sessions $(TIMING_BAD_STEM) \
	  > $(TIMING_BAD_BUILD)/skew_listed_wrong.txt; test $$? -eq 1
	grep -E "top_capture top_capture/CLK: offset .*-100.0 ps listed, tolerance 15 ps: FAIL" $(TIMING_BAD_BUILD)/skew_listed_wrong.txt
	grep -F "bank_macros: matches no fakeram7_256x256 clock pin: FAIL" $(TIMING_BAD_BUILD)/skew_listed_wrong.txt
	grep -E "core_clk: unlisted registers spread .*first u_port0/out_q/CLK: FAIL" $(TIMING_BAD_BUILD)/skew_listed_wrong.txt
	$(TARGET_CHECK)/skew_schedule.py --level tiny_top --corners ss --schedule $(SKEW_BAD)/no_reason.toml --sessions $(TIMING_BAD_STEM) \
	  > $(TIMING_BAD_BUILD)/skew_no_reason.txt; test $$? -eq 2
	grep -F "needs its path and reason written out" $(TIMING_BAD_BUILD)/skew_no_reason.txt

CELL_MIX_BAD := tests/cases/cell_mix_bad
cell_mix_bad:
	mkdir -p $(TIMING_BAD_BUILD)
	$(TARGET_CHECK)/cell_mix.py --level bad --figure hold_buffers --def $(CELL_MIX_BAD)/bad.def --lef $(ASAP7_LEFS) \
	  > $(TIMING_BAD_BUILD)/hold_buffers.txt; test $$? -eq 1
	grep -E "hold_buffer_share bad: 3 cells named holdN, .*: FAIL" $(TIMING_BAD_BUILD)/hold_buffers.txt
	grep -E "hold_buffer_split bad: 1 on scan links .*, 2 on functional paths " $(TIMING_BAD_BUILD)/hold_buffers.txt
	$(TARGET_CHECK)/cell_mix.py --level bad --figure slvt --def $(CELL_MIX_BAD)/bad.def --lef $(ASAP7_LEFS) \
	  > $(TIMING_BAD_BUILD)/slvt.txt; test $$? -eq 1
	grep -E "slvt_share bad: 4 of 8 standard cells end in _SL, 50.00% .*: FAIL" $(TIMING_BAD_BUILD)/slvt.txt
	$(TARGET_CHECK)/cell_mix.py --level bad --figure outline --def $(CELL_MIX_BAD)/no_rows.def --lef $(ASAP7_LEFS) \
	  > $(TIMING_BAD_BUILD)/outline.txt; test $$? -eq 2
	grep -F "no ROW" $(TIMING_BAD_BUILD)/outline.txt
	$(TARGET_CHECK)/cell_mix.py --level bad --figure slvt --def $(CELL_MIX_BAD)/unknown_master.def --lef $(ASAP7_LEFS) \
	  > $(TIMING_BAD_BUILD)/unknown_master.txt; test $$? -eq 2
	grep -F "master SPAREx1_ASAP7_75t_R of spare0 is in no LEF" $(TIMING_BAD_BUILD)/unknown_master.txt

# The tiny case has no partition view, so its views session must fail and only
# the flat one runs. Its report then stands in for the views twice: once with a
# stray line, and once relabelled, where the tiny partition's pins fit no class.
VIEW_BAD_BUILD := $(TIMING_BAD_BUILD)/view_accuracy
VIEW_BAD_SESSION = TARGET_LIBS='$(TARGET_LIBS_ss)' TARGET_PARTITION_LIB=$(TIMING_BAD)/absent.lib \
  $(call TIMING_BAD_SESSION,$(TIMING_BAD)/tiny_top.spef)
VIEW_BAD_RUN = $(TARGET_CHECK)/view_accuracy.py --level tiny_top --corners ss --sessions $(VIEW_BAD_BUILD)/$(1) $(VIEW_BAD_BUILD)/flat_ss \
  > $(VIEW_BAD_BUILD)/$(1).txt; test $$? -eq 2

view_accuracy_bad:
	$(call VIEW_SESSION,flat,ss,$(VIEW_BAD_BUILD)/flat_ss,tiny_top,$(TIMING_BAD)/tiny_top.func.sdc,$(VIEW_BAD_SESSION))
	{ $(call VIEW_SESSION,views,ss,$(VIEW_BAD_BUILD)/views_ss,tiny_top,$(TIMING_BAD)/tiny_top.func.sdc,$(VIEW_BAD_SESSION)); } \
	  > $(VIEW_BAD_BUILD)/views_session.txt; test $$? -eq 1
	grep -F "input $(TIMING_BAD)/absent.lib is missing" $(VIEW_BAD_BUILD)/views_session.txt
	$(call VIEW_BAD_RUN,views_ss)
	grep -F "views_ss.rpt cannot be read" $(VIEW_BAD_BUILD)/views_ss.txt
	sed -e 's/^form flat$$/form views/' -e '/^complete$$/i stray line' $(VIEW_BAD_BUILD)/flat_ss.rpt > $(VIEW_BAD_BUILD)/stray.rpt
	cp $(VIEW_BAD_BUILD)/flat_ss.pins.csv $(VIEW_BAD_BUILD)/stray.pins.csv
	$(call VIEW_BAD_RUN,stray)
	grep -F "stray.rpt:" $(VIEW_BAD_BUILD)/stray.txt | grep -F "line not understood: stray line"
	sed -e 's/^form flat$$/form views/' $(VIEW_BAD_BUILD)/flat_ss.rpt > $(VIEW_BAD_BUILD)/relabelled.rpt
	cp $(VIEW_BAD_BUILD)/flat_ss.pins.csv $(VIEW_BAD_BUILD)/relabelled.pins.csv
	$(call VIEW_BAD_RUN,relabelled)
	grep -F "pin u_port0/d is in no pin class" $(VIEW_BAD_BUILD)/relabelled.txt
