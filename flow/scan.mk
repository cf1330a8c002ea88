# Scan stitching, chain check and shift simulation; included after flow/flow.mk

.PHONY: scan-demod scan-top check-chains-demod check-chains shift-demod shift-top shift-final

SCAN_DEMOD = $(FLOW_BUILD)/rxb_demod
SCAN_TOP = $(FLOW_BUILD)/rxb_top

scan-demod: place-demod
	$(call run_stage,$(SCAN_DEMOD)/stamps/scan,$(SCAN_DEMOD)/3_place.odb flow/stitch.tcl $(COMMON_TCL) $(DEMOD_SDC),$(SCAN_DEMOD)/3_scan.odb,$(call openroad_stage,rxb_demod,flow/stitch.tcl,3_scan))

scan-top: place-top
	$(call run_stage,$(SCAN_TOP)/stamps/scan,$(SCAN_TOP)/3_place.odb flow/stitch.tcl $(COMMON_TCL) $(TOP_SDC),$(SCAN_TOP)/3_scan.odb,$(call openroad_stage,rxb_top,flow/stitch.tcl,3_scan))

check-chains-demod: scan-demod
	python3 scripts/check_chains.py $(SCAN_DEMOD)/rxb_demod_chains.json --netlist $(SCAN_DEMOD)/rxb_demod_scan.v

check-chains: scan-demod scan-top
	python3 scripts/check_chains.py $(SCAN_DEMOD)/rxb_demod_chains.json $(SCAN_TOP)/rxb_top_chains.json \
	  --netlist $(SCAN_DEMOD)/rxb_demod_scan.v --netlist $(SCAN_TOP)/rxb_top_scan.v

shift-demod: scan-demod
	bash tb/scan/run_shift.sh rxb_demod $(SCAN_DEMOD)

shift-top: scan-demod scan-top
	bash tb/scan/run_shift.sh rxb_top $(SCAN_DEMOD) $(SCAN_TOP)

# The same flush on the final netlists of the partition and of the assembled top
shift-final:
	OUT_NAME=final DEMOD_NETLIST=$(DEMOD_NETLIST) bash tb/scan/run_shift.sh rxb_demod $(SCAN_DEMOD)
	OUT_NAME=final DEMOD_NETLIST=$(DEMOD_NETLIST) TOP_NETLIST=$(TOP_NETLIST) bash tb/scan/run_shift.sh rxb_top $(SCAN_DEMOD) $(SCAN_TOP)
