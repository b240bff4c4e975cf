# Synthesis settings

# LVT comes first, so flops, taps and clock buffers are LVT. The SLVT share
# is counted after placement against the 25% limit.
export ASAP7_USE_VT = LVT RVT SLVT

# Adders left to ABC, with no full-adder map
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIER_SEPARATOR = .
export ABC_CLOCK_PERIOD_IN_PS = 841.8
