#!/usr/bin/env python3

import argparse
import random
import sys
from collections import deque

LINKS = 4
GROUPS = 4
HOST_TOKENS = 256

# name: (flits, beats)
COMMANDS = {
    "RD": (1, 1),
    "WR32": (3, 1),
    "SRCH32": (3, 1),
    "WR64": (5, 2),
    "SRCH64": (5, 2),
    "WR128": (9, 4),
}
WORKLOAD = ["WR32", "WR64", "WR128", "SRCH32", "SRCH64"]


class Design:
    def __init__(self, name, **settings):
        self.name = name
        self.matcher = settings.get("matcher", "booked")
        self.grant_shown = settings.get("grant_shown", 1)      # grant to dsp_pending, cycles
        self.tail_shown = settings.get("tail_shown", 4)        # good tail to dsp_pending, cycles
        self.pool = settings.get("pool", 16)                   # header store entries
        self.miss_booked = settings.get("miss_booked", True)   # header read slot shown in dsp_beats
        self.withhold = settings.get("withhold", False)        # tokens kept back while misses wait
        self.start_limit = settings.get("start_limit", None)   # pending reads 0 at this many unstarted grants
        self.token_delay = settings.get("token_delay", 8)      # last beat to host tokens, cycles
        self.limit = settings.get("limit", 14)                 # granted and not passed, per link and group
        self.count = settings.get("count", "packets")          # what the limit counts

    def budget(self):
        return [
            ("grant driven to first beat at dsp_valid", f"{LATENCY} cycles"),
            ("tail sent to dsp_pending", f"{self.tail_shown} cycles"),
            ("grant driven to dsp_pending and dsp_beats", f"{self.grant_shown} cycles"),
            ("header store", f"{self.pool} entries"),
            ("header read booked by the matcher", "yes" if self.miss_booked else "no"),
            ("tokens held while headers are missing", "yes" if self.withhold else "no"),
            ("dsp_pending forced to 0", f"at {self.start_limit} unstarted grants"
             if self.start_limit else "never"),
            ("last beat to host tokens", f"{self.token_delay} cycles"),
            (f"outstanding {self.count} per link and group", f"below {self.limit}"),
        ]


PRESENT = Design("scheduled", matcher="scheduled", grant_shown=2, pool=8, miss_booked=False,
                 withhold=True, start_limit=5, limit=12, count="beats")
PROPOSED = Design("booked", grant_shown=1, tail_shown=5, token_delay=13)
GOAL = 1.98
LATENCY = 8        # grant driven to first beat at the link port
ISSUE_TO_PORT = 4  # buffer read issue to dsp_valid
SKID_CREDITS = 4


class Packet:
    __slots__ = ("link", "group", "flits", "beats", "head_time", "tail_time", "miss",
                 "in_pool", "done", "serial")

    def __init__(self, link, group, flits, beats, serial):
        self.link = link
        self.group = group
        self.flits = flits
        self.beats = beats
        self.head_time = 0
        self.tail_time = 0
        self.miss = False
        self.in_pool = False
        self.done = None
        self.serial = serial

    def slots(self, design):
        if self.miss and design.miss_booked:
            return self.beats + 1
        return self.beats


def allocate(request, diagonal):
    grant = [None] * LINKS
    row_free = [True] * LINKS
    col_free = [True] * GROUPS
    for step in range(4):
        for row in range(LINKS):
            col = (diagonal + step - row) % 4
            if request[row][col] and row_free[row] and col_free[col]:
                row_free[row] = False
                col_free[col] = False
                grant[row] = col
    return grant


class Host:
    def __init__(self, link, mix, rng):
        self.link = link
        self.mix = mix
        self.rng = rng
        self.tokens = HOST_TOKENS
        self.current = None
        self.left = 0
        self.serial = 0
        self.flits_sent = 0

    def cycle(self, now, link_state):
        for _position in range(2):
            if self.left == 0:
                name = self.mix[self.rng.randrange(len(self.mix))] if self.current is None else self.pending
                flits, beats = COMMANDS[name]
                if self.tokens < flits:
                    self.pending = name
                    self.current = "wait"
                    continue
                self.current = None
                self.tokens -= flits
                packet = Packet(self.link, self.rng.randrange(GROUPS), flits, beats, self.serial)
                self.serial += 1
                packet.head_time = now
                self.left = flits
                self.packet = packet
                link_state.header(packet, now)
            self.left -= 1
            self.flits_sent += 1
            if self.left == 0:
                self.packet.tail_time = now
                link_state.tail(self.packet, now)


