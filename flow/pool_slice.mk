# Pool slice flow settings

# synthesis
export KIT_MACROS = fakeregfile_128x64
export BLOCKS =
export SYNTH_BLACKBOXES =

# floorplan
# Outline fixed at RTL freeze from the final drop's placement in the first full pass: 3,139 um2 of
# placed cells need 5,605 um2 at 56%. The eight banks with their 2 um halos take 3,388 um2 of the
# core, so a 152.82 um core is 58.86 um tall (218 rows).
export DIE_AREA = 0 0 155 61.02
export CORE_AREA = 1.08 1.08 153.9 59.94
export MACRO_HALO = 2
export MACRO_ORIENT = MY R0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_STYLE = partition

# ports held while the reset is asserted, for the reset check after synthesis (flow/reset_xlock.py)
export RESET_HOLD = rst_n=0 scan_en=0

# scan: clock, chains, first scan port
export SCAN_CHAINS = clk 2 0

# placement
export PLACE_DENSITY = 0.62
# The placer's timing-driven mode left about 4,000 buffers in each slice, and the clock-tree stage reached
# the same slack without them (-7.2 ps against -7.1 ps at SS).
export PLACE_TIMING_DRIVEN = 0
