import os
import random
import re

from rce_model import (Engine, Command, rsp_data, ring_frame, cq_config, STATUS_DONE,
                       OP_WRITE, OP_READ, CMD_ENTRIES, KEY_ENTRIES, GENERATIONS)

# The clocks, resets, script codes and bench sizes are the benches' set-up
# (tb/rce_tb_setup.svh), read from there so that the stimulus and the benches
# agree: NODE_ID, CORE_RESET_CYCLES, RING_RESET_CYCLES, MAX_*, OP_*, KNOB_*,
# READY_*, HOST_*, WINDOW_*, RING_*, SOURCE_*, RSP_AFTER_ALC, ALC_AFTER_RSP and
# DMA_BUFFER.
SETUP = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tb", "rce_tb_setup.svh")
LOCALPARAM = re.compile(r"^\s*localparam\s+(int|real)\s+(\w+)\s*=\s*(-?[0-9.]+)\s*;", re.M)


def read_setup(path=SETUP):
    with open(path) as handle:
        found = LOCALPARAM.findall(handle.read())
    assert found, "no localparam in %s" % path
    return {name: float(value) if kind == "real" else int(value) for kind, name, value in found}


globals().update(read_setup())


class HostQueue:
    def __init__(self):
        self.size = 0
        self.mode = HOST_PROMPT
        self.consumed = 0
        self.written = 0


