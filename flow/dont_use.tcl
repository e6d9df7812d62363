# The floorplan step resizes before any step of the flow has set the cell list.
set_dont_use $::env(DONT_USE_CELLS)
