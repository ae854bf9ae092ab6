#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import plumbline as model


def random_report(rng, scale):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(model.ELEMENTS)]


def main(path, mode):
    rng = random.Random(7)
    block = model.Plumbline()
    lines = []

    def send_report(group, h):
        for tdata, tdest, tlast in model.pack_report(group, h):
            block.beat(tdata, tdest, tlast)
            lines.append("R %032x %02x %d" % (tdata, tdest, int(tlast)))

    def send_packet(beats):
        for tdata, tdest, tlast in beats:
            block.beat(tdata, tdest, tlast)
            lines.append("R %032x %02x %d" % (tdata, tdest, int(tlast)))

    def send_command(mask, power, noise):
        word = model.command_word(mask, power, noise)
        result = block.command(word)
        lines.append("C %016x" % word)
        if result is not None:
            for tdata, tdest, tlast in model.pack_set(result):
                lines.append("W %032x %02x %d" % (tdata, tdest, int(tlast)))

    if mode == "full":
        full_sets(rng, block, send_report, send_command)
        finish(block, lines, path)
        return
    if mode == "reset":
        resets(rng, block, lines, send_report, send_command)
        finish(block, lines, path)
        return

    # reports on a few groups, one of them dominated by a single beam
    beam = random_report(rng, 24000)
    for n in range(6):
        send_report(3, [(i + rng.randint(-500, 500), q + rng.randint(-500, 500)) for i, q in beam])
        send_report(9, random_report(rng, 30000))
    for n in range(3):
        send_report(17, random_report(rng, 8000))
    send_report(30, random_report(rng, 32767))

    # a short packet and one with a changed tdest are dropped
    short = model.pack_report(4, random_report(rng, 1000))[:2]
    send_packet([(short[0][0], 4, False), (short[1][0], 4, True)])
    mixed = model.pack_report(5, random_report(rng, 1000))
    send_packet([mixed[0], mixed[1], (mixed[2][0], 6, False), mixed[3]])

    # group 12 was never reported, so it is void
    send_command((1 << 3) | (1 << 9) | (1 << 12) | (1 << 17) | (1 << 30), 52000, 300)
    # rejected commands
    send_command(0, 1000, 10)
    send_command(0x0000FFFF, 1000, 0)
    send_command(0x0001FFFF, 1000, 10)

    # reports that arrive behind the command are applied after its first phase
    for n in range(2):
        send_report(9, random_report(rng, 30000))
    send_report(12, random_report(rng, 20000))
    send_command((1 << 9) | (1 << 12), 65535, 40)
    # group 20 was never reported, so it is void
    send_command((1 << 20) | (1 << 30), 30000, 1)

    finish(block, lines, path)


def full_sets(rng, block, send_report, send_command):
    for group in range(24):
        for n in range(2):
            send_report(group, random_report(rng, rng.choice((3000, 12000, 32767))))

    # back to back: a full set, a one-group set and another full set with a void group
    send_command(0x0000FFFF, 65535, 100)
    send_command(1 << 20, 40000, 5)
    for group in (1, 2, 3):
        send_report(group, random_report(rng, 20000))
    send_command(0x80FF7E00 | (1 << 0), 50000, 2000)


def resets(rng, block, lines, send_report, send_command):
    def core_reset(phase):
        # the testbench resets the core once the design reaches this phase
        lines.append("X %s" % phase)
        block.reset_core()

    def bridge_reset(phase):
        lines.append("Y %s" % phase)

    groups = (2, 7, 11, 19, 26)
    for group in groups:
        for n in range(3):
            send_report(group, random_report(rng, 25000))

    # in the first phase, in power balancing, and while the set streams
    for phase in ("first", "balance", "scale", "stream"):
        send_command(sum(1 << g for g in groups), 60000, 50)
        core_reset(phase)
        for group in groups:
            send_report(group, random_report(rng, 25000))

    # in the middle of an ingest pass, and of a packet
    send_report(groups[3], random_report(rng, 25000))
    core_reset("ingest")
    send_report(groups[3], random_report(rng, 25000))
    beats = model.pack_report(groups[4], random_report(rng, 25000))
    for tdata, tdest, tlast in beats[:2]:
        lines.append("R %032x %02x %d" % (tdata, tdest, int(tlast)))
    core_reset("now")
    for tdata, tdest, tlast in beats[2:]:
        block.beat(tdata, tdest, tlast)
        lines.append("R %032x %02x %d" % (tdata, tdest, int(tlast)))

    # bridge resets leave the core alone
    send_command(sum(1 << g for g in groups[:4]), 60000, 50)
    bridge_reset("first")
    send_report(groups[4], random_report(rng, 25000))
    bridge_reset("stream")
    send_command(sum(1 << g for g in groups), 40000, 7)


def finish(block, lines, path):
    lines.append("E reports %08x" % block.reports)
    lines.append("E report_errors %08x" % block.report_errors)
    lines.append("E commands %08x" % block.commands)
    lines.append("E command_errors %08x" % block.command_errors)
    lines.append("E void %08x" % block.void)
    lines.append("E empty %08x" % sum(1 << g for g in range(model.GROUPS) if block.empty[g]))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "smoke")