class Link:
    def __init__(self, index, design):
        self.index = index
        self.design = design
        self.arriving = deque()               # tails not yet shown
        self.queues = [deque() for _ in range(GROUPS)]
        self.unshown = [deque() for _ in range(GROUPS)]  # grants not yet applied to dsp_pending
        self.order = deque()                  # arrival order for reclaim
        self.pool_used = 0
        self.pool_peak = 0
        self.missing = 0
        self.withheld = 0
        self.returns = deque()
        self.fifo = deque()
        self.next = None
        self.cur = None
        self.cur_beat = 0
        self.cur_header = False
        self.credits = SKID_CREDITS
        self.popped = False
        self.pipe = deque()
        self.skid = deque()
        self.out = None
        self.ready = False
        self.started_limit_hit = False
        self.pending_zero = False
        self.stall_cycles = 0

    # ARRIVAL
    def header(self, packet, now):
        if packet.flits == 1:
            return
        if self.pool_used < self.design.pool:
            self.pool_used += 1
            packet.in_pool = True
            self.pool_peak = max(self.pool_peak, self.pool_used)
        else:
            packet.miss = True

    def tail(self, packet, now):
        self.order.append(packet)
        self.arriving.append((now + self.design.tail_shown, packet))
        if packet.miss:
            self.missing += 1

    # VIEW SHOWN TO THE TOP
    def shown(self, now):
        while self.arriving and self.arriving[0][0] <= now:
            packet = self.arriving.popleft()[1]
            self.queues[packet.group].append(packet)
        view = []
        for group in range(GROUPS):
            while self.unshown[group] and self.unshown[group][0][0] <= now:
                self.unshown[group].popleft()
            waiting = [entry[1] for entry in self.unshown[group]] + list(self.queues[group])
            count = 0 if self.pending_zero else len(waiting)
            view.append((min(3, count), [(p.slots(self.design), p.beats) for p in waiting[:2]]))
        return view

    def take_grant(self, group, driven):
        packet = self.queues[group].popleft()
        self.unshown[group].append((driven + self.design.grant_shown, packet))
        self.fifo.append((driven + 2, packet))
        return packet

    # STREAM
    def stream(self, now, top):
        ready = self.ready
        transfer = None
        if self.out is not None and ready:
            transfer = self.out
        if self.out is not None and not ready:
            self.stall_cycles += 1

        issue_beat = False
        issue_header = False
        last_read = False
        if self.cur is not None:
            if self.cur_header:
                issue_header = True
            elif self.credits > 0 or self.popped:
                issue_beat = True
                last_read = self.cur_beat == self.cur.beats - 1
        load = self.cur is None or last_read
        head_ready = bool(self.fifo) and self.fifo[0][0] <= now
        take = head_ready and (self.next is None or load)

        if issue_beat:
            self.pipe.append((now + ISSUE_TO_PORT - 1, self.cur, self.cur_beat))
        arriving = None
        if self.pipe and self.pipe[0][0] == now:
            arriving = self.pipe.popleft()
            if arriving[2] == 0 and arriving[1].in_pool:
                self.pool_used -= 1
                arriving[1].in_pool = False

        # output skid
        source_from_skid = bool(self.skid)
        source = self.skid[0] if source_from_skid else arriving
        out_before = self.out
        if ready or out_before is None:
            if source_from_skid:
                self.skid.popleft()
                if arriving is not None:
                    self.skid.append(arriving)
            self.out = source
            popped = source is not None
        else:
            if arriving is not None:
                self.skid.append(arriving)
            popped = False
        if ready and out_before is None:
            transfer = None
        self.credits += (1 if self.popped else 0) - (1 if issue_beat else 0)
        self.popped = popped

        # packet registers
        if load:
            self.cur = self.next
            self.cur_beat = 0
            self.cur_header = self.cur is not None and self.cur.miss
        elif issue_beat:
            self.cur_beat += 1
        elif issue_header:
            self.cur_header = False
        if take:
            packet = self.fifo.popleft()[1]
            if packet.miss:
                self.missing -= 1
            self.next = packet
        elif load:
            self.next = None

        if self.design.start_limit is not None:
            unstarted = len(self.fifo)
            self.pending_zero = unstarted >= self.design.start_limit
        return transfer

    # RECLAIM AND TOKENS
    def reclaim(self, now, host):
        freed = 0
        while self.order and self.order[0].done is not None:
            freed += self.order.popleft().flits
        self.withheld += freed
        if self.design.withhold and self.missing > 0:
            pay = 0
        else:
            pay = min(self.withheld, 15)
        self.withheld -= pay
        if pay:
            self.returns.append((now + self.design.token_delay, pay))
        while self.returns and self.returns[0][0] <= now:
            host.tokens += self.returns.popleft()[1]


