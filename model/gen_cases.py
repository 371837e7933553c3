#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rce_model import (Command, ring_frame, cq_config, cq_tail, cq_head, qp_outstanding,
                       STATUS_DONE, STATUS_DATA, STATUS_ERROR, OP_ANSWER, REG_STAGED,
                       REG_CREDITS)
from rce_cases import *

ERROR = 1 << STATUS_ERROR
DATA = 1 << STATUS_DATA
DONE = 1 << STATUS_DONE


def key_of(command):
    return command.remote_key


def wrong_key(case, command):
    return (command.remote_key ^ (1 << case.random.randrange(32))) & 0xFFFFFFFF


def respond_with_key(case, command, **options):
    return case.respond(command, key=key_of(command) if command.key_present else None, **options)


def check_left(case, idle=12):
    case.quiet(idle)
    case.expect_left()


def fill_staging(case, queue, count=200, idle=80):
    # a held queue of size 4 takes completions until rsp_ready falls
    case.enable(queue, 4)
    case.host_mode(queue, HOST_HOLD)
    for command in [case.allocate(queue) for _ in range(count)]:
        case.respond(command)
    case.quiet(idle, stalled=True)
    case.expect_stall()
    case.ring_read(REG_STAGED, source=SOURCE_STAGED)
    case.host_mode(queue, HOST_PROMPT)
    case.quiet()


def stream(case, queues, count, lead=128, keyed=0.0, start_window=None):
    """Allocate ahead and answer every command once, one response a cycle."""
    ahead = collections.deque()
    plan = [queues(n) for n in range(count)]
    first_rsp = len(case.rsp)
    for n in range(min(lead, count)):
        ahead.append(case.allocate(plan[n], key=case.random.random() < keyed, sequential=True))
    case.wait_alc(len(case.alc))
    case.wait(2 * RSP_AFTER_ALC)
    if start_window is not None:
        case.window_start(start_window)
    for n in range(count):
        if n + lead < count:
            ahead.append(case.allocate(plan[n + lead], key=case.random.random() < keyed,
                                       sequential=True, after_rsp=first_rsp + n))
        command = ahead.popleft()
        respond_with_key(case, command)
    return first_rsp, len(case.rsp)


def latency_probes(case, queues):
    # one response at a time on a quiet engine, so that its completion meets no
    # contention: a direct post and one whose response frees a key on each queue.
    # The bench holds each to its latency and prints the worst as the run's figure
    for q in queues:
        for keyed in (False, True):
            command = case.allocate(q, key=keyed)
            case.quiet()
            case.respond(command, key=key_of(command) if keyed else None, probe=True)
            case.quiet()


def flood(num_qp):
    case = Case("flood", seed=11, num_qp=num_qp)
    case.preamble()
    # queue 3 takes the single-queue stretch past slot 2048, the others wrap twice or more
    for q in range(num_qp):
        case.enable(q, 4096 if q == 3 else 32)
    case.quiet()
    single = 3000
    spread = 5000
    order = [case.random.randrange(num_qp) for _ in range(spread)]
    _, last = stream(case, lambda n: 3 if n < single else order[n - single],
                         single + spread, start_window=0)
    case.wait_rsp(last)
    case.window_end(0, 1000, 1000, WINDOW_FLOOD_FIGURES | WINDOW_LATENCY | WINDOW_ALC_READY)
    case.quiet()
    latency_probes(case, (3, 0, num_qp - 1))
    case.finish(queues=(3, 0, num_qp - 1))
    return case


def functional_check(case, queues, count):
    for q in queues:
        case.enable(q, 16)
    case.quiet()
    commands = [case.allocate(queues[n % len(queues)], key=n % 3 == 0) for n in range(count)]
    for n, command in enumerate(commands):
        key = key_of(command) if command.key_present and n % 2 == 0 else None
        case.respond(command, key=key)


def shift(num_qp):
    case = Case("shift", seed=12, num_qp=num_qp)
    case.preamble()
    functional_check(case, (0, 1, 2), 24)
    case.quiet()
    case.shift(300)
    case.core_reset(ring_length=RING_RESET_CYCLES)
    case.preamble()
    functional_check(case, (0, 5, num_qp - 1), 40)
    case.finish(queues=(0, 5))
    return case


