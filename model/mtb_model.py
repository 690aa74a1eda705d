#!/usr/bin/env python3
"""Reference model of the Caribou-MTB Merkle tree builder.

The model works at the level of single Blake2s compressions, so that the byte
counter t and the final flag of every block are explicit. Every message that it
hashes is also hashed in one call by hashlib, and the two must agree.
"""

import argparse
import hashlib
import sys

MASK = 0xFFFFFFFF

IV = (
    0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A,
    0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19,
)

# Unkeyed, 32-byte digest, fanout 1, depth 1
PARAMETER_WORD = 0x01010020
H0 = (IV[0] ^ PARAMETER_WORD,) + IV[1:]

SIGMA = (
    (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15),
    (14, 10, 4, 8, 9, 15, 13, 6, 1, 12, 0, 2, 11, 7, 5, 3),
    (11, 8, 12, 0, 5, 2, 15, 13, 10, 14, 3, 6, 7, 1, 9, 4),
    (7, 9, 3, 1, 13, 12, 11, 14, 2, 6, 5, 10, 4, 0, 15, 8),
    (9, 0, 5, 7, 2, 4, 10, 15, 14, 1, 11, 12, 6, 8, 3, 13),
    (2, 12, 6, 10, 0, 11, 8, 3, 4, 13, 7, 5, 15, 14, 1, 9),
    (12, 5, 1, 15, 14, 13, 4, 10, 0, 7, 6, 3, 9, 2, 8, 11),
    (13, 11, 7, 14, 12, 1, 3, 9, 5, 0, 15, 4, 8, 6, 2, 10),
    (6, 15, 14, 9, 11, 3, 0, 8, 12, 2, 13, 7, 1, 4, 10, 5),
    (10, 2, 8, 4, 7, 6, 1, 5, 15, 11, 9, 14, 3, 12, 13, 0),
)

BLOCK_BYTES = 64
DIGEST_BYTES = 32
MIN_LOG2_HEIGHT = 4
MAX_LOG2_HEIGHT = 24
MAX_COLUMNS = 256
MAX_MATRICES = 8


def rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK


def g_function(v, a, b, c, d, x, y):
    v[a] = (v[a] + v[b] + x) & MASK
    v[d] = rotr(v[d] ^ v[a], 16)
    v[c] = (v[c] + v[d]) & MASK
    v[b] = rotr(v[b] ^ v[c], 12)
    v[a] = (v[a] + v[b] + y) & MASK
    v[d] = rotr(v[d] ^ v[a], 8)
    v[c] = (v[c] + v[d]) & MASK
    v[b] = rotr(v[b] ^ v[c], 7)


def compress(h, block, t, final):
    """One Blake2s compression of a 64-byte block, returning the new h."""
    if len(block) != BLOCK_BYTES:
        raise ValueError("block must be 64 bytes")
    m = [int.from_bytes(block[4 * k:4 * k + 4], "little") for k in range(16)]
    v = list(h) + list(IV)
    v[12] ^= t & MASK
    v[13] ^= (t >> 32) & MASK
    if final:
        v[14] ^= MASK

    for s in SIGMA:
        g_function(v, 0, 4, 8, 12, m[s[0]], m[s[1]])
        g_function(v, 1, 5, 9, 13, m[s[2]], m[s[3]])
        g_function(v, 2, 6, 10, 14, m[s[4]], m[s[5]])
        g_function(v, 3, 7, 11, 15, m[s[6]], m[s[7]])
        g_function(v, 0, 5, 10, 15, m[s[8]], m[s[9]])
        g_function(v, 1, 6, 11, 12, m[s[10]], m[s[11]])
        g_function(v, 2, 7, 8, 13, m[s[12]], m[s[13]])
        g_function(v, 3, 4, 9, 14, m[s[14]], m[s[15]])

    return tuple(h[k] ^ v[k] ^ v[k + 8] for k in range(8))


def words_to_bytes(words):
    return b"".join(w.to_bytes(4, "little") for w in words)


def h_to_bytes(h):
    return words_to_bytes(h)


class Compression:
    """Record of one compression, for traces and worked examples."""

    def __init__(self, h_in, block, t, final, h_out):
        self.h_in = h_in
        self.block = block
        self.t = t
        self.final = final
        self.h_out = h_out


