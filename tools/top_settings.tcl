# Router settings of the top, kept in its database from the floorplan on
# The router's repair also buffers nets over the slices and into them against
# crosstalk, which no limit of the specification asks for. After the top's
# global route that added 22,722 buffers and the route overflowed (GRT-0232).
set_signoff_parts -noise_cures 0