def order(num_qp):
    case = Case("order", seed=13, num_qp=num_qp)
    case.preamble()

    # one free slot and two staged entries
    q = 1
    case.enable(q, 4)
    case.host_mode(q, HOST_HOLD)
    commands = [case.allocate(q) for _ in range(5)]
    for command in commands:
        case.respond(command)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.ring_read(cq_tail(q))
    case.host_mode(q, HOST_CONSUME, 1)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.ring_read(cq_tail(q))
    case.ring_read(cq_head(q))
    case.host_mode(q, HOST_CONSUME, 1)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.host_mode(q, HOST_PROMPT)
    case.quiet()

    # full queue with doorbells withheld
    q = 8
    case.enable(q, 16)
    case.host_mode(q, HOST_HOLD)
    for command in [case.allocate(q) for _ in range(40)]:
        case.respond(command)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.ring_read(cq_tail(q))
    case.host_mode(q, HOST_CONSUME, 5)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.host_mode(q, HOST_PROMPT)
    case.quiet()

    # pop and push on one list in one cycle
    q = 4
    case.enable(q, 2)
    for offset in range(2, 18):
        case.host_mode(q, HOST_HOLD)
        a, b, c = [case.allocate(q) for _ in range(3)]
        case.respond(a)
        case.respond(b)
        case.quiet()
        mark = case.new_mark()
        case.respond(c, mark=mark, delay=offset)
        case.set_mark(mark)
        case.wait(9)
        case.host_mode(q, HOST_CONSUME, 1)
        case.quiet()
        case.host_mode(q, HOST_CONSUME, 1)
        case.quiet()
        case.host_mode(q, HOST_PROMPT)
        case.quiet()

    # one credit left for a direct post and a drain pick
    for q in (5, 6, 7):
        case.enable(q, 64)
    case.quiet()
    case.policy(KNOB_DMA_HOLD, 1)
    for command in [case.allocate(7) for _ in range(DMA_BUFFER)]:
        case.respond(command)
    case.quiet()
    case.ring_read(REG_CREDITS, source=SOURCE_CREDITS)
    for offset in range(2, 18):
        staged = [case.allocate(5) for _ in range(2)]
        direct = case.allocate(6)
        for command in staged:
            case.respond(command)
        case.quiet()
        mark = case.new_mark()
        case.respond(direct, mark=mark, delay=offset)
        case.set_mark(mark)
        case.wait(8)
        case.dma_return(1)
        case.quiet()
        case.ring_read(REG_CREDITS, source=SOURCE_CREDITS)
        case.dma_return(2)
        case.quiet()
    case.policy(KNOB_DMA_HOLD, 0)
    case.quiet()

    # one credit returned at every offset around a direct post
    q = 11
    case.enable(q, 64)
    case.quiet()
    case.policy(KNOB_DMA_HOLD, 1)
    for command in [case.allocate(7) for _ in range(DMA_BUFFER)]:
        case.respond(command)
    case.quiet()
    for offset in range(0, 16):
        command = case.allocate(q)
        case.quiet()
        mark = case.new_mark()
        case.respond(command, mark=mark, delay=2 + offset)
        case.set_mark(mark)
        case.wait(10)
        case.dma_return(1)
        case.quiet()
    case.policy(KNOB_DMA_HOLD, 0)
    case.quiet()

    # a staged entry released by a doorbell at every offset in a stream of direct
    # posts on another queue, so that its pick meets a post and a returned credit.
    # Each post of the stream must leave eight cycles after its response unless the
    # pick took its output cycle or its queue is still draining.
    single, stream_queue = 12, 13
    case.enable(single, 2)
    case.enable(stream_queue, 4096)
    case.quiet()
    case.host_mode(single, HOST_HOLD)
    case.respond(case.allocate(single))
    for offset in range(0, 20):
        case.respond(case.allocate(single))
        commands = [case.allocate(stream_queue) for _ in range(12)]
        case.quiet()
        mark = case.new_mark()
        for n, command in enumerate(commands):
            case.respond(command, mark=mark if n == 0 else 0, exact=True, timed=True)
        case.set_mark(mark)
        case.wait(offset)
        case.host_mode(single, HOST_CONSUME, 1)
        case.quiet()
    case.host_mode(single, HOST_PROMPT)
    case.quiet()

    # zero credits
    q = 10
    case.enable(q, 64)
    case.quiet()
    case.policy(KNOB_DMA_HOLD, 1)
    for command in [case.allocate(q) for _ in range(DMA_BUFFER + 20)]:
        case.respond(command)
    case.quiet()
    case.ring_read(REG_CREDITS, source=SOURCE_CREDITS)
    case.ring_read(REG_STAGED)
    case.policy(KNOB_DMA_HOLD, 0)
    case.quiet()

    # staging buffer full
    fill_staging(case, 9)

    # single-queue flood with a credit gap, wrapping a large queue twice
    q = 5
    case.enable(q, 4096)
    case.quiet()
    count = 10000
    first, last = stream(case, lambda n: q, count, start_window=0)
    case.wait_rsp(first + 3000)
    case.op(OP_POLICY, KNOB_DMA_HOLD, 1)
    case.wait(80)
    case.op(OP_POLICY, KNOB_DMA_HOLD, 0)
    case.wait(60)
    case.window_start(1)
    case.wait_rsp(last)
    case.window_end(1, 1000, 1000)
    case.window_end(0, 1000, 0)
    case.quiet()

    pick_push_waves(case, num_qp, passes=(0, 1, 2), offsets=range(4, 7))
    case.finish(queues=(1, 4, 5, 9))
    return case


def pick_push_wave(case, queues, offset, second):
    # one keyed head per queue, released one an edge, while a keyed completion of
    # each queue reaches its push at about the cycle of that queue's pick. A held
    # host slot keeps the unkeyed second entry from being picked after the head,
    # so each queue is picked exactly once in the wave.
    if second:
        for q in queues:
            case.host_mode(q, HOST_HOLD)
    for q in queues:
        respond_with_key(case, case.allocate(q, key=True))
        if second:
            case.respond(case.allocate(q))
    pushed = [case.allocate(q, key=True) for q in queues]
    case.wait_rsp(len(case.rsp))
    case.wait(12)
    first = len(case.rsp)
    for command in pushed:
        case.respond(command, key=key_of(command))
    case.wait_rsp(first + 1)
    case.wait(offset)
    case.take_keys(len(queues))
    case.wait(12)
    case.expect_left()
    if second:
        for q in queues:
            case.host_mode(q, HOST_PROMPT)
        case.wait(12)
        case.expect_left()

    # one key at a time, so a completion released one key late is seen too
    for _ in queues:
        case.take_keys(1)
        case.wait(7)
        case.expect_left()


def pick_push_waves(case, num_qp, passes, offsets):
    # pass p starts at key number 21p, so each pushed completion meets every bit of
    # its key number both set and clear over three passes
    for q in range(num_qp):
        case.enable(q, 2)
    case.quiet()
    for number in passes:
        burn_keys(case, 0, 21 * number)
        case.policy(KNOB_KEY_READY, READY_LOW)
        for second in (True, False):
            for offset in offsets:
                for start in range(0, num_qp, 6):
                    pick_push_wave(case, range(start, min(start + 6, num_qp)), offset, second)
        case.policy(KNOB_KEY_READY, READY_HIGH)
        case.quiet()


