include $(dir $(lastword $(MAKEFILE_LIST)))../flow/sss_tile/config.mk

# STANDARD-CELL LIBERTY
KIT_CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# REPAIR
# The ECO's own timing equals sign-off's (run eco2_00), so the margins are small. A larger hold
# margin put a 0.84 ns delay cell on lane_advance ahead of its fanout to the window file's clock
# gates, which then missed setup by 0.67 ns (run eco2_02).
export ECO2_SETUP_MARGIN = 0.05
export ECO2_HOLD_MARGIN = 0.02
export ECO2_ELECTRICAL_MARGIN = 20
# 145 ps at the typical corner, where sign-off's limit is 150 ps.
export ECO2_CLOCK_SLEW = 0.228
