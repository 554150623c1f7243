export DESIGN_NAME = mre_partition
export PLATFORM = asap7
export MAX_ROUTING_LAYER = M7
