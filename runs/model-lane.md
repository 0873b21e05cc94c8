# Lane pipeline model

The aggregation lane's read-modify-write pipeline is modelled cycle by cycle in
`model/murphi/lane.m`. One rule is one `core_clk` cycle. In it the input offers nothing, an update
(key and contribution) or the end of the scan, and the victim buffer may give up one record. The
model holds both banks, the replacement bit, the stage registers S1 to S7, the victim buffer, the
flush walk with its END record, and the clear. The RAM is read at the edge that ends S1, and its
data reach S3 through S2, the block RAM's output register. Forwarding matches on bank and index:
the key half from S4, S5, S6, S7 or the RAM data in S3, the value half from S5 in S4, else from the
S3 pre-selection out of S5, S6, S7 or the RAM. A RAM read at the edge of a write to the same
address returns the old data. The only stall is the admission bubble in S1, plus the flush and END
waiting for room.

| Quantity | Model | Lane |
|---|---|---|
| Entries a bank | 2 | 512 |
| Keys | 3 (a scalarset) | any |
| Candidate indices | chosen at start, seeded (two candidates) or direct (one) | hash or key[9:1] |
| Updates a scan | 3, and 2 in the first scan | unbounded |
| Slots | one SUM, 2-bit signed, model value v standing for v × 2^70 | six of 72 bits |
| Victim buffer | 1, 2 or 6 records, chosen at start | 8 |
| Drain | one record in any cycle, or none | one record in 14 cycles at best |
| Clear | 2 cycles | 512 cycles |

The admission rule is kept as it is (free entries at least the updates in S1 to S5 plus one). A
buffer of 6 is the least that still admits at full rate. Buffers of 1 and 2 throttle within a scan
of three updates, which is where the rule is tested, because a buffer of 6 never refuses one.

We cut the scan from four updates to three when S2 and S7 were added. With four updates and the
same buffers the model reached 6.1 M states, and on 4 threads the liveness proof still had 5.4 M
of them open after four and a half minutes. A first scan of one update instead of two left it
above 4 M states. At three updates the state count is 1.09 M.

## Run

```
rumur --deadlock-detection stuck model/murphi/lane.m --output build/h-lane/murphi/lane.c
gcc -O2 -mcx16 -std=gnu11 -o build/h-lane/murphi/lane build/h-lane/murphi/lane.c -lpthread
build/h-lane/murphi/lane
```

The verifier exits with 1 on any error, including a cover that is never reached. The machine was
shared with other jobs (load about 20 on 15 cores) during these runs.

| Run | Threads | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| rumur v2025.02.02, gcc 12.4 | 15 | 1,087,652 | 2,300,199 | 77 s (93 s CPU, 89 MB) | No error found |
| same, `--threads 4` | 4 | 1,087,652 | 2,300,199 | 52 s (90 s CPU) | No error found |
| same, `--threads 1` | 1 | 1,087,652 | 2,300,199 | 100 s (87 s CPU) | No error found |

```
	cover "overflow eviction" hit 24320 times
	cover "direct mode replacement eviction" hit 20320 times
	cover "key half from S4" hit 44928 times
	cover "key half from S7 alone" hit 42496 times
	cover "value half from S5 at S4" hit 29696 times
	cover "eviction in flight meets its key" hit 1280 times
	cover "admission refused" hit 15344 times
```

"Key half from S7 alone" is a state in which S7 is the only stage that holds the place that the
update in S3 reads, which is the forwarding that the output register added.

## Checks

| Property | Check in the model |
|---|---|
| Ownership | A key is resident at most once in the table as it will be once the writes in flight land: the RAM, overlaid with the entry that S5 writes at this edge and then with the key half that S4 settled in its S3. A key found valid in both banks in S3 is also an error. |
| Data | For every key, its value in the RAM overlaid with S5's entry, plus S5's victim, plus the victim buffer, equals the sum of the key's contributions that have passed S4, less those drained. At the END record every key's remainder is zero and every update has drained. |
| Order | Every entry and record carries, as ghost state, the number of the key's last update folded in. Records of one key drain with rising numbers. |
| No lost update | A hit in S4 finds the entry holding the key's previous update. |
| No stall halfway | A victim push never finds the buffer full, counted without the same cycle's drain. |
| Progress | From every state after the first scan, the only one that may abort, the scan can end with its END record drained (a `liveness` property). An open scan with an empty pipeline also counts as a goal, because its end-of-scan successor must itself reach one. |

