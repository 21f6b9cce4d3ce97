# Unit tests of playback and spy, and of the accept pipeline and readout

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/daq
PYTHON ?= python3

COMMON  := $(ROOT)/rtl/common/reset_sync.v $(ROOT)/rtl/common/sync_bit.v $(ROOT)/rtl/common/hold_delay.v \
           $(ROOT)/sim/unit/lane/ecp5_logic.v
READOUT := $(ROOT)/rtl/daq/readout.v $(ROOT)/rtl/daq/readout_event.v \
           $(ROOT)/rtl/daq/slice_buffer.v $(ROOT)/rtl/daq/readout_fifo.v $(COMMON)
PLAYSPY := $(ROOT)/rtl/daq/playspy.v
COPY    := $(ROOT)/rtl/common/copy_reg.v $(ROOT)/rtl/common/copy_hold.v $(ROOT)/rtl/common/copy_clear.v

ECP5      := $(shell yosys-config --datdir)/ecp5
VERILATOR := verilator -I$(ECP5) -Wno-SPECIFYIGN $(ROOT)/flow/lint.vlt --binary --timing -j 4 -O2 --x-assign unique --x-initial unique

# registers without a reset start random; SEED picks the values
SEED    ?= 1
SIMARGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: run lint readout readout-fails playspy playspy-fails icarus mutants clean

run: lint readout readout-fails playspy playspy-fails
	@echo "daq unit tests: all passed"

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -I$(ECP5) --top-module readout $(ROOT)/flow/lint.vlt $(READOUT)
	verilator --lint-only -Wall --top-module playspy $(PLAYSPY) $(COPY)

# readout against the model's event format

$(BUILD)/readout/Vtb_readout: tb_readout.v $(READOUT)
	@mkdir -p $(BUILD)/readout
	$(VERILATOR) --top-module tb_readout --Mdir $(BUILD)/readout/obj -o ../Vtb_readout \
	  tb_readout.v $(READOUT) > $(BUILD)/readout/build.log 2>&1 || \
	  { tail -30 $(BUILD)/readout/build.log; exit 1; }

readout: $(BUILD)/readout/Vtb_readout
	$(PYTHON) readout_case.py schedule $(BUILD)/readout
	rm -f $(BUILD)/readout/readout.txt
	cd $(BUILD)/readout && timeout 600 ./Vtb_readout +dir=$(BUILD)/readout $(SIMARGS) \
	  | tee sim.log
	! grep -q FAIL $(BUILD)/readout/sim.log
	$(PYTHON) readout_case.py check $(BUILD)/readout

# The checker must reject a dump with one wrong frame
readout-fails: readout
	rm -rf $(BUILD)/readout-bad
	$(PYTHON) readout_case.py corrupt $(BUILD)/readout-bad --source $(BUILD)/readout
	! $(PYTHON) readout_case.py check $(BUILD)/readout-bad > $(BUILD)/readout-bad/check.log
	grep -q "^FAIL" $(BUILD)/readout-bad/check.log
	@echo "readout checker rejects a corrupted dump"

# playback and spy, self-checking

$(BUILD)/playspy/Vtb_playspy: tb_playspy.v $(PLAYSPY) $(COPY)
	@mkdir -p $(BUILD)/playspy
	$(VERILATOR) --top-module tb_playspy --Mdir $(BUILD)/playspy/obj -o ../Vtb_playspy \
	  tb_playspy.v $(PLAYSPY) $(COPY) > $(BUILD)/playspy/build.log 2>&1 || \
	  { tail -30 $(BUILD)/playspy/build.log; exit 1; }

playspy: $(BUILD)/playspy/Vtb_playspy
	cd $(BUILD)/playspy && timeout 600 ./Vtb_playspy $(SIMARGS) | tee sim.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/playspy/sim.log

# The testbench must report failures when its expected data are wrong
playspy-fails: $(BUILD)/playspy/Vtb_playspy
	cd $(BUILD)/playspy && timeout 600 ./Vtb_playspy $(SIMARGS) +corrupt > sim-corrupt.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(BUILD)/playspy/sim-corrupt.log
	@echo "playspy testbench reports a corrupted expectation"

# the same tests under Icarus Verilog

icarus: $(READOUT) $(PLAYSPY) $(COPY)
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -I$(ECP5) -o $(BUILD)/icarus/tb_readout.vvp -s tb_readout tb_readout.v $(READOUT)
	iverilog -g2012 -o $(BUILD)/icarus/tb_playspy.vvp -s tb_playspy tb_playspy.v $(PLAYSPY) $(COPY)
	$(PYTHON) readout_case.py schedule $(BUILD)/icarus
	vvp -n $(BUILD)/icarus/tb_readout.vvp +dir=$(BUILD)/icarus | tee $(BUILD)/icarus/readout.log
	! grep -q FAIL $(BUILD)/icarus/readout.log
	$(PYTHON) readout_case.py check $(BUILD)/icarus
	vvp -n $(BUILD)/icarus/tb_playspy.vvp | tee $(BUILD)/icarus/playspy.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/icarus/playspy.log

# planted faults, outside CI
mutants:
	$(PYTHON) mutants.py

clean:
	rm -rf $(BUILD)/readout $(BUILD)/readout-bad $(BUILD)/playspy $(BUILD)/icarus \
	  $(BUILD)/mutants
