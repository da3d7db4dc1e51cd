#!/usr/bin/env python3
import argparse
import collections
import sys

# SIZES
SLICES = 4
SETS = 32
WAYS = 4
LINES = SETS * WAYS
XBAR_QUEUE_DEPTH = 8
REQ_BUFFER_DEPTH = 6
MISS_QUEUE_DEPTH = 4
GATHER_DEPTH = 8
DEFER_DEPTH = 128
QUAD_ORDER_DEPTH = 128
MISS_IDS = 64
MISS_LIMIT = 64

# WORKLOAD
TEXTURE_SIZE = 256
TILE = 4
TILES_PER_ROW = TEXTURE_SIZE // TILE
SCREEN_WIDTH = 256
SCREEN_HEIGHT = 256
L2_LATENCY = 40
PORT_OPEN_CYCLE = 16  # every reset credit is home by then
STALL_LIMIT = 10000


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def bank_cycles(selects, enables):
    rows = [set() for _ in range(4)]
    for texel, enable in zip(selects, enables):
        if enable:
            bank = ((texel >> 2) & 1) * 2 + (texel & 1)
            rows[bank].add(texel >> 3)
    return max(1, max(len(bank_rows) for bank_rows in rows))


class Request:
    __slots__ = ("quad", "index", "line", "slice", "set", "tag", "selects", "enables", "way", "cycles")

    def __init__(self, quad, index, line, selects, enables):
        self.quad = quad
        self.index = index
        self.line = line
        self.slice = line & 3
        self.set = (line >> 2) & 31
        self.tag = line >> 7
        self.selects = selects
        self.enables = enables
        self.way = None
        self.cycles = bank_cycles(selects, enables)


class Quad:
    __slots__ = ("number", "requests", "accept_edge", "tex_edge")

    def __init__(self, number, requests):
        self.number = number
        self.requests = requests
        self.accept_edge = None
        self.tex_edge = None

    def enabled(self):
        return [request for request in self.requests if request is not None]


class Beat:
    __slots__ = ("id", "beat", "line", "set", "way", "last")

    def __init__(self, identifier, beat):
        self.id = identifier
        self.beat = beat
        self.line = None
        self.set = None
        self.way = None
        self.last = False


class CreditPath:
    # Receiver pulse flop, sender-side flop, sender counter. With pulse timing
    # the sender spends the counter plus the pulse in its own flop; with
    # counter timing it waits a cycle for the pulse to reach the counter.

    def __init__(self, depth, spend_pulse=True):
        self.depth = depth
        self.spend_pulse = spend_pulse
        self.backlog = depth
        self.pulse = 0
        self.far = 0
        self.count = 0
        self.taken = 0
        self.freed = 0

    def available(self):
        if self.spend_pulse:
            return self.count + self.far - self.taken
        return self.count - self.taken

    def take(self):
        check(self.available() > 0, "credit spent without a credit")
        self.taken += 1

    def free(self, entries=1):
        self.freed += entries

    def commit(self):
        self.count = self.count + self.far - self.taken
        self.far = self.pulse
        backlog = self.backlog + self.freed
        self.pulse = 1 if backlog > 0 else 0
        self.backlog = backlog - self.pulse
        self.taken = 0
        self.freed = 0
        check(self.count + self.far + self.pulse + self.backlog <= self.depth, "credit count over depth")


