======================
Design Review Findings
======================

The architecture plan was reviewed before any design work, independently of its writing
and from the requirements and the plan alone. Concrete cases were worked through its
rates, buffer depths, clock crossings, resources and pins, and each fault was reported
with its failing case. The plan was then fixed, and the fixed plan was reviewed again in
the same way, which gave findings DR-13 to DR-16. Two later architecture changes, the
pool input queues and the outcomes of uncorrectable ECC errors, got the same review and
gave findings DR-17 to DR-41. Findings DR-42 to DR-61 came from reading the built design
and its testbench.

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
| DR-22  | medium    | At 64 bytes and the 57-cycle bound, a  | A limit, not fixed. Specification, | tests/cases/top_ci_pool_reuse.txt (both    |
|        |           | pool named on every pass runs at       | section 9.2 gives the smallest     | lists overloaded at 64 bytes: PAUSE, all   |
|        |           | 339 %, and pools 0 and 1 under the     | frame at line rate for a pool      | 623 frames delivered). No run at 148 bytes |
|        |           | lists 0,1,0,1 and 1,0,1,0 at 170 %, so | named on k passes (316 bytes for   | is committed.                              |
|        |           | line rate is lost.                     | 4, 148 bytes for 2) and lists the  |                                            |
|        |           |                                        | reuse as a known limit. Overload   |                                            |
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

