# harnosand-tau build and test flow
#
# make test      the checks that CI runs
# make release   full-size runs: place and route on four seeds with their checks and
#                table, long simulations, coverage, netlist smoke test, four-state run

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
BUILD := build
STAGE := $(PYTHON) flow/stage.py
YOSYS_DAT := $(shell yosys-config --datdir 2>/dev/null)
ECP5_SIM := $(YOSYS_DAT)/ecp5/cells_sim.v
DEVICE := --85k --package CABGA554 --speed 7
SEED ?= 3
LPF := constraints/tau_top.lpf
RTL_LIST := rtl/files.f
RTL := $(shell grep -v '^//' $(RTL_LIST) 2>/dev/null)

.PHONY: test release lint model-test unit tb synth synth-check device-pack place-report pnr pnr-check pnr-report pack \
        pnr-route pnr-clocks pnr-hold pnr-io unit-sizes \
        plant crossings constraints iofreeze lane-ooc vectors train figures clean

test:
	$(PYTHON) flow/run_tests.py ci

release:
	$(PYTHON) flow/run_tests.py release $(RELEASE_ARGS)

# lint

lint:
	$(STAGE) lint --in @$(RTL_LIST) flow/lint.vlt @sim/cells/cells.f --tool verilator -- \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MODDUP --top-module tau_top \
	  -I$(YOSYS_DAT)/ecp5 flow/lint.vlt $(shell grep -v '^//' sim/cells/cells.f) $(ECP5_SIM) $(RTL)

# model

model-test:
	$(PYTHON) -m pytest -q model/tests

train:
	$(PYTHON) model/train.py

figures:
	$(PYTHON) model/figures.py

vectors:
	$(PYTHON) model/gen_vectors.py

# simulation

unit:
	$(PYTHON) flow/run_tests.py unit

tb:
	$(MAKE) -C sim/tb run

# synthesis, place and route, packing

synth:
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth --in @$(RTL_LIST) flow/synth.ys --tool yosys \
	  --out $(BUILD)/synth/tau_top.json $(BUILD)/synth/stat.json -- \
	  bash -c 'yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -DSYNTHESIS $(RTL); script flow/synth.ys"'

synth-check: synth
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/stat.json flow/budget.txt

# LUT sites, block RAMs and multipliers per unit against the specification's estimates
unit-sizes: synth
	$(PYTHON) flow/unit_sizes.py $(BUILD)/synth/tau_top.json --stat $(BUILD)/synth/stat.json

# CI packs the netlist for the device without placing it; place and route is a
# full-size run.
device-pack: synth
	@mkdir -p $(BUILD)/pack
	$(STAGE) device-pack --in $(BUILD)/synth/tau_top.json $(LPF) flow/lane/chain_ends.py \
	  --tool nextpnr-ecp5 --out $(BUILD)/pack/nextpnr.log -- \
	  bash -c 'nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/tau_top.json --lpf $(LPF) \
	    --pre-pack flow/lane/chain_ends.py --pack-only > $(BUILD)/pack/nextpnr.log 2>&1'
	$(PYTHON) flow/check_pack.py $(BUILD)/pack/nextpnr.log

# nextpnr exits non-zero on a missed clock; the run still writes its reports, and
# pnr-check decides. A release requires every clock and hold met on the committed
# seed (pnr-check); pnr-report lists the missed clocks and fails only on the rest.
# router2 diverges on this design after about ten passes, so router1 is used
# (runs/full-4.md).
PNR_DIR = $(BUILD)/pnr/seed$(SEED)
PNR_CLOCKS = clk_a,clk_ll,clk_lr,clk_o,clk_b --derived c40_l,c40_a
PNR_TIMEOUT ?= 10800

# The static placer's strict legalisation has no limit of its own and prints nothing
# until it ends. flow/pnr_watch.py stops a run that stays in it for PNR_STALL minutes;
# the seeds that place leave it within a minute (runs/placer-stall.md).
PNR_STALL ?= 10
PNR_WATCH = $(PYTHON) flow/pnr_watch.py --stall-minutes $(PNR_STALL)

pnr: synth
	@mkdir -p $(PNR_DIR)
	$(STAGE) pnr-seed$(SEED) --in $(BUILD)/synth/tau_top.json $(LPF) flow/lane/chain_ends.py \
	  flow/floorplan.py --tool nextpnr-ecp5 \
	  --out $(PNR_DIR)/report.json $(PNR_DIR)/tau_top.config $(PNR_DIR)/tau_top.sdf -- \
	  bash -c '$(PNR_WATCH) --log $(PNR_DIR)/nextpnr.log -- \
	    timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/tau_top.json --lpf $(LPF) \
	    --placer static --router router1 --seed $(SEED) \
	    --pre-pack flow/lane/chain_ends.py --pre-place flow/floorplan.py \
	    --textcfg $(PNR_DIR)/tau_top.config --report $(PNR_DIR)/report.json \
	    --sdf $(PNR_DIR)/tau_top.sdf --write $(PNR_DIR)/routed.json; \
	    grep -q "Program finished normally" $(PNR_DIR)/nextpnr.log'

