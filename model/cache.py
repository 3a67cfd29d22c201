"""SPI hashes, the two-bank key cache and the miss tracker of a slice."""

from dataclasses import dataclass, field

ENTRIES = 256
H0_POLYNOMIAL = 0x07
H1_POLYNOMIAL = 0x2F


def crc8(data, polynomial, initial=0, final_xor=0):
    register = initial
    for byte in data:
        register ^= byte
        for _ in range(8):
            if register & 0x80:
                register = ((register << 1) ^ polynomial) & 0xFF
            else:
                register = (register << 1) & 0xFF
    return register ^ final_xor


def hash0(spi):
    return crc8(spi.to_bytes(4, "big"), H0_POLYNOMIAL)


def hash1(spi):
    return crc8(spi.to_bytes(4, "big"), H1_POLYNOMIAL)


def hash_matrix(polynomial):
    """The CRC as 8 columns of 32-bit masks: bit j of the hash is the parity of SPI and column j."""
    columns = [0] * 8
    for bit in range(32):
        value = crc8((1 << bit).to_bytes(4, "big"), polynomial)
        for j in range(8):
            if (value >> j) & 1:
                columns[j] |= 1 << bit
    return columns


@dataclass
class Entry:
    valid: bool = False
    spi: int = 0
    generation: int = 0
    key: bytes = bytes(32)


class KeyCache:
    """Tag and key state of both banks. Pinning is supplied by the caller, because it depends on timing."""

    def __init__(self, replacement=0):
        self.banks = [[Entry() for _ in range(ENTRIES)] for _ in range(2)]
        self.replacement = replacement

    def places(self, spi):
        return [(0, hash0(spi)), (1, hash1(spi))]

    def lookup(self, spi, generation, slot_valid):
        """Return the bank that hits (bank 0 when both do), or None on a miss."""
        if not slot_valid:
            return None
        for bank, index in self.places(spi):
            entry = self.banks[bank][index]
            if entry.valid and entry.spi == spi and entry.generation == generation:
                return bank
        return None

    def entry(self, bank, spi):
        return self.banks[bank][self.places(spi)[bank][1]]

    def _stale(self, entry, slot_generation):
        return not entry.valid or entry.generation != slot_generation[entry.spi >> 31]

    def choose_place(self, spi, generation, slot_generation, pinned=()):
        """Bank that a fill is written to, or None when it is skipped.

        pinned holds (bank, index) places. slot_generation is the current generation of slots 0 and 1.
        """
        if generation != slot_generation[spi >> 31]:
            return None
        free = [(bank, index) for bank, index in self.places(spi) if (bank, index) not in pinned]
        if not free:
            return None
        for bank, index in free:
            entry = self.banks[bank][index]
            if entry.valid and entry.spi == spi and entry.generation == generation:
                return bank
        for bank, index in free:
            if self._stale(self.banks[bank][index], slot_generation):
                return bank
        free_banks = [bank for bank, _ in free]
        if self.replacement in free_banks:
            return self.replacement
        return free_banks[0]

    def fill(self, spi, generation, error, key, slot_generation, pinned=()):
        """Apply a broadcast to the cache and return the bank written, or None."""
        if error:
            return None
        bank = self.choose_place(spi, generation, slot_generation, pinned)
        if bank is None:
            return None
        index = self.places(spi)[bank][1]
        self.banks[bank][index] = Entry(valid=True, spi=spi, generation=generation, key=bytes(key))
        self.replacement ^= 1
        return bank

    def clear_generation(self, slot, generation):
        for bank in self.banks:
            for entry in bank:
                if entry.valid and entry.spi >> 31 == slot and entry.generation == generation:
                    entry.valid = False


@dataclass
class TrackerEntry:
    spi: int
    generation: int
    waiting: int = 0
    filled: bool = False
    error: bool = False
    key: bytes = bytes(32)


@dataclass
class MissTracker:
    depth: int = 8
    entries: list = field(default_factory=list)
    requests: list = field(default_factory=list)

    def miss(self, spi, generation):
        """Record a miss. Return the entry, or None when every entry is held (the lookup stalls)."""
        for entry in self.entries:
            if entry.spi == spi and entry.generation == generation:
                entry.waiting += 1
                return entry
        if len(self.entries) == self.depth:
            return None
        entry = TrackerEntry(spi=spi, generation=generation, waiting=1)
        self.entries.append(entry)
        self.requests.append((spi, generation))
        return entry

    def fill(self, spi, generation, error, key):
        for entry in self.entries:
            if entry.spi == spi and entry.generation == generation:
                entry.filled = True
                entry.error = bool(error)
                entry.key = bytes(key)

    def leave(self, entry):
        """A waiting packet has left. The entry is freed once filled and no packet waits."""
        entry.waiting -= 1
        self.release()

    def release(self):
        self.entries = [entry for entry in self.entries if not (entry.filled and entry.waiting == 0)]
