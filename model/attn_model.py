# Melksham-ATTN reference model

from dataclasses import dataclass, field as dataclass_field

CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
LOG2E = 0x3FB8AA3B
FP32_ONE = 0x3F800000
FP32_TWO = 0x40000000

TOKENS_MAX = 1024
BLOCK_TOKENS = 16
BLOCKS = TOKENS_MAX // BLOCK_TOKENS
SLOTS = 8
ECO_RANKED = 6
HEADS = 8
DIMS = 64
BEATS_PER_HEAD = 9
BEATS_PER_GROUP = HEADS * BEATS_PER_HEAD
BEATS_PER_TOKEN = 16
QUERY_BEATS = 32

Y_HIGH = 32767 * 65536
Y_LOW = -(1 << 31)
R_START = -32768

EXP2_TABLE = (
    8388608, 8298246, 8208857, 8120432, 8032959, 7946428, 7860829, 7776152,
    7692387, 7609525, 7527555, 7446469, 7366255, 7286906, 7208412, 7130763,
    7053950, 6977965, 6902799, 6828442, 6754886, 6682122, 6610143, 6538938,
    6468501, 6398822, 6329894, 6261709, 6194258, 6127533, 6061528, 5996233,
    5931642, 5867746, 5804539, 5742012, 5680159, 5618973, 5558445, 5498570,
    5439339, 5380747, 5322786, 5265449, 5208729, 5152621, 5097117, 5042211,
    4987896, 4934167, 4881016, 4828438, 4776426, 4724974, 4674077, 4623728,
    4573921, 4524651, 4475911, 4427697, 4380002, 4332820, 4286147, 4239977,
    4194304,
)

# indexed by the token count of the block, 1 to 16
POOL_RECIPROCAL = (
    None, 65536, 32768, 21846, 16384, 13108, 10923, 9363,
    8192, 7282, 6554, 5958, 5462, 5042, 4682, 4370, 4096,
)

# opcodes
OP_CONFIG = 0x01
OP_QUERY = 0x02
OP_CLEAR = 0x03
OPCODE_BEATS = {OP_CONFIG: 0, OP_QUERY: QUERY_BEATS, OP_CLEAR: 0}

# configuration registers
REG_SCORE_SCALE = 0x00
REG_QUERY_SHIFT = 0x01
REG_POOL_SHIFT = 0x02
REG_FLAG_CLEAR = 0x03

RESET_SCORE_SCALE = 0x3E000000
RESET_QUERY_SHIFT = 3
RESET_POOL_SHIFT = 6

# sticky flags
PACKET_ERROR = 1 << 0
POOL_SHIFT_DROPPED = 1 << 1
KV_OVERFLOW = 1 << 2
SCORE_CLAMPED = 1 << 3


# FP32 fields

def fp32_is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def fp32_is_inf(x):
    return (x & 0x7FFFFFFF) == 0x7F800000


def fp32_is_zero(x):
    # subnormal inputs count as zero of their sign
    return (x & 0x7F800000) == 0


def fp32_round(sign, mant, exp):
    """Round sign x mant x 2^exp (mant > 0) to FP32 bits."""
    width = mant.bit_length()
    if width > 24:
        shift = width - 24
        kept = mant >> shift
        rest = mant - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
        mant = kept
        exp += shift
    else:
        mant <<= 24 - width
        exp -= 24 - width

    biased = exp + 150
    if biased >= 255:
        return sign << 31 | POS_INF
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | (mant & 0x7FFFFF)


def fp32_add(a, b):
    a_exp = (a >> 23) & 0xFF
    b_exp = (b >> 23) & 0xFF
    if a_exp == 0xFF or b_exp == 0xFF:
        return fp32_add_special(a, b)
    if a_exp == 0:
        return a & b & SIGN if b_exp == 0 else b
    if b_exp == 0:
        return a

    low = a_exp if a_exp < b_exp else b_exp
    a_mant = ((a & 0x7FFFFF) | 0x800000) << (a_exp - low)
    b_mant = ((b & 0x7FFFFF) | 0x800000) << (b_exp - low)
    total = (-a_mant if a & SIGN else a_mant) + (-b_mant if b & SIGN else b_mant)
    if total == 0:
        return 0
    if total < 0:
        return fp32_round(1, -total, low - 150)
    return fp32_round(0, total, low - 150)


