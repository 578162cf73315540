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
| `doc/design_review.rst` | review findings DR-1 to DR-61 with fixes and coverage |
| `doc/verification.rst` | testbench, reference model, test plan and results |
| `doc/reorder.rst` | reorder-point pipeline and what the protocol models decided |

## 1. Test command

```
make ci
```

`.ci/run` installs the Debian packages it needs and calls exactly this. The steps below
write separate build folders and run side by side (`CI_JOBS`, 4 by default, and `JOBS`
within a step), and a failing step fails `make ci` once the others have finished.
In the release runs (`runs/release_1.0.rst`), `.ci/run` with an empty HOME and a cold
build folder took 4.1 minutes on commit f5a9098, on a 15-core machine shared with other
work. An earlier run on commit 35c81ab took 7.4 minutes with `CI_JOBS=3 JOBS=1
MUTANT_JOBS=2`. The unit tests are the longest step.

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

Release 1.0 is commit f5a9098. Every figure below names the run that made it, and
the run records are in `runs/`. "Run 6" is `make full BUILD=build/run6` on commit
5059902 (seeds 1 to 4 side by side, `runs/full_size`). No RTL or constraint file, and no
flow script that `make full` runs by default, has changed since that run. "Release runs" are the runs of `runs/release_1.0.rst`,
made from a clean checkout of the release commit. The commits after the release commit
change only documents and run records, the Murphi models, the pool queue model
(`tools/pool_queue_model.py`) and the optional region script (`flow/regions.py`, not used
by default). `.ci/run` with an empty HOME also passed in a clean checkout of commit c343481.

Release 1.0 meets every requirement of the first release in the table below. It does not
meet a third of margin on clk_core (13 to 29 percent on the four seeds), and line rate with
pass-lists that reuse one pool on several passes is bounded rather than met at small frames
(known issues 1 and 2). The second release is not built.

