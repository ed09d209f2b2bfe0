"""One feed_merger run: host script, merger events, order check and vector files.

Messages, host accesses and park timeouts are put in one list by their nominal time. Each event
also has a window of times at which the hardware may really see it (decode lag, AXI4-Lite
latency, timeout scan). Wherever two events of different sources come within ORDER_MARGIN
cycles of each other's window, we run both orders and require the same descriptors, reads and
final state, so that the expected output cannot depend on an order the testbench does not fix.
"""

from .driver import (CONTROL, COUNTER_BASE, Driver, ID, ID_VALUE, PARTITION,
                     PARTITION_ID_VALUE, Script)
from .inflate_model import FLAG_UNCOMPRESSED, InflatePartition
from .merger_model import Merger
from .streams import offer_times, stream_beats
from .timing import COPY_BYTES, copy_exit_cycles

ORDER_MARGIN = 300
TIMEOUT_SCAN = 300
TRAILER_LATENCY = 120
END_MARGIN = 2000
PENDING_MARGIN = 20000
EGRESS_BYTES = 64
EGRESS_DIGITS = 146
LATENCY_DIGITS = 12
COUNTERS_CHECKED = (1, 5, 6, 7)


class OrderError(Exception):
    pass


class Event:
    def __init__(self, source, time, window, action, label, message=None):
        self.source = source
        self.time = time
        self.window = window
        self.action = action
        self.label = label
        # (connection, message number) of a message event
        self.message = message


def close(a, b):
    return not (a.window[1] + ORDER_MARGIN <= b.window[0]
                or b.window[1] + ORDER_MARGIN <= a.window[0])


def message_events(connection, beats, messages):
    times = offer_times(beats)
    events = []
    decoded = 0
    for index, message in enumerate(messages):
        low = times[message.beat]
        decoded = max(times[message.first_beat], decoded) + message.cycles
        high = max(low, decoded) + len(message.data) // 32 + TRAILER_LATENCY

        def action(merger, time, message=message):
            return merger.message(connection, message, time)

        events.append(Event("connection %d" % connection, low, (low, high), action,
                            "connection %d message %d" % (connection, index),
                            (connection, index)))
    return events


def host_steps(driver, steps):
    script = driver.script
    proposed = []
    for step in steps:
        op = step["op"]
        if op == "start":
            driver.start()
        elif op == "at":
            script.wait_until(step["time"])
        elif op == "wait":
            script.wait(step["cycles"])
        elif op == "ids":
            script.check(ID, ID_VALUE)
            for partition in range(4):
                script.check(PARTITION + 0x400 * partition, PARTITION_ID_VALUE)
        elif op == "names":
            driver.register_names({int(book): names for book, names in step["books"].items()})
        elif op in ("insert", "remove", "arm", "snapshot"):
            opcode = {"insert": 1, "remove": 2, "arm": 3, "snapshot": 4}[op]
            driver.operation(opcode, step["book"], step["name"], step.get("id", 0))
        elif op == "move":
            # With onto, the bucket's first name goes to the onto-th new slot of the move before
            bucket = step["bucket"]
            entry = step.get("entry")
            if "onto" in step:
                entry = driver.move_onto(bucket, proposed[step["onto"]])
            elif entry is None:
                entry = driver.move_entry(bucket, refuse=step.get("refuse", False))
            proposed = driver.move_slots(bucket, entry)
            driver.operation(5, 0, None, entry, bucket)
        elif op == "write":
            driver.write_register(step["address"], step["data"])
        elif op == "read":
            driver.check_register(step["address"])
        elif op == "check":
            # a register that the merger model does not keep, such as a partition's counters,
            # read once for the value that the case gives
            script.check(step["address"], step["data"])
        elif op == "poll":
            script.poll(step["address"], step["data"], 0xFFFFFFFF)
        elif op == "counters":
            for index in COUNTERS_CHECKED:
                driver.check_register(COUNTER_BASE + 4 * index)
        elif op == "enable":
            driver.write_register(CONTROL, step["value"])
        else:
            raise ValueError("unknown host step %s" % op)


def host_events(driver):
    events = []
    for index, item in enumerate(driver.events):
        def action(merger, time, item=item):
            return item.action(merger, time)
        events.append(Event("host", item.time, item.window, action, "host access %d" % index))
    return events


