# Side drift at the followed rate in Verilator: both link sides, 36 links, from a retrain
#
#   make -C sim/drift run                  one run at the real rate (SEED, ARGS)
#   make -C sim/drift run SPEEDUP=16       drift 16 times faster, DRIFT_TICK divided by 16
#   make -C sim/drift release              the release step: seeds 1 to 3 at the real rate
#   make -C sim/drift speedups             one run per factor of SPEEDUPS, as a table
#   make -C sim/drift mutant               a receiver that passes measured frames, which
#                                          the run must fail
ROOT     := $(abspath ../..)
BUILD    ?= $(ROOT)/build/drift
ECP5     := $(shell yosys-config --datdir)/ecp5
SPEEDUP  ?= 1
TICK      = $(shell echo $$((8000 / $(SPEEDUP))))
RATE     ?= $(shell grep -m1 '^Fastest drift' $(ROOT)/doc/timing.rst | grep -o '[0-9.]* ps/us' | cut -d' ' -f1)
SEED     ?= 1
SEEDS    ?= 1 2 3
SPEEDUPS ?= 2 4 8 16 32 64 200
ARGS     ?=
TIMEOUT  ?= 1800
RX       ?= $(ROOT)/rtl/link/link_rx.v
TAG      ?= s$(SPEEDUP)

SWEEP := $(ROOT)/rtl/link/link_sweep.v
RTL   := $(addprefix $(ROOT)/rtl/common/,sync_bit.v copy_reg.v reset_sync.v hold_delay.v) \
         $(filter-out $(ROOT)/rtl/link/link_rx.v $(ROOT)/rtl/link/link_sweep.v,$(wildcard $(ROOT)/rtl/link/link_*.v)) \
         $(RX)
CELLS := $(ROOT)/sim/cells/DELAYF.v $(ROOT)/sim/cells/IDDRX2F.v $(ROOT)/sim/unit/lane/ecp5_logic.v

# The crossing window and the arrival lag come with the timebase's start_bcn
WINDOW := $(shell grep -q start_bcn $(ROOT)/rtl/link/link_side.v && echo -DLINK_WINDOW)

OBJ := $(BUILD)/obj_$(TAG)
BIN := $(OBJ)/Vdrift_top

VFLAGS := --cc --exe -O3 --x-assign fast --x-initial fast --top-module drift_top -DECP5_CELLS_DPI \
          -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -I$(ECP5) \
          -CFLAGS "-std=c++17 -O2" -o Vdrift_top

.PHONY: build run release speedups mutant clean

build: $(BIN)

# A scaled run takes a copy of the controller with the drift tick divided by the speed-up.
# Verilator sets parameters only at the top, and link_side passes none down.
$(OBJ)/link_sweep.v: $(SWEEP) Makefile
	@mkdir -p $(OBJ)
	sed -E 's/(parameter integer DRIFT_TICK *= *)8000/\1$(TICK)/' $< > $@
	@grep -q 'DRIFT_TICK *= *$(TICK)\b' $@ || { echo "no DRIFT_TICK of 8000 in $<"; rm -f $@; exit 1; }

$(BIN): drift_top.v drift_main.cpp Makefile $(RTL) $(CELLS) $(OBJ)/link_sweep.v
	@mkdir -p $(OBJ)
	verilator $(VFLAGS) $(WINDOW) -CFLAGS "-DDRIFT_TICK=$(TICK) $(WINDOW)" --Mdir $(OBJ) \
	  $(RTL) $(OBJ)/link_sweep.v $(CELLS) $(CURDIR)/drift_top.v $(CURDIR)/drift_main.cpp \
	  > $(OBJ)/verilate.log 2>&1 || { tail -30 $(OBJ)/verilate.log; exit 1; }
	$(MAKE) -s -C $(OBJ) -f Vdrift_top.mk OPT_FAST=-O2 OPT_SLOW=-O1 > $(OBJ)/compile.log 2>&1 || \
	  { tail -30 $(OBJ)/compile.log; exit 1; }

# The rate comes from doc/timing.rst. A run passes only with exit 0 and its report's pass
# line, so a crash, a time-out or a missing report fails it. The harness ends a run that
# reaches TIMEOUT seconds with a failing report, and timeout kills one that hangs.
REPORT = $(BUILD)/report_$(TAG)_seed$(SEED).txt

run: $(BIN)
	@test -n "$(RATE)" || { echo "no drift rate in doc/timing.rst"; exit 1; }
	@rm -f $(REPORT)
	timeout $$(($(TIMEOUT) + 60)) $(BIN) --rate $(RATE) --speedup $(SPEEDUP) --seed $(SEED) --timeout $(TIMEOUT) \
	  --report $(REPORT) $(ARGS) \
	  > $(REPORT:.txt=.log) 2>&1; status=$$?; tail -n 8 $(REPORT:.txt=.log); \
	  test $$status -eq 0 || { echo "drift run failed, exit $$status"; exit 1; }; \
	  grep -q '^PASS drift' $(REPORT)

# Every seed runs even after a failure, and the step fails if any of them did
release: $(BIN)
	@failed=0; for seed in $(SEEDS); do \
	  echo "seed $$seed"; $(MAKE) -s run SEED=$$seed SPEEDUP=1 || failed=1; \
	done; exit $$failed

# One line per factor, from its report. A failing factor is a result here, but a factor
# without a report stops the table.
speedups:
	@for factor in $(SPEEDUPS); do \
	  $(MAKE) -s build SPEEDUP=$$factor > /dev/null || exit 1; \
	  $(MAKE) -s run SPEEDUP=$$factor SEED=$(SEED) > /dev/null 2>&1; \
	  report=$(BUILD)/report_s$${factor}_seed$(SEED).txt; \
	  test -s $$report || { echo "speed-up $$factor: no report"; exit 1; }; \
	  awk -v f=$$factor '/^UNFLAGGED/ { u = $$2 } / losses of alignment/ { m = $$1; l = $$5 } \
	    /^smallest margin/ { g = $$(NF-3) } /^(PASS|FAIL) drift/ { v = $$1 } \
	    END { printf "speed-up %4d  measurements %5d  unflagged %5d  losses %3d  margin %6.1f ps  %s\n", f, m, u, l, g, v }' $$report; \
	done

# Mutant: the receiver passes the frames of a measurement, so frames sampled on the eye
# edge reach the ring valid. The run must fail on them.
MUTANT := $(BUILD)/mutant/link_rx.v

$(MUTANT): $(ROOT)/rtl/link/link_rx.v Makefile
	@mkdir -p $(dir $@)
	sed "s/quarantine_next == 3'd0;/1'b1;/" $< > $@
	@! cmp -s $< $@ || { echo "mutant not made: no quarantine term in $<"; rm -f $@; exit 1; }

mutant: $(MUTANT)
	@$(MAKE) -s build RX=$(MUTANT) TAG=mutant
	@if $(MAKE) -s run RX=$(MUTANT) TAG=mutant ARGS="--extent 300 --no-back"; then \
	  echo "the drift run passed a receiver that passes measured frames"; exit 1; fi
	@grep -q '^UNFLAGGED [1-9]' $(BUILD)/report_mutant_seed1.txt && grep -q '^FAIL drift' $(BUILD)/report_mutant_seed1.txt
	@echo "mutant caught: $$(grep '^UNFLAGGED' $(BUILD)/report_mutant_seed1.txt)"

clean:
	rm -rf $(BUILD)