def stale(num_qp):
    case = Case("stale", seed=14, num_qp=num_qp)
    case.preamble()
    for q in (0, 1, 2, 3):
        case.enable(q, 64)
    case.quiet()

    # allocate against a stale response on one index
    base = 4
    for offset in range(-3, 4):
        old = case.allocate(1)
        case.respond(old)
        case.quiet()
        mark = case.new_mark()
        new = case.allocate(1, index=old.index, mark=mark, delay=base + max(offset, 0),
                            exact=True, depend=False)
        case.respond(cid=old.cid, queue_pair=old.queue_pair, mark=mark,
                     delay=base + max(-offset, 0), exact=True, depend=False)
        case.set_mark(mark)
        case.quiet()
        case.respond(new)
        case.quiet()

    # the same on a new command of another queue pair
    for offset in range(-3, 4):
        old = case.allocate(2)
        case.respond(old)
        case.quiet()
        mark = case.new_mark()
        new = case.allocate(3, index=old.index, mark=mark, delay=base + max(offset, 0),
                            exact=True, depend=False)
        case.respond(cid=old.cid, queue_pair=2, mark=mark,
                     delay=base + max(-offset, 0), exact=True, depend=False)
        case.respond(cid=new.cid, queue_pair=2, mark=mark,
                     delay=base + max(-offset, 0) + 1, exact=True, depend=False)
        case.set_mark(mark)
        case.quiet()
        case.respond(new)
        case.quiet()

    # a response racing the allocate of its own command, seen up to m = n + 1
    for offset in range(-3, 4):
        old = case.allocate(0)
        case.respond(old)
        case.quiet()
        mark = case.new_mark()
        alc_delay = base + max(offset, 0)
        rsp_delay = base + max(-offset, 0)
        if offset <= 1:
            new = case.allocate(0, index=old.index, mark=mark, delay=alc_delay, exact=True,
                                depend=False)
            case.respond(new, mark=mark, delay=rsp_delay, exact=True, depend=False)
            case.set_mark(mark)
        else:
            new = Command(old.index, case.next_generation[old.index], 0, 0, 0, 0, 0, False)
            case.respond(cid=new.cid, queue_pair=0, mark=mark, delay=rsp_delay, exact=True,
                         depend=False)
            new = case.allocate(0, index=old.index, mark=mark, delay=alc_delay, exact=True,
                                depend=False)
            case.set_mark(mark)
            case.quiet()
            case.respond(new)
        case.quiet()

    # duplicates at every spacing
    for gap in range(5):
        command = case.allocate(0)
        case.respond(command)
        case.respond(command, gap=gap)
        case.respond(command, gap=gap)
    case.quiet()

    # never allocated, wrong generation, wrong queue pair
    used = set()
    for _ in range(20):
        index = case.random.randrange(1024)
        if case.engine.cmd_valid[index] or case.engine.table[index] is not None:
            continue
        used.add(index)
        case.respond(cid=(case.random.randrange(64) << 10) | index, queue_pair=0)
    live = [case.allocate(q % 4) for q in range(24)]
    for n, command in enumerate(live):
        if n % 3 == 0:
            case.respond(cid=command.cid ^ (1 << (10 + n % 6)), queue_pair=command.queue_pair)
        elif n % 3 == 1:
            case.respond(cid=command.cid, queue_pair=(command.queue_pair + 1) % 4)
        else:
            case.respond(cid=command.cid, queue_pair=command.queue_pair | 0x100)
    for command in live:
        case.respond(command, gap=1)
    case.quiet()

    # back-to-back responses on one bank and on one queue
    commands = [case.allocate(0, index=8 * n) for n in range(1, 33)]
    for command in commands:
        case.respond(command)
    case.quiet()

    # every command index missed once while live, then matched, and every key record freed
    for index in range(1024):
        command = case.allocate(index % 4, key=True, index=index, key_index=index)
        case.respond(cid=command.cid ^ (1 << 10), queue_pair=command.queue_pair)
        case.respond(command, key=key_of(command))
    case.quiet()

    # every command index answered again after an allocate one offset bit and one
    # upper bit away, so that a set decode that also sets a neighbour's valid bit
    # lets the stale response match
    for index in range(1024):
        command = case.allocate(index % 4, index=index)
        case.respond(command)
        matched = len(case.rsp) - 1
        for neighbour in (index ^ 1, index ^ 64):
            other = case.allocate(index % 4, index=neighbour, after_rsp=matched)
            case.respond(command, after_alc=other.alc_position)
            case.respond(other)
    case.quiet()

    # Two commands on every key record, the second allocate replacing the key, so
    # the first response frees the record and the second finds it invalid. Each
    # pair waits for the last response, so that the second allocate is still the
    # one in the port register when the record is freed. Keyed allocates on the
    # records one offset bit and one upper bit away land between the two
    # responses, so that a set decode that also sets a neighbour's record lets
    # the second pass.
    last = None
    for k in range(1024):
        first = case.allocate(k % 4, key=True, key_index=k, after_rsp=last)
        second = case.allocate(k % 4, key=True, key_index=k)
        case.respond(first, key=key_of(second), after_alc=second.alc_position)
        freed = len(case.rsp) - 1
        neighbours = [case.allocate(k % 4, key=True, key_index=k ^ bit, after_rsp=freed)
                      for bit in (1, 64)]
        case.respond(second, key=key_of(second), after_alc=neighbours[-1].alc_position)
        for neighbour in neighbours:
            case.respond(neighbour, key=key_of(neighbour))
        last = len(case.rsp) - 1
    case.quiet()

    # key write on the word that a response reads
    for offset in range(0, 10):
        for half in (0, 1):
            word = 8 * (40 + 2 * offset + half)
            read_record = word + 6 + half
            write_record = word + 7 - half
            reader = case.allocate(1, key=True, key_index=read_record)
            case.respond(case.allocate(0))
            case.quiet()
            mark = case.new_mark()
            case.respond(reader, key=key_of(reader), mark=mark, delay=base, exact=True)
            writer = case.allocate(2, key=True, key_index=write_record, mark=mark,
                                   delay=base + offset, exact=True, depend=False)
            case.set_mark(mark)
            case.quiet()
            case.respond(writer, key=key_of(writer))
            case.quiet()
    case.finish(queues=(0, 1, 2, 3))
    return case


def keys(num_qp):
    case = Case("keys", seed=15, num_qp=num_qp)
    case.preamble()
    for q in range(6):
        case.enable(q, 64)
    case.quiet()

    # pass and fail
    for n in range(8):
        respond_with_key(case, case.allocate(n % 4, key=True))
        command = case.allocate(n % 4, key=True)
        case.respond(command, key=wrong_key(case, command))
        command = case.allocate(n % 4, key=True)
        case.respond(command, key=wrong_key(case, command), status=0x0123 + n)
        command = case.allocate(n % 4, key=False)
        case.respond(command, key=case.random.randrange(1 << 32))
        command = case.allocate(n % 4, key=True)
        case.respond(command)
        case.respond(command, key=key_of(command))
        command = case.allocate(n % 4, key=True)
        case.respond(command, key=key_of(command), status=0x2000 | n)
    case.quiet()

    # a record freed once is not freed again
    first = case.allocate(0, key=True)
    case.respond(first, key=key_of(first))
    case.quiet()
    again = case.allocate(0, key=False, key_index=first.key_index)
    case.respond(again, key=key_of(first))
    case.quiet()

    # freed keys held at address translation with responses flowing
    case.policy(KNOB_KEY_READY, READY_LOW)
    plan = []
    for n in range(100):
        if n in (3, 30, 55, 80):
            plan.append((case.allocate(4, key=True), True))
        elif n % 5 == 1:
            plan.append((case.allocate(4), False))
        else:
            plan.append((case.allocate(n % 4), False))
    case.wait_alc(len(case.alc))
    case.wait(2 * RSP_AFTER_ALC)
    case.window_start(0)
    for command, keyed in plan:
        case.respond(command, key=key_of(command) if keyed else None)
    case.wait_rsp(len(case.rsp))
    case.window_end(0, 1000, 0)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()

    # random key back-pressure at full rate
    case.policy(KNOB_KEY_READY, READY_RANDOM, 80)
    stream(case, lambda n: n % 6, 300, lead=64, keyed=1.0)
    case.quiet()
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()
    barrier_lists(case)
    barrier_drills(case, num_qp, passes=(0, 1, 2))
    neighbour_picks(case, num_qp)
    relinked_barriers(case, lists=range(20, 29), steps=80, other=29)
    unwaited_links(case, queue=30, other=31, lengths=range(36, 44))
    interleaved_lists(case, queues=(13, 14, 15, 16))
    entry_sweep(case, queues=(9, 10, 11, 12))

    # the free list rebuilt by the interleaved drains is used to its last entry
    fill_staging(case, 17)
    case.finish(queues=(0, 4, num_qp - 1))
    return case


