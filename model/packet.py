"""PSP header checks, realignment and the crypto descriptor of one packet."""

from dataclasses import dataclass

BEAT_BYTES = 64
MAX_PACKET_BYTES = 9728
HEADER_BYTES = 16
COOKIE_BYTES = 8
ICV_BYTES = 16

OK = 0
WINDOW = 1
SHORT = 2
VERSION = 3
FIXED = 4
EXT_LEN = 5
COOKIE = 6
CRYPT_OFFSET = 7
LENGTH = 8
KEY = 9

ERROR_NAMES = ["OK", "WINDOW", "SHORT", "VERSION", "FIXED", "EXT_LEN", "COOKIE",
               "CRYPT_OFFSET", "LENGTH", "KEY"]

# Descriptor fields (low bit, width)
DESCRIPTOR_FIELDS = {
    "KEY": (0, 256),
    "IV": (256, 64),
    "SPI": (320, 32),
    "COOKIE": (352, 64),
    "NEXT_HEADER": (416, 8),
    "VERSION": (424, 4),
    "COOKIE_PRESENT": (428, 1),
    "S": (429, 1),
    "D": (430, 1),
    "SHIFT": (432, 4),
    "PSP_OFFSET": (440, 8),
    "ENC_OFFSET": (448, 9),
    "ERROR": (480, 4),
    "KEY_GEN": (484, 1),
    "SLOT": (485, 1),
    "HIT": (486, 1),
}


@dataclass
class Config:
    version_mask: int = 0x000A
    cookie_allowed: int = 1
    cookie_required: int = 0


@dataclass
class Header:
    offset: int
    next_header: int
    ext_len: int
    crypt_offset: int
    s: int
    d: int
    version: int
    v: int
    fixed: int
    spi: int
    iv: int
    cookie: int

    @property
    def header_end(self):
        return self.offset + HEADER_BYTES + COOKIE_BYTES * self.v

    @property
    def encrypted_start(self):
        return self.offset + HEADER_BYTES + 4 * self.crypt_offset


@dataclass
class CheckResult:
    error: int
    header: Header
    lookup: bool
    undefined: bool


def _byte(data, index):
    # Bytes past the end of the packet read as zero
    return data[index] if index < len(data) else 0


def _field(data, start, count):
    return int.from_bytes(bytes(_byte(data, start + i) for i in range(count)), "big")


def parse_header(data, offset):
    flags = _byte(data, offset + 3)
    v = (flags >> 1) & 1
    return Header(
        offset=offset,
        next_header=_byte(data, offset),
        ext_len=_byte(data, offset + 1),
        crypt_offset=_byte(data, offset + 2) & 0x3F,
        s=(flags >> 7) & 1,
        d=(flags >> 6) & 1,
        version=(flags >> 2) & 0xF,
        v=v,
        fixed=flags & 1,
        spi=_field(data, offset + 4, 4),
        iv=_field(data, offset + 8, 8),
        cookie=_field(data, offset + 16, 8) if v else 0,
    )


def check_header(data, offset, config):
    """Return the error code of the header checks, before any key error."""
    length = len(data)
    header = parse_header(data, offset)

    # The window check reads V, which lies past the end of a packet shorter than p + 4
    undefined = 104 < offset <= 112 and length <= offset + 3

    if offset > 112 or (header.v and offset > 104):
        error = WINDOW
    elif length < header.header_end:
        error = SHORT
    elif not (config.version_mask >> header.version) & 1:
        error = VERSION
    elif not header.fixed:
        error = FIXED
    elif header.ext_len != 1 + header.v:
        error = EXT_LEN
    elif (header.v and not config.cookie_allowed) or (not header.v and config.cookie_required):
        error = COOKIE
    elif 4 * header.crypt_offset < COOKIE_BYTES * header.v:
        error = CRYPT_OFFSET
    elif length < header.encrypted_start + ICV_BYTES:
        error = LENGTH
    else:
        error = OK
    return CheckResult(error=error, header=header, lookup=error in (OK, LENGTH), undefined=undefined)


def shift_of(header):
    return (-header.encrypted_start) % 16


def pack_descriptor(fields):
    value = 0
    for name, field_value in fields.items():
        low, width = DESCRIPTOR_FIELDS[name]
        if field_value >> width:
            raise ValueError("descriptor field %s does not fit" % name)
        value |= field_value << low
    return value


def unpack_descriptor(value):
    return {name: (value >> low) & ((1 << width) - 1)
            for name, (low, width) in DESCRIPTOR_FIELDS.items()}


def beats_of(length):
    return max(1, (length + BEAT_BYTES - 1) // BEAT_BYTES)


def empty_of(length):
    return (-length) % BEAT_BYTES


@dataclass
class Output:
    data: bytes
    empty: int
    beats: int
    descriptor: int
    error: int
    shift: int
    lookup: bool
    undefined: bool


def process(data, offset, config, key=None, key_error=False, generation=0, hit=False):
    """Output packet and descriptor of one packet.

    key is the derived key that the packet's lookup delivers, key_error is set when the top answered
    its request with key_fill_err, generation is the slot's generation at the lookup and hit tells
    whether the key came from the cache.
    """
    data = bytes(data)
    if not 1 <= len(data) <= MAX_PACKET_BYTES:
        raise ValueError("packet length %d out of range" % len(data))
    if not 0 <= offset <= 127:
        raise ValueError("PSP offset %d out of range" % offset)

    result = check_header(data, offset, config)
    header = result.header
    error = result.error
    if error == OK and key_error:
        error = KEY
    if error == OK and key is None:
        raise ValueError("a packet without header error needs its key")

    if error == OK:
        shift = shift_of(header)
        descriptor = pack_descriptor({
            "KEY": int.from_bytes(key, "big"),
            "IV": header.iv,
            "SPI": header.spi,
            "COOKIE": header.cookie,
            "NEXT_HEADER": header.next_header,
            "VERSION": header.version,
            "COOKIE_PRESENT": header.v,
            "S": header.s,
            "D": header.d,
            "SHIFT": shift,
            "PSP_OFFSET": offset + shift,
            "ENC_OFFSET": header.encrypted_start + shift,
            "ERROR": OK,
            "KEY_GEN": generation,
            "SLOT": header.spi >> 31,
            "HIT": int(bool(hit)),
        })
    else:
        shift = 0
        descriptor = pack_descriptor({"ERROR": error})

    output = bytes(shift) + data
    return Output(data=output, empty=empty_of(len(output)), beats=beats_of(len(output)),
                  descriptor=descriptor, error=error, shift=shift, lookup=result.lookup,
                  undefined=result.undefined)


def to_beats(data):
    """Split packet bytes into 512-bit beat values, byte 64*k + i on bits 8*i+7:8*i of beat k."""
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        beats.append(int.from_bytes(chunk, "little"))
    return beats


def build_header(spi, iv, next_header=17, crypt_offset=0, version=1, v=0, s=0, d=0,
                 ext_len=None, fixed=1, cookie=0, reserved=0):
    """Header bytes (and cookie when v is 1) for tests and vectors."""
    if ext_len is None:
        ext_len = 1 + v
    flags = (s << 7) | (d << 6) | (version << 2) | (v << 1) | fixed
    header = bytes([next_header, ext_len, (reserved << 6) | crypt_offset, flags])
    header += spi.to_bytes(4, "big") + iv.to_bytes(8, "big")
    if v:
        header += cookie.to_bytes(8, "big")
    return header
