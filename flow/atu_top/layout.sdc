# Constraints of the top's layout
# Sign-off's constraints, then what the layout holds beyond them. Sign-off
# and the hand-off read constraints/atu_top_func.sdc alone.
source $::env(PROJECT_DIR)/constraints/atu_top_func.sdc

# Media and clk scan outputs
# Each output's budget counts from the register nearest the mean clock
# arrival. The top alone credits the clock path that this register shares
# with the launching register (about 30 ps at SS for the media command
# outputs), while the flat timing across both levels may pick a slice's
# register, which shares only the clock port: in release run 1 of 2026-12-24
# the router's timer met med2_cmd_data[4] by 20.3 ps in the top alone, and
# the flat timing missed it by 15.6 ps, and a later layout missed
# scan_out[7] (350 ps in the functional mode) by 15.6 ps the same way. The
# layout holds the media outputs and the clk chains' scan outputs
# OUTPUT_MARGIN ps short of their budgets of 440 and 350 ps. The fabric
# outputs, whose budget the slices' feedthrough outputs share, kept 155 ps or
# more in that flat run and keep their budget here.
set_output_delay {*}$outside -max [expr {440 + $::env(OUTPUT_MARGIN)}] $media_outputs
set_output_delay {*}$outside -max [expr {350 + $::env(OUTPUT_MARGIN)}] $core_test_outputs

# Slice outputs at their budgets, on the built tree as in every stage
source $::env(PROJECT_DIR)/flow/atu_top/slice_budgets.tcl
