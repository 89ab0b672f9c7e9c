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

# Root clock period of the layout's grade, in ps, from the settings
FLOW_CLK_PERIOD := $(shell sed -n 's/^set ::flow_clk_period //p' $(FLOW_SETTINGS))
ifeq ($(FLOW_CLK_PERIOD),)
$(error $(FLOW_SETTINGS) sets no ::flow_clk_period)
endif

# Run one stage script, keep its log and add its runtime to the stage table
define run_stage
	@mkdir -p $(@D)
	@echo "stage $(notdir $(basename $@)): $<"
	@start=$$(date +%s); status=0; \
	bash -o pipefail -c '$(PNR_RUN) $< 2>&1 | tee $(basename $@).log' || status=$$?; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s exit $$status" >> $(@D)/runtimes.txt; \
	exit $$status
endef

.PHONY: floorplan global-place place place-report check-floorplan layout-picture doc-picture pin-map check-pin-map doc-pin-table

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

$(FLOORPLAN_DIR)/4_pins.odb: flow/pins.tcl flow/ports.tcl flow/pin_map.csv $(FLOORPLAN_DIR)/3_macros.odb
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

# Write the pin map from the port list, keeping every pin of the committed map where it is
pin-map:
	python3 scripts/pin_map.py --rtl rtl/rfc.sv --out build/floorplan/pin_map.csv --previous flow/pin_map.csv
	cp build/floorplan/pin_map.csv flow/pin_map.csv

# Hold the committed map to its generator, see that buses grown into their spares move no pin, and see the
# generator stop on a map that it would move (one pin of a copy shifted to 1 um)
PIN_PROBE := build/floorplan/pin_probe

check-pin-map:
	@mkdir -p $(PIN_PROBE)
	python3 scripts/pin_map.py --rtl rtl/rfc.sv --out build/floorplan/pin_map.csv
	@if cmp -s build/floorplan/pin_map.csv flow/pin_map.csv; then echo "pin map: flow/pin_map.csv is the generator's output"; \
	else diff flow/pin_map.csv build/floorplan/pin_map.csv | head -20; echo "pin map: flow/pin_map.csv differs from the generator's output"; exit 1; fi
	sed -e 's/\[5:0\]   axi_rid/[6:0]   axi_rid/; s/\[7:0\]   fetch_rsp_tag/[8:0]   fetch_rsp_tag/' \
	  -e 's/\[11:0\]  ahb_haddr/[12:0]  ahb_haddr/; s/\[7:0\]   fetch_req_tag/[8:0]   fetch_req_tag/' \
	  -e 's/\[159:0\] comp_data/[175:0] comp_data/' rtl/rfc.sv > $(PIN_PROBE)/rfc.sv
	@test $$(diff rtl/rfc.sv $(PIN_PROBE)/rfc.sv | grep -c '^>') -eq 5 || { echo "pin map: the grown copy lacks a grown bus"; exit 1; }
	python3 scripts/pin_map.py --rtl $(PIN_PROBE)/rfc.sv --out $(PIN_PROBE)/grown.csv --previous flow/pin_map.csv
	sed 's/^axi_rdata\[7\],input,south,M5,[0-9.]*,/axi_rdata[7],input,south,M5,1.000,/' flow/pin_map.csv > $(PIN_PROBE)/moved.csv
	@if python3 scripts/pin_map.py --rtl rtl/rfc.sv --out $(PIN_PROBE)/again.csv --previous $(PIN_PROBE)/moved.csv; then \
	  echo "pin map: the generator kept a map that it moves"; exit 1; fi
	@echo "pin map: the generator stopped on the moved copy as it must"

# See the floorplan check fail on a broken copy of the placed design, then hold the design to its targets
check-floorplan: $(PLACE_DIR)/3_place.odb check-pin-map
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/rfc_placed.def --pin-map flow/pin_map.csv \
	  --settings $(FLOW_SETTINGS) --chains $(PLACE_DIR)/chains.txt --break-copy $(PLACE_DIR)/broken
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/rfc_placed.def --pin-map flow/pin_map.csv \
	  --settings $(FLOW_SETTINGS) --chains $(PLACE_DIR)/chains.txt

layout-picture: $(PLACE_DIR)/rfc_placed.png

$(PLACE_DIR)/rfc_placed.png: scripts/picture.tcl $(PLACE_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl

doc-picture: $(PLACE_DIR)/rfc_placed.png
	cp $< doc/images/rfc_placed.png

# Write the pin tables of the integration notes from the map and the pins of release 1.5
doc-pin-table:
	python3 scripts/pin_table.py --map flow/pin_map.csv --previous doc/data/pins_release_1.5.csv \
	  --previous-name "release 1.5" --out doc/pin_table.rst
