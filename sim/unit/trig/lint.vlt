`verilator_config
// the yosys ECP5 cell library is read for its black-box ports, and its simulation
// models for the CCU2C and PFUMX cells of the seed path
lint_off -file "*/ecp5/cells_bb.v"
lint_off -file "*/ecp5/cells_sim.v"
lint_off -file "*/ecp5/*.vh"

// out_tx's own cycle count takes rst as a plain input, to follow the link timebase while
// the word registers are held in reset
lint_off -rule SYNCASYNCNET -file "*rtl/trig/out_tx.v" -match "*rst*"
