# ============================================================================
# Makefile
# Pool stand-in unit test in both cell views
# ============================================================================

ROOT  := $(abspath ../../..)
RTL   ?= $(ROOT)/rtl
BUILD := $(ROOT)/build/pool/unit_pool
SEED  ?= 1
UNIT  := pool

OOC_TOP   := sfc_pool
OOC_EXTRA :=

SOURCES := $(RTL)/common/sfc_pkg.sv \
           $(RTL)/common/rb_target.sv \
           $(RTL)/seq/sfc_pool.sv \
           tb_pool.sv

VIEW_model := $(wildcard $(RTL)/cells/model/*.sv)
VIEW_ecp5  := $(wildcard $(RTL)/cells/ecp5/*.sv) $(wildcard $(ROOT)/sim/ecp5/*.v)

# The testbench's one initial process becomes a coroutine of about 170,000
# lines, which g++ takes nine minutes to optimize. Unoptimized it builds in
# about a minute and still runs in seconds.
VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD +define+SFC_ASSERT --top-module tb_pool \
             -MAKEFLAGS OPT_FAST=-O0

.PHONY: test model ecp5 ooc timing clean

# ----------------------------------------------------------------------------
# Both views, equal traces, one closing line
# ----------------------------------------------------------------------------
# The two views must produce the same trace, cycle for cycle. A failing view
# does not stop the other one.
test:
	-@$(MAKE) --no-print-directory model
	-@$(MAKE) --no-print-directory ecp5
	@a=$$(grep '^trace signature' $(BUILD)/model.log); \
	 b=$$(grep '^trace signature' $(BUILD)/ecp5.log); \
	 if [ -n "$$a" ] && [ "$$a" = "$$b" ]; then echo "1 passed, 0 failed" > $(BUILD)/views.log; \
	 else echo "FAIL: views differ ($$a / $$b)"; echo "0 passed, 1 failed" > $(BUILD)/views.log; fi
	@cat $(BUILD)/model.log $(BUILD)/ecp5.log $(BUILD)/views.log | \
	  awk '/ passed, .* failed$$/ { p += $$1; f += $$3 } \
	       END { printf "%d passed, %d failed\n", p, f; exit (f != 0 || NR == 0) }'

model ecp5:
	@mkdir -p $(BUILD)/$@
	$(VERILATOR) -Mdir $(BUILD)/$@ $(VIEW_$@) $(SOURCES) > $(BUILD)/$@/build.log 2>&1 || \
	  { cat $(BUILD)/$@/build.log; echo "0 passed, 1 failed" > $(BUILD)/$@.log; exit 1; }
	$(BUILD)/$@/Vtb_pool +seed=$(SEED) > $(BUILD)/$@.log 2>&1 || true
	@echo "$@ view:"; tail -n 25 $(BUILD)/$@.log
	@grep -q ' passed, 0 failed$$' $(BUILD)/$@.log

# ----------------------------------------------------------------------------
# Out-of-context timing at 67 MHz, wrapper view
# ----------------------------------------------------------------------------
ooc:
	@mkdir -p $(BUILD)/ooc
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(BUILD)/ooc/blackboxes.sv
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth.log -p "read_slang -D SYNTHESIS \
	  $(BUILD)/ooc/blackboxes.sv $(RTL)/cells/ecp5/*.sv $(filter-out %/tb_$(UNIT).sv,$(SOURCES)) \
	  $(OOC_EXTRA) --top $(OOC_TOP); \
	  synth_ecp5 -nowidelut -top $(OOC_TOP) -json $(BUILD)/ooc/$(OOC_TOP).json; \
	  tee -q -o $(BUILD)/ooc/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer heap \
	  --freq 67 --seed 1 --json $(BUILD)/ooc/$(OOC_TOP).json --log $(BUILD)/ooc/pnr.log \
	  > /dev/null 2>&1 || { tail -n 20 $(BUILD)/ooc/pnr.log; exit 1; }
	@grep -E ' (LUT4|CCU2C|TRELLIS_FF|DP16KD)$$' $(BUILD)/ooc/utilization.txt
	@grep 'Max frequency' $(BUILD)/ooc/pnr.log | tail -n 1

# ----------------------------------------------------------------------------
# Pool alone at 66.7 MHz, seeds side by side
# ----------------------------------------------------------------------------
# A seed that misses 15 ns or does not finish fails the target, after every
# seed has been reported. POOL_SOURCE names an older sfc_pool.sv for the same
# run, and TIMING_NAME keeps its results apart.
POOL_SOURCE  ?= $(RTL)/seq/sfc_pool.sv
TIMING_NAME  ?= timing
TIMING       := $(BUILD)/$(TIMING_NAME)
TIMING_SEEDS ?= 1 2 3 4
TIMING_FREQ  ?= 66.67

timing:
	@mkdir -p $(TIMING)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(TIMING)/blackboxes.sv
	TMPDIR=/tmp yosys -q -l $(TIMING)/synth.log -p "read_slang -D SYNTHESIS \
	  $(TIMING)/blackboxes.sv $(RTL)/cells/ecp5/*.sv $(RTL)/common/sfc_pkg.sv \
	  $(RTL)/common/rb_target.sv $(POOL_SOURCE) --top sfc_pool; \
	  synth_ecp5 -nowidelut -top sfc_pool -json $(TIMING)/sfc_pool.json; \
	  tee -q -o $(TIMING)/utilization.txt stat"
	@rm -f $(TIMING)/pnr*.log $(TIMING)/report*.json
	@for seed in $(TIMING_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(TIMING_FREQ) --seed $$seed --json $(TIMING)/sfc_pool.json \
	    --report $(TIMING)/report$$seed.json --detailed-timing-report \
	    --log $(TIMING)/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@grep -E ' (LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$$' $(TIMING)/utilization.txt
	python3 ooc_paths.py $(TIMING) $(TIMING_SEEDS)

clean:
	rm -rf $(BUILD)
