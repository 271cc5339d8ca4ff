#!/usr/bin/env python3
# Bench vector generator
import os
import sys

from are_arith import E4M3, E5M2
from are_scenario import (FABRIC_FIXED, FABRIC_HOLD, FABRIC_RANDOM, MARK_START,
                          MARK_SUSTAINED_END, MARK_WORKLOAD_END, READY_HIGH, READY_LOW,
                          READY_RANDOM, READY_STALL_AT, RESET_APB_AFTER, RESET_ORPHAN_AFTER,
                          RESET_WITH_PRESETN, SWEEP_BOTH, SWEEP_PRESETN, SWEEP_RST_N, Scenario)

COMMAND = "python3 model/gen_cases.py"
FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

E4M3_MASKS = [(0xFE, 0x00), (0xBE, 0x00), (0xF6, 0x00), (0xDE, 0x00), (0x7E, 0x00)]
E5M2_MASKS = [(0xFB, 0x00), (0xBB, 0x00), (0xF3, 0x00), (0xDB, 0x00), (0x7B, 0x00)]

# March algorithms in table order
ALGORITHMS = range(8)

# The fault run's coupling fault in every macro of lane 1: a write of 1 to word 100 bit 9 sets word 37 bit 50.
# With the aggressor above the victim, only a descending element that reads 0 and then writes 1 (r0,w1)
# reaches the victim after the aggressor's write and before the victim's next write. March C- and
# March SS have such an element and fail at lane 1 macro 0 (index 8); MATS+ and March X have none and pass.
FAULT_EXPECTATIONS = [(0, None), (1, None), (2, 8), (7, 8)]


def masks_for(scenario, fmt):
    return scenario.rng.choice(E4M3_MASKS if fmt == E4M3 else E5M2_MASKS)


def scales_for(scenario, peers, low=-6, high=6):
    return [scenario.rng.randint(low, high) for _ in range(peers)]


def place(exponent, mantissa, sign=0):
    """E4M3 code and sender scale for (1 + mantissa/8) x 2^exponent."""
    code_exponent = 7
    if not -64 <= -exponent <= 63:
        code_exponent = max(1, min(15, 7 + exponent + 63))
    scale = code_exponent - 7 - exponent
    assert -64 <= scale <= 63, "exponent out of reach of the sender scale"
    return (sign << 7) | (code_exponent << 3) | mantissa, scale


def alignment_probes(small_mantissa, spares):
    """Three contributions for each beat: the probed pair, then the larger one negated.

    The negation cancels the larger operand exactly, so the sum of the pair shows in the output down to its
    last bit. Exponents differ by 0 to 30 in both orders (the stored sum or the contribution larger) and both
    signs of the smaller operand, and the spares reach differences of 31 to 128."""
    cases = [(difference, order, sign) for difference in range(31) for order in (0, 1) for sign in (0, 1)]
    probes = []
    for difference, order, sign in cases + spares:
        small_exponent = 0 if difference <= 64 else -56
        large = place(small_exponent + difference, 0)
        small = place(small_exponent, small_mantissa, sign)
        cancel = place(small_exponent + difference, 0, 1)
        probes.append([small, large, cancel] if order else [large, small, cancel])
    assert len(probes) == 128
    return probes


def settle(scenario):
    """Wait for the history clearing after reset, then check the idle state."""
    scenario.apb_read("ID")
    scenario.pause(300)
    scenario.apb_read("STATUS")


def sustained(scenario, tensors, chunks, start_mark, end_mark):
    """Chunks in order at eight peers, bursts of 16 beats, returns 800 cycles late."""
    scenario.apb_write("PEERS", 8)
    scenario.fabric(FABRIC_FIXED, 800)
    scenario.out_ready(READY_HIGH)
    scenario.tx_ready(READY_HIGH)
    for index in range(chunks):
        tensor, fmt = tensors[index % len(tensors)]
        beats = scenario.chunk(tensor, index // len(tensors), fmt, 8, "burst", 16,
                               scales_for(scenario, 8), masks_for(scenario, fmt))
        if index == start_mark:
            scenario.mark(MARK_START)
        scenario.send(beats)
    scenario.mark(end_mark)
    scenario.wait_idle()


def workload():
    scenario = Scenario("workload", 11)
    settle(scenario)
    scenario.return_shifts = [0, 0, 1, 2]
    sustained(scenario, [(5, E4M3), (17, E5M2), (200, E4M3)], 10, 2, MARK_WORKLOAD_END)
    scenario.read_counters()
    scenario.apb_read("IRQ_STATUS")
    scenario.apb_read("STATUS")
    return scenario