def keyed_list(case, queue, unkeyed, credits, settle=None):
    for _ in range(unkeyed):
        case.respond(case.allocate(queue))
    respond_with_key(case, case.allocate(queue, key=True))
    case.quiet()
    case.dma_return(credits)
    if settle is not None:
        case.wait(settle)
        case.expect_left()
    case.quiet()


def barrier_lists(case):
    # lists are built with no credit, so each one drains only when credits are returned
    for q in (6, 7, 8):
        case.enable(q, 64)
    case.quiet()

    # the first key held lands on 6 modulo 64, so its number has bit 1 set and bit 5 clear
    while case.keys_freed % 64 != 6:
        respond_with_key(case, case.allocate(0, key=True))
    case.quiet()
    case.policy(KNOB_DMA_HOLD, 1)
    for _ in range(DMA_BUFFER):
        case.respond(case.allocate(4))
    case.quiet()
    case.policy(KNOB_KEY_READY, READY_LOW)

    # keyed second entry while the accept count already equals its key number
    keyed_list(case, 5, unkeyed=1, credits=1)

    # unkeyed third entry, numbered as the key behind it
    keyed_list(case, 7, unkeyed=3, credits=3, settle=30)

    # keyed third entry reaches the head by two picks in consecutive cycles
    keyed_list(case, 8, unkeyed=2, credits=8, settle=30)
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()


def burn_keys(case, queue, number):
    # keys freed with the link open until the next one gets the wanted number modulo 64
    count = (number - case.keys_freed) % 64
    if count:
        stream(case, lambda n: queue, count, lead=32, keyed=1.0)
    case.quiet()


def barrier_drill(case, queue, offset):
    # the queue is filled first, so every later completion is staged and a pick
    # happens only when a slot or a key is released
    case.host_mode(queue, HOST_HOLD)
    fill = [case.allocate(queue) for _ in range(3)]
    keyed = (True, True, False, True, False, False, True, True, False)
    listed = [case.allocate(queue, key=k) for k in keyed]
    for command in fill + listed:
        respond_with_key(case, command)
    case.wait_rsp(len(case.rsp))
    case.wait(offset)

    # head key taken while the head waits for a slot, so the accept count equals
    # the number of the keyed second entry
    case.take_keys(1)
    case.wait(offset % 4)
    case.host_mode(queue, HOST_CONSUME, 2)
    check_left(case)

    # keyed second entry released at the head, keyed fourth entry refilled behind
    # an unkeyed entry that carries its number
    case.take_keys(1)
    check_left(case)
    case.host_mode(queue, HOST_CONSUME, 3)
    check_left(case)

    # two keys on consecutive edges, the second one for an entry two places back
    case.take_keys(2)
    check_left(case)
    case.host_mode(queue, HOST_CONSUME, 3)
    check_left(case)

    # key of a two-entry list taken near a keyed push onto it
    respond_with_key(case, case.allocate(queue, key=True))
    case.wait_rsp(len(case.rsp))
    case.wait(offset % 7)
    case.take_keys(1)
    check_left(case)
    case.take_keys(1)
    case.host_mode(queue, HOST_PROMPT)
    case.quiet(12)


def barrier_drills(case, num_qp, passes):
    # every queue runs the same drill at size 4, one queue at a time. Pass p starts
    # at key number 21p, and the drills follow in queue order, so that over passes
    # 0, 1 and 2 each keyed entry of a queue's drill sees every bit of its key
    # number both set and clear.
    if case.dma_hold:
        case.policy(KNOB_DMA_HOLD, 0)
    for q in range(num_qp):
        case.enable(q, 4)
    case.quiet()
    for number in passes:
        burn_keys(case, 0, 21 * number)
        case.policy(KNOB_KEY_READY, READY_LOW)
        for q in range(num_qp):
            barrier_drill(case, q, (q + 5 * number) % 12)
        case.policy(KNOB_KEY_READY, READY_HIGH)
        case.quiet()


def neighbour_picks(case, num_qp):
    # a two-entry list whose keyed second entry waits while the queue numbered one
    # bit 0 away is picked, with a later key number in the pipeline at that pick
    for q in range(num_qp):
        case.enable(q, 2)
    case.quiet()
    case.policy(KNOB_KEY_READY, READY_LOW)
    for side in (0, 1):
        for start in range(0, num_qp, 6):
            waiting = [q for q in range(start, min(start + 6, num_qp)) if q % 2 == side]
            picked = [q ^ 1 for q in waiting]
            for q in waiting + picked:
                case.host_mode(q, HOST_HOLD)
            for q in waiting:
                case.respond(case.allocate(q))
                case.respond(case.allocate(q))
                respond_with_key(case, case.allocate(q, key=True))
            for q in picked:
                case.respond(case.allocate(q))
                case.respond(case.allocate(q))
            case.quiet(12)
            for q in picked:
                case.host_mode(q, HOST_PROMPT)
            case.quiet(12)
            case.take_keys(len(waiting))
            case.quiet(12)
            for q in waiting:
                case.host_mode(q, HOST_PROMPT)
            check_left(case)
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()


def relinked_barriers(case, lists, steps, other):
    # each step builds a held list of two unkeyed and eight keyed entries, whose key
    # numbers start on a multiple of 8, and takes every key. The list of eight steps
    # before, on another of the nine queues, has the same numbers, so the step's first six keyed pushes wait on the
    # numbers of its first six entries. It is released after them and must drain,
    # since the links to its last two entries, numbered 6 and 7 modulo 8, were
    # cleared by their own keys and no push has waited on those numbers since. An
    # unkeyed response after every batch puts a later key number in the pipeline.
    case.enable(other, 64)
    for q in lists:
        case.enable(q, 2)
    case.quiet()
    burn_keys(case, other, 0)
    case.policy(KNOB_KEY_READY, READY_LOW)
    for step in range(steps):
        queue = lists[step % len(lists)]
        case.host_mode(queue, HOST_HOLD)
        for _ in range(3):
            case.respond(case.allocate(queue))
        for batch, release in ((4, False), (2, True), (2, False)):
            for _ in range(batch):
                respond_with_key(case, case.allocate(queue, key=True))
            case.respond(case.allocate(other))
            case.quiet(12)
            case.take_keys(batch)
            case.quiet(12)
            if release and step >= 8:
                case.host_mode(lists[(step - 8) % len(lists)], HOST_PROMPT)
                check_left(case)
    for q in lists:
        case.host_mode(q, HOST_PROMPT)
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()


