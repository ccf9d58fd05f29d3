#!/usr/bin/env python3
import random
import sys
from collections import deque

LINKS = 4
GROUPS = 4
HOST_TAGS = 512
REQUEST_LATENCY = 14   # host request to the engine group's queue
HOST_LATENCY = 3       # last word at the framer to the tag being free
WARM = 600
WINDOW = 3000
BEATS = (4, 8)         # RD64 and RD128 responses (5 and 9 flits)
GOAL = 1.0


def rows(beats):
    return beats // 2 + 1


def flits(beats):
    return beats + 1


class Rules:
    """The present design and the new one differ only in these settings."""

    def __init__(self, new):
        self.new = new
        self.credits = 6 if new else 4
        self.gnt_delay = 1 if new else 2      # choice to the grant pin
        self.lookahead = 3                    # beats left when the next grant may go


class Group:
    """Engine group of the testbench: grant order, beats back to back."""

    def __init__(self):
        self.ungranted = [deque() for _ in range(LINKS)]
        self.granted = deque()
        self.beat = 0
        self.req = [0] * LINKS
        self.valid = None                     # beat driven this cycle: (link, first, last)

    def drive(self, ready):
        """Drives a beat for this cycle; returns it when the top takes it."""
        self.req = [1 if q else 0 for q in self.ungranted]
        self.valid = None
        if not self.granted:
            return None
        link, beats, tag = self.granted[0]
        beat = (link, self.beat == 0, self.beat == beats - 1, beats, tag)
        self.valid = beat
        if ready:
            self.beat += 1
            if self.beat == beats:
                self.granted.popleft()
                self.beat = 0
            return beat
        return None


class GroupStage:
    """Pin register, 2-entry queue and registered ready of the top."""

    def __init__(self):
        self.pin = None
        self.ready_seen = 0
        self.queue = deque()
        self.ready = 0

    def head(self):
        if self.queue:
            return self.queue[0]
        if self.pin is not None and self.ready_seen:
            return self.pin
        return None

    def clock(self, leave, driven, ready_now):
        pin_taken = self.pin is not None and self.ready_seen
        if self.queue:
            if leave:
                self.queue.popleft()
            if pin_taken:
                self.queue.append(self.pin)
        elif pin_taken and not leave:
            self.queue.append(self.pin)
        self.ready = 1 if len(self.queue) + self.ready < 2 else 0
        self.pin = driven
        self.ready_seen = ready_now


class LinkStage:
    """Grant order, output register and skid of the top for one link."""

    def __init__(self):
        self.order = deque()
        self.skid = None
        self.out = None

    def choose(self, stages, link):
        if self.skid is not None or not self.order:
            return None
        group = self.order[0]
        beat = stages[group].head()
        if beat is None or beat[0] != link:
            return None
        return group

    def clock(self, taken_beat, ready):
        load = self.out is None or ready
        next_skid = self.skid if self.skid is not None else taken_beat
        if load:
            self.out = self.skid if self.skid is not None else taken_beat
            self.skid = None
        else:
            self.skid = next_skid
        if taken_beat is not None and taken_beat[2]:
            self.order.popleft()


