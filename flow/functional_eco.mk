# Functional ECO on the routed database of the frozen design

ECO_DIFF_DIR := build/eco/diff
ECO_LAYOUT_DIR := build/eco/final
ECO_DB := $(ECO_LAYOUT_DIR)/rfc_eco.odb
ECO_DEF := $(ECO_LAYOUT_DIR)/rfc_eco.def
ECO_GDS := $(ECO_LAYOUT_DIR)/rfc_eco.gds
ECO_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(KIT_DIR)/lef/fake*.lef
ECO_LIBERTY := $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*

.PHONY: functional-eco functional-eco-gds eco-diff eco-except check-eco-except

# List the cells that the ECO removed in the ECO configuration, and hold the list to the layout
eco-except: $(ECO_DB)
	python3 scripts/eco_except.py --changes $(ECO_LAYOUT_DIR)/changes.txt --config $(ECO_CONFIG) --write

check-eco-except: $(ECO_DB)
	python3 scripts/eco_except.py --changes $(ECO_LAYOUT_DIR)/changes.txt --config $(ECO_CONFIG) --check

eco-diff: $(ECO_DIFF_DIR)/edit.tcl
functional-eco: $(ECO_DB) $(addprefix $(ECO_LAYOUT_DIR)/rfc_final.,odb def v spef)
functional-eco-gds: $(ECO_GDS) $(ECO_LAYOUT_DIR)/rfc_final.gds

# Cells to add, pins to move, from the two synthesized netlists
$(ECO_DIFF_DIR)/edit.tcl: scripts/eco_diff.py $(call content,eco/whole.txt) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
  $(FINAL_DIR)/rfc_final.v
	@mkdir -p $(@D)
	python3 scripts/eco_diff.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --database $(FINAL_DIR)/rfc_final.v --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --whole eco/whole.txt --tcl $@.part --report $(ECO_DIFF_DIR)/diff.txt
	@mv $@.part $@

# The ECO stage starts from the final database of the frozen design
$(ECO_DB): flow/functional_eco.tcl $(call content,flow/functional_eco.tcl) $(BACKEND_COMMON) $(FINAL_DIR)/rfc_final.odb \
  $(ECO_DIFF_DIR)/edit.tcl $(PLACE_DIR)/chains.txt $(ECO_SYNTH_NETLIST) scripts/eco_diff.py
	@mkdir -p $(@D)
	@echo "stage functional eco: $<"
	@start=$$(date +%s); status=0; \
	ECO_START_DB=$(abspath $(FINAL_DIR)/rfc_final.odb) ECO_OUT_DIR=$(abspath $(@D)) ECO_EDIT=$(abspath $(ECO_DIFF_DIR)/edit.tcl) \
	  ECO_CHAINS=$(abspath $(PLACE_DIR)/chains.txt) \
	  ECO_CHECK="python3 $(abspath scripts/eco_diff.py) --patched $(abspath $(ECO_SYNTH_NETLIST)) --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --inserted scan_out" \
	  bash -o pipefail -c '$(PNR_RUN) $< 2>&1 | tee $(@D)/functional_eco.log' || status=$$?; \
	echo "functional_eco $$(( $$(date +%s) - start )) s exit $$status" >> $(@D)/runtimes.txt; \
	exit $$status

$(ECO_DEF) $(ECO_LAYOUT_DIR)/rfc_eco.v $(ECO_LAYOUT_DIR)/rfc_eco.spef $(ECO_LAYOUT_DIR)/chains.txt: $(ECO_DB) ;

# Give the ECO layout the names of a final layout, so that the hand-off and report targets take it as they are
$(addprefix $(ECO_LAYOUT_DIR)/rfc_final.,odb def v spef): $(ECO_LAYOUT_DIR)/rfc_final.%: $(ECO_LAYOUT_DIR)/rfc_eco.%
	ln -sf $(notdir $<) $@

$(ECO_LAYOUT_DIR)/rfc_final.gds: $(ECO_GDS)
	ln -sf $(notdir $<) $@

$(ECO_GDS): flow/gds.py $(call content,flow/gds.py) $(ECO_DEF)
	@echo "stage gds: $(ECO_DEF)"
	@start=$$(date +%s); status=0; \
	klayout -zz -r flow/gds.py -rd tech=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO_DEF) \
	  -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd top=rfc -rd 'allow_empty=fake.*' \
	  -rd out=$(basename $@).part.gds > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || status=$$?; \
	echo "gds $$(( $$(date +%s) - start )) s exit $$status" >> $(ECO_LAYOUT_DIR)/runtimes.txt; \
	grep "^gds:" $(ECO_LAYOUT_DIR)/gds.log; \
	exit $$status
	@mv $(basename $@).part.gds $@

# Own checks on the ECO layout
# The same scripts as for the frozen layout, on the ECO's database, netlist and chains. The reports are deleted
# first, so that a report from an earlier call cannot hide a miss.
ECO_OWN_CHECKS := check-eco-except eco-check-floorplan eco-check-feed-points eco-scan-shift eco-xcheck eco-clock-report \
  eco-crossing-report eco-slvt-share
