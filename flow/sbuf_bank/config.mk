export DESIGN_NAME = sbuf_bank
export PLATFORM = asap7

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# The platform's stock adder map and Yosys's generic ABC pass gave slow
# ripple chains on ASAP7, so both are left out and ABC maps for delay.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.9
export SYNTH_HIERARCHICAL = 0

# The read multiplexer's pair selects and side merges keep their own
# hierarchy, so that ABC cannot join outputs of macros at opposite ends of
# the row in one gate.
export SYNTH_KEEP_MODULES = sbuf_bank_pair_select sbuf_bank_half_merge
