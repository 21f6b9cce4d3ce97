# Top-level testbench of tau_top: build with Verilator and run
#
#   make -C sim/tb run                         the short set that CI runs
#   make -C sim/tb run STOP=1                  the same, ended at the first failure
#   make -C sim/tb cases CASES="tau jet" ARGS="--scenario r1 --phases 7"
#   make -C sim/tb long                        the model's long cases, outside CI
#   make -C sim/tb rate                        the long run at rate, outside CI
#   make -C sim/tb latency-phase               latency at thirteen arrival phases, outside CI
#   make -C sim/tb coverage                    line coverage of the RTL over the short set
#   make -C sim/tb netlist                     smoke test on the synthesized netlist
#   make -C sim/tb fourstate                   Icarus run, no unknown output after reset
#   make -C sim/tb build XMODE=unique          X values randomized instead of zero
#
# The RTL comes from the file list FILES (paths from the repository root, # or // comments).
# The cell models come from sim/cells/cells.f and yosys's own cells_sim.v, where they lie.

SHELL   := /bin/bash
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/tb
FILES   ?= $(ROOT)/rtl/files.f
XMODE   ?= fast
THREADS ?= 1
TRACE   ?= 0
COVER   ?= 0
JOBS    ?= $(shell nproc)
CASEDIR ?= $(ROOT)/tests/cases
CASES   ?= $(shell awk '!/^\#/ && NF {print $$1}' $(CASEDIR)/index.txt 2>/dev/null)
ARGS    ?=
# Ring read offset: empty for the testbench's timing-in rule (doc/design.rst)
RING    ?=
TOP_PARAMS ?=
PYTHON  ?= python3

YOSYS_DAT  := $(shell yosys-config --datdir)
YOSYS_ECP5 := $(YOSYS_DAT)/ecp5
hash := $(shell printf '\043')
comma := ,
empty :=
space := $(empty) $(empty)
PARAM_ITEMS := $(foreach p,$(TOP_PARAMS),.$(word 1,$(subst =, ,$(p)))($(word 2,$(subst =, ,$(p)))))
PARAM_DEFINE := $(if $(TOP_PARAMS),'-DTAU_TOP_PARAMS=$(hash)($(subst $(space),$(comma),$(strip $(PARAM_ITEMS))))')
listed   = $(foreach f,$(shell sed -e 's/[#].*//' -e 's|//.*||' $(1) 2>/dev/null),$(if $(filter /%,$(f)),$(f),$(ROOT)/$(f)))
RTL     := $(call listed,$(FILES))
CELLS   := $(call listed,$(ROOT)/sim/cells/cells.f)
VARIANT := $(XMODE)$(if $(filter-out 1,$(THREADS)),_t$(THREADS))$(if $(filter 1,$(TRACE)),_trace)$(if $(filter 1,$(COVER)),_cover)$(if $(TOP_PARAMS),_$(shell echo '$(TOP_PARAMS)' | md5sum | cut -c1-6))
OBJ     := $(BUILD)/obj_$(VARIANT)
BIN     := $(OBJ)/Vtb_top
SOURCES := tb_main.cpp board.cpp streams.cpp cells.cpp watch.cpp ports.cpp resume.cpp
HEADERS := harness.h board.h registers.h watch.h ports.h resume.h
# Watchers bound into the receivers, controllers, rings and settings copies (RTL only, the
# netlist has none)
WATCH   ?= $(CURDIR)/link_watch.v $(CURDIR)/cfg_watch.v

VFLAGS := --cc --exe -O3 --x-assign $(XMODE) --x-initial $(XMODE) \
          --top-module tb_top --pins-inout-enables -DECP5_CELLS_DPI \
          -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
          -CFLAGS "-std=c++17 -I$(CURDIR)" -o Vtb_top
ifneq ($(THREADS),1)
VFLAGS += --threads $(THREADS)
endif
ifeq ($(TRACE),1)
VFLAGS += --trace-fst -CFLAGS -DTB_TRACE
endif
ifeq ($(COVER),1)
VFLAGS += --coverage-line
endif

.PHONY: fourstate-elab build relink run known cases long rate latency-phase coverage netlist fourstate cells clean

build: $(BIN)