def conflicts():
    scenario = Scenario("conflicts", 21)
    settle(scenario)
    scenario.return_shifts = [0, 1, -1]
    scenario.fabric(FABRIC_RANDOM, 400)

    # second contribution two beats behind the first, then one behind
    scenario.apb_write("PEERS", 2)
    scenario.send(scenario.chunk(40, 0, E4M3, 2, "burst", 2, scales_for(scenario, 2), (0xFE, 0)))
    scenario.send(scenario.chunk(40, 1, E5M2, 2, "burst", 1, scales_for(scenario, 2), (0xFB, 0)))

    # random order of every contribution
    scenario.send(scenario.chunk(41, 0, E4M3, 2, "random", 0, scales_for(scenario, 2),
                                 lambda peer, beat: E4M3_MASKS[beat % 5]))
    scenario.wait_idle()

    # four contributions of one beat back to back
    scenario.apb_write("PEERS", 4)
    scenario.send(scenario.chunk(42, 0, E5M2, 4, "burst", 1, scales_for(scenario, 4),
                                 lambda peer, beat: E5M2_MASKS[(beat + peer) % 5]))
    scenario.wait_idle()

    # set-full stall: the third chunk waits for the first set to drain
    scenario.apb_write("PEERS", 1)
    scenario.fabric(FABRIC_FIXED, 600)
    for chunk, tensor, fmt in [(0, 43, E4M3), (1, 43, E4M3), (0, 44, E5M2), (2, 43, E4M3)]:
        scenario.send(scenario.chunk(tensor, chunk, fmt, 1, "burst", 16, [0],
                                     masks_for(scenario, fmt)))
    scenario.wait_idle()

    # set-full stall with the beats of the waiting chunk conflicting too
    scenario.apb_write("PEERS", 2)
    scenario.fabric(FABRIC_FIXED, 300)
    for chunk in range(3):
        scenario.send(scenario.chunk(45, chunk, E4M3, 2, "burst", 1 + chunk, scales_for(scenario, 2),
                                     masks_for(scenario, E4M3)))
    scenario.wait_idle()
    scenario.read_counters()
    scenario.apb_read("STATUS")
    return scenario


def ready():
    scenario = Scenario("ready", 23)
    settle(scenario)
    scenario.return_shifts = [0, 1]
    scenario.apb_write("PEERS", 1)
    scenario.fabric(FABRIC_RANDOM, 200)
    chunk = 0
    for out_percent, tx_percent, gaps in [(100, 100, 0), (50, 50, 0), (20, 10, 30), (100, 30, 10)]:
        if out_percent == 100:
            scenario.out_ready(READY_HIGH)
        else:
            scenario.out_ready(READY_RANDOM, out_percent)
        if tx_percent == 100:
            scenario.tx_ready(READY_HIGH)
        else:
            scenario.tx_ready(READY_RANDOM, tx_percent)
        scenario.in_gaps(gaps)
        for tensor, fmt in [(110, E4M3), (111, E5M2)]:
            scenario.send(scenario.chunk(tensor, chunk, fmt, 1, "burst", 16, [chunk % 7 - 3],
                                         masks_for(scenario, fmt)))
            chunk += 1
    scenario.in_gaps(0)
    scenario.wait_idle()

    # two completed chunks wait for the amax port, then leave back to back
    scenario.tx_ready(READY_LOW)
    for tensor, fmt in [(113, E5M2), (114, E4M3)]:
        scenario.send(scenario.chunk(tensor, 0, fmt, 1, "burst", 16, [2], masks_for(scenario, fmt)))
    scenario.pause(60)
    scenario.tx_ready(READY_HIGH)
    scenario.wait_idle()

    # two peers under random ready on every port
    scenario.apb_write("PEERS", 2)
    scenario.out_ready(READY_RANDOM, 40)
    scenario.tx_ready(READY_RANDOM, 40)
    scenario.in_gaps(20)
    for index in range(3):
        scenario.send(scenario.chunk(112, index, E4M3, 2, "burst", 8, scales_for(scenario, 2),
                                     masks_for(scenario, E4M3)))
    scenario.in_gaps(0)
    scenario.wait_idle()

    # hold the amax port while the other set drains and refills
    # The first chunk takes set 0 and leaves, the second takes set 1 and waits on the port, and the third
    # takes set 0 once it drains, so the chunk behind the stalled offer sits in set 0.
    scenario.apb_write("PEERS", 1)
    scenario.out_ready(READY_HIGH)
    scenario.tx_ready(READY_HIGH)
    scenario.fabric(FABRIC_FIXED, 40)
    scenario.send(scenario.chunk(115, 0, E4M3, 1, "burst", 16, [1], masks_for(scenario, E4M3)))
    scenario.wait_tx()
    scenario.tx_ready(READY_LOW)
    for tensor, fmt in [(116, E5M2), (117, E4M3)]:
        scenario.send(scenario.chunk(tensor, 0, fmt, 1, "burst", 16, [-2], masks_for(scenario, fmt)))
    scenario.pause(60)
    scenario.tx_ready(READY_HIGH)
    scenario.wait_idle()
    scenario.read_counters()
    return scenario


