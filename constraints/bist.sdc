# Memory BIST runs on core_clk with the ring and refresh running and scan off, so it is timed
# exactly as the functional mode.
source constraints/func.sdc
