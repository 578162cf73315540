======================
Design Review Findings
======================

The architecture plan was reviewed before any design work, independently of its writing
and from the requirements and the plan alone. Concrete cases were worked through its
rates, buffer depths, clock crossings, resources and pins, and each fault was reported
with its failing case. The plan was then fixed, and the fixed plan was reviewed again in
the same way, which gave findings DR-13 to DR-16. Two later architecture changes, the pool
input queues and the outcomes of uncorrectable ECC errors, got the same review and gave
findings DR-17 to DR-41. Findings DR-42 to DR-61 came from reading the built design and
its testbench, DR-62 to DR-88 from reading release 1.0 and from the full-size runs of the
second release, DR-89 to DR-97 from the review of the reorder timeout, DR-98 to DR-110
from reading release 2.0, DR-111 to DR-134 from the reviews of the lab kit, DR-135 to
DR-147 from reading release 3.0, and DR-148 to DR-168 from the plan, the review and the
building of the at-speed checkers. DR-169 to DR-171 concern the trace stream at a capture
restart, the MDIO master at a register-bus reset and the RX abort count, and DR-172 to
DR-177 the statistics that take two events in one cycle, the readiness of the ingress and
the block RAM read enables. DR-178 to DR-183 came from the first runs of the whole
injection campaign, a long soak and section 5 of the bring-up guide on the simulated board.

Severity is high where traffic stops, is reordered or carries wrong data, medium where a
rate or resource target is missed or a counter or rule that software or verification
relies on is wrong, and low otherwise, which includes text that was unclear or stale. A
finding that did not hold is kept, and its fix column says why.

-------------------
1 Architecture plan
-------------------

The findings on the plan, their fixes and the tests or runs that cover them are listed
below.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-1   | high      | Flow F used tags 5 and then 7, which   | Link-valid bit per tag, cleared    | model/sfc_messages.m and its stale_link    |
|        |           | left next[5] = 7. Tag 5 is reissued to | when the tag is issued and set by  | variant (make model),                      |
|        |           | the only packet of flow G, and tag 7   | the link write. A link is followed | tests/cases/model_stale_link.txt,          |
|        |           | to sequence 41 of flow H, which waits  | only when it is valid, the tag is  | tests/unit/reorder/tb_reorder.sv           |
|        |           | at a reorder point for sequence 40.    | present, and its stored flow and   | (stale-link cases at spacings of 1 to 4    |
|        |           | The release of tag 5 follows the stale | sequence equal the new expected    | cycles), tests/cases/top_ci_tag_reuse.txt. |
|        |           | link and releases sequence 41 early. H | value. The egress frees a tag only |                                            |
|        |           | then stops and G advances twice. An    | after its flow-table update.       |                                            |
|        |           | unwritten link also reads X in the     |                                    |                                            |
|        |           | model and 0 in block RAM.              |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-2   | high      | Expected 4, sequence 5 stored,         | The successor re-enters the one    | model/sfc_reorder_pipe.m (make model),     |
|        |           | sequence 6 in a pool. Sequence 4       | compare stage as a pseudo-arrival, | tests/unit/reorder/tb_reorder.sv (an       |
|        |           | releases and a separate walker         | so every expected-value write and  | arrival 0 to 24 cycles after the start of  |
|        |           | releases 5, writing expected 6 in      | every store pass one ordering      | a chain release),                          |
|        |           | cycle 7, while sequence 6 arrives in   | point. The bypass covers every     | tests/cases/top_ci_passlists.txt.          |
|        |           | cycle 6, reads 5 and is stored. The    | write in flight.                   |                                            |
|        |           | walker then finds 6 absent and stops,  |                                    |                                            |
|        |           | and the flow never moves again.        |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-3   | high      | Software rewrites an entry to change   | Software is a fourth requester of  | tests/unit/flowtable/tb_flowtable.sv       |
|        |           | its pass-list. Between its read and    | the read-modify-write pipeline and | (software writes among builders, checked   |
|        |           | its write a builder gives sequence 100 | merges only the configuration      | against a reference model),                |
|        |           | to packet P. The write restores        | fields.                            | tests/cases/top_ci_passlist_writes.txt.    |
|        |           | next_seq 100, so packet Q also gets    |                                    |                                            |
|        |           | 100. One of them is never released,    |                                    |                                            |
|        |           | its tag leaks, and after about 480     |                                    |                                            |
|        |           | such edits both ports stay paused.     |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-4   | high      | The divider model tied div_phase high  | cell_clock_div2 has div_enable     | Every RTL unit test, run in both views     |
|        |           | while the wrapper alternated it. A     | (tied high in the model) for flops | (python3 tools/run_units.py tests/unit).   |
|        |           | read strobe held for one bus cycle     | on div_clk and div_phase           | Cycle-trace comparison of the two views in |
|        |           | advanced a core-side pointer twice in  | (alternating in both views) for    | every case of make -C tests/top ci, with   |
|        |           | the model and once in the wrapper, so  | core-clock logic at the boundary.  | tests/top/trace_diff.py naming the ports   |
|        |           | the views diverged and trace readout   |                                    | that differ.                               |
|        |           | skipped words.                         |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-5   | medium    | The partner of port 1 pauses it for    | The egress never refuses. Per-port | tests/unit/egress/tb_egress.sv (one port   |
|        |           | 33.5 ms. The egress queue of port 1    | queues are linked through          | paused while the other moves),             |
|        |           | fills and the egress refuses reorder   | next-pointer and length tables     | tests/cases/top_ci_long_pause.txt.         |
|        |           | point 3, whose head is for port 0.     | indexed by handle, and             |                                            |
|        |           | Tags run out and both ports send XOFF, | back-pressure comes from the free  |                                            |
|        |           | so traffic toward port 0 stops too.    | buffers of the device that feeds   |                                            |
|        |           |                                        | the paused port.                   |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-6   | high      | With XOFF high, port 0's link bounces  | PAUSE 0xFFFF is sent on the XOFF   | tests/unit/mac/tb_mac.sv (received PAUSE   |
|        |           | and the partner clears its pause       | edge, at link-up, at the end of a  | does not hold our own PAUSE, XOFF from     |
|        |           | timer, and the next PAUSE is up to     | TX reset and every half quanta     | tags and buffers, PAUSE refresh, link      |
|        |           | 16.8 ms away, so the RX FIFO           | period. A received PAUSE holds     | bounce and TX reset while XOFF holds),     |
|        |           | overflows. Separately, a PAUSE         | data frames only, never MAC        | tests/cases/top_ci_xoff_bounce.txt and     |
|        |           | received from the partner held back    | control frames.                    | top_ci_xoff_paused.txt.                    |
|        |           | our own PAUSE frames while the partner |                                    |                                            |
|        |           | kept sending, filling 4 KB in 33 us.   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-7   | high      | A core reset alone swept the flow      | The sweep corrects and rewrites    | tests/unit/flowtable/tb_flowtable.sv       |
|        |           | table to zero, erasing the valid bits  | each entry with only the sequence  | (sweep keeps configuration, planted        |
|        |           | and pass-lists that software had       | fields cleared. Free lists are     | double-bit error),                         |
|        |           | written, so no flow was served         | rebuilt with every handle exactly  | tests/cases/top_ci_reset_core.txt.         |
|        |           | afterwards. Resetting a free list's    | once. STATUS reports the reset,    |                                            |
|        |           | pointers over stale block RAM contents | and only power-on clears           |                                            |
|        |           | listed one handle twice, and two       | configuration.                     |                                            |
|        |           | frames shared a buffer.                |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-8   | high      | A hung engine holds the only full      | Per-tag context written at         | Planned: second-release tests with engines |
|        | (second   | descriptor of tag 77, so the timeout   | ingress, from which the timeout    | that never answer and that answer late.    |
|        | release)  | cannot build its skip. If tag 77 is    | builds the skip. Per-tag           |                                            |
|        |           | never reused the pool loses slots      | generation number, stale answers   |                                            |
|        |           | until tags run out. If it is reused,   | discarded and counted at the       |                                            |
|        |           | the late answer overwrites a new       | crossbar, and the timed-out slot   |                                            |
|        |           | packet and frees its buffer twice.     | aborted by its pool.               |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-9   | high      | The plan placed the SDRAM DQ output    | Every DQ register in the IOB on    | Specification, section 10.4 (budget with   |
|        |           | registers on clk_sys and the input     | clk_sys, read data captured on the | assumed figures marked),                   |
|        |           | registers on a separate capture clock  | falling edge behind a DELAYG, and  | tests/unit/pbuf/iopack_check.py (registers |
|        |           | in one I/O block, which has one clock. | no capture clock.                  | packed into I/O logic, in make -C          |
|        |           | Moving the outputs into the fabric     |                                    | tests/unit/pbuf test),                     |
|        |           | leaves 0.5 ns of setup at the SDRAM    |                                    | tests/unit/pbuf/tb_pbuf.sv (capture window |
|        |           | against 1.5 ns required.               |                                    | at both corners of the budget). Planned:   |
|        |           |                                        |                                    | the same packing check on the full-size    |
|        |           |                                        |                                    | routed design.                             |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-10  | medium    | At 64-byte frames a pool has 67.2 slot | Mean slot occupancy bounded at 57  | Specification, section 9.2,                |
|        |           | cycles per packet. Service 62, mean    | cycles. A finished slot moves its  | tests/unit/pool/tb_pool.sv (hold times and |
|        |           | jitter 7.5 and 3 cycles of overhead    | descriptor to a return buffer and  | return buffers),                           |
|        |           | give 72.5, so the backlog grows and    | takes new work at once. The        | tests/cases/top_full_rate_64.txt and       |
|        |           | both ports pause although every        | line-rate runs use that setting.   | top_full_rate_65.txt (make -C tests/top    |
|        |           | service time is below 67. A slot       |                                    | full, outside CI). Not met at first: at 64 |
|        |           | waiting for a busy reorder-point input |                                    | and 65 bytes port 1 paused its partner     |
|        |           | adds up to 24 cycles more.             |                                    | three times, because a pool served pass 0  |
|        |           |                                        |                                    | last (runs/line_rate.rst). Met since       |
|        |           |                                        |                                    | DR-42: at commit bc71162 both ports carry  |
|        |           |                                        |                                    | 99.9 % at 64 and 65 bytes with no XOFF.    |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-11  | medium    | The expected-sequence loop after the   | Tiles of 4K x 4 so that no depth   | model/sfc_reorder_pipe.m and its bypass_3  |
|        |           | block RAM output register held a depth | multiplexer is built, the          | variant (make model,                       |
|        |           | multiplexer, SECDED correction,        | corrected word registered, only    | runs/model/README.md),                     |
|        |           | bypass, compare, increment and encode, | bypass, compare and increment on   | tests/unit/reorder/tb_reorder.sv.          |
|        |           | 14.1 to 18.5 ns of 20 ns with assumed  | decoded values in the loop,        | Out-of-context place and route of          |
|        |           | grade-8 figures before long routes.    | encoding in the next stage, and a  | sfc_reorder (make -C tests/unit/reorder    |
|        |           | With a two-cycle read, one bypass      | bypass of four levels.             | ooc): 101.6 to 107.6 MHz on seeds 1 to 4,  |
|        |           | level was also too few.                |                                    | target 67 MHz. The first full-size run     |
|        |           |                                        |                                    | missed clk_core on a path through the      |
|        |           |                                        |                                    | buffer-free merge, not this loop           |
|        |           |                                        |                                    | (runs/full_size/README.rst).               |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-12  | medium    | The resource table left out about      | Table corrected. The tile count    | Utilization of the first full-size run     |
|        |           | 4,000 LUTs of 144-bit crossbar         | and the full-size figures are      | (make full, runs/full_size/README.rst),    |
|        |           | multiplexers and counted 48 block RAMs | recorded next to the requirements' | synthesized from commit 9a20971: 35,082    |
|        |           | for reorder points that need more.     | estimates (Specification, section  | LUT cells (TRELLIS_COMB), 25,218           |
|        |           |                                        | 9.7), and both fit the device.     | flip-flops and 150 DP16KD of 208, against  |
|        |           |                                        |                                    | the requirements' 52,500 LUTs and 146 EBR. |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-13  | high      | Sequences 5 and 6 of one flow reach a  | The bypass covers every write in   | model/sfc_reorder_pipe.m, whose bypass_3   |
|        |           | reorder point four cycles apart. The   | flight from the read issue to the  | variant fails the quiet-pipeline invariant |
|        |           | write of expected 6 becomes visible    | write becoming visible, which      | (make model, runs/model/README.md),        |
|        |           | only after the read for sequence 6 has | takes four levels (Specification,  | tests/cases/model_bypass_depth.txt,        |
|        |           | been issued, and a bypass of three     | section 4.6.2).                    | tests/unit/reorder/tb_reorder.sv           |
|        |           | levels no longer holds it. Sequence 6  |                                    | (same-flow arrivals at every spacing from  |
|        |           | reads 5, is stored, and the flow       |                                    | 1 to 6 cycles).                            |
|        |           | stops.                                 |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-14  | high      | An asynchronous core reset asserted    | Domain resets are asserted         | rtl/shell/sfc_reset_domain.sv (synchronous |
|        |           | during a flow-table write clears some  | synchronously to their running     | assertion per domain),                     |
|        |           | address bits before the write enable   | clock, so every flop and SRAM      | tests/cases/top_ci_reset_core.txt,         |
|        |           | falls. A whole valid word is then      | input changes at one edge. Only    | top_ci_reset_rb.txt, top_ci_reset_sys.txt, |
|        |           | written to a partly cleared address,   | power-on, and a clock that has     | top_ci_reset_rx0.txt, top_ci_reset_rx1.txt |
|        |           | which gives another flow a wrong       | stopped, assert a reset            | and top_ci_reset_usb.txt.                  |
|        |           | configuration or sequence state.       | asynchronously.                    | tb/reset_sync_monitor.sv, bound into every |
|        |           |                                        |                                    | domain reset generator in every top-level  |
|        |           |                                        |                                    | run, fails a run whose domain reset falls  |
|        |           |                                        |                                    | away from a clock edge. A copy with every  |
|        |           |                                        |                                    | domain reset 1 ns after its edge failed    |
|        |           |                                        |                                    | the six reset cases in both views, 12 of   |
|        |           |                                        |                                    | 66 checks.                                 |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-15  | high      | An empty pass-list sends a descriptor  | Each device serves commands in     | tests/cases/top_ci_empty_passlists.txt,    |
|        |           | to the egress a few tens of cycles     | acceptance order through one       | rtl/shell/pbuf_manager.sv (one command     |
|        |           | after issue. If the read of its buffer | command FIFO, a write command is   | FIFO per device, served in order),         |
|        |           | can overtake the buffer's own write,   | accepted with its last word, and   | tests/unit/pbuf/tb_pbuf.sv (every read     |
|        |           | which still waits in the SDRAM         | the descriptor is issued only      | requested as soon as its frame's last word |
|        |           | controller behind long reads, stale    | after that.                        | is accepted, data checked).                |
|        |           | data is transmitted.                   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-16  | high      | The outcome of a frame whose flow      | Both fail closed. An invalid entry | tests/cases/top_ci_invalid_exception.txt,  |
|        |           | entry is not valid, and of an          | drops the frame at ingress without | tests/unit/flowtable/tb_flowtable.sv       |
|        |           | exception verdict, was not defined. A  | tag or sequence number, frees its  | (invalid entries counted as no-flow        |
|        |           | design could forward an exception      | buffer and counts NO_FLOW_DROPS    | drops), tests/unit/reorder/tb_reorder.sv   |
|        |           | packet, or issue a sequence number     | (event 0x14+p). An exception       | (exception and reserved verdicts).         |
|        |           | that no reorder point will ever        | verdict is handled like a drop at  |                                            |
|        |           | release.                               | its reorder point and travels on   |                                            |
|        |           |                                        | as a skip without running its      |                                            |
|        |           |                                        | remaining passes, counted in       |                                            |
|        |           |                                        | EXCEPTIONS (event 0x3C+r).         |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

DR-8 belongs to the second release and stays planned. The block RAM count of DR-12 is
that of the first full-size run, and run 3 uses 134 tiles (DR-20).

-------------------
2 Pool input queues
-------------------

The input queues in front of the pools (DR-42) changed the crossbar, the pools and the
inputs of the reorder points. The change was reviewed independently of its design, from
the requirements and the changed specification alone. The arithmetic of Specification,
sections 9.1 and 9.2, the queue fill at the 57-cycle bound, freedom from deadlock under
crossing pool reuse, overload, link loss, and the core, register-bus and RX resets were
worked through and held. The register tables, the fault runs of the pool-queue model and
timing were outside the review. The findings are listed below.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-17  | low       | A frame record that waits for a free   | Did not hold in the design. A      | tests/unit/flowtable/tb_flowtable.sv (tag  |
|        |           | tag inside the shared                  | record is granted only with a free | exhaustion: 512 tags in flight, then       |
|        |           | read-modify-write pipeline, as the     | tag counted and room reserved in   | released).                                 |
|        |           | text read, blocks the tag releases     | the descriptor and free queues, so |                                            |
|        |           | behind it, and the flow table wedges.  | tag releases keep their turn.      |                                            |
|        |           |                                        | Specification, section 4.3 now     |                                            |
|        |           |                                        | states this rule.                  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-18  | low       | A slot finishing (return write, event  | Specification, section 4.5 states  | tests/unit/pool/tb_pool.sv (take and       |
|        |           | 0x44+k) and a take of the queue head   | that a return write is held off in | return cycles found from the dispatch and  |
|        |           | (event 0x40+k) can fall in one cycle.  | the lookup cycle of a new          | return events, hold times checked).        |
|        |           | Which event goes first, and where      | dispatch, so 0x40+k and 0x44+k     |                                            |
|        |           | RETURNED counts, was not given.        | never meet in one cycle, and that  |                                            |
|        |           |                                        | RETURNED counts at the             |                                            |
|        |           |                                        | return-buffer write.               |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-19  | low       | The one write port and one read port   | Specification, section 4.5 states  | tests/unit/xbar/tb_chain.sv (every pool    |
|        |           | of the return buffer had no stated     | round robin among finished slots   | queue filled to 16 with pool reuse, 4,500  |
|        |           | arbitration or head reload, and the    | whose pass FIFO has room. The      | descriptors drain).                        |
|        |           | text denied that a full pass FIFO      | claim covers descriptors in the    |                                            |
|        |           | holds slots, and so the pool.          | buffer, and a full FIFO holds      |                                            |
|        |           |                                        | slots for at most one refusal run  |                                            |
|        |           |                                        | of a reorder point.                |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-20  | low       | Specification, section 9.7 still       | Section 9.7 redone from the        | make full, run 3                           |
|        |           | counted the return buffers as block    | synthesis of run 3 (134 DP16KD),   | (runs/full_size/README.rst).               |
|        |           | RAM and the crossbar as 144 bits wide, | with LUT RAM (TRELLIS_DPR16X4) on  |                                            |
|        |           | where the design now has LUT RAM and   | its own line.                      |                                            |
|        |           | 128 bits.                              |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-21  | low       | Specification, section 3.2 said that   | No ECC added. These LUT-RAM and    | No test, because these queues have no      |
|        |           | stored descriptors carry SECDED, but   | flop queues are unprotected in the | check bits.                                |
|        |           | the pool and reorder-point input       | prototype, which section 3.2 now   |                                            |
|        |           | queues and the return buffers hold 128 | says, and its SECDED rule covers   |                                            |
|        |           | bits without check bits.               | the block-RAM stores only.         |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-22  | medium    | At 64 bytes and the 57-cycle bound, a  | Not a limit of the sequencer. The  | tests/cases/top_ci_pool_reuse.txt (both    |
|        |           | pool named on every pass runs at 339   | 57-cycle bound applies to each     | lists overloaded at 64 bytes: PAUSE, all   |
|        |           | %, and pools 0 and 1 under the lists   | pool summed over the passes that   | 666 frames delivered), and the full-length |
|        |           | 0,1,0,1 and 1,0,1,0 at 170 %, so line  | name it (Specification, section    | reuse cases of DR-72.                      |
|        |           | rate is lost.                          | 9.2, DR-72), so a pool on k passes |                                            |
|        |           |                                        | has 57 / k cycles a pass. Overload |                                            |
|        |           |                                        | gives PAUSE, never loss.           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-23  | low       | Six sentences of Specification,        | Wording fixed. The ready is loaded | tests/unit/pool/tb_pool.sv (ready and take |
|        |           | sections 4.1, 4.5 and 4.6 were wrong,  | from the next count (queued plus   | checked in every cycle, and a planted copy |
|        |           | among them a registered ready not      | granted less taken, below 16), as  | with a 15-entry queue was caught).         |
|        |           | loaded from the next count and one     | the design does. A pseudo-arrival  |                                            |
|        |           | pseudo-arrival per stored descriptor.  | can find no stored descriptor, and |                                            |
|        |           |                                        | the 512-cycle bound still holds    |                                            |
|        |           |                                        | (508 stored and 4 chain ends).     |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-24  | low       | Interface Specification, section 5     | Rows for the four cases added to   | tests/unit/pool/tb_pool.sv (takes and hold |
|        |           | gave no outcome where two idle slots,  | Interface Specification, section   | times against its LFSR reference),         |
|        |           | several finished slots or several pass | 5.                                 | tests/unit/xbar/tb_xbar.sv (round robin).  |
|        |           | heads meet on one port, or a dispatch  |                                    |                                            |
|        |           | and a return meet in one cycle.        |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

