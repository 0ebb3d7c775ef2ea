# Barred cells, for the steps whose stock script repairs without setting them
set_dont_use $::env(DONT_USE_CELLS)
