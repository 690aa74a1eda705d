#!/usr/bin/env python3
"""Register-level model of the scheduler, for the empty passes of the rate window."""

import argparse
import collections
import random
import sys

JOB_NONE, JOB_CHAIN, JOB_PARENT, JOB_GROUP_FIRST, JOB_GROUP_SECOND = range(5)
PICK_NONE, PICK_CONT, PICK_GROUP, PICK_PARENT, PICK_RESUME, PICK_NEW, PICK_HELD = range(7)
TALL = 7
CREDITS = 16
HELD_ROWS = 2

POLICIES = {
    "names": "any free chunk may start a message (run 07, A)",
    "start": "window opens once four leaves have entered the loop (run 07, B)",
    "pace": "long leaves stay paced in the window and yield to a held row or parent (run 07, C)",
    "yield": "a group row gives its slot to a ready long leaf at each block boundary",
    "nopass": "group rows are never passed",
    "held": "a held row goes before a leaf that is not yet due",
    "spread": "a held or parked group row takes the position of a leaf chain that ends, for a quarter of "
              "its blocks, then parks for the next leaf",
    "share_early": "filler counted per slot position, a position behind on filler takes a parent or row "
                   "before the next leaf, rows of up to a chunk set aside without their context entry, "
                   "parked leaves resume before parked rows (use with names)",
    "share": "as share_early, but parked chains in table order, the held row is also claimed after an "
             "empty pass or while the next arming waits for a queue entry, rows are set aside only "
             "with long leaves and in a cycle with no open slot, filler counted two cycles after the "
             "pick (use with names)",
    "rel11": "release 1.1: as share, with a queue of two held rows, the older pickable one going first; "
             "while the next arming waits for a queue entry only the oldest row is claimed, and no held row "
             "is picked in the cycle after the claim of another (use with names)",
    "reserve": "in the window a ready parent short of context entries holds back every arming of a chain",
    "short": "with rel11: the filler balance and held rows act with leaves of any length (a leaf counts as long "
             "and never as filler)",
    "spread11": "with rel11 and leaves longer than a chunk: a group row longer than a chunk is passed and held "
                "like a short one, taken at a leaf end ahead of the next leaf for a quarter of its blocks, then "
                "parks for a ready long leaf and resumes at the next leaf end",
    "ctx8": "CTX_ENTRIES 8 (a pool of 7), whatever --ctx-entries says",
    "claimwait": "with rel11: no held row is claimed while a ready parent waits for context entries",
    "parentfirst": "with rel11: a prepared parent goes before a due leaf while another parent is ready to prepare",
    "slotleaf": "with spread11: a leaf end is told by the ending slot's own record (leaf or row), not by the "
                "message table entry of its message, which may already hold a later message",
    "spread2": "with spread11: only rows of groups at level 2 or more are spread, level-1 rows run whole (experiment)",
    "pflong": "with parentfirst: parent first acts only with leaves longer than a chunk (experiment)",
    "hold2": "with rel11: rows of a group at level 1 are never held, they run in stream order (experiment)",
    "hold6": "with rel11: rows of a group at level 1 are held only when the leaves are over five chunks (80 "
             "blocks), else they run in stream order",
    "passleaf": "with rel11: only a leaf passes a group row, never a longer group row behind it, so no row "
                "is held on batches of short leaves",
    "spreadlong": "with spread, group rows longer than a chunk are passed and shared out too",
    "eager": "in the window a prepared parent goes before any new message or parked chain",
    "yieldbehind": "with spread11: a spread row yields to an armed and written long leaf also on a position "
                   "behind on filler, and the slot then goes to that leaf (experiment)",
    "countlong": "with spread11: blocks of a spread row count as filler of their position, like a short "
                 "row's (experiment)",
}


class Hang(RuntimeError):
    pass