class Top:
    def __init__(self, design):
        self.design = design
        self.link_order = [deque() for _ in range(LINKS)]
        self.group_order = [deque() for _ in range(GROUPS)]
        self.grant = [None] * LINKS
        self.grant_old = [None] * LINKS
        self.grant_len = [(0, 0)] * LINKS
        self.diagonal = 0
        self.link_left = [0] * LINKS
        self.group_left = [0] * GROUPS
        self.link_count = [0] * LINKS
        self.group_count = [0] * GROUPS
        self.link_ok = [False] * LINKS
        self.group_ok = [False] * GROUPS
        self.link_busy = [0] * LINKS
        self.group_busy = [0] * GROUPS
        self.pair_ok = [[False] * GROUPS for _ in range(LINKS)]
        self.passed = deque()
        self.link_streamed = [0] * LINKS
        self.count_peak = 0
        self.issue_peak = 0

    def match(self, views):
        request = [[False] * GROUPS for _ in range(LINKS)]
        length = [[(0, 0)] * GROUPS for _ in range(LINKS)]
        for link in range(LINKS):
            for group in range(GROUPS):
                pending, lengths = views[link][group]
                in_flight = (self.grant[link] == group) + (self.grant_old[link] == group
                                                           if self.design.grant_shown == 2 else 0)
                if in_flight >= 2 or pending <= in_flight or in_flight >= len(lengths):
                    continue
                length[link][group] = lengths[in_flight]
                if not (self.link_ok[link] and self.group_ok[group]):
                    continue
                if self.design.matcher == "scheduled":
                    request[link][group] = self.pair_ok[link][group]
                else:
                    request[link][group] = self.link_left[link] == 0 and self.group_left[group] == 0
        choice = allocate(request, self.diagonal)
        choice_len = [length[link][choice[link]] if choice[link] is not None else (0, 0)
                      for link in range(LINKS)]
        return choice, choice_len

    def book(self, choice, choice_len, passed_now):
        added = [self.grant_len[l][1] if self.design.count == "beats" else int(self.grant[l] is not None)
                 for l in range(LINKS)]
        link_next = [self.link_count[l] + added[l] - self.link_streamed[l] for l in range(LINKS)]
        group_add = [0] * GROUPS
        for link in range(LINKS):
            if self.grant[link] is not None:
                group_add[self.grant[link]] = added[link]
        group_next = [self.group_count[g] + group_add[g] - passed_now[g] for g in range(GROUPS)]

        if self.design.matcher == "scheduled":
            link_due = [max(b, LATENCY) for b in self.link_busy]
            group_free = [max(b - 1, 0) for b in self.group_busy]
            link_free = [max(b - 1, 0) for b in self.link_busy]
            for link in range(LINKS):
                start = link_due[link]
                group = self.grant[link]
                if group is not None and self.group_busy[group] > link_due[link]:
                    start = self.group_busy[group]
                if group is not None:
                    link_free[link] = start + self.grant_len[link][0] - 1
                    group_free[group] = start + self.grant_len[link][0] - 1
            link_next_due = [max(f, LATENCY) for f in link_free]
            group_due = [max(f, LATENCY) for f in group_free]
            self.link_busy = link_free
            self.group_busy = group_free
            for link in range(LINKS):
                for group in range(GROUPS):
                    self.pair_ok[link][group] = (group_due[group] <= link_next_due[link] + 1 and
                                                 group_due[group] + 1 >= link_next_due[link])
        else:
            for link in range(LINKS):
                self.link_left[link] = max(self.link_left[link] - 1, 0)
            for group in range(GROUPS):
                self.group_left[group] = max(self.group_left[group] - 1, 0)
            for link in range(LINKS):
                group = choice[link]
                if group is not None:
                    self.link_left[link] = choice_len[link][0] - 1
                    self.group_left[group] = choice_len[link][0] - 1

        self.link_count = link_next
        self.group_count = group_next
        self.count_peak = max(self.count_peak, max(link_next), max(group_next))
        self.link_ok = [c < self.design.limit for c in link_next]
        self.group_ok = [c < self.design.limit for c in group_next]
        self.grant_old = self.grant
        self.grant = choice
        self.grant_len = choice_len
        self.diagonal = (self.diagonal + 1) % 4


