# Layout after placement

CTS_DIR := build/cts
ROUTE_DIR := build/route
FINAL_DIR := build/final

export FLOW_CTS_DIR := $(abspath $(CTS_DIR))
export FLOW_ROUTE_DIR := $(abspath $(ROUTE_DIR))
export FLOW_FINAL_DIR := $(abspath $(FINAL_DIR))

# A stage is redone when the content of its script, the settings or the constraints changes
BACKEND_SDC := $(patsubst $(CURDIR)/%,%,$(FLOW_SDC))
BACKEND_COMMON := $(call content,flow/settings.tcl flow/corners.tcl $(BACKEND_SDC))

.PHONY: cts route eco final gds check-ports backend-reports backend-checks routed-picture doc-routed-picture tree-picture \
  doc-tree-picture

cts: $(CTS_DIR)/3_repair.odb
route: $(ROUTE_DIR)/2_route.odb
eco: $(ROUTE_DIR)/3_eco.odb
final: $(FINAL_DIR)/rfc_final.odb
gds: $(FINAL_DIR)/rfc_final.gds

# Clock tree and timing repair
$(CTS_DIR)/1_clock_trunk.odb: flow/clock_trunk.tcl $(call content,flow/clock_trunk.tcl) $(BACKEND_COMMON) \
  $(PLACE_DIR)/3_place.odb
	$(run_stage)

$(CTS_DIR)/2_cts.odb: flow/cts.tcl $(call content,flow/cts.tcl) $(BACKEND_COMMON) $(CTS_DIR)/1_clock_trunk.odb
	$(run_stage)

$(CTS_DIR)/3_repair.odb: flow/repair.tcl $(call content,flow/repair.tcl flow/ports.tcl) $(BACKEND_COMMON) $(CTS_DIR)/2_cts.odb
	$(run_stage)

# Routing
$(ROUTE_DIR)/1_global_route.odb: flow/global_route.tcl $(call content,flow/global_route.tcl) $(BACKEND_COMMON) \
  $(CTS_DIR)/3_repair.odb
	$(run_stage)

$(ROUTE_DIR)/2_route.odb: flow/route.tcl $(call content,flow/route.tcl) $(BACKEND_COMMON) $(ROUTE_DIR)/1_global_route.odb
	$(run_stage)

# Repair on the extracted routes of both corners
$(ROUTE_DIR)/3_eco.odb: flow/eco.tcl $(call content,flow/eco.tcl) $(BACKEND_COMMON) $(ROUTE_DIR)/2_route.odb
	$(run_stage)

# Fill, final database, DEF, netlist and parasitics
$(FINAL_DIR)/rfc_final.odb: flow/finish.tcl $(call content,flow/finish.tcl) $(BACKEND_COMMON) $(ROUTE_DIR)/3_eco.odb
	$(run_stage)

$(FINAL_DIR)/rfc_final.def $(FINAL_DIR)/rfc_final.v $(FINAL_DIR)/rfc_final.spef: $(FINAL_DIR)/rfc_final.odb ;

# GDS from the DEF and the kit's cell layouts
# The kit ships no layout for its SRAM macros, so they stay empty cells, as sign-off expects of a black box.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(KIT_MACROS),$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/rfc_final.gds: flow/gds.py $(call content,flow/gds.py) $(FINAL_DIR)/rfc_final.def
	@echo "stage gds: $(FINAL_DIR)/rfc_final.def"
	@start=$$(date +%s); status=0; \
	klayout -zz -r flow/gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(FINAL_DIR)/rfc_final.def \
	  -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd top=rfc -rd 'allow_empty=fake.*' \
	  -rd out=$(basename $@).part.gds > $(FINAL_DIR)/gds.log 2>&1 || status=$$?; \
	echo "gds $$(( $$(date +%s) - start )) s exit $$status" >> $(FINAL_DIR)/runtimes.txt; \
	grep "^gds:" $(FINAL_DIR)/gds.log; \
	exit $$status
	@mv $(basename $@).part.gds $@

# Clock, crossing and SLVT reports
# Each corner is timed in a session of its own, as sign-off does. The report behind the tree is for diagnosis only,
# because the placement estimate prices the trunks at the least width and reads about 40 ps late.
REPORT_RUN = $(PNR_RUN)

