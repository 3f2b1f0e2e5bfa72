# Repair step of the top's ECO stage, with the router's own command for a
# routed database: it repairs limits and timing on extracted wires, routes
# the changes, extracts again and undoes a round that made things worse.
# With -all_gains a narrow miss also gets its late nets shortened and its
# late registers' clocks moved: a port path into a copy channel's write gate
# missed by 5.3 ps without it. The setup margin of 20 ps covers the read
# gate enables from med<c>_rd_valid, which sign-off timed 14 ps worse than
# this step once the channels between the slices were closed to wires.
repair_routed_timing -rounds 3 -all_gains -setup_margin 20 -hold_margin 2 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)]
