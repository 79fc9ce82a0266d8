CI_BUILD ?= $(CURDIR)/build/ci
CI_THREADS ?= 3
EQUIV_EXE ?= eqcheck
EQUIV_WALL ?= 600

ci_tile = $(CI_BUILD)/afs_tile
ci_tile_db = $(ci_tile)/orfs/results/asap7/afs_tile/base/3_3_place_gp.odb
ci_tile_equiv = $(ci_tile)/equiv

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

.PHONY: ci-tile-flow ci-tile-place ci-tile-equiv

# tile through global placement
# Synthesis also writes its stages, which guide the proof and leave the netlist as it is.
ci-tile-flow:
	SYNTH_STAGES=$(ci_tile)/synth/stages $(MAKE) --no-print-directory -f tools/flow.mk \
		BUILD_DIR=$(CI_BUILD) FLOW_THREADS=$(CI_THREADS) afs_tile-3_3_place_gp

# placed DEF, then the checks on the placed tile
ci-tile-place: ci-tile-flow
	ODB_FILE=$(ci_tile_db) DEF_FILE=$(ci_tile)/afs_tile_placed.def \
		$(OPENROAD_EXE) -threads $(CI_THREADS) -exit flow/scripts/write_def.tcl \
		> $(ci_tile)/write_def.log 2>&1
	CHECK_DB=$(ci_tile_db) CHECK_SDC=$(afs_tile_SDC) \
		CHECK_LIBS="$(call level_setting,afs_tile,SLOW_LIB_FILES)" \
		$(OPENROAD_EXE) -threads $(CI_THREADS) -exit flow/scripts/ci_place_checks.tcl \
		> $(ci_tile)/place_checks.log 2>&1; \
	status=$$?; \
	grep -E '^(place check|  )' $(ci_tile)/place_checks.log; \
	test $$status -eq 0 && grep -q '^place checks: passed' $(ci_tile)/place_checks.log

# equivalence of the placed netlist with the RTL
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in
# the resolved folder with every input in in/. The chains are stitched by then, so scan_en
# is held low and the scan outputs, which the RTL ties low, are taken off both designs.
ci-tile-equiv: ci-tile-flow
	rm -rf $(ci_tile_equiv)
	mkdir -p $(ci_tile_equiv)/in
	EQUIV_DB=$(ci_tile_db) EQUIV_REMOVED_PORTS='scan_out*' \
		EQUIV_PLACED_NETLIST=$(ci_tile_equiv)/afs_tile_placed.v \
		EQUIV_NETLIST=$(ci_tile_equiv)/in/afs_tile.v \
		$(OPENROAD_EXE) -threads $(CI_THREADS) -exit flow/scripts/equiv_netlist.tcl \
		> $(ci_tile_equiv)/netlist.log 2>&1
	$(SYNTH_EXE) ref --top afs_tile $(addprefix --lib ,$(SYNTH_LIBS)) --threads $(CI_THREADS) \
		--remove-port scan_out --findings $(ci_tile_equiv)/ref_findings.txt \
		-o $(ci_tile_equiv)/in/afs_tile_ref.v $(afs_tile_RTL) > $(ci_tile_equiv)/ref.log 2>&1
	cp -r $(ci_tile)/synth/stages $(ci_tile_equiv)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/afs_tile_ref.v', 'in/afs_tile_ref.v.boxes']"; \
	  echo "  - ['in/afs_tile.v', 'in/afs_tile_ref.v.boxes']"; \
	  echo "verilog_design1_top: 'afs_tile'"; \
	  echo "verilog_design2_top: 'afs_tile'"; \
	  echo "liberty_files: $(call yaml_list,$(SYNTH_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CI_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	} > $(ci_tile_equiv)/job.yaml
	cd `realpath $(ci_tile_equiv)` || exit 1; \
	$(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; \
	grep -h 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; \
	test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' eqcheck.log
