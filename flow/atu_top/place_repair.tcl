# Setup repair at placement
# The strip's hops between the slices and the queues below other slices run
# up to 360 um from register to register, and the buffers of the design
# repair are placed for slew alone. Setup is repaired here, at the slow
# corner, before the cells are legalized.
estimate_parasitics -placement
repair_timing_helper -setup
