# ============================================================================
# Makefile
# Four-state check of sfc_top after reset, Icarus Verilog
# ============================================================================

ROOT  ?= $(abspath ../../..)
BUILD := $(ROOT)/build/tb/fourstate

PKGS := $(ROOT)/rtl/common/sfc_pkg.sv $(filter-out %/sfc_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv)))
RTL  := $(PKGS) $(filter-out $(PKGS),$(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/seq/*.sv $(ROOT)/rtl/shell/*.sv)))
CELLS      := $(sort $(wildcard $(ROOT)/rtl/cells/model/*.sv))
PRIMITIVES := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))

CHECK_FROM_US ?= 100
RUN_UNTIL_US  ?= 110

.PHONY: run clean

# Icarus reads no SystemVerilog assignment patterns, so the RTL of the model
# view goes through read_slang and proc first. Flops, latches and memories
# keep their X until written, which is what this check looks for. proc can
# leave bit-wise multiplexers as $bwmux cells, which write_verilog writes as
# instances that Icarus does not know, so bwmuxmap turns them into gates.
run: $(BUILD)/fourstate.vvp
	vvp -n $< +check_from_us=$(CHECK_FROM_US) +run_until_us=$(RUN_UNTIL_US) | tee $(BUILD)/fourstate.log
	@grep -q ' passed, 0 failed$$' $(BUILD)/fourstate.log

$(BUILD)/sfc_top_rtl.v: $(RTL) $(CELLS) $(PRIMITIVES) Makefile
	@mkdir -p $(BUILD)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(BUILD)/blackboxes.v
	TMPDIR=/tmp yosys -q -l $(BUILD)/yosys.log -p "read_slang -D SYNTHESIS $(BUILD)/blackboxes.v $(CELLS) $(RTL) --top sfc_top; \
	  proc; bwmuxmap; memory_collect; opt_clean; write_verilog -noattr $@"

$(BUILD)/fourstate.vvp: tb_fourstate.sv $(BUILD)/sfc_top_rtl.v $(PRIMITIVES)
	iverilog -g2012 -o $@ tb_fourstate.sv $(BUILD)/sfc_top_rtl.v $(PRIMITIVES)

clean:
	rm -rf $(BUILD)