def peers():
    scenario = Scenario("peers", 31)
    settle(scenario)
    scenario.return_shifts = [0, 1, 3, -1]
    scenario.fabric(FABRIC_RANDOM, 200)
    for count in range(1, 9):
        fmt = E4M3 if count % 2 else E5M2
        scenario.apb_write("PEERS", count)
        scenario.apb_read("PEERS")
        scenario.send(scenario.chunk(50 + count, 0, fmt, count, "burst", 8,
                                     scales_for(scenario, count, -20, 20), masks_for(scenario, fmt)))
        scenario.wait_idle()
        scenario.apb_read("CNT_CHUNKS")
    scenario.read_counters()
    return scenario


def returns():
    scenario = Scenario("returns", 33)
    settle(scenario)

    # back-to-back returns for one tensor at four peers
    scenario.apb_write("PEERS", 4)
    chunk = 0
    for formats in [(E4M3, E4M3), (E4M3, E5M2)]:
        scenario.fabric(FABRIC_HOLD)
        for fmt in formats:
            scenario.send(scenario.chunk(60, chunk, fmt, 4, "burst", 16, scales_for(scenario, 4),
                                         masks_for(scenario, fmt)))
            chunk += 1
        scenario.wait_tx()
        scenario.fabric(FABRIC_FIXED, 0)
        scenario.wait_idle()
        scenario.apb_write("SCALE_INDEX", 60)
        scenario.apb_read("SCALE_VALUE")

    # mismatched tensor: the head's chunk is discarded, the other tensor's history grows
    scenario.apb_write("PEERS", 1)
    scenario.fabric(FABRIC_RANDOM, 100)
    scenario.forced_returns = [(93 << 32) | 0x41000000, (94 << 32) | 0x45000000]
    scenario.send(scenario.chunk(94, 0, E4M3, 1, "burst", 16, [0], masks_for(scenario, E4M3)))
    scenario.send(scenario.chunk(94, 1, E4M3, 1, "burst", 16, [0], masks_for(scenario, E4M3)))
    scenario.wait_idle()
    scenario.forced_returns = [(93 << 32) | 0x3F000000]
    scenario.send(scenario.chunk(93, 0, E5M2, 1, "burst", 16, [0], masks_for(scenario, E5M2)))
    scenario.wait_idle()
    scenario.apb_read("CNT_PROTO_ERR")
    scenario.apb_read("CNT_PROTO_ERR")
    scenario.apb_write("SCALE_INDEX", 93)
    scenario.apb_read("SCALE_VALUE")

    # orphan with the queue empty
    scenario.orphan(95, 0x40000000)
    scenario.wait_idle()
    scenario.apb_read("CNT_ORPHAN")

    # history depth: the largest return stays for fifteen more and drops out with the sixteenth;
    # mismatched returns of another tensor's chunks fill the history without draining
    scenario.fabric(FABRIC_RANDOM, 60)
    scenario.forced_returns = [0x4B000000] + [(97 << 32) | (0x3F800000 + (index << 18)) for index in range(14)]
    scenario.forced_returns += [0x3FC00000, (97 << 32) | 0x40100000, 0x3F900000]
    for index, tensor in enumerate([97] + [99] * 14 + [97, 99, 97]):
        fmt = E4M3 if index % 4 else E5M2
        scenario.send(scenario.chunk(tensor, index, fmt, 1, "burst", 16, [0], masks_for(scenario, fmt)))
    scenario.wait_idle()
    scenario.apb_write("SCALE_INDEX", 97)
    scenario.apb_read("SCALE_VALUE")
    scenario.apb_read("CNT_PROTO_ERR")

    # returns left over from before a core reset find the queue empty
    scenario.fabric(FABRIC_HOLD)
    scenario.send(scenario.chunk(98, 0, E4M3, 1, "burst", 16, [0], masks_for(scenario, E4M3)))
    scenario.wait_tx()
    scenario.core_reset(4)
    scenario.orphan(0x5A, 0x3F800000)
    scenario.fabric(FABRIC_RANDOM, 100)
    scenario.apb_write("PEERS", 1)
    scenario.send(scenario.chunk(98, 0, E4M3, 1, "burst", 16, [0], masks_for(scenario, E4M3)))
    scenario.wait_idle()
    scenario.read_counters()
    scenario.apb_read("IRQ_STATUS")
    return scenario


