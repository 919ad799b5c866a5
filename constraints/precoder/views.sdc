# ============================================================================
# views.sdc: precoder top level, functional mode for the timing models
# ============================================================================

set views_without_clock_drivers 1
source constraints/precoder/func.sdc
