# ============================================================================
# eco_route.tcl      Routing of the ECO's changed nets, every other wire held
# ============================================================================

# The scratch DEF carries every unchanged net with wires on TopMetal1 as
# special wiring, which the router neither rips up nor moves, and the
# session routes below TopMetal1, so its mask stays as release 1.1 drew it. The router
# may move other neighbours where a changed pin needs the room.
source flow/abstracts.tcl
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2      $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3      $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUSTMENT_UPPER)
global_route -start_incremental
global_route -end_incremental

lassign [split $::env(ECO_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -or_seed              $::env(ROUTE_SEED) \
    -output_drc           $::env(ECO_REPORTS)/eco_drc.rpt \
    -verbose 1

write_def $::env(ECO_ROUTED_DEF)