class Skid:
    """resp_skid: input registers, packing register and word store."""

    def __init__(self, depth, new):
        self.depth = depth
        self.new = new
        self.inregs = deque()                 # beats taken at the port
        self.acc_odd = False
        self.acc_pending = False
        self.count = 0
        self.unreserved = 0
        self.done = 0
        self.ready = 0
        self.last_waiting = 0
        self.packets = deque()                # [beats, taken at the port, tag, packed], not started

    def head_ready(self, push_pending):
        avail = self.unreserved > 0 or push_pending
        if not avail or not self.packets:
            return False
        beats, _, _, packed = self.packets[0]
        if self.new:
            # all beats packed, the row count packed, or one less while the
            # stream is sure to go on and the next beat needs no space
            if packed == beats or packed >= rows(beats):
                return True
            flowing = len(self.inregs) == 2 or (len(self.inregs) == 1 and self.ready)
            return packed >= rows(beats) - 1 and packed % 2 == 0 and flowing
        any_last = any(beat[2] for beat in self.inregs)
        stuck = (self.unreserved == self.depth and len(self.inregs) == 2 and self.last_waiting)
        return self.done > 0 or any_last or stuck

    def packing(self, pop):
        space = self.count < self.depth or pop
        head = self.inregs[0] if self.inregs else None
        take = False
        if head is not None:
            take = (not self.acc_pending or space) if head[1] else (not self.acc_odd or space)
        push_pending = self.acc_pending and space
        push_beat = take and not head[1] and self.acc_odd
        return take, push_pending, push_pending or push_beat

    def clock(self, accept_beat, out_valid_last, take, push, pop, reserve, start):
        head = self.inregs[0] if take else None
        if take:
            self.inregs.popleft()
            for packet in self.packets:
                if packet[2] == head[4]:
                    packet[3] += 1
            self.acc_odd = head[1] or not self.acc_odd
            self.acc_pending = head[2]
        elif self.acc_pending and (self.count < self.depth or pop):
            self.acc_pending = False
        in_count = len(self.inregs) + (1 if take else 0)
        self.ready = 1 if in_count + self.ready - (1 if take else 0) < 2 else 0
        self.count += (1 if push else 0) - (1 if pop else 0)
        self.unreserved += (1 if push else 0) - (1 if reserve else 0)
        self.done += (1 if take and head[2] else 0) - (1 if start else 0)
        self.last_waiting = out_valid_last
        if accept_beat is not None:
            self.inregs.append(accept_beat)
            if accept_beat[1]:
                self.packets.append([accept_beat[3], 0, accept_beat[4], 0])
            for packet in reversed(self.packets):
                if packet[2] == accept_beat[4]:
                    packet[1] += 1
                    break


class Link:
    """Framer and response credits of one link."""

    def __init__(self, depth, rules):
        self.rules = rules
        self.skid = Skid(depth, rules.new)
        self.words_left = 0
        self.reserved = False
        self.credit = 0
        self.arrived_q = 0
        self.credits_out = 0
        self.flits = 0
        self.gaps = 0


