# ----------------------------------------------------------------------------
# cts.mk  Clock tree stage settings
# ----------------------------------------------------------------------------

# cts_pre.tcl builds both trees, from the leaf drivers to the pins. The tree
# builder is then pointed at the clk_cfg pin net, which has a single trunk
# buffer as its load by that time, so it skips the net and adds nothing.
export CTS_ARGS = -clk_nets clk_cfg

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Margins over the calibrated placement estimate (wire_rc.tcl), from the
# error of that estimate against the routed, extracted database of run r12.
# Hold: 8.0 ps at FF (0.1th percentile) between registers on one leaf
# driver, which are nearly all shift paths once the chains follow the
# leaves; other paths get their own targets before global routing. Setup:
# 38.0 ps at SS (first percentile of endpoints within 100 ps of failing).
# Capacitance: routed nets carried up to 1.43 times the estimate (99th
# percentile by length). The tail beyond these is left to the ECO stage.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 40
export CAP_MARGIN             = 30
export SLEW_MARGIN            = 25

# Routing settings, kept apart so that they do not change this stage's hash
include $(FLOW_DIR)/route.mk
