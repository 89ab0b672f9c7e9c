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

build/synth/synth.done: $(call content,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC))
	@echo "synth: gatesyn on $(words $(RTL_FILES)) RTL files"
	@rm -rf build/synth/run
	@mkdir -p build/synth/run
	@$(GATESYN) tools/synth.tcl build/synth/run $(FLOW_SDC) $(RTL_FILES) > build/synth/synth.log 2>&1 \
	  || { tail -40 build/synth/synth.log; exit 1; }
	@grep -E "^synth:|FLOW-040|PROOF-001" build/synth/synth.log || true
	@rm -rf build/synth/stages
	@mv build/synth/run/stages build/synth/stages
	@for report in results.txt cell_usage.txt paths.txt estimate.txt counts.txt; do mv build/synth/run/$$report build/synth/$$report; done
	@if cmp -s build/synth/run/rfc.v $(SYNTH_NETLIST); then echo "synth: netlist unchanged"; else mv build/synth/run/rfc.v $(SYNTH_NETLIST); fi
	@cat build/synth/counts.txt
	@touch $@

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one folder below. The scan outputs are removed from both sides and scan_en is held at 0.
EQCHECK_DIR = $(realpath build)/eqcheck

EQUIV_DONE := build/eqcheck/passed

build/eqcheck/passed: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(call content,$(RTL_FILES) tools/eqcheck.yaml tools/eqcheck_netlist.py)
	@rm -f $@
	@rm -rf $(EQCHECK_DIR)/in
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files"
	@$(GATESYN) ref --top rfc $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@echo "eqcheck: the reference holds $$(grep -c '^x ' $(EQCHECK_DIR)/in/findings.txt) values that the RTL leaves open (x in findings.txt)"
	@python3 tools/eqcheck_netlist.py $(PLACED_NETLIST) $(EQCHECK_DIR)/in/net.v --top rfc --remove scan_out
	@cp -r build/synth/stages $(EQCHECK_DIR)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: $(PLACED_NETLIST) against the RTL"
	@cd $(EQCHECK_DIR) && status=0 && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -i "verdict\|pass" $(EQCHECK_DIR)/run.log | tail -5; echo "eqcheck: exit $$status"; exit $$status
	@touch $@
