# Simulator rules

POPPY ?= poppy
SIM_TIMEOUT ?= 600

.PHONY: scan-shift scan-shift-broken xcheck xcheck-broken xcheck-gate-broken bench-lanes

# Scan shift
SCAN_DIR := build/scan
SCAN_NETLIST ?= build/place/rfc_placed.v
SCAN_CHAINS ?= build/place/chains.txt

# Prepare a run folder, shift every chain in it and judge the log
# The exit code goes through a file because tee hides it.
define scan_run
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/$(1) $(2)
	@echo "scan-shift: simulating $(SCAN_DIR)/$(1)"
	@set +e; timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(SCAN_DIR)/$(1)/files.f --top rfc_scan_tb --timescale 1ns/1ps \
	  -G CHAINS=$$(cat $(SCAN_DIR)/$(1)/chain_count) +chains=$(SCAN_DIR)/$(1)/chains.tab 2>&1 \
	  | tee $(SCAN_DIR)/$(1)/sim.log; echo $${PIPESTATUS[0]} > $(SCAN_DIR)/$(1)/sim.status
	python3 scripts/scan_shift.py report --out $(SCAN_DIR)/$(1) --status $$(cat $(SCAN_DIR)/$(1)/sim.status)
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_run,netlist,)

# Cut one chain in a copy of the netlist and expect exactly that chain to fail
scan-shift-broken: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_run,cut,--cut)

# Four-state run from reset
XCHECK_DIR := build/xcheck
XCHECK_BENCH ?= tb/rfc_xcheck_tb.sv
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
XCHECK_PASS ?= BENCH PASS
XCHECK_FAIL ?= BENCH FAIL
XCHECK_SEED ?= 1

# The broken copy loses every reset of the register file, so the sticky error bits and ahb_irq stay unknown
XCHECK_CUT_FILE := rtl/rfc_regs.sv
XCHECK_CUT_RTL = $(patsubst $(XCHECK_CUT_FILE),$(XCHECK_DIR)/cut/$(notdir $(XCHECK_CUT_FILE)),$(XCHECK_RTL))

