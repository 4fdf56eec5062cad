# ----------------------------------------------------------------------------
# checks.mk  Own checks and their fault demonstrations
# ----------------------------------------------------------------------------

BUILD         ?= build/flow
CHECKS        := build/checks
CHECK_TOOL    := openroad -no_init -no_splash -threads 4 -exit
ASAP7_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Databases under test. For sign-off, give the final database and its SPEF.
VT_DB         ?= $(BUILD)/placed.odb
PINS_DB       ?= $(BUILD)/placed.odb
PINS_LEF      ?=
CLOCKS_DB     ?= $(BUILD)/cts.odb
CLOCKS_SPEF   ?=
SCAN_DB       ?= $(BUILD)/placed.odb
RESET_NETLIST ?= $(BUILD)/synth.v

.PHONY: own-checks own-faults
.PHONY: check-vt check-pins check-clocks reset-xcheck reset-xcheck-netlist scan-shift unit-cfg-regs unit-matrix
.PHONY: check-vt-fault check-pins-fault check-clocks-fault reset-xcheck-fault reset-xcheck-gate-fault scan-shift-fault
.PHONY: unit-cfg-regs-fault unit-matrix-fault

own-checks: check-floorplan check-vt check-pins check-clocks reset-xcheck reset-xcheck-netlist scan-shift unit-cfg-regs \
            unit-matrix
own-faults: check-floorplan-fault check-vt-fault check-pins-fault check-clocks-fault reset-xcheck-fault reset-xcheck-gate-fault \
            scan-shift-fault unit-cfg-regs-fault unit-matrix-fault

$(CHECKS):
	mkdir -p $@

# A fault target runs a check on a faulty input and succeeds only when the
# check fails at the expected item. Arguments: command, item pattern, log.
define expect_failure
	@if $(1) > $(3) 2>&1; then cat $(3); echo "$@: the check passed a faulty input"; exit 1; fi; \
	cat $(3); \
	if grep -Eq '$(2)' $(3); then echo "$@: the check failed on the fault, as it must"; \
	else echo "$@: the check failed, but not at the faulty item"; exit 1; fi
endef

# ============================================================================
# Cell models
# ============================================================================

# The kit ships RVT models only, so the LVT and SLVT names are made from them.
# Sequential outputs get 10 ps, so that a flop behind a clock gate never
# samples a value that changed at the same clock edge.
$(CHECKS)/asap7_cells.v: | $(CHECKS)
	set -e; for vt in R L SL; do \
	    for file in $(ASAP7_MODELS)/asap7sc7p5t_*.v $(ASAP7_MODELS)/empty.v; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(Q\|QN\), /\1buf #(0.01) (\2, /' $$file; \
	    done; \
	done > $@.new
	mv $@.new $@

# ============================================================================
# Vt share
# ============================================================================

check-vt: $(VT_DB)
	CHECK_DB=$< $(CHECK_TOOL) scripts/check_vt.tcl

check-vt-fault: $(VT_DB) | $(CHECKS)
	FAULT_IN=$< FAULT_OUT=$(CHECKS)/fault_vt.odb $(CHECK_TOOL) tests/faults/slvt_swap.tcl
	$(call expect_failure,CHECK_DB=$(CHECKS)/fault_vt.odb $(CHECK_TOOL) scripts/check_vt.tcl,^slvt share +FAIL,$(CHECKS)/fault_vt.log)

# ============================================================================
# Bus pins
# ============================================================================

check-pins: $(PINS_DB)
	CHECK_DB=$< CHECK_LEF=$(PINS_LEF) $(CHECK_TOOL) scripts/check_pins.tcl

check-pins-fault: $(PINS_DB) | $(CHECKS)
	FAULT_IN=$< FAULT_OUT=$(CHECKS)/fault_pins.odb $(CHECK_TOOL) tests/faults/grow_east_pin.tcl
	$(call expect_failure,CHECK_DB=$(CHECKS)/fault_pins.odb $(CHECK_TOOL) scripts/check_pins.tcl,^database bus_in_tag\[3\] +FAIL sizes,$(CHECKS)/fault_pins.log)

# ============================================================================
# Clock tree
# ============================================================================

check-clocks: $(CLOCKS_DB)
	CHECK_DB=$< CHECK_SPEF=$(CLOCKS_SPEF) $(CHECK_TOOL) scripts/check_clocks.tcl

check-clocks-fault: $(CLOCKS_DB) | $(CHECKS)
	FAULT_IN=$< FAULT_OUT=$(CHECKS)/fault_clocks.odb $(CHECK_TOOL) tests/faults/delay_cfg_sink.tcl
	$(call expect_failure,CHECK_DB=$(CHECKS)/fault_clocks.odb $(CHECK_TOOL) scripts/check_clocks.tcl,^clk_cfg skew +FAIL,$(CHECKS)/fault_clocks.log)

# ============================================================================
# Reset run
# ============================================================================

reset-xcheck: $(CHECKS)/asap7_cells.v
	scripts/reset_xcheck.sh $(CHECKS)/reset_rtl $< rtl $(RTL_LIST)

reset-xcheck-netlist: $(CHECKS)/asap7_cells.v $(RESET_NETLIST)
	scripts/reset_xcheck.sh $(CHECKS)/reset_netlist $< netlist $(RESET_NETLIST)