pnr-check: pnr
	$(PYTHON) flow/check_pnr.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log --clocks $(PNR_CLOCKS) \
	  --summary $(PNR_DIR)/summary.txt
	$(PYTHON) flow/iofreeze/check_io.py --routed $(PNR_DIR)/routed.json \
	  --report $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log --lpf $(LPF)
	$(PYTHON) flow/hold_check.py $(PNR_DIR)/tau_top.sdf
	$(PYTHON) flow/check_io_cells.py --routed $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/tau_top.sdf

pnr-report: pnr
	$(PYTHON) flow/check_pnr.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log --clocks $(PNR_CLOCKS) \
	  --summary $(PNR_DIR)/summary.txt --timing-advisory
	$(PYTHON) flow/iofreeze/check_io.py --routed $(PNR_DIR)/routed.json \
	  --report $(PNR_DIR)/report.json --log $(PNR_DIR)/nextpnr.log --lpf $(LPF) --timing-advisory
	$(PYTHON) flow/check_io_cells.py --routed $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/tau_top.sdf

# The release takes each seed's route and its checks as separate steps, so that a missed
# clock still leaves the hold and I/O results of that run. The checks read the route of
# SEED as it stands and do not start one. Their outputs are removed with every route so
# that flow/release_table.py never reads an earlier run's.
PNR_FILES = report.json routed.json tau_top.config tau_top.sdf nextpnr.log

pnr-route: pnr
	rm -f $(PNR_DIR)/summary.txt $(PNR_DIR)/hold.txt $(PNR_DIR)/io.txt $(PNR_DIR)/io_cells.txt
	@for file in $(PNR_FILES); do \
	  test -s $(PNR_DIR)/$$file || { echo "FAIL $(PNR_DIR)/$$file missing or empty"; exit 1; }; done
	@grep -q "Program finished normally" $(PNR_DIR)/nextpnr.log || { echo "FAIL nextpnr did not finish"; exit 1; }
	@grep -E "Router1 time|Max frequency for clock" $(PNR_DIR)/nextpnr.log | tail -8

pnr-clocks:
	$(PYTHON) flow/check_pnr.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log --clocks $(PNR_CLOCKS) \
	  --summary $(PNR_DIR)/summary.txt

pnr-hold:
	$(PYTHON) flow/hold_check.py $(PNR_DIR)/tau_top.sdf > $(PNR_DIR)/hold.txt 2>&1; \
	  status=$$?; cat $(PNR_DIR)/hold.txt; exit $$status

# A missed clock is the clock step's result, so check_io.py runs here with it advisory
pnr-io:
	$(PYTHON) flow/iofreeze/check_io.py --routed $(PNR_DIR)/routed.json --report $(PNR_DIR)/report.json \
	  --log $(PNR_DIR)/nextpnr.log --lpf $(LPF) --timing-advisory > $(PNR_DIR)/io.txt 2>&1; \
	  pins=$$?; cat $(PNR_DIR)/io.txt; \
	  $(PYTHON) flow/check_io_cells.py --routed $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/tau_top.sdf \
	  > $(PNR_DIR)/io_cells.txt 2>&1; cells=$$?; cat $(PNR_DIR)/io_cells.txt; \
	  test $$pins = 0 -a $$cells = 0

# placement only, with paths estimated from the placer's net delays
PROBE_DIR = $(BUILD)/probe/seed$(SEED)
PROBE_CLOCKS = --clock clk_a=100 --clock clk_ll=120 --clock clk_lr=120 --clock clk_o=40 --clock clk_b=40

place-report: synth
	@mkdir -p $(PROBE_DIR)
	PLACE_DUMP=$(PROBE_DIR)/dump.json $(PNR_WATCH) --log $(PROBE_DIR)/nextpnr.log -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/tau_top.json \
	  --lpf $(LPF) --placer static --seed $(SEED) --pre-pack flow/lane/chain_ends.py \
	  --pre-place flow/floorplan.py --pre-route flow/place_dump.py
	$(PYTHON) flow/place_timing.py $(PROBE_DIR)/dump.json $(PROBE_CLOCKS) > $(PROBE_DIR)/timing.txt
	grep -A2 '^==' $(PROBE_DIR)/timing.txt

crossings: pnr
	$(PYTHON) flow/crossings.py $(PNR_DIR)

pack: pnr
	cp $(PNR_DIR)/tau_top.config $(PNR_DIR)/tau_top.vccio.config
	$(PYTHON) flow/iofreeze/bank_vccio.py $(PNR_DIR)/tau_top.vccio.config
	ecppack --compress $(PNR_DIR)/tau_top.vccio.config $(PNR_DIR)/tau_top.bit

constraints:
	$(PYTHON) flow/iofreeze/pins.py --check

# planted faults

plant:
	$(PYTHON) ci/plant.py check

# unit runs outside CI

iofreeze:
	$(MAKE) -f flow/iofreeze/Makefile

lane-ooc:
	$(MAKE) -f flow/lane/Makefile

clean:
	rm -rf $(BUILD)/*
