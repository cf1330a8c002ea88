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

# Each chain ends in a latch that holds the last bit for half a cycle, so that
# the next group, which shifts later, takes the old value.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain ends, open while clk is low"

[power]
workload = "$workload"
mode = "$variant"
# The top feeds the TopMetal1 straps through its TopMetal2 straps. Only the
# straps' north and south ends are taken as feed points here, which is the
# worst case for the middle rows.
sources.VDD = [
  ["TopMetal1", 25.12, 12.0], ["TopMetal1", 25.12, 978.0], ["TopMetal1", 100.72, 12.0], ["TopMetal1", 100.72, 978.0],
  ["TopMetal1", 176.32, 12.0], ["TopMetal1", 176.32, 978.0], ["TopMetal1", 251.92, 12.0], ["TopMetal1", 251.92, 978.0],
  ["TopMetal1", 327.52, 12.0], ["TopMetal1", 327.52, 978.0], ["TopMetal1", 403.12, 12.0], ["TopMetal1", 403.12, 978.0],
  ["TopMetal1", 478.72, 12.0], ["TopMetal1", 478.72, 978.0], ["TopMetal1", 554.32, 12.0], ["TopMetal1", 554.32, 978.0],
  ["TopMetal1", 629.92, 12.0], ["TopMetal1", 629.92, 978.0], ["TopMetal1", 705.52, 12.0], ["TopMetal1", 705.52, 978.0],
  ["TopMetal1", 781.12, 12.0], ["TopMetal1", 781.12, 978.0], ["TopMetal1", 856.72, 12.0], ["TopMetal1", 856.72, 978.0],
  ["TopMetal1", 932.32, 12.0], ["TopMetal1", 932.32, 978.0],
]
sources.VSS = [
  ["TopMetal1", 62.92, 12.0], ["TopMetal1", 62.92, 978.0], ["TopMetal1", 138.52, 12.0], ["TopMetal1", 138.52, 978.0],
  ["TopMetal1", 214.12, 12.0], ["TopMetal1", 214.12, 978.0], ["TopMetal1", 289.72, 12.0], ["TopMetal1", 289.72, 978.0],
  ["TopMetal1", 365.32, 12.0], ["TopMetal1", 365.32, 978.0], ["TopMetal1", 440.92, 12.0], ["TopMetal1", 440.92, 978.0],
  ["TopMetal1", 516.52, 12.0], ["TopMetal1", 516.52, 978.0], ["TopMetal1", 592.12, 12.0], ["TopMetal1", 592.12, 978.0],
  ["TopMetal1", 667.72, 12.0], ["TopMetal1", 667.72, 978.0], ["TopMetal1", 743.32, 12.0], ["TopMetal1", 743.32, 978.0],
  ["TopMetal1", 818.92, 12.0], ["TopMetal1", 818.92, 978.0], ["TopMetal1", 894.52, 12.0], ["TopMetal1", 894.52, 978.0],
  ["TopMetal1", 970.12, 12.0], ["TopMetal1", 970.12, 978.0],
]
