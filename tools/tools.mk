# Synthesis and equivalence tools

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# Slow corner libraries, macros last
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MACROS := fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Synthesis
# Synthesize into a scratch folder and replace the netlist only when it differs, so that the layout stages,
# which go by dates, are not redone for an unchanged netlist. The run's own stamp keeps it from repeating.
$(SYNTH_NETLIST): build/synth/synth.done ;

build/synth/synth.done: $(call content,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(FLOW_SETTINGS))
	@echo "synth: gatesyn on $(words $(RTL_FILES)) RTL files"
	@rm -rf build/synth/run
	@mkdir -p build/synth/run
	@RFC_CLK_PERIOD=$(FLOW_CLK_PERIOD) $(GATESYN) tools/synth.tcl build/synth/run $(FLOW_SDC) $(RTL_FILES) \
	  > build/synth/synth.log 2>&1 \
	  || { tail -40 build/synth/synth.log; exit 1; }
	@grep -E "^synth:|FLOW-040|PROOF-001" build/synth/synth.log || true
	@rm -rf build/synth/stages
	@mv build/synth/run/stages build/synth/stages
	@for report in results.txt cell_usage.txt paths.txt estimate.txt counts.txt; do mv build/synth/run/$$report build/synth/$$report; done
	@if cmp -s build/synth/run/rfc.v $(SYNTH_NETLIST); then echo "synth: netlist unchanged"; else mv build/synth/run/rfc.v $(SYNTH_NETLIST); fi
	@cat build/synth/counts.txt
	@touch $@

# Equivalence
# The placed netlist is compared with the synthesized one register by register, then with the RTL. The scan
# outputs are removed from both sides and scan_en is held at 0.
EQUIV_DONE := build/eqcheck/passed
EQUIV_TOOLS := tools/eqcheck_run.sh tools/eqcheck_netlist.py tools/eqcheck_report.py tools/eqcheck_rtl.yaml \
  tools/eqcheck_layout.yaml tools/eqcheck_open.txt
EQUIV_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) LIBS="$(strip $(SLOW_LIBS))" tools/eqcheck_run.sh

build/eqcheck/passed: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(call content,$(RTL_FILES) $(EQUIV_TOOLS))
	@rm -f $@
	@echo "eqcheck: $(PLACED_NETLIST) against $(SYNTH_NETLIST) and the RTL"
	@$(EQUIV_RUN) build/eqcheck $(SYNTH_NETLIST) build/synth/stages $(PLACED_NETLIST) $(RTL_FILES)
	@touch $@

# Change one AND gate of a copy of the placed netlist to OR, and expect the check to show the difference
.PHONY: equiv-broken
equiv-broken: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@echo "eqcheck: a copy of $(PLACED_NETLIST) with one gate changed"
	@$(EQUIV_RUN) build/eqcheck-broken $(SYNTH_NETLIST) build/synth/stages $(PLACED_NETLIST) $(RTL_FILES) \
	  --broken AND2x2_ASAP7_75t_R=OR2x2_ASAP7_75t_R
