# Filler cells ahead of detailed routing, so that the router sees the finished rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
