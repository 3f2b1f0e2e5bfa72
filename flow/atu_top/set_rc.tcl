# Wire parasitics of each stage, and the slice budgets
# The flow sources this file in every stage once the constraints are read,
# in place of the platform's wire settings, which it sources first. The
# slices' output arcs are set here since the constraints that each stage
# writes for the next do not keep them.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/atu_top/slice_budgets.tcl
