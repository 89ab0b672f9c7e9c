# Crossing and size reports

# These targets read the layout and the netlist as they stand and never rebuild them, so that they can be
# run on any finished layout. Set REPORT_LAYOUT to a folder that holds rfc_final.odb and rfc_final.spef.
REPORTS_DIR := build/reports/$(GRADE)
REPORT_LAYOUT ?= $(FINAL_DIR)
REPORT_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: crossing-report crossing-checks unit-size unit-size-checks enable-report scan-enable-report scan-enable-checks

# Stop when an input is missing
define need_files
@for file in $(1); do \
  if [ ! -f $$file ]; then echo "$@: $$file is missing, so the report cannot run"; exit 1; fi; \
done
endef

# Crossing report, one session a corner
crossing-report:
	$(call need_files,$(REPORT_LAYOUT)/rfc_final.odb $(REPORT_LAYOUT)/rfc_final.spef)
	@mkdir -p $(REPORTS_DIR)
	@echo "crossing-report: $(REPORT_LAYOUT)/rfc_final.odb at the slow and fast corners"
	@status=0; \
	for corner in slow fast; do \
	  REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef REPORT_CORNER=$$corner \
	    REPORT_OUT=$(REPORTS_DIR)/crossing_$$corner.rpt FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/crossing_report.tcl \
	    > $(REPORTS_DIR)/crossing_$$corner.log 2>&1 || status=1; \
	  grep "^crossing_report: miss:" $(REPORTS_DIR)/crossing_$$corner.log || true; \
	  tail -1 $(REPORTS_DIR)/crossing_$$corner.log; \
	done; \
	cat $(REPORTS_DIR)/crossing_slow.rpt $(REPORTS_DIR)/crossing_fast.rpt > $(REPORTS_DIR)/crossing_report.rpt \
	  || status=1; \
	echo "crossing-report: written to $(REPORTS_DIR)/crossing_report.rpt"; \
	exit $$status

# See the crossing report fail on bad inputs
# The placed design has no clock tree. The broken constraints bound HCLK to CLK at 300 ps, drop the reason
# of the rst_n exceptions, make the DIV2 gate six times slower, which moves the DIV2 tree about 120 ps
# later than CLK, and source a file with a multicycle path that the report cannot read in the SDC itself.
REPORTS_BROKEN := $(REPORTS_DIR)/broken

crossing-checks:
	$(call need_files,$(PLACE_DIR)/3_place.odb $(REPORT_LAYOUT)/rfc_final.odb $(REPORT_LAYOUT)/rfc_final.spef)
	@mkdir -p $(REPORTS_BROKEN)
	@echo "crossing-checks: crossing report on the placed design, which has no tree"
	@if REPORT_DB=$(PLACE_DIR)/3_place.odb REPORT_CORNER=slow REPORT_OUT=$(REPORTS_BROKEN)/placed.rpt \
	  FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/crossing_report.tcl > $(REPORTS_BROKEN)/placed.log 2>&1; then \
	  echo "crossing-checks: the report passed a design without a tree"; exit 1; fi
	@grep "crossing_report: the clocks have no tree" $(REPORTS_BROKEN)/placed.log
	@echo "crossing-checks: crossing report with a tightened bound, a missing reason, a slow DIV2 gate and a hidden multicycle path"
	@sed -e 's/^set_max_delay $$clk_period \(-ignore_clock_latency -from \[get_clocks HCLK\] -to \[get_clocks CLK\]\)/set_max_delay 300 \1/' \
	  -e '/^# Bound rst_n to one CLK period/d' constraints/rfc_func.sdc > $(REPORTS_BROKEN)/rfc_func.sdc
	@echo 'set_timing_derate -early 6.0 -cell_delay [get_cells u_clk.u_gate_div2.*]' >> $(REPORTS_BROKEN)/rfc_func.sdc
	@echo 'set_timing_derate -late 6.0 -cell_delay [get_cells u_clk.u_gate_div2.*]' >> $(REPORTS_BROKEN)/rfc_func.sdc
	@echo 'set_multicycle_path 2 -setup -from [get_clocks DIV4] -to [get_clocks CLK]' > $(REPORTS_BROKEN)/extra.sdc
	@echo 'source $(abspath $(REPORTS_BROKEN))/extra.sdc' >> $(REPORTS_BROKEN)/rfc_func.sdc
	@if REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef REPORT_CORNER=slow \
	  REPORT_SDC=$(REPORTS_BROKEN)/rfc_func.sdc REPORT_OUT=$(REPORTS_BROKEN)/crossing.rpt FLOW_THREADS=$(THREADS) \
	  $(PNR_RUN) scripts/crossing_report.tcl > $(REPORTS_BROKEN)/crossing.log 2>&1; then \
	  echo "crossing-checks: the report passed the broken constraints"; exit 1; fi
	@status=0; \
	for pattern in "HCLK>CLK setup slack -[0-9.]* ps against the bound of 300 ps" \
	  "set_max_delay at line [0-9]* has no written reason" "set_false_path at line [0-9]* has no written reason" \
	  "CLK>DIV2 skew [0-9.]* ps over the limit" "DIV2>CLK skew [0-9.]* ps over the limit" \
	  "set_multicycle_path is in the timer but not in"; do \
	  grep "crossing_report: miss: $$pattern" $(REPORTS_BROKEN)/crossing.log \
	    || { echo "crossing-checks: no miss matching '$$pattern'"; status=1; }; \
	done; \
	tail -1 $(REPORTS_BROKEN)/crossing.log; \
	exit $$status
	@echo "crossing-checks: the report failed on every bad input"

