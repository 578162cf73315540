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
| `doc/design_review.rst` | review findings DR-1 to DR-16 with fixes and coverage |
| `doc/verification.rst` | testbench, reference model, test plan and results |
| `doc/reorder.rst` | reorder-point pipeline and what the protocol models decided |

## 1. Test command

```
make ci
```

`.ci/run` installs the Debian packages it needs and calls exactly this. The steps below
write separate build folders and run side by side (`CI_JOBS`, 4 by default, and `JOBS`
within a step), and a failing step fails `make ci` once the others have finished.
Through `.ci/run` with an empty HOME and a cold build folder, `make ci` took 7.4 minutes
on commit 35c81ab with `CI_JOBS=3 JOBS=1 MUTANT_JOBS=2`, on a 15-core machine that other
work shared (3.2 cores busy on average). The unit tests, run one unit at a time, were the
longest step. Synthesis and packing ended after 2.4 minutes, the top-level cases after
2.9 and the planted bugs after 5.7. An earlier run on commit e7cd572, with the machine
more heavily loaded, took 12.2 minutes.

| Step | Make target | What it checks |
|---|---|---|
| tools | `tools-check` | Yosys, nextpnr-ecp5, Verilator, Icarus, python3 and g++ are present (a missing tool fails) |
| pins | `pins` | the committed LPF and pin table equal what `tools/pinplan.py` derives from the Trellis database |
| lint | `lint` | Verilator lint of `sfc_top` in both cell views, no message left after `flow/lint.vlt` |
| unit | `unit` | every unit testbench under `tests/unit` in both cell views, and the flow tools on small blocks |
| top | `top` | the top-level testbench on the CI cases in both cell views, with the cycle traces of `sfc_core` compared |
| synth | `synth` | whole-design `synth_ecp5 -nowidelut` |
| pack | `pack` | `nextpnr-ecp5 --pack-only` with the committed LPF fails a port without a site or on a ball the package lacks, and `tools/pack_check.py` fails any resource used beyond the device's count |
| mutants | `mutants` | after `top` and `pins` have passed on the tree, each planted fault of `tests/mutants.tsv` is built in a copy of the tree and must make its check fail, and a copy that does not build fails the step |

