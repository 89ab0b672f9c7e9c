# Kaduna-RFC build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

THREADS := 4
export OMP_NUM_THREADS := $(THREADS)
export FLOW_HOME ?= /opt/orfs/flow

# Build folder
# build is normally a link made by hand. Create a plain folder where it is missing, and the link's target where
# the link dangles.
$(shell if [ -L build ]; then mkdir -p "$$(readlink -f build)"; elif [ ! -d build ]; then mkdir build; fi)

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
FLOW_SDC := constraints/rfc_flow.sdc

# Speed grades
# The layout closes against the 1.25 GHz grade (flow settings). GRADE picks the grade that sign-off and the
# reports judge, and the constraints take its root clock period from RFC_CLK_PERIOD.
GRADES := 1125 1250
GRADE ?= 1250
GRADE_PERIOD_1125 := 888.888
GRADE_PERIOD_1250 := 800
GRADE_CONFIG_1125 := signoff/rfc.toml
GRADE_CONFIG_1250 := signoff/rfc_1250.toml
ifeq ($(GRADE_CONFIG_$(GRADE)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export RFC_CLK_PERIOD := $(GRADE_PERIOD_$(GRADE))
SIGNOFF_CONFIG := $(GRADE_CONFIG_$(GRADE))
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))

SYNTH_NETLIST := build/synth/rfc.v

# Content stamps
# A stage depends on the stamps of its inputs, and a stamp is rewritten only when the file's content changes,
# so that a touched but unchanged file redoes nothing.
content = $(patsubst %,build/hash/%.sha256,$(1))

build/hash/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PHONY: FORCE rtl-lint synth equiv early check-floorplan bench mutants coverage model ci signoff grade-design \
  check-grade-design

# Layout stages
FLOW_NETLIST := $(SYNTH_NETLIST)
include tools/pnr.mk
include flow/flow.mk

# Files that the placement stage leaves beside its database
PLACED_NETLIST := $(PLACE_DIR)/rfc_placed.v
PLACED_DEF := $(PLACE_DIR)/rfc_placed.def
$(PLACED_NETLIST) $(PLACED_DEF): $(PLACE_DIR)/3_place.odb ;

# The layout stages name the netlist by its absolute path
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST) ;

# Synthesis and equivalence commands
include tools/tools.mk

# Layout after placement
include flow/backend.mk
FINAL_DEF := $(FINAL_DIR)/rfc_final.def
FINAL_GDS := $(FINAL_DIR)/rfc_final.gds

# Scan shift and four-state simulations
include tools/sim.mk

# Hand-off views
include flow/handoff.mk
include flow/reports.mk

