"""Name tags and the instrument table's hashes."""

MASK64 = (1 << 64) - 1
SEED = 0x5AA4_E3A0_F00D_F11E
H1_BITS = 8
H2_BITS = 10
H2_FUNCTIONS = 4


def splitmix64(state):
    while True:
        state = (state + 0x9E37_79B9_7F4A_7C15) & MASK64
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58_476D_1CE4_E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D0_49BB_1331_11EB) & MASK64
        yield z ^ (z >> 31)


def _draw_masks():
    draws = splitmix64(SEED)
    masks = []
    for _ in range(H1_BITS + H2_FUNCTIONS * H2_BITS):
        a, b, c = next(draws), next(draws), next(draws)
        masks.append(a | (b << 64) | ((c & 1) << 128))
    return masks[:H1_BITS], [masks[H1_BITS + f * H2_BITS:H1_BITS + (f + 1) * H2_BITS]
                             for f in range(H2_FUNCTIONS)]


H1_MASKS, H2_MASKS = _draw_masks()


def name_tag(name):
    data = name.encode() if isinstance(name, str) else bytes(name)
    tag = bytearray(16)
    for i, byte in enumerate(data):
        tag[i % 16] ^= byte
    if len(data) > 16:
        tag[15] ^= 0x80 | (len(data) % 128)
    return int.from_bytes(tag, "little")


def key(tag, book):
    return tag | (book << 128)


def _linear(masks, value):
    out = 0
    for bit, mask in enumerate(masks):
        out |= ((value & mask).bit_count() & 1) << bit
    return out


def h1(k):
    return _linear(H1_MASKS, k)


def h2(function, k):
    return _linear(H2_MASKS[function], k)


def home_row(k, first_id):
    """Park buffer row where an update of key k with first identifier U is kept when free: the
    low byte of h2 function 0 of the key, XOR each byte of U rotated left by its place."""
    row = h2(0, k) & 0xFF
    for place in range(8):
        byte = first_id >> 8 * place & 0xFF
        row ^= (byte << place | byte >> (8 - place)) & 0xFF
    return row


def slot_of(k, displacement_table):
    entry = displacement_table[h1(k)]
    return h2(entry >> 10 & 3, k) ^ (entry & 0x3FF)