def power():
    scenario = Scenario("power", 41)
    settle(scenario)
    scenario.return_shifts = [0, 1]

    # a request that falls before the acknowledge still runs both sequences
    scenario.power_pulse(6)
    scenario.apb_read("STATUS")
    scenario.apb_read("CNT_LOST")
    scenario.apb_write("PEERS", 2)
    scenario.fabric(FABRIC_RANDOM, 300)

    # power-down in mid-round-trip with the next chunk accumulating
    first = scenario.chunk(1, 0, E4M3, 2, "burst", 16, [2, -3], masks_for(scenario, E4M3))
    second = scenario.chunk(1, 1, E4M3, 2, "burst", 16, [1, 0], masks_for(scenario, E4M3))
    scenario.fabric(FABRIC_HOLD)
    scenario.send(first)
    scenario.wait_tx()
    scenario.send(second[:100])
    scenario.power_down()
    scenario.apb_read("STATUS")
    scenario.fabric(FABRIC_RANDOM, 100)
    scenario.wait_idle()
    scenario.apb_read("CNT_LOST")
    scenario.apb_read("STATUS")
    scenario.power_up()
    scenario.send(first)
    scenario.send(second)
    scenario.wait_idle()

    # power-down in mid-drain, ingress running into it
    third = scenario.chunk(2, 0, E5M2, 2, "burst", 16, [4, 4], masks_for(scenario, E5M2))
    fourth = scenario.chunk(2, 1, E5M2, 2, "burst", 16, [-4, 5], masks_for(scenario, E5M2))
    scenario.send(third)
    scenario.wait_tx()
    start = len(scenario.egress) - 128
    scenario.out_ready(READY_STALL_AT, start + 40)
    scenario.wait_out(start + 40)
    scenario.send(fourth[:60])
    scenario.power_down(draining=True)
    scenario.out_ready(READY_HIGH)
    scenario.pause(200)
    scenario.truncate()
    scenario.apb_read("CNT_LOST")
    scenario.power_up()
    scenario.send(third)
    scenario.send(fourth)
    scenario.wait_idle()
    scenario.apb_read("CNT_CHUNKS")

    # power-down with a request on offer
    fifth = scenario.chunk(3, 0, E4M3, 2, "burst", 16, [0, 0], masks_for(scenario, E4M3))
    scenario.tx_ready(READY_LOW)
    scenario.send(fifth)
    scenario.wait_tx_valid()
    scenario.pause(20)
    scenario.power_down()
    scenario.tx_ready(READY_HIGH)
    scenario.wait_idle()
    scenario.apb_read("CNT_LOST")
    scenario.power_up()
    scenario.send(fifth)
    scenario.wait_idle()
    scenario.apb_read("IRQ_STATUS")
    scenario.apb_write("IRQ_STATUS", 0x7F)
    scenario.read_counters()

    # power-down while a just completed chunk's amax is gathered: nothing is offered, the resend completes
    scenario.apb_write("PEERS", 1)
    scenario.fabric(FABRIC_FIXED, 30)
    for index, delay in enumerate((3, 7, 11)):
        scenario.send(scenario.chunk(8, 2 * index, E4M3, 1, "burst", 16, [1], masks_for(scenario, E4M3)))
        scenario.wait_idle()
        cut = scenario.chunk(8, 2 * index + 1, E5M2, 1, "burst", 16, [2], masks_for(scenario, E5M2))
        scenario.power_down_in_gather(cut, delay)
        scenario.pause(30)
        scenario.expect_tx()
        scenario.apb_read("CNT_LOST")
        scenario.apb_read("STATUS")
        scenario.power_up()
        scenario.send(cut)
        scenario.wait_idle()

    # two completed chunks wait for the amax port: the one on offer is still taken, the other never offered
    scenario.tx_ready(READY_LOW)
    first = scenario.chunk(9, 0, E5M2, 1, "burst", 16, [0], masks_for(scenario, E5M2))
    second = scenario.chunk(9, 1, E4M3, 1, "burst", 16, [3], masks_for(scenario, E4M3))
    scenario.send(first)
    scenario.send(second)
    scenario.wait_tx_valid()
    scenario.pause(40)
    scenario.power_down(cancelled=1)
    scenario.tx_ready(READY_HIGH)
    scenario.wait_idle()
    scenario.apb_read("CNT_LOST")
    scenario.power_up()
    scenario.send(first)
    scenario.send(second)
    scenario.wait_idle()

    # credit reload with egress pops around it: out_ready rises over a window around the reload, then a
    # long stall fills the FIFO, which one credit too many would overflow
    scenario.fabric(FABRIC_FIXED, 20)
    for index, offset in enumerate(range(-9, 2)):
        fmt = E4M3 if index % 2 else E5M2
        beats = scenario.chunk(10, index, fmt, 1, "burst", 16, [index % 5 - 2], masks_for(scenario, fmt))
        start = len(scenario.egress)
        scenario.out_ready(READY_STALL_AT, start + 20 + 9 * index)
        scenario.send(beats)
        scenario.wait_out(start + 20 + 9 * index)
        scenario.pause(40)
        scenario.power_down(draining=True)
        scenario.power_up(offset)
        scenario.pause(40)
        scenario.truncate()
        scenario.out_ready(READY_STALL_AT, len(scenario.egress))
        scenario.send(beats)
        scenario.wait_tx()
        scenario.pause(120)
        scenario.out_ready(READY_HIGH)
        scenario.wait_idle()
    scenario.read_counters()

    # fill the request queue with lost requests over two power-downs
    # The fabric holds every return, so each power-down leaves both sets' requests queued as lost.
    scenario.fabric(FABRIC_HOLD)
    for index in range(4):
        fmt = E5M2 if index % 2 else E4M3
        scenario.send(scenario.chunk(11, index, fmt, 1, "burst", 16, [index - 1], masks_for(scenario, fmt)))
        if index % 2:
            scenario.wait_tx()
            scenario.power_down()
            scenario.power_up()

    # hold two completed chunks back while the queue is full, then return the lost requests
    # The amax port is held low too, since the model takes a request only when it can be sent. The first lost
    # return frees an entry, and the older chunk then waits on the port with the newer one behind it.
    scenario.tx_ready(READY_LOW)
    for index, fmt in [(4, E4M3), (5, E5M2)]:
        scenario.send(scenario.chunk(11, index, fmt, 1, "burst", 16, [2 - index], masks_for(scenario, fmt)))
    scenario.pause(40)
    scenario.expect_tx()
    scenario.fabric(FABRIC_FIXED, 0)
    scenario.pause(60)
    scenario.tx_ready(READY_HIGH)
    scenario.wait_idle()
    scenario.read_counters()

    # the sustained test after power-up
    sustained(scenario, [(6, E5M2), (7, E4M3)], 6, 2, MARK_SUSTAINED_END)
    scenario.read_counters()
    scenario.apb_read("STATUS")
    return scenario