# Each fault is a patched copy of the RTL. In the first the write response
# valid has no reset, in the second the BUNDLES counter's clock gate is not
# opened by the reset. Arguments: patch, item pattern, name.
define reset_fault
	rm -rf $(CHECKS)/$(3)
	mkdir -p $(CHECKS)/$(3)/rtl
	cp $(RTL_LIST) $(CHECKS)/$(3)/rtl/
	patch -s -d $(CHECKS)/$(3) -p1 < $(1)
	$(call expect_failure,scripts/reset_xcheck.sh $(CHECKS)/$(3)/run $< rtl $(addprefix $(CHECKS)/$(3)/,$(RTL_LIST)),$(2),$(CHECKS)/$(3).log)
endef

reset-xcheck-fault: $(CHECKS)/asap7_cells.v
	$(call reset_fault,tests/faults/bvalid_no_reset.patch,^power-up +cfg_bvalid +FAIL,fault_bvalid)

reset-xcheck-gate-fault: $(CHECKS)/asap7_cells.v
	$(call reset_fault,tests/faults/bundles_gate_no_reset.patch,^power-up +register reads +FAIL 10 reads. 0x018,fault_gate)

# ============================================================================
# Scan shift
# ============================================================================

scan-shift: $(CHECKS)/asap7_cells.v $(SCAN_DB)
	scripts/scan_shift.sh $(CHECKS)/scan $< $(SCAN_DB)

scan-shift-fault: $(CHECKS)/asap7_cells.v $(SCAN_DB)
	FAULT_IN=$(SCAN_DB) FAULT_OUT=$(CHECKS)/fault_scan.odb $(CHECK_TOOL) tests/faults/scan_enable_low.tcl
	$(call expect_failure,scripts/scan_shift.sh $(CHECKS)/scan_fault $< $(CHECKS)/fault_scan.odb,^chain  7  FAIL,$(CHECKS)/fault_scan.log)

# ============================================================================
# Register-file unit run
# ============================================================================

unit-cfg-regs:
	scripts/unit_cfg_regs.sh $(CHECKS)/unit_cfg_regs

# The fault holds the STATUS clear for as long as its mask is set.
unit-cfg-regs-fault: | $(CHECKS)
	rm -rf $(CHECKS)/fault_status
	mkdir -p $(CHECKS)/fault_status/rtl
	cp rtl/clock_gate.sv rtl/cfg_regs.sv $(CHECKS)/fault_status/rtl/
	patch -s -d $(CHECKS)/fault_status -p1 < tests/faults/status_clear_level.patch
	$(call expect_failure,RTL_DIR=$(CHECKS)/fault_status/rtl scripts/unit_cfg_regs.sh $(CHECKS)/fault_status/run,^FAIL w1c,$(CHECKS)/fault_status.log)

# ============================================================================
# ECO wire comparison
# ============================================================================

# The fault gives one net that the ECO did not change other wires in the
# second digest, and the comparison must fail on it. The same pair with
# that net listed as changed must pass.
.PHONY: wire-compare-fault
own-faults: wire-compare-fault
wire-compare-fault: | $(CHECKS)
	rm -rf $(CHECKS)/wire_fault
	mkdir -p $(CHECKS)/wire_fault
	printf '%s\n' 'net_a routed 1200 4 aaaa' 'net_b routed 800 2 bbbb' 'net_c routed 640 3 cccc' > $(CHECKS)/wire_fault/before.txt
	printf '%s\n' 'net_a routed 1200 4 aaaa' 'net_b routed 860 3 dddd' 'net_c routed 640 3 cccc' > $(CHECKS)/wire_fault/after.txt
	printf '%s\n' net_b > $(CHECKS)/wire_fault/changed.txt
	: > $(CHECKS)/wire_fault/none.txt
	scripts/wire_compare.tcl $(CHECKS)/wire_fault/before.txt $(CHECKS)/wire_fault/after.txt $(CHECKS)/wire_fault/changed.txt
	$(call expect_failure,scripts/wire_compare.tcl $(CHECKS)/wire_fault/before.txt $(CHECKS)/wire_fault/after.txt $(CHECKS)/wire_fault/none.txt,^  net_b length 800 -> 860,$(CHECKS)/wire_fault/fault.log)

# ============================================================================
# Matrix path unit run
# ============================================================================

MATRIX_RTL := rtl/clock_gate.sv rtl/sram_256x128.sv rtl/bus_tap.sv rtl/cov_accum.sv rtl/rsqrt_unit.sv \
              rtl/matrix_engine.sv rtl/matrix_unit.sv rtl/matrix_store.sv

unit-matrix: | $(CHECKS)
	scripts/unit_matrix.sh $(CHECKS)/unit_matrix

# The fault lets the matrix unit take a bundle only while both engines are
# idle, so its interval is a whole engine pass and not half of one.
unit-matrix-fault: | $(CHECKS)
	rm -rf $(CHECKS)/unit_matrix_fault
	mkdir -p $(CHECKS)/unit_matrix_fault/rtl
	cp $(MATRIX_RTL) $(CHECKS)/unit_matrix_fault/rtl/
	patch -s -d $(CHECKS)/unit_matrix_fault -p1 < tests/faults/matrix_serial_engines.patch
	$(call expect_failure,RTL_DIR=$(CHECKS)/unit_matrix_fault/rtl scripts/unit_matrix.sh $(CHECKS)/unit_matrix_fault/run,^FAIL interval handoff two-layer,$(CHECKS)/unit_matrix_fault.log)