DR-22 stays a known limit, and no run of the reuse lists at their line-rate size of 148
bytes is committed.

--------------------------
3 Uncorrectable ECC errors
--------------------------

The outcomes of uncorrectable ECC errors (DR-58) added the poisoned flow, the lost
descriptor sent on as a skip and the unordered flow entry. They were reviewed
independently of their design, from the requirements and the changed specification
alone, whose reorder-point pipeline sections were missing from the set (DR-25). Each
finding was then checked against the RTL and the whole text before anything was changed.
The counting identities, the links of stored chains, the outcomes of a lost word 0 or
word 1, errors at two points and the injection registers across a core reset were worked
through and held. The findings are listed below.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-25  | low       | The pipeline sections of the reorder   | Not a design fault. Every finding  | No test, because the review set-up was at  |
|        |           | point (Specification, sections 4.6.1   | below was checked against those    | fault.                                     |
|        |           | to 4.6.10) were missing from the       | sections and the RTL.              |                                            |
|        |           | reviewed set.                          |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-26  | low       | Expected 5 of flow F has a double-bit  | Did not hold in the design. The    | Not covered by a committed test.           |
|        |           | error. Sequence 5 reads it in cycle c, | bypass forwards the whole 17-bit   |                                            |
|        |           | and 6 takes the poisoning write from   | word, poison included.             |                                            |
|        |           | the bypass in c + 1. Without the       | Specification, section 4.9.2 now   |                                            |
|        |           | poison bit, 6 is stored for ever.      | says so and gives what the         |                                            |
|        |           |                                        | poisoning write-back stores.       |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-27  | low       | Expected 5 of F, with 6 and 7 stored   | Did not hold in the design. The    | tests/cases/top_ci_ecc_poison.txt (one     |
|        |           | and linked. A double-bit error hits    | successor must be present, of flow | stored packet). A chain of two stored      |
|        |           | the entry and 5 poisons F. A successor | F, and carry the released sequence | packets is not covered by a committed      |
|        |           | check against the lost expected value  | number plus 1. Specification,      | test.                                      |
|        |           | fails, and 6 and 7 stay stored.        | section 4.9.2 now says so.         |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-28  | low       | As the text read, only releases wrote  | Did not hold in the design. Every  | tests/cases/top_ci_ecc_descriptor.txt      |
|        |           | the stored state. Sequence 6 is stored | store and every release writes     | (word 0 of a stored descriptor lost).      |
|        |           | with a double-bit error in word 0 and  | flow, sequence and unordered to    |                                            |
|        |           | 5 is released. A successor check that  | the stored-state array, which      |                                            |
|        |           | reads word 0 fails, and 6 stays.       | alone the successor check reads    |                                            |
|        |           |                                        | (Specification, section 4.9.3).    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-29  | low       | A direct release with a drop verdict,  | Did not hold in the design. Every  | tests/cases/top_ci_ecc_descriptor.txt (a   |
|        |           | or toward a port that is down, freed   | free of a reorder point is made at | dropped packet loses word 1 at a later     |
|        |           | in S4 and stored unchanged, is freed   | the release output, after the ECC  | point and nothing is freed twice).         |
|        |           | again when the release output finds a  | check (Specification, section      |                                            |
|        |           | word-1 error.                          | 4.6).                              |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-30  | medium    | A skip, whose buffer an earlier point  | Fixed in the RTL. The stored state | tests/cases/top_ci_ecc_descriptor.txt      |
|        |           | freed, is stored at point 1 and loses  | keeps skip and ingress_port, and   | (FREE_COUNT0 ends one lower, every counter |
|        |           | word 0. ECC_UNFREED counts it although | ECC_UNFREED0 and ECC_UNFREED1      | predicted per device).                     |
|        |           | nothing leaked, and no counter names   | count only lost non-skips.         |                                            |
|        |           | the device that is short of a buffer.  | FREE_COUNTd is 2,048, less 1 while |                                            |
|        |           |                                        | ingress d holds a buffer, less the |                                            |
|        |           |                                        | sum of ECC_UNFREEDd.               |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-31  | medium    | ECC_INJECT with word 0 and word 1 set. | Did not hold in the design, which  | Not covered by a committed test.           |
|        |           | One release counts ECC_DROPS 1 and     | counts at most one error of each   |                                            |
|        |           | SEQ_LOST 0, but ECC_DOUBLE 2 if each   | kind per descriptor read.          |                                            |
|        |           | error counts, and ECC_DOUBLE =         | Specification, section 4.9 now     |                                            |
|        |           | SEQ_LOST + ECC_DROPS fails.            | says so.                           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-32  | low       | An unordered packet reads a double-bit | Partly held. The RTL poisons and   | Not covered by a committed test.           |
|        |           | error in its expected entry. Section   | counts SEQ_LOST and ECC_DOUBLE,    |                                            |
|        |           | 4.9.2 had it poison the flow, but      | and the write-back takes an armed  |                                            |
|        |           | 4.9.1 said an unordered operation      | mask. Section 4.9.1 now says so.   |                                            |
|        |           | keeps the poison bit.                  |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-33  | medium    | Specification, section 4.6 had         | Section 4.6 amended to list the    | tests/cases/top_ci_ecc_descriptor.txt      |
|        |           | arr_ready low only for a               | read-back.                         | (read-backs in traffic).                   |
|        |           | pseudo-arrival or the init sweep, but  |                                    |                                            |
|        |           | section 4.9.3 drops it for one cycle   |                                    |                                            |
|        |           | per read-back of a lost descriptor.    |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-34  | low       | Six sentences were stale, on where a   | Text fixed in the specification    | No test, because only text changed.        |
|        |           | buffer is freed, the counters of an    | and the register descriptions.     |                                            |
|        |           | arriving skip, number reuse after a    |                                    |                                            |
|        |           | zeroed entry, the bits of word 0 and   |                                    |                                            |
|        |           | UNORDERED.                             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-35  | low       | The rule-table sweep runs about 240    | Partly fixed. rb_target gives no   | tests/unit/regbus/tb_rb_target.sv,         |
|        |           | cycles past the power-on reset. A      | ack after a time-out, so no late   | tests/unit/usb/tb_usb.sv (a late answer is |
|        |           | RULE_DATA write then waits past the    | answer is taken for the next       | not taken by the next read). The pool read |
|        |           | fabric time-out, and a read returns    | access. The unswept read is        | is not covered by a committed test.        |
|        |           | the unswept word (X or 0 by view).     | listed, not fixed. It needs direct |                                            |
|        |           |                                        | bus access within about 112 bus    |                                            |
|        |           |                                        | cycles of release, not USB.        |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-36  | medium    | A flow-table write command 18 us after | Did not hold in the design. A      | tests/unit/flowtable/tb_flowtable.sv (no   |
|        |           | lock meets the power-on sweep, which   | command waits with FT_COMMAND busy | software command granted before busy       |
|        |           | runs to about 82 us, and is zeroed. A  | until the sweep has ended.         | clears).                                   |
|        |           | command queued behind a core reset can | Specification, section 4.3 and two |                                            |
|        |           | read the state from before it.         | new rows of Interface              |                                            |
|        |           |                                        | Specification, section 5 now say   |                                            |
|        |           |                                        | so.                                |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-37  | low       | ECC_INJECT written during the          | Did not hold in the design. The    | Not covered by a committed test.           |
|        |           | 4,096-cycle sweep. One text had the    | init sweeps never take a mask      |                                            |
|        |           | zero write of the sweep take the mask, | (Specification, section 4.9.4).    |                                            |
|        |           | another only the write-back of the     |                                    |                                            |
|        |           | next operation.                        |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-38  | low       | A double-bit error found by the reset  | Fixed in the RTL. ECC_DOUBLE_FLOW  | Not covered by a committed test.           |
|        |           | sweep is never traced, because a core  | holds the flow of the last         |                                            |
|        |           | reset disarms the capture, and no      | double-bit error in the flow       |                                            |
|        |           | register names the lost entry, so      | table.                             |                                            |
|        |           | software must read all 4,096.          |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-39  | low       | One double-bit error in a flow entry,  | Fixed in the RTL. A flow-table     | Not covered by a committed test.           |
|        |           | then records of the flow from both     | read whose word the bypass         |                                            |
|        |           | ports in consecutive slots. The second | replaces no longer counts or       |                                            |
|        |           | takes the zero write from the bypass,  | traces (Specification, section     |                                            |
|        |           | still counts, and ECC_DOUBLE reads 2.  | 4.3).                              |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-40  | low       | Sequence 5 writes back with the        | Did not hold in the design. Every  | tests/cases/top_ci_ecc_poison.txt (a       |
|        |           | injection mask, and 7 is then stored   | operation writes back in S4, a     | stored arrival writes the planted error    |
|        |           | within the bypass window. Had a store  | store included (Specification,     | back).                                     |
|        |           | no write-back, the error would stay    | section 4.9.4).                    |                                            |
|        |           | and poison the flow next.              |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-41  | low       | If the hold-off flop of rb_target were | Did not hold in the design. The    | tests/unit/regbus/tb_rb_target.sv (valid   |
|        |           | forced to blocked during its reset, an | flop samples valid during the      | rising at the release edge in both bus     |
|        |           | access whose valid rises exactly at    | reset, so only an access already   | phases),                                   |
|        |           | the release edge would be ignored.     | valid in reset is ignored.         | tests/cases/top_ci_reset_straddle.txt.     |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

The unswept rule-table read of DR-35 stays open. DR-26, DR-31, DR-32, DR-37, DR-38 and
DR-39, and the two-packet chain of DR-27, have no committed test.

--------------
4 Built design
--------------

The findings below came from reading the built design and its testbench. Each was
confirmed on the design or the bench before it was fixed.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-42  | high      | A pool took work only into an idle     | A 16-entry input queue per pool,   | make -C tests/top full (10 cases with the  |
|        |           | slot, so a head waiting for a busy     | round robin at every pool input    | rate criterion): all pass at commit        |
|        |           | pool blocked those behind it. Slots    | and registered reorder-point       | bc71162, at 64 and 65 bytes with 99.9 %    |
|        |           | saturated at 78.8 %, below the 84.8 %  | inputs (Specification, sections    | out on both ports and no XOFF.             |
|        |           | bound, and 64-byte frames paused.      | 4.5 and 9.2).                      | tools/pool_queue_model.py.                 |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-43  | medium    | The combinational 128-bit crossbar     | The queue change of DR-42          | make full, run 3: router 5.5 to 13 minutes |
|        |           | between 4 sources, 16 pool heads and 8 | registers every crossbar output,   | a seed (runs/full_size/README.rst,         |
|        |           | outputs packed the pools and reorder   | and the return buffers moved to    | runs/congestion.rst).                      |
|        |           | points into a quarter of the die, and  | LUT RAM.                           |                                            |
|        |           | router1 took 31 to 103 minutes a seed. |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-44  | medium    | The SDRAM controller made its column,  | Every decision starts from flops   | tests/unit/pbuf (the SDRAM model checks    |
|        |           | precharge and activate decisions in    | (Specification, section 5.3).      | every timing rule, 7 planted faults        |
|        |           | series from the FIFO output stage, and |                                    | caught), make full, runs 3 and 4.          |
|        |           | clk_sys missed 125 MHz on seeds 1 and  |                                    |                                            |
|        |           | 2 of run 2 (-0.26 ns).                 |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-45  | medium    | The release net of the clk_sys reset   | A local reset flop at each MAC     | make full, run 6 (after DR-61).            |
|        |           | spanned the die, and seed 4 of run 3   | port and at the packet buffer      |                                            |
|        |           | missed 125 MHz (-0.31 ns into the TX   | (Specification, section 2.2).      |                                            |
|        |           | MAC).                                  |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-46  | high      | The top-level bench skipped the RX     | The check is skipped only for a    | tests/cases/top_ci_xoff_bounce.txt. A      |
|        |           | overflow check after any disruptive    | FIFO that a reset flushed.         | planted RX MAC copy was caught             |
|        |           | event, so a design that overflowed in  |                                    | (Verification, section 6.6).               |
|        |           | the link-bounce case of DR-6 passed.   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-47  | high      | Link loss was barely checked. Frames   | An in-flight bound derived per     | tests/cases/top_ci_link_loss.txt and       |
|        |           | bound for a port were excused from     | frame, 100 us of traffic after the | top_ci_clock_loss.txt. Planted copies      |
|        |           | 2,000 us before its loss, and the drop | last event, and every drop-path    | (port held down 50 us, port_up ignoring    |
|        |           | counters were only printed.            | count predicted.                   | the link) were caught.                     |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-48  | medium    | The reference of the flow-table unit   | The reference takes software       | tests/unit/flowtable/tb_flowtable.sv (a    |
|        |           | bench applied software requests as the | requests from the arguments of the | planted wrong egress_port was caught).     |
|        |           | design's own signals showed them, so a | bench itself.                      |                                            |
|        |           | wrong request went unseen.             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-49  | medium    | Counters that must read zero were      | Every counter is predicted and     | Every top_ci case in tests/cases. A        |
|        |           | never compared, so a counter that      | compared, zero included.           | planted READ_ERRORS copy was caught.       |
|        |           | counts events that never happened went |                                    |                                            |
|        |           | unseen.                                |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-50  | medium    | The mutant script counted a mutant     | The check runs on the clean tree   | make mutants (tools/mutate.py), 3 of 3     |
|        |           | that does not build as caught, and     | first, each mutant is built before | caught.                                    |
|        |           | never ran the check on the clean tree. | its check, and one that does not   |                                            |
|        |           |                                        | build is reported and retired.     |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-51  | medium    | Line coverage merged failing runs, so  | Only passing runs are merged, and  | make -C tests/top coverage.                |
|        |           | lines reached only by a failing case   | a failing run fails the target.    |                                            |
|        |           | counted.                               |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-52  | medium    | make full ignored errors of the        | A failing report fails the target. | make full (tools/setup_paths.py). Not      |
|        |           | setup-path report, so a run whose      |                                    | covered by a committed test.               |
|        |           | report failed still passed.            |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-53  | high      | A register access straddling the end   | rb_target ignores a valid already  | tests/unit/regbus, tests/unit/trace,       |
|        |           | of a core reset was carried out after  | high during its reset and gives no | tests/unit/usb,                            |
|        |           | the fabric had answered 0xDEAD_0005,   | late ack after a time-out.         | tests/cases/top_ci_reset_straddle.txt.     |
|        |           | which Interface Specification, section |                                    |                                            |
|        |           | 3.3 forbids.                           |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-54  | medium    | The crossing check classified          | A synchronizer or reset-generator  | tests/unit/flowtools (two planted variants |
|        |           | synchronizers by source file, so one   | input reached through more than    | fail), tools/crossings.py.                 |
|        |           | fed by a combinational compare passed, | one register or a multi-input LUT  |                                            |
|        |           | and inputs of the reset generators     | fails.                             |                                            |
|        |           | were not checked.                      |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-55  | high      | The packing check needed only a        | The derived delay (99 taps) is     | tests/unit/pbuf (40 taps fails),           |
|        |           | nonzero DEL_VALUE and the simulated    | checked on synthesized, packed and | tests/unit/pbuf/iopack_check.py.           |
|        |           | capture had no setup or hold, so 40    | routed netlists, and capture setup |                                            |
|        |           | taps passed although the budget gives  | of 305 ps and hold of 197 ps are   |                                            |
|        |           | -0.30 ns of hold.                      | modelled in the pin model.         |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-56  | medium    | The interface budgets against the      | Terms added, assumed figures       | Specification, section 10 and              |
|        |           | pinout left out the skew between       | marked. Every margin stays         | runs/io_timing.rst. No test, because the   |
|        |           | banks, clock-tree terms and the USB    | positive (SDRAM A read 0.31 and    | figures are assumed.                       |
|        |           | board flights.                         | 0.34 ns).                          |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-57  | medium    | tx_ready rose two core cycles after a  | tx_ready and the TX FIFO write     | tests/cases/top_ci_reset_sys.txt (a        |
|        |           | clk_sys reset, about 100 us before the | valid are held low while pb_ready  | top-level probe counts 0 cycles of         |
|        |           | SDRAMs were initialized, against the   | is low (Specification, sections    | tx_ready high with pb_ready low).          |
|        |           | reset table.                           | 2.3 and 5.3).                      |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-58  | high      | A double-bit error in an expected      | Poisoned flow, lost descriptor     | tests/cases/top_ci_ecc_poison.txt,         |
|        |           | entry stopped its flow until the tags  | sent on as a skip (buffer leaked   | top_ci_ecc_descriptor.txt and              |
|        |           | ran out, in a stored descriptor could  | and counted, never freed twice)    | top_ci_ecc_flow_entry.txt.                 |
|        |           | free a wrong handle, and in a flow     | and unordered flow entry           |                                            |
|        |           | entry restarted it at sequence 0.      | (Specification, section 4.9).      |                                            |
|        |           |                                        | Reviewed as DR-25 to DR-41.        |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-59  | high      | The full-length cases checked only     | Rate criterion: each egress        | make -C tests/top full. TX MAC copies      |
|        |           | that no PAUSE was sent, so an egress   | carries at least 99 % of the       | slowed to 89 % and 80 % fail               |
|        |           | carrying 80 % of line rate passed.     | offered load of its partner, with  | (Verification, section 6.6).               |
|        |           |                                        | no XOFF during traffic, no loss    |                                            |
|        |           |                                        | and a full drain.                  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-60  | low       | Pipeline model with ECC errors: tag C  | None needed. The successor check   | make model (variant poison_link_only       |
|        |           | of flow 1 is released early at a point | compares the stored flow and       | releases out of order). No directed        |
|        |           | where flow 1 is poisoned, reissued to  | sequence as well as the link-valid | top-level test replays the sequence.       |
|        |           | flow 0 and stored as a skip. B's valid | bit (Specification, section        |                                            |
|        |           | link to C then names a packet of       | 4.9.2), and it is the only guard   |                                            |
|        |           | another flow.                          | here.                              |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-61  | medium    | Three identical local copies of the    | The MAC copy releases on           | make full, run 6: clk_sys 127.80 to        |
|        |           | clk_sys reset were merged by synthesis | por_sys_n, the packet-buffer copy  | 145.73 MHz on every seed                   |
|        |           | into one flop, keep attribute or not,  | on a constant, so they cannot be   | (runs/full_size).                          |
|        |           | so the release path crossed the die    | merged (Specification, section     |                                            |
|        |           | again (run 4, seeds 3 and 4).          | 2.2).                              |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

-------------------------
5 Findings on release 1.0
-------------------------