def unwaited_links(case, queue, other, lengths):
    # a held list of unkeyed entries carries the number of the next key. Much later
    # a key with that number is pushed right behind another waiting push, and the
    # list must still drain before that key is taken, since none of its entries
    # waited at its own push. Each list is one entry longer than the one before, so
    # the lists start at different places of the free list.
    case.enable(queue, 2)
    case.enable(other, 64)
    case.quiet()
    for length in lengths:
        case.host_mode(queue, HOST_HOLD)
        for _ in range(length):
            case.respond(case.allocate(queue))
        case.quiet(12)
        burn_keys(case, other, (case.keys_freed - 2) % 64)
        case.policy(KNOB_KEY_READY, READY_LOW)
        commands = [case.allocate(other, key=True) for _ in range(3)]
        for command in commands:
            case.respond(command, key=key_of(command))
        case.quiet(12)
        case.take_keys(2)
        case.quiet(12)
        case.host_mode(queue, HOST_PROMPT)
        check_left(case)
        case.take_keys(1)
        case.policy(KNOB_KEY_READY, READY_HIGH)
        case.quiet()


def entry_sweep(case, queues):
    # a held head key and 100 unkeyed entries numbered as the keyed entry behind
    # them, so each staging entry in turn holds a link to an entry that must not wait
    case.policy(KNOB_KEY_READY, READY_LOW)
    for q in queues:
        case.enable(q, 256)
        case.quiet()
        plan = [True] + [False] * 100 + [True] + [False] * 4
        commands = [case.allocate(q, key=k) for k in plan]
        for command in commands:
            respond_with_key(case, command)
        case.quiet()
        case.expect_left()
        case.take_keys(1)
        case.quiet()
        case.expect_left()
        case.take_keys(1)
        case.quiet()
        case.expect_left()
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()


def interleaved_lists(case, queues):
    # four lists pushed in turn fill the staging buffer, and one of them is held by
    # its full host queue while the other three drain and free the entries around it
    for q in queues:
        case.enable(q, 4)
    case.quiet()
    for held in queues:
        for q in queues:
            case.host_mode(q, HOST_HOLD)
            for command in [case.allocate(q) for _ in range(3)]:
                case.respond(command)
        plan = [case.allocate(q) for _ in range(25) for q in queues]
        for command in plan:
            case.respond(command)
        case.quiet()
        for q in queues:
            if q != held:
                case.host_mode(q, HOST_PROMPT)
        case.quiet()
        case.expect_left()
        case.host_mode(held, HOST_PROMPT)
        case.quiet()


def disable(num_qp):
    case = Case("disable", seed=16, num_qp=num_qp)
    case.preamble()
    for q in range(8):
        case.enable(q, 256)
    case.quiet()

    # disable a queue with 200 commands outstanding under full-rate traffic
    victim = 7
    held = [case.allocate(victim) for _ in range(200)]
    ahead = collections.deque(case.allocate(n % 7, sequential=True) for n in range(128))
    case.wait_alc(len(case.alc))
    case.wait(2 * RSP_AFTER_ALC)
    case.window_start(0)
    first = len(case.rsp)
    total = 1400
    off = None
    for n in range(total):
        if n == 200:
            case.wait_rsp(first + 150)
            off = case.disable(victim, background=True)
        if n >= 500 and n < 700:
            command = held[n - 500]
            case.respond(command, ring_dep=off)
            continue
        if n + 128 < total:
            ahead.append(case.allocate(n % 7, sequential=True, after_rsp=first + n))
        command = ahead.popleft()
        case.respond(command)
    case.wait_rsp(len(case.rsp))
    case.window_end(0, 1000, 0)
    case.quiet()
    case.ring_read(0x12)
    case.ring_read(qp_outstanding(victim))

    # completions to a disabled queue
    for command in [case.allocate(victim) for _ in range(10)]:
        case.respond(command)
    case.quiet()

    # re-enable and run
    case.enable(victim, 64)
    for command in [case.allocate(victim) for _ in range(80)]:
        case.respond(command)
    case.quiet()
    case.ring_read(cq_tail(victim))

    # disabling frees a staged list
    q = 6
    case.disable(q)
    case.enable(q, 8)
    case.host_mode(q, HOST_HOLD)
    for command in [case.allocate(q, key=n % 2 == 0) for n in range(20)]:
        respond_with_key(case, command)
    for command in [case.allocate(5) for _ in range(10)]:
        case.respond(command)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.disable(q)
    case.quiet()
    case.ring_read(REG_STAGED)
    case.ring_read(0x12)
    case.enable(q, 8)
    for command in [case.allocate(q) for _ in range(20)]:
        case.respond(command)
    case.quiet()
    # lists several deep with key barriers on every queue, in batches that fit the buffer
    for q in range(num_qp):
        case.enable(q, 4)
    case.quiet()
    for flush in (False, True):
        for batch in (list(range(num_qp))[n::3] for n in range(3)):
            for q in batch:
                case.host_mode(q, HOST_HOLD)
            case.policy(KNOB_KEY_READY, READY_LOW)
            plan = []
            for depth in range(8):
                for n, q in enumerate(batch):
                    plan.append(case.allocate(q, key=depth == 4 and n < 5))
            for command in plan:
                respond_with_key(case, command)
            case.quiet()
            case.ring_read(REG_STAGED)
            victims = batch if flush else batch[:1]
            for q in victims:
                case.disable(q)
            case.quiet()
            case.ring_read(REG_STAGED)
            case.ring_read(0x12)
            for q in victims:
                case.enable(q, 4)
            for q in batch[len(victims):]:
                case.host_mode(q, HOST_PROMPT)
            case.quiet()
            case.ring_read(REG_STAGED)
            case.policy(KNOB_KEY_READY, READY_HIGH)
            case.quiet()

    # every queue disabled once, then a burst on each whose keyed entries make the
    # list drain while later completions are pushed onto it
    for q in range(num_qp):
        case.disable(q)
        case.enable(q, 64)
    case.quiet()
    pattern = (1, 0, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0)
    plan = [case.allocate(q, key=bool(keyed)) for q in range(num_qp) for keyed in pattern]
    case.policy(KNOB_KEY_READY, READY_RANDOM, 230)
    for command in plan:
        respond_with_key(case, command)
    case.quiet()
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()
    case.finish(queues=(5, 6, victim))
    return case


