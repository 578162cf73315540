# ============================================================================
# Makefile
# USB bridge, register bus, resets and PLL tests
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/usb/unit_usb
SEED  ?= 1

RTL := $(ROOT)/rtl/common/sfc_pkg.sv \
       $(ROOT)/rtl/common/sync_2ff.sv \
       $(ROOT)/rtl/common/sync_2ff_en.sv \
       $(ROOT)/rtl/common/toggle_sync.sv \
       $(ROOT)/rtl/common/flop_fifo.sv \
       $(ROOT)/rtl/common/fifo_out_stage.sv \
       $(ROOT)/rtl/common/async_fifo.sv \
       $(ROOT)/rtl/common/rb_target.sv \
       $(ROOT)/rtl/seq/sfc_regbus.sv \
       $(ROOT)/rtl/seq/sfc_trace_trigger.sv \
       $(ROOT)/rtl/seq/sfc_trace.sv \
       $(ROOT)/rtl/shell/sfc_reset_domain.sv \
       $(ROOT)/rtl/shell/sfc_reset.sv \
       $(ROOT)/rtl/shell/sfc_global.sv \
       $(ROOT)/rtl/shell/usb_bridge.sv \
       $(ROOT)/rtl/shell/usb_io.sv

SOURCES := $(RTL) ft245_model.sv tb_usb.sv

# the pin cells have no library view, so both builds read their models
PIN_MODELS := $(addprefix $(ROOT)/sim/ecp5/,IO_FF.v DELAYG.v BB.v)

