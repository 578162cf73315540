<!--
============================================================================
README.md
FPGA prototype of the service-chaining sequencer
============================================================================
-->

# panacaea-sfc

This repository holds the FPGA prototype of the threat-appliance chip's service-chaining
sequencer on one LFE5U-85F-8BG554. Two RGMII gigabit ports feed the sequencer, which gives
every packet a per-flow sequence number and a pass-list of up to four services, sends it
through four engine-pool stand-ins, and puts each flow back in order at a reorder point
after every pass. Drops and unused passes travel as skips or on the direct path through
every later reorder point to the egress. The packet buffer sits in two 32-bit SDR SDRAMs,
and a synchronous 245 FIFO to a USB bridge carries the register bus and the event trace.

The sequencer (`rtl/seq`) is ASIC RTL built on library cells (`rtl/cells`), each with an
ASIC model view and an ECP5 wrapper view. The prototype shell (`rtl/shell`) holds the MACs,
the packet-buffer manager and SDRAM controllers, the USB bridge, PLL, reset controller and
every I/O cell. The documents in `doc/` are the reference:

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, cells, clocks, resets, crossings, formats, protocol, budgets, interface timing, pin and floorplan plan |
| `doc/interface.rst` | top-level ports, USB framing, register map, outcomes where requests meet |
| `doc/design_review.rst` | review findings DR-1 to DR-183 with fixes and coverage |
| `doc/verification.rst` | testbench, reference model, test plan and results |
| `doc/reorder.rst` | reorder-point pipeline and what the protocol models decided |
| `doc/host.rst` | lab kit: host sessions, device time, register-map source, configuration file, pcap replay, trace decoding and comparison, bring-up, soak and injection runs (run on scripted stand-ins and the simulated board) |
| `doc/bringup.rst` | lab bring-up guide: build, simulated board, bring-up steps, capture, comparison and replay of a mismatch in the testbench, soak runs and reading a violation |

## 1. Test command

```
make ci
```

`.ci/run` installs the Debian packages it needs and calls exactly this. The steps below
write separate build folders and run side by side (`CI_JOBS`, 4 by default, and `JOBS`
within a step), and a failing step fails `make ci` once the others have finished.
`.ci/run` with an empty HOME and a cold build folder took 15.1 minutes on commit 198cc27,
15.1 minutes on commit ddc6463 beside a four-seed place-and-route run, 15.5 minutes on commit 67f4992, also beside one,
and 16.5 minutes on commit 6696b1a (`runs/ci_time.rst`). The top-level step and the planted faults that follow it are the
longest chain. In the release runs of release 3.0 (`runs/release_3.0.rst`) it took 30.5
minutes on commit 472cb64 beside a four-seed place-and-route run, before the simulated
board was made about four times faster and the pool unit bench was built unoptimized.

| Step | Make target | What it checks |
|---|---|---|
| tools | `tools-check` | Yosys, nextpnr-ecp5, Verilator, Icarus, python3 and g++ are present (a missing tool fails) |
| pins | `pins` | the committed LPF and pin table equal what `tools/pinplan.py` derives from the Trellis database; every pin's standard and bank voltage and every clock frequency agree with the port list and clock table (`tools/lpf_check.py`); the pin, standard and frequency lines equal those of release 1.0 (`tools/release_plan.py` against `constr/release_1.0_plan.txt`) |
| settings | `settings` | the synthesis, pack and place-and-route options of `flow/synth.sh` and `flow/pnr.sh` equal their expected values, device, package and speed grade from the part number (`tools/flow_check.py`) |
| regmap | `regmap` | the register tables of `doc/registers/*.rst` and the generated `tb/regmap_gen.h` and `host/sfc_host/regmap.py` equal what `tools/regmap.py` derives from `regmap/registers.toml` |
| lint | `lint` | Verilator lint of `sfc_top` in both cell views, no message left after `flow/lint.vlt` |
| unit | `unit` | every unit testbench under `tests/unit` in both cell views, and the flow tools on small blocks |
| models | `models` | the self-test of the top-level testbench's frame builder, PHY, SDRAM and USB models and reference model against each other, without the design (`make -C tests/top selftest`) |
| top | `top` | the top-level testbench on the CI cases in both cell views, with the cycle traces of `sfc_core` compared |
| host-test | `host-test` | the lab kit's tests (`tests/host`): the host package against a stand-in of the FTDI library, the soak audit and the injection campaign against scripted stand-ins of the checker block, and over the simulated board (`make -C tests/top board`) the register-map test, sessions after a cut command, a short bring-up, a capture replay with the trace comparison, and the receive sweep with a link loss and a short source (the budget-window judgement in ps, bring-up step 7 on a budget-wide window and stray frames on a stand-in eye) |
| synth | `synth` | whole-design `synth_ecp5 -nowidelut` |
| pack | `pack` | `nextpnr-ecp5 --pack-only` with the committed LPF fails a port without a site or on a ball the package lacks, and `tools/pack_check.py` fails any resource used beyond the device's count, block RAM of any unit other than its floor, LUT and flip-flop totals more than 3 percent from theirs, or any unit instance (each MAC, parser, pool and reorder point, the flow table, packet buffer, egress, USB bridge, register bus, trace, crossbar, free merge and the checker block `sfc_check`) whose LUT4, CCU2C, LUT RAM, flip-flop or block RAM count differs at all from its floor. The counts are taken from the netlist that is placed: synthesis keeps every unit instance as a module of its own, carries constants and unused outputs across the kept boundaries with `opt -hier`, and flattens with the scope of each instance before the netlist is written (`flow/synth.sh`, `runs/unit_floors.rst`). The floors (`flow/floors.tsv`) are written by `make floors`, which must follow any change to a unit's source |
| mutants | `mutants` | after `top`, `pins`, `settings` and `pack` have passed on the tree, each planted fault of `tests/mutants.tsv` is built in a copy of the tree and must make its check fail, and a copy that does not build fails the step. The rows aimed at the at-speed checkers (M9 to M13) run one short case in the model view built without the RTL assertions, as the board runs, and count as caught only when their own checker fires (`tests/top/checker_fault.py`) |

