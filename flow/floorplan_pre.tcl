# The stock floorplan step resizes cells before any later step sets the
# approved list, so the list is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
