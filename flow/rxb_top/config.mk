# ORFS synthesis of the top level; read from the repository root

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rxb_top
export DESIGN_NICKNAME = rxb_top

# Sources
# The partition is hardened on its own and stays a black box here.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/demod/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
export SYNTH_BLACKBOXES = rxb_demod
export SYNTH_CANONICALIZE_TCL = flow/rxb_top/blackbox.tcl
export SDC_FILE = constraints/rxb_top/clocks.sdc

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAMS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
# The partition's PSDU store is read too, so that the elaborator knows the
# macro behind the 256x32 wrapper; no instance of it is left at this level.
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
# The clock gate and clock mux wrappers instantiate sg13g2_slgcp_1 and
# sg13g2_mux2_2 directly; the placement stage keeps both from being resized.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510.6
# ORFS applies this in its own floorplan step only; our floorplan stage
# always removes the synthesis buffers before it measures the netlist.
export REMOVE_ABC_BUFFERS = 1
