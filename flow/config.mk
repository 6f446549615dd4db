export DESIGN_NAME = melaleuca_ipt
export DESIGN_NICKNAME = melaleuca_ipt
export PLATFORM = asap7

# sources
PROJECT_DIR ?= $(CURDIR)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# sram macros
MACROS = fakeram7_64x256 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_REPEATABLE_BUILD = 1

# routing, m8 and m9 carry the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
