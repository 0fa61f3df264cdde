# ============================================================================
# check_floorplan_layer.mk : partition settings with a layer above M6
# ============================================================================

# Input for the floorplan check, which must fail on it: the partition may
# route only up to M6, since the top's M7 crosses over it.
export DESIGN_NAME       = sarod_port
export PLATFORM          = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
