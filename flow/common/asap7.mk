# ASAP7 settings shared by every level

export COMMON_DIR := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

# Threshold voltages
# The first one named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Synthesis maps at the slow corner. The stock full-adder map gives slow carry chains, so it stays empty.
export CORNER = WC
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Test controls
# The functional SDC holds test_mode and scan_en at 0 except in the flow, so that shift paths get hold repair.
export FLOW_TEST_CONTROLS_FREE = 1

# Reports
# The level summary (report.tcl) replaces the stock metrics of each stage.
export SKIP_REPORT_METRICS = 1