# RTL lint
# The kit's sequential models give the clock gate, and their specify blocks are ignored.
rtl-lint:
	@echo "rtl-lint: design.json against rtl/"
	@python3 -c 'import glob, json, sys; listed = set(json.load(open("design.json"))["files"]); found = set(glob.glob("rtl/*.sv")); \
	  missing = sorted(found - listed); extra = sorted(listed - found); \
	  [print(f"rtl-lint: not in design.json: {name}") for name in missing]; \
	  [print(f"rtl-lint: listed but missing: {name}") for name in extra]; \
	  sys.exit(1 if missing or extra else 0)'
	@echo "rtl-lint: verilator on $(words $(RTL_FILES)) files"
	@verilator --lint-only --top-module rfc -Wno-MULTITOP -Wno-SPECIFYIGN \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  tb/macros/*.v $(RTL_FILES)
	@echo "rtl-lint: clean"

# Synthesis
synth: $(SYNTH_NETLIST)

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DONE)

# Constraints and taps on the placed design, at both grades
early: $(foreach grade,$(GRADES),build/signoff/early_$(grade).done)

build/signoff/early_%.done: $(PLACED_DEF) $(call content,signoff/rfc.toml signoff/rfc_1250.toml signoff/rfc_impl.toml \
  signoff/rfc.limits.toml signoff/rfc_1250.limits.toml design.json designs/rfc_1250.json constraints/rfc_func.sdc \
  constraints/rfc_shift.sdc)
	@echo "early: $(GRADE_CONFIG_$*) on $(PLACED_DEF)"
	RFC_CLK_PERIOD=$(GRADE_PERIOD_$*) signoff run $(GRADE_CONFIG_$*) --early $(PLACED_DEF) -j $(THREADS)
	@touch $@

# Design description of the 1.25 GHz grade, generated from design.json
grade-design:
	python3 scripts/grade_design.py --out designs/rfc_1250.json

# Hold the committed description to its generator, and see the check fail on a copy with the 1.125 GHz period
check-grade-design:
	@mkdir -p build/signoff/broken
	@sed 's/"period_ns": 0.8,/"period_ns": 0.8889,/' designs/rfc_1250.json > build/signoff/broken/rfc_1250.json
	@if python3 scripts/grade_design.py --out build/signoff/broken/rfc_1250.json --check; then \
	  echo "check-grade-design: a copy at the wrong period passed"; exit 1; fi
	python3 scripts/grade_design.py --out designs/rfc_1250.json --check

# Testbench on the RTL
# The bench, mutants and coverage judge the function, which is the same at both grades, so they run once, with
# the 1.125 GHz configuration. The whole sign-off of the 1.25 GHz grade runs the bench at its own period.
FUNCTION_CONFIG := signoff/rfc.toml

bench:
	@echo "bench: sign-off lock, design and bench checks"
	signoff run $(FUNCTION_CONFIG) --only lock,design,bench -j $(THREADS)

# Mutants caught by the testbench, in a folder of their own so that they can run beside the bench
mutants:
	@echo "mutants: sign-off mutant check"
	signoff run $(FUNCTION_CONFIG) --only mutants --out build/signoff/rfc.mutants -j $(THREADS)

# Line and branch coverage of the testbench runs, from RTL freeze on
coverage:
	@echo "coverage: sign-off coverage check"
	signoff run $(FUNCTION_CONFIG) --only coverage --out build/signoff/rfc.coverage -j $(THREADS)

# Protocol models
ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
model:
	@echo "model: formal/model.mk is missing"
	@exit 1
endif

# Sign-off power by group and clock tree stage, from the power check of a sign-off run and its layout
# POWER_DEF defaults to the DEF named in [files], which both configurations share.
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_DEF ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(FEED_CONFIG)", "rb"))["files"]["def"])' 2> /dev/null)
POWER_SPLIT = python3 scripts/power_split.py --activity $(POWER_RUN)/activity/activity.tcl \
  --report $(POWER_RUN)/report.json --limits signoff/$$(python3 -c 'import json; print(json.load(open("$(POWER_RUN)/report.json"))["name"])').limits.toml
POWER_CHECKS := build/power_split

power-split:
	$(if $(POWER_DEF),,$(error power-split: no DEF is named for $(POWER_RUN), so give POWER_DEF))
	$(POWER_SPLIT) --instances $(POWER_RUN)/power/instances.tsv --def $(POWER_DEF)

# Run the split on a bad copy, which must fail with the given message
# A failure with any other message, such as a missing file, is not a catch.
define power_split_fails
	@if $(POWER_SPLIT) --instances $(2) --def $(3) > $(POWER_CHECKS)/$(1).log 2>&1; then \
	  echo "power-split-checks: $(2) with $(3) passed"; exit 1; fi
	@grep "$(4)" $(POWER_CHECKS)/$(1).log || { tail -n 2 $(POWER_CHECKS)/$(1).log; \
	  echo "power-split-checks: $(1) failed without \"$(4)\""; exit 1; }
endef

# See the stage split pass on the run, then fail on copies with one fault each
power-split-checks:
	$(if $(POWER_DEF),,$(error power-split-checks: no DEF is named for $(POWER_RUN), so give POWER_DEF))
	@rm -rf $(POWER_CHECKS)
	@mkdir -p $(POWER_CHECKS)
	@echo "power-split-checks: $(POWER_RUN) with $(POWER_DEF)"
	@$(POWER_SPLIT) --instances $(POWER_RUN)/power/instances.tsv --def $(POWER_DEF) > $(POWER_CHECKS)/run.log 2>&1 || \
	  { tail -n 2 $(POWER_CHECKS)/run.log; echo "power-split-checks: the run itself fails"; exit 1; }
	@grep "sign-off clock_power_mw" $(POWER_CHECKS)/run.log
	@awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^clock_branch_/ { $$4 += 5e-5; $$6 += 5e-5; done = 1; \
	  print "power-split-checks: a copy with 0.05 mW more switching power on " $$1 > "/dev/stderr" } { print }' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_CHECKS)/power.tsv
	$(call power_split_fails,power,$(POWER_CHECKS)/power.tsv,$(POWER_DEF),off the sign-off clock_power_mw)
	@awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^clock_stem_/ { sub(/^clock_stem_[a-z0-9]+_/, "clock_stem_div8_", $$1); \
	  done = 1; print "power-split-checks: a copy with a stem of an unknown clock, " $$1 > "/dev/stderr" } \
	  { print }' $(POWER_RUN)/power/instances.tsv > $(POWER_CHECKS)/clock.tsv
	$(call power_split_fails,clock,$(POWER_CHECKS)/clock.tsv,$(POWER_DEF),names the clock div8)
	@awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^clock_leaf_/ { sub(/^clock_leaf_/, "clock_twig_", $$1); \
	  done = 1; print "power-split-checks: a copy with a leaf buffer of no stage, " $$1 > "/dev/stderr" } \
	  { print }' $(POWER_RUN)/power/instances.tsv > $(POWER_CHECKS)/stage.tsv
	$(call power_split_fails,stage,$(POWER_CHECKS)/stage.tsv,$(POWER_DEF),in no tree stage)
	@awk '!done && /^ *- / && match($$0, /\( clock_pad_[0-9]+ Y \)/) && (index($$0, " + ") || /;$$/) { \
	  pad = substr($$0, RSTART, RLENGTH); rest = index($$0, " + ") ? substr($$0, index($$0, " + ")) : " ;"; \
	  split($$0, tokens, " "); print "    - " tokens[2] " " pad rest; done = 1; \
	  print "power-split-checks: a DEF copy whose net " tokens[2] " keeps only " pad > "/dev/stderr"; next } { print }' \
	  $(POWER_DEF) > $(POWER_CHECKS)/pad.def
	$(call power_split_fails,pad,$(POWER_RUN)/power/instances.tsv,$(POWER_CHECKS)/pad.def,reaches neither a stem)
	@echo "power-split-checks: all 4 bad copies fail"

# Clock tree power of the tree step's database at the typical corner, by stage
tree-power: $(CTS_DIR)/2_cts.odb scripts/tree_power.tcl scripts/power_split.py
	TREE_DB=$(CTS_DIR)/2_cts.odb TREE_OUT=$(CTS_DIR)/tree_power.tsv TREE_DEF=$(CTS_DIR)/tree_power.def \
	  $(PNR_RUN) scripts/tree_power.tcl > $(CTS_DIR)/tree_power.log 2>&1 || { tail -20 $(CTS_DIR)/tree_power.log; exit 1; }
	python3 scripts/power_split.py --tree-only --instances $(CTS_DIR)/tree_power.tsv --def $(CTS_DIR)/tree_power.def

# Supply feed points of both sign-off configurations, generated from the placed DEF
FEED_CONFIG := signoff/rfc_impl.toml

feed-points: $(PLACED_DEF)
	python3 scripts/feed_points.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS) --config $(FEED_CONFIG) --write

# See the check fail on a copy with one point moved, then hold the configuration to the layout
check-feed-points: $(PLACED_DEF)
	@mkdir -p build/signoff/broken
	@sed '0,/\["M9", [0-9.]*, /s//["M9", 1.000, /' $(FEED_CONFIG) > build/signoff/broken/rfc_impl.toml
	@if python3 scripts/feed_points.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS) \
	  --config build/signoff/broken/rfc_impl.toml --check > build/signoff/broken/feed_points.log 2>&1; then \
	  echo "check-feed-points: a copy with one point moved passed"; exit 1; fi
	@grep "is stale" build/signoff/broken/feed_points.log
	python3 scripts/feed_points.py --def $(PLACED_DEF) --settings $(FLOW_SETTINGS) --config $(FEED_CONFIG) --check

# Continuous integration
ci: bench bench-lanes top-tests mutants coverage place check-floorplan check-feed-points check-grade-design equiv early
	@echo "ci: every step passed"

# Whole sign-off, outside CI
# Run the command and every own check even when one fails, and fail at the end if any did.
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv, for the record check of later runs.
SIGNOFF_ARGS ?=

# Own checks on the current layout
# The reports are deleted first, because make would keep a report from an earlier call as up to date and hide a miss.
# The crossing report reads the one-period bounds of the constraints, so it runs at each grade.
OWN_CHECKS := check-floorplan check-ports check-feed-points scan-shift xcheck clock-report slvt-share \
  $(foreach grade,$(GRADES),crossing-report-$(grade))
OWN_REPORTS = $(FINAL_DIR)/clock_report.rpt $(FINAL_DIR)/slvt_share.txt \
  $(foreach grade,$(GRADES),$(foreach name,report slow fast,build/reports/$(grade)/crossing_$(name).rpt))

.PHONY: own-checks clock-report slvt-share feed-points check-feed-points power-split tree-power power-split-checks

clock-report: $(FINAL_DIR)/clock_report.rpt
slvt-share: $(FINAL_DIR)/slvt_share.txt

crossing-report-%:
	@$(MAKE) --no-print-directory crossing-report GRADE=$*

own-checks:
	@rm -f $(OWN_REPORTS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: make $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "own-checks: $$check pass"; \
	  else echo "own-checks: $$check FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) pass"

# Both grades judge the same layout. Their runs go side by side, each with THREADS, and each logs to
# build/signoff/NAME.log. With --record they go one after the other, because both write runs/signoff.csv.
SIGNOFF_GRADES ?= $(GRADES)
SIGNOFF_SERIAL := $(if $(findstring --record,$(SIGNOFF_ARGS)),1,)

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@echo "signoff: whole runs of grades $(SIGNOFF_GRADES) on $(FINAL_DEF)"
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for grade in $(SIGNOFF_GRADES); do \
	  case $$grade in 1125) config=$(GRADE_CONFIG_1125); period=$(GRADE_PERIOD_1125);; \
	    1250) config=$(GRADE_CONFIG_1250); period=$(GRADE_PERIOD_1250);; \
	    *) echo "signoff: no grade $$grade"; exit 1;; esac; \
	  log=build/signoff/$$(basename $$config .toml).log; \
	  echo "signoff: $$config, log in $$log"; \
	  if [ -n "$(SIGNOFF_SERIAL)" ]; then \
	    RFC_CLK_PERIOD=$$period signoff run $$config $(SIGNOFF_ARGS) -j $(THREADS) > $$log 2>&1 \
	      || { echo "signoff: $$config failed"; status=1; }; tail -n 3 $$log; \
	  else \
	    RFC_CLK_PERIOD=$$period signoff run $$config $(SIGNOFF_ARGS) -j $(THREADS) > $$log 2>&1 & pids="$$pids $$!:$$config"; \
	  fi; \
	done; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || { echo "signoff: $${entry#*:} failed"; status=1; }; \
	  tail -n 3 build/signoff/$$(basename $${entry#*:} .toml).log; \
	done; \
	$(MAKE) --no-print-directory own-checks || { echo "signoff: an own check failed"; status=1; }; \
	exit $$status
