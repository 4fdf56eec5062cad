# ----------------------------------------------------------------------------
# cts.mk  Clock tree and post-tree repair settings
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0