def fp32_add_special(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    if fp32_is_inf(a):
        if fp32_is_inf(b) and (a ^ b) & SIGN:
            return CANONICAL_NAN
        return a
    return b


def fp32_mul(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN
    sign = ((a ^ b) >> 31) & 1
    if fp32_is_inf(a) or fp32_is_inf(b):
        if fp32_is_zero(a) or fp32_is_zero(b):
            return CANONICAL_NAN
        return sign << 31 | POS_INF
    if fp32_is_zero(a) or fp32_is_zero(b):
        return sign << 31

    a_exp = (a >> 23) & 0xFF
    b_exp = (b >> 23) & 0xFF
    a_mant = (a & 0x7FFFFF) | 0x800000
    b_mant = (b & 0x7FFFFF) | 0x800000
    return fp32_round(sign, a_mant * b_mant, a_exp + b_exp - 300)


def fp32_greater(a, b):
    """IEEE a > b for non-NaN operands."""
    def order(x):
        if fp32_is_zero(x):
            return 0
        magnitude = x & 0x7FFFFFFF
        return -magnitude if x & SIGN else magnitude
    return order(a) > order(b)


def fp32_exp_decrement(x, delta):
    """Scale by 2^-delta through the exponent field alone."""
    biased = (x >> 23) & 0xFF
    if biased == 0 or biased == 255:
        return x
    if biased - delta <= 0:
        return x & SIGN
    return x - (delta << 23)


def fp32_to_bf16(x):
    if fp32_is_nan(x):
        return 0x7FC0
    return ((x + 0x7FFF + ((x >> 16) & 1)) >> 16) & 0xFFFF


# small formats

def fp8_is_nan(code):
    return (code & 0x7F) == 0x7F


def fp8_units(code):
    """FP8 E4M3 value in units of 2^-9, NaN as 0."""
    if fp8_is_nan(code):
        return 0
    exp = (code >> 3) & 0xF
    frac = code & 7
    units = (8 + frac) << (exp - 1) if exp else frac
    return -units if code & 0x80 else units


def fp8_value(code):
    """(sign, mant, exp) with value mant x 2^exp, or None for NaN."""
    if fp8_is_nan(code):
        return None
    exp = (code >> 3) & 0xF
    frac = code & 7
    if exp:
        return code >> 7, 8 + frac, exp - 10
    return code >> 7, frac, -9


FP8_TABLE = tuple(fp8_value(code) for code in range(256))


def bf16_fp8_product(q, k):
    """Exact BF16 x FP8 product under the FP32 rules."""
    q_exp = (q >> 7) & 0xFF
    k_value = FP8_TABLE[k]
    if k_value is None or (q_exp == 0xFF and q & 0x7F):
        return CANONICAL_NAN
    sign = ((q >> 15) ^ (k >> 7)) & 1
    k_mant = k_value[1]
    if q_exp == 0xFF:
        return CANONICAL_NAN if k_mant == 0 else sign << 31 | POS_INF
    if q_exp == 0 or k_mant == 0:
        return sign << 31
    return fp32_round(sign, ((q & 0x7F) | 0x80) * k_mant, q_exp - 134 + k_value[2])


def exp2neg(u):
    if not 0 <= u < 1 << 32:
        raise ValueError(f"exp2neg argument {u} out of range")
    whole = u >> 16
    frac = u & 0xFFFF
    index = frac >> 10
    step = frac & 1023
    upper = EXP2_TABLE[index]
    lower = EXP2_TABLE[index + 1]
    mant = upper - (((upper - lower) * step + 512) >> 10)
    return fp32_round(0, mant, -23 - whole)


def score_fixed(y):
    """Y from y (step 5): value and whether it was limited or NaN."""
    if fp32_is_nan(y):
        return Y_LOW, True
    if fp32_is_inf(y):
        return (Y_LOW if y & SIGN else Y_HIGH), True
    if fp32_is_zero(y):
        return 0, False
    biased = (y >> 23) & 0xFF
    mant = (y & 0x7FFFFF) | 0x800000
    shift = biased - 150 + 16
    magnitude = mant << shift if shift >= 0 else mant >> -shift
    value = -magnitude if y & SIGN else magnitude
    if value > Y_HIGH:
        return Y_HIGH, True
    if value < Y_LOW:
        return Y_LOW, True
    return value, False


def ceil_div(a, b):
    return -((-a) // b)


# pooled keys and group sum

def pooled_key(keys, pool_shift):
    """INT8 pooled key of a block from the key bytes of its tokens."""
    count = len(keys)
    reciprocal = POOL_RECIPROCAL[count]
    shift = 25 - pool_shift
    pooled = []
    for d in range(DIMS):
        total = sum(fp8_units(key[d]) for key in keys)
        value = (total * reciprocal + (1 << (shift - 1))) >> shift
        pooled.append(max(-127, min(127, value)))
    return pooled


def quantize_query(x, query_shift):
    exp = (x >> 7) & 0xFF
    frac = x & 0x7F
    if exp == 0 or (exp == 0xFF and frac):
        return 0
    if exp == 0xFF:
        magnitude = 255
    else:
        scale = exp - 134 + query_shift
        mant = 128 + frac
        if scale >= 0:
            magnitude = mant << scale
        else:
            magnitude = (mant + (1 << (-scale - 1))) >> -scale
        magnitude = min(magnitude, 255)
    return -magnitude if x & 0x8000 else magnitude


def group_sum(queries, query_shift):
    summed = []
    for d in range(DIMS):
        total = sum(quantize_query(query[d], query_shift) for query in queries)
        summed.append(max(-127, min(127, total)))
    return summed


def select_blocks(scores, eco=False):
    """Blocks in slot order, from the scores of the blocks below the snapshot.

    The base revision ranks every block into the eight slots. The ECO
    revision ranks blocks 1 to n-2 into slots 0 to 5 and reserves slot 6
    for block 0 and slot 7 for the newest block n-1 (n >= 2). Its list
    always has eight entries, None for an empty slot. Ties go to the lower
    block in both.
    """
    if not eco:
        ranked = sorted(range(len(scores)), key=lambda n: (-scores[n], n))
        return ranked[:SLOTS]

    blocks = len(scores)
    ranked = sorted(range(1, blocks - 1), key=lambda n: (-scores[n], n))[:ECO_RANKED]
    slots = ranked + [None] * (ECO_RANKED - len(ranked))
    slots.append(0 if blocks >= 1 else None)
    slots.append(blocks - 1 if blocks >= 2 else None)
    return slots


# one head

@dataclass
class HeadResult:
    m: int
    l: int
    acc: list
    clamped: bool


_dot_cache = {}


def query_key_dot(query, key):
    """z of step 2, a balanced tree of FP32 adds over 64 exact products."""
    cache_key = (query, key)
    cached = _dot_cache.get(cache_key)
    if cached is not None:
        return cached
    level = [bf16_fp8_product(query[d], key[d]) for d in range(DIMS)]
    while len(level) > 1:
        level = [fp32_add(level[i], level[i + 1]) for i in range(0, len(level), 2)]
    if len(_dot_cache) > 500000:
        _dot_cache.clear()
    _dot_cache[cache_key] = level[0]
    return level[0]


def count_event(stats, name, amount=1):
    if stats is not None and amount:
        stats[name] = stats.get(name, 0) + amount


def attend_head(query, blocks, score_scale, stats=None):
    """Online softmax of one head.

    query is a tuple of 64 BF16 codes, blocks a list (slot order) of the
    unmasked (key, value) tokens of each selected block.
    """
    m = NEG_INF
    r = R_START
    l = 0
    acc = [0] * DIMS
    clamped = False

    for tokens in blocks:
        # scores of the block
        fixed = []
        for key, _ in tokens:
            z = query_key_dot(query, key)
            s = fp32_mul(score_scale, z)
            y = fp32_mul(s, LOG2E)
            big_y, limited = score_fixed(y)
            clamped = clamped or limited
            fixed.append(big_y)
            if stats is not None:
                count_event(stats, "key_nan", any(fp8_is_nan(b) for b in key))
                count_event(stats, "z_nan", fp32_is_nan(z))
                count_event(stats, "z_inf", fp32_is_inf(z))
                count_event(stats, "s_overflow", fp32_is_inf(s) and not fp32_is_inf(z))
                count_event(stats, "y_nan", fp32_is_nan(y))
                count_event(stats, "y_limited", limited and not fp32_is_nan(y))
            if fp32_is_nan(m):
                continue
            if fp32_is_nan(s):
                m = CANONICAL_NAN
            elif fp32_greater(s, m):
                m = s

        # rescale on a new reference
        if not fixed:
            continue
        r_next = max([r] + [ceil_div(big_y, 65536) for big_y in fixed])
        delta = r_next - r
        if delta > 0:
            if stats is not None:
                before = [l] + acc
            l = fp32_exp_decrement(l, delta)
            acc = [fp32_exp_decrement(a, delta) for a in acc]
            if stats is not None:
                flushed = sum(1 for old, new in zip(before, [l] + acc)
                              if not fp32_is_zero(old) and fp32_is_zero(new))
                count_event(stats, "rescale_flush", flushed)
                count_event(stats, "rescale_nonfinite",
                            sum(1 for old in before if (old >> 23) & 0xFF == 0xFF))
                count_event(stats, "rescale", 1)
        r = r_next

        # weights and accumulation
        for (_, value), big_y in zip(tokens, fixed):
            u = r * 65536 - big_y
            p_full = exp2neg(u)
            p = fp32_to_bf16(p_full)
            count_event(stats, "p_zero", p == 0)
            l = fp32_add(l, p << 16)
            acc = [fp32_add(acc[d], bf16_fp8_product(p, value[d])) for d in range(DIMS)]
            if stats is not None:
                count_event(stats, "value_nan", any(fp8_is_nan(b) for b in value))

    # end of the head
    if fp32_is_nan(m):
        factor = FP32_ONE
    else:
        g = fp32_mul(m, LOG2E)
        big_g, _ = score_fixed(g)
        u = r * 65536 - big_g
        if not 0 <= u <= 65535:
            raise AssertionError(f"end-of-head u {u} outside 0 to 65535")
        factor = fp32_mul(FP32_TWO, exp2neg(65536 - u))
    if stats is not None:
        count_event(stats, "m_nan", fp32_is_nan(m))
        count_event(stats, "m_inf", fp32_is_inf(m))
        count_event(stats, "acc_nan", sum(1 for a in acc if fp32_is_nan(a)))
        count_event(stats, "acc_inf", sum(1 for a in acc if fp32_is_inf(a)))
    return HeadResult(m, fp32_mul(l, factor), [fp32_mul(a, factor) for a in acc], clamped)


# beats

def field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def head_beats(tag, head, snapshot, slots, flags, result):
    header = field(tag, 0, 16) | field(head, 16, 3) | field(snapshot, 32, 11)
    for i, block in enumerate(slots):
        if block is not None:
            header |= field(block, 48 + 6 * i, 6) | field(1, 96 + i, 1)
    header |= field(flags | (SCORE_CLAMPED if result.clamped else 0), 104, 8)
    header |= field(result.m, 128, 32) | field(result.l, 160, 32)
    beats = [header]
    for k in range(8):
        beat = 0
        for i in range(8):
            beat |= field(result.acc[8 * k + i], 32 * i, 32)
        beats.append(beat)
    return beats


def query_header(tag, count, beats=QUERY_BEATS):
    return field(OP_QUERY, 0, 8) | field(beats, 8, 8) | field(tag, 16, 16) | field(count, 32, 11)


def config_header(address, data, beats=0):
    return field(OP_CONFIG, 0, 8) | field(beats, 8, 8) | field(address, 32, 8) | field(data, 64, 32)


def clear_header(beats=0):
    return field(OP_CLEAR, 0, 8) | field(beats, 8, 8)


def raw_header(opcode, beats, tag=0, extra=0):
    return field(opcode, 0, 8) | field(beats, 8, 8) | field(tag, 16, 16) | extra


def query_payload(queries):
    beats = []
    for b in range(QUERY_BEATS):
        head = b // 4
        base = 16 * (b % 4)
        beat = 0
        for i in range(16):
            beat |= field(queries[head][base + i], 16 * i, 16)
        beats.append(beat)
    return beats


def decode_query_payload(beats):
    queries = [[0] * DIMS for _ in range(HEADS)]
    for b, beat in enumerate(beats):
        head = b // 4
        base = 16 * (b % 4)
        for i in range(16):
            queries[head][base + i] = (beat >> (16 * i)) & 0xFFFF
    return [tuple(query) for query in queries]


def token_beats(key, value):
    beats = []
    for vector in (key, value):
        for j in range(8):
            beat = 0
            for i in range(8):
                beat |= field(vector[8 * j + i], 8 * i, 8)
            beats.append(beat)
    return beats


def decode_token_beats(beats):
    def unpack(part):
        return bytes((beat >> (8 * i)) & 0xFF for beat in part for i in range(8))
    return unpack(beats[:8]), unpack(beats[8:16])


# tile state

@dataclass
class Token:
    key: bytes
    value: bytes
    pool_shift: int


@dataclass
class Group:
    tag: int
    count: int
    queries: list
    score_scale: int
    query_shift: int
    flags: int


@dataclass
class GroupResult:
    snapshot: int
    slots: list
    scores: list
    beats: list
    heads: list = dataclass_field(default_factory=list)


_pool_cache = {}
_group_cache = {}


class Tile:
    """Architectural state of one tile, advanced in the order of events.

    eco=True selects as the ECO revision does, with slots 6 and 7 reserved.
    """

    def __init__(self, eco=False):
        self.eco = eco
        self.core_reset()

    def core_reset(self):
        self.tokens = []
        self.score_scale = RESET_SCORE_SCALE
        self.query_shift = RESET_QUERY_SHIFT
        self.pool_shift = RESET_POOL_SHIFT
        self.flags = 0
        self.decoder_skip = 0
        self.decoder_query = None
        self.decoder_payload = []

    def noc_reset(self):
        # committed tokens stay, and beats of uncommitted tokens are the sender's concern
        pass

    @property
    def count(self):
        return len(self.tokens)

    # NoC side

    def append(self, key, value):
        """Commit one token, or drop it at a full cache."""
        if len(self.tokens) >= TOKENS_MAX:
            self.flags |= KV_OVERFLOW
            return False
        self.tokens.append(Token(bytes(key), bytes(value), self.pool_shift))
        return True

    def kv_clear(self):
        self.tokens = []

    # tensor-core side

    def tc_beat(self, beat):
        """Take one tc_in beat; returns a Group when a query packet completes
        and the string 'clear' when a KV clear is decoded."""
        if self.decoder_skip:
            self.decoder_skip -= 1
            return None
        if self.decoder_query is not None:
            self.decoder_payload.append(beat)
            if len(self.decoder_payload) < QUERY_BEATS:
                return None
            group = self.decoder_query
            group.queries = decode_query_payload(self.decoder_payload)
            self.decoder_query = None
            self.decoder_payload = []
            return group

        opcode = beat & 0xFF
        beats = (beat >> 8) & 0xFF
        if OPCODE_BEATS.get(opcode) != beats:
            self.flags |= PACKET_ERROR
            self.decoder_skip = beats
            return None
        if opcode == OP_CONFIG:
            self.config_write((beat >> 32) & 0xFF, (beat >> 64) & 0xFFFFFFFF)
            return None
        if opcode == OP_CLEAR:
            return "clear"
        count = min((beat >> 32) & 0x7FF, TOKENS_MAX)
        self.decoder_query = Group((beat >> 16) & 0xFFFF, count, None,
                                   self.score_scale, self.query_shift, self.flags)
        return None

    def config_write(self, address, data):
        if address == REG_SCORE_SCALE:
            self.score_scale = data
        elif address == REG_QUERY_SHIFT:
            shift = data & 0x1F
            self.query_shift = shift - 32 if shift & 0x10 else shift
        elif address == REG_POOL_SHIFT:
            if self.tokens:
                self.flags |= POOL_SHIFT_DROPPED
            else:
                self.pool_shift = data & 0xF
        elif address == REG_FLAG_CLEAR:
            self.flags &= ~(data & 0x7)
        else:
            self.flags |= PACKET_ERROR

    # scoring and results

    def pooled_keys(self, snapshot):
        pooled = []
        for n in range(ceil_div(snapshot, BLOCK_TOKENS)):
            tokens = self.tokens[BLOCK_TOKENS * n:min(BLOCK_TOKENS * (n + 1), snapshot)]
            # the words hold the last rewrite, made with the shift of the newest token
            shift = tokens[-1].pool_shift
            keys = tuple(token.key for token in tokens)
            cache_key = (keys, shift)
            if cache_key not in _pool_cache:
                _pool_cache[cache_key] = pooled_key(keys, shift)
            pooled.append(_pool_cache[cache_key])
        return pooled

    def run_group(self, group, snapshot=None, stats=None):
        """Result beats of a group that takes its snapshot now."""
        if snapshot is None:
            snapshot = self.count
        if not group.count <= snapshot <= self.count:
            raise ValueError(f"snapshot {snapshot} outside {group.count} to {self.count}")

        # repeated groups recur across the variants of one case
        cache_key = (tuple((t.key, t.value, t.pool_shift) for t in self.tokens[:snapshot]),
                     group.tag, group.count, tuple(group.queries), group.score_scale,
                     group.query_shift, group.flags, self.eco)
        cached = _group_cache.get(cache_key)
        if cached is None:
            events = {}
            cached = (self.compute_group(group, snapshot, events), events)
            _group_cache[cache_key] = cached
        if stats is not None:
            for name, amount in cached[1].items():
                count_event(stats, name, amount)
        return cached[0]

    def compute_group(self, group, snapshot, stats):

        g = group_sum(group.queries, group.query_shift)
        pooled = self.pooled_keys(snapshot)
        scores = [sum(g[d] * key[d] for d in range(DIMS)) for key in pooled]
        slots = select_blocks(scores, self.eco)

        # an empty slot keeps its place in the schedule and adds no token
        blocks = []
        for n in slots:
            if n is None:
                blocks.append([])
                continue
            tokens = self.tokens[BLOCK_TOKENS * n:min(BLOCK_TOKENS * (n + 1), snapshot)]
            blocks.append([(token.key, token.value) for token in tokens])

        beats = []
        heads = []
        for head in range(HEADS):
            result = attend_head(group.queries[head], blocks, group.score_scale, stats)
            heads.append(result)
            beats += head_beats(group.tag, head, snapshot, slots, group.flags, result)
        return GroupResult(snapshot, slots, scores, beats, heads)


# result beat fields, for checks and debugging

def decode_header(beat):
    slots_valid = (beat >> 96) & 0xFF
    return {
        "tag": beat & 0xFFFF,
        "head": (beat >> 16) & 7,
        "count": (beat >> 32) & 0x7FF,
        "blocks": [(beat >> (48 + 6 * i)) & 0x3F for i in range(SLOTS) if slots_valid >> i & 1],
        "slots": [(beat >> (48 + 6 * i)) & 0x3F if slots_valid >> i & 1 else None for i in range(SLOTS)],
        "slot_valid": slots_valid,
        "flags": (beat >> 104) & 0xFF,
        "m": (beat >> 128) & 0xFFFFFFFF,
        "l": (beat >> 160) & 0xFFFFFFFF,
    }
