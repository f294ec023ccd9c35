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

# Lane parity registers

def parity_run(events, edges):
    """Reads of a ParityRegisters stepped over edges 0 to edges - 1, with events[edge] as inputs."""
    registers = gemv.ParityRegisters()
    reads = {}
    for edge in range(edges):
        value = registers.step(**events.get(edge, {}))
        if value is not None:
            reads[edge] = value
    return reads, registers


check("lane errors of a flit with even parity", gemv.lane_errors(0x30000, [7, 1, 0, 0]), 0b0000)
check("lane errors of data bits in lanes 1 and 3", gemv.lane_errors(0, [0, 4, 0, 1 << 31]), 0b1010)
check("lane error of a parity bit alone", gemv.lane_errors(1 << 18, [0, 0, 0, 0]), 0b0100)

reads, _ = parity_run({0: {"flit_lanes": 0b0100}, 1: {"read": gemv.RING_PARITY}, 2: {"read": gemv.RING_PARITY},
                       3: {"read": gemv.RING_PARITY_ERRORS}}, 4)
check("lane 2 error shows two edges after the flit", reads, {1: 0, 2: 0x9, 3: 1})

reads, _ = parity_run({0: {"flit_lanes": 0b0001}, 3: {"read": gemv.RING_PARITY},
                       4: {"write": (gemv.RING_PARITY, 1)}, 5: {"read": gemv.RING_PARITY}}, 6)
check("lane 0 error reads 3, and 2 after a write of 1", reads, {3: 0x3, 5: 0x2})

for lane in range(4):
    reads, _ = parity_run({0: {"flit_lanes": 1 << lane}, 3: {"read": gemv.RING_PARITY}}, 4)
    check(f"lane {lane} alone sets bit 0 and bit {lane + 1}", reads[3], 1 | 2 << lane)

reads, _ = parity_run({0: {"flit_lanes": 0b1011}, 3: {"read": gemv.RING_PARITY}, 4: {"read": gemv.RING_PARITY_ERRORS}}, 5)
check("lanes 0, 1 and 3 in one flit count once", reads, {3: 0x17, 4: 1})

reads, _ = parity_run({0: {"flit_lanes": 0b0001}, 1: {"flit_lanes": 0b0100}, 4: {"read": gemv.RING_PARITY},
                       5: {"read": gemv.RING_PARITY_ERRORS}}, 6)
check("lanes of two flits accumulate", reads, {4: 0xB, 5: 2})

events = {0: {"flit_lanes": 0b1111}}
expected = {}
for step, (data, left) in enumerate([(0x4, 0x1B), (0x1, 0x1A), (0x10, 0x0A), (0xFFFF_FFE0, 0x0A), (0x2, 0x08), (0x8, 0)]):
    events[4 + 3 * step] = {"write": (gemv.RING_PARITY + 3, data)}
    events[6 + 3 * step] = {"read": gemv.RING_PARITY}
    expected[6 + 3 * step] = left
reads, _ = parity_run(events, 30)
check("single bits cleared one at a time, byte address 10F3", reads, expected)

reads, _ = parity_run({0: {"flit_lanes": 0b1111}, 4: {"write": (gemv.RING_PARITY, 0x1E)}, 6: {"read": gemv.RING_PARITY},
                       7: {"write": (gemv.RING_PARITY_ERRORS, 0)}, 9: {"read": gemv.RING_PARITY},
                       10: {"read": gemv.RING_PARITY_ERRORS}, 11: {"write": (gemv.RING_PARITY, 0x1F)},
                       13: {"read": gemv.RING_PARITY}}, 14)
check("all four lanes cleared, then the count, then bit 0", reads, {6: 0x1, 9: 0x1, 10: 0, 13: 0})

# A flit sampled at edge 10 against a write of 1Fh sampled at edge 10 + offset
outcomes = {}
for offset in range(-1, 4):
    events = {10: {"flit_lanes": 0b1000}, 16: {"read": gemv.RING_PARITY}, 17: {"read": gemv.RING_PARITY_ERRORS}}
    events.setdefault(10 + offset, {})["write"] = (gemv.RING_PARITY, 0x1F)
    reads, _ = parity_run(events, 18)
    outcomes[offset] = (reads[16], reads[17])
check("clear of every bit against a lane 3 error", outcomes,
      {-1: (0x11, 1), 0: (0x11, 1), 1: (0x11, 1), 2: (0, 1), 3: (0, 1)})

# The error of lane 0 keeps bits 0 and 1, and the clear of lane 2 it meets still takes bit 3
reads, _ = parity_run({0: {"flit_lanes": 0b0100}, 5: {"flit_lanes": 0b0001}, 6: {"write": (gemv.RING_PARITY, 0xB)},
                       9: {"read": gemv.RING_PARITY}}, 10)
check("an error wins over a clear of its own lane only", reads[9], 0x3)

reads, _ = parity_run({5: {"flit_lanes": 0b0011}, 6: {"write": (gemv.RING_PARITY_ERRORS, 0xFFFF_FFFF)},
                       9: {"read": gemv.RING_PARITY_ERRORS}, 10: {"read": gemv.RING_PARITY}}, 11)
check("a count clear that meets an error leaves 1", reads, {9: 1, 10: 0x7})

reads, registers = parity_run({0: {"flit_lanes": 0b0110}, 1: {"flit_lanes": 0b1001}, 3: {"core_reset": True},
                               4: {"core_reset": True, "flit_lanes": 0b0101}, 5: {"read": gemv.RING_PARITY},
                               6: {"read": gemv.RING_PARITY_ERRORS}}, 8)
check("a core reset clears both and drops the flit in flight", reads, {5: 0, 6: 0})
check("nothing is left in the pipeline after a core reset", registers.value(gemv.RING_PARITY), 0)

reads, _ = parity_run({0: {"flit_lanes": 0b0110}, 3: {"register_reset": True}, 4: {"register_reset": True, "flit_lanes": 0b1000},
                       7: {"read": gemv.RING_PARITY}, 8: {"read": gemv.RING_PARITY_ERRORS}}, 9)
check("a register reset keeps both and errors during it are recorded", reads, {7: 0x1D, 8: 2})

registers = gemv.ParityRegisters()
registers.count = 0xFFFE
for edge in range(6):
    registers.step(flit_lanes=0b0001 if edge < 3 else 0)
check("the count saturates at FFFF", registers.value(gemv.RING_PARITY_ERRORS), 0xFFFF)

print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL: {failures} checks failed", flush=True)
sys.exit(1 if failures else 0)
