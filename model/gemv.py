# Reference model of the GEMV tile

import numpy as np

RANKS = 8
SLICES = 4
CHUNKS = 8
PASSES_PER_OP = 64
PASSES_PER_CHUNK = 8
BEATS_PER_PASS = 16
FLITS_PER_CHUNK = 128
HOPS = RANKS - 1
MASK32 = 0xFFFFFFFF


def xorshift32(state):
    """Next state of the 32-bit xorshift generator (shifts 13, 17, 5)."""
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def xorshift_words(seed, count):
    """The next count states after seed, as uint32."""
    if seed == 0:
        raise ValueError("an xorshift seed must not be 0")
    words = np.empty(count, dtype=np.uint32)
    state = seed
    for index in range(count):
        state = xorshift32(state)
        words[index] = state
    return words


def wrap32(value):
    """Two's-complement wrap of an integer or int64 array to INT32."""
    if isinstance(value, np.ndarray):
        return ((value.astype(np.int64) + (1 << 31)) & MASK32) - (1 << 31)
    return ((int(value) + (1 << 31)) & MASK32) - (1 << 31)


def int8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def mac(acc, w_even, w_odd, act0, act1, first=False):
    """One slice command on one column: INT8 x INT8 products into an INT32 that wraps."""
    start = 0 if first else acc
    return wrap32(start + int8(w_even) * int8(act0) + int8(w_odd) * int8(act1))


# Chunk map

def pass_place(pass_number, batch):
    """Weight set, token, local chunk and first chunk word of a pass."""
    weight_set = pass_number // batch
    token = pass_number % batch
    chunk = pass_number // PASSES_PER_CHUNK
    word = (pass_number % PASSES_PER_CHUNK) * BEATS_PER_PASS
    return weight_set, token, chunk, word


def local_chunk_number(rank, k):
    """Chunk number of the local chunk k of a rank."""
    return (rank - 1 - k) % CHUNKS


def header(index, chunk, hop, tag, reserved=0):
    return (index & 0x7F) | (chunk & 7) << 7 | (hop & 7) << 10 | (tag & 7) << 13 | (reserved & 0xF) << 16


def split_header(value):
    return {"index": value & 0x7F, "chunk": value >> 7 & 7, "hop": value >> 10 & 7,
            "tag": value >> 13 & 7, "reserved": value >> 16 & 0xF}


# Streams

def weight_stream(seed, pass_words, batch):
    """Fill beats of one operation as int8 arrays even[set, slice, word, column] and odd[...].

    Beat b is 8 successive xorshift words, word i in bits 32i+31:32i. Bits 127:0 are the even
    SRAM word and 255:128 the odd one, column c in byte c of each half.
    """
    sets = PASSES_PER_OP // batch
    beats = sets * SLICES * pass_words
    words = xorshift_words(seed, beats * 8)
    data = words.astype("<u4").view(np.uint8).view(np.int8).reshape(sets, SLICES, pass_words, 32)
    return data[..., :16].astype(np.int64), data[..., 16:].astype(np.int64)


def activation_stream(seed, pass_words, batch):
    """Token batch of one operation as int8 array act[token, activation]."""
    beats = batch * pass_words // 4
    words = xorshift_words(seed, beats * 2)
    return words.astype("<u4").view(np.uint8).view(np.int8).reshape(batch, 2 * pass_words).astype(np.int64)


def pass_partials(even, odd, acts, columns):
    """Partials[set, token, slice, column] of every pass, INT32, columns past the built ones at 0."""
    summed = np.einsum("slwc,tw->stlc", even, acts[:, 0::2]) + np.einsum("slwc,tw->stlc", odd, acts[:, 1::2])
    summed[..., columns:] = 0
    return wrap32(summed)


def local_chunks(partials, batch):
    """Local chunks[k, flit, lane] of one operation from its pass partials."""
    chunks = np.zeros((CHUNKS, FLITS_PER_CHUNK, SLICES), dtype=np.int64)
    for pass_number in range(PASSES_PER_OP):
        weight_set, token, chunk, word = pass_place(pass_number, batch)
        for column in range(BEATS_PER_PASS):
            chunks[chunk, word + column, :] = partials[weight_set, token, :, column]
    return chunks


