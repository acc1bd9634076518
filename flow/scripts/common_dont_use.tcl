# the flow bars DONT_USE_CELLS only from global placement on, but the floorplan step
# already resizes and swaps cells, so the list is applied before it
set_dont_use $::env(DONT_USE_CELLS)
