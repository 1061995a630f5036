"""Lane word codes, marker check, scrambler keys and sizes of lra_pkg."""

# sizes
LAMBDAS = 8
CHANNELS = 4
PHY_WIDTH = 32
WORD_WIDTH = 64
FLIT_WIDTH = 512
WORDS_PER_FLIT = FLIT_WIDTH // WORD_WIDTH
DESKEW_DEPTH = 4
TX_FIFO_DEPTH = 8
RX_BUFFER_DEPTH = 256
D2D_RX_CREDITS = 8
TRAIN_INTERVAL = 16
TRAIN_CONFIRM = 4
DRAIN_IDLE_CYCLES = 3
SEARCH_WAIT = 3
SEQUENCE_MAX = 255

# lane word codes
IDLE_WORD = 0x9C3B_5A17_9C3B_5A17
SKIP_WORD = 0x5E81_C6A3_0B7F_D249
MARKER_CODE = 0xB47D
KEY_BASE = 0x243F_6A88_85A3_08D3
MARKER_FLAG_ALIGNED = 0

WORD_MASK = (1 << 64) - 1
ALL_LANES = (1 << LAMBDAS) - 1

DATA, IDLE, SKIP, MARKER = "data", "idle", "skip", "marker"


def marker_check(body):
    """CRC-16, polynomial 0x1021, preset 0xFFFF, over a 48-bit body, most significant bit first."""
    crc = 0xFFFF
    for bit in range(47, -1, -1):
        feedback = ((crc >> 15) ^ (body >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def make_marker(flags, sequence, mask, request=ALL_LANES):
    """Marker word: code, the sender's lane request, flags, sequence, mask and check, as in lra_pkg."""
    body = ((MARKER_CODE << 32) | ((request & 0xFF) << 24) | ((flags & 0xFF) << 16) | ((sequence & 0xFF) << 8)
            | (mask & 0xFF))
    return (body << 16) | marker_check(body)


def training_marker(mask, aligned, request=ALL_LANES):
    return make_marker(1 << MARKER_FLAG_ALIGNED if aligned else 0, 0, mask, request)


def marker_fields(word):
    """(request, flags, sequence, mask) of a marker word."""
    return (word >> 40) & 0xFF, (word >> 32) & 0xFF, (word >> 24) & 0xFF, (word >> 16) & 0xFF


def classify_word(word):
    if word == IDLE_WORD:
        return IDLE
    if word == SKIP_WORD:
        return SKIP
    if (word >> 48) == MARKER_CODE and (word & 0xFFFF) == marker_check(word >> 16):
        return MARKER
    return DATA


def key_seed(lane):
    return KEY_BASE ^ (lane + 1)


def key_next(key):
    key ^= (key << 13) & WORD_MASK
    key ^= key >> 7
    key ^= (key << 17) & WORD_MASK
    return key


def key_after(lane, steps):
    """Key of a lane after a number of data or skip words since its seed."""
    key = key_seed(lane)
    for _ in range(steps):
        key = key_next(key)
    return key


def next_sequence(sequence):
    return 1 if sequence == SEQUENCE_MAX else sequence + 1


def lanes_of(mask):
    return [lane for lane in range(LAMBDAS) if mask >> lane & 1]


def popcount(mask):
    return bin(mask).count("1")


def flit_words(flit):
    return [(flit >> (WORD_WIDTH * w)) & WORD_MASK for w in range(WORDS_PER_FLIT)]


def words_flit(words):
    flit = 0
    for w, word in enumerate(words):
        flit |= word << (WORD_WIDTH * w)
    return flit


def scrambles_to_code(word, key):
    """True when the scrambled word would classify as idle, skip or marker, so a skip word goes instead."""
    return classify_word(word ^ key) != DATA
