# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_LAYOUT ?= $(FINAL_DIR)
HANDOFF_DB = $(HANDOFF_LAYOUT)/rfc_final.odb
HANDOFF_DEF = $(HANDOFF_LAYOUT)/rfc_final.def
HANDOFF_STA ?= sta -no_splash -exit

# Speed grades
# Both grades share the layout views. Each grade gets its own constraints, port tables, port sheet and crossing
# report, and its port sheet is judged against the limits beside its configuration and the budgets that both grades share.
HANDOFF_IMPL := signoff/rfc_impl.toml
grade_limits = $(patsubst %.toml,%.limits.toml,$(GRADE_CONFIG_$(1)))
HANDOFF_GRADE_LIMITS := $(foreach grade,$(GRADES),$(grade):$(call grade_limits,$(grade)))
HANDOFF_LAYOUT_GRADE := $(firstword $(foreach grade,$(GRADES),$(if $(filter $(FLOW_CLK_PERIOD),$(GRADE_PERIOD_$(grade))),$(grade))))
ifeq ($(HANDOFF_LAYOUT_GRADE),)
$(error no grade of $(GRADES) has the layout's root clock period of $(FLOW_CLK_PERIOD) ps)
endif

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,rfc.lef rfc.v rfc_physical.v)
HANDOFF_GRADE_SDCS := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(HANDOFF_DIR)/rfc_$(mode)_$(grade).sdc))
HANDOFF_SHEETS := $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(HANDOFF_DIR)/ports_$(mode)_$(corner)_$(grade).csv)))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_DIR)/,rfc.lef.check rfc_slow.lib.check rfc_fast.lib.check)
HANDOFF_PORT_SHEETS := $(foreach grade,$(GRADES),$(HANDOFF_DIR)/port_sheet_$(grade).txt)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/,rfc.gds rfc_slow.spef rfc_fast.spef rfc_slow.lib \
  rfc_fast.lib clock_report.rpt) $(HANDOFF_GRADE_SDCS) $(HANDOFF_PORT_SHEETS) $(HANDOFF_PORT_SHEETS:.txt=.csv) \
  $(foreach grade,$(GRADES),$(HANDOFF_DIR)/crossing_report_$(grade).rpt)

# Files of the hand-offs before the grades, which a reader could take for those of either grade
HANDOFF_UNGRADED := $(addprefix $(HANDOFF_DIR)/,rfc_func.sdc rfc_shift.sdc port_sheet.txt port_sheet.csv \
  port_sheet.log crossing_report.rpt $(foreach mode,func shift,$(foreach corner,slow fast,ports_$(mode)_$(corner).csv \
  ports_$(mode)_$(corner).log)))

handoff_run = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DB=$(abspath $(HANDOFF_DB)) FLOW_THREADS=$(THREADS)

.PHONY: handoff handoff-checks doc-port-table

# Fail on a kept port sheet that shows a miss, because make does not write it again
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	@rm -f $(HANDOFF_UNGRADED)
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES)) rfc_pins.txt | awk '{printf "handoff:   %-24s %12d bytes\n", $$9, $$5}'
	@status=0; for sheet in $(HANDOFF_PORT_SHEETS); do \
	  misses=$$(grep -c " miss: " $$sheet || true); \
	  if [ "$$misses" != 0 ]; then echo "handoff: $$(basename $$sheet) has $$misses ports that miss"; status=1; fi; \
	done; \
	exit $$status
	@echo "handoff: every view written and checked, from $(HANDOFF_LAYOUT), for grades $(GRADES)"

# Abstract and netlists
$(HANDOFF_DIR)/views.done: flow/handoff.tcl flow/settings.tcl $(HANDOFF_DB)
	@mkdir -p $(@D)
	@echo "handoff: abstract and netlists of $(HANDOFF_DB)"
	@HANDOFF_STEP=views $(handoff_run) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/views.log
	@touch $@

$(HANDOFF_VIEWS): $(HANDOFF_DIR)/views.done ;

