.DEFAULT_GOAL := ci
SHELL := /bin/bash

include tools/flow.mk
include tools/checks.mk
include tools/equiv.mk

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff
SIGNOFF_THREADS ?= 8
# The release bars leave nothing open. Add --record to write the figures of both runs to
# runs/signoff.csv.
SIGNOFF_FLAGS ?= --release

# Every level is rebuilt to GDS and judged by the sign-off command, then by the project's own
# checks of what the command does not measure.
SIGNOFF_STEPS = signoff-tile signoff-top check-latency check-reset-x check-reference check-gating check-slvt check-scan \
	afs_top-flat-timing check-clocks covered-parasitics check-crosstalk check-layout

.PHONY: check-bumps ci signoff signoff-tile signoff-top check-layout model cases bench mutants early-tile early-top afs_tile-picture afs_top-flat-timing afs_top-picture

# continuous integration
CI_STEPS = model check-bumps check-rules check-gating mutants ci-tile-place ci-tile-equiv early-tile ci-floorplan early-top

ci:
	bash scripts/run_steps.sh ci $(CI_STEPS)

# the top's supply sources against the SoC's bump map
check-bumps:
	$(PYTHON) scripts/bump_sources.py signoff/afs_top.toml

# model and vectors
model:
	$(PYTHON) -m pytest model -q

cases:
	$(PYTHON) model/gen_cases.py

# testbench on the RTL
bench:
	$(SIGNOFF) run signoff/afs_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# coverage is held since the RTL freeze
mutants:
	$(SIGNOFF) run signoff/afs_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mutants

# constraints before routing
early-tile: ci-tile-place
	$(SIGNOFF) run signoff/afs_tile.toml -j $(CI_THREADS) --early build/ci/afs_tile/afs_tile_placed.def --out $(SIGNOFF_OUT)/afs_tile.early


# layout picture of the routed tile
OPENROAD ?= openroad

afs_tile-picture: afs_tile-final-def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ASAP7_DIR) PICTURE_DEF=$(BUILD_DIR)/afs_tile/afs_tile_final.def \
		PICTURE_FILE=doc/images/afs_tile.png $(OPENROAD) -threads $(FLOW_THREADS) -exit flow/scripts/picture.tcl

# timing across both levels, from each level's routed netlist and the sign-off command's parasitics
# The flow's own extraction differs from sign-off's by up to 22 ps on the top's port paths, so the
# flat run and the clock arrivals read sign-off's, and run after it.
# The port budgets are the ones that sign-off times the top against: they count from the register
# that sign-off's timing of the top names for each mode and corner, at that register's arrival in
# the top with its tile views. The factor 1 run of the crosstalk bound's script writes them for
# each mode and corner as constraints on ideal outside clocks (its top-level run of the same
# inputs equals sign-off's slack). In the flat design the tile flops would pull a mean arrival
# about 35 ps later than the top's own registers, which the chip's tree does not follow
# (integration notes, section Clock insertion), and timers read a reference pin differently: the
# router's timer takes its early arrival with reconvergence credit, sign-off's the late one.
# Each mode and corner then runs in a session of its own.
afs_top_FLAT_REPORTS = $(BUILD_DIR)/afs_top/flat
afs_tile_FINAL = $(BUILD_DIR)/afs_tile/orfs/results/asap7/afs_tile/base/6_final
afs_top_FINAL = $(BUILD_DIR)/afs_top/orfs/results/asap7/afs_top/base/6_final
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef
signoff_spef_test = for file in $(call signoff_spef,afs_tile) $(call signoff_spef,afs_top); do \
	test -s $$file || { echo "no $$file: the sign-off of both levels comes first"; exit 1; }; done