def backpressure(num_qp):
    case = Case("backpressure", seed=17, num_qp=num_qp)
    case.preamble()
    for q in range(16):
        case.enable(q, 128)
    case.quiet()

    # both readies high, every response frees a key
    _, last = stream(case, lambda n: n % 16, 600, lead=64, keyed=1.0, start_window=0)
    case.wait_rsp(last)
    case.window_end(0, 1000, 0)
    case.quiet()

    # two queues in turn through a credit gap, so their lists drain in turns while
    # pushes go on, and each read entry joins the free list behind an entry of the
    # other list; the buffer is then filled to its last entry
    for q in (0, 1):
        case.enable(q, 4096)
    case.quiet()
    first, last = stream(case, lambda n: n % 2, 4000)
    case.wait_rsp(first + 300)
    case.op(OP_POLICY, KNOB_DMA_HOLD, 1)
    case.wait(80)
    case.op(OP_POLICY, KNOB_DMA_HOLD, 0)
    case.wait_rsp(last)
    case.quiet()
    fill_staging(case, 16)

    # send retire held low until the queue backs up
    case.policy(KNOB_SR_READY, READY_LOW)
    commands = [case.allocate(n % 16) for n in range(64)]
    for command in commands:
        case.respond(command)
    case.quiet(stalled=True)
    case.expect_stall()
    case.policy(KNOB_SR_READY, READY_HIGH)
    case.quiet()

    # the staging buffer filled from one queue, on every eighth queue
    for q in range(7, num_qp, 8):
        fill_staging(case, q, count=160, idle=60)

    # random back-pressure everywhere, credits returned late
    case.policy(KNOB_SR_READY, READY_RANDOM, 100)
    case.policy(KNOB_KEY_READY, READY_RANDOM, 140)
    case.policy(KNOB_DMA_DELAY, 20, 40)
    case.policy(KNOB_DB_SKIP, 150)
    stream(case, lambda n: case.random.randrange(16), 1500, lead=64, keyed=0.5)
    case.quiet()
    case.policy(KNOB_DMA_DELAY, 2, 0)
    case.policy(KNOB_DB_SKIP, 0)
    case.policy(KNOB_SR_READY, READY_HIGH)
    case.policy(KNOB_KEY_READY, READY_HIGH)
    case.quiet()
    case.finish(queues=(0, 15))
    return case


def one_bit_apart(num_qp, q):
    return [q ^ (1 << bit) for bit in range(num_qp.bit_length()) if q ^ (1 << bit) < num_qp]


def status_sweep(case, num_qp):
    # A fault in the status select can return the field of a queue whose number
    # differs in one bit. Each enabled queue takes completions until its head,
    # and with it the tail, differs from that of every such queue, and then every
    # field of every queue is read.
    queues = case.engine.queues
    for q in range(num_qp):
        while queues[q].enabled and any(queues[q].head == queues[p].head
                                        for p in one_bit_apart(num_qp, q)):
            case.respond(case.allocate(q))
    case.quiet()
    for q in range(num_qp):
        for p in one_bit_apart(num_qp, q):
            for field in ("size", "tail", "head"):
                assert getattr(queues[q], field) != getattr(queues[p], field), \
                    "queues %d and %d share a %s" % (q, p, field)
    read_every_status(case, num_qp)


def read_every_status(case, num_qp):
    for q in range(num_qp):
        for field in range(4):
            case.ring_read(cq_config(q) + field)


def pattern_size(q):
    return 2 + (q * 37) % 500


def ring(num_qp):
    case = Case("ring", seed=18, num_qp=num_qp)
    case.preamble()

    # every register read from reset
    for address in (0x0, 0x1, 0x10, 0x11, 0x12, 0x13, 0x14, 0x18, 0x19):
        case.ring_read(address, source=SOURCE_CREDITS if address == REG_CREDITS else SOURCE_LITERAL)
    read_every_status(case, num_qp)

    # configuration writes and read-back
    for q in range(num_qp):
        case.enable(q, pattern_size(q))
        case.ring_read(cq_config(q))
    for q in range(0, num_qp, 7):
        case.ring_write(cq_config(q), (1 << 31) | 999)
        case.ring_read(cq_config(q))
        case.disable(q, size=300 + q)
        case.ring_read(cq_config(q))
        case.ring_write(cq_config(q), 77 + q)
        case.ring_read(cq_config(q))
        case.enable(q, 64)
        case.ring_read(cq_config(q))

    # a size of one is refused by an enable, and written by a disable
    q = 3
    case.disable(q)
    case.ring_write(cq_config(q), (1 << 31) | 1)
    case.ring_read(cq_config(q))
    case.ring_write(cq_config(q), 1)
    case.ring_read(cq_config(q))
    case.enable(q, 64)
    case.ring_read(cq_config(q))

    # a different outstanding count on every queue pair, so that a read of one
    # queue pair never shows the count of a neighbour one bit away
    held = []
    for q in range(num_qp):
        held += [case.allocate(q) for _ in range(1 + q % 21)]
    case.quiet()
    for q in range(num_qp):
        case.ring_read(qp_outstanding(q))
    for command in held:
        case.respond(command)
    case.quiet()
    for q in range(num_qp):
        case.ring_read(qp_outstanding(q))

    # allocates over live commands carry one count up across its 11-bit wrap, and a
    # response brings it back down across the wrap
    pair = 6
    pool = [index for index in range(CMD_ENTRIES - 16, CMD_ENTRIES)]
    live = {}
    for n in range(2046):
        command = case.allocate(pair, index=pool[n % len(pool)])
        live[command.index] = command
    case.quiet()
    case.ring_read(qp_outstanding(pair))
    for n in range(2):
        command = case.allocate(pair, index=pool[n])
        live[command.index] = command
        case.quiet()
        case.ring_read(qp_outstanding(pair))
    case.respond(live.pop(pool[0]))
    case.quiet()
    case.ring_read(qp_outstanding(pair))
    for command in live.values():
        case.respond(command)
    case.quiet()
    case.ring_read(qp_outstanding(pair))

    # a head equal to the size is refused on every queue
    for q in range(num_qp):
        case.doorbell(q, case.engine.queues[q].size)
    case.quiet()
    case.ring_read(0x13)

    # read-only registers written
    for address in (0x0, 0x1, 0x18, 0x19, cq_tail(3), cq_head(3), qp_outstanding(3)):
        case.ring_write(address, 0x12345678)
        case.ring_read(address, source=SOURCE_CREDITS if address == REG_CREDITS else SOURCE_LITERAL)

    # counters counted, read and cleared by a write
    for command in [case.allocate(q) for q in range(8)]:
        case.respond(command, key=case.random.randrange(1 << 32))
    case.respond(cid=0x3FF, queue_pair=1)
    case.allocate(num_qp + 3)
    case.doorbell(num_qp, 0)
    case.quiet()
    case.disable(1)
    case.doorbell(1, 0)
    case.respond(case.allocate(1))
    case.quiet()
    for address in (0x10, 0x11, 0x12, 0x13, 0x14):
        case.ring_read(address)
        case.ring_write(address, 0xFFFFFFFF)
        case.ring_read(address)

    # status of every queue against its neighbours; queue 3 goes back to the
    # size of the pattern, since the size-one check left it at 64 like queue 7
    case.enable(3, pattern_size(3))
    status_sweep(case, num_qp)

    # unmapped addresses and a nonzero top field
    for address in (0x2, 0xF, 0x15, 0x17, 0x1A, 0x20, 0xFFF, 0x1000 + 4 * num_qp,
                    0x1000 + 4 * num_qp + 3, 0x2000, 0x3FFFFF, 0x400000, 0x800001,
                    0xC01000, 0x400010):
        case.ring_read(address)
        case.ring_write(address, 0xA5A5A5A5)

    # a second request before the first is answered is dropped
    for address in (0x0, 0x1, cq_config(4), 0x10):
        case.ring_read(address, flags=RING_DOUBLE)

    # answer held behind occupied frames
    for fill in (1, 5, 40):
        case.ring_read(0x0, fill=fill)
        case.ring_read(cq_config(2), fill=fill)

    # traffic for other nodes, then accesses among random traffic
    for _ in range(40):
        node = (NODE_ID + 1 + case.random.randrange(63)) % 64
        opcode = case.random.randrange(4)
        case.ring_pass(ring_frame(opcode, node, case.random.randrange(1 << 24),
                                  case.random.randrange(1 << 32)))
    case.ring_pass(ring_frame(OP_ANSWER, NODE_ID, 0x400000, 0x1234))
    case.policy(KNOB_RING_FILL, 2, 160)
    for address in (0x0, 0x1, 0x10, cq_config(5), cq_tail(5), 0x3):
        case.ring_read(address)
    case.policy(KNOB_RING_FILL, 0)
    case.finish(queues=(0, 7, num_qp - 1))
    return case


