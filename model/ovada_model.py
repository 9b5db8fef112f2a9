# Transaction-level reference model of the Ovada-ALPG pattern generator and fail capture.
# A started pattern is run in vector order with no notion of cycles, and each vector is
# applied to a model of the DUT and compared at once, so the fail map sees the updates in
# vector order. Ring requests are answered immediately, with the refusal rules that do not
# depend on timing. After a pattern a caller may count core cycles from its last vector, which
# the rule on LATENCY writes after a pattern needs.

from dataclasses import dataclass

WORD_MASK = 0xFFFFFFFF
DATA_MASK = 0xFFFF
AXIS_MASK = 0x3FF

# Ring operations and response status
OP_WRITE = 0b01
OP_READ = 0b10
STATUS_DONE = 0b01
STATUS_REFUSED = 0b10

# Register addresses
ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
LATENCY = 0x0003
CMP_MASK = 0x0004
WIN_BASE = 0x0005
ROW_THRESH = 0x0006
COL_THRESH = 0x0007
X_START = 0x0008
X_LO = 0x0009
X_HI = 0x000A
X_STEP = 0x000B
Y_START = 0x000C
Y_LO = 0x000D
Y_HI = 0x000E
Y_STEP = 0x000F
BITSEL0 = 0x0010
TOPO_CTRL = 0x0014
SEQ_START = 0x0015
FAIL_COUNT = 0x0016
WIN_MISS = 0x0017
FAIL_BITS = 0x0018
BIST_RESULT = 0x0019
VECTOR_COUNT = 0x001A

# Read-write configuration registers and their implemented bits
CONFIG_MASKS = {
    CMP_MASK: 0xFFFF,
    WIN_BASE: 0x7,
    ROW_THRESH: 0xFFFF,
    COL_THRESH: 0x7FFF,
    X_START: AXIS_MASK,
    X_LO: AXIS_MASK,
    X_HI: AXIS_MASK,
    X_STEP: AXIS_MASK,
    Y_START: AXIS_MASK,
    Y_LO: AXIS_MASK,
    Y_HI: AXIS_MASK,
    Y_STEP: AXIS_MASK,
    BITSEL0: 0x3FFFFFFF,
    BITSEL0 + 1: 0x3FFFFFFF,
    BITSEL0 + 2: 0x3FFFFFFF,
    BITSEL0 + 3: 0x3FF,
    TOPO_CTRL: 0xFF,
    SEQ_START: 0xFF,
}

# CTRL commands
CTRL_START = 0b001
CTRL_STOP = 0b010
CTRL_CLEAR = 0b100

# Memory windows
DESCRIPTOR_BASE = 0x0200
X_SCRAMBLE_BASE = 0x0400
Y_SCRAMBLE_BASE = 0x0800
TOPOLOGY_BASE = 0x0C00
BITMAP_BASE = 0x1000
ROW_COUNTER_BASE = 0x2000
COLUMN_COUNTER_BASE = 0x2400

# Self-test result bits, in BIST_RESULT order
SELF_TEST_MEMORIES = (
    'descriptor', 'x_scramble', 'y_scramble', 'topology',
    'bitmap0', 'bitmap1', 'bitmap2', 'bitmap3', 'row_counters', 'column_counters',
)

MODES = ('sweep', 'hold', 'step_once', 'load_start')

RELEASES = ('1.0', '1.1')

# STATUS.running falls this many cycles plus L after the last vector
DRAIN_CYCLES = 13

# Guards against patterns that never end
ELEMENT_LIMIT = 1 << 20
SWEEP_LIMIT = 1 << 20


class UndefinedRead(Exception):
    pass


class PatternError(Exception):
    pass


def saturating_increment(value, limit):
    return min(value + 1, limit)


