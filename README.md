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
| `doc/design_review.rst` | review findings DR-1 to DR-97 with fixes and coverage |
| `doc/verification.rst` | testbench, reference model, test plan and results |
| `doc/reorder.rst` | reorder-point pipeline and what the protocol models decided |
| `doc/host.rst` | lab kit: host sessions, device time, register-map source, configuration file, pcap replay, trace decoding and comparison, bring-up |
| `doc/bringup.rst` | lab bring-up guide: build, simulated board, bring-up steps, capture, comparison and replay of a mismatch in the testbench |

## 1. Test command

```
make ci
```

`.ci/run` installs the Debian packages it needs and calls exactly this. The steps below
write separate build folders and run side by side (`CI_JOBS`, 4 by default, and `JOBS`
within a step), and a failing step fails `make ci` once the others have finished.
In the release runs of release 2.0 (`runs/release_2.0.rst`), `.ci/run` with an empty HOME
and a cold build folder took 6.4 minutes on commit f41283a, on a 15-core machine. On main, `.ci/run` with an empty HOME
on a clean checkout of commit 7e349fd took 21.8 minutes while a place-and-route run shared
the machine; its pack step failed on the floors, which were then regenerated (known issue
26), and every other step passed. The lab kit's tests and the unit tests are the longest
steps.

| Step | Make target | What it checks |
|---|---|---|
| tools | `tools-check` | Yosys, nextpnr-ecp5, Verilator, Icarus, python3 and g++ are present (a missing tool fails) |
| pins | `pins` | the committed LPF and pin table equal what `tools/pinplan.py` derives from the Trellis database; every pin's standard and bank voltage and every clock frequency agree with the port list and clock table (`tools/lpf_check.py`); the pin, standard and frequency lines equal those of release 1.0 (`tools/release_plan.py` against `constr/release_1.0_plan.txt`) |
| settings | `settings` | the synthesis, pack and place-and-route options of `flow/synth.sh` and `flow/pnr.sh` equal their expected values, device, package and speed grade from the part number (`tools/flow_check.py`) |
| regmap | `regmap` | the register tables of `doc/registers/*.rst` and the generated `tb/regmap_gen.h` and `host/sfc_host/regmap.py` equal what `tools/regmap.py` derives from `regmap/registers.toml` |
| lint | `lint` | Verilator lint of `sfc_top` in both cell views, no message left after `flow/lint.vlt` |
| unit | `unit` | every unit testbench under `tests/unit` in both cell views, and the flow tools on small blocks |
| top | `top` | the top-level testbench on the CI cases in both cell views, with the cycle traces of `sfc_core` compared |
| host-test | `host-test` | the lab kit's tests (`tests/host`): the host package against a stand-in of the FTDI library, and over the simulated board (`make -C tests/top board`) the register-map test, sessions after a cut command, a short bring-up, a capture replay with the trace comparison, and the receive sweep with a link loss and a short source (the refusal limit and stray frames on a stand-in eye) |
| synth | `synth` | whole-design `synth_ecp5 -nowidelut` |
| pack | `pack` | `nextpnr-ecp5 --pack-only` with the committed LPF fails a port without a site or on a ball the package lacks, and `tools/pack_check.py` fails any resource used beyond the device's count, block RAM of any unit other than its floor, LUT and flip-flop totals more than 3 percent from theirs, or any unit instance (each MAC, parser, pool and reorder point, the flow table, packet buffer, egress, USB bridge, register bus, trace, crossbar and free merge) whose LUT4, CCU2C, LUT RAM, flip-flop or block RAM count differs at all from its floor. Each instance is synthesized alone with its parameters in a Yosys process of its own (`make synth-units`, `flow/synth_units.sh`), and the sum of those netlists must equal the flattened netlist in LUT RAM and block RAM and lie within 10 percent of it in logic (`runs/unit_floors.rst`). The floors (`flow/floors.tsv`) are written by `make floors`, which must follow any change to a unit's source |
| mutants | `mutants` | after `top` and `pins` have passed on the tree, each planted fault of `tests/mutants.tsv` is built in a copy of the tree and must make its check fail, and a copy that does not build fails the step |