# Parasitics of each corner
# The kit has one set of extraction rules, so the extraction of the final stage serves both corners.
$(HANDOFF_DIR)/rfc_slow.spef $(HANDOFF_DIR)/rfc_fast.spef: $(HANDOFF_LAYOUT)/rfc_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints for the timing views, from the SDC $(1) to $(2)
# Drop the input driving cell, because the timing model would count that slow-corner buffer into every arc
# of both views. Limit the load of every output to the one that the constraints give it, so that the views
# carry it as max_capacitance on every output. Only a limit of the design reaches the model.
model_sdc = grep -v -E '^[[:space:]]*set_driving_cell' $(1) > $(2).part; \
  if grep -q set_driving_cell $(2).part; then echo "handoff: $(2) still sets a driving cell"; exit 1; fi; \
  load=$$(awk '$$1 == "set_load" && $$3 == "[all_outputs]" { print $$2 }' $(1)); \
  if [ -z "$$load" ]; then echo "handoff: $(1) sets no load on all outputs"; exit 1; fi; \
  echo "set_max_capacitance $$load [current_design]" >> $(2).part; \
  mv $(2).part $(2); \
  echo "handoff: outputs of the views limited to $$load fF"

# One set of timing views serves both grades, written with the constraints of the grade that the layout closes
# at. The model's arcs come from the cells, the tree and the wires, not from the root period: views written at
# 888.888 and 800 ps differ only in the last digits of clk's minimum_period.
$(HANDOFF_DIR)/rfc_model.sdc: $(HANDOFF_DIR)/rfc_func_$(HANDOFF_LAYOUT_GRADE).sdc flow/handoff.mk
	@mkdir -p $(@D)
	@$(call model_sdc,$<,$@)

# Liberty of one corner, in a session of its own
# With both corners loaded, the fast view would get the slow corner's clock tree and clock-to-output delays.
$(HANDOFF_DIR)/rfc_%.lib: flow/handoff.tcl $(HANDOFF_DIR)/rfc_model.sdc $(HANDOFF_DIR)/rfc_%.spef $(HANDOFF_DB)
	@echo "handoff: $* Liberty"
	@HANDOFF_STEP=liberty HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/rfc_model.sdc) $(handoff_run) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/liberty_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/liberty_$*.log

# Constraints of the grade $(3), from the SDC $(1) to $(2)
# Set RFC_CLK_PERIOD at the top of the copy, because the constraints stop without it and a top reads the copy
# on its own. An SDC that no longer reads the variable would keep its own period, so it stops the copy.
grade_sdc = if ! grep -qF 'set clk_period $$::env(RFC_CLK_PERIOD)' $(1); then \
    echo "handoff: $(1) does not take the root period from RFC_CLK_PERIOD"; exit 1; fi; \
  { echo "\# Speed grade $(3): root clock period in ps, which the constraints below read"; \
    echo "set ::env(RFC_CLK_PERIOD) $(GRADE_PERIOD_$(3))"; echo; cat $(1); } > $(2).part; \
  mv $(2).part $(2); \
  echo "handoff: $(notdir $(2)) with a root clock period of $(GRADE_PERIOD_$(3)) ps"

$(HANDOFF_GRADE_SDCS): $(HANDOFF_DIR)/rfc_%.sdc: constraints/rfc_func.sdc constraints/rfc_shift.sdc flow/handoff.mk
	@mkdir -p $(@D)
	@$(call grade_sdc,constraints/rfc_$(word 1,$(subst _, ,$*)).sdc,$@,$(word 2,$(subst _, ,$*)))

# Copies of the layout and the clock report
$(HANDOFF_DIR)/rfc.gds: $(HANDOFF_LAYOUT)/rfc_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Say how many limits a report misses, because a report kept after a miss is not made again
report_misses = echo "handoff: $(notdir $(1)) has $$(grep -c ' miss$$' $(1) || true) rows that miss a limit"

$(HANDOFF_DIR)/clock_report.rpt: $(HANDOFF_LAYOUT)/clock_report.rpt
	@mkdir -p $(@D)
	cp $< $@
	@$(call report_misses,$@)

# Crossing report of each grade
# The report checks the bounds of one CLK period, so each grade has its own, written by make crossing-report.
HANDOFF_REPORTS ?= build/reports

$(HANDOFF_DIR)/crossing_report_%.rpt: $(HANDOFF_REPORTS)/%/crossing_report.rpt
	@mkdir -p $(@D)
	cp $< $@
	@$(call report_misses,$@)

$(HANDOFF_REPORTS)/%/crossing_report.rpt:
	@echo "handoff: $@ is missing, so run make crossing-report GRADE=$* first"
	@exit 1

