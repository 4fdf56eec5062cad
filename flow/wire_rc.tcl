# ----------------------------------------------------------------------------
# wire_rc.tcl  Wire figures of the placement estimate
# ----------------------------------------------------------------------------

# Calibrated on the routed, extracted database of run r12 (plan, section 8).
# Signal nets: the platform's 0.173 fF/um matches the extraction within 2%,
# but its 32.3 ohm/um leaves out most of the via resistance (2.76 cuts a
# pin), so the resistance is set to the figure that fits the extracted setup
# slack of nets over 50 um. Clock nets: the trunk and branches run on M6 and
# M7 and the leaves on M2 and M3; the resistance is the one figure that puts
# clk_core's mean arrival at SS within 3 ps of the extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -resistance 4.24E-02 -capacitance 1.70E-01
set_wire_rc -clock  -resistance 5.0E-03  -capacitance 1.76E-01