def ordered(events):
    rank = {"tick": 0, "host": 1}
    return sorted(events, key=lambda e: (e.time, rank.get(e.source.split()[0], 2)))


def run_events(merger, events, expire):
    results = []
    for event in events:
        if expire:
            merger.expire(event.time)
        merger.window = event.window
        merger.set_cause(event.message)
        results.append(event.action(merger, event.time))
    return results


def outputs(merger, results):
    return (tuple(map(tuple, merger.messages)), tuple(map(tuple, merger.events)),
            tuple(results), merger.signature())


def check_order(start, events):
    """Both orders of every close pair of events from different sources must agree."""
    merger = start.copy()
    checked = 0
    spread = max(e.time - e.window[0] for e in events)
    for i, first in enumerate(events):
        partners = []
        for j in range(i + 1, len(events)):
            second = events[j]
            if second.time - spread > first.window[1] + ORDER_MARGIN:
                break
            if second.source != first.source and close(first, second):
                partners.append(j)
        for j in partners:
            between = events[i + 1:j]
            if all(e.source != events[j].source for e in between):
                swapped = [events[j], first] + between
            elif all(e.source != first.source for e in between):
                swapped = between + [events[j], first]
            else:
                continue
            original = events[i:j + 1]
            reference = merger.copy()
            results = run_events(reference, original, False)
            trial = merger.copy()
            trial_results = run_events(trial, swapped, False)
            order = {id(e): n for n, e in enumerate(swapped)}
            trial_results = [trial_results[order[id(e)]] for e in original]
            if outputs(reference, results) != outputs(trial, trial_results):
                culprit = _closest_culprit(merger, events, i, j)
                if culprit is not None:
                    i, first = culprit, events[culprit]
                raise OrderError("%s %s and %s %s can meet in either order and change the "
                                 "result" % (first.label, first.window, events[j].label,
                                             events[j].window))
            checked += 1
        merger.window = first.window
        first.action(merger, first.time)
    return checked


def _swap_differs(merger, events, i, j):
    """Whether moving event j to just before event i changes anything (state before i given)."""
    original = events[i:j + 1]
    swapped = [events[j]] + events[i:j]
    reference = merger.copy()
    results = run_events(reference, original, False)
    trial = merger.copy()
    trial_results = run_events(trial, swapped, False)
    order = {id(e): n for n, e in enumerate(swapped)}
    trial_results = [trial_results[order[id(e)]] for e in original]
    return outputs(reference, results) != outputs(trial, trial_results)


def _closest_culprit(merger, events, i, j):
    """The latest event before j that j cannot pass, for a clearer message."""
    for k in range(j - 1, i - 1, -1):
        if events[k].source == events[j].source:
            continue
        state = merger.copy()
        run_events(state, events[i:k], False)
        if _swap_differs(state, events, k, j):
            return k
    return None


def egress_word(data, keep, last, user):
    return data | keep << 512 | last << 576 | user << 577


def end_word(message, notes):
    """Latency data of one message: its last ingress beat, the cycles from that beat at our pin
    to its last byte out of the copy engine, and the park records that its instrument held."""
    compressed = not message.flags & FLAG_UNCOMPRESSED and not message.aborted
    late = message.late_codes if compressed else 0
    exact = not (message.aborted or message.fragmented or compressed and (
        message.late_block or any(length > COPY_BYTES for length in message.late_copies)))
    held, armed = notes
    exit_cycles = copy_exit_cycles(compressed, late, at_pin=True)
    return (message.beat | exit_cycles << 20 | int(compressed) << 32 | int(exact) << 33
            | int(armed) << 34 | held << 36)


def cause_word(cause):
    """The message whose verdict made an event, and the event's place among its events."""
    trigger, position = cause
    if trigger is None:
        return position << 24
    connection, number = trigger
    return number | connection << 20 | 1 << 22 | position << 24


