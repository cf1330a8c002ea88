# ORFS synthesis of the demodulator partition; read from the repository root

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rxb_demod
export DESIGN_NICKNAME = rxb_demod

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/common/rxb_clock_gate.sv \
                       rtl/common/rxb_crc16.sv \
                       rtl/common/rxb_march.sv \
                       rtl/common/rxb_timestamp.sv \
                       rtl/common/rxb_sram_256x32.sv \
                       $(sort $(wildcard rtl/demod/*.sv))
export SDC_FILE = constraints/rxb_demod/func.sdc

# Memory
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
# The clock gate wrapper instantiates sg13g2_slgcp_1 directly, and the
# platform's dont_use list keeps ABC from adding more of them.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510.6
# ORFS applies this in its own floorplan step only; our floorplan stage
# always removes the synthesis buffers before it measures the netlist.
export REMOVE_ABC_BUFFERS = 1
