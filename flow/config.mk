# Synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = mpf
export DESIGN_NICKNAME = mpf
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT)/constraints/mpf_func.sdc
export VERILOG_TOP_PARAMS = MERGE_DEPTH $(MERGE_DEPTH)
export SYNTH_HDL_FRONTEND = slang

# Keep unpacked arrays as registers rather than memories. Yosys widened the inferred memories of
# the trigger queue (4 x 44 bits into 2 x 88) and the age matrix, and named their flops by the
# widened words, so that the sign-off RTL comparison paired 51 of them with the wrong RTL bits
# (run 29). The SRAMs are instances and are not inferred.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Table SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Map at the slow corner, LVT for flops and clock cells, SLVT where ABC needs speed
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock full-adder map and ABC's own pass inside synth give slow arithmetic at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the units apart so that cells keep their unit's name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Flop arrays of the merger and the contexts stay registers
export SYNTH_MEMORY_MAX_BITS = 16384