def run_case(case, out):
    from .vectors import HOST_DIGITS, INGRESS_DIGITS, ingress_word, write_hex
    name = case["run"]
    merger = Merger()
    script = Script()
    driver = Driver(merger, script)
    host_steps(driver, case["host"])
    if not script.started:
        raise ValueError("%s: the host script never starts the streams" % name)
    start = merger.copy()

    streams = []
    events = host_events(driver)
    for connection in range(4):
        beats = stream_beats(case["streams"][connection])
        messages = InflatePartition().run(beats)
        for message in messages:
            if message.aborted and message.partial:
                raise ValueError("%s: an aborted message on connection %d has bytes on the "
                                 "egress that the specification does not fix"
                                 % (name, connection))
        streams.append((beats, messages))
        events += message_events(connection, beats, messages)
    events = ordered(events)
    # The script ends after the last message's window, unless the case's own script waits for
    # the partitions (end_wait false): the windows time copies at 8 bytes a cycle, so a run of
    # long copies would wait about twice as long as the partitions take.
    last_high = max(e.window[1] for e in events if e.source != "host")
    if case.get("end_wait", True):
        script.wait_until(max(script.nominal, last_high + END_MARGIN))
    end = script.nominal

    # first pass finds the park timeouts, the second runs them as events of their own
    first = start.copy()
    run_events(first, events, True)
    first.expire(end)
    ticks = []
    for deadline, window in first.timeouts:
        def action(merger, time):
            merger.expire(time)
            return None
        ticks.append(Event("tick %d" % len(ticks), deadline + 1,
                           (window[0], window[1] + TIMEOUT_SCAN), action,
                           "park timeout at %d" % deadline))
    for instrument in first.slots:
        for record in instrument.records if instrument is not None else []:
            if record.deadline is not None and record.window[0] < end + PENDING_MARGIN:
                raise OrderError("%s: a park deadline falls too close to the end of the run"
                                 % name)
    events = ordered(events + ticks)
    second = start.copy()
    results = run_events(second, events, False)
    if (second.messages, second.events) != (first.messages, first.events):
        raise OrderError("%s: timeouts as events disagree with the first pass" % name)
    try:
        checked = check_order(start, events)
    except OrderError as error:
        raise OrderError("%s: %s" % (name, error)) from None

    host_results = [r for e, r in zip(events, results) if e.source == "host"]
    for item, result in zip(driver.events, host_results):
        item.patch(result)

    # vector files
    for connection, (beats, messages) in enumerate(streams):
        write_hex(out / ("%s.in%d.hex" % (name, connection)),
                  [ingress_word(beat) for beat in beats], INGRESS_DIGITS)
        words = []
        for message, value in zip(messages, second.messages[connection]):
            data = message.data
            for offset in range(0, len(data), EGRESS_BYTES):
                chunk = data[offset:offset + EGRESS_BYTES]
                words.append(egress_word(int.from_bytes(chunk, "little"),
                                         (1 << len(chunk)) - 1,
                                         int(offset + EGRESS_BYTES >= len(data)), 0))
            words.append(egress_word(value, (1 << 64) - 1, 1, 1))
        write_hex(out / ("%s.msg%d.hex" % (name, connection)), words, EGRESS_DIGITS)
        write_hex(out / ("%s.ev%d.hex" % (name, connection)),
                  [egress_word(value, (1 << 64) - 1, 1, 1)
                   for value in second.events[connection]], EGRESS_DIGITS)
        write_hex(out / ("%s.ends%d.hex" % (name, connection)),
                  [end_word(message, notes) for message, notes
                   in zip(messages, second.message_notes[connection])], LATENCY_DIGITS)
        write_hex(out / ("%s.causes%d.hex" % (name, connection)),
                  [cause_word(cause) for cause in second.event_causes[connection]],
                  LATENCY_DIGITS)
    write_hex(out / ("%s.axil.hex" % name), script.words(), HOST_DIGITS)

    verdicts = [0] * 10
    for connection in range(4):
        for value in second.messages[connection]:
            verdicts[value >> 4 & 0xF] += 1
    kinds = [0] * 5
    for connection in range(4):
        for value in second.events[connection]:
            kinds[value & 0xF] += 1
    return {"messages": sum(len(m) for _, m in streams),
            "verdicts 0-9": "/".join(map(str, verdicts)),
            "release/drop/resync": "/".join(map(str, kinds[2:])),
            "host lines": len(script.lines), "end cycle": end,
            "order checks": checked}
