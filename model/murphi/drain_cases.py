import json
import pathlib

OUT = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "murphi"
SCALE = {"links": 2, "log_capacity": 3, "frame_records": 2, "frames_in_network": 2, "acks_in_network": 2}

def W(link, reason, record, **extra):
    e = {"event": "write", "link": link, "reason": reason, "record": record}; e.update(extra); return e
def E(name, **fields):
    e = {"event": name}; e.update(fields); return e

cases = {}

cases["drain_1"] = dict(
  description="Both links end cleanly and reach DONE after the last drain frame, so no frame ever carries link_done.",
  source="drain model with a host that waits for the link_done and link_aborted bits; rumur reports a deadlock",
  events=[E("end_of_scan", link=1), E("end_of_scan", link=0), W(1, "END", 0), W(0, "END", 1),
          E("full_frame", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2),
          E("ack_delivered", next_record=2), E("link_done", link=1), E("link_done", link=0)],
  expect="Both links read DONE in LINK_STATUS and STATUS.busy reads 0 with the log empty. No further drain frame is sent, so the host learns the end of the scan from the registers and not from link_done.")

cases["drain_2"] = dict(
  description="Both links are aborted before writing a record, so no drain frame is sent and link_aborted never reaches the host.",
  source="drain model with a host that waits for the link_done and link_aborted bits; rumur reports a deadlock",
  events=[E("abort", link=1, cause="HOST"), E("abort", link=0, cause="HOST")],
  expect="Both links read ABORTED with cause HOST and STATUS.busy reads 0. No drain frame is sent.")

cases["drain_3"] = dict(
  description="An acknowledgement from another source, above H when sent, arrives after H has passed it.",
  source="drain model with stray acknowledgements in the network; rumur reports invariant \"log frees only records the host holds\" failed",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=1),
          E("stray_ack_sent", next_record=1, note="not from the drain destination, H = 0"),
          E("idle_frame", first_record=0, count=1),
          E("ack_delivered", next_record=1, note="the stray acknowledgement")],
  expect="The card must drop the acknowledgement because it did not come from the drain destination, so A stays 0 until the host acknowledges record 0. An acknowledgement check against H alone would free record 0 here.")

cases["drain_4"] = dict(
  description="An acknowledgement arrives while a resend frame is being read from the log and frees the slot it is about to read.",
  source="drain model with frames read one record at a time; rumur reports a read of a freed log slot in a frame that reaches the host",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=0), E("idle_frame", first_record=0, count=1), W(0, "END", 1),
          E("frame_lost", first_record=0, count=1), E("abort", link=1, cause="HOST"),
          E("idle_frame", first_record=1, count=1), E("timeout", resend_from=0),
          E("full_frame_begin", first_record=0, count=2), E("full_frame_end", first_record=0),
          E("timeout", resend_from=0), E("full_frame_begin", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2),
          E("ack_delivered", next_record=2, note="arrives between the two record reads of the frame being built"),
          E("full_frame_end", first_record=0),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2)],
  expect="The acknowledgement takes effect only after the frame being built is complete, so both records of the last frame are the ones written. The host keeps nothing from that frame, since both records are below its next expected record, link 0 reaches DONE and link 1 reads ABORTED.")

M = {}
M["free_at_send"] = dict(
  description="The log fills while two records are sent but unacknowledged, and the next write must wait.",
  mutant="free space counted from S instead of A (W - S < capacity), so sending frees log space",
  caught_by="Assertion failed: log slot overwritten before its acknowledgement",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=1), W(1, "END", 1), W(0, "EVICT", 2),
          E("full_frame", first_record=0, count=2),
          W(0, "EVICT", 3, expect="held back: W - A equals the capacity until an acknowledgement arrives")],
  expect="Record 3 reaches the log only after an acknowledgement frees record 0's slot. With no further faults and link 0 ending its scan, the host holds every record of both links once and both reach DONE.")
M["out_of_sequence"] = dict(
  description="Two one-record idle frames arrive in reverse order.",
  mutant="host accepts a frame above its next expected record by skipping ahead",
  caught_by="Assertion failed: record accepted out of sequence",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=0), E("idle_frame", first_record=0, count=1),
          W(1, "EVICT", 1), E("idle_frame", first_record=1, count=1),
          E("frame_delivered", first_record=1, count=1, host_acknowledges=0,
            expect="dropped, because first_record 1 is above the next expected record 0")],
  expect="The host takes record 0 when its frame arrives, then record 1 from that frame's resend, and never holds record 1 before record 0.")
