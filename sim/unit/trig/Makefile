# Trigger-path unit tests

ROOT   := $(abspath ../../..)
OUT    ?= $(ROOT)/build/trig/unit
RTL    := $(ROOT)/rtl/trig
CELLS  := $(ROOT)/sim/cells
PYTHON ?= python3
IVL    := iverilog -g2012
ECP5   := $(shell yosys-config --datdir 2>/dev/null)/ecp5
BB     := $(ECP5)/cells_bb.v
# the seed path instantiates CCU2C and PFUMX cells, simulated with yosys's own models
CELLS_SIM := $(ECP5)/cells_sim.v
SEED_IVL  := $(IVL) -DNO_INCLUDES -I$(ECP5)

SEED_RTL  := $(ROOT)/rtl/common/copy_reg.v $(addprefix $(RTL)/,seed_path.v tower_builder.v tower_compare.v seed_finder.v \
             seed_add.v seed_compare.v group_winner.v window_cutter.v window_slice.v)
PILEUP_RTL := $(addprefix $(RTL)/,pileup_level.v pileup_hits.v pileup_subtract.v) $(ROOT)/rtl/common/copy_clear.v
CALIB_RTL := $(RTL)/calib_frame.v $(RTL)/cal_mult.v $(CELLS)/MULT18X18D.v
OUT_RTL   := $(RTL)/array_timebase.v $(RTL)/out_ring.v $(RTL)/out_tx.v \
             $(ROOT)/rtl/common/sync_bit.v $(CELLS)/ODDRX2F.v

# array PLL phase (ps), link PLL phase (ps), shared 100 MHz edge on odd crossings, with
# the two PLLs within 12.5 ns of each other
PHASES := 0:0:0 0:0:1 -12000:-12000:0 12000:12000:1 12400:0:1 0:-12400:0 -12400:0:0 \
          0:12400:1 7300:-3100:1 -4900:7400:0 2500:-9600:1 -9100:3300:0

.PHONY: run lint seed pileup calib out delay negative ooc ooc-seed ooc-demux ooc-calib clean

run: lint seed pileup calib out delay negative
	@echo "trig unit tests: all passed"

lint:
	@test -s "$(BB)" || { echo "lint: yosys ECP5 cell library not found"; exit 1; }
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MODDUP --top-module seed_path -I$(ECP5) lint.vlt \
	  $(CELLS_SIM) $(SEED_RTL)
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-MODDUP --top-module pileup_level -I$(ECP5) lint.vlt \
	  $(CELLS_SIM) $(PILEUP_RTL) $(RTL)/seed_compare.v
	verilator --lint-only -Wall --top-module calib_frame lint.vlt $(BB) $(RTL)/calib_frame.v $(RTL)/cal_mult.v
	verilator --lint-only -Wall --top-module out_tx lint.vlt $(BB) $(RTL)/out_tx.v
	verilator --lint-only -Wall --top-module out_ring $(RTL)/out_ring.v $(ROOT)/rtl/common/sync_bit.v
	verilator --lint-only -Wall --top-module array_timebase $(RTL)/array_timebase.v
	verilator --lint-only -Wall --top-module slot_delay -GN=5 $(RTL)/slot_delay.v

