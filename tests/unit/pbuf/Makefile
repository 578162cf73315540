# ============================================================================
# Makefile
# Packet-buffer unit test, timing and I/O packing runs
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/pbuf
HERE  := $(abspath .)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
COMMON := $(ROOT)/rtl/shell/pbuf_pkg.sv \
          $(ROOT)/rtl/common/sync_2ff.sv \
          $(ROOT)/rtl/common/sync_2ff_en.sv \
          $(ROOT)/rtl/common/flop_fifo.sv \
          $(ROOT)/rtl/common/fifo_out_stage.sv \
          $(ROOT)/rtl/common/async_fifo.sv \
          $(ROOT)/rtl/common/rb_target.sv

UNIT   := $(ROOT)/rtl/shell/pbuf_free_list.sv \
          $(ROOT)/rtl/shell/pbuf_read_return.sv \
          $(ROOT)/rtl/shell/pbuf_manager.sv \
          $(ROOT)/rtl/shell/pbuf_csr.sv \
          $(ROOT)/rtl/shell/pbuf_fcs_store.sv \
          $(ROOT)/rtl/shell/sdram_timer.sv \
          $(ROOT)/rtl/shell/sdram_cal.sv \
          $(ROOT)/rtl/shell/sdram_ctrl.sv \
          $(ROOT)/rtl/shell/sdram_io.sv \
          $(ROOT)/rtl/shell/pbuf_top.sv

TB     := $(HERE)/board_delay.sv $(HERE)/sdram_model.sv $(HERE)/tb_pbuf.sv

PRIMS  := $(wildcard $(ROOT)/sim/ecp5/*.v)

# The Verilator runs take the delay line with its taps from the testbench.
SIM_PRIMS := $(filter-out %/DELAYF.v %/IDDRX1F.v,$(PRIMS)) $(HERE)/delayf_model.sv
CELLS_model := $(wildcard $(ROOT)/rtl/cells/model/*.sv)
CELLS_ecp5  := $(wildcard $(ROOT)/rtl/cells/ecp5/*.sv)

VFLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
          -Wno-MULTIDRIVEN -Wno-PINMISSING --top-module tb_pbuf +define+SFC_ASSERT \
          -O2 -CFLAGS -O2

.PHONY: test test-model test-ecp5 fourstate selfcheck lint timing grant-cone grant-timing return-cone return-timing iopack pins clean

# ----------------------------------------------------------------------------
# Simulation, both cell views
# ----------------------------------------------------------------------------
test: test-model test-ecp5 sweeps iopack fourstate
	@( cat $(BUILD)/model/result.txt $(BUILD)/ecp5/result.txt $(addsuffix /result.txt,$(addprefix $(BUILD)/,$(SWEEPS))); \
	   grep -h "^[0-9]* passed, [0-9]* failed" $(BUILD)/fourstate/sim.log; \
	   grep -q " 0 problems" $(PINS)/iopack.txt && echo "1 passed, 0 failed" || echo "0 passed, 1 failed" ) | \
	  awk '/ passed, /{p+=$$1; f+=$$3} END {print p " passed, " f " failed"; exit (f != 0 || p == 0)}'

# The model view runs at the early corner of the read budget and the 25 ps
# tap, the wrapper view at the late corner and the 46 ps tap.
CORNER_model := +define+TB_TAP_PS=25
CORNER_ecp5  := +define+TB_LATE_CORNER +define+TB_TAP_PS=46

test-model test-ecp5: test-%:
	@rm -rf $(BUILD)/$*/obj; mkdir -p $(BUILD)/$*
	verilator $(VFLAGS) $(CORNER_$*) -Mdir $(BUILD)/$*/obj -o sim $(COMMON) $(CELLS_$*) $(SIM_PRIMS) $(UNIT) $(TB) \
	  > $(BUILD)/$*/build.log 2>&1 || (tail -30 $(BUILD)/$*/build.log; exit 1)
	@cd $(BUILD)/$* && ./obj/sim > sim.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|ERROR|board|  )" sim.log; \
	  grep -E "^[0-9]+ passed, [0-9]+ failed" sim.log | tail -1 > result.txt; \
	  test -s result.txt || echo "0 passed, 1 failed" > result.txt; \
	  echo "$* view: `cat result.txt`"; exit $$status

