<!--
============================================================================
README.md
Run record of the reorder-protocol models
============================================================================
-->

# Reorder-protocol models: run record

## 1. What ran

`make -C model all THREADS=3` generates each verifier with rumur 2025.02.02 (Debian
package `rumur`), compiles it with `gcc -O2 -mcx16` (gcc 12.4.0) and runs it on three
threads under a 300 s limit, with deadlock detection in `stuck` mode (`THREADS` left at
0 takes every core). The liveness pass took as long on three threads as on one (185 s
against 192 s in one test) and more than half of each shipped run. The shipped models
must report no error, and seven variants, each with one rule broken by editing a switch,
must each report their own error. The whole target took 7 min 34 s. The results of the
final run are listed below.

| Run | Model and switches | Result | States | Rules fired | Time |
|---|---|---|---|---|---|
| messages_poison | `sfc_messages.m`, expected-entry errors only | no error | 3,085,809 | 13,955,914 | 190 s |
| messages_lost | `sfc_messages.m`, descriptor and flow-entry errors | no error | 2,171,949 | 10,081,762 | 145 s |
| pipe | `sfc_reorder_pipe.m` as shipped, all three error kinds | no error | 1,005,494 | 4,220,764 | 50 s |
| stale_link | messages, no errors, `LINK_VALID` and `CONTENT_CHECK` false | released out of order | 415,605 | 1,541,974 | 6 s |
| free_first | messages, no errors, `TAIL_THEN_FREE` false | stored descriptor stranded | 187,013 | 649,418 | 2 s |
| bypass_3 | pipe, no errors, `BYPASS_DEPTH` 3 | quiet-pipeline invariant | 2,574 | 4,556 | 0 s |
| poison_compares | pipe, expected-word errors, `POISON_SKIPS_COMPARE` false | stored descriptor stranded | 876 | 1,368 | 0 s |
| poison_link_only | messages, expected-entry errors, `CONTENT_CHECK` false | released out of order | 797,461 | 3,519,460 | 14 s |
| word0_frees | messages, descriptor errors, `TRUST_WORD0` false | buffer freed twice | 562 | 1,046 | 0 s |
| lost_unordered | messages, two errors, no expected-entry errors, `KEEP_UNORDERED` false | expected-value invariant | 8,988 | 24,522 | 0 s |

With errors, the state count is where the first thread stopped and changes from run to
run. Counterexample traces give sequence numbers and expected values relative to the
flow's next ordered issue (section 3). The report lines of the variants were:

```
Assertion failed: stale_link.m:320.3-63: reorder point released out of order
invariant "a stored descriptor waits for an earlier packet still to arrive" failed
invariant "quiet pipeline holds the released count in the expected table" failed
invariant "a stored descriptor waits for an earlier packet still upstream" failed
Assertion failed: poison_link_only.m:320.3-63: reorder point released out of order
Assertion failed: word0_frees.m:282.3-44: buffer freed twice
invariant "expected value trails next_seq by the descriptors still to pass" failed
```

The runs below were made once by hand on three threads and are not part of
`make model`, because some of them take longer than the limit.

| Run | Model and switches | Result | States | Time |
|---|---|---|---|---|
| messages, all errors | `sfc_messages.m` as shipped, one error of any kind | no error | 4,952,634 | 331 s |
| pipe, two errors | pipe, `ECC_ERRORS` 2 | no error | 10,112,991 | 569 s |
| messages, link-valid bit alone | no errors, `CONTENT_CHECK` false | no error | 305,124 | 13 s |
| messages, content check alone | no errors, `LINK_VALID` false | no error | 8,443,740 | 299 s |
| pipe, no clear bypass | pipe, `CLEAR_BYPASS` false | no error | 4,664,013 | 256 s |
| messages, no errors | `ECC_ERRORS` 0 | no error | 305,124 | 15 s |
| pipe, no errors | `ECC_ERRORS` 0 | no error | 107,883 | 5 s |

