# Closing checks of a CI run before the clock tree
check_run {placement power_grid}
