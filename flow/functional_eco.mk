# Functional ECO on the routed database of the frozen design

ECO_DIFF_DIR := build/eco/diff
ECO_LAYOUT_DIR := build/eco/final
ECO_DB := $(ECO_LAYOUT_DIR)/rfc_eco.odb
ECO_DEF := $(ECO_LAYOUT_DIR)/rfc_eco.def
ECO_GDS := $(ECO_LAYOUT_DIR)/rfc_eco.gds
ECO_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(KIT_DIR)/lef/fake*.lef
ECO_LIBERTY := $(KIT_LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*

.PHONY: functional-eco functional-eco-gds eco-diff

eco-diff: $(ECO_DIFF_DIR)/edit.tcl
functional-eco: $(ECO_DB)
functional-eco-gds: $(ECO_GDS)

# Cells to add, pins to move, from the two synthesized netlists
$(ECO_DIFF_DIR)/edit.tcl: scripts/eco_diff.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/eco_diff.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --lef $(ECO_LEFS) \
	  --liberty $(ECO_LIBERTY) --tcl $@.part --report $(ECO_DIFF_DIR)/diff.txt
	@mv $@.part $@

# The ECO stage starts from the final database of the frozen design
$(ECO_DB): flow/functional_eco.tcl $(call content,flow/functional_eco.tcl) $(BACKEND_COMMON) $(FINAL_DIR)/rfc_final.odb \
  $(ECO_DIFF_DIR)/edit.tcl $(PLACE_DIR)/chains.txt
	@mkdir -p $(@D)
	@echo "stage functional eco: $<"
	@start=$$(date +%s); status=0; \
	ECO_START_DB=$(abspath $(FINAL_DIR)/rfc_final.odb) ECO_OUT_DIR=$(abspath $(@D)) ECO_EDIT=$(abspath $(ECO_DIFF_DIR)/edit.tcl) \
	  ECO_CHAINS=$(abspath $(PLACE_DIR)/chains.txt) \
	  bash -o pipefail -c '$(PNR_RUN) $< 2>&1 | tee $(@D)/functional_eco.log' || status=$$?; \
	echo "functional_eco $$(( $$(date +%s) - start )) s exit $$status" >> $(@D)/runtimes.txt; \
	exit $$status

$(ECO_DEF) $(ECO_LAYOUT_DIR)/rfc_eco.v $(ECO_LAYOUT_DIR)/rfc_eco.spef $(ECO_LAYOUT_DIR)/chains.txt: $(ECO_DB) ;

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
