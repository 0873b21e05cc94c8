# Lane pipeline model

The aggregation lane's read-modify-write pipeline is modelled cycle by cycle in
`model/murphi/lane.m`. One rule is one `core_clk` cycle. In it the input offers nothing, an update
(key and contribution) or the end of the scan, and the victim buffer may give up one record. The
model holds both banks, the replacement bit, the stage registers S1 to S5, the victim buffer, the
flush walk with its END record, and the clear. Forwarding matches on bank and index: the key half
from S3, S4, S5 or the RAM read in S2, the value half from S4 in S3, else from the S2 pre-selection
out of S4, S5 or the RAM. A RAM read at the edge of a write to the same address returns the old
data. The only stall is the admission bubble in S1, plus the flush and END waiting for room.

| Quantity | Model | Lane |
|---|---|---|
| Entries a bank | 2 | 512 |
| Keys | 3 (a scalarset) | any |
| Candidate indices | chosen at start, seeded (two candidates) or direct (one) | hash or key[9:1] |
| Updates a scan | 4, and 2 in the first scan | unbounded |
| Slots | one SUM, 2-bit signed, model value v standing for v × 2^70 | six of 72 bits |
| Victim buffer | 2 or 5 records, chosen at start | 8 |
| Drain | one record in any cycle, or none | one record in 14 cycles at best |
| Clear | 2 cycles | 512 cycles |

The admission rule is kept as it is (free entries at least the updates in S1 to S4 plus one). A
buffer of 5 is the least that still admits at full rate, and every record it holds throttles at
once. A buffer of 2 throttles after a few updates, which is where the rule is tested, because with
4 updates a buffer of 5 never refuses an update.

## Run

```
rumur --deadlock-detection stuck model/murphi/lane.m -o build/murphi-lane/lane.c
gcc -O2 -mcx16 -std=gnu11 -o build/murphi-lane/lane build/murphi-lane/lane.c -lpthread
build/murphi-lane/lane
```

The verifier exits with 1 on any error, including a cover that is never reached.

| Run | Threads | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| rumur v2025.02.02, gcc 12.4 | 15 | 2,049,858 | 5,161,462 | 73 s (205 s CPU, 153 MB) | No error found |
| same, `--threads 4` | 4 | 2,049,858 | 5,161,462 | 133 s | No error found |
| same, `--threads 1` | 1 | 2,049,858 | 5,161,462 | 257 s | No error found |

Exploration takes 10 s on 15 threads, 38 s on 4 and 158 s on 1, and the liveness proof the rest.
Generating and compiling the verifier adds 13 s, so even the single-thread run stays under five
minutes (rumur takes the thread count from the machine that generates the C).

```
	cover "overflow eviction" hit 102448 times
	cover "direct mode replacement eviction" hit 82048 times
	cover "key half from S5" hit 252288 times
	cover "value half from S4 at S3" hit 162048 times
	cover "eviction in flight meets its key" hit 13312 times
	cover "admission refused" hit 40416 times
```

## Checks

| Property | Check in the model |
|---|---|
| Ownership | A key is resident at most once in the table as it will be once the writes in flight land: the RAM, overlaid with the entry that S4 writes at this edge and then with the key half that S3 settled in its S2. A key found valid in both banks in S2 is also an error. |
| Data | For every key, its value in the RAM overlaid with S4's entry, plus S4's victim, plus the victim buffer, equals the sum of the key's contributions that have passed S3, less those drained. At the END record every key's remainder is zero and every update has drained. |
| Order | Every entry and record carries, as ghost state, the number of the key's last update folded in. Records of one key drain with rising numbers. |
| No lost update | A hit in S3 finds the entry holding the key's previous update. |
| No stall halfway | A victim push never finds the buffer full, counted without the same cycle's drain. |
| Progress | From every state after the first scan, the only one that may abort, the scan can end with its END record drained (a `liveness` property). An open scan with an empty pipeline also counts as a goal, because its end-of-scan successor must itself reach one. |

The clear must leave every entry invalid. Reading a field that is undefined is an error in rumur,
so a value half used before it was forwarded or read is caught too (the assertion "value half of
the target not found").

## Mutations

Each mutation is a change to a copy of the model in the build folder. The traces are kept as
regression cases, `tests/cases/murphi/lane_mutation_<name>.json`, with the lane input cycle by
cycle, the keys (direct mode) or candidate pattern (seeded), and the records that a correct lane
writes. The mutation runs use one thread, so their traces are the shortest.

| Mutation | Change | First failure | States |
|---|---|---|---|
| no_write_behind | S5 dropped from forwarding | invariant "data" | 170,861 |
| no_write_behind_hit | same, data and ownership invariants off | lost update | 913,261 |
| key_forwarding | forwarding matched on key, not bank and index | invariant "data" | 17,661 |
| no_s3_key_forwarding | S3 dropped from key half forwarding | invariant "data" | 17,657 |
| no_alu_bypass | S3 ignores S4's result | value half of the target not found | 17,657 |
| no_s4_preselect | S4 dropped from the S2 pre-selection | value half of the target not found | 55,842 |
| admission_no_margin | admission without the plus one | victim buffer overrun | 2,177,364 |
| no_bank1_compare | no key compare on bank 1 | invariant "ownership" | 677,884 |
| drain_youngest | victim buffer drains its youngest record | records of one key out of order | 782,774 |
| flush_waits_write_behind | S5 holds its copy and the flush waits for it | liveness "scan completes" | 1,556,549 |
| fill_before_hit | fill an invalid bank 0 before comparing bank 1 | none | 2,049,858 |

`fill_before_hit` is equivalent to the design and has no case. No entry becomes invalid during a
scan, so a key resident in bank 1 always has a valid entry in bank 0. The admission case is
written at the real depth of 8 as well: ten updates alternating two keys on one direct-mode entry
with the drain held, where the tenth must wait.

## Findings

The model finds no error in the pipeline as designed, so there is no `lane_<n>` case. A variant that
returns unknown data for a read at the edge of a write to the same address also runs without error
(2,034,434 states). The S5 copy or a younger stage always overrides that read, so the lane does not
depend on the DP16KD's read-during-write behaviour.

## Decisions for the specification

- Admission is decided for the update that enters S1 at the next edge. It counts the updates now in
  S1 to S4, and the free entries as they stand at the start of the cycle, before S4's push and
  without credit for a drain in the same cycle. A drain takes only a record present at the start of
  the cycle.
- The replacement bit toggles in S2 when an eviction is decided. A fill, a hit or an overflow leaves
  it. In direct mode both banks are read at key[9:1], only bank key[0] is a candidate, a miss on a
  valid entry evicts it, and the bit is neither used nor toggled.
- An overflow victim is the old entry, and the new entry holds this row's contribution alone.
- The flush starts once S1 to S4 are empty (S5 never writes), walks the indices upwards with bank 0
  before bank 1, and pushes one record a cycle. END follows the last flush record when the buffer
  has room.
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

## Not run or weak

- Liveness assumes no fairness, so it shows only that a scan can still finish.
- A buffer of 5 never throttles with 4 updates, and a buffer of 2 never lets four updates run back
  to back. A record held while four updates are in flight would take 6 updates, which is not run.
- The mutation copies and the read-during-write variant live in the build folder and are not part of
  `make model`.

## `make model`

`make model` on commit bd1583c ran both models back to back while other jobs loaded the machine:
drain 3,039,386 states in 126 s, lane 2,049,858 states in 125 s, both
"No error found", make exit 0 after 4 min 33 s in all.
