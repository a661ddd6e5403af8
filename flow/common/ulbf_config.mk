# ORFS configuration of ulbf, used through synthesis with the tiles as black boxes

include $(PROJECT_ROOT)/flow/common/config.mk

export DESIGN_NAME = ulbf
export DESIGN_NICKNAME = ulbf

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ulbf_sizing_pkg.sv \
                       $(filter-out %/ulbf_sizing_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES = ulbf_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/common/ulbf_canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/ulbf_func.sdc

# Memories from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