The findings below came from reading release 1.0 (commit f5a9098) and from one run of
``make full`` and ``make -C tests/top full`` on a clean checkout of it, and from the
full-size runs of this change. Each was first shown on the design or the bench as it
stood, with a test or a planted fault, and then fixed at its cause. A changed check was
seen to fail once on a bad input, as Verification, section 6 records.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-62  | medium    | The top-level bench compared no        | Loss windows from the reset table  | tests/cases/top_ci_reset_{core,sys,rb,usb, |
|        |           | counter in any reset case and excused  | (Specification, section 2.3): a    | rx0,rx1}.txt and top_ci_reset_straddle.txt |
|        |           | every frame in flight for 170 us after | core reset takes frames that       | with every counter compared. The six       |
|        |           | a core reset and 320 us after a        | started before its RX FIFO flush   | design copies fail this bench and pass the |
|        |           | clk_sys reset, with the RX overflow    | ended, a clk_sys reset frames that | release bench (Verification, section 6.6). |
|        |           | check off for the rest of the run and  | started before it, rb and usb      |                                            |
|        |           | RB_TIMEOUTS only bounded below. Design | resets nothing, and an RX reset is |                                            |
|        |           | copies whose TX MAC drops data frames  | an outage of its port. Every       |                                            |
|        |           | 100 to 150 us after a clk_sys reset,   | counter is compared at the end,    |                                            |
|        |           | whose egress frees packets unsent and  | read ahead of each reset and once  |                                            |
|        |           | uncounted 86 to 136 us after a core    | its domain is back (kept ones must |                                            |
|        |           | reset, that clear the egress counters  | not go back, cleared ones read     |                                            |
|        |           | on a register-bus reset, count a frame | zero before core_ready). RX        |                                            |
|        |           | as an RX overflow drop after an RX     | overflow must not rise after       |                                            |
|        |           | reset, or reset RB_TIMEOUTS to 1 all   | recovery, and RB_TIMEOUTS and the  |                                            |
|        |           | passed.                                | background reads are checked       |                                            |
|        |           |                                        | outside the reset.                 |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-63  | medium    | The link-loss excuse reached frames    | tb/loss_monitor.sv times every     | tests/cases/top_ci_link_loss.txt,          |
|        |           | whose in-flight bound T(f), about      | port_up change and port-down drop. | top_ci_clock_loss.txt,                     |
|        |           | arrival plus 90 us, fell after the     | A port_up fall must follow a link  | top_ci_reset_rx0.txt and                   |
|        |           | loss, so a frame dropped through the   | or clock loss of its port within 2 | top_ci_reset_rx1.txt. Both glitch copies   |
|        |           | port-down path up to 60 us before the  | us or lie inside an RX reset of    | and a copy whose reorder points take port  |
|        |           | loss counted where the lower bound     | it, and a port-down drop must come | 0 as down with port_up high fail this      |
|        |           | expects it. Design copies with a one-  | while port_up is low or within 2   | bench and pass the release bench           |
|        |           | cycle or a 4 us port_up glitch on port | us after it rose.                  | (Verification, section 6.6).               |
|        |           | 0, 6 us before the loss of             |                                    |                                            |
|        |           | ci_link_loss (the second with 5 such   |                                    |                                            |
|        |           | drops), passed.                        |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-64  | medium    | clk_sys reset in mid-traffic: pb_ready | sys_closing, a clk_core flop set   | tests/cases/top_ci_reset_sys.txt with      |
|        |           | fell only through the two-flop         | when the request is taken, holds   | port_reset_monitor (pb_ready, tx_ready,    |
|        |           | synchronizer of the SDRAM ready flags, | pb_ready, pb_wr_ready and          | pb_wr, pb_rd_req and FIFO pushes against   |
|        |           | so pb_ready, tx_ready 0 and pb_wr 0    | pb_rd_req_ready (and so tx_ready)  | the raw rst_sys_n), which failed the       |
|        |           | and 1 stayed ready for 2 clk_core      | low, and rst_sys_n asserts at the  | release design. tests/unit/pbuf (no        |
|        |           | edges after rst_sys_n fell, and one    | 7th clk_sys edge after it          | transfer and no pb_ready from the rise of  |
|        |           | pb_wr word was taken into a FIFO whose | (SYS_DELAY 4). It falls once the   | sys_closing).                              |
|        |           | far side was in reset. The tx_ready    | release has crossed back           |                                            |
|        |           | monitor compared with the equally late | (Specification, section 2.2).      |                                            |
|        |           | pb_ready and passed.                   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-65  | medium    | Core reset in mid-traffic: the RX FIFO | A requested core reset waits 4     | top_ci_reset_core.txt and                  |
|        |           | write ports stayed ready for 4 rxc     | clk_core cycles with core_closing  | top_ci_reset_straddle.txt with             |
|        |           | edges after rst_core_n fell (one flop  | up. It crosses into each rxc and   | port_reset_monitor (RX FIFO write ports at |
|        |           | of the read-side reset, then the       | closes the write port 3 clk_core   | rxc against the raw rst_core_n, and the    |
|        |           | FIFO's own synchronizer), and the RX   | edges, 60 ns, before rst_core_n    | warning length), which failed the release  |
|        |           | MACs wrote words that the flush then   | asserts (Specification, section    | design.                                    |
|        |           | discarded.                             | 2.2).                              |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-66  | low       | USB reset: the trace stream (tr_ready) | usb_closing, set when the request  | top_ci_reset_usb.txt with                  |
|        |           | stayed ready for 2 clk_core edges      | is taken and cleared once the      | port_reset_monitor, which failed the       |
|        |           | after rst_usb_n fell. The bridge's own | release has crossed back, closes   | release design. A reset from a stopped     |
|        |           | warning quiesced only the pins.        | the stream in sfc_top. A reset     | usb_clk is not run.                        |
|        |           |                                        | from a stopped usb_clk has no      |                                            |
|        |           |                                        | warning.                           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-67  | medium    | The first-cycle checks after a reset   | Probes aimed at the first cycle of | top_ci_reset_rx0.txt, top_ci_reset_rx1.txt |
|        |           | did not reach the ports: the RX case   | each port and checked at the port: | (gmii_rx_dv at rxc edge 3, a good frame),  |
|        |           | read a statistics snapshot that is not | a preamble from the first rxc edge | top_ci_reset_usb.txt (byte queued at       |
|        |           | in reset, the clk_sys case read        | after an RX release, a USB byte    | usb_clk edge 5), top_ci_reset_rb.txt       |
|        |           | PB_STATUS, and the core case's first   | waiting at the USB release, a      | (sfc_global in bus cycle 2), tests/unit/   |
|        |           | read was held across the release,      | SCRATCH read waiting at the        | pbuf (a write word and a read request      |
|        |           | which rb_target ignores by design.     | register-bus release, a write word | taken in the first cycle of pb_ready).     |
|        |           | Nothing sent a preamble, a USB byte or | and a read request in the first    | Each probe failed once against a wrong     |
|        |           | a pb_wr or pb_rd_req at the first      | cycle of pb_ready (unit bench).    | expected edge (Verification, section 2.8). |
|        |           | cycle after a release.                 | Exact edges in Specification,      |                                            |
|        |           |                                        | section 2.3.                       |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-68  | low       | Register-bus reset: no access can      | None in this change. The bridge's  | top_ci_reset_rb.txt (exactly bus cycle 2). |
|        |           | reach a target in the first bus cycle  | bus side and the fabric register   | The first bus cycle is reached only by the |
|        |           | after the release through the USB      | set the earliest cycle, and a      | unit benches of rb_target and pbuf.        |
|        |           | bridge, because the bus master leaves  | pending command is served normally |                                            |
|        |           | the reset with the bus. The earliest   | there. Presenting it in cycle 0    |                                            |
|        |           | is bus cycle 2 at the target.          | would need the bridge to leave     |                                            |
|        |           |                                        | reset ahead of the bus.            |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-69  | low       | At the top level the first cycle of    | None in this change, the one-cycle | pb_first_cycle_monitor in                  |
|        |           | pb_ready carries at most a word that   | lag costs nothing after 100 us of  | top_ci_reset_sys.txt (a held word taken    |
|        |           | the ingress held across the reset. The | SDRAM initialization. The unit     | there); tests/unit/pbuf aims a first word  |
|        |           | egress issues its first read request a | bench of the packet buffer aims    | and a read request at it.                  |
|        |           | cycle later, so a read in that cycle   | both transfers at that cycle.      |                                            |
|        |           | is never made by the whole design.     |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-70  | medium    | A design 0.68 percent short of line    | The frames in flight for each      | make -C tests/top full (19 cases, growth   |
|        |           | rate at 128 bytes (a TX MAC copy with  | egress, averaged over a tenth of   | at most 0.5 frames). The 13-byte-gap copy  |
|        |           | a 13-byte gap) carried 99.3 percent of | the window after its middle and at | fails full_rate_128 with 4.3 frames and a  |
|        |           | the offered wire time over the 1.9 ms  | its end, may grow by at most 3     | rule at 67 cycles fails full_rate_64 with  |
|        |           | window and passed the 99 percent       | frames (0.27 percent deficit at 64 | 3.2 (runs/line_rate.rst, section 5.3).     |
|        |           | share. At 64 bytes a 1 percent deficit | bytes in 2 ms). The first half is  |                                            |
|        |           | is 28 frames a port in that window,    | left out because at exactly line   |                                            |
|        |           | and a deficit at the pools takes       | rate the count steps up to cover   |                                            |
|        |           | several milliseconds to reach XOFF.    | the largest delay seen. A 64-byte  |                                            |
|        |           |                                        | case of 20 ms was added.           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-71  | medium    | With service 46 and jitter mask 0x0E   | Full-length cases at the same      | tests/cases/top_full_jitter_wide, _sparse  |
|        |           | the packets of one flow reach a pool   | 57-cycle mean with masks 0x3E and  | and _drop.txt: 1.4 to 10.6 percent of      |
|        |           | at least 33 cycles apart, and          | 0x66, one of them with drop        | arrivals stored, up to 5 descriptors held  |
|        |           | full_rate_64 stored 0.08 to 0.32       | verdicts on a fifth of the         | at one point, line rate carried.           |
|        |           | percent of arrivals at a reorder       | traffic. A monitor reports every   |                                            |
|        |           | point, so the store, pseudo-arrival    | store, and each run prints the     |                                            |
|        |           | and burst path kept for the burst      | stored share.                      |                                            |
|        |           | margin of Specification, section 9.2   |                                    |                                            |
|        |           | never ran at line rate.                |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-72  | medium    | Specification, section 9.2 kept 57     | The 57-cycle bound applies to each | top_full_reuse_alternate, _single, _mixed  |
|        |           | cycles for each pass of a reused pool, | pool summed over the passes that   | (64 bytes), _alternate_148 and             |
|        |           | which loads it to 170 or 339 percent   | name it, 57 / k cycles a pass for  | _single_316: line rate carried, no XOFF. A |
|        |           | at 64 bytes, so the reuse limit        | k passes. Reuse lists run at full  | pool at 69.1 slot cycles per packet pauses |
|        |           | described a stand-in setting and not   | length inside that bound, and at   | its partner (runs/line_rate.rst, section   |
|        |           | the sequencer. It also gave            | 148 and 316 bytes with 57 cycles a | 5.3).                                      |
|        |           | ci_pool_reuse as 44/0x0F at 165        | pass. Figures of section 9.2       |                                            |
|        |           | percent, while the case runs 46/0x0E   | corrected.                         |                                            |
|        |           | (170 percent).                         |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-73  | medium    | The bench read back rule entry 0 of    | Every programmed rule entry and    | make -C tests/top full: pool means 56.40   |
|        |           | each pool, while the line-rate rule is | entry 0 are read back once after   | to 58.04 cycles at the 57-cycle setting.   |
|        |           | entry 0x10. A design copy whose pools  | the last write, and after each     | The copy fails on the read-back of entry   |
|        |           | answer RULE_DATA writes without        | rule event. A monitor measures the | 0x10 and on 20.01 cycles (Verification,    |
|        |           | writing them ran full_rate_64 on       | mean slot occupancy of every pool, | section 6.6).                              |
|        |           | 20-cycle slots and passed.             | which must be at least 56 cycles   |                                            |
|        |           |                                        | at the 57-cycle setting.           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-74  | low       | DR-22 gives ci_pool_reuse as 623       | A run of ci_pool_reuse on the      | tests/cases/top_ci_pool_reuse.txt (make -C |
|        |           | frames delivered, while Verification,  | release RTL and bench delivered    | tests/top ci).                             |
|        |           | section 6.1 gives 666.                 | 666 of 666 frames with 1 and 3     |                                            |
|        |           |                                        | XOFF frames, so 666 is right and   |                                            |
|        |           |                                        | DR-22 needs the correction.        |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-75  | high      | The SDRAM read delay was a fixed       | Each DQ line passes a DELAYF that  | make -C tests/unit/pbuf test: the sweep    |
|        |           | DELAYG of 99 taps, centered only for a | loads the budget's 99 taps, and    | finds the expected window to one tap and   |
|        |           | step of 22 to 28 ps. At the 46 ps step | the controller sweeps it from 0 to | sets its middle at both corners and both   |
|        |           | that the USB budget infers, SDRAM A    | 127 taps after every init, before  | steps (62-127/94, 34-127/80, 0-127/63,     |
|        |           | kept -1.76 ns of setup, and the only   | ready, with a written pattern read | 0-73/36), and the fixed 99 taps at the     |
|        |           | remedy named needed a pinout change.   | back at each tap, and sets the     | late corner and 46 ps fails on read data.  |
|        |           | In the unit bench at the late corner   | middle of the widest passing run   | iopack_check.py requires a DELAYF with     |
|        |           | and 46 ps, 99 taps capture every read  | (Specification, section 5.4).      | LOADN, MOVE and DIRECTION driven; make     |
|        |           | a cycle late.                          | Result and enable in pbuf          | pack places the cells.                     |
|        |           |                                        | registers 0x030 to 0x040.          |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-76  | medium    | A sweep pattern of complement pairs    | Neighbouring words differ in 16    | The unit bench's window check (taps        |
|        |           | (w1 = ~w0) passed 12 taps below the    | bits and no word is the complement | passing outside the widest run fail it),   |
|        |           | window at 25 ps in the unit bench,     | of the next. A capture inside      | which failed on both faults before the     |
|        |           | because the device model drives the    | setup or hold returns a random     | fix.                                       |
|        |           | inverted next word between beats. A    | bit.                               |                                            |
|        |           | pin model that complemented a violated |                                    |                                            |
|        |           | capture also passed taps whose setup   |                                    |                                            |
|        |           | was missed, since the register then    |                                    |                                            |
|        |           | returned the old, correct beat.        |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-77  | medium    | The sweep runs only in the             | None in this change. A sweep in    | Not covered. Specification, sections 5.4   |
|        |           | initialization. A window that drifts   | service would need the device held | and 10.4, state it, and READ_DELAY bit 9   |
|        |           | after it, or a device with no window   | off traffic. A reset of clk_sys    | shows a device without a window.           |
|        |           | (an SDRAM output hold below 1.85 ns on | sweeps again, and a part without a |                                            |
|        |           | device A), is put in service with      | window still needs the fed-back    |                                            |
|        |           | wrong data and only a status bit.      | capture clock and a pinout change. |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-78  | low       | The top-level bench models no tap      | None. The sweep's decisions are    | make -C tests/unit/pbuf test; the          |
|        |           | delay: its SDRAM model keeps the       | checked in the unit bench, and the | top-level monitor checks the ready edge    |
|        |           | 99-tap window of the budget and the    | top-level bench checks that the    | (18,141) in every CI case.                 |
|        |           | DELAYF model has none, so every tap    | sweep keeps traffic off and ends   |                                            |
|        |           | passes there and the delay is set to   | at a fixed edge.                   |                                            |
|        |           | 63 taps.                               |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-79  | medium    | A fault in the pin plan's source       | tools/lpf_check.py judges the LPF  | make pins, make settings, make mutants (M4 |
|        |           | (tools/pinplan.py), regenerated into   | and pin table by the port list,    | and M5 caught), tests/unit/checktools      |
|        |           | the LPF, passed CI, because M3 is      | one VCCIO per bank and the clock   | (altered LPF, pin table and flow scripts   |
|        |           | caught only by the byte comparison of  | table. tools/flow_check.py         | fail).                                     |
|        |           | the LPF with its generator. No flow    | compares the synthesis, pack and   |                                            |
|        |           | setting of flow/synth.sh or            | place-and-route options with       |                                            |
|        |           | flow/pnr.sh was among the operators,   | expected values. New operators for |                                            |
|        |           | so --speed 6 in flow/pnr.sh passed CI  | the plan source and flow scripts,  |                                            |
|        |           | too.                                   | rows M4 and M5 (seed 6).           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-80  | medium    | A unit removed or shrunk by synthesis  | pack_check.py compares DP16KD per  | make pack; tests/unit/checktools (a unit   |
|        |           | passed CI: tools/pack_check.py failed  | unit exactly and the TRELLIS_COMB  | without its block RAM, one DP16KD less, 5  |
|        |           | only above the device's counts, so a   | and TRELLIS_FF totals within 3     | percent fewer LUTs fail).                  |
|        |           | reorder point that lost its 13 DP16KD  | percent with flow/floors.tsv,      |                                            |
|        |           | still packed.                          | written by tools/floors.py from    |                                            |
|        |           |                                        | run 6 (make floors).               |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-81  | medium    | tools/report.py accepted 'no paths' on | Only clk_tx90, which clocks the    | tests/unit/checktools (eth1_rxc without    |
|        |           | any clock, so eth1_rxc with its logic  | forwarded TXC alone, may be        | paths fails, clk_tx90 passes).             |
|        |           | gone would pass make full.             | reported without paths. Any other  |                                            |
|        |           |                                        | such clock fails the seed.         |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-82  | low       | The 48-bit station address crossed     | A write of MAC_ADDR_LO commits the | tests/unit/mac (MAC_ADDR_HI alone changes  |
|        |           | into clk_sys through per-bit two-flop  | whole address, a request and       | no PAUSE, the last of two commits arrives, |
|        |           | synchronizers and nothing held it      | answer handshake holds it still,   | a TX reset keeps the address; fails on the |
|        |           | still, so a write during a PAUSE frame | and the TX MAC takes it only while | release mac_port).                         |
|        |           | could send a torn source address, and  | idle (Interface Specification,     |                                            |
|        |           | a PAUSE between the writes of          | sections 4.2 and 5).               |                                            |
|        |           | MAC_ADDR_HI and MAC_ADDR_LO carried    |                                    |                                            |
|        |           | half of each address.                  |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-83  | low       | Specification 2.2 put the clk_sys      | Text corrected. The release is an  | make full, run 6: clk_sys met on every     |
|        |           | reset copy of the MAC ports at the     | ordinary clk_sys path that nextpnr | seed (runs/full_size).                     |
|        |           | left edge of the die, but nothing      | times, and no placement constraint |                                            |
|        |           | places it. Run 6 seed 4 has it at      | is added.                          |                                            |
|        |           | X95/Y43 and the MAC flops around       |                                    |                                            |
|        |           | columns 76 to 79.                      |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-84  | low       | sfc_xbar.sv, sfc_pool.sv and           | One function, round_robin_pick in  | tests/unit/xbar/tb_xbar.sv compares the    |
|        |           | sfc_flowtable.sv carried three forms   | sfc_pkg, serves the crossbar's     | function with a walk from the requester    |
|        |           | of one round-robin pick (a rotating    | pool and reorder-point inputs and  | after last for every request vector and    |
|        |           | walk, a mask above the last grant with | the flow table's four requesters,  | last index of widths 1 to 8 (a copy with > |
|        |           | a fallback, and a found flag), so a    | and the arrival-queue count is     | made >= fails). Unit trace signatures and  |
|        |           | fix to one did not reach the others,   | left unconnected. The pools still  | the 27 top_ci model traces are equal to    |
|        |           | and the crossbar tied each arrival     | carry their own two forms until    | those of the release RTL, and the two      |
|        |           | queue's count to a signal that nothing | they take the function.            | views' traces are equal.                   |
|        |           | read.                                  |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-85  | medium    | Run 6, seeds 1 to 3: the worst         | The flow table counts the places   | make -C tests/unit/flowtable timing (seeds |
|        |           | clk_core path ran from the pipeline    | reserved in each queue and         | 1 to 3 at 67 MHz: 87.58 to 96.04 MHz       |
|        |           | valid flags and queue counts through   | registers the room rule applied to | before, 130.72 to 136.17 after). An        |
|        |           | the record-room rule and the round     | the next counts, so the grant      | SFC_ASSERT check in the unit and top-level |
|        |           | robin into the stage-0 request, 13 to  | starts from flops and its cycle    | benches compares the flag with the rule on |
|        |           | 14 levels and 81 to 83 percent         | behaviour is unchanged.            | the current counts (a copy loosened to <=  |
|        |           | routing, leaving clk_core 56.30 to     |                                    | 4 fails, and planted fault M2 is caught by |
|        |           | 61.79 MHz against 50.                  |                                    | it). Whole design, seeds 2 and 3: clk_core |
|        |           |                                        |                                    | 63.24 and 63.19 MHz, the grant outside the |
|        |           |                                        |                                    | 3,000 worst endpoints                      |
|        |           |                                        |                                    | (runs/full_size/flowtable_ooc.rst). No     |
|        |           |                                        |                                    | four-seed make full has been run.          |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-86  | medium    | Whole design of commit 629eccc, seeds  | A free register in the egress,     | make -C tests/unit/egress timing, egress   |
|        |           | 2 and 3: the worst clk_core path ran   | whose room flag is its own valid   | and merge together (seeds 1 to 3 at 67     |
|        |           | from an egress engine's state through  | flop, takes the retiring handle,   | MHz: 83.89 to 91.80 MHz before, 122.82 to  |
|        |           | its free request, the merge's rotation | and the merge's grant only clears  | 138.43 after; TIMING_FREQ=140 fails).      |
|        |           | and modulo index and back into the     | it. A free reaches the merge one   | Egress bench in both views, a copy that    |
|        |           | egress as pb_free_ready, which steered | cycle later (Specification,        | loads the register while valid fails.      |
|        |           | the engine state and the enables of    | sections 4.7 and 4.8). The merge   | top_ci 84 passed with the views' traces    |
|        |           | three 32-bit counters. 15.8 ns in 17   | calls round_robin_pick of sfc_pkg. | equal. Whole design of f4a6c8a, seeds 2    |
|        |           | to 18 levels, 75 percent routing,      | The other free sources already     | and 3: no merge path in the 3,000 worst    |
|        |           | clk_core 63.2 MHz against the 66.7 MHz | take the grant as a short enable   | endpoints, but clk_core 62.58 and 53.09    |
|        |           | of a third. The merge also kept its    | and are unchanged.                 | MHz, the packet-buffer write grant now     |
|        |           | own form of the round-robin pick.      |                                    | worst and open                             |
|        |           |                                        |                                    | (runs/full_size/egress_free_ooc.rst).      |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-87  | medium    | Whole design of commit f4a6c8a, seeds  | A two-entry flop_fifo at each      | make -C tests/unit/pbuf grant-timing,      |
|        |           | 2 and 3: the worst clk_core path ran   | write and read-request port of     | manager with the client boundary registers |
|        |           | from the frame state of pbuf_manager   | pbuf_manager. The readies are its  | (seeds 1 to 3 at 67 MHz: 80.04 to 82.42    |
|        |           | (epoch, g_write[p].words) through the  | room flag and the port's open      | MHz before, 84.14 to 88.92 after). Its     |
|        |           | ingress word valid, the word count,    | conditions, all flops. No read of  | grant-cone step fails on 3ba8a9f with      |
|        |           | the write-FIFO room and write_go back  | a device is granted while its      | client inputs in both ready cones. pbuf    |
|        |           | into the ingress as pb_wr_ready, which | write queue holds a last word.     | bench 37 passed, a copy without the drop   |
|        |           | enabled the held-word and stamp        | Words held when a device drops out | fails its new assertion. Ingress and       |
|        |           | registers. 15.98 and 18.84 ns in 23    | are counted at the epoch step and  | egress benches, top_ci 117 passed with the |
|        |           | and 19 levels, 74 to 79 percent        | dropped while the port is closed   | views compared, top_full_rate_64 at line   |
|        |           | routing, clk_core 53.09 MHz on seed 3. | (Specification, sections 5.1 and   | rate. Whole design of 22ab6ec: clk_core    |
|        |           | The same grant reached the egress as   | 5.2).                              | 69.27 and 65.71 MHz on seeds 2 and 3, no   |
|        |           | pb_rd_req_ready through read_go (13.36 |                                    | grant path in the 20 worst endpoints. The  |
|        |           | and 16.53 ns).                         |                                    | read-data path from tx_ready into          |
|        |           |                                        |                                    | committed is now worst on seed 3 and open  |
|        |           |                                        |                                    | (runs/full_size/pbuf_grant_ooc.rst).       |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-88  | medium    | Runs 8, 9 and 10 each missed clk_sys   | The state machine takes            | make full of the release runs of release   |
|        |           | on one seed (by 1.305, 0.077 and 0.699 | held_local, a copy whose only load | 2.0 (runs/release_2.0.rst),                |
|        |           | ns) on endpoints of a TX MAC launched  | it is, and the status copy resets  | tests/unit/mac.                            |
|        |           | by its PAUSE-hold flag held, through 4 | on power-on alone so that          |                                            |
|        |           | levels and 7 to 8 ns of routing. The   | synthesis cannot merge the two     |                                            |
|        |           | flag fed both the transmit state       | (commit 1bba262). A first fix      |                                            |
|        |           | machine and the register-bus status    | (ea4538a) moved only the status to |                                            |
|        |           | synchronizer, so the placer left it    | a flop of its own, which left held |                                            |
|        |           | between them.                          | with both loads. The hold now      |                                            |
|        |           |                                        | reaches the state machine two      |                                            |
|        |           |                                        | cycles after the count, well       |                                            |
|        |           |                                        | inside the 512 bit times a PAUSE   |                                            |
|        |           |                                        | allows.                            |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

------------------------------------------
6 Reorder timeout and second trace trigger
------------------------------------------

The reorder timeout (Specification, section 4.5.3) changes the pools and the reorder
protocol. Before its RTL, it was reviewed independently of its design, from the
requirements and the changed specification alone, and the message model was extended with
it (Reorder Point, section 4.6.10). The review worked through an answer and a timeout in
one cycle, a late answer after its tag was issued again, a timeout on pass 0 with later
packets stored and on the last pass, a timeout during each domain reset and a link loss, a
drop verdict racing the timeout, the tag and buffer free lists, the rate cost of held
slots, the exception log and the second trigger, and these held. It recomputed the
figures of sections 4.5.3 and 9.8 and confirmed that a three-bit generation would wrap
within the life of a late answer (about 62 reissues in 4,353 cycles). The findings and
their fixes, all made in the specification before the RTL, are listed below. The model
found no fault in the specification, and its four broken-rule variants became the
directed cases of Verification, section 4.3.1.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-89  | medium    | Section 9.8 bounds only slot           | Specification, section 9.8 gives   | Specification, section 9.8 (arithmetic).   |
|        |           | occupancy, but a hung packet also      | the tag cost of a hang: about L /  | No run with a single flow and a limit near |
|        |           | holds every later packet of its flow   | d more tags for a flow with one    | 7,300 cycles is made.                      |
|        |           | at the reorder point of its pass until | packet every d cycles, so a single |                                            |
|        |           | the forced skip arrives, and each of   | flow at minimum frames keeps line  |                                            |
|        |           | them keeps its tag. The eight flows of | rate through a hang only with L    |                                            |
|        |           | the line-rate runs at 64 bytes carry   | below 7,300 cycles. The power-on   |                                            |
|        |           | one packet of a flow every 134.4       | limit of 4,353 cycles holds about  |                                            |
|        |           | cycles. With TIMEOUT_LIMIT 0xFFFF, one | 260 tags there (DR-91).            |                                            |
|        |           | hang at pass 0 holds about 65,540 /    |                                    |                                            |
|        |           | 134.4 = 488 packets of the flow at     |                                    |                                            |
|        |           | reorder point 0 on top of the 45 tags  |                                    |                                            |
|        |           | of normal traffic (section 9.5). XOFF  |                                    |                                            |
|        |           | rises at 480 tags, the tags run out at |                                    |                                            |
|        |           | 512 and every flow stops issuing until |                                    |                                            |
|        |           | the forced skip, although one hang in  |                                    |                                            |
|        |           | 10^5 packets meets the occupancy rule  |                                    |                                            |
|        |           | at S 55.5 (56.2 cycles). With one flow |                                    |                                            |
|        |           | index at 16.8 cycles a packet the      |                                    |                                            |
|        |           | ports pause at every hang once L       |                                    |                                            |
|        |           | exceeds (480 - 45) x 16.8 = 7,300      |                                    |                                            |
|        |           | cycles.                                |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-90  | medium    | A read of EXC_LOG_DATA1 removes the    | Reads of the log have no side      | tests/unit/pool/tb_pool.sv (reads without  |
|        |           | record, and the read cannot be         | effect. Each record carries a      | side effect, pops with another number and  |
|        |           | repeated safely. A USB reset cuts the  | record number modulo 4 in          | into an empty log remove nothing, a pop    |
|        |           | response of a DATA1 read that removed  | EXC_LOG_DATA0[30:29] and           | repeated after a register-bus reset        |
|        |           | record A, and the host repeats the     | EXC_LOG_DATA1[13:12], and a write  | removes nothing more).                     |
|        |           | command as Interface Specification,    | of that number to EXC_LOG_POP      |                                            |
|        |           | section 2.3 directs. The repeat        | removes the oldest record only     |                                            |
|        |           | removes record B and returns its       | when it matches, so a repeated pop |                                            |
|        |           | second word, so software pairs word 0  | removes nothing.                   |                                            |
|        |           | of A with word 1 of B, and word 1 of A |                                    |                                            |
|        |           | and word 0 of B are lost. A register-  |                                    |                                            |
|        |           | bus reset after the pool has answered  |                                    |                                            |
|        |           | gives the time-out value 0xDEAD_0006   |                                    |                                            |
|        |           | for a read that did remove A. Software |                                    |                                            |
|        |           | cannot tell from DATA0, because two    |                                    |                                            |
|        |           | records can share it (one tag,         |                                    |                                            |
|        |           | sequence number, pass and slot in two  |                                    |                                            |
|        |           | flows). Neither loss is counted.       |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-91  | medium    | The requirement asks for a skip for    | TIMEOUT_LIMIT powers up at 4,353,  | tests/unit/pool/tb_pool.sv (power-on value |
|        |           | any slot whose engine never answers,   | the latest cycle in which an       | read back, a hang skipped at the power-on  |
|        |           | but TIMEOUT_LIMIT powers up at 0,      | answer of the stand-in can be      | limit, limit 0 keeps a hang past 4,353     |
|        |           | which disables the timeout. A rule     | ready, so every answer wins and    | cycles).                                   |
|        |           | with hang set and no limit written     | every hang is skipped. A write of  |                                            |
|        |           | takes four slots of the pool for good  | 0 still disables the timeout.      |                                            |
|        |           | after four packets. The input queue    |                                    |                                            |
|        |           | then fills, the crossbar head bound    |                                    |                                            |
|        |           | for that pool blocks every descriptor  |                                    |                                            |
|        |           | behind it, and all traffic stops until |                                    |                                            |
|        |           | a core reset.                          |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-92  | low       | Three outcomes where requests meet are | Interface Specification, section 5 | tests/unit/pool/tb_pool.sv (pop from a     |
|        |           | not given. With 16 records held, a     | gives the three outcomes: the pop  | full log in the cycle of a timeout and a   |
|        |           | timeout in the cycle of a DATA1 read   | acts first, so a timeout in the    | take in the cycle of a limit write, each   |
|        |           | that removes one either finds the log  | cycle of a pop from a full log is  | swept to the exact cycle),                 |
|        |           | full (no record, EXC_LOG_LOST counts)  | logged; a take in the cycle of a   | tests/unit/trace/tb_trace.sv (arm and      |
|        |           | or is kept because both act            | limit write samples the old limit; | clear in the cycle of a first-step word).  |
|        |           | (Specification, section 4.5.3 reads    | arm and clear win over a first     |                                            |
|        |           | both ways, and the row of Interface    | step in their cycle.               |                                            |
|        |           | Specification, section 5 covers only   |                                    |                                            |
|        |           | the empty log). A TIMEOUT_LIMIT write  |                                    |                                            |
|        |           | in the cycle of a take may give that   |                                    |                                            |
|        |           | slot the old or the new limit. An arm  |                                    |                                            |
|        |           | or clear in the cycle in which a       |                                    |                                            |
|        |           | trigger-1 match sets the first step of |                                    |                                            |
|        |           | the sequence mode may leave the step   |                                    |                                            |
|        |           | set.                                   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-93  | low       | An empty log reads 0 in both data      | EXC_LOG_DATA0[31] is set while the | tests/unit/pool/tb_pool.sv (valid bit of   |
|        |           | registers, and so does a valid record: | log holds a record, so the log is  | every record, empty log reads 0).          |
|        |           | sequence 0, tag 0, pass 0 and slot 0   | emptied by data reads and pops     |                                            |
|        |           | in DATA0, flow 0 and timestamp 0 in    | alone.                             |                                            |
|        |           | DATA1. Software must read              |                                    |                                            |
|        |           | EXC_LOG_STATUS before each batch, and  |                                    |                                            |
|        |           | the 744,000 reads a second of section  |                                    |                                            |
|        |           | 9.8 leave those reads out.             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-94  | low       | The limit rules are stated loosely.    | Specification, section 4.5.3       | tests/unit/pool/tb_pool.sv (limits 1, 2    |
|        |           | Section 4.5.3 says that a limit below  | states the rule once: no answer    | and 3 in exact cycles).                    |
|        |           | the longest hold time turns slow       | times out when L >= Hmax + 3,      |                                            |
|        |           | answers into timeouts, but a slot      | limits 1 and 2 time out every      |                                            |
|        |           | times out when H >= L - 2, so the      | descriptor, and a hung slot is     |                                            |
|        |           | default rule (H 16) times out every    | held max(L + 2, 4) cycles (section |                                            |
|        |           | answer at L 17 and 18 too. Section 9.8 | 9.8).                              |                                            |
|        |           | holds a hung slot L + 2 cycles, but    |                                    |                                            |
|        |           | for L = 1 its forced skip cannot be    |                                    |                                            |
|        |           | written before cycle t + 3, which is   |                                    |                                            |
|        |           | four cycles. L = 1 and 2 time out      |                                    |                                            |
|        |           | every descriptor whatever the rule,    |                                    |                                            |
|        |           | which the register table does not say. |                                    |                                            |
|        |           | The advice to set L above Hmax + 3 is  |                                    |                                            |
|        |           | one more than needed, since L = Hmax + |                                    |                                            |
|        |           | 3 never times out an answer.           |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-95  | low       | The dispatch record and the rejected   | Text corrected to 81 bits. The     | None needed, text only.                    |
|        |           | per-tag context are given as 80 bits.  | per-tag context still needs three  |                                            |
|        |           | The fields of the forced skip are tag  | 512 x 36 tiles, so the choice      |                                            |
|        |           | 9, flow 12, sequence 16, handle 12,    | stands.                            |                                            |
|        |           | length 11, both ports 2, unordered 1,  |                                    |                                            |
|        |           | pass_index 2 and timestamp 16, which   |                                    |                                            |
|        |           | is 81 bits.                            |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-96  | low       | The table of registers added beyond    | Interface Specification, section 4 | tests/cases/top_ci_registers.txt reads     |
|        |           | the fixed set (Interface               | lists the added pool and trace     | every added pool and trace offset at its   |
|        |           | Specification, section 4) still lists  | registers and bits. The log is a   | reset value. Section 9.7 gives the pool    |
|        |           | only POOL_STATUS for the pools and     | flop file of 16 records (LUT RAM   | figures of the full-size run.              |
|        |           | TRIGGER_INDEX for the trace capture.   | in the ECP5 build), and its cost   |                                            |
|        |           | TIMEOUT_LIMIT to EXC_LOG_DATA1 (0x024  | is in the pool figures of section  |                                            |
|        |           | to 0x03C), RULE_DATA[22],              | 9.7.                               |                                            |
|        |           | POOL_STATUS[17:14], TRIG2_VALUE0 to    |                                    |                                            |
|        |           | TRIG_MODE (0x044 to 0x05C) and         |                                    |                                            |
|        |           | TRACE_STATUS[4:2] are missing. Section |                                    |                                            |
|        |           | 9.7 does not say where the four logs   |                                    |                                            |
|        |           | (16 x 57 bits each) and the 16 timers  |                                    |                                            |
|        |           | of 16 bits are built, so the image to  |                                    |                                            |
|        |           | be closed again has no resource        |                                    |                                            |
|        |           | estimate for them.                     |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-97  | low       | The claim of section 9.8 that the      | Section 9.8 says that the example  | make -C tests/top full,                    |
|        |           | ports keep line rate with L 80 and one | rests on the arithmetic and names  | top_full_rate_64_hang: exactly the 718     |
|        |           | packet in 32 hanging rests on the mean | the full-length run with hung      | hung frames lost, mean slot occupancy      |
|        |           | occupancy alone. The 57-cycle bound    | engines as its check.              | 56.77 to 57.17 cycles, rate criterion met, |
|        |           | comes from the queue model of section  |                                    | no XOFF (Verification, section 6.9).       |
|        |           | 9.2, which has no hung slots, and a    |                                    |                                            |
|        |           | hang makes the occupancy two-valued    |                                    |                                            |
|        |           | (56 and 82 cycles) and releases a      |                                    |                                            |
|        |           | burst of its flow at the next reorder  |                                    |                                            |
|        |           | point. No run backs the claim.         |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

-------------------------
7 Findings on release 2.0
-------------------------

The findings below came from reading release 2.0 (commit f41283a) and the commits after it
up to 07be597, without a flow run. Each case was first shown on the design or the bench as
it stood, with a test, a check or a planted fault, and then fixed at its cause or listed
with its reason. A changed check was seen to fail once on a bad input, as Verification,
section 6 records. The RTL changes are closed by the full runs of the third release.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-98  | medium    | Core reset in mid-traffic. The four    | core_closing crosses into clk_sys  | top_ci_reset_core and                      |
|        |           | packet-buffer read-data FIFOs (clk_sys | through a two-flop synchronizer    | top_ci_timeout_reset_core with the port    |
|        |           | to clk_core) kept wr_ready high for 2  | and gates the push and the ready   | reset monitor sampling the read-data write |
|        |           | clk_sys edges after rst_core_n fell,   | of the four read-data FIFOs within | ports at clk_sys against the raw           |
|        |           | because their write side saw the       | 3 clk_sys edges, at least 36 ns    | rst_core_n, which failed both cases before |
|        |           | reader's reset only through the FIFO's | before rst_core_n asserts. The     | the fix. tests/unit/pbuf: a long read cut  |
|        |           | own synchronizer, and core_closing     | words of a read cut there are      | by the warning, then traffic, SDRAM timing |
|        |           | reached only the MAC ports. In         | dropped at the port, and the       | and the free lists checked, plant          |
|        |           | ci_reset_core a word of device 1 for   | controller abandons the read when  | no_core_warning caught.                    |
|        |           | egress port 0 was pushed into a FIFO   | its command FIFO flushes           |                                            |
|        |           | whose reader was in reset. The port    | (Specification, sections 2.2 and   |                                            |
|        |           | reset monitor did not sample these     | 2.3).                              |                                            |
|        |           | ports and passed.                      |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-99  | high      | The received PAUSE quanta cross from   | The PAUSE is answered only while   | top_ci_reset_sys_pause (a PAUSE from an    |
|        |           | rxc into clk_sys through a handshake   | the MAC's own copy of rst_sys_n is | idle partner aimed 256 ns into the reset   |
|        |           | whose clk_sys side is reset only at    | high, in the cycle in which the TX | by the reset event's pause_after option,   |
|        |           | power-on, and the reset table of       | MAC takes the hold, so a PAUSE     | failing unless the request waited in the   |
|        |           | Specification, section 2.2 left this   | that meets a clk_sys reset waits   | reset) and the port reset monitor, ports   |
|        |           | port out. A PAUSE that reached clk_sys | and is obeyed from the release.    | 14 and 15 at clk_sys against the raw       |
|        |           | during a clk_sys reset was answered    | The port is listed in the reset    | rst_sys_n; both failed the design before   |
|        |           | into a TX MAC in reset and lost: in    | table (Specification, sections 2.2 | the fix.                                   |
|        |           | top_ci_reset_sys_pause the hold was    | and 2.3).                          |                                            |
|        |           | taken 264 ns into the reset, and port  |                                    |                                            |
|        |           | 0 then sent 30 data frames inside the  |                                    |                                            |
|        |           | partner's PAUSE.                       |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-100 | medium    | top_ci_reset_sys.                      | The sums are predicted as one      | top_ci_reset_sys and                       |
|        |           | CounterSet::add_alternatives turned    | range each: SENT of each egress    | top_ci_timeout_reset_sys (Verification,    |
|        |           | the choice of each excused frame       | port plus the packet-buffer        | sections 2.3 and 6.10). The plant of an    |
|        |           | (sent, or a read error) into           | READ_ERRORS of its device, the     | egress that never counts READ_ERRORS fails |
|        |           | independent ranges per counter, so a   | egress READ_ERRORS equal to the    | both, and passed the bench before the      |
|        |           | frame counted nowhere still fitted. An | sum of the two devices', and the   | change.                                    |
|        |           | egress that frees a read-errored       | packet-buffer READ_ERRORS of each  |                                            |
|        |           | packet without counting it passed the  | device equal to the TX_ERROR_DROPS |                                            |
|        |           | case with 16 such frames.              | of its MAC.                        |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-101 | medium    | After a core or clk_sys reset the PHY  | At most one cut frame per port and | top_ci_reset_core, top_ci_reset_straddle,  |
|        |           | model excused every bad frame for 30   | reset, and only a frame that had   | top_ci_reset_sys and the core and clk_sys  |
|        |           | us (tolerate_until), and rx_tolerated  | started on the wire when the reset | timeout-reset cases (Verification, section |
|        |           | was never checked, while the           | asserted, counted and printed. The | 1.2). The plant of a TX MAC that keeps the |
|        |           | specification allows only the frame on | rule first needed 40 ns of grace   | CRC of an aborted frame fails              |
|        |           | the wire on each port to end badly. A  | for the frames of DR-102, and is   | top_ci_reset_core.                         |
|        |           | MAC that corrupts the next frame after | strict since that fix.             |                                            |
|        |           | a cut passed.                          |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-102 | medium    | top_ci_reset_core. The TX MAC starts a | The core reset warning crosses     | top_ci_reset_core under the strict         |
|        |           | whole stored frame 12 to 32 ns after   | into clk_sys through a two-flop    | cut-frame rule (it failed the design       |
|        |           | the core reset asserts, before the TX  | synchronizer to each TX MAC, which | before the fix with a frame started 26 ns  |
|        |           | FIFO flush has crossed into clk_sys,   | then starts no data frame and      | after the reset asserted), and the MAC     |
|        |           | and the flush then cuts it with TX_ER. | drops words reaching it in IDLE. A | unit bench's held-frame case in a core     |
|        |           | The frame was sent after the ports     | frame already started goes on and  | reset.                                     |
|        |           | were meant to be closed.               | ends with TX_ER if the flush takes |                                            |
|        |           |                                        | its words (Specification, section  |                                            |
|        |           |                                        | 2.2). The cut-frame rule of DR-101 |                                            |
|        |           |                                        | no longer allows 40 ns after the   |                                            |
|        |           |                                        | reset.                             |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-103 | low       | Three checks could not fail. The       | Case keywords pb_first_cycle min=, | top_ci_reset_sys,                          |
|        |           | packet-buffer first-cycle monitor of   | stored_share min= and              | top_ci_timeout_reset_sys, the four timeout |
|        |           | top_ci_reset_sys only printed when     | reset_timeouts min= make each case | reset cases and the three jitter           |
|        |           | nothing was presented in the first     | require its figure: a transfer in  | full-length cases (Verification, sections  |
|        |           | cycle of pb_ready, so the coverage of  | the first cycle of pb_ready,       | 2.5, 2.8, 4.1 and 6.10), each seen failing |
|        |           | DR-69 could disappear. The stored      | stored shares of 1.5 (wide), 5     | on a plant (traffic stopped before the     |
|        |           | share of the jitter cases (DR-71) was  | (sparse) and 1 (drop) percent, and | reset, the hung and late flows removed,    |
|        |           | printed with no minimum. The timeouts  | at least one forced skip inside    | jitter mask 0x0E).                         |
|        |           | counted around each reset in the       | the reset window of the rb, usb,   |                                            |
|        |           | timeout reset cases were printed and   | rx1 and clk_sys timeout cases.     |                                            |
|        |           | never checked. DR-69 also says that no |                                    |                                            |
|        |           | read is made in that cycle, but        |                                    |                                            |
|        |           | top_ci_timeout_reset_sys makes one,    |                                    |                                            |
|        |           | answered with pb_rd_error.             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-104 | medium    | The hold check took clock arrival from | The check adds a skew allowance to | tools/hold_check.py in make full;          |
|        |           | nextpnr's SDF, which gives every load  | the required time of each register | tests/unit/flowtools (the allowance fails  |
|        |           | of a global clock the same arrival, so | pair: 0.15 ns for two loads in one | a block once it exceeds the slack, a       |
|        |           | no skew entered it, while the status   | quadrant of the clock tree, 0.40   | quadrant boundary through the block gives  |
|        |           | row said hold was met. Its worst slack | ns for two quadrants, with the     | its paths the larger figure, a database    |
|        |           | was 0.317 ns on every seed, below the  | quadrants taken from the Trellis   | without quadrants stops the check, the     |
|        |           | 0.40 ns skew between banks of          | database (Specification, section   | slack with 0.40 ns on every input equals   |
|        |           | Specification, section 10.1.           | 10.1). Both figures are assumed,   | the slack without skew less 0.40 ns, seen  |
|        |           |                                        | because the Trellis timing         | failing with 0.15 ns).                     |
|        |           |                                        | database holds no clock-tree       |                                            |
|        |           |                                        | delay, so the check also reports   |                                            |
|        |           |                                        | the worst slack and the inputs     |                                            |
|        |           |                                        | below zero with 0.40 ns on every   |                                            |
|        |           |                                        | input. On the release runs of      |                                            |
|        |           |                                        | release 2.0, 4 inputs fell below   |                                            |
|        |           |                                        | the allowance on seeds 1, 2 and 4  |                                            |
|        |           |                                        | (worst -0.022 ns), each a LUT-RAM  |                                            |
|        |           |                                        | write input next to its address    |                                            |
|        |           |                                        | flop across a quadrant boundary.   |                                            |
|        |           |                                        | On those of release 3.0 none did   |                                            |
|        |           |                                        | (worst 0.006 ns), and the figure   |                                            |
|        |           |                                        | with 0.40 ns everywhere was not    |                                            |
|        |           |                                        | yet reported.                      |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-105 | medium    | A unit instance that lost its logic or | tools/pack_check.py compares the   | make pack in CI: each of the three copies  |
|        |           | its LUT-RAM passed CI.                 | LUT4, CCU2C, LUT RAM, flip-flops   | fails it, naming the instance; planted     |
|        |           | tools/pack_check.py floored block RAM  | and block RAM of each of the 21    | fault M6 (DR-138). The floors are          |
|        |           | per unit but LUT and flip-flops only   | instances with flow/floors.tsv     | regenerated at every change of the RTL and |
|        |           | as whole-design totals within 3        | exactly (tolerance 0,              | at the release commit.                     |
|        |           | percent (about 1,300 LUTs), and        | Specification, section 9.7). The 5 |                                            |
|        |           | LUT-RAM not at all. Copies with the    | percent first written here was     |                                            |
|        |           | ingress parser of port 1 reduced to    | replaced by exact floors once each |                                            |
|        |           | wires (-1.0 percent TRELLIS_COMB), one | instance was synthesized alone,    |                                            |
|        |           | crossbar arrival queue bypassed (-32   | and those separate counts were     |                                            |
|        |           | TRELLIS_DPR16X4) and the exception log | replaced by counts in the placed   |                                            |
|        |           | of pool 2 never written (-15) passed   | netlist with the instances kept    |                                            |
|        |           | make pack.                             | (DR-138).                          |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-106 | high      | The RX data and RX_CTL lines of both   | Each RX line passes a DELAYF       | tests/unit/mac: sweeps of every tap at the |
|        |           | ports passed a fixed 39-tap DELAYG,    | loaded from RX_DELAY (MAC offset   | late and early corners and both readings   |
|        |           | and Specification, section 10.2 gave   | 0x044, reset 27, stepped from      | match the table of section 10.2 and        |
|        |           | its margins (setup 1.56 - D, hold D -  | rb_clk one tap every 6 bus         | receive at 27 taps, and 80 taps at the     |
|        |           | 0.40 ns) at 25 ps a tap only. At the   | cycles). 27 taps leave 0.275 ns of | late corner and 46 ps loses its frames.    |
|        |           | 46 ps a tap that section 10.5 infers,  | hold at 25 ps and 0.318 ns of      | tools/iologic_check.py requires a 27-tap   |
|        |           | D is 1.79 ns and setup is -0.23 ns on  | setup at 46 ps, the largest worst  | DELAYF with LOADN, MOVE and DIRECTION      |
|        |           | both ports.                            | margin over both readings. Section | driven by logic, and fails constant        |
|        |           |                                        | 10.2 gives the margins at both     | controls and 39 taps.                      |
|        |           |                                        | readings and the window of the     |                                            |
|        |           |                                        | simulation models per step reading |                                            |
|        |           |                                        | and board corner.                  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-107 | medium    | At commit a4e0534 clk_core fell to     | The six counters fed by the return | tests/unit/pool: a counter-read check      |
|        |           | 59.85 to 68.15 MHz, short of 66.7 MHz  | write step one cycle later, from   | against a count made at the return write,  |
|        |           | on three seeds, although no clk_core   | registered flags and the stage     | a traffic case with reads in the cycle     |
|        |           | logic changed. On five of the eight    | word, and a counter read adds the  | after a return write (fails 25 times       |
|        |           | seeds of release 2.0 and a4e0534 the   | count still in flight, so every    | without the read carry), and make -C       |
|        |           | worst clk_core path runs in a pool     | read returns what it returned      | tests/unit/pool timing, a logic-depth      |
|        |           | from mem_count through the room check, | before. The return stage loads     | check from the return FIFO count;          |
|        |           | the round-robin return pick and        | every cycle without an enable. The | runs/full_size (pool out of context, and   |
|        |           | return_word into the enable of a       | merged MAC registers are left as   | the full runs of the third release).       |
|        |           | 32-bit return counter (seed 4 of       | they are (Interface Specification, |                                            |
|        |           | a4e0534: 16.71 ns, 15 levels, 81       | pool registers).                   |                                            |
|        |           | percent routing), and it is within     |                                    |                                            |
|        |           | 0.72 ns of the worst path on the       |                                    |                                            |
|        |           | others. The flip-flop count fell by    |                                    |                                            |
|        |           | 128 because a4e0534 made the RX word   |                                    |                                            |
|        |           | and RX FIFO data registers of each MAC |                                    |                                            |
|        |           | load the same value every cycle, and   |                                    |                                            |
|        |           | synthesis merged them (64 a port),     |                                    |                                            |
|        |           | which moved the whole placement around |                                    |                                            |
|        |           | a path that was always marginal.       |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-108 | medium    | The README quoted clean-checkout       | The unsupported figures are        | runs/full_size, section 11.                |
|        |           | figures of commit a4e0534 (.ci/run in  | removed from the README. Release   |                                            |
|        |           | 12.0 minutes, mutants, full-length,    | 2.0 and a4e0534 were remade from   |                                            |
|        |           | coverage, four-state) that no record   | clean checkouts with make full     |                                            |
|        |           | in runs/ held, and run 11 was not a    | (runs 12 and 13), whose record     |                                            |
|        |           | clean run and gave no hold, crossing   | gives the report verdict,          |                                            |
|        |           | or report verdict.                     | crossings and hold of every seed.  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-109 | low       | Specification, section 9.8 counted two | Section 9.8 recomputed with three  | none, text only. The pop write is in       |
|        |           | data reads for each exception record,  | accesses a record and the room     | tests/unit/pool.                           |
|        |           | but each record also needs a write of  | left for other traffic (about      |                                            |
|        |           | EXC_LOG_POP. At one hung packet in 32  | 384,000 accesses a second).        |                                            |
|        |           | the four logs take 1,116,000 accesses  |                                    |                                            |
|        |           | a second, about three quarters of the  |                                    |                                            |
|        |           | register bus, not half.                |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-110 | low       | The Interface Specification's row for  | Both sentences corrected: the word | tests/unit/trace/tb_trace.sv, the mode 4   |
|        |           | a trace word that matches both         | sets the first step while it is    | cases with a word matching both triggers,  |
|        |           | triggers said that sequence mode takes | clear, and fires once it is set.   | both views.                                |
|        |           | it as its first step only, and         |                                    |                                            |
|        |           | Specification, section 8 said the      |                                    |                                            |
|        |           | same, while the RTL (fire on the       |                                    |                                            |
|        |           | second match once the first step is    |                                    |                                            |
|        |           | set), the register page and tb_trace   |                                    |                                            |
|        |           | fire on it once the first step is set. |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

