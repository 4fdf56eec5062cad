# ----------------------------------------------------------------------------
# route.mk  Routing and final-stage settings
# ----------------------------------------------------------------------------

# Repair after global routing is left to a scripted stage on the routed
# database, because at this size each repair pass takes most of an hour.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS     = 1

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# The clock nets above the leaves (trunk and branches, none of which drives a
# register) are routed on M6 and M7, which have about 0.6 times M5's
# resistance per um. On run r10, routed on M4 to M7, clk_core's insertion at
# SS was 368.8 ps against the 350 ps limit. The global router keeps leaf
# clock nets on the signal layers (seen on the platform's gcd design: leaf
# nets' guides on M1 to M3, the root net's up to M7).
export MIN_CLK_ROUTING_LAYER = M6

# The router reached the CLK pin of some ICGx8DC clock-gate copies through a
# V1 on the M1 hook at the pin's end, 18 to 21 nm from the pin's own V1 at
# the corner, under the 23 nm of rule V1.S.2, which the router does not hold
# (4 of 1,250 gates on run r12, one seen by sign-off). With via-in-pin on M1,
# an access via must keep its M1 enclosure inside the pin, which the hooks
# do not allow.
export VIA_IN_PIN_MIN_LAYER = M1
export VIA_IN_PIN_MAX_LAYER = M1

# Detailed routing stops at 40 passes, and antenna repair after it reroutes
# at most twice, so that the stage ends within the session.
export DETAILED_ROUTE_END_ITERATION = 40
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
