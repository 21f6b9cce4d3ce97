# Unit tests of the synchronizer cells and the control unit
ROOT  := ../../..
OUT   ?= $(ROOT)/build/ctrl/sim
RTL   := $(wildcard $(ROOT)/rtl/common/*.v) $(wildcard $(ROOT)/rtl/ctrl/*.v)
TESTS := tb_sync tb_timebase tb_vme tb_host

.PHONY: run mutants clean $(TESTS)

run: $(TESTS)

$(TESTS):
	@mkdir -p $(OUT)
	iverilog -g2012 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o $(OUT)/$@.vvp -s $@ $@.v $(RTL)
	timeout 900 vvp -n $(OUT)/$@.vvp > $(OUT)/$@.log 2>&1; status=$$?; \
	  tail -n 3 $(OUT)/$@.log; \
	  test $$status -eq 0 && grep -q "^PASS $@" $(OUT)/$@.log

mutants:
	python3 mutants.py

clean:
	rm -rf $(OUT)
