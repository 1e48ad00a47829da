# the floorplan's timing repair sizes cells too, so it must not reach for
# the cells that the flow bars
set_dont_use $::env(DONT_USE_CELLS)