M["corrupt_item"] = dict(
  description="A full frame of two records from one link after the other link aborted.",
  mutant="the frame carries a record whose contents differ from the log entry written",
  caught_by="Assertion failed: accepted record differs from the one written",
  events=[W(1, "EVICT", 0), E("abort", link=0, cause="HOST"), E("end_of_scan", link=1), W(1, "FLUSH", 1),
          E("full_frame", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2)],
  expect="Every record arrives with the 80 bytes that were written to the log.")
M["writer_repeats_item"] = dict(
  description="One link writes two eviction records that reach the host in one frame.",
  mutant="the writer stores the same partial twice",
  caught_by="Assertion failed: record accepted twice",
  events=[W(1, "EVICT", 0), W(1, "EVICT", 1), E("full_frame", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2)],
  expect="Records 0 and 1 are two different partials, each held once by the host.")
M["write_after_end"] = dict(
  description="A link writes its END record while the other link still has eviction records in the log.",
  mutant="a link may write a flush record after its END record",
  caught_by="Assertion failed: record accepted after its link's END",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=1), E("end_of_scan", link=0), W(0, "END", 1),
          E("full_frame", first_record=0, count=2), E("frame_repeated", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2),
          W(0, "FLUSH", 2, expect="never written, because link 0 has written its END record"),
          E("idle_frame", first_record=2, count=1),
          E("frame_delivered", first_record=2, count=1)],
  expect="Link 0 writes nothing after its END record. Every FLUSH record of a link precedes its END.")
M["frame_reads_next_slot"] = dict(
  description="A full frame of the first two records.",
  mutant="the drain reads the log one slot ahead of S",
  caught_by="Assertion failed: frame record differs from its record_sequence",
  events=[W(1, "EVICT", 0), W(1, "EVICT", 1), E("full_frame", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2)],
  expect="Record r of a frame carries record_sequence first_record + r.")
M["ack_up_to_write"] = dict(
  description="An acknowledgement above H but not above W reaches the card.",
  mutant="the card accepts an acknowledgement up to W instead of H",
  caught_by="invariant \"pointers in order\" failed",
  events=[W(1, "EVICT", 0), W(1, "EVICT", 1), W(0, "EVICT", 2), E("full_frame", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2),
          E("ack_replaced_above_h", next_record=2, arrives_as=3,
            expect="counted and ignored, because 3 is above H = 2; A stays 0")],
  expect="A stays 0 until a real acknowledgement arrives. After DRAIN_TIMEOUT the card resends from record 0, and record 2 is sent.")
M["ack_frees_one_more"] = dict(
  description="A resend after a timeout is acknowledged while a later record waits in the log.",
  mutant="an acknowledgement frees the slot of record next_record as well",
  caught_by="invariant \"log holds every unacknowledged record\" failed",
  events=[W(1, "EVICT", 0), E("abort", link=1, cause="HOST"), E("end_of_scan", link=0),
          E("idle_frame", first_record=0, count=1), W(0, "FLUSH", 1), E("timeout", resend_from=0),
          E("frame_delivered", first_record=0, count=1, host_acknowledges=1),
          E("ack_delivered", next_record=1, expect="frees record 0 only")],
  expect="Record 1 stays in the log until acknowledged and reaches the host unchanged.")
M["host_acks_ahead"] = dict(
  description="An idle frame overtakes the full frame before it.",
  mutant="the host acknowledges one record beyond what it holds",
  caught_by="invariant \"log frees only records the host holds\" failed",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=1), W(1, "END", 1), W(0, "EVICT", 2),
          E("full_frame", first_record=0, count=2), E("idle_frame", first_record=2, count=1),
          E("frame_delivered", first_record=2, count=1, host_acknowledges=0,
            expect="dropped, first_record 2 is above the next expected record 0"),
          E("ack_delivered", next_record=0, expect="ignored, A stays 0")],
  expect="The host acknowledges only records it holds, so A stays 0 until the full frame arrives.")
M["host_forgets_record"] = dict(
  description="One record in an idle frame.",
  mutant="the host advances past a record without keeping it",
  caught_by="invariant \"host holds only records sent\" failed",
  events=[W(1, "EVICT", 0), E("idle_frame", first_record=0, count=1),
          E("frame_delivered", first_record=0, count=1, host_acknowledges=1)],
  expect="The host keeps record 0 for its merge and acknowledges next_record 1.")