The content-check-alone run, which stopped unfinished in its liveness pass before the
sequence numbers were normalized (section 3), now finishes, with 28 times the states of
the shipped model because dead link contents cannot be wiped without the valid bit. The
link-valid bit alone is enough without errors but not with them (`poison_link_only`).
The content check alone was run without errors only.

## 2. Counterexamples and fixes of the first runs

The first message-model run stopped after 633 states on the property that a buffer is
owned exactly while its descriptor is no skip. A real packet had left the egress, which
frees its buffer, while its tail update still waited at the flow table. The design was
right and the property had missed that state, so it now excludes `L_TAIL_UPDATE`. The
sequence is kept as `tests/cases/model_buffer_after_egress.txt`.

The second run stopped after 15,141 states on the property that a valid link names the
next packet of its flow. The tail updates of one flow had reached the flow table out of
order, so the successor was already free while its predecessor waited for its own update.
Such a link is never read again, and the property now excludes tags at the flow table
(`model_tail_update_order.txt`). The third run took 13 min, past the limit, with 33
million states. The links of tags that are free or have passed a point are never read
before the next issue clears them, and wiping them in every rule (`forget_dead_links`)
brought the model to 4.9 million states and 140 s.

The stale-link variant releases sequence 1 of flow 1 early at point 0. Tag 1 of flow 0
left `next[1] = 2`, tag 2 was reused for flow 1 and stored, and tag 1, reused for flow 0,
followed the old link on its release. This is the DR-1 case, and both guards against it
are in the RTL (`model_stale_link.txt`).

The free-first variant strands a flow. Tag 1 was returned before its tail update, came
back to the same flow as its own successor, and the late update then cleared the new
tail, so the next link was never written and the next sequence stayed stored
(`model_free_before_tail.txt`). The egress therefore releases a tag only after the
update. The first runs reported this as a deadlock after 23.6 million states. The
stranded-descriptor invariant, added with the ECC outcomes, now stops it after 187,013.

The bypass variant stops a flow after one chain step. Sequence 0 of flow 1 releases in S3
in cycle 6, and the pseudo-arrival of sequence 1 reads the expected table in cycle 7, on
the edge that writes the new value. The write is in H3 when the pseudo-arrival compares,
and without H3 sequence 1 stays stored (`model_bypass_depth.txt`). The plan's three levels
were one short, and the RTL has four.

## 3. ECC outcomes

Both models now inject the uncorrectable errors of the specification's section 4.9. The
pipeline model corrupts the expected word of a flow between any two edges, marks a
descriptor held at the point as lost, or zeroes a flow entry with `unordered` set. It
carries the poison bit through the table, the bypass and the write-back, reads a lost
descriptor's place back from the stored-state array in a cycle without a pseudo-arrival
with `arr_ready` low while it waits, and issues unordered descriptors with `lnk_clr` alone.
The message model poisons a flow at either point, loses word 0 or word 1 of a descriptor
before its release, and zeroes a flow entry. Each model was seen to fail on a broken rule
(section 1), and two more hand edits of the pipeline model, a read-back that returns the
next sequence number and one that drops the unordered bit, each stopped on the read-back
assertion after 5,585 and 2,000 states.

The shipped rules passed in every run, so no counterexample of the real rules came out of
this work and no new directed case follows from it. The variant traces show what each
rule is for. In `poison_compares`, the expected word of flow 0 is corrupted before its
first packet, sequence 0 takes the word from the table and poisons the flow, but is
compared with the decoded value 3 and stored with nothing earlier to release it. In
`word0_frees`, sequence 0 of flow 0 is dropped at point 0, which frees its buffer, and its
descriptor then loses word 1 at point 1, where the variant frees the buffer again. In
`lost_unordered`, flow 0 is zeroed while sequence 0 is in flight, and the unordered packet
issued next loses its descriptor at point 0 and reaches point 1 as an ordered skip.

The `poison_link_only` trace is a sequence that the RTL meets with the shipped rules, and
only the stored flow and sequence check handles it. It should be replayed in the reorder
unit test with an expected-table error planted through ECC_INJECT, whose case format has
no command for that yet. With tags A, B and C at points 0 and 1:

1. A is issued to flow 0 (sequence 0) and B to flow 1 (sequence 0). Both pass point 0,
   and A goes on to pool 1 for pass 1 while B takes the direct path to point 1.
2. C is issued to flow 1 (sequence 1), which sets `next[B] = C`. C passes point 0.
3. Flow 1 is poisoned at point 1. C arrives there first and is released at once, reaches
   the egress, its tail update clears the tail of flow 1, and C is free.
4. C is reissued to flow 0 (sequence 1), so `next[A] = C`. Pool 0 drops it, point 0
   releases it as a skip after A, and at point 1 it is stored, because A is still in
   pool 1.
5. B arrives at point 1 and is released. Its link to C is still valid, since reissuing C
   cleared only C's own link. The pseudo-arrival for C carries flow 1 and sequence 1, and
   C holds flow 0 and sequence 1. Without the check C is released ahead of A.

The first ECC runs of the pipeline model did not finish. With every error kind at once,
one error per run and an arbitrary decoded value, it passed 100 million states in 15 min.
Four changes brought it down. An error now counts only while it is in effect, so a
repaired word returns the model to its error-free states. The first error hits flow 0,
because the flows are interchangeable. A corrupted word decodes to one fixed value. The
sequence numbers and expected values of a poisoned flow with nothing stored, or of an
unordered flow whose ordered packets have left, are set to one value, since no rule
compares them. Each error kind then passed alone in 3.8 to 5.7 million states and 4 to
6 min on one thread.

The message model with one error kind at a time passed 8.9 to 10.6 million states in
10 min on one thread without finishing. Sequence numbers are compared only for equality
within a flow and incremented, so both models now count them from the flow's next
ordered issue, and shifting every number of a flow by one amount changes no rule. This cut both error-free
models by exactly 16, one factor of four per flow, which is what a sound shift of two
flows gives. With the content check, a link of a flow poisoned at a point leads only to
a stored descriptor of that flow, so such links are wiped once none is stored there,
which cut the poisoned-at-point-1 runs from 5.1 to 2.3 million states. The pipeline
model with all three error kinds then took 1.0 million states, and the message model
with all three 5.0 million and 331 s, so `make model` runs it in two parts.

Two runs stopped on errors of the models. A normalized issue shifted the flow before the
new tag had left the free list, so its own sequence number was not shifted, and the
stranded-descriptor invariant failed after 36 states. The quiet-pipeline invariant read
the released count of an unordered flow after it had been wiped. Both were fixed in the
models.

The figures before and after are listed below.

| Item | Before the ECC outcomes | Shipped |
|---|---|---|
| Message model, no errors | 4,881,984 states, 200 s | 305,124 states, 15 s |
| Pipeline model, no errors | 1,726,128 states, 46 s | 107,883 states, 5 s |
| Message model, expected-entry errors | 10.6 million states at 10 min, unfinished | 3,085,809 states, 190 s |
| Pipeline model, one error of any kind | 102 million states at 15 min, unfinished | 1,005,494 states, 50 s |
| Variants that must fail | 3 | 7 |
| Content check alone, liveness | unchecked after 1,500 s | 299 s, no error |

## 4. Not checked

The models leave out single-bit errors, errors in the link, stored-state, free-list,
release-FIFO and clear-queue arrays (which carry no check bits), the register bus,
counters and trace events, resets, the init sweep and the flow-entry error read by the
sweep, no-flow drops, overflow of the clear queue, and more than three tags, two flows
and two points. Sequence numbers are modulo 4. The pipeline model asks for a read-back in
the release cycle of the lost descriptor and does not hold later releases behind it, so
a read-back late after a long FIFO wait is covered only by the argument that nothing
writes a released tag's stored-state word. Two errors in effect at once ran only in the
pipeline model, by hand. The message model keeps a buffer whose handle is lost out of
the ownership check instead of counting it. The earlier counterexamples run as directed
cases in the reorder unit test (`tests/unit/reorder`), and the ECC sequences above do
not yet.
