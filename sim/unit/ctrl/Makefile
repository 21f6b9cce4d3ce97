# Unit tests of the synchronizer cells and the control unit
ROOT  := ../../..
OUT   ?= $(ROOT)/build/ctrl/sim
RTL   := $(wildcard $(ROOT)/rtl/common/*.v) $(wildcard $(ROOT)/rtl/ctrl/*.v) $(ROOT)/rtl/lane/param_loader.v
TESTS := tb_sync tb_timebase tb_vme tb_host
CLOCKS := $(ROOT)/rtl/top/stop_release.v $(ROOT)/rtl/top/tau_clocks.v $(addprefix $(ROOT)/sim/cells/,EHXPLLL.v DCCA.v ECLKSYNCB.v CLKDIVF.v ECLKBRIDGECS.v)

.PHONY: run outcomes mutants clean $(TESTS) tb_clocks

run: $(TESTS) tb_clocks

$(TESTS):
	@mkdir -p $(OUT)
	iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o $(OUT)/$@.vvp -s $@ $@.v $(RTL)
	timeout 900 vvp -n $(OUT)/$@.vvp > $(OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 3 $(OUT)/$@.log; \
	  test $$status -eq 0 && grep -q "^PASS $@" $(OUT)/$@.log

# the clock network with the timed cell models
tb_clocks:
	@mkdir -p $(OUT)
	iverilog -g2012 -Wall -Wno-timescale -o $(OUT)/$@.vvp -s $@ $@.v $(CLOCKS)
	timeout 300 vvp -n $(OUT)/$@.vvp > $(OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 3 $(OUT)/$@.log; \
	  test $$status -eq 0 && grep -q "^PASS $@" $(OUT)/$@.log

# The PHASE, LOSS_TIME, PHASE_SEEN, BANK and LOAD outcomes of doc/interface.rst, on
# tb_host with the design's parameter loader, run from flow/run_tests.py outside `run`
outcomes:
	@mkdir -p $(OUT)
	iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o $(OUT)/outcomes.vvp -s tb_host tb_host.v $(RTL)
	timeout 900 vvp -n $(OUT)/outcomes.vvp +outcomes > $(OUT)/outcomes.log 2>&1; status=$$?; \
	  grep '^FAIL' $(OUT)/outcomes.log | head -n 20; tail -n 1 $(OUT)/outcomes.log; \
	  test $$status -eq 0 && grep -q "^PASS tb_host outcomes" $(OUT)/outcomes.log

mutants:
	python3 mutants.py

clean:
	rm -rf $(OUT)
