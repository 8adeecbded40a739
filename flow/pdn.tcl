# ============================================================================
# pdn.tcl      Core ring, standard-cell grid and macro stripes
# ============================================================================

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/2_scan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The supply enters only at the core supply pads, through the ring
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
    -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_FOLLOWPIN_WIDTH) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) \
    -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) \
    -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs and the supervisor have their supply pins upright on Metal4
set macro_masters [concat $::env(MACROS) supply_supervisor]

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo {1.0 1.0} -starts_with POWER

add_pdn_stripe -grid macros -layer Metal5 -width $::env(PDN_MACRO_WIDTH) \
    -pitch $::env(PDN_MACRO_PITCH) -offset $::env(PDN_MACRO_OFFSET)

add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
