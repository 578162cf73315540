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
`.ci/run` with an empty HOME and a cold build folder took 17.2 minutes on commit facc0c3
and 19.0 minutes on the release commit 4d39dfa, there beside a four-seed place-and-route
run, the netlist build and a simulated board at a load average of up to 24
(`runs/release_4.0.rst`; earlier figures in `runs/ci_time.rst`). The top-level step and
the planted faults that follow it are the longest chain.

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
| `make host-soak` | the release soak and the whole injection campaign of `doc/host.rst` section 12.3, each on a simulated board of its own: a soak of 1,000,000 clk_core cycles with looped captures of the flows of `tests/cases/host_soak.cfg` (drops on both ports, a flow back out of its own port, a link flap of port 1), which must exit 0 with each of those seen, then the campaign's 76 runs, which must all match. Files go to `build/host-soak`, with `summary.txt`, and `HOST_SOAK_PORT=N` fixes the boards' data port (26.0 minutes on the release commit 4d39dfa, `runs/release_4.0.rst`; 28.5 minutes on f804650, `runs/host_soak.rst`) |
| `make host-test-full` | bring-up steps 1 to 10 of `doc/host.rst` section 9.1 with the whole configuration on one simulated board (9.8 minutes with its build on the release commit 4d39dfa) |
| `make -C tests/top board` | the simulated board `build/tb/board/sfc_board`, served over a local socket (`doc/host.rst` section 1.2), and `board-smoke`, its own smoke test |
| `python3 -m sfc_host` (in `host/`) | the lab kit's command line (`doc/host.rst` section 10) |

`PRE_PLACE=FILE` passes a placement script to nextpnr (`--pre-place`) in `make pnr` and
`make full`.

`build/` holds every output and is never committed; a stage reruns when the content of its
inputs changes (`tools/stage.py`).

## 2. Status

Release 4.0 is commit 4d39dfa. It adds to release 3.0 (commit 461d1c5), on the same clocks
and pinout, the at-speed checkers of the Specification, section 12 (order, tag and handle
checks, conservation counts, violation records and their trace events), the payload check
of the FCS kept with each frame, the packet-buffer injection, and the kit's `soak` and
`inject` commands with `make host-soak`. It carries the fixes of the findings on release
3.0 (`doc/design_review.rst`, section 9), of the review and building of the checkers
(section 10), of DR-169 to DR-177 (sections 11 and 12) and of the kit faults DR-178 to
DR-183 (section 13). Its RTL is that of commit bce79c4, on which run 29 of the full-size
record was made, and its `make full` reproduced run 29 on every seed. "Release runs" are
the runs of `runs/release_4.0.rst`, made from clean clones of the release commit with an
empty HOME. Commits after 4d39dfa change documents and run records only. No ECO or
metal-change script was used, and none is in the tree. Release 3.0 and its runs are
recorded in `runs/release_3.0.rst`.

The table below gives the requirements with the figures of release 4.0.

