# ============================================================================
# design.mk      Design, platform and cell choices for every stage
# ============================================================================

export DESIGN_NAME    = chimes_chip
export PLATFORM       = ihp-sg13g2
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/$(PLATFORM)

export MACROS         = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Pads are placed by hand, and an input pad would otherwise serve as a
# buffer. Scan flops come in after the floorplan and clock gates only from
# the RTL. sg13g2_dfrbp_2 is barred by the platform.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
