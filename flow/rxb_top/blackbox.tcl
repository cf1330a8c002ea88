# The partition is a black box here, and slang records its default parameter
# on each instance, which OpenROAD's netlist reader refuses. The RTL overrides
# nothing, so the value is dropped.
setparam -unset CORRELATORS t:rxb_demod
