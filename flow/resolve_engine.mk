# Resolve engine flow settings

# synthesis
export KIT_MACROS = fakeram_256x64 fakeram7_64x28
export BLOCKS =
export SYNTH_BLACKBOXES =

# floorplan
# The outline holds the final drop at 56%. Its synthesized cells (6,377 um2) grow by 15% to 7,334 um2,
# which needs 13,096 um2 of core. The mesh macros with 2 um halos take 2 x 20.72 x 46 = 1,906 um2 and
# the descriptor macros 2 x 18.63 x 10 = 373 um2. A 152.82 um core is then 100.71 um tall (373 rows).
export DIE_AREA = 0 0 155 102.87
export CORE_AREA = 1.08 1.08 153.9 101.79
export MACRO_HALO = 2
export MACRO_ORIENT = MY R0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_STYLE = partition

# scan: clock, chains, first scan port
export SCAN_CHAINS = clk 4 0

# placement
export PLACE_DENSITY = 0.62
