# Resolve engine flow settings

# synthesis
export KIT_MACROS = fakeram_256x64 fakeram7_64x28
export BLOCKS =
export SYNTH_BLACKBOXES =

# floorplan
# Outline fixed at RTL freeze from the final drop's placement in the first full pass: 5,860 um2 of
# placed cells need 10,464 um2 at 56%. The mesh and descriptor macros with their 2 um halos take
# 2,096 um2 of the core, so a 152.82 um core is 82.08 um tall (304 rows).
export DIE_AREA = 0 0 155 84.24
export CORE_AREA = 1.08 1.08 153.9 83.16
export MACRO_HALO = 2
export MACRO_ORIENT = MY R0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_STYLE = partition

# ports held while the reset is asserted, for the reset check after synthesis (flow/reset_xlock.py)
export RESET_HOLD = rst_n=0 scan_en=0

# scan: clock, chains, first scan port
export SCAN_CHAINS = clk 4 0

# placement
export PLACE_DENSITY = 0.62
# Each blend lane's return registers are placed in this many rows along their return port's edge
# (flow/resolve_engine_global_place.tcl).
export RETURN_ROWS = 2
