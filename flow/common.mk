# Flow settings shared by every level

# synthesis
export PROJECT_MACROS = fakeregfile_128x64 fakeram_256x64 fakeram7_64x28
export CLOCK_PERIOD_PS = 925
export FLOP_VT = LVT
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PORT_DRIVER = BUFx2_ASAP7_75t_R
export ABC_LOAD_FF = 3.898
export TIEHI_CELL = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL = TIELOx1_ASAP7_75t_R L

# placement
export PLACE_TIMING_DRIVEN = 1

# clock tree and repair
# Hold in a partition read 4 to 6 ps worse in flat timing than alone, and the slice lost 24 ps of fast-
# corner hold at its SRAM inputs between global and detailed routing.
export HOLD_MARGIN_PS = 15

# routing
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_THREADS = 8
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
