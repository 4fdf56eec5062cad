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
export HOLD_SLACK_MARGIN      = 20
# Setup is repaired to 20 ps over the placement estimate: on run r10 the
# routed, extracted slack at SS came out 44 ps under the 0 ps reached here.
export SETUP_SLACK_MARGIN     = 20

# Routing settings, kept apart so that they do not change this stage's hash
include $(FLOW_DIR)/route.mk
