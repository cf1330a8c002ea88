include = "signoff/rxb_demod.limits.toml"
name = "rxb_demod-$variant"
design = "designs/rxb_demod.json"

# Power runs: variant func takes the workload run, variant shift the scan
# shift run. The database may be pointed at an earlier stage with -D database=...
# while the flow stops short of the final one (signoff run signoff/rxb_demod.toml -D variant=shift -D workload=test=scan_shift).
[vars]
variant = "func"
workload = "test=workload"
database = "build/flow/rxb_demod/6_final.odb"

[files]
synth = "build/flow/rxb_demod/results/1_2_yosys.v"
odb = "$database"
gds = "build/flow/rxb_demod/6_final.gds"

# Port budgets of the partition: every port is registered at its edge, so
# both sides get 40% of the period, 8.5106 ns in func and 40 ns in shift.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 15

[[mode]]
name = "func"
sdc = ["constraints/rxb_demod/func.sdc", "constraints/rxb_demod/interfaces.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxb_demod/shift.sdc", "constraints/rxb_demod/interfaces.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxb_demod/capture.sdc", "constraints/rxb_demod/interfaces.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rxb_demod/bist.sdc", "constraints/rxb_demod/interfaces.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's SRAMs, for the top's testbench, which tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan flops are swapped in after synthesis, with scan_en on every SCE pin and
# the chains stitched by location after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan muxes and chains are added to the netlist after synthesis"

[power]
workload = "$workload"
mode = "$variant"
