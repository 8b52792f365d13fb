# Top flow settings

# synthesis: the partitions are read for their ports only
export KIT_MACROS =
export BLOCKS = pool_slice resolve_engine
export SYNTH_BLACKBOXES = pool_slice resolve_engine

# floorplan: partitions north to south with their orientation, strips and channels in um
export PARTITIONS = u_slice_0 R0 u_slice_1 R0 u_resolve R0 u_slice_2 MX u_slice_3 MX
# The west strip holds most of the top's own logic. At the plan's 18 um its cells sat at 50 to 70%,
# and global routing could not remove the overflow on M3 there. At 36 um the write and load buses
# still crowded M3 and M4 where they turn into the channels (464 overflow); 44 um left 262.
export WEST_STRIP = 44
export NORTH_STRIP = 12
export SOUTH_STRIP = 10
export CHANNEL = 10
export MACRO_HALO = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_STYLE = top

# scan: clock, chains, first scan port
export SCAN_CHAINS = clk 3 12 ring_clk 1 15
export SCAN_ORDER = clock_gate

# placement
export PLACE_DENSITY = 0.45

# clock tree
export REPAIR_ITERATIONS = 3000
# The partitions keep the larger hold margin that flat timing asks for inside them. At the top each
# picosecond of margin costs hold buffers in the strips.
export HOLD_MARGIN_PS = 10

# global routing
# The stock router left 163,000 overflow on M3 and M5 over the partitions, where only M7 is free, and
# did not remove it in 30 extra iterations; the CUGR router left 310 on the same placement.
export GLOBAL_ROUTER = cugr
# Without the incremental route, hold repair here legalized the whole top on every pass and had not
# finished after 30 minutes, so the top's timing repair is left to its clock-tree stage in this pass.
export GLOBAL_ROUTE_REPAIR = 0

# detailed routing: the top's last marker outlived twelve single-threaded guide passes of about six
# minutes each (iterations 6 to 23 of the second routing), so the router stops after eight iterations
# and the repair stage takes what is left.
export DROUTE_END_ITER = 8
