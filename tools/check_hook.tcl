# End checks of the layout tool at placement
# Clock limits (pulse width, period, skew) wait for the tree, so they are left out here.
check_run {placement power_grid clocked timed}