---------
8 Lab kit
---------

The lab kit of the third release (Lab Kit) adds a host package, a simulated
board, device time, a register-map source, capture replay, trace comparison and a
receive-delay sweep around the sequencer. Its plan was reviewed before the kit was
specified, and findings DR-111 to DR-115 below are the cases raised
against it. The kit's specification was then reviewed independently of its writing,
from the requirements and the changed documents alone, before any of its code, and gave
findings DR-116 to DR-134. The fixes of both were made in the documents
before the code. The review worked every cut point of a write and a read into every
writable register, the repeat rules, the latched cycle counter across a wrap and a core
reset, the pcap conventions, the comparison of two simulations with different hold times,
the receive sweep at both step readings, and the step times, and found the cut-command
table, the repeat rules for TRACE_CTRL and READ_DATA, the cycle counter and the arithmetic
of Specification, section 9.8 sound.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-111 | medium    | Register reset values cannot all be    | Lab Kit, section 4 now takes the   | register map test of Lab Kit, section 11,  |
|        |           | compared over USB, because             | classes and flags from the         | failing on a changed reset value in the    |
|        |           | synchronizer bits, free counts, link   | register-map source as the one     | source                                     |
|        |           | status, the read delay and REFRESHES   | list, with the unobvious choices   |                                            |
|        |           | have moved by the time the host reads  | stated (bringup fields,            |                                            |
|        |           | them, many registers are actions, and  | USB_BAD_OPCODE live, CYCLE_LO with |                                            |
|        |           | a read of READ_DATA2 steps the trace   | a read effect, RX_DELAY and        |                                            |
|        |           | index.                                 | POOL_CTRL not safe). The test of   |                                            |
|        |           |                                        | section 4.3 starts its own board,  |                                            |
|        |           |                                        | waits for core_ready, pb_ready and |                                            |
|        |           |                                        | port_up of both ports, and writes  |                                            |
|        |           |                                        | only safe fields. READ_INDEX       |                                            |
|        |           |                                        | (0x028) is read before READ_DATA2  |                                            |
|        |           |                                        | (0x034), and an index beyond the   |                                            |
|        |           |                                        | count of an empty window reads 0,  |                                            |
|        |           |                                        | so READ_DATA stays of class reset. |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-112 | medium    | The simulated board runs about 5,000   | The board runs free (Verification, | device time test of Lab Kit, section 11    |
|        |           | times slower than the board, so        | section 7), and every wait, dwell, |                                            |
|        |           | durations and rates taken from wall    | deadline and rate is counted in    |                                            |
|        |           | time are wrong, and a board that       | clk_core cycles of CYCLE_LO and    |                                            |
|        |           | advances only while bytes are pending  | CYCLE_HI (Lab Kit, section 3).     |                                            |
|        |           | advances nothing during a host sleep.  | Section 1.1 and 3.2 now give the   |                                            |
|        |           |                                        | measured factor of about 5,000     |                                            |
|        |           |                                        | (10,000 cycles a wall second) and  |                                            |
|        |           |                                        | a backstop K of 50,000, and only   |                                            |
|        |           |                                        | the response time-out is wall      |                                            |
|        |           |                                        | time.                              |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-113 | high      | The receive sweep is vacuous unless    | Lab Kit, section 9.2 passes a tap  | receive sweep test of Lab Kit, section 11, |
|        |           | the eye is modeled, and at 46 ps taps  | only with exactly N good frames    | failing on a pass rule of no bad frames    |
|        |           | 96 to 120 shift the capture by a       | and no error count, so a tap where |                                            |
|        |           | nibble, so no frame starts and a rule  | no frame starts fails. The eye     |                                            |
|        |           | of no bad frames finds a false window. | model, refusal limit and link loss |                                            |
|        |           |                                        | inside a tap are settled under     |                                            |
|        |           |                                        | DR-117 to DR-119.                  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-114 | medium    | Replay cannot reproduce a lab run,     | A comparison capture starts at a   | comparison test of Lab Kit, section 11     |
|        |           | because sequence numbers continue from | core reset, keys are flow and      |                                            |
|        |           | the last core reset, the pools' LFSR   | sequence number, tags, timestamps, |                                            |
|        |           | hold times change with one cycle of    | stores, dispatches and returns are |                                            |
|        |           | arrival difference, and host captures  | not compared, and a frame without  |                                            |
|        |           | lack FCS and padding.                  | FCS is padded to 60 bytes (Lab     |                                            |
|        |           |                                        | Kit, sections 6 and 7). The arm    |                                            |
|        |           |                                        | after the reset (DR-116), the FCS  |                                            |
|        |           |                                        | bits (DR-124), frames before the   |                                            |
|        |           |                                        | reset (DR-125), jittered timeouts  |                                            |
|        |           |                                        | (DR-126) and lost events (DR-127)  |                                            |
|        |           |                                        | are now fixed as those rows give.  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-115 | high      | No session resynchronization, because  | Six zero bytes end every cut       | session after a cut test of Lab Kit,       |
|        |           | a cut command absorbs the next         | command and the token, which holds | section 11                                 |
|        |           | session's bytes and streaming trace    | no 0x01 or 0x02, marks the first   |                                            |
|        |           | bytes parse as headers.                | byte of the session (Lab Kit,      |                                            |
|        |           |                                        | sections 2.1 and 2.2). Words lost  |                                            |
|        |           |                                        | from the offload stream are        |                                            |
|        |           |                                        | recovered as DR-132 gives. A       |                                            |
|        |           |                                        | command tail read after a USB      |                                            |
|        |           |                                        | reset that the host did not ask    |                                            |
|        |           |                                        | for is still executed, and section |                                            |
|        |           |                                        | 2.3 states it, because the framing |                                            |
|        |           |                                        | cannot prevent it.                 |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-116 | medium    | After RESET_REQ the host needs at      | Lab Kit, section 7.1 now arms      | capture from a reset test of Lab Kit,      |
|        |           | least three USB round trips (0.4 to 3  | after core_ready with both ports   | section 11, with the arm delayed by 1 ms   |
|        |           | ms) before its arm, while the          | idle, triggers on any word of unit | of device time                             |
|        |           | flow-table sweep stores 0x70 about 82  | 4 with PRE_DEPTH 0, and starts the |                                            |
|        |           | us after the reset, so on the board    | traffic with the source command    |                                            |
|        |           | trigger 1 never matches and the        | only then. The host refuses to go  |                                            |
|        |           | capture never fires. The simulated     | on when RX_FRAMES or a receive     |                                            |
|        |           | board hides it.                        | error counter of either MAC moved  |                                            |
|        |           |                                        | between the reset and the arm. The |                                            |
|        |           |                                        | decoded example of section 7.2     |                                            |
|        |           |                                        | starts at an ingress word.         |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-117 | medium    | The board's eye model (data valid the  | The simulation models now carry    | receive sweep test of Lab Kit, section 11; |
|        |           | whole half period, IDDRX1F setup and   | the eye: the DELAYF model delays   | tests/unit/mac sweeps of every tap at the  |
|        |           | hold, no clock insertion) passes taps  | each line by the taps times the    | late and early corners and both steps.     |
|        |           | 0 to 67 at 25 ps, far from the         | step of --rx-tap-step, the IDDRX1F |                                            |
|        |           | budget's 16 to 62, so the sweep test   | model takes a random bit at an     |                                            |
|        |           | cannot match a table taken from the    | edge where the data changed inside |                                            |
|        |           | budget. The corner names and the value | its setup and hold time, and the   |                                            |
|        |           | captured on a violation were not       | PHY model places the data change   |                                            |
|        |           | given.                                 | by the corner of --rx-corner       |                                            |
|        |           |                                        | (late, nominal, early).            |                                            |
|        |           |                                        | Specification, section 10.2 gives  |                                            |
|        |           |                                        | the taps at which frames are       |                                            |
|        |           |                                        | received and the nibble-shifted    |                                            |
|        |           |                                        | taps for each step and corner, and |                                            |
|        |           |                                        | Lab Kit, section 9.2 tests the     |                                            |
|        |           |                                        | sweep against them. The simulated  |                                            |
|        |           |                                        | windows are wider than the budget  |                                            |
|        |           |                                        | window, which section 10.2 states. |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-118 | medium    | On the board neither the step (25 or   | Lab Kit, section 9.2 takes the     | receive sweep test of Lab Kit, section 11, |
|        |           | 46 ps) nor the corner can be read, so  | refusal limit as the window width  | with runs one tap below and at the limit   |
|        |           | a refusal width for the port's step    | of the table divided by the step,  |                                            |
|        |           | and corner cannot be applied, and a    | rounded down, less one tap. With   |                                            |
|        |           | window of 1.16 ns gives 46 or 47 taps  | --step and --corner (the simulated |                                            |
|        |           | at 25 ps by where its edges fall.      | board) it is that entry, on the    |                                            |
|        |           |                                        | board the smallest over both steps |                                            |
|        |           |                                        | and every corner, and the run      |                                            |
|        |           |                                        | width is reported in ps for both   |                                            |
|        |           |                                        | steps.                             |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-119 | medium    | A link loss between the two readings   | Lab Kit, section 9.2 measures      | receive sweep test of Lab Kit, section 11  |
|        |           | of a tap leaves LINK_STATUS[3] set and | every failing tap that has passing |                                            |
|        |           | RX_CLOCK_LOSSES unchanged and counts   | taps on both sides again, up to    |                                            |
|        |           | in RX_ABORTS, so the tap fails rather  | twice, and treats a tap with more  |                                            |
|        |           | than being void and the window splits. | than N frames as void. The test    |                                            |
|        |           | A stray frame from the partner fails a | drops the link once rx_stats shows |                                            |
|        |           | good tap by the exactly-N rule.        | half the frames of the center tap  |                                            |
|        |           |                                        | sent.                              |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-120 | medium    | EXC_LOG_POP was an action waited for,  | Lab Kit, section 8 keeps at most   | time-out and repeat test of Lab Kit,       |
|        |           | yet the drain pipelined three accesses | three records of a pool in flight, | section 11, with responses cut after the   |
|        |           | a record. With four records pipelined  | whose pop numbers modulo 4 then    | first record of a drain of four            |
|        |           | and responses lost, the repeated reads | differ. After a restart the number |                                            |
|        |           | see an empty log or a new record,      | of the oldest record shows which   |                                            |
|        |           | three records are gone unread and      | pops ran, and a record popped      |                                            |
|        |           | EXC_LOG_LOST does not count them.      | without its data responses is      |                                            |
|        |           |                                        | counted as lost (sections 2.2 and  |                                            |
|        |           |                                        | 2.4). Section 8 gives 12 records a |                                            |
|        |           |                                        | round trip, and Specification,     |                                            |
|        |           |                                        | section 9.8 now states that the    |                                            |
|        |           |                                        | drain cannot keep up with 93,000   |                                            |
|        |           |                                        | timeouts a pool, so the logs fill  |                                            |
|        |           |                                        | and EXC_LOG_LOST counts the rest.  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-121 | medium    | The simulated board is about 5,000     | Lab Kit, section 8 now uses 0.61   | configuration test of Lab Kit, section 11, |
|        |           | times slower, not 3,000, so the        | us an access, counts the waits of  | timing 4,096 flow entries against section  |
|        |           | simulated column was 1.6 times short   | each step and multiplies by 5,000  | 8                                          |
|        |           | and the backstop K of 10,000 too       | with 2.5 us a wait, and K is       |                                            |
|        |           | small. FT_COMMAND as a waited action   | 50,000 (section 3.2). FT_COMMAND   |                                            |
|        |           | costs 8,192 round trips for a flow     | reads and merges are pipelined,    |                                            |
|        |           | table, and Specification, section 9.6  | and the read-back finds a merge    |                                            |
|        |           | gave 16,384 accesses and 0.68 us a     | ignored while busy (section 2.4).  |                                            |
|        |           | read against 12,289 and 0.61 us.       | Specification, section 9.6 gives   |                                            |
|        |           |                                        | 0.61 us a read, 0.55 us a write    |                                            |
|        |           |                                        | and 12,289 accesses (7.5 ms) for   |                                            |
|        |           |                                        | the trace readout.                 |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-122 | high      | A TIMEOUT_LIMIT write cut after 3      | Lab Kit, section 5.2 refuses       | session after a cut test of Lab Kit,       |
|        |           | bytes is completed as 0 while a hang   | hang=1 in a pool whose limit is 0  | section 11 (TIMEOUT_LIMIT at n 3 to 5 with |
|        |           | rule exists. The slot that takes the   | and counts no rule late against 0. | a hang rule and traffic), and the          |
|        |           | next packet samples limit 0 and arms   | Section 5.4 writes the rule tables | configuration test refusing hang=1 with a  |
|        |           | no timer (timeout_on is limit != 0 in  | with hang cleared, then the        | limit of 0                                 |
|        |           | sfc_pool), so four such packets stop   | limits, then the hang entries, so  |                                            |
|        |           | the pool and the ports stay in XOFF    | a limit is written, or completed   |                                            |
|        |           | until a core reset. A file with hang=1 | as 0, only while no entry hangs    |                                            |
|        |           | and value=0 also loaded.               | (section 2.2 names it). No RTL     |                                            |
|        |           |                                        | change is made.                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-123 | medium    | A sweep closed while writing a tap     | Lab Kit, section 5.4 now writes    | session after a cut test of Lab Kit,       |
|        |           | leaves RX_DELAY at 0 after the next    | and reads back RX_DELAY of both    | section 11, with a later configure         |
|        |           | session start, and a stopped sweep     | ports in every configuration, from | --verify of a file without rx_delay        |
|        |           | leaves its last tap, yet configure     | the file, else the last sweep's    | failing                                    |
|        |           | --verify and trace arm pass because    | result kept in sweep_P.conf, else  |                                            |
|        |           | RX_DELAY was written only where the    | 27, and a configured value must    |                                            |
|        |           | file gave it.                          | lie in the taps that every window  |                                            |
|        |           |                                        | passes. Section 9.2 restores       |                                            |
|        |           |                                        | RX_DELAY on every exit other than  |                                            |
|        |           |                                        | success.                           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-124 | medium    | Capture tools write link type          | Lab Kit, section 6.1 now reads and | replay test of Lab Kit, section 11         |
|        |           | 0x0000_0001 whatever the frames carry, | writes only the libpcap form (bit  |                                            |
|        |           | so a lab capture with FCS gained a     | 26, length in [31:28], 0x2400_0001 |                                            |
|        |           | second FCS and a runt was padded and   | as the board writes). A file with  |                                            |
|        |           | accepted. The kit wrote its own FCS    | bit 26 clear needs --pcap-fcs      |                                            |
|        |           | form (0x5000_0001) that the board does | yes|no, checked against the CRC-32 |                                            |
|        |           | not read, and named the egress files   | of the frames, and trace replay    |                                            |
|        |           | differently from the board.            | rewrites it with the stated bits.  |                                            |
|        |           |                                        | Section 1.2 names egress0.pcap and |                                            |
|        |           |                                        | egress1.pcap.                      |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-125 | medium    | A lab capture that starts before the   | With DR-116 the host starts the    | comparison test of Lab Kit, section 11,    |
|        |           | reset with traffic running holds       | traffic after the arm and refuses  | with a capture holding frames before the   |
|        |           | frames numbered before the reset, so   | when the MAC receive counters      | reset                                      |
|        |           | the replay numbers them from 0 and     | moved (Lab Kit, section 7.1), so   |                                            |
|        |           | every key of the flow mismatches, and  | the capture holds no earlier       |                                            |
|        |           | a capture starting at a trigger shares | frame. Section 7.3 exits with      |                                            |
|        |           | no key with the simulation but reads   | status 2 when no key is issued in  |                                            |
|        |           | as a mismatch.                         | both traces.                       |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-126 | medium    | A rule with service + 3 <= L < service | Lab Kit, section 5.2 lists such    | comparison test of Lab Kit, section 11,    |
|        |           | + jitter + 3 times out only for some   | rules as jittered, and section 7.3 | with two simulations whose rx commands are |
|        |           | LFSR states, so two flows reaching a   | leaves the timeout, late answer,   | one frame time apart                       |
|        |           | pool in the other order swap which of  | later outcomes and egress of keys  |                                            |
|        |           | them times out, and the per-key        | on them out, lists their timeouts  |                                            |
|        |           | timeout, outcome and egress mismatch   | per pool, and marks the result     |                                            |
|        |           | on a correct design.                   | approximate.                       |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-127 | medium    | At line rate with 64-byte frames the   | Lab Kit, section 7.3 lists an item | comparison test of Lab Kit, section 11,    |
|        |           | units emit about 51 million events a   | absent from a trace with losses as | exiting 3 with words removed and 1 with an |
|        |           | second against 50 million stored, and  | possibly lost rather than a        | outcome also changed                       |
|        |           | a lost release reads as none against   | mismatch, while two different      |                                            |
|        |           | release, a mismatch that cannot be     | values remain one. The header      |                                            |
|        |           | told from a design fault. A partner    | carries RX_OVERFLOW_DROPS at the   |                                            |
|        |           | that ignores PAUSE loses frames that   | arm and the read (section 7.2),    |                                            |
|        |           | the simulated PHY keeps.               | and a change marks the result      |                                            |
|        |           |                                        | approximate.                       |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-128 | low       | The register-map source differed from  | Lab Kit, section 4 now describes   | make regmap, and the register map test of  |
|        |           | Lab Kit, section 4 in its keys         | the source's keys and takes the    | Lab Kit, section 11                        |
|        |           | (expect, reset_step) and in many       | source as the one list of classes, |                                            |
|        |           | classes (LINK_STATUS, RX_CLOCK_LOSSES, | stating only the unobvious         |                                            |
|        |           | RX_DELAY, READ_DELAY), and the test    | choices, and RX_DELAY stays not    |                                            |
|        |           | read a free-running board on which an  | safe. In the source USB_BAD_OPCODE |                                            |
|        |           | earlier session had left MDIO_DATA at  | became live, because every session |                                            |
|        |           | 0x1140.                                | start moves it, and the generated  |                                            |
|        |           |                                        | module was regenerated. The test   |                                            |
|        |           |                                        | of section 4.3 starts its own      |                                            |
|        |           |                                        | board.                             |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-129 | low       | CYCLE_LO had no read effect in Lab     | CYCLE_LO has a read effect, as the | time-out and repeat test of Lab Kit,       |
|        |           | Kit, section 4.2, so after a time-out  | source gives (Lab Kit, section     | section 11, with the responses cut between |
|        |           | a CYCLE_HI repeated alone returns the  | 4.2), and section 2.4 repeats      | CYCLE_LO and CYCLE_HI                      |
|        |           | high half latched by a later CYCLE_LO, | CYCLE_LO and CYCLE_HI as one pair. |                                            |
|        |           | 2^32 cycles off when the low half      |                                    |                                            |
|        |           | wrapped.                               |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-130 | low       | A register-bus reset clears MDIO_DATA, | Lab Kit, section 2.2 now writes    | session after a cut test of Lab Kit,       |
|        |           | and a completed MDIO read leaves       | MDIO_DATA (the bmcr value, or the  | section 11, with MDIO_CTRL after a         |
|        |           | 0xFFFF there, so a later cut MDIO_CTRL | value to write) immediately before | register-bus reset and after a cut read    |
|        |           | write puts 0x0000 or 0xFFFF into       | every MDIO_CTRL write, reads       |                                            |
|        |           | register 0 of PHY address 0, turning   | included, so any cut MDIO_CTRL     |                                            |
|        |           | auto-negotiation off or powering the   | finds the guard value. A hand      |                                            |
|        |           | PHY down.                              | write is guarded only by its own   |                                            |
|        |           |                                        | value, which the tool states.      |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-131 | medium    | A session start can change FT_INDEX,   | Lab Kit, section 2.4 repeats       | time-out and repeat test of Lab Kit,       |
|        |           | RULE_INDEX or MDIO_DATA, so a repeated | FT_COMMAND with FT_INDEX and       | section 11, with an FT_COMMAND cut at n =  |
|        |           | FT_COMMAND after a cut merged the      | FT_CONFIG, RULE_DATA with          | 2 before the restart                       |
|        |           | intended FT_CONFIG into entry 0, and a | RULE_INDEX and MDIO_CTRL with      |                                            |
|        |           | repeated RULE_DATA wrote entry 0 of    | MDIO_DATA, and states the rule for |                                            |
|        |           | pool 0.                                | every command that uses an index   |                                            |
|        |           |                                        | or data register.                  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-132 | low       | Trace frames carry no index, and a     | Lab Kit, section 7.1 sets offload  | time-out and repeat test of Lab Kit,       |
|        |           | restart can discard whole frames, so   | again, which continues the stream  | section 11, with two restarts during one   |
|        |           | the lost run is known only once the    | (only an arm or a clear restarts   | offload                                    |
|        |           | stream has ended and two restarts      | it), waits for done and 2 ms       |                                            |
|        |           | leave the split unknown. Whether       | without a frame, reads words k to  |                                            |
|        |           | setting offload again continues or     | count - m - 1 through READ_INDEX   |                                            |
|        |           | restarts the stream was not given.     | and READ_DATA, and drops the       |                                            |
|        |           |                                        | stream words between restarts. The |                                            |
|        |           |                                        | trace register page itself does    |                                            |
|        |           |                                        | not yet state the continue rule.   |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-133 | low       | Bring-up step 9 expected SENT,         | Lab Kit, section 9.1 adds          | bring-up test of Lab Kit, section 11, with |
|        |           | TIMEOUTS and DROPS only, but an        | EXCEPTIONS to step 9 and measures  | an exception rule                          |
|        |           | exception or reserved verdict counts   | step 3 over at least 76,800 cycles |                                            |
|        |           | only in EXCEPTIONS, and step 3 gave    | (200 refreshes at one in 384       |                                            |
|        |           | the REFRESHES ratio within 1 percent   | cycles, about 7.7 s on the         |                                            |
|        |           | with no interval.                      | simulated board).                  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-134 | low       | The loader gave no range for pool,     | Lab Kit, section 5.2 lists every   | configuration test of Lab Kit, section 11, |
|        |           | dport (a nibble, so dport=80 would act | range in a table, and section 5.4  | with each out-of-range value refused and a |
|        |           | on nibble 0), egress, port or a        | compares only the RW fields by     | verify while armed                         |
|        |           | pass-list entry, and the read-back     | access type as section 4.3 does.   |                                            |
|        |           | compared whole words, so TRACE_CTRL    |                                    |                                            |
|        |           | while armed and RX_DELAY while busy    |                                    |                                            |
|        |           | differ from the value written.         |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