The pack step does not see two ports on one ball or an I/O standard that disagrees with
its bank, which `pins` catches.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make full` | synthesis, place and route of the committed seed and three others side by side, `ecppack` of the committed seed, the floorplan picture, the setup paths of the committed seed (`tools/setup_paths.py`) and `tools/report.py` (Fmax and hold of every clock, crossings, utilization, router time of each seed) |
| `make pnr` | place and route of the committed seed alone |
| `make model` | the two Murphi models of the reorder protocol, the message model with the reorder timeout, and their broken-rule variants, with rumur (`apt-get install rumur`) |
| `make -C tests/top full` | full-length line-rate runs, with the reorder timeout enabled, and one with hung engines, followed by the table of each run's carried share, line rate, backlog growth, PAUSE frames and result (`tests/top/full_table.py`, which fails a run whose log lacks one of those lines) |
| `make -C tests/top full-wrapper` | the full-length runs at 64 and 1,518 bytes in the wrapper view, with the same table |
| `make -C tests/top coverage` | line coverage of `rtl/` over the passing CI cases, with a failing case failing the target |
| `make -C tests/top fourstate` | Icarus four-state check of every output after reset |
| `make host-sweep` | the receive sweep of both ports at both tap step readings and every corner, six simulated boards side by side, frames received at the RX_DELAY reset value on every board, each run within one tap of the window table, the step found from the edges where the table gives both, and a sweep with a link loss and one with a stray frame on each board equal to the plain sweep of their port (`runs/sweep_matrix.rst`) |
| `make host-soak` | the release soak and the whole injection campaign of `doc/host.rst` section 12.3, each on a simulated board of its own: a soak of 1,000,000 clk_core cycles with looped captures of the flows of `tests/cases/host_soak.cfg` (drops on both ports, a flow back out of its own port, a link flap of port 1), which must exit 0 with each of those seen, then the campaign's 76 runs, which must all match. Files go to `build/host-soak`, with `summary.txt`, and `HOST_SOAK_PORT=N` fixes the boards' data port (28.5 minutes on f804650, `runs/host_soak.rst`) |
| `make host-test-full` | bring-up steps 1 to 10 of `doc/host.rst` section 9.1 with the whole configuration on one simulated board (668 s on 1b7a162) |
| `make -C tests/top board` | the simulated board `build/tb/board/sfc_board`, served over a local socket (`doc/host.rst` section 1.2), and `board-smoke`, its own smoke test |
| `python3 -m sfc_host` (in `host/`) | the lab kit's command line (`doc/host.rst` section 10) |

`PRE_PLACE=FILE` passes a placement script to nextpnr (`--pre-place`) in `make pnr` and
`make full`.

`build/` holds every output and is never committed; a stage reruns when the content of its
inputs changes (`tools/stage.py`).

## 2. Status

Release 3.0 is commit 461d1c5. It adds to release 2.0 (commit f41283a) the lab bring-up
kit on the same clocks and pinout: a free-running clk_core cycle counter, the register-map
source and its generator, the RGMII receive delay as a DELAYF of each port loaded from
RX_DELAY, the simulated board, capture replay in the top-level testbench, the host package
`sfc_host` with its command line, the kit's tests and the bring-up guide
(`doc/bringup.rst`). It carries the fixes of the findings on release 2.0
(`doc/design_review.rst`, section 7) and of the review of the kit before its code
(section 8), and a local copy of the RX power-on reset in each MAC port, which run 16 had
shown missing eth1_rxc. "Release runs" are the runs of `runs/release_3.0.rst`, made from a
clean checkout of the release commit. Run 18 (`runs/full_size`, section 15) is `make full`
on commit baa0abf, whose RTL is that of the release. A first release commit, 472cb64,
passed every release run too, but its CI took 30.5 minutes and its guide deviated from
the board; 461d1c5 adds the faster simulation models, the host fixes, the corrected
guide and the CI case `ci_station_delay` (`runs/release_3.0.rst`, sections 1 and 5).
Commits after 461d1c5 change documents and run records, and one commit (3a5e47c) takes the
station address decoding of the top-level bench from the generated register header.

The table below gives the requirements with the figures of release 3.0.

| Requirement | Status | Figure and source |
|---|---|---|
| Whole function at full size on the LFE5U-85F-8BG554 | met | release runs, committed seed 2: 44,344 TRELLIS_COMB, 28,664 flip-flops, 134 of 208 DP16KD, 169 I/O, 1 PLL |
| Every clock meets timing, hold too, on the committed seed and one of three others, all four reported | met on all four seeds | release runs: committed seed 2: clk_core 67.26, clk_sys 138.06, eth0_rxc 160.21, eth1_rxc 136.33, usb_clk 115.30 MHz; seed 1 (73.42, 136.31, 158.70, 145.26, 107.49 MHz), seed 3 (70.94, 128.70, 141.78, 145.96, 114.82 MHz) and seed 4 (71.73, 135.28, 150.29, 146.56, 126.18 MHz) meet every clock |
| clk_core a third above 50 MHz (66.7 MHz) | met on all four seeds | release runs: 67.26 to 73.42 MHz; the committed seed by 0.56 MHz |
| Hold on every clock, with the clock skew allowance | met on an assumed allowance, on all four seeds | release runs: worst hold slack 0.006 ns (0.009 ns on seed 1) with the allowance of `doc/specification.rst` section 10.1 (0.15 ns within a quadrant of the clock tree, 0.40 ns between quadrants, both assumed because the Trellis database holds no clock-tree delay), none below it, over 85,831 register inputs (known issue 16); the slack with 0.40 ns on every input was not reported on that release |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds | release runs: 112 crossings, 0 failing on each seed (`tools/crossings.py`) |
| Same clocks and pinout as release 1.0 | met | release runs, `make pins`: 169 pins, 169 I/O standards and 4 clock frequencies equal release 1.0 (`tools/release_plan.py`) |
| Every port has its pin and I/O standard | met | `make pins`: 169 pins in 7 banks checked against the Trellis database, the port list and the clock table |
| Bitstream packs | met | release runs (`ecppack --compress`, seed 2) |
| Lint | met | release runs: 0 unwaived messages |
| Self-checking top-level testbench, both cell views, traces compared | met | release runs: 126 passed, 0 failed (the 42 CI cases in both views, traces identical) and the model self-test 40 of 40 |
| Unit testbenches in both cell views | met | release runs: 1,960,387 checks passed, 0 failed |
| 90 percent line coverage of the RTL | met | release runs: 97.8 percent of 3,624 lines over the 42 passing CI runs; `rtl/shell/mac_port.sv` at 100 percent, every file at 90.2 percent or more (`make -C tests/top coverage`) |
| Four-state run: no unknown control output after reset | met | release runs: 33 of 33 outputs defined after reset (`make -C tests/top fourstate`) |
| Netlist smoke test | met | release runs: `top_ci_short_stalls` passed on the synthesized netlist (`make -C tests/top netlist`, 69.1 minutes with its build) |
| Line rate, 64 to 1,518 bytes, four-pass lists | met in simulation | release runs on 461d1c5: 20 of 20 full-length cases pass (`make -C tests/top full`, 6.5 minutes), each requiring at least 99 percent of the partner's offered load, no loss and a full drain; the per-case rate, backlog and PAUSE figures were tabulated on release 2.0 only (`runs/release_2.0.rst`) |
| PAUSE when the core falls behind, no silent drop | met in simulation | release runs on 461d1c5, CI cases in both views: `top_ci_pool_reuse` (two pools overloaded, both partners paused, every frame delivered), `top_ci_xoff_paused`, `top_ci_xoff_bounce`, `top_ci_long_pause` and `top_ci_reset_sys_pause`; in every case the scoreboard fails a frame that neither leaves nor is counted by a drop counter |
| A port losing link or receive clock mid-frame wedges no reorder point | met in simulation | release runs on 461d1c5, CI cases in both views: `top_ci_link_loss`, `top_ci_clock_loss` and `top_ci_timeout_link_loss` (in-flight frames leave through the drop path, traffic resumes and all later traffic arrives); on the simulated board the receive sweep with a link loss (host-test and `make host-sweep` on 1b7a162) |
| Reorder timeout with forced skip, slot abort and exception log, and a second trace trigger | met | release 2.0 (`runs/release_2.0.rst`); release runs: the pool and trace unit benches and the 11 top-level timeout and trigger cases pass in both views |
| Reorder timeout and protocol model-checked before their RTL | met | release runs: `make model` passes four runs (2,057,206, 2,171,949, 1,880,955 and 1,005,494 states) and the eleven broken-rule variants fail as they must |
| Architecture change reviewed before its RTL | met | `doc/design_review.rst`, sections 6 (DR-89 to DR-97) and 8 (DR-111 to DR-134, the kit) |
| Planted bugs caught by CI | met | release runs: 5 of 5 caught, each check passing on the unplanted tree first |
| Each external interface has a timing budget with assumed figures marked | met, margins on assumed figures | `doc/specification.rst` section 10, `runs/io_timing.rst`; the receive-delay window at both tap step readings in section 10.2 |
| CI within about 20 minutes | met | release runs: `.ci/run` with an empty HOME passed in 15.7 minutes beside four place-and-route seeds, the netlist build and the guide run (load average up to 24); 30.5 minutes on the first release commit 472cb64 (`runs/ci_time.rst`) |
| Findings on release 2.0 fixed and reviewed | met | `doc/design_review.rst` section 7 (DR-98 to DR-110), each with its covering test or run, closed by the release runs |
| Lab kit specified and reviewed before its code | met | `doc/host.rst`; `doc/design_review.rst` section 8 (DR-111 to DR-134, of which DR-111 to DR-115 are the cases raised against the plan) |
| Lab kit built and tested on the simulated board in CI | met, with the gaps of known issue 22 | release runs on 461d1c5: host-test 5 of 5 groups in 232 s: 64 stand-in tests, the register-map test, 378 cuts into every window instance, a control client right after another, replay with the trace comparison, device time, bring-up steps 1 to 7 and 9, a capture from a core reset, and the receive sweep with a link loss and a short source. All ten steps with the whole configuration (`make host-test-full`) ran on 1b7a162 (668 s) and on 8c4a715 (`runs/host_full.rst`), not on the release commit |
| Receive-delay sweep finds the window of each step reading and corner | met on the simulated board, not on the release commit | `make host-sweep` on 7806a29 (195 s) with the eye whose clock path follows the tap step and the RX_DELAY reset value 39, not rerun on 461d1c5: 8 of 8 frames at the reset value on both ports of all six boards, 12 of 12 sweeps equal to the window table of `doc/specification.rst` section 10.2, the step found from the edges at 46 ps (nominal and early), and 6 sweeps with a link loss and 6 with a stray frame equal to the plain ones (`runs/sweep_matrix.rst`); the run on 87eb72d missed the step once and is recorded there |
| Bring-up guide followed from a clean checkout | partly met | `runs/release_3.0_guide_final.rst`: followed on the release commit in 35.2 minutes, every reading that was taken held, comparison a complete match (120 keys), the planted mismatch found (30 mismatches) and replayed (`lab_replay`, 105 of 105 frames). The testbench replay ran only in part (its trace log held 1,156 of the lab trace's 1,575 words, known issue 31), and step 7, `configure --verify`, the ten-step bring-up and the shortfall wait were not run. Eight deviations of times and of the testbench section were corrected in the guide after that run (eef9b28), and the corrected guide has not been followed |
| Release 3.0 closed from a clean checkout | met | `runs/release_3.0.rst`: `.ci/run`, `make full` on four seeds with hold and crossings on each, the full-length cases, coverage, the four-state run, the netlist smoke test, `make model` and the bring-up guide pass on 461d1c5 |

### 2.1 Main after release 3.0

Main after release 3.0 carries the fixes of the findings on release 3.0
(`doc/design_review.rst`, section 9), the at-speed checkers of the fourth release
(Specification, section 12; `doc/design_review.rst`, section 10), which is not yet closed
(known issue 34), the fixes of DR-169 to DR-171 (section 11) and those of DR-172 to DR-176
(section 12): every statistic that can take two events in one cycle steps by two, each
ingress takes `core_ready` from a ready copy of its own, and the ECP5 view of a memory with
an output register keeps its read enable off the block RAM clock enables. The RTL of main
is that of commit bce79c4, and the table below gives what has run on it or, where it says
so, on an earlier commit. No ECO or metal-change script was used, and none is in the tree.

| Part | Status | Figure and source |
|---|---|---|
| Findings on release 3.0 fixed | fixed, release runs to come | DR-135 to DR-147, each with its test or run; trace comparison, receive delay (RX_DELAY 39), sweep in ps, per-instance floors from the placed netlist, the committed count, reset cases, kit tests and records |
| Trace stream restarts from index 0 at an arm or a clear | met in simulation | DR-169: the trace-stream FIFO is flushed for 16 clk_core cycles at a restart. `ci_trace_restart` in both views on 0e2edd1: after a clear and after an arm in mid-stream no frame of the old window starts once the write has taken effect, and the new window arrives 150 of 150 in order; a pause of offload keeps all 400 words once and in order. The case fails on b2a2561 (359 frames after the answer not of the new window) |
| An MDIO frame is never cut by a register-bus reset | met in simulation | DR-170: the MDIO master sees only power-on. `ci_mdio_reset` in both views on 0e2edd1: 16 resets aimed into the preamble, header, turnaround and data of writes and reads on both ports, the PHY models' frame logs 16 of 16 equal to the host's accesses per port, MDIO_CTRL and MDIO_DATA as the MAC register page gives. It fails on b2a2561 (184 errors, among them a write of 0xFFFF to PHY 7 register 31 that the host never made). Every other case now also requires the PHY log to equal the host's accesses |
| Checker specification reviewed before its RTL | met | `doc/design_review.rst`, section 10: DR-148 to DR-152 from the plan, DR-153 to DR-157 from the independent review, DR-158 to DR-167 from building |
| Order, tag and handle checks, conservation counts, records and trace events | built, tested in simulation | `sfc_check`; its unit bench, written from the specification by another hand, 16,377 checks in both views on fad33f1; out of context (`make -C tests/ooc check`) 86.08 and 91.96 MHz on 42ec86b, 84.99 and 84.68 MHz on 292bba7 (`runs/full_size/check_ooc.rst`) |
| Payload check and packet-buffer injection | built, tested in simulation | MAC bench 13,320 checks on fad33f1, packet-buffer bench 41 in both views; `ci_payload_inject` (`runs/full_size/payload_ooc.rst`) |
| RX_ABORTS counts a frame once | met in simulation | DR-171: `ci_rx_abort_cut` in both views on fad33f1: nine frames with RX_ER cut by core resets 0.2 to 6.7 us after their start on both ports, a cut frame without RX_ER, a frame with RX_ER alone and one whose end passed before the reset, each growing RX_ABORTS by exactly one and the other receive statistics by none. It fails on d707d65 (nine frames grow it by two) |
| Statistics that take two events in one cycle | met in simulation | DR-172 to DR-174: reorder-point ECC_CORRECTED and ECC_DOUBLE with errors of both memories 1 to 16 cycles apart, TX_ERROR_DROPS for a cut frame and an errored one-word frame, OWNER_UNCHECKED for four unchecked events, each in its unit bench in both views on fad33f1, each failing on d707d65. DR-175 (REFRESHES) is open, known issue 39 |
| Self-checking top-level testbench, both cell views, traces compared | met | `.ci/run` on facc0c3 (RTL of bce79c4): 144 passed, 0 failed (48 cases in both views, traces identical), every case free of checker violations with the audit terms of the bench met; the ready-copy assertion of `sfc_core` holds in every run |
| Planted faults that make each checker fire | met in CI | `.ci/run` on 198cc27: 13 of 13 caught; rows M9 to M13 each caught by its own checker in a view without the RTL assertions (`tests/top/checker_fault.py`, DR-168) |
| CI | met | `.ci/run` with an empty HOME from a clean clone of facc0c3 (RTL of bce79c4): passed in 17.2 minutes, with 1,977,021 unit checks, top 144 passed, model self-test 46 of 46, host-test 6 of 6 groups and mutants 13 of 13; also in 16.7 minutes on a1805e7 beside `make full` and the netlist smoke test |
| Kit `soak` and `inject` | built, tested on stand-ins and the simulated board | `make host-test` on 1786275: 6 of 6 groups in 215 s, `test_soak` 18, `test_inject` 8, `test_board_soak` 3 tests; `make host-soak` on f804650: a soak of 1,000,400 clk_core cycles with 15 of 15 audit terms ok, and 76 of 76 campaign runs matching (`runs/host_soak.rst`); known issue 33 |
| Every clock meets timing, hold with the skew allowance, on the committed seed and one of three others, all four reported | met on all four seeds | run 29 on bce79c4 (`runs/full_size`, section 26): committed seed 2: clk_core 73.65, clk_sys 151.40, eth0_rxc 156.62, eth1_rxc 149.23, usb_clk 111.16 MHz, hold 0.006 ns with the allowance; seed 1 (74.86, 132.08, 134.97, 129.55, 123.90 MHz, hold 0.002 ns), seed 3 (70.66, 131.70, 173.37, 139.20, 130.80 MHz, hold 0.002 ns) and seed 4 (73.77, 142.82, 158.20, 126.74, 122.76 MHz, hold 0.003 ns) meet every clock with hold. With 0.40 ns of skew on every input no seed meets hold (-0.041 to -0.083 ns). Run 28 on 42ec86b, before DR-177, missed hold with the allowance on the committed seed by 0.068 ns (section 25) |
| clk_core a third above 50 MHz (66.7 MHz) | met on all four seeds | run 29: 70.66 to 74.86 MHz, the committed seed 73.65 MHz (known issue 1) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds | run 29: 138 crossings, 0 failing on each seed (`tools/crossings.py`) |
| Resources and floors | met | run 29, committed seed: 53,023 TRELLIS_COMB, 33,054 flip-flops, 158 of 208 DP16KD, 169 I/O, 1 PLL; the pack step equals `flow/floors.tsv` of bce79c4 exactly |
| 90 percent line coverage of the RTL | met | `make -C tests/top coverage` on bce79c4: 96.9 percent of 4,350 lines over 48 passing CI runs; `rtl/shell/sfc_check.sv` at 80.7 percent and every other file at 91.2 percent or more |
| Four-state run: no unknown control output after reset | met | `make -C tests/top fourstate` on bce79c4: 33 of 33 outputs defined after reset |
| Netlist smoke test | met | `make -C tests/top netlist` with an empty HOME from a clean clone of bce79c4: `top_ci_short_stalls` passed on the synthesized netlist, 47.4 minutes with its build |

## 3. Known issues

Each item is open, with its reason.

1. clk_core keeps a third of margin above 50 MHz on all four seeds of run 29 (70.66 to
   74.86 MHz, the committed seed 73.65 MHz), with 4 to 8 percent to spare over the third.
   The worst paths now lie in the packet buffer (the stamp table's block RAM, 4.26 ns from
   clock to output, into the committed count, 13.58 ns on the committed seed), in the
   checker's unchecked-order step (14.15 ns on seed 3) and from `pb_wr_ready`, which
   `sys_closing` closes, into the ingress's end-of-frame stamp (13.36 ns on seed 1). No
   change has been tried on them. clk_sys keeps 5 to 21 percent and the receive clocks 1 to
   39 percent, short of a third, eth1_rxc on seed 4 by 1.4 percent (`runs/full_size`,
   section 26).
2. The region floorplan of `flow/regions.py` (nextpnr `--pre-place`) was made for the
   netlist of run 2. On the netlist of run 6 it made placement worse (placer estimate of
   clk_core 31.98 against 51.31 MHz on seed 4), so no region constraint is used and
   `make full` runs without `PRE_PLACE`.
3. The SDRAM read delay is set at every initialization by a sweep of the DELAYF over its
   128 taps, which centers it on the window that the fitted part leaves
   (`doc/specification.rst` sections 5.4 and 10.4). On the assumed figures the window of
   SDRAM A is 0.65 ns wide, and centering leaves 0.30 to 0.35 ns on either side at a tap
   step of 25 or 46 ps. The unit testbench shows the sweep centering at both steps and both
   board corners, and a fixed 99 taps failing at 46 ps. The sweep runs only before the
   device enters service, so drift afterwards is not followed, and it has run only in
   simulation; the top-level testbench models no tap delay, so its sweep passes every tap.
   It delays the SDRAM ready flags by 44.5 us. An SDRAM output hold below 1.85 ns closes
   the window of SDRAM A; the sweep then reports no window and keeps 99 taps, and only a
   capture clock fed back from the SDRAM end of the clock trace would remedy that, which
   needs a spare PCLK ball and a pinout change.
4. The uncorrectable-ECC outcomes (`doc/specification.rst` section 4.9) were built before
   they were model-checked, and the models leave out single-bit errors, errors in the
   arrays without check bits, resets and counters. A chain of two stored packets of a
   poisoned flow, an error in a word the bypass replaces and a flow entry read with a
   double-bit error by the core-reset sweep have no committed test.
5. The message model runs the timeout with one slot per pool (two slots did not finish in
   10 minutes), never together with ECC errors, and without time, the return FIFO's room,
   the exception log, counters and resets. `messages_poison` runs with one port event (a
   port that comes back while a flow is poisoned is left out) to stay inside the five-minute
   limit, and `messages_lost` is the longest run at 207 to 236 s.
6. The LUT-RAM and flop queues of the pools and crossbar, the pools' exception logs and
   dispatch records, and the packet-buffer boundary queues hold their data without check
   bits (section 3.2); only the block-RAM stores carry SECDED. The stored-state, link and
   release arrays of the reorder points, the tag free list and the egress tables carry no
   ECC either.
7. A RULE_DATA read within about 112 bus cycles of the power-on release returns the
   unswept rule word (X in the model view), and a RULE_DATA write there is answered as a
   time-out and still carried out after the sweep. It cannot be reached over USB, whose
   reset lasts longer, only from the bus directly.
8. The top-level tests of the timeout do not check the slot and ingress timestamp of a log
   record, do not write TIMEOUT_LIMIT under traffic or run limits 1, 2 or 0 with traffic,
   and show timeouts around each domain reset rather than in its cycles. A timeout in the
   cycle of a pop from a full log that writes no record is caught by the pool unit bench
   only. A single flow with a limit near the 7,300-cycle tag bound of section 9.8 is not
   run. The full-length case with hung engines runs one seed.
9. Through the USB bridge no register access can be presented in the first bus cycle
   after a register-bus reset (bus cycle 0), and the earliest reaches its target in bus
   cycle 2. `ci_reset_rb_master` presents SCRATCH accesses in bus cycle 0 with a
   testbench master in place of the bridge, and they reach the global registers in bus
   cycle 1, the earliest that the fabric register allows for any master. Other targets
   are not aimed at so. At the top level the first cycle of `pb_ready` after a clk_sys reset
   carries a held write word in `ci_reset_sys` and a read request of egress 0 in
   `ci_timeout_reset_sys` (clk_core edge 42,066, the 7,258th after the release of
   `rst_sys_n`), which is answered with `pb_rd_error` on every word. No frame written
   from that cycle is read back and checked. Resets caused by a stopped RX or USB clock
   have no warning phase. `ci_usb_stop` stops usb_clk with the FIFO chip taken as reset.
   While the clock is stopped the USB strobes keep the levels of the last edge, so a chip
   that moves a byte at the first edge after the restart loses it, which is not run.
10. The reset cases read their counters 40 us before each reset, so a counter wrongly
    cleared by a reset is seen there only where less has counted after the reset than
    before it, as `ci_reset_rb` arranges; elsewhere only the end-of-run prediction catches
    it. The bench predicts REFRESHES after a core reset from the time of the request, not
    of the reset, which a few microseconds of delay turned into a false failure once.
11. The line-rate backlog criterion allows 3 frames of growth, 4.9 percent of a 2 ms
    window at 1,518 bytes, where the 99 percent share is the tighter check. A slow TX MAC
    fills the packet buffer rather than the RX FIFO and is caught only by these two checks.
    The full-length cases run in the model view, one seed each, and the pool-reuse runs
    last 2 ms.
12. Reads from the two egress ports to one SDRAM device can be reordered by up to the
    depth of the packet-buffer boundary queues against the order of their requests, which
    the command-order rules allow and no test measures.
13. The LUT and block RAM counts differ from the requirement's estimates, which are
    estimates and were neither padded nor cut to: 43,847 TRELLIS_COMB against 52,500 and
    134 block RAMs against 146 (run 10; the pools' queues and return buffers are LUT RAM).
14. The cycle-trace comparison of the two cell views assumes the packet-buffer boundary
    has the same latency in both, as it has today.
15. The result of a same-address read and write on the two ports of a DP16KD is taken as
    the old word, as the specification gives for `cell_sram_2p`; it was not confirmed
    against a Lattice document available here. Whether DELAYF's MOVE samples DIRECTION on
    its rising or falling edge was not confirmed either; the sweep holds DIRECTION steady
    across each pulse, and nextpnr does not time the DELAYF control inputs.
16. nextpnr gives every load of a global clock the same arrival, so the hold check adds an
    assumed skew allowance by position (0.15 ns within a quadrant of the clock tree, 0.40
    ns between quadrants, `doc/specification.rst` section 10.1). With it, 4 inputs fall
    short on seeds 1, 2 and 4 of release 2.0 and on seed 3 of run 13, by at most 0.022 ns,
    each the write inputs of a LUT-RAM cell placed beside its address or data flop across
    a quadrant boundary; in run 15 no input falls below it (worst 0.002 ns on seed 2). In run 27
    on 0e2edd1 seed 1 falls short by 0.019 ns on the write address of the USB bridge's byte
    queue, and seeds 1 and 2 of run 26 by 0.022 and 0.014 ns, all of the same kind. Run 28
    fell short by 0.068 ns on the committed seed at CEB of a flow-table block RAM, which
    the ECP5 view of memories with an output register no longer drives from the read
    enable (DR-177); in run 29 every seed meets hold with the allowance, by 0.002 to 0.006
    ns. Block RAM inputs other than CEB and OCEB (the write enables, CEA and the read
    address, with hold times of 74 to 88 ps) are still driven from flops directly and can
    fall short in the same way. nextpnr has no hold repair, and the allowance between
    neighbours across the boundary is an assumption.
17. The crossing check classifies a register by the source lines in the netlist and the
    current checkout, and it skips asynchronous reset inputs with no launching register
    (the PLL lock and reset button into the power-on reset), which are not crossings.
18. `tools/flow_check.py` reads the option lists of the flow scripts, not the logs of what
    ran, and the planted pin-plan fault M4 is refused by the plan generator's own bank check
    before `tools/lpf_check.py` runs, so only the unit tests show that check failing.
19. Verilator 5.046 applies a testbench assignment made at a rising edge before the design
    samples that edge, so the benches drive stimulus on falling edges.
20. The USB bridge offers a byte every second usb_clk cycle (at most 30 MB/s out).
21. Every interface timing figure marked assumed in `doc/specification.rst` section 10
    is unchecked against a fitted part, and nothing has run on hardware.
22. The lab kit has run only against the simulated board and stand-ins, never on
    hardware, and the FTDI transport is tested against a stand-in of the library only.
    CI runs bring-up steps 1 to 7 and 9, and step 10 inside the capture test, but writes
    and reads back only the entries that the test's file names (step 8 in part), because
    a whole configuration of 4,096 flows takes 3 to 4 minutes on the simulated board,
    which runs about 2,900 to 3,600 clk_core cycles a wall second, 14,000 to 17,000 times
    slower than the board. All ten steps with the whole configuration run in
    `make host-test-full` (668 s on 1b7a162), and the receive sweep at both step readings
    and every corner in `make host-sweep` (195 s on 7806a29), outside CI. In CI the sweep with a link loss is compared with the
    window table rather than with a sweep without the loss on the same board, and the
    budget-window judgement, repeated stray frames and a link loss seen in LINK_STATUS are shown on
    a stand-in eye only. A cut TIMEOUT_LIMIT under a hang rule and traffic, a cut RX_DELAY
    followed by `configure --verify`, and MDIO_CTRL cut after a register-bus reset are not
    tested. The device-time test allows a factor of two on the idle ratio, because the
    simulated board slows down while the bridge is busy. The timing of 4,096 flow entries
    against `doc/host.rst` section 8 is not checked. The bring-up tests set the PHY settle
    time to 100 us, since the PHY model needs none.
23. The simulated receive eye has no jitter, duty-cycle error or clock uncertainty, so its
    windows (`doc/specification.rst` section 10.2) are wider than the budget window of the
    same section, and the top-level testbench leaves the SDRAM data lines undelayed
    because its SDRAM model already applies the read delay.
24. Commit a4e0534 made the RX word and RX FIFO data registers of each MAC load the same
    value, and synthesis merges them (64 flops a port); the merged flops take an enable
    back from the lane hold, which that commit meant to remove.
25. The register-map test compares TX_PAUSE_FRAMES and SCRATCH as live fields, because the
    ports send PAUSE frames at their own bring-up and every session writes its token to
    SCRATCH, so neither reset value is checked over USB.
26. The instance floors of the pack step are exact and are taken from the placed netlist,
    in which synthesis keeps every unit instance as a module. The kept boundaries cost
    821 LUT4 against the flattened synthesis (31,001 against 30,180 on 8c4a715, 45,183
    against 44,344 TRELLIS_COMB packed), and an edit of one unit can move the counts of
    the units around it, since constants and unused outputs cross the kept boundaries, so
    every change of the RTL is followed by `make floors` (`runs/unit_floors.rst`). Another
    Yosys or yosys-slang build is expected to move every count.
27. The bring-up guide's times are those of the simulated board on a shared machine and
    vary with its load; on the release commit the configuration took 261.5 s against the
    3 to 4 minutes that the guide gives (`runs/release_3.0_guide_final.rst`).
28. Step 9 judges a shortfall once no arrival or egress counter has moved for a settle
    time derived from the rules that the flows use (`doc/host.rst` section 9.1). That time
    takes every pass of every frame one after another at its longest service and timeout,
    which is an argument and not a proof that no frame can finish later. The shortfall
    wait was not provoked on the simulated board. Before release 3.0's final commit step 9
    waited up to 5,000,000 cycles, and the simulated board refused a control client that
    connected just after another had closed; the first release commit 472cb64 has both.
29. The CI case `ci_station_delay` catches a station address taken while the transmitter
    sends only through one commit aimed into a window of about 40 ns, which a change of bus
    latency would lose silently, and its RX_DELAY moves show that reception is undisturbed,
    not that the delay line reached the tap written. The bench allows the old address
    25 us from the write's answer rather than from the bus write.
30. The crossing check reports a disagreement between the nextpnr report and the SDF, and
    fails, when a launch clock is not on a global network, because the report counts its
    local routing to the flop and the SDF arrival does not. Every clock of `sfc_top` is
    global, so the design is not affected.
31. The testbench trace log of the guide's replay held 1,156 of 1,575 words on release 3.0,
    because the run ended before the USB offload had delivered the capture; the bench now
    waits for every counted word (DR-144), and the replay test requires all 1,575. The
    corrected guide has not been followed again in full.
32. nextpnr's static placer aborted once on the 160 cells of the PLL check in a loaded CI
    run. That check and the packet buffer's pin check (`make -C tests/unit/pbuf pins`,
    outside CI) now use the heap placer. The out-of-context timing runs of the unit benches,
    none of them in CI, keep the static placer and can abort in the same way.
33. The `soak` and `inject` commands run in CI against scripted stand-ins of the checker
    block and, in `tests/host/test_board_soak.py`, briefly on the simulated board.
    `make host-soak` on f804650 ran a soak of 1,000,400 clk_core cycles with drops on both
    ports, a flow back out of its own port and a link flap (exit 0, 15 of 15 audit terms),
    and the whole campaign, 76 runs with P4 to P6 and the E and D rows on both devices,
    each matching its prediction (`runs/host_soak.rst`). The first campaign on the board
    found P5 resetting clk_sys before the hit frame had been written, a fault of the kit,
    which now waits for the frame at the egress. The soak is 20 ms of device time with no core
    reset, P5 takes TX_FRAMES and FRAMES_SENTq from the egress counters, and nothing has
    run on a board. Section 5 of the bring-up guide (soak runs and reading a violation)
    was followed on the simulated board on d2d191e without an order, tag or handle
    violation and without `--core-reset` (`runs/bringup_guide_checkers.rst`).
34. The fourth release is not closed. Its specification, review, RTL, unit benches,
    top-level checks and kit commands are on main, and no release 4.0 run has been made:
    the four-seed `make full` on the final RTL (known issue 1), the full-length cases with
    their tabulated rates, coverage, the netlist smoke test with the checkers, the
    four-state run, `make model`, `make host-test-full`, `make host-sweep`, a soak of one
    million clk_core cycles and the guide followed in full all remain to be run on one
    release commit.
35. No top-level case arms an injection across a clk_sys reset or uses TARGET 1, and no
    bench writes INJECT in the cycle of a hit (Interface Specification, section 5).
    `ci_rx_reset_eof_hold` holds the last word of a frame in the ingress output register
    across an RX reset (DR-154) only behind a stalled flow table, never behind a
    packet-buffer write port that is not ready. The handle map's holding register, the
    map clears and the checker trace queue under bursts are exercised by the `sfc_check`
    unit bench only. The allowed range of UNORDERED_RELEASES plus EXEMPT_RELEASES after a
    poison is wide (up to the releases of reorder point 3), and FLUSH_LOSSES is printed
    but not judged in the RX-reset and link-loss cases.
36. The checkers, the payload check and the injection add 7,144 TRELLIS_COMB and 24
    DP16KD, against about 2,000 LUTs and 15 to 18 DP16KD in the plan and about 3,878
    TRELLIS_COMB in the estimate of the Specification, section 9.9, which are estimates
    and were neither padded nor cut to: on b4144b1 the design packs 52,505 TRELLIS_COMB,
    32,903 flip-flops and 158 of 208 DP16KD, against 45,361, 28,736 and 134 before them.
    The MAC port's clk_sys margin out of context fell from 182.3 to 176.6 MHz on the
    payload compare path (`runs/full_size/payload_ooc.rst`), and no fix was tried.
37. `ci_rx_abort_cut` requires RX_ABORTS to grow by exactly one for each frame, but the
    end-of-case range of RX_ABORTS that every other case checks (Verification, section 2.1)
    still accepts a double count. Most of its trials cut a frame on both ports with one
    reset, and one trial matches the single-port input of DR-171 exactly. The case needs
    the reset-timing monitor, so it does not run on the netlist. RX_ABORTS is now taken 20
    rxc cycles after a frame's last byte, and an RX domain reset in those cycles loses the
    count (MAC register page). In the reorder bench the double-bit case of DR-172 cannot
    put the second arrival at 11 cycles, because the damaged descriptor's read-back holds
    arr_ready low for a cycle, and its trace events are not compared. The new unit checks
    of DR-172 to DR-174 were seen failing on d707d65 in the model view only.
38. The cases of DR-169 and DR-170 depend on bus latencies. `ci_mdio_reset` aims each
    register-bus reset at an MDIO frame bit from the RESET_REQ write (the reset asserts
    about 0.77 us after it), and a change of that latency makes the case fail on its aim
    check, not pass silently. The bound of at most one old trace frame between a restart
    and its answer cannot be reached by the present bridge, whose answer comes 0.3 us
    after the restart, within one trace frame (0.33 us), and was seen failing only on a
    planted fault. The 519-word bound of a paused offload is exercised by a 700-word trial
    outside the committed case, and the words of the old window before a restart are not
    compared with a read-back. The netlist view has no monitors, so neither case runs on
    the netlist.
39. REFRESHES of the packet buffer is counted in clk_core through a four-phase handshake,
    and a second refresh less than about 18 clk_sys cycles after the first is lost or
    counted by phase (DR-175). Two refreshes go out 9 cycles apart only when two are owed,
    which frames of at most 191 words should never cause; that rests on cycle counts and
    was not simulated, and no fix has been made.
40. RX_PAUSE_FRAMES counts a PAUSE frame at reception. A PAUSE whose quanta replace those
    of an earlier one that still waits at the clk_sys handshake, as during a clk_sys reset,
    is counted though the two are obeyed as one. This was found by reading the RTL, is
    stated on the MAC register page and is not tested.
