FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(CURDIR)/build
FLOW_THREADS ?= 4

SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= $(shell command -v laypnr)

# libraries for synthesis
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(filter-out %_FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*)))
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Flops are limited to DFFHQN, which the scan step swaps for SDFH with the same pins.
# DFFHQx4 has no scan twin. Of the clock gates only ICGx1, which the RTL instantiates,
# is left free.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICGx[2-8]*
SYNTH_EFFORT ?= medium

# The layout tool buffers nets that run over hardened blocks against crosstalk, which no limit
# asks for. At the top that took 9,000 buffers, so it is switched off there from the floorplan on.
afs_top_FLOW_VARS = PRE_FLOORPLAN_TCL=$(CURDIR)/tools/afs_top_floorplan.tcl

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	$($(1)_FLOW_VARS)

level_setting = $(shell $(call orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p')

# synthesis, then the stock flow from the netlist
define level_rules
$(1)_RTL := $$(call level_setting,$(1),VERILOG_FILES)
$(1)_SDC := $$(call level_setting,$(1),SDC_FILE)
$(1)_MACRO_LIBS := $$(call level_setting,$(1),ADDITIONAL_LIBS)
$(1)_RESULTS := $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
$(1)_NETLIST := $(BUILD_DIR)/$(1)/synth/$(1).v

$$($(1)_NETLIST): $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) tools/synth.tcl tools/flow.mk
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) \
	SYNTH_RTL="$$($(1)_RTL)" \
	SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_LIBS) $$($(1)_MACRO_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_DONT_TOUCH="$$($(1)_DONT_TOUCH)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_REPORTS=$$(@D)/reports \
	SYNTH_NETLIST=$$@ \
	$(SYNTH_EXE) tools/synth.tcl 2> $$(@D)/synth.log

$(1)-synth: $$($(1)_NETLIST)

# The stock flow remakes its synthesis step on every call, so its results are held as
# they are for the later stages. A new netlist removes the first database instead, which
# makes every stage after it run again.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_NETLIST)
	rm -f $$($(1)_RESULTS)/1_synth.odb
	$$(call orfs,$(1)) SYNTH_NETLIST_FILES=$$< $$@

$(1)-%: $$($(1)_RESULTS)/1_2_yosys.v
	$$(call orfs,$(1)) SYNTH_NETLIST_FILES=$$($(1)_NETLIST) \
		-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc $$*

# placed layout as DEF, for the early sign-off run
$(1)-placed-def: $(1)-place
	ODB_FILE=$$($(1)_RESULTS)/3_place.odb DEF_FILE=$(BUILD_DIR)/$(1)/$(1)_placed.def \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/scripts/write_def.tcl

# routed layout as DEF, for sign-off
$(1)-final-def: $(1)-finish
	ODB_FILE=$$($(1)_RESULTS)/6_final.odb DEF_FILE=$(BUILD_DIR)/$(1)/$(1)_final.def \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/scripts/write_def.tcl

# abstract and timing views, one session a corner
$(1)-views: $(1)-$(VIEW_TARGET)
	mkdir -p $(BUILD_DIR)/$(1)/views
	for corner in slow typical fast; do \
		libs=`$$(call orfs,$(1)) print-$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'`; \
		LEVEL=$(1) VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" VIEW_DIR=$(BUILD_DIR)/$(1)/views \
		VIEW_DB=$$($(1)_RESULTS)/$(VIEW_SOURCE) LEVEL_SDC=$$($(1)_SDC) PLATFORM_DIR=$(ASAP7_DIR) \
		VIEW_TIMING_TCL=$$(HANDOFF_VIEW_TIMING) \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/scripts/views.tcl \
		> $(BUILD_DIR)/$(1)/views/$$$$corner.log 2>&1 || exit 1; \
	done
endef

afs_tile_DONT_TOUCH = *.u_cell
afs_top_DONT_TOUCH = *_gate*.u_cell
VIEW_SOURCE ?= 6_final.odb
VIEW_TARGET ?= finish

$(foreach config,$(wildcard flow/*/config.mk),$(eval $(call level_rules,$(notdir $(patsubst %/,%,$(dir $(config)))))))

# Timer settings for every timing view, the tile's and the top's hand-off views. The router times
# the inputs of a gate that carry one signal as switching together, which the sign-off timer does
# not; the views are written as sign-off reads them.
HANDOFF_VIEW_TIMING = $(CURDIR)/tools/view_timing.tcl

# Crosstalk estimate of both routed levels in mode func with laypnr's coupling model, from the
# sign-off command's parasitics: setup at SS and hold at FF (tools/crosstalk.tcl). A record, not a
# check: it fails only where it cannot run.
XT_OUT = $(BUILD_DIR)/crosstalk
XT_THREADS ?= 4
xt_libs = TILE_VIEWS=$(BUILD_DIR)/afs_tile/views $(call orfs,$(1)) print-$(2)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p'
xt_sdc_afs_tile = $(CURDIR)/constraints/afs_tile.sdc
xt_sdc_afs_top = $(CURDIR)/constraints/afs_top_func.sdc

.PHONY: crosstalk-estimate
crosstalk-estimate:
	mkdir -p $(XT_OUT)
	rm -f $(XT_OUT)/*.txt $(XT_OUT)/*.log $(XT_OUT)/*.failed
	for level in afs_tile afs_top; do for corner in SLOW FAST; do \
		case $$level in (afs_tile) sdc=$(xt_sdc_afs_tile) ;; (afs_top) sdc=$(xt_sdc_afs_top) ;; esac; \
		( XT_LIBS="$$($(call xt_libs,$${level},$${corner}))" \
		XT_DB=$(BUILD_DIR)/$$level/orfs/results/asap7/$$level/base/6_final.odb XT_SDC=$$sdc \
		XT_SPEF=$(abspath $(SIGNOFF_OUT))/$$level/parasitics/SS.spef XT_LABEL="$$level $$corner" \
		XT_OUT=$(XT_OUT)/$$level.$$corner TIMING_MODE=func \
		$(OPENROAD_EXE) -threads $(XT_THREADS) -exit $(CURDIR)/tools/crosstalk.tcl \
		> $(XT_OUT)/$$level.$$corner.log 2>&1 || touch $(XT_OUT)/$$level.$$corner.failed ) & \
	done; done; \
	wait; \
	status=0; \
	for level in afs_tile afs_top; do for corner in SLOW FAST; do \
		if [ -e $(XT_OUT)/$$level.$$corner.failed ] || [ ! -s $(XT_OUT)/$$level.$$corner.txt ]; then \
			status=1; echo "CROSSTALK FAIL: $$level at $$corner:"; tail -n 3 $(XT_OUT)/$$level.$$corner.log; \
		else cat $(XT_OUT)/$$level.$$corner.txt; fi; \
	done; done; \
	exit $$status