def interleave():
    scenario = Scenario("interleave", 35)
    settle(scenario)
    scenario.apb_write("PEERS", 2)
    scenario.fabric(FABRIC_RANDOM, 300)

    # two chunks interleaved in bursts of eight
    first = scenario.chunk(20, 0, E4M3, 2, "burst", 16, [1, 2], masks_for(scenario, E4M3))
    second = scenario.chunk(21, 0, E5M2, 2, "burst", 16, [0, -1], masks_for(scenario, E5M2))
    merged = []
    for start in range(0, 256, 8):
        merged += first[start:start + 8] + second[start:start + 8]
    scenario.send(merged)

    # two chunks of one tensor in random interleave, the later one mostly ahead
    first = scenario.chunk(20, 1, E4M3, 2, "random", 0, [3, 3], masks_for(scenario, E4M3))
    second = scenario.chunk(20, 2, E4M3, 2, "random", 0, [-2, 6], masks_for(scenario, E4M3))
    merged = []
    while first or second:
        source = second if (second and (not first or scenario.rng.random() < 0.6)) else first
        merged.append(source.pop(0))
    scenario.send(merged)
    scenario.send(scenario.chunk(20, 3, E5M2, 2, "burst", 16, [0, 0], masks_for(scenario, E5M2)))
    scenario.wait_idle()

    # interleaved pairs one after the other at four peers
    scenario.apb_write("PEERS", 4)
    for pair in range(2):
        first = scenario.chunk(22, 2 * pair, E5M2, 4, "burst", 8, scales_for(scenario, 4),
                               masks_for(scenario, E5M2))
        second = scenario.chunk(23, 2 * pair + 1, E4M3, 4, "burst", 8, scales_for(scenario, 4),
                                masks_for(scenario, E4M3))
        merged = []
        for start in range(0, 512, 32):
            merged += first[start:start + 32] + second[start:start + 32]
        scenario.send(merged)
    scenario.wait_idle()
    scenario.read_counters()
    return scenario


