# ORFS configuration of ulbf_tile, used through synthesis

include $(PROJECT_ROOT)/flow/common/config.mk

export DESIGN_NAME = ulbf_tile
export DESIGN_NICKNAME = ulbf_tile

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ulbf_sizing_pkg.sv \
                       $(PROJECT_ROOT)/rtl/ulbf_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/ulbf_tile*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/ulbf_tile_func.sdc