# Worst clock gate enable paths of each clock, at placement and on the final layout, slow corner
REPORT_PLACED ?= $(PLACE_DIR)/3_place.odb
enable-report:
	$(call need_files,$(REPORT_PLACED) $(REPORT_LAYOUT)/rfc_final.odb $(REPORT_LAYOUT)/rfc_final.spef)
	@mkdir -p $(REPORTS_DIR)
	@status=0; \
	REPORT_DB=$(REPORT_PLACED) REPORT_CORNER=slow FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/enable_paths.tcl \
	  > $(REPORTS_DIR)/enable_placed.rpt 2>&1 || status=1; \
	REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef REPORT_TREE=built \
	  REPORT_CORNER=slow FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/enable_paths.tcl \
	  > $(REPORTS_DIR)/enable_final.rpt 2>&1 || status=1; \
	grep -h "^enable_paths:\|^Error" $(REPORTS_DIR)/enable_placed.rpt $(REPORTS_DIR)/enable_final.rpt; \
	exit $$status

# Worst scan_en paths of the shift mode on the final layout, one session a corner
scan-enable-report:
	$(call need_files,$(REPORT_LAYOUT)/rfc_final.odb $(REPORT_LAYOUT)/rfc_final.spef)
	@mkdir -p $(REPORTS_DIR)
	@status=0; \
	for corner in slow fast; do \
	  echo "scan-enable-report: $(REPORT_LAYOUT)/rfc_final.odb at the $$corner corner"; \
	  REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef REPORT_CORNER=$$corner \
	    FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/scan_enable_paths.tcl \
	    > $(REPORTS_DIR)/scan_enable_$$corner.rpt 2>&1 || status=1; \
	  grep "^scan_enable: \|^Error" $(REPORTS_DIR)/scan_enable_$$corner.rpt | grep -v "^scan_enable: worst [a-z]* path"; \
	done; \
	exit $$status

# See the scan_en report fail on bad shift constraints
# One copy holds scan_en at 1, as the mode did before, and another gives the tester inputs 9000 ps, which leaves
# scan_en no setup slack.
scan-enable-checks:
	$(call need_files,$(REPORT_LAYOUT)/rfc_final.odb $(REPORT_LAYOUT)/rfc_final.spef)
	@mkdir -p $(REPORTS_BROKEN)
	@echo "scan-enable-checks: scan_en report with scan_en held at 1"
	@sed 's/^set_case_analysis 1 \[get_ports scan_mode\]$$/&\nset_case_analysis 1 [get_ports scan_en]/' \
	  constraints/rfc_shift.sdc > $(REPORTS_BROKEN)/rfc_shift.sdc
	@grep -q "^set_case_analysis 1 \[get_ports scan_en\]" $(REPORTS_BROKEN)/rfc_shift.sdc \
	  || { echo "scan-enable-checks: the broken constraints do not hold scan_en"; exit 1; }
	@if REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef REPORT_CORNER=slow \
	  REPORT_SDC=$(REPORTS_BROKEN)/rfc_shift.sdc FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/scan_enable_paths.tcl \
	  > $(REPORTS_BROKEN)/scan_enable.rpt 2>&1; then \
	  echo "scan-enable-checks: the report passed with scan_en held"; exit 1; fi
	@grep "^scan_enable: miss:" $(REPORTS_BROKEN)/scan_enable.rpt
	@echo "scan-enable-checks: scan_en report with a tester budget of 9000 ps"
	@sed 's/-max 2000 $$tester_inputs/-max 9000 $$tester_inputs/' constraints/rfc_shift.sdc \
	  > $(REPORTS_BROKEN)/rfc_shift_late.sdc
	@grep -q -- "-max 9000 \$$tester_inputs" $(REPORTS_BROKEN)/rfc_shift_late.sdc \
	  || { echo "scan-enable-checks: the late constraints do not change the budget"; exit 1; }
	@if REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef REPORT_CORNER=slow \
	  REPORT_SDC=$(REPORTS_BROKEN)/rfc_shift_late.sdc FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/scan_enable_paths.tcl \
	  > $(REPORTS_BROKEN)/scan_enable_late.rpt 2>&1; then \
	  echo "scan-enable-checks: the report passed with a late scan_en"; exit 1; fi
	@grep "^scan_enable: miss: setup: -" $(REPORTS_BROKEN)/scan_enable_late.rpt | head -3
	@echo "scan-enable-checks: the report failed on every bad input"

