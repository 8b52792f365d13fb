# Pool slice flow settings

# synthesis
export KIT_MACROS = fakeregfile_128x64
export BLOCKS =
export SYNTH_BLACKBOXES =

# floorplan
# The outline holds the final drop at 56%. Its synthesized cells (3,132 um2 when the outline was set)
# grow by 15% through scan, tree and repair to 3,602 um2, which needs 6,432 um2 of core. The eight
# banks with their 2 um halos take 8 x 12.36 x 37.6 = 3,718 um2. A 152.82 um core is then 66.42 um
# tall (246 rows). The final drop has since shrunk to 2,721 um2 and is re-derived at RTL freeze.
export DIE_AREA = 0 0 155 68.58
export CORE_AREA = 1.08 1.08 153.9 67.5
export MACRO_HALO = 2
export MACRO_ORIENT = MY R0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_STYLE = partition

# scan: clock, chains, first scan port
export SCAN_CHAINS = clk 2 0

# placement
export PLACE_DENSITY = 0.62
