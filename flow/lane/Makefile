# Out-of-context synthesis, place and route of one lane, and of the parameter store
# and loader, at 133 MHz. Run from the repository root: make lane-ooc [SEED=n]
# flow/lane/chain_ends.py opens the carry-chain ends before packing. The lane run keeps the
# lane in the die's right half by flow/lane/floorplan.py; FLOORPLAN= runs it free.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp
OUT := build/lane/ooc
SEED ?= 1
FREQ ?= 133
FLOORPLAN ?= flow/lane/floorplan.py
PREPACK := --pre-pack flow/lane/chain_ends.py
DEVICE := --85k --package CABGA554 --speed 7
PYTHON ?= python3

LANE_RTL := $(addprefix rtl/lane/,lane_add.v lane_addx.v lane_chain.v lane_max.v lane_tree.v lane_mul.v lane_dsp.v \
            lane_wram.v lane_conv.v lane.v) rtl/common/copy_reg.v rtl/common/hold_delay.v
PARAM_RTL := rtl/lane/param_store.v rtl/lane/param_loader.v

.PHONY: all lane param

# keep the reports and netlists that the summaries are made from
.SECONDARY:

all: lane param

lane: $(OUT)/lane-seed$(SEED).summary

param: $(OUT)/param-seed$(SEED).summary

# synthesis
$(OUT)/lane.json: $(LANE_RTL) flow/lane/lane_ooc.v
	@mkdir -p $(OUT)
	yosys -q -l $(OUT)/lane-yosys.log -p "read_verilog -DSYNTHESIS $^; \
	  synth_ecp5 -nodsp -nowidelut -top lane_ooc; \
	  tee -q -o $(OUT)/lane-stat.txt stat; tee -q -o $(OUT)/lane-stat.json stat -json; \
	  write_json $@"

$(OUT)/param.json: $(PARAM_RTL) flow/lane/param_ooc.v rtl/lane/presets.hex rtl/lane/param_map.hex
	@mkdir -p $(OUT)
	yosys -q -l $(OUT)/param-yosys.log -p "read_verilog -DSYNTHESIS $(PARAM_RTL) flow/lane/param_ooc.v; \
	  synth_ecp5 -nodsp -nowidelut -top param_ooc; \
	  tee -q -o $(OUT)/param-stat.txt stat; write_json $@"

# place and route; the run keeps going on a timing failure so that its report exists,
# and the check below fails instead. The static placer can stall on the lane's 72
# multipliers in the half's 72 sites, so a lane run that outlasts PNR_TIMEOUT seconds
# is stopped and fails.
PNR_TIMEOUT ?= 1800

$(OUT)/lane-seed$(SEED).report.json: $(OUT)/lane.json flow/lane/chain_ends.py $(FLOORPLAN)
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --out-of-context --json $< --freq $(FREQ) \
	  --placer static --seed $(SEED) --timing-allow-fail $(PREPACK) \
	  $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	  --report $@ --detailed-timing-report \
	  > $(OUT)/lane-seed$(SEED).log 2>&1

$(OUT)/param-seed$(SEED).report.json: $(OUT)/param.json flow/lane/chain_ends.py
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $< --freq $(FREQ) \
	  --placer static --seed $(SEED) --timing-allow-fail $(PREPACK) \
	  --report $@ --detailed-timing-report \
	  > $(OUT)/param-seed$(SEED).log 2>&1

$(OUT)/lane-seed$(SEED).summary: $(OUT)/lane-seed$(SEED).report.json
	$(PYTHON) flow/lane/stage_slack.py $< --freq $(FREQ) > $(OUT)/lane-seed$(SEED).stages
	$(PYTHON) flow/lane/check_ooc.py $< $(OUT)/lane-seed$(SEED).log --freq $(FREQ) | tee $@.tmp
	@mv $@.tmp $@

$(OUT)/param-seed$(SEED).summary: $(OUT)/param-seed$(SEED).report.json
	$(PYTHON) flow/lane/check_ooc.py $< $(OUT)/param-seed$(SEED).log --freq $(FREQ) | tee $@.tmp
	@mv $@.tmp $@