def run(design, mixes, seed, warm=500, window=5000):
    rng = random.Random(seed)
    links = [Link(l, design) for l in range(LINKS)]
    hosts = [Host(l, mixes[l], rng) for l in range(LINKS)]
    top = Top(design)
    passed_pipe = deque([[0] * GROUPS, [0] * GROUPS])
    sent_at_warm = [0] * LINKS
    total = warm + window
    dead = 0
    for now in range(total):
        if now == warm:
            sent_at_warm = [h.flits_sent for h in hosts]

        # host and arrival
        for link in range(LINKS):
            hosts[link].cycle(now, links[link])

        # matcher sees dsp_pending of this cycle and drives its choice next cycle
        views = [links[l].shown(now) for l in range(LINKS)]
        choice, choice_len = top.match(views)

        # the grant driven this cycle enters both orders
        for link in range(LINKS):
            group = top.grant[link]
            if group is not None:
                top.link_order[link].append(group)
                top.group_order[group].append(link)

        # link streams and the crossbar
        transfers = [links[l].stream(now, top) for l in range(LINKS)]
        passed = [0] * GROUPS
        issued = 0
        for link in range(LINKS):
            beat = transfers[link]
            top.link_streamed[link] = 1 if beat is not None else 0
            if beat is None:
                continue
            packet, index = beat[1], beat[2]
            if top.group_order[packet.group][0] != link or top.link_order[link][0] != packet.group:
                raise RuntimeError("beat out of grant order")
            last = index == packet.beats - 1
            if design.count == "packets":
                top.link_streamed[link] = int(last)
            passed[packet.group] = 1 if design.count == "beats" or last else 0
            issued += 1
            if last:
                packet.done = now
                top.link_order[link].popleft()
                top.group_order[packet.group].popleft()
        top.issue_peak = max(top.issue_peak, issued)
        passed_pipe.append(passed)
        passed_now = passed_pipe.popleft()

        # registered ready for the next cycle
        for link in range(LINKS):
            order = top.link_order[link]
            links[link].ready = bool(order) and top.group_order[order[0]][0] == link

        # the link takes this cycle's grant (driven now) from its queue head
        for link in range(LINKS):
            group = top.grant[link]
            if group is not None:
                links[link].take_grant(group, now)

        top.book(choice, choice_len, passed_now)

        for link in range(LINKS):
            links[link].reclaim(now, hosts[link])

    rates = [(hosts[l].flits_sent - sent_at_warm[l]) / window for l in range(LINKS)]
    return {
        "rates": rates,
        "pool_peak": max(l.pool_peak for l in links),
        "stall": sum(l.stall_cycles for l in links),
        "count_peak": top.count_peak,
        "issue_peak": top.issue_peak,
    }


def measure(design, mix, seeds, window):
    results = [run(design, [mix] * LINKS, seed, window=window) for seed in seeds]
    return {
        "lowest": min(min(r["rates"]) for r in results),
        "mean": sum(sum(r["rates"]) / LINKS for r in results) / len(results),
        "pool_peak": max(r["pool_peak"] for r in results),
        "stall": max(r["stall"] for r in results),
        "count_peak": max(r["count_peak"] for r in results),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--window", type=int, default=5000)
    args = parser.parse_args()
    seeds = range(args.seed, args.seed + args.seeds)

    for design in (PRESENT, PROPOSED):
        print(f"{design.name} cycle budget")
        for item, value in design.budget():
            print(f"  {item:44} {value}")
    print()

    # WORKLOAD
    print("design    mix        lowest  mean    header peak  ready-low  outstanding peak")
    rates = {}
    for design in (PRESENT, PROPOSED):
        result = measure(design, WORKLOAD, seeds, args.window)
        rates[design.name] = result["lowest"]
        print(f"{design.name:9} {'workload':10} {result['lowest']:.3f}   {result['mean']:.3f}"
              f"   {result['pool_peak']:3}          {result['stall']:6}     {result['count_peak']:3}")

    # BY PACKET LENGTH
    for name in ("RD", "WR32", "WR64", "WR128"):
        result = measure(PROPOSED, [name], seeds[:1], args.window)
        print(f"{PROPOSED.name:9} {name:10} {result['lowest']:.3f}   {result['mean']:.3f}"
              f"   {result['pool_peak']:3}          {result['stall']:6}     {result['count_peak']:3}")
    print()

    verdict = "PASS" if rates[PROPOSED.name] >= GOAL else "FAIL"
    print(f"MODEL {verdict} booked workload lowest {rates[PROPOSED.name]:.3f} against {GOAL}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