class Slice:

    def __init__(self, index, fill_depth, gather_depth, spend_pulse, request_credit, fill_credit):
        self.index = index
        self.fill_depth = fill_depth
        self.request_credit = request_credit
        self.fill_credit = fill_credit
        self.tex_credit = CreditPath(gather_depth, spend_pulse)
        self.miss_credit = CreditPath(MISS_QUEUE_DEPTH, spend_pulse)

        # REQUEST PATH REGISTERS
        self.input = None
        self.buffer = collections.deque()
        self.tag_read = None
        self.tag_result = None
        self.defer = collections.deque()
        self.head_cycle = 0
        self.bank_out = None
        self.output = None
        self.miss_out = None

        # FILL PATH REGISTERS
        self.fill_input = None
        self.staging = collections.deque()

        # LINE STATE
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.valid = [False] * LINES
        self.filled = [False] * LINES
        self.pending = [0] * LINES
        self.pointer = [0] * SETS
        self.reserved_line = [None] * LINES
        self.beats_written = [0] * LINES

        # EVENTS
        self.reads = 0
        self.writes = 0
        self.hits = 0
        self.misses = 0
        self.tag_stalls = 0
        self.conflicts = 0
        self.head_waits = collections.Counter()
        self.max_buffer = 0
        self.max_defer = 0
        self.max_staging = 0

    def evaluate(self, request_in, fill_in):
        state = {}

        # BANK ARBITRATION
        head = self.defer[0] if self.defer else None
        head_wants = False
        if head is not None:
            line_index = head.set * WAYS + head.way
            if not self.filled[line_index]:
                self.head_waits["line not filled"] += 1
            elif self.head_cycle == 0 and self.tex_credit.available() == 0:
                self.head_waits["no texel credit"] += 1
            else:
                head_wants = True
        staged = len(self.staging)
        write = staged > 0 and (staged > self.fill_depth - 2 or not head_wants)
        read = head_wants and not write
        if head_wants and write:
            self.head_waits["banks taken by fill"] += 1

        # READ HEAD
        state["bank_out"] = None
        state["head_cycle"] = self.head_cycle
        state["pending_down"] = None
        state["defer_pop"] = False
        if read:
            line_index = head.set * WAYS + head.way
            check(self.reserved_line[line_index] == head.line, "head reads a line of another address")
            check(self.beats_written[line_index] == 3, "head reads a line before both beats landed")
            self.reads += 1
            if self.head_cycle == 0:
                self.tex_credit.take()
            if self.head_cycle + 1 == head.cycles:
                state["bank_out"] = head
                state["head_cycle"] = 0
                state["pending_down"] = line_index
                state["defer_pop"] = True
            else:
                state["head_cycle"] = self.head_cycle + 1
                self.conflicts += 1

        # FILL WRITE
        state["staging_pop"] = False
        state["filled"] = None
        if write:
            beat = self.staging[0]
            line_index = beat.set * WAYS + beat.way
            check(self.valid[line_index] and self.reserved_line[line_index] == beat.line,
                  "fill beat for a line that is not reserved")
            check(self.pending[line_index] > 0, "fill beat for a line without waiting reads")
            self.writes += 1
            state["staging_pop"] = True
            state["beat_written"] = (line_index, beat.beat)
            if beat.last:
                state["filled"] = line_index
            self.fill_credit.free()

        # TAG COMPARE
        request = self.tag_read
        advance = True
        state["tag_result"] = None
        state["miss_out"] = None
        state["reserve"] = None
        state["pending_up"] = None
        if request is not None:
            room = len(self.defer) + (1 if self.tag_result is not None else 0) < DEFER_DEPTH
            ways = self.tags[request.set]
            hit_way = None
            for way in range(WAYS):
                if self.valid[request.set * WAYS + way] and ways[way] == request.tag:
                    check(hit_way is None, "two ways hold one tag")
                    hit_way = way
            if hit_way is not None:
                if room:
                    request.way = hit_way
                    state["tag_result"] = request
                    state["pending_up"] = request.set * WAYS + hit_way
                    self.hits += 1
                else:
                    advance = False
            else:
                victim = None
                for step in range(WAYS):
                    way = (self.pointer[request.set] + step) % WAYS
                    if self.pending[request.set * WAYS + way] == 0:
                        victim = way
                        break
                if victim is None or self.miss_credit.available() == 0 or not room:
                    advance = False
                else:
                    self.miss_credit.take()
                    request.way = victim
                    state["tag_result"] = request
                    state["miss_out"] = request
                    state["reserve"] = (request.set, victim, request.tag, request.line)
                    self.misses += 1
            if not advance:
                self.tag_stalls += 1

        # REQUEST BUFFER AND TAG READ
        state["buffer_pop"] = False
        state["buffer_push"] = None
        if advance:
            if self.buffer:
                state["tag_read"] = self.buffer[0]
                state["buffer_pop"] = True
                self.request_credit.free()
                state["buffer_push"] = self.input
            elif self.input is not None:
                state["tag_read"] = self.input
                self.request_credit.free()
            else:
                state["tag_read"] = None
        else:
            state["tag_read"] = request
            state["buffer_push"] = self.input

        state["input"] = request_in
        state["fill_input"] = fill_in
        self.state = state

    def commit(self):
        state = self.state

        # REQUEST PATH
        self.input = state["input"]
        if state["buffer_pop"]:
            self.buffer.popleft()
        if state["buffer_push"] is not None:
            self.buffer.append(state["buffer_push"])
        check(len(self.buffer) <= REQ_BUFFER_DEPTH, "request buffer overflow")
        self.tag_read = state["tag_read"]
        if self.tag_result is not None:
            self.defer.append(self.tag_result)
        self.tag_result = state["tag_result"]
        if state["defer_pop"]:
            self.defer.popleft()
        if self.tag_result is not None:
            check(len(self.defer) < DEFER_DEPTH, "deferred FIFO overflow")
        self.head_cycle = state["head_cycle"]
        self.output = self.bank_out
        self.bank_out = state["bank_out"]
        self.miss_out = state["miss_out"]

        # LINE STATE
        if state["pending_down"] is not None:
            self.pending[state["pending_down"]] -= 1
        if state["pending_up"] is not None:
            self.pending[state["pending_up"]] += 1
        if state["reserve"] is not None:
            set_index, way, tag, line = state["reserve"]
            line_index = set_index * WAYS + way
            self.tags[set_index][way] = tag
            self.valid[line_index] = True
            self.filled[line_index] = False
            self.pending[line_index] = 1
            self.reserved_line[line_index] = line
            self.beats_written[line_index] = 0
            self.pointer[set_index] = (way + 1) % WAYS
        if state["staging_pop"]:
            self.staging.popleft()
            line_index, beat = state["beat_written"]
            self.beats_written[line_index] |= 1 << beat
        if state["filled"] is not None:
            check(self.beats_written[state["filled"]] == 3, "filled set before both beats were written")
            self.filled[state["filled"]] = True

        # FILL PATH
        if self.fill_input is not None:
            self.staging.append(self.fill_input)
        check(len(self.staging) <= self.fill_depth, "fill staging overflow")
        self.fill_input = state["fill_input"]

        self.max_buffer = max(self.max_buffer, len(self.buffer))
        self.max_defer = max(self.max_defer, len(self.defer))
        self.max_staging = max(self.max_staging, len(self.staging))

    def idle(self):
        return (self.input is None and not self.buffer and self.tag_read is None and self.tag_result is None
                and not self.defer and self.bank_out is None and self.output is None
                and self.fill_input is None and not self.staging and not any(self.pending))


class Cache:

    def __init__(self, fill_depth, l2_latency=L2_LATENCY, gather_depth=GATHER_DEPTH, spend_pulse=True,
                 first_beat=0):
        self.fill_depth = fill_depth
        self.gather_depth = gather_depth
        self.l2_latency = l2_latency
        self.first_beat = first_beat
        self.cycle = 0

        # CREDITS
        self.request_credit = [CreditPath(REQ_BUFFER_DEPTH, spend_pulse) for _ in range(SLICES)]
        self.fill_credit = [CreditPath(fill_depth, spend_pulse) for _ in range(SLICES)]
        self.slices = [Slice(index, fill_depth, gather_depth, spend_pulse, self.request_credit[index],
                             self.fill_credit[index]) for index in range(SLICES)]

        # CROSSBAR
        self.req_ready = False
        self.input = None
        self.queues = [collections.deque() for _ in range(SLICES)]
        self.xbar_out = [None] * SLICES
        self.quad_order = collections.deque()

        # GATHER
        self.gather = [collections.deque() for _ in range(SLICES)]
        self.tex_out = None

        # MISS TABLE
        self.miss_spine = [None] * SLICES
        self.miss_queues = [collections.deque() for _ in range(SLICES)]
        self.miss_valid = [False] * MISS_IDS
        self.first_beat_seen = [False] * MISS_IDS
        self.miss_line = [None] * MISS_IDS
        self.miss_way = [None] * MISS_IDS
        self.miss_pointer = 0
        self.l2_req = None
        self.l2_stage = None

        # FILL ROUTER
        self.fill_ready = False
        self.router_input = None
        self.router_lookup = None
        self.fill_bus = [None] * SLICES

        # L2
        self.l2_beats = collections.deque()

        # SOURCE
        self.source = collections.deque()

        # STATISTICS
        self.accepted = 0
        self.first_accept_edge = None
        self.last_tex_edge = None
        self.tex_transfers = 0
        self.texels = 0
        self.bus_beats = 0
        self.router_stalls = 0
        self.ready_low = 0
        self.max_queue = 0
        self.max_quad_order = 0
        self.max_gather = 0
        self.max_outstanding = 0
        self.count_enable = True
        self.miss_peak = 0
        self.last_progress = 0
        self.delivered = []

    # QUAD SOURCE
    def offer(self, quad, cycle):
        self.source.append((cycle, quad))

    def source_valid(self):
        return bool(self.source) and self.source[0][0] <= self.cycle

    def step(self):
        cycle = self.cycle
        edge = cycle + 1

        # SLICES
        for index, slice_unit in enumerate(self.slices):
            slice_unit.evaluate(self.xbar_out[index], self.fill_bus[index])

        # TEX OUTPUT
        if self.tex_out is not None:
            quad, entries = self.tex_out
            for request, entry in zip(quad.enabled(), entries):
                check(entry is request, "texels of quad %d out of order" % quad.number)
                self.texels += sum(request.enables)
            self.tex_transfers += 1
            self.last_tex_edge = edge
            self.last_progress = cycle
            self.delivered.append(quad)
        tex_next = None

        # GATHER ASSEMBLY
        gather_pops = [0] * SLICES
        if self.quad_order:
            quad = self.quad_order[0]
            needed = [0] * SLICES
            for request in quad.enabled():
                needed[request.slice] += 1
            if all(len(self.gather[index]) >= needed[index] for index in range(SLICES)):
                position = [0] * SLICES
                entries = []
                for request in quad.enabled():
                    entries.append(self.gather[request.slice][position[request.slice]])
                    position[request.slice] += 1
                tex_next = (quad, entries)
                quad.tex_edge = edge
                gather_pops = needed
                for index in range(SLICES):
                    if needed[index]:
                        self.slices[index].tex_credit.free(needed[index])

        # MISS TABLE
        l2_taken = self.l2_req is not None
        if l2_taken:
            identifier, line = self.l2_req
            start = edge + self.l2_latency
            if self.l2_beats:
                start = max(start, self.l2_beats[-1][0] + 1)
            self.l2_beats.append((start, identifier, self.first_beat))
            self.l2_beats.append((start + 1, identifier, 1 - self.first_beat))
        l2_next = None
        allocate = None
        outstanding = sum(self.miss_valid)
        free_ids = [identifier for identifier in range(MISS_IDS) if not self.miss_valid[identifier]]
        # The plan's miss table: an id is allocated only when the l2_req_ output register and
        # the staging register behind it are not both full at the start of the cycle.
        if free_ids and outstanding < MISS_LIMIT and (self.l2_req is None or self.l2_stage is None):
            for step in range(SLICES):
                index = (self.miss_pointer + step) % SLICES
                if self.miss_queues[index]:
                    allocate = (index, free_ids[0])
                    break
        if allocate is not None:
            index, identifier = allocate
            request = self.miss_queues[index][0]
            l2_next = (identifier, request.line)
            self.slices[index].miss_credit.free()

        # FILL ROUTER
        bus_next = [None] * SLICES
        lookup_free = True
        release_id = None
        first_seen_id = None
        beat = self.router_lookup
        if beat is not None:
            if not self.miss_valid[beat.id]:
                pass
            else:
                line = self.miss_line[beat.id]
                index = line & 3
                if self.fill_credit[index].available() > 0:
                    self.fill_credit[index].take()
                    beat.line = line
                    beat.set = (line >> 2) & 31
                    beat.way = self.miss_way[beat.id]
                    beat.last = self.first_beat_seen[beat.id]
                    if beat.last:
                        release_id = beat.id
                    else:
                        first_seen_id = beat.id
                    bus_next[index] = beat
                    self.bus_beats += 1
                else:
                    lookup_free = False
                    self.router_stalls += 1
        if lookup_free:
            lookup_next = self.router_input
            input_next = None
        else:
            lookup_next = beat
            input_next = self.router_input
        if self.fill_ready and self.l2_beats and self.l2_beats[0][0] <= edge:
            check(input_next is None, "fill input register overrun")
            start, identifier, number = self.l2_beats.popleft()
            input_next = Beat(identifier, number)

        # CROSSBAR
        sends = [None] * SLICES
        bypassed = set()
        for index in range(SLICES):
            credit = self.request_credit[index]
            if self.queues[index]:
                if credit.available() > 0:
                    sends[index] = self.queues[index][0]
                    credit.take()
            elif self.input is not None and credit.available() > 0:
                for request in self.input.enabled():
                    if request.slice == index:
                        sends[index] = request
                        bypassed.add(id(request))
                        credit.take()
                        break
        input_quad_next = None
        if self.req_ready and self.source_valid():
            offered_cycle, quad = self.source.popleft()
            input_quad_next = quad
            quad.accept_edge = edge
            self.accepted += 1
            self.last_progress = cycle
            if self.first_accept_edge is None:
                self.first_accept_edge = edge
        if not self.req_ready:
            self.ready_low += 1

        # COMMIT TOP
        self.tex_out = tex_next
        for index in range(SLICES):
            for _ in range(gather_pops[index]):
                self.gather[index].popleft()
            if self.slices[index].output is not None:
                self.gather[index].append(self.slices[index].output)
            check(len(self.gather[index]) <= self.gather_depth, "gather buffer overflow")
        for index in range(SLICES):
            if sends[index] is not None and self.queues[index] and sends[index] is self.queues[index][0]:
                self.queues[index].popleft()
        if self.input is not None:
            for request in self.input.enabled():
                if id(request) not in bypassed:
                    self.queues[request.slice].append(request)
            if self.input.enabled():
                self.quad_order.append(self.input)
        for index in range(SLICES):
            check(len(self.queues[index]) <= XBAR_QUEUE_DEPTH, "crossbar queue overflow")
        check(len(self.quad_order) <= QUAD_ORDER_DEPTH, "quad-order FIFO overflow")
        self.xbar_out = sends
        self.input = input_quad_next
        if gather_pops != [0] * SLICES:
            self.quad_order.popleft()

        if allocate is not None:
            index, identifier = allocate
            request = self.miss_queues[index].popleft()
            self.miss_valid[identifier] = True
            self.first_beat_seen[identifier] = False
            self.miss_line[identifier] = request.line
            self.miss_way[identifier] = request.way
            self.miss_pointer = (index + 1) % SLICES
        for index in range(SLICES):
            if self.miss_spine[index] is not None:
                self.miss_queues[index].append(self.miss_spine[index])
            check(len(self.miss_queues[index]) <= MISS_QUEUE_DEPTH, "miss queue overflow")
            self.miss_spine[index] = self.slices[index].miss_out
        # The staging register moves to the output register when that is empty or taken (the L2
        # model takes every request), and an allocation goes straight to the output register
        # only when both are empty.
        out_next = self.l2_stage
        stage_next = None
        if l2_next is not None:
            if self.l2_req is None and self.l2_stage is None:
                out_next = l2_next
            else:
                stage_next = l2_next
        self.l2_req = out_next
        self.l2_stage = stage_next
        if first_seen_id is not None:
            self.first_beat_seen[first_seen_id] = True
        if release_id is not None:
            self.miss_valid[release_id] = False
            self.first_beat_seen[release_id] = False
        self.max_outstanding = max(self.max_outstanding, sum(self.miss_valid))
        # MISS_PEAK takes the count at the end of each cycle with count_enable at 1
        if self.count_enable:
            self.miss_peak = max(self.miss_peak, sum(self.miss_valid))

        self.fill_bus = bus_next
        self.router_lookup = lookup_next
        self.router_input = input_next

        # COMMIT SLICES AND CREDITS
        for slice_unit in self.slices:
            slice_unit.commit()
            slice_unit.tex_credit.commit()
            slice_unit.miss_credit.commit()
        for credit in self.request_credit + self.fill_credit:
            credit.commit()

        # REGISTERED READY
        # The quad in the input register and the quad taken under this ready
        # both land before any queue entry is known to leave.
        ports_open = edge >= PORT_OPEN_CYCLE
        room = all(len(self.queues[index])
                   + (sum(1 for r in self.input.enabled() if r.slice == index) if self.input else 0)
                   <= XBAR_QUEUE_DEPTH - 4 for index in range(SLICES))
        order_room = len(self.quad_order) + (1 if self.input is not None else 0) <= QUAD_ORDER_DEPTH - 1
        self.req_ready = ports_open and room and order_room
        moves = self.router_lookup is None
        if not moves:
            beat = self.router_lookup
            if not self.miss_valid[beat.id]:
                moves = True
            else:
                moves = self.fill_credit[self.miss_line[beat.id] & 3].available() > 0
        self.fill_ready = ports_open and (self.router_input is None or moves)

        self.max_queue = max(self.max_queue, max(len(queue) for queue in self.queues))
        self.max_quad_order = max(self.max_quad_order, len(self.quad_order))
        self.max_gather = max(self.max_gather, max(len(buffer) for buffer in self.gather))
        self.cycle += 1

    def idle(self):
        return (not self.source and self.input is None and not any(self.queues)
                and all(request is None for request in self.xbar_out) and not self.quad_order
                and self.tex_out is None and not any(self.miss_queues) and not any(self.miss_valid)
                and all(miss is None for miss in self.miss_spine) and self.l2_req is None and self.l2_stage is None
                and not self.l2_beats and self.router_input is None and self.router_lookup is None
                and all(beat is None for beat in self.fill_bus)
                and all(slice_unit.idle() for slice_unit in self.slices))

    def run(self):
        while not self.idle():
            self.step()
            check(self.cycle - self.last_progress < STALL_LIMIT, "no progress for %d cycles" % STALL_LIMIT)


