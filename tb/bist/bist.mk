# Memory BIST simulation on the final netlists

DEMOD_NETLIST ?= build/flow/rxb_demod/6_final.v
TOP_NETLIST ?= build/flow/rxb_top/6_final.v

.PHONY: bist-gates bist-rtl

bist-gates:
	bash tb/bist/run_bist.sh $(DEMOD_NETLIST) $(TOP_NETLIST)

bist-rtl:
	bash tb/bist/run_bist.sh --rtl
