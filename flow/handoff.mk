# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_LAYOUT ?= $(FINAL_DIR)
HANDOFF_DB = $(HANDOFF_LAYOUT)/rfc_final.odb
HANDOFF_DEF = $(HANDOFF_LAYOUT)/rfc_final.def
HANDOFF_STA ?= sta -no_splash -exit

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,rfc.lef rfc.v rfc_physical.v)
HANDOFF_SHEETS := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_DIR)/ports_$(mode)_$(corner).csv))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_DIR)/,rfc.lef.check rfc_slow.lib.check rfc_fast.lib.check)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/,rfc.gds rfc_slow.spef rfc_fast.spef rfc_slow.lib \
  rfc_fast.lib rfc_func.sdc rfc_shift.sdc port_sheet.txt port_sheet.csv crossing_report.rpt clock_report.rpt)

handoff_run = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DB=$(abspath $(HANDOFF_DB))

.PHONY: handoff handoff-checks doc-port-table

handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	@echo "handoff: every view written and checked, from $(HANDOFF_LAYOUT)"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_FILES)) rfc_pins.txt | awk '{printf "handoff:   %-22s %12d bytes\n", $$9, $$5}'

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

$(HANDOFF_DIR)/rfc_model.sdc: constraints/rfc_func.sdc flow/handoff.mk
	@mkdir -p $(@D)
	@$(call model_sdc,$<,$@)

# Liberty of one corner, in a session of its own
# With both corners loaded, the fast view would get the slow corner's clock tree and clock-to-output delays.
$(HANDOFF_DIR)/rfc_%.lib: flow/handoff.tcl $(HANDOFF_DIR)/rfc_model.sdc $(HANDOFF_DIR)/rfc_%.spef $(HANDOFF_DB)
	@echo "handoff: $* Liberty"
	@HANDOFF_STEP=liberty HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/rfc_model.sdc) $(handoff_run) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/liberty_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/liberty_$*.log

