# ----------------------------------------------------------------------------
# Makefile  Flow stages, checks and CI for fuxin_sd
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
BUILD      := build/flow
WORK       := $(abspath $(BUILD)/orfs)
RESULTS    := $(WORK)/results/asap7/fuxin_sd/base
REPORTS    := $(WORK)/reports/asap7/fuxin_sd/base
STAMPS     := $(BUILD)/stamps

# DFFHQx4 has no scan twin, so it is barred on the command line, where the
# platform's own list cannot overwrite it.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
# The flow's own targets are named in order on one command line, and its
# do- targets do not depend on each other, so they run one at a time (-j 1)
# even under a parallel make (CI runs its two groups with -j 2).
ORFS        = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK) \
              DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
OPENROAD    = openroad -no_init -no_splash -exit

# The stages after synthesis run one at a time and have the machine to
# themselves, so they take 14 threads; the count is pinned, since a run
# repeats exactly only at a fixed count.
STAGE       = NUM_CORES=14

include flow/rtl.mk
RTL_FILES  ?= $(RTL_LIST)
SDC_FILES   = constraints/fuxin_sd_func.sdc constraints/fuxin_sd_common.sdc
MODE_SDC    = constraints/fuxin_sd_func.sdc constraints/fuxin_sd_shift.sdc

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@(sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |'; echo "dont_use $(DONT_USE)$(if $(FLOW_ARGS), flow $(FLOW_ARGS))") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: $(RTL_FILES) flow/config.mk flow/synth_names.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.sha: $(BUILD)/synth.v flow/config.mk $(SDC_FILES) flow/outline.tcl flow/floorplan.tcl \
                         flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl flow/pin_order.cfg FORCE
	$(stamp)
$(STAMPS)/gplace.sha: $(BUILD)/floorplan.odb flow/scan_stitch.tcl flow/channel_flops.tcl FORCE
	$(stamp)
$(STAMPS)/place.sha: $(BUILD)/gplaced.odb flow/channel_flops.tcl flow/channel_legal.tcl FORCE
	$(stamp)
$(STAMPS)/cts.sha: $(BUILD)/placed.odb flow/cts.mk $(wildcard flow/cts_*.tcl) flow/wire_rc.tcl \
                   flow/scan_restitch.tcl flow/scan_enable_tree.tcl FORCE
	$(stamp)
$(STAMPS)/grt.sha: $(BUILD)/cts.odb flow/route.mk flow/grt_pre.tcl flow/wire_rc.tcl FORCE
	$(stamp)
$(STAMPS)/route.sha: $(BUILD)/grt.odb flow/route.mk FORCE
	$(stamp)
$(STAMPS)/eco.sha: $(BUILD)/routed.odb flow/eco.mk flow/eco.tcl scripts/wire_digest.tcl scripts/wire_compare.tcl $(SDC_FILES) FORCE
	$(stamp)
$(STAMPS)/final.sha: $(BUILD)/eco.odb FORCE
	$(stamp)

# ============================================================================
# Flow stages
# ============================================================================

.DEFAULT_GOAL := all
.PHONY: all synth floorplan gplace place cts grt route eco final
all: synth place

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
gplace:    $(BUILD)/gplaced.odb
place:     $(BUILD)/placed.odb
cts:       $(BUILD)/cts.odb
grt:       $(BUILD)/grt.odb
route:     $(BUILD)/routed.odb
eco:       $(BUILD)/eco.odb
final:     $(BUILD)/final.gds

# Synthesis maps to LVT and RVT only. SLVT is left to timing repair, which
# keeps it under its share of the cells.
$(BUILD)/synth.v: DONT_USE += *_ASAP7_75t_SL
$(BUILD)/synth.v: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@
	cp $(RESULTS)/1_synth.odb $(BUILD)/synth.odb

# The flow reads its own copy of the SDC from synthesis, which is refreshed
# here, so that a constraint change needs no new synthesis.
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	cp constraints/fuxin_sd_func.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) $(STAGE) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD)/gplaced.odb: $(STAMPS)/gplace.sha
	$(ORFS) $(STAGE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

# The flow's optional setup repair after detailed placement closes the last
# placed paths (weak scan flops on long nets) by sizing and Vt swaps.
$(BUILD)/placed.odb: $(STAMPS)/place.sha
	$(ORFS) $(STAGE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_place.odb $@

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(ORFS) $(STAGE) do-cts
	cp $(RESULTS)/4_cts.odb $@

$(BUILD)/grt.odb: $(STAMPS)/grt.sha
	$(ORFS) $(STAGE) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

$(BUILD)/routed.odb: $(STAMPS)/route.sha
	$(ORFS) $(STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

include flow/eco.mk
include flow/repeat.mk

# The figures after the ECO come from an extraction of its own, which can
# run beside the final stage.
.PHONY: eco-figures
eco-figures: $(BUILD)/eco/figures.done
$(BUILD)/eco/figures.done: $(BUILD)/eco.odb
	$(call eco_step,check,$(BUILD)/eco.odb,)
	cat $(BUILD)/eco/figures.txt
	touch $@

# The GDS is streamed by its own step: the flow's finish target follows the
# dates of every earlier result and can start the flow again from the
# floorplan.
$(BUILD)/final.gds: $(STAMPS)/final.sha
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	$(ORFS) $(STAGE) do-finish
	$(ORFS) $(STAGE) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $@

# ============================================================================
# Own checks
# ============================================================================

.PHONY: check-flow check-floorplan check-floorplan-fault
CHECK_DB ?= $(BUILD)/gplaced.odb

check-flow: $(BUILD)/gplaced.odb
	CHECK_DB=$< CHECK_SDC="$(MODE_SDC)" $(OPENROAD) scripts/check_flow.tcl

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_SYNTH=$(BUILD)/synth.odb $(OPENROAD) scripts/check_floorplan.tcl

# The fault moves one east bus pin by a track, and the check must fail on it.
check-floorplan-fault: $(CHECK_DB)
	FAULT_IN=$(CHECK_DB) FAULT_OUT=$(BUILD)/fault.odb $(OPENROAD) tests/faults/shift_east_pin.tcl
	@if CHECK_DB=$(BUILD)/fault.odb CHECK_SYNTH=$(BUILD)/synth.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a shifted east pin"; exit 1; \
	else echo "check_floorplan failed on the shifted east pin, as it must"; fi

.PHONY: report-placed
report-placed: $(BUILD)/placed.odb
	REPORT_DB=$< $(OPENROAD) scripts/report_placed.tcl

.PHONY: picture
picture: $(CHECK_DB)
	PICTURE_DB=$(CHECK_DB) PICTURE_PNG=$(basename $(CHECK_DB)).png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_picture.tcl

include scripts/checks.mk
include scripts/views.mk

# ============================================================================
# CI
# ============================================================================

.PHONY: ci ci-flow ci-bench ci-early ci-bench-group ci-flow-group
ci-flow: $(BUILD)/gplaced.odb check-flow

ci-bench:
	signoff run signoff/fuxin_sd.toml --only lock,design,bench,coverage,mutants --out build/ci/bench

ci-early: ci-flow
	signoff run signoff/fuxin_sd.toml --early $(BUILD)/gplaced.odb --out build/ci/early

# The bench group and the flow through global placement share nothing, so
# they run side by side, each in its own order.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-bench-group ci-flow-group

ci-bench-group:
	$(MAKE) --no-print-directory ci-bench unit-cfg-regs unit-cfg-regs-fault unit-matrix unit-matrix-fault

ci-flow-group:
	$(MAKE) --no-print-directory ci-early check-floorplan

# ============================================================================
# Later stages
# ============================================================================

.PHONY: signoff clean

# Sign-off reads only the netlists and the final database, so the views,
# the ECO figures and the own checks run beside it. The own checks run even
# when the sign-off fails, so that every miss is known, and the target fails
# if either does.
FINAL_CHECKS = CHECK_DB=$(BUILD)/final.odb VT_DB=$(BUILD)/final.odb PINS_DB=$(BUILD)/final.odb CLOCKS_DB=$(BUILD)/final.odb \
               CLOCKS_SPEF=build/views/fuxin_sd_ss.spef SCAN_DB=$(BUILD)/final.odb RESET_NETLIST=$(BUILD)/synth.v

# SIGNOFF_FLAGS takes --record for a run whose figures become runs/signoff.csv.
SIGNOFF_FLAGS ?= -j 12

# The text views come first, since sign-off's rebuilt check compares them
# with the committed ones.
signoff: final
	$(MAKE) --no-print-directory -j 4 views-timing
	status=0; \
	signoff run signoff/fuxin_sd.toml $(SIGNOFF_FLAGS) --out build/signoff/fuxin_sd & signoff=$$!; \
	$(MAKE) --no-print-directory -k views eco-figures own-checks abutted-pair $(FINAL_CHECKS) || status=1; \
	wait $$signoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
