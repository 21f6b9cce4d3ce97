# Self-tests of the cell models under Icarus Verilog and Verilator
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb/cells
TESTS := mult18x18d delayf iddrx2f oddrx2f oddrx1f eclksyncb eclkbridgecs clkdivf ehxplll dcsc dcca dp16kd gearing

# A test reads the model of its own name unless it lists others
gearing_MODELS := ECLKSYNCB.v CLKDIVF.v IDDRX2F.v ODDRX2F.v

cell = $(shell echo $(1) | tr a-z A-Z)
models = $(or $($(1)_MODELS),$(call cell,$(1)).v)

.PHONY: test icarus verilator mutants clean

test: icarus verilator

icarus: $(TESTS:%=$(BUILD)/icarus/%.pass)
verilator: $(TESTS:%=$(BUILD)/verilator/%.pass)

# A test passes only when its own PASS line is printed
define test_rules
$(BUILD)/icarus/$(1).pass: $(call models,$(1)) tests/$(1)_tb.v
	@mkdir -p $$(@D)
	iverilog -g2005 -Wall -o $$(@D)/$(1).vvp $(call models,$(1)) tests/$(1)_tb.v
	timeout 120 vvp -n $$(@D)/$(1).vvp > $$(@D)/$(1).log
	grep -q '^PASS $(1)$$$$' $$(@D)/$(1).log || { cat $$(@D)/$(1).log; false; }
	touch $$@

$(BUILD)/verilator/$(1).pass: $(call models,$(1)) tests/$(1)_tb.v
	@mkdir -p $$(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $$(@D)/obj_$(1) \
		--top-module $(1)_tb $(call models,$(1)) tests/$(1)_tb.v > $$(@D)/$(1).build.log
	timeout 120 $$(@D)/obj_$(1)/V$(1)_tb > $$(@D)/$(1).log
	grep -q '^PASS $(1)$$$$' $$(@D)/$(1).log || { cat $$(@D)/$(1).log; false; }
	touch $$@
endef
$(foreach test,$(TESTS),$(eval $(call test_rules,$(test))))

# Each self-test must fail on a broken copy of its model
MUTANTS := iddrx2f:'s/assign Q0 = q\[3\]/assign Q0 = q[2]/' \
           delayf:'s/TAP_PS = 25/TAP_PS = 24/' \
           dcsc:'s/assign DCSOUT = asynchronous ? multiplexed : glitchless/assign DCSOUT = multiplexed/' \
           mult18x18d:"s/SIGNEDA === 1'b1, /1'b0, /" \
           clkdivf:"s/skip <= late_start;/skip <= 1'b0;/" \
           eclkbridgecs:'s/? CLK1 : CLK0/? CLK0 : CLK1/' \
           ehxplll:'s/first = anchor + phase \* vco_period/first = anchor + (phase + 1) * vco_period/' \
           dp16kd:'s/data_bit = d < 8 ? d : d + 1/data_bit = d/' \
           oddrx1f:'s/assign Q = SCLK ? rise_bit : fall_bit/assign Q = SCLK ? fall_bit : rise_bit/'

# The gearing start test runs four models, and each edit breaks one of them
GEARING_MUTANTS := IDDRX2F.v:'s/stopped(1.b0) ? 1.b0 : //' \
                   ODDRX2F.v:'s/stopped(1.b0) ? 1.b0 : //' \
                   IDDRX2F.v:'s/sclk_low ^ shifted : update/sclk_low : update/' \
                   ECLKSYNCB.v:'s/negedge ECLKI/posedge ECLKI/'

mutants:
	@mkdir -p $(BUILD)/mutants/gearing
	@for entry in $(GEARING_MUTANTS); do \
		model=$${entry%%:*}; edit=$${entry#*:}; \
		cp $(gearing_MODELS) $(BUILD)/mutants/gearing/; \
		sed "$$edit" $$model > $(BUILD)/mutants/gearing/$$model; \
		if cmp -s $$model $(BUILD)/mutants/gearing/$$model; then echo "mutant gearing $$model: edit did not apply"; exit 1; fi; \
		iverilog -g2005 -o $(BUILD)/mutants/gearing.vvp $(addprefix $(BUILD)/mutants/gearing/,$(gearing_MODELS)) \
			tests/gearing_tb.v || exit 1; \
		if timeout 120 vvp -n $(BUILD)/mutants/gearing.vvp | grep -q "^PASS gearing$$"; then \
			echo "mutant gearing $$model $$edit: not caught"; exit 1; \
		else echo "mutant gearing $$model: caught"; fi; \
	done
	@for entry in $(MUTANTS); do \
		test=$${entry%%:*}; edit=$${entry#*:}; cell=$$(echo $$test | tr a-z A-Z); \
		sed "$$edit" $$cell.v > $(BUILD)/mutants/$$cell.v; \
		if cmp -s $$cell.v $(BUILD)/mutants/$$cell.v; then echo "mutant $$test: edit did not apply"; exit 1; fi; \
		iverilog -g2005 -o $(BUILD)/mutants/$$test.vvp $(BUILD)/mutants/$$cell.v tests/$${test}_tb.v || exit 1; \
		if timeout 120 vvp -n $(BUILD)/mutants/$$test.vvp | grep -q "^PASS $$test$$"; then \
			echo "mutant $$test: not caught"; exit 1; \
		else echo "mutant $$test: caught"; fi; \
	done

clean:
	rm -rf $(BUILD)
