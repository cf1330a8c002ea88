# Standalone SDC of one level and mode, written from the final database

set corners {slow fast}
set reading_db 1
source flow/common/setup.tcl
source flow/common/checks.tcl
read_db $::env(DATABASE)

# Parasitics at each corner, scaled as sign-off reads them
foreach corner $corners {
  read_spef -corner $corner [file rootname $::env(DATABASE)]_$corner.spef
}

# Constraints of the mode
# Each port budget takes as its reference pin the register nearest the mean
# clock arrival at both corners, and write_sdc keeps only that pin.
set ::clock_tree_built 1
read_constraints [split $::env(SDC_FILES)]
set_propagated_clock [all_clocks]

# Five decimals give back every figure of the constraint files, such as
# 2.12765 ns (a quarter of the clk period), which four would round down.
write_sdc -no_timestamp -digits 5 $::env(OUTPUT)
