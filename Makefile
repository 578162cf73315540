# ============================================================================
# Makefile
# Lint, test, synthesis and implementation targets
# ============================================================================

BUILD     := build
SEED      := $(shell cat flow/seed)
SEEDS     := $(SEED) $(filter-out $(SEED),1 2 3 4)
JOBS      ?= 8
CI_JOBS   ?= 4
PRE_PLACE ?=
export TMPDIR := /tmp

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
PKGS        := rtl/common/sfc_pkg.sv $(sort $(wildcard rtl/shell/*_pkg.sv rtl/seq/*_pkg.sv))
DESIGN      := $(PKGS) $(filter-out $(PKGS),$(sort $(wildcard rtl/common/*.sv rtl/seq/*.sv rtl/shell/*.sv)))
CELLS_MODEL := $(sort $(wildcard rtl/cells/model/*.sv))
CELLS_ECP5  := $(sort $(wildcard rtl/cells/ecp5/*.sv))
SIM_ECP5    := $(sort $(wildcard sim/ecp5/*.v))
LPF         := constr/sfc_top.lpf
TOP         := sfc_top

.PHONY: all ci ci-steps test pins settings regmap lint models unit tb-model tb-ecp5 top host-test host-test-full synth pack pack-log floors pnr full mutants model host-sweep host-soak clean tools-check

all: test

# ----------------------------------------------------------------------------
# Checks run by CI
# ----------------------------------------------------------------------------
# The steps write separate build folders and run side by side. -k lets every
# step finish, and any failing step fails ci.
ci: tools-check
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-steps

# Make starts the steps in this order, the longest chain (top, then mutants)
# first.
ci-steps: top unit host-test synth pins settings regmap lint models pack mutants

test: ci

tools-check:
	@for tool in yosys nextpnr-ecp5 verilator iverilog python3 g++; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

pins:
	python3 tools/pinplan.py --check
	python3 tools/release_plan.py --check constr/release_1.0_plan.txt constr/sfc_top.lpf
	python3 tools/lpf_check.py

settings:
	python3 tools/flow_check.py

regmap:
	python3 tools/regmap.py --check

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wno-fatal --top-module $(TOP) flow/lint.vlt \
	  $(CELLS_MODEL) $(SIM_ECP5) $(DESIGN) > $(BUILD)/lint/model.log 2>&1 || \
	  { cat $(BUILD)/lint/model.log; exit 1; }
	verilator --lint-only -Wno-fatal --top-module $(TOP) flow/lint.vlt \
	  $(CELLS_ECP5) $(SIM_ECP5) $(DESIGN) > $(BUILD)/lint/ecp5.log 2>&1 || \
	  { cat $(BUILD)/lint/ecp5.log; exit 1; }
	python3 tools/lint_check.py $(BUILD)/lint/model.log $(BUILD)/lint/ecp5.log

unit:
	python3 tools/run_units.py --jobs $(JOBS) tests/unit

# Testbench models checked against each other, without the design
models:
	$(MAKE) -C tests/top selftest

# The model testbench serves the top step and the replay test of host-test, so
# it is built once ahead of both rather than by each side by side.
tb-model tb-ecp5: tb-%:
	$(MAKE) -C tests/top $(CURDIR)/$(BUILD)/tb/$*/sfc_tb JOBS=$(JOBS)

top: tb-model tb-ecp5
	$(MAKE) -C tests/top ci JOBS=$(JOBS)

# Lab kit tests, on stand-ins of the FTDI library and on the simulated board
host-test: tb-model
	$(MAKE) -C tests/top board JOBS=$(CI_JOBS)
	mkdir -p $(BUILD)
	python3 tests/host/run_tests.py

# Bring-up steps 1 to 10 with the whole configuration, about an hour on the
# simulated board, outside CI
host-test-full:
	$(MAKE) -C tests/top board JOBS=$(JOBS)
	mkdir -p $(BUILD)
	cd tests/host && python3 -m unittest -v test_board_bringup.FullBringUp

# The planted copies start once the same checks have passed on this tree,
# which is the clean run that each row needs.
MUTANT_JOBS ?= 3

mutants: top pins settings pack
	python3 tools/mutate.py run --jobs $(MUTANT_JOBS) \
	  --passed-on-clean "make -C tests/top ci" --passed-on-clean "python3 tools/pinplan.py --check" \
	  --passed-on-clean "python3 tools/flow_check.py" --passed-on-clean "make pack"

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------
$(BUILD)/synth/ecp5_blackboxes.sv: $(SIM_ECP5) flow/blackboxes.py
	mkdir -p $(dir $@)
	python3 flow/blackboxes.py sim/ecp5 $@

# Every instance of these modules is kept as a module through synthesis and
# flattened before the netlist is written, so that the pack step can count
# the cells of each instance in the netlist that is placed and routed.
UNITS := mac_port sfc_ingress sfc_flowtable sfc_pool sfc_reorder pbuf_top sfc_egress \
         usb_bridge sfc_regbus sfc_trace sfc_xbar sfc_free_merge sfc_check

synth: $(BUILD)/synth/ecp5_blackboxes.sv
	python3 tools/stage.py --stamp $(BUILD)/synth/synth.stamp \
	  --inputs $(CELLS_ECP5) $(DESIGN) $(BUILD)/synth/ecp5_blackboxes.sv flow/synth.sh \
	  --outputs $(BUILD)/synth/$(TOP).json -- \
	  bash flow/synth.sh $(BUILD)/synth $(TOP) "$(UNITS)" $(BUILD)/synth/ecp5_blackboxes.sv $(CELLS_ECP5) $(DESIGN)

# Packing places every I/O at its LPF site and maps the netlist onto the
# device's cells, but nextpnr prints the utilisation without failing on an
# overflow. pack_check.py compares each count with the device, block RAM per
# unit and the logic totals with flow/floors.tsv, and the LUT4, CCU2C, LUT RAM,
# flip-flops and block RAM of every unit instance in the netlist exactly, so
# that a unit that synthesis removed or shrank fails here.
pack: pack-log
	python3 tools/pack_check.py $(BUILD)/pack/pack.log $(BUILD)/synth/$(TOP).json

pack-log: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pack-only --lpf $(LPF) \
	  --json $(BUILD)/synth/$(TOP).json --log $(BUILD)/pack/pack.log > /dev/null 2>&1 || \
	  { grep '^ERROR' $(BUILD)/pack/pack.log; exit 1; }

# A change of the design that moves the floors on purpose is followed by a
# new floor file from this target, committed with it.
floors: pack-log
	python3 tools/floors.py $(BUILD)/synth/$(TOP).json $(BUILD)/pack/pack.log

# ----------------------------------------------------------------------------
# Full-size implementation, outside CI
# ----------------------------------------------------------------------------
PNR_INPUTS = $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr.sh $(PRE_PLACE)

pnr: synth
	python3 tools/stage.py --stamp $(BUILD)/pnr/seed$(SEED).stamp --inputs $(PNR_INPUTS) \
	  --outputs $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/timing_status -- \
	  bash flow/pnr.sh $(BUILD)/synth/$(TOP).json $(LPF) $(SEED) $(BUILD)/pnr/seed$(SEED) $(PRE_PLACE)

# The committed seed and three others route side by side. A seed that misses
# timing is still routed and reported, and report.py gives the verdict, so
# the setup report runs first and its failure is kept for the end.
full: synth
	printf '%s\n' $(SEEDS) | xargs -P 4 -I{} python3 tools/stage.py \
	  --stamp $(BUILD)/pnr/seed{}.stamp --inputs $(PNR_INPUTS) \
	  --outputs $(BUILD)/pnr/seed{}/$(TOP).config $(BUILD)/pnr/seed{}/timing_status -- \
	  bash flow/pnr.sh $(BUILD)/synth/$(TOP).json $(LPF) {} $(BUILD)/pnr/seed{} $(PRE_PLACE)
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/$(TOP).config $(BUILD)/pnr/seed$(SEED)/$(TOP).bit
	@ls -l $(BUILD)/pnr/seed$(SEED)/$(TOP).bit
	mkdir -p $(BUILD)/report
	python3 tools/floorplan.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/report/floorplan.png \
	  --title "sfc_top seed $(SEED)"
	status=0; \
	python3 tools/setup_paths.py $(BUILD)/pnr/seed$(SEED) \
	  --markdown $(BUILD)/report/setup_$(SEED).md --json $(BUILD)/report/setup_$(SEED).json || status=$$?; \
	python3 tools/report.py $(BUILD) $(SEEDS) || exit $$?; \
	[ $$status -eq 0 ] || echo "setup_paths.py failed with status $$status"; \
	exit $$status

model:
	$(MAKE) -C model all

# Receive sweep of both ports at both step readings and every corner, six
# boards side by side, with a link loss and a stray frame on each board
SWEEP_JOBS ?= 6

host-sweep:
	$(MAKE) -C tests/top board JOBS=$(CI_JOBS)
	mkdir -p $(BUILD)
	python3 tests/host/test_board_sweep.py matrix --jobs $(SWEEP_JOBS)

# Release soak of 1,000,000 clk_core cycles and the whole injection campaign,
# each on a board of its own, one after the other. HOST_SOAK_PORT fixes the
# data port of the boards, which otherwise take a free pair.
HOST_SOAK_PORT ?=

host-soak:
	$(MAKE) -C tests/top board JOBS=$(CI_JOBS)
	mkdir -p $(BUILD)
	python3 tests/host/host_soak.py --out $(BUILD)/host-soak $(if $(HOST_SOAK_PORT),--port $(HOST_SOAK_PORT))

clean:
	rm -rf $(BUILD)/*