-------------------------
9 Findings on release 3.0
-------------------------

A reading of release 3.0 (commit 461d1c5, documents to 8c4a715) gave the findings below.
Each was fixed, found wrong or listed with its reason, and each fix has a test or run that
is seen to fail where it is a check. The release runs of release 4.0 on commit 4d39dfa
cover them all (run record "Release 4.0 release runs").

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-135 | high      | The trace comparison took a window as  | A window is full only when DONE    | test_trace in host-test (28 tests): the    |
|        |           | full from the DONE bit of the capture  | comes with the count of its set-up | lost skip, a key absent from a short and   |
|        |           | status, which every finished capture   | (TRIGGER_INDEX + 1 + POST_DEPTH,   | from a full window, a key without egress   |
|        |           | has. A key on one side only was filed  | cut to 4,095). Each flow is        | behind finished keys (exit 1); the         |
|        |           | as beyond the window and a key with no | compared up to the smaller of its  | comparison of release 3.0 fails 9 of the   |
|        |           | egress event as unfinished, never a    | highest sequence numbers in the    | 28, and the planted missing skip still     |
|        |           | mismatch. A skip lost after reorder    | two traces, and a key missing      | exits 1. A skip lost in a full window with |
|        |           | point 1 that wedges the eight later    | below that bound, or a key without | no later key of its flow at the egress     |
|        |           | packets of its flow gave unfinished 9, | egress while a later key of its    | still shows only as unfinished             |
|        |           | result match, exit 0, and a key absent | flow has one, is a mismatch in a   | (Verification, section 8.4).               |
|        |           | from a lab trace of 433 words gave     | window of any length. Absences     |                                            |
|        |           | beyond the window 1, result match,     | beyond a trace's lost and missing  |                                            |
|        |           | exit 0.                                | words are a mismatch (Lab Kit,     |                                            |
|        |           |                                        | section 7.3).                      |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-136 | medium    | Specification, section 10.2 held the   | One rule in section 10.1 for       | MAC unit bench in both views with its four |
|        |           | centered-receive figure at 0.98 ns for | figures given per setting, used by | eye runs (13,213 checks); make host-sweep  |
|        |           | both tap-step readings, while section  | sections 10.2 and 10.5. The margin | on 7806a29: 8 of 8 frames at the reset     |
|        |           | 10.5 takes the data sheet's zero-hold  | at 39 taps is 1.20 - 0.10 - 0.52 = | value on every port, corner and reading,   |
|        |           | figure at the tap count of its         | 0.58 ns each way at either step,   | all 12 sweeps equal to the window table,   |
|        |           | setting. Read the same way, the        | the windows are taps 16 to 62 at   | the check seen failing with RX_DELAY 80;   |
|        |           | centered figure holds at 39 taps, so   | 25 ps and 27 to 51 at 46 ps, and   | ci_registers expects 0x27.                 |
|        |           | at 46 ps the window is 1.21 to 2.37 ns | RX_DELAY resets to 39. The eye     |                                            |
|        |           | (taps 27 to 51) and the reset value of | model's clock path is 39 taps at   |                                            |
|        |           | 27 taps left about 0.03 ns of hold.    | the run's step plus 55 ps. This    |                                            |
|        |           | The simulated eye fixed the clock lag  | supersedes the reset value of      |                                            |
|        |           | so that its center was 0.975 ns at     | DR-106.                            |                                            |
|        |           | every step, so no run could see this.  |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-137 | medium    | The host's receive sweep refused a     | A run of n taps passes when (n +   | test_board_sweep.StandInSweep in host-test |
|        |           | window narrower than 39 taps, the      | 1) x step >= 1,160 ps, the step    | (budget window at 46 ps passes, 24 taps    |
|        |           | narrowest simulated row less one. A    | being the one given with           | refused, step from the edges, release      |
|        |           | board whose window is the budget       | --tap-step, else the one found     | limit cases), each seen failing on the old |
|        |           | window at 46 ps (1.16 ns, 25 taps)     | from the sweep's edges (4,000 ps   | rule; make host-sweep on 7806a29 with 0    |
|        |           | failed bring-up step 7, and at 25 ps a | over the distance from the run's   | misses (on 87eb72d it missed once, which   |
|        |           | 39-tap window of 0.98 ns passed though | first tap to the nibble-shifted    | exposed the two faults of finding the step |
|        |           | it is narrower than the budget.        | range, measured again across quiet | that 7806a29 fixes;                        |
|        |           |                                        | gap taps and never overestimated), | runs/sweep_matrix.rst).                    |
|        |           |                                        | else 25 ps (Lab Kit, section 9.2;  |                                            |
|        |           |                                        | Specification, section 10.2). This |                                            |
|        |           |                                        | supersedes the refusal limit of    |                                            |
|        |           |                                        | DR-118.                            |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-138 | medium    | The pack step floored each unit        | flow/synth.sh keeps every unit     | make pack in CI; planted fault M6 (the     |
|        |           | instance from a synthesis of that      | instance as a module of its own    | tie-off) in make mutants, which fails the  |
|        |           | instance alone, and the flattened      | through synthesis, with opt -hier  | pack step on the parser (LUT4 5 against    |
|        |           | design only on totals (3 percent) and  | across the kept boundaries, and    | 344); runs/unit_floors.rst, sections 7 to  |
|        |           | against the sum of the units (10       | flattens with the scope of each    | 10.                                        |
|        |           | percent). A copy that tied off the     | instance before the netlist is     |                                            |
|        |           | rx_valid of ingress parser 1 under     | written. tools/pack_check.py       |                                            |
|        |           | SYNTHESIS let the whole-design         | counts LUT4, CCU2C, LUT RAM,       |                                            |
|        |           | synthesis prune the parser (about 327  | flip-flops and block RAM of each   |                                            |
|        |           | LUT4 and 494 flip-flops, 0.8 and 1.7   | instance in the netlist that is    |                                            |
|        |           | percent) while its separate count      | placed and requires each exactly   |                                            |
|        |           | stayed at 327, and the copy failed     | at its floor (Specification,       |                                            |
|        |           | only through block RAM that the MAC    | section 9.7). The kept boundaries  |                                            |
|        |           | and packet buffer lost with it.        | cost 821 LUT4 (31,001 against      |                                            |
|        |           |                                        | 30,180).                           |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-139 | medium    | The committed seed of release 3.0 kept | Each pop enters committed one      | return-cone and return-timing of the       |
|        |           | a third of margin on clk_core by 0.56  | cycle late through a popped flag,  | packet-buffer unit (out of context 76.38,  |
|        |           | MHz (67.26 MHz). The worst path ran    | and the room check admits 513      | 76.63 and 80.66 MHz before, 82.01, 88.57   |
|        |           | from tx_ready of MAC 0 through the     | words while the flag is set, so    | and 84.32 after,                           |
|        |           | egress stream gate and the read-data   | every read is granted in the same  | runs/full_size/pbuf_committed_ooc.rst);    |
|        |           | FIFO pop into the removal sum and      | cycle as before, the boundary      | SFC_ASSERT room-check assertions and       |
|        |           | adder of the packet buffer's committed | timing is unchanged and            | coverage in the unit bench in both views;  |
|        |           | count (34 levels, 10.03 ns of routing, | pb_rd_ready no longer reaches the  | sfc_core traces identical to b8e1b9d on    |
|        |           | run 18), so the logic of the next      | count (Specification, section      | the 42 CI cases and two full-length cases; |
|        |           | release on clk_core had no room.       | 5.2). Deferring the pops with a    | make full on four seeds (runs/full_size,   |
|        |           |                                        | plain reserve would have moved     | section 17).                               |
|        |           |                                        | grants and changed the cycle       |                                            |
|        |           |                                        | traces of sfc_core.                |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-140 | low       | No register access reached a target in | A testbench master                 | ci_reset_rb_master in both views (a        |
|        |           | the first bus cycle after a            | (tb/rb_master_probe.sv, both cell  | SCRATCH read presented in bus cycle 0      |
|        |           | register-bus reset, because through    | views, not in the netlist) takes   | answered in bus cycle 3 with 0, a write    |
|        |           | the USB bridge bus cycle 2 is the      | the bus master port for one access | held from inside the reset taking effect); |
|        |           | earliest, and no case held a valid at  | around a register-bus reset.       | a copy of sfc_regbus that ignores its      |
|        |           | the master port across the reset.      | Specification, section 2.3 and     | reset fails it.                            |
|        |           |                                        | Interface Specification, section   |                                            |
|        |           |                                        | 3.3 give the result: an access     |                                            |
|        |           |                                        | presented in bus cycle 0 reaches   |                                            |
|        |           |                                        | the target in bus cycle 1, since   |                                            |
|        |           |                                        | the fabric register is still in    |                                            |
|        |           |                                        | reset at the start of bus cycle 0, |                                            |
|        |           |                                        | and is answered with reset values, |                                            |
|        |           |                                        | and nothing is taken during the    |                                            |
|        |           |                                        | reset.                             |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-141 | medium    | No case stopped usb_clk. When it       | The trace stream closes on         | ci_usb_stop in both views (one stop        |
|        |           | stopped, the trace stream stayed ready | usb_alive in the cycle in which    | holding RD# low, one inside a trace frame  |
|        |           | for two clk_core cycles after the      | the USB reset asserts (sfc_top).   | holding WR# low, then a new host session   |
|        |           | asynchronous USB reset and one word    | Specification, sections 2.2 and    | and an offload of 256 of 256 words) and    |
|        |           | was pushed while the domain was in     | 2.3 and Interface Specification,   | the model self-test (46 of 46); the design |
|        |           | reset. The strobes keep their last     | sections 1.2 and 2.3 give the      | of release 3.0 fails it. A chip that moves |
|        |           | level while the clock is stopped,      | stop: the reset asserts 1.28 to    | a byte at the first edge after the restart |
|        |           | which the Interface Specification did  | 1.40 us after the last edge, the   | is not modelled.                           |
|        |           | not say.                               | pins are high from the first edge  |                                            |
|        |           |                                        | after the restart, the answer of   |                                            |
|        |           |                                        | an access in flight is dropped,    |                                            |
|        |           |                                        | and the offload resumes. The       |                                            |
|        |           |                                        | testbench models the stop as a     |                                            |
|        |           |                                        | reset of the FIFO chip.            |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-142 | low       | README known issue 9 said that no      | The README is corrected, and the   | top_ci_timeout_reset_sys; the same keyword |
|        |           | top-level read falls in the first      | case keyword pb_first_cycle        | fails on top_ci_reset_sys.                 |
|        |           | cycle of pb_ready, while Verification  | reads=1 requires the read; the     |                                            |
|        |           | and DR-103 said that                   | case comment names egress 0.       |                                            |
|        |           | top_ci_timeout_reset_sys makes one.    |                                    |                                            |
|        |           | The run shows a read request of egress |                                    |                                            |
|        |           | 0 taken at clk_core edge 42,066, the   |                                    |                                            |
|        |           | 7,258th after the release of           |                                    |                                            |
|        |           | rst_sys_n, in both views, answered     |                                    |                                            |
|        |           | with pb_rd_error. Only a transfer      |                                    |                                            |
|        |           | count was checked, so the read could   |                                    |                                            |
|        |           | have gone unnoticed.                   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-143 | medium    | The register-map test read back only   | The test finds every error counter | register-map test of Lab Kit, section 11,  |
|        |           | RB_TIMEOUTS and USB_BAD_OPCODE after   | of the map by name (130 read-only  | in host-test; a single-bit ECC error       |
|        |           | its safe writes, so a write that       | fields in 101 registers) and       | planted in a flow-table write fails it on  |
|        |           | bumped any other error counter (MAC,   | requires each unchanged after the  | FLOWTABLE.ECC_CORRECTED.                   |
|        |           | ECC, exception log, USB) passed.       | safe writes.                       |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-144 | medium    | In the replay of the bring-up guide    | Under --trace-log the testbench    | replay test of host-test                   |
|        |           | the testbench trace log held 1,156 of  | waits after its end-of-run reads   | (test_board_replay.TestbenchLog): the log  |
|        |           | the lab trace's 1,575 words. The USB   | until the offload has delivered    | must hold all 1,575 words key by key; it   |
|        |           | offload carries under 3 words a        | every word that TRACE_STATUS       | fails with 1,156 words and 72 keys short   |
|        |           | microsecond against about 5 from the   | counts, and fails when the stream  | on the bench of release 3.0.               |
|        |           | captures, about 660 words were still   | stops for 50 us; the offload       |                                            |
|        |           | held when the last frame had left, and | window is 4,096 words, and         |                                            |
|        |           | the run ended on drain_time, which     | --trace-log without trace_offload  |                                            |
|        |           | bounds only the wait for the last      | or with a file that cannot be      |                                            |
|        |           | frames. The guide gave a cause that    | written exits 2. The guide,        |                                            |
|        |           | its own record disproved.              | section 4.2, gives the measured    |                                            |
|        |           |                                        | cause.                             |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-145 | low       | README status rows did not say what    | Every status row names the commit  | README status table; the release 4.0 runs  |
|        |           | ran on which commit. The guide row     | of its run and what did not run.   | redo each row on the release commit        |
|        |           | said the guide was followed in full    | The guide row reads partly met     | (runs/release_4.0.rst).                    |
|        |           | with every reading held, while its     | with the steps that were not run,  |                                            |
|        |           | record marked the testbench replay     | PAUSE and link loss have rows of   |                                            |
|        |           | partly run and step 7, configure       | their own, and runs/host_full.rst  |                                            |
|        |           | --verify, the ten-step bring-up and    | records make host-test-full on     |                                            |
|        |           | the shortfall wait not run. make       | 8c4a715 (665 s).                   |                                            |
|        |           | host-test-full had no run record,      |                                    |                                            |
|        |           | neither it nor make host-sweep ran on  |                                    |                                            |
|        |           | the release commit, line rate cited    |                                    |                                            |
|        |           | release 2.0 figures, and PAUSE and     |                                    |                                            |
|        |           | link loss had no rows.                 |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-146 | medium    | DR-104 gave release 2.0's hold figures | DR-104 gives the hold figures of   | flowtools test of hold_check.py, seen      |
|        |           | as those of release 3.0, and the       | both releases apart. The Trellis   | failing with 0.15 ns applied everywhere;   |
|        |           | allowance of 0.15 ns within a quadrant | database holds no clock-tree       | the release 4.0 runs of make full report   |
|        |           | was not derived.                       | delay, so the allowance cannot be  | both figures.                              |
|        |           |                                        | derived from it.                   |                                            |
|        |           |                                        | tools/hold_check.py also reports   |                                            |
|        |           |                                        | the worst slack and the inputs     |                                            |
|        |           |                                        | below zero with 0.40 ns applied to |                                            |
|        |           |                                        | every input, and the status row    |                                            |
|        |           |                                        | reads met on an assumed allowance  |                                            |
|        |           |                                        | (Specification, section 10.1).     |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-147 | low       | Verification said that the read-data   | The verification text names the    | documents only.                            |
|        |           | FIFO pushes were not checked by the    | monitor's check of the pushes, and |                                            |
|        |           | port monitor, while                    | the picture's label gives 472cb64  |                                            |
|        |           | tb/top_reset_monitor.sv checks them,   | with its relation to the release   |                                            |
|        |           | and the placement picture was labelled | RTL.                               |                                            |
|        |           | with the first release candidate's     |                                    |                                            |
|        |           | commit.                                |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

