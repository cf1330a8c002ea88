include = "signoff/rxb_top.limits.toml"
name = "rxb_top-$variant"
design = "designs/rxb_top.json"

# axil_clk is clk divided by two outside the chip, with aligned rising edges
related_clocks = [["axil_clk", "clk"]]

# Power runs: variant func takes the workload run, variant shift the scan
# shift run. The database may be pointed at an earlier stage with -D database=...
# while the flow stops short of the final one (signoff run signoff/rxb_top.toml -D variant=shift -D workload=test=scan_shift).
[vars]
variant = "func"
workload = "test=workload"
database = "build/flow/rxb_top/6_final.odb"

[files]
synth = "build/flow/rxb_top/results/1_2_yosys.v"
odb = "$database"
gds = "build/flow/rxb_top/6_final.gds"

# Memory BIST with a coupling fault in one SRAM model at a time, which March C- finds only with
# its last read, so the result must wait for every read in flight. The fault is bound into the
# SRAM model, which the design's own testbench may not reach, so this stays an extra bench.
[[extra_bench]]
top = "rxb_top_march_tb"
files = ["tb/rxb_sram_coupling_fault.sv", "tb/rxb_top_march_tb.sv"]
plusargs = [
  "+fault=none",
  "+fault=demod0 +fault_bit=0",
  "+fault=demod1 +fault_bit=31",
  "+fault=demod2 +fault_bit=5",
  "+fault=demod3 +fault_bit=18",
  "+fault=bank0 +fault_bit=7",
  "+fault=bank1 +fault_bit=24",
  "+fault=bank2 +fault_bit=0",
  "+fault=bank3 +fault_bit=31",
  "+fault=queue +fault_bit=63",
]

# Port budgets that the specification leaves at 40% of the port's clock:
# m_axis_tready, irq, the BIST result and scan_in in the functional clocks,
# and every other port on the top's shift edge in scan shift. scan_out leaves
# from a lockup latch that opens on its clock's falling edge, so it keeps 25%
# in every mode.
[[timing.port]]
name = "m_axis_tready"
modes = ["func", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "irq"
modes = ["func", "capture", "bist"]
output_pct = [0, 40]

[[timing.port]]
name = "mbist_*"
modes = ["func", "capture", "bist"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[mode]]
name = "func"
sdc = [
  "constraints/rxb_top/clocks.sdc",
  "constraints/rxb_top/func.sdc",
  "constraints/rxb_top/electrical.sdc",
  "constraints/rxb_top/resets.sdc",
  "constraints/rxb_top/crossings.sdc",
  "constraints/rxb_top/interfaces.sdc",
]

[[mode]]
name = "shift"
sdc = [
  "constraints/rxb_top/shift.sdc",
  "constraints/rxb_top/electrical.sdc",
  "constraints/rxb_top/resets.sdc",
  "constraints/rxb_top/shift_ports.sdc",
]

[[mode]]
name = "capture"
sdc = [
  "constraints/rxb_top/clocks.sdc",
  "constraints/rxb_top/capture.sdc",
  "constraints/rxb_top/electrical.sdc",
  "constraints/rxb_top/resets.sdc",
  "constraints/rxb_top/crossings.sdc",
  "constraints/rxb_top/interfaces.sdc",
]

[[mode]]
name = "bist"
sdc = [
  "constraints/rxb_top/clocks.sdc",
  "constraints/rxb_top/bist.sdc",
  "constraints/rxb_top/electrical.sdc",
  "constraints/rxb_top/resets.sdc",
  "constraints/rxb_top/crossings.sdc",
  "constraints/rxb_top/interfaces.sdc",
]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rxb_demod"
lef = "build/flow/rxb_demod/views/rxb_demod.lef"
gds = "build/flow/rxb_demod/6_final.gds"
lib = { slow = "build/flow/rxb_demod/views/rxb_demod_slow.lib", typical = "build/flow/rxb_demod/views/rxb_demod_typ.lib", fast = "build/flow/rxb_demod/views/rxb_demod_fast.lib" }
report = "build/signoff/rxb_demod-func/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan muxes, lockup latches and chains are added to the netlist after synthesis"

# The RTL ties each partition's scan_in low, and stitching drives it from the
# top's lockup latch or the previous partition's scan_out. With scan_en low the
# partition does not read scan_in, which its own rtl check covers.
[[inserted]]
hold = { "u_demod*/scan_in" = 0 }
stage = "layout"
reason = "stitching rewires the partitions' scan_in from the tie to the chains"

# Lockup latch at the end of each of the top's chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain ends in a lockup latch that is open while the top's group clock is low, so the first partition, which shifts later, takes the old value"

# The slave answers only OKAY (00) and SLVERR (10)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the interface gives only OKAY and SLVERR responses, whose low bit is zero, and never EXOKAY or DECERR"

# Register bus bits that the register map never uses
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers sit at word addresses and the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "the interface accepts the write strobes and ignores them, since every write writes the whole register"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register is wider than 16 bits (CHANNEL_ENABLE and the partition registers), and the read-only ones ignore writes"

# Crossings: resets and the BIST request come from outside pins, the ADC FIFO
# crosses between adc_clk and clk, and the ADC overflow count into axil_clk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n", "axil_rst_n"]
modes = ["func", "bist"]
reason = "outside pins, released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "adc_rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every reset directly with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "an outside pin, a level held for the whole BIST run"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held for a whole test pattern; the tester stops every clock while they change"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.write_gray", "u_adc_fifo.read_gray", "u_adc_fifo.write_binary[3]", "u_adc_fifo.read_binary[3]"]
reason = "Gray pointers of the ADC sample FIFO; synthesis merges each pointer's top Gray bit with the equal binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.g_entry*"]
reason = "FIFO words, read only once the write pointer that covers them has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.overflow_gray"]
stages = 4
gated_by = ["u_axil_regs.u_slave.u_adc_run_sync.q"]
reason = "ADC overflow count, Gray-coded, read in axil_clk; its last stage reads zero while the ADC reset is seen, because the reset clears every bit at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_reset_sync.u_sync.q"]
to = ["u_axil_regs.u_slave.u_adc_run_sync.stage1"]
reason = "ADC reset state, seen in axil_clk to clear the overflow count's crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_capture.write_clear", "u_adc_fifo.read_cleared"]
to = ["u_adc_fifo.u_write_clear_sync.stage1", "u_adc_capture.u_read_cleared_sync.stage1"]
reason = "clear state of one side of the ADC FIFO, seen by the other side"

# Supply taps: three for each net on the north and south edges, where the
# chip's ring meets the outermost TopMetal2 straps
[power]
workload = "$workload"
mode = "$variant"
# Feed points, generated by make power-sources from the power grid database
sources.VDD = [
  ["TopMetal2", 579.40, 26.04],
  ["TopMetal2", 579.40, 2270.81],
  ["TopMetal2", 1737.84, 26.04],
  ["TopMetal2", 1737.84, 2270.81],
  ["TopMetal2", 2896.28, 26.04],
  ["TopMetal2", 2896.28, 2270.81],
]
sources.VSS = [
  ["TopMetal2", 619.40, 44.94],
  ["TopMetal2", 619.40, 2289.71],
  ["TopMetal2", 1777.84, 44.94],
  ["TopMetal2", 1777.84, 2289.71],
  ["TopMetal2", 2936.28, 44.94],
  ["TopMetal2", 2936.28, 2289.71],
]
# End of generated feed points
