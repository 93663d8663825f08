SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

BUILD_DIR := build
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
LEVELS := rcl_port rcl_top

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date alone.
define content_stamp
$(BUILD_DIR)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/flow.mk
include tools/gatesim.mk
include tools/targets.mk
include tools/handoff.mk
include model/model.mk

.PHONY: all place early bench parser_check_bad fifo_positions_bad bench_depths bench_depths_bad ci ci-bench ci-regs ci-flow ci-equivalence ci-early ci-floorplan ci-logic signoff lock ir_map clean \
  handoff handoff_views handoff_list handoff_list_bad skew_export_bad gds_cells_bad abstract_bad timing_model_bad

all: place

place: port_place port_abstract top_place

lock:
	$(SIGNOFF) lock

# sign-off groups run in CI, one output folder a level
bench:
	$(SIGNOFF) run signoff/rcl_top.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/bench_rcl_top

# the parser checker on broken streams: each line of the case is one short run
# of the bench that must fail in the checker
PARSER_BAD_RUNS := tests/cases/parser_stream_bad/runs.txt

parser_check_bad:
	rm -rf $(BUILD_DIR)/parser_check_bad
	mkdir -p $(BUILD_DIR)/parser_check_bad
	status=0; count=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  count=$$((count + 1)); \
	  log=$(BUILD_DIR)/parser_check_bad/run$$count.log; \
	  if $(MAKE) --no-print-directory sim SIM_ARGS="$$args" < /dev/null > $$log 2>&1; then \
	    echo "FAIL $$args: the run passed"; status=1; \
	  elif ! grep -q 'ERROR parser checker' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL $$args: the run did not fail in the parser checker"; status=1; \
	  else \
	    echo "PASS $$args:$$(grep -m1 'ERROR parser checker' $$log | sed 's/.*ERROR//')"; \
	  fi; \
	done < $(PARSER_BAD_RUNS); \
	[ $$count -gt 0 ] || { echo "FAIL no runs in $(PARSER_BAD_RUNS)"; status=1; }; \
	exit $$status

# the full-FIFO run cut short, which must fail for the word places that it leaves out
FIFO_BAD_RUNS := tests/cases/fifo_positions_bad/runs.txt

fifo_positions_bad:
	rm -rf $(BUILD_DIR)/fifo_positions_bad
	mkdir -p $(BUILD_DIR)/fifo_positions_bad
	args=$$(head -n 1 $(FIFO_BAD_RUNS)); \
	log=$(BUILD_DIR)/fifo_positions_bad/run.log; \
	[ -n "$$args" ] || { echo "FAIL no run in $(FIFO_BAD_RUNS)"; exit 1; }; \
	if $(MAKE) --no-print-directory sim SIM_ARGS="$$args" < /dev/null > $$log 2>&1; then \
	  echo "FAIL $$args: the run passed"; exit 1; \
	elif ! grep -q 'ERROR fifo_positions' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "FAIL $$args: the run did not fail on its word places"; exit 1; \
	fi; \
	echo "PASS $$args:$$(grep -m1 'ERROR fifo_positions' $$log | sed 's/.*ERROR//')"

# the top's bench at the other staging depths that the architects accept, on copies of
# both packages with the constant changed; runs whose expectations follow the depth also
# take seeds 2 and 3
BENCH_DEPTHS ?= 3 4
DEPTH_TESTS ?= $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
DEPTH_SEEDED ?= workload worst257 jumbo strip credits resets_rx resets_core drops overflow looped fifo_positions
DEPTH_JOBS ?= 4
DEPTHS_DIR ?= $(BUILD_DIR)/depths

depth_packages = $(foreach depth,$(BENCH_DEPTHS),$(DEPTHS_DIR)/d$(depth)/rcl_pkg.sv $(DEPTHS_DIR)/d$(depth)/rcl_bench_pkg.sv)
depth_verdicts = $(foreach depth,$(BENCH_DEPTHS),\
  $(foreach test,$(DEPTH_TESTS),$(DEPTHS_DIR)/d$(depth)/$(test).s1.verdict) \
  $(foreach test,$(DEPTH_SEEDED),$(foreach seed,2 3,$(DEPTHS_DIR)/d$(depth)/$(test).s$(seed).verdict)))

