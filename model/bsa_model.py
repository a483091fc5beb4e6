"""Transaction-level model of Blaj-BSA: mask, step order, attention rows and the west stream."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsa_num  # noqa: E402

ROWS = 16
DIMS = 64
BEATS_PER_TILE = 64
SLOTS = 8

KIND_Q = 0
KIND_K = 1
KIND_V = 2
KIND_NAMES = ("Q", "K", "V")


# Configuration and mask

def is_legal(window, stride, global_blocks, blocks):
    """Legality of a configuration (W, S, G, N)."""
    return window >= 1 and stride >= 1 and blocks >= 1 and global_blocks + (window - 1) * stride <= 6


def key_blocks(qb, window, stride, global_blocks):
    """Ascending list of the key blocks kept for query block qb."""
    kept = []
    for kb in range(qb + 1):
        distance = qb - kb
        in_window = distance % stride == 0 and distance // stride < window
        if kb < global_blocks or in_window:
            kept.append(kb)
    return kept


def slot_of(kb, global_blocks):
    """Tile slot of key block kb."""
    if kb < global_blocks:
        return kb
    return global_blocks + (kb - global_blocks) % (SLOTS - global_blocks)


def key_keep(row, diag):
    """Unmasked keys of a row in a step (causal mask on the diagonal block)."""
    return [not diag or j <= row for j in range(ROWS)]


def steps(window, stride, global_blocks, blocks):
    """Every step in issue order as (qb, row, kb, slot, diag, first, last)."""
    order = []
    for qb in range(blocks):
        kept = key_blocks(qb, window, stride, global_blocks)
        for row in range(ROWS):
            for index, kb in enumerate(kept):
                order.append((qb, row, kb, slot_of(kb, global_blocks), kb == qb,
                              index == 0, index == len(kept) - 1))
    return order


def pair_count(window, stride, global_blocks, blocks):
    """Number of (query block, key block) pairs of a sequence."""
    return sum(len(key_blocks(qb, window, stride, global_blocks)) for qb in range(blocks))


# Attention rows

_DECODE = [bsa_num.e4m3_decode(byte) for byte in range(256)]


def _score(q_row, k_key):
    """Exact score of one key, same result as bsa_num.score with a decode table."""
    total = 0
    for q, k in zip(q_row, k_key):
        nan_q, value_q = _DECODE[q]
        nan_k, value_k = _DECODE[k]
        if nan_q or nan_k:
            return (True, 0)
        total += value_q * value_k
    return (False, total)


def run_sequence(config, q_tiles, k_tiles, v_tiles, trace=None):
    """Output rows (lists of 64 BF16 values) of one sequence in sending order.

    Tiles are indexed [block][row or key][dimension] and hold E4M3 bytes.
    A list passed as trace receives one record per step."""
    window, stride, global_blocks, blocks = config
    rows = []
    state = bsa_num.new_row_state()
    acc = [0] * DIMS
    for qb, row, kb, slot, diag, first, last in steps(window, stride, global_blocks, blocks):
        keep = key_keep(row, diag)
        q_row = q_tiles[qb][row]
        scores = [_score(q_row, k_tiles[kb][j]) if keep[j] else (False, 0) for j in range(ROWS)]
        soft = bsa_num.softmax_step(scores, keep, first, last, state)
        state = soft["state"]
        pv = bsa_num.pv_step(soft["p"], keep, v_tiles[kb], first, last, acc,
                             soft["alpha"], soft["rinv"])
        acc = pv["acc"]
        if trace is not None:
            trace.append({"step": (qb, row, kb, slot, diag, first, last), "scores": scores,
                          "keep": keep, "softmax": soft, "pv": pv})
        if last:
            rows.append(pv["out"])
    return rows


def row_beats(row, sequence_first):
    """The 16 east beats of a row as (tdata, tlast, tuser)."""
    beats = []
    for b in range(16):
        data = 0
        for i in range(4):
            data |= row[4 * b + i] << (16 * i)
        beats.append((data, 1 if b == 15 else 0, 1 if (sequence_first and b == 0) else 0))
    return beats


# Tiles on the west stream

def tile_words(kind, tile):
    """The 64 beat data words of a tile given as [row or key][dimension]."""
    words = []
    for t in range(BEATS_PER_TILE):
        if kind == KIND_V:
            elements = [tile[j][t] for j in range(ROWS)]
        else:
            elements = tile[t >> 2][16 * (t & 3):16 * (t & 3) + 16]
        words.append(sum(byte << (8 * i) for i, byte in enumerate(elements)))
    return words


def tile_from_words(kind, words):
    """Inverse of tile_words; missing words read as None."""
    tile = [[None] * DIMS for _ in range(ROWS)]
    for t, word in enumerate(words):
        if word is None:
            continue
        elements = [(word >> (8 * i)) & 0xFF for i in range(16)]
        if kind == KIND_V:
            for j in range(ROWS):
                tile[j][t] = elements[j]
        else:
            tile[t >> 2][16 * (t & 3):16 * (t & 3) + 16] = elements
    return tile


def tile_beats(kind, words, first_of_sequence=False, last_beat=None, tuser_start=None, ends=True):
    """West beats (tdata, tlast, tuser) of a tile.

    last_beat moves tlast (a short or long tile, long ones padded with the data
    words given beyond 64), tuser_start forces tuser[2] on beat 0, and with
    ends False the tile is broken off after last_beat with no tlast."""
    if last_beat is None:
        last_beat = BEATS_PER_TILE - 1
    if tuser_start is None:
        tuser_start = first_of_sequence and kind == KIND_Q
    beats = []
    for t in range(last_beat + 1):
        tuser = kind | (4 if (t == 0 and tuser_start) else 0)
        beats.append((words[t], 1 if (ends and t == last_beat) else 0, tuser))
    return beats


# Stream front end

class Sequence:
    """One sequence as the input unit sees it."""

    def __init__(self, config, first_beat):
        self.config = config
        self.first_beat = first_beat
        self.words = {}
        self.expect_kind = KIND_Q
        self.expect_block = 0
        self.blocks_received = 0
        self.stream_error = False
        self.short_tile = False
        self.complete = False

    @property
    def damaged(self):
        """Rows of a damaged sequence are checked for framing only."""
        return self.stream_error or self.short_tile or not self.complete

    def row_bound(self):
        """Most rows that the sequence can deliver."""
        if self.stream_error or not self.complete:
            return ROWS * self.blocks_received
        return ROWS * self.config[3]

    def accept(self, kind, beats):
        """Store a tile of the expected kind and advance the expectation."""
        words = [None] * BEATS_PER_TILE
        for t, (data, _, _) in enumerate(beats[:BEATS_PER_TILE]):
            words[t] = data
        if len(beats) < BEATS_PER_TILE:
            self.short_tile = True
        self.words[(kind, self.expect_block)] = words
        if kind == KIND_V:
            self.blocks_received += 1
            self.expect_block += 1
            self.expect_kind = KIND_Q
            self.complete = self.expect_block == self.config[3]
        else:
            self.expect_kind = kind + 1

    def tiles(self):
        """Q, K and V tiles as [block][row or key][dimension], None where a word is missing."""
        blocks = self.config[3]
        return tuple([tile_from_words(kind, self.words.get((kind, b), [None] * BEATS_PER_TILE))
                      for b in range(blocks)] for kind in (KIND_Q, KIND_K, KIND_V))


def tile_end(beats, start, resets):
    """Index past the last beat of the tile whose beat 0 is at start.

    The tile ends at its tlast, at a core reset or at the end of the beats."""
    end = start
    while end < len(beats):
        end += 1
        if beats[end - 1][1] or end in resets:
            break
    return end


def parse_stream(beats, configs, resets=()):
    """Split west beats into sequences; configs gives (W, S, G, N) for each sequence start in turn.

    resets holds the indices of beats taken first after a core reset. A reset
    abandons the sequence in progress without a stream error, and the input
    then drops beats until a Q(0). Returns (sequences, stream error count)."""
    resets = set(resets)
    sequences = []
    errors = 0
    current = None
    dropping = True
    config_iter = iter(configs)
    position = 0

    while position < len(beats):
        if position in resets:
            current = None
            dropping = True
        _, _, tuser = beats[position]
        kind = tuser & 3
        is_q0 = kind == KIND_Q and bool(tuser & 4)

        # checks against the expected tile
        if current is not None:
            if kind == current.expect_kind and not (tuser & 4):
                end = tile_end(beats, position, resets)
                current.accept(kind, beats[position:end])
                if current.complete:
                    current = None
                position = end
                continue
            current.stream_error = True
            errors += 1
            current = None
            dropping = True
        elif not dropping and not is_q0:
            errors += 1
            dropping = True

        # While dropping, every beat is examined as a possible beat 0 of Q(0).
        if not is_q0:
            position += 1
            continue

        # sequence start on beat 0 of a Q(0)
        config = next(config_iter)
        current = Sequence(config, position)
        sequences.append(current)
        dropping = False
        end = tile_end(beats, position, resets)
        current.accept(KIND_Q, beats[position:end])
        position = end
    return sequences, errors


def stream_rows(sequence):
    """Model rows of a complete, undamaged sequence."""
    q_tiles, k_tiles, v_tiles = sequence.tiles()
    return run_sequence(sequence.config, q_tiles, k_tiles, v_tiles)
