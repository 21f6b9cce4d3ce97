#!/bin/bash
# I/O-only placement run of the frozen pinout
set -euo pipefail

cd "$(dirname "$0")/../.."
OUT=${OUT:-build/pins/iofreeze}
LPF=${LPF:-constraints/tau_top.lpf}
SEED=${SEED:-1}
export TMPDIR=/tmp
mkdir -p "$OUT"

# Pin plan against the committed LPF and table
python3 flow/iofreeze/pins.py --check

# Lint, with the vendor cell declarations of yosys in place
DATDIR=$(yosys-config --datdir)
SOURCES="rtl/common/reset_sync.v rtl/common/sync_bit.v rtl/top/stop_release.v rtl/top/tau_clocks.v"
SOURCES="$SOURCES rtl/top/trigger_capture.v rtl/top/readout_launch.v flow/iofreeze/tau_top_io.v"
printf '`verilator_config\nlint_off -file "%s/ecp5/*"\n' "$DATDIR" > "$OUT/vendor.vlt"
verilator --lint-only -Wall -Wno-MODDUP -Wno-SPECIFYIGN --top-module tau_top_io -I"$DATDIR/ecp5" "$OUT/vendor.vlt" $SOURCES \
    "$DATDIR/ecp5/cells_bb.v" "$DATDIR/ecp5/cells_sim.v"

# Synthesis
timeout 600 yosys -q -l "$OUT/yosys.log" \
    -p "read_verilog $SOURCES; synth_ecp5 -top tau_top_io -json $OUT/synth.json"

# Placement and routing
timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed "$SEED" \
    --json "$OUT/synth.json" --lpf "$LPF" \
    --report "$OUT/report.json" --write "$OUT/routed.json" --sdf "$OUT/tau_top_io.sdf" \
    --textcfg "$OUT/iofreeze.config" \
    --log "$OUT/nextpnr.log" --quiet

# Pins, gearing cells, PLLs and clocks
python3 flow/iofreeze/check_io.py --routed "$OUT/routed.json" --report "$OUT/report.json" \
    --log "$OUT/nextpnr.log" --lpf "$LPF" | tee "$OUT/check.txt"

# L1A and BCR capture and the readout launch in their I/O cells
python3 flow/check_io_cells.py --routed "$OUT/routed.json" --sdf "$OUT/tau_top_io.sdf" | tee "$OUT/io_cells.txt"

# Bitstream, to show that every setting packs, with the planned bank voltages
python3 flow/iofreeze/bank_vccio.py "$OUT/iofreeze.config"
timeout 600 ecppack "$OUT/iofreeze.config" "$OUT/iofreeze.bit"

# Routed delays of the clock nets off the global network
timeout 600 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$OUT/routed.json" \
    --run flow/iofreeze/clock_routes.py --quiet | tee "$OUT/clock_routes.txt"

# Placement picture
python3 flow/iofreeze/picture.py "$OUT/routed.json" "$OUT/placement.png"
