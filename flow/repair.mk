# Clock tree and repair settings shared by every level (read by the stages from the clock tree on)

# Below a clock gate, clock leaves are split until their sinks span at most this (half perimeter).
export LEAF_SPAN_UM = 50

# Partitions: a net between clock-tree levels whose loads span more than this (half perimeter) is split
# the same way, so that no leaf buffer sits at the slow end of a long trunk net.
export TRUNK_SPAN_UM = 100

# Setup after the tree and after global routing is repaired to a margin: the slice lost 30 to 60 ps
# and the resolve engine about 27 ps of setup between the global-routing stage and the extracted
# layout, and the repair after routing repairs no setup.
export SETUP_MARGIN_PS = 20

# Partitions: a clock leaf whose registers capture with negative slack and launch with slack to spare
# is clocked up to this many buffers later, before timing repair (flow/useful_skew.tcl).
export USEFUL_SKEW_STEPS = 3

# Partitions: each group of registers (free, or behind one clock gate) is moved to within half a step
# of the mean clock arrival after the tree is built (flow/balance_clock.tcl); a step is one delay
# buffer, about 35 ps at SS.
export CLOCK_BALANCE_STEP_PS = 35

# Partitions: after each legalization a clock gate further than this from its tree's root buffer moves
# beside it (flow/balance_clock.tcl).
export GATE_ROOT_UM = 5

# Repair stage (flow/eco.tcl): threshold swaps keep VT_SWAP_HOLD_MARGIN_PS of hold when they speed a
# cell up and VT_SWAP_SETUP_MARGIN_PS of setup when they slow one down; only a hold miss beyond
# REROUTE_HOLD_PS on the extraction then sends the layout to hold repair and a full reroute.
export VT_SWAP_HOLD_MARGIN_PS = 5
export VT_SWAP_SETUP_MARGIN_PS = 10
export REROUTE_HOLD_PS = 5

# Slew and capacitance are repaired to this margin (percent) at global routing and in the repair stage.
# A level can raise it (the top does: its estimates take no detour round the partitions).
export REPAIR_MARGIN_PCT ?= 10

# The repair stage repairs slew and capacitance on the extracted layout, to this margin (percent).
export ECO_REPAIR_MARGIN_PCT = 10

# The repair stage puts repeaters (ECO_REPEATER_CELL) at most ECO_REPEATER_SPACING_UM of route apart
# along a net whose routed path to a load over the slew limit is more than ECO_DETOUR_RATIO times the
# straight distance and longer than ECO_DETOUR_UM, or longer than one and a half spacings
# (flow/eco_repeat.tcl): such a net goes round a partition, or straight across one. 80 um of M2 and M3 behind a BUFx6f comes to about 90 ps of slew at SS.
export ECO_DETOUR_RATIO = 1.5
export ECO_DETOUR_UM = 60
export ECO_REPEATER_CELL = BUFx6f_ASAP7_75t_R
export ECO_REPEATER_SPACING_UM = 80