def run(depth, new, seed=1):
    rules = Rules(new)
    rng = random.Random(seed)
    groups = [Group() for _ in range(GROUPS)]
    stages = [GroupStage() for _ in range(GROUPS)]
    lstages = [LinkStage() for _ in range(LINKS)]
    links = [Link(depth, rules) for _ in range(LINKS)]
    tags = [HOST_TAGS] * LINKS
    arriving = deque()
    freeing = deque()
    next_tag = 0

    # top matcher state
    request_q = [[0] * LINKS for _ in range(GROUPS)]
    credit_q = [0] * LINKS
    credits = [0] * LINKS
    hold = [[0] * LINKS for _ in range(GROUPS)]
    diag = 0
    gnt_pipe = deque([[] for _ in range(rules.gnt_delay - 1)])
    gnt_pin = [[0] * LINKS for _ in range(GROUPS)]
    # new rules: beats granted to each end and not yet past the crossbar
    left_group = [0] * GROUPS
    left_link = [0] * LINKS
    prev_choice = []

    for cycle in range(WARM + WINDOW):
        counting = cycle >= WARM

        # HOST
        for link in range(LINKS):
            if tags[link]:
                tags[link] -= 1
                next_tag += 1
                arriving.append((cycle + REQUEST_LATENCY, link, rng.randrange(GROUPS),
                                 rng.choice(BEATS), next_tag))
        while arriving and arriving[0][0] <= cycle:
            _, link, group, beats, tag = arriving.popleft()
            groups[group].ungranted[link].append((link, beats, tag))
        while freeing and freeing[0][0] <= cycle:
            tags[freeing.popleft()[1]] += 1

        # ENGINE GROUPS
        driven = []
        for g in range(GROUPS):
            groups[g].drive(stages[g].ready)
            driven.append(groups[g].valid)
        for g in range(GROUPS):
            for link in range(LINKS):
                if gnt_pin[g][link]:
                    groups[g].granted.append(groups[g].ungranted[link].popleft())

        # MATCH
        request = [[0] * LINKS for _ in range(GROUPS)]
        for g in range(GROUPS):
            for link in range(LINKS):
                ok = request_q[g][link] and (credits[link] or credit_q[link])
                if new:
                    a, b = left_group[g], left_link[link]
                    ok = ok and a <= rules.lookahead and b <= rules.lookahead and hold[g][link] <= 1
                else:
                    ok = ok and hold[g][link] == 0
                request[g][link] = ok
        choice = []
        row_free = [True] * GROUPS
        col_free = [True] * LINKS
        for step in range(4):
            for row in range(GROUPS):
                col = (diag + step - row + 8) % 4
                if request[row][col] and row_free[row] and col_free[col]:
                    choice.append((row, col))
                    row_free[row] = False
                    col_free[col] = False

        # CROSSBAR
        taken = [None] * LINKS
        leave = [False] * GROUPS
        for link in range(LINKS):
            g = lstages[link].choose(stages, link)
            if g is not None:
                taken[link] = stages[g].head()
                leave[g] = True
                if new:
                    left_group[g] -= 1
                    left_link[link] -= 1

        # FRAMERS AND PORTS
        for link in range(LINKS):
            state = links[link]
            skid = state.skid
            lstage = lstages[link]
            pop = state.reserved
            if pop and skid.count == 0:
                state.gaps += 1
            take, push_pending, push = skid.packing(pop)
            reserve = False
            start = False
            if state.words_left:
                reserve = True
                state.words_left -= 1
            elif skid.head_ready(push_pending):
                beats = skid.packets.popleft()[0]
                start = True
                reserve = True
                state.words_left = rows(beats) - 1
                if counting:
                    state.flits += flits(beats)
                freeing.append((cycle + rows(beats) + HOST_LATENCY, link))
            state.reserved = reserve

            ready_now = skid.ready
            accept = lstage.out if (lstage.out is not None and ready_now) else None
            arrived = accept is not None and accept[1]
            ok = (state.credits_out - state.arrived_q) < rules.credits or arrived
            out_last = 1 if (lstage.out is not None and lstage.out[2] and not ready_now) else 0
            skid.clock(accept, out_last, take, push, pop, reserve, start)
            lstage.clock(taken[link], ready_now)
            state.credits_out += (1 if ok else 0) - (1 if state.arrived_q and state.credits_out else 0)
            state.arrived_q = 1 if arrived else 0
            credit_now = state.credit
            state.credit = 1 if ok else 0
            # top's credit register and count
            taken_credit = any(c == link for _, c in choice)
            credits[link] += credit_q[link] - (1 if taken_credit else 0)
            credit_q[link] = credit_now

        # GROUP STAGES
        for g in range(GROUPS):
            ready_now = stages[g].ready
            stages[g].clock(leave[g], driven[g], ready_now)

        # MATCHER REGISTERS
        for g in range(GROUPS):
            for link in range(LINKS):
                hold[g][link] = max(0, hold[g][link] - 1)
        for g, link in choice:
            hold[g][link] = 3
            if new:
                beats = groups[g].ungranted[link][0][1]
                left_group[g] += beats
                left_link[link] += beats
        gnt_pipe.append(choice)
        granted = gnt_pipe.popleft()
        gnt_pin = [[0] * LINKS for _ in range(GROUPS)]
        for g, link in granted:
            gnt_pin[g][link] = 1
        # The present matcher pushes the grant order a cycle after the choice.
        for g, link in (prev_choice if not new else choice):
            lstages[link].order.append(g)
        prev_choice = choice
        request_q = [list(groups[g].req) for g in range(GROUPS)]
        # The new matcher turns its priority only when it grants, because
        # responses of 4 and 8 beats would otherwise meet the same diagonal
        # each time and starve a pair.
        diag = (diag + (1 if choice or not new else 0)) % 4

    rates = [state.flits / WINDOW for state in links]
    return min(rates), rates, sum(state.gaps for state in links)


def main():
    print("seed  depth  rules    lowest  links")
    failed = False
    for seed, new in ((1, False), (1, True), (2, True), (3, True)):
        for depth in (2, 4, 8):
            low, rates, gaps = run(depth, new, seed)
            name = "new" if new else "present"
            print(f"{seed:4d}  {depth:5d}  {name:7s}  {low:6.3f}  "
                  + " ".join(f"{rate:6.3f}" for rate in rates))
            if gaps:
                print(f"       {gaps} words read before they were stored")
                failed = True
            if new and low < GOAL:
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