# Copies of the mode constraints, the layout and the clock reports
$(HANDOFF_DIR)/rfc_func.sdc $(HANDOFF_DIR)/rfc_shift.sdc: $(HANDOFF_DIR)/rfc_%.sdc: constraints/rfc_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rfc.gds: $(HANDOFF_LAYOUT)/rfc_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Say how many limits a report misses, because a report kept after a miss is not made again
$(HANDOFF_DIR)/crossing_report.rpt $(HANDOFF_DIR)/clock_report.rpt: $(HANDOFF_DIR)/%: $(HANDOFF_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: $(notdir $@) has $$(grep -c ' miss$$' $@ || true) rows that miss a limit"

# Port timing, one session for each mode and corner
$(HANDOFF_SHEETS): $(HANDOFF_DIR)/ports_%.csv: scripts/port_sheet.tcl flow/settings.tcl $(HANDOFF_DB) \
  $(HANDOFF_DIR)/rfc_slow.spef $(HANDOFF_DIR)/rfc_fast.spef $(HANDOFF_DIR)/rfc_func.sdc $(HANDOFF_DIR)/rfc_shift.sdc
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	SHEET_DB=$(HANDOFF_DB) SHEET_SPEF=$(HANDOFF_DIR)/rfc_$$corner.spef SHEET_SDC=$(HANDOFF_DIR)/rfc_$$mode.sdc \
	  SHEET_MODE=$$mode SHEET_CORNER=$$corner SHEET_OUT=$@ $(PNR_RUN) $< > $(HANDOFF_DIR)/ports_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/ports_$*.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/ports_$*.log

# Port sheet against the budgets of the specification
# Keep a sheet that shows a miss.
$(HANDOFF_DIR)/port_sheet.txt: scripts/port_sheet.py $(HANDOFF_SHEETS) signoff/rfc.limits.toml signoff/rfc.toml
	@status=0; python3 $< $(HANDOFF_SHEETS) --limits signoff/rfc.limits.toml signoff/rfc.toml --out $@.part \
	  --bits $(HANDOFF_DIR)/port_sheet.csv > $(HANDOFF_DIR)/port_sheet.log 2>&1 || status=$$?; \
	grep "^port_sheet:" $(HANDOFF_DIR)/port_sheet.log || true; \
	grep " miss: " $(HANDOFF_DIR)/port_sheet.log || true; \
	if [ -f $@.part ]; then mv $@.part $@; fi; \
	exit $$status

$(HANDOFF_DIR)/port_sheet.csv: $(HANDOFF_DIR)/port_sheet.txt ;

.PRECIOUS: $(HANDOFF_DIR)/port_sheet.txt $(HANDOFF_DIR)/port_sheet.csv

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
# one, a port table with one setup slack made negative, one with a fetch port on the root clock, and view
# constraints without an output load.
HANDOFF_BROKEN := $(HANDOFF_DIR)/broken

handoff-checks: $(HANDOFF_DIR)/views.done $(HANDOFF_DIR)/rfc_fast.lib.check $(HANDOFF_SHEETS)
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
	@echo "handoff-checks: port table with one setup slack of -5 ps"
	@awk -F, 'BEGIN { OFS = "," } NR > 1 && !done && $$8 != "-" { $$8 = "-5.0"; done = 1 } { print }' \
	  $(HANDOFF_DIR)/ports_func_slow.csv > $(HANDOFF_BROKEN)/ports_func_slow.csv
	@if python3 scripts/port_sheet.py $(HANDOFF_BROKEN)/ports_func_slow.csv $(HANDOFF_DIR)/ports_func_fast.csv \
	  --limits signoff/rfc.limits.toml signoff/rfc.toml --out $(HANDOFF_BROKEN)/port_sheet.txt \
	  > $(HANDOFF_BROKEN)/port_sheet.log 2>&1; then echo "handoff-checks: the port sheet passed"; exit 1; fi
	@grep "^port_sheet:" $(HANDOFF_BROKEN)/port_sheet.log | tail -1
	@echo "handoff-checks: port table with fetch_req_valid timed on CLK"
	@for corner in slow fast; do \
	  awk -F, 'BEGIN { OFS = "," } $$3 == "fetch_req_valid" { $$5 = "CLK"; $$7 = "CLK" } { print }' \
	    $(HANDOFF_DIR)/ports_func_$$corner.csv > $(HANDOFF_BROKEN)/clock_$$corner.csv; \
	done
	@if python3 scripts/port_sheet.py $(HANDOFF_BROKEN)/clock_slow.csv $(HANDOFF_BROKEN)/clock_fast.csv \
	  --limits signoff/rfc.limits.toml signoff/rfc.toml --out $(HANDOFF_BROKEN)/port_clock.txt \
	  > $(HANDOFF_BROKEN)/port_clock.log 2>&1; then echo "handoff-checks: the port sheet passed a wrong clock"; exit 1; fi
	@grep -o "fetch_req_valid .*miss: .*" $(HANDOFF_BROKEN)/port_clock.log | tr -s ' ' | cut -c1-160
	@echo "handoff-checks: view constraints from an SDC without a load on the outputs"
	@grep -v '^set_load' constraints/rfc_func.sdc > $(HANDOFF_BROKEN)/no_load.sdc
	@if ( $(call model_sdc,$(HANDOFF_BROKEN)/no_load.sdc,$(HANDOFF_BROKEN)/rfc_model.sdc) ) \
	  > $(HANDOFF_BROKEN)/model_sdc.log 2>&1; then echo "handoff-checks: the view constraints passed"; exit 1; fi
	@cat $(HANDOFF_BROKEN)/model_sdc.log
	@echo "handoff-checks: every check failed on its bad input"

# Read-back of the views as integration uses them
# The GDS against the abstract in KLayout, the abstract and the Liberty views in a small routed top, and every
# pin of the views against the port sheet. Run every step, then fail on any miss.
READBACK_DIR := $(HANDOFF_DIR)/readback
READBACK_TOLERANCE := 10
READBACK_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_FUNC_SHEETS := $(HANDOFF_DIR)/ports_func_slow.csv $(HANDOFF_DIR)/ports_func_fast.csv

.PHONY: handoff-readback handoff-readback-checks

handoff-readback: $(HANDOFF_DIR)/rfc.gds $(HANDOFF_DIR)/rfc.lef $(HANDOFF_DIR)/rfc_slow.lib $(HANDOFF_DIR)/rfc_fast.lib \
  $(HANDOFF_DIR)/rfc_func.sdc $(HANDOFF_FUNC_SHEETS) scripts/readback_gds.py scripts/readback_top.tcl \
  scripts/readback_timing.tcl scripts/readback_compare.py
	@mkdir -p $(READBACK_DIR)
	@failed=""; \
	echo "handoff-readback: GDS against the abstract"; \
	klayout -zz -r scripts/readback_gds.py -rd gds=$(HANDOFF_DIR)/rfc.gds -rd lef=$(HANDOFF_DIR)/rfc.lef \
	  -rd tech=$(READBACK_TECH) -rd top=rfc > $(READBACK_DIR)/gds.log 2>&1 || failed="$$failed gds"; \
	grep "^readback_gds:" $(READBACK_DIR)/gds.log | tail -4; \
	echo "handoff-readback: abstract routed to in a small top"; \
	READBACK_LEF=$(HANDOFF_DIR)/rfc.lef READBACK_DIR=$(abspath $(READBACK_DIR))/top \
	  READBACK_SHEET=$(HANDOFF_DIR)/ports_func_slow.csv $(PNR_RUN) scripts/readback_top.tcl \
	  > $(READBACK_DIR)/top.log 2>&1 || failed="$$failed top"; \
	grep "^readback_top: [^ ]" $(READBACK_DIR)/top.log | tail -4; \
	for corner in slow fast; do \
	  echo "handoff-readback: routed top timed with the $$corner view"; \
	  READBACK_DESIGN=top READBACK_CORNER=$$corner READBACK_LIB=$(HANDOFF_DIR)/rfc_$$corner.lib \
	    READBACK_SDC=$(HANDOFF_DIR)/rfc_func.sdc \
	    READBACK_DB=$(READBACK_DIR)/top/rfc_top.odb READBACK_SHEET=$(HANDOFF_DIR)/ports_func_$$corner.csv \
	    READBACK_OUT=$(READBACK_DIR)/top_$$corner.csv $(PNR_RUN) scripts/readback_timing.tcl \
	    > $(READBACK_DIR)/top_$$corner.log 2>&1 || failed="$$failed top_$$corner"; \
	  grep "^readback_timing:" $(READBACK_DIR)/top_$$corner.log | tail -1; \
	  echo "handoff-readback: every pin of the $$corner view in a wrapper"; \
	  READBACK_DESIGN=wrapper READBACK_CORNER=$$corner READBACK_LIB=$(HANDOFF_DIR)/rfc_$$corner.lib \
	    READBACK_SDC=$(HANDOFF_DIR)/rfc_func.sdc \
	    READBACK_SHEET=$(HANDOFF_DIR)/ports_func_$$corner.csv READBACK_OUT=$(READBACK_DIR)/wrapper_$$corner.csv \
	    $(HANDOFF_STA) scripts/readback_timing.tcl > $(READBACK_DIR)/wrapper_$$corner.log 2>&1 \
	    || failed="$$failed wrapper_$$corner"; \
	  grep "^readback_timing:" $(READBACK_DIR)/wrapper_$$corner.log | tail -1; \
	done; \
	echo "handoff-readback: routed top against the port sheet, for the record"; \
	python3 scripts/readback_compare.py --sheet $(HANDOFF_FUNC_SHEETS) \
	  --readback $(READBACK_DIR)/top_slow.csv $(READBACK_DIR)/top_fast.csv --limits signoff/rfc.limits.toml \
	  --tolerance $(READBACK_TOLERANCE) --out $(READBACK_DIR)/top_compare.csv > $(READBACK_DIR)/top_compare.log 2>&1 \
	  || true; \
	grep "largest\|checks" $(READBACK_DIR)/top_compare.log; \
	echo "handoff-readback: views against the port sheet within $(READBACK_TOLERANCE) ps"; \
	python3 scripts/readback_compare.py --sheet $(HANDOFF_FUNC_SHEETS) \
	  --readback $(READBACK_DIR)/wrapper_slow.csv $(READBACK_DIR)/wrapper_fast.csv --limits signoff/rfc.limits.toml \
	  --tolerance $(READBACK_TOLERANCE) --out $(READBACK_DIR)/compare.csv > $(READBACK_DIR)/compare.log 2>&1 \
	  || failed="$$failed compare"; \
	grep "largest\|checks" $(READBACK_DIR)/compare.log; \
	if [ -n "$$failed" ]; then echo "handoff-readback: failed:$$failed"; exit 1; fi; \
	echo "handoff-readback: every view read back as integration uses it"

# See each read-back fail on a bad input
# An abstract 500 um wide with ahb_hsel renamed against the GDS, an abstract with ahb_hsel moved under the
# blockage in the middle of the die for the router, the fast view against the slow sheet, and the slow view
# timed without derates.
READBACK_BROKEN := $(READBACK_DIR)/broken

handoff-readback-checks: $(HANDOFF_DIR)/rfc.gds $(HANDOFF_DIR)/rfc.lef $(HANDOFF_DIR)/rfc_slow.lib $(HANDOFF_DIR)/rfc_fast.lib \
  $(HANDOFF_DIR)/rfc_func.sdc $(HANDOFF_FUNC_SHEETS)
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
	@awk -F, 'NR == 1 || $$3 == "ahb_hsel"' $(HANDOFF_DIR)/ports_func_slow.csv > $(READBACK_BROKEN)/moved_sheet.csv
	@if READBACK_LEF=$(READBACK_BROKEN)/moved.lef READBACK_DIR=$(abspath $(READBACK_BROKEN))/top \
	  READBACK_SHEET=$(READBACK_BROKEN)/moved_sheet.csv $(PNR_RUN) scripts/readback_top.tcl \
	  > $(READBACK_BROKEN)/top.log 2>&1; then echo "handoff-readback-checks: the router top passed"; exit 1; fi
	@grep -E "^readback_top: [^ ]|^Error" $(READBACK_BROKEN)/top.log | tail -2 | cut -c1-160
	@echo "handoff-readback-checks: fast view against the slow sheet"
	@awk -F, 'BEGIN { OFS = "," } NR > 1 { $$2 = "fast" } { print }' $(HANDOFF_DIR)/ports_func_slow.csv \
	  > $(READBACK_BROKEN)/slow_as_fast.csv
	@if READBACK_DESIGN=wrapper READBACK_CORNER=fast READBACK_LIB=$(HANDOFF_DIR)/rfc_fast.lib \
	  READBACK_SDC=$(HANDOFF_DIR)/rfc_func.sdc \
	  READBACK_SHEET=$(READBACK_BROKEN)/slow_as_fast.csv READBACK_OUT=$(READBACK_BROKEN)/wrapper.csv \
	  $(HANDOFF_STA) scripts/readback_timing.tcl > $(READBACK_BROKEN)/wrapper.log 2>&1 \
	  && python3 scripts/readback_compare.py --sheet $(READBACK_BROKEN)/slow_as_fast.csv \
	  --readback $(READBACK_BROKEN)/wrapper.csv --limits signoff/rfc.limits.toml --tolerance $(READBACK_TOLERANCE) \
	  --out $(READBACK_BROKEN)/compare.csv > $(READBACK_BROKEN)/compare.log 2>&1; then \
	  echo "handoff-readback-checks: the view comparison passed"; exit 1; fi
	@grep "largest\|checks" $(READBACK_BROKEN)/compare.log
	@echo "handoff-readback-checks: slow view timed without derates"
	@sed -E 's/^(set_timing_derate -(early|late)) [0-9.]+ (-cell_delay|-net_delay)$$/\1 1.00 \3/' \
	  $(HANDOFF_DIR)/rfc_func.sdc > $(READBACK_BROKEN)/no_derate.sdc
	@if READBACK_DESIGN=wrapper READBACK_CORNER=slow READBACK_LIB=$(HANDOFF_DIR)/rfc_slow.lib \
	  READBACK_SDC=$(READBACK_BROKEN)/no_derate.sdc READBACK_SHEET=$(HANDOFF_DIR)/ports_func_slow.csv \
	  READBACK_OUT=$(READBACK_BROKEN)/no_derate.csv $(HANDOFF_STA) scripts/readback_timing.tcl \
	  > $(READBACK_BROKEN)/no_derate.log 2>&1 \
	  && python3 scripts/readback_compare.py --sheet $(HANDOFF_DIR)/ports_func_slow.csv \
	  --readback $(READBACK_BROKEN)/no_derate.csv --limits signoff/rfc.limits.toml --tolerance $(READBACK_TOLERANCE) \
	  --out $(READBACK_BROKEN)/no_derate_compare.csv > $(READBACK_BROKEN)/no_derate_compare.log 2>&1; then \
	  echo "handoff-readback-checks: the view comparison passed without derates"; exit 1; fi
	@grep "derates\|largest\|checks" $(READBACK_BROKEN)/no_derate.log $(READBACK_BROKEN)/no_derate_compare.log \
	  | cut -d: -f2-
	@echo "handoff-readback-checks: every read-back failed on its bad input"

# Port timing table of the integration notes, from the port sheet of a release run kept in doc/data
doc-port-table:
	python3 scripts/port_table.py --sheet doc/data/port_sheet_release_1.5.csv --source release-1.5 \
	  --out doc/port_table.rst
