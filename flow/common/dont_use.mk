# Cells that the flow must not use

# Keep DFFHQx4 out, because it has no scan twin. The platform sets DONT_USE_CELLS with '=', so the list goes on
# make's command line.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Map without SLVT, which ABC otherwise takes for a third of the cells. Repair then spends the SLVT share (25% at
# most) on the paths that need it.
SYNTH_DONT_USE := $(ASAP7_DONT_USE) *_ASAP7_75t_SL
