# Unit tests of the link receivers, rings and demultiplexer
ROOT  := ../../..
BUILD ?= build/link
OUT   := $(ROOT)/$(BUILD)/sim
RTL   := $(addprefix $(ROOT)/rtl/common/,sync_bit.v copy_reg.v reset_sync.v hold_delay.v) \
         $(wildcard $(ROOT)/rtl/link/*.v) $(ROOT)/rtl/trig/pileup_subtract.v
TIME  := $(ROOT)/rtl/trig/array_timebase.v
ECP5  := $(shell yosys-config --datdir)/ecp5
CELLS := $(addprefix $(ROOT)/sim/cells/,DELAYF.v IDDRX2F.v CLKDIVF.v ECLKSYNCB.v) \
         $(ROOT)/sim/unit/lane/ecp5_logic.v
IVL   := iverilog -g2012 -Wall -Wno-timescale -I$(ECP5)

# Receiver runs: phase of the stream, drift direction and the divider's start edge
RX_RUNS := rx_base rx_down rx_odd rx_late

# The arrival models of the receiver and side benches assume the documented gearing
# phase, which the stop, release, restart order gives. The benches release the gearing
# with the edge clock running, so the phase is set here instead of drawn.
GEARING := +GEARING_PHASE=0

rx_base_ARGS := +phase=3100 $(GEARING)
rx_down_ARGS := +phase=3100 +drift_down $(GEARING)
rx_odd_ARGS  := +phase=9500 +release_odd $(GEARING)
rx_late_ARGS := +phase=17000 +release_odd +drift_down $(GEARING)
tb_link_side_ARGS := $(GEARING)
tb_link_window_ARGS := +window $(GEARING)
tb_link_lineend_ARGS := $(GEARING)
tb_link_guard_ARGS := $(GEARING)

.PHONY: run lint ooc ooc-rings clean tb_ring tb_ring_tag tb_demux tb_link_side tb_link_count drift \
        tb_link_lineend tb_link_guard tb_link_window $(RX_RUNS)

run: lint tb_demux tb_ring tb_ring_tag tb_link_count $(RX_RUNS) tb_link_side tb_link_window tb_link_guard

lint:
	@for top in link_rx link_sweep link_timebase link_side link_ring demux link_count; do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN -I$(ECP5) --top-module $$top $(ROOT)/flow/lint.vlt $(CELLS) $(RTL) || exit 1; \
	done; echo "lint clean"

$(OUT)/%.vvp: %.v $(RTL) $(CELLS)
	@mkdir -p $(OUT)
	$(IVL) -o $@ -s $* $< $(RTL) $(CELLS)

$(OUT)/tb_ring_tag.vvp: tb_ring_tag.v $(RTL) $(TIME)
	@mkdir -p $(OUT)
	$(IVL) -o $@ -s tb_ring_tag $< $(RTL) $(TIME)

# The counter is built alone, so that COUNT_RTL can point at a changed copy
COUNT_RTL ?= $(ROOT)/rtl/link/link_count.v

$(OUT)/tb_link_count.vvp: tb_link_count.v $(COUNT_RTL)
	@mkdir -p $(OUT)
	$(IVL) -o $@ -s tb_link_count $< $(COUNT_RTL)

# The guard bench takes its receiver from GUARD_RX, so that it can run on a changed copy
GUARD_RX ?= $(ROOT)/rtl/link/link_rx.v

$(OUT)/tb_link_guard.vvp: tb_link_guard.v $(RTL) $(GUARD_RX) $(CELLS)
	@mkdir -p $(OUT)
	$(IVL) -o $@ -s tb_link_guard $< $(filter-out %/link_rx.v,$(RTL)) $(GUARD_RX) $(CELLS)

tb_ring tb_ring_tag tb_demux tb_link_side tb_link_count tb_link_lineend tb_link_guard: %: $(OUT)/%.vvp
	vvp -n $< $($@_ARGS) > $(OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 3 $(OUT)/$@.log; \
	  test $$status -eq 0 && grep -q "^PASS $@" $(OUT)/$@.log

# The side bench again, in window mode
tb_link_window: $(OUT)/tb_link_side.vvp
	vvp -n $< $($@_ARGS) $(WINDOW_ARGS) > $(OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 6 $(OUT)/$@.log; \
	  test $$status -eq 0 && grep -q "^PASS tb_link_side" $(OUT)/$@.log

$(RX_RUNS): $(OUT)/tb_link_rx.vvp
	vvp -n $< $($@_ARGS) > $(OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 4 $(OUT)/$@.log; \
	  test $$status -eq 0 && grep -q "^PASS tb_link_rx" $(OUT)/$@.log

# Drift over the whole delay line and back at the fastest rate that doc/timing.rst says the
# tracking follows, read from its table unless DRIFT_RATE (ps/us) is given. The pass figure
# is zero frames changed on their way to the ring without a flag. It fails on the present
# tracking and runs from flow/run_tests.py as a listed miss, outside `run`.
#
# A slow rate can be run DRIFT_SCALE times faster where the sweep counts its drift
# allowance in crossings: DRIFT_TICK is then that count already divided by DRIFT_SCALE.
# The followed 0.125 ps/us takes hours in Icarus, so the default runs it 200 times faster,
# about ten minutes, which leaves each measurement 200 times less drift time than at the
# real rate (runs/link-drift.md).
DRIFT_RATE  ?= $(shell grep -m1 '^Fastest drift' $(ROOT)/doc/timing.rst | grep -o '[0-9.]* ps/us' | cut -d' ' -f1)
DRIFT_SCALE ?= 200
DRIFT_TICK  ?= 40
DRIFT_ARGS  ?=

$(OUT)/tb_link_drift.vvp: tb_link_drift.v $(RTL) $(CELLS)
	@mkdir -p $(OUT)
	$(IVL) -o $@ -s tb_link_drift $(if $(DRIFT_TICK),-DDRIFT_TICK=$(DRIFT_TICK)) $< $(RTL) $(CELLS)

drift: $(OUT)/tb_link_drift.vvp
	@test -n "$(DRIFT_RATE)" || { echo "no drift rate in doc/timing.rst"; exit 1; }
	vvp -n $< +rate=$$(awk 'BEGIN { print $(DRIFT_RATE) * $(DRIFT_SCALE) }') $(DRIFT_ARGS) > $(OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 25 $(OUT)/$@.log; \
	  test $$status -eq 0 && grep -q "^PASS tb_link_drift" $(OUT)/$@.log

# Out-of-context timing of one side's receivers, outside CI, failing below the 120 MHz
# link clock. The pin cells need pads, so their nets are cut into ports before
# synthesis, and the placement is held to a strip along the left edge.
OOC      := $(ROOT)/$(BUILD)/ooc
OOC_SEED ?= 1

ooc:
	@mkdir -p $(OOC)
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/yosys.log -p " \
	  read_verilog -DSYNTHESIS rtl/common/sync_bit.v rtl/common/copy_reg.v \
	    rtl/common/reset_sync.v rtl/common/hold_delay.v rtl/link/link_timebase.v \
	    rtl/link/link_sweep.v rtl/link/link_rx.v rtl/link/link_side.v; \
	  hierarchy -top link_side; proc; flatten; \
	  select -set cut w:*.u_rx.q w:*.u_rx.loadn w:*.u_rx.move w:*.u_rx.direction; \
	  expose -cut @cut; delete t:DELAYF t:IDDRX2F; \
	  synth_ecp5 -nowidelut -top link_side -json $(BUILD)/ooc/link_side.json; \
	  tee -q -o $(BUILD)/ooc/stat.txt stat"
	cd $(ROOT) && nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(BUILD)/ooc/link_side.json --freq 160 --seed $(OOC_SEED) \
	  --pre-place sim/unit/link/ooc_region.py --report $(BUILD)/ooc/report.json \
	  > $(BUILD)/ooc/nextpnr.log 2>&1 || true
	@awk "/Max frequency for clock 'clk'/ { f = \$$7 } \
	  END { if (f == \"\") { print \"no link clock figure\"; exit 1 } \
	        print \"link clock\", f, \"MHz, operating 120 MHz\"; exit (f + 0 < 120) }" \
	  $(OOC)/nextpnr.log

# The same side with its 18 rings and the array timebase, the receivers on the left
# edge and the rings in the middle of the die. The link clock is timed at 160 MHz and the
# array clock at 133 MHz, and the target fails below 120 and 100 MHz.
ooc-rings:
	@mkdir -p $(OOC)
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/rings_yosys.log -p " \
	  read_verilog -DSYNTHESIS rtl/common/sync_bit.v rtl/common/copy_reg.v \
	    rtl/common/reset_sync.v rtl/common/hold_delay.v rtl/link/link_timebase.v rtl/link/link_sweep.v \
	    rtl/link/link_rx.v rtl/link/link_side.v rtl/link/link_ring.v \
	    rtl/trig/array_timebase.v sim/unit/link/ooc_side_rings.v; \
	  hierarchy -top ooc_side_rings; proc; flatten; \
	  select -set cut w:*.u_rx.q w:*.u_rx.loadn w:*.u_rx.move w:*.u_rx.direction; \
	  expose -cut @cut; delete t:DELAYF t:IDDRX2F; \
	  synth_ecp5 -nowidelut -top ooc_side_rings -json $(BUILD)/ooc/side_rings.json; \
	  tee -q -o $(BUILD)/ooc/rings_stat.txt stat"
	cd $(ROOT) && nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	  --json $(BUILD)/ooc/side_rings.json --seed $(OOC_SEED) \
	  --pre-pack sim/unit/link/ooc_clocks.py --pre-place sim/unit/link/ooc_rings_region.py \
	  --report $(BUILD)/ooc/rings_report.json > $(BUILD)/ooc/rings_nextpnr.log 2>&1 || true
	@awk "/Max frequency for clock +'clk'/ { l = \$$7 } /Max frequency for clock +'clk_a'/ { a = \$$7 } \
	  END { if (l == \"\" || a == \"\") { print \"no clock figure\"; exit 1 } \
	        print \"link clock\", l, \"MHz, array clock\", a, \"MHz\"; exit (l + 0 < 120 || a + 0 < 100) }" \
	  $(OOC)/rings_nextpnr.log

clean:
	rm -rf $(OUT)
