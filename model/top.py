"""Registers, master-key slots, rotation and key requests of the top, at transaction level."""

from model import kdf

ID_VALUE = 0x50535001
SLICES = 4

ID = 0x000
CTRL = 0x004
VERSION_MASK = 0x008
STATUS = 0x00C
ROTATE = 0x010
MKEY_BASE = 0x020
SLICE_COUNTER_BASE = 0x100
DERIVED = 0x140
ROTATIONS = 0x144
KEY_ERRORS = 0x148

COUNTER_MASK = 0xFFFFFFFF


class Slot:
    def __init__(self):
        self.generation = 0
        self.copies = [None, None]

    @property
    def valid(self):
        return self.copies[self.generation] is not None


class Top:
    def __init__(self):
        self.staged_key = [None] * 8
        self.core_reset()

    # Resets

    def core_reset(self):
        self.ctrl = 0x00000001
        self.version_mask = 0x000A
        self.slots = [Slot(), Slot()]
        self.rotation = None
        self.packets = [0] * SLICES
        self.hits = [0] * SLICES
        self.misses = [0] * SLICES
        self.errors = [0] * SLICES
        self.derived = 0
        self.rotations = 0
        self.key_errors = 0
        self.queue = []
        self.answers = []
        self.arbiter_next = 0

    def apb_reset(self):
        # The staged key is not reset and the core domain is untouched
        pass

    # Configuration seen by the slices

    @property
    def cookie_allowed(self):
        return self.ctrl & 1

    @property
    def cookie_required(self):
        return (self.ctrl >> 1) & 1

    def slot_generation(self):
        return [slot.generation for slot in self.slots]

    def slot_valid(self):
        return [int(slot.valid) for slot in self.slots]

    @property
    def rotation_busy(self):
        return self.rotation is not None

    def status(self):
        value = 0
        for k, slot in enumerate(self.slots):
            value |= int(slot.valid) << (2 * k)
            value |= slot.generation << (2 * k + 1)
        return value | (int(self.rotation_busy) << 4)

    # APB

    def access(self, address, write, data=0, core_in_reset=False):
        """One APB transfer. Return (read data, PSLVERR)."""
        address &= 0xFFC
        if address == ID:
            return (0, True) if write else (ID_VALUE, False)
        if MKEY_BASE <= address < MKEY_BASE + 32:
            if not write:
                return 0, True
            self.staged_key[(address - MKEY_BASE) // 4] = data & 0xFFFFFFFF
            return 0, False
        if not self._core_register(address):
            return 0, True
        if core_in_reset:
            return 0, True
        if address == CTRL:
            if write:
                self.ctrl = data & 0x3
                return 0, False
            return self.ctrl, False
        if address == VERSION_MASK:
            if write:
                self.version_mask = data & 0xFFFF
                return 0, False
            return self.version_mask, False
        if address == ROTATE:
            if not write:
                return 0, True
            return 0, not self.rotate(data & 1)
        if write:
            return 0, True
        return self.read_counter(address), False

    def _core_register(self, address):
        if address in (CTRL, VERSION_MASK, STATUS, ROTATE, DERIVED, ROTATIONS, KEY_ERRORS):
            return True
        return SLICE_COUNTER_BASE <= address < SLICE_COUNTER_BASE + 16 * SLICES

    def read_counter(self, address):
        if address == STATUS:
            return self.status()
        if address == DERIVED:
            return self.derived
        if address == ROTATIONS:
            return self.rotations
        if address == KEY_ERRORS:
            return self.key_errors
        stream, register = divmod(address - SLICE_COUNTER_BASE, 16)
        counters = [self.packets, self.hits, self.misses, self.errors][register // 4]
        return counters[stream]

    # Rotation

    def rotate(self, slot):
        """ROTATE write. Return False when refused because a rotation is busy."""
        if self.rotation_busy:
            return False
        if None in self.staged_key:
            raise ValueError("rotation of a staged key that was never written")
        key = b"".join(word.to_bytes(4, "big") for word in self.staged_key)
        self.rotation = (slot, key)
        return True

    def rotation_may_start(self, slice_gen_busy):
        """slice_gen_busy holds each slice's sts_gen_busy bits."""
        if not self.rotation_busy:
            return False
        slot, _ = self.rotation
        old = 1 - self.slots[slot].generation
        if any((busy >> slot) & 1 for busy in slice_gen_busy):
            return False
        held = self.queue + [(spi, generation) for spi, generation, _, _ in self.answers]
        return not any(spi >> 31 == slot and generation == old for spi, generation in held)

    def complete_rotation(self):
        slot_number, key = self.rotation
        slot = self.slots[slot_number]
        new = 1 - slot.generation
        slot.copies[new] = kdf.MasterKey(key)
        slot.generation = new
        self.rotation = None
        self.rotations = (self.rotations + 1) & COUNTER_MASK

    def load(self, slot, key):
        """Stage a key and rotate it in at once, for setting up a test."""
        for i in range(8):
            self.access(MKEY_BASE + 4 * i, True, int.from_bytes(key[4 * i:4 * i + 4], "big"))
        if self.access(ROTATE, True, slot)[1]:
            raise ValueError("rotation refused")
        self.complete_rotation()

    # Key requests and broadcasts

    def arbitrate(self, requests):
        """requests maps slice number to (SPI, generation). Return them in round-robin order."""
        order = []
        for i in range(SLICES):
            stream = (self.arbiter_next + i) % SLICES
            if stream in requests:
                order.append(stream)
        if order:
            self.arbiter_next = (order[0] + 1) % SLICES
        for stream in order:
            self.request(*requests[stream])
        return order

    def request(self, spi, generation):
        """Take one request. An invalid copy is answered at once, an equal pending one merges."""
        slot = self.slots[spi >> 31]
        if slot.copies[generation] is None:
            self.answers.append((spi, generation, True, bytes(32)))
            return "error"
        if (spi, generation) in self.queue:
            return "merged"
        self.queue.append((spi, generation))
        return "queued"

    def broadcast(self):
        """Next broadcast (SPI, generation, error, key), error answers first, or None."""
        if self.answers:
            answer = self.answers.pop(0)
            self.key_errors = (self.key_errors + 1) & COUNTER_MASK
            return answer
        if not self.queue:
            return None
        spi, generation = self.queue.pop(0)
        key = self.slots[spi >> 31].copies[generation].derive(spi)
        self.derived = (self.derived + 1) & COUNTER_MASK
        return spi, generation, False, key

    # Slice events

    def slice_event(self, stream, packet=False, error=False, hit=False, miss=False):
        if packet:
            self.packets[stream] = (self.packets[stream] + 1) & COUNTER_MASK
        if packet and error:
            self.errors[stream] = (self.errors[stream] + 1) & COUNTER_MASK
        if hit:
            self.hits[stream] = (self.hits[stream] + 1) & COUNTER_MASK
        if miss:
            self.misses[stream] = (self.misses[stream] + 1) & COUNTER_MASK
