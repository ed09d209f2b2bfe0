"""Fixed latencies of the partition and the top's ingress, for the descriptor latency figure.

The model is not cycle-exact elsewhere. These numbers hold for a message whose last ingress beat
arrives after the partition has drained everything before it, and tests/unit/latency measures
them on the RTL.
"""

# Ingress register of the top, between our pin and the partition's port
INGRESS_REGISTER_CYCLES = 1

# Partition port to the last byte out of the copy engine: ingress register and FIFO, frame
# unwrapper, token queue and the copy engine's five stages
PARTITION_COPY_EXIT_CYCLES = 16

# The same from our ingress pin, which is what the level bench counts from
COPY_EXIT_CYCLES = INGRESS_REGISTER_CYCLES + PARTITION_COPY_EXIT_CYCLES

# Last byte out of the copy engine to the trailer at the partition's link port. A compressed
# message that ends on the stored block header before its restored sync-flush tail ends there,
# and its END follows the block's last code at once, so it takes as long as an uncompressed one.
TRAILER_CYCLES = 5
COMPRESSED_TRAILER_CYCLES = TRAILER_CYCLES

# Idle cycles before a measured message's last beat, enough for the partition to drain
DRAIN_HOLD_CYCLES = 64

# Idle cycles before a message's last beat from which the partition bench times its trailer,
# enough for the partition to build two blocks' tables and drain a short message
PARTITION_HOLD_CYCLES = 2000

# The partition's copy width. A copy longer than this among the codes of a last beat takes more
# than one cycle in the copy engine, which copy_exit_cycles does not count.
COPY_BYTES = 16


def copy_exit_cycles(compressed=False, late_codes=0, at_pin=False):
    """Cycles from the accepting edge of a message's last beat to its last byte out of the copy
    engine. late_codes counts the Huffman codes decoded from the last beat, end of block
    included; each code before end of block adds a cycle."""
    cycles = PARTITION_COPY_EXIT_CYCLES
    if compressed and late_codes > 1:
        cycles += late_codes - 1
    if at_pin:
        cycles += INGRESS_REGISTER_CYCLES
    return cycles


def trailer_cycles(compressed=False):
    """Cycles from a message's last byte out of the copy engine to its trailer at the link port.
    A compressed message must end on its restored tail's header."""
    return COMPRESSED_TRAILER_CYCLES if compressed else TRAILER_CYCLES