# ----------------------------------------------------------------------------
# Read-delay sweep at the other two corners, and a fixed delay that must fail
# ----------------------------------------------------------------------------
# Each run takes the binary of one view with another tap step, powers up,
# checks the sweep and carries random traffic. The fixed run keeps the reset
# value of 99 taps at the late corner and 46 ps a tap, which captures a cycle
# late, and it passes only if the testbench fails on the read data or on a
# capture violation once traffic starts.
SWEEPS := sweep_early46 sweep_late25 fixed_late46

view_sweep_early46 := model
view_sweep_late25  := ecp5
view_fixed_late46  := ecp5
args_sweep_early46 := +tap_ps=46
args_sweep_late25  := +tap_ps=25
args_fixed_late46  := +tap_ps=46 +fixed_delay

sweeps: $(addprefix run-,$(SWEEPS))

run-%: test-model test-ecp5
	@rm -rf $(BUILD)/$*; mkdir -p $(BUILD)/$*
	@cd $(BUILD)/$* && $(BUILD)/$(view_$*)/obj/sim +sweep_only $(args_$*) > sim.log 2>&1; echo $$? > status; \
	  grep -E "^(PASS|FAIL|ERROR|  device)" sim.log | head -8; \
	  case $* in \
	    fixed_*) if [ "`cat status`" != 0 ] && grep -q -E "DQ capture|word [0-9]+: data" sim.log; \
	             then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; fi > result.txt ;; \
	    *)       grep -E "^[0-9]+ passed, [0-9]+ failed" sim.log | tail -1 > result.txt; \
	             test -s result.txt && [ "`cat status`" = 0 ] || echo "0 passed, 1 failed" > result.txt ;; \
	  esac; \
	  echo "$*: `cat result.txt`"

# ----------------------------------------------------------------------------
# Four-state run, model view
# ----------------------------------------------------------------------------
# The wrapper view's SRAM cell does not elaborate in Icarus.
fourstate:
	@mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -o $(BUILD)/fourstate/sim.vvp -s tb_pbuf_x $(COMMON) $(CELLS_model) $(PRIMS) \
	  $(UNIT) $(HERE)/tb_pbuf_x.sv > $(BUILD)/fourstate/build.log 2>&1 || \
	  { grep -v "sorry: constant selects" $(BUILD)/fourstate/build.log; exit 1; }
	@vvp -n $(BUILD)/fourstate/sim.vvp > $(BUILD)/fourstate/sim.log 2>&1; \
	  grep -E "ERROR|passed" $(BUILD)/fourstate/sim.log; \
	  grep -q "^1 passed, 0 failed" $(BUILD)/fourstate/sim.log

# ----------------------------------------------------------------------------
# Planted faults: each run must fail
# ----------------------------------------------------------------------------
PLANTS := double_free trcd trp tras twr refresh latency no_core_warning

flags_double_free     :=
flags_trcd            := +define+TB_T_RCD=2
flags_trp             := +define+TB_T_RP=2
flags_tras            := +define+TB_T_RAS=4
flags_twr             := +define+TB_T_WR=1
flags_refresh         := +define+TB_REFRESH_INTERVAL=1100
flags_latency         := +define+TB_READ_LATENCY=6
flags_no_core_warning :=
args_double_free      := +plant_double_free
args_no_core_warning  := +plant_no_core_warning

selfcheck: $(addprefix plant-,$(PLANTS))
	@cat $(addsuffix /result.txt,$(addprefix $(BUILD)/plant_,$(PLANTS)))
	@cat $(addsuffix /result.txt,$(addprefix $(BUILD)/plant_,$(PLANTS))) | \
	  awk '/caught/{p++} /NOT caught|build failed/{f++} END {print p+0 " passed, " f+0 " failed"; exit (f != 0)}'

