# ----------------------------------------------------------------------------
# rtl.mk  RTL source list for synthesis and stage stamps
# ----------------------------------------------------------------------------

RTL_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))

# The list is the design's own, in its order. Before design.json exists every
# file under rtl/ is read, which slang accepts in any order.
RTL_LIST := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(RTL_ROOT)/design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
RTL_LIST := $(if $(RTL_LIST),$(RTL_LIST),$(patsubst $(RTL_ROOT)/%,%,$(sort $(wildcard $(RTL_ROOT)/rtl/*.sv))))