MODEL := $(wildcard $(ROOT)/model/tau_model/*.py)

$(OUT)/seed/count.txt: gen_vectors.py $(MODEL)
	$(PYTHON) gen_vectors.py seed $(OUT)/seed

$(OUT)/pileup/count.txt: gen_vectors.py $(MODEL)
	$(PYTHON) gen_vectors.py pileup $(OUT)/pileup

$(OUT)/calib/count.txt: gen_vectors.py $(MODEL)
	$(PYTHON) gen_vectors.py calib $(OUT)/calib

$(OUT)/seed_path_tb: seed_path_tb.v $(SEED_RTL)
	@mkdir -p $(OUT)
	$(SEED_IVL) -o $@ $^ $(CELLS_SIM)

# the demultiplexer with the pile-up level, as tau_top connects them
PILEUP_TB_RTL := $(ROOT)/rtl/link/demux.v $(ROOT)/rtl/link/link_count.v $(PILEUP_RTL) $(RTL)/seed_compare.v

$(OUT)/pileup_tb: pileup_tb.v $(PILEUP_TB_RTL)
	@mkdir -p $(OUT)
	$(SEED_IVL) -o $@ $^ $(CELLS_SIM)

$(OUT)/calib_frame_tb: calib_frame_tb.v $(CALIB_RTL)
	@mkdir -p $(OUT)
	$(IVL) -o $@ $^

$(OUT)/out_path_tb: out_path_tb.v $(OUT_RTL)
	@mkdir -p $(OUT)
	$(IVL) -o $@ $^

$(OUT)/slot_delay_tb: slot_delay_tb.v $(RTL)/slot_delay.v
	@mkdir -p $(OUT)
	$(IVL) -o $@ $^

seed: $(OUT)/seed_path_tb $(OUT)/seed/count.txt
	cat $(OUT)/seed/coverage.txt
	vvp -n $(OUT)/seed_path_tb +dir=$(OUT)/seed +n=$$(cat $(OUT)/seed/count.txt) | tee $(OUT)/seed.log
	grep -q "seed_path_tb: [1-9][0-9]* passed, 0 failed" $(OUT)/seed.log

pileup: $(OUT)/pileup_tb $(OUT)/pileup/count.txt
	cat $(OUT)/pileup/coverage.txt
	vvp -n $(OUT)/pileup_tb +dir=$(OUT)/pileup +n=$$(cat $(OUT)/pileup/count.txt) | tee $(OUT)/pileup.log
	grep -q "pileup_tb: [1-9][0-9]* passed, 0 failed" $(OUT)/pileup.log

calib: $(OUT)/calib_frame_tb $(OUT)/calib/count.txt
	vvp -n $(OUT)/calib_frame_tb +dir=$(OUT)/calib +n=$$(cat $(OUT)/calib/count.txt) | tee $(OUT)/calib.log
	grep -q "calib_frame_tb: [1-9][0-9]* passed, 0 failed" $(OUT)/calib.log

out: $(OUT)/out_path_tb
	@rm -f $(OUT)/out.log
	@for phase in $(PHASES); do \
	  set -- $$(echo $$phase | tr ':' ' '); \
	  vvp -n $(OUT)/out_path_tb +ea=$$1 +el=$$2 +shared=$$3 > $(OUT)/out_run.log 2>&1; \
	  status=$$?; cat $(OUT)/out_run.log >> $(OUT)/out.log; \
	  grep -E "ns: |passed|start bit" $(OUT)/out_run.log; \
	  if [ $$status -ne 0 ] || grep -q "^ERROR" $(OUT)/out_run.log || \
	     ! grep -q "[1-9][0-9]* passed, 0 failed" $(OUT)/out_run.log; then \
	    echo "out: FAIL at $$phase"; exit 1; fi; \
	done
	@test $$(grep -c "start bit leaves 16.67 ns" $(OUT)/out.log) -eq $(words $(PHASES)) || \
	  { echo "out: start bit position differs between phases"; exit 1; }

delay: $(OUT)/slot_delay_tb
	vvp -n $(OUT)/slot_delay_tb | tee $(OUT)/delay.log
	grep -q "slot_delay_tb: [1-9][0-9]* passed, 0 failed" $(OUT)/delay.log

# Each testbench must fail on a bad input: one corrupted expected window, one corrupted
# expected frame, a ring read one crossing late, window bank copies left out of the
# reset, slices that ignore the tower thresholds, layer sums that ignore them, a ring
# read tag registered from the crossing before, a kept compare that ignores the below
# flag, and bin edges compared with > instead of >=.
negative: $(OUT)/seed_path_tb $(OUT)/calib_frame_tb $(OUT)/seed/count.txt $(OUT)/calib/count.txt \
          $(OUT)/pileup/count.txt
	rm -rf $(OUT)/bad_seed $(OUT)/bad_calib
	cp -r $(OUT)/seed $(OUT)/bad_seed
	cp -r $(OUT)/calib $(OUT)/bad_calib
	$(PYTHON) gen_vectors.py corrupt $(OUT)/bad_seed/expect.hex
	$(PYTHON) gen_vectors.py corrupt $(OUT)/bad_calib/expect.hex
	! vvp -n $(OUT)/seed_path_tb +dir=$(OUT)/bad_seed +n=$$(cat $(OUT)/seed/count.txt) > $(OUT)/bad_seed.log 2>&1
	grep -q "seed_path_tb: [0-9]* passed, [1-9][0-9]* failed" $(OUT)/bad_seed.log
	! vvp -n $(OUT)/calib_frame_tb +dir=$(OUT)/bad_calib +n=$$(cat $(OUT)/calib/count.txt) > $(OUT)/bad_calib.log 2>&1
	grep -q "calib_frame_tb: [0-9]* passed, [1-9][0-9]* failed" $(OUT)/bad_calib.log
	$(IVL) -P out_path_tb.READ_OFFSET=3 -o $(OUT)/bad_out_tb out_path_tb.v $(OUT_RTL)
	! vvp -n $(OUT)/bad_out_tb > $(OUT)/bad_out.log 2>&1
	grep -q "out_path_tb: [0-9]* passed, [1-9][0-9]* failed" $(OUT)/bad_out.log
	@mkdir -p $(OUT)/bad_rtl
	sed 's/wire next = rst ? 1.b0 : /wire next = /' $(RTL)/window_cutter.v > $(OUT)/bad_rtl/window_cutter.v
	! cmp -s $(RTL)/window_cutter.v $(OUT)/bad_rtl/window_cutter.v
	$(SEED_IVL) -o $(OUT)/bad_bank_tb seed_path_tb.v $(filter-out %/window_cutter.v,$(SEED_RTL)) \
	  $(OUT)/bad_rtl/window_cutter.v $(CELLS_SIM)
	! vvp -n $(OUT)/bad_bank_tb +dir=$(OUT)/seed +n=$$(cat $(OUT)/seed/count.txt) > $(OUT)/bad_bank.log 2>&1
	grep -q "bank copies" $(OUT)/bad_bank.log
	sed 's/last\[8\*(4\*l+c) + b\] & last_kept\[4\*l+c\]/last[8*(4*l+c) + b]/' $(RTL)/window_slice.v \
	  > $(OUT)/bad_rtl/window_slice.v
	! cmp -s $(RTL)/window_slice.v $(OUT)/bad_rtl/window_slice.v
	$(SEED_IVL) -o $(OUT)/bad_kept_tb seed_path_tb.v $(filter-out %/window_slice.v,$(SEED_RTL)) \
	  $(OUT)/bad_rtl/window_slice.v $(CELLS_SIM)
	! vvp -n $(OUT)/bad_kept_tb +dir=$(OUT)/seed +n=$$(cat $(OUT)/seed/count.txt) > $(OUT)/bad_kept.log 2>&1
	grep -q "seed_path_tb: [0-9]* passed, [1-9][0-9]* failed" $(OUT)/bad_kept.log
	sed 's/localparam \[15:0\]  SUM   = 16.h7888;/localparam [15:0]  SUM   = 16'"'"'h5A5A;/' $(RTL)/seed_add.v \
	  > $(OUT)/bad_rtl/seed_add.v
	! cmp -s $(RTL)/seed_add.v $(OUT)/bad_rtl/seed_add.v
	$(SEED_IVL) -o $(OUT)/bad_sum_tb seed_path_tb.v $(filter-out %/seed_add.v,$(SEED_RTL)) \
	  $(OUT)/bad_rtl/seed_add.v $(CELLS_SIM)
	! vvp -n $(OUT)/bad_sum_tb +dir=$(OUT)/seed +n=$$(cat $(OUT)/seed/count.txt) > $(OUT)/bad_sum.log 2>&1
	grep -q "seed_path_tb: [0-9]* passed, [1-9][0-9]* failed" $(OUT)/bad_sum.log
	sed 's/        want <= ltag + AHEAD;/        if (lcyc[0]) want <= ltag + AHEAD;/' $(RTL)/out_ring.v \
	  > $(OUT)/bad_rtl/out_ring.v
	! cmp -s $(RTL)/out_ring.v $(OUT)/bad_rtl/out_ring.v
	$(IVL) -o $(OUT)/bad_tag_tb out_path_tb.v $(filter-out %/out_ring.v,$(OUT_RTL)) $(OUT)/bad_rtl/out_ring.v
	vvp -n $(OUT)/bad_tag_tb > $(OUT)/bad_tag.log 2>&1 || true
	grep -q "^ERROR: .*read tag registered from another crossing" $(OUT)/bad_tag.log
	sed "s/localparam \[15:0\]  TOP   = 16'hE1E1;/localparam [15:0]  TOP   = 16'hA5A5;/" $(RTL)/tower_compare.v \
	  > $(OUT)/bad_rtl/tower_compare.v
	! cmp -s $(RTL)/tower_compare.v $(OUT)/bad_rtl/tower_compare.v
	$(SEED_IVL) -o $(OUT)/bad_below_tb seed_path_tb.v $(filter-out %/tower_compare.v,$(SEED_RTL)) \
	  $(OUT)/bad_rtl/tower_compare.v $(CELLS_SIM)
	! vvp -n $(OUT)/bad_below_tb +dir=$(OUT)/seed +n=$$(cat $(OUT)/seed/count.txt) > $(OUT)/bad_below.log 2>&1
	grep -q "seed_path_tb: [0-9]* passed, [1-9][0-9]* failed" $(OUT)/bad_below.log
	sed 's/seed_compare #(.W(6), .STRICT(0)) u_compare/seed_compare #(.W(6), .STRICT(1)) u_compare/' \
	  $(RTL)/pileup_level.v > $(OUT)/bad_rtl/pileup_level.v
	! cmp -s $(RTL)/pileup_level.v $(OUT)/bad_rtl/pileup_level.v
	$(SEED_IVL) -o $(OUT)/bad_edge_tb pileup_tb.v $(filter-out %/pileup_level.v,$(PILEUP_TB_RTL)) \
	  $(OUT)/bad_rtl/pileup_level.v $(CELLS_SIM)
	! vvp -n $(OUT)/bad_edge_tb +dir=$(OUT)/pileup +n=$$(cat $(OUT)/pileup/count.txt) > $(OUT)/bad_edge.log 2>&1
	grep -q "pileup_tb: [0-9]* passed, [1-9][0-9]* failed" $(OUT)/bad_edge.log
	@echo "negative: every testbench failed on its bad input"

# Out-of-context place and route at 133 MHz, a third above the array clock. This takes
# several minutes and runs outside CI. nextpnr stops with an error when timing fails,
# so its status is left to ooc_check.py, which reads the fresh report.
OOC_MHZ := 133
SEED    ?= 1
OOC     := $(OUT)/ooc
PNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(OOC_MHZ) --seed $(SEED)
# Neither target closes at 133 MHz: on seeds 1 to 3 the seed stage reaches 105 to 109 MHz,
# limited by the cycle of 2x2 sums and compares. The placer's default timing weight
# leaves it further short.
PNR_SEED := $(PNR) --placer-heap-timingweight 40 --tmg-ripup
# The seed path with the demultiplexer and the pile-up level is placed and routed as the
# full design is (make pnr)
PNR_FULL := $(PNR) --placer static --router router1

ooc: ooc-seed ooc-demux ooc-calib

ooc-seed:
	@mkdir -p $(OOC)
	rm -f $(OOC)/seed_path.json $(OOC)/seed_path.report.json
	yosys -q -l $(OOC)/seed_path.yosys.log -p "read_verilog -DSYNTHESIS $(SEED_RTL); \
	  synth_ecp5 -nodsp -nowidelut -top seed_path -json $(OOC)/seed_path.json"
	-$(PNR_SEED) --json $(OOC)/seed_path.json --report $(OOC)/seed_path.report.json \
	  > $(OOC)/seed_path.nextpnr.log 2>&1
	$(PYTHON) ooc_check.py $(OOC)/seed_path.report.json --mhz $(OOC_MHZ) --dsp 0

# The seed path behind the demultiplexer and the pile-up level, with registers standing
# in for the ring words, the configuration and the loader
ooc-demux:
	@mkdir -p $(OOC)
	rm -f $(OOC)/seed_demux.json $(OOC)/seed_demux.report.json
	yosys -q -l $(OOC)/seed_demux.yosys.log -p "read_verilog -DSYNTHESIS seed_demux_ooc.v \
	  $(ROOT)/rtl/link/demux.v $(ROOT)/rtl/link/link_count.v $(SEED_RTL) $(PILEUP_RTL); \
	  synth_ecp5 -nodsp -nowidelut -top seed_demux_ooc -json $(OOC)/seed_demux.json; \
	  tee -q -o $(OOC)/seed_demux.stat stat"
	-$(PNR_FULL) --json $(OOC)/seed_demux.json --report $(OOC)/seed_demux.report.json \
	  > $(OOC)/seed_demux.nextpnr.log 2>&1
	$(PYTHON) ooc_check.py $(OOC)/seed_demux.report.json --mhz $(OOC_MHZ) --dsp 0

ooc-calib:
	@mkdir -p $(OOC)
	rm -f $(OOC)/calib_frame.json $(OOC)/calib_frame.report.json
	yosys -q -l $(OOC)/calib_frame.yosys.log -p "read_verilog -DSYNTHESIS $(RTL)/calib_frame.v \
	  $(RTL)/cal_mult.v; synth_ecp5 -nodsp -nowidelut -top calib_frame -json $(OOC)/calib_frame.json"
	-$(PNR) --json $(OOC)/calib_frame.json --report $(OOC)/calib_frame.report.json \
	  > $(OOC)/calib_frame.nextpnr.log 2>&1
	$(PYTHON) ooc_check.py $(OOC)/calib_frame.report.json --mhz $(OOC_MHZ) --dsp 2

clean:
	rm -rf $(OUT)
