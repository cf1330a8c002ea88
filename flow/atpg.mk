# Stuck-at fault coverage of the capture cycle; included after flow/checks.mk

.PHONY: fault-coverage fault-crosscheck atpg-cases atpg-bad-inputs

ATPG_DIR = build/atpg
ATPG_TOOL = $(ATPG_DIR)/bin/rxb_atpg
ATPG_CELLS = $(ATPG_DIR)/cells.txt
ATPG_SOURCES = $(wildcard scripts/atpg/*.cpp scripts/atpg/*.h)
ATPG_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

$(ATPG_TOOL): $(ATPG_SOURCES)
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -Wall -o $@ $(filter %.cpp,$(ATPG_SOURCES)) -lz3

$(ATPG_CELLS): scripts/atpg_cells.py scripts/scan_cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/atpg_cells.py $@ $(ATPG_LIBERTY)

# Capture settings of each level. The partition's instances in the top are
# black boxes, so the top also reads the partition's netlist for their ports.
LEVEL ?= rxb_top
NETLIST ?= $(FLOW_BUILD)/$(LEVEL)/6_final.v
PARTITION_NETLIST ?= $(FLOW_BUILD)/rxb_demod/6_final.v
ATPG_SETTINGS_rxb_demod = --clock clk --tie test_mode=1 --tie mbist_en=0 --reset rst_n=1 --scan-enable scan_en=0 \
  --scan-port scan_in --scan-port scan_out
ATPG_SETTINGS_rxb_top = --clock clk,axil_clk --clock adc_clk \
  --held-clock scan_clk_top --held-clock scan_clk_p0 --held-clock scan_clk_p1 --held-clock scan_clk_p2 --held-clock scan_clk_p3 \
  --tie test_mode=1 --tie mbist_en=0 --reset rst_n=1 --reset adc_rst_n=1 --reset axil_rst_n=1 --scan-enable scan_en=0 \
  --scan-port scan_in --scan-port scan_out --black-box rxb_demod --netlist $(ATPG_DIR)/$(LEVEL)/partition.v
ATPG_SECONDS ?= 900

# The netlists are copied first, so that a later stage cannot change them during the run.
fault-coverage: $(ATPG_TOOL) $(ATPG_CELLS)
	@test -n "$(ATPG_SETTINGS_$(LEVEL))" || { echo "ATPG FAIL: no capture settings for level $(LEVEL)"; exit 1; }
	@mkdir -p $(ATPG_DIR)/$(LEVEL)
	cp $(NETLIST) $(ATPG_DIR)/$(LEVEL)/netlist.v
	$(if $(filter rxb_top,$(LEVEL)),cp $(PARTITION_NETLIST) $(ATPG_DIR)/$(LEVEL)/partition.v)
	$(ATPG_TOOL) --cells $(ATPG_CELLS) --top $(LEVEL) --netlist $(ATPG_DIR)/$(LEVEL)/netlist.v $(ATPG_SETTINGS_$(LEVEL)) \
	  --sat-seconds $(ATPG_SECONDS) --report $(ATPG_DIR)/$(LEVEL)/report.txt --faults $(ATPG_DIR)/$(LEVEL)/faults.txt \
	  > $(ATPG_DIR)/$(LEVEL)/run.log 2>&1 || { tail -5 $(ATPG_DIR)/$(LEVEL)/run.log; exit 1; }
	@printf '\nThe netlist was copied from %s (sha1 %s).\n' $(NETLIST) \
	  $$(sha1sum < $(ATPG_DIR)/$(LEVEL)/netlist.v | cut -c1-40) >> $(ATPG_DIR)/$(LEVEL)/report.txt
	cat $(ATPG_DIR)/$(LEVEL)/report.txt

# Good-machine capture of a few kept patterns against Icarus with the cell models
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ATPG_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(SRAM_MODELS)/$(sram).v)
ATPG_CROSSCHECK_rxb_demod = --clock clk
ATPG_CROSSCHECK_rxb_top = --clock clk --clock adc_clk --clock axil_clk --black-box rxb_demod $(ATPG_DIR)/$(LEVEL)/crosscheck/partition.v
crosscheck = python3 scripts/atpg_crosscheck.py $(1) $(2) $(3) --liberty $(word 1,$(ATPG_LIBERTY)) \
  $(foreach model,$(ATPG_MODELS),--model $(model)) --netlist $(4) $(5)
fault-crosscheck: $(ATPG_TOOL) $(ATPG_CELLS)
	@test -n "$(ATPG_SETTINGS_$(LEVEL))" || { echo "CROSSCHECK FAIL: no capture settings for level $(LEVEL)"; exit 1; }
	@mkdir -p $(ATPG_DIR)/$(LEVEL)/crosscheck
	cp $(NETLIST) $(ATPG_DIR)/$(LEVEL)/crosscheck/netlist.v
	$(if $(filter rxb_top,$(LEVEL)),cp $(PARTITION_NETLIST) $(ATPG_DIR)/$(LEVEL)/crosscheck/partition.v)
	$(ATPG_TOOL) --cells $(ATPG_CELLS) --top $(LEVEL) --netlist $(ATPG_DIR)/$(LEVEL)/crosscheck/netlist.v \
	  $(subst $(ATPG_DIR)/$(LEVEL)/partition.v,$(ATPG_DIR)/$(LEVEL)/crosscheck/partition.v,$(ATPG_SETTINGS_$(LEVEL))) \
	  --patterns 640 --sat-seconds 0 --report $(ATPG_DIR)/$(LEVEL)/crosscheck/report.txt \
	  --dump-patterns 8 $(ATPG_DIR)/$(LEVEL)/crosscheck/patterns.txt > $(ATPG_DIR)/$(LEVEL)/crosscheck/run.log 2>&1 \
	  || { tail -5 $(ATPG_DIR)/$(LEVEL)/crosscheck/run.log; exit 1; }
	$(call crosscheck,$(ATPG_DIR)/$(LEVEL)/crosscheck/patterns.txt,$(LEVEL),$(ATPG_DIR)/$(LEVEL)/crosscheck,\
	  $(ATPG_DIR)/$(LEVEL)/crosscheck/netlist.v,$(ATPG_CROSSCHECK_$(LEVEL)))

# Small netlists with known fault counts
ATPG_CASE_SETTINGS = --reset rst_n=1 --scan-enable scan_en=0 --scan-port scan_in --scan-port scan_out --black-box partition
ATPG_DOMAINS_CLOCKS = --clock clk --clock adc_clk --held-clock scan_clk
atpg-cases: $(ATPG_TOOL) $(ATPG_CELLS)
	@mkdir -p $(ATPG_DIR)/cases
	@for case in redundant gated blackbox domains clear; do \
	  netlists="tests/cases/atpg/$$case.v $$(test $$case = blackbox && echo tests/cases/atpg/blackbox_partition.v)"; \
	  clocks="$$(test $$case = domains && echo '$(ATPG_DOMAINS_CLOCKS)' || echo --clock clk)"; \
	  $(ATPG_TOOL) --cells $(ATPG_CELLS) --top $$case $$(printf -- '--netlist %s ' $$netlists) $$clocks $(ATPG_CASE_SETTINGS) \
	    --report $(ATPG_DIR)/cases/$$case.txt --dump-patterns 2 $(ATPG_DIR)/cases/$$case.patterns \
	    > $(ATPG_DIR)/cases/$$case.log 2>&1 || { cat $(ATPG_DIR)/cases/$$case.log; exit 1; }; \
	  python3 scripts/check_atpg_report.py $(ATPG_DIR)/cases/$$case.txt tests/cases/atpg/$$case.expect || exit 1; \
	done
	$(call crosscheck,$(ATPG_DIR)/cases/gated.patterns,gated,$(ATPG_DIR)/cases/gated,tests/cases/atpg/gated.v,--clock clk)
	$(call crosscheck,$(ATPG_DIR)/cases/blackbox.patterns,blackbox,$(ATPG_DIR)/cases/blackbox,tests/cases/atpg/blackbox.v,\
	  --clock clk --black-box partition tests/cases/atpg/blackbox_partition.v)
	$(call crosscheck,$(ATPG_DIR)/cases/domains.patterns,domains,$(ATPG_DIR)/cases/domains,tests/cases/atpg/domains.v,\
	  --clock clk --clock adc_clk)

atpg-bad-inputs: atpg-cases
	@for case in bad_unknown_cell bad_statement bad_floating bad_loop bad_no_flops missing; do \
	  if $(ATPG_TOOL) --cells $(ATPG_CELLS) --top $$case --netlist tests/cases/atpg/$$case.v --clock clk \
	    --report $(ATPG_DIR)/cases/$$case.txt > $(ATPG_DIR)/cases/$$case.log 2>&1; then \
	    echo "ATPG passed on bad input $$case"; exit 1; \
	  fi; \
	  grep -h 'ATPG FAIL' $(ATPG_DIR)/cases/$$case.log; \
	done
	! python3 scripts/check_atpg_report.py $(ATPG_DIR)/cases/redundant.txt tests/cases/atpg/bad_counts.expect
	$(ATPG_TOOL) --cells $(ATPG_CELLS) --top redundant --netlist tests/cases/atpg/redundant.v --clock clk \
	  --report $(ATPG_DIR)/cases/unset.txt > $(ATPG_DIR)/cases/unset.log 2>&1
	! python3 scripts/check_atpg_report.py $(ATPG_DIR)/cases/unset.txt tests/cases/atpg/redundant.expect
	awk '!done && /^capture u_flop [01]$$/ { $$3 = 1 - $$3; done = 1 } 1' \
	  $(ATPG_DIR)/cases/gated.patterns > $(ATPG_DIR)/cases/gated_wrong.patterns
	! cmp -s $(ATPG_DIR)/cases/gated.patterns $(ATPG_DIR)/cases/gated_wrong.patterns
	! $(call crosscheck,$(ATPG_DIR)/cases/gated_wrong.patterns,gated,$(ATPG_DIR)/cases/gated_wrong,tests/cases/atpg/gated.v,--clock clk)
	@echo "the fault simulator and its checks failed on every bad input"

checks-bad-inputs: atpg-bad-inputs