def pack_bitsel(selects):
    registers = [0, 0, 0, 0]
    for bit, select in enumerate(selects):
        registers[bit // 6] |= (select & 0x1F) << (5 * (bit % 6))
    return registers


def unpack_bitsel(registers):
    return [(registers[bit // 6] >> (5 * (bit % 6))) & 0x1F for bit in range(20)]


IDENTITY_SELECTS = [16 + bit if bit < 10 else bit - 10 for bit in range(20)]
IDENTITY_BITSEL = pack_bitsel(IDENTITY_SELECTS)


def scramble(x_word, y_word, selects):
    table_word = (y_word & DATA_MASK) << 16 | (x_word & DATA_MASK)
    address = 0
    for bit, select in enumerate(selects):
        address |= ((table_word >> select) & 1) << bit
    return address


def topology_index(address, topo_ctrl):
    position = min(topo_ctrl & 0xF, 10)
    return (address >> position) & AXIS_MASK


def topology_mask(address, topo_ctrl):
    row = address >> 10
    column = address & AXIS_MASK
    mask = 0
    if topo_ctrl & 0x10:
        mask ^= (row ^ column) & 1
    if topo_ctrl & 0x20:
        mask ^= row & 1
    if topo_ctrl & 0x40:
        mask ^= column & 1
    if topo_ctrl & 0x80:
        mask ^= int((row & 0xF) == (column & 0xF))
    return DATA_MASK if mask else 0


def step_axis(value, step, low, high, down):
    span = (high - low + 1) % 1024
    if down:
        if value < low + step:
            return (value - step + span) % 1024, True
        return (value - step) % 1024, False
    if value + step > high:
        return (value + step - span) % 1024, True
    return (value + step) % 1024, False


@dataclass(frozen=True)
class FailMapLocation:
    bitmap_address: int
    bit: int
    row_address: int
    column_address: int
    half: int


def fail_map_location(address):
    window_offset = address & 0x1FFFF
    column = address & AXIS_MASK
    return FailMapLocation(
        bitmap_address=BITMAP_BASE + (window_offset >> 5),
        bit=window_offset & 0x1F,
        row_address=ROW_COUNTER_BASE + (address >> 10),
        column_address=COLUMN_COUNTER_BASE + (column >> 1),
        half=column & 1,
    )


class Memory:
    def __init__(self, name, depth, width):
        self.name = name
        self.depth = depth
        self.mask = (1 << width) - 1
        self.words = [None] * depth

    def read(self, index):
        word = self.words[index]
        if word is None:
            raise UndefinedRead(f'{self.name} word {index:#x} is read before it is written')
        return word

    def peek(self, index):
        return self.words[index]

    def write(self, index, value):
        self.words[index] = value & self.mask

    def fill(self, value):
        self.words = [value & self.mask] * self.depth

    def invalidate(self):
        self.words = [None] * self.depth


@dataclass(frozen=True)
class Operation:
    write: bool
    invert: bool

    @classmethod
    def parse(cls, text):
        if len(text) != 2 or text[0] not in 'rw' or text[1] not in '01':
            raise ValueError(f'operation {text!r} is not r0, r1, w0 or w1')
        return cls(write=text[0] == 'w', invert=text[1] == '1')

    def __str__(self):
        return ('w' if self.write else 'r') + ('1' if self.invert else '0')


@dataclass(frozen=True)
class Descriptor:
    operations: tuple
    down: bool = False
    mode: str = 'sweep'
    stepped: bool = False
    compare: bool = False
    last: bool = False
    loop0_begin: bool = False
    loop0_end: bool = False
    loop0_count: int = 0
    loop1_begin: bool = False
    loop1_end: bool = False
    loop1_count: int = 0

    def __post_init__(self):
        if not 1 <= len(self.operations) <= 4:
            raise ValueError('an element has one to four operations')
        if self.mode not in MODES:
            raise ValueError(f'unknown mode {self.mode!r}')
        if not (0 <= self.loop0_count <= 255 and 0 <= self.loop1_count <= 255):
            raise ValueError('loop counts are eight bits')

    def encode(self):
        word = len(self.operations) - 1
        for k, operation in enumerate(self.operations):
            word |= int(operation.write) << (2 * k + 2)
            word |= int(operation.invert) << (2 * k + 3)
        word |= int(self.down) << 10
        word |= MODES.index(self.mode) << 11
        word |= int(self.stepped) << 13
        word |= int(self.compare) << 14
        word |= int(self.last) << 15
        word |= int(self.loop0_begin) << 16
        word |= int(self.loop0_end) << 17
        word |= self.loop0_count << 18
        word |= int(self.loop1_begin) << 26
        word |= int(self.loop1_end) << 27
        word |= self.loop1_count << 28
        return word

    @classmethod
    def decode(cls, word):
        count = (word & 0x3) + 1
        operations = tuple(
            Operation(write=bool(word >> (2 * k + 2) & 1), invert=bool(word >> (2 * k + 3) & 1))
            for k in range(count)
        )
        return cls(
            operations=operations,
            down=bool(word >> 10 & 1),
            mode=MODES[word >> 11 & 0x3],
            stepped=bool(word >> 13 & 1),
            compare=bool(word >> 14 & 1),
            last=bool(word >> 15 & 1),
            loop0_begin=bool(word >> 16 & 1),
            loop0_end=bool(word >> 17 & 1),
            loop0_count=word >> 18 & 0xFF,
            loop1_begin=bool(word >> 26 & 1),
            loop1_end=bool(word >> 27 & 1),
            loop1_count=word >> 28 & 0xFF,
        )


@dataclass(frozen=True)
class Vector:
    write: bool
    address: int
    data: int
    compare: bool
    element: int
    descriptor: int
    logical: tuple

    @property
    def strobe(self):
        return 0b110 if self.write else 0b101


class DescriptorTable:
    # Each 64-bit descriptor is two 32-bit ring words, so the halves are kept apart.
    def __init__(self):
        self.memory = Memory('descriptor table', 512, 32)

    def descriptor(self, index):
        low = self.memory.read(2 * index)
        high = self.memory.read(2 * index + 1)
        return Descriptor.decode(high << 32 | low)


class Sequencer:
    def __init__(self, table, first):
        self.table = table
        self.first = first

    def elements(self):
        index = self.first
        inner = 0
        outer = 0
        inner_begin = self.first
        outer_begin = self.first
        for _ in range(ELEMENT_LIMIT):
            descriptor = self.table.descriptor(index)
            if descriptor.loop0_begin:
                inner_begin = index
            if descriptor.loop1_begin:
                outer_begin = index
            yield index, descriptor

            if descriptor.loop0_end and inner < descriptor.loop0_count:
                inner += 1
                index = inner_begin
                continue
            if descriptor.loop0_end:
                inner = 0
            if descriptor.loop1_end and outer < descriptor.loop1_count:
                outer += 1
                index = outer_begin
                continue
            if descriptor.loop1_end:
                outer = 0
            if descriptor.last:
                return
            index = (index + 1) % 256
        raise PatternError(f'pattern still running after {ELEMENT_LIMIT} elements')


class AddressGenerator:
    def __init__(self, config):
        self.config = config
        self.x = 0
        self.y = 0

    def load_start(self):
        self.x = self.config[X_START]
        self.y = self.config[Y_START]

    def step(self, down, stepped):
        config = self.config
        step_x = config[X_STEP] if stepped else 1
        step_y = config[Y_STEP] if stepped else 1
        self.y, carry = step_axis(self.y, step_y, config[Y_LO], config[Y_HI], down)
        if not carry:
            return False
        self.x, wrap = step_axis(self.x, step_x, config[X_LO], config[X_HI], down)
        return wrap

    def visit(self, descriptor):
        if descriptor.mode == 'sweep':
            if descriptor.down:
                self.x, self.y = self.config[X_HI], self.config[Y_HI]
            else:
                self.x, self.y = self.config[X_LO], self.config[Y_LO]
            for _ in range(SWEEP_LIMIT):
                yield self.x, self.y
                if self.step(descriptor.down, descriptor.stepped):
                    return
            raise PatternError(f'sweep still running after {SWEEP_LIMIT} addresses')
        if descriptor.mode == 'load_start':
            self.load_start()
        yield self.x, self.y
        if descriptor.mode == 'step_once':
            self.step(descriptor.down, descriptor.stepped)


class Scrambler:
    def __init__(self, config, x_table, y_table):
        self.config = config
        self.x_table = x_table
        self.y_table = y_table

    def physical(self, x, y):
        registers = [self.config[BITSEL0 + k] for k in range(4)]
        return scramble(self.x_table.read(x), self.y_table.read(y), unpack_bitsel(registers))


class DataTopology:
    def __init__(self, config, table):
        self.config = config
        self.table = table

    def background(self, address):
        control = self.config[TOPO_CTRL]
        return self.table.read(topology_index(address, control)) ^ topology_mask(address, control)


class PatternGenerator:
    def __init__(self, config, descriptors, x_table, y_table, topology_table):
        self.config = config
        self.descriptors = descriptors
        self.address = AddressGenerator(config)
        self.scrambler = Scrambler(config, x_table, y_table)
        self.topology = DataTopology(config, topology_table)

    def vectors(self):
        self.address.load_start()
        sequencer = Sequencer(self.descriptors, self.config[SEQ_START])
        for element, (index, descriptor) in enumerate(sequencer.elements()):
            for x, y in self.address.visit(descriptor):
                physical = self.scrambler.physical(x, y)
                background = self.topology.background(physical)
                for operation in descriptor.operations:
                    yield Vector(
                        write=operation.write,
                        address=physical,
                        data=background ^ (DATA_MASK if operation.invert else 0),
                        compare=descriptor.compare and not operation.write,
                        element=element,
                        descriptor=index,
                        logical=(x, y),
                    )


class DeviceUnderTest:
    # Memory of the device, starting all-zero, with a read XOR per address and a global one.
    # The idle word is what the pin electronics return in a cycle without a read.
    def __init__(self, faults=None, global_xor=0, idle_word=0):
        self.faults = dict(faults or {})
        self.global_xor = global_xor
        self.idle_word = idle_word
        self.cells = {}

    def write(self, address, data):
        self.cells[address] = data

    def read(self, address):
        return self.cells.get(address, 0) ^ self.faults.get(address, 0) ^ self.global_xor


class FailCapture:
    def __init__(self, config, bitmap, row_counters, column_counters):
        self.config = config
        self.bitmap = bitmap
        self.row_counters = row_counters
        self.column_counters = column_counters
        self.clear_results()

    def clear_results(self):
        self.fail_count = 0
        self.win_miss = 0
        self.fail_bits = 0

    def clear_map(self):
        self.bitmap.fill(0)
        self.row_counters.fill(0)
        self.column_counters.fill(0)
        self.clear_results()

    def compare(self, expected, returned):
        fail_vector = (returned ^ expected) & self.config[CMP_MASK]
        if not fail_vector:
            return 0
        self.fail_count = saturating_increment(self.fail_count, WORD_MASK)
        self.fail_bits |= fail_vector
        return fail_vector

    def record(self, address):
        if address >> 17 != self.config[WIN_BASE]:
            self.win_miss = saturating_increment(self.win_miss, WORD_MASK)
            return
        location = fail_map_location(address)

        # Bitmap bit and the new-fail rule
        bitmap_index = location.bitmap_address - BITMAP_BASE
        bitmap_word = self.bitmap.read(bitmap_index)
        if bitmap_word >> location.bit & 1:
            return
        self.bitmap.write(bitmap_index, bitmap_word | 1 << location.bit)

        # Row counter
        row_index = location.row_address - ROW_COUNTER_BASE
        row_word = self.row_counters.read(row_index)
        count = saturating_increment(row_word & 0xFFFF, 0xFFFF)
        flag = row_word >> 16 & 1
        if count > self.config[ROW_THRESH]:
            flag = 1
        self.row_counters.write(row_index, flag << 16 | count)

        # Column counter half
        column_index = location.column_address - COLUMN_COUNTER_BASE
        column_word = self.column_counters.read(column_index)
        shift = 16 * location.half
        half = column_word >> shift & 0xFFFF
        count = saturating_increment(half & 0x7FFF, 0x7FFF)
        flag = half >> 15
        if count > self.config[COL_THRESH]:
            flag = 1
        column_word &= ~(0xFFFF << shift) & WORD_MASK
        self.column_counters.write(column_index, column_word | (flag << 15 | count) << shift)


@dataclass(frozen=True)
class Response:
    status: int
    address: int
    data: int


class OvadaModel:
    def __init__(self, delay_depth=32, dut=None, failing_memories=(), release='1.0'):
        if not 16 <= delay_depth <= 48:
            raise ValueError('DELAY_DEPTH is 16 to 48')
        if release not in RELEASES:
            raise ValueError(f'release is one of {", ".join(RELEASES)}')
        self.delay_depth = delay_depth
        self.release = release
        self.dut = dut if dut is not None else DeviceUnderTest()
        self.failing_memories = set(failing_memories)

        self.descriptors = DescriptorTable()
        self.x_table = Memory('X scramble table', 1024, 16)
        self.y_table = Memory('Y scramble table', 1024, 16)
        self.topology_table = Memory('topology table', 1024, 16)
        self.bitmap = Memory('fail bitmap', 4096, 32)
        self.row_counters = Memory('row fail counters', 1024, 32)
        self.column_counters = Memory('column fail counters', 512, 32)
        self.windows = (
            (DESCRIPTOR_BASE, self.descriptors.memory),
            (X_SCRAMBLE_BASE, self.x_table),
            (Y_SCRAMBLE_BASE, self.y_table),
            (TOPOLOGY_BASE, self.topology_table),
            (BITMAP_BASE, self.bitmap),
            (ROW_COUNTER_BASE, self.row_counters),
            (COLUMN_COUNTER_BASE, self.column_counters),
        )

        self.config = {}
        self.pattern_generator = PatternGenerator(
            self.config, self.descriptors, self.x_table, self.y_table, self.topology_table)
        self.fail_capture = FailCapture(
            self.config, self.bitmap, self.row_counters, self.column_counters)

        self.in_reset = False
        self.receive_started = True
        self.fifo_error = False
        self.reset_core()

    # Resets

    def reset_core(self, test_mode=0b00):
        self.mode = {0b01: 'self_test', 0b10: 'scan'}.get(test_mode, 'functional')
        self.config.clear()
        self.config.update({address: 0 for address in CONFIG_MASKS})
        for k, value in enumerate(IDENTITY_BITSEL):
            self.config[BITSEL0 + k] = value
        self.latency = 0
        self.receive_valid = False
        self.pattern = None
        self.finished = []
        self.idle_cycles = None
        self.drain_end = 0
        self.clearing = False
        self.vector_count = 0
        self.bist_result = 0
        self.self_test_done = False
        self.fail_capture.clear_results()

    def assert_core_reset(self):
        self.in_reset = True
        self.reset_core()

    def release_core_reset(self, test_mode=0b00):
        self.reset_core(test_mode)
        self.in_reset = False

    def reset_receive(self):
        self.receive_valid = False

    # Ring requests

    # Idle cycles count from the last vector of the finished pattern, None when not counted.
    @property
    def running(self):
        draining = self.idle_cycles is not None and self.idle_cycles < self.drain_end
        return self.pattern is not None or draining

    def request(self, op, address, data=0):
        if op not in (OP_WRITE, OP_READ):
            return None
        if op == OP_WRITE:
            accepted = not self.in_reset and self.write(address, data & WORD_MASK)
            value = 0
        else:
            accepted, value = (False, 0) if self.in_reset else self.read(address)
        if not accepted:
            return Response(STATUS_REFUSED, address, 0)
        return Response(STATUS_DONE, address, value)

    def find_window(self, address):
        for base, memory in self.windows:
            if base <= address < base + memory.depth:
                return memory, address - base
        return None, None

    def memory_access_allowed(self):
        return not self.running and not self.clearing and self.mode == 'functional'

    def write(self, address, data):
        memory, index = self.find_window(address)
        if memory is not None:
            if not self.memory_access_allowed():
                return False
            memory.write(index, data)
            return True
        if address == CTRL:
            return self.command(data & 0b111)
        if address > VECTOR_COUNT:
            return False
        if self.running:
            return False
        if address == STATUS:
            if data >> 4 & 1:
                self.fifo_error = False
            return True
        if address == LATENCY:
            value = data & 0x3F
            if not self.receive_started or not 4 <= value <= self.delay_depth - 1:
                return False
            self.latency = value
            self.receive_valid = True
            if self.release == '1.0':
                self.compare_finished_again()
            return True
        if address in CONFIG_MASKS:
            self.config[address] = data & CONFIG_MASKS[address]
        return True

    # A memory word that was never written reads as None, the model's unknown value.
    def read(self, address):
        memory, index = self.find_window(address)
        if memory is not None:
            if not self.memory_access_allowed():
                return False, 0
            return True, memory.peek(index)
        registers = {
            ID: 0x0A1F00 << 8 | self.delay_depth,
            CTRL: 0,
            STATUS: self.status(),
            LATENCY: self.latency,
            FAIL_COUNT: self.fail_capture.fail_count,
            WIN_MISS: self.fail_capture.win_miss,
            FAIL_BITS: self.fail_capture.fail_bits,
            BIST_RESULT: self.bist_result,
            VECTOR_COUNT: self.vector_count,
        }
        if address in registers:
            return True, registers[address]
        if address in self.config:
            return True, self.config[address]
        return False, 0

    def status(self):
        bits = (
            self.running,
            self.clearing,
            self.receive_valid,
            self.receive_started,
            self.fifo_error,
            self.self_test_done,
            self.bist_result != 0,
        )
        return sum(int(bit) << k for k, bit in enumerate(bits))

    # Commands

    def command(self, bits):
        if bin(bits).count('1') > 1:
            return False
        if bits == CTRL_STOP:
            self.pattern = None
            return True
        if bits == CTRL_START:
            if self.running or self.clearing:
                return False
            if self.mode == 'self_test':
                self.run_self_test()
            else:
                self.vector_count = 0
                self.finished = []
                self.idle_cycles = None
                self.pattern = self.pattern_generator.vectors()
            return True
        if bits == CTRL_CLEAR:
            if self.running or self.clearing or self.mode != 'functional':
                return False
            self.fail_capture.clear_map()
            self.clearing = True
            return True
        return True

    def run_self_test(self):
        self.bist_result = 0
        for bit, name in enumerate(SELF_TEST_MEMORIES):
            if name in self.failing_memories:
                self.bist_result |= 1 << bit
        for _, memory in self.windows:
            memory.invalidate()
        self.self_test_done = True

    # Pattern execution

    def advance(self, count=None):
        issued = []
        while self.pattern is not None and (count is None or len(issued) < count):
            vector = next(self.pattern, None)
            if vector is None:
                self.pattern = None
                break
            self.apply(vector)
            issued.append(vector)
        return issued

    def apply(self, vector):
        self.vector_count = saturating_increment(self.vector_count, WORD_MASK)
        self.finished.append(vector)
        if vector.write:
            self.dut.write(vector.address, vector.data)
            return
        returned = self.dut.read(vector.address)
        if not (vector.compare and self.receive_valid):
            return
        if self.fail_capture.compare(vector.data, returned):
            self.fail_capture.record(vector.address)

    # Release 1.0 keeps the compare enabled after running falls. A LATENCY write decoded in idle
    # cycle d applies to the FIFO words read from cycle d + 2 on, each compared with the vector
    # L cycles before it, so a raise of L reaches back into the finished pattern. Those words
    # are the idle words of the pin electronics. Release 1.1 compares only while running.
    def compare_finished_again(self):
        if self.idle_cycles is None:
            return
        for word_cycle in range(self.idle_cycles + 2, self.latency + 1):
            position = len(self.finished) - 1 + word_cycle - self.latency
            if position < 0:
                continue
            vector = self.finished[position]
            if not vector.compare:
                continue
            if self.fail_capture.compare(vector.data, self.dut.idle_word):
                self.fail_capture.record(vector.address)

    # The pattern runs to its end, and time then stands idle_cycles after its last vector.
    def settle(self, idle_cycles=None):
        self.clearing = False
        vectors = self.advance()
        self.idle_cycles = idle_cycles
        self.drain_end = self.latency + DRAIN_CYCLES
        return vectors

    def wait(self, cycles):
        if self.idle_cycles is not None:
            self.idle_cycles += cycles
