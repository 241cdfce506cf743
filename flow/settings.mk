# Rainfall-HDP outline settings

# Outline a is the full L and outline b cuts the band off the north edge.
# Nothing else differs between the two.
export OUTLINE ?= a

# Die, core margin and band, in microns
export DIE_WIDTH = 2799
export DIE_HEIGHT = 2352
export CORE_MARGIN = 10
export BAND_HEIGHT = 220.32

# Macro keep-outs
export MACRO_HALO = 40
export MACRO_PIN_ROWS = 100
export CHANNEL_MOUTH = 60

# Macro grid, tied to the strap pitch in pdn.tcl
export MACRO_X_GRID = 13.8
export MACRO_TOP_GRID = 6.9
export MACRO_TOP_OFFSET = 1.0

# Utilization on the L-shaped core, in percent
export UTILIZATION_A = 42
export UTILIZATION_B = 47
export UTILIZATION_TOLERANCE = 1.0