M["frame_first_ahead"] = dict(
  description="One record in an idle frame.",
  mutant="the frame header gives first_record one above S",
  caught_by="invariant \"network carries only records sent\" failed",
  events=[W(1, "EVICT", 0), E("idle_frame", first_record=0, count=1)],
  expect="The frame carries first_record 0, the record_sequence of its first record.")
M["done_at_send"] = dict(
  description="A link's END record is sent but not yet acknowledged.",
  mutant="DRAINING ends when S passes the END record instead of A",
  caught_by="invariant \"DONE only after the host holds every record of the link\" failed",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=0), W(0, "END", 1), E("full_frame", first_record=0, count=2),
          E("link_done", link=0, expect="not yet: link 0 stays DRAINING until an acknowledgement with next_record 2")],
  expect="LINK_STATUS[0].state reads DRAINING until the acknowledgement for record 1 arrives, then DONE.")
M["end_clears_count"] = dict(
  description="One link is aborted and the other ends with one eviction record and its END.",
  mutant="the link's count of written records is cleared when its END is written",
  caught_by="invariant \"finished scan leaves the host exactly the records of each DONE link\" failed",
  events=[W(1, "EVICT", 0), E("abort", link=0, cause="HOST"), E("end_of_scan", link=1), W(1, "END", 1),
          E("full_frame", first_record=0, count=2),
          E("frame_delivered", first_record=0, count=2, host_acknowledges=2),
          E("ack_delivered", next_record=2), E("link_done", link=1)],
  expect="The host's merge holds link 1's records 0 and 1 and nothing from link 0.")
M["no_timeout"] = dict(
  description="The only drain frame is lost.",
  mutant="no resend timeout",
  caught_by="deadlock",
  events=[W(1, "EVICT", 0), E("end_of_scan", link=1), W(1, "END", 1), E("full_frame", first_record=0, count=2),
          E("frame_lost", first_record=0, count=2), E("abort", link=0, cause="HOST")],
  expect="After DRAIN_TIMEOUT with A at 0 the card resends records 0 and 1, the host acknowledges 2 and link 1 reaches DONE.")
M["timeout_to_high"] = dict(
  description="An idle frame is lost while the network holds two frames, after reordering, repetition and a stale acknowledgement.",
  mutant="the resend timeout moves S to H instead of A",
  caught_by="liveness property \"scan can finish\" violated",
  events=[W(1, "EVICT", 0), E("idle_frame", first_record=0, count=1), W(0, "EVICT", 1), W(1, "EVICT", 2),
          E("end_of_scan", link=1), E("frame_repeated", first_record=0, count=1),
          E("frame_delivered", first_record=0, count=1, host_acknowledges=1),
          E("full_frame", first_record=1, count=2),
          E("frame_delivered", first_record=1, count=2, host_acknowledges=3),
          E("ack_delivered", next_record=3), E("ack_repeated", next_record=1),
          W(1, "END", 3), E("idle_frame", first_record=3, count=1), W(0, "EVICT", 4),
          E("abort", link=0, cause="HOST"), E("idle_frame", first_record=4, count=1, lost=True),
          E("frame_delivered", first_record=0, count=1, host_acknowledges=3),
          E("frame_repeated", first_record=3, count=1),
          E("frame_delivered", first_record=3, count=1, host_acknowledges=4)],
  expect="After DRAIN_TIMEOUT the card resends from A, so record 4 reaches the host, link 1 reaches DONE and the log empties.")

def dump(path, case):
    lines = ["{", '  "generator": "model/murphi/drain_cases.py",']
    keys = [k for k in case if k != "events"]
    for k in keys[:2] + ["scale"] + keys[2:]:
        v = SCALE if k == "scale" else case[k]
        lines.append(f'  {json.dumps(k)}: {json.dumps(v)},')
    lines.append('  "events": [')
    lines.append(",\n".join("    " + json.dumps(e) for e in case["events"]))
    lines.append("  ]")
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")

for name, case in cases.items():
    dump(OUT / f"{name}.json", case)
for name, case in M.items():
    c = {"description": case["description"],
         "source": f"drain model mutation {name}: {case['mutant']}",
         "caught_by": case["caught_by"], "expect": case["expect"], "events": case["events"]}
    dump(OUT / f"drain_mutation_{name}.json", c)