| Requirement | Status | Figure and source |
|---|---|---|
| Whole function at full size on the LFE5U-85F-8BG554 | met | run 6 seed 4: 39,817 LUT4 (2,688 of them LUT RAM), 27,073 flip-flops, 134 of 208 DP16KD, 169 I/O, 1 PLL |
| Every clock meets timing, hold too, on the committed seed and one of three others | met on all four seeds | run 6: committed seed 4 clk_core 64.35, clk_sys 145.73, eth0_rxc 152.91, eth1_rxc 149.75, usb_clk 114.06 MHz; seeds 1, 2 and 3 also meet every clock (clk_core 56.30 to 61.79, clk_sys 127.80 to 135.52 MHz) |
| Hold on every clock | met on all four seeds | run 6: worst hold slack 0.317 ns (seeds 2, 3, 4) and 0.359 ns (seed 1) over 80,623 register inputs, none below zero (`tools/hold_check.py`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on all four seeds | run 6: 94 crossings, 0 failing on each seed (`tools/crossings.py`) |
| Every seed routes; one seed in about 20 minutes | met | run 6: 12 to 13 minutes of place and route a seed, 7.1 to 8.3 of them routing (`runs/full_size`, `runs/congestion.rst`) |
| Every port has its pin and I/O standard | met | `make pins`: 169 pins checked against the Trellis database |
| Bitstream packs | met | run 6 (`ecppack --compress`, seed 4) |
| Lint | met | `make lint`: 0 unwaived messages |
| Self-checking top-level testbench, both cell views, traces compared | met | release runs: 81 passed, 0 failed (27 cases in both views, 27 traces identical) |
| Unit testbenches in both cell views | met | release runs: 1,771,015 checks passed, 0 failed |
| 90 percent line coverage of the RTL | met | release runs: 98.1 percent of 3,223 lines over the 27 passing CI runs (`make -C tests/top coverage`, `doc/verification.rst` section 6.3) |
| Four-state run: no unknown control output after reset | met | release runs: 33 of 33 outputs defined (`make -C tests/top fourstate`) |
| Netlist smoke test | met, outside CI | release runs: `ci_short_stalls` passes on the synthesized netlist (`make -C tests/top netlist`, 32 minutes) |
| Line rate, 64 to 1,518 bytes, four-pass lists, 57-cycle slot bound | met | release runs: 10 of 10 full-length cases (64, 65, 69, 73, 128, 256, 512, 1,024, 1,518 bytes and a 64 to 1,518 mix) carry at least 99 percent of the offered load with no XOFF during traffic and no loss (`runs/line_rate.rst`) |
| Reorder protocol model-checked before its RTL | met for the protocol; the ECC outcomes were checked after their RTL (known issue 5) | release runs: `make model`, both models pass (4,881,984 and 1,726,128 states) and three variants fail as they must. On commit e2bd853, after the release, `make model` with the ECC outcomes passes three runs (3,085,809, 2,171,949 and 1,005,494 states) and seven variants fail as they must (`runs/model/README.md`) |
| Planted bugs caught by CI | met | release runs: 3 of 3 caught, each check passing on the unplanted tree first (`tests/mutants.tsv`, two in `rtl/seq`, one in the LPF) |
| Each external interface has a timing budget with assumed figures marked | met, margins on assumed figures | `doc/specification.rst` section 10, `runs/io_timing.rst` |
| CI within about 20 minutes | met | release runs: `.ci/run` with an empty HOME passed in 4.1 minutes |
| Second release: reorder timeout, second trace trigger | not built | planned (DR-8) |

## 3. Known issues

Each item is open, with its reason.

1. clk_core keeps 13 to 29 percent over 50 MHz on the four seeds of run 6 (56.30 MHz on
   seed 2), short of the third that a unit timed alone should keep. On seeds 1 to 3 the
   worst path is the flow table's grant, from the pipeline's valid flags and queue counts
   through the record-room rule and round robin into the stage-0 request, and 76 to 83
   percent of it is routing. A record-room flag computed a cycle ahead is the next step.
   clk_sys keeps 2 to 17 percent (127.80 MHz on seed 2).
2. Line rate with a pass-list that names one pool on more than one pass is bounded, not
   met at small frames: with the 57-cycle bound, lists that use two pools twice carry line
   rate from about 148 bytes and one pool on every pass from about 316 bytes
   (`doc/specification.rst` section 9.2). Below that the design pauses its partners and
   loses nothing (`tests/cases/top_ci_pool_reuse.txt`). No full-length run of such lists
   at 148 bytes was made.
3. The region floorplan of `flow/regions.py` (nextpnr `--pre-place`) was made for the
   netlist of run 2, whose congestion came from the combinational crossbar. On the netlist
   of run 6 it made placement worse (placer estimate of clk_core 31.98 against 51.31 MHz
   on seed 4), so no region constraint is used and `make full` runs without `PRE_PLACE`.
4. The SDRAM read delay of 99 taps leaves 0.31 ns of setup and 0.34 ns of hold margin on
   SDRAM A, on assumed figures, and holds only for a DELAYG step between 22 and 28 ps. The
   SDRAM output hold needed by device A (1.85 ns) is just above the 1.8 ns of the part's
   data sheet, so a capture clock fed back from the SDRAM end of the clock trace, which
   needs a spare PCLK ball and a pinout change, is proposed in `doc/specification.rst`
   section 10.4 and not built.
5. The uncorrectable-ECC outcomes (poisoned flow, lost stored descriptor, unordered flow;
   `doc/specification.rst` section 4.9) were built before they were model-checked. The
   models of the release commit leave them out, and the models that check them landed
   after it (commit e2bd853). They leave out single-bit errors, errors in the arrays
   without check bits, resets and counters (`doc/reorder.rst` section 4.6.10). A chain of two stored packets of a poisoned flow, an error in a word the
   bypass replaces and a flow entry read with a double-bit error by the core-reset sweep
   have no committed test.
6. The LUT-RAM and flop queues of the pools and crossbar hold descriptors without check
   bits (section 3.2); only the block-RAM stores carry SECDED. The stored-state, link and
   release arrays of the reorder points, the tag free list and the egress tables carry no
   ECC either.
7. A RULE_DATA read within about 112 bus cycles of the power-on release returns the
   unswept rule word (X in the model view), and a RULE_DATA write there is answered as a
   time-out and still carried out after the sweep. It cannot be reached over USB, whose
   reset lasts longer, only from the bus directly.
8. The LUT and block RAM counts differ from the requirement's estimates, which are
   estimates and were neither padded nor cut to: 39,817 LUT4 against 52,500 and 134 block
   RAMs against 146 (the pools' return buffers and queues moved to LUT RAM).
9. The cycle-trace comparison of the two cell views assumes the packet-buffer boundary
   has the same latency in both, as it has today.
10. The result of a same-address read and write on the two ports of a DP16KD is taken as
    the old word, as the specification gives for `cell_sram_2p`; it was not confirmed
    against a Lattice document available here.
11. The hold check reads clock arrival from nextpnr's SDF, which gives zero insertion
    delay on global clocks, so skew between global-clock loads is not seen.
12. The crossing check classifies a register by the source lines in the netlist and the
    current checkout, and it skips asynchronous reset inputs with no launching register
    (the PLL lock and reset button into the power-on reset), which are not crossings.
13. `nextpnr --pack-only` does not catch two ports on one ball or an I/O standard that
    disagrees with its bank; only `make pins` and a full place and route do.
14. Verilator 5.046 applies a testbench assignment made at a rising edge before the design
    samples that edge, so the benches drive stimulus on falling edges; the top-level
    `ci_reset_core` first-cycle check is met by an access held from the reset, and only
    `ci_reset_straddle` catches a target that treats every access after a reset as stale.
15. The USB bridge offers a byte every second usb_clk cycle (at most 30 MB/s out).
16. Every interface timing figure marked assumed in `doc/specification.rst` section 10
    is unchecked against a fitted part, and nothing has run on hardware.
17. The second release (reorder timeout with per-tag context and generation, second trace
    trigger) is not built.
