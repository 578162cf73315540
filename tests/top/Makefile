# ============================================================================
# Makefile
# Top-level testbench of sfc_top in Verilator
# ============================================================================

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/tb
TB    := $(ROOT)/tb
JOBS  ?= 8

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
PKGS := $(ROOT)/rtl/common/sfc_pkg.sv $(filter-out %/sfc_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv)))
RTL  := $(PKGS) $(filter-out $(PKGS) $(EXCLUDE_RTL),$(sort $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/seq/*.sv \
                                                                   $(ROOT)/rtl/shell/*.sv))) $(EXTRA_RTL)
SIM_ECP5    ?= $(ROOT)/sim/ecp5
PRIMITIVES  := $(sort $(wildcard $(SIM_ECP5)/*.v))
CELLS_model := $(sort $(wildcard $(ROOT)/rtl/cells/model/*.sv))
CELLS_ecp5  := $(sort $(wildcard $(ROOT)/rtl/cells/ecp5/*.sv))
TB_CPP      := $(addprefix $(TB)/,tb_common.cpp frame.cpp rgmii_phy.cpp sdram_model.cpp usb_host.cpp \
                                  scenario.cpp refmodel.cpp pcap.cpp harness.cpp sfc_tb.cpp)
TB_H        := $(wildcard $(TB)/*.h)
MONITOR     := $(BUILD)/gen/sfc_core_monitor.sv $(TB)/top_reset_monitor.sv $(TB)/reset_sync_monitor.sv \
               $(TB)/rate_monitor.sv \
               $(TB)/loss_monitor.sv $(TB)/rb_master_probe.sv $(TB)/payload_monitor.sv $(TB)/trace_ctrl_monitor.sv \
               $(TB)/flush_hold_monitor.sv

CI_CASES   := $(sort $(wildcard $(ROOT)/tests/cases/top_ci_*.txt))
FULL_CASES := $(sort $(wildcard $(ROOT)/tests/cases/top_full_*.txt))

VERILATOR := verilator --cc --exe --build -j $(JOBS) --timing --pins-inout-enables \
             --timescale 1ps/1ps --x-initial-edge --assert +define+SFC_ASSERT \
             -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
             --top-module sfc_top -CFLAGS "-O2 -I$(TB)" -o sfc_tb

.PHONY: ci full full-wrapper coverage fourstate netlist selftest stub build noassert board board-smoke clean

# ----------------------------------------------------------------------------
# CI: short cases in both cell views, traces compared
# ----------------------------------------------------------------------------
ci: $(BUILD)/model/sfc_tb $(BUILD)/ecp5/sfc_tb
	python3 run_top.py --build $(BUILD) --views model,ecp5 --compare --jobs $(JOBS) --out $(BUILD)/ci $(CI_CASES)

build: $(BUILD)/model/sfc_tb $(BUILD)/ecp5/sfc_tb

$(BUILD)/gen/sfc_core_monitor.sv: $(ROOT)/rtl/seq/sfc_core.sv gen_core_monitor.py
	@mkdir -p $(dir $@)
	python3 gen_core_monitor.py $< $@

$(BUILD)/model/sfc_tb $(BUILD)/ecp5/sfc_tb: $(BUILD)/%/sfc_tb: $(RTL) $(CELLS_model) $(CELLS_ecp5) $(PRIMITIVES) \
                                                                $(MONITOR) $(TB_CPP) $(TB_H) Makefile
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) --Mdir $(BUILD)/$*/obj $(CELLS_$*) $(PRIMITIVES) $(RTL) $(MONITOR) $(TB_CPP) \
	  > $(BUILD)/$*/build.log 2>&1 || { tail -40 $(BUILD)/$*/build.log; exit 1; }
	cp $(BUILD)/$*/obj/sfc_tb $@

# ----------------------------------------------------------------------------
# Model view without the RTL assertions, as the board runs
# ----------------------------------------------------------------------------
# The planted faults judged by sfc_check run here, because an assertion of a
# reorder point would stop the case before the checker registers are read.
noassert: $(BUILD)/noassert/sfc_tb

$(BUILD)/noassert/sfc_tb: $(RTL) $(CELLS_model) $(PRIMITIVES) $(MONITOR) $(TB_CPP) $(TB_H) Makefile
	@mkdir -p $(BUILD)/noassert
	$(subst +define+SFC_ASSERT,,$(VERILATOR)) --Mdir $(BUILD)/noassert/obj $(CELLS_model) $(PRIMITIVES) $(RTL) \
	  $(MONITOR) $(TB_CPP) > $(BUILD)/noassert/build.log 2>&1 || { tail -40 $(BUILD)/noassert/build.log; exit 1; }
	cp $(BUILD)/noassert/obj/sfc_tb $@

# ----------------------------------------------------------------------------
# Full-length runs, model view (outside CI)
# ----------------------------------------------------------------------------
full: $(BUILD)/model/sfc_tb
	python3 run_top.py --build $(BUILD) --views model --jobs $(JOBS) --out $(BUILD)/full --timeout 14400 $(FULL_CASES)
	python3 full_table.py $(BUILD)/full

# The shortest and the longest frame again in the wrapper view
WRAPPER_CASES := $(addprefix $(ROOT)/tests/cases/top_full_rate_,64.txt 1518.txt)

full-wrapper: $(BUILD)/ecp5/sfc_tb
	python3 run_top.py --build $(BUILD) --views ecp5 --jobs $(JOBS) --out $(BUILD)/full_wrapper --timeout 14400 \
	  $(WRAPPER_CASES)
	python3 full_table.py $(BUILD)/full_wrapper

# ----------------------------------------------------------------------------
# Line coverage of rtl/ over the CI cases, model view
# ----------------------------------------------------------------------------
# Only the runs that pass are merged, and a failing run fails the target
# after the figure is printed.
COVERAGE := $(BUILD)/coverage

coverage: $(BUILD)/cov/sfc_tb
	rm -rf $(COVERAGE)
	mkdir -p $(COVERAGE)
	python3 run_top.py --build $(BUILD) --views cov --coverage --jobs $(JOBS) --out $(COVERAGE) \
	  $(CI_CASES) > $(COVERAGE)/runs.txt; echo $$? > $(COVERAGE)/runs.status
	cat $(COVERAGE)/runs.txt
	awk '$$1 == "PASS" && $$3 == "cov" { print dir "/" $$2 ".cov.cov" }' dir=$(COVERAGE) \
	  $(COVERAGE)/runs.txt > $(COVERAGE)/passing.txt
	test -s $(COVERAGE)/passing.txt || { echo "coverage: no run passed"; exit 1; }
	verilator_coverage --write $(COVERAGE)/merged.dat $$(cat $(COVERAGE)/passing.txt)
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/merged.dat
	python3 coverage_report.py $(COVERAGE)/merged.info --root $(ROOT) --target 90
	@failed=$$(grep -c '^FAIL' $(COVERAGE)/runs.txt); \
	  if [ "$$(cat $(COVERAGE)/runs.status)" != 0 ] || [ "$$failed" != 0 ]; then \
	    echo "coverage: $$failed of $(words $(CI_CASES)) runs failed and are not counted"; exit 1; fi

$(BUILD)/cov/sfc_tb: $(RTL) $(CELLS_model) $(PRIMITIVES) $(MONITOR) $(TB_CPP) $(TB_H) Makefile
	@mkdir -p $(BUILD)/cov
	$(VERILATOR) --coverage-line --Mdir $(BUILD)/cov/obj $(CELLS_model) $(PRIMITIVES) $(RTL) $(MONITOR) $(TB_CPP) \
	  > $(BUILD)/cov/build.log 2>&1 || { tail -40 $(BUILD)/cov/build.log; exit 1; }
	cp $(BUILD)/cov/obj/sfc_tb $@

# ----------------------------------------------------------------------------
# Smoke test on the synthesized netlist (outside CI)
# ----------------------------------------------------------------------------
NETLIST     := $(BUILD)/netlist/sfc_top_netlist.v
SMOKE_CASES := $(ROOT)/tests/cases/top_ci_short_stalls.txt

netlist: $(BUILD)/netlist/sfc_tb
	python3 run_top.py --build $(BUILD) --views netlist --jobs $(JOBS) --out $(BUILD)/netlist-run --timeout 7200 $(SMOKE_CASES)

$(NETLIST): $(RTL) $(CELLS_ecp5) $(PRIMITIVES)
	@mkdir -p $(dir $@)
	python3 $(ROOT)/flow/blackboxes.py $(SIM_ECP5) $(BUILD)/netlist/blackboxes.v
	TMPDIR=/tmp yosys -q -l $(BUILD)/netlist/synth.log -p "read_slang -D SYNTHESIS $(BUILD)/netlist/blackboxes.v \
	  $(CELLS_ecp5) $(RTL) --top sfc_top; synth_ecp5 -nowidelut -top sfc_top; write_verilog -noattr $@"

$(BUILD)/netlist/sfc_tb: $(NETLIST) $(TB)/netlist_cells.v $(PRIMITIVES) $(TB_CPP) $(TB_H) Makefile
	$(VERILATOR) -Wno-UNOPTFLAT --Mdir $(BUILD)/netlist/obj \
	  $(TB)/netlist_cells.v $(PRIMITIVES) $(NETLIST) $(TB_CPP) \
	  > $(BUILD)/netlist/build.log 2>&1 || { tail -40 $(BUILD)/netlist/build.log; exit 1; }
	cp $(BUILD)/netlist/obj/sfc_tb $@

# ----------------------------------------------------------------------------
# Four-state check after reset, Icarus Verilog
# ----------------------------------------------------------------------------
fourstate:
	$(MAKE) -C fourstate ROOT=$(ROOT)

# ----------------------------------------------------------------------------
# Model self-tests and the loopback stand-in
# ----------------------------------------------------------------------------
selftest:
	@mkdir -p $(BUILD)/selftest
	g++ -O2 -std=c++17 -I$(TB) -o $(BUILD)/selftest/selftest $(TB)/selftest/selftest.cpp \
	  $(addprefix $(TB)/,tb_common.cpp frame.cpp rgmii_phy.cpp sdram_model.cpp usb_host.cpp scenario.cpp refmodel.cpp)
	$(BUILD)/selftest/selftest

stub: $(BUILD)/stub/sfc_tb
	python3 run_top.py --build $(BUILD) --views stub --out $(BUILD)/stub-run $(ROOT)/tests/cases/top_stub_loopback.txt

$(BUILD)/stub/sfc_tb: $(TB)/stub/sfc_top.sv $(PRIMITIVES) $(TB_CPP) $(TB_H) Makefile
	@mkdir -p $(BUILD)/stub
	$(VERILATOR) --Mdir $(BUILD)/stub/obj $(TB)/stub/sfc_top.sv $(ROOT)/sim/ecp5/EHXPLLL.v $(TB_CPP) \
	  > $(BUILD)/stub/build.log 2>&1 || { tail -40 $(BUILD)/stub/build.log; exit 1; }
	cp $(BUILD)/stub/obj/sfc_tb $@

# ----------------------------------------------------------------------------
# Simulated board, model view
# ----------------------------------------------------------------------------
BOARD_CPP := $(addprefix $(TB)/,tb_common.cpp frame.cpp rgmii_phy.cpp sdram_model.cpp usb_host.cpp pcap.cpp harness.cpp \
                                 board.cpp)

board: $(BUILD)/board/sfc_board

$(BUILD)/board/sfc_board: $(RTL) $(CELLS_model) $(PRIMITIVES) $(BOARD_CPP) $(TB_H) Makefile
	@mkdir -p $(BUILD)/board
	$(subst -o sfc_tb,-o sfc_board,$(VERILATOR)) --Mdir $(BUILD)/board/obj $(CELLS_model) $(PRIMITIVES) $(RTL) $(BOARD_CPP) \
	  > $(BUILD)/board/build.log 2>&1 || { tail -40 $(BUILD)/board/build.log; exit 1; }
	cp $(BUILD)/board/obj/sfc_board $@

board-smoke: $(BUILD)/board/sfc_board
	python3 board_smoke.py --board $(BUILD)/board/sfc_board --out $(BUILD)/board-smoke \
	  --capture $(ROOT)/tests/cases/board_mixed_p0.pcap \
	  --pair $(addprefix $(ROOT)/tests/cases/,board_line64_p0.pcap board_line64_p1.pcap) \
	  --extra $(addprefix $(ROOT)/tests/cases/,board_errors_p0.pcap board_nofcs_p0.pcap)

clean:
	rm -rf $(BUILD)
