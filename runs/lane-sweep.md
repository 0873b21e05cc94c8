# Lane rate sweep

We fed the sweep cases through one lane's RTL in Verilator (`make lane-sweep`, Verilator 5.046) and
checked every record against the bit-exact model's `Lane` for the same update order. Each case has
four links, and each link ran as its own scan: a clear, every row that passes the filter offered as
one update a cycle, then the end-of-scan token and the flush. The figures below come from that
script on the lane RTL with the block RAM output register (S1 to S7, admission counting S1 to
S5), built by `make lane-bench LANE_BUILD=build/h-lane/lane` and run as
`tests/lane/sweep.py --jobs 4` with and without `--bucket-depth 32`. The figures of the earlier
pipeline (S1 to S5, admission counting S1 to S4, commit 868432c) are given beside them.

The spill path is a sink on the lane's record port. It takes a record as a burst of 14 words and
starts one only when its token bucket holds a whole record. The bucket gains one record every
137.1 core cycles, which is a lane's share of the spill rate (0.547 M records/s at 75 MHz, Spill,
log and drain in the specification), and holds at most two records. The real eviction FIFO holds
32 records, so we also ran the sweep once with a bucket of 32 (`sweep.py --bucket-depth 32`) to
see how much the small depth costs.

## Results

Updates per cycle counts the cycles from the first update taken to the last. Evictions and overflow
evictions are records sent, summed over the four links. Flush cycles run from the end-of-scan token
to the END record's last word, worst link.

| Case | Updates | Updates per cycle, bucket 2 (earlier) | Updates per cycle, bucket 32 (earlier) | Evictions per update | Overflow evictions | Flush records | Flush cycles (earlier) | Records against the model |
|---|---|---|---|---|---|---|---|---|
| groups_400 | 25,600 | 0.934 (0.944) | 0.979 (0.985) | 0.0036 | 0 | 1,600 | 54,741 (54,739) | equal |
| groups_600 | 38,400 | 0.246 (0.247) | 0.250 (0.250) | 0.0300 | 0 | 2,361 | 81,826 (81,866) | equal |
| groups_800 | 51,200 | 0.081 (0.081) | 0.082 (0.082) | 0.0901 | 0 | 2,957 | 102,882 (102,897) | equal |
| groups_1000 | 64,000 | 0.043 (0.043) | 0.044 (0.044) | 0.1684 | 0 | 3,370 | 116,951 (116,952) | equal |
| dense_1024 | 65,536 | 1.000 (1.000) | 1.000 (1.000) | 0 | 0 | 4,096 | 140,296 (140,294) | equal |
| hot_below | 32,768 | 0.881 (0.892) | 0.918 (0.929) | 0 | 284 | 4 | 1,057 (1,052) | equal |
| hot_above | 32,768 | 0.775 (0.782) | 0.801 (0.809) | 0 | 324 | 4 | 1,070 (1,064) | equal |

## What it shows

- On every link of every case the lane sent exactly the model's records in the model's order:
  evictions, overflow evictions, the flush in index order with bank 0 first, and END. The record
  counts also equal the `lane` field of each case.
- Dense keys in direct mode run at one update a cycle and never evict.
- With evictions the lane runs at the spill share divided by the evictions per update (0.0073 /
  0.0300 = 0.24 at 600 groups), so the spill path and not the pipeline sets the rate. The admission
  rule stalls the input once the victim buffer holds three records (four before the output
  register added a stage), which is why even 400 groups lose 7 % with the two-record bucket and
  2 % with the 32-record one.
- The hot group just below the bound (114 rows a partial) took 0.881 updates a cycle when offered
  one a cycle, above the 0.828 a link delivers at 62.08 M rows/s. Just above the bound (100 rows a
  partial) it took 0.775, above the 0.729 that the spill share allows at 100 rows a partial
  (0.547 M/s times 100 is 54.7 M rows/s). The excess is the starting credit of the bucket and the
  victim buffer, which counts for about ten records in an 8,192-row scan.
- A flush is paced by the sink at about 137 cycles a record.

## What it does not show

- The cases have 16 rows a key, so their eviction rates include the start of the scan. They are
  far above the steady-state figures in the specification (Resident capacity): 3.0 % of updates at
  600 groups against about 0.5 %. The sweep measures these row orders, not the steady state.
- Updates were offered every cycle, not at a link's 82.8 % with page gaps, so the hot-group rates
  say the link rate is sustainable on average but were not measured at it.
- The sink is a token bucket, not the eviction FIFO, the spill engine and the SDRAM.
- No reset or abort happens in these runs.
- The lane's clock rate is not part of this run.

## Random streams

`make lane-random` (tests/lane/random_streams.py) plays 240 random streams into the same bench and
compares every record with the model: one to three scans each, hashed or direct keys, colliding
key sets and hot keys, contributions near the 72-bit limits, random marks, idle gaps, resets in
mid-scan, and sinks that take a word with probability 5 %, 30 % or 100 % or at the spill share. On
the lane RTL with the output register all 240 streams (323,183 updates) gave the model's records.
With S7 dropped from the forwarding in a copy of the RTL, 207 of the 240 streams failed.

## Check of the check

With the overflow restart removed from a copy of the RTL, the same target failed `hot_below` on
all four links (the lane sent a FLUSH record where the model sends the first OVERFLOW record), and
the sweep exited with status 1. Four other single faults (no write-behind forwarding, no S4 result
bypass, a replacement bit that never toggles, admission without its margin of one) each failed 16
to 23 of the 28 links in the same way. These faults were planted in the earlier pipeline. In the
current one, dropping S7 from the forwarding failed 16 of the 28 links, in groups_400, groups_600,
groups_800, groups_1000 and dense_1024, and the sweep exited with status 1. The hot-group cases
passed with that fault, because a hot group is updated every cycle and S7's place is then always
held by a younger stage.

## After the hash moved into the expression unit

The lane now takes each update's candidate indices with the update, and the bench drives them from
the model's hash. The sweep on that RTL gave the same records on all 28 links and the same
rates, except `hot_above` at 0.774 updates a cycle against 0.775, and flush cycles a few fewer
(groups_1000: 116,808 against 116,951), because updates no longer wait three cycles for their
hash. `make lane-random` gave 240 of 240 streams equal to the model. In 18 of them a reset
in mid-scan now leaves one to three more records of the cut scan, because the updates that waited
in the lane's hash stages used to be dropped by the reset.