VIEW_model := $(wildcard $(ROOT)/rtl/cells/model/*.sv) $(PIN_MODELS)
VIEW_ecp5  := $(wildcard $(ROOT)/rtl/cells/ecp5/*.sv) $(wildcard $(ROOT)/sim/ecp5/*.v)

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD

.PHONY: test model ecp5 pll pll_sim pll_pnr iopack pins timing clean

# ----------------------------------------------------------------------------
# Both views, equal traces, the PLL and the pin registers
# ----------------------------------------------------------------------------
test: model ecp5 pll iopack
	@a=$$(grep '^trace signature' $(BUILD)/model.log); \
	 b=$$(grep '^trace signature' $(BUILD)/ecp5.log); \
	 if [ -n "$$a" ] && [ "$$a" = "$$b" ]; then echo "1 passed, 0 failed" > $(BUILD)/views.log; \
	 else echo "FAIL: views differ ($$a / $$b)"; echo "0 passed, 1 failed" > $(BUILD)/views.log; fi
	@cat $(BUILD)/model.log $(BUILD)/ecp5.log $(BUILD)/views.log $(BUILD)/pll_sim.log \
	     $(BUILD)/pll_pnr.log $(BUILD)/iopack.log | \
	  awk '/ passed, .* failed$$/ { p += $$1; f += $$3 } \
	       END { printf "%d passed, %d failed\n", p, f; exit (f != 0 || NR == 0) }'

model ecp5:
	@mkdir -p $(BUILD)/$@
	@rm -f $(BUILD)/$@.log
	$(VERILATOR) --top-module tb_usb -Mdir $(BUILD)/$@ $(VIEW_$@) $(SOURCES) \
	  > $(BUILD)/$@/build.log 2>&1 || \
	  { cat $(BUILD)/$@/build.log; echo "0 passed, 1 failed" > $(BUILD)/$@.log; exit 1; }
	$(BUILD)/$@/Vtb_usb +seed=$(SEED) > $(BUILD)/$@.log 2>&1 || true
	@echo "$@ view:"; tail -n 25 $(BUILD)/$@.log
	@grep -q ' passed, 0 failed$$' $(BUILD)/$@.log

# ----------------------------------------------------------------------------
# PLL: simulated outputs and the dividers as nextpnr reads them
# ----------------------------------------------------------------------------
pll: pll_sim pll_pnr

# Icarus runs this one: the EHXPLLL model stops Verilator 5.046 with a missed
# time slot.
pll_sim:
	@mkdir -p $(BUILD)/pll_sim
	@rm -f $(BUILD)/pll_sim.log
	iverilog -g2012 -o $(BUILD)/pll_sim/tb_pll.vvp $(ROOT)/sim/ecp5/EHXPLLL.v \
	  $(ROOT)/rtl/shell/sfc_pll.sv tb_pll.sv > $(BUILD)/pll_sim/build.log 2>&1 || \
	  { cat $(BUILD)/pll_sim/build.log; echo "0 passed, 1 failed" > $(BUILD)/pll_sim.log; exit 1; }
	vvp -n $(BUILD)/pll_sim/tb_pll.vvp > $(BUILD)/pll_sim.log 2>&1 || true
	@cat $(BUILD)/pll_sim.log
	@grep -q ' passed, 0 failed$$' $(BUILD)/pll_sim.log

# The yosys blackbox of EHXPLLL carries no parameters into read_slang, so a
# copy of its declaration is read as a SystemVerilog blackbox. The heap placer
# places this design of about 160 cells, because the static placer aborted on
# it once in a loaded CI run (init_dens_penalty not finite).
pll_pnr:
	@mkdir -p $(BUILD)/pll_pnr
	@rm -f $(BUILD)/pll_pnr.log
	awk '/^module EHXPLLL/,/^endmodule/' $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  > $(BUILD)/pll_pnr/ehxplll_bb.v
	grep -E '"(osc_clk|led\[[0-3]\])"' $(ROOT)/constr/sfc_top.lpf > $(BUILD)/pll_pnr/pll.lpf
	TMPDIR=/tmp yosys -q -l $(BUILD)/pll_pnr/yosys.log -p \
	  "read_slang --blackboxed-module EHXPLLL $(BUILD)/pll_pnr/ehxplll_bb.v \
	   $(ROOT)/rtl/shell/sfc_pll.sv pll_check_top.sv; \
	   synth_ecp5 -nowidelut -top pll_check_top -json $(BUILD)/pll_pnr/pll.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(BUILD)/pll_pnr/pll.json \
	  --lpf $(BUILD)/pll_pnr/pll.lpf --placer heap \
	  --textcfg $(BUILD)/pll_pnr/pll.config > $(BUILD)/pll_pnr/nextpnr.log 2>&1 || true
	@python3 check_pll.py $(BUILD)/pll_pnr/nextpnr.log > $(BUILD)/pll_pnr.log; \
	 cat $(BUILD)/pll_pnr.log; grep -q ' passed, 0 failed$$' $(BUILD)/pll_pnr.log

# ----------------------------------------------------------------------------
# Pin registers and input delays on the real pins
# ----------------------------------------------------------------------------
# The tap count is the one the USB FIFO budget of the specification uses.
PINS       := $(BUILD)/pins
USB_TAPS   := 127
PIN_RULES  := 'usb_d=out,tri,in,delay=$(USB_TAPS)' 'usb_(rxf|txe)_n=in,delay=$(USB_TAPS)' \
              'usb_(rd|wr|oe)_n=out'
HARNESS    := $(wildcard $(ROOT)/rtl/cells/ecp5/*.sv) $(ROOT)/rtl/common/sync_2ff.sv \
              $(ROOT)/rtl/common/flop_fifo.sv $(ROOT)/rtl/common/fifo_out_stage.sv \
              $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/shell/usb_bridge.sv \
              $(ROOT)/rtl/shell/usb_io.sv usb_harness.sv

$(PINS)/harness.json: $(HARNESS) $(wildcard $(ROOT)/sim/ecp5/*.v)
	@mkdir -p $(PINS)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(PINS)/ecp5_blackboxes.sv
	grep -E '"(osc_clk|tp\[[01]\]|usb_[a-z_]+(\[[0-9]\])?)"' $(ROOT)/constr/sfc_top.lpf > $(PINS)/harness.lpf
	TMPDIR=/tmp yosys -q -l $(PINS)/synth.log -p "read_slang -D SYNTHESIS \
	  $(PINS)/ecp5_blackboxes.sv $(HARNESS) --top usb_harness; \
	  synth_ecp5 -nowidelut -top usb_harness -json $@"

iopack: $(PINS)/harness.json
	@rm -f $(BUILD)/iopack.log
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(PINS)/harness.lpf \
	  --pack-only --write $(PINS)/packed.json --log $(PINS)/pack.log > /dev/null 2>&1 || \
	  { echo "0 passed, 1 failed" > $(BUILD)/iopack.log; tail -n 5 $(PINS)/pack.log; exit 1; }
	@python3 $(ROOT)/tools/iologic_check.py $(PINS)/packed.json $(PIN_RULES) > $(BUILD)/iopack.log; \
	 status=$$?; echo "pin registers:"; cat $(BUILD)/iopack.log; exit $$status

# Routes the harness and lists the register-to-pad delay of every output.
pins: $(PINS)/harness.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(PINS)/harness.lpf \
	  --seed 1 --placer heap --write $(PINS)/routed.json --sdf $(PINS)/routed.sdf \
	  --log $(PINS)/pnr.log > /dev/null 2>&1
	python3 $(ROOT)/tools/iologic_check.py $(PINS)/routed.json $(PIN_RULES)
	python3 $(ROOT)/tools/pad_paths.py $(PINS)/routed.json $(PINS)/routed.sdf 'usb_.*'

# ----------------------------------------------------------------------------
# Out-of-context synthesis and timing, one unit per nextpnr run
# ----------------------------------------------------------------------------
OOC      := $(ROOT)/build/usb/ooc
OOC_SEED ?= 1
UNITS    := usb_bridge sfc_regbus sfc_global sfc_reset

timing:
	@mkdir -p $(OOC)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(OOC)/ecp5_blackboxes.sv
	@for unit in $(UNITS); do \
	  ( TMPDIR=/tmp yosys -q -l $(OOC)/$$unit.synth.log -p "read_slang -D SYNTHESIS \
	      $(OOC)/ecp5_blackboxes.sv $(wildcard $(ROOT)/rtl/cells/ecp5/*.sv) $(RTL) --top $$unit; \
	      synth_ecp5 -nowidelut -top $$unit -json $(OOC)/$$unit.json; \
	      tee -q -o $(OOC)/$$unit.utilization.txt stat" && \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	      --seed $(OOC_SEED) --json $(OOC)/$$unit.json --pre-pack usb_clocks.py \
	      --report $(OOC)/$$unit.report.json --log $(OOC)/$$unit.pnr.log > /dev/null 2>&1 ) & \
	done; wait
	@for unit in $(UNITS); do \
	  echo "$$unit:"; grep 'Max frequency' $(OOC)/$$unit.pnr.log | tail -n 6 || echo "  no timing report"; \
	  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|DP16KD:' $(OOC)/$$unit.pnr.log | head -n 3; \
	done

clean:
	rm -rf $(BUILD)
