#!/usr/bin/env python3
"""Jobs, message blocks and expected h' values for the compression loop bench.

Final digests come from hashlib.blake2s. The chaining values between blocks of
a chain are not visible through hashlib, so a small compression function gives
them, and it is held to hashlib on every final block before anything is written.
"""

import argparse
import hashlib
import pathlib

MASK = 0xFFFFFFFF

IV = [
    0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A,
    0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19,
]

SIGMA = [
    [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15],
    [14, 10, 4, 8, 9, 15, 13, 6, 1, 12, 0, 2, 11, 7, 5, 3],
    [11, 8, 12, 0, 5, 2, 15, 13, 10, 14, 3, 6, 7, 1, 9, 4],
    [7, 9, 3, 1, 13, 12, 11, 14, 2, 6, 5, 10, 4, 0, 15, 8],
    [9, 0, 5, 7, 2, 4, 10, 15, 14, 1, 11, 12, 6, 8, 3, 13],
    [2, 12, 6, 10, 0, 11, 8, 3, 4, 13, 7, 5, 15, 14, 1, 9],
    [12, 5, 1, 15, 14, 13, 4, 10, 0, 7, 6, 3, 9, 2, 8, 11],
    [13, 11, 7, 14, 12, 1, 3, 9, 5, 0, 15, 4, 8, 6, 2, 10],
    [6, 15, 14, 9, 11, 3, 0, 8, 12, 2, 13, 7, 1, 4, 10, 5],
    [10, 2, 8, 4, 7, 6, 1, 5, 15, 11, 9, 14, 3, 12, 13, 0],
]

H0 = [IV[0] ^ 0x01010020] + IV[1:]

# Job kinds, as the bench decodes them
CHAIN = 0
PARENT = 1
GROUP_NODE = 2
REFILL = 3

NONE = 0xFF


def rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK


def compress(h, block, t, final):
    m = [int.from_bytes(block[4 * i:4 * i + 4], "little") for i in range(16)]
    v = list(h) + IV[:4] + [IV[4] ^ (t & MASK), IV[5] ^ (t >> 32), IV[6] ^ (MASK if final else 0), IV[7]]

    def g(a, b, c, d, x, y):
        v[a] = (v[a] + v[b] + x) & MASK
        v[d] = rotr(v[d] ^ v[a], 16)
        v[c] = (v[c] + v[d]) & MASK
        v[b] = rotr(v[b] ^ v[c], 12)
        v[a] = (v[a] + v[b] + y) & MASK
        v[d] = rotr(v[d] ^ v[a], 8)
        v[c] = (v[c] + v[d]) & MASK
        v[b] = rotr(v[b] ^ v[c], 7)

    for s in SIGMA:
        g(0, 4, 8, 12, m[s[0]], m[s[1]])
        g(1, 5, 9, 13, m[s[2]], m[s[3]])
        g(2, 6, 10, 14, m[s[4]], m[s[5]])
        g(3, 7, 11, 15, m[s[6]], m[s[7]])
        g(0, 5, 10, 15, m[s[8]], m[s[9]])
        g(1, 6, 11, 12, m[s[10]], m[s[11]])
        g(2, 7, 8, 13, m[s[12]], m[s[13]])
        g(3, 4, 9, 14, m[s[14]], m[s[15]])
    return [h[i] ^ v[i] ^ v[i + 8] for i in range(8)]


def words_to_bytes(words):
    return b"".join(w.to_bytes(4, "little") for w in words)


def test_message(seed, length):
    return bytes((seed * 131 + 7 * i + (i * i >> 3)) & 0xFF for i in range(length))