----------------------------------------------
10 At-speed checkers, payload check, injection
----------------------------------------------

The fourth release adds checkers that run at speed beside the sequencer (Specification,
section 12), a payload check between the MACs, a packet-buffer error injection, and the
soak and inject commands of the kit. Findings DR-148 to DR-152 are the cases raised
against the plan of this change, and they were fixed in its specification. The
specification was then reviewed independently of its writing, from the requirements and
the changed documents alone, before any of its RTL, and gave findings DR-153 to DR-157,
which were fixed in the documents before the RTL. Findings DR-158 to DR-168 came from
building the RTL, its unit bench and the kit commands. The review checked that every
observed signal exists in the RTL and behaves as assumed, worked the order check through
skips at every reorder point, timeouts, port-down and ECC skips, unordered flows and
poisons at each reorder point, the tag-map ordering through S3, the map clears against the
free-list rebuild, the flush-loss arithmetic through RX, clock-loss and core resets, the
FCS pairing and store timing, the injection cases, and the audit equations A1 to A8 on a
traffic mix, and recomputed the count lifetimes and the block RAM and logic budgets. It
did not work the routed crossing bounds, trace-queue losses under bursts or the USB reset
path of checker events. A covering test marked planned has not been built or run yet.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-148 | high      | Plan, C-1: a double-bit error in       | Reorder point 3 shows its poison   | make top: ci_ecc_poison with the checkers  |
|        |           | reorder point 3's expected entry       | write-back on an observation port, | on has no violation, and its 27 exempt     |
|        |           | poisons flow F, which then leaves in   | which sets the exempt bits of F    | releases equal UNORDERED of reorder point  |
|        |           | arrival order until a core reset. The  | until a core reset. Unordered      | 3; ci_ecc_flow_entry counts 23 unordered   |
|        |           | descriptor shows nothing, so an egress | releases and releases of exempt    | releases; the sfc_check unit bench's       |
|        |           | order check flags every overtake and   | flows are counted apart            | poison cases from 2 cycles before to 2     |
|        |           | ci_ecc_poison fails. Setting the entry | (UNORDERED_RELEASES,               | after a release. The inject campaign's E3  |
|        |           | from an unordered release flags the    | EXEMPT_RELEASES) and leave the     | on both devices on the simulated board     |
|        |           | ordered packets of a zeroed flow still | expected entry as it is            | (make host-soak, runs/host_soak.rst).      |
|        |           | in flight.                             | (Specification, sections 12.1 and  |                                            |
|        |           |                                        | 12.3).                             |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-149 | high      | Plan, C-2: a tag taken at the grant of | The tag map follows the free       | make top: the no-flow and every reset case |
|        |           | a frame with no valid flow goes back   | list's pop and push at S3 of each  | with no violation; sfc_check unit bench:   |
|        |           | to the free list without an issue, so  | request, a no-flow drop taking and | the clear under traffic with events at     |
|        |           | a map set at issue flags every no-flow | returning its tag in one event.    | 108, 136, 1,004 and 1,032 cycles after the |
|        |           | drop. A 4,096-cycle map clear after a  | The tag and handle maps clear in   | release; audit term A6 in test_board_soak  |
|        |           | core reset outlasts the 2,048-cycle    | 128 and 4,096 / 4 cycles of their  | on the simulated board (host-test).        |
|        |           | free-list rebuild, so the ingress      | arrays, before the rebuild ends,   |                                            |
|        |           | prefetch is lost and its later free is | and the prefetch is an allocation  |                                            |
|        |           | flagged.                               | (Specification, section 12.4).     |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-150 | medium    | Plan, C-3: the 32-bit counters         | 23 conservation counts of 48 bits  | sfc_check unit bench: all 23 counts near   |
|        |           | saturate after 24 minutes at 64-byte   | in sfc_check, the high half        | 2^32 and 2^48 with COUNT_HIGH latched      |
|        |           | line rate (issue and reorder-point     | latched in COUNT_HIGH on a read of | across a step; the soak's COUNT_HIGH test  |
|        |           | counts) and 48 minutes (port counts),  | the low half, and COUNTS_RESET for | of test_soak. A soak of 1,000,400 clk_core |
|        |           | so a soak audit then fails or hides    | a core reset since the last clear  | cycles on the simulated board, audited     |
|        |           | losses.                                | (Specification, sections 9.9 and   | (make host-soak, runs/host_soak.rst).      |
|        |           |                                        | 12.5): 3.0 years at both ports'    |                                            |
|        |           |                                        | 64-byte rate.                      |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-151 | medium    | Plan, C-4: both free lists full is     | The audit runs on the global chain | test_soak: each audit term A1 to A9 fails  |
|        |           | never true (an idle device shows 2,047 | (A1 to A9), the free count is      | on its own imbalance, and a core reset     |
|        |           | with one handle prefetched, fewer      | 2,047 less ECC_UNFREED,            | gives an incomplete or a two-part audit;   |
|        |           | after a word-0 error), per-port        | FLUSH_LOSSESp counts frames lost   | test_board_soak in host-test: a soak with  |
|        |           | conservation cannot be formed from     | to an RX FIFO flush, and a run     | drops on both ports and a link flap,       |
|        |           | per-reorder-point drop counts, and a   | across a core reset is audited on  | audited.                                   |
|        |           | core reset or RX FIFO flush loses      | each side or reported incomplete   |                                            |
|        |           | frames that no counter holds.          | (Specification, section 12.8; Lab  |                                            |
|        |           |                                        | Kit, section 12.1).                |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-152 | high      | Plan, C-5: an injection into the next  | The injection flips bits of the    | Packet-buffer unit bench: both targets and |
|        |           | write word misses the frame for the    | first data word of the next frame  | the disarm rules in both views;            |
|        |           | last beat of a 64-byte frame, hits     | written to a device (or its store  | ci_payload_inject: a TARGET 0 hit sent     |
|        |           | frames that are never sent, and, armed | word), latches the handle,         | with its FCS inverted, counted by the MAC  |
|        |           | across a clk_sys reset, hits the       | predicts a mismatch only when the  | and by sfc_check; test_inject on the       |
|        |           | read-window sweep pattern so that      | frame is sent, and is disarmed by  | scripted device and the inject runs of     |
|        |           | every tap fails.                       | a clk_sys or core reset and while  | test_board_soak. The whole campaign, 76    |
|        |           |                                        | the device is out of service       | runs, on the simulated board (make         |
|        |           |                                        | (Specification, section 12.7).     | host-soak, runs/host_soak.rst).            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-153 | high      | Each handle-map array was specified as | Each decision takes its word from  | sfc_check unit bench: frees of h and h^1   |
|        |           | 1,024 words of four handles, written   | the pipeline wherever an earlier   | in consecutive cycles, one word of four at |
|        |           | whole from the read of a stream's      | event has yet to write it          | spacings of 1 to 3 cycles, and both        |
|        |           | first cycle. Frees of handles 0x004    | (Specification, section 12.4).     | devices' prefetch after a core reset, with |
|        |           | and 0x005 in consecutive cycles: the   | Arrays of 4,096 words of one bit   | HANDLES_HELD exact and no violation.       |
|        |           | second reads the word before the first | were specified first and replaced, |                                            |
|        |           | has written it and writes bit 0 back,  | because their clear outlasts the   |                                            |
|        |           | so 0x004 reads as held, HANDLES_HELD   | free-list rebuild (DR-158).        |                                            |
|        |           | is one high, A6 fails and the next     |                                    |                                            |
|        |           | allocation of 0x004 gives a false      |                                    |                                            |
|        |           | 0x86.                                  |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-154 | high      | The reset table cleared the FCS hold   | rx_flush clears only the flag of   | make top: top_ci_rx_reset_eof_hold, six RX |
|        |           | register of port p at rx_flush. A last | the port, and the hold register    | resets, three on each port, whose flush    |
|        |           | word that waits in the ingress output  | keeps its value until the next eof | begins with the last word of a good frame  |
|        |           | register across an RX reset is still   | word loads it (Specification,      | held in the ingress output register behind |
|        |           | written normally, so the store took 0, | sections 2.3 and 12.2.2).          | a stalled flow table: each word written    |
|        |           | and a good frame was compared against  |                                    | after the flush began and its frame        |
|        |           | 0, counted as a payload violation and  |                                    | compared without a mismatch. A reset that  |
|        |           | sent with its FCS inverted.            |                                    | misses the held word fails the case.       |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-155 | medium    | Two violations of one checker in one   | HANDLE_VIOLATIONS steps by two and | sfc_check unit bench: two and three        |
|        |           | cycle were left open: a free and an    | saturates, the payload counts are  | violations decided in one cycle.           |
|        |           | allocation of the handle map decided   | per port, the record takes the     |                                            |
|        |           | together, or mismatches of both ports  | free or port 0, and both events    |                                            |
|        |           | taken together. The count step, the    | are queued in that order           |                                            |
|        |           | record kept and the trace order were   | (Specification, section 12.6;      |                                            |
|        |           | undefined.                             | Interface Specification, section   |                                            |
|        |           |                                        | 5).                                |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-156 | low       | Specification, section 12.4 cited a    | The text names the push in S4 of   | documents only.                            |
|        |           | finding name defined nowhere in the    | the request.                       |                                            |
|        |           | documents.                             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-157 | low       | The order check was to follow software | The order check does not observe   | make top: top_ci_passlist_writes rewrites  |
|        |           | writes of the flow entry. A write      | software writes (Specification,    | the entries of busy flows again and again  |
|        |           | merges only the configuration fields   | section 12.3). The numbering       | under traffic with no order violation.     |
|        |           | and never changes next_seq, so setting | changes only at a core reset, a    |                                            |
|        |           | the expected entry from the written    | double-bit error in the flow entry |                                            |
|        |           | entry would flag every packet of the   | (unordered from then on) and a     |                                            |
|        |           | flow still in flight, because next_seq | poison at reorder point 3, each of |                                            |
|        |           | runs ahead of the egress by exactly    | which the check follows.           |                                            |
|        |           | those packets.                         |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-158 | high      | The fix of DR-153 gave each handle-map | Each copy is 1,024 words of four   | sfc_check unit bench: frees of             |
|        |           | copy 4,096 words of one bit, while the | handles (still 4 DP16KD), cleared  | neighbouring handles in consecutive        |
|        |           | clear after a core reset writes one    | in 1,024 cycles. A decision takes  | cycles, one word of four at spacings of 1  |
|        |           | word a cycle. A 4,096-cycle clear      | its word from the pipeline         | to 3 cycles, events at 1,004 and 1,032     |
|        |           | outlasts the 2,048-cycle free-list     | wherever an event of the two       | cycles after a core reset and both         |
|        |           | rebuild, so the prefetch of each       | cycles before, or a free in the    | prefetches applied (8,024 checks in each   |
|        |           | ingress after every core reset would   | same cycle, wrote it, so the case  | view); make top with every reset case free |
|        |           | go unchecked and its later free would  | of DR-153 stays correct            | of violations.                             |
|        |           | be flagged as returned twice.          | (Specification, section 12.4).     |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-159 | low       | Specification, section 12.6 did not    | check_trace has no ready and one   | sfc_check unit bench: four events in one   |
|        |           | say whether check_trace has a ready,   | event leaves the queue each cycle. | cycle in order and CHECK_TRACE_LOST on a   |
|        |           | or how the events of one cycle share   | The events of a cycle enter behind | burst.                                     |
|        |           | the four queue places with those       | those remaining, so a queue        |                                            |
|        |           | already held.                          | holding at most one takes four     |                                            |
|        |           |                                        | (Specification, section 12.6).     |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-160 | low       | Specification, section 12.4 called an  | None yet. The unit bench checks    | sfc_check unit bench, full holding         |
|        |           | allocation that finds the handle map's | the sum in OWNER_UNCHECKED, and no | register case (sum only).                  |
|        |           | holding register full unchecked, but   | correct design reaches the case,   |                                            |
|        |           | did not say which allocation, or how   | since the ingress takes at most    |                                            |
|        |           | many, when both devices allocate in    | one handle in two cycles.          |                                            |
|        |           | two consecutive cycles. The design     |                                    |                                            |
|        |           | drops two of the four.                 |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-161 | low       | Specification, section 12.3 says a     | None yet. Reorder point 3 poisons  | Not covered.                               |
|        |           | poison observed during the order       | nothing before its own sweep ends, |                                            |
|        |           | check's sweep is overwritten by it,    | in the same cycle as the order     |                                            |
|        |           | which holds only if the sweep reaches  | check's, so no correct run meets   |                                            |
|        |           | that flow after the poison. The sweep  | the case.                          |                                            |
|        |           | order is not stated.                   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-162 | medium    | The path counts of the inject campaign | The path counts include both (Lab  | test_inject on the scripted device; the    |
|        |           | (Lab Kit, section 12.2) left out       | Kit, section 12.2).                | inject runs of test_board_soak on the      |
|        |           | FLOWTABLE.TAG_RELEASES, which moves    |                                    | simulated board.                           |
|        |           | for every issued packet, skips         |                                    |                                            |
|        |           | included, and the WRITES of the device |                                    |                                            |
|        |           | for the frame of no valid flow, so a   |                                    |                                            |
|        |           | correct device deviated in every case. |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-163 | medium    | The campaign case that poisons a flow  | The campaign requests a core reset | test_inject,                               |
|        |           | at a reorder point other than 3 left   | after that case, as it does after  | test_predicted_counters_match.             |
|        |           | the flow poisoned until a core reset,  | the other poisoning and no-flow    |                                            |
|        |           | so every later frame of it counted in  | cases (Lab Kit, section 12.2).     |                                            |
|        |           | UNORDERED of that point, 24 moves in   |                                    |                                            |
|        |           | later cases on the scripted device.    |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-164 | low       | The soak's interval batch of 69 reads  | The batch reads it (71 reads,      | test_soak, link flap case.                 |
|        |           | had no RX_CLOCK_LOSSES, which the list | about 43 us).                      |                                            |
|        |           | of flushes in a run needs.             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-165 | medium    | After a session restart the host       | A COUNT_HIGH whose answer a        | test_repeat_ftdi, count pair repeated as   |
|        |           | repeated a lost COUNT_HIGH read alone, | restart lost is read again after   | one; it fails with the session of release  |
|        |           | which then returned the high half of   | its count, as CYCLE_HI is with     | 3.0.                                       |
|        |           | another count.                         | CYCLE_LO (Lab Kit, section 2.4).   |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-166 | low       | Reading the MAC payload counters       | The bench reads the payload        | make top, ci_timeout_reset_sys with        |
|        |           | before every reset in the top-level    | counters at the end of a case      | reset_timeouts min=.                       |
|        |           | bench moved the clk_sys reset of       | only.                              |                                            |
|        |           | ci_timeout_reset_sys past its forced   |                                    |                                            |
|        |           | skips, and the case failed in both     |                                    |                                            |
|        |           | views with no forced skip during the   |                                    |                                            |
|        |           | reset.                                 |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-167 | low       | The specification had the clk_sys side | Specification, section 12.2.4      | MAC unit bench, mismatch handles;          |
|        |           | of the payload mismatch handshake      | describes the pending register.    | ci_payload_inject.                         |
|        |           | toggle its request with the mismatch,  |                                    |                                            |
|        |           | while the design takes the event into  |                                    |                                            |
|        |           | a pending register and toggles once    |                                    |                                            |
|        |           | the last request is answered, a cycle  |                                    |                                            |
|        |           | later.                                 |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-168 | medium    | Rows M7 and M8, planted for the        | Rows M9 to M13 are judged by       | make mutants on 21eef28: 13 of 13 caught,  |
|        |           | checkers, were judged by make -C       | tests/top/checker_fault.py in a    | M9 to M13 by the order, handle, tag,       |
|        |           | tests/top ci, where an RTL assertion   | model view built without the RTL   | payload and conservation checks, each      |
|        |           | of a reorder point stops the run       | assertions, as the board runs,     | silent on the unplanted tree               |
|        |           | before the checker registers are read, | with the bench run past its error  | (Verification, sections 4.5 and 6.14).     |
|        |           | so CI never showed a checker firing at | limit. A row counts as caught only |                                            |
|        |           | the top level, and one planted bit     | when its own checker fired (exit   |                                            |
|        |           | error in the read path stopped at the  | 1), and a run that cannot be       |                                            |
|        |           | bench's error limit before the report. | judged exits 2 and is not caught.  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