The clear must leave every entry invalid. Reading a field that is undefined is an error in rumur,
so a value half used before it was forwarded or read is caught too (the assertion "value half of
the target not found").

## Mutations

`model/murphi/lane_cases.py` plants each fault in a copy of the model in a build folder, runs it on
one thread so that the trace is the shortest, and writes the trace as
`tests/cases/murphi/lane_mutation_<name>.json`. A case holds the last scan of the trace cycle by
cycle, the keys (direct mode) or the candidate pattern (seeded), and the records that a correct lane
writes for those cycles, taken from the bit-exact model. The traces below came from
`python3 model/murphi/lane_cases.py --build build/h-lane/mutants`.

| Mutation | Change | First failure | States |
|---|---|---|---|
| no_write_behind | S6 and S7 dropped from forwarding | invariant "data" | 167,245 |
| no_write_behind_hit | same, data and ownership invariants off | lost update | 698,810 |
| no_s7_forwarding | S7 dropped from forwarding | invariant "data" | 298,809 |
| no_s7_forwarding_hit | same, data and ownership invariants off | lost update | 691,892 |
| key_forwarding | forwarding matched on key, not bank and index | invariant "data" | 44,335 |
| no_s4_key_forwarding | S4 dropped from key half forwarding | invariant "data" | 44,331 |
| no_alu_bypass | S4 ignores S5's result | value half of the target not found | 44,331 |
| no_s5_preselect | S5 dropped from the S3 pre-selection | value half of the target not found | 90,160 |
| admission_no_margin | admission without the plus one | victim buffer overrun | 1,476,522 |
| admission_counts_four | admission counts S1 to S4 only | victim buffer overrun | 1,125,276 |
| no_bank1_compare | no key compare on bank 1 | invariant "ownership" | 441,786 |
| drain_youngest | victim buffer drains its youngest record | records of one key out of order | 498,024 |
| flush_waits_write_behind | S6 keeps its copy and the flush waits for S6 and S7 | liveness "scan completes" | 772,475 |
| fill_before_hit | fill an invalid bank 0 before comparing bank 1 | none | 1,087,652 |

`fill_before_hit` is equivalent to the design and has no case. No entry becomes invalid during a
scan, so a key resident in bank 1 always has a valid entry in bank 0. The admission cases and
`drain_youngest` hold the drain in the model, which the card's ports cannot do, so at the top level
they check the records and totals only. The earlier hand-written admission case at the full depth
of 8 was removed with the old traces, because its timing no longer held.

## Findings

The model finds no error in the pipeline as designed, so there is no `lane_<n>` case. A variant that
returns unknown data for a read at the edge of a write to the same address also runs without error
(1,084,708 states). The S6 and S7 copies or a younger stage always override that read, so the lane does
not depend on the DP16KD's read-during-write behaviour.

## Decisions for the specification

- Admission is decided for the update that enters S1 at the next edge. It counts the updates now in
  S1 to S5, and the free entries as they stand at the start of the cycle, before S5's push and
  without credit for a drain in the same cycle. A drain takes only a record present at the start of
  the cycle.
- The replacement bit toggles in S3 when an eviction is decided. A fill, a hit or an overflow leaves
  it. In direct mode both banks are read at key[9:1], only bank key[0] is a candidate, a miss on a
  valid entry evicts it, and the bit is neither used nor toggled.
- An overflow victim is the old entry, and the new entry holds this row's contribution alone.
- The flush starts once S1 to S5 are empty (S6 and S7 never write), walks the indices upwards with
  bank 0 before bank 1, and pushes one record a cycle. END follows the last flush record when the
  buffer has room.
- No update is admitted in a cycle in which the clear still writes.
- An abort empties the pipeline and the victim buffer at once and starts the clear.

## Left out

- The hash stages H1 to H3 and everything upstream, the COUNT, MIN and MAX slots, marks and
  overflow flags, and the record format with its reason bits.
- The eviction FIFO, its clock crossing and the drain's pace. Any cycle may drain a record, which
  only adds behaviour.
- The flush walk's own read and write timing. It is one entry a cycle here, with no update in
  flight.
- Aborts after the first scan, which would let the liveness check finish every scan through an
  abort. The first scan, limited to 2 updates, may abort at any cycle.
- Four or more updates in flight at once, since a scan has three. The RTL's S8 copy, which holds
  what the model's S3 pre-selection takes from S7, is not in the model.

## Not run or weak

- Liveness assumes no fairness, so it shows only that a scan can still finish.
- A buffer of 6 never throttles with 3 updates, and a buffer of 1 or 2 never lets three updates run
  back to back.
- Forwarding priority among three older updates to one place at once needs four updates and is not
  reached. The lane bench's random streams (`make lane-random`, hot keys and colliding keys) are
  the only check of it.
- The mutation copies and the read-during-write variant live in the build folder and are not part
  of `make model`. `make model` itself was not run for this record, because it writes the shared
  build folder. The runs above use the same commands in another folder.
