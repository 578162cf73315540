# ============================================================================
# Makefile
# Global register unit test in both cell views
# ============================================================================

ROOT  := $(abspath ../../..)
RTL   ?= $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/global
SEED  ?= 1

SOURCES := $(RTL)/shell/sfc_global.sv tb_global.sv

VIEW_model := $(RTL)/cells/model/cell_clock_div2.sv
VIEW_ecp5  := $(RTL)/cells/ecp5/cell_clock_div2.sv

VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD --top-module tb_global

.PHONY: test model ecp5 clean

# ----------------------------------------------------------------------------
# Both views, one closing line
# ----------------------------------------------------------------------------
test:
	-@$(MAKE) --no-print-directory model
	-@$(MAKE) --no-print-directory ecp5
	@cat $(BUILD)/model.log $(BUILD)/ecp5.log | \
	  awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	       END { printf "%d passed, %d failed\n", p, f + (n != 2); exit (f != 0 || n != 2) }'

model ecp5:
	@mkdir -p $(BUILD)/$@
	@rm -f $(BUILD)/$@.log
	@$(VERILATOR) -Mdir $(BUILD)/$@ $(VIEW_$@) $(SOURCES) > $(BUILD)/$@/build.log 2>&1 || \
	  { cat $(BUILD)/$@/build.log; echo "0 passed, 1 failed" > $(BUILD)/$@.log; exit 1; }
	@$(BUILD)/$@/Vtb_global +seed=$(SEED) > $(BUILD)/$@.log 2>&1 || true
	@echo "$@ view:"; grep -v '^- ' $(BUILD)/$@.log | tail -n 25
	@grep -q ' passed, 0 failed$$' $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
