read_db $::env(ECO_ROUTE_ODB)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_FILL_ODB)
