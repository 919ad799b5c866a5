# ============================================================================
# views.sdc: antenna partition, functional mode for the timing views
# ============================================================================

set views_without_clock_drivers 1
source constraints/antenna_partition/func.sdc
