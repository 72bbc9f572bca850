# ----------------------------------------------------------------------------
# config.mk  Flow settings of the spare pairs case
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