# Verilator runs from the repository root with every file named, so a list with # comments
# works as well as one with //. The model is verilated only when the Verilog changes, and
# the testbench's own sources are compiled by the generated makefile.
$(OBJ)/Vtb_top.mk: tb_top.v Makefile $(CELLS) $(wildcard $(FILES)) $(RTL) $(WATCH)
	@test -f $(FILES) || { echo "no RTL file list $(FILES)"; exit 1; }
	@mkdir -p $(OBJ)
	cd $(ROOT) && verilator $(VFLAGS) $(PARAM_DEFINE) -DNO_INCLUDES --Mdir $(OBJ) -I$(YOSYS_ECP5) $(RTL) $(CELLS) \
		$(YOSYS_ECP5)/cells_sim.v $(YOSYS_ECP5)/cells_ff.vh $(YOSYS_ECP5)/cells_io.vh $(CURDIR)/tb_top.v $(WATCH) \
		$(addprefix $(CURDIR)/,$(SOURCES)) > $(OBJ)/verilate.log 2>&1 || { tail -40 $(OBJ)/verilate.log; exit 1; }

# The optimization level is set here and not in CFLAGS, which comes after OPT_SLOW and
# would override it. The __Slow files hold the initial and settle code, about half of
# the C++, and compile about three times faster at -O1.
OPT := OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2

$(BIN): $(OBJ)/Vtb_top.mk $(SOURCES) $(HEADERS)
	$(MAKE) -s -C $(OBJ) -f Vtb_top.mk -j $(JOBS) $(OPT) Vtb_top > $(OBJ)/build.log 2>&1 \
		|| { grep -m 20 -B2 -A8 error $(OBJ)/build.log; exit 1; }

# The testbench's own sources again, on the model already verilated
relink:
	$(MAKE) -s -C $(OBJ) -f Vtb_top.mk -j $(JOBS) $(OPT) Vtb_top > $(OBJ)/build.log 2>&1 \
		|| { grep -m 20 -B2 -A8 error $(OBJ)/build.log; exit 1; }

# Short set: every case in one run, then each scenario on one case
SHORT = \
	"--scenario sequence $(addprefix $(CASEDIR)/,$(CASES))" \
	"--scenario r1 --phases 5 $(CASEDIR)/mux_patterns" \
	"--scenario r3 --seed 7 $(CASEDIR)/tau" \
	"--scenario clockloss $(CASEDIR)/readout_one" \
	"--scenario resets $(CASEDIR)/readout_five" \
	"--scenario glitch $(CASEDIR)/pileup" \
	"--scenario relock-fixed $(CASEDIR)/jet" \
	"--scenario lag $(CASEDIR)/readout_five" \
	"--scenario presets $(CASEDIR)/pileup_high" \
	"--scenario relock $(CASEDIR)/jet" \
	"--scenario wrap --seed 7 $(CASEDIR)/tau" \
	"--scenario pileup-toggle $(CASEDIR)/pileup_toggle" \
	"--scenario pileup-swap $(CASEDIR)/pileup_swap" \
	"--scenario vme-abandon $(CASEDIR)/tau" \
	"--scenario vme-release $(CASEDIR)/tau" \
	"--scenario vme-other $(CASEDIR)/tau" \
	"--scenario late-edge $(CASEDIR)/tau" \
	"--scenario latency-phase --phases 2 $(CASEDIR)/tau" \
	"--scenario bit-step $(CASEDIR)/tau" \
	"--scenario cut-frames" \
	"--scenario equal-clocks" \
	"--scenario clockloss-fault --pll-unlock-us 0.05"

# Scenarios that fail on the design as it stands, each a listed miss in the README
KNOWN =

# The sets run side by side, RUN_JOBS at a time, each with its own log in build/tb/logs.
# With STOP=1 the running sets are ended and no more are started at the first FAIL line
# or failing set, which is all that a planted fault needs. A FAIL line always leaves a
# failing exit status.
RUN_JOBS ?= 10
STOP ?= 0