| Requirement | Status | Figure and source |
|---|---|---|
| Whole function at full size on the LFE5U-85F-8BG554 | met | release runs, committed seed 2: 53,023 TRELLIS_COMB, 33,054 flip-flops, 158 of 208 DP16KD, 169 I/O, 1 PLL; the pack step equals `flow/floors.tsv` for 16 units, 2 totals and 21 unit instances |
| Every clock meets timing, hold too, on the committed seed and one of three others, all four reported | met on all four seeds | release runs: committed seed 2: clk_core 73.65, clk_sys 151.40, eth0_rxc 156.62, eth1_rxc 149.23, usb_clk 111.16 MHz; seed 1 (74.86, 132.08, 134.97, 129.55, 123.90 MHz), seed 3 (70.66, 131.70, 173.37, 139.20, 130.80 MHz) and seed 4 (73.77, 142.82, 158.20, 126.74, 122.76 MHz) meet every clock |
| clk_core a third above 50 MHz (66.7 MHz) | met on all four seeds | release runs: 70.66 to 74.86 MHz, the committed seed 73.65 MHz (known issue 1); the checkers' own worst clk_core path is named in `runs/release_4.0.rst`, section 2 |
| Hold on every clock, with the clock skew allowance | met on an assumed allowance, on all four seeds | release runs: worst hold slack 0.006 ns on the committed seed and 0.002 to 0.003 ns on the others over 96,652 register inputs, with the allowance of `doc/specification.rst` section 10.1 (0.15 ns within a quadrant of the clock tree, 0.40 ns between quadrants, both assumed because the Trellis database holds no clock-tree delay); with 0.40 ns on every input no seed meets hold (known issue 16) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds | release runs: 138 crossings, 0 failing on each seed (`tools/crossings.py`) |
| Same clocks and pinout as release 1.0 | met | release runs, `make pins`: 169 pins, 169 I/O standards and 4 clock frequencies equal release 1.0 (`tools/release_plan.py`) |
| Every port has its pin and I/O standard | met | release runs, `make pins`: 169 pins in 7 banks checked against the Trellis database, the port list and the clock table |
| Bitstream packs | met | release runs (`ecppack --compress`, seed 2) |
| Lint | met | release runs: 0 unwaived messages |
| Self-checking top-level testbench, both cell views, traces compared | met | release runs: 147 passed, 0 failed (49 CI cases in both views, traces identical), every case free of checker violations with the bench's audit terms met and the ready-copy assertion of `sfc_core` holding; the model self-test 46 of 46 |
| Unit testbenches in both cell views | met | release runs: 1,977,021 checks passed, 0 failed, among them the `sfc_check` bench written from the specification by another hand (16,377 checks) |
| 90 percent line coverage of the RTL | met | release runs: 96.9 percent of 4,350 lines over the 49 passing CI runs; `rtl/shell/sfc_check.sv` at 80.7 percent and every other file at 91.2 percent or more |
| Four-state run: no unknown control output after reset | met | release runs: 33 of 33 outputs defined after reset |
| Netlist smoke test | met | release runs: `top_ci_short_stalls` passed on the synthesized netlist with the checkers, 52.6 minutes with its build |
| Line rate, 64 to 1,518 bytes, four-pass lists | met in simulation | release runs: 20 of 20 full-length cases pass in the model view (4.3 minutes), and the 64- and 1,518-byte cases also in the wrapper view, each requiring at least 99 percent of the partner's offered load, no loss and a full drain; every case carried 99.6 percent or more of its offered load with no XOFF PAUSE during traffic (table in `runs/release_4.0.rst`, section 3) |
| PAUSE when the core falls behind, no silent drop | met in simulation | release runs, CI cases in both views: `top_ci_pool_reuse` (two pools overloaded, both partners paused, every frame delivered), `top_ci_xoff_paused`, `top_ci_xoff_bounce`, `top_ci_long_pause` and `top_ci_reset_sys_pause`; in every case the scoreboard fails a frame that neither leaves nor is counted by a drop counter, and the conservation counts of the checkers balance |
| A port losing link or receive clock mid-frame wedges no reorder point | met in simulation | release runs, CI cases in both views: `top_ci_link_loss`, `top_ci_clock_loss` and `top_ci_timeout_link_loss` (in-flight frames leave through the drop path, traffic resumes and all later traffic arrives); on the simulated board the receive sweep with a link loss (`make host-sweep`) and the soak with a link flap of `make host-soak`, audited |
| Reorder timeout with forced skip, slot abort and exception log, and a second trace trigger | met | release runs: the pool and trace unit benches and the 11 top-level timeout and trigger cases pass in both views |
| Reorder timeout and protocol model-checked before their RTL | met | release runs: `make model` passes four runs (2,057,206, 2,171,949, 1,880,955 and 1,005,494 states) and the eleven broken-rule variants fail as they must |
| Architecture changes reviewed before their RTL | met | `doc/design_review.rst`, sections 6, 8 and 10 (the checkers: DR-148 to DR-152 from the plan, DR-153 to DR-157 from the independent review) |
| Planted bugs caught by CI | met | release runs: 13 of 13 caught, each check passing on the unplanted tree first; rows M9 to M13 each caught by its own checker in a view without the RTL assertions |
| Each external interface has a timing budget with assumed figures marked | met, margins on assumed figures | `doc/specification.rst` section 10, `runs/io_timing.rst`; the receive-delay window at both tap step readings in section 10.2 |
| CI within about 20 minutes | met | release runs: `.ci/run` with an empty HOME passed in 19.0 minutes beside `make full`, the netlist build and the guide (load average up to 24) |
| Findings on release 3.0 fixed and reviewed | met | `doc/design_review.rst` section 9 (DR-135 to DR-147), each with its test or run, closed by the release runs |
| Findings after release 3.0 fixed | met, DR-175 open | DR-169 to DR-177 and DR-178 to DR-183 with their tests; DR-175 (REFRESHES) is known issue 39 |
| Lab kit built and tested on the simulated board in CI | met, with the gaps of known issue 22 | release runs: host-test 6 of 6 groups in 205 s |
| All ten bring-up steps with the whole configuration | met on the simulated board | release runs: `make host-test-full`, steps 1 to 10 in 547 s |
| Receive-delay sweep finds the window of each step reading and corner | met on the simulated board | release runs: `make host-sweep`, 0 misses over 6 boards in 272 s: 8 of 8 frames at the reset value on both ports of every board, 12 of 12 sweeps equal to the window table, the step found from the edges at 46 ps, and the sweeps with a link loss and a stray frame equal to the plain ones |
| Checkers, payload check and injection proved on the simulated board | met on the simulated board | release runs: `make host-soak`, a soak of 1,000,350 clk_core cycles with drops on both ports, a flow back out of its own port and a link flap, audited with 15 of 15 terms ok, and the whole injection campaign, 76 of 76 runs matching their predictions: single and double ECC errors in the flow table and in the expected tables and descriptor stores of every reorder point, and payload errors into each device, on both devices (`runs/release_4.0.rst`, section 4) |
| Bring-up guide followed from a clean checkout | met, with seven deviations corrected after the release | `runs/release_4.0_guide.rst`: followed in full on the release commit in 57.0 minutes, every step of it, among them step 7, `configure --verify`, the ten-step bring-up, the shortfall wait, the testbench replay (105 of 105 frames, 1,575 of 1,575 trace words) and section 5 (soak, planted violation, its replay and the campaign). Seven deviations of load, times, section order, a literal handle and two sentences were corrected in the guide after the release (72dbbfa), and the corrected guide has not been followed |
| Release 4.0 closed from a clean checkout | met | `runs/release_4.0.rst`: `.ci/run`, `make full` on four seeds with hold and crossings on each, the full-length cases with their table, the wrapper-view cases, coverage, the four-state run, the netlist smoke test, `make model`, `make host-test-full`, `make host-sweep`, `make host-soak` and the bring-up guide on 4d39dfa |

