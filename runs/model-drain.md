# Drain protocol model

The drain protocol is modelled as messages in `model/murphi/drain.m`. The card keeps the spill log
with its W, A, S and H pointers, two links write eviction, flush and END records into it, and the
drain sends full and idle frames and goes back to A on the resend timeout. The network carries drain
frames one way and acknowledgements the other, and may lose, repeat, reorder or delay any of them.
The host accepts records in sequence and acknowledges every frame it receives. Sizes are cut to the
smallest at which requests meet:

| Quantity | Model | Card |
|---|---|---|
| Links | 2 | 4 |
| Records a link writes | up to 2, then END | unbounded |
| Log capacity | 3 records | 838,860 records |
| Records in a full frame | 2 | 18 |
| Frames in the network | 2 | unbounded |
| Acknowledgements in the network | 2 | unbounded |

A frame sent into a full network is lost. The idle timer and the resend timeout are taken as able to
expire at any moment (the timeout only while A < H), which only adds behaviour. Both links are
symmetric, so `Link` is a scalarset, and that halves the state count.

## Run

```
rumur --deadlock-detection stuck model/murphi/drain.m -o build/murphi-drain/drain.c
gcc -O2 -mcx16 -std=gnu11 -o build/murphi-drain/drain build/murphi-drain/drain.c -lpthread
build/murphi-drain/drain
```

The verifier exits with 1 on any error, including a cover that is never reached.

| Run | Threads | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| rumur v2025.02.02, gcc 12.4 | 15 | 3,039,386 | 33,656,859 | 97 s (312 s CPU, 157 MB) | No error found |
| same, `--threads 4` | 4 | 3,039,386 | 33,656,859 | 147 s | No error found |
| same, `--threads 1` | 1 | 3,039,386 | 33,656,859 | 365 s | No error found |

The liveness proof runs on one thread and takes 80 s to 110 s of each run. The single-thread run
is over the five-minute limit, so the model needs a machine with at least four threads (rumur takes
the thread count from the machine that generates the C).

```
	cover "log full while a link has a record to write" hit 398709 times
	cover "frame above the next expected record dropped" hit 212457 times
	cover "frame partly duplicate" hit 387543 times
	cover "acknowledgement above H ignored" hit 3985286 times
	cover "one link done and the other aborted with records written" hit 49834 times
```

## Checks

| Property | Check in the model |
|---|---|
| Ownership | A record below the host's next expected record is the host's, and every other written record is in the log (A to W), with its slot holding it. A never passes the host's next expected record, and a slot is written only once its record has been acknowledged. |
| Data | Each accepted record equals the one written at its sequence and is accepted at most once, never after its link's END. At the end, the host holds exactly the records of every DONE link. |
| Order | The host accepts records with record_sequence 0, 1, 2 and so on, without gaps. |
| Deadlock | No reachable state is stuck unless every record is acknowledged and every link is DONE or ABORTED. |
| Progress | From every reachable state such a finished state can still be reached (a `liveness` property). |
| DONE | A DONE link's records and END are all held by the host. |

Among unexpected messages we treat these as legal, counted or dropped: an acknowledgement at or
below A, one above H, a frame above the host's next expected record, and duplicate records. What the
protocol rules out is an error: a frame record whose record_sequence differs from first_record plus
its place, a record that differs from the one written, a record repeated or arriving after its
link's END, a frame carrying a record never sent, and a host acknowledging a record it does not
hold.

## Mutations

Each mutation is a one-line change to a copy of the model in the build folder, with the covers
removed so that only a check can fail it. Every check fails first on one of them.