# Size of each unit in the synthesized netlist
unit-size:
	$(call need_files,$(REPORT_NETLIST))
	@mkdir -p $(REPORTS_DIR)
	@status=0; python3 scripts/unit_size.py $(REPORT_NETLIST) --kit $(FLOW_HOME)/platforms/asap7 \
	  > $(REPORTS_DIR)/unit_size.txt || status=$$?; \
	cat $(REPORTS_DIR)/unit_size.txt; \
	exit $$status

# See the size table fail on bad inputs
# One copy of the netlist names a cell that the kit does not have, another ends inside an instance and a third
# connects one bit too few to a macro. In a fourth, bit 0 of the write data of every macro is moved to a new net,
# so that some of their drivers must be counted among the cells that drive nothing.
unit-size-checks:
	$(call need_files,$(REPORT_NETLIST))
	@mkdir -p $(REPORTS_BROKEN)
	@echo "unit-size-checks: netlist with one cell of an unknown type"
	@sed '0,/^  INVx1_ASAP7_75t_R /s//  INVx9_ASAP7_75t_R /' $(REPORT_NETLIST) > $(REPORTS_BROKEN)/unknown_cell.v
	@if python3 scripts/unit_size.py $(REPORTS_BROKEN)/unknown_cell.v --kit $(FLOW_HOME)/platforms/asap7 \
	  > $(REPORTS_BROKEN)/unknown_cell.txt 2> $(REPORTS_BROKEN)/unknown_cell.log; then \
	  echo "unit-size-checks: the table passed an unknown cell"; exit 1; fi
	@cat $(REPORTS_BROKEN)/unknown_cell.log
	@echo "unit-size-checks: netlist cut off inside an instance"
	@awk '{ print } / \($$/ && ++headers == 40000 { getline; print; exit }' $(REPORT_NETLIST) > $(REPORTS_BROKEN)/cut.v
	@if python3 scripts/unit_size.py $(REPORTS_BROKEN)/cut.v --kit $(FLOW_HOME)/platforms/asap7 \
	  > $(REPORTS_BROKEN)/cut.txt 2> $(REPORTS_BROKEN)/cut.log; then \
	  echo "unit-size-checks: the table passed a cut netlist"; exit 1; fi
	@cat $(REPORTS_BROKEN)/cut.log
	@echo "unit-size-checks: netlist with one bit missing from a macro's write data"
	@sed '0,/\.wd_in({ [^,]*, /s//.wd_in({ /' $(REPORT_NETLIST) > $(REPORTS_BROKEN)/short_bus.v
	@if python3 scripts/unit_size.py $(REPORTS_BROKEN)/short_bus.v --kit $(FLOW_HOME)/platforms/asap7 \
	  > $(REPORTS_BROKEN)/short_bus.txt 2> $(REPORTS_BROKEN)/short_bus.log; then \
	  echo "unit-size-checks: the table passed a short macro bus"; exit 1; fi
	@cat $(REPORTS_BROKEN)/short_bus.log
	@echo "unit-size-checks: netlist with bit 0 of every macro's write data moved to a new net"
	@sed 's/\(\.wd_in({.*, \)[^,]* })/\1_cut_ })/' $(REPORT_NETLIST) > $(REPORTS_BROKEN)/cut_bit.v
	@python3 scripts/unit_size.py $(REPORTS_BROKEN)/cut_bit.v --kit $(FLOW_HOME)/platforms/asap7 \
	  > $(REPORTS_BROKEN)/cut_bit.txt 2> $(REPORTS_BROKEN)/cut_bit.log
	@if grep -q "drive no register, macro or port: 0 " $(REPORTS_BROKEN)/cut_bit.txt; then \
	  echo "unit-size-checks: the table found no cell without a load"; exit 1; fi
	@grep "drive no register, macro or port" $(REPORTS_BROKEN)/cut_bit.txt
	@echo "unit-size-checks: the table failed on every bad input"

