# KIT DONT_USE LIST
# The repair step after detailed placement starts a fresh session, which has lost the kit's
# dont_use list. Without it the resizer may pick the clock gate and probe cells.
set_dont_use $::env(DONT_USE_CELLS)
