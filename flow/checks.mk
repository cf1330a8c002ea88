# Own physical checks that signoff does not make; included after flow/scan.mk

.PHONY: check-shift-edges check-hold-share flat-timing estimated-spef

LEVEL ?= rxb_top
CHECK_DIR = build/checks/$(LEVEL)
NETLIST ?= $(FLOW_BUILD)/$(LEVEL)/6_final.v
# Parasitics of each corner (slow with the largest RC, fast with the smallest),
# as the level's signoff run extracted them
SPEF ?= build/signoff/$(LEVEL)-func/parasitics/{corner}.spef
DATABASE ?= $(FLOW_BUILD)/$(LEVEL)/6_final.odb
PARTITION_NETLIST ?= $(FLOW_BUILD)/rxb_demod/6_final.v
PARTITION_SPEF ?= build/signoff/rxb_demod-func/parasitics/{corner}.spef
STA = sta -no_init -no_splash -exit

# One flat OpenSTA session. Arguments: mode, corner, script, report, more variables.
sta_session = LEVEL=$(LEVEL) MODE=$(1) CORNER=$(2) NETLIST=$(NETLIST) SPEF=$(SPEF) \
  PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF) REPORT=$(4) $(5) \
  $(STA) $(3) >$(basename $(4)).log 2>&1 || echo "$(3) stopped in $(1) at $(2), see $(basename $(4)).log"

# Shift edges of every group at slow, typical and fast
SHIFT_CORNERS = slow typ fast
check-shift-edges:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/shift_edges_*.txt
	@for corner in $(SHIFT_CORNERS); do \
	  $(call sta_session,shift,$$corner,flow/sta/shift_edges.tcl,$(CHECK_DIR)/shift_edges_$$corner.txt); \
	done
	python3 scripts/check_shift_edges.py $(foreach corner,$(SHIFT_CORNERS),$(CHECK_DIR)/shift_edges_$(corner).txt)

# Hold-repair buffers against the level's standard-cell area
check-hold-share:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/cells.txt
	DATABASE=$(DATABASE) CELLS=$(CHECK_DIR)/cells.txt openroad -no_init -no_splash -exit -threads 1 \
	  flow/sta/cell_areas.tcl >$(CHECK_DIR)/cells.log 2>&1 || echo "cell list stopped, see $(CHECK_DIR)/cells.log"
	python3 scripts/check_hold_share.py $(CHECK_DIR)/cells.txt

# Every mode at slow and fast, one session each
FLAT_MODES = func shift capture bist
FLAT_CORNERS = slow fast
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/flat_$(mode)_$(corner).txt))
flat-timing:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(FLAT_REPORTS)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call sta_session,$$mode,$$corner,flow/sta/flat_timing.tcl,$(CHECK_DIR)/flat_$${mode}_$$corner.txt,PATHS=$(CHECK_DIR)/flat_$${mode}_$${corner}_paths.rpt); \
	  done; \
	done
	python3 scripts/check_flat_timing.py $(FLAT_REPORTS) --summary $(CHECK_DIR)/flat_timing.txt

# The same sessions one mode at a time, so that make signoff can run the modes
# side by side, and the check over all of them once they have ended
.PHONY: flat-timing-mode flat-timing-check
flat-timing-mode:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/flat_$(FLAT_MODE)_$(corner).txt)
	@for corner in $(FLAT_CORNERS); do \
	  $(call sta_session,$(FLAT_MODE),$$corner,flow/sta/flat_timing.tcl,$(CHECK_DIR)/flat_$(FLAT_MODE)_$$corner.txt,PATHS=$(CHECK_DIR)/flat_$(FLAT_MODE)_$${corner}_paths.rpt); \
	done

flat-timing-check:
	python3 scripts/check_flat_timing.py $(FLAT_REPORTS) --summary $(CHECK_DIR)/flat_timing.txt

# Slack of the axil_clk and clk crossings, flat in func at slow and fast, for
# the integration notes (a report, not a check)
.PHONY: crossings
crossings:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/crossings_$(corner).txt $(CHECK_DIR)/crossings_$(corner)_paths.rpt)
	@for corner in $(FLAT_CORNERS); do \
	  $(call sta_session,func,$$corner,flow/sta/crossings.tcl,$(CHECK_DIR)/crossings_$$corner.txt,PATHS=$(CHECK_DIR)/crossings_$${corner}_paths.rpt); \
	  grep -q '^end$$' $(CHECK_DIR)/crossings_$$corner.txt 2>/dev/null || { echo "no crossing report at $$corner"; exit 1; }; \
	  cat $(CHECK_DIR)/crossings_$$corner.txt; \
	done

# Mean clock arrivals at the top's and at the partitions' registers, flat in
# func at slow and fast, for the integration notes (a report, not a check)
.PHONY: arrivals
arrivals:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(foreach corner,$(FLAT_CORNERS),$(CHECK_DIR)/arrivals_$(corner).txt)
	@for corner in $(FLAT_CORNERS); do \
	  $(call sta_session,func,$$corner,flow/sta/arrivals.tcl,$(CHECK_DIR)/arrivals_$$corner.txt); \
	  grep -q '^end$$' $(CHECK_DIR)/arrivals_$$corner.txt 2>/dev/null || { echo "no arrival report at $$corner"; exit 1; }; \
	  cat $(CHECK_DIR)/arrivals_$$corner.txt; \
	done