-------------------------------------
11 Trace restart and MDIO at a reset
-------------------------------------

The faults below were found in the design on main after the checkers were built. The
first two, in the trace stream at an arm or a clear of the capture and in the MDIO master
at a register-bus reset, were fixed at their cause, and each fix has a top-level case. The
third, found by reading the RX MAC, was fixed with the faults of section 12.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-169 | medium    | After an arm or a clear, the trace     | The trace unit passes its restart  | make top: top_ci_trace_restart, a clear    |
|        |           | stream still sent the emptied window.  | to the USB bridge, which holds the | and an arm in mid-stream, then a new       |
|        |           | The restart reset the trace unit's     | FIFO's write reset low for 16      | capture.                                   |
|        |           | offload index and stage, but the       | clk_core cycles through a flop     |                                            |
|        |           | trace-stream FIFO (512 x 72) was       | that rst_core_n also clears, so    |                                            |
|        |           | flushed only by the core and USB       | the FIFO is flushed from both      |                                            |
|        |           | resets, so up to 512 fetched words of  | sides as at a core reset. No trace |                                            |
|        |           | the old window, with the FIFO's output | frame after the response to the    |                                            |
|        |           | stage, were sent before the new        | TRACE_CTRL write carries a word of |                                            |
|        |           | capture. A clear was followed by 165   | the old window (Interface          |                                            |
|        |           | to 167 frames in the next 60 us, and   | Specification, sections 2.3 and    |                                            |
|        |           | then by the rest of the old window to  | 4.9). Clearing offload alone is    |                                            |
|        |           | its word 400.                          | still a pause.                     |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-170 | high      | A register-bus reset cut an MDIO       | The MDIO master is reset only at   | make top: top_ci_mdio_reset, a             |
|        |           | frame, because mac_mdio was reset by   | power-on, so a frame in flight     | register-bus reset at several points of a  |
|        |           | rst_rb_n. A clause 22 PHY took the     | ends as it was issued. Until it    | write and of a read on each port, with a   |
|        |           | ones of the next preamble as the rest  | ends MDIO_CTRL reads busy and      | PHY model that follows clause 22 frames    |
|        |           | of the cut frame and received a write  | ignores writes, as MDIO_DATA does, | and logs every write.                      |
|        |           | of 0xFFFF to PHY 15 register 31, and   | and the data of a read is written  |                                            |
|        |           | at other cut points to PHY 31 register | to MDIO_DATA when it ends          |                                            |
|        |           | 31 and PHY 1 register 11. A cut in the | (Specification, section 2.3;       |                                            |
|        |           | turnaround or data of a register 0     | Interface Specification, section   |                                            |
|        |           | write would set reset, loopback and    | 4.2).                              |                                            |
|        |           | power-down.                            |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-171 | low       | A frame that carries RX_ER and is also | RX_ABORTS is counted at one point  | make top: top_ci_rx_abort_cut, nine frames |
|        |           | cut when the RX FIFO closes for a core | of each frame, as its end marker   | with RX_ER cut by core resets 0.2 to 6.7   |
|        |           | reset counted twice in RX_ABORTS, once | leaves the receive delay line. The | us after their start on both ports, a cut  |
|        |           | at the cut and once at its end,        | RX_ER flag rides with the marker,  | frame, a frame with RX_ER alone and one    |
|        |           | because the end-of-frame term of the   | and the cut flag of the frame is   | whose end passed before the reset, each    |
|        |           | count did not look at the cut flag.    | cleared there (MAC register page). | growing RX_ABORTS by exactly one. It fails |
|        |           |                                        |                                    | on d707d65 (nine frames grow it by two).   |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+

