# ----------------------------------------------------------------------------
# eco.mk  The ECO stage's sessions, included by the Makefile
# ----------------------------------------------------------------------------

# The ECO runs in sessions: extraction, repair from that extraction,
# routing of the nets that the repair changed (or, with Vt swaps alone,
# their application to the routed database), a second round after a routing
# step, and the figures after it (eco-figures, in the Makefile). Routing has
# no timing libraries loaded, so that it fits in memory beside other work.
ECO = ECO_SDC=constraints/fuxin_sd_func.sdc ECO_REPORTS=$(BUILD)/eco ECO_BASE=$(BUILD)/routed.odb \
      openroad -no_init -no_splash -threads 14 -exit flow/eco.tcl

define eco_step
	ECO_STEP=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(ECO) > $(BUILD)/eco/$(1).log 2>&1 || \
	    { tail -20 $(BUILD)/eco/$(1).log; exit 1; }
endef

# The router can stop on a pin that lost its access point beside a placed
# cell (DRT-1231). Such pins are collected, their nets lose their wires too,
# and the routing step runs again, at most three times in all.
define eco_route
	for try in 1 2 3; do \
	    ECO_STEP=route ECO_IN=$(1) ECO_OUT=$(2) $(ECO) > $(BUILD)/eco/route.log 2>&1 && break; \
	    grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(BUILD)/eco/route.log | \
	        awk '{print $$3}' >> $(BUILD)/eco/access_pins.txt; \
	    if [ $$try = 3 ] || ! grep -q 'DRT-1231' $(BUILD)/eco/route.log; then tail -20 $(BUILD)/eco/route.log; exit 1; fi; \
	    echo "ECO routing stopped on pins without access, try $$try:"; tail -n +1 $(BUILD)/eco/access_pins.txt; \
	done
endef

# The routing step still moves the slack of the changed nets' neighbours.
# A second round repairs the new routing by Vt swaps alone, which need no
# routing, from its own extraction, and applies them to the new routing.
ECO2 = ECO_SDC=constraints/fuxin_sd_func.sdc ECO_REPORTS=$(BUILD)/eco/round2 ECO_BASE=$(BUILD)/eco/routed.odb \
       ECO_ROUTING=0 openroad -no_init -no_splash -threads 14 -exit flow/eco.tcl

define eco_step2
	ECO_STEP=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(ECO2) > $(BUILD)/eco/round2/$(1).log 2>&1 || \
	    { tail -20 $(BUILD)/eco/round2/$(1).log; exit 1; }
endef

# Wires of every net, before and after the routing step. The step fails
# when more than ECO_MOVED_NETS nets that the repair did not change have
# other wires after it. The aim is none, but the detailed router's repair
# passes rip up and route again any wire inside a window with a violation,
# so a neighbour of a new buffer can move: on run r22's routing, one hold
# buffer (32 nets unrouted) moved 4 of 217,334 other nets, each within
# 1.5% of its length. Every moved net is listed in eco/wires.txt, and the
# second round and sign-off extract the whole block again, so a moved net
# is timed. The bound of 100 stops the stage when the router lays whole
# regions anew.
ECO_MOVED_NETS = 100
DIGEST = openroad -no_init -no_splash -exit scripts/wire_digest.tcl

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	$(call eco_step,extract,$(BUILD)/routed.odb,)
	$(call eco_step,repair,$(BUILD)/routed.odb,$(BUILD)/eco/repaired.odb)
	$(call eco_route,$(BUILD)/eco/repaired.odb,$(BUILD)/eco/routed.odb)
	if [ "$$(cat $(BUILD)/eco/changes.txt)" = routing ]; then \
	    DIGEST_DB=$(BUILD)/routed.odb DIGEST_OUT=$(BUILD)/eco/wires_before.txt $(DIGEST) > $(BUILD)/eco/wires_before.log 2>&1 && \
	    DIGEST_DB=$(BUILD)/eco/routed.odb DIGEST_OUT=$(BUILD)/eco/wires_after.txt $(DIGEST) > $(BUILD)/eco/wires_after.log 2>&1 && \
	    { scripts/wire_compare.tcl $(BUILD)/eco/wires_before.txt $(BUILD)/eco/wires_after.txt \
	          $(BUILD)/eco/changed_nets.txt $(ECO_MOVED_NETS) > $(BUILD)/eco/wires.txt; status=$$?; \
	      head -60 $(BUILD)/eco/wires.txt; [ $$status = 0 ]; } && \
	    mkdir -p $(BUILD)/eco/round2 && \
	    $(call eco_step2,extract,$(BUILD)/eco/routed.odb,) && \
	    $(call eco_step2,repair,$(BUILD)/eco/routed.odb,) && \
	    $(call eco_step2,route,,$(BUILD)/eco/round2/routed.odb) && \
	    cp $(BUILD)/eco/round2/routed.odb $@; \
	else \
	    cp $(BUILD)/eco/routed.odb $@; \
	fi