# Netlist and placement estimates of a level that is not routed yet, to time it
# flat before routing with NETLIST=build/checks/LEVEL/estimated.v and
# SPEF=build/checks/LEVEL/estimated.spef
estimated-spef:
	@mkdir -p $(CHECK_DIR)
	DATABASE=$(DATABASE) NETLIST=$(CHECK_DIR)/estimated.v SPEF=$(CHECK_DIR)/estimated.spef openroad -no_init -no_splash -exit -threads 1 \
	  flow/sta/estimate_spef.tcl >$(CHECK_DIR)/estimated_spef.log 2>&1

# Static IR drop of the partition and the top added per rail and workload
IR_REPORTS = $(foreach run,rxb_demod-func rxb_demod-shift rxb_top-func rxb_top-shift,build/signoff/$(run)/report.json)
.PHONY: check-ir-sum
check-ir-sum:
	@mkdir -p build/checks
	python3 scripts/check_ir_sum.py $(IR_REPORTS) --summary build/checks/ir_sum.txt

# Reset-domain crossings of the partition and the top on their RTL, in every
# mode's case analysis
RDC_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach size,256x32 512x32 64x64,$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
RDC_CHECK = python3 scripts/check_reset_crossings.py --config constraints/reset_crossings.toml \
  $(foreach liberty,$(RDC_LIBERTY),--liberty $(liberty))
.PHONY: check-reset-crossings
check-reset-crossings:
	@mkdir -p build/rdc
	@status=0; \
	$(RDC_CHECK) --top rxb_demod --modes signoff/rxb_demod.toml --build build/rdc/rxb_demod \
	  $(sort $(DEMOD_RTL)) >build/rdc/rxb_demod.txt || status=1; \
	$(RDC_CHECK) --top rxb_top --modes signoff/rxb_top.toml --build build/rdc/rxb_top \
	  $(sort $(TOP_RTL)) >build/rdc/rxb_top.txt || status=1; \
	cat build/rdc/rxb_demod.txt build/rdc/rxb_top.txt; \
	exit $$status

# Each check must fail on its bad input from tests/cases
.PHONY: checks-bad-inputs
checks-bad-inputs:
	@mkdir -p build/checks
	! python3 scripts/check_hold_share.py tests/cases/checks_hold_cells.txt
	! python3 scripts/check_shift_edges.py $(foreach corner,slow typ fast,tests/cases/checks_shift_edges/$(corner).txt)
	! python3 scripts/check_flat_timing.py $(wildcard tests/cases/checks_flat_timing/*.txt) --summary build/checks/bad_flat_timing.txt
	cp signoff/rxb_demod.toml build/checks/bad_power_sources.toml
	! python3 scripts/power_sources.py tests/cases/checks_power_sources.txt build/checks/bad_power_sources.toml
	! python3 scripts/check_ir_sum.py $(foreach run,rxb_demod-func rxb_demod-shift rxb_top-func rxb_top-shift_over,tests/cases/checks_ir_sum/$(run).json)
	! python3 scripts/check_ir_sum.py $(foreach run,rxb_demod-func rxb_demod-shift rxb_top-func_no_vss rxb_top-shift,tests/cases/checks_ir_sum/$(run).json)
	@mkdir -p build/rdc-bad
	! python3 scripts/check_reset_crossings.py --top rdc_bad --build build/rdc-bad tests/cases/rdc_bad/rdc_bad.sv >build/rdc-bad/report.txt
	grep -q '^violation  *cleared (clk; rst_n) -> held D (clk; none)' build/rdc-bad/report.txt
	# Feed-sweep logs of delay 14, edited: a frame that the model receives, and a BAD_FCS count
	! python3 model/check_feed_misses.py tests/cases/feed_misses/received.log >build/checks/feed_misses_received.txt
	grep -q 'no alignment of edge 80 makes the model miss the same frames' build/checks/feed_misses_received.txt
	! python3 model/check_feed_misses.py tests/cases/feed_misses/counted.log >build/checks/feed_misses_counted.txt
	grep -q 'channel 6 counters \[0, 1, 0, 0\] after a missed frame' build/checks/feed_misses_counted.txt
	@echo "every check failed on its bad input"

# Supply feed points of a level, written into its signoff configuration
.PHONY: power-sources
power-sources:
	@mkdir -p $(CHECK_DIR)
	DATABASE=$(FLOW_BUILD)/$(LEVEL)/3_pdn.odb SOURCES=$(CHECK_DIR)/power_sources.txt openroad -no_init -no_splash -exit -threads 1 \
	  flow/sta/power_sources.tcl >$(CHECK_DIR)/power_sources.log 2>&1 || (cat $(CHECK_DIR)/power_sources.log; exit 1)
	python3 scripts/power_sources.py $(CHECK_DIR)/power_sources.txt signoff/$(LEVEL).toml