def special():
    scenario = Scenario("special", 51)
    settle(scenario)

    # a chunk of zeros right after reset: amax 0 keeps scale 0
    scenario.apb_write("PEERS", 2)
    scenario.fabric(FABRIC_RANDOM, 100)
    scenario.send(scenario.chunk(70, 0, E4M3, 2, "burst", 16, [0, 5],
                                 lambda peer, beat: (0x00, 0x80 if (beat + peer) % 3 == 0 else 0x00)))
    scenario.wait_idle()
    scenario.apb_read("CNT_AMAX_SPECIAL")
    scenario.apb_write("SCALE_INDEX", 70)
    scenario.apb_read("SCALE_VALUE")

    # special codes at both ends of the scale range
    codes = [0x00, 0x01, 0x7C, 0x7F, 0x80]
    scenario.apb_write("PEERS", 5)
    chunk = 0
    for fmt in (E4M3, E5M2):
        for scale in (-64, 63):
            def pattern(peer, beat, fmt=fmt):
                if beat < 64:
                    return (0x00, codes[(beat * 3 + peer) % 5])
                return ((0x81, 0x00), (0x01, 0x00), (0xFE, 0x00) if fmt == E4M3 else (0xFB, 0x00),
                        (0x80, 0x00))[beat % 4]
            scenario.forced_returns = [0x3F800000 if chunk % 2 else 0x7F000000 - (chunk << 20)]
            scenario.send(scenario.chunk(71, chunk, fmt, 5, "burst", 16, [scale] * 5, pattern))
            chunk += 1
    scenario.wait_idle()

    # both ends of the scale range meeting in one sum
    scenario.apb_write("PEERS", 2)
    scenario.send(scenario.chunk(72, 0, E5M2, 2, "burst", 16, [-64, 63], (0x7B, 0x00)))
    scenario.send(scenario.chunk(72, 1, E4M3, 2, "burst", 16, [63, -64],
                                 lambda peer, beat: (0xFE, 0x00) if peer else (0x01, 0x80)))
    scenario.wait_idle()

    # infinities of both signs, first or later in a sum, without NaN except where they meet
    infinities = {(0, 0): 0x7C, (1, 2): 0xFC, (2, 1): 0x7C, (2, 2): 0xFC, (3, 0): 0xFC, (3, 1): 0xFC}
    scenario.apb_write("PEERS", 3)
    scenario.forced_returns = [0x46000000]
    scenario.send(scenario.chunk(73, 0, E5M2, 3, "burst", 16, [2, -3, 0],
                                 lambda peer, beat: (0x00, infinities[(beat % 4, peer)])
                                 if (beat % 4, peer) in infinities else (0xFB, 0x00)))
    scenario.wait_idle()

    # every alignment distance of the adder, checked through an exact cancellation
    scenario.apb_write("PEERS", 3)
    assert not scenario.forced_returns
    chunks = [(0, [(64, 0, 0), (64, 1, 0), (128, 0, 0), (128, 1, 1)]),
              (2, [(32, 0, 1), (32, 1, 0), (31, 0, 0), (31, 1, 1)])]
    for index, (small_mantissa, spares) in enumerate(chunks):
        probes = alignment_probes(small_mantissa, spares)
        scales = [lambda beat, peer=peer: probes[beat][peer][1] for peer in range(3)]
        scenario.send(scenario.chunk(74 + index, 0, E4M3, 3, "burst", 128, scales,
                                     lambda peer, beat: (0x00, probes[beat][peer][0])))
    scenario.wait_idle()

    # scales outside the range give NaN beats and count
    bad = [0xBF, 0x40, 0x80, 0x7F]
    scenario.apb_write("PEERS", 3)
    scenario.forced_returns = [0x47000000]
    scenario.send(scenario.chunk(91, 0, E4M3, 3, "burst", 16,
                                 [lambda beat: bad[beat % 4] if beat % 16 == 3 else 0, 1, -1],
                                 masks_for(scenario, E4M3)))
    scenario.wait_idle()
    scenario.apb_read("CNT_SCALE_ERR")
    scenario.apb_read("IRQ_STATUS")

    # special returns: zero, subnormal, infinity and NaN keep the scale
    scenario.apb_write("PEERS", 1)
    scenario.forced_returns = [0xC2000000, 0x00000000, 0x00000001, 0x7F800000, 0xFFC00000,
                               0x80000000, 0x40400000]
    for chunk in range(7):
        fmt = E5M2 if chunk % 3 else E4M3
        scenario.send(scenario.chunk(92, chunk, fmt, 1, "burst", 16, [chunk - 3],
                                     masks_for(scenario, fmt)))
    scenario.wait_idle()
    scenario.apb_read("CNT_AMAX_SPECIAL")
    scenario.apb_read("CNT_AMAX_SPECIAL")
    scenario.apb_write("SCALE_INDEX", 92)
    scenario.apb_read("SCALE_VALUE")
    scenario.read_counters()

    # reset, then a negative-zero chunk and one that uses the cleared history
    scenario.core_reset(6)
    scenario.apb_write("PEERS", 1)
    scenario.send(scenario.chunk(71, 9, E4M3, 1, "burst", 16, [9], (0x80, 0x00)))
    scenario.send(scenario.chunk(71, 10, E4M3, 1, "burst", 16, [9], (0x3E, 0x00)))
    scenario.wait_idle()
    scenario.read_counters()
    scenario.apb_write("SCALE_INDEX", 71)
    scenario.apb_read("SCALE_VALUE")

    # a coupling fault in an unused scale row, found by March C-
    scenario.mbist(2, True, 36)
    scenario.apb_read("MBIST")
    scenario.mbist_stop()
    scenario.apb_read("MBIST")
    return scenario


