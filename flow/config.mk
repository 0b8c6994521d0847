# threads for every step
FLOW_THREADS ?= 8

# global placement
PLACE_DENSITY ?= 0.62
export FLOW_THREADS PLACE_DENSITY
