# ----------------------------------------------------------------------------
# views.mk  Hand-off views and the abutted pair check
# ----------------------------------------------------------------------------

BUILD            ?= build/flow
export FLOW_HOME ?= /opt/orfs/flow

VIEWS_DB         ?= $(BUILD)/final.odb
VIEWS_GDS        ?= $(BUILD)/final.gds
VIEWS_DIR        ?= build/views
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS    := ss tt ff
VIEWS_TOOL       := openroad -no_init -no_splash -threads 3 -exit
PAIR_DIR         ?= $(VIEWS_DIR)/pair

VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/fuxin_sd_$(corner)_early.lib $(VIEWS_DIR)/fuxin_sd_$(corner)_late.lib)
VIEWS_SDC    = $(addprefix $(VIEWS_DIR)/constraints/fuxin_sd_,func_mode.sdc func.sdc shift.sdc common.sdc)
VIEWS_OTHER  = $(VIEWS_DIR)/fuxin_sd.lef $(VIEWS_DIR)/fuxin_sd.v $(VIEWS_SDC) $(VIEWS_DIR)/pin_order.cfg

.PHONY: views views-timing abutted-pair abutted-pair-fault

views: views-timing $(VIEWS_DIR)/fuxin_sd.gds

# Everything but the GDS, for a database that is not routed yet.
views-timing: $(VIEWS_TIMING) $(VIEWS_OTHER)

# ============================================================================
# Views
# ============================================================================

# The flow writes the final database together with the final GDS.
$(BUILD)/final.odb: $(BUILD)/final.gds ;

$(VIEWS_DIR)/logs:
	mkdir -p $@

$(VIEWS_DIR)/fuxin_sd.gds: $(VIEWS_GDS) | $(VIEWS_DIR)/logs
	cp $< $@

$(VIEWS_DIR)/fuxin_sd.lef $(VIEWS_DIR)/fuxin_sd.v &: $(VIEWS_DB) scripts/write_views.tcl | $(VIEWS_DIR)/logs
	VIEWS_DB=$< VIEWS_OUT=$(VIEWS_DIR) VIEWS_STEP=abstract \
	    /usr/bin/time -f "abstract %e s %M kB" -o $(VIEWS_DIR)/logs/abstract.usage \
	    $(VIEWS_TOOL) scripts/write_views.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

# Each corner is written in a session of its own, with only its libraries.
$(VIEWS_DIR)/fuxin_sd_%_early.lib $(VIEWS_DIR)/fuxin_sd_%_late.lib: $(VIEWS_DB) scripts/write_views.tcl \
        constraints/fuxin_sd_views.sdc constraints/fuxin_sd_func.sdc constraints/fuxin_sd_common.sdc | $(VIEWS_DIR)/logs
	VIEWS_DB=$< VIEWS_OUT=$(VIEWS_DIR) VIEWS_STEP=$* VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	    /usr/bin/time -f "$* %e s %M kB" -o $(VIEWS_DIR)/logs/$*.usage \
	    $(VIEWS_TOOL) scripts/write_views.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/logs/$*.log; exit 1; }

# The SDC files source each other by their paths from the project root, so
# they keep those paths inside the views folder. Each copy starts with a
# line that names its source.
$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	{ echo "# Hand-off copy of $<, written by scripts/views.mk"; cat $<; } > $@

$(VIEWS_DIR)/pin_order.cfg: flow/pin_order.cfg | $(VIEWS_DIR)/logs
	{ echo "# Hand-off copy of $<, written by scripts/views.mk"; cat $<; } > $@

# ============================================================================
# Committed views
# ============================================================================

# The text views of a release run are committed in views/, and sign-off's
# rebuilt check compares each with the one just built. make commit-views
# VIEWS_RUN='r22, commit 1234567' copies them and names the run in the
# Liberty headers, which that check reads as comments.
COMMITTED_VIEWS := views
VIEWS_RUN       ?=

.PHONY: commit-views
commit-views: views-timing
	@if [ -z "$(VIEWS_RUN)" ]; then echo "commit-views: set VIEWS_RUN to the run and its commit"; exit 1; fi
	rm -rf $(COMMITTED_VIEWS)/constraints
	mkdir -p $(COMMITTED_VIEWS)/constraints
	cp $(VIEWS_DIR)/fuxin_sd.lef $(VIEWS_DIR)/pin_order.cfg $(COMMITTED_VIEWS)/
	cp $(VIEWS_SDC) $(COMMITTED_VIEWS)/constraints/
	for lib in $(VIEWS_TIMING); do \
	    sed '2s|^\(.*\) \*/$$|\1\n   Committed from run $(VIEWS_RUN) */|' $$lib > $(COMMITTED_VIEWS)/$$(basename $$lib) || exit 1; \
	done

# ============================================================================
# Abutted pair
# ============================================================================

abutted-pair: $(VIEWS_TIMING) $(VIEWS_DIR)/fuxin_sd.v
	scripts/abutted_pair.sh $(VIEWS_DIR) $(PAIR_DIR) $(VIEWS_CORNERS)

# The fault adds 10 ps to the SS clock-to-output arcs of bus_out_data[37] in
# both models, so that the link bit must fail setup and hold. The flat timing
# does not depend on the Liberty, so that of the last pair run is reused.
PAIR_FAULT := $(PAIR_DIR)/fault

abutted-pair-fault: $(PAIR_DIR)/ss/flat.txt
	mkdir -p $(PAIR_FAULT)/ss
	for form in early late; do \
	    scripts/abutted_pair.sh --shift $(VIEWS_DIR)/fuxin_sd_ss_$$form.lib $(PAIR_FAULT)/fuxin_sd_ss_$$form.lib 'bus_out_data[37]' 10 || exit 1; \
	done
	cp $< $(PAIR_FAULT)/ss/flat.txt
	PAIR_STEP=model PAIR_CORNER=ss PAIR_VIEWS=$(VIEWS_DIR) PAIR_OUT=$(PAIR_FAULT) \
	    PAIR_EARLY=$(PAIR_FAULT)/fuxin_sd_ss_early.lib PAIR_LATE=$(PAIR_FAULT)/fuxin_sd_ss_late.lib \
	    sta -no_init -no_splash -threads 3 -exit scripts/abutted_pair.tcl > $(PAIR_FAULT)/ss/model.log 2>&1
	@if PAIR_STEP=compare PAIR_CORNERS=ss PAIR_VIEWS=$(VIEWS_DIR) PAIR_OUT=$(PAIR_FAULT) \
	        sta -no_init -no_splash -exit scripts/abutted_pair.tcl > $(PAIR_FAULT)/compare.txt 2>&1; then \
	    cat $(PAIR_FAULT)/compare.txt; echo "$@: the check passed a shifted arc"; exit 1; fi; \
	cat $(PAIR_FAULT)/compare.txt; \
	if grep -Eq '^ss +setup +bus_data\[37\] .*FAIL' $(PAIR_FAULT)/compare.txt && \
	   grep -Eq '^ss +hold +bus_data\[37\] .*FAIL' $(PAIR_FAULT)/compare.txt; then \
	    echo "$@: the check failed setup and hold on the shifted arc, as it must"; \
	else echo "$@: the check failed, but not on both checks of the shifted arc"; exit 1; fi