# Cells that drive nothing, stage by stage
# Each stage's database is read as it stands, and a missing one fails the count.
DEAD_STAGES = $(FLOORPLAN_DIR)/1_floorplan.odb $(FLOORPLAN_DIR)/2_scan_swap.odb $(FLOORPLAN_DIR)/3_macros.odb \
  $(FLOORPLAN_DIR)/4_pins.odb $(FLOORPLAN_DIR)/5_pdn.odb $(PLACE_DIR)/1_global_place.odb \
  $(PLACE_DIR)/2_scan_stitch.odb $(PLACE_DIR)/3_place.odb $(CTS_DIR)/1_clock_trunk.odb $(CTS_DIR)/2_cts.odb \
  $(CTS_DIR)/3_repair.odb $(ROUTE_DIR)/1_global_route.odb $(ROUTE_DIR)/2_route.odb $(ROUTE_DIR)/3_eco.odb \
  $(FINAL_DIR)/rfc_final.odb

.PHONY: dead-cells dead-cells-checks

dead-cells:
	$(call need_files,$(DEAD_STAGES))
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/dead_cells.txt
	@status=0; \
	for database in $(DEAD_STAGES); do \
	  REPORT_DB=$$database $(PNR_RUN) scripts/dead_cells.tcl > $(REPORTS_DIR)/dead_cells.log 2>&1 || status=1; \
	  grep "^dead_cells:" $(REPORTS_DIR)/dead_cells.log >> $(REPORTS_DIR)/dead_cells.txt \
	    || { echo "dead-cells: no count for $$database"; status=1; }; \
	  grep "cells drive no register" $(REPORTS_DIR)/dead_cells.log || tail -3 $(REPORTS_DIR)/dead_cells.log; \
	done; \
	echo "dead-cells: every cell listed in $(REPORTS_DIR)/dead_cells.txt"; \
	exit $$status

# See the count fail on a copy of the placed database with the D pin of one register taken off a net that
# only it loads, so that the cell driving that net drives nothing
dead-cells-checks:
	$(call need_files,$(PLACE_DIR)/3_place.odb)
	@mkdir -p $(REPORTS_BROKEN)
	@echo "dead-cells-checks: placed database with one register input cut"
	@printf '%s\n' 'read_db $(PLACE_DIR)/3_place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set pin [$$inst findITerm D]' \
	  '  if {![[$$inst getMaster] isSequential] || $$pin eq "NULL" || [$$pin getNet] eq "NULL" || [llength [[$$pin getNet] getITerms]] != 2} continue' \
	  '  set source [lsearch -inline -not [[$$pin getNet] getITerms] $$pin]' \
	  '  if {[[[$$source getInst] getMaster] isSequential]} continue' \
	  '  puts "dead-cells-checks: cut [$$inst getName]/D from [[$$pin getNet] getName]"' \
	  '  $$pin disconnect' \
	  '  break' \
	  '}' \
	  'write_db $(REPORTS_BROKEN)/dead_cut.odb' > $(REPORTS_BROKEN)/dead_cut.tcl
	@$(PNR_RUN) $(REPORTS_BROKEN)/dead_cut.tcl > $(REPORTS_BROKEN)/dead_cut.log 2>&1
	@grep "^dead-cells-checks: cut" $(REPORTS_BROKEN)/dead_cut.log
	@if REPORT_DB=$(REPORTS_BROKEN)/dead_cut.odb $(PNR_RUN) scripts/dead_cells.tcl \
	  > $(REPORTS_BROKEN)/dead_cells.log 2>&1; then \
	  echo "dead-cells-checks: the count passed a database with a cell that drives nothing"; exit 1; fi
	@grep "cells drive no register" $(REPORTS_BROKEN)/dead_cells.log
	@echo "dead-cells-checks: the count failed on its bad input"

# Hold buffers of the final layout by check, mode and port group, at the fast corner
# The post-route ECO's buffers come from its log, and every hold buffer of the layout from the final DEF.
HOLD_DIR := $(REPORTS_DIR)/hold
HOLD_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HOLD_ECO_LOG ?= $(ROUTE_DIR)/3_eco.log