# Port timing, one session for each grade, mode and corner
$(HANDOFF_SHEETS): $(HANDOFF_DIR)/ports_%.csv: scripts/port_sheet.tcl flow/settings.tcl $(HANDOFF_DB) \
  $(HANDOFF_DIR)/rfc_slow.spef $(HANDOFF_DIR)/rfc_fast.spef $(HANDOFF_GRADE_SDCS)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); grade=$(word 3,$(subst _, ,$*)); \
	SHEET_DB=$(HANDOFF_DB) SHEET_SPEF=$(HANDOFF_DIR)/rfc_$$corner.spef SHEET_SDC=$(HANDOFF_DIR)/rfc_$${mode}_$$grade.sdc \
	  SHEET_MODE=$$mode SHEET_CORNER=$$corner SHEET_OUT=$@ FLOW_THREADS=$(THREADS) $(PNR_RUN) $< \
	  > $(HANDOFF_DIR)/ports_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/ports_$*.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/ports_$*.log

# Port sheet of each grade against its limits and the budgets that both grades share
# Keep a sheet that shows a miss.
$(HANDOFF_DIR)/port_sheet_%.txt: scripts/port_sheet.py $(HANDOFF_SHEETS) $(foreach grade,$(GRADES),\
  $(call grade_limits,$(grade))) $(HANDOFF_IMPL)
	@status=0; python3 $< $(filter %_$*.csv,$(HANDOFF_SHEETS)) --limits $(call grade_limits,$*) $(HANDOFF_IMPL) \
	  --out $@.part --bits $(HANDOFF_DIR)/port_sheet_$*.csv > $(HANDOFF_DIR)/port_sheet_$*.log 2>&1 || status=$$?; \
	grep "^port_sheet:" $(HANDOFF_DIR)/port_sheet_$*.log || true; \
	grep " miss: " $(HANDOFF_DIR)/port_sheet_$*.log || true; \
	if [ -f $@.part ]; then mv $@.part $@; fi; \
	exit $$status

$(HANDOFF_DIR)/port_sheet_%.csv: $(HANDOFF_DIR)/port_sheet_%.txt ;

.PRECIOUS: $(HANDOFF_DIR)/port_sheet_%.txt $(HANDOFF_DIR)/port_sheet_%.csv

