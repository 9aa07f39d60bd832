# Standard-cell Liberty of every flow stage: the PDK's copy, revision 0.1.4, at each corner.
# The flow platform carries revision 0.1.3 of the same 84 cells, whose timing tables differ in
# a few cells and whose pin capacitances are nominal where 0.1.4 gives a range. Synthesis and
# its mapping, placement, repair, the clock tree, routing, the ECO rounds and the views all
# read these files, as do sign-off (the [[corner]] entries of signoff/*.toml), the power
# scripts and the flat check. The cells' LEF and GDS stay the platform's.
# Included by each level's config.mk once its ADDITIONAL_*_LIBS are set.
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
