# Synthesis settings shared by the hardened partitions

# Slow corner, with low Vt first so that flops and clock buffers come out LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at 800 MHz, and ABC's speed script
# does better on the whole netlist when yosys leaves the coarse mapping alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# The platform assigns DONT_USE_CELLS outright, so the list is overridden here in full.
# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN, in every Vt.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL
