#!/usr/bin/env python3
# ============================================================================
# pool_queue_model.py
# Cycle model of pool inputs and slot occupancy
# ============================================================================

import argparse
import collections
import multiprocessing
import random
import sys

PORTS         = 2
PASSES        = 4
POOLS         = 4
SLOTS         = 4
TAGS          = 512
RETURN_DEPTH  = 4
ARRIVAL_DEPTH = 2
ISSUE_DEPTH   = 4

# 84 byte times of a minimum frame at 1 Gb/s, in 20 ns core cycles
FRAME_CYCLES = 33.6

# RX FIFO bytes above which XOFF rises, and the FIFO bytes of one minimum frame
XOFF_BYTES  = 4096
FRAME_BYTES = 64

# slot busy cycles besides the hold time: take, rule read, timer load, return write
POOL_OVERHEAD = 4

# Cycles from a release of reorder point 3 until its tag is free again. The
# egress, the tag-release FIFO and the flow-table pipeline are lumped here.
TAG_RETURN_CYCLES = 8

# reorder-point timing: S0 to S3, S3 to the release FIFO, tag to rel offer
COMPARE_STAGE = 3
RELEASE_PUSH  = 2
RELEASE_OFFER = 4

STALL_LIMIT = 20000


class CheckError(Exception):
    pass


class Descriptor:
    __slots__ = ("tag", "flow", "seq", "pools", "pass_index")

    def __init__(self, tag, flow, seq, pools):
        self.tag = tag
        self.flow = flow
        self.seq = seq
        self.pools = pools
        self.pass_index = 0


# ----------------------------------------------------------------------------
# Flows of the line-rate cases
# ----------------------------------------------------------------------------
# Four flows a port, each with a pass-list that rotates the pools, so every
# pass of a flow names a different pool and every pool serves one pass of all
# traffic. A frame takes one flow of its port at random.
def line_rate_flows():
    flows = []
    for port in range(PORTS):
        for rotation in range(POOLS):
            flows.append((port, tuple((rotation + p) % POOLS for p in range(PASSES))))
    return flows


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def round_robin(requests, last):
    count = len(requests)
    for step in range(1, count + 1):
        candidate = (last + step) % count
        if requests[candidate]:
            return candidate
    return None


# ----------------------------------------------------------------------------
# Engine pool
# ----------------------------------------------------------------------------
class Pool:
    def __init__(self, depth, service, mask, seed, fault):
        self.depth = depth
        self.service = service
        self.mask = mask
        self.lfsr = seed
        self.fault = fault
        self.queue = collections.deque()
        self.slot_desc = [None] * SLOTS
        self.slot_start = [0] * SLOTS
        self.slot_done = [0] * SLOTS
        self.took = False
        self.return_last = SLOTS - 1
        self.memory = [collections.deque() for _ in range(PASSES)]
        self.fill_last = PASSES - 1
        self.fill_pending = None
        self.head = [None] * PASSES
        self.occupancy_sum = 0
        self.occupancy_count = 0

    # In the queued pools in_ready is the registered room of the queue, in the
    # present design any slot idle at the start of the cycle.
    def room(self):
        if self.depth == 0:
            return None in self.slot_desc
        return len(self.queue) < self.depth

    def start(self, slot, desc, cycle):
        hold = self.service + (self.lfsr & 0xFF & self.mask)
        self.lfsr = lfsr_step(self.lfsr)
        self.slot_desc[slot] = desc
        self.slot_start[slot] = cycle
        self.slot_done[slot] = cycle + POOL_OVERHEAD - 1 + hold
        self.took = True

    # one cycle: returns, head fill, slot take and queue write; gives the takes
    def step(self, cycle, head_taken, incoming):
        lookup_valid = self.took
        self.took = False
        idle = [i for i in range(SLOTS) if self.slot_desc[i] is None]
        room = self.room()

        # slot returns, round robin, held off in a lookup cycle
        pick = None
        if not lookup_valid:
            eligible = [False] * SLOTS
            for i in range(SLOTS):
                desc = self.slot_desc[i]
                if desc is not None and cycle >= self.slot_done[i] and \
                        len(self.memory[desc.pass_index]) < RETURN_DEPTH:
                    eligible[i] = True
            pick = round_robin(eligible, self.return_last)

        # head fill, round robin over passes
        want = [len(self.memory[r]) > 0 and self.head[r] is None and
                not (self.fill_pending is not None and self.fill_pending[0] == r)
                for r in range(PASSES)]
        fill = round_robin(want, self.fill_last)

        for r in range(PASSES):
            if head_taken[r]:
                self.head[r] = None
        if self.fill_pending is not None:
            self.head[self.fill_pending[0]] = self.fill_pending[1]
            self.fill_pending = None
        if fill is not None:
            self.fill_pending = (fill, self.memory[fill].popleft())
            self.fill_last = fill

        if pick is not None:
            desc = self.slot_desc[pick]
            self.slot_desc[pick] = None
            self.return_last = pick
            self.memory[desc.pass_index].append(desc)
            self.occupancy_sum += cycle - self.slot_start[pick] + 1
            self.occupancy_count += 1

        takes = 0
        if self.depth == 0:
            if incoming is not None:
                self.start(idle[0], incoming, cycle)
                takes = 1
        else:
            if idle and self.queue:
                self.start(idle[0], self.queue.popleft(), cycle)
                takes = 1
            # A write into a full queue is lost, as a FIFO ignores it.
            if incoming is not None and room:
                self.queue.append(incoming)
        return takes

    def contents(self):
        found = list(self.queue)
        found += [d for d in self.slot_desc if d is not None]
        for r in range(PASSES):
            found += list(self.memory[r])
            if self.head[r] is not None:
                found.append(self.head[r])
        if self.fill_pending is not None:
            found.append(self.fill_pending[1])
        return found


# ----------------------------------------------------------------------------
# Reorder point
# ----------------------------------------------------------------------------
class ReorderPoint:
    def __init__(self, index, issued_seq, fault):
        self.index = index
        self.issued_seq = issued_seq
        self.fault = fault
        self.queue = collections.deque()
        self.pipeline = collections.deque()
        self.pseudo = None
        self.expected = collections.defaultdict(int)
        self.released_seq = collections.defaultdict(int)
        self.stored = collections.defaultdict(dict)
        self.release_fifo = collections.deque()
        self.offer = None
        self.offer_from = 0

    # arr_ready is low only in a cycle in which a pseudo-arrival enters S0
    def arrival_ready(self):
        return self.pseudo is None

    def release(self, desc, cycle):
        if desc.seq != self.released_seq[desc.flow]:
            raise CheckError(f"reorder point {self.index}: flow {desc.flow} released seq "
                             f"{desc.seq}, expected {self.released_seq[desc.flow]}")
        self.released_seq[desc.flow] += 1
        self.release_fifo.append((cycle + RELEASE_PUSH, desc))

    # a successor link exists once the next packet of the flow has been issued
    def successor(self, flow, seq):
        if self.issued_seq[flow] > seq + 1:
            return (flow, seq + 1)
        return None

    def compare(self, kind, payload, cycle):
        if kind == "arrival":
            desc = payload
            if self.fault == "early-release" and self.index == PASSES - 1:
                self.release(desc, cycle)
                return None
            if desc.seq == self.expected[desc.flow]:
                self.expected[desc.flow] += 1
                self.release(desc, cycle)
                return self.successor(desc.flow, desc.seq)
            self.stored[desc.flow][desc.seq] = desc
            return None

        flow, seq = payload
        held = self.stored[flow]
        if seq == self.expected[flow] and seq in held:
            self.expected[flow] += 1
            self.release(held.pop(seq), cycle)
            return self.successor(flow, seq)
        return None

    # one cycle: S0 entry, S3 compare and the release output stage
    def step(self, cycle, arrival, rel_taken):
        if rel_taken:
            self.offer = None

        if self.pseudo is not None:
            if arrival is not None:
                raise CheckError(f"reorder point {self.index}: arrival offered with a "
                                 f"pseudo-arrival in S0")
            self.pipeline.append((cycle + COMPARE_STAGE, "pseudo", self.pseudo))
            self.pseudo = None
        elif arrival is not None:
            self.pipeline.append((cycle + COMPARE_STAGE, "arrival", arrival))

        if self.pipeline and self.pipeline[0][0] == cycle:
            _, kind, payload = self.pipeline.popleft()
            self.pseudo = self.compare(kind, payload, cycle)

        # the output stage takes the next tag in the cycle after a transfer
        if self.offer is None and not rel_taken and self.release_fifo and \
                self.release_fifo[0][0] <= cycle:
            desc = self.release_fifo.popleft()[1]
            desc.pass_index = self.index + 1
            self.offer = desc
            self.offer_from = cycle + RELEASE_OFFER

    def offered(self, cycle):
        if self.offer is not None and cycle >= self.offer_from:
            return self.offer
        return None

    def contents(self):
        found = list(self.queue)
        found += [payload for _, kind, payload in self.pipeline if kind == "arrival"]
        for held in self.stored.values():
            found += list(held.values())
        found += [d for _, d in self.release_fifo]
        if self.offer is not None:
            found.append(self.offer)
        return found


# ----------------------------------------------------------------------------
# Sequencer
# ----------------------------------------------------------------------------
class Model:
    def __init__(self, depth, service, mask, seed, saturate, fault):
        self.depth = depth
        self.saturate = saturate
        self.random = random.Random(seed)
        self.flows = line_rate_flows()
        self.port_flows = [[i for i, f in enumerate(self.flows) if f[0] == p] for p in range(PORTS)]
        self.issued_seq = [0] * len(self.flows)

        # LFSR seeds of the line-rate cases
        seeds = (0x1234, 0x4321, 0xBEEF, 0x0F0F)
        self.pools = [Pool(depth, service, mask, seeds[k], fault) for k in range(POOLS)]
        self.points = [ReorderPoint(r, self.issued_seq, fault) for r in range(PASSES)]

        # Each PHY runs on its own clock, so port 1 drifts against port 0.
        self.period = [FRAME_CYCLES, FRAME_CYCLES * (1 + 100e-6)]
        self.next_arrival = [self.random.uniform(0, FRAME_CYCLES) for _ in range(PORTS)]
        self.backlog = [collections.deque() for _ in range(PORTS)]
        self.issue_queue = collections.deque()
        self.issue_last = PORTS - 1
        self.free_tags = collections.deque(range(TAGS))
        self.tag_returns = collections.deque()

        self.pool_last = [PASSES - 1] * POOLS
        self.pool_held = [None] * POOLS
        self.arr_last = [POOLS - 1] * PASSES
        self.arr_held = [None] * PASSES

        self.issued = 0
        self.egressed = 0
        self.egress_seq = [0] * len(self.flows)
        self.last_progress = 0

        self.measure_from = 0
        self.measured_cycles = 0
        self.occupied_slot_cycles = 0
        self.fill_histogram = collections.Counter()
        self.valid_cycles = [0] * PASSES
        self.blocked_cycles = [0] * PASSES
        self.backlog_max = [0] * PORTS
        self.xoff_cycles = 0
        self.tags_max = 0
        self.egressed_measured = 0

    # Source s offers pass s: the issue queue of the flow table, then the
    # release of reorder point s - 1. Every pass of these flows names a pool,
    # so the direct path stays idle.
    def source_heads(self, cycle):
        heads = [self.issue_queue[0] if self.issue_queue else None]
        for r in range(PASSES - 1):
            heads.append(self.points[r].offered(cycle))
        return heads

    # A grant that met a busy pool or reorder point is held until it is taken.
    def crossbar_today(self, heads, arrival_ready):
        pool_transfer = [None] * POOLS
        for k in range(POOLS):
            grant = self.pool_held[k]
            if grant is None:
                for s in range(PASSES - 1, -1, -1):
                    if heads[s] is not None and heads[s].pools[s] == k:
                        grant = s
                        break
            if grant is not None and self.pools[k].room():
                pool_transfer[k] = grant
                self.pool_held[k] = None
            else:
                self.pool_held[k] = grant

        arr_transfer = [None] * PASSES
        for r in range(PASSES):
            grant = self.arr_held[r]
            if grant is None:
                requests = [self.pools[k].head[r] is not None for k in range(POOLS)]
                grant = round_robin(requests, self.arr_last[r])
            if grant is not None and arrival_ready[r]:
                arr_transfer[r] = grant
                self.arr_last[r] = grant
                self.arr_held[r] = None
            else:
                self.arr_held[r] = grant
        return pool_transfer, arr_transfer

    # Grants only into a queue with room, and a grant transfers at once.
    def crossbar_queued(self, heads, fault):
        pool_transfer = [None] * POOLS
        for k in range(POOLS):
            if not self.pools[k].room() and fault != "drop-when-full":
                continue
            requests = [heads[s] is not None and heads[s].pools[s] == k for s in range(PASSES)]
            grant = round_robin(requests, self.pool_last[k])
            if grant is not None:
                pool_transfer[k] = grant
                self.pool_last[k] = grant

        arr_transfer = [None] * PASSES
        for r in range(PASSES):
            if len(self.points[r].queue) >= ARRIVAL_DEPTH:
                continue
            requests = [self.pools[k].head[r] is not None for k in range(POOLS)]
            grant = round_robin(requests, self.arr_last[r])
            if grant is not None:
                arr_transfer[r] = grant
                self.arr_last[r] = grant
        return pool_transfer, arr_transfer

    def step(self, cycle, fault):
        measuring = cycle >= self.measure_from
        heads = self.source_heads(cycle)
        arrival_ready = [point.arrival_ready() for point in self.points]

        if self.depth == 0:
            pool_transfer, arr_transfer = self.crossbar_today(heads, arrival_ready)
        else:
            pool_transfer, arr_transfer = self.crossbar_queued(heads, fault)

        source_taken = [False] * PASSES
        for k in range(POOLS):
            if pool_transfer[k] is not None:
                source_taken[pool_transfer[k]] = True
        head_taken = [[False] * PASSES for _ in range(POOLS)]
        for r in range(PASSES):
            if arr_transfer[r] is not None:
                head_taken[arr_transfer[r]][r] = True

        if measuring:
            self.measured_cycles += 1
            for s in range(PASSES):
                if heads[s] is not None:
                    self.valid_cycles[s] += 1
                    if not source_taken[s]:
                        self.blocked_cycles[s] += 1
            for pool in self.pools:
                self.occupied_slot_cycles += SLOTS - pool.slot_desc.count(None)
                self.fill_histogram[len(pool.queue)] += 1

        # reorder-point inputs, through the two-entry queue when pools are queued
        arrivals = [None] * PASSES
        for r in range(PASSES):
            point = self.points[r]
            granted = None
            if arr_transfer[r] is not None:
                granted = self.pools[arr_transfer[r]].head[r]
            if self.depth == 0:
                arrivals[r] = granted
            else:
                if point.queue and arrival_ready[r]:
                    arrivals[r] = point.queue.popleft()
                if granted is not None:
                    point.queue.append(granted)

        # pools, counting a slot as occupied in its take cycle too
        for k in range(POOLS):
            s = pool_transfer[k]
            incoming = heads[s] if s is not None else None
            takes = self.pools[k].step(cycle, head_taken[k], incoming)
            if measuring:
                self.occupied_slot_cycles += takes

        # reorder points and the egress, which never refuses
        for r in range(PASSES - 1):
            self.points[r].step(cycle, arrivals[r], source_taken[r + 1])
        last = self.points[PASSES - 1]
        offer = last.offered(cycle)
        if offer is not None:
            self.egress(offer, cycle, measuring)
        last.step(cycle, arrivals[PASSES - 1], offer is not None)

        issue_room = len(self.issue_queue) < ISSUE_DEPTH
        if source_taken[0]:
            self.issue_queue.popleft()
        self.ingress(cycle, issue_room, measuring)

        if measuring:
            self.tags_max = max(self.tags_max, self.issued - self.egressed)

        if self.issued > self.egressed and cycle - self.last_progress > STALL_LIMIT:
            raise CheckError(f"no descriptor left the egress for {STALL_LIMIT} cycles "
                             f"with {self.issued - self.egressed} in flight")

    def egress(self, desc, cycle, measuring):
        if desc.seq != self.egress_seq[desc.flow]:
            raise CheckError(f"egress: flow {desc.flow} seq {desc.seq}, expected "
                             f"{self.egress_seq[desc.flow]}")
        self.egress_seq[desc.flow] += 1
        self.egressed += 1
        self.last_progress = cycle
        self.tag_returns.append((cycle + TAG_RETURN_CYCLES, desc.tag))
        if measuring:
            self.egressed_measured += 1

    def ingress(self, cycle, issue_room, measuring):
        while self.tag_returns and self.tag_returns[0][0] <= cycle:
            self.free_tags.append(self.tag_returns.popleft()[1])

        for p in range(PORTS):
            if self.saturate:
                while len(self.backlog[p]) < 8:
                    self.backlog[p].append(self.random.choice(self.port_flows[p]))
            else:
                while self.next_arrival[p] <= cycle:
                    self.backlog[p].append(self.random.choice(self.port_flows[p]))
                    self.next_arrival[p] += self.period[p]

        # flow table: one descriptor a cycle, ports in turn, while a tag is free
        if issue_room and self.free_tags:
            port = round_robin([len(b) > 0 for b in self.backlog], self.issue_last)
            if port is not None:
                self.issue_last = port
                flow = self.backlog[port].popleft()
                desc = Descriptor(self.free_tags.popleft(), flow, self.issued_seq[flow],
                                  self.flows[flow][1])
                self.issued_seq[flow] += 1
                self.issue_queue.append(desc)
                self.issued += 1

        if measuring and not self.saturate:
            for p in range(PORTS):
                self.backlog_max[p] = max(self.backlog_max[p], len(self.backlog[p]))
            if any(len(b) * FRAME_BYTES > XOFF_BYTES for b in self.backlog):
                self.xoff_cycles += 1

    # every issued descriptor sits in exactly one place until the egress
    def check_conservation(self):
        found = list(self.issue_queue)
        for pool in self.pools:
            found += pool.contents()
        for point in self.points:
            found += point.contents()
        tags = set(d.tag for d in found)
        in_flight = self.issued - self.egressed
        if len(found) != in_flight or len(tags) != len(found):
            raise CheckError(f"conservation: {self.issued} issued, {self.egressed} left, "
                             f"{len(found)} in the model ({len(tags)} distinct tags)")
        free = len(self.free_tags) + len(self.tag_returns)
        if free + in_flight != TAGS:
            raise CheckError(f"conservation: {free} free tags and {in_flight} in flight")

    def run(self, cycles, warmup, fault):
        self.measure_from = warmup
        for cycle in range(cycles):
            self.step(cycle, fault)
            if cycle % 1000 == 0:
                self.check_conservation()
        self.check_conservation()


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
def percentile(histogram, fraction):
    total = sum(histogram.values())
    running = 0
    for value in sorted(histogram):
        running += histogram[value]
        if running >= fraction * total:
            return value
    return 0


def simulate(job):
    depth, service, mask, saturate, cycles, warmup, seed, fault = job
    model = Model(depth, service, mask, seed, saturate, fault)
    try:
        model.run(cycles, warmup, fault)
    except CheckError as error:
        return {"job": job, "error": str(error)}

    cycles_measured = model.measured_cycles
    histogram = model.fill_histogram
    samples = sum(histogram.values())
    occupancy_sum = sum(p.occupancy_sum for p in model.pools)
    occupancy_count = sum(p.occupancy_count for p in model.pools)
    return {
        "job": job,
        "utilization": model.occupied_slot_cycles / (cycles_measured * POOLS * SLOTS),
        "occupancy": occupancy_sum / max(occupancy_count, 1),
        "carried": model.egressed_measured * FRAME_CYCLES / (PORTS * cycles_measured),
        "fill_mean": sum(v * n for v, n in histogram.items()) / samples,
        "fill_p999": percentile(histogram, 0.999),
        "fill_max": max(histogram),
        "blocked": [b / cycles_measured for b in model.blocked_cycles],
        "backlog_max": max(model.backlog_max),
        "xoff": model.xoff_cycles / cycles_measured,
        "tags_max": model.tags_max,
    }


def settings_label(service, mask):
    return f"{service}/0x{mask:02X} ({service + mask / 2 + POOL_OVERHEAD:.1f})"


def print_table(results, out):
    rows = [("Setting", "D", "Sat. util.", "Occ.", "Util.", "Carried", "Fill mean",
             "Fill 99.9%", "Fill max", "Blocked s0", "Blocked s1-3", "Backlog", "XOFF",
             "Tags")]
    for offered, saturated in results:
        depth, service, mask = offered["job"][:3]
        row = [settings_label(service, mask), str(depth)]
        if "error" in saturated:
            row.append("ERROR")
        else:
            row.append(f"{100 * saturated['utilization']:.1f}%")
        if "error" in offered:
            rows.append(tuple(row + ["ERROR"] * 11))
            continue
        row += [f"{offered['occupancy']:.2f}",
                f"{100 * offered['utilization']:.1f}%",
                f"{100 * offered['carried']:.1f}%"]
        if depth == 0:
            row += ["-", "-", "-"]
        else:
            row += [f"{offered['fill_mean']:.2f}", str(offered["fill_p999"]),
                    str(offered["fill_max"])]
        row += [f"{100 * offered['blocked'][0]:.2f}%",
                f"{100 * max(offered['blocked'][1:]):.2f}%",
                str(offered["backlog_max"]),
                f"{100 * offered['xoff']:.2f}%",
                str(offered["tags_max"])]
        rows.append(tuple(row))
    widths = [max(len(r[i]) for r in rows) for i in range(len(rows[0]))]
    for r in rows:
        out.write("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(r)).rstrip() + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def parse_mask(text):
    return int(text, 0)


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the pool inputs at minimum frames")
    parser.add_argument("--depth", type=int, nargs="+", default=[0, 2, 4, 8, 16],
                        help="pool input queue depths, 0 for the present design")
    parser.add_argument("--setting", nargs="+", default=["44:0x0F", "46:0x0E"],
                        help="service_cycles:jitter_mask pairs")
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--warmup", type=int, default=50000)
    parser.add_argument("--seed", type=int, default=264)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--fault", choices=["drop-when-full", "early-release"],
                        help="run a broken variant, which the checks must catch")
    args = parser.parse_args()
    if args.fault == "drop-when-full" and 0 in args.depth:
        parser.error("--fault drop-when-full needs pool queues, so depth 0 cannot take it")

    settings = []
    for text in args.setting:
        service, mask = text.split(":")
        settings.append((int(service), parse_mask(mask)))

    jobs = []
    for service, mask in settings:
        for depth in args.depth:
            for saturate in (False, True):
                jobs.append((depth, service, mask, saturate, args.cycles, args.warmup,
                             args.seed, args.fault))

    with multiprocessing.Pool(max(1, args.jobs)) as workers:
        outcomes = workers.map(simulate, jobs)

    failed = [o for o in outcomes if "error" in o]
    results = list(zip(outcomes[0::2], outcomes[1::2]))
    print(f"{args.cycles} cycles, {args.warmup} of warm-up, seed {args.seed}"
          + (f", fault {args.fault}" if args.fault else ""))
    print_table(results, sys.stdout)
    for outcome in failed:
        depth, service, mask, saturate = outcome["job"][:4]
        mode = "saturated" if saturate else "line rate"
        print(f"FAIL depth {depth}, {service}/0x{mask:02X}, {mode}: {outcome['error']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
