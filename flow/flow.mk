# Layout through placement

FLOW_NETLIST ?= build/synth/rfc.v
FLOW_SDC ?= constraints/rfc_flow.sdc
FLOW_THREADS ?= 4
FLOORPLAN_DIR := build/floorplan
PLACE_DIR := build/place

export FLOW_NETLIST := $(abspath $(FLOW_NETLIST))
export FLOW_SDC := $(abspath $(FLOW_SDC))
export FLOW_THREADS
export FLOW_FLOORPLAN_DIR := $(abspath $(FLOORPLAN_DIR))
export FLOW_PLACE_DIR := $(abspath $(PLACE_DIR))

FLOW_SETTINGS := flow/settings.tcl

# Run one stage script, keep its log and add its runtime to the stage table
define run_stage
	@mkdir -p $(@D)
	@echo "stage $(notdir $(basename $@)): $<"
	@start=$$(date +%s); status=0; \
	bash -o pipefail -c '$(PNR_RUN) $< 2>&1 | tee $(basename $@).log' || status=$$?; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s exit $$status" >> $(@D)/runtimes.txt; \
	exit $$status
endef

.PHONY: floorplan global-place place place-report check-floorplan layout-picture doc-picture

floorplan: $(FLOORPLAN_DIR)/5_pdn.odb
global-place: $(PLACE_DIR)/1_global_place.odb
place: $(PLACE_DIR)/3_place.odb
place-report: $(PLACE_DIR)/timing.rpt

$(FLOORPLAN_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_NETLIST) $(FLOW_SDC)
	$(run_stage)

$(FLOORPLAN_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOORPLAN_DIR)/1_floorplan.odb
	$(run_stage)

$(FLOORPLAN_DIR)/3_macros.odb: flow/macros.tcl $(FLOORPLAN_DIR)/2_scan_swap.odb
	$(run_stage)

$(FLOORPLAN_DIR)/4_pins.odb: flow/pins.tcl $(FLOORPLAN_DIR)/3_macros.odb
	$(run_stage)

$(FLOORPLAN_DIR)/5_pdn.odb: flow/pdn.tcl $(FLOORPLAN_DIR)/4_pins.odb
	$(run_stage)

$(PLACE_DIR)/1_global_place.odb: flow/global_place.tcl $(FLOORPLAN_DIR)/5_pdn.odb
	$(run_stage)

$(PLACE_DIR)/2_scan_stitch.odb: flow/scan_stitch.tcl $(PLACE_DIR)/1_global_place.odb
	$(run_stage)

$(PLACE_DIR)/3_place.odb: flow/place.tcl $(PLACE_DIR)/2_scan_stitch.odb
	$(run_stage)

$(PLACE_DIR)/timing.rpt: flow/report.tcl $(PLACE_DIR)/3_place.odb
	$(run_stage)

# See the floorplan check fail on a broken copy of the placed design, then hold the design to its targets
check-floorplan: $(PLACE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/rfc_placed.def \
	  --settings $(FLOW_SETTINGS) --chains $(PLACE_DIR)/chains.txt --break-copy $(PLACE_DIR)/broken
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/rfc_placed.def \
	  --settings $(FLOW_SETTINGS) --chains $(PLACE_DIR)/chains.txt

layout-picture: $(PLACE_DIR)/rfc_placed.png

$(PLACE_DIR)/rfc_placed.png: scripts/picture.tcl $(PLACE_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl

doc-picture: $(PLACE_DIR)/rfc_placed.png
	cp $< doc/images/rfc_placed.png