class Shape:
    """Matrices as (log2 height, columns), in matrix order."""

    def __init__(self, matrices):
        self.matrices = list(matrices)
        self.top = max(h for h, _ in self.matrices)

    @classmethod
    def parse(cls, text):
        # 6:256x7,4:128 or 6:256 x 7, 4:128
        matrices = []
        for part in text.replace(" ", "").split(","):
            count = 1
            if "x" in part:
                part, count = part.split("x")
                count = int(count)
            height, columns = part.split(":")
            matrices += [(int(height), int(columns))] * count
        return cls(matrices)

    def text(self):
        runs = []
        for matrix in self.matrices:
            if runs and runs[-1][0] == matrix:
                runs[-1][1] += 1
            else:
                runs.append([matrix, 1])
        return ", ".join(f"{h}:{c}" + (f" x {n}" if n > 1 else "") for (h, c), n in runs)

    def compressions(self):
        groups = collections.OrderedDict()
        for h, c in self.matrices:
            groups[h] = groups.get(h, 0) + c
        total = 0
        for h, words in groups.items():
            blocks = -(-words // 16)
            if h == self.top:
                total += (1 << h) * blocks + (1 << h) - 1
            else:
                total += (1 << h) * (blocks + 1)
        return total


class Model:
    def __init__(self, shape, policy=(), ctx_entries=7, chunks=16, chunk_blocks=16, trace=False):
        self.shape = shape
        self.policy = set(policy)
        for name in self.policy:
            if name not in POLICIES:
                raise ValueError(f"unknown policy {name}")
        if "ctx8" in self.policy:
            ctx_entries = 8
        self.ctx_entries = ctx_entries
        self.chunks = chunks
        self.chunk_blocks = chunk_blocks
        self.pool = ctx_entries - 1
        self.scratch = ctx_entries - 1
        self.trace = trace
        self.lines = []
        self.decode()
        self.reset()

    # Descriptor decode, as the packer does it in its 16 steps
    def decode(self):
        shape = self.shape
        top = shape.top
        self.top = top
        used = [(top - h, m, h, c) for m, (h, c) in enumerate(shape.matrices)]
        used.sort()
        self.pos_level = [u[0] for u in used]
        self.pos_height = [u[2] for u in used]
        self.pos_columns = [u[3] for u in used]
        n = len(used)
        self.pos_first = [i == 0 or self.pos_level[i] != self.pos_level[i - 1] for i in range(n)]
        self.pos_last = [i == n - 1 or self.pos_level[i] != self.pos_level[i + 1] for i in range(n)]
        self.pos_kind = []
        group = 7
        for i in range(n):
            if i > 0 and self.pos_first[i] and self.pos_level[i] != 0:
                group = (group + 1) & 7
            self.pos_kind.append(TALL if self.pos_level[i] == 0 else group)
        self.kind_words = collections.defaultdict(int)
        for i in range(n):
            self.kind_words[self.pos_kind[i]] += self.pos_columns[i]
        self.kind_blocks = {k: -(-w // 16) for k, w in self.kind_words.items()}
        self.group_level = {}
        for i in range(n):
            if self.pos_kind[i] != TALL:
                self.group_level[self.pos_kind[i]] = self.pos_level[i]
        self.level_group = {level: g for g, level in self.group_level.items()}
        self.total_beats = sum(-(-self.pos_columns[i] // 8) << self.pos_height[i] for i in range(n))
        self.leaf_blocks = self.kind_blocks[TALL]

    def reset(self):
        # Loop: round of each slot position's last pass through the stage-1 input
        self.round_at = [0, 0, 0, 0]
        self.ir_valid = False
        self.cycle = 0

        # Packer
        self.cfg_valid = False
        self.row_tready = False
        self.source_left = self.total_beats
        self.entries = 0
        self.accepted = False
        self.beats_left = 0
        self.seq_pos = 0
        self.seq_row = 0
        self.group_row = [0] * 8
        self.words_left = 0
        self.row_first = False
        self.rows_received = False
        self.word_offset = 0
        self.first_pending = False
        self.meta_kind = 0
        self.meta_index = 0
        self.fifo = collections.deque()
        self.chunk = 0
        self.chunk_offset = 0
        self.current_message = 0
        self.writing_valid = False
        self.blk_written = False
        self.msg_start = False
        self.msg_id = 0
        self.msg_group_row = False
        self.msg_group = 0
        self.msg_index = 0
        self.msg_blocks = 0

        # Block buffer
        self.chunk_free = [True] * self.chunks
        self.owner = [0] * self.chunks
        self.name_held = [False] * self.chunks
        self.next_chunk = [0] * self.chunks

        # Message table and stream order
        self.m_valid = [False] * 16
        self.m_row = [False] * 16
        self.m_link = [False] * 16
        self.m_parked = [False] * 16
        self.m_ready = [False] * 16
        self.m_grp = [0] * 16
        self.m_idx = [0] * 16
        self.m_count = [0] * 16
        self.m_written = [0] * 16
        self.m_issued = [0] * 16
        self.m_chunk = [0] * 16
        self.m_offset = [0] * 16
        self.m_entry = [0] * 16
        self.order = [0] * 16
        self.order_tail = 0
        self.order_recv = 0
        self.order_arm = 0
        self.order_pick = 0

        # Slot table by phase
        self.s_kind = [JOB_NONE] * 4
        self.s_msg = [0] * 4
        self.s_entry = [0] * 4
        self.s_row = [0] * 4
        self.s_queue = [0] * 4
        self.s_index = [0] * 4
        self.s_last = [False] * 4
        self.s_node = [False] * 4
        self.s_release = [False] * 4

        self.ctx_free = [True] * self.pool
        self.lq_written = [False] * 256
        self.lq_unsent = [False] * 256
        self.lq_unread = [False] * 256
        self.credit_count = 0

        # Parents
        self.level_next = [0] * 25
        self.level_ready = [False] * 25
        self.prep_busy = False
        self.parent_valid = False
        self.prep_step = 0
        self.prep_level = 0
        self.prep_index = 0
        self.prep_group = False
        self.prep_g = 0
        self.prep_left = 0
        self.prep_right = 0
        self.row_wait = False
        self.row_fill = False
        self.row_g = 0
        self.row_slot = 0
        self.row_entry = 0
        self.next_ready = False
        self.next_level = 1
        self.next_index = 0
        self.next_group = False
        self.next_g = 0

        # Candidates, one cycle ahead
        self.kind_now = JOB_NONE
        self.last_now = False
        self.msg_now = 0
        self.leaf_now = False
        self.cont_ok = False
        self.cont_addr = (0, 0)
        self.cont_last = False
        self.resume_valid = False
        self.resume_msg = 0
        self.resume_addr = (0, 0)
        self.resume_last = False
        self.resume_row = False
        self.new0_ok = False
        self.new0_msg = 0
        self.new0_last = False
        self.new0_long = False
        self.new0_heavy = False
        self.new1_ok = False
        self.new1_msg = 0
        self.new1_last = False
        self.new1_long = False
        self.new1_row = False
        self.link_valid = False
        self.link_msg = 0
        self.link_chunk = 0
        self.link_fired = False
        self.link_free_pending = False
        self.link_free_chunk = 0
        self.issue_free = False
        self.issue_free_chunk = 0

        # Decision and issue pipeline
        self.pick_prev = PICK_NONE
        self.visit = [0, 0, 0, 0]
        self.row_aside = False
        self.held_unarmed = False
        self.d1_held_alloc = False
        self.filler_count = [0, 0, 0, 0]
        self.filler_all = False
        self.filler_take = False
        self.filler_slot = 0
        self.held_starve = False
        self.leaf_long = False
        self.slot_behind = False
        self.new0_row = False
        self.new0_fits = False
        self.new0_entry = 0
        self.pass_prev = False
        self.held_valid = False
        self.held_msg = 0
        self.held_last = False
        self.held = []
        self.pace_count = 0
        self.parent_urgent = False
        self.d1 = None
        self.d1_write = False
        self.d1_pick = PICK_NONE
        self.rd_req = False
        self.d2 = None
        self.d2_write = False
        self.d3 = None
        self.d3_write = False
        self.issue_load = False
        self.fin = (False, False, False, 0, 0, 0)

        # Arming
        self.arm_valid = False
        self.arm_fired = False
        self.arm_msg = 0
        self.arm_leaf = False
        self.arm_bit = 0
        self.arm_queue_free = False
        self.arm_chain = False

        # Digest output
        self.out_fifo = collections.deque()
        self.reading = False
        self.sent = False
        self.sent_bit = 0
        self.dig_tvalid = False

        # Window
        self.history = 0
        self.entered = False
        self.entered_leaf = False
        self.window_on = False
        self.window_cycles = 0
        self.window_compressions = 0
        self.last_leaf_cycles = 0
        self.last_leaf_compressions = 0
        self.leaves_started = 0
        self.window_open_cycle = None
        self.last_leaf_entry = None
        self.done = False

        self.root_cycle = None
        self.empties = []
        self.leaf_entries = {}
        self.compressions_entered = 0

    def step(self):
        c = self.cycle
        phase = c & 3
        policy = self.policy
        top = self.top

        # Stage tags of the loop
        before = self.round_at[phase]
        done_valid = before == 10
        if self.ir_valid:
            s1_round = 1
        elif 1 <= before <= 9:
            s1_round = before + 1
        else:
            s1_round = 0
        s1_valid = s1_round != 0

        # Packer descriptor decode
        if c == 16:
            self.seq_pos = 0
            self.seq_row = 0
            self.group_row = [0] * 8
            self.words_left = self.pos_columns[0]
            self.row_first = True
        run = self.cfg_valid

        # Scheduler candidates
        finishing = s1_valid and s1_round == 10
        slot_open = (not s1_valid) or finishing
        chain_more = finishing and self.kind_now == JOB_CHAIN and not self.last_now
        group_more = finishing and self.kind_now == JOB_GROUP_FIRST
        resume_ok = self.resume_valid and self.pick_prev != PICK_RESUME
        new_popped = self.pick_prev == PICK_NEW
        window_on = self.window_on
        if "spreadlong" in policy:
            # Rows of any length are passed, not only those of up to a chunk
            row_ahead = self.new0_row and self.new0_heavy
        else:
            row_ahead = not self.new0_long and self.new0_heavy
        new_pass = (window_on and not new_popped and not self.pass_prev and not self.held_valid
                    and self.new0_ok and self.new1_ok and row_ahead
                    and self.new1_long and "nopass" not in policy)
        if "pace" in policy:
            new_due = not new_popped and (self.pace_count == 0 or (window_on and self.new0_ok and new_pass))
        else:
            new_due = not new_popped and (self.pace_count == 0
                                          or (window_on and self.new0_ok and (self.new0_long or new_pass)))
        rel11 = "rel11" in policy
        share_final = "share" in policy or rel11
        sharing = "share_early" in policy or share_final
        held_room = len(self.held) < HELD_ROWS if rel11 else not self.held_valid
        spread11 = rel11 and "spread11" in policy and self.leaf_long
        spread_new0 = spread11 and ("spread2" not in policy or self.group_level.get(self.m_grp[self.new0_msg], 0) >= 2)
        row_holdable = self.new0_row and (not self.new0_long or spread_new0)
        if "hold2" in policy and self.group_level.get(self.m_grp[self.new0_msg], 0) < 2:
            row_holdable = False
        if ("hold6" in policy and self.leaf_blocks <= 80
                and self.group_level.get(self.m_grp[self.new0_msg], 0) == 1):
            row_holdable = False
        if sharing:
            new_pass = (window_on and not new_popped and not self.pass_prev and held_room
                        and (share_final or not self.row_aside) and self.new0_ok and self.new1_ok
                        and row_holdable and self.new1_long and not self.slot_behind
                        and not ("passleaf" in policy and self.new1_row))
            if window_on and (self.new0_long or new_pass):
                new_due = not new_popped and not self.slot_behind
            else:
                new_due = not new_popped and (self.pace_count == 0
                                              or (not window_on and self.new0_row and self.new0_fits
                                                  and (self.leaf_long or not share_final)))
            if rel11:
                leaf_end = (finishing and self.kind_now == JOB_CHAIN and self.last_now
                            and (self.leaf_now if "slotleaf" in policy else not self.m_row[self.msg_now]))
                parent_short = (run and not self.prep_busy and not self.parent_valid and self.next_ready
                                and sum(self.ctx_free) < 2)

                # While the next arming waits for a queue entry, only the oldest row is claimed
                held_claims = [row["unarmed"] and (self.slot_behind or row["starve"]
                                                   or (place == 0 and self.parent_urgent)
                                                   or (spread11 and row["long"] and leaf_end and window_on))
                               and not ("claimwait" in policy and parent_short)
                               for place, row in enumerate(self.held)]
                held_claim = any(held_claims)
            elif share_final:
                held_claim = (self.held_valid and self.held_unarmed
                              and (self.slot_behind or self.held_starve or self.parent_urgent))
            else:
                held_claim = self.held_valid and self.held_unarmed and self.slot_behind
        new_ok = ((self.new1_ok if new_popped else self.new0_ok) and not self.pass_prev
                  and (window_on or new_due))
        free_list = [i for i in range(self.pool) if self.ctx_free[i]]
        free_seen = min(len(free_list), 2)
        if "yield" in policy:
            resume_ok = resume_ok and not (self.resume_row and new_ok)
            row_yield = (window_on and chain_more and self.cont_ok and self.m_row[self.msg_now] and new_ok
                         and (self.new1_long if new_popped else self.new0_long))
        else:
            row_yield = False
        row_first = None
        if "spread" in policy and window_on:
            # Rows over three blocks share their blocks out over the four positions
            leaf_end = finishing and self.kind_now == JOB_CHAIN and self.last_now and not self.m_row[self.msg_now]
            next_long = self.new1_long if new_popped else self.new0_long
            quarter = -(-self.m_count[self.msg_now] // 4)
            row_yield = (chain_more and self.cont_ok and self.m_row[self.msg_now] and new_ok and next_long
                         and self.visit[phase] >= quarter)
            if leaf_end and resume_ok and self.resume_row:
                row_first = PICK_RESUME
            elif leaf_end and self.held_valid:
                row_first = PICK_HELD
            resume_ok = resume_ok and not (self.resume_row and new_ok)

        held_sel = None
        if rel11:
            held_oks = [not row["unarmed"] or (held_claims[place] and free_seen != 0 and not self.d1_held_alloc)
                        for place, row in enumerate(self.held)]
            held_sel = next((place for place, ok in enumerate(held_oks) if ok), None)
            held_ok = held_sel is not None
            first = None
            if spread11 and window_on:
                # A long row takes a quarter of its blocks at each leaf end, ahead of the next leaf,
                # and gives way only to a long leaf
                next_long = not new_popped and self.new0_long and not self.new0_row
                quarter = -(-self.m_count[self.msg_now] // 4)
                row_yield = (chain_more and self.cont_ok and self.m_row[self.msg_now]
                             and self.m_count[self.msg_now] > 16
                             and ("spread2" not in policy or self.group_level.get(self.m_grp[self.msg_now], 0) >= 2) and new_ok
                             and (new_due or "yieldbehind" in policy) and next_long
                             and self.visit[phase] >= quarter)
                if row_yield and not new_due:
                    # A position behind on filler would give the slot to a parent or held row,
                    # not to the leaf the row yielded for
                    first = PICK_NEW
                if leaf_end and resume_ok and self.resume_row:
                    first = PICK_RESUME
                elif leaf_end and held_ok and self.held[held_sel]["long"]:
                    first = PICK_HELD
                resume_ok = resume_ok and not (self.resume_row and new_ok)
            parent_first = ("parentfirst" in policy and window_on and self.next_ready
                            and ("pflong" not in policy or self.leaf_long))
            pick = self.pick_rel11(run, slot_open, group_more, chain_more and not row_yield, first,
                                   new_due, resume_ok, new_ok, held_ok, parent_first)
        elif share_final:
            held_ok = self.held_valid and (not self.held_unarmed or (held_claim and free_seen != 0))
            pick = self.pick_share(run, slot_open, group_more, chain_more, new_due, resume_ok, new_ok, held_ok)
        elif sharing:
            pick = self.pick_share_early(run, slot_open, group_more, chain_more, new_due, resume_ok, new_ok, free_seen)
        elif not run or not slot_open:
            pick = PICK_NONE
        elif group_more:
            pick = PICK_GROUP
        elif chain_more and self.cont_ok and not row_yield:
            pick = PICK_CONT
        elif row_first is not None:
            pick = row_first
        elif self.parent_valid and (not new_due or self.parent_urgent or ("eager" in policy and window_on)):
            pick = PICK_PARENT
        elif resume_ok:
            pick = PICK_RESUME
        elif "pace" in policy and self.held_valid and not new_due:
            pick = PICK_HELD
        elif "held" in policy and self.held_valid and self.pace_count != 0:
            pick = PICK_HELD
        elif new_ok:
            pick = PICK_NEW
        elif self.held_valid:
            pick = PICK_HELD
        elif self.parent_valid:
            pick = PICK_PARENT
        else:
            pick = PICK_NONE

        park = run and chain_more and not self.cont_ok
        pick_message = pick in (PICK_CONT, PICK_RESUME, PICK_NEW, PICK_HELD)
        if pick == PICK_CONT:
            pick_msg, pick_addr, pick_last = self.msg_now, self.cont_addr, self.cont_last
        elif pick == PICK_RESUME:
            pick_msg, pick_addr, pick_last = self.resume_msg, self.resume_addr, self.resume_last
        elif pick == PICK_HELD and rel11:
            pick_msg, pick_last = self.held[held_sel]["msg"], self.held[held_sel]["last"]
            pick_addr = (self.m_chunk[pick_msg], 0)
        elif pick == PICK_HELD:
            pick_msg, pick_last = self.held_msg, self.held_last
            pick_addr = (self.m_chunk[pick_msg], 0)
        else:
            second = new_popped or new_pass
            pick_msg = self.new1_msg if second else self.new0_msg
            pick_addr = (self.m_chunk[pick_msg], 0)
            pick_last = self.new1_last if second else self.new0_last

        if share_final:
            row_set_aside = (window_on and self.leaf_long and not new_popped and not self.pass_prev
                             and held_room and self.new0_ok and row_holdable and not slot_open)
        elif sharing:
            row_set_aside = (window_on and not new_popped and not self.pass_prev and not self.held_valid
                             and not self.row_aside and self.new0_ok and not self.new0_long and self.new0_row
                             and pick != PICK_NEW)
        if sharing:
            row_hold = (pick == PICK_NEW and new_pass) or row_set_aside
            claim_block = held_claim or self.d1_held_alloc
        else:
            row_set_aside = row_hold = claim_block = False

        # Context entries and parent preparation
        alloc0 = free_list[0] if free_list else 0
        alloc1 = free_list[1] if len(free_list) > 1 else 0
        credit_ok = self.credit_count != CREDITS
        prep_idle = not self.prep_busy and not self.parent_valid
        prep_entries = free_seen >= 2
        prep_start = (run and prep_idle and not self.row_wait and self.next_ready and credit_ok and prep_entries
                      and not claim_block)
        prep_waiting = run and prep_idle and self.next_ready and not prep_entries

        fill_request = self.row_fill or self.prep_busy
        if self.row_fill:
            fill_queue = 25 + self.row_g
            fill_slot = self.row_slot
        else:
            fill_queue = self.prep_level - 1
            fill_slot = ((self.prep_index & 3) << 1) | self.prep_step

        # Finished jobs
        fin_last, fin_node, fin_release, fin_entry, fin_queue, fin_index = self.fin
        job_done = done_valid and fin_last

        fill_gnt = fill_request and not (job_done and (fin_queue & 3) == (fill_queue & 3))
        fill_take = fill_request and fill_gnt
        prep_take = fill_take and not self.row_fill

        # Arming
        armed_count = (self.order_arm - self.order_pick) & 31
        if "reserve" in policy and window_on:
            arm_entry_ok = (not self.arm_chain) or (free_seen != 0 and not prep_waiting)
        else:
            arm_entry_ok = (not self.arm_chain) or (free_seen != 0 and (not prep_waiting or armed_count == 0))
        arm_fire = (run and not prep_start and not claim_block and self.arm_valid and not self.arm_fired and self.arm_queue_free
                    and (not self.arm_leaf or credit_ok) and arm_entry_ok)

        # Chunk links and frees
        link_fire = self.link_valid and not self.link_fired and not self.link_free_pending
        free_req = self.issue_free or self.link_free_pending
        free_chunk = self.issue_free_chunk if self.issue_free else self.link_free_chunk
        link_rd_next = self.next_chunk[self.link_chunk]

        # Block buffer allocation for the packer's head block
        fifo_count = len(self.fifo)
        if fifo_count:
            head_first, head_kind, head_index = self.fifo[0]
        else:
            head_first, head_kind, head_index = False, 0, 0
        need_chunk = head_first or self.chunk_offset == 0
        if "names" in policy:
            candidates = [i for i in range(self.chunks) if self.chunk_free[i]]
        else:
            nameless = [i for i in range(self.chunks) if self.chunk_free[i] and not self.name_held[i]
                        and not (self.writing_valid and i == self.current_message)]
            if head_first:
                candidates = nameless
            else:
                named = [i for i in range(self.chunks) if self.chunk_free[i] and i not in nameless]
                candidates = named if named else [i for i in range(self.chunks) if self.chunk_free[i]]
        alloc_gnt = bool(candidates)
        alloc_chunk = candidates[0] if candidates else 0
        wr_req = fifo_count != 0 and self.cfg_valid and (not need_chunk or alloc_gnt)
        wr_gnt = wr_req and not self.rd_req
        take = need_chunk and wr_gnt
        pk_wait_chunk = fifo_count != 0 and need_chunk and not alloc_gnt

        # Digest output
        out_req = bool(self.out_fifo) and not self.reading and not self.dig_tvalid
        if out_req:
            out_queue, out_slot = self.out_fifo[0]
            out_gnt = (not (job_done and (fin_queue & 3) == (out_queue & 3))
                       and not (fill_gnt and (fill_queue & 3) == (out_queue & 3)))
        else:
            out_gnt = False
        out_take = out_req and out_gnt

        # Packer beat handling
        consume = False
        produced = 0
        accept = self.source_left > 0 and self.row_tready
        if self.cfg_valid:
            seq_pos = self.seq_pos
            cur_kind = self.pos_kind[seq_pos]
            cur_tall = cur_kind == TALL
            cur_row = self.seq_row if cur_tall else self.group_row[cur_kind]
            row_end = self.words_left <= 8
            beat_words = self.words_left if row_end else 8
            message_start = self.row_first and self.pos_first[seq_pos]
            message_end = row_end and self.pos_last[seq_pos]
            fill = self.word_offset + beat_words
            complete = fill >= 16
            spill = complete and (fill & 15) != 0
            produced = int(complete) + int(message_end and (not complete or spill))
            room = fifo_count + produced <= 2
            running = not self.rows_received
            consume = self.entries > 0 and running and room
        if self.accepted:
            last_taken = self.beats_left == 1
            last_offered = self.beats_left == 2
        else:
            last_taken = self.beats_left == 0
            last_offered = self.beats_left == 1
        entries_next = self.entries + int(accept) - int(consume)

        # Window
        all_busy = s1_valid and self.history == 7
        if "start" in policy:
            all_busy = all_busy and (self.leaves_started >= 4
                                     or (self.leaves_started == 3 and self.entered_leaf))
        window_now = window_on or all_busy
        cycles_now = self.window_cycles + 1 if window_on else 1
        compressions_now = (self.window_compressions if window_on else 0) + int(self.entered)
        if all_busy and self.window_open_cycle is None and run:
            self.window_open_cycle = c
            if self.trace:
                self.lines.append(f"W {c}")

        # Empty pass, with its first cause
        if run and slot_open and pick == PICK_NONE:
            cause = self.empty_cause(chain_more, armed_count, pk_wait_chunk, free_seen, credit_ok, prep_waiting)
            parent = self.parent_cause(free_seen, credit_ok)
            self.empties.append((c + 4, cause, parent))
            if self.trace:
                slots = " ".join(self.slot_text(p) for p in range(4))
                free = sum(self.chunk_free)
                self.lines.append(f"E {c + 4} {cause} {parent} pos {phase} slots {slots} chunks {free} "
                                  f"ctx {len(free_list)}")

        # ---------------------------------------------------------------
        # Registers, all from the values of this cycle
        # ---------------------------------------------------------------

        # Issue record of the decision a cycle ago
        d1 = self.d1
        b = None
        if d1 is not None:
            if self.d1_pick in (PICK_CONT, PICK_RESUME, PICK_NEW):
                m = d1["msg"]
                row = self.m_row[m]
                entry = alloc0 if self.d1_held_alloc else self.m_entry[m]
                b = dict(first=self.d1_pick == PICK_NEW, entry=entry, r1=0, r2=0, release1=False,
                         release2=False, leaf=not row, kind=JOB_CHAIN, msg=m, row=d1["row"],
                         queue=(25 + self.m_grp[m]) if row else 0, index=self.m_idx[m], last=d1["last"],
                         node=not row, release=d1["last"] and entry != self.scratch)
            elif self.d1_pick == PICK_PARENT:
                group = d1["group"]
                b = dict(first=True, entry=d1["left"] if group else self.scratch, r1=d1["left"],
                         r2=d1["right"], release1=not group, release2=not group, leaf=False,
                         kind=JOB_GROUP_FIRST if group else JOB_PARENT, msg=d1["msg"], row=d1["row"],
                         queue=d1["queue"], index=d1["index"], last=not group, node=True, release=False)
            elif self.d1_pick == PICK_GROUP:
                b = dict(first=False, entry=d1["left"], r1=d1["row"], r2=0, release1=True, release2=False,
                         leaf=False, kind=JOB_GROUP_SECOND, msg=d1["msg"], row=d1["row"], queue=d1["queue"],
                         index=d1["index"], last=True, node=True, release=True)

        # Pace counter
        pace_left = self.pace_count - 1 if self.pace_count else 0
        if self.d1_pick == PICK_NEW and 10 * self.m_count[d1["msg"]] > pace_left:
            new_pace = 10 * self.m_count[d1["msg"]]
        else:
            new_pace = pace_left

        # Decision register
        if pick == PICK_GROUP:
            new_d1 = dict(msg=pick_msg, last=pick_last, group=True, left=self.s_entry[phase], right=0,
                          row=self.s_row[phase], queue=self.s_queue[phase], index=self.s_index[phase])
        else:
            new_d1 = dict(msg=pick_msg, last=pick_last, group=self.prep_group, left=self.prep_left,
                          right=self.prep_right, row=self.prep_right, queue=self.prep_level,
                          index=self.prep_index)
        self.held_valid_old = bool(self.held) if rel11 else self.held_valid
        self.d1_held_alloc_old = self.d1_held_alloc
        self.held_unarmed_old = self.held_unarmed
        if sharing:
            held_msg_valid = self.m_valid[self.held_msg]
            filler = (self.d1_pick in (PICK_PARENT, PICK_GROUP)
                      or (self.d1_pick in (PICK_CONT, PICK_RESUME, PICK_NEW) and self.m_count[d1["msg"]] <= 16
                          and (self.m_row[d1["msg"]] or "short" not in policy)))
            if "countlong" in policy and self.d1_pick in (PICK_CONT, PICK_RESUME, PICK_NEW):
                row_msg = d1["msg"]
                filler = filler or (spread11 and self.m_row[row_msg] and self.m_count[row_msg] > 16
                                    and ("spread2" not in policy
                                         or self.group_level.get(self.m_grp[row_msg], 0) >= 2))
        if rel11:
            # Held rows: a new one goes behind the others, a picked one leaves
            idle_pass = run and slot_open and pick == PICK_NONE
            picked = None
            for row in self.held:
                row["starve"] = row["unarmed"] and (row["starve"] or idle_pass)
            if (pick == PICK_NEW and new_pass) or row_set_aside:
                self.held.append(dict(msg=self.new0_msg, last=self.new0_last, unarmed=not self.new0_last,
                                      starve=False, long=self.m_count[self.new0_msg] > 16))
            elif pick == PICK_HELD:
                picked = self.held.pop(held_sel)
            self.held_valid = bool(self.held)
        elif (pick == PICK_NEW and new_pass) or row_set_aside:
            self.held_valid = True
            self.held_msg = self.new0_msg
            self.held_last = self.new0_last
        elif pick == PICK_HELD:
            self.held_valid = False

        # Slot table copy and continuation, from the old tables
        entering = (phase + 1) & 3
        next_msg = self.s_msg[entering]
        new_fin = (self.s_last[entering], self.s_node[entering], self.s_release[entering],
                   self.s_entry[entering], self.s_queue[entering], self.s_index[entering])
        new_now = (self.s_kind[entering], self.s_last[entering], next_msg, self.s_node[entering])
        new_cont = (self.s_kind[entering] == JOB_CHAIN and not self.s_last[entering] and self.m_ready[next_msg],
                    (self.m_chunk[next_msg], self.m_offset[next_msg]),
                    self.m_issued[next_msg] + 1 == self.m_count[next_msg])

        # Resume, new and link candidates
        m_valid, m_parked, m_ready, m_link = self.m_valid, self.m_parked, self.m_ready, self.m_link
        resumable = [i for i in range(16) if m_valid[i] and m_parked[i] and m_ready[i]]
        if sharing and not share_final and any(not self.m_row[i] for i in resumable):
            resumable = [i for i in resumable if not self.m_row[i]]
        resume_pick = resumable[0] if resumable else None
        new_resume_valid = resume_pick is not None
        resume_pick = resume_pick or 0
        new_resume = (resume_pick, (self.m_chunk[resume_pick], self.m_offset[resume_pick]),
                      self.m_issued[resume_pick] + 1 == self.m_count[resume_pick], self.m_row[resume_pick])
        head0 = self.order[self.order_pick & 15]
        head1 = self.order[(self.order_pick + 1) & 15]
        new_head = (self.m_row[head0], 40 * self.m_count[head0] < self.pace_count, self.m_entry[head0])
        short = "short" in policy
        new_new = (armed_count != 0 and self.m_written[head0] != 0, head0, self.m_count[head0] == 1,
                   self.m_count[head0] > 16 or (short and not self.m_row[head0]), self.m_count[head0] > 3,
                   armed_count >= 2 and self.m_written[head1] != 0, head1, self.m_count[head1] == 1,
                   self.m_count[head1] > 16 or (short and not self.m_row[head1]))
        new1_row = self.m_row[head1]
        link_pick = next((i for i in range(16) if m_valid[i] and m_link[i]
                          and self.m_written[i] != self.m_issued[i]), None)
        new_link_valid = link_pick is not None
        link_pick = link_pick or 0
        new_link_chunk = self.m_chunk[link_pick]

        # Arm candidate
        arm_next = self.order[self.order_arm & 15]
        arm_next_bit = ((25 + self.m_grp[arm_next]) if self.m_row[arm_next] else 0) * 8 + (self.m_idx[arm_next] & 7)
        new_arm = ((self.order_arm != self.order_tail) and (armed_count + int(self.held_valid_old) < 2),
                   arm_fire, self.arm_valid and not self.arm_queue_free, arm_next, not self.m_row[arm_next],
                   arm_next_bit, not self.lq_unsent[arm_next_bit] and not self.lq_unread[arm_next_bit],
                   self.m_count[arm_next] != 1)

        # Parent readiness
        levels = range(1, min(top, 24) + 1)
        ready_level = next((level for level in levels if self.level_ready[level]), None)
        any_ready = ready_level is not None
        ready_level = ready_level or 1
        new_next = (any_ready, ready_level, self.level_next[ready_level], ready_level in self.level_group,
                    self.level_group.get(ready_level, 0))
        lq_w, lq_u, lq_r = self.lq_written, self.lq_unsent, self.lq_unread
        new_level_ready = [False] * 25
        for level in levels:
            index = self.level_next[level]
            left = (level - 1) * 8 + (index & 3) * 2
            own = level * 8 + (index & 7)
            ready = (lq_w[left] and lq_r[left] and lq_w[left + 1] and lq_r[left + 1]
                     and not lq_u[own] and not lq_r[own])
            if ready and level in self.level_group:
                row_bit = (25 + self.level_group[level]) * 8 + (index & 7)
                ready = lq_w[row_bit] and lq_r[row_bit]
            new_level_ready[level] = ready

        # Message table
        order_tail = self.order_tail
        recv_new = self.order_recv == order_tail
        recv_msg = self.order[self.order_recv & 15]
        recv_written = 1 if recv_new else self.m_written[recv_msg] + 1
        recv_count = self.msg_blocks if recv_new else self.m_count[recv_msg]
        new_ready = [m_valid[i] and not m_link[i] and self.m_written[i] != self.m_issued[i] for i in range(16)]
        new_entry = next((i for i in range(16) if not m_valid[i]), None)
        if self.msg_start:
            if new_entry is None:
                raise RuntimeError(f"cycle {c}: message table full at an announcement")
            self.order[order_tail & 15] = new_entry
            self.order_tail = (order_tail + 1) & 31
        if self.blk_written and recv_written == recv_count:
            self.order_recv = (self.order_recv + 1) & 31
        if arm_fire:
            self.order_arm = (self.order_arm + 1) & 31
        if pick == PICK_NEW:
            self.order_pick = (self.order_pick + (2 if new_pass else 1)) & 31
        elif row_set_aside:
            self.order_pick = (self.order_pick + 1) & 31
        if self.msg_start and not self.msg_group_row and (self.msg_blocks > 16 or "short" in policy):
            self.leaf_long = True
        if self.msg_start:
            i = new_entry
            self.m_valid[i] = True
            self.m_row[i] = self.msg_group_row
            self.m_grp[i] = self.msg_group
            self.m_idx[i] = self.msg_index
            self.m_count[i] = self.msg_blocks
            self.m_written[i] = 1 if (self.blk_written and recv_new) else 0
            self.m_issued[i] = 0
            self.m_chunk[i] = self.msg_id
            self.m_offset[i] = 0
            self.m_link[i] = False
            self.m_parked[i] = False
        if self.blk_written and not recv_new:
            self.m_written[recv_msg] = recv_written
        if arm_fire:
            self.m_entry[self.arm_msg] = alloc0 if self.arm_chain else self.scratch
        if self.d1_held_alloc:
            self.m_entry[d1["msg"]] = alloc0
        if pick_message:
            i = pick_msg
            self.m_issued[i] += 1
            self.m_parked[i] = False
            if pick_last:
                self.m_valid[i] = False
            elif self.m_offset[i] == self.chunk_blocks - 1:
                self.m_link[i] = True
            else:
                self.m_offset[i] += 1
            if pick in (PICK_NEW, PICK_HELD):
                if not self.m_row[i]:
                    self.leaf_entries[self.m_idx[i]] = c + 4
                if self.trace:
                    self.lines.append(f"{'R' if self.m_row[i] else 'L'} {c + 4} {self.m_idx[i]} "
                                      f"{self.m_count[i]} prev {self.slot_text(phase)}")
        # The yield switch parks a row only for a new message, as its RTL did, which can
        # orphan the row when a parent takes the slot instead (the hangs of yield with pace)
        if park or (row_yield and (pick == PICK_NEW if "yield" in policy else pick != PICK_CONT)):
            self.m_parked[self.msg_now] = True
        if link_fire:
            i = self.link_msg
            self.m_chunk[i] = link_rd_next
            self.m_offset[i] = 0
            self.m_link[i] = False
        self.m_ready = new_ready

        # Candidate registers
        self.fin = new_fin
        self.kind_now, self.last_now, self.msg_now, self.leaf_now = new_now
        self.cont_ok, self.cont_addr, self.cont_last = new_cont
        self.resume_valid = new_resume_valid
        self.resume_msg, self.resume_addr, self.resume_last, self.resume_row = new_resume
        old_new0_last, old_new0_entry = self.new0_last, self.new0_entry
        (self.new0_ok, self.new0_msg, self.new0_last, self.new0_long, self.new0_heavy,
         self.new1_ok, self.new1_msg, self.new1_last, self.new1_long) = new_new
        self.new1_row = new1_row
        self.new0_row, self.new0_fits, self.new0_entry = new_head
        old_link_chunk = self.link_chunk
        self.link_valid = new_link_valid
        self.link_fired = link_fire
        if link_fire:
            self.link_free_pending = True
        elif not self.issue_free:
            self.link_free_pending = False
        self.link_msg = link_pick
        self.link_chunk = new_link_chunk
        if link_fire:
            self.link_free_chunk = old_link_chunk
        fired_chain, fired_bit, fired_leaf = self.arm_chain, self.arm_bit, self.arm_leaf
        (self.arm_valid, self.arm_fired, self.parent_urgent, self.arm_msg, self.arm_leaf, self.arm_bit,
         self.arm_queue_free, self.arm_chain) = new_arm

        # Issue pipeline and slot records
        d3, issue_load = self.d3, self.issue_load
        if self.d3_write:
            self.s_kind[entering] = d3["kind"] if issue_load else JOB_NONE
            self.s_last[entering] = issue_load and d3["last"]
            if d3 is not None:
                self.s_msg[entering] = d3["msg"]
                self.s_entry[entering] = d3["entry"]
                self.s_row[entering] = d3["row"]
                self.s_queue[entering] = d3["queue"]
                self.s_index[entering] = d3["index"]
                self.s_node[entering] = d3["node"]
                self.s_release[entering] = d3["release"]
        new_entered_leaf = issue_load and d3["first"] and d3["leaf"]
        self.d3_write, self.d3, self.issue_load = self.d2_write, self.d2, self.d2 is not None
        self.d2_write, self.d2 = self.d1_write, b
        self.d1_write = run and slot_open
        self.d1_pick = PICK_NEW if pick == PICK_HELD else pick
        self.d1 = new_d1
        if pick == PICK_CONT and self.m_row[pick_msg]:
            self.visit[phase] += 1
        elif pick in (PICK_RESUME, PICK_HELD, PICK_NEW) and self.m_row[pick_msg]:
            self.visit[phase] = 1
        elif slot_open:
            self.visit[phase] = 0
        self.pick_prev = pick
        self.pass_prev = (pick == PICK_NEW and new_pass) or row_set_aside
        if sharing:
            self.row_aside = row_hold or self.held_valid_old or (self.row_aside and held_msg_valid)
            if rel11:
                self.d1_held_alloc = pick == PICK_HELD and picked["unarmed"]
            else:
                if row_hold:
                    self.held_unarmed = not old_new0_last
                elif self.d1_held_alloc:
                    self.held_unarmed = False
                self.held_starve = (self.held_valid_old and self.held_unarmed_old and not self.d1_held_alloc
                                    and (self.held_starve or (run and slot_open and pick == PICK_NONE)))
                self.d1_held_alloc = pick == PICK_HELD and self.held_unarmed_old
            d1_slot = (phase - 1) & 3
            if share_final:
                # Counted two cycles after the pick
                counted, counted_slot = self.filler_take, self.filler_slot
                self.filler_slot = d1_slot
            else:
                counted, counted_slot = filler, d1_slot
            if not window_on:
                self.filler_count = [0, 0, 0, 0]
                self.filler_all = False
                self.slot_behind = False
                self.filler_take = False
            else:
                counts = self.filler_count
                self.filler_take = filler
                self.filler_count = [counts[i] + int(counted and counted_slot == i and counts[i] != 63)
                                     - int(self.filler_all) for i in range(4)]
                self.filler_all = all(count > 1 for count in counts)
                self.slot_behind = 4 * counts[(phase + 1) & 3] < sum(counts)
        self.pace_count = new_pace
        self.rd_req = pick_message
        self.issue_free = pick_message and pick_last
        self.issue_free_chunk = pick_addr[0]

        # Context entries
        held_alloc_now = sharing and self.d1_held_alloc_old
        for i in range(self.pool):
            if prep_start and (alloc0 == i or alloc1 == i):
                self.ctx_free[i] = False
            if arm_fire and fired_chain and alloc0 == i:
                self.ctx_free[i] = False
            if held_alloc_now and alloc0 == i:
                self.ctx_free[i] = False
            if row_hold and not old_new0_last and old_new0_entry == i:
                self.ctx_free[i] = True
            if issue_load and d3["release1"] and d3["r1"] == i:
                self.ctx_free[i] = True
            if issue_load and d3["release2"] and d3["r2"] == i:
                self.ctx_free[i] = True
            if job_done and fin_release and fin_entry == i:
                self.ctx_free[i] = True

        # Level-queue entries and output credits
        if job_done:
            self.lq_written[fin_queue * 8 + (fin_index & 7)] = True
        if self.sent:
            self.lq_unsent[self.sent_bit] = False
        if fill_take:
            self.lq_unread[fill_queue * 8 + fill_slot] = False
        reserve = prep_start or arm_fire
        if reserve:
            if prep_start:
                bit = self.next_level * 8 + (self.next_index & 7)
                node = True
                read = self.next_level != top
            else:
                bit = fired_bit
                node = fired_leaf
                read = True
            self.lq_written[bit] = False
            self.lq_unsent[bit] = node
            self.lq_unread[bit] = read
            if node:
                self.credit_count += 1
        if self.sent:
            self.credit_count -= 1

        # Parent preparation
        if prep_start:
            self.level_next[self.next_level] = self.next_index + 1
            self.prep_busy = True
            self.prep_step = 0
            self.prep_level = self.next_level
            self.prep_index = self.next_index
            self.prep_group = self.next_group
            self.prep_g = self.next_g
            self.prep_left = alloc0
            self.prep_right = alloc1
        elif prep_take:
            if self.prep_step:
                self.prep_busy = False
                self.parent_valid = True
            else:
                self.prep_step = 1
        if pick == PICK_PARENT:
            self.parent_valid = False
        if pick == PICK_PARENT and self.prep_group:
            self.row_wait = True
            self.row_g = self.prep_g
            self.row_slot = self.prep_index & 7
            self.row_entry = self.prep_right
        elif fill_take and self.row_fill:
            self.row_wait = False
        if issue_load and d3["kind"] == JOB_GROUP_FIRST:
            self.row_fill = True
        elif fill_take and self.row_fill:
            self.row_fill = False
        self.next_ready, self.next_level, self.next_index, self.next_group, self.next_g = new_next
        self.level_ready = new_level_ready

        # Window counters
        if window_now and run:
            self.window_on = True
            self.window_cycles = cycles_now
            self.window_compressions = compressions_now
            if self.entered_leaf:
                self.last_leaf_cycles = cycles_now
                self.last_leaf_compressions = compressions_now
        if self.entered_leaf and self.leaves_started < 4:
            self.leaves_started += 1
        self.history = ((self.history << 1) | int(s1_valid)) & 7
        self.entered = issue_load
        self.entered_leaf = new_entered_leaf

        # Block buffer
        self.name_held = self.held_names()
        if take:
            self.chunk_free[alloc_chunk] = False
            self.owner[alloc_chunk] = alloc_chunk if head_first else self.current_message
        if free_req:
            self.chunk_free[free_chunk] = True
        if need_chunk and not head_first and wr_gnt:
            self.next_chunk[self.chunk] = alloc_chunk

        # Packer: beats in
        if accept:
            self.source_left -= 1
        self.entries = entries_next
        if c == 16:
            self.beats_left = self.total_beats
        elif self.accepted:
            self.beats_left -= 1
        self.accepted = accept
        self.row_tready = (self.cfg_valid and not self.rows_received and not last_taken
                           and not (accept and last_offered) and entries_next <= 1)

        # Packer: beat into the block under construction
        if consume:
            block_first = message_start or self.first_pending
            new_kind = cur_kind if message_start else self.meta_kind
            new_index = cur_row if message_start else self.meta_index
            if produced:
                self.fifo.append((block_first, new_kind, new_index))
            if produced == 2:
                self.fifo.append((False, new_kind, new_index))
            if row_end:
                self.row_first = True
                if self.pos_last[seq_pos] and not cur_tall:
                    self.group_row[cur_kind] += 1
                later = [i for i in range(len(self.pos_level))
                         if i > seq_pos and self.pos_level[i] <= self.trailing_ones(self.seq_row)]
                if not later:
                    if self.seq_row == (1 << top) - 1:
                        self.rows_received = True
                    self.seq_pos = 0
                    self.seq_row += 1
                    self.words_left = self.pos_columns[0]
                else:
                    self.seq_pos = later[0]
                    self.words_left = self.pos_columns[later[0]]
            else:
                self.row_first = False
                self.words_left -= 8
            self.word_offset = 0 if message_end else (fill & 15)
            self.first_pending = block_first and produced == 0
            self.meta_kind = new_kind
            self.meta_index = new_index

        # Packer: block writes
        if wr_gnt:
            self.fifo.popleft()
            write_chunk = alloc_chunk if need_chunk else self.chunk
            write_offset = 0 if head_first else self.chunk_offset
            self.chunk = write_chunk
            self.chunk_offset = (write_offset + 1) % self.chunk_blocks
            if head_first:
                self.current_message = alloc_chunk
                self.writing_valid = True
                self.msg_id = alloc_chunk
                self.msg_group_row = head_kind != TALL
                self.msg_group = 0 if head_kind == TALL else head_kind
                self.msg_index = head_index
                self.msg_blocks = self.kind_blocks[head_kind]
        self.blk_written = wr_gnt
        self.msg_start = wr_gnt and head_first
        if c == 16:
            self.cfg_valid = True

        # Digest output, drained at once
        if job_done and fin_node:
            self.out_fifo.append((fin_queue, fin_index & 7))
        new_sent_bit = self.out_fifo[0][0] * 8 + self.out_fifo[0][1] if out_take else self.sent_bit
        if out_take:
            if self.out_fifo[0][0] == top:
                self.root_cycle = c
            self.out_fifo.popleft()
        self.dig_tvalid = self.reading
        self.reading = out_take
        self.sent = out_take
        self.sent_bit = new_sent_bit

        # Loop
        self.round_at[phase] = s1_round
        self.ir_valid = issue_load
        if issue_load:
            self.compressions_entered += 1
        self.cycle = c + 1
        return pick

    @staticmethod
    def trailing_ones(value):
        n = 0
        while n < 24 and (value >> n) & 1:
            n += 1
        return n

    def held_names(self):
        held = [False] * self.chunks
        for i in range(self.chunks):
            if not self.chunk_free[i]:
                held[self.owner[i]] = True
        return held

    def pick_share(self, run, slot_open, group_more, chain_more, new_due, resume_ok, new_ok, held_ok):
        if not run or not slot_open:
            return PICK_NONE
        if group_more:
            return PICK_GROUP
        if chain_more and self.cont_ok:
            return PICK_CONT
        if self.parent_valid and (not new_due or self.parent_urgent):
            return PICK_PARENT
        if resume_ok:
            return PICK_RESUME
        if new_ok and new_due:
            return PICK_NEW
        if held_ok:
            return PICK_HELD
        if self.parent_valid:
            return PICK_PARENT
        if new_ok:
            return PICK_NEW
        return PICK_NONE

    def pick_rel11(self, run, slot_open, group_more, chain_more, first, new_due, resume_ok, new_ok, held_ok,
                   parent_first):
        if not run or not slot_open:
            return PICK_NONE
        if group_more:
            return PICK_GROUP
        if chain_more and self.cont_ok:
            return PICK_CONT
        if first is not None:
            return first
        if self.parent_valid and (not new_due or self.parent_urgent or parent_first):
            return PICK_PARENT
        if resume_ok:
            return PICK_RESUME
        if new_ok and new_due:
            return PICK_NEW
        if held_ok:
            return PICK_HELD
        if self.parent_valid:
            return PICK_PARENT
        if new_ok:
            return PICK_NEW
        return PICK_NONE

    def pick_share_early(self, run, slot_open, group_more, chain_more, new_due, resume_ok, new_ok, free_seen):
        if not run or not slot_open:
            return PICK_NONE
        if group_more:
            return PICK_GROUP
        if chain_more and self.cont_ok:
            return PICK_CONT
        if self.parent_valid and (not new_due or self.parent_urgent):
            return PICK_PARENT
        if resume_ok and not self.resume_row:
            return PICK_RESUME
        if new_ok and new_due:
            return PICK_NEW
        if self.held_valid and (not self.held_unarmed or (self.slot_behind and free_seen != 0)):
            return PICK_HELD
        if resume_ok:
            return PICK_RESUME
        if self.parent_valid:
            return PICK_PARENT
        if new_ok:
            return PICK_NEW
        return PICK_NONE

    def empty_cause(self, chain_more, armed_count, pk_wait_chunk, free_seen, credit_ok, prep_waiting):
        if chain_more and not self.cont_ok:
            return "own_link" if self.m_link[self.msg_now] else "own_unwritten"
        if self.resume_valid:
            return "pick_gap"
        if armed_count != 0 and (self.new0_ok or self.new1_ok):
            return "pick_gap"
        if armed_count != 0:
            return "armed_unwritten"
        if self.order_arm != self.order_tail:
            if not self.arm_valid or self.arm_fired:
                return "arm_latency"
            if not self.arm_queue_free:
                return "arm_queue_entry"
            if self.arm_leaf and not credit_ok:
                return "arm_credit"
            if self.arm_chain and free_seen == 0:
                return "arm_ctx_entry"
            if self.arm_chain and prep_waiting and armed_count != 0:
                return "arm_ctx_entry"
            return "arm_latency"
        if self.rows_received and not self.fifo:
            return "no_messages"
        if pk_wait_chunk:
            return "buffer_full" if not any(self.chunk_free) else "buffer_name_held"
        return "unannounced"

    def parent_cause(self, free_seen, credit_ok):
        # As the RTL tracer names it
        if self.prep_busy:
            return "prep_busy"
        if not self.next_ready:
            return "none_ready"
        if self.row_wait:
            return "row_wait"
        if free_seen < 2:
            return "no_ctx_entries"
        if not credit_ok:
            return "credit"
        return "prep_latency"

    def slot_text(self, p):
        kind = self.s_kind[p]
        if kind == JOB_CHAIN:
            m = self.s_msg[p]
            return f"{'R' if self.m_row[m] else 'L'}{self.m_idx[m]}:{self.m_issued[m]}/{self.m_count[m]}"
        return {JOB_NONE: "-", JOB_PARENT: "P", JOB_GROUP_FIRST: "G1"}.get(kind, "G2")

    def run(self, to_root=False):
        # A batch that issues nothing for 2,000 cycles has hung
        last_leaf = (1 << self.top) - 1
        quiet = 0
        issued = 0
        while True:
            self.step()
            if self.compressions_entered != issued:
                issued = self.compressions_entered
                quiet = 0
            else:
                quiet += 1
            if to_root and self.root_cycle is not None:
                break
            if not to_root and last_leaf in self.leaf_entries and self.cycle > self.leaf_entries[last_leaf] + 2:
                break
            if quiet > 2000:
                where = "root" if last_leaf in self.leaf_entries else "last leaf"
                raise Hang(f"{self.shape.text()}: hung before the {where}, cycle {self.cycle}")
        self.end = self.leaf_entries[last_leaf]
        return self.result()

    def result(self):
        cycles = self.last_leaf_cycles
        compressions = self.last_leaf_compressions
        opened = self.window_open_cycle
        if opened is None:
            causes = collections.Counter()
        else:
            causes = collections.Counter(cause for cycle, cause, _ in self.empties if opened <= cycle <= self.end)
        return dict(cycles=cycles, compressions=compressions, figure=cycles / compressions if compressions else 0.0,
                    empty=sum(causes.values()), causes=causes,
                    bound=compressions >= 4 * (cycles // 40), opened=opened, end=self.end)


def random_shape(rng, least_leaf_blocks=17, max_compressions=60000, min_top=4, max_top=10):
    # Like the stress test's shapes, kept to leaves longer than one chunk
    while True:
        count = 8 if rng.randrange(10) == 0 else rng.randint(1, 8)
        spread = count == 8 and rng.randrange(2) == 0
        top = rng.randint(min_top, max_top)
        tallest = rng.randrange(count)
        offset = rng.randrange(7)
        matrices = []
        shorter = 0
        for m in range(count):
            height = top
            if m != tallest and top > 4:
                if spread:
                    height = top - 1 - (offset + shorter) % (top - 4)
                elif rng.randrange(4) != 0:
                    height = top - rng.randint(1, top - 4)
                shorter += 1
            matrices.append((height, stress_columns(rng)))
        shape = Shape(matrices)
        tall_words = sum(c for h, c in matrices if h == top)
        if -(-tall_words // 16) < least_leaf_blocks or shape.compressions() > max_compressions:
            continue
        return shape


def stress_columns(rng):
    pick = rng.randrange(100)
    if pick < 10:
        return rng.choice((1, 8, 16, 17, 255, 256))
    if pick < 50:
        return rng.randint(1, 16)
    if pick < 75:
        return rng.randint(17, 64)
    return rng.randint(65, 256)


def batch_class(shape):
    top = shape.top
    tall = sum(c for h, c in shape.matrices if h == top)
    groups = collections.OrderedDict()
    for h, c in shape.matrices:
        if h != top:
            groups[top - h] = groups.get(top - h, 0) + c
    rows = [-(-words // 16) for words in groups.values()]
    if not rows:
        return "one height"
    if max(rows) <= 3:
        return "rows of 3 blocks or less"
    if max(rows) <= 16:
        return "rows of 4 to 16 blocks"
    return "rows over 16 blocks"


def simulate(job):
    text, policy, options = job
    shape = Shape.parse(text)
    model = Model(shape, policy, **options.get("model", {}))
    try:
        result = model.run(to_root=options.get("to_root", False))
    except Hang as error:
        return text, policy, None, str(error)
    return text, policy, result, None


def report_line(text, policy, result, error):
    name = ",".join(sorted(policy)) or "release"
    if result is None:
        return f"{text:24s} {name:22s} HANG {error}"
    causes = ", ".join(f"{cause} {count}" for cause, count in result["causes"].most_common())
    bound = 4 * (result["cycles"] // 40)
    return (f"{text:24s} {name:22s} CYCLES {result['cycles']:7d} COMPRESSIONS {result['compressions']:6d} "
            f"figure {result['figure']:.4f} empty {result['empty']:4d} bound {bound} "
            f"{'met' if result['bound'] else 'MISSED'}" + (f" ({causes})" if causes else ""))


def margin(result):
    return result["compressions"] - 4 * (result["cycles"] // 40)


def table(shapes, groups, policies, results, command):
    # One block per group of batches: a summary line per policy, then a line per batch
    names = {policy: ",".join(policy) or "release" for policy in policies}
    width = max(len(name) for name in names.values())
    out = [f"Generated by: {command}", "",
           "Model runs, CTX_ENTRIES 7 unless a policy has ctx8. Per batch and policy: CYCLES / COMPRESSIONS,",
           "empty passes in the window, margin = COMPRESSIONS - 4 floor(CYCLES / 40), and the figure",
           "CYCLES / COMPRESSIONS. A star marks a batch below the plain bound (margin under 0).", ""]
    for group in groups:
        members = [(name, text) for name, text, g in shapes if g == group]
        title = group or "Batches"
        out.append(title)
        out.append("-" * len(title))
        for policy in policies:
            rows = [results[(text, policy)] for _, text in members]
            done = [r for r in rows if r is not None]
            below = sum(1 for r in done if margin(r) < 0)
            over = sum(1 for r in done if r["figure"] > 10.0)
            hung = len(rows) - len(done)
            worst = min((margin(r) for r in done), default=0)
            out.append(f"  {names[policy]:{width}s}  below bound {below:3d} of {len(rows):3d}, over 10.0 {over:3d}, "
                       f"empty passes {sum(r['empty'] for r in done):6d}, worst margin {worst:5d}, "
                       f"worst figure {max((r['figure'] for r in done), default=0):.5f}"
                       + (f", {hung} hung" if hung else ""))
        out.append("")
        for name, text in members:
            out.append(f"  {name} {text}" if name != text else f"  {text}")
            for policy in policies:
                r = results[(text, policy)]
                if r is None:
                    out.append(f"    {names[policy]:{width}s}  hung")
                    continue
                out.append(f"    {names[policy]:{width}s}  {r['cycles']:8d} / {r['compressions']:6d}  "
                           f"empty {r['empty']:5d}  margin {margin(r):5d}  {r['figure']:.5f}"
                           + (" *" if margin(r) < 0 else ""))
        out.append("")
    return "\n".join(out)


def read_shapes(path):
    # Lines: a shape; four numbers (tall log2, columns, short log2 or 0, columns); or a name and a
    # shape. A line "group TEXT" starts a group of the table.
    shapes = []
    group = ""
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("group "):
            group = line[6:].strip()
            continue
        fields = line.split()
        name = ""
        if ":" not in fields[0] and not fields[0].isdigit():
            name, line = fields[0], line[len(fields[0]):].strip()
            fields = line.split()
        if len(fields) == 4 and all(f.isdigit() for f in fields):
            h, tc, sh, sc = fields
            line = f"{h}:{tc} x 8" if sh == "0" else f"{h}:{tc} x 7, {sh}:{sc}"
        shapes.append((name or line, line, group))
    return shapes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle model of the Caribou-MTB scheduler")
    parser.add_argument("shapes", nargs="*", help='batch shapes, for example "6:256 x 7, 4:128"')
    parser.add_argument("--shapes-file", help="one shape a line, or four numbers: tall log2, columns, "
                        "short log2 (0 for none), columns")
    parser.add_argument("--policy", action="append", default=[],
                        help="comma-separated switches; may be given more than once to compare: "
                        + "; ".join(f"{k}: {v}" for k, v in POLICIES.items()))
    parser.add_argument("--random", type=int, default=0, help="add this many random qualifying shapes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-compressions", type=int, default=60000)
    parser.add_argument("--min-top", type=int, default=4, help="least log2 height of the random shapes")
    parser.add_argument("--max-top", type=int, default=10)
    parser.add_argument("--ctx-entries", type=int, default=7)
    parser.add_argument("--chunks", type=int, default=16)
    parser.add_argument("--chunk-blocks", type=int, default=16)
    parser.add_argument("--to-root", action="store_true", help="run to the root, to see hangs after the last leaf")
    parser.add_argument("--trace", action="store_true", help="print leaf and row starts and empty passes")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--table", action="store_true", help="print a table by group of the shapes file and policy")
    args = parser.parse_args(argv)

    named = [(text, text, "") for text in args.shapes]
    if args.shapes_file:
        named += read_shapes(args.shapes_file)
    shapes = [text for _, text, _ in named]
    rng = random.Random(args.seed)
    for _ in range(args.random):
        text = random_shape(rng, max_compressions=args.max_compressions, min_top=args.min_top,
                            max_top=args.max_top).text()
        shapes.append(text)
        named.append((text, text, "random"))
    policies = [tuple(p for p in text.split(",") if p and p != "release") for text in args.policy] or [()]
    options = dict(to_root=args.to_root, model=dict(ctx_entries=args.ctx_entries, chunks=args.chunks,
                                                    chunk_blocks=args.chunk_blocks))

    if args.trace:
        for text in shapes:
            for policy in policies:
                model = Model(Shape.parse(text), policy, trace=True, **options["model"])
                try:
                    result = model.run(to_root=args.to_root)
                    error = None
                except Hang as hang:
                    result, error = None, str(hang)
                print("\n".join(model.lines))
                print(report_line(text, policy, result, error))
        return 0

    jobs = [(text, policy, options) for text in shapes for policy in policies]
    if args.table:
        import concurrent.futures
        import shlex
        with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
            results = {(text, policy): result for text, policy, result, _ in pool.map(simulate, jobs)}
        groups = list(dict.fromkeys(group for _, _, group in named))
        command = "python3 model/mtb_schedule.py " + " ".join(shlex.quote(a) for a in (argv or sys.argv[1:]))
        print(table(named, groups, policies, results, command))
        return 0
    if args.jobs > 1:
        import concurrent.futures
        with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
            results = pool.map(simulate, jobs)
            for text, policy, result, error in results:
                print(report_line(text, policy, result, error), flush=True)
    else:
        for job in jobs:
            print(report_line(*simulate(job)), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
