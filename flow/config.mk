# Markeb-TXF synthesis settings

export DESIGN_NAME = markeb_txf
export DESIGN_NICKNAME = markeb_txf
export PLATFORM = asap7

# Sources
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/markeb_txf_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# Map at the slow corner. The flow's own stages load both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells
# The first flavor named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# Build adders from plain gates and map with the ABC speed script. Placed timing met 941 ps
# this way, so ABC_AREA stays off.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Read SystemVerilog with slang
# Unpacked arrays stay registers, not memories that Yosys maps back to flops under other names,
# so that each register keeps its RTL name for the comparison with the RTL.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