def hash_message(message):
    """Hash a message block by block. Returns (digest, list of Compression)."""
    length = len(message)
    blocks = max(1, -(-length // BLOCK_BYTES))
    padded = message + bytes(blocks * BLOCK_BYTES - length)
    h = H0
    trace = []
    for k in range(blocks):
        block = padded[k * BLOCK_BYTES:(k + 1) * BLOCK_BYTES]
        t = min(BLOCK_BYTES * (k + 1), length)
        final = k == blocks - 1
        h_out = compress(h, block, t, final)
        trace.append(Compression(h, block, t, final, h_out))
        h = h_out

    digest = h_to_bytes(h)
    reference = hashlib.blake2s(message, digest_size=DIGEST_BYTES).digest()
    if digest != reference:
        raise AssertionError("chained compressions disagree with hashlib.blake2s")
    return digest, trace


def data_word(seed, matrix, row, column):
    """The deterministic test data word shared with the testbench."""
    x = (seed * 0x9E3779B9) ^ (matrix * 0x85EBCA6B) ^ (row * 0xC2B2AE35) ^ (column * 0x27D4EB2F)
    x &= MASK
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK
    x ^= x >> 16
    return x


def row_packet(matrix, row, columns, seed):
    """Beats of one matrix row on the row stream: (tdata, tkeep, tlast, tuser)."""
    beats = -(-columns // 8)
    packet = []
    for b in range(beats):
        words = [data_word(seed, matrix, row, c) for c in range(8 * b, min(8 * b + 8, columns))]
        tdata = 0
        for k, w in enumerate(words):
            tdata |= w << (32 * k)
        tkeep = (1 << (4 * len(words))) - 1
        tlast = b == beats - 1
        tuser = (matrix << 24) | row
        packet.append((tdata, tkeep, tlast, tuser))
    return packet


class Batch:
    """One batch: descriptors, row stream order and every digest of the tree."""

    def __init__(self, matrices, seed):
        self.matrices = list(matrices)
        self.seed = seed & MASK
        self.check_descriptors()

        self.top_level = max(log2 for log2, _ in self.matrices)
        self.height = 1 << self.top_level
        self.tallest = [m for m, (log2, _) in enumerate(self.matrices) if log2 == self.top_level]

        # Shorter groups in ascending injection level
        levels = sorted({self.top_level - log2 for log2, _ in self.matrices if log2 != self.top_level})
        self.groups = []
        for level in levels:
            members = [m for m, (log2, _) in enumerate(self.matrices) if self.top_level - log2 == level]
            self.groups.append((level, members))
        self.group_at_level = {level: g for g, (level, _) in enumerate(self.groups)}

        self.leaf_bytes = 4 * sum(self.matrices[m][1] for m in self.tallest)
        self.group_bytes = [4 * sum(self.matrices[m][1] for m in members) for _, members in self.groups]

        self.nodes = {}
        self.row_digests = {}
        self.traces = {}
        self.compressions = 0

    def check_descriptors(self):
        if not 1 <= len(self.matrices) <= MAX_MATRICES:
            raise ValueError("a batch has 1 to 8 matrices")
        for log2, columns in self.matrices:
            if not MIN_LOG2_HEIGHT <= log2 <= MAX_LOG2_HEIGHT:
                raise ValueError("log2 height must be 4 to 24")
            if not 1 <= columns <= MAX_COLUMNS:
                raise ValueError("columns must be 1 to 256")

    def register_values(self):
        """NUM_MATRICES and MATRIX_0..7 as written over APB."""
        words = [len(self.matrices)]
        for m in range(MAX_MATRICES):
            if m < len(self.matrices):
                log2, columns = self.matrices[m]
                words.append((columns << 16) | log2)
            else:
                words.append(0)
        return words

    def row_stream(self):
        """(matrix, row) in stream order, one entry per packet."""
        for r in range(self.height):
            for m in self.tallest:
                yield m, r
            for level, members in self.groups:
                if (r + 1) % (1 << level) == 0:
                    for m in members:
                        yield m, r >> level

    def row_words(self, members, row):
        words = []
        for m in members:
            words.extend(data_word(self.seed, m, row, c) for c in range(self.matrices[m][1]))
        return words

    def build(self):
        # Leaves
        for r in range(self.height):
            message = words_to_bytes(self.row_words(self.tallest, r))
            digest, trace = hash_message(message)
            self.nodes[(0, r)] = digest
            self.traces[("node", 0, r)] = trace
            self.compressions += len(trace)

        # Group row digests
        for g, (level, members) in enumerate(self.groups):
            for j in range(self.height >> level):
                message = words_to_bytes(self.row_words(members, j))
                digest, trace = hash_message(message)
                self.row_digests[(g, j)] = digest
                self.traces[("row", g, j)] = trace
                self.compressions += len(trace)

        # Parents level by level
        for level in range(1, self.top_level + 1):
            for i in range(self.height >> level):
                message = self.nodes[(level - 1, 2 * i)] + self.nodes[(level - 1, 2 * i + 1)]
                if level in self.group_at_level:
                    message += self.row_digests[(self.group_at_level[level], i)]
                digest, trace = hash_message(message)
                self.nodes[(level, i)] = digest
                self.traces[("node", level, i)] = trace
                self.compressions += len(trace)
        return self

    @property
    def root(self):
        return self.nodes[(self.top_level, 0)]

    def expected_compressions(self):
        """Closed form of the compression count, as a check on build()."""
        count = self.height * max(1, -(-self.leaf_bytes // BLOCK_BYTES))
        for (level, _), length in zip(self.groups, self.group_bytes):
            count += (self.height >> level) * max(1, -(-length // BLOCK_BYTES))
            count += self.height >> level
        count += self.height - 1
        return count


def digest_hex(digest):
    """Digest as the 256-bit value seen on dig_tdata (byte 0 at bits 7:0)."""
    return "%064x" % int.from_bytes(digest, "little")


def h_words_hex(h):
    return " ".join("%08x" % w for w in h)


def parse_matrices(text):
    matrices = []
    for item in text.split(","):
        log2, columns = item.split(":")
        matrices.append((int(log2, 0), int(columns, 0)))
    return matrices


def parse_pair(text):
    a, b = text.split(":")
    return int(a, 0), int(b, 0)


def print_trace(trace):
    for k, c in enumerate(trace):
        print("  block %d  t = %d  final = %d" % (k, c.t, int(c.final)))
        print("    h in   %s" % h_words_hex(c.h_in))
        print("    v[12]  %08x  v[14]  %08x" % (IV[4] ^ c.t, IV[6] ^ (MASK if c.final else 0)))
        print("    h out  %s" % h_words_hex(c.h_out))


def self_test():
    """Hash lengths around block boundaries both ways."""
    for length in (0, 1, 3, 4, 63, 64, 65, 96, 127, 128, 129, 400, 8192):
        message = bytes((7 * k + length) & 0xFF for k in range(length))
        hash_message(message)
    print("self test passed: chained compressions equal hashlib.blake2s")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Caribou-MTB reference model")
    parser.add_argument("--matrices", help="log2_height:columns per matrix, comma separated (e.g. 6:40,6:8,4:100)")
    parser.add_argument("--seed", type=lambda s: int(s, 0), default=0, help="seed of the test data function")
    parser.add_argument("--root", action="store_true", help="print the root digest")
    parser.add_argument("--nodes", action="store_true", help="print every node digest by level and index")
    parser.add_argument("--row-digests", action="store_true", help="print every group row digest")
    parser.add_argument("--stream", action="store_true", help="print the row stream order (matrix, row, beats)")
    parser.add_argument("--beats", action="store_true", help="with --stream, print every beat")
    parser.add_argument("--trace-node", action="append", default=[], metavar="L:I", help="print the compressions of node (L, I)")
    parser.add_argument("--trace-row", action="append", default=[], metavar="G:J", help="print the compressions of row digest (G, J)")
    parser.add_argument("--summary", action="store_true", help="print groups, lengths and compression count")
    parser.add_argument("--self-test", action="store_true", help="check the compression chain against hashlib and exit")
    args = parser.parse_args(argv)

    if args.self_test:
        self_test()
        return 0
    if not args.matrices:
        parser.error("--matrices is required")

    batch = Batch(parse_matrices(args.matrices), args.seed)

    if args.stream:
        for m, r in batch.row_stream():
            columns = batch.matrices[m][1]
            packet = row_packet(m, r, columns, batch.seed)
            print("matrix %d row %d beats %d last_tkeep %08x" % (m, r, len(packet), packet[-1][1]))
            if args.beats:
                for tdata, tkeep, tlast, tuser in packet:
                    print("  tdata %064x tkeep %08x tlast %d tuser %07x" % (tdata, tkeep, int(tlast), tuser))

    need_tree = args.root or args.nodes or args.row_digests or args.trace_node or args.trace_row or args.summary
    if not need_tree:
        return 0
    batch.build()
    if batch.compressions != batch.expected_compressions():
        raise AssertionError("compression count disagrees with its closed form")

    if args.summary:
        print("top level %d, height %d, tallest matrices %s, leaf %d bytes" % (
            batch.top_level, batch.height, batch.tallest, batch.leaf_bytes))
        for g, ((level, members), length) in enumerate(zip(batch.groups, batch.group_bytes)):
            print("group %d at level %d, matrices %s, row %d bytes" % (g, level, members, length))
        print("compressions %d" % batch.compressions)
    if args.nodes:
        for (level, i) in sorted(batch.nodes):
            print("node %d %d %s" % (level, i, digest_hex(batch.nodes[(level, i)])))
    if args.row_digests:
        for (g, j) in sorted(batch.row_digests):
            print("row %d %d %s" % (g, j, digest_hex(batch.row_digests[(g, j)])))
    for text in args.trace_node:
        level, i = parse_pair(text)
        print("node (%d, %d) %s" % (level, i, digest_hex(batch.nodes[(level, i)])))
        print_trace(batch.traces[("node", level, i)])
    for text in args.trace_row:
        g, j = parse_pair(text)
        print("row digest (%d, %d) %s" % (g, j, digest_hex(batch.row_digests[(g, j)])))
        print_trace(batch.traces[("row", g, j)])
    if args.root:
        print("root %s" % digest_hex(batch.root))
    return 0


if __name__ == "__main__":
    sys.exit(main())
