"""Top-level behaviour of Nairn-LCE: steering, completion and read-merge order,
and a cycle model of the host write path.

The queue takes the line in the input register only when it has a free entry
at the start of the cycle, so an entry freed by the lane's second beat is
reused one cycle later. With that queue WQ_LINES = 3 is the smallest depth
that meets the three rates. Figures from depth_table(), 200,000 lines a
pattern, worst of seeds 1 to 4, in lines a cycle with every memory controller
ready:

    depth   interleaved   uniform random   one channel
    1       1.000         0.606            0.333
    2       1.000         0.928            0.500
    3       1.000         0.992            0.500
    4       1.000         0.999            0.500

A queue that also takes the line into an entry freed at the same edge
(reuse_freed) gives 0.800, 0.975, 0.997 and 1.000 on random channels, and
would meet the rates with two lines.
"""

import random
from collections import deque

LANES = 4
ADDR_BITS = 40
WQ_LINES = 3
MERGE_LINES = 128
CHAN_SEL_RESET = 0
LANE_EN_RESET = 0xF


# STEERING

def channel(addr, chan_sel=CHAN_SEL_RESET):
    addr &= (1 << ADDR_BITS) - 1
    return (addr >> chan_sel) % LANES


def steer(addrs, chan_sel=CHAN_SEL_RESET):
    """Split line addresses by channel, keeping the order of arrival."""
    lanes = [[] for _ in range(LANES)]
    for addr in addrs:
        lanes[channel(addr, chan_sel)].append(addr)
    return lanes


# ORDER RULES

def split_by_channel(items, key):
    lanes = [[] for _ in range(LANES)]
    for item in items:
        lanes[key(item)].append(item)
    return lanes


def order_kept(sent, seen, key):
    """True when seen holds the items of sent, each channel in its own order.

    Completions and read returns of different channels may interleave freely,
    so only the per-channel sequences are compared.
    """
    return split_by_channel(sent, key) == split_by_channel(seen, key)


def merge_round_robin(streams):
    """One legal merge of per-channel streams: round-robin, one item a turn."""
    queues = [deque(stream) for stream in streams]
    merged = []
    last = LANES - 1
    while any(queues):
        for step in range(1, LANES + 1):
            lane = (last + step) % LANES
            if queues[lane]:
                merged.append(queues[lane].popleft())
                last = lane
                break
    return merged


# WRITE PATH CYCLE MODEL

class WritePath:
    """Input register with registered ready, a queue of `depth` lines a lane,
    and a lane that takes the head of its queue as two beats in two cycles.

    The head leaves its queue at the edge that ends its second beat. With
    reuse_freed the input register may move into that entry at the same edge.
    Either way the move is known one edge ahead, so host_wr_ready can be a
    register.
    """

    def __init__(self, depth=WQ_LINES, lane_enable=LANE_EN_RESET, reuse_freed=False):
        self.depth = depth
        self.reuse_freed = reuse_freed
        self.lane_enable = lane_enable
        self.input_line = None           # channel of the line held, or None
        self.queues = [deque() for _ in range(LANES)]
        self.beat = [0] * LANES          # beat of the head being sent
        self.accepted = 0
        self.sent = 0

    def ready(self):
        if self.input_line is None:
            return True
        return self.can_move()

    def can_move(self):
        lane = self.input_line
        freeing = self.beat[lane] == 1
        if not self.reuse_freed:
            freeing = False
        return len(self.queues[lane]) - freeing < self.depth

    def step(self, offered):
        """Run one cycle. offered is the channel on host_wr_ or None.
        Returns True when the host line was accepted."""
        ready = self.ready()
        move = self.input_line is not None and self.can_move()

        # lanes send beats
        for lane in range(LANES):
            queue = self.queues[lane]
            if not queue:
                continue
            if self.beat[lane] == 0:
                if not (self.lane_enable >> lane) & 1:
                    continue
                self.beat[lane] = 1
            else:
                queue.popleft()
                self.beat[lane] = 0
                self.sent += 1

        # input register into its queue
        if move:
            self.queues[self.input_line].append(self.input_line)
            self.input_line = None

        # host line into input register
        taken = ready and offered is not None
        if taken:
            self.input_line = offered
            self.accepted += 1
        return taken


def stream(pattern, lines, seed):
    rng = random.Random(seed)
    if pattern == "interleaved":
        return [index % LANES for index in range(lines)]
    if pattern == "random":
        return [rng.randrange(LANES) for _ in range(lines)]
    if pattern == "single":
        return [0] * lines
    raise ValueError(pattern)


def write_path_rate(depth, pattern, lines=200000, seed=1, reuse_freed=False):
    """Lines accepted a cycle with the host offering a line every cycle."""
    path = WritePath(depth, reuse_freed=reuse_freed)
    channels = stream(pattern, lines, seed)
    cycles = 0
    index = 0
    while index < len(channels):
        if path.step(channels[index]):
            index += 1
        cycles += 1
    return lines / cycles


def depth_table(depths=(1, 2, 3, 4), lines=200000, seeds=(1, 2, 3, 4), reuse_freed=False):
    table = {}
    for depth in depths:
        row = {}
        for pattern in ("interleaved", "random", "single"):
            rates = [write_path_rate(depth, pattern, lines, seed, reuse_freed) for seed in seeds]
            row[pattern] = min(rates)
        table[depth] = row
    return table


def choose_depth(table):
    for depth in sorted(table):
        row = table[depth]
        if row["interleaved"] >= 1.0 and row["random"] >= 0.97 and row["single"] >= 0.5 - 1e-9:
            return depth
    return None


if __name__ == "__main__":
    import sys
    table = depth_table(reuse_freed="--reuse" in sys.argv)
    print("depth  interleaved  random  single")
    for depth, row in table.items():
        print(f"{depth:5d}  {row['interleaved']:11.3f}  {row['random']:6.3f}  {row['single']:6.3f}")
    print("chosen", choose_depth(table))