## 3. Known issues

Each item is open, with its reason.

1. clk_core keeps a third of margin above 50 MHz on all four seeds of run 29 and of the
   release runs, which equal it (70.66 to 74.86 MHz, the committed seed 73.65 MHz), with 4
   to 8 percent to spare over the third.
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
    which runs about 2,900 to 4,500 clk_core cycles a wall second, 11,000 to 17,000 times
    slower than the board. All ten steps with the whole configuration run in
    `make host-test-full` (547 s on the release commit 4d39dfa), and the receive sweep at
    both step readings and every corner in `make host-sweep` (272 s on 4d39dfa), outside CI. In CI the sweep with a link loss is compared with the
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
    vary with its load. On release 4.0 step 7 took 214.6 s against the 2.5 to 3 minutes
    that the guide then gave, and the replay and the testbench build ran below its lower
    bounds (`runs/release_4.0_guide.rst`); the guide's ranges were widened after it.
28. Step 9 judges a shortfall once no arrival or egress counter has moved for a settle
    time derived from the rules that the flows use (`doc/host.rst` section 9.1). That time
    takes every pass of every frame one after another at its longest service and timeout,
    which is an argument and not a proof that no frame can finish later. The shortfall
    wait was provoked on the simulated board only with no frame arriving on one port
    (RX_DELAY in the nibble-shifted taps), in the guide. Before release 3.0's final commit step 9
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
    because the run ended before the USB offload had delivered the capture. The bench now
    waits for every counted word (DR-144), the replay test requires all 1,575, and the
    guide's replay on release 4.0 held 1,575 of 1,575. The replay runs 908.6 us against
    the guide's older 890 us, a difference whose cause was not traced.
32. nextpnr's static placer aborted once on the 160 cells of the PLL check in a loaded CI
    run. That check and the packet buffer's pin check (`make -C tests/unit/pbuf pins`,
    outside CI) now use the heap placer. The out-of-context timing runs of the unit benches,
    none of them in CI, keep the static placer and can abort in the same way.
33. The `soak` and `inject` commands run in CI against scripted stand-ins of the checker
    block and, in `tests/host/test_board_soak.py`, briefly on the simulated board.
    `make host-soak` on the release commit ran a soak of 1,000,350 clk_core cycles with
    drops on both ports, a flow back out of its own port and a link flap (exit 0, 15 of 15
    audit terms), and the whole campaign, 76 runs with P4 to P6 and the E and D rows on
    both devices, each matching its prediction (`runs/release_4.0.rst`, section 4, and
    `runs/host_soak.rst`). The first campaign on the board
    found P5 resetting clk_sys before the hit frame had been written, a fault of the kit,
    which now waits for the frame at the egress. The soak is 20 ms of device time with no core
    reset, P5 takes TX_FRAMES and FRAMES_SENTq from the egress counters, and nothing has
    run on a board. A link loss of the partner's making that ends between two interval
    reads is listed in no interval. Section 5 of the bring-up guide (soak runs and reading
    a violation) was followed on the simulated board on d2d191e and on the release commit
    without an order, tag or handle violation and without `--core-reset`, so the order
    record and its grep line were not seen.
34. The bring-up guide was corrected after release 4.0 from its seven deviations on the
    release commit (commit 72dbbfa), and the corrected guide has not been followed. Its
    examples of section 5.2 come from a board started afresh before section 4.2, so a
    reader who serves the whole guide from one board sees another handle and another
    record-time offset, as the guide now says.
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