----------------------------------------------
12 Statistics and the readiness of the ingress
----------------------------------------------

Every statistics counter of the design was read for events that reach one counter through
two terms, after DR-171. The reads found the faults DR-172 to DR-175, each a counter that
takes two events of one cycle as one, and no other counter that counts one frame, packet
or descriptor twice. DR-176 is the clk_core path of the layout of the fixes of section
11, and DR-177 the hold miss of the layout that fixed it.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-172 | medium    | In a reorder point, a corrected read   | Both counters add the sum of their | Reorder unit bench, errors of both         |
|        |           | of the expected-sequence table and a   | two terms with saturation          | memories: the second arrival 1 to 16       |
|        |           | corrected descriptor read from the     | (reorder-point register page).     | cycles after the first with single-bit and |
|        |           | store can fall in the same cycle, and  |                                    | double-bit masks, each count as the page   |
|        |           | ECC_CORRECTED took the OR of the two   |                                    | gives. It fails on d707d65 at offsets 7    |
|        |           | and counted one. With ECC_INJECT =     |                                    | and 10.                                    |
|        |           | 0x0000_7301 (flow 7, expected entry    |                                    |                                            |
|        |           | and word 0), arrivals of sequence 0    |                                    |                                            |
|        |           | and 1 seven cycles apart gave 1 for    |                                    |                                            |
|        |           | two errors. ECC_DOUBLE lost one in the |                                    |                                            |
|        |           | same way, so it read 1 while SEQ_LOST  |                                    |                                            |
|        |           | and ECC_DROPS read 1 each.             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-173 | low       | At the TX FIFO write port, a frame     | The FIFO reports a drop count of   | MAC unit bench: the cut frame and the      |
|        |           | without its end followed by an errored | up to two, and the MAC port adds   | errored one-word frame grow TX_ERROR_DROPS |
|        |           | one-word frame ({sof, eof, err}) drops | it with saturation (MAC register   | by two, and a control of a cut by a good   |
|        |           | two frames, and TX_ERROR_DROPS counted | page).                             | frame then an errored frame by two. It     |
|        |           | one, because the three drop terms were |                                    | fails on d707d65 (+1).                     |
|        |           | ORed into one pulse. The egress sends  |                                    |                                            |
|        |           | no frame of one word, so the full      |                                    |                                            |
|        |           | design cannot make this input.         |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-174 | low       | OWNER_UNCHECKED took a step of four (a | The checker's saturating add takes | Checker unit bench, four unchecked events  |
|        |           | tag event, a free and both allocations | a three-bit step.                  | in one cycle after a core reset: +4. It    |
|        |           | unchecked in one cycle) as two,        |                                    | fails on d707d65 (+2).                     |
|        |           | because bit 2 of the step was added    |                                    |                                            |
|        |           | with the weight of bit 1. The clears   |                                    |                                            |
|        |           | after a reset end before the sweeps    |                                    |                                            |
|        |           | that would give such a cycle, so the   |                                    |                                            |
|        |           | full design does not reach it.         |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-175 | low       | REFRESHES of the packet buffer is      | None yet. Frames of at most 191    | None. README known issue 39.               |
|        |           | counted in clk_core from a four-phase  | words keep the wait for a refresh  |                                            |
|        |           | handshake, and a second refresh less   | under about 780 cycles of the 960  |                                            |
|        |           | than about 18 clk_sys cycles after the | between them, so no second refresh |                                            |
|        |           | first is lost or counted by phase. Two | is owed in the full design. This   |                                            |
|        |           | refreshes go out 9 cycles apart only   | rests on cycle counts and was not  |                                            |
|        |           | when two are owed, which the register  | simulated. A pending count in      |                                            |
|        |           | page allows for longer transfers.      | clk_sys would mend it.             |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-176 | medium    | The layout of the fixes of DR-169 and  | Each ingress takes core_ready from | The assertion in sfc_core in all 144       |
|        |           | DR-170 (run 27) kept a third of        | a flop of its own, loaded with the | top-level runs, seen firing without the    |
|        |           | clk_core margin only on seeds 3 and 4, | next state of every term except    | sys_closing term. Run 28 on 42ec86b:       |
|        |           | with the committed seed at 64.37 MHz.  | the SDRAM ready flags and ANDed    | clk_core 66.88 to 71.00 MHz on all four    |
|        |           | Every seed's worst path ran from       | with those flags. The copy equals  | seeds, the committed seed 70.26 MHz        |
|        |           | sys_closing or a reset flop through    | core_ready whenever rst_core_n is  | (runs/full_size, section 25).              |
|        |           | pb_ready in the packet buffer and      | high, so no first cycle of         |                                            |
|        |           | core_ready in the core into the        | Specification, section 2.3 moves   |                                            |
|        |           | ingress's word take, three long routes | (Specification, section 11.2).     |                                            |
|        |           | in a row.                              |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-177 | medium    | The layout of DR-176 (run 28) missed   | The ECP5 view of a memory with an  | make -C tests/top ci, 144 passed with the  |
|        |           | hold with the skew allowance on the    | output register reads the array in | traces of both views identical; make unit. |
|        |           | committed seed by 0.068 ns on one      | every cycle (CEB high) and takes   | Run 29 on bce79c4: every clock with hold   |
|        |           | input, CEB of a flow-table block RAM   | re only as the enable of the       | on the allowance on all four seeds,        |
|        |           | driven by s0_valid from the next       | output register (OCEB, no hold     | clk_core 70.66 to 74.86 MHz                |
|        |           | quadrant over 0.553 ns of route. The   | time), so the same words appear on | (runs/full_size, section 26).              |
|        |           | read enable of a wide memory drives    | rdata (Specification, section 1).  |                                            |
|        |           | CEB of every tile across the die, and  |                                    |                                            |
|        |           | CEB holds for 71 ps.                   |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+


13 Kit on the simulated board
-----------------------------

The whole injection campaign and a soak of one million clk_core cycles ran on the
simulated board for the first time before the fourth release, and the bring-up guide was
followed with its section 5. They found the faults below, all in the kit and the guide.
No fault of the design was found.

+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| ID     | Severity  | Failing case                           | Fix, or reason for none            | Covered by                                 |
+========+===========+========================================+====================================+============================================+
| DR-178 | medium    | The campaign's P5 requested the        | The campaign waits for QUEUEDq of  | make host-soak on f804650 and in the       |
|        |           | clk_sys reset once QUEUE_DEPTHq read   | the egress to grow by all five     | release runs: P5 matches on both devices;  |
|        |           | above 0. With port q paused, the four  | frames and then requires           | it deviated on the kit of d2d191e          |
|        |           | frames ahead of the hit frame already  | QUEUE_DEPTHq above 0, or the run   | (runs/host_soak.rst).                      |
|        |           | hold the queue above 0, so the reset   | has not run (Lab Kit               |                                            |
|        |           | cut the hit frame as it arrived, it    | Specification, section 12.2). The  |                                            |
|        |           | was never written and WRITESd moved +4 | design follows its specification.  |                                            |
|        |           | against +5 on both devices.            |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-179 | medium    | The campaign ran the E and D rows on   | Every E and D row runs with each   | make host-soak: 56 of 56 E and D runs      |
|        |           | device 0 only, although each row names | device, 76 runs in the whole       | match; test_inject counts 70 stand-in runs |
|        |           | a device d, so ECC_UNFREED1 and        | campaign.                          | in place of 42.                            |
|        |           | FREE_COUNT1 after a lost word 0 were   |                                    |                                            |
|        |           | never read.                            |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-180 | medium    | A link flap of the soak's own making   | The host lists its own flap in the | test_soak: a flap between two reads,       |
|        |           | that fell between two interval reads   | interval in which it took the link | failing before the change; make host-soak  |
|        |           | was listed in no interval, because the | down. A link loss of the partner's | requires the flap line.                    |
|        |           | host saw a link only as LINK_STATUS    | making is still seen only when it  |                                            |
|        |           | read it.                               | lasts across a read.               |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-181 | low       | The # config line of a soak or         | Soak and campaign windows give the | test_soak: a window of a file with an      |
|        |           | campaign window gave the SHA-256 over  | SHA-256 of the file alone (Lab Kit | include names the digest of the file       |
|        |           | the file and its includes, while trace | Specification, section 12.1).      | alone, failing before the change;          |
|        |           | arm gives that of the file alone, so   |                                    | test_board_soak on the board.              |
|        |           | the trace comparison could not read    |                                    |                                            |
|        |           | the jittered rules from the            |                                    |                                            |
|        |           | configuration that such a window       |                                    |                                            |
|        |           | names.                                 |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-182 | low       | A campaign record gave its time as     | A campaign record gives the time   | test_inject: the P1 record ends in its     |
|        |           | cycles into the run with the absolute  | in device cycles only (Lab Kit     | device cycles, failing before the change.  |
|        |           | cycle count, because a campaign has no | Specification, section 12.2).      |                                            |
|        |           | run start.                             |                                    |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
| DR-183 | low       | Section 5 of the bring-up guide named  | The guide gives the file, loops    | The following of the guide on d2d191e      |
|        |           | soak.cfg and two captures that did not | the committed captures, plants a   | (runs/bringup_guide_checkers.rst) and on   |
|        |           | exist, its unroll lines failed on the  | payload injection with three       | the release commit                         |
|        |           | capture type, and it gave no way to    | writes and shows the readings of a | (runs/release_4.0_guide.rst).              |
|        |           | plant a violation and no readings.     | following on the simulated board.  |                                            |
+--------+-----------+----------------------------------------+------------------------------------+--------------------------------------------+