The pack step does not see two ports on one ball or an I/O standard that disagrees with
its bank, which only `pins` and a full place and route catch.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make full` | synthesis, place and route of the committed seed and three others side by side, `ecppack` of the committed seed, the floorplan picture, the setup paths of the committed seed (`tools/setup_paths.py`) and `tools/report.py` (Fmax and hold of every clock, crossings, utilization, router time of each seed) |
| `make pnr` | place and route of the committed seed alone |
| `make model` | the two Murphi models of the reorder protocol with rumur (`apt-get install rumur`) |
| `make -C tests/top full` | full-length line-rate runs |
| `make -C tests/top coverage` | line coverage of `rtl/` over the passing CI cases, with a failing case failing the target |
| `make -C tests/top fourstate` | Icarus four-state check of every output after reset |

`PRE_PLACE=FILE` passes a placement script to nextpnr (`--pre-place`) in `make pnr` and
`make full`.

`build/` holds every output and is never committed; a stage reruns when the content of its
inputs changes (`tools/stage.py`).

## 2. Status

Every figure below names the run that made it. Run records are in `runs/`. "Run 2" is
`make full BUILD=build/run2` on commit 51a558e (seeds 1 to 4 side by side, `runs/full_size`);
no RTL, constraint or flow-script file has changed since. "CI run" is `.ci/run` in a
fresh clone of commit d00d6f9 with an empty HOME, which passed in 49 minutes and met every
clock on the committed seed 4 (the same figures as run 2, seed 4).

| Requirement | Status | Figure and source |
|---|---|---|
| Whole function at full size on the LFE5U-85F-8BG554 | met | run 2: 35,027 LUT4, 25,198 flip-flops, 150 of 208 DP16KD, 169 I/O, 1 PLL |
| Every clock meets timing, hold too, on the committed seed and one of three others | met on the committed seed 4 only | run 2 seed 4: clk_core 62.56, clk_sys 125.16, eth0_rxc 163.85, eth1_rxc 152.00, usb_clk 114.31 MHz; seeds 1 and 2 miss clk_sys (121.05 and 123.79 MHz); seed 3 had not finished routing after 100 minutes (10,003 overused wires left) when this was written |
| Hold on every clock | met on seeds 1, 2 and 4 | run 2: worst hold slack 0.317 ns (seeds 1 and 4) and 0.359 ns (seed 2) over 68,796 register inputs, none below zero (`tools/hold_check.py`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on seeds 1, 2 and 4 | run 2: 92 crossings, 0 failing on each; on seed 4 the worst is 6.28 ns against an 8 ns bound (`tools/crossings.py`) |
| Every port has its pin and I/O standard | met | `make pins`: 169 pins checked against the Trellis database |
| Bitstream packs | met | CI run and run 2 (`ecppack --compress`) |
| Lint | met | `make lint`: 0 unwaived messages |
| Self-checking top-level testbench, both cell views, traces compared | met | CI run: 66 passed, 0 failed (22 cases per view, 22 traces identical) |
| Unit testbenches in both cell views | met | CI run: 1,429,670 checks passed, 0 failed |
| 90 percent line coverage of the RTL | met | `make -C tests/top coverage` at commit c8fef2e: 97.6 percent of 3,021 instrumented lines (`doc/verification.rst` section 6.2) |
| Four-state run: no unknown control output after reset | met | `make -C tests/top fourstate`: 33 of 33 outputs known (`runs/fourstate_reset.rst`) |
| Netlist smoke test | met, outside CI | `make -C tests/top netlist` at commit c8fef2e (`doc/verification.rst` section 6.3) |
| Line rate, 64 to 1,518 bytes, four-pass lists, 57-cycle slot setting | not met at 64 and 65 bytes | `make -C tests/top full`: 128 to 1,518 bytes at line rate with no PAUSE; at 64 and 65 bytes port 1 pauses its partner 3 times in 2 ms, no frame lost (`runs/line_rate.rst`) |
| Reorder protocol model-checked before its RTL | met | `make model`: both models pass, three variants fail as they must (`runs/model/README.md`) |
| Planted bugs caught by CI | met | CI run: 3 of 3 caught (`tests/mutants.tsv`, two in `rtl/seq`, one in the LPF) |
| Each external interface has a timing budget with assumed figures marked | met | `doc/specification.rst` section 10, `runs/io_timing.rst` |
| Second release: reorder timeout, second trace trigger | not built | planned (DR-8) |
| CI within about 20 minutes | not met | CI run: 49 minutes, of which 31 were routing the committed seed |

## 3. Known issues

Each item is open, with its reason.

1. Timing closes on the committed seed 4 only. Seeds 1 and 2 of run 2 miss clk_sys
   by 1 to 4 MHz, and seed 3 had not finished routing when this was written on one path family from the SDRAM write-data FIFO's output stage through
   the controller's read-to-write, column and activate decisions into the bank timers
   (`runs/full_size`). A register before the column decision is the planned fix. clk_core
   has 20 to 28 percent margin on every seed, short of the third that a unit timed alone
   should keep.
2. Line rate at 64- and 65-byte frames with the specified 57-cycle mean slot occupancy is
   not met: port 1 sends XOFF three times in 2 ms. A pool input serves the highest pass
   first, so at 83 percent slot occupancy the ingress waits long enough for an RX FIFO to
   pass its 4 KB threshold. With a 51.5-cycle occupancy both ports carry line rate
   (`runs/line_rate.rst`). The target stands; the pool input scheduling must change.
3. Place and route takes 38 to 90 minutes per seed, almost all of it in the router
   clearing overused wires, so CI takes far longer than the 20-minute aim. The cause of
   the congestion at 42 percent LUT fill has not been found; the crossbar's 128-bit
   multiplexers and the pool and reorder-point logic interleaving around them are the
   suspects (router heat map of an out-of-context run of `sfc_core`).
4. The LUT and block RAM counts differ from the customer's estimates, which are
   estimates and were neither padded nor cut to: 35,027 LUT4 against 52,500, and 150 block
   RAMs against 146. By unit, the flow table uses 19 (4,096 x 72 on 4K x 4 tiles, no
   depth multiplexer) against 16, the trace capture 20 against 16, the egress 7 against 6,
   and each MAC port about 12 percent more LUTs than 2,200.
5. A register access in the first bus cycle after a reset of the register bus or of the
   USB domain cannot be made from the pins, because the bridge that makes it is in that
   reset; the unit tests of the bridge and fabric (`tests/unit/usb`) make it. After the
   other domain resets the top-level bench makes it in the first bus cycle.
6. The cycle-trace comparison of the two cell views assumes the packet-buffer boundary
   has the same latency in both, as it has today; a future wrapper difference there
   would fail the comparison although the boundary may differ.
7. The result of a same-address read and write on the two ports of a DP16KD is taken as
   the old word, as the specification gives for `cell_sram_2p`; it was not confirmed against a Lattice
   document available here.
8. The hold check reads clock arrival from nextpnr's SDF, which gives zero insertion
   delay on global clocks, so skew between global-clock loads is not seen.
9. The crossing check classifies registers by the source lines recorded in the netlist and
   reads the current checkout; RTL edited after synthesis can misclassify a register. The
   crossing figures above are from a netlist synthesized from the checked-out commit.
10. The reorder point stops a flow whose expected-sequence entry has a double-bit error
    until a core reset, and a double-bit error in a flow-table entry at run time zeroes
    the entry, sequence number included (`doc/specification.rst`).
11. The USB bridge offers a byte every second usb_clk cycle (at most 30 MB/s out).
12. Every interface timing figure marked assumed in `doc/specification.rst` section 10
    (PHY, SDRAM, FT232H, the 25 ps delay step of the ECP5 input delay) is unchecked
    against a fitted part, and nothing has run on hardware.
13. The second release (reorder timeout with per-tag context and generation, second trace
    trigger) is not built.