$(CTS_DIR)/clock_report.rpt: scripts/clock_report.tcl $(CTS_DIR)/3_repair.odb
	@rm -f $@
	for corner in slow fast; do \
	  REPORT_DB=$(CTS_DIR)/3_repair.odb REPORT_CORNER=$$corner REPORT_OUT=$(CTS_DIR)/clock_$$corner.rpt \
	    $(REPORT_RUN) $< > $(CTS_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  tail -1 $(CTS_DIR)/clock_$$corner.log; \
	done; \
	cat $(CTS_DIR)/clock_slow.rpt $(CTS_DIR)/clock_fast.rpt > $@.part && mv $@.part $@; \
	exit $${status:-0}

$(FINAL_DIR)/clock_report.rpt: scripts/clock_report.tcl $(FINAL_DIR)/rfc_final.spef
	@rm -f $@
	for corner in slow fast; do \
	  REPORT_DB=$(FINAL_DIR)/rfc_final.odb REPORT_SPEF=$(FINAL_DIR)/rfc_final.spef REPORT_CORNER=$$corner \
	    REPORT_OUT=$(FINAL_DIR)/clock_$$corner.rpt $(REPORT_RUN) $< > $(FINAL_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  tail -1 $(FINAL_DIR)/clock_$$corner.log; \
	done; \
	cat $(FINAL_DIR)/clock_slow.rpt $(FINAL_DIR)/clock_fast.rpt > $@.part && mv $@.part $@; \
	exit $${status:-0}

$(FINAL_DIR)/crossing_report.rpt: scripts/crossing_report.tcl $(FINAL_DIR)/rfc_final.spef
	@rm -f $@
	for corner in slow fast; do \
	  REPORT_DB=$(FINAL_DIR)/rfc_final.odb REPORT_SPEF=$(FINAL_DIR)/rfc_final.spef REPORT_CORNER=$$corner \
	    REPORT_OUT=$(FINAL_DIR)/crossing_$$corner.rpt $(REPORT_RUN) $< > $(FINAL_DIR)/crossing_$$corner.log 2>&1 || status=1; \
	  tail -1 $(FINAL_DIR)/crossing_$$corner.log; \
	done; \
	cat $(FINAL_DIR)/crossing_slow.rpt $(FINAL_DIR)/crossing_fast.rpt > $@.part && mv $@.part $@; \
	exit $${status:-0}

$(FINAL_DIR)/slvt_share.txt: scripts/slvt_share.py $(FINAL_DIR)/rfc_final.def
	status=0; python3 $< $(FINAL_DIR)/rfc_final.def > $@.part || status=$$?; cat $@.part; mv $@.part $@; exit $$status

# Picture of the routed layout, small enough for the README
routed-picture: $(FINAL_DIR)/rfc_routed.png

$(FINAL_DIR)/rfc_routed.png: scripts/picture.tcl $(FINAL_DIR)/rfc_final.def
	PICTURE_DEF=$(FINAL_DIR)/rfc_final.def PICTURE_OUT=$@ PICTURE_WIDTH=960 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl

doc-routed-picture: $(FINAL_DIR)/rfc_routed.png
	cp $< doc/images/rfc_routed.png

# Picture of the clock tree's drivers by stage, for the documents
tree-picture: $(FINAL_DIR)/rfc_tree.png

$(FINAL_DIR)/rfc_tree.png: scripts/tree_picture.py $(FINAL_DIR)/rfc_final.def
	$${PYTHON_EXE:-python3} $< $(FINAL_DIR)/rfc_final.def $(KIT_DIR)/lef $@

doc-tree-picture: $(FINAL_DIR)/rfc_tree.png
	cp $< doc/images/rfc_tree.png

backend-reports: $(FINAL_DIR)/clock_report.rpt $(FINAL_DIR)/crossing_report.rpt $(FINAL_DIR)/slvt_share.txt

# See each report fail on a bad input
# The placed design has no clock tree, and a copy of the final DEF with every cell swapped to SLVT breaks the limit.
backend-checks: $(PLACE_DIR)/3_place.odb $(FINAL_DIR)/rfc_final.def
	@mkdir -p $(FINAL_DIR)/broken
	@echo "backend-checks: clock report on the placed design, which has no tree"
	@if REPORT_DB=$(PLACE_DIR)/3_place.odb REPORT_CORNER=slow REPORT_OUT=$(FINAL_DIR)/broken/clock.rpt \
	  $(REPORT_RUN) scripts/clock_report.tcl > $(FINAL_DIR)/broken/clock.log 2>&1; then \
	  echo "backend-checks: the clock report passed a design without a tree"; exit 1; fi
	@grep "clock_report:" $(FINAL_DIR)/broken/clock.log | tail -1
	@echo "backend-checks: crossing report on the placed design"
	@if REPORT_DB=$(PLACE_DIR)/3_place.odb REPORT_CORNER=slow REPORT_OUT=$(FINAL_DIR)/broken/crossing.rpt \
	  $(REPORT_RUN) scripts/crossing_report.tcl > $(FINAL_DIR)/broken/crossing.log 2>&1; then \
	  echo "backend-checks: the crossing report passed a design without a tree"; exit 1; fi
	@grep "crossing_report:" $(FINAL_DIR)/broken/crossing.log | tail -1
	@echo "backend-checks: SLVT share of a copy with every cell swapped to SLVT"
	@sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(FINAL_DIR)/rfc_final.def > $(FINAL_DIR)/broken/all_slvt.def
	@if python3 scripts/slvt_share.py $(FINAL_DIR)/broken/all_slvt.def > $(FINAL_DIR)/broken/slvt.log 2>&1; then \
	  echo "backend-checks: the SLVT check passed an all-SLVT copy"; exit 1; fi
	@tail -1 $(FINAL_DIR)/broken/slvt.log
	@echo "backend-checks: every report failed on its bad input"

# Keep a report that shows a miss
.PRECIOUS: $(CTS_DIR)/clock_report.rpt $(FINAL_DIR)/clock_report.rpt $(FINAL_DIR)/crossing_report.rpt \
  $(FINAL_DIR)/slvt_share.txt

# See the port check fail on a broken copy of the final layout, then hold the final pins to the map and every
# output to a buffer of its own
check-ports: $(FINAL_DIR)/rfc_final.def check-pin-map
	python3 scripts/check_floorplan.py --ports-only --def $(FINAL_DIR)/rfc_final.def --pin-map flow/pin_map.csv \
	  --settings $(FLOW_SETTINGS) --break-copy $(FINAL_DIR)/broken
	python3 scripts/check_floorplan.py --ports-only --def $(FINAL_DIR)/rfc_final.def --pin-map flow/pin_map.csv \
	  --settings $(FLOW_SETTINGS)
