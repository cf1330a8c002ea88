# Physical flow targets, included by the top Makefile and run from the repository root

# Pinned, so that a rerun repeats the placement exactly
NUM_CORES := 4
FLOW_BUILD = build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
SIGNOFF = signoff

# A stage runs when the content of its inputs differs from its stamp, whatever
# the files' dates say, or when its output is missing.
# Arguments: stamp file, input files, output file, command.
define run_stage
	@mkdir -p $(dir $(1))
	@digest=$$(sha1sum $(2) | sha1sum | cut -c1-40); \
	if [ -e $(3) ] && [ "$$(cat $(1) 2>/dev/null)" = "$$digest" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  $(4) && echo $$digest > $(1); \
	fi
endef

# ORFS synthesis of one level. Arguments: level.
synthesize = mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports && \
  $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
  yosys-dependencies do-yosys-canonicalize do-yosys

# One of our OpenROAD stages. Arguments: level, script, log name.
openroad_stage = mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports && \
  LEVEL=$(1) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) $(OPENROAD) -log $(FLOW_BUILD)/$(1)/logs/$(3).log $(2)

# GDS of one level from its final DEF by KLayout. The technology file must name
# the LEFs relative to the DEF's folder, or the signal vias are lost with only
# a warning. The SRAMs' bit cells are empty in the kit's GDS, so they are
# allowed to be.
# Arguments: level, SRAM names, and for a top its blocks' LEFs and GDS files.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DEMOD_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist
stream_out = mkdir -p $(FLOW_BUILD)/$(1)/objects && \
  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
    --output $(FLOW_BUILD)/$(1)/objects/klayout.lyt --reference-dir $(FLOW_BUILD)/$(1) \
    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(2),$(SRAM_DIR)/lef/$(sram).lef) $(3) \
    --map-files $(PLATFORM_DIR)/sg13g2.map && \
  GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/6_final.def \
    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(2),$(SRAM_DIR)/gds/$(sram).gds) $(4)" \
    -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/$(1)/6_final.gds \
    -rd tech_file=$(FLOW_BUILD)/$(1)/objects/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
    >$(FLOW_BUILD)/$(1)/logs/6_gds.log 2>&1

PLACE_DENSITY_rxb_demod = 0.66
PLACE_DENSITY_rxb_top = 0.60

COMMON_TCL = flow/common/setup.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/facts.tcl
DEMOD_SDC = $(wildcard constraints/rxb_demod/*.sdc)
DEMOD_RTL = $(wildcard rtl/common/*.sv rtl/demod/*.sv)
DEMOD_VIEWS = $(FLOW_BUILD)/rxb_demod/views

.PHONY: synth-demod floorplan-demod place-demod abstract-demod early-demod
.PHONY: cts-demod route-demod eco-demod final-demod gds-demod
.PHONY: check-floorplan check-floorplan-demod ci-flow

# Partition
synth-demod:
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/synth,$(DEMOD_RTL) flow/rxb_demod/config.mk,$(FLOW_BUILD)/rxb_demod/results/1_2_yosys.v,$(call synthesize,rxb_demod))

floorplan-demod: synth-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/floorplan,$(FLOW_BUILD)/rxb_demod/results/1_2_yosys.v flow/rxb_demod/floorplan.tcl $(COMMON_TCL) $(DEMOD_SDC),$(FLOW_BUILD)/rxb_demod/2_floorplan.odb,$(call openroad_stage,rxb_demod,flow/rxb_demod/floorplan.tcl,2_floorplan))
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/pdn,$(FLOW_BUILD)/rxb_demod/2_floorplan.odb flow/rxb_demod/pdn.tcl $(COMMON_TCL),$(FLOW_BUILD)/rxb_demod/3_pdn.odb,$(call openroad_stage,rxb_demod,flow/rxb_demod/pdn.tcl,2_pdn))

place-demod: floorplan-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/place,$(FLOW_BUILD)/rxb_demod/3_pdn.odb flow/place.tcl $(COMMON_TCL) $(DEMOD_SDC),$(FLOW_BUILD)/rxb_demod/3_place.odb,$(call openroad_stage,rxb_demod,flow/place.tcl,3_place))

# Views of the routed partition, one OpenROAD session a corner
abstract-demod: final-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/abstract,$(FLOW_BUILD)/rxb_demod/6_final.odb $(FLOW_BUILD)/rxb_demod/6_final.spef flow/abstract.tcl flow/common/spef.tcl $(COMMON_TCL) $(DEMOD_SDC),$(DEMOD_VIEWS)/rxb_demod_typ.lib,\
	  mkdir -p $(DEMOD_VIEWS) && for corner in slow fast typ; do \
	    CORNER=$$corner LEVEL=rxb_demod $(OPENROAD) -log $(FLOW_BUILD)/rxb_demod/logs/4_abstract_$$corner.log flow/abstract.tcl || exit 1; \
	  done)

# Clock tree, routing, fill and stream-out of the partition
cts-demod: scan-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/cts,$(FLOW_BUILD)/rxb_demod/3_scan.odb flow/cts.tcl $(COMMON_TCL) $(DEMOD_SDC),$(FLOW_BUILD)/rxb_demod/4_cts.odb,$(call openroad_stage,rxb_demod,flow/cts.tcl,4_cts))

route-demod: cts-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/route,$(FLOW_BUILD)/rxb_demod/4_cts.odb flow/route.tcl $(COMMON_TCL) $(DEMOD_SDC),$(FLOW_BUILD)/rxb_demod/5_route.odb,$(call openroad_stage,rxb_demod,flow/route.tcl,5_route))

# Slew, capacitance and fanout repair on the routed partition, against its
# extracted wires, which placement estimates had missed at an SRAM pin (R4)
eco-demod: route-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/eco,$(FLOW_BUILD)/rxb_demod/5_route.odb flow/eco_extract.tcl flow/eco.tcl $(COMMON_TCL) $(DEMOD_SDC),$(FLOW_BUILD)/rxb_demod/5_eco.odb,\
	  $(call openroad_stage,rxb_demod,flow/eco_extract.tcl,5_eco_extract) && $(call openroad_stage,rxb_demod,flow/eco.tcl,5_eco))

final-demod: eco-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/final,$(FLOW_BUILD)/rxb_demod/5_eco.odb flow/finish.tcl $(COMMON_TCL) $(DEMOD_SDC),$(FLOW_BUILD)/rxb_demod/6_final.odb,export FINISH_INPUT=5_eco.odb && $(call openroad_stage,rxb_demod,flow/finish.tcl,6_final))

gds-demod: final-demod
	$(call run_stage,$(FLOW_BUILD)/rxb_demod/stamps/gds,$(FLOW_BUILD)/rxb_demod/6_final.def,$(FLOW_BUILD)/rxb_demod/6_final.gds,$(call stream_out,rxb_demod,$(DEMOD_SRAMS)))

early-demod: place-demod
	$(SIGNOFF) run signoff/rxb_demod.toml --early $(FLOW_BUILD)/rxb_demod/3_place.odb

check-floorplan-demod:
	python3 scripts/check_floorplan.py rxb_demod $(FLOW_BUILD)/rxb_demod/reports/place.json

check-floorplan: check-floorplan-demod check-floorplan-top

# CI subset: the partition from RTL through placement, held to its floorplan
ci-flow: place-demod
	python3 scripts/check_floorplan.py rxb_demod $(FLOW_BUILD)/rxb_demod/reports/place.json
