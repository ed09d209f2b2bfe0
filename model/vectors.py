"""Write the testbench vector files from the cases in tests/cases/.

Usage: python3 -m model.vectors [--cases DIR] [--out DIR] [--summary FILE]
"""

import argparse
import json
from pathlib import Path

from .inflate_model import FLAG_UNCOMPRESSED, InflatePartition, link_beats
from .streams import stream_beats
from .timing import COPY_BYTES, PARTITION_HOLD_CYCLES, copy_exit_cycles, trailer_cycles

ROOT = Path(__file__).resolve().parents[1]

INGRESS_DIGITS = 24
LINK_DIGITS = 72
EGRESS_DIGITS = 146
HOST_DIGITS = 24
CODES_DIGITS = 16
ENDS_DIGITS = 12


def ingress_word(beat):
    keep = (1 << len(beat.data)) - 1
    return (int.from_bytes(beat.data, "little") | keep << 64 | beat.last << 72
            | beat.user << 73 | beat.gap << 80)


def link_word(beat):
    data, count, kind, flags, skip = beat
    return data | count << 256 | kind << 262 | flags << 263 | skip << 287


def trailer_word(message, beats, shared):
    """Timing of one message's trailer at the partition's ports: its last ingress beat, the
    cycles from that beat's acceptance to the trailer, and whether the bench times it. It does
    when the beat waited PARTITION_HOLD_CYCLES, so that the partition has drained, and the model
    knows the exit exactly."""
    compressed = not message.flags & FLAG_UNCOMPRESSED
    late = message.late_codes if compressed else 0
    timed = (beats[message.beat].gap >= PARTITION_HOLD_CYCLES and not shared
             and not message.aborted and not message.fragmented and len(message.data) > 0
             and not (compressed and (not message.tail_header or not message.late_codes_only
                                      or any(length > COPY_BYTES
                                             for length in message.late_copies))))
    cycles = copy_exit_cycles(compressed, late) + trailer_cycles(compressed)
    return message.beat | cycles << 20 | int(timed) << 32


def write_hex(path, words, digits):
    lines = [format(word, "0%dx" % digits) for word in words]
    for line in lines:
        if len(line) != digits:
            raise ValueError("%s: word wider than %d digits" % (path, digits))
    lines.append("f" * digits)
    path.write_text("\n".join(lines) + "\n")


def inflate_run(case, out):
    beats = stream_beats(case["segments"])
    partition = InflatePartition()
    messages = partition.run(beats)
    name = case["run"]
    write_hex(out / (name + ".in.hex"), [ingress_word(beat) for beat in beats], INGRESS_DIGITS)
    high = min(partition.codes_high, 0xFFFFFFFF)
    write_hex(out / (name + ".codes.hex"), [partition.codes_low | high << 32], CODES_DIGITS)
    link = link_beats(messages)
    write_hex(out / (name + ".out.hex"), [link_word(beat) for beat in link], LINK_DIGITS)
    last_beats = [message.beat for message in messages]
    words = [trailer_word(message, beats, last_beats.count(message.beat) > 1)
             for message in messages]
    write_hex(out / (name + ".ends.hex"), words, ENDS_DIGITS)
    return {"beats in": len(beats), "messages": len(messages),
            "aborts": sum(m.aborted for m in messages),
            "bytes": sum(len(m.data) for m in messages), "codes": partition.codes,
            "counted": "%d to %d" % (partition.codes_low, partition.codes_high),
            "link beats": len(link), "timed": sum(word >> 32 & 1 for word in words)}


def merger_run(case, out):
    from .merger_run import run_case
    return run_case(case, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--out", type=Path, default=ROOT / "tb" / "vectors")
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--level", choices=["inflate", "feed_merger"], action="append")
    arguments = parser.parse_args()
    levels = arguments.level or ["inflate", "feed_merger"]
    summary = []
    for level in levels:
        out = arguments.out / level
        out.mkdir(parents=True, exist_ok=True)
        for path in sorted((arguments.cases / level).glob("*.json")):
            case = json.loads(path.read_text())
            writer = inflate_run if level == "inflate" else merger_run
            figures = writer(case, out)
            line = "%s/%s: %s" % (level, case["run"],
                                  ", ".join("%s %s" % item for item in figures.items()))
            summary.append(line)
            print(line)
    if arguments.summary:
        arguments.summary.parent.mkdir(parents=True, exist_ok=True)
        arguments.summary.write_text("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()