# stem d<depth>/<test>.s<seed>
depth_of = $(patsubst d%/,%,$(dir $(1)))
depth_test = $(basename $(notdir $(1)))
depth_seed = $(patsubst .s%,%,$(suffix $(1)))

define depth_package
$(DEPTHS_DIR)/d%/$(notdir $(1)): $(1)
	mkdir -p $$(@D)
	sed 's/^\( *localparam int STAGE_DEPTH = \)[0-9]*;/\1$$*;/' $$< > $$@
	grep -qx ' *localparam int STAGE_DEPTH = $$*;' $$@ || { echo "FAIL $$<: no STAGE_DEPTH constant to set"; rm -f $$@; exit 1; }
endef

$(eval $(call depth_package,rtl/rcl_pkg.sv))
$(eval $(call depth_package,tb/rcl_bench_pkg.sv))

# a run passes when the simulator exits 0, its last line is BENCH PASS and the bench
# reports the depth that the run was built for
$(DEPTHS_DIR)/%.verdict: FORCE
	@folder=$(DEPTHS_DIR)/$*; log=$$folder.log; \
	name="depth $(call depth_of,$*) $(call depth_test,$*) seed $(call depth_seed,$*)"; \
	rm -rf $$folder $$log $@; \
	$(MAKE) --no-print-directory sim SIM_DIR=$$folder \
	  SIM_OVERRIDES="$(addprefix $(DEPTHS_DIR)/$(dir $*),rcl_pkg.sv rcl_bench_pkg.sv)" SEED=$(call depth_seed,$*) \
	  SIM_ARGS="+test=$(call depth_test,$*) +seed=$(call depth_seed,$*)" < /dev/null > $$log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log \
	  && grep -qx 'INFO STAGE_DEPTH $(call depth_of,$*)' $$log; then \
	  echo "PASS $$name" > $@; \
	else \
	  echo "FAIL $$name: $$(grep -m1 -E 'ERROR|BENCH FAIL' $$log || echo "exit $$status, last line: $$last")" > $@; \
	fi; \
	cat $@

bench_depths:
	@$(PYTHON) -c 'import json, re, sys; extra = [a for a in json.load(open("design.json"))["bench"]["plusargs"] if not re.fullmatch(r"\+test=\w+", a)]; sys.exit("FAIL bench runs with more than +test=NAME: %s" % extra if extra else 0)'
	@[ -n "$(strip $(DEPTH_TESTS))" ] || { echo "FAIL no bench runs listed"; exit 1; }
	@start=$$(date +%s); \
	rm -rf $(DEPTHS_DIR); \
	$(MAKE) --no-print-directory $(depth_packages) || exit 1; \
	$(MAKE) --no-print-directory -j $(DEPTH_JOBS) $(depth_verdicts); \
	total=0; passed=0; \
	for verdict in $(depth_verdicts); do \
	  total=$$((total + 1)); \
	  if [ ! -f $$verdict ]; then echo "FAIL $$verdict: no verdict" >> $(DEPTHS_DIR)/summary.txt; \
	  else grep -q '^PASS ' $$verdict && passed=$$((passed + 1)); cat $$verdict >> $(DEPTHS_DIR)/summary.txt; fi; \
	done; \
	echo "bench_depths: $$passed of $$total runs pass at STAGE_DEPTH $(BENCH_DEPTHS) in $$(( $$(date +%s) - start )) s" \
	  | tee -a $(DEPTHS_DIR)/summary.txt; \
	[ $$passed -eq $$total ]

# the bench at a depth beyond what the counters of the decap and staging can hold, where
# every listed run must build, report that depth and fail
DEPTHS_BAD := tests/cases/bench_depths_bad/runs.txt