# WORKLOAD
def footprint(quad, index, px, py):
    x = px & ~1
    y = py & ~1
    line = (y // TILE) * TILES_PER_ROW + x // TILE
    base = (y % TILE) * TILE + x % TILE
    return Request(quad, index, line, [base, base + 1, base + 4, base + 5], [1, 1, 1, 1])


def workload(order, rows=SCREEN_HEIGHT):
    number = 0
    for py in range(rows):
        for group in range(SCREEN_WIDTH // 16):
            for j in range(4):
                if order == "tile":
                    pixels = [16 * group + 4 * j + r for r in range(4)]
                else:
                    pixels = [16 * group + 4 * r + j for r in range(4)]
                requests = [footprint(number, r, px, py) for r, px in enumerate(pixels)]
                yield Quad(number, requests)
                number += 1


def run_workload(order, fill_depth, l2_latency, gather_depth, spend_pulse, first_beat, rows):
    cache = Cache(fill_depth, l2_latency, gather_depth, spend_pulse, first_beat)
    for quad in workload(order, rows):
        cache.offer(quad, 0)
    cache.run()
    cycles = cache.last_tex_edge - cache.first_accept_edge
    reads = sum(slice_unit.reads for slice_unit in cache.slices)
    writes = sum(slice_unit.writes for slice_unit in cache.slices)
    waits = collections.Counter()
    for slice_unit in cache.slices:
        waits.update(slice_unit.head_waits)
    busiest = max(slice_unit.reads + slice_unit.writes for slice_unit in cache.slices)
    return {
        "port_ceiling": cache.texels / cache.accepted,
        "bank_ceiling": cache.texels / busiest,
        "bus_ceiling": cache.texels / cache.bus_beats,
        "order": order,
        "fill_depth": fill_depth,
        "quads": cache.tex_transfers,
        "cycles": cycles,
        "texels_per_cycle": cache.texels / cycles,
        "port": cache.accepted / cycles,
        "banks": (reads + writes) / (SLICES * cycles),
        "bank_reads": reads / (SLICES * cycles),
        "bank_writes": writes / (SLICES * cycles),
        "fill_bus": cache.bus_beats / cycles,
        "misses": sum(slice_unit.misses for slice_unit in cache.slices),
        "conflicts": sum(slice_unit.conflicts for slice_unit in cache.slices),
        "tag_stalls": sum(slice_unit.tag_stalls for slice_unit in cache.slices),
        "ready_low": cache.ready_low,
        "router_stalls": cache.router_stalls,
        "waits": waits,
        "max_queue": cache.max_queue,
        "max_buffer": max(slice_unit.max_buffer for slice_unit in cache.slices),
        "max_defer": max(slice_unit.max_defer for slice_unit in cache.slices),
        "max_staging": max(slice_unit.max_staging for slice_unit in cache.slices),
        "max_gather": cache.max_gather,
        "max_quad_order": cache.max_quad_order,
        "max_outstanding": cache.max_outstanding,
        "miss_peak": cache.miss_peak,
    }


# HIT LATENCY
def latency_runs(l2_latency, spend_pulse):
    cache = Cache(4, l2_latency, GATHER_DEPTH, spend_pulse)

    def tile_quad(number, count):
        requests = []
        for index in range(4):
            if index < count:
                px = (index % 2) * 2
                py = (index // 2) * 2
                requests.append(footprint(number, index, px, py))
            else:
                requests.append(None)
        return Quad(number, requests)

    # Four footprints of line 0, so the later quads hit in an idle pipeline
    warm = tile_quad(0, 4)
    lone = tile_quad(1, 1)
    burst = tile_quad(2, 4)
    cache.offer(warm, 0)
    cache.offer(lone, 400)
    cache.offer(burst, 800)
    cache.run()
    check(lone.tex_edge - lone.accept_edge == 9 and burst.tex_edge - burst.accept_edge == 12,
          "hit latency differs from the hit path's 9 and 12 cycles")
    return {
        "line_miss": warm.tex_edge - warm.accept_edge,
        "lone_hit": lone.tex_edge - lone.accept_edge,
        "slice_quad_hit": burst.tex_edge - burst.accept_edge,
    }


def main():
    parser = argparse.ArgumentParser(description="Copal-TXC cycle-level throughput model")
    parser.add_argument("--fill-depth", type=int, nargs="+", default=[2, 4, 8])
    parser.add_argument("--order", nargs="+", choices=["spread", "tile"], default=["spread", "tile"])
    parser.add_argument("--l2-latency", type=int, default=L2_LATENCY)
    parser.add_argument("--gather-depth", type=int, default=GATHER_DEPTH)
    parser.add_argument("--first-beat", type=int, choices=[0, 1], default=0, help="beat the L2 sends first")
    parser.add_argument("--credit-timing", choices=["pulse", "counter"], default="pulse",
                        help="spend a credit with its pulse, or a cycle later from the counter")
    parser.add_argument("--rows", type=int, default=SCREEN_HEIGHT, help="screen rows to sample")
    arguments = parser.parse_args()

    for depth in arguments.fill_depth:
        check(2 <= depth <= 8, "FILL_DEPTH must be 2 to 8")

    spend_pulse = arguments.credit_timing == "pulse"
    latency = latency_runs(arguments.l2_latency, spend_pulse)
    print("hit latency, lone request: %d cycles" % latency["lone_hit"])
    print("hit latency, quad of four requests to one slice: %d cycles" % latency["slice_quad_hit"])
    print("miss latency, quad of four requests to one line, L2 latency %d: %d cycles"
          % (arguments.l2_latency, latency["line_miss"]))
    print()
    print("workload: %d x %d screen, %d quads, L2 latency %d, GATHER_DEPTH %d, %s credit timing"
          % (SCREEN_WIDTH, arguments.rows, SCREEN_WIDTH // 4 * arguments.rows, arguments.l2_latency,
             arguments.gather_depth, arguments.credit_timing))
    print("%-7s %5s %7s %13s %6s %6s %6s %6s %9s" % (
        "order", "fill", "cycles", "texels/cycle", "port", "banks", "reads", "writes", "fill bus"))
    results = []
    for order in arguments.order:
        for depth in arguments.fill_depth:
            result = run_workload(order, depth, arguments.l2_latency, arguments.gather_depth, spend_pulse,
                                  arguments.first_beat, arguments.rows)
            results.append(result)
            print("%-7s %5d %7d %13.2f %6.3f %6.3f %6.3f %6.3f %9.3f" % (
                order, depth, result["cycles"], result["texels_per_cycle"], result["port"],
                result["banks"], result["bank_reads"], result["bank_writes"], result["fill_bus"]))
    print()
    for result in results:
        waits = ", ".join("%s %d" % item for item in sorted(result["waits"].items()))
        print("%s FILL_DEPTH %d: misses %d, conflicts %d, tag stalls %d, req_ready low %d, "
              "router stalls %d, head waits (%s)" % (
                  result["order"], result["fill_depth"], result["misses"], result["conflicts"],
                  result["tag_stalls"], result["ready_low"], result["router_stalls"], waits))
        print("  ceilings from the stream: port %.2f, banks %.2f, fill bus %.2f texels/cycle" % (
            result["port_ceiling"], result["bank_ceiling"], result["bus_ceiling"]))
        print("  peak occupancy: queue %d, request buffer %d, deferred FIFO %d, staging %d, gather %d, "
              "quad order %d, misses %d" % (
                  result["max_queue"], result["max_buffer"], result["max_defer"], result["max_staging"],
                  result["max_gather"], result["max_quad_order"], result["max_outstanding"]))
        print("  MISS_PEAK after the run: %d" % result["miss_peak"])


if __name__ == "__main__":
    try:
        main()
    except ModelError as error:
        print("model error: %s" % error, file=sys.stderr)
        sys.exit(1)
