# ----------------------------------------------------------------------------
# route.mk  Routing and final-stage settings
# ----------------------------------------------------------------------------

# Repair after global routing is left to a scripted stage on the routed
# database, because at this size each repair pass takes most of an hour.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS     = 1

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Detailed routing stops at 40 passes, and antenna repair after it reroutes
# at most twice, so that the stage ends within the session.
export DETAILED_ROUTE_END_ITERATION = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
