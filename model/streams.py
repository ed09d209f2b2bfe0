"""Ingress segments of a case, cut into AXI4-Stream beats."""

from .inflate_model import Beat

BEAT_BYTES = 8
MAX_GAP = 0xFFFF


def segment_beats(segment):
    data = bytes.fromhex(segment["data"])
    beats = []
    for offset in range(0, len(data), BEAT_BYTES):
        first = offset == 0
        user = segment.get("new", 0) | segment.get("hole", 0) << 1 if first else 0
        gap = segment.get("gap", 0) if first else segment.get("beat_gap", 0)
        if gap > MAX_GAP:
            raise ValueError("gap of %d cycles does not fit the vector format" % gap)
        beats.append(Beat(data[offset:offset + BEAT_BYTES],
                          int(offset + BEAT_BYTES >= len(data)), user, gap))
    return beats


def stream_beats(segments):
    beats = []
    for segment in segments:
        beats.extend(segment_beats(segment))
    return beats


def offer_times(beats):
    """Cycle at which each beat is offered, counted from the start of the streams."""
    times = []
    time = -1
    for beat in beats:
        time += 1 + beat.gap
        times.append(time)
    return times
