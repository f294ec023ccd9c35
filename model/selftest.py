# Reference model self-test

import sys

import numpy as np

from model import gemv

failures = 0


def check(name, seen, expected):
    global failures
    same = np.array_equal(np.asarray(seen), np.asarray(expected))
    shown = np.asarray(seen).tolist() if isinstance(seen, (np.ndarray, np.generic)) else seen
    print(f"{'ok  ' if same else 'FAIL'} {name}: {shown!r}" + ("" if same else f", expected {expected!r}"), flush=True)
    if not same:
        failures += 1


# Generator
check("xorshift32 of 1", gemv.xorshift32(1), 270369)
check("three words from seed 1", list(gemv.xorshift_words(1, 3)), [270369, 67634689, 2647435461])

# Multiply-accumulate with INT8 operands
check("mac accumulates", gemv.mac(100, 0x7F, 0x80, 0xFF, 2), 100 - 127 - 256)
check("mac restarts on first", gemv.mac(100, 0x7F, 0x80, 0xFF, 2, first=True), -383)
check("mac wraps upwards", gemv.mac(0x7FFFFFFF, 1, 0, 1, 0), -(1 << 31))
check("mac wraps downwards", gemv.mac(-(1 << 31), 0x80, 0, 1, 0), (1 << 31) - 128)

# Two-word pass of slice 0, column 0: 1*5 + 3*6 + 2*7 + 4*8
even = np.zeros((1, 4, 2, 16), dtype=np.int64)
odd = np.zeros((1, 4, 2, 16), dtype=np.int64)
even[0, 0, :, 0] = [1, 2]
odd[0, 0, :, 0] = [3, 4]
even[0, 3, :, 15] = [-128, -128]
odd[0, 3, :, 15] = [-128, -128]
acts = np.array([[5, 6, 7, 8]], dtype=np.int64)
partials = gemv.pass_partials(even, odd, acts, 16)
check("pass partial, slice 0 column 0", partials[0, 0, 0, 0], 69)
check("pass partial, slice 3 column 15", partials[0, 0, 3, 15], -128 * 26)
check("column 15 is 0 with 12 columns", gemv.pass_partials(even, odd, acts, 12)[0, 0, 3, 15], 0)

# Chunk map
check("pass 13 at batch 4", gemv.pass_place(13, 4), (3, 1, 1, 80))
check("pass 63 at batch 8", gemv.pass_place(63, 8), (7, 7, 7, 112))
check("pass 8 at batch 1", gemv.pass_place(8, 1), (8, 0, 1, 0))
marked = np.zeros((16, 4, 4, 16), dtype=np.int64)
marked[3, 1, 2, 5] = 777
check("pass 13, slice 2, column 5 lands in chunk 1, word 85, lane 2",
      gemv.local_chunks(marked, 4)[1, 85, 2], 777)
check("local chunk 0 of rank 0", gemv.local_chunk_number(0, 0), 7)
check("local chunk 5 of rank 3", gemv.local_chunk_number(3, 5), 5)
check("local chunk 7 of rank 5 is its own", gemv.local_chunk_number(5, 7), 5)

# Header and flit layout
check("header fields", gemv.header(5, 3, 2, 1), 0x2985)
check("flit hex", gemv.flit_hex(0x2985, [1, -1, 2, 0x12345678]), "02985" + "12345678" + "00000002" + "ffffffff" + "00000001")

# Ring with local[q][k] = 10q + k in every word
local = np.zeros((8, 8, 128, 4), dtype=np.int64)
for q in range(8):
    for k in range(8):
        local[q, k] = 10 * q + k
sent, result = gemv.ring_flits(local, 0)
check("rank 2, hop 2 sends 22 + 11 + 0", sent[2][2][1][0, 0], 33)
check("rank 2, hop 2 carries chunk 7", gemv.split_header(sent[2][2][0][9]), {"index": 9, "chunk": 7, "hop": 2, "tag": 0, "reserved": 0})
check("rank 0 result", result[0][127, 3], 7 + 76 + 65 + 54 + 43 + 32 + 21 + 10)

# Ring with values that differ for every rank and chunk
for q in range(8):
    for k in range(8):
        local[q, k] = (q + 1) * (k + 3)
sent, result = gemv.ring_flits(local, 0)
for rank in range(8):
    parts = sum(local[q, (q - 1 - rank) % 8, 0, 0] for q in range(8))
    check(f"rank {rank} result sums its chunk over all ranks", result[rank][0, 0], parts)
    check(f"rank {rank} sends what rank {(rank + 1) % 8} adds to",
          [sent[rank][hop][0][0] >> 7 & 7 for hop in range(7)],
          [gemv.local_chunk_number((rank + 1) % 8, hop + 1) for hop in range(7)])

print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL: {failures} checks failed", flush=True)
sys.exit(1 if failures else 0)
