# Frame aligner model

from collections import deque
from dataclasses import dataclass

CARRIERS = 4
INDEX_BITS = 11
INDEX_MASK = (1 << INDEX_BITS) - 1
WRITE_SLOTS = (1, 5)
READ_SLOTS = (3, 7)
READ_PIPELINE = 2
PLACES = 2

DROPPED, PENDING, LIVE = "dropped", "pending", "live"


@dataclass
class Set:
    cycle: int
    index: int
    timestamp: int
    frame: bool
    lanes: list
    taken: int = -1


@dataclass
class AlignerConfig:
    read_delay: int = 64
    offsets: tuple = (0, 0, 0, 0)
    carrier_enable: int = 0xF
    enable_time: int = 0
    reader_rule: str = "lane"
    take_frees_place: bool = True


class Aligner:
    """Bank writers, banks, reader, admission and output stage, stepped on clk_ref."""

    def __init__(self, config, streams, frame_syncs=(), out_ready=None, accept_phase=2):
        self.config = config
        self.streams = streams
        self.frame_syncs = sorted(frame_syncs)
        self.out_ready = out_ready or (lambda cycle: True)
        self.accept_phase = accept_phase
        self.banks = [dict() for _ in range(CARRIERS)]
        self.write_cycle = [dict() for _ in range(CARRIERS)]
        self.state = [DROPPED] * CARRIERS
        self.first_index = [None] * CARRIERS
        self.word = [[0, 0] for _ in range(CARRIERS)]
        self.pending_write = [None] * CARRIERS
        self.read_register = [(0, (0, 0), (0, 0))] * CARRIERS
        self.places = deque()
        self.accepted = []
        self.arrived = 0
        self.drops = 0
        self.bank_conflicts = 0
        self.same_schedule = 0
        self.frame_index = None
        self.valid_last_slot = 0
        self.lane_errors = []

    def status(self):
        live = sum(1 << c for c in range(CARRIERS) if self.state[c] == LIVE)
        pending = sum(1 << c for c in range(CARRIERS) if self.state[c] == PENDING)
        return live, pending

    def set_index(self, cycle):
        return (cycle >> 2) - self.config.read_delay - READ_PIPELINE

    def run(self, cycles):
        config = self.config
        frame_syncs = deque(self.frame_syncs)
        run_start = config.enable_time + 4 * config.read_delay
        for t in range(cycles):
            slot = t % 8
            requests = [0] * CARRIERS

            # capture frame_sync
            while frame_syncs and frame_syncs[0] <= t:
                self.frame_index = frame_syncs.popleft() >> 2

            # bank writers
            for c in range(CARRIERS):
                if t % 4 != self.accept_phase:
                    continue
                sample = self.streams[c].get(t, (False, False, 0, 0))
                valid, frame, i_value, q_value = sample
                index = t >> 2
                enabled = (config.carrier_enable >> c) & 1
                self.valid_last_slot = (self.valid_last_slot & ~(1 << c)) | ((1 << c) if valid else 0)
                if not valid or not enabled:
                    self.state[c] = DROPPED
                    continue
                if self.state[c] == DROPPED and frame:
                    self.state[c] = PENDING
                    self.first_index[c] = index
                if self.state[c] == DROPPED:
                    continue
                half = index & 1
                self.word[c][half] = lane_word(i_value, q_value)
                if half == 1:
                    self.pending_write[c] = ((index >> 1) & (INDEX_MASK >> 1), tuple(self.word[c]), t)
                    self.word[c] = [0, 0]

            # bank writes in slot 1 or 5 after the word completes
            if slot in WRITE_SLOTS:
                for c in range(CARRIERS):
                    if self.pending_write[c] is not None and self.pending_write[c][2] < t:
                        address, data, _ = self.pending_write[c]
                        self.banks[c][address] = data
                        self.write_cycle[c][address] = t
                        self.pending_write[c] = None
                        requests[c] += 1

            # reads in slot 3 or 7 for the two sets that follow
            if slot in READ_SLOTS and t + 5 >= run_start:
                first_set = self.set_index(t + 5)
                for c in range(CARRIERS):
                    parity_source = first_set if config.reader_rule == "common" else first_set - config.offsets[c]
                    if parity_source & 1:
                        continue
                    lane_index = first_set - config.offsets[c]
                    address = (lane_index >> 1) & (INDEX_MASK >> 1)
                    written = self.write_cycle[c].get(address)
                    if written is not None and written // 8 == t // 8:
                        self.same_schedule += 1
                    previous = self.read_register[c][1]
                    self.read_register[c] = (t + 1, self.banks[c].get(address, (0, 0)), previous)
                    requests[c] += 1
            if any(count > 1 for count in requests):
                self.bank_conflicts += 1

            # output stage on clk_div4
            if t % 4 == 0:
                self._output_edge(t, run_start)
        return self.accepted

    def _output_edge(self, t, run_start):
        config = self.config
        cycle = t >> 2
        full_before = len(self.places) >= PLACES
        if self.places and self.out_ready(cycle):
            accepted = self.places.popleft()
            accepted.taken = cycle
            self.accepted.append(accepted)
        if t < run_start:
            return
        index = self.set_index(t)
        lanes = []
        for c in range(CARRIERS):
            lane_index = index - config.offsets[c]
            if self.state[c] == PENDING and lane_index == self.first_index[c]:
                self.state[c] = LIVE
            if self.state[c] != LIVE:
                lanes.append(0)
                continue
            # take the register's value from before this edge
            loaded, data, previous = self.read_register[c]
            lanes.append((data if loaded < t else previous)[lane_index & 1])
        frame = self.frame_index is not None and index == self.frame_index
        self.arrived += 1
        full = full_before if not config.take_frees_place else len(self.places) >= PLACES
        if full:
            self.drops += 1
            return
        self.places.append(Set(cycle, index, 4 * index, frame, lanes))


def lane_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def synthetic_stream(carrier, start, stop, frame_period=512, frame_origin=0, valid_from=None, accept_phase=2):
    """Locked carrier stream whose I carries the sample index and Q the carrier number."""
    stream = {}
    valid_from = start if valid_from is None else valid_from
    for t in range(start - start % 4 + accept_phase, stop, 4):
        index = t >> 2
        valid = t >= valid_from
        frame = (index - frame_origin) % frame_period == 0
        stream[t] = (valid, frame and valid, index & 0x7FFF, carrier)
    return stream


def carrier_stream(outputs):
    return {o.accept_time: (o.valid, o.frame, o.i, o.q) for o in outputs}


def expected_lane(stream, index):
    """Value of a live lane for sample index: the stream's output accepted in that index's 4-cycle window."""
    for phase in range(4):
        sample = stream.get(4 * index + phase)
        if sample is not None:
            return lane_word(sample[2], sample[3])
    return None