# Abstract and physical netlist against the DEF
$(HANDOFF_DIR)/rfc.lef.check: flow/handoff.tcl $(HANDOFF_DIR)/views.done $(HANDOFF_DEF)
	@echo "handoff: abstract and physical netlist against $(HANDOFF_DEF)"
	@HANDOFF_STEP=check_abstract HANDOFF_LEF=$(HANDOFF_DIR)/rfc.lef HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_PHYSICAL=$(HANDOFF_DIR)/rfc_physical.v HANDOFF_PINS=$(HANDOFF_DIR)/rfc_pins.txt $(handoff_run) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/check_abstract.log 2>&1 \
	  || { grep "^handoff:\|Error" $(HANDOFF_DIR)/check_abstract.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/check_abstract.log | tee $@

# Liberty read back by OpenSTA against the netlist, the fast view after the slow one
$(HANDOFF_DIR)/rfc_slow.lib.check: flow/handoff.tcl $(HANDOFF_DIR)/rfc_slow.lib $(HANDOFF_DIR)/views.done
$(HANDOFF_DIR)/rfc_fast.lib.check: flow/handoff.tcl $(HANDOFF_DIR)/rfc_fast.lib $(HANDOFF_DIR)/views.done \
  $(HANDOFF_DIR)/rfc_slow.lib.check

$(HANDOFF_DIR)/rfc_%.lib.check:
	@echo "handoff: $* Liberty against $(HANDOFF_DIR)/rfc.v"
	@HANDOFF_STEP=check_liberty HANDOFF_CORNER=$* HANDOFF_LIB=$(HANDOFF_DIR)/rfc_$*.lib HANDOFF_RECORD=$@ \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/rfc.v HANDOFF_SLOWER=$(if $(filter fast,$*),$(HANDOFF_DIR)/rfc_slow.lib.check) \
	  $(handoff_run) $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_DIR)/check_liberty_$*.log 2>&1 \
	  || { grep "^handoff:\|Error" $(HANDOFF_DIR)/check_liberty_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/check_liberty_$*.log

# See each check fail on a bad input
# A narrower abstract without one pin, a Liberty with one pin renamed, the slow view checked as the faster
# one, grade constraints from an SDC with its own period, and view constraints without an output load. For
# each grade a port table with one setup slack made negative, one with a fetch port on the root clock, and
# tables of the other grade against its limits.
HANDOFF_BROKEN := $(HANDOFF_DIR)/broken

handoff-checks: $(HANDOFF_DIR)/views.done $(HANDOFF_DIR)/rfc_fast.lib.check $(HANDOFF_SHEETS) $(HANDOFF_GRADE_SDCS)
	@mkdir -p $(HANDOFF_BROKEN)
	@echo "handoff-checks: abstract 500 um wide and without fetch_req_valid"
	@sed -e 's/^  SIZE [0-9.]* BY/  SIZE 500.000 BY/' -e '/^  PIN fetch_req_valid$$/,/^  END fetch_req_valid$$/d' \
	  $(HANDOFF_DIR)/rfc.lef > $(HANDOFF_BROKEN)/rfc.lef
	@if HANDOFF_STEP=check_abstract HANDOFF_LEF=$(HANDOFF_BROKEN)/rfc.lef HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_PINS=$(HANDOFF_BROKEN)/rfc_pins.txt $(handoff_run) $(PNR_RUN) flow/handoff.tcl \
	  > $(HANDOFF_BROKEN)/abstract.log 2>&1; then echo "handoff-checks: the abstract check passed"; exit 1; fi
	@grep "^handoff:" $(HANDOFF_BROKEN)/abstract.log | tail -3
	@echo "handoff-checks: slow Liberty with fetch_req_valid renamed"
	@sed 's/pin("fetch_req_valid")/pin("fetch_req_valid_n")/' $(HANDOFF_DIR)/rfc_slow.lib > $(HANDOFF_BROKEN)/rfc_slow.lib
	@if HANDOFF_STEP=check_liberty HANDOFF_CORNER=slow HANDOFF_LIB=$(HANDOFF_BROKEN)/rfc_slow.lib \
	  HANDOFF_RECORD=$(HANDOFF_BROKEN)/renamed.check HANDOFF_NETLIST=$(HANDOFF_DIR)/rfc.v $(handoff_run) \
	  $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_BROKEN)/renamed.log 2>&1; then \
	  echo "handoff-checks: the Liberty check passed a renamed pin"; exit 1; fi
	@grep "^handoff:" $(HANDOFF_BROKEN)/renamed.log | tail -3
	@echo "handoff-checks: slow Liberty checked as faster than the fast one"
	@if HANDOFF_STEP=check_liberty HANDOFF_CORNER=slow HANDOFF_LIB=$(HANDOFF_DIR)/rfc_slow.lib \
	  HANDOFF_RECORD=$(HANDOFF_BROKEN)/swapped.check HANDOFF_NETLIST=$(HANDOFF_DIR)/rfc.v \
	  HANDOFF_SLOWER=$(HANDOFF_DIR)/rfc_fast.lib.check $(handoff_run) \
	  $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_BROKEN)/swapped.log 2>&1; then \
	  echo "handoff-checks: the Liberty check passed swapped corners"; exit 1; fi
	@grep -E "^handoff:|^Error" $(HANDOFF_BROKEN)/swapped.log | tail -2
	@echo "handoff-checks: grade constraints from an SDC with the period written in"
	@sed 's/^set clk_period .*/set clk_period 888.888/' constraints/rfc_func.sdc > $(HANDOFF_BROKEN)/fixed_period.sdc
	@if ( $(call grade_sdc,$(HANDOFF_BROKEN)/fixed_period.sdc,$(HANDOFF_BROKEN)/rfc_func_fixed.sdc,1250) ) \
	  > $(HANDOFF_BROKEN)/grade_sdc.log 2>&1; then echo "handoff-checks: the grade constraints passed"; exit 1; fi
	@cat $(HANDOFF_BROKEN)/grade_sdc.log
	@for entry in $(HANDOFF_GRADE_LIMITS); do \
	  grade=$${entry%%:*}; limits=$${entry#*:}; \
	  echo "handoff-checks: grade $$grade port table with one setup slack of -5 ps"; \
	  awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$8 != "-" { $$8 = "-5.0"; done = 1 } { print }' \
	    $(HANDOFF_DIR)/ports_func_slow_$$grade.csv > $(HANDOFF_BROKEN)/ports_func_slow_$$grade.csv; \
	  if python3 scripts/port_sheet.py $(HANDOFF_BROKEN)/ports_func_slow_$$grade.csv \
	    $(HANDOFF_DIR)/ports_func_fast_$$grade.csv --limits $$limits $(HANDOFF_IMPL) \
	    --out $(HANDOFF_BROKEN)/port_sheet_$$grade.txt > $(HANDOFF_BROKEN)/port_sheet_$$grade.log 2>&1; then \
	    echo "handoff-checks: the grade $$grade port sheet passed"; exit 1; fi; \
	  grep -o "miss: setup slack -5.0 ps at the slow corner" $(HANDOFF_BROKEN)/port_sheet_$$grade.log \
	    || { echo "handoff-checks: the grade $$grade port sheet missed the -5 ps slack"; exit 1; }; \
	  echo "handoff-checks: grade $$grade port table with fetch_req_valid timed on CLK"; \
	  for corner in slow fast; do \
	    awk -F, 'BEGIN { OFS = "," } $$3 == "fetch_req_valid" { $$5 = "CLK"; $$7 = "CLK" } { print }' \
	      $(HANDOFF_DIR)/ports_func_$${corner}_$$grade.csv > $(HANDOFF_BROKEN)/clock_$${corner}_$$grade.csv; \
	  done; \
	  if python3 scripts/port_sheet.py $(HANDOFF_BROKEN)/clock_slow_$$grade.csv $(HANDOFF_BROKEN)/clock_fast_$$grade.csv \
	    --limits $$limits $(HANDOFF_IMPL) --out $(HANDOFF_BROKEN)/port_clock_$$grade.txt \
	    > $(HANDOFF_BROKEN)/port_clock_$$grade.log 2>&1; then \
	    echo "handoff-checks: the grade $$grade port sheet passed a wrong clock"; exit 1; fi; \
	  grep -o "fetch_req_valid .*miss: .*" $(HANDOFF_BROKEN)/port_clock_$$grade.log | grep -o "timed on CLK, the interface gives DIV2" \
	    || { echo "handoff-checks: the grade $$grade port sheet missed the wrong clock"; exit 1; }; \
	  for other in $(GRADES); do \
	    if [ $$other = $$grade ]; then continue; fi; \
	    echo "handoff-checks: grade $$other port tables against the limits of grade $$grade"; \
	    if python3 scripts/port_sheet.py $(HANDOFF_DIR)/ports_func_slow_$$other.csv \
	      $(HANDOFF_DIR)/ports_func_fast_$$other.csv --limits $$limits $(HANDOFF_IMPL) --out $(HANDOFF_BROKEN)/port_grade_$$grade.txt \
	      > $(HANDOFF_BROKEN)/port_grade_$$grade.log 2>&1; then \
	      echo "handoff-checks: the grade $$grade port sheet passed tables of grade $$other"; exit 1; fi; \
	    grep -o "miss: timed on CLK at [0-9.]* ps, the limits give [0-9.]* ps" $(HANDOFF_BROKEN)/port_grade_$$grade.log \
	      | sort | uniq -c || { echo "handoff-checks: the grade $$grade port sheet missed the other period"; exit 1; }; \
	  done; \
	done
	@echo "handoff-checks: view constraints from an SDC without a load on the outputs"
	@grep -v '^set_load' $(HANDOFF_DIR)/rfc_func_$(HANDOFF_LAYOUT_GRADE).sdc > $(HANDOFF_BROKEN)/no_load.sdc
	@if ( $(call model_sdc,$(HANDOFF_BROKEN)/no_load.sdc,$(HANDOFF_BROKEN)/rfc_model.sdc) ) \
	  > $(HANDOFF_BROKEN)/model_sdc.log 2>&1; then echo "handoff-checks: the view constraints passed"; exit 1; fi
	@cat $(HANDOFF_BROKEN)/model_sdc.log
	@echo "handoff-checks: every check failed on its bad input"

# Read-back of the views as integration uses them
# The GDS against the abstract in KLayout, the abstract and the Liberty views in a small routed top, and every
# pin of the views against the port sheet of each grade. Run every step, then fail on any miss.
READBACK_DIR := $(HANDOFF_DIR)/readback
READBACK_TOLERANCE := 10
READBACK_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_FUNC_SHEETS := $(filter $(HANDOFF_DIR)/ports_func_%,$(HANDOFF_SHEETS))
READBACK_TOP_SHEET := $(HANDOFF_DIR)/ports_func_slow_$(HANDOFF_LAYOUT_GRADE).csv

.PHONY: handoff-readback handoff-readback-checks

handoff-readback: $(HANDOFF_DIR)/rfc.gds $(HANDOFF_DIR)/rfc.lef $(HANDOFF_DIR)/rfc_slow.lib $(HANDOFF_DIR)/rfc_fast.lib \
  $(HANDOFF_GRADE_SDCS) $(HANDOFF_FUNC_SHEETS) scripts/readback_gds.py scripts/readback_top.tcl \
  scripts/readback_timing.tcl scripts/readback_compare.py
	@mkdir -p $(READBACK_DIR)
	@failed=""; \
	echo "handoff-readback: GDS against the abstract"; \
	klayout -zz -r scripts/readback_gds.py -rd gds=$(HANDOFF_DIR)/rfc.gds -rd lef=$(HANDOFF_DIR)/rfc.lef \
	  -rd tech=$(READBACK_TECH) -rd top=rfc > $(READBACK_DIR)/gds.log 2>&1 || failed="$$failed gds"; \
	grep "^readback_gds:" $(READBACK_DIR)/gds.log | tail -4; \
	echo "handoff-readback: abstract routed to in a small top, on the pins that grade $(HANDOFF_LAYOUT_GRADE) times"; \
	READBACK_LEF=$(HANDOFF_DIR)/rfc.lef READBACK_DIR=$(abspath $(READBACK_DIR))/top \
	  READBACK_SHEET=$(READBACK_TOP_SHEET) FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/readback_top.tcl \
	  > $(READBACK_DIR)/top.log 2>&1 || failed="$$failed top"; \
	grep "^readback_top: [^ ]" $(READBACK_DIR)/top.log | tail -4; \
	for entry in $(HANDOFF_GRADE_LIMITS); do \
	  grade=$${entry%%:*}; limits=$${entry#*:}; sdc=$(HANDOFF_DIR)/rfc_func_$$grade.sdc; \
	  for corner in slow fast; do \
	    echo "handoff-readback: routed top timed with the $$corner view and the grade $$grade constraints"; \
	    READBACK_DESIGN=top READBACK_CORNER=$$corner READBACK_LIB=$(HANDOFF_DIR)/rfc_$$corner.lib READBACK_SDC=$$sdc \
	      READBACK_DB=$(READBACK_DIR)/top/rfc_top.odb READBACK_SHEET=$(HANDOFF_DIR)/ports_func_$${corner}_$$grade.csv \
	      READBACK_OUT=$(READBACK_DIR)/top_$${corner}_$$grade.csv FLOW_THREADS=$(THREADS) \
	      $(PNR_RUN) scripts/readback_timing.tcl > $(READBACK_DIR)/top_$${corner}_$$grade.log 2>&1 \
	      || failed="$$failed top_$${corner}_$$grade"; \
	    grep "^readback_timing:" $(READBACK_DIR)/top_$${corner}_$$grade.log | tail -1; \
	    echo "handoff-readback: every pin of the $$corner view in a wrapper, grade $$grade"; \
	    READBACK_DESIGN=wrapper READBACK_CORNER=$$corner READBACK_LIB=$(HANDOFF_DIR)/rfc_$$corner.lib READBACK_SDC=$$sdc \
	      READBACK_SHEET=$(HANDOFF_DIR)/ports_func_$${corner}_$$grade.csv \
	      READBACK_OUT=$(READBACK_DIR)/wrapper_$${corner}_$$grade.csv $(HANDOFF_STA) scripts/readback_timing.tcl \
	      > $(READBACK_DIR)/wrapper_$${corner}_$$grade.log 2>&1 || failed="$$failed wrapper_$${corner}_$$grade"; \
	    grep "^readback_timing:" $(READBACK_DIR)/wrapper_$${corner}_$$grade.log | tail -1; \
	  done; \
	  echo "handoff-readback: routed top against the grade $$grade port sheet, for the record"; \
	  python3 scripts/readback_compare.py \
	    --sheet $(HANDOFF_DIR)/ports_func_slow_$$grade.csv $(HANDOFF_DIR)/ports_func_fast_$$grade.csv \
	    --readback $(READBACK_DIR)/top_slow_$$grade.csv $(READBACK_DIR)/top_fast_$$grade.csv --limits $$limits \
	    --tolerance $(READBACK_TOLERANCE) --out $(READBACK_DIR)/top_compare_$$grade.csv \
	    > $(READBACK_DIR)/top_compare_$$grade.log 2>&1 || true; \
	  grep "largest\|checks" $(READBACK_DIR)/top_compare_$$grade.log; \
	  echo "handoff-readback: views against the grade $$grade port sheet within $(READBACK_TOLERANCE) ps"; \
	  python3 scripts/readback_compare.py \
	    --sheet $(HANDOFF_DIR)/ports_func_slow_$$grade.csv $(HANDOFF_DIR)/ports_func_fast_$$grade.csv \
	    --readback $(READBACK_DIR)/wrapper_slow_$$grade.csv $(READBACK_DIR)/wrapper_fast_$$grade.csv --limits $$limits \
	    --tolerance $(READBACK_TOLERANCE) --out $(READBACK_DIR)/compare_$$grade.csv \
	    > $(READBACK_DIR)/compare_$$grade.log 2>&1 || failed="$$failed compare_$$grade"; \
	  grep "largest\|checks" $(READBACK_DIR)/compare_$$grade.log; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-readback: failed:$$failed"; exit 1; fi; \
	echo "handoff-readback: every view read back as integration uses it, for grades $(GRADES)"

# See each read-back fail on a bad input
# An abstract 500 um wide with ahb_hsel renamed against the GDS, and an abstract with ahb_hsel moved under the
# blockage in the middle of the die for the router. For each grade the fast view against the slow sheet, the
# slow view timed without derates, and the views timed with its constraints against the other grade's sheet.
READBACK_BROKEN := $(READBACK_DIR)/broken

handoff-readback-checks: $(HANDOFF_DIR)/rfc.gds $(HANDOFF_DIR)/rfc.lef $(HANDOFF_DIR)/rfc_slow.lib $(HANDOFF_DIR)/rfc_fast.lib \
  $(HANDOFF_GRADE_SDCS) $(HANDOFF_FUNC_SHEETS)
	@mkdir -p $(READBACK_BROKEN)
	@echo "handoff-readback-checks: GDS against an abstract 500 um wide with ahb_hsel renamed"
	@sed -e 's/^  SIZE [0-9.]* BY/  SIZE 500.000 BY/' -e 's/^\(  \(PIN\|END\) \)ahb_hsel$$/\1ahb_hselect/' \
	  $(HANDOFF_DIR)/rfc.lef > $(READBACK_BROKEN)/renamed.lef
	@if klayout -zz -r scripts/readback_gds.py -rd gds=$(HANDOFF_DIR)/rfc.gds -rd lef=$(READBACK_BROKEN)/renamed.lef \
	  -rd tech=$(READBACK_TECH) -rd top=rfc > $(READBACK_BROKEN)/gds.log 2>&1; then \
	  echo "handoff-readback-checks: the GDS read-back passed"; exit 1; fi
	@grep "^readback_gds:" $(READBACK_BROKEN)/gds.log | grep -i "box\|hsel\|faults"
	@echo "handoff-readback-checks: router top with ahb_hsel moved to the middle of the die"
	@awk '/^  PIN ahb_hsel$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 = 278.0; $$4 = 278.1; $$0 = "        " $$0 } \
	  /^  END ahb_hsel$$/ { inside = 0 } { print }' $(HANDOFF_DIR)/rfc.lef > $(READBACK_BROKEN)/moved.lef
	@awk -F, 'NR == 1 || $$3 == "ahb_hsel"' $(READBACK_TOP_SHEET) > $(READBACK_BROKEN)/moved_sheet.csv
	@if READBACK_LEF=$(READBACK_BROKEN)/moved.lef READBACK_DIR=$(abspath $(READBACK_BROKEN))/top \
	  READBACK_SHEET=$(READBACK_BROKEN)/moved_sheet.csv FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/readback_top.tcl \
	  > $(READBACK_BROKEN)/top.log 2>&1; then echo "handoff-readback-checks: the router top passed"; exit 1; fi
	@grep -E "^readback_top: [^ ]|^Error" $(READBACK_BROKEN)/top.log | tail -2 | cut -c1-160
	@for entry in $(HANDOFF_GRADE_LIMITS); do \
	  grade=$${entry%%:*}; limits=$${entry#*:}; sdc=$(HANDOFF_DIR)/rfc_func_$$grade.sdc; \
	  echo "handoff-readback-checks: fast view against the slow sheet of grade $$grade"; \
	  awk -F, 'BEGIN { OFS = "," } NR > 1 { $$2 = "fast" } { print }' $(HANDOFF_DIR)/ports_func_slow_$$grade.csv \
	    > $(READBACK_BROKEN)/slow_as_fast_$$grade.csv; \
	  if READBACK_DESIGN=wrapper READBACK_CORNER=fast READBACK_LIB=$(HANDOFF_DIR)/rfc_fast.lib READBACK_SDC=$$sdc \
	    READBACK_SHEET=$(READBACK_BROKEN)/slow_as_fast_$$grade.csv READBACK_OUT=$(READBACK_BROKEN)/wrapper_$$grade.csv \
	    $(HANDOFF_STA) scripts/readback_timing.tcl > $(READBACK_BROKEN)/wrapper_$$grade.log 2>&1 \
	    && python3 scripts/readback_compare.py --sheet $(READBACK_BROKEN)/slow_as_fast_$$grade.csv \
	    --readback $(READBACK_BROKEN)/wrapper_$$grade.csv --limits $$limits --tolerance $(READBACK_TOLERANCE) \
	    --out $(READBACK_BROKEN)/compare_$$grade.csv > $(READBACK_BROKEN)/compare_$$grade.log 2>&1; then \
	    echo "handoff-readback-checks: the grade $$grade view comparison passed"; exit 1; fi; \
	  grep "largest\|checks" $(READBACK_BROKEN)/compare_$$grade.log; \
	  echo "handoff-readback-checks: slow view timed without derates, grade $$grade"; \
	  sed -E 's/^(set_timing_derate -(early|late)) [0-9.]+ (-cell_delay|-net_delay)$$/\1 1.00 \3/' $$sdc \
	    > $(READBACK_BROKEN)/no_derate_$$grade.sdc; \
	  if READBACK_DESIGN=wrapper READBACK_CORNER=slow READBACK_LIB=$(HANDOFF_DIR)/rfc_slow.lib \
	    READBACK_SDC=$(READBACK_BROKEN)/no_derate_$$grade.sdc READBACK_SHEET=$(HANDOFF_DIR)/ports_func_slow_$$grade.csv \
	    READBACK_OUT=$(READBACK_BROKEN)/no_derate_$$grade.csv $(HANDOFF_STA) scripts/readback_timing.tcl \
	    > $(READBACK_BROKEN)/no_derate_$$grade.log 2>&1 \
	    && python3 scripts/readback_compare.py --sheet $(HANDOFF_DIR)/ports_func_slow_$$grade.csv \
	    --readback $(READBACK_BROKEN)/no_derate_$$grade.csv --limits $$limits --tolerance $(READBACK_TOLERANCE) \
	    --out $(READBACK_BROKEN)/no_derate_compare_$$grade.csv > $(READBACK_BROKEN)/no_derate_compare_$$grade.log 2>&1; then \
	    echo "handoff-readback-checks: the grade $$grade view comparison passed without derates"; exit 1; fi; \
	  grep -h "derates\|largest\|checks" $(READBACK_BROKEN)/no_derate_$$grade.log \
	    $(READBACK_BROKEN)/no_derate_compare_$$grade.log; \
	  for other in $(GRADES); do \
	    if [ $$other = $$grade ]; then continue; fi; \
	    echo "handoff-readback-checks: slow view with the grade $$grade constraints against the grade $$other sheet"; \
	    if READBACK_DESIGN=wrapper READBACK_CORNER=slow READBACK_LIB=$(HANDOFF_DIR)/rfc_slow.lib READBACK_SDC=$$sdc \
	      READBACK_SHEET=$(HANDOFF_DIR)/ports_func_slow_$$other.csv READBACK_OUT=$(READBACK_BROKEN)/other_$$grade.csv \
	      $(HANDOFF_STA) scripts/readback_timing.tcl > $(READBACK_BROKEN)/other_$$grade.log 2>&1 \
	      && python3 scripts/readback_compare.py --sheet $(HANDOFF_DIR)/ports_func_slow_$$other.csv \
	      --readback $(READBACK_BROKEN)/other_$$grade.csv --limits $$limits --tolerance $(READBACK_TOLERANCE) \
	      --out $(READBACK_BROKEN)/other_compare_$$grade.csv > $(READBACK_BROKEN)/other_compare_$$grade.log 2>&1; then \
	      echo "handoff-readback-checks: the grade $$grade view comparison passed the grade $$other sheet"; exit 1; fi; \
	    grep -h "root clock\|largest\|checks" $(READBACK_BROKEN)/other_$$grade.log \
	      $(READBACK_BROKEN)/other_compare_$$grade.log; \
	  done; \
	done
	@echo "handoff-readback-checks: every read-back failed on its bad input"

# Port timing tables of the integration notes, one per grade, from the port sheets of a release run kept in doc/data
doc-port-table:
	python3 scripts/port_table.py --sheet doc/data/port_sheet_release_1.6_1125.csv --source "release-1.6 at 1.125 GHz" \
	  --out doc/port_table_1125.rst
	python3 scripts/port_table.py --sheet doc/data/port_sheet_release_1.6_1250.csv --source "release-1.6 at 1.25 GHz" \
	  --out doc/port_table_1250.rst
