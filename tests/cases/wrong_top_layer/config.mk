# ----------------------------------------------------------------
# config.mk    Flow settings with signals routed on TopMetal1
# ----------------------------------------------------------------

# The floorplan check must fail on this file, because signals may not
# route above Metal5.

export CORE_UTIL_TARGET  = 53
export CORE_ASPECT_WIDTH = 1.6
export MACRO_HALO        = 20

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