run: $(BIN)
	@test -n "$(CASES)" || { echo "no cases (CASEDIR $(CASEDIR))"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@cd $(ROOT); rm -f $(BUILD)/logs/run*.log $(BUILD)/logs/run*.rc; \
	declare -A index; i=0; stopped=0; watch=; \
	if [ "$(STOP)" = 1 ]; then \
		( until grep -qs '^FAIL' $(BUILD)/logs/run*.log; do sleep 2; done ) & watch=$$!; \
	fi; \
	reap() { wait -n -p pid; rc=$$?; \
		if [ "$$pid" = "$$watch" ]; then watch=; rc=1; \
		else echo $$rc > $(BUILD)/logs/run$${index[$$pid]}.rc; unset "index[$$pid]"; fi; \
		if [ $$rc != 0 ] && [ "$(STOP)" = 1 ]; then stopped=1; \
			if [ $${#index[@]} -gt 0 ]; then kill $${!index[@]} 2> /dev/null; fi; fi; }; \
	for set in $(SHORT); do i=$$((i + 1)); \
		while [ $${#index[@]} -ge $(RUN_JOBS) ]; do reap; done; \
		if [ $$stopped = 1 ]; then echo "not run after a failure" > $(BUILD)/logs/run$$i.log; \
			echo stopped > $(BUILD)/logs/run$$i.rc; continue; fi; \
		echo running > $(BUILD)/logs/run$$i.rc; \
		$(BIN) $(RING) $(ARGS) $$set > $(BUILD)/logs/run$$i.log 2>&1 & index[$$!]=$$i; \
	done; \
	while [ $${#index[@]} -gt 0 ]; do reap; done; \
	if [ -n "$$watch" ]; then kill $$watch; fi; \
	status=0; i=0; for set in $(SHORT); do i=$$((i + 1)); \
		echo "$$(tail -1 $(BUILD)/logs/run$$i.log)   $$set"; grep '^FAIL' $(BUILD)/logs/run$$i.log | head -5; \
		test "$$(cat $(BUILD)/logs/run$$i.rc)" = 0 || status=1; \
	done; exit $$status

# Runs the listed misses; exits non-zero while any of them still fails
known: $(BIN)
	@mkdir -p $(BUILD)/logs
	@status=0; i=0; for set in $(KNOWN); do i=$$((i + 1)); \
		( cd $(ROOT) && $(BIN) $(RING) $(ARGS) $$set ) > $(BUILD)/logs/known$$i.log 2>&1 || status=1; \
		echo "$$(tail -1 $(BUILD)/logs/known$$i.log)   $$set"; \
	done; exit $$status

cases: $(BIN)
	@test -n "$(CASES)" || { echo "no cases (CASEDIR $(CASEDIR))"; exit 1; }
	cd $(ROOT) && $(BIN) $(RING) $(ARGS) $(addprefix $(CASEDIR)/,$(CASES))

LONGDIR := $(ROOT)/build/model/cases-long

# Written again when the generator changes, so that an older set is not run in its place
$(LONGDIR)/index.txt: $(ROOT)/model/gen_vectors.py
	cd $(ROOT) && $(PYTHON) model/gen_vectors.py --long

# The long cases cross the link sides' crossing window, so the measurements' invalid frames
# are dropped from the expectation as in the rate run, each case's files in $(BUILD)/long/CASE
long: $(BIN) $(LONGDIR)/index.txt
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/long && mkdir -p $(BUILD)/long
	cd $(ROOT) && /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/logs/long.time $(BIN) $(RING) $(ARGS) --scenario long \
		--drops $(BUILD)/long $$(awk '!/^#/ && NF {print "$(LONGDIR)/" $$1}' $(LONGDIR)/index.txt) \
		> $(BUILD)/logs/long.log 2>&1; status=$$?; grep -v '^  *[0-9.]* us ' $(BUILD)/logs/long.log | tail -60; \
		echo "run time $$(tail -1 $(BUILD)/logs/long.time)"; exit $$status

# Long run at rate: the case (about 30 MB) is written into the build folder by the model and
# not kept in the repository
RATEDIR := $(ROOT)/build/model/cases-rate

$(RATEDIR)/index.txt: $(ROOT)/model/gen_vectors.py
	cd $(ROOT) && $(PYTHON) model/gen_vectors.py --rate

# The testbench writes the frames that the receivers wrote invalid during measurements into
# $(BUILD)/rate and has model/drop_frames.py recompute the expectation with them dropped.
rate: $(BIN) $(RATEDIR)/index.txt
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/rate && mkdir -p $(BUILD)/rate
	cd $(ROOT) && /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/logs/rate.time $(BIN) $(RING) $(ARGS) --scenario rate \
		--drops $(BUILD)/rate $(RATEDIR)/rate > $(BUILD)/logs/rate.log 2>&1; status=$$?; grep -v '^  *[0-9.]* us ' $(BUILD)/logs/rate.log | tail -25; \
		echo "run time $$(tail -1 $(BUILD)/logs/rate.time)"; exit $$status

# Latency with link offsets 0 to 2, the earliest links at 8.9 to 13.1 ns and at every bit time;
# the short set runs three of them
latency-phase: $(BIN)
	@mkdir -p $(BUILD)/logs
	cd $(ROOT) && /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/logs/latency-phase.time $(BIN) $(RING) $(ARGS) \
		--scenario latency-phase --phases 12 $(CASEDIR)/tau > $(BUILD)/logs/latency-phase.log 2>&1; status=$$?; \
		grep -v '^  *[0-9.]* us ' $(BUILD)/logs/latency-phase.log | tail -30; \
		echo "run time $$(tail -1 $(BUILD)/logs/latency-phase.time)"; exit $$status

# Coverage: the short set on a build with line coverage, then the share of RTL lines hit. The
# figure is printed even when a run of the set fails, and the target then fails as well.
COVER_OBJ := $(BUILD)/obj_$(XMODE)_cover$(if $(TOP_PARAMS),_$(shell echo '$(TOP_PARAMS)' | md5sum | cut -c1-6))
COVER_TARGET ?= 90

coverage:
	@command -v verilator_coverage > /dev/null || { echo "verilator_coverage not found"; exit 1; }
	rm -rf $(COVER_OBJ)/data $(COVER_OBJ)/annotated $(COVER_OBJ)/run.rc
	mkdir -p $(COVER_OBJ)/data
	$(MAKE) run COVER=1 ARGS="$(ARGS) --coverage $(COVER_OBJ)/data/run"; echo $$? > $(COVER_OBJ)/run.rc
	@ls $(COVER_OBJ)/data/run.* > /dev/null 2>&1 || { echo "no coverage data in $(COVER_OBJ)/data"; exit 1; }
	verilator_coverage --write $(COVER_OBJ)/coverage.dat --annotate-all --annotate-min 1 --annotate $(COVER_OBJ)/annotated \
		$(COVER_OBJ)/data/run.* > $(COVER_OBJ)/annotate.log
	@$(PYTHON) $(CURDIR)/coverage.py --target $(COVER_TARGET) --root $(ROOT) $(COVER_OBJ)/annotated $(RTL) > $(COVER_OBJ)/coverage.txt; \
		status=$$?; cat $(COVER_OBJ)/coverage.txt; exit $$status
	@test "$$(cat $(COVER_OBJ)/run.rc)" = 0 || { echo "FAIL the short set failed (logs in $(BUILD)/logs)"; exit 1; }

# Netlist smoke test: flow/synth.ys on the RTL (TOP_PARAMS set by chparam), written as Verilog
# into $(NETDIR), then the same testbench on the tau case. The script is taken with its output
# lines dropped, so the netlist follows any change to the synthesis steps.
NETDIR  := $(BUILD)/netlist
NETCASE ?= tau
NETPARAMS := $(foreach p,$(TOP_PARAMS),-set $(subst =, ,$(p)))
NETTIME ?= 3600

$(NETDIR)/tau_top_syn.v: $(RTL) $(ROOT)/flow/synth.ys $(CURDIR)/netlist_script.py
	@mkdir -p $(NETDIR)
	$(PYTHON) $(CURDIR)/netlist_script.py $(ROOT)/flow/synth.ys $(NETDIR)/tau_top_syn.v > $(NETDIR)/synth.ys
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(NETDIR)/yosys.log -p "read_verilog -DSYNTHESIS $(RTL); \
		$(if $(NETPARAMS),chparam $(NETPARAMS) tau_top;) script $(NETDIR)/synth.ys" > /dev/null
	@grep -q '^module tau_top' $@ || { echo "netlist $@ has no tau_top"; rm -f $@; exit 1; }

# Block RAM model first, ahead of the empty DP16KD of yosys's cells_sim.v (Verilator keeps the
# first of two declarations and reports MODDUP). The tristate drivers stay yosys cells ($_TBUF_),
# modelled in its simcells.v.
$(NETDIR)/files.f: $(NETDIR)/tau_top_syn.v
	printf '%s\n' $(ROOT)/sim/cells/DP16KD.v $(YOSYS_DAT)/simcells.v $(NETDIR)/tau_top_syn.v > $@

netlist: $(NETDIR)/files.f
	@command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }
	$(MAKE) build FILES=$(NETDIR)/files.f BUILD=$(NETDIR) TOP_PARAMS= WATCH=
	@grep -q "MODDUP.*cells_sim.v.*'DP16KD'" $(NETDIR)/obj_$(XMODE)/verilate.log \
		|| { echo "DP16KD model not taken ahead of cells_sim.v"; exit 1; }
	@test -f $(CASEDIR)/$(NETCASE)/expect_frames.txt || { echo "no case $(CASEDIR)/$(NETCASE)"; exit 1; }
	cd $(ROOT) && /usr/bin/time -f '%e s, %M kB' -o $(NETDIR)/run.time timeout $(NETTIME) \
		$(NETDIR)/obj_$(XMODE)/Vtb_top $(RING) $(ARGS) $(CASEDIR)/$(NETCASE) > $(NETDIR)/run.log 2>&1; \
		status=$$?; tail -3 $(NETDIR)/run.log; echo "run time $$(tail -1 $(NETDIR)/run.time)"; exit $$status
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(NETDIR)/run.log || { echo "no passing result line"; exit 1; }

# Four-state run: Icarus with the cell models in their timed form, from SYSRESET* through the
# power-up to running traffic and a few accepts. The sequencer's PLL reset is cut from 1000 to
# 20 us so that the power-up fits a short run. FORCE_X names an internal signal to force
# unknown for 1 us once the board runs, to see the check fail.
FOURSTATE_US     ?= 4000
FOURSTATE_PLL_US ?= 20
FOURSTATE_TIME   ?= 7200
FORCE_X          ?=
FSDIR     := $(BUILD)/fourstate

# Icarus elaboration alone, which CI runs: it rejects a name used before its
# declaration, which Verilator and yosys accept.
fourstate-elab:
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "iverilog or vvp not found"; exit 1; }
	@test -f $(FILES) || { echo "no RTL file list $(FILES)"; exit 1; }
	@mkdir -p $(FSDIR)
	rm -f $(FSDIR)/tb.vvp $(FSDIR)/run.log
	cd $(ROOT) && iverilog -g2005 -o $(FSDIR)/tb.vvp -s fourstate_tb -I$(YOSYS_ECP5) -DNO_INCLUDES \
		$(PARAM_DEFINE) -DFOURSTATE_US=$(FOURSTATE_US) -DPLL_RESET_US=$(FOURSTATE_PLL_US) \
		$(if $(FORCE_X),-DFORCE_X=$(FORCE_X)) \
		$(RTL) $(CELLS) $(YOSYS_ECP5)/cells_sim.v $(YOSYS_ECP5)/cells_ff.vh $(YOSYS_ECP5)/cells_io.vh \
		$(CURDIR)/fourstate_tb.v > $(FSDIR)/iverilog.log 2>&1 || { cat $(FSDIR)/iverilog.log; exit 1; }

fourstate: fourstate-elab
	cd $(ROOT) && /usr/bin/time -f '%e s, %M kB' -o $(FSDIR)/run.time timeout $(FOURSTATE_TIME) \
		vvp -n $(FSDIR)/tb.vvp > $(FSDIR)/run.log 2>&1; status=$$?; \
		grep -v '^VCD\|^WARNING' $(FSDIR)/run.log | tail -15; echo "run time $$(tail -1 $(FSDIR)/run.time)"; \
		test $$status = 0 || { echo "FAIL vvp exited with $$status"; exit 1; }
	@! grep -m 5 '^ERROR\|^FATAL' $(FSDIR)/run.log || { echo "FAIL simulator errors"; exit 1; }
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(FSDIR)/run.log || { echo "FAIL no passing result line"; exit 1; }

cells:
	$(MAKE) -C $(ROOT)/sim/cells test

clean:
	rm -rf $(BUILD)/obj_* $(NETDIR) $(FSDIR)
