# cep_group flow settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = cep_group
export DESIGN_NICKNAME = cep_group
export PLATFORM = asap7

# Design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/group/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cep_group.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
# The first flavor named gives the flops and clock buffers, so they are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Keep every module, so that the matcher array's cells carry its instance name into the floorplan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 54
export DIE_SIDE = 110.97
export MACRO_MASTER = fakeram7_256x32
export MATCH_MODULE = cep_match_array
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The matcher array holds two thirds of the cells, most of them small gates with dense pins, and its fence is
# sized so that those gates fill it to 0.5. At 0.62 it held 600 pins in some 5 x 5 um tiles, and detailed routing
# did not converge there. The rule copies in the fence are flops with few pins, and with them the fence is sized
# for 0.56. Sized for 0.5 with the copies, it grew west, pushed the rule registers away from the configuration
# pins, and global route overflowed 2,912 times beside the bank row.
export PLACE_DENSITY = 0.62
export MATCH_DENSITY = 0.56

# Scan
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 600
