# ----------------------------------------------------------------------------
# eco.mk  The ECO stage's sessions, included by the Makefile
# ----------------------------------------------------------------------------

# The ECO runs in sessions: repair with the flow's own extraction, routing of
# what the repair changed (or, with Vt swaps alone, their application to the
# routed database), a second round after a routing step, and the figures
# after it (eco-figures, in the Makefile). Routing has no timing libraries
# loaded, so that it fits in memory beside other work.
ECO = ECO_SDC=constraints/fuxin_sd_func.sdc ECO_REPORTS=$(BUILD)/eco ECO_BASE=$(BUILD)/routed.odb \
      openroad -no_init -no_splash -threads 14 -exit flow/eco.tcl

define eco_step
	ECO_STEP=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(ECO) > $(BUILD)/eco/$(1).log 2>&1 || \
	    { tail -20 $(BUILD)/eco/$(1).log; exit 1; }
endef

# A routing step lays every signal net anew and moves slack both ways (run
# r19's first ECO: one SS setup endpoint from +5.0 to -17.6 ps). After one,
# a second round repairs the new routing by Vt swaps alone, which need no
# routing, from its own extraction, and applies them to the new routing.
ECO2 = ECO_SDC=constraints/fuxin_sd_func.sdc ECO_REPORTS=$(BUILD)/eco/round2 ECO_BASE=$(BUILD)/eco/routed.odb \
       ECO_ROUTING=0 openroad -no_init -no_splash -threads 14 -exit flow/eco.tcl

define eco_step2
	ECO_STEP=$(1) ECO_IN=$(2) ECO_OUT=$(3) $(ECO2) > $(BUILD)/eco/round2/$(1).log 2>&1 || \
	    { tail -20 $(BUILD)/eco/round2/$(1).log; exit 1; }
endef

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	$(call eco_step,repair,$(BUILD)/routed.odb,$(BUILD)/eco/repaired.odb)
	$(call eco_step,route,$(BUILD)/eco/repaired.odb,$(BUILD)/eco/routed.odb)
	if [ "$$(cat $(BUILD)/eco/changes.txt)" = routing ]; then \
	    mkdir -p $(BUILD)/eco/round2 && \
	    $(call eco_step2,repair,$(BUILD)/eco/routed.odb,) && \
	    $(call eco_step2,route,,$(BUILD)/eco/round2/routed.odb) && \
	    cp $(BUILD)/eco/round2/routed.odb $@; \
	else \
	    cp $(BUILD)/eco/routed.odb $@; \
	fi