The pack step does not see two ports on one ball or an I/O standard that disagrees with
its bank, which `pins` catches.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make full` | synthesis, place and route of the committed seed and three others side by side, `ecppack` of the committed seed, the floorplan picture, the setup paths of the committed seed (`tools/setup_paths.py`) and `tools/report.py` (Fmax and hold of every clock, crossings, utilization, router time of each seed) |
| `make pnr` | place and route of the committed seed alone |
| `make model` | the two Murphi models of the reorder protocol, the message model with the reorder timeout, and their broken-rule variants, with rumur (`apt-get install rumur`) |
| `make -C tests/top full` | full-length line-rate runs, with the reorder timeout enabled, and one with hung engines |
| `make -C tests/top coverage` | line coverage of `rtl/` over the passing CI cases, with a failing case failing the target |
| `make -C tests/top fourstate` | Icarus four-state check of every output after reset |
| `make host-sweep` | the receive sweep of both ports at both tap step readings and every corner, six simulated boards side by side, each run within one tap of the window table and a sweep with a link loss and one with a stray frame on each board equal to the plain sweep of their port (`runs/sweep_matrix.rst`) |
| `make host-test-full` | bring-up steps 1 to 10 of `doc/host.rst` section 9.1 with the whole configuration on one simulated board (about 40 minutes) |
| `make -C tests/top board` | the simulated board `build/tb/board/sfc_board`, served over a local socket (`doc/host.rst` section 1.2), and `board-smoke`, its own smoke test |
| `python3 -m sfc_host` (in `host/`) | the lab kit's command line (`doc/host.rst` section 10) |

`PRE_PLACE=FILE` passes a placement script to nextpnr (`--pre-place`) in `make pnr` and
`make full`.

`build/` holds every output and is never committed; a stage reruns when the content of its
inputs changes (`tools/stage.py`).

## 2. Status

Release 2.0 is commit f41283a. It adds to release 1.0 (commit f5a9098) the reorder timeout
with its forced skip, slot abort and exception log, a hang rule for the pool stand-ins,
and a second trace trigger, on the same clocks and pinout, with the fixes of the findings
on release 1.0 (`doc/design_review.rst`, section 5). "Release runs" are the runs of
`runs/release_2.0.rst`, made from a clean checkout of the release commit. `make full` of
the release commit was made again from a clean checkout as run 12 and gave the same
figures to the last digit (`runs/full_size`, section 11).

The third release is under way on main and is not made. Main carries the fixes of the
findings on release 2.0 (`doc/design_review.rst`, section 7): the packet-buffer read
data closed before a core reset, a received PAUSE held through a clk_sys reset, no frame
started by the TX MAC after a core reset, reset and coverage checks that can now fail,
per-unit floors, a clock skew allowance in the hold check, the RGMII receive delay as a
DELAYF of each port loaded from RX_DELAY (reset 27 taps, inside the window at both tap
step readings), and the pool return counters taken out of the clk_core path. It also
carries the first part of the lab kit (`doc/host.rst`, reviewed before its code, section
8 of the review): the free-running clk_core cycle counter, the register-map source and
its generator, the simulated board, capture replay in the top-level testbench, the host
package `sfc_host` with its command line, and the kit's tests. What the kit still lacks
is listed in the known issues. "Run 15" is `make full` on a clean checkout of commit
f1ed2d3, whose RTL is that of main.

In run 15 every seed meets every clock, clk_core at 66.81 to 71.11 MHz, and hold with the
clock skew allowance too (worst 0.002 ns), but the crossing check finds 38 failing
crossings on every seed, so `tools/report.py` fails the run. They are the RX delay
controls, which the check now classifies as delay controls, and the PAUSE quanta of both
MACs, which commit e2949bb captures in clk_sys again (`runs/full_size`, section 12).
Run 16 is `make full` on a clean checkout of e2949bb (the RTL of main at this record). At
the time of this record its seeds 2, 3 and 4 had finished and seed 1 was still routing.
Seeds 3 and 4 meet every clock (clk_core 69.55 and 71.53 MHz), and the crossing check
passes on seed 3 (112 crossings, none failing). The committed seed 2 misses eth1_rxc
(113.02 MHz) on the fan-out of the power-on reset of RX port 1 to the reset inputs of its
synchronizers and RX FIFO (8.0 ns of routing), with clk_core at 66.91 MHz. Run 16 has no
`tools/report.py` verdict yet (`runs/full_size`, section 13).

The table below gives the requirements of the first two releases with the figures of
release 2.0, and the rows of the third release with the figures of main.

| Requirement | Status | Figure and source |
|---|---|---|
| Whole function at full size on the LFE5U-85F-8BG554 | met | release runs, committed seed 2: 43,812 TRELLIS_COMB (4,704 of them LUT RAM), 28,631 flip-flops, 134 of 208 DP16KD, 169 I/O, 1 PLL |
| Every clock meets timing, hold too, on the committed seed and one of three others, all four reported | met on the committed seed 2 and on seed 1 of release 2.0; seeds 3 and 4 each miss one clock | release runs and run 12: committed seed 2: clk_core 69.35, clk_sys 154.75, eth0_rxc 162.95, eth1_rxc 144.80, usb_clk 106.35 MHz; seed 1 meets every clock (68.40, 153.35, 147.28, 128.17, 108.66 MHz); seed 3 misses clk_sys (118.91 MHz) and seed 4 eth1_rxc (117.33 MHz) (known issue 1); run 13 (a4e0534) and run 15 (main): every seed meets every clock in both; run 15: clk_core 66.81 to 71.11, clk_sys 138.81 to 147.71, eth0_rxc 151.75 to 163.11, eth1_rxc 134.44 to 154.49, usb_clk 98.63 to 112.50 MHz, with 38 crossings failing (known issue 1) |
| clk_core a third above 50 MHz (66.7 MHz) | met on all four seeds of release 2.0; met on all four seeds of run 15 | release runs: 67.74 to 70.52 MHz; run 13 (a4e0534): 59.85 to 68.15 MHz; run 15 (main): 66.81 to 71.11 MHz (known issue 1) |
| Hold on every clock | met without clock skew on all four seeds; with the skew allowance of `doc/specification.rst` section 10.1, 4 inputs short on seeds 1, 2 and 4 of release 2.0 | release runs: worst hold slack 0.317 ns over 86,933 register inputs, none below zero, without skew; run 12 with the allowance (0.15 ns in one quadrant of the clock tree, 0.40 ns between quadrants): worst -0.022 ns, the four write inputs of one LUT-RAM cell beside its address flop across a quadrant boundary; run 15: worst 0.002 ns with the allowance, no input below it, on all four seeds (known issue 16) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds | release runs: 104 crossings, 0 failing on each seed (`tools/crossings.py`) |
| Same clocks and pinout as release 1.0 | met | `make pins`: 169 pins, 169 I/O standards and 4 clock frequencies equal release 1.0 (`tools/release_plan.py`) |
| Every port has its pin and I/O standard | met | `make pins`: 169 pins in 7 banks checked against the Trellis database, the port list and the clock table |
| Bitstream packs | met | release runs (`ecppack --compress`, seed 2) |
| Lint | met | release runs: 0 unwaived messages |
| Self-checking top-level testbench, both cell views, traces compared | met | release runs: 117 passed, 0 failed (39 cases in both views, 39 traces identical) |
| Unit testbenches in both cell views | met | release runs: 1,924,872 checks passed, 0 failed |
| 90 percent line coverage of the RTL | met | release runs: 97.7 percent of 3,564 lines over the 39 passing CI runs, every file at 90.2 percent or more (`make -C tests/top coverage`) |
| Four-state run: no unknown control output after reset | met | release runs: 33 of 33 outputs defined after reset (`make -C tests/top fourstate`) |
| Netlist smoke test | met | release runs: `ci_short_stalls` passes on the synthesized netlist (`make -C tests/top netlist`, 38.8 minutes) |
| Line rate, 64 to 1,518 bytes, four-pass lists | met | release runs: 20 of 20 full-length cases carry the offered load by the rate criterion (64, 65, 69, 73, 128, 256, 512, 1,024 and 1,518 bytes, a mix, a 20 ms case at 64 bytes, wide jitter with up to 10.6 percent of arrivals stored, a fifth of the traffic dropped, pool-reuse lists inside the per-pool bound, and one packet in 32 hung), with backlog growth of at most 0.6 frames, mean slot occupancy of 56.4 to 58.0 cycles a pool (14.4 and 28.7 cycles a pass for reused pools), no loss beyond the dropped and timed-out packets and no XOFF during traffic (`runs/release_2.0.rst`) |
| Reorder timeout with forced skip, slot abort and exception log, and a second trace trigger | met | release runs: pool unit bench 287,739 and trace unit bench 5,217 checks in both views; 11 top-level cases (hangs on each pass and the last, late answers, the answer in the cycle of the timeout, timeouts in each domain reset and a link loss, the log under traffic, the triggers alone and combined); `full_rate_64_hang` loses exactly its 718 hung frames at line rate |
| Reorder timeout and protocol model-checked before their RTL | met | the message model with the timeout (four broken-rule variants) ran before the pool RTL was merged; release runs: `make model` passes four runs (2,057,206, 2,171,949, 1,880,955 and 1,005,494 states) and the eleven broken-rule variants fail as they must, in 10.1 minutes |
| Architecture change reviewed before its RTL | met | `doc/design_review.rst`, section 6 (DR-89 to DR-97), all fixed in the specification before the RTL |
| Planted bugs caught by CI | met | release runs: 5 of 5 caught, each check passing on the unplanted tree first (`tests/mutants.tsv`: two in `rtl/seq`, one in the LPF, one in the pin-plan source, one in a flow setting) |
| Each external interface has a timing budget with assumed figures marked | met, margins on assumed figures | `doc/specification.rst` section 10, `runs/io_timing.rst` |
| CI within about 20 minutes | met on release 2.0 | release runs: `.ci/run` with an empty HOME passed in 6.4 minutes; on main: `.ci/run` on 7e349fd in 21.8 minutes beside a four-seed place-and-route run, every step passing but the pack floors, since regenerated (known issue 26) |
| Third release: findings on release 2.0 fixed and reviewed | met on main, closed by the release runs, which are not made | `doc/design_review.rst` section 7 (DR-98 to DR-110), each with its covering test or run |
| Third release: lab kit specified and reviewed before its code | met | `doc/host.rst`; `doc/design_review.rst` section 8 (DR-111 to DR-134, of which DR-111 to DR-115 are the cases raised against the plan) |
| Third release: kit built and tested on the simulated board in CI | partly met | `.ci/run` on 7e349fd: `host-test` 3 of 3 groups pass in 647 s (62 stand-in tests, the register-map test, sessions after a cut, one replay with its trace comparison, bring-up steps 1 to 6 and one receive sweep); `top_ci_replay` passes in both views (known issue 22) |
| Third release: bring-up guide followed from a clean checkout | not met | the guide is not written (known issue 22) |
| Third release: release 3.0 closed from a clean checkout | not met | no release commit; run 15 is the only full run of the final RTL so far (known issue 1) |

## 3. Known issues

Each item is open, with its reason.

1. In the release runs of release 2.0 (f41283a), seeds 3 and 4 each miss one clock, on
   MAC paths whose flags fanned out to enables of 64 to 72 flops (seed 4 eth1_rxc 117.33
   MHz, seed 3 clk_sys 118.91 MHz). After the first release run the committed seed was
   moved from 4 to 2, a choice among the four reported seeds rather than a fix
   (`runs/release_2.0.rst`). Commit a4e0534 removed those enables, and every seed of run 13
   met every clock, but clk_core fell to 59.85 to 68.15 MHz on a pool return-counter path
   that had always been within 0.72 ns of the worst (`runs/full_size/pool_ooc.rst`). Main
   counts the returns a cycle later (DR-107). In run 15, on the RTL of main before commit e2949bb, every seed meets every clock with clk_core at 66.81 to 71.11 MHz, but 38 crossings fail on every seed (the RX delay controls and the PAUSE quanta, `runs/full_size` section 12), which e2949bb addresses. In run 16 on e2949bb the committed seed 2 misses eth1_rxc (113.02 MHz) on the RX power-on
   reset fan-out of port 1, while seeds 3 and 4 meet every clock. The release runs of the third
   release, from a clean checkout of a release commit, have not been made.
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
9. No register access can reach a target in the first bus cycle after a register-bus
   reset through the USB bridge (bus cycle 2 is the earliest), and at the top level no
   read request falls in the first cycle of `pb_ready`; both are aimed at in unit benches
   only (DR-68, DR-69). Resets caused by a stopped RX or USB clock have no warning phase,
   and no case stops usb_clk.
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
    a quadrant boundary; in run 15 no input falls below it (worst 0.002 ns on seed 2). No fix has been made: nextpnr has no hold repair,
    and the allowance between neighbours across the boundary is an assumption.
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
    a whole configuration of 4,096 flows takes about 15 minutes on the simulated board,
    which runs about 900 clk_core cycles a wall second, about 55,000 times slower than
    the board. All ten steps with the whole configuration run in `make host-test-full`
    (about 40 minutes), and the receive sweep at both step readings and every corner in
    `make host-sweep`, outside CI. In CI the sweep with a link loss is compared with the
    window table rather than with a sweep without the loss on the same board, and the
    refusal limit, repeated stray frames and a link loss seen in LINK_STATUS are shown on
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
26. The instance floors of the pack step are exact, since each unit instance is now
    synthesized alone and no untouched instance moved by one cell over nine syntheses of
    unrelated changes (`runs/unit_floors.rst`). An instance whose outputs its parent
    stops using keeps its own floor, so such a loss is seen only by the whole-design
    totals, the unit's block RAM and the 10 percent comparison of the netlists. Another
    Yosys or yosys-slang build is expected to move every count and need `make floors`.