define hold_tables
	@for mode in func shift; do \
	  REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef \
	    REPORT_SDC=constraints/rfc_$$mode.sdc REPORT_CORNER=fast REPORT_BUFFERS=$(1)_names.txt \
	    REPORT_OUT=$(1)_$$mode.tsv FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/hold_buffers.tcl \
	    > $(1)_$$mode.log 2>&1 || { tail -n 3 $(1)_$$mode.log; exit 1; }; \
	  tail -n 1 $(1)_$$mode.log; \
	done
	python3 scripts/hold_buffers.py --func $(1)_func.tsv --shift $(1)_shift.tsv --added $(1).txt --lef $(HOLD_LEFS) \
	  | tee $(1).rpt
endef

.PHONY: hold-buffers hold-buffers-checks

hold-buffers:
	$(call need_files,$(REPORT_LAYOUT)/rfc_final.odb $(REPORT_LAYOUT)/rfc_final.spef $(REPORT_LAYOUT)/rfc_final.def \
	  $(HOLD_ECO_LOG))
	@mkdir -p $(HOLD_DIR)
	@echo "hold-buffers: buffers that the post-route ECO added ($(HOLD_ECO_LOG))"
	@awk '$$1 == "eco:" && $$2 == "added" && $$3 ~ /^hold/ { print $$3, $$4 }' $(HOLD_ECO_LOG) > $(HOLD_DIR)/eco.txt
	@awk '{ print $$1 }' $(HOLD_DIR)/eco.txt > $(HOLD_DIR)/eco_names.txt
	$(call hold_tables,$(HOLD_DIR)/eco)
	@echo "hold-buffers: every hold buffer of $(REPORT_LAYOUT)/rfc_final.def"
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { print $$2, $$3 }' $(REPORT_LAYOUT)/rfc_final.def > $(HOLD_DIR)/all.txt
	@awk '{ print $$1 }' $(HOLD_DIR)/all.txt > $(HOLD_DIR)/all_names.txt
	$(call hold_tables,$(HOLD_DIR)/all)

# See the count stop on a buffer that the layout lacks and on a path table without a buffer
hold-buffers-checks:
	$(call need_files,$(HOLD_DIR)/eco.txt $(HOLD_DIR)/eco_func.tsv $(HOLD_DIR)/eco_shift.tsv)
	@mkdir -p $(REPORTS_BROKEN)
	@echo "hold-buffers-checks: a list with a buffer that the layout lacks"
	@{ head -n 3 $(HOLD_DIR)/eco_names.txt; echo hold_missing_buffer; } > $(REPORTS_BROKEN)/hold_names.txt
	@if REPORT_DB=$(REPORT_LAYOUT)/rfc_final.odb REPORT_SPEF=$(REPORT_LAYOUT)/rfc_final.spef \
	  REPORT_SDC=constraints/rfc_func.sdc REPORT_CORNER=fast REPORT_BUFFERS=$(REPORTS_BROKEN)/hold_names.txt \
	  REPORT_OUT=$(REPORTS_BROKEN)/hold.tsv FLOW_THREADS=$(THREADS) $(PNR_RUN) scripts/hold_buffers.tcl \
	  > $(REPORTS_BROKEN)/hold.log 2>&1; then echo "hold-buffers-checks: the count passed a missing buffer"; exit 1; fi
	@grep "hold_buffers: 1 of 4 buffers are not in" $(REPORTS_BROKEN)/hold.log
	@echo "hold-buffers-checks: a path table that lacks a buffer of the list"
	@head -n -1 $(HOLD_DIR)/eco_func.tsv > $(REPORTS_BROKEN)/hold_func.tsv
	@head -n -1 $(HOLD_DIR)/eco_shift.tsv > $(REPORTS_BROKEN)/hold_shift.tsv
	@if python3 scripts/hold_buffers.py --func $(REPORTS_BROKEN)/hold_func.tsv --shift $(REPORTS_BROKEN)/hold_shift.tsv \
	  --added $(HOLD_DIR)/eco.txt --lef $(HOLD_LEFS) > $(REPORTS_BROKEN)/hold_table.log 2>&1; then \
	  echo "hold-buffers-checks: the table passed a missing row"; exit 1; fi
	@grep "buffers have no row" $(REPORTS_BROKEN)/hold_table.log
	@echo "hold-buffers-checks: the count failed on both bad inputs"
