"""A slice at transaction level: lookups, fills, the tracker and packets leaving in order."""

from dataclasses import dataclass

from model import cache, packet


@dataclass
class InFlight:
    data: bytes
    offset: int
    check: packet.CheckResult
    generation: int = 0
    hit_bank: object = None
    tracker_entry: object = None
    pinned: tuple = ()


class Slice:
    """Events are applied in the order given, so a fill is seen by every later lookup."""

    def __init__(self, top, depth=8, replacement=0):
        self.top = top
        self.cache = cache.KeyCache(replacement)
        self.tracker = cache.MissTracker(depth)
        self.queue = []
        self.hits = 0
        self.misses = 0

    def config(self):
        return packet.Config(self.top.version_mask, self.top.cookie_allowed, self.top.cookie_required)

    def pinned(self):
        places = set()
        for record in self.queue:
            places.update(record.pinned)
        return places

    def arrive(self, data, offset):
        """Header check and lookup of one packet. Return False when the tracker is full (a stall)."""
        check = packet.check_header(bytes(data), offset, self.config())
        record = InFlight(bytes(data), offset, check)
        if check.lookup:
            spi = check.header.spi
            slot = spi >> 31
            record.generation = self.top.slot_generation()[slot]
            bank = self.cache.lookup(spi, record.generation, self.top.slot_valid()[slot])
            if bank is None:
                entry = self.tracker.miss(spi, record.generation)
                if entry is None:
                    return False
                record.tracker_entry = entry
                self.misses += 1
                if self.tracker.requests:
                    self.top.request(*self.tracker.requests.pop(0))
            else:
                record.hit_bank = bank
                record.pinned = ((bank, self.cache.places(spi)[bank][1]),)
                self.hits += 1
        self.queue.append(record)
        return True

    def fill(self, broadcast):
        spi, generation, error, key = broadcast
        self.tracker.fill(spi, generation, error, key)
        return self.cache.fill(spi, generation, error, key, self.top.slot_generation(), self.pinned())

    def depart(self):
        """The head packet's output, or None while it waits for its key."""
        if not self.queue:
            return None
        record = self.queue[0]
        key = None
        key_error = False
        if record.hit_bank is not None:
            key = self.cache.entry(record.hit_bank, record.check.header.spi).key
        elif record.tracker_entry is not None:
            if not record.tracker_entry.filled:
                return None
            key = record.tracker_entry.key
            key_error = record.tracker_entry.error
        self.queue.pop(0)
        if record.tracker_entry is not None:
            self.tracker.leave(record.tracker_entry)
        return packet.process(record.data, record.offset, self.config(), key=key, key_error=key_error,
                              generation=record.generation, hit=record.hit_bank is not None)

    def gen_busy(self):
        """sts_gen_busy: bit k while anything of slot k at its non-current generation is held."""
        current = self.top.slot_generation()
        busy = 0
        held = [(record.check.header.spi, record.generation) for record in self.queue if record.check.lookup]
        held += [(entry.spi, entry.generation) for entry in self.tracker.entries]
        held += [(entry.spi, entry.generation) for bank in self.cache.banks for entry in bank if entry.valid]
        for spi, generation in held:
            if generation != current[spi >> 31]:
                busy |= 1 << (spi >> 31)
        return busy

    def scrub(self):
        """Clear every cache entry of a non-current generation."""
        for slot, generation in enumerate(self.top.slot_generation()):
            self.cache.clear_generation(slot, 1 - generation)

    def run_serial(self, data, offset):
        """One packet through an otherwise idle slice and top."""
        if not self.arrive(data, offset):
            raise RuntimeError("tracker full in a serial run")
        while True:
            output = self.depart()
            if output is not None:
                return output
            broadcast = self.top.broadcast()
            if broadcast is None:
                raise RuntimeError("head packet waits for a key that nobody derives")
            self.fill(broadcast)
