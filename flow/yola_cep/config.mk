# yola_cep flow settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = yola_cep
export DESIGN_NICKNAME = yola_cep
export PLATFORM = asap7

# Design
# The partitions are black boxes here. Later stages read their abstract and timing views from GROUP_VIEWS.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/group/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = cep_group
export SDC_FILE = $(PROJECT_ROOT)/constraints/yola_cep.sdc
export GROUP_VIEWS ?= $(PROJECT_ROOT)/build/yola_cep/group
export GROUP_LEF = $(GROUP_VIEWS)/cep_group.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# The partition's state banks are named too, because the front end elaborates the black box's body.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Keep every module, so that the front end's cells carry their unit's instance name into the floorplan.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(GROUP_VIEWS)/cep_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(GROUP_VIEWS)/cep_group_fast.lib

# Floorplan
export GROUP_MASTER = cep_group
export TABLE_MASTER = fakeram_256x128
export QUEUE_MASTER = fakeram_256x64
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GROUP_INPUT_BUFFER = BUFx4_ASAP7_75t_R

# Scan
# Chains 32 to 37 take the clk flops and chain 38 the pclk flops; 0 to 31 run through the partitions.
export SCAN_DOMAINS = clk 32 6 pclk 38 1
export SCAN_CHAIN_LIMIT = 600
export SCAN_LAST_EXCLUDE = *_sync/stage1*
