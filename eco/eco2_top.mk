include $(dir $(lastword $(MAKEFILE_LIST)))../flow/sss_top/config.mk

# STANDARD-CELL LIBERTY
KIT_CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# REPAIR
# The ECO's own timing equals sign-off's (run eco2_00) within 12 ps at the fast corner's input
# ports, which the hold margin covers.
export ECO2_SETUP_MARGIN = 0.05
export ECO2_HOLD_MARGIN = 0.05
export ECO2_ELECTRICAL_MARGIN = 30
# 145 ps at the typical corner, where sign-off's limit is 150 ps.
export ECO2_CLOCK_SLEW = 0.228