| Mutation | Change | First failure | States |
|---|---|---|---|
| free_at_send | free space counted from S instead of A | log slot overwritten before its acknowledgement | 223 |
| out_of_sequence | host skips ahead to a frame above its next expected record | record accepted out of sequence | 234 |
| corrupt_item | frame record contents altered | accepted record differs from the one written | 73 |
| writer_repeats_item | a partial is written twice | record accepted twice | 70 |
| write_after_end | flush record allowed after END | record accepted after its link's END | 1,001 |
| frame_reads_next_slot | frame read one slot ahead of S | frame record differs from its record_sequence | 62 |
| ack_up_to_write | acknowledgement accepted up to W instead of H | pointers in order | 426 |
| ack_frees_one_more | acknowledgement frees the slot of next_record too | log holds every unacknowledged record | 272 |
| host_acks_ahead | host acknowledges one past what it holds | log frees only records the host holds | 803 |
| host_forgets_record | host advances without keeping record 0 | host holds only records sent | 41 |
| frame_first_ahead | first_record one above S | network carries only records sent | 10 |
| done_at_send | DONE when S passes END | DONE only after the host holds every record of the link | 58 |
| end_clears_count | link's record count cleared at END | finished scan leaves the host exactly the records of each DONE link | 891 |
| no_timeout | resend timeout removed | deadlock | 377 |
| timeout_to_high | timeout sets S to H | liveness property "scan can finish" violated | 507,563 |

Each trace is kept as a regression case, `tests/cases/murphi/drain_mutation_<name>.json`. A case
lists the events of the trace (records written, frames and acknowledgements sent, lost, repeated or
delivered, timeouts, aborts, links reaching DONE) at the model's sizes, and states what a correct
drain does at the step where the mutant went wrong.

## Findings

The model as written finds no error. Three variants, kept in the build folder, give counterexamples
that the specification has to settle. Each is a case in `tests/cases/murphi`.

- **link_done and link_aborted cannot end a scan** (`drain_1`, `drain_2`). With a host that waits
  for these bits, rumur finds a deadlock in a fault-free scan: both END records go in one frame, the
  host acknowledges it, both links become DONE, and no further frame is ever sent. Two links aborted
  before writing a record give the same result with no frame at all. A zero-record status frame
  would not help, because nothing acknowledges it. We propose that the host takes a link's records
  as complete when it accepts the link's END record, and ends a scan when STATUS.busy reads 0, taking
  DONE and ABORTED from LINK_STATUS. The header bits stay as a hint.
- **A check against H does not stop a stray acknowledgement** (`drain_3`). An acknowledgement sent
  from elsewhere with next_record 1 while H is 0 is still in the network when record 0 is sent. It
  then lies within (A, H], A moves to 1, and the log frees a record that the host does not hold. We
  propose that the card applies an acknowledgement only when it comes from the drain destination
  set by START. The main model delivers an acknowledgement above H at once, since one that waits
  cannot be told from a real one.
- **An acknowledgement during frame assembly** (`drain_4`). With each record read from the log in
  its own step, an acknowledgement can free a slot that a resend frame is about to read, and the
  frame then carries a record other than the one at its place. The host discards it as a duplicate,
  because it lies below the next expected record. With the record_sequence check limited to
  accepted records, that variant runs without error (8,689,369 states, 345 s), so no data is lost.
  We propose that an acknowledgement takes effect only between frames, so that a frame always
  carries the records written at its places. The main model builds a frame in one step.

## Decisions for the specification

- The host acknowledges every drain frame, including dropped and duplicate ones, with its next
  expected record. This is what recovers a lost acknowledgement.
- From a frame with first_record at or below its next expected record, the host accepts the
  records from that record on. It accepts an aborted link's records in sequence like any other, so
  that they are acknowledged and leave the log, and drops them from the merge.
- W moves only once a whole record is in the log, so an abort never leaves part of a record
  counted.
- The points proposed under Findings.

## Left out

- Scans after the first, host restarts and how a host chooses its first next expected record. We
  expect a host to start from LOG_ACKED read while STATUS.busy is 0.
- Wrap-around of record_sequence modulo 2^32. The window from A to W is at most the capacity, far
  below 2^31, so comparisons taken modulo 2^32 are unambiguous.
- The timers' lengths and so any rate or latency, the SDRAM, the eviction FIFOs and lane back
  pressure (a full log simply holds back the writer), frame_sequence, NOT_STARTED links, domain
  resets and the register port.

## Not run or weak

- The liveness check assumes nothing about fairness, so it shows only that the scan can still
  finish, not that it will. A timeout that fires without effect hides a stuck state from the
  deadlock check, which is why `timeout_to_high` fails only on liveness.
- The variants and mutation copies live in the build folder and are not part of `make model`.