class Cases:
    def __init__(self):
        self.jobs = []
        self.blocks = []
        self.compressions = []
        self.digests = []

    def add_compression(self, h, block, t, final):
        h_next = compress(h, block, t, final)
        self.compressions.append((t, final, words_to_bytes(h_next)))
        return h_next

    def job(self, kind, wave, entry, count, deps=(NONE, NONE, NONE), first_block=0, resume_after=0):
        self.jobs.append(dict(
            kind=kind, wave=wave, entry=entry, deps=list(deps), count=count,
            first_block=first_block, first_compression=len(self.compressions) - count,
            resume_after=resume_after,
        ))
        return len(self.jobs) - 1

    def chain(self, wave, entry, message, resume_after=0):
        block_count = max(1, (len(message) + 63) // 64)
        first_block = len(self.blocks)
        h = H0
        for k in range(block_count):
            block = message[64 * k:64 * k + 64].ljust(64, b"\0")
            last = k == block_count - 1
            t = len(message) if last else 64 * (k + 1)
            self.blocks.append(block)
            h = self.add_compression(h, block, t, last)
        digest = words_to_bytes(h)
        assert digest == hashlib.blake2s(message).digest()
        self.digests.append(digest)
        return self.job(CHAIN, wave, entry, block_count, first_block=first_block, resume_after=resume_after)

    def parent(self, wave, entry, left, right):
        message = self.digests[left] + self.digests[right]
        h = self.add_compression(H0, message, 64, True)
        digest = words_to_bytes(h)
        assert digest == hashlib.blake2s(message).digest()
        self.digests.append(digest)
        return self.job(PARENT, wave, entry, 1, deps=(left, right, NONE))

    def group_node(self, wave, entry, left, right, row):
        h = self.add_compression(H0, self.digests[left] + self.digests[right], 64, False)
        h = self.add_compression(h, self.digests[row] + bytes(32), 96, True)
        digest = words_to_bytes(h)
        assert digest == hashlib.blake2s(self.digests[left] + self.digests[right] + self.digests[row]).digest()
        self.digests.append(digest)
        return self.job(GROUP_NODE, wave, entry, 2, deps=(left, right, row))

    def refill(self, wave, entry, message):
        digest = hashlib.blake2s(message).digest()
        self.compressions.append((0, True, digest))
        self.digests.append(digest)
        return self.job(REFILL, wave, entry, 1)


def build():
    cases = Cases()

    # Wave 0: first blocks, a chain, a chain resumed through R0, two refills
    leaf0 = cases.chain(0, 0, b"")
    leaf1 = cases.chain(0, 1, test_message(1, 1))
    leaf2 = cases.chain(0, 2, test_message(2, 63))
    leaf3 = cases.chain(0, 3, test_message(3, 64))
    row = cases.chain(0, 4, test_message(4, 300))
    resumed = cases.chain(0, 5, test_message(5, 150), resume_after=1)
    refill_left = cases.refill(0, 6, test_message(6, 96))
    refill_right = cases.refill(0, 7, test_message(7, 32))

    # Wave 1: parents from R1 and R2, a group node, a parent through the bypass
    # The one-compression parent frees its slot right behind the finish of
    # upper, so that the last parent is issued in that finishing cycle.
    upper = cases.parent(1, 0, leaf0, leaf1)
    cases.parent(1, 6, refill_left, refill_right)
    cases.group_node(1, 2, leaf2, leaf3, row)
    cases.parent(1, 5, resumed, upper)

    # Wave 2: four long chains, one per slot, then one-block leaves that take
    # each slot as its chain ends. The leaves stay off the chains' entries,
    # which finalization reads.
    cases.chain(2, 1, test_message(8, 700))
    cases.chain(2, 3, test_message(9, 768))
    cases.chain(2, 4, test_message(10, 705))
    cases.chain(2, 7, test_message(11, 1000))
    for k in range(16):
        cases.chain(2, (0, 2, 5, 6)[k % 4], test_message(12 + k, 20 + 3 * k))

    return cases


def write(cases, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "loop_jobs.hex", "w") as out:
        for job in cases.jobs:
            fields = (
                (job["kind"], 4), (job["wave"], 4), (job["entry"], 4),
                (job["deps"][0], 8), (job["deps"][1], 8), (job["deps"][2], 8),
                (job["count"], 8), (job["first_block"], 12), (job["first_compression"], 12),
                (job["resume_after"], 8),
            )
            word = 0
            for value, width in fields:
                assert 0 <= value < (1 << width)
                word = (word << width) | value
            out.write("%019x\n" % word)
    with open(folder / "loop_blocks.hex", "w") as out:
        for block in cases.blocks:
            out.write("%0128x\n" % int.from_bytes(block, "little"))
    with open(folder / "loop_expect.hex", "w") as out:
        for t, final, digest in cases.compressions:
            word = (int(final) << 272) | (t << 256) | int.from_bytes(digest, "little")
            out.write("%069x\n" % word)
    with open(folder / "loop_counts.hex", "w") as out:
        out.write("%x\n%x\n%x\n" % (len(cases.jobs), len(cases.blocks), len(cases.compressions)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()
    write(build(), args.folder)


if __name__ == "__main__":
    main()