def operation_chunks(weight_seed, activation_seed, pass_words, batch, columns):
    even, odd = weight_stream(weight_seed, pass_words, batch)
    acts = activation_stream(activation_seed, pass_words, batch)
    return local_chunks(pass_partials(even, odd, acts, columns), batch)


# Reduce-scatter ring

def ring_flits(local, tag):
    """Flits of one operation on every link of the ring.

    local[q] holds rank q's local chunks. Returns sent[q][hop] = (headers, data) for the flits
    that rank q sends downstream at each hop, and result[q] = data of its reduced chunk.
    Rank q receives sent[q - 1] and adds its local chunk hop + 1.
    """
    sent = [[None] * HOPS for _ in range(RANKS)]
    result = [None] * RANKS
    for hop in range(HOPS):
        for rank in range(RANKS):
            data = local[rank][hop].copy()
            if hop > 0:
                data = wrap32(data + sent[(rank - 1) % RANKS][hop - 1][1])
            chunk = local_chunk_number(rank, hop)
            headers = [header(index, chunk, hop, tag) for index in range(FLITS_PER_CHUNK)]
            sent[rank][hop] = (headers, data)
    for rank in range(RANKS):
        result[rank] = wrap32(local[rank][HOPS] + sent[(rank - 1) % RANKS][HOPS - 1][1])
    return sent, result


def flit_hex(head, lanes):
    """A 148-bit flit as hex: header in bits 147:128, lane l in bits 32l+31:32l."""
    value = head
    for lane in reversed(range(SLICES)):
        value = value << 32 | (int(lanes[lane]) & MASK32)
    return f"{value:037x}"


def data_hex(lanes):
    value = 0
    for lane in reversed(range(SLICES)):
        value = value << 32 | (int(lanes[lane]) & MASK32)
    return f"{value:032x}"


# Lane parity registers

RING_PARITY = 0x10F0
RING_PARITY_ERRORS = 0x10F4
COUNT_LIMIT = 0xFFFF


def lane_errors(head, lanes):
    """Lanes in error of a ring-in flit, as a 4-bit mask, with parity bit l in header bit 16 + l."""
    mask = 0
    for lane in range(SLICES):
        ones = bin(int(lanes[lane]) & MASK32).count("1") + (head >> (16 + lane) & 1)
        mask |= (ones & 1) << lane
    return mask


class ParityRegisters:
    """RING_PARITY and RING_PARITY_ERRORS of the ring engine, stepped once for each clk edge.

    The inputs of step() are those sampled at that edge: the lanes in error of the flit on the
    ring-in pins, the register-bus access, and the two resets. A write takes effect at the next
    edge and a flit's errors two edges later. When both land on one edge the clear goes first,
    so an error wins over a clear of its own bit and is counted after a clear of the count.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.error = 0
        self.lanes = 0
        self.count = 0
        self.flits = [0, 0]
        self.write = None

    def value(self, address):
        if address & ~3 == RING_PARITY:
            return self.error | self.lanes << 1
        if address & ~3 == RING_PARITY_ERRORS:
            return self.count
        raise ValueError(f"{address:#x} is not a parity register")

    def step(self, flit_lanes=0, write=None, read=None, core_reset=False, register_reset=False):
        """Advance one edge and return the value of a read sampled at it, or None.

        write is (address, data) and read an address. A register reset reaches neither
        register, so it changes nothing here.
        """
        if core_reset:
            self.clear()
            return None if read is None else self.value(read)

        # Apply the write sampled at the edge before
        if self.write is not None:
            address, data = self.write
            if address & ~3 == RING_PARITY:
                self.error &= ~data & 1
                self.lanes &= ~(data >> 1) & 0xF
            elif address & ~3 == RING_PARITY_ERRORS:
                self.count = 0

        # Record the errors of the flit sampled two edges before
        landed = self.flits.pop(0)
        if landed:
            self.error = 1
            self.lanes |= landed
            self.count = min(self.count + 1, COUNT_LIMIT)

        self.flits.append(flit_lanes & 0xF)
        self.write = write
        return None if read is None else self.value(read)