bench_depths_bad:
	@read -r depth tests < $(DEPTHS_BAD) || { echo "FAIL no run in $(DEPTHS_BAD)"; exit 1; }; \
	[ -n "$$tests" ] || { echo "FAIL no run in $(DEPTHS_BAD)"; exit 1; }; \
	folder=$(BUILD_DIR)/depths_bad; \
	if $(MAKE) --no-print-directory bench_depths BENCH_DEPTHS=$$depth DEPTH_TESTS="$$tests" DEPTH_SEEDED= \
	  DEPTHS_DIR=$$folder > $(BUILD_DIR)/depths_bad.log 2>&1; then \
	  echo "FAIL depth $$depth: the runs passed"; exit 1; \
	fi; \
	status=0; \
	for test in $$tests; do \
	  log=$$folder/d$$depth/$$test.s1.log; \
	  if [ ! -f $$log ] || ! grep -qx "INFO STAGE_DEPTH $$depth" $$log || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL depth $$depth $$test: the run did not fail in the bench"; status=1; \
	  else \
	    echo "PASS depth $$depth $$test:$$(grep -m1 ' ERROR ' $$log | sed 's/.*ERROR//')"; \
	  fi; \
	done; \
	exit $$status

ci-bench:
	rm -rf $(BUILD_DIR)/signoff/ci_rcl_port $(BUILD_DIR)/signoff/ci_rcl_top
	$(SIGNOFF) run signoff/rcl_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/ci_rcl_port
	$(SIGNOFF) run signoff/rcl_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/ci_rcl_top

# the register block alone: counters deposited near their top value, and
# clears and reads that meet an event in one core cycle, which the bench at
# the pins can't place; each patch in the bad case must make it fail
REGS_DIR := $(BUILD_DIR)/regs
REGS_SEED ?= 1
REGS_BAD := tests/cases/regs_bad
regs_sources = rtl/rcl_pkg.sv rtl/rcl_sync.sv $(1) tb/rcl_bench_pkg.sv tb/rcl_apb_master.sv tb/regs/rcl_apb_regs_tb.sv

define regs_run
rm -rf $(1)
mkdir -p $(1)
verilator --binary --timing -Wno-fatal -j 1 --top-module rcl_apb_regs_tb -Mdir $(1)/obj $(call regs_sources,$(2)) > $(1)/build.log 2>&1
$(1)/obj/Vrcl_apb_regs_tb +seed=$(REGS_SEED) > $(1)/sim.log 2>&1 || true
endef

.PHONY: regs_bench regs_bench_bad
regs_bench:
	$(call regs_run,$(REGS_DIR)/good,rtl/rcl_apb_regs.sv)
	@grep -q '^REGS PASS' $(REGS_DIR)/good/sim.log || { tail -20 $(REGS_DIR)/good/sim.log; exit 1; }
	@grep -E '^(INFO|REGS)' $(REGS_DIR)/good/sim.log

