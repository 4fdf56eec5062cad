# ----------------------------------------------------------------------------
# config.mk  ORFS settings for the fuxin_sd macro on ASAP7
# ----------------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = fuxin_sd
export DESIGN_NICKNAME = fuxin_sd
export PLATFORM        = asap7

# ============================================================================
# Sources
# ============================================================================

include $(FLOW_DIR)/rtl.mk
export VERILOG_FILES ?= $(addprefix $(ROOT_DIR)/,$(RTL_LIST))
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE  = $(ROOT_DIR)/constraints/fuxin_sd_func.sdc
export FUXIN_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

SRAM_LEF_DIR = $(PLATFORM_DIR)/lef
SRAM_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS = $(SRAM_LEF_DIR)/fakeram_256x128.lef $(SRAM_LEF_DIR)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/fakeram_256x128.lib $(SRAM_LIB_DIR)/fakeram_256x64.lib

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT comes first, so it gives the flops and clock buffers. RVT is loaded
# for the ICGx1_ASAP7_75t_R gates that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# The stock adder map gives slow multipliers on ASAP7. Without it, and with
# ABC run only once after mapping, the multiply stages close at 1 GHz.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth_names.tcl

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pins.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ============================================================================
# Placement
# ============================================================================

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/channel_legal.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/channel_legal.tcl
export PLACE_DENSITY         = 0.62

# ============================================================================
# Clock tree and repair
# ============================================================================

# Kept in a file of its own, so that a clock-tree change does not alter the
# hash of this file and start a new synthesis.
include $(FLOW_DIR)/cts.mk

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED           = 7

# ============================================================================
# Machine
# ============================================================================

export NUM_CORES = 8
