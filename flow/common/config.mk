# ORFS synthesis settings shared by ulbf_tile and ulbf

export PLATFORM = asap7

# Slow corner for mapping
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Flops and clock buffers take the first flavour named
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map gives ripple chains of FAx1 that miss 1 GHz, so Yosys keeps
# its own carry-lookahead adders and ABC maps them.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Front end and hierarchy
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1

# Reports
export SKIP_REPORT_METRICS = 1
export SYNTH_REPEATABLE_BUILD = 1
