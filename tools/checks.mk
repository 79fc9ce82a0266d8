BUILD ?= build
CHECKS_BUILD ?= $(BUILD)/checks
CHECKS_THREADS ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
POPPY ?= poppy
VERILATOR ?= verilator
YOSYS ?= yosys

CHECKS_RTL ?= rtl/afs_pkg.sv $(filter-out rtl/afs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STDCELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
RTL_CELL_MODELS ?= $(STDCELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(STDCELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SRAM_MODEL ?= $(PLATFORM_DIR)/verilog/fakeram_256x64.v

# kit models in all three flavours, for netlists
# The kit ships models of the RVT cells only. The LVT and SLVT copies differ in their names alone,
# and leave out the primitives, which the RVT files already define.
NETLIST_CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_cells.v

$(NETLIST_CELL_MODELS):
	mkdir -p $(@D)
	cat $(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v > $@.tmp
	for flavour in L SL; do \
	  cat $(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v \
	    | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" >> $@.tmp; \
	done
	mv $@.tmp $@

.PHONY: check-latency check-reset-x check-slvt check-scan check-rules check-gating gating-shares

# latency probe
LATENCY_LIMIT ?= 24
LATENCY_LOG = $(CHECKS_BUILD)/latency/simulation.log

check-latency:
	mkdir -p $(CHECKS_BUILD)/latency
	$(POPPY) sim --threads $(CHECKS_THREADS) -nospecify --top afs_latency_tb \
	  $(CHECKS_RTL) $(RTL_CELL_MODELS) $(SRAM_MODEL) tests/latency/afs_latency_tb.sv \
	  +limit=$(LATENCY_LIMIT) > $(LATENCY_LOG) 2>&1; \
	status=$$?; \
	grep -v '^warning' $(LATENCY_LOG) | tail -n 20; \
	test $$status -eq 0 && grep -q '^LATENCY PASS' $(LATENCY_LOG)

# four-state reset simulation
# For a netlist, list it with its blocks, the cell models and the SRAM model, for example
# RESET_X_FILES="top.v tile.v $(NETLIST_CELL_MODELS) $(SRAM_MODEL)".
RESET_X_FILES ?= $(CHECKS_RTL) $(RTL_CELL_MODELS) $(SRAM_MODEL)
RESET_X_LOG = $(CHECKS_BUILD)/reset_x/simulation.log

# The bench runs a frame, so it takes the plain SRAM model of tb/. The kit's model ORs each write
# into the old word, and the records would keep the unknown contents of a memory never cleared.
check-reset-x: SRAM_MODEL = tb/fakeram_256x64.sv

check-reset-x: $(filter $(NETLIST_CELL_MODELS),$(RESET_X_FILES))
	mkdir -p $(CHECKS_BUILD)/reset_x
	for file in $(RESET_X_FILES); do \
	  test -f $$file || { echo "RESET_X FAIL: $$file does not exist"; exit 1; }; \
	done
	$(POPPY) sim --threads $(CHECKS_THREADS) -nospecify --top afs_reset_x_tb \
	  $(RESET_X_FILES) tests/reset_x/afs_reset_x_tb.sv > $(RESET_X_LOG) 2>&1; \
	status=$$?; \
	grep -v '^warning' $(RESET_X_LOG) | tail -n 30; \
	test $$status -eq 0 && grep -q '^RESET_X PASS' $(RESET_X_LOG)

# SLVT share of the placed or routed levels
SLVT_LIMIT ?= 32
SLVT_FILES ?=

check-slvt:
	@test -n "$(SLVT_FILES)" || { echo "SLVT FAIL: SLVT_FILES names no netlist or DEF"; exit 1; }
	$(PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_FILES)

# scan shift simulation
# SCAN_NETLISTS holds the stitched top and block netlists. SCAN_CHAIN_LISTS pairs each level with
# the chain list that its stitching wrote, for example "afs_tile=tile.chains afs_top=top.chains".
SCAN_TOP ?= afs_top
SCAN_NETLISTS ?=
SCAN_CHAIN_LISTS ?=
SCAN_MACRO_MODELS ?= $(SRAM_MODEL)
SCAN_LIBERTY ?= $(foreach group,AO_%_TT_nldm_211120.lib.gz OA_%_TT_nldm_211120.lib.gz \
  SIMPLE_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz SEQ_%_TT_nldm_220123.lib, \
  $(foreach flavour,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour),$(group))))
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_LOG = $(SCAN_BUILD)/simulation.log

$(SCAN_BUILD)/liberty_cells.v:
	mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

check-scan: $(SCAN_BUILD)/liberty_cells.v
	@test -n "$(SCAN_NETLISTS)" || { echo "SCAN FAIL: SCAN_NETLISTS names no stitched netlist"; exit 1; }
	@test -n "$(SCAN_CHAIN_LISTS)" || { echo "SCAN FAIL: SCAN_CHAIN_LISTS names no chain list"; exit 1; }
	$(PYTHON) scripts/scan_chains.py --top $(SCAN_TOP) --out $(SCAN_BUILD) \
	  $(addprefix --netlist ,$(SCAN_NETLISTS)) $(addprefix --chains ,$(SCAN_CHAIN_LISTS))
	$(VERILATOR) --binary --timing -j $(CHECKS_THREADS) --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module afs_scan_tb -I$(SCAN_BUILD) --Mdir $(SCAN_BUILD)/obj \
	  $(SCAN_BUILD)/liberty_cells.v $(SCAN_BUILD)/scan_cells.v $(SCAN_MACRO_MODELS) $(SCAN_NETLISTS) \
	  tests/scan/afs_scan_tb.sv > $(SCAN_BUILD)/build.log 2>&1 || { tail -n 30 $(SCAN_BUILD)/build.log; exit 1; }
	$(SCAN_BUILD)/obj/Vafs_scan_tb +verilator+rand+reset+2 +verilator+seed+1 > $(SCAN_LOG) 2>&1; \
	status=$$?; \
	tail -n 30 $(SCAN_LOG); \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_LOG)

# internal rules of the tile and the tracker, bound into the testbench
# The sign-off bench may not reach inside the design, so these binds run here on the RTL, with the
# plain SRAM model of tb/ because the kit's model ORs each write into the old word.
RULES_TESTS ?= workload random commit backpressure phase_detect bands windows saturation registers \
  resets reset_cycles overrun
RULES_FILES ?= tb/afs_rules.sv tests/gating/afs_gate_rules.sv
RULES_BUILD = $(CHECKS_BUILD)/rules

check-rules:
	mkdir -p $(RULES_BUILD)
	@status=0; \
	for test in $(RULES_TESTS); do \
	  log=$(RULES_BUILD)/$$test.log; \
	  $(POPPY) sim --threads $(CHECKS_THREADS) -nospecify --top afs_tb \
	    $(CHECKS_RTL) $(RTL_CELL_MODELS) tb/fakeram_256x64.sv tb/afs_tb.sv $(RULES_FILES) \
	    +test=$$test > $$log 2>&1; \
	  run=$$?; \
	  if [ $$run -eq 0 ] && [ "$$(grep -v '^warning' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q '^ERROR' $$log; then \
	    echo "test=$$test passed"; \
	  else \
	    echo "RULES FAIL: test=$$test, exit $$run, log $$log"; \
	    grep -m 5 -i 'error' $$log || grep -v '^warning' $$log | tail -n 5; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "RULES PASS"

# release 1.1 against release 1.0 side by side, with the internal rules bound into the new tiles
# An entry test:seed gives the run a seed, and test:seed:random also starts the tiles of both
# releases from register values drawn from that seed, as a netlist starts.
GATING_TESTS ?= reset bands gaps band_clock random:1 random:2 random:3 reset:7:random bands:11:random
GATING_BUILD = $(CHECKS_BUILD)/gating
GATING_REFERENCE = $(sort $(wildcard tests/cases/release_1_0/*.sv))

check-gating:
	@test -n "$(strip $(GATING_TESTS))" || { echo "GATING FAIL: GATING_TESTS names no run"; exit 1; }
	mkdir -p $(GATING_BUILD)
	@status=0; \
	for entry in $(GATING_TESTS); do \
	  set -- $${entry//:/ }; test=$$1; seed=$${2:-1}; start=$${3:-}; options=; \
	  if [ "$$start" = random ]; then \
	    options="--two-state=random:$$seed --two-state-module afs_tile --two-state-module afs_tile_r10"; \
	  fi; \
	  log=$(GATING_BUILD)/$$test.$$seed$${start:+.$$start}.log; \
	  $(POPPY) sim --threads $(CHECKS_THREADS) -nospecify $$options --top afs_gating_tb \
	    $(CHECKS_RTL) $(RTL_CELL_MODELS) tb/fakeram_256x64.sv $(GATING_REFERENCE) $(RULES_FILES) \
	    tests/gating/afs_gating_tb.sv +test=$$test +seed=$$seed > $$log 2>&1; \
	  run=$$?; \
	  if [ $$run -eq 0 ] && [ "$$(grep -v '^warning\|: warning:' $$log | tail -n 1)" = "DIFFERENTIAL PASS" ] \
	    && ! grep -q 'ERROR' $$log; then \
	    echo "test=$$test seed=$$seed$${start:+ $$start start} passed: $$(grep -m 1 "^test $$test: .*packets" $$log)"; \
	  else \
	    echo "GATING FAIL: test=$$test seed=$$seed$${start:+ $$start start}, exit $$run, log $$log"; \
	    grep -m 3 '^ERROR' $$log; grep -m 3 '] ERROR' $$log; \
	    grep -q 'ERROR' $$log || grep -v 'warning' $$log | tail -n 5; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "GATING PASS"

# cycle shares of the band clock and of each gate of u_tile_r0_l0 in the testbench's workload run,
# and the enable shares of the top's gates and of its ungated column walk
SHARES_LOG = $(GATING_BUILD)/workload_shares.log
TOP_GATES ?= 20

gating-shares:
	mkdir -p $(GATING_BUILD)
	$(POPPY) sim --threads $(CHECKS_THREADS) -nospecify --top afs_tb \
	  $(CHECKS_RTL) $(RTL_CELL_MODELS) tb/fakeram_256x64.sv tb/afs_tb.sv tests/gating/afs_gate_shares.sv \
	  tests/gating/afs_top_gate_shares.sv +test=workload > $(SHARES_LOG) 2>&1; \
	status=$$?; \
	grep '^SHARE' $(SHARES_LOG); \
	grep '^TOP_SHARE' $(SHARES_LOG) | sort; \
	gates=$$(grep -c '^TOP_SHARE .*share=[0-9.]*%$$' $(SHARES_LOG)); \
	test $$gates -eq $(TOP_GATES) || { echo "SHARES FAIL: $$gates of the top's $(TOP_GATES) gates counted"; exit 1; }; \
	grep -q '^TOP_SHARE .*(no gate)$$' $(SHARES_LOG) || { echo "SHARES FAIL: no share of the column walk"; exit 1; }; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(SHARES_LOG) && grep -q '^SHARE lane_gate' $(SHARES_LOG)
