# ----------------------------------------------------------------------
# config.mk    OpenROAD-flow-scripts settings of the mhe block
# ----------------------------------------------------------------------

# The top Makefile sets MHE_ROOT, MHE_RTL_FILES, MHE_OUTLINE_MK and
# WORK_HOME. Stage settings live in one file per stage, so that the
# Makefile can tell which stage a change touches.

export PLATFORM        = asap7
export DESIGN_NAME     = mhe
export DESIGN_NICKNAME = mhe
export MHE_FLOW        = $(MHE_ROOT)/flow

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# LVT first, so flops, tie cells and clock buffers are LVT. Synthesis
# bars RVT and SLVT (the Makefile adds them to its DONT_USE_CELLS), so
# SLVT enters only through timing repair.
export ASAP7_USE_VT = LVT RVT SLVT

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The macros have a typical view only, so the same Liberty serves both
# corners and the SDC derates it.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

export LAYER_PARASITICS_FILE = $(MHE_FLOW)/set_rc.tcl

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The flow reads the functional SDC with scan_en left free, so that
# shift paths get hold repair too. POST_CTS_TCL reads it again by
# MHE_SDC, since the flow unsets SDC_FILE after synthesis.
export SDC_FILE         = $(MHE_ROOT)/constraints/mhe_func.sdc
export MHE_SDC          = $(SDC_FILE)
export MHE_SCAN_EN_FREE = 1

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

include $(MHE_FLOW)/synth.mk
include $(MHE_FLOW)/floorplan.mk
include $(MHE_FLOW)/place.mk
include $(MHE_FLOW)/cts.mk
include $(MHE_FLOW)/route.mk