plant-%:
	@rm -rf $(BUILD)/plant_$*/obj; mkdir -p $(BUILD)/plant_$*
	@verilator $(VFLAGS) $(flags_$*) -Mdir $(BUILD)/plant_$*/obj -o sim \
	  $(COMMON) $(CELLS_model) $(SIM_PRIMS) $(UNIT) $(TB) > $(BUILD)/plant_$*/build.log 2>&1 || \
	  { echo "plant $*: build failed" > $(BUILD)/plant_$*/result.txt; exit 0; }
	@if (cd $(BUILD)/plant_$* && ./obj/sim +stop_on_error $(args_$*) > sim.log 2>&1); then \
	  echo "plant $*: NOT caught" > $(BUILD)/plant_$*/result.txt; \
	else \
	  echo "plant $*: caught: `grep -m1 -E 'ERROR|Assertion|failed' $(BUILD)/plant_$*/sim.log`" \
	    > $(BUILD)/plant_$*/result.txt; \
	fi

# ----------------------------------------------------------------------------
# I/O registers on the real pins
# ----------------------------------------------------------------------------
# The harness carries the project PLL and only the SDRAM, oscillator, button
# and test-point pins, placed by the lines of the project LPF for those ports.
PINS      := $(BUILD)/pins
SYNTH_SRC := $(COMMON) $(CELLS_ecp5) $(UNIT) $(ROOT)/rtl/shell/sfc_pll.sv
PIN_PORTS := (osc_clk|rst_btn_n|tp\[[01]\]|sd[ab]_[a-z_]+(\[[0-9]+\])?)

$(PINS)/harness.json: $(SYNTH_SRC) $(HERE)/pbuf_harness.sv $(PRIMS)
	@mkdir -p $(PINS)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(PINS)/ecp5_blackboxes.sv
	grep -E '"$(PIN_PORTS)"' $(ROOT)/constr/sfc_top.lpf > $(PINS)/harness.lpf
	TMPDIR=/tmp yosys -q -l $(PINS)/synth.log -p "read_slang -D SYNTHESIS \
	  $(PINS)/ecp5_blackboxes.sv $(SYNTH_SRC) $(HERE)/pbuf_harness.sv --top pbuf_harness; \
	  synth_ecp5 -nowidelut -top pbuf_harness -json $@; tee -o $(PINS)/utilization.txt stat"

iopack: $(PINS)/harness.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(PINS)/harness.lpf \
	  --pack-only --write $(PINS)/packed.json --log $(PINS)/pack.log > /dev/null 2>&1
	@python3 $(HERE)/iopack_check.py $(PINS)/packed.json > $(PINS)/iopack.txt; status=$$?; \
	  cat $(PINS)/iopack.txt; exit $$status

# The heap placer places the harness, because the static placer aborted on a
# small design once in a loaded CI run.
pins: $(PINS)/harness.json
	@nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(PINS)/harness.lpf \
	  --seed 1 --placer heap --write $(PINS)/routed.json --report $(PINS)/report.json \
	  --log $(PINS)/pnr.log > /dev/null 2>&1; echo $$? > $(PINS)/rc
	python3 $(HERE)/iopack_check.py $(PINS)/routed.json
	@grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|IOLOGIC|SIOLOGIC):" $(PINS)/pnr.log
	@sed -n '/Routing complete/,$$p' $(PINS)/pnr.log | grep "Max frequency"
	@test "`cat $(PINS)/rc`" = 0

# ----------------------------------------------------------------------------
# Each block alone, out of context
# ----------------------------------------------------------------------------
# Aims: clk_sys logic at 165 MHz, clk_core logic at 67 MHz.
OOC       := $(BUILD)/ooc
OOC_SEEDS := 1 2 3
OOC_TOPS  ?= sdram_ctrl pbuf_manager pbuf_fcs_store

$(OOC)/%.json: $(SYNTH_SRC)
	@mkdir -p $(OOC)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(OOC)/ecp5_blackboxes.sv
	TMPDIR=/tmp yosys -q -l $(OOC)/synth_$*.log -p "read_slang -D SYNTHESIS \
	  $(OOC)/ecp5_blackboxes.sv $(SYNTH_SRC) --top $*; \
	  synth_ecp5 -nowidelut -top $* -json $@; tee -o $(OOC)/utilization_$*.txt stat"

