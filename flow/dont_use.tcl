# Cells that no step may use

set_dont_use $::env(DONT_USE_CELLS)