def core_reset(num_qp):
    case = Case("core_reset", seed=19, num_qp=num_qp)
    case.preamble()

    # mid-traffic reset with all, one and no credits at the engine
    for held in ("all", "one", "none"):
        case.enable(0, 2)
        for q in (1, 2):
            case.enable(q, 64)
        case.quiet()
        case.host_mode(0, HOST_HOLD)
        if held == "all":
            traffic = 0
        elif held == "one":
            case.respond(case.allocate(0))
            case.quiet()
            case.policy(KNOB_DMA_HOLD, 1)
            for command in [case.allocate(1) for _ in range(DMA_BUFFER - 1)]:
                case.respond(command)
            traffic = 0
        else:
            case.policy(KNOB_DMA_HOLD, 1)
            for command in [case.allocate(1) for _ in range(DMA_BUFFER + 5)]:
                case.respond(command)
            traffic = 2
        case.quiet()
        case.ring_read(REG_CREDITS, source=SOURCE_CREDITS)
        for command in [case.allocate(traffic) for _ in range(60)]:
            case.respond(command)
        case.wait_rsp(len(case.rsp) - 30)
        case.core_reset()

        # first cycle allowed after the reset
        case.doorbell(0, 0)
        case.respond(cid=0x0001, queue_pair=0)
        first = case.allocate(0)
        case.quiet()
        case.ring_read(0x13)
        case.ring_read(0x10)
        case.ring_read(cq_config(0))
        case.ring_read(REG_CREDITS, source=SOURCE_CREDITS)
        case.respond(first)
        for q in (0, 1, 2):
            case.enable(q, 32)
        case.quiet()
        commands = [case.allocate(n % 3, key=n % 2 == 0) for n in range(60)]
        for command in commands:
            respond_with_key(case, command)
        case.quiet()
        case.ring_read(REG_CREDITS, source=SOURCE_CREDITS)
        case.ring_read(0x12)

    # ring accesses through a long core reset
    case.enable(3, 16)
    case.quiet()
    mark = case.new_mark()
    for n in range(24):
        case.ring_read(0x0, allowed=DATA | ERROR, mark=mark, delay=1, background=True)
    case.set_mark(mark)
    case.core_reset(200)
    case.op(OP_WAIT_RING, case.ring_released)
    case.ring_read(cq_config(3))

    # a write in each ring cycle of a minimum-length reset is never performed
    for offset in range(0, 6):
        case.enable(3, 16)
        case.quiet()
        mark = case.new_mark()
        case.ring_write(cq_config(3), 20, allowed=DONE | ERROR, mark=mark, delay=offset,
                        background=True, apply=False)
        case.ring_read(0x0, allowed=DATA | ERROR, background=True)
        case.set_mark(mark)
        case.core_reset()
        case.op(OP_WAIT_RING, case.ring_released)
        case.ring_read(cq_config(3))

    # a read started ahead of the reset
    for offset in range(0, 14):
        mark = case.new_mark()
        case.ring_read(0x1, allowed=DATA | ERROR, mark=mark, delay=0, background=True)
        case.set_mark(mark)
        case.wait(offset)
        case.core_reset()
        case.op(OP_WAIT_RING, case.ring_released)
    case.preamble()
    case.finish(queues=(0, 1, 2))
    return case


