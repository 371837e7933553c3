# Requests are applied in the order in which the engine sees their effects, with no
# cycle timing. A completion waits on its queue until the case builder posts it.

NUM_QP = 48
CMD_ENTRIES = 1024
KEY_ENTRIES = 1024
STAGE_ENTRIES = 128
GENERATIONS = 64
OUTSTANDING_BITS = 11
KEY_FAIL_STATUS = 0x4701
ID_VALUE = 0x52434501
COUNTER_MAX = 0xFFFFFFFF

# register word addresses
REG_ID = 0x000000
REG_PARAM = 0x000001
REG_CMD_MISS = 0x000010
REG_KEY_MISMATCH = 0x000011
REG_DISABLED_DROP = 0x000012
REG_DB_ERROR = 0x000013
REG_ALC_ERROR = 0x000014
REG_CREDITS = 0x000018
REG_STAGED = 0x000019
REG_QUEUE_BASE = 0x001000

COUNTERS = {
    REG_CMD_MISS: "cmd_miss",
    REG_KEY_MISMATCH: "key_mismatch",
    REG_DISABLED_DROP: "disabled_drop",
    REG_DB_ERROR: "db_error",
    REG_ALC_ERROR: "alc_error",
}

# ring answer status in address bits 55:54
STATUS_DONE = 1
STATUS_DATA = 2
STATUS_ERROR = 3

# ring opcodes in bits 63:62
OP_IDLE = 0
OP_WRITE = 1
OP_READ = 2
OP_ANSWER = 3


def cq_config(queue):
    return REG_QUEUE_BASE + 4 * queue


def cq_tail(queue):
    return REG_QUEUE_BASE + 4 * queue + 1


def cq_head(queue):
    return REG_QUEUE_BASE + 4 * queue + 2


def qp_outstanding(queue):
    return REG_QUEUE_BASE + 4 * queue + 3


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def ring_frame(opcode, node, address, data):
    return (opcode << 62) | (node << 56) | ((address & 0xFFFFFF) << 32) | (data & 0xFFFFFFFF)


class Command:
    def __init__(self, index, generation, host_tag, queue_pair, swr_index,
                 key_index, remote_key, key_present):
        self.index = index
        self.generation = generation
        self.host_tag = host_tag
        self.queue_pair = queue_pair
        self.swr_index = swr_index
        self.key_index = key_index
        self.remote_key = remote_key
        self.key_present = key_present

    @property
    def cid(self):
        return (self.generation << 10) | self.index

    def alc_data(self, reserved=0):
        word = self.index
        word |= self.generation << 10
        word |= self.host_tag << 16
        word |= self.queue_pair << 32
        word |= self.swr_index << 40
        word |= self.key_index << 56
        word |= self.remote_key << 66
        word |= int(self.key_present) << 98
        word |= (reserved & ((1 << 29) - 1)) << 99
        return word

    @classmethod
    def from_alc(cls, word):
        return cls(bits(word, 9, 0), bits(word, 15, 10), bits(word, 31, 16),
                   bits(word, 39, 32), bits(word, 55, 40), bits(word, 65, 56),
                   bits(word, 97, 66), bool(bits(word, 98, 98)))


def rsp_data(cid, queue_pair, status=0, phase=0, sq_head=0, specific=0,
             key=None, reserved=0):
    word = specific & ((1 << 64) - 1)
    word |= (sq_head & 0xFFFF) << 64
    word |= (queue_pair & 0xFFFF) << 80
    word |= (cid & 0xFFFF) << 96
    word |= (phase & 1) << 112
    word |= (status & 0x7FFF) << 113
    if key is not None:
        word |= (key & 0xFFFFFFFF) << 128
        word |= 1 << 160
    word |= (reserved & ((1 << 31) - 1)) << 161
    return word


class Outcome:
    """What one response must produce."""

    def __init__(self):
        self.matched = False
        self.retire = None
        self.freed_key = None
        self.key_failed = False
        self.completion = None
        self.dropped = False


class Completion:
    def __init__(self, response, queue, host_tag, key_failed, freed_key):
        self.response = response
        self.queue = queue
        self.host_tag = host_tag
        self.key_failed = key_failed
        self.freed_key = freed_key
        self.slot = None
        self.phase = None

    def cpl_data(self):
        word = self.response & ((1 << 128) - 1)
        word &= ~(0x1FFFF << 96)
        word |= self.host_tag << 96
        word |= self.phase << 112
        status = bits(self.response, 127, 113)
        if self.key_failed and status == 0:
            word &= ~(0x7FFF << 113)
            word |= KEY_FAIL_STATUS << 113
        word |= self.slot << 128
        word |= self.queue << 144
        return word


class Queue:
    def __init__(self):
        self.enabled = False
        self.size = 0
        self.tail = 0
        self.phase = 1
        self.head = 0
        self.waiting = []

    def free_slots(self):
        if not self.enabled:
            return 0
        used = (self.tail - self.head) % self.size
        return self.size - 1 - used