timing: $(addprefix $(OOC)/,$(addsuffix .json,$(OOC_TOPS)))
	@for top in $(OOC_TOPS); do for seed in $(OOC_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	      --seed $$seed --json $(OOC)/$$top.json --pre-pack $(HERE)/pbuf_clocks.py \
	      --report $(OOC)/report_$${top}_$$seed.json --log $(OOC)/pnr_$${top}_$$seed.log \
	      > /dev/null 2>&1; echo $$? > $(OOC)/rc_$${top}_$$seed ) & \
	done; done; wait
	@failed=0; for top in $(OOC_TOPS); do for seed in $(OOC_SEEDS); do \
	  sed -n '/Routing complete/,$$p' $(OOC)/pnr_$${top}_$$seed.log | grep "Max frequency" | \
	    sed "s/^/$$top seed $$seed: /"; \
	  test "`cat $(OOC)/rc_$${top}_$$seed`" = 0 || failed=1; \
	done; done; \
	grep -h -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $(addprefix $(OOC)/pnr_,$(addsuffix _1.log,$(OOC_TOPS))); \
	exit $$failed

# ----------------------------------------------------------------------------
# Manager with the client boundary registers, seeds side by side
# ----------------------------------------------------------------------------
# The write and read-request grants are timed with the ingress and egress
# registers on both sides of the handshake. GRANT_MANAGER names the manager
# source, so an older revision can be timed with the same harness. A seed that
# misses clk_core or does not finish fails the target. The clk_sys figure is
# printed, and the timing target above holds its aim.
GRANT         := $(BUILD)/grant
GRANT_TOP     := grant_timing_harness
GRANT_SEEDS   ?= 1 2 3
GRANT_MANAGER ?= $(ROOT)/rtl/shell/pbuf_manager.sv
GRANT_SRC     := $(COMMON) $(CELLS_ecp5) $(ROOT)/rtl/shell/pbuf_free_list.sv \
                 $(ROOT)/rtl/shell/pbuf_read_return.sv $(GRANT_MANAGER)

# No combinational path may run from the write or read-request payload to
# either ready inside the manager. The revision before the boundary registers
# fails this with three write and six read inputs in the cones.
grant-cone:
	@mkdir -p $(GRANT)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(GRANT)/ecp5_blackboxes.sv
	TMPDIR=/tmp yosys -q -l $(GRANT)/cone.log -p "read_slang -D SYNTHESIS \
	  $(GRANT)/ecp5_blackboxes.sv $(GRANT_SRC) --top pbuf_manager; \
	  synth_ecp5 -nowidelut -top pbuf_manager -json $(GRANT)/pbuf_manager.json"
	python3 $(HERE)/grant_cone.py $(GRANT)/pbuf_manager.json pbuf_manager

grant-timing: grant-cone
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(GRANT)/ecp5_blackboxes.sv
	TMPDIR=/tmp yosys -q -l $(GRANT)/synth.log -p "read_slang -D SYNTHESIS \
	  $(GRANT)/ecp5_blackboxes.sv $(GRANT_SRC) $(HERE)/$(GRANT_TOP).sv --top $(GRANT_TOP); \
	  synth_ecp5 -nowidelut -top $(GRANT_TOP) -json $(GRANT)/$(GRANT_TOP).json; \
	  tee -q -o $(GRANT)/utilization.txt stat"
	@rm -f $(GRANT)/pnr*.log $(GRANT)/rc*
	@for seed in $(GRANT_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	      --seed $$seed --json $(GRANT)/$(GRANT_TOP).json --pre-pack $(HERE)/pbuf_clocks.py \
	      --report $(GRANT)/report$$seed.json --log $(GRANT)/pnr$$seed.log \
	      > /dev/null 2>&1; echo $$? > $(GRANT)/rc$$seed ) & \
	done; wait
	@grep -E ' (LUT4|CCU2C|TRELLIS_FF|DP16KD)$$' $(GRANT)/utilization.txt
	@failed=0; for seed in $(GRANT_SEEDS); do \
	  sed -n '/Routing complete/,$$p' $(GRANT)/pnr$$seed.log | grep "Max frequency" | sed "s/^/seed $$seed: /"; \
	  test "`cat $(GRANT)/rc$$seed`" = 0 || failed=1; \
	  sed -n '/Routing complete/,$$p' $(GRANT)/pnr$$seed.log | grep -q "Max frequency for clock 'clk_core'.*PASS" || failed=1; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Read-data return path, TX FIFO room to the manager, seeds side by side