# Simulate one file list in four states and keep its log and exit code
define xcheck_run
	@mkdir -p $(XCHECK_DIR)/$(1)
	@rm -f $(XCHECK_DIR)/$(1)/sim.log $(XCHECK_DIR)/$(1)/sim.status
	@for file in $(2) $(XCHECK_BENCH) $(wildcard tb/macros/*.v) $(XCHECK_CELLS); do \
	  if [ ! -f $$file ]; then echo "xcheck: missing $$file"; echo "xcheck: FAIL"; exit 1; fi; done
	@if [ -z "$(strip $(2))" ] || [ -z "$(wildcard tb/macros/*.v)" ]; then \
	  echo "xcheck: no RTL files or no macro models"; echo "xcheck: FAIL"; exit 1; fi
	@printf '%s\n' $(abspath $(wildcard tb/macros/*.v) $(2) $(XCHECK_BENCH)) > $(XCHECK_DIR)/$(1)/files.f
	@echo "xcheck: simulating $(words $(2)) RTL files with $(XCHECK_BENCH) in four states"
	@set +e; timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(XCHECK_DIR)/$(1)/files.f $(addprefix -v ,$(XCHECK_CELLS)) \
	  --top rfc_xcheck_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) 2>&1 | tee $(XCHECK_DIR)/$(1)/sim.log; \
	  echo $${PIPESTATUS[0]} > $(XCHECK_DIR)/$(1)/sim.status
endef

# Pass on exit code 0 with the bench's pass line and no error at run time
xcheck:
	$(call xcheck_run,rtl,$(XCHECK_RTL))
	@log=$(XCHECK_DIR)/rtl/sim.log; status=$$(cat $(XCHECK_DIR)/rtl/sim.status); verdict=PASS; \
	if [ "$$status" = 124 ]; then echo "xcheck: timed out after $(SIM_TIMEOUT) s"; verdict=FAIL; \
	elif [ "$$status" != 0 ]; then echo "xcheck: the simulator ended with exit code $$status"; verdict=FAIL; fi; \
	if grep -q "^\(ERROR\|FATAL\): " $$log; then echo "xcheck: $$(grep -c '^\(ERROR\|FATAL\): ' $$log) errors at run time"; verdict=FAIL; fi; \
	if grep -q "$(XCHECK_FAIL)" $$log; then echo "xcheck: the bench reported a failure"; verdict=FAIL; fi; \
	if ! grep -q "$(XCHECK_PASS)" $$log; then echo "xcheck: no '$(XCHECK_PASS)' line in $$log"; verdict=FAIL; fi; \
	echo "xcheck: $$verdict"; [ $$verdict = PASS ]

# Remove the reset in a copy of one RTL file and expect the bench to stop on unknown outputs
# A compile error also exits 1, so only an error raised at run time counts as the expected failure.
xcheck-broken:
	@mkdir -p $(XCHECK_DIR)/cut
	@sed -e "s/if (rst) begin/if (1'b0) begin/" $(XCHECK_CUT_FILE) > $(XCHECK_DIR)/cut/$(notdir $(XCHECK_CUT_FILE))
	@if cmp -s $(XCHECK_CUT_FILE) $(XCHECK_DIR)/cut/$(notdir $(XCHECK_CUT_FILE)); then \
	  echo "xcheck-broken: $(XCHECK_CUT_FILE) has no reset to remove"; echo "xcheck-broken: FAIL"; exit 1; fi
	@echo "xcheck-broken: $(XCHECK_CUT_FILE) without its reset"
	$(call xcheck_run,cut,$(XCHECK_CUT_RTL))
	@log=$(XCHECK_DIR)/cut/sim.log; status=$$(cat $(XCHECK_DIR)/cut/sim.status); \
	if [ "$$status" = 124 ]; then echo "xcheck-broken: timed out after $(SIM_TIMEOUT) s"; echo "xcheck-broken: FAIL"; exit 1; fi; \
	if grep -q "^\(ERROR\|FATAL\): " $$log || grep -q "$(XCHECK_FAIL)" $$log; then \
	  echo "xcheck-broken: the bench failed on the broken copy as it must"; echo "xcheck-broken: PASS (expected failure seen)"; \
	else echo "xcheck-broken: the broken copy was not caught (exit code $$status)"; echo "xcheck-broken: FAIL"; exit 1; fi

# Give one clock gate an unknown enable in a copy of its unit and expect the gate check to report it
XCHECK_GATE_FILE := rtl/rfc_rbuf.sv
XCHECK_GATE_RTL = $(patsubst $(XCHECK_GATE_FILE),$(XCHECK_DIR)/gate/$(notdir $(XCHECK_GATE_FILE)),$(XCHECK_RTL))

xcheck-gate-broken:
	@mkdir -p $(XCHECK_DIR)/gate
	@sed -e "s/^\( *assign hold_load = \).*;/\11'bx;/" $(XCHECK_GATE_FILE) > $(XCHECK_DIR)/gate/$(notdir $(XCHECK_GATE_FILE))
	@if cmp -s $(XCHECK_GATE_FILE) $(XCHECK_DIR)/gate/$(notdir $(XCHECK_GATE_FILE)); then \
	  echo "xcheck-gate-broken: $(XCHECK_GATE_FILE) has no hold_load to break"; echo "xcheck-gate-broken: FAIL"; exit 1; fi
	@echo "xcheck-gate-broken: $(XCHECK_GATE_FILE) with an unknown gate enable"
	$(call xcheck_run,gate,$(XCHECK_GATE_RTL))
	@if grep -q "clock gate .*u_gate_hold.* has enable x" $(XCHECK_DIR)/gate/sim.log; then \
	  grep -m 1 "clock gate" $(XCHECK_DIR)/gate/sim.log; \
	  echo "xcheck-gate-broken: PASS (the gate check caught the unknown enable)"; \
	else echo "xcheck-gate-broken: the gate check did not report u_gate_hold"; echo "xcheck-gate-broken: FAIL"; exit 1; fi

# Testbench at both ends of the lane range
# The sign-off bench cannot override parameters, so these runs call the simulator directly. RFC_TB_DIRECT
# passes LANES to the design and turns on the bench's probes of the crossings.
LANES_DIR := build/lanes
LANES_VALUES ?= 1 3
LANES_RUNS ?= $(shell python3 -c 'import json; print(" ".join(arg.replace(" ", ",") for arg in json.load(open("design.json"))["bench"]["plusargs"]))')
LANES_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Run every bench run at each lane count, print its figures and fail at the end if any run failed
bench-lanes:
	@mkdir -p $(LANES_DIR)
	@python3 -c 'import glob, json, os; design = json.load(open("design.json")); \
	  files = sorted(glob.glob("tb/macros/*.v")) + design["files"] + design["bench"]["files"]; \
	  print("\n".join(os.path.abspath(name) for name in files))' > $(LANES_DIR)/files.f
	@failed=""; \
	for lanes in $(LANES_VALUES); do \
	  for run in $(LANES_RUNS); do \
	    name=lanes$$lanes$$(echo "$$run" | tr -d '+' | tr '=,' '-_'); log=$(LANES_DIR)/$$name.log; \
	    echo "bench-lanes: LANES=$$lanes $${run//,/ }"; \
	    status=0; timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(LANES_DIR)/files.f $(addprefix -v ,$(XCHECK_CELLS)) --top rfc_tb \
	      --timescale 1ns/1ps --seed 1 -D RFC_TB_DIRECT -G LANES=$$lanes $${run//,/ } +period_ns=$(LANES_PERIOD) \
	      > $$log 2>&1 || status=$$?; \
	    grep "^FIGURE" $$log | sed "s/^FIGURE /bench-lanes:   /" || true; \
	    verdict=PASS; \
	    if [ $$status = 124 ]; then echo "bench-lanes:   timed out after $(SIM_TIMEOUT) s"; verdict=FAIL; \
	    elif [ $$status != 0 ]; then echo "bench-lanes:   the simulator ended with exit code $$status"; verdict=FAIL; fi; \
	    if grep -q "^\(ERROR\|FATAL\): \|^BENCH FAIL" $$log; then grep -m 3 "^\(ERROR\|FATAL\): \|^BENCH FAIL" $$log | sed "s/^/bench-lanes:   /"; verdict=FAIL; fi; \
	    if [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" != "BENCH PASS" ]; then echo "bench-lanes:   the last line of $$log is not BENCH PASS"; verdict=FAIL; fi; \
	    echo "bench-lanes:   $$verdict"; \
	    if [ $$verdict = FAIL ]; then failed="$$failed $$name"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes: FAIL:$$failed"; exit 1; fi; \
	echo "bench-lanes: PASS"

# Top-level test benches beside the locked testbench
# Each bench in tests/top runs at every lane count and at the root period of both grades. TOP_RTL lets the
# benches run on another copy of the RTL, such as an earlier release's. TOP_PLUSARGS go to every run; give such runs a
# TOP_DIR of their own.
TOP_DIR ?= build/top
TOP_PLUSARGS ?=
TOP_BENCHES ?= $(basename $(notdir $(wildcard tests/top/*_tb.sv)))
TOP_LANES ?= 1 2 3
TOP_PERIODS ?= 0.8889 0.8
TOP_RTL ?= $(RTL_FILES)
TOP_SUPPORT := tb/rfc_tb_ref_pkg.sv tb/rfc_tb_sb_pkg.sv tb/rfc_tb_ahb.sv tb/rfc_tb_axi_mem.sv tb/rfc_tb_comp.sv \
  tb/rfc_tb_fetch.sv tb/rfc_tb_hit.sv

.PHONY: top-tests
top-tests:
	@if [ -z "$(strip $(TOP_BENCHES))" ]; then echo "top-tests: no bench in tests/top"; echo "top-tests: FAIL"; exit 1; fi
	@mkdir -p $(TOP_DIR)
	@printf '%s\n' $(abspath $(wildcard tb/macros/*.v) $(TOP_RTL) $(TOP_SUPPORT)) > $(TOP_DIR)/files.f
	@for bench in $(TOP_BENCHES); do printf '%s\n' $(abspath tests/top)/$$bench.sv > $(TOP_DIR)/$$bench.f; done
	@echo "top-tests: $(words $(TOP_BENCHES)) benches at LANES $(TOP_LANES) and periods $(TOP_PERIODS) ns"
	@status=0; for bench in $(TOP_BENCHES); do for lanes in $(TOP_LANES); do for period in $(TOP_PERIODS); do \
	  echo "$$bench $$lanes $$period"; done; done; done \
	  | xargs -P $(THREADS) -L 1 sh -c 'TOP_PLUSARGS="$(TOP_PLUSARGS)" tools/top_run.sh $(TOP_DIR) $$0 $$1 $$2 $(TOP_DIR)/files.f' \
	  > $(TOP_DIR)/verdicts.txt || status=$$?; \
	sort $(TOP_DIR)/verdicts.txt; \
	runs=$$(wc -l < $(TOP_DIR)/verdicts.txt); expected=$$(( $(words $(TOP_BENCHES)) * $(words $(TOP_LANES)) * $(words $(TOP_PERIODS)) )); \
	passed=$$(awk '$$3 == "PASS"' $(TOP_DIR)/verdicts.txt | wc -l); \
	if [ $$status != 0 ] || [ $$runs != $$expected ] || [ $$passed != $$expected ]; then \
	  echo "top-tests: FAIL ($$passed of $$expected runs passed)"; exit 1; fi; \
	echo "top-tests: PASS ($$runs runs)"

# Decoding rate of the workload run against the payload read latency
# The workload run answers every read 20 CLK cycles after its AR. A copy of the testbench in the build folder
# takes each latency of LATENCY_VALUES instead, and each testbench seed of LATENCY_SEEDS draws other block positions. The
# target prints the lowest and highest decode rate of each latency. The testbench makes a seed odd, so seeds 2k and 2k+1
# draw the same positions. Memory answers due reads in AR order, or with LATENCY_ORDER = any in a random ID order, beat by
# beat, as the testbench's random run does.
LATENCY_DIR ?= build/latency
LATENCY_VALUES ?= 16 20 24 32 40 48 60 100
LATENCY_SEEDS ?= 1 2 3 4
LATENCY_LANES ?= 2
LATENCY_ORDER ?= ar

.PHONY: workload-latency
workload-latency:
	@mkdir -p $(LATENCY_DIR)
	@case "$(LATENCY_ORDER)" in ar) shuffle="";; any) shuffle=" axi_shuffle = 1;";; \
	  *) echo "workload-latency: LATENCY_ORDER is $(LATENCY_ORDER), not ar or any"; exit 1;; esac; \
	for latency in $(LATENCY_VALUES); do \
	  mkdir -p $(LATENCY_DIR)/$$latency; \
	  sed -e "/task automatic test_workload/,/endtask/s/^    axi_latency_min = 20;$$/    axi_latency_min = $$latency;/" \
	      -e "/task automatic test_workload/,/endtask/s/^    axi_latency_max = 20;$$/    axi_latency_max = $$latency;$$shuffle/" \
	      tb/rfc_tb.sv > $(LATENCY_DIR)/$$latency/rfc_tb.sv; \
	  changed=$$(diff tb/rfc_tb.sv $(LATENCY_DIR)/$$latency/rfc_tb.sv | grep -c '^>' || true); \
	  if [ $$latency = 20 ]; then expected=0; else expected=2; fi; \
	  if [ -n "$$shuffle" ] && [ $$latency = 20 ]; then expected=1; fi; \
	  if [ $$changed != $$expected ]; then \
	    echo "workload-latency: $$changed lines changed in the copy for latency $$latency, not $$expected"; exit 1; fi; \
	  python3 -c 'import glob, json, os, sys; design = json.load(open("design.json")); \
	    bench = [sys.argv[1] if name == "tb/rfc_tb.sv" else name for name in design["bench"]["files"]]; \
	    files = sorted(glob.glob("tb/macros/*.v")) + design["files"] + bench; \
	    print("\n".join(os.path.abspath(name) for name in files))' $(LATENCY_DIR)/$$latency/rfc_tb.sv \
	    > $(LATENCY_DIR)/$$latency/files.f; \
	done
	@echo "workload-latency: workload run at LANES=$(LATENCY_LANES), read latencies $(LATENCY_VALUES), seeds $(LATENCY_SEEDS), reads answered in $(if $(filter any,$(LATENCY_ORDER)),any order,AR order)"
	@status=0; for latency in $(LATENCY_VALUES); do for seed in $(LATENCY_SEEDS); do echo "$$latency $$seed"; done; done \
	  | xargs -P $(THREADS) -L 1 sh -c 'timeout $(SIM_TIMEOUT) $(POPPY) sim -f $(LATENCY_DIR)/$$0/files.f \
	    $(addprefix -v ,$(XCHECK_CELLS)) --top rfc_tb --timescale 1ns/1ps --seed 1 -D RFC_TB_DIRECT \
	    -G LANES=$(LATENCY_LANES) +test=workload +seed=$$1 +period_ns=$(LANES_PERIOD) > $(LATENCY_DIR)/$$0/seed$$1.log 2>&1' \
	  || status=$$?; \
	for latency in $(LATENCY_VALUES); do \
	  rates=""; \
	  for seed in $(LATENCY_SEEDS); do \
	    log=$(LATENCY_DIR)/$$latency/seed$$seed.log; \
	    rate=$$(awk '$$1 == "FIGURE" && $$2 == "decode_samples_per_cycle" {print $$3}' $$log); \
	    if [ -z "$$rate" ] || [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	      echo "workload-latency: latency $$latency seed $$seed: no passing run with a decode figure in $$log"; status=1; \
	    else rates="$$rates $$rate"; fi; \
	  done; \
	  echo "workload-latency: latency $$latency CLK cycles:$$rates samples a DIV2 cycle, lowest $$(printf '%s\n' $$rates | sort -n | head -n 1)"; \
	done; \
	[ $$status = 0 ]