class Engine:
    def __init__(self, num_qp=NUM_QP):
        self.num_qp = num_qp
        self.reset()

    def reset(self):
        self.table = [None] * CMD_ENTRIES
        self.cmd_valid = [False] * CMD_ENTRIES
        self.key_record = [0] * KEY_ENTRIES
        self.key_valid = [False] * KEY_ENTRIES
        self.queues = [Queue() for _ in range(self.num_qp)]
        self.outstanding = [0] * self.num_qp
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.credits = 0
        self.posted = []

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def allocate(self, word):
        command = Command.from_alc(word)
        if command.queue_pair >= self.num_qp:
            self.count("alc_error")
            return None
        self.table[command.index] = command
        self.cmd_valid[command.index] = True
        if command.key_present:
            self.key_record[command.key_index] = command.remote_key
            self.key_valid[command.key_index] = True
        self.outstanding[command.queue_pair] += 1
        return command

    def respond(self, word):
        outcome = Outcome()
        cid = bits(word, 111, 96)
        index = cid & 0x3FF
        generation = cid >> 10
        queue_pair = bits(word, 95, 80)
        command = self.table[index]
        hit = (self.cmd_valid[index] and command.generation == generation
               and command.queue_pair == queue_pair)
        if not hit:
            self.count("cmd_miss")
            return outcome
        outcome.matched = True
        self.cmd_valid[index] = False
        self.outstanding[command.queue_pair] -= 1
        outcome.retire = (command.queue_pair << 16) | command.swr_index
        if bits(word, 160, 160):
            key = bits(word, 159, 128)
            k = command.key_index
            if command.key_present and self.key_valid[k] and self.key_record[k] == key:
                self.key_valid[k] = False
                outcome.freed_key = key
            else:
                outcome.key_failed = True
                self.count("key_mismatch")
        queue = self.queues[command.queue_pair]
        if not queue.enabled:
            outcome.dropped = True
            self.count("disabled_drop")
            return outcome
        completion = Completion(word, command.queue_pair, command.host_tag,
                                outcome.key_failed, outcome.freed_key)
        queue.waiting.append(completion)
        outcome.completion = completion
        return outcome

    def doorbell(self, queue_number, head):
        if queue_number >= self.num_qp:
            self.count("db_error")
            return False
        queue = self.queues[queue_number]
        if not queue.enabled or head >= queue.size:
            self.count("db_error")
            return False
        queue.head = head
        return True

    def post(self, queue_number, limit=None):
        """Post waiting completions of one queue while host space allows."""
        queue = self.queues[queue_number]
        done = []
        while queue.waiting and queue.free_slots() > 0:
            if limit is not None and len(done) >= limit:
                break
            completion = queue.waiting.pop(0)
            completion.slot = queue.tail
            completion.phase = queue.phase
            queue.tail = (queue.tail + 1) % queue.size
            if queue.tail == 0:
                queue.phase ^= 1
            done.append(completion)
        self.posted.extend(done)
        return done

    def staged(self):
        return sum(len(queue.waiting) for queue in self.queues)

    def write_register(self, address, data):
        if not self.mapped(address):
            return STATUS_ERROR
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
            return STATUS_DONE
        if address >= REG_QUEUE_BASE and (address - REG_QUEUE_BASE) % 4 == 0:
            return self.write_config((address - REG_QUEUE_BASE) // 4, data)
        return STATUS_ERROR

    def write_config(self, queue_number, data):
        queue = self.queues[queue_number]
        enable = bool(data >> 31)
        if enable and not queue.enabled and (data & 0xFFFF) < 2:
            return STATUS_ERROR
        if not queue.enabled or not enable:
            queue.size = data & 0xFFFF
        if enable and not queue.enabled:
            queue.tail = 0
            queue.head = 0
            queue.phase = 1
        if queue.enabled and not enable:
            self.count("disabled_drop", len(queue.waiting))
            queue.waiting = []
        queue.enabled = enable
        return STATUS_DONE

    def mapped(self, address):
        if address in (REG_ID, REG_PARAM, REG_CREDITS, REG_STAGED):
            return True
        if address in COUNTERS:
            return True
        return REG_QUEUE_BASE <= address < REG_QUEUE_BASE + 4 * self.num_qp

    def read_register(self, address):
        if not self.mapped(address):
            return STATUS_ERROR, 0
        if address == REG_ID:
            return STATUS_DATA, ID_VALUE
        if address == REG_PARAM:
            return STATUS_DATA, self.num_qp | (STAGE_ENTRIES << 8)
        if address in COUNTERS:
            return STATUS_DATA, self.counters[COUNTERS[address]]
        if address == REG_CREDITS:
            return STATUS_DATA, self.credits
        if address == REG_STAGED:
            return STATUS_DATA, self.staged()
        queue_number, field = divmod(address - REG_QUEUE_BASE, 4)
        queue = self.queues[queue_number]
        if field == 0:
            return STATUS_DATA, (int(queue.enabled) << 31) | queue.size
        if field == 1:
            return STATUS_DATA, (queue.phase << 16) | queue.tail
        if field == 2:
            return STATUS_DATA, queue.head
        # the count wraps, since an allocate over a live command adds to it again
        return STATUS_DATA, self.outstanding[queue_number] % (1 << OUTSTANDING_BITS)
