# ----------------------------------------------------------------------------
# config.mk  Flow settings that let signals reach met5
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met5