def resets():
    scenario = Scenario("resets", 61)
    settle(scenario)
    scenario.fabric(FABRIC_RANDOM, 200)
    scenario.out_ready(READY_RANDOM, 70)

    # core reset in mid-traffic, then an access on every port in the first cycle after it
    scenario.apb_write("PEERS", 2)
    scenario.send(scenario.chunk(80, 0, E4M3, 2, "burst", 16, [0, 1], masks_for(scenario, E4M3)))
    scenario.send(scenario.chunk(80, 1, E4M3, 2, "burst", 16, [0, 1], masks_for(scenario, E4M3))[:150])
    scenario.core_reset(4, RESET_APB_AFTER | RESET_ORPHAN_AFTER)
    scenario.send(scenario.chunk(81, 0, E5M2, 8, "burst", 16, scales_for(scenario, 8),
                                 masks_for(scenario, E5M2)))
    scenario.apb_join()
    scenario.wait_idle()
    scenario.read_counters()
    scenario.apb_read("IRQ_STATUS")

    # APB reset alone in mid-traffic, with an access right after it
    scenario.apb_write("IRQ_ENABLE", 0x15)
    scenario.apb_write("PEERS", 2)
    beats = scenario.chunk(82, 0, E4M3, 2, "burst", 16, [2, 2], masks_for(scenario, E4M3))
    scenario.send(beats[:80])
    scenario.apb_reset(4, background=True)
    scenario.send(beats[80:])
    scenario.apb_join()
    scenario.wait_idle()
    scenario.apb_read("IRQ_ENABLE")
    scenario.apb_read("PEERS")

    # resets in each cycle of an APB transfer
    scenario.apb_sweep(SWEEP_PRESETN, 0x010, 0x2A, 0x55)
    scenario.apb_sweep(SWEEP_RST_N, 0x010, 0x33, 0x4C)
    scenario.apb_sweep(SWEEP_BOTH, 0x010, 0x0F, 0x70)
    scenario.apb_read("IRQ_ENABLE")
    scenario.apb_read("PEERS")
    scenario.send(scenario.chunk(86, 0, E4M3, 8, "burst", 16, scales_for(scenario, 8),
                                 masks_for(scenario, E4M3)))
    scenario.wait_idle()
    scenario.read_counters()
    return scenario


