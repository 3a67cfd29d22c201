"""Throughput and latency figures that the specification states, and the arithmetic behind them."""

from model import packet

PERIOD_NS = 0.943
LINE_GBPS = 400.0
WIRE_OVERHEAD_BYTES = 20
FCS_BYTES = 4

AES_ROUNDS = 14
CYCLES_PER_ROUND = 2
BLOCK_CYCLES = AES_ROUNDS * CYCLES_PER_ROUND
KEY_CYCLES = 2 * BLOCK_CYCLES
ROTATION_COST_CYCLES = BLOCK_CYCLES

HIT_LATENCY_MAX_CYCLES = 13
HIT_LATENCY_PLANNED_CYCLES = 12
PACKET_INTERVAL_CYCLES = 2
RESET_CLEAR_MAX_CYCLES = 300
RESET_REACH_MAX_CYCLES = 4
RESET_MIN_CORE_CYCLES = 16
RESET_MIN_APB_CYCLES = 4
FILL_VISIBLE_CYCLES = 16
CONFIG_APPLY_CYCLES = 16
GEN_BUSY_RISE_CYCLES = 4

MIN_PSP_PACKET_BYTES = 74


def wire_bits(length):
    return 8 * (length + FCS_BYTES + WIRE_OVERHEAD_BYTES)


def arrival_cycles(length, gbps=LINE_GBPS):
    """Cycles between packets of one length arriving back to back at a line rate."""
    return wire_bits(length) / gbps / PERIOD_NS


def slice_cycles(length, shift=0):
    """Cycles per packet that a slice sustains: one packet per two cycles, one beat per cycle each way."""
    return max(PACKET_INTERVAL_CYCLES, packet.beats_of(length), packet.beats_of(length + shift))


def slice_gbps(length, shift=0):
    return wire_bits(length) / (slice_cycles(length, shift) * PERIOD_NS)


def line_rate_gbps(length, shift=0):
    """Wire rate that a stream of one packet length reaches, limited by the line or the slice."""
    return min(LINE_GBPS, slice_gbps(length, shift))


def report():
    lines = [
        ("AES-256 block in the round unit, cycles", BLOCK_CYCLES),
        ("key (two CMAC blocks), cycles", KEY_CYCLES),
        ("rotation cost to the key stream, cycles", ROTATION_COST_CYCLES),
        ("hit latency, first beat in to first beat out, at most", HIT_LATENCY_MAX_CYCLES),
        ("hit latency by handshake in the pipeline plan", HIT_LATENCY_PLANNED_CYCLES),
        ("minimum PSP packet, bytes", MIN_PSP_PACKET_BYTES),
        ("minimum packet arrival at 400 Gb/s, cycles", round(arrival_cycles(MIN_PSP_PACKET_BYTES), 2)),
        ("minimum packet slice rate, Gb/s", round(slice_gbps(MIN_PSP_PACKET_BYTES, 6), 1)),
        ("115-byte packet with shift 14, Gb/s", round(slice_gbps(115, 14), 1)),
        ("117-byte packet with shift 14, Gb/s", round(slice_gbps(117, 14), 1)),
        ("cache clear after reset, cycles at most", RESET_CLEAR_MAX_CYCLES),
    ]
    return "\n".join("%-56s %s" % line for line in lines)