ECO_OWN_REPORTS := $(ECO_LAYOUT_DIR)/clock_report.rpt $(ECO_LAYOUT_DIR)/crossing_report.rpt \
  $(ECO_LAYOUT_DIR)/slvt_share.txt

.PHONY: eco-own-checks $(ECO_OWN_CHECKS)
.PRECIOUS: $(ECO_OWN_REPORTS)

eco-check-floorplan: $(ECO_DB)
	python3 scripts/check_floorplan.py --def $(ECO_LAYOUT_DIR)/rfc_eco_unfilled.def --settings $(FLOW_SETTINGS) \
	  --chains $(ECO_LAYOUT_DIR)/chains.txt

eco-check-feed-points: $(ECO_DB)
	python3 scripts/feed_points.py --def $(ECO_LAYOUT_DIR)/rfc_eco_unfilled.def --settings $(FLOW_SETTINGS) \
	  --config $(ECO_CONFIG) --check

eco-scan-shift: $(ECO_DB)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_LAYOUT_DIR)/rfc_eco.v \
	  SCAN_CHAINS=$(ECO_LAYOUT_DIR)/chains.txt SCAN_DIR=$(ECO_DIR)/scan

eco-xcheck: $(ECO_DIR)/src.done
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_BENCH=$(ECO_SRC)/tb/rfc_xcheck_tb.sv \
	  XCHECK_DIR=$(ECO_DIR)/xcheck

eco-clock-report: $(ECO_LAYOUT_DIR)/clock_report.rpt

$(ECO_LAYOUT_DIR)/clock_report.rpt: $(ECO_DB)
	for corner in slow fast; do \
	  REPORT_DB=$(ECO_DB) REPORT_SPEF=$(ECO_LAYOUT_DIR)/rfc_eco.spef REPORT_CORNER=$$corner \
	    REPORT_OUT=$(ECO_LAYOUT_DIR)/clock_$$corner.rpt $(REPORT_RUN) scripts/clock_report.tcl \
	    > $(ECO_LAYOUT_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  tail -1 $(ECO_LAYOUT_DIR)/clock_$$corner.log; \
	done; \
	cat $(ECO_LAYOUT_DIR)/clock_slow.rpt $(ECO_LAYOUT_DIR)/clock_fast.rpt > $@.part && mv $@.part $@; \
	exit $${status:-0}

eco-crossing-report: $(ECO_LAYOUT_DIR)/crossing_report.rpt

$(ECO_LAYOUT_DIR)/crossing_report.rpt: $(ECO_DB)
	for corner in slow fast; do \
	  REPORT_DB=$(ECO_DB) REPORT_SPEF=$(ECO_LAYOUT_DIR)/rfc_eco.spef REPORT_CORNER=$$corner \
	    REPORT_OUT=$(ECO_LAYOUT_DIR)/crossing_$$corner.rpt $(REPORT_RUN) scripts/crossing_report.tcl \
	    > $(ECO_LAYOUT_DIR)/crossing_$$corner.log 2>&1 || status=1; \
	  tail -1 $(ECO_LAYOUT_DIR)/crossing_$$corner.log; \
	done; \
	cat $(ECO_LAYOUT_DIR)/crossing_slow.rpt $(ECO_LAYOUT_DIR)/crossing_fast.rpt > $@.part && mv $@.part $@; \
	exit $${status:-0}

eco-slvt-share: $(ECO_DB)
	status=0; python3 scripts/slvt_share.py $(ECO_DEF) > $(ECO_LAYOUT_DIR)/slvt_share.txt.part || status=$$?; \
	cat $(ECO_LAYOUT_DIR)/slvt_share.txt.part; mv $(ECO_LAYOUT_DIR)/slvt_share.txt.part $(ECO_LAYOUT_DIR)/slvt_share.txt; \
	exit $$status

eco-own-checks:
	@rm -f $(ECO_OWN_REPORTS)
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "eco-own-checks: make $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "eco-own-checks: $$check pass"; \
	  else echo "eco-own-checks: $$check FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-own-checks: all $(words $(ECO_OWN_CHECKS)) pass"

# Pictures of the ECO layout and of the cells that the ECO added and removed, for the documents
PYTHON_EXE ?= python3

.PHONY: eco-pictures doc-eco-pictures

eco-pictures: $(ECO_LAYOUT_DIR)/rfc_routed.png $(ECO_LAYOUT_DIR)/rfc_eco_changes.png

$(ECO_LAYOUT_DIR)/rfc_routed.png: scripts/picture.tcl $(ECO_DEF)
	PICTURE_DEF=$(ECO_DEF) PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/picture.tcl

$(ECO_LAYOUT_DIR)/rfc_eco_changes.png: scripts/eco_picture.py $(FINAL_DEF) $(ECO_DEF)
	$(PYTHON_EXE) scripts/eco_picture.py $(FINAL_DEF) $(ECO_DEF) $(KIT_DIR)/lef $@

doc-eco-pictures: eco-pictures
	cp $(ECO_LAYOUT_DIR)/rfc_routed.png doc/images/rfc_routed.png
	cp $(ECO_LAYOUT_DIR)/rfc_eco_changes.png doc/images/rfc_eco_changes.png
