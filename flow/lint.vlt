`verilator_config
// Vendor library and simulation models are read for their ports only
lint_off -file "/usr/local/share/yosys/*"
lint_off -file "*/sim/cells/*"
lint_off -file "sim/cells/*"

// rst_a leaves reset_sync released on an array clock edge, so the lane's flops that
// take it synchronously and the others that take it asynchronously leave reset on the
// same edge
lint_off -rule SYNCASYNCNET -file "*rtl/*" -match "*rst*"

// hold_delay's LUTs leave their unused inputs open, which nextpnr would otherwise route
// from the ground net
lint_off -rule PINCONNECTEMPTY -file "*rtl/common/hold_delay.v"

// vme_slave samples DS0* in its synchronizer and also catches every high between two
// samples in a flop that DS0* sets directly
lint_off -rule SYNCASYNCNET -file "*rtl/*" -match "*vme_ds0_n*"
