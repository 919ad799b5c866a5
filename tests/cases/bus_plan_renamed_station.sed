# ============================================================================
# bus_plan_renamed_station.sed: east symbol station under another name
# ============================================================================

s/u_station_symbol_east\./u_station_symbol_far./g
