# Top-level flow targets, included by the top Makefile after flow/flow.mk

TOP_SDC = $(wildcard constraints/rxb_top/*.sdc)
TOP_RTL = $(wildcard rtl/common/*.sv rtl/demod/*.sv rtl/top/*.sv)
TOP_BUILD = $(FLOW_BUILD)/rxb_top
TOP_VIEWS = $(DEMOD_VIEWS)/rxb_demod.lef $(DEMOD_VIEWS)/rxb_demod_slow.lib $(DEMOD_VIEWS)/rxb_demod_fast.lib $(DEMOD_VIEWS)/rxb_demod_typ.lib
TOP_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# The stages after placement run on 8 threads; the count is pinned so that a
# rerun repeats them.
TOP_CORES := 8
top_stage = mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports && \
  LEVEL=rxb_top openroad -exit -no_init -threads $(TOP_CORES) -log $(TOP_BUILD)/logs/$(2).log $(1)

# Hold repair in the test modes, one session each, after the functional repair
# of the clock tree stage
top_test_modes = for mode in shift capture bist; do \
    export MODE=$$mode; $(call top_stage,flow/rxb_top/mode_hold.tcl,4_hold_$$mode) || exit 1; \
  done

.PHONY: synth-top floorplan-top place-top early-top check-floorplan-top
.PHONY: cts-top hold-top route-top eco-top final-top gds-top abstract-top

synth-top:
	$(call run_stage,$(TOP_BUILD)/stamps/synth,$(TOP_RTL) flow/rxb_top/config.mk flow/rxb_top/blackbox.tcl,$(TOP_BUILD)/results/1_2_yosys.v,$(call synthesize,rxb_top))

floorplan-top: synth-top abstract-demod
	$(call run_stage,$(TOP_BUILD)/stamps/floorplan,$(TOP_BUILD)/results/1_2_yosys.v $(DEMOD_VIEWS)/rxb_demod.lef $(DEMOD_VIEWS)/rxb_demod_slow.lib $(DEMOD_VIEWS)/rxb_demod_fast.lib flow/rxb_top/floorplan.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_BUILD)/2_floorplan.odb,$(call openroad_stage,rxb_top,flow/rxb_top/floorplan.tcl,2_floorplan))
	$(call run_stage,$(TOP_BUILD)/stamps/pdn,$(TOP_BUILD)/2_floorplan.odb flow/rxb_top/pdn.tcl $(COMMON_TCL),$(TOP_BUILD)/3_pdn.odb,$(call openroad_stage,rxb_top,flow/rxb_top/pdn.tcl,2_pdn))

place-top: floorplan-top
	$(call run_stage,$(TOP_BUILD)/stamps/place,$(TOP_BUILD)/3_pdn.odb $(TOP_VIEWS) flow/place.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_BUILD)/3_place.odb,$(call openroad_stage,rxb_top,flow/place.tcl,3_place))

# Clock tree and repair in func. The tree is built against the functional
# constraints only, so that a change to a test mode's constraints redoes only
# the hold repair below.
TOP_FUNC_SDC = constraints/rxb_top/clocks.sdc constraints/rxb_top/func.sdc constraints/rxb_top/electrical.sdc \
  constraints/rxb_top/resets.sdc constraints/rxb_top/crossings.sdc constraints/rxb_top/interfaces.sdc
cts-top: scan-top
	$(call run_stage,$(TOP_BUILD)/stamps/cts,$(TOP_BUILD)/3_scan.odb $(TOP_VIEWS) flow/cts.tcl flow/rxb_top/cts_tree_hook.tcl flow/rxb_top/cts_hook.tcl flow/rxb_top/regions.tcl $(COMMON_TCL) $(TOP_FUNC_SDC),$(TOP_BUILD)/4_cts_func.odb,\
	  $(call top_stage,flow/cts.tcl,4_cts) && cp $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts_func.odb)

# Hold repair in the test modes, on a copy of the functional tree stage's database
hold-top: cts-top
	$(call run_stage,$(TOP_BUILD)/stamps/hold,$(TOP_BUILD)/4_cts_func.odb flow/rxb_top/mode_hold.tcl flow/rxb_top/modes.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_BUILD)/4_cts.odb,\
	  cp $(TOP_BUILD)/4_cts_func.odb $(TOP_BUILD)/4_cts.odb && $(top_test_modes))

route-top: hold-top
	$(call run_stage,$(TOP_BUILD)/stamps/route,$(TOP_BUILD)/4_cts.odb $(TOP_VIEWS) flow/route.tcl flow/rxb_top/route_hook.tcl flow/rxb_top/global_route_hook.tcl flow/rxb_top/regions.tcl flow/rxb_top/electrical.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_BUILD)/5_route.odb,$(call top_stage,flow/route.tcl,5_route))

# ECO on the routed top against its extracted wires: three rounds in func
# (electrical repair, setup sizing and hold), since a repeater of one round is
# judged only on the next one's extraction, then one on the port budgets of
# clk against the reference that flat timing reads (flow/rxb_top/ports.tcl),
# then hold in scan shift. Each round is a stage with its own extraction,
# routing and database.
TOP_ECO_SCRIPTS = $(TOP_VIEWS) flow/eco_extract.tcl flow/eco.tcl flow/rxb_top/eco_hook.tcl flow/rxb_top/ports.tcl flow/rxb_top/regions.tcl \
  flow/rxb_top/electrical.tcl flow/common/spef.tcl flow/rxb_top/modes.tcl $(COMMON_TCL) $(TOP_SDC)
TOP_ECO = export ECO_INPUT=$(1) ECO_STEP=$(2) ECO_MODE=$(3) ECO_OUTPUT=$(4) && \
  $(call top_stage,flow/eco_extract.tcl,$(1)_extract) && $(call top_stage,flow/eco.tcl,$(4))
.PHONY: eco-func-top eco-func2-top eco-func3-top eco-ports-top eco-close-top
eco-func-top: route-top
	$(call run_stage,$(TOP_BUILD)/stamps/eco_func,$(TOP_BUILD)/5_route.odb $(TOP_ECO_SCRIPTS),$(TOP_BUILD)/5_eco_func.odb,$(call TOP_ECO,5_route,repair,func,5_eco_func))

eco-func2-top: eco-func-top
	$(call run_stage,$(TOP_BUILD)/stamps/eco_func2,$(TOP_BUILD)/5_eco_func.odb $(TOP_ECO_SCRIPTS),$(TOP_BUILD)/5_eco_func2.odb,$(call TOP_ECO,5_eco_func,repair,func,5_eco_func2))

eco-func3-top: eco-func2-top
	$(call run_stage,$(TOP_BUILD)/stamps/eco_func3,$(TOP_BUILD)/5_eco_func2.odb $(TOP_ECO_SCRIPTS),$(TOP_BUILD)/5_eco_func3.odb,$(call TOP_ECO,5_eco_func2,repair,func,5_eco_func3))

eco-ports-top: eco-func3-top
	$(call run_stage,$(TOP_BUILD)/stamps/eco_ports,$(TOP_BUILD)/5_eco_func3.odb $(TOP_ECO_SCRIPTS),$(TOP_BUILD)/5_eco_ports.odb,$(call TOP_ECO,5_eco_func3,ports,func,5_eco_ports))

eco-top: eco-ports-top
	$(call run_stage,$(TOP_BUILD)/stamps/eco,$(TOP_BUILD)/5_eco_ports.odb $(TOP_ECO_SCRIPTS),$(TOP_BUILD)/5_eco.odb,$(call TOP_ECO,5_eco_ports,repair,shift,5_eco))

# Closing round in func on the shift round's database (flow/rxb_top/eco_close.tcl),
# judged on its own extraction in every mode (reports/5_eco_close_judged_*.rpt)
TOP_ECO_CLOSE = export ECO_INPUT=5_eco ECO_STEP=repair ECO_MODE=func ECO_OUTPUT=5_eco_close && \
  $(call top_stage,flow/eco_extract.tcl,5_eco_extract) && $(call top_stage,flow/rxb_top/eco_close.tcl,5_eco_close)
TOP_ECO_JUDGE = export ECO_INPUT=5_eco_close && \
  $(call top_stage,flow/eco_extract.tcl,5_eco_close_extract) && for mode in func shift capture bist; do \
    export MODE=$$mode; $(call top_stage,flow/rxb_top/eco_judge.tcl,5_eco_close_judge_$$mode) || exit 1; \
  done
eco-close-top: eco-top
	$(call run_stage,$(TOP_BUILD)/stamps/eco_close,$(TOP_BUILD)/5_eco.odb $(TOP_ECO_SCRIPTS) flow/rxb_top/eco_close.tcl flow/rxb_top/eco_close_hook.tcl,$(TOP_BUILD)/5_eco_close.odb,$(TOP_ECO_CLOSE))
	$(call run_stage,$(TOP_BUILD)/stamps/eco_close_judge,$(TOP_BUILD)/5_eco_close.odb flow/rxb_top/eco_judge.tcl flow/rxb_top/modes.tcl flow/common/spef.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_BUILD)/reports/5_eco_close_judged_bist.rpt,$(TOP_ECO_JUDGE))

final-top: eco-close-top
	$(call run_stage,$(TOP_BUILD)/stamps/final,$(TOP_BUILD)/5_eco_close.odb $(TOP_VIEWS) flow/finish.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_BUILD)/6_final.odb,export FINISH_INPUT=5_eco_close.odb && $(call top_stage,flow/finish.tcl,6_final))

# The partition's own GDS replaces its abstract.
gds-top: final-top
	$(call run_stage,$(TOP_BUILD)/stamps/gds,$(TOP_BUILD)/6_final.def $(FLOW_BUILD)/rxb_demod/6_final.gds,$(TOP_BUILD)/6_final.gds,\
	  $(call stream_out,rxb_top,$(TOP_SRAMS),$(DEMOD_VIEWS)/rxb_demod.lef,$(FLOW_BUILD)/rxb_demod/6_final.gds))

# The top's hand-off views: abstract LEF and a timing model per corner, each
# corner in a session of its own
TOP_VIEWS_OUT = $(TOP_BUILD)/views
abstract-top: final-top
	$(call run_stage,$(TOP_BUILD)/stamps/abstract,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_VIEWS) flow/abstract.tcl flow/common/spef.tcl $(COMMON_TCL) $(TOP_SDC),$(TOP_VIEWS_OUT)/rxb_top_typ.lib,\
	  mkdir -p $(TOP_VIEWS_OUT) && for corner in slow fast typ; do \
	    CORNER=$$corner LEVEL=rxb_top openroad -exit -no_init -threads $(TOP_CORES) -log $(TOP_BUILD)/logs/6_abstract_$$corner.log flow/abstract.tcl || exit 1; \
	  done)

# CI does not place the top, so its early run reads the synthesized netlist.
early-top: synth-top
	$(SIGNOFF) run signoff/rxb_top.toml --early $(TOP_BUILD)/results/1_2_yosys.v

check-floorplan-top:
	python3 scripts/check_floorplan.py rxb_top $(TOP_BUILD)/reports/place.json
