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

# ports held while the reset is asserted, for the reset check after synthesis (flow/reset_xlock.py)
export RESET_HOLD = rst_n=0 ring_rst_n=0 scan_en=0 scan_mode=0

# scan: clock, chains, first scan port
export SCAN_CHAINS = clk 3 12 ring_clk 1 15
export SCAN_ORDER = clock_gate

# placement
export PLACE_DENSITY = 0.45

# clock tree
export REPAIR_ITERATIONS = 3000
# The partitions keep the larger hold margin that flat timing asks for inside them. At the top each
# picosecond of margin costs hold buffers in the strips: at 10 ps the tree stage inserted about 2,000,
# and the routed top of commit 8b1da88 missed hold by 17.7 ps at SS (an input port into a scan input)
# and by 10.0 ps at FF (57 endpoints); at 20 ps 4,453 endpoints missed and the stage stopped at its
# buffer limit (RSZ-0060, 4,836 buffers).
export HOLD_MARGIN_PS = 10
# The repair stage takes any hold miss on the extraction to repair: the top's hold on the partitions'
# views carries the early derate of its constraints (see constraints/perentie_tbr.sdc), whose misses are
# small by design.
export REROUTE_HOLD_PS = 0
# The repair stage's incremental route takes all of M7, the only layer over the partitions: at the routing
# adjustment of the other layers (0.25) it took the hold buffers' nets from u_resolve's pix_data round
# u_slice_2 on M2 to M5 (12 slew pins after the fifth round); with M7 whole, a trial of the sixth round
# on a copy of that database left 2 pins over the limit, by 0.5 ps.
export ECO_TOP_LAYER_ADJUSTMENT = 0
# The top's nets between the strips and the channels run round the partitions, over which only M7 is
# free, while placement estimates take them straight across: on the routed top of commit 8b1da88, 76
# pins at SS missed the slew limit (worst 599.9 ps at 114.4 fF, at most 92.16) after repair to a 10%
# margin on those estimates.
export REPAIR_MARGIN_PCT = 40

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
# The top's detailed routing and repair run on seven threads, so that both revisions route side by
# side on this machine's 15 cores. Routing repeats exactly only at a fixed thread count.
export ROUTE_THREADS = 7