class Case:
    def __init__(self, name, seed=1, num_qp=64):
        self.name = name
        self.num_qp = num_qp
        self.random = random.Random(seed)
        self.engine = Engine(num_qp)
        self.alc = []
        self.rsp = []
        self.ring = []
        self.script = []
        self.sr = []
        self.key = []
        self.cpl = []
        self.epoch = 0
        self.marks = 0
        self.ring_released = 0
        self.next_generation = [self.random.randrange(GENERATIONS) for _ in range(CMD_ENTRIES)]
        self.sequential_index = 0
        self.dma_buffer = DMA_BUFFER
        # the bench keeps its policies through a core reset
        self.key_mode = READY_HIGH
        self.reset_partners()

    def reset_partners(self):
        self.host = [HostQueue() for _ in range(self.num_qp)]
        self.dma_hold = False
        self.credits = self.dma_buffer
        self.key_hold = False
        self.keys_freed = 0
        self.keys_accepted = 0
        self.ambiguous = False
        self.alc_of_index = [None] * CMD_ENTRIES
        self.last_rsp_of_index = [-1] * CMD_ENTRIES
        self.last_rsp_of_key = [-1] * KEY_ENTRIES
        self.key_busy = [False] * KEY_ENTRIES

    # script

    def op(self, code, a=0, b=0, c=0, d=0):
        self.script.append((code, a, b, c, d))

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def mark(self):
        self.marks += 1
        assert self.marks < 256
        self.op(OP_MARK, self.marks)
        return self.marks

    def new_mark(self):
        self.marks += 1
        assert self.marks < 256
        return self.marks

    def set_mark(self, mark):
        self.op(OP_MARK, mark)

    def quiet(self, cycles=40, stalled=False):
        self.op(OP_QUIET, cycles, int(stalled))
        self.settle()

    def policy(self, knob, b=0, c=0):
        self.op(OP_POLICY, knob, b, c)
        if knob == KNOB_DMA_HOLD:
            # a hold is set only on a quiet engine, which then owns every credit
            self.dma_hold = bool(b)
            if b:
                self.credits = self.dma_buffer
            self.settle()
        if knob == KNOB_KEY_READY:
            self.key_mode = b
            if b == READY_LOW:
                self.key_hold = True
            else:
                self.key_hold = False
                self.keys_accepted = self.keys_freed
                self.settle()

    def take_keys(self, count):
        # ready high for exactly count edges while the freed-key link is held, so
        # address translation takes the next count keys one an edge
        assert self.key_hold and self.keys_freed - self.keys_accepted >= count
        self.op(OP_POLICY, KNOB_KEY_READY, READY_HIGH)
        if count > 1:
            self.wait(count - 1)
        self.op(OP_POLICY, KNOB_KEY_READY, READY_LOW)
        self.keys_accepted += count
        self.settle()

    def dma_return(self, count):
        self.op(OP_DMA_RETURN, count)
        self.credits += count
        self.settle()

    def wait_rsp(self, count):
        self.op(OP_WAIT_RSP, count)

    def wait_alc(self, count):
        self.op(OP_WAIT_ALC, count)

    def window_start(self, window):
        self.op(OP_WINDOW_START, window)

    def window_end(self, window, rsp_rate=0, cpl_rate=0, flags=0):
        self.op(OP_WINDOW_END, window, rsp_rate, cpl_rate, flags)

    def expect_stall(self):
        self.op(OP_EXPECT_STALL)

    def expect_left(self):
        self.op(OP_EXPECT_LEFT, len(self.cpl))

    def host_mode(self, queue, mode, count=0):
        self.op(OP_HOST, queue, mode, count)
        host = self.host[queue]
        host.mode = mode
        if mode == HOST_CONSUME:
            host.consumed = min(host.written, host.consumed + count)
            self.engine.doorbell(queue, host.consumed % host.size)
        if mode == HOST_PROMPT:
            host.consumed = host.written
            if host.size:
                self.engine.doorbell(queue, host.consumed % host.size)
        self.settle()

    def doorbell(self, queue, head):
        self.op(OP_DOORBELL, queue, head)
        assert not self.engine.doorbell(queue, head), "a raw doorbell must be one that is ignored"

    def shift(self, cycles):
        self.op(OP_SHIFT, cycles)

    def core_reset(self, length=CORE_RESET_CYCLES, ring_length=0, ring_offset=0):
        self.op(OP_CORE_RESET, length, ring_length, ring_offset)
        self.engine.reset()
        self.epoch += 1
        assert self.epoch < 256
        self.reset_partners()

    def ring_reset(self, length=RING_RESET_CYCLES, delay=0):
        self.op(OP_RING_RESET, length, delay)

    # completions

    def settle(self):
        engine = self.engine
        while True:
            postable = {}
            for q in range(self.num_qp):
                queue = engine.queues[q]
                eligible = 0
                for completion in queue.waiting:
                    if completion.barrier > self.keys_accepted:
                        break
                    eligible += 1
                count = min(eligible, queue.free_slots())
                if count:
                    postable[q] = count
            if not postable:
                break
            if self.dma_hold:
                if sum(postable.values()) > self.credits and len(postable) > 1:
                    self.ambiguous = True
                if self.credits == 0:
                    break
            for q in postable:
                if self.dma_hold and self.credits == 0:
                    break
                completion = engine.post(q, limit=1)[0]
                if self.dma_hold:
                    self.credits -= 1
                self.emit_completion(completion)
                host = self.host[q]
                host.written += 1
                if host.mode == HOST_PROMPT:
                    host.consumed = host.written
                    engine.doorbell(q, host.consumed % host.size)
        if engine.staged() == 0:
            self.ambiguous = False

    def emit_completion(self, completion):
        self.cpl.append((completion.cpl_data(), completion.rsp_index,
                         completion.barrier, self.epoch))

    # streams

    def pick_index(self, index=None, sequential=False):
        if index is not None:
            return index
        if sequential:
            for _ in range(CMD_ENTRIES):
                index = self.sequential_index
                self.sequential_index = (self.sequential_index + 1) % CMD_ENTRIES
                if not self.engine.cmd_valid[index]:
                    return index
            raise RuntimeError("command table full")
        free = [i for i in range(CMD_ENTRIES) if not self.engine.cmd_valid[i]]
        return self.random.choice(free)

    def pick_key_index(self, key_index=None):
        if key_index is not None:
            return key_index
        while True:
            k = self.random.randrange(KEY_ENTRIES)
            if not self.key_busy[k]:
                return k

    def allocate(self, queue_pair, key=False, index=None, key_index=None,
                 sequential=False, mark=0, delay=0, exact=False, gap=0,
                 ring_dep=0, depend=True, after_rsp=None):
        index = self.pick_index(index, sequential)
        k = self.pick_key_index(key_index)
        generation = self.next_generation[index]
        self.next_generation[index] = (generation + 1) % GENERATIONS
        remote_key = self.random.randrange(1, 1 << 32) if key else self.random.randrange(1 << 32)
        command = Command(index, generation, self.random.randrange(1 << 16), queue_pair,
                          self.random.randrange(1 << 16), k, remote_key, key)
        dep = -1
        if depend:
            dep = max(self.last_rsp_of_index[index], self.last_rsp_of_key[k])
        if after_rsp is not None:
            dep = max(dep, after_rsp)
        word = command.alc_data(self.random.randrange(1 << 29))
        accepted = self.engine.allocate(word)
        position = len(self.alc)
        self.alc.append((word, dep, mark, delay, self.epoch, int(exact), ring_dep, gap,
                         len(self.script)))
        if accepted is not None:
            self.alc_of_index[index] = position
            if key:
                self.key_busy[k] = True
        command.alc_position = position
        command.valid = accepted is not None
        return command

    def respond(self, command=None, cid=None, queue_pair=None, key=None, status=0,
                mark=0, delay=0, exact=False, gap=0, ring_dep=0, depend=True,
                after_alc=None, reserved=None, timed=False, probe=False):
        if command is not None:
            cid = command.cid if cid is None else cid
            queue_pair = command.queue_pair if queue_pair is None else queue_pair
        index = cid & 0x3FF
        dep = -1
        if depend and self.alc_of_index[index] is not None:
            dep = self.alc_of_index[index]
        if after_alc is not None:
            dep = max(dep, after_alc)
        if reserved is None:
            reserved = self.random.randrange(1 << 31)
        word = rsp_data(cid, queue_pair, status=status, phase=self.random.randrange(2),
                        sq_head=self.random.randrange(1 << 16),
                        specific=self.random.randrange(1 << 64), key=key,
                        reserved=reserved)
        position = len(self.rsp)
        if probe:
            self.check_uncontended(queue_pair, key is not None)
        self.rsp.append((word, dep, mark, delay, self.epoch, int(exact), ring_dep, gap,
                         len(self.script), int(timed), int(probe)))
        self.last_rsp_of_index[index] = max(self.last_rsp_of_index[index], position)
        outcome = self.engine.respond(word)
        if outcome.matched:
            entry = self.engine.table[index]
            self.last_rsp_of_key[entry.key_index] = position
            self.key_busy[entry.key_index] = False
            self.sr.append((outcome.retire, position, self.epoch))
        if outcome.freed_key is not None:
            self.key.append((outcome.freed_key, position, self.epoch))
            self.keys_freed += 1
            if not self.key_hold:
                self.keys_accepted = self.keys_freed
        if outcome.completion is not None:
            outcome.completion.rsp_index = position
            outcome.completion.barrier = self.keys_freed if outcome.freed_key is not None else 0
            self.settle()
        if probe:
            assert outcome.completion is not None and (outcome.freed_key is not None) == (key is not None), \
                "a latency probe must complete, and free a key exactly when it carries one"
        return outcome

    def check_uncontended(self, queue, keyed):
        # The interface's latency holds without contention: nothing staged, so no
        # list, no drain pick and no staged entry waiting on a credit, every credit
        # at the engine, room in the host queue, and for a response that frees a
        # key, key_ready high with the freed-key queue empty. The script must have
        # let the engine go quiet just before, so that nothing is in flight.
        engine = self.engine
        assert self.script and self.script[-1][0] == OP_QUIET, "a latency probe follows a quiet step"
        assert engine.staged() == 0 and not self.dma_hold, "a latency probe needs an idle drain"
        assert engine.queues[queue].enabled and engine.queues[queue].free_slots() > 0
        assert self.host[queue].mode == HOST_PROMPT
        if keyed:
            assert self.key_mode == READY_HIGH and self.keys_accepted == self.keys_freed

    # register ring

    def ring_op(self, frame, expect=0, mask=0xFFFFFFFF, allowed=0, source=SOURCE_LITERAL,
                mark=0, delay=0, flags=0, fill=0, background=False):
        self.ring.append((frame, expect, mask, allowed, source, mark, delay, flags, fill))
        self.ring_released = len(self.ring)
        self.op(OP_RING, self.ring_released)
        if not background:
            self.op(OP_WAIT_RING, self.ring_released)
        return self.ring_released

    def ring_write(self, address, data, allowed=None, apply=True, **options):
        status = self.engine.write_register(address, data) if apply else STATUS_DONE
        if allowed is None:
            allowed = 1 << status
        frame = ring_frame(OP_WRITE, NODE_ID, address, data)
        return self.ring_op(frame, 0, 0xFFFFFFFF, allowed, **options)

    def ring_read(self, address, expect=None, mask=0xFFFFFFFF, allowed=None, **options):
        if options.get("source", SOURCE_LITERAL) == SOURCE_LITERAL and address in (0x19, 0x18):
            assert not self.ambiguous, "staged count depends on the drain order"
        status, value = self.engine.read_register(address)
        if allowed is None:
            allowed = 1 << status
        if expect is None:
            expect = value
        frame = ring_frame(OP_READ, NODE_ID, address, 0)
        return self.ring_op(frame, expect, mask, allowed, **options)

    def ring_pass(self, frame, **options):
        return self.ring_op(frame, flags=RING_NO_ANSWER, **options)

    def enable(self, queue, size):
        if self.engine.queues[queue].enabled:
            self.disable(queue)
        self.ring_write(cq_config(queue), (1 << 31) | size)
        self.op(OP_HOST_QUEUE, queue, size)
        host = self.host[queue]
        host.size = size
        host.mode = HOST_PROMPT
        host.consumed = 0
        host.written = 0

    def disable(self, queue, size=None, **options):
        assert not self.ambiguous, "staged entries at a disable depend on the drain order"
        size = self.engine.queues[queue].size if size is None else size
        position = self.ring_write(cq_config(queue), size, **options)
        self.op(OP_HOST_QUEUE, queue, 0)
        self.host[queue].size = 0
        return position

    def check_counters(self, queues=()):
        for address in (0x10, 0x11, 0x12, 0x13, 0x14):
            self.ring_read(address)
        self.ring_read(0x19)
        self.ring_read(0x18, source=SOURCE_CREDITS)
        for q in queues:
            for field in range(4):
                self.ring_read(cq_config(q) + field)

    def preamble(self):
        self.ring_read(0x000000)
        self.ring_read(0x000001)

    def finish(self, queues=()):
        if self.dma_hold:
            self.policy(KNOB_DMA_HOLD, 0)
        for q in range(self.num_qp):
            if self.host[q].size and self.host[q].mode != HOST_PROMPT:
                self.host_mode(q, HOST_PROMPT)
        self.quiet(60)
        assert self.engine.staged() == 0, "completions left staged at the end"
        self.check_counters(queues)
        self.op(OP_END)

    # output

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// generated by model/gen_cases.py\n"

        def dump(name, width, words):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                for word in words:
                    handle.write("%0*x\n" % (width // 4, word))

        alc_words = []
        for word, dep, mark, delay, epoch, exact, ring_dep, gap, step in self.alc:
            assert delay < 256 and gap < 16
            alc_words.append(word | ((dep + 1) << 128) | (mark << 144) | (delay << 152)
                             | (epoch << 160) | (exact << 168) | (ring_dep << 172)
                             | (gap << 188) | (step << 192))
        rsp_words = []
        for word, dep, mark, delay, epoch, exact, ring_dep, gap, step, timed, probe in self.rsp:
            assert delay < 256 and gap < 16
            rsp_words.append(word | ((dep + 1) << 192) | (mark << 208) | (delay << 216)
                             | (epoch << 224) | (exact << 232) | (timed << 233) | (probe << 234)
                             | (ring_dep << 236) | (gap << 252) | (step << 256))
        ring_words = []
        for frame, expect, mask, allowed, source, mark, delay, flags, fill in self.ring:
            ring_words.append(frame | (expect << 64) | (mask << 96) | (allowed << 128)
                              | (source << 132) | (mark << 136) | (delay << 144)
                              | (flags << 156) | (fill << 160))
        script_words = []
        for code, a, b, c, d in self.script:
            script_words.append((code << 120) | ((a & 0xFFFFFF) << 96) | ((b & 0xFFFFFFFF) << 64)
                                | ((c & 0xFFFFFFFF) << 32) | (d & 0xFFFFFFFF))
        cpl_words = []
        for data, rsp_index, barrier, epoch in self.cpl:
            cpl_words.append(data | (rsp_index << 160) | (barrier << 176) | (epoch << 192))
        sr_words = [value | (rsp_index << 32) | (epoch << 48) for value, rsp_index, epoch in self.sr]
        key_words = [value | (rsp_index << 32) | (epoch << 48) for value, rsp_index, epoch in self.key]
        for name, count, limit in (("alc", len(alc_words), MAX_ALC), ("rsp", len(rsp_words), MAX_RSP),
                                   ("ring", len(ring_words), MAX_RING), ("script", len(script_words), MAX_SCRIPT),
                                   ("cpl", len(cpl_words), MAX_CPL), ("sr", len(sr_words), MAX_SR),
                                   ("key", len(key_words), MAX_KEY)):
            assert count <= limit, "%s: %d %s items over the bench's %d" % (self.name, count, name, limit)
        meta = [len(alc_words), len(rsp_words), len(ring_words), len(script_words),
                len(cpl_words), len(sr_words), len(key_words), self.num_qp, NODE_ID]
        dump("meta.hex", 32, meta)
        dump("alc.hex", 224, alc_words)
        dump("rsp.hex", 288, rsp_words)
        dump("ring.hex", 192, ring_words)
        dump("script.hex", 128, script_words)
        dump("cpl.hex", 256, cpl_words)
        dump("sr.hex", 56, sr_words)
        dump("key.hex", 56, key_words)