def reset_length():
    scenario = Scenario("reset_length", 71)
    settle(scenario)

    # reset values, ignored low address bits, unmapped addresses
    for name in ["ID", "PEERS", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "CNT_SCALE_ERR",
                 "CNT_AMAX_SPECIAL", "CNT_PROTO_ERR", "CNT_ORPHAN", "CNT_LOST", "CNT_EXTRA",
                 "CNT_CHUNKS", "MBIST", "SCALE_INDEX", "SCALE_VALUE"]:
        scenario.apb_read(name)
    scenario.apb_read(0x001)
    scenario.apb_read(0x007)
    for address in (0x03C, 0x040, 0x100, 0x800, 0xFFC):
        scenario.apb_read(address)
        scenario.apb_write(address, 0xFFFFFFFF)
    scenario.apb_read("IRQ_ENABLE")

    # PEERS: range and busy refusals, only bits 3:0 taken
    for value in (0, 9, 15, 0x80000010):
        scenario.apb_write("PEERS", value)
    scenario.apb_read("PEERS")
    scenario.apb_write("PEERS", 0x80000013)
    scenario.apb_read("PEERS")
    scenario.apb_write("PEERS", 3)
    scenario.fabric(FABRIC_RANDOM, 100)
    beats = scenario.chunk(90, 0, E4M3, 3, "burst", 16, [0, 1, 2], masks_for(scenario, E4M3))
    scenario.send(beats[:200])
    scenario.pause(30)
    scenario.apb_read("STATUS")
    scenario.apb_write("PEERS", 5)
    scenario.apb_read("PEERS")
    scenario.send(beats[200:])
    scenario.wait_idle()

    # extra contributions are dropped, counted while the counter is read
    scenario.apb_write("PEERS", 2)
    beats = scenario.chunk(96, 0, E4M3, 3, "burst", 16, [0, 0, 0], masks_for(scenario, E4M3))

    # the third peer's last burst would come after completion and open a new chunk
    scenario.poll_start("CNT_EXTRA")
    scenario.send(beats[:-16])
    scenario.pause(50)
    scenario.poll_stop()
    scenario.wait_idle()

    # writes to read-only and read-clear registers are ignored
    scenario.apb_write("ID", 0)
    scenario.apb_write("CNT_CHUNKS", 0)
    scenario.apb_write("STATUS", 0xFF)
    scenario.apb_read("ID")
    scenario.apb_read("CNT_CHUNKS")

    # interrupt enable, pin and write-one-to-clear
    scenario.apb_read("IRQ_STATUS")
    scenario.check_irq()
    scenario.apb_write("IRQ_ENABLE", 0xFFFFFF80)
    scenario.apb_read("IRQ_ENABLE")
    scenario.check_irq()
    scenario.apb_write("IRQ_ENABLE", 0x20)
    scenario.check_irq()
    scenario.apb_write("IRQ_STATUS", 0xFFFFFFDF)
    scenario.apb_read("IRQ_STATUS")
    scenario.check_irq()
    scenario.apb_write("IRQ_STATUS", 0x20)
    scenario.apb_read("IRQ_STATUS")
    scenario.check_irq()

    # a clearing write in the cycle of an event of the same bit leaves the bit set
    scenario.apb_write("IRQ_STATUS", 0x7F)
    scenario.apb_write("PEERS", 1)
    scenario.read_counters()
    beats = scenario.chunk(87, 0, E4M3, 1, "burst", 16, [0], masks_for(scenario, E4M3))
    scenario.send(beats[:127])
    scenario.w1c_sweep(24, 4, 87, 0, 0, 0x20)
    scenario.send(beats[127:])
    scenario.wait_idle()
    scenario.apb_read("IRQ_STATUS")
    scenario.check_irq()
    scenario.read_counters()

    # minimum-length resets alone and together from a traffic state
    scenario.apb_write("IRQ_ENABLE", 0x7F)
    for kind in range(3):
        scenario.fabric(FABRIC_RANDOM, 150)
        scenario.out_ready(READY_RANDOM, 50 + 20 * kind)
        scenario.apb_write("PEERS", 1)
        scenario.send(scenario.chunk(83, kind, E5M2, 1, "burst", 16, [1], masks_for(scenario, E5M2)))
        cut = scenario.chunk(84, kind, E4M3, 1, "burst", 16, [1], masks_for(scenario, E4M3))
        split = scenario.rng.randrange(10, 120)
        scenario.send(cut[:split])
        if kind == 0:
            scenario.core_reset(4)
        elif kind == 1:
            scenario.apb_reset(4, background=True)
            scenario.send(cut[split:])
            scenario.apb_join()
            scenario.wait_idle()
        else:
            scenario.core_reset(4, RESET_WITH_PRESETN | RESET_APB_AFTER)
            scenario.apb_join()
        for name in ["PEERS", "IRQ_ENABLE", "IRQ_STATUS", "SCALE_INDEX"]:
            scenario.apb_read(name)
        scenario.check_irq()
        scenario.apb_write("PEERS", 1)
        scenario.send(scenario.chunk(85, kind, E4M3, 1, "burst", 16, [0], masks_for(scenario, E4M3)))
        scenario.wait_idle()
        scenario.apb_read("ID")
        scenario.apb_read("STATUS")
        scenario.read_counters()
        scenario.apb_write("IRQ_ENABLE", 0x7F)

    # a stuck-at-one bit in an unused history row, found by two algorithms
    for algorithm in (0, 2):
        scenario.mbist(algorithm, True, 32)
        scenario.apb_read("MBIST")
        scenario.apb_read("STATUS")
        scenario.mbist_stop()
    scenario.apb_read("IRQ_STATUS")
    scenario.check_irq()
    return scenario


def mbist(name, expectations):
    """expectations: (algorithm, index of the lowest failing macro or None) in run order."""
    scenario = Scenario(name, 81)
    settle(scenario)
    for algorithm, index in expectations:
        scenario.mbist(algorithm, index is not None, index or 0)
        scenario.apb_read("MBIST")
        scenario.apb_read("STATUS")
        scenario.mbist_stop()
        scenario.apb_read("MBIST")
    scenario.apb_read("IRQ_STATUS")
    scenario.core_reset(4)
    scenario.apb_write("PEERS", 2)
    scenario.fabric(FABRIC_RANDOM, 100)
    if all(index is None for _, index in expectations):
        scenario.send(scenario.chunk(100, 0, E4M3, 2, "burst", 16, [0, 0], masks_for(scenario, E4M3)))
        scenario.wait_idle()
    scenario.read_counters()
    return scenario


def main():
    os.makedirs(FOLDER, exist_ok=True)
    for name in os.listdir(FOLDER):
        if name.endswith(".hex"):
            os.remove(os.path.join(FOLDER, name))
    scenarios = [workload(), conflicts(), ready(), peers(), returns(), power(), interleave(), special(),
                 resets(), reset_length(), mbist("mbist", [(algorithm, None) for algorithm in ALGORITHMS]),
                 mbist("mbist_fault", FAULT_EXPECTATIONS)]
    total = 0
    for scenario in scenarios:
        lines, words, messages = scenario.write(FOLDER, COMMAND)
        print(f"{scenario.name}: {lines} script lines, {words} egress words, {messages} amax messages")
    for name in sorted(os.listdir(FOLDER)):
        total += os.path.getsize(os.path.join(FOLDER, name))
    print(f"total {total} bytes in tests/cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
