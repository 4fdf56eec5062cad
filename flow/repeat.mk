# ----------------------------------------------------------------------------
# repeat.mk  Repeatability of the routing stages
# ----------------------------------------------------------------------------

# make route-repeat REPEAT_STAGE=route REPEAT_NAME=a runs one stage again
# from the flow's own input of that stage, in a folder of its own, and
# writes a digest of its result: cells and connections for the clock tree
# stage (cts), guides for global routing (grt), wires for detailed routing
# (route), and the result's sha1 in sha1.txt. REPEAT_NORAND=1 runs the tool with address-space
# randomization off, and REPEAT_ARGS passes flow variables, such as
# DETAILED_ROUTE_END_ITERATION=1 for the router's first pass alone. Two
# digests are compared with scripts/wire_compare.tcl.
REPEAT_STAGE  ?= route
REPEAT_NAME   ?= a
REPEAT_NORAND ?= 0
REPEAT_ARGS   ?=
REPEAT_DIR     = build/repeat/$(REPEAT_STAGE)_$(REPEAT_NAME)
REPEAT_RESULTS = $(abspath $(REPEAT_DIR))/orfs/results/asap7/fuxin_sd/base
REPEAT_INPUT   = $(if $(filter cts,$(REPEAT_STAGE)),3_place,$(if $(filter grt,$(REPEAT_STAGE)),4_cts,5_1_grt))
REPEAT_OUTPUT  = $(if $(filter cts,$(REPEAT_STAGE)),4_1_cts,$(if $(filter grt,$(REPEAT_STAGE)),5_1_grt,5_2_route))
REPEAT_KIND    = $(if $(filter cts,$(REPEAT_STAGE)),cells,$(if $(filter grt,$(REPEAT_STAGE)),guides,wires))
REPEAT_THREADS = 14

.PHONY: route-repeat
route-repeat:
	rm -rf $(REPEAT_DIR)
	mkdir -p $(REPEAT_RESULTS)
	cp $(RESULTS)/$(REPEAT_INPUT).odb $(RESULTS)/$(REPEAT_INPUT).sdc $(REPEAT_RESULTS)/
	printf '#!/bin/sh\nexec %s openroad "$$@"\n' "$(if $(filter 1,$(REPEAT_NORAND)),setarch $$(uname -m) -R)" > $(REPEAT_DIR)/openroad
	chmod +x $(REPEAT_DIR)/openroad
	/usr/bin/time -f "%e s %M kB" -o $(REPEAT_DIR)/usage.txt \
	    $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	    WORK_HOME=$(abspath $(REPEAT_DIR))/orfs DONT_USE_CELLS='$(DONT_USE)' OPENROAD_EXE=$(abspath $(REPEAT_DIR))/openroad \
	    NUM_CORES=$(REPEAT_THREADS) $(REPEAT_ARGS) do-$(REPEAT_OUTPUT) > $(REPEAT_DIR)/flow.log 2>&1
	DIGEST_DB=$(REPEAT_RESULTS)/$(REPEAT_OUTPUT).odb DIGEST_OUT=$(REPEAT_DIR)/digest.txt \
	    DIGEST_KIND=$(REPEAT_KIND) $(DIGEST) | tee $(REPEAT_DIR)/digest.log
	sha1sum $(REPEAT_RESULTS)/$(REPEAT_OUTPUT).odb | tee $(REPEAT_DIR)/sha1.txt