afs_top-flat-timing:
	@$(signoff_spef_test)
	mkdir -p $(afs_top_FLAT_REPORTS)
	rm -f $(afs_top_FLAT_REPORTS)/*
	for mode in func shift; do for corner in SS FF; do \
		case $$corner in (SS) setting=SLOW; name=slow ;; (FF) setting=FAST; name=fast ;; esac; \
		budgets=$(afs_top_FLAT_REPORTS)/$$mode.$$corner.budgets; \
		DESIGN=afs_top NETLISTS=$(afs_top_FINAL).v LIB_FILES="$(call xt_check_libs,afs_top,$${setting})" \
		LEVEL=afs_top MODE=$$mode CORNER=$$corner TIMING_MODE=$$mode FACTORS=reference STAGE=reference \
		XT_SDC=$(CURDIR)/constraints/afs_top_$$mode.sdc XT_REPORT=$$budgets \
		MAX_SPEF=$(call signoff_spef,afs_top) MIN_SPEF=$(call signoff_spef,afs_top) \
		SIGNOFF_FACTS=$(SIGNOFF_OUT)/afs_top/timing/$$mode/$$corner/sta.tsv \
		$(xt_check_run) > $$budgets.log 2>&1 || { tail -n 3 $$budgets.log; exit 1; }; \
		test -s $$budgets.outside.sdc || { echo "no $$budgets.outside.sdc"; exit 1; }; \
		LIB_FILES="$(call xt_check_flat_libs,$${setting})" \
		TILE_NETLIST=$(afs_tile_FINAL).v TILE_SPEF=$(call signoff_spef,afs_tile) \
		TOP_NETLIST=$(afs_top_FINAL).v TOP_SPEF=$(call signoff_spef,afs_top) \
		MODE=$$mode CORNER=$$name MODE_SDC=$$budgets.outside.sdc FLAT_REPORTS=$(afs_top_FLAT_REPORTS) \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/scripts/flat_timing.tcl \
		> $(afs_top_FLAT_REPORTS)/$$mode.$$name.log 2>&1 || { tail -n 3 $(afs_top_FLAT_REPORTS)/$$mode.$$name.log; exit 1; }; \
		cat $(afs_top_FLAT_REPORTS)/$$mode.$$name.summary.txt; \
	done; cat $(afs_top_FLAT_REPORTS)/$$mode.slow.summary.txt $(afs_top_FLAT_REPORTS)/$$mode.fast.summary.txt \
		> $(afs_top_FLAT_REPORTS)/$$mode.summary.txt; done

# clock arrivals at the register and macro clock pins of each level, one session a corner and mode
# The flat level is the top with its tiles as routed netlists, so it loads no tile view. It runs in
# OpenSTA, because openroad's hierarchical link leaves every net that enters a tile without the
# tile's share of its parasitics.
STA ?= sta
CLOCKS_OUT ?= $(CHECKS_BUILD)/clocks
CLOCKS_THREADS ?= 1
CLOCKS_LEVELS ?= afs_tile afs_top flat
CLOCKS_CORNERS ?= SS TT FF
CLOCKS_SDC_DIR ?= $(CURDIR)/constraints
clock_tile_views = $(BUILD_DIR)/afs_tile/views
clock_libs = $(call orfs,$(1)) print-$$setting | sed -n "s/^$$setting: //p" | tr ' ' '\n'
clocks_afs_tile = DESIGN=afs_tile NETLISTS=$(afs_tile_FINAL).v SPEF=$(call signoff_spef,afs_tile) \
	MODE_SDC=$(CLOCKS_SDC_DIR)/afs_tile.sdc CLOCKS=clk LIB_FILES="$$($(call clock_libs,afs_tile))"
clocks_afs_top = DESIGN=afs_top NETLISTS=$(afs_top_FINAL).v SPEF=$(call signoff_spef,afs_top) \
	MODE_SDC=$(CLOCKS_SDC_DIR)/afs_top_$$mode.sdc CLOCKS="clk reg_clk" \
	LIB_FILES="$$(TILE_VIEWS=$(clock_tile_views) $(call clock_libs,afs_top))"
clocks_flat = DESIGN=afs_top NETLISTS="$(afs_tile_FINAL).v $(afs_top_FINAL).v" SPEF=$(call signoff_spef,afs_top) \
	BLOCK_SPEF=$(call signoff_spef,afs_tile) MODE_SDC=$(CLOCKS_SDC_DIR)/afs_top_$$mode.sdc CLOCKS="clk reg_clk" \
	LIB_FILES="$$(TILE_VIEWS=$(clock_tile_views) $(call clock_libs,afs_top) | grep -v '/afs_tile_[a-z]*\.lib$$')"

.PHONY: check-clocks

# The tile's SDC takes its mode from TIMING_MODE, which the top's SDCs leave unread.
# Each level and corner runs in the background, its two modes one after the other.
check-clocks:
	@$(signoff_spef_test)
	mkdir -p $(CLOCKS_OUT)
	rm -f $(CLOCKS_OUT)/*.txt $(CLOCKS_OUT)/*.log $(CLOCKS_OUT)/*.failed
	$(foreach level,$(CLOCKS_LEVELS),for corner in $(CLOCKS_CORNERS); do ( \
		case $$corner in (SS) setting=SLOW_LIB_FILES ;; (TT) setting=TYPICAL_LIB_FILES ;; (FF) setting=FAST_LIB_FILES ;; esac; \
		for mode in func shift; do \
			report=$(CLOCKS_OUT)/$(level).$$corner.$$mode; \
			$(clocks_$(level)) LEVEL=$(level) CORNER=$$corner MODE=$$mode TIMING_MODE=$$mode CLOCK_REPORT=$$report \
				$(STA) -no_splash -threads $(CLOCKS_THREADS) -exit flow/scripts/clock_arrivals.tcl > $$report.log 2>&1 \
				|| touch $$report.failed; \
		done ) & \
	done;) \
	wait; \
	status=0; summaries=; \
	for level in $(CLOCKS_LEVELS); do for corner in $(CLOCKS_CORNERS); do for mode in func shift; do \
		report=$(CLOCKS_OUT)/$$level.$$corner.$$mode; \
		if [ -e $$report.failed ]; then \
			status=1; echo "CLOCKS FAIL: $$level at $$corner in $$mode, from $$report.log:"; tail -n 3 $$report.log; \
		fi; \
		if [ -s $$report.summary.txt ]; then summaries="$$summaries $$report.summary.txt"; \
		else status=1; echo "CLOCKS FAIL: $$level at $$corner in $$mode wrote no summary"; fi; \
	done; done; done; \
	test -z "$$summaries" || awk 'FNR > 1 || NR == 1' $$summaries > $(CLOCKS_OUT)/summary.txt; \
	test -z "$$summaries" || cat $(CLOCKS_OUT)/summary.txt; \
	exit $$status

# coupling share of the top's longest channel nets, a record from the parasitics and the DEF that
# the top's sign-off read
afs_top_SIGNOFF_DEF = $(shell sed -n 's/^def = "\(.*\)"$$/\1/p' signoff/afs_top.toml)

.PHONY: coupling-ratio

coupling-ratio:
	$(PYTHON) scripts/coupling_ratio.py $(call signoff_spef,afs_top) $(afs_top_SIGNOFF_DEF)

# Static crosstalk bounds of both routed levels, each timed alone in mode func, from the sign-off
# command's parasitics with every coupling capacitor grounded at a Miller factor (scripts/miller_spef.py):
# 1 as extracted, 2 for setup at the slow corner, 0 for hold at the fast corner. A record, not a
# check: it fails only where it cannot run.
BOUNDS_OUT = $(BUILD_DIR)/crosstalk_bounds
bounds_runs = afs_tile:SLOW:1 afs_tile:SLOW:2 afs_tile:FAST:1 afs_tile:FAST:0 \
	afs_top:SLOW:1 afs_top:SLOW:2 afs_top:FAST:1 afs_top:FAST:0

.PHONY: crosstalk-bounds
crosstalk-bounds:
	@$(signoff_spef_test)
	mkdir -p $(BOUNDS_OUT)
	rm -f $(BOUNDS_OUT)/*
	for level in afs_tile afs_top; do for factor in 0 1 2; do \
		$(PYTHON) scripts/miller_spef.py $(SIGNOFF_OUT)/$$level/parasitics/SS.spef \
			$(BOUNDS_OUT)/$$level.miller$$factor.spef $$factor || exit 1; \
	done; done
	for run in $(bounds_runs); do \
		IFS=: read level corner factor <<< "$$run"; \
		case $$level in (afs_tile) sdc=constraints/afs_tile.sdc ;; (*) sdc=constraints/afs_top_func.sdc ;; esac; \
		( LIB_FILES="$$(TILE_VIEWS=$(BUILD_DIR)/afs_tile/views $(call orfs,$${level}) print-$${corner}_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
		NETLIST=$(BUILD_DIR)/$$level/orfs/results/asap7/$$level/base/6_final.v DESIGN=$$level \
		SPEF=$(BOUNDS_OUT)/$$level.miller$$factor.spef MODE_SDC=$$sdc TIMING_MODE=func \
		LABEL="$$level $$corner Miller $$factor" \
		$(STA) -no_splash -threads 1 -exit flow/scripts/miller_timing.tcl > $(BOUNDS_OUT)/$$level.$$corner.$$factor.log 2>&1 \
		|| touch $(BOUNDS_OUT)/$$level.$$corner.$$factor.failed ) & \
	done; \
	wait; \
	status=0; \
	for run in $(bounds_runs); do \
		IFS=: read level corner factor <<< "$$run"; \
		log=$(BOUNDS_OUT)/$$level.$$corner.$$factor.log; \
		if [ -e $(BOUNDS_OUT)/$$level.$$corner.$$factor.failed ] || ! grep -q "^$$level $$corner Miller $$factor setup" $$log; then \
			status=1; echo "BOUNDS FAIL: $$level $$corner Miller $$factor:"; tail -n 3 $$log; \
		else grep "^$$level $$corner Miller $$factor setup" $$log; fi; \
	done; \
	exit $$status

# Each level extracted with the other level's wires over or under it, on a net that no netlist
# holds, for the flat crosstalk bound. The tile takes a wire on every track of its free third of M6
# and the top's own wires over every tile; the top takes every tile's wires under it. The extractor
# drops couplings under its 0.1 fF threshold, so these runs use none, and a run of each level with
# sign-off's settings must give sign-off's SPEF again. The fold makes the rise in grounded
# capacitance that the added wires bring a coupling to them too.
COVER_OUT ?= $(BUILD_DIR)/covered
COVER_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
cover_run = COVER_MODE=$(2) COVER_DB=$(SIGNOFF_OUT)/$(1)/layout/final.odb \
	COVER_SOURCE_DB=$(SIGNOFF_OUT)/$(3)/layout/final.odb COVER_RULES=$(COVER_RULES) \
	COVER_THRESHOLD=$(4) COVER_SPEF=$(abspath $(COVER_OUT))/$(5).spef \
	$(OPENROAD) -no_splash -no_init -threads 1 -exit $(CURDIR)/flow/scripts/covered_extract.tcl \
	> $(COVER_OUT)/$(5).log 2>&1 || { tail -n 3 $(COVER_OUT)/$(5).log; exit 1; }

.PHONY: covered-parasitics
covered-parasitics:
	@$(signoff_spef_test)
	mkdir -p $(COVER_OUT)
	rm -f $(COVER_OUT)/*
	for level in afs_tile afs_top; do \
		$(call cover_run,$$level,bare,afs_tile,0.1,$$level.signoff); \
		sed 3d $(COVER_OUT)/$$level.signoff.spef > $(COVER_OUT)/$$level.signoff.body; \
		sed 3d $(call signoff_spef,$$level) | cmp - $(COVER_OUT)/$$level.signoff.body \
			|| { echo "COVER FAIL: $$level extraction differs from sign-off's"; exit 1; }; \
	done
	( $(call cover_run,afs_tile,bare,afs_tile,0,afs_tile.bare) ) & \
	( $(call cover_run,afs_top,bare,afs_tile,0,afs_top.bare) ) & \
	( $(call cover_run,afs_tile,envelope,afs_top,0,afs_tile) ) & \
	( $(call cover_run,afs_top,tiles,afs_tile,0,afs_top) ) & \
	wait
	for level in afs_tile afs_top; do test -s $(COVER_OUT)/$$level.spef -a -s $(COVER_OUT)/$$level.bare.spef \
		|| { echo "COVER FAIL: no covered extraction of $$level"; exit 1; }; done
	$(PYTHON) scripts/cover_coupling.py $(COVER_OUT)/afs_tile.spef cover_envelope --bare $(COVER_OUT)/afs_tile.bare.spef \
		--fold $(COVER_OUT)/afs_tile.folded.spef
	$(PYTHON) scripts/cover_coupling.py $(COVER_OUT)/afs_top.spef cover_tiles --bare $(COVER_OUT)/afs_top.bare.spef \
		--fold $(COVER_OUT)/afs_top.folded.spef

# Static crosstalk bound of every level in both modes, from the sign-off command's parasitics with
# each coupling capacitor grounded at a Miller factor (scripts/miller_spef.py). Late paths read the
# factor 2 copy and early paths the factor 0 copy, in on-chip variation with reconvergence
# pessimism removed: setup must hold at SS and hold at FF. A factor 1 run of each level, mode and
# corner must give sign-off's slack, and for the flat level the slack with sign-off's parasitics and,
# within XT_FLAT_TOLERANCE, the flat timing's. The flat level reads the port budgets that the flat
# timing wrote, which must be those of the top's own reference run.
# The flat bound reads XT_TILE_SPEF in every tile and XT_TOP_SPEF in the top, so that extractions
# with the other level's wires can be swapped in. Its factor 1 run always reads sign-off's.
XT_CHECK_OUT ?= $(BUILD_DIR)/crosstalk_check
XT_CHECK_JOBS ?= 4
XT_TILE_SPEF ?= $(COVER_OUT)/afs_tile.folded.spef
XT_TOP_SPEF ?= $(COVER_OUT)/afs_top.folded.spef
# The flat timing reads the port budgets and clock gate models that the check reads and prints its
# slacks to 0.1 ps. On the release layouts of 1.2 it equalled the factor 1 run within 0.05 ps.
XT_FLAT_TOLERANCE ?= 0.1
XT_CHECK_LEVELS ?= afs_tile afs_top flat
XT_CHECK_SDC_DIR ?= $(CURDIR)/constraints
xt_check_views = $(BUILD_DIR)/afs_tile/views
xt_check_libs = $$(TILE_VIEWS=$(xt_check_views) $(call orfs,$(1)) print-$(2)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')
xt_check_flat_libs = $$(TILE_VIEWS=$(xt_check_views) $(call orfs,afs_top) print-$(1)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p' \
	| tr ' ' '\n' | grep -v '/afs_tile_[a-z]*\.lib$$' | tr '\n' ' ')
xt_check_flat_tile = $(if $(filter-out $(call signoff_spef,afs_tile),$(XT_TILE_SPEF)),flat_tile,afs_tile)
xt_check_flat_top = $(if $(filter-out $(call signoff_spef,afs_top),$(XT_TOP_SPEF)),flat_top,afs_top)
xt_check_copies = $(if $(filter afs_tile flat,$(XT_CHECK_LEVELS)),afs_tile:$(call signoff_spef,afs_tile):0 \
	afs_tile:$(call signoff_spef,afs_tile):1 afs_tile:$(call signoff_spef,afs_tile):2) \
	$(if $(filter afs_top flat,$(XT_CHECK_LEVELS)),afs_top:$(call signoff_spef,afs_top):0 \
	afs_top:$(call signoff_spef,afs_top):1 afs_top:$(call signoff_spef,afs_top):2) $(if $(filter flat_tile,$(xt_check_flat_tile)),flat_tile:$(XT_TILE_SPEF):0 \
	flat_tile:$(XT_TILE_SPEF):2) $(if $(filter flat_top,$(xt_check_flat_top)),flat_top:$(XT_TOP_SPEF):0 flat_top:$(XT_TOP_SPEF):2)
xt_check_run = $(STA) -no_splash -threads 1 -exit flow/scripts/crosstalk_bound.tcl

# one level, mode and corner: the reference arrivals at factor 1, then the bound and the factor 1 run
# $(1) level, $$mode and $$corner from the caller
define xt_check_level
	out=$(XT_CHECK_OUT)/$(1).$$mode.$$corner; \
	case $$corner in (SS) setting=SLOW ;; (FF) setting=FAST ;; esac; \
	case $(1) in \
	(afs_tile) design=afs_tile sdc=$(XT_CHECK_SDC_DIR)/afs_tile.sdc ;; \
	(afs_top) design=afs_top sdc=$(XT_CHECK_SDC_DIR)/afs_top_$$mode.sdc ;; \
	(flat) design=afs_top sdc=$(afs_top_FLAT_REPORTS)/$$mode.$$corner.budgets.outside.sdc ;; \
	esac; \
	if [ $(1) = flat ]; then libs="$(call xt_check_flat_libs,$${setting})"; netlists="$(afs_tile_FINAL).v $(afs_top_FINAL).v"; \
	else libs="$(call xt_check_libs,$(1),$${setting})"; netlists=$(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base/6_final.v; fi; \
	run() { factors=$$1 stage=$$2 sdc=$$3 max=$$4 min=$$5 blockmax=$$6 blockmin=$$7; \
		DESIGN=$$design NETLISTS="$$netlists" LIB_FILES="$$libs" LEVEL=$(1) MODE=$$mode CORNER=$$corner TIMING_MODE=$$mode \
		FACTORS=$$factors STAGE=$$stage XT_SDC=$$sdc XT_REPORT=$$out.$$factors MAX_SPEF=$$max MIN_SPEF=$$min \
		MAX_BLOCK_SPEF=$$blockmax MIN_BLOCK_SPEF=$$blockmin $(xt_check_run) > $$out.$$factors.log 2>&1 \
		|| touch $$out.$$factors.failed; }; \
	if [ $(1) = flat ]; then \
		run reference bound $$sdc $(call signoff_spef,afs_top) $(call signoff_spef,afs_top) \
			$(call signoff_spef,afs_tile) $(call signoff_spef,afs_tile); \
		run bound bound $$sdc $(XT_CHECK_OUT)/$(xt_check_flat_top).miller2.spef \
			$(XT_CHECK_OUT)/$(xt_check_flat_top).miller0.spef $(XT_CHECK_OUT)/$(xt_check_flat_tile).miller2.spef \
			$(XT_CHECK_OUT)/$(xt_check_flat_tile).miller0.spef; \
		run factor1 bound $$sdc $(XT_CHECK_OUT)/afs_top.miller1.spef $(XT_CHECK_OUT)/afs_top.miller1.spef \
			$(XT_CHECK_OUT)/afs_tile.miller1.spef $(XT_CHECK_OUT)/afs_tile.miller1.spef; \
	else \
		SIGNOFF_FACTS=$(SIGNOFF_OUT)/$(1)/timing/$$mode/$$corner/sta.tsv \
			run reference reference $$sdc $(call signoff_spef,$(1)) $(call signoff_spef,$(1)); \
		run bound bound $$out.reference.outside.sdc $(XT_CHECK_OUT)/$(1).miller2.spef $(XT_CHECK_OUT)/$(1).miller0.spef; \
		run factor1 bound $$out.reference.outside.sdc $(XT_CHECK_OUT)/$(1).miller1.spef $(XT_CHECK_OUT)/$(1).miller1.spef; \
	fi
endef

.PHONY: check-crosstalk
check-crosstalk:
	@$(signoff_spef_test)
	@for file in $(XT_TILE_SPEF) $(XT_TOP_SPEF); do \
		test -s $$file || { echo "CROSSTALK FAIL: no parasitics $$file"; exit 1; }; done
	mkdir -p $(XT_CHECK_OUT)
	rm -f $(XT_CHECK_OUT)/*
	echo $(xt_check_copies) | tr ' :' '\n ' \
		| xargs -P $(XT_CHECK_JOBS) -L 1 sh -c '$(PYTHON) scripts/miller_spef.py "$$1" $(XT_CHECK_OUT)/$$0.miller$$2.spef $$2 \
			> $(XT_CHECK_OUT)/$$0.miller$$2.log 2>&1 || touch $(XT_CHECK_OUT)/$$0.miller$$2.failed'
	$(foreach level,$(XT_CHECK_LEVELS),for mode in func shift; do for corner in SS FF; do ( $(call xt_check_level,$(level)) ) & \
		done; done; wait;)
	$(PYTHON) scripts/crosstalk_check.py --out $(XT_CHECK_OUT) --signoff $(SIGNOFF_OUT) \
		--flat $(afs_top_FLAT_REPORTS) --flat-tolerance $(XT_FLAT_TOLERANCE) --levels $(XT_CHECK_LEVELS) \
		--pending signoff/pending

# top through detailed placement for CI, on views of the CI tile
# The gaps between tiles are kept free only once cells are legalized, so the top goes one step past global placement.
ci_tile_views = $(CI_BUILD)/afs_tile/views
ci_top = $(CI_BUILD)/afs_top
ci_top_db = $(ci_top)/orfs/results/asap7/afs_top/base/3_5_place_dp.odb
ci_flow = $(MAKE) --no-print-directory -f tools/flow.mk BUILD_DIR=$(CI_BUILD) FLOW_THREADS=$(CI_THREADS)

.PHONY: ci-tile-views ci-top-place ci-floorplan

ci-tile-views: ci-tile-flow
	$(ci_flow) VIEW_TARGET=3_3_place_gp VIEW_SOURCE=3_3_place_gp.odb afs_tile-views

ci-top-place: ci-tile-views
	TILE_VIEWS=$(ci_tile_views) $(ci_flow) afs_top-3_5_place_dp
	ODB_FILE=$(ci_top_db) DEF_FILE=$(ci_top)/afs_top_placed.def \
		$(OPENROAD_EXE) -threads $(CI_THREADS) -exit flow/scripts/write_def.tcl \
		> $(ci_top)/write_def.log 2>&1
	CHECK_DB=$(ci_top_db) CHECK_SDC=$(afs_top_SDC) CHECK_FEED=bumps \
		CHECK_LIBS="$$(TILE_VIEWS=$(ci_tile_views) $(call orfs,afs_top) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
		$(OPENROAD_EXE) -threads $(CI_THREADS) -exit flow/scripts/ci_place_checks.tcl \
		> $(ci_top)/place_checks.log 2>&1; \
	status=$$?; \
	grep -E '^(place check|  )' $(ci_top)/place_checks.log; \
	test $$status -eq 0 && grep -q '^place checks: passed' $(ci_top)/place_checks.log

# floorplan and scan targets of both placed levels
ci-floorplan: ci-top-place
	$(PYTHON) scripts/check_floorplan.py --tile-def $(CI_BUILD)/afs_tile/afs_tile_placed.def \
		--top-def $(ci_top)/afs_top_placed.def --tile-lef $(ci_tile_views)/afs_tile.lef

early-top: ci-top-place
	$(SIGNOFF) run signoff/afs_top.toml -j $(CI_THREADS) -D tile_views=build/ci/afs_tile/views \
		--early build/ci/afs_top/afs_top_placed.def --out $(SIGNOFF_OUT)/afs_top.early

# The reference RTL of release 1.0 that check-gating compares against must equal what its
# generator writes from that release, so that a stale copy fails. It reads the history, which a
# clone holds.
.PHONY: check-reference

check-reference:
	$(PYTHON) scripts/reference_rtl.py --check

# power of each level by kind of cell and by register group, from the sign-off run's power report
CELL_LEFS = $(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: power-groups

power-groups:
	for level in afs_tile afs_top; do \
		$(PYTHON) scripts/power_groups.py --level $$level \
			--netlist $(BUILD_DIR)/$$level/orfs/results/asap7/$$level/base/6_final.v \
			--instances $(SIGNOFF_OUT)/$$level/power/instances.tsv $(foreach lef,$(CELL_LEFS),--lef $(lef)) || exit 1; \
		echo; \
	done

# layout picture of the routed top
afs_top-picture: afs_top-final-def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ASAP7_DIR) PICTURE_DEF=$(BUILD_DIR)/afs_top/afs_top_final.def \
		PICTURE_MACRO_LEFS="$(BUILD_DIR)/afs_tile/views/afs_tile.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef" \
		PICTURE_HIDE_SUPPLY=1 PICTURE_FILE=doc/images/afs_top.png $(OPENROAD) -threads $(FLOW_THREADS) -exit flow/scripts/picture.tcl

# sign-off of both levels from a clean build
tile_results = $(BUILD_DIR)/afs_tile/orfs/results/asap7/afs_tile/base
top_results = $(BUILD_DIR)/afs_top/orfs/results/asap7/afs_top/base
top_reports = $(BUILD_DIR)/afs_top/orfs/reports/asap7/afs_top/base

# The stamp names the commit and the run for the hand-off manifest.
signoff:
	mkdir -p $(BUILD_DIR)
	echo "make signoff of $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with uncommitted changes'), from $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(SIGNOFF_RUN)
	bash scripts/run_steps.sh signoff $(SIGNOFF_STEPS); \
	status=$$?; \
	echo "to $$(date -u '+%Y-%m-%d %H:%M UTC'), exit $$status" >> $(SIGNOFF_RUN); \
	exit $$status

# Each later call of the flow's finish step merges the GDS again, with new time stamps, so the
# stream that sign-off judged is kept for the hand-off.
signoff-tile: afs_tile-final-def afs_tile-gds afs_tile-views
	cp $(tile_results)/6_final.gds $(BUILD_DIR)/afs_tile/afs_tile_judged.gds
	$(SIGNOFF) run signoff/afs_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/afs_tile

signoff-top: afs_top-final-def afs_top-gds
	cp $(top_results)/6_final.gds $(BUILD_DIR)/afs_top/afs_top_judged.gds
	$(SIGNOFF) run signoff/afs_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/afs_top

# the routed levels against the floorplan, scan and slice targets
check-layout:
	$(PYTHON) scripts/check_floorplan.py --tile-def $(BUILD_DIR)/afs_tile/afs_tile_final.def \
		--top-def $(BUILD_DIR)/afs_top/afs_top_final.def --tile-lef $(BUILD_DIR)/afs_tile/views/afs_tile.lef
	$(PYTHON) scripts/slice_report.py $(BUILD_DIR)/afs_tile/afs_tile_final.def \
		$(foreach flavour,L R SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

check-slvt: SLVT_FILES = $(BUILD_DIR)/afs_tile/afs_tile_final.def $(BUILD_DIR)/afs_top/afs_top_final.def
check-scan: SCAN_NETLISTS = $(top_results)/6_final.v $(tile_results)/6_final.v
check-scan: SCAN_CHAIN_LISTS = afs_tile=$(tile_results)/scan_chains.txt afs_top=$(top_reports)/scan_chains.txt
check-reset-x: RESET_X_FILES = rtl/afs_pkg.sv $(top_results)/6_final.v $(tile_results)/6_final.v $(NETLIST_CELL_MODELS) $(SRAM_MODEL)
check-reset-x: $(NETLIST_CELL_MODELS)

# hand-off views of both levels, from the layouts that make signoff judged
# The top's views are written from the sign-off command's parasitics and under the timer settings
# of HANDOFF_VIEW_TIMING (tools/), so that they time its ports as sign-off does. The tile's views
# are the ones that the top was laid out and signed off with, copied as they are.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_WORK = $(BUILD_DIR)/handoff_work
SIGNOFF_RUN = $(BUILD_DIR)/signoff_run.txt
VIEW_CHECK_TOLERANCE ?= 5
HANDOFF_THREADS ?= 2
handoff_libs = TILE_VIEWS=$(BUILD_DIR)/afs_tile/views $(call orfs,$(1)) print-$(2)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'
handoff_inputs = $(BUILD_DIR)/afs_tile/afs_tile_judged.gds $(tile_results)/6_final.v $(tile_results)/scan_chains.txt \
	$(BUILD_DIR)/afs_top/afs_top_judged.gds $(top_results)/6_final.v $(top_results)/6_final.odb $(top_reports)/scan_chains.txt \
	$(BUILD_DIR)/afs_tile/afs_tile_final.def $(BUILD_DIR)/afs_top/afs_top_final.def \
	$(BUILD_DIR)/afs_tile/views/afs_tile.lef $(foreach corner,slow typical fast,$(BUILD_DIR)/afs_tile/views/afs_tile_$(corner).lib) \
	$(SIGNOFF_OUT)/afs_tile/parasitics/SS.spef $(SIGNOFF_OUT)/afs_top/parasitics/SS.spef \
	$(SIGNOFF_OUT)/afs_top/timing/func/SS/sta.tsv $(SIGNOFF_OUT)/afs_top/timing/func/FF/sta.tsv $(SIGNOFF_RUN)

.PHONY: handoff

handoff:
	@for file in $(handoff_inputs); do \
		test -s $$file || { echo "HANDOFF FAIL: $$file does not exist, run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/views
	for level in afs_tile afs_top; do \
		results=$(BUILD_DIR)/$$level/orfs/results/asap7/$$level/base; \
		cp $(BUILD_DIR)/$$level/$${level}_judged.gds $(HANDOFF)/$$level.gds; \
		cp $$results/6_final.v $(HANDOFF)/$$level.v; \
		cp $(SIGNOFF_OUT)/$$level/parasitics/SS.spef $(HANDOFF)/$$level.spef; \
		cp constraints/$$level*.sdc $(HANDOFF)/; \
		$(PYTHON) scripts/pin_list.py $(BUILD_DIR)/$$level/$${level}_final.def $(HANDOFF)/$${level}_pins.tsv || exit 1; \
	done
	cp $(BUILD_DIR)/afs_tile/views/afs_tile.lef $(BUILD_DIR)/afs_tile/views/afs_tile_*.lib $(HANDOFF)/
	cp $(tile_results)/scan_chains.txt $(HANDOFF)/afs_tile_flow_scan_chains.txt
	cp $(top_reports)/scan_chains.txt $(HANDOFF)/afs_top_flow_scan_chains.txt
	$(PYTHON) scripts/scan_chains.py --top afs_top --netlist $(top_results)/6_final.v --netlist $(tile_results)/6_final.v \
		--chains afs_tile=$(tile_results)/scan_chains.txt --chains afs_top=$(top_reports)/scan_chains.txt \
		--out $(HANDOFF_WORK)/scan --list $(HANDOFF)/afs_top_scan_chains.txt
	for corner in slow typical fast; do \
		setting=$$(echo $$corner | tr a-z A-Z); \
		( LEVEL=afs_top VIEW_CORNER=$$corner VIEW_LIBS="$$($(call handoff_libs,afs_top,$${setting}))" \
		VIEW_DIR=$(HANDOFF_WORK)/views VIEW_DB=$(top_results)/6_final.odb VIEW_SPEF=$(HANDOFF)/afs_top.spef \
		LEVEL_SDC=$(CURDIR)/constraints/afs_top_func.sdc PLATFORM_DIR=$(ASAP7_DIR) VIEW_TIMING_TCL=$(HANDOFF_VIEW_TIMING) \
		$(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit flow/scripts/views.tcl \
		> $(HANDOFF_WORK)/views/$$corner.log 2>&1 || touch $(HANDOFF_WORK)/views/$$corner.failed ) & \
	done; \
	for level in afs_tile afs_top; do for mode in func shift; do \
		case $$level in (afs_tile) sdc=constraints/afs_tile.sdc ;; (afs_top) sdc=constraints/afs_top_$$mode.sdc ;; esac; \
		( TIMING_MODE=$$mode LIB_FILES="$$($(call handoff_libs,$${level},SLOW))" \
		NETLIST=$(BUILD_DIR)/$$level/orfs/results/asap7/$$level/base/6_final.v DESIGN=$$level \
		SPEF=$(HANDOFF)/$$level.spef MODE_SDC=$$sdc SDC_OUT=$(HANDOFF)/$${level}_$$mode.resolved.sdc \
		$(STA) -no_splash -threads 1 -exit flow/scripts/mode_sdc.tcl > $(HANDOFF_WORK)/$${level}_$$mode.sdc.log 2>&1 \
		|| touch $(HANDOFF_WORK)/$${level}_$$mode.sdc.failed ) & \
	done; done; \
	wait; \
	status=0; \
	for failed in $(HANDOFF_WORK)/views/*.failed $(HANDOFF_WORK)/*.sdc.failed; do \
		test -e $$failed || continue; status=1; \
		echo "HANDOFF FAIL: $$(basename $$failed .failed) failed:"; tail -n 3 $${failed%.failed}.log; \
	done; \
	exit $$status
	cp $(HANDOFF_WORK)/views/afs_top.lef $(HANDOFF_WORK)/views/afs_top_*.lib $(HANDOFF)/
	$(PYTHON) scripts/view_check.py wrapper $(top_results)/6_final.v $(HANDOFF_WORK)/afs_top_view.v
	for corner in SS FF; do \
		case $$corner in (SS) name=slow setting=SLOW buffers=$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz ;; \
			(FF) name=fast setting=FAST buffers=$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz ;; esac; \
		( ROLE=layout PORT_REPORT=$(HANDOFF_WORK)/layout.$$name.tsv LIB_FILES="$$($(call handoff_libs,afs_top,$${setting}))" \
		NETLIST=$(top_results)/6_final.v DESIGN=afs_top SPEF=$(HANDOFF)/afs_top.spef \
		MODE_SDC=constraints/afs_top_func.sdc $(STA) -no_splash -threads 1 -exit flow/scripts/view_ports.tcl \
		> $(HANDOFF_WORK)/layout.$$name.log 2>&1 \
		&& ROLE=view PORT_REPORT=$(HANDOFF_WORK)/view.$$name.tsv LIB_FILES="$(HANDOFF)/afs_top_$$name.lib $$buffers" \
		NETLIST=$(HANDOFF_WORK)/afs_top_view.v DESIGN=afs_top_view MODE_SDC=constraints/afs_top_func.sdc \
		REFERENCE_ARRIVALS=$(HANDOFF_WORK)/layout.$$name.tsv.reference \
		$(STA) -no_splash -threads 1 -exit flow/scripts/view_ports.tcl > $(HANDOFF_WORK)/view.$$name.log 2>&1 \
		|| touch $(HANDOFF_WORK)/ports.$$name.failed ) & \
	done; \
	wait; \
	for name in slow fast; do \
		test ! -e $(HANDOFF_WORK)/ports.$$name.failed || { echo "HANDOFF FAIL: port timing at $$name:"; \
		tail -n 3 $(HANDOFF_WORK)/layout.$$name.log $(HANDOFF_WORK)/view.$$name.log; exit 1; }; \
	done
	$(PYTHON) scripts/view_check.py compare --out $(HANDOFF)/afs_top_view_check.txt --tolerance $(VIEW_CHECK_TOLERANCE) \
		--unmodelled rst_n --unmodelled reg_rst_n --liberty $(HANDOFF)/afs_top_slow.lib --liberty $(HANDOFF)/afs_top_typical.lib \
		--liberty $(HANDOFF)/afs_top_fast.lib \
		SS=$(HANDOFF_WORK)/layout.slow.tsv,$(HANDOFF_WORK)/view.slow.tsv,$(SIGNOFF_OUT)/afs_top/timing/func/SS/sta.tsv \
		FF=$(HANDOFF_WORK)/layout.fast.tsv,$(HANDOFF_WORK)/view.fast.tsv,$(SIGNOFF_OUT)/afs_top/timing/func/FF/sta.tsv \
		> $(HANDOFF_WORK)/view_check.log; \
	status=$$?; tail -n 4 $(HANDOFF_WORK)/view_check.log; exit $$status
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --signoff-run $(SIGNOFF_RUN) --signoff-out $(SIGNOFF_OUT)
