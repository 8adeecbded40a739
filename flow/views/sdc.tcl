# ============================================================================
# sdc.tcl      Constraints of one mode as the timer reads them
# ============================================================================

source flow/views/corner.tcl
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_SDC_READ)