regs_bench_bad:
	@for case in $(REGS_BAD)/*.patch; do \
	  name=$$(basename $$case .patch); folder=$(REGS_DIR)/bad_$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  patch -s -o - rtl/rcl_apb_regs.sv < $$case > $$folder/rcl_apb_regs.sv || exit 1; \
	  verilator --binary --timing -Wno-fatal -j 1 --top-module rcl_apb_regs_tb -Mdir $$folder/obj \
	    $(call regs_sources,$$folder/rcl_apb_regs.sv) > $$folder/build.log 2>&1 || { echo "$$name: no build"; exit 1; }; \
	  $$folder/obj/Vrcl_apb_regs_tb +seed=$(REGS_SEED) > $$folder/sim.log 2>&1; \
	  if grep -q '^REGS PASS' $$folder/sim.log || ! grep -q '^REGS FAIL' $$folder/sim.log; then \
	    echo "$$name: the register bench did not fail"; exit 1; fi; \
	  echo "$$name: $$(grep -m1 ERROR $$folder/sim.log)"; \
	done

# the partition through global placement, with the flow's own checks
ci-flow: port_place port_checks

# the last netlist of that flow against the RTL
ci-equivalence: port_place
	$(MAKE) equivalence-rcl_port EQ_SCAN=1 EQ_NETLIST_rcl_port=$(PORT_RESULTS)/3_place.v

# constraints and taps before routing, on the placed partition and on the top
# the top reads the placed partition's views there
ci-early: port_place port_abstract synth-rcl_top
	$(SIGNOFF) run signoff/rcl_port.toml --early $(PORT_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/early_rcl_port
	$(SIGNOFF) run signoff/rcl_top.toml --early $(BUILD_DIR)/rcl_top/synth/rcl_top.v -D port_views=$(PORT_VIEWS) \
	  --out $(BUILD_DIR)/signoff/early_rcl_top

ci-floorplan: check_floorplan_port check_floorplan_bad

# the same targets on the routed layouts that sign-off judges, where the
# wiring layers are read from the wires themselves
.PHONY: check_floorplan_routed
check_floorplan_routed:
	$(FLOORPLAN_CHECK) --level rcl_port --def $(PORT_RESULTS)/6_final.def \
	  --config flow/rcl_port/config.mk --lef $(ASAP7_LEFS) --pending signoff/pending
	$(FLOORPLAN_CHECK) --level rcl_top --def $(TOP_RESULTS)/6_final.def \
	  --config flow/rcl_top/config.mk --lef $(ASAP7_LEFS) $(MACRO_LEFS) $(PORT_ROUTED_VIEWS)/rcl_port.lef \
	  --pending signoff/pending

# crossings and netlist structure of the placed partition
ci-logic: port_place
	rm -rf $(BUILD_DIR)/signoff/logic_rcl_port
	$(SIGNOFF) run signoff/rcl_port.toml --only crossings,structure -j $(SIGNOFF_THREADS) \
	  -D def=$(PORT_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/logic_rcl_port

ci: ci-bench parser_check_bad ci-regs ci-flow ci-equivalence ci-early ci-floorplan ci-logic

ci-regs: regs_bench regs_bench_bad

# every level from a clean checkout to GDS, then the whole sign-off of each
# and the project's own checks, all of them run before the verdict: the
# targets, the netlist simulations, the floorplan and scan targets and the
# router's placement and supply checks of the routed top, the bench at the
# other staging depths, the register bench in the simulator, the protocol
# models, and the hand-off views with their listing and accuracy, each
# check with its bad case
SIGNOFF_CHECKS := targets targets_port targets_bad gatesim check_floorplan check_floorplan_routed check_floorplan_bad top_checks top_checks_bad \
  bench_depths bench_depths_bad fifo_positions_bad regs_sim model \
  handoff_views handoff_list_bad skew_export_bad gds_cells_bad abstract_bad timing_model_bad \
  top_view_accuracy top_view_accuracy_bad

signoff: top_final
	status=0; \
	$(SIGNOFF) run signoff/rcl_port.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/rcl_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	rm -rf $(BUILD_DIR)/signoff/checks; \
	mkdir -p $(BUILD_DIR)/signoff/checks; \
	for check in $(SIGNOFF_CHECKS); do \
	  log=$(BUILD_DIR)/signoff/checks/$$check.log; \
	  if $(MAKE) --no-print-directory $$check < /dev/null > $$log 2>&1; then \
	    echo "PASS $$check"; \
	  else \
	    echo "FAIL $$check, log in $$log"; tail -n 20 $$log; status=1; \
	  fi; \
	done | tee $(BUILD_DIR)/signoff/checks/summary.txt; \
	[ $$(grep -c '^PASS ' $(BUILD_DIR)/signoff/checks/summary.txt) -eq $(words $(SIGNOFF_CHECKS)) ] || status=1; \
	exit $$status

# map of the top's static drop on VDD from its last whole sign-off, against
# the top's 2% share of the limit
ir_map:
	python3 flow/rcl_top/ir_map.py --voltages $(BUILD_DIR)/signoff/rcl_top/ir/VDD.voltage.csv --supply 0.7 --limit 2 \
	  --def $(TOP_RESULTS)/6_final.def --lef $(MACRO_LEFS) $(PORT_ROUTED_VIEWS)/rcl_port.lef --out $(TOP_WORK)/rcl_top_ir.png

clean:
	rm -rf $(BUILD_DIR)/*