def ring_reset(num_qp):
    case = Case("ring_reset", seed=20, num_qp=num_qp)
    case.preamble()
    for q in range(4):
        case.enable(q, 64)
    case.quiet()

    # background traffic that a ring reset must not disturb
    background = [case.allocate(n % 4) for n in range(120)]
    case.policy(KNOB_RSP_GAP, 230)
    for command in background:
        case.respond(command)

    # ring reset in each ring cycle of a read and of a write
    for offset in range(0, 8):
        mark = case.new_mark()
        case.ring_read(0x1, allowed=DATA, flags=RING_ABORTABLE, mark=mark, delay=1,
                       background=True)
        case.set_mark(mark)
        case.ring_reset(delay=offset + 1)
        case.op(OP_WAIT_RING, case.ring_released)
        case.ring_read(0x1)
    for offset in range(0, 8):
        q = 4 + offset
        mark = case.new_mark()
        case.ring_write(cq_config(q), (1 << 31) | 48, flags=RING_ABORTABLE, mark=mark,
                        delay=1, background=True, apply=False)
        case.set_mark(mark)
        case.ring_reset(delay=offset + 1)
        case.op(OP_WAIT_RING, case.ring_released)
        case.enable(q, 48)
        case.ring_read(cq_config(q))
    case.policy(KNOB_RSP_GAP, 0)
    case.quiet()

    # resets at minimum length alone and together, at random moments
    for kind in ("core", "ring", "both", "core", "both", "ring"):
        commands = [case.allocate(n % 4) for n in range(40)]
        for command in commands:
            case.respond(command, gap=case.random.randrange(3))
        case.wait_rsp(len(case.rsp) - case.random.randrange(5, 30))
        case.wait(case.random.randrange(8))
        if kind == "ring":
            case.ring_reset()
            case.quiet()
        else:
            case.core_reset(ring_length=RING_RESET_CYCLES if kind == "both" else 0,
                            ring_offset=case.random.randrange(20))
            case.preamble()
            for q in range(4):
                case.enable(q, 64)
            case.quiet()

    # resets in each core cycle of a ring access
    for kind in ("core", "both"):
        for offset in range(0, 44, 3 if kind == "both" else 1):
            mark = case.new_mark()
            flags = RING_ABORTABLE if kind == "both" else 0
            case.ring_read(0x0, allowed=DATA | ERROR, flags=flags, mark=mark, delay=1,
                           background=True)
            case.set_mark(mark)
            case.wait(offset + 2)
            case.core_reset(ring_length=RING_RESET_CYCLES if kind == "both" else 0)
            case.op(OP_WAIT_RING, case.ring_released)
        case.preamble()
    for q in range(2):
        case.enable(q, 16)
    functional = [case.allocate(q % 2, key=True) for q in range(20)]
    for command in functional:
        case.respond(command, key=key_of(command))
    case.quiet()
    case.finish(queues=(0, 1, 4, 11))
    return case


def random_mix(num_qp, seed):
    case = Case("random_%d" % seed, seed=100 + seed, num_qp=num_qp)
    rng = case.random
    case.preamble()
    queues = sorted(rng.sample(range(num_qp), 12))
    for q in queues:
        case.enable(q, rng.choice((2, 3, 5, 16, 64, 300)))
    case.quiet()
    case.policy(KNOB_SR_READY, READY_RANDOM, rng.randrange(60, 250))
    case.policy(KNOB_KEY_READY, READY_RANDOM, rng.randrange(60, 250))
    case.policy(KNOB_DMA_DELAY, rng.randrange(1, 6), rng.randrange(0, 30))
    case.policy(KNOB_DB_SKIP, rng.randrange(0, 200))
    case.policy(KNOB_RSP_GAP, rng.randrange(0, 120))
    case.policy(KNOB_ALC_GAP, rng.randrange(0, 120))
    case.policy(KNOB_RING_FILL, 2, rng.randrange(0, 200))
    live = []
    for phase in range(6):
        for _ in range(400):
            choice = rng.random()
            if choice < 0.45 or not live:
                if choice < 0.01:
                    case.allocate(num_qp + rng.randrange(256 - num_qp))
                    continue
                command = case.allocate(rng.choice(queues), key=rng.random() < 0.5)
                live.append(command)
            elif choice < 0.85:
                command = live.pop(rng.randrange(len(live)))
                if command.key_present and rng.random() < 0.7:
                    key = key_of(command) if rng.random() < 0.8 else wrong_key(case, command)
                elif rng.random() < 0.1:
                    key = rng.randrange(1 << 32)
                else:
                    key = None
                status = 0 if rng.random() < 0.8 else rng.randrange(1 << 15)
                case.respond(command, key=key, status=status, gap=rng.randrange(2))
                if rng.random() < 0.05:
                    case.respond(command, key=key)
            elif choice < 0.9 and live:
                command = rng.choice(live)
                case.respond(cid=command.cid ^ (1 << (10 + rng.randrange(6))),
                             queue_pair=command.queue_pair)
            elif choice < 0.93:
                case.respond(cid=rng.randrange(1 << 16), queue_pair=rng.randrange(num_qp))
            elif choice < 0.95:
                q = rng.randrange(num_qp)
                if case.host[q].size == 0:
                    case.doorbell(q, rng.randrange(1 << 16))
                else:
                    case.doorbell(q, case.host[q].size + rng.randrange(100))
        case.quiet()
        q = rng.choice(queues)
        if phase % 2 == 0:
            case.host_mode(q, HOST_HOLD)
        else:
            for h in queues:
                if case.host[h].mode != HOST_PROMPT:
                    case.host_mode(h, HOST_PROMPT)
            # a released small queue drains one slot per doorbell, which can outlast
            # the counter read, so the staged count waits for it
            case.quiet()
        case.ring_read(0x10)
        case.ring_read(REG_STAGED)
        if phase == 3:
            victim = rng.choice(queues)
            case.disable(victim)
            case.quiet()
            case.enable(victim, rng.choice((4, 32)))
        if phase == 4 and seed == 2:
            case.core_reset()
            live = []
            case.preamble()
            for q in queues:
                case.enable(q, rng.choice((2, 16, 300)))
            case.quiet()
    for command in live:
        case.respond(command)
    case.quiet()
    case.policy(KNOB_RSP_GAP, 0)
    case.policy(KNOB_ALC_GAP, 0)
    case.policy(KNOB_RING_FILL, 0)
    case.finish(queues=queues[:3])
    return case


BUILDERS = {
    "flood": flood,
    "shift": shift,
    "order": order,
    "stale": stale,
    "keys": keys,
    "disable": disable,
    "backpressure": backpressure,
    "ring": ring,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "random_1": lambda num_qp: random_mix(num_qp, 1),
    "random_2": lambda num_qp: random_mix(num_qp, 2),
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expected results")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--num-qp", type=int, default=48)
    parser.add_argument("cases", nargs="*", default=sorted(BUILDERS))
    args = parser.parse_args()
    for name in args.cases:
        case = BUILDERS[name](args.num_qp)
        case.write(args.out)
        print("%-14s %6d responses %6d allocates %5d ring %5d completions"
              % (name, len(case.rsp), len(case.alc), len(case.ring), len(case.cpl)))


if __name__ == "__main__":
    main()
