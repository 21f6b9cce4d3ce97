# Lane, parameter loader and parameter store against the model

ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/lane/unit
YOSYS_DAT := $(shell yosys-config --datdir)
PYTHON ?= python3
export TMPDIR := /tmp

RTL := $(addprefix $(ROOT)/rtl/lane/,lane_add.v lane_addx.v lane_chain.v lane_max.v lane_tree.v lane_mul.v \
       lane_dsp.v lane_wram.v lane_conv.v lane.v param_store.v param_loader.v) $(ROOT)/rtl/common/copy_reg.v $(ROOT)/rtl/common/hold_delay.v
CELLS := $(ROOT)/sim/cells/MULT18X18D.v ecp5_logic.v
VFLAGS := --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
          -I$(YOSYS_DAT)/ecp5

.PHONY: run map arith lane lane-bad fourstate clean

run: map arith lane lane-bad

# the committed read order of the loader is what its generator writes
map:
	$(PYTHON) $(ROOT)/flow/lane/gen_param_map.py --check

# the LUT multipliers and the pooling comparison over every operand pair, the folded
# adders on random operands
arith: $(OUT)/arith/Vtb_arith
	$(OUT)/arith/Vtb_arith | tee $(OUT)/arith.log
	grep -q '^PASS' $(OUT)/arith.log

$(OUT)/arith/Vtb_arith: tb_arith.v $(RTL)
	@test -f $(YOSYS_DAT)/ecp5/ccu2c_sim.vh || { echo "yosys ECP5 cell models not found"; exit 1; }
	@mkdir -p $(OUT)
	verilator $(VFLAGS) --top-module tb_arith -Mdir $(OUT)/arith -o Vtb_arith tb_arith.v $(RTL) $(CELLS) > $(OUT)/arith-build.log

# two lanes streaming windows through two bank swaps and three loads; the testbench
# reads case/ and rtl/ from the folder it runs in
lane: $(OUT)/lane/Vtb_lane
	@mkdir -p $(OUT)/good && ln -sfn $(ROOT)/rtl $(OUT)/good/rtl
	$(PYTHON) gen_case.py $(OUT)/good/case
	cd $(OUT)/good && $(OUT)/lane/Vtb_lane | tee $(OUT)/lane.log
	grep -q '^PASS' $(OUT)/lane.log

# the same run with one expected bit flipped must fail
lane-bad: $(OUT)/lane/Vtb_lane
	@mkdir -p $(OUT)/bad && ln -sfn $(ROOT)/rtl $(OUT)/bad/rtl
	$(PYTHON) gen_case.py $(OUT)/bad/case --corrupt
	cd $(OUT)/bad && { $(OUT)/lane/Vtb_lane > $(OUT)/lane-bad.log 2>&1; test $$? -ne 0; }
	grep -q '^FAIL' $(OUT)/lane-bad.log
	@echo "lane-bad: the corrupted expectation was caught"

$(OUT)/lane/Vtb_lane: tb_lane.v $(RTL)
	@mkdir -p $(OUT)
	verilator $(VFLAGS) --top-module tb_lane -Mdir $(OUT)/lane -o Vtb_lane \
	  tb_lane.v $(RTL) $(CELLS) > $(OUT)/lane-build.log

# a short run in Icarus, four-state, which also checks the result ports for unknown bits
# (several minutes, so outside run)
fourstate:
	@mkdir -p $(OUT)/fourstate && ln -sfn $(ROOT)/rtl $(OUT)/fourstate/rtl
	$(PYTHON) gen_case.py $(OUT)/fourstate/case --seed 3
	iverilog -g2005 -o $(OUT)/fourstate/tb_lane -I$(YOSYS_DAT)/ecp5 -s tb_lane \
	  tb_lane.v $(RTL) $(CELLS)
	cd $(OUT)/fourstate && vvp -n tb_lane | tee $(OUT)/fourstate.log
	grep -q '^PASS' $(OUT)/fourstate.log

clean:
	rm -rf $(OUT)