# ----------------------------------------------------------------------------
# The MAC TX FIFOs, the egress and the manager are wired as in sfc_top, with
# the clock constraints of the whole design. RETURN_MANAGER names the manager
# source, so an older revision can be timed with the same harness. A seed
# fails when it does not finish, misses a clock, or keeps less than a third of
# margin on clk_core (66.7 MHz), the aim of the whole design, which out of
# context is optimistic.
RETURN          := $(BUILD)/return
RETURN_TOP      := return_timing_harness
RETURN_SEEDS    ?= 1 2 3
RETURN_MANAGER  ?= $(ROOT)/rtl/shell/pbuf_manager.sv
RETURN_SRC      := $(ROOT)/rtl/common/sfc_pkg.sv $(COMMON) $(CELLS_ecp5) \
                   $(ROOT)/rtl/common/sram_fifo.sv $(ROOT)/rtl/seq/sfc_egress.sv \
                   $(ROOT)/rtl/shell/mac_tx_fifo.sv $(ROOT)/rtl/shell/pbuf_free_list.sv \
                   $(ROOT)/rtl/shell/pbuf_read_return.sv $(RETURN_MANAGER)

# No combinational path may run from pb_rd_ready into the committed word
# counts of the manager. The revision that counted each pop in its own cycle
# fails this.
return-cone:
	@mkdir -p $(RETURN)
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(RETURN)/ecp5_blackboxes.sv
	TMPDIR=/tmp yosys -q -l $(RETURN)/cone.log -p "read_slang -D SYNTHESIS \
	  $(RETURN)/ecp5_blackboxes.sv $(COMMON) $(CELLS_ecp5) $(ROOT)/rtl/shell/pbuf_free_list.sv \
	  $(ROOT)/rtl/shell/pbuf_read_return.sv $(RETURN_MANAGER) --top pbuf_manager; \
	  synth_ecp5 -nowidelut -top pbuf_manager -json $(RETURN)/pbuf_manager.json"
	python3 $(HERE)/return_cone.py $(RETURN)/pbuf_manager.json pbuf_manager

return-timing: return-cone
	python3 $(ROOT)/flow/blackboxes.py $(ROOT)/sim/ecp5 $(RETURN)/ecp5_blackboxes.sv
	TMPDIR=/tmp yosys -q -l $(RETURN)/synth.log -p "read_slang -D SYNTHESIS \
	  $(RETURN)/ecp5_blackboxes.sv $(RETURN_SRC) $(HERE)/$(RETURN_TOP).sv --top $(RETURN_TOP); \
	  synth_ecp5 -nowidelut -top $(RETURN_TOP) -json $(RETURN)/$(RETURN_TOP).json; \
	  tee -q -o $(RETURN)/utilization.txt stat"
	@rm -f $(RETURN)/pnr*.log $(RETURN)/rc* $(RETURN)/report*.json
	@for seed in $(RETURN_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	      --seed $$seed --json $(RETURN)/$(RETURN_TOP).json --pre-pack $(HERE)/core_clocks.py \
	      --report $(RETURN)/report$$seed.json --detailed-timing-report --log $(RETURN)/pnr$$seed.log \
	      > /dev/null 2>&1; echo $$? > $(RETURN)/rc$$seed ) & \
	done; wait
	@grep -E ' (LUT4|CCU2C|TRELLIS_FF|DP16KD)$$' $(RETURN)/utilization.txt
	python3 $(HERE)/return_paths.py $(RETURN) $(RETURN)/$(RETURN_TOP).json $(RETURN_SEEDS)

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
	  -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --top-module pbuf_top \
	  $(COMMON) $(CELLS_model) $(PRIMS) $(UNIT)

clean:
	rm -rf $(BUILD)
