# Cell flavours and timing corners of every level

# Load the three threshold flavours that synthesis mixes; RVT first gives the
# flops, taps and ties
export ASAP7_USE_VT = RVT LVT SLVT

# Time placement at SS and keep FF loaded for hold later
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Load TT alone for a partition's typical view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
