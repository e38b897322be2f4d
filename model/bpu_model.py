# Dickite-BPU reference model

from dataclasses import dataclass

ADDRESS_MASK = (1 << 48) - 1
BLOCK_MASK = (1 << 43) - 1
HISTORY_MASK = 0xFFFF
WORD_MASK = 0xFFFF_FFFF

TARGET_ENTRIES = 16
RAS_ENTRIES = 32
INFLIGHT_ENTRIES = 64
BACK_END_NAMED_LIMIT = 3
RETIRE_QUEUE_DEPTH = 4
RESERVE = BACK_END_NAMED_LIMIT + RETIRE_QUEUE_DEPTH + 1
WRITE_BUFFER_DEPTH = 4
INDIRECT_TRIES = 4
SWEEP_ROWS = 256
DEFAULT_RESET_ADDRESS = 0x0000_0001_0000
DEFAULT_CONTROL = 0x1F

# Virtual branch hashes, try 0 is the branch itself
HASH_VALUES = (0, 0x1D8_E4E2_7C47, 0x3B1_C9C4_F88E, 0x6E0_B8A7_D31D)

# Branch classes
DYNAMIC = 0
STATIC_TAKEN = 1
STATIC_NOT_TAKEN = 2
CALL = 3
RETURN = 4
JUMP = 5
INDIRECT = 6
INDIRECT_CALL = 7
CALLS = (CALL, INDIRECT_CALL)
INDIRECTS = (INDIRECT, INDIRECT_CALL)

# CONTROL bits
TR_ENABLE = 0x01
TB_ENABLE = 0x02
DIRECTION_ENABLE = 0x04
RAS_ENABLE = 0x08
INDIRECT_ENABLE = 0x10

# Register map
REG_CONTROL = 0x00
REG_FLUSH = 0x04
REG_RESET_ADDR_LO = 0x08
REG_RESET_ADDR_HI = 0x0C
REG_STATUS = 0x10
REG_COUNTERS = 0x20
COUNTER_NAMES = (
    "requests_accepted",
    "redirects",
    "resteers",
    "indirect_tries",
    "training_dropped",
    "dead_retires",
    "dead_redirects",
    "hints_accepted",
)
ACCEPTED, REDIRECTS, RESTEERS, TRIES, DROPPED, DEAD_RETIRES, DEAD_REDIRECTS, HINTS = range(8)

# Write buffer groups
BIMODAL_GROUP = 4
GLOBAL_GROUP = 5

# Return stack actions and choice sources
NO_ACTION, PUSH, POP = 0, 1, 2
SOURCE_NONE, SOURCE_TR, SOURCE_TB, SOURCE_TRIES = 0, 1, 2, 3

INPUT_DEFAULTS = {
    "rst_n": 1,
    "reg_rst_n": 1,
    "ic_req_ready": 0,
    "dec_hint_valid": 0,
    "dec_hint_addr": 0,
    "dec_hint_target": 0,
    "dec_hint_class": 0,
    "be_redirect_valid": 0,
    "be_redirect_id": 0,
    "be_redirect_addr": 0,
    "be_redirect_branch": 0,
    "be_redirect_slot": 0,
    "be_redirect_taken": 0,
    "be_redirect_class": 0,
    "be_retire_valid": 0,
    "be_retire_id": 0,
    "be_retire_branch": 0,
    "be_retire_addr": 0,
    "be_retire_taken": 0,
    "be_retire_target": 0,
    "be_retire_class": 0,
    "be_retire_last": 0,
}


class ModelError(Exception):
    pass


# Address functions

def block_of(address):
    return (address >> 5) & BLOCK_MASK


def slot_of(address):
    return 3 * ((address >> 4) & 1) + ((address >> 2) & 3)


def slot_address(block, slot):
    bundle, offset = divmod(slot, 3)
    return ((block & BLOCK_MASK) << 5) | (bundle << 4) | (offset << 2)


def successor(address):
    return (((address >> 5) + 1) & BLOCK_MASK) << 5


def return_address(block, slot):
    if slot < 3:
        return ((block & BLOCK_MASK) << 5) | 0x10
    return successor(block << 5)


def global_index(block, history):
    return (block ^ history) & 0x1FFF


def set_index(block):
    return block & 0xFF


def tag_of(block):
    return block >> 8


def bimodal_row(block):
    return (block >> 3) & 0xFF


def global_group(index):
    return GLOBAL_GROUP + ((index >> 3) & 3)


def counter_of(row, field_number, slot):
    return (row >> (16 * field_number + 2 * slot)) & 3


def with_counter(row, field_number, slot, value):
    shift = 16 * field_number + 2 * slot
    return (row & ~(3 << shift)) | ((value & 3) << shift)


def saturate(value, taken):
    return min(3, value + 1) if taken else max(0, value - 1)


# Table words

@dataclass
class BufferEntry:
    valid: int = 0
    tag: int = 0
    slot: int = 0
    branch_class: int = 0
    use: int = 0
    chooser: int = 0
    target: int = 0
    virtual: int = 0

    @classmethod
    def decode(cls, word):
        low = word & ((1 << 64) - 1)
        high = word >> 64
        return cls(
            valid=(low >> 63) & 1,
            tag=(low >> 28) & ((1 << 35) - 1),
            slot=(low >> 25) & 7,
            branch_class=(low >> 22) & 7,
            use=(low >> 20) & 3,
            chooser=(low >> 19) & 1,
            target=(high & ((1 << 46) - 1)) << 2,
            virtual=(low >> 18) & 1,
        )

    def encode(self):
        low = (self.valid << 63) | (self.tag << 28) | (self.slot << 25)
        low |= (self.branch_class << 22) | (self.use << 20) | (self.chooser << 19) | (self.virtual << 18)
        high = (self.target & ADDRESS_MASK) >> 2
        return (high << 64) | low


@dataclass
class Checkpoint:
    history: int = 0
    pointer: int = 0
    top_valid: int = 0
    action: int = NO_ACTION
    source: int = SOURCE_NONE
    try_number: int = 0
    counter: int = 0
    taken: int = 0
    slot: int = 0
    index: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            history=word & 0xFFFF,
            pointer=(word >> 16) & 31,
            top_valid=(word >> 21) & 1,
            action=(word >> 22) & 3,
            source=(word >> 24) & 3,
            try_number=(word >> 26) & 3,
            counter=(word >> 28) & 3,
            taken=(word >> 30) & 1,
            slot=(word >> 31) & 7,
            index=(word >> 34) & 0x1FFF,
        )

    def encode(self):
        word = self.history | (self.pointer << 16) | (self.top_valid << 21)
        word |= (self.action << 22) | (self.source << 24) | (self.try_number << 26)
        word |= (self.counter << 28) | (self.taken << 30) | (self.slot << 31)
        word |= self.index << 34
        return word


@dataclass
class TargetRegister:
    valid: int = 0
    block: int = 0
    slot: int = 0
    target: int = 0
    branch_class: int = 0
    counter: int = 0


class ReturnStack:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [0] * RAS_ENTRIES
        self.valid = [0] * RAS_ENTRIES
        self.pointer = 0

    def push(self, address):
        self.pointer = (self.pointer + 1) % RAS_ENTRIES
        self.entries[self.pointer] = address
        self.valid[self.pointer] = 1

    def pop(self):
        self.pointer = (self.pointer - 1) % RAS_ENTRIES

    def restore(self, pointer):
        self.pointer = pointer % RAS_ENTRIES

    def top(self):
        return self.valid[self.pointer], self.entries[self.pointer]


# Pipeline records

@dataclass
class Rows:
    block: int
    index: int
    masked: bool
    buffer: list = None
    bimodal: int = 0
    global_word: int = 0


@dataclass
class FetchBlock:
    address: int
    rows: Rows


@dataclass
class Choice:
    taken: int = 0
    slot: int = 0
    target: int = 0
    branch_class: int = 0
    source: int = SOURCE_NONE
    counter: int = 0
    try_number: int = 0
    search: bool = False


@dataclass
class Request:
    address: int
    identifier: int
    epoch: int
    taken: int
    slot: int

    def line(self):
        return f"{self.address:x} {self.identifier:x} {self.epoch:x} {self.taken:x} {self.slot:x}"


@dataclass
class Try:
    number: int
    rows: Rows


@dataclass
class Search:
    address: int
    slot: int
    history: int
    identifier: int
    entry_target: int
    presented: Try = None
    target: int = None


@dataclass
class RedirectCapture:
    identifier: int
    address: int
    branch: int
    slot: int
    taken: int
    branch_class: int
    live: bool
    data: int


@dataclass
class RetireEntry:
    identifier: int
    branch: int
    address: int
    taken: int
    target: int
    branch_class: int
    last: int
    training: bool
    stamp: int
    data: int = None
    read_cycle: int = -1


@dataclass
class HintCapture:
    address: int
    target: int
    branch_class: int
    stamp: int
    written: bool = False
    prefill: bool = True


@dataclass
class WriteEntry:
    group: int
    index: int
    data: int


@dataclass
class Job:
    steps: object
    hint: bool
    waiting_read: list = None
    resume_cycle: int = 0
    stalled_write: tuple = None


class BpuModel:
    def __init__(self, target_entries=TARGET_ENTRIES, lazy_writes=False):
        self.target_entries = target_entries
        self.lazy_writes = lazy_writes

        # Macro contents are unknown until the sweep clears them
        self.buffer_low = [[None] * 256 for _ in range(4)]
        self.buffer_high = [[None] * 256 for _ in range(4)]
        self.bimodal = [[None] * 256 for _ in range(2)]
        self.global_table = [[None] * 256 for _ in range(4)]
        self.checkpoints = [None] * INFLIGHT_ENTRIES

        self.cycle = 0
        self.register_writes = []
        self.reset_sync = [1, 1]
        self.address_sync = [1, 1]
        self.reset_address = DEFAULT_RESET_ADDRESS
        self.reset_state()

    # Reset

    def reset_state(self):
        self.control = DEFAULT_CONTROL
        self.counters = [0] * len(COUNTER_NAMES)

        self.target_registers = [TargetRegister() for _ in range(self.target_entries)]
        self.rotation = 0
        self.return_stack = ReturnStack()
        self.history = 0

        self.epoch = 0
        self.head = 0
        self.tail = 0
        self.in_use = 0
        self.reserve_open = False

        self.request_buffer = []
        self.fetch = None
        self.start_pending = True
        self.f2 = None
        self.search = None

        self.redirect_capture = None
        self.retire_queue = []
        self.retire_left = False
        self.hint_capture = None
        self.hint_ready = False

        self.job = None
        self.write_buffer = []
        self.grant = None
        self.sweep_row = 0

    @property
    def in_reset(self):
        return bool(self.reset_sync[1])

    def sweeping(self):
        return self.sweep_row < SWEEP_ROWS

    # Ports

    def outputs(self):
        result = {
            "ic_req_valid": 0,
            "ic_req_addr": 0,
            "ic_req_id": 0,
            "ic_req_epoch": 0,
            "ic_req_taken": 0,
            "ic_req_exit_slot": 0,
            "dec_hint_ready": 0,
        }
        if self.in_reset:
            return result
        if self.request_buffer:
            request = self.request_buffer[0]
            result.update(
                ic_req_valid=1,
                ic_req_addr=request.address,
                ic_req_id=request.identifier,
                ic_req_epoch=request.epoch,
                ic_req_taken=request.taken,
                ic_req_exit_slot=request.slot,
            )
        result["dec_hint_ready"] = int(self.hint_ready)
        return result

    def step(self, inputs=None):
        pins = dict(INPUT_DEFAULTS)
        if inputs:
            pins.update(inputs)

        # Run the edge, or reset at it while the synchronized core reset is asserted
        result = self.outputs()
        if self.in_reset:
            self.reset_state()
        else:
            self.clock(pins)

        # Only the register-port reset returns the reset address to its default, and it wins over a write
        if self.address_sync[1]:
            self.reset_address = DEFAULT_RESET_ADDRESS

        # Sample both reset pins through two edges, so each asserts and releases at the second
        self.reset_sync = [int(not pins["rst_n"]), self.reset_sync[0]]
        self.address_sync = [int(not pins["reg_rst_n"]), self.address_sync[0]]
        self.cycle += 1
        return result

    # Register port, modelled at transaction level

    def reg_write(self, address, data):
        # The write lands at the next edge out of reset, after every other update of that edge
        self.register_writes.append((address & 0xFFFF, data & WORD_MASK))

    def apply_register_write(self, address, data):
        if address == REG_CONTROL:
            self.control = data & 0x1F
        elif address == REG_FLUSH:
            if data & 1:
                for register in self.target_registers:
                    register.valid = 0
            if data & 2:
                self.start_sweep()
            if data & 4:
                self.history = 0
                self.return_stack.clear()
        elif address == REG_RESET_ADDR_LO:
            self.reset_address = (self.reset_address & ~WORD_MASK) | (data & 0xFFFF_FFFC)
        elif address == REG_RESET_ADDR_HI:
            self.reset_address = (self.reset_address & WORD_MASK) | ((data & 0xFFFF) << 32)
        elif REG_COUNTERS <= address < REG_COUNTERS + 4 * len(COUNTER_NAMES) and address % 4 == 0:
            self.counters[(address - REG_COUNTERS) // 4] = 0

    def reg_read(self, address):
        address &= 0xFFFF
        if address == REG_CONTROL:
            return self.control
        if address == REG_RESET_ADDR_LO:
            return self.reset_address & WORD_MASK
        if address == REG_RESET_ADDR_HI:
            return (self.reset_address >> 32) & 0xFFFF
        if address == REG_STATUS:
            return int(self.sweeping()) | (self.in_use << 2)
        if REG_COUNTERS <= address < REG_COUNTERS + 4 * len(COUNTER_NAMES) and address % 4 == 0:
            return self.counters[(address - REG_COUNTERS) // 4]
        return 0

    def count(self, number):
        self.counters[number] = (self.counters[number] + 1) & WORD_MASK

    # Macros

    def macro_row(self, group, index):
        if group < 4:
            low = self.buffer_low[group][index]
            high = self.buffer_high[group][index]
            if low is None or high is None:
                return None
            return (high << 64) | low
        if group == BIMODAL_GROUP:
            low = self.bimodal[0][index]
            high = self.bimodal[1][index]
            if low is None or high is None:
                return None
            return (high << 64) | low
        return self.global_table[group - GLOBAL_GROUP][index]

    def write_macro_row(self, group, index, data):
        low = data & ((1 << 64) - 1)
        high = (data >> 64) & ((1 << 64) - 1)
        if group < 4:
            self.buffer_low[group][index] = low
            self.buffer_high[group][index] = high
        elif group == BIMODAL_GROUP:
            self.bimodal[0][index] = low
            self.bimodal[1][index] = high
        else:
            self.global_table[group - GLOBAL_GROUP][index] = data & ((1 << 128) - 1)

    def row(self, group, index):
        for entry in self.write_buffer:
            if entry.group == group and entry.index == index:
                return entry.data
        data = self.macro_row(group, index)
        if data is None:
            raise ModelError(f"table row {group}/{index} read before the sweep cleared it")
        return data

    def buffer_entry(self, way, index):
        return BufferEntry.decode(self.row(way, index))

    def read_rows(self, block, history):
        index = global_index(block, history)
        if self.sweeping():
            return Rows(block, index, True)
        buffer = [self.macro_row(way, set_index(block)) for way in range(4)]
        bimodal = self.macro_row(BIMODAL_GROUP, bimodal_row(block))
        global_word = self.macro_row(global_group(index), index >> 5)
        if None in buffer or bimodal is None or global_word is None:
            raise ModelError("fetch read a table row before the sweep cleared it")
        return Rows(block, index, False, buffer, bimodal, global_word)

    def tables_visible(self, rows):
        return not rows.masked and not self.sweeping()

    # Identifiers

    def is_live(self, identifier, head=None, in_use=None):
        head = self.head if head is None else head
        in_use = self.in_use if in_use is None else in_use
        return (identifier - head) % INFLIGHT_ENTRIES < in_use

    def free_through(self, identifier):
        if not self.is_live(identifier):
            return
        count = (identifier - self.head) % INFLIGHT_ENTRIES + 1
        self.head = (identifier + 1) % INFLIGHT_ENTRIES
        self.in_use -= count

    # One clk cycle

    def clock(self, pins):
        grant = self.grant
        fetch_stalled = len(self.request_buffer) == 2
        redirect = self.redirect_capture
        head, in_use = self.head, self.in_use
        self.redirect_capture = None
        self.retire_left = False

        # Transfer the head request
        if self.request_buffer and pins["ic_req_ready"]:
            self.request_buffer.pop(0)
            self.count(ACCEPTED)
        hint_accepted = self.hint_ready and pins["dec_hint_valid"]

        # Step the fetch pipeline
        if redirect is not None:
            self.take_redirect(redirect)
        elif self.start_pending:
            self.start_pending = False
            self.load_fetch(self.reset_address)
        elif grant is None and not fetch_stalled:
            self.advance()

        # Use the macro cycle granted to the update path
        if grant == "write":
            self.drain_write_buffer()
        elif grant == "read" and self.job is not None and self.job.waiting_read:
            self.job.waiting_read = None
            self.job.resume_cycle = self.cycle + 1

        # Start and run update jobs, read checkpoints for retires
        self.start_job()
        self.run_job()
        self.service_retires(port_free=not pins["be_redirect_valid"])

        # Write the target register of the captured hint
        if self.hint_capture is not None and not self.hint_capture.written:
            self.write_target_register(self.hint_capture)
            self.hint_capture.written = True
            if not self.hint_capture.prefill:
                self.hint_capture = None

        # Sweep one row of every prediction macro
        if self.sweeping():
            for group in range(GLOBAL_GROUP + 4):
                self.write_macro_row(group, self.sweep_row, 0)
            self.sweep_row += 1

        # Capture back-end and hint inputs
        if pins["be_redirect_valid"]:
            identifier = pins["be_redirect_id"] & 63
            self.redirect_capture = RedirectCapture(
                identifier=identifier,
                address=pins["be_redirect_addr"] & ADDRESS_MASK & ~3,
                branch=pins["be_redirect_branch"] & 1,
                slot=pins["be_redirect_slot"] & 7,
                taken=pins["be_redirect_taken"] & 1,
                branch_class=pins["be_redirect_class"] & 7,
                live=self.is_live(identifier, head, in_use),
                data=self.checkpoints[identifier],
            )
        if pins["be_retire_valid"]:
            self.capture_retire(pins, head, in_use)
        if hint_accepted:
            self.count(HINTS)
            self.hint_capture = HintCapture(
                address=pins["dec_hint_addr"] & ADDRESS_MASK & ~3,
                target=pins["dec_hint_target"] & ADDRESS_MASK & ~3,
                branch_class=pins["dec_hint_class"] & 7,
                stamp=self.cycle,
            )

        # Apply register writes last, so they win at this edge
        for address, data in self.register_writes:
            self.apply_register_write(address, data)
        self.register_writes = []

        # Register the grant and hint ready for the next cycle
        self.grant = self.next_grant(pins["be_redirect_valid"] or redirect is not None)
        self.hint_ready = (
            not self.sweeping()
            and self.hint_capture is None
            and len(self.write_buffer) < WRITE_BUFFER_DEPTH
        )

    # Fetch

    def load_fetch(self, address):
        address &= ADDRESS_MASK & ~3
        self.fetch = FetchBlock(address, self.read_rows(block_of(address), self.history))

    def take_redirect(self, capture):
        live = capture.live and self.is_live(capture.identifier)
        if live:
            checkpoint = Checkpoint.decode(capture.data)
            if capture.branch:
                self.history = ((checkpoint.history << 1) | capture.taken) & HISTORY_MASK
            else:
                self.history = checkpoint.history

            # Repair the return stack from the checkpointed pointer
            pointer = checkpoint.pointer
            if capture.branch and checkpoint.taken and capture.slot == checkpoint.slot:
                if checkpoint.action == PUSH:
                    pointer += 1
                elif checkpoint.action == POP:
                    pointer -= 1
            elif capture.branch and capture.taken and capture.branch_class == RETURN:
                pointer -= 1
            self.return_stack.restore(pointer)

            self.tail = (capture.identifier + 1) % INFLIGHT_ENTRIES
            self.in_use = (capture.identifier - self.head) % INFLIGHT_ENTRIES + 1
        else:
            self.count(DEAD_REDIRECTS)
            self.history = 0
            self.return_stack.clear()
            self.head = self.tail
            self.in_use = 0
        self.retire_queue = [entry for entry in self.retire_queue if self.is_live(entry.identifier)]

        self.count(REDIRECTS)
        self.epoch = (self.epoch + 1) % 8
        self.request_buffer = []
        self.f2 = None
        self.search = None
        self.reserve_open = True
        self.load_fetch(capture.address)

    def advance(self):
        # Act on the registered F2 choice and drop the block now in F1
        if self.f2 is not None:
            kind, payload = self.f2
            self.f2 = None
            if kind == "resteer":
                self.count(RESTEERS)
                self.load_fetch(payload)
            else:
                self.fetch = None
                self.search = payload
                self.count(TRIES)
                self.present_try(1)
            return

        if self.search is not None:
            self.step_search()
            return

        block = self.fetch
        if block is None:
            return
        free = INFLIGHT_ENTRIES - self.in_use
        if free == 0 or (free < RESERVE and not self.reserve_open):
            return

        choice, final = self.predict(block)
        address = block.address
        identifier = self.tail
        top_valid, _ = self.return_stack.top()
        action = NO_ACTION
        if final.taken and final.branch_class in CALLS:
            action = PUSH
        elif final.taken and final.branch_class == RETURN:
            action = POP

        # Issue the request and its checkpoint
        self.request_buffer.append(
            Request(address, identifier, self.epoch, final.taken, final.slot if final.taken else 0)
        )
        checkpoint = Checkpoint(
            history=self.history,
            pointer=self.return_stack.pointer,
            top_valid=top_valid,
            action=action,
            source=final.source,
            try_number=final.try_number,
            counter=final.counter,
            taken=final.taken,
            slot=final.slot if final.taken else 0,
            index=block.rows.index,
        )
        self.checkpoints[identifier] = checkpoint.encode()
        self.tail = (self.tail + 1) % INFLIGHT_ENTRIES
        self.in_use += 1
        self.reserve_open = False

        # Update history and return stack from the final choice
        block_number = block_of(address)
        if action == PUSH:
            self.return_stack.push(return_address(block_number, final.slot))
        elif action == POP:
            self.return_stack.pop()
        self.history = ((self.history << 1) | final.taken) & HISTORY_MASK

        if final.search:
            self.f2 = ("search", Search(address, final.slot, checkpoint.history, identifier, final.target))
        elif (
            choice.taken != final.taken
            or (final.taken and (choice.slot != final.slot or choice.target != final.target))
        ):
            self.f2 = ("resteer", final.target if final.taken else successor(address))

        self.load_fetch(choice.target if choice.taken else successor(address))

    def register_vote(self, register, stack_top):
        if register.branch_class == DYNAMIC:
            return register.counter >> 1, register.target
        if register.branch_class == STATIC_NOT_TAKEN:
            return 0, register.target
        if register.branch_class == RETURN:
            if stack_top is None:
                return 0, 0
            return 1, stack_top
        return 1, register.target

    def register_counter(self, register):
        return register.counter if register.branch_class == DYNAMIC else 0

    def predict(self, fetch):
        address = fetch.address
        block = block_of(address)
        entry_slot = slot_of(address)
        rows = fetch.rows
        control = self.control

        top_valid, top = self.return_stack.top()
        stack_top = top if (control & RAS_ENABLE and top_valid) else None

        # Find target registers holding a branch of this block
        registers = [None] * 6
        if control & TR_ENABLE:
            for register in self.target_registers:
                if (
                    register.valid
                    and register.block == block
                    and register.slot < 6
                    and registers[register.slot] is None
                ):
                    registers[register.slot] = register

        # Find the real target-buffer entries of this block, lowest way first
        buffer = [None] * 6
        tables = self.tables_visible(rows)
        if tables and control & TB_ENABLE:
            for way in range(4):
                entry = BufferEntry.decode(rows.buffer[way])
                if (
                    entry.valid
                    and not entry.virtual
                    and entry.tag == tag_of(block)
                    and entry.slot < 6
                    and buffer[entry.slot] is None
                ):
                    buffer[entry.slot] = entry
        directions = tables and bool(control & DIRECTION_ENABLE)
        virtual = directions and bool(control & INDIRECT_ENABLE)

        # Resolve the target-register choice that F0 follows
        choice = Choice()
        for slot in range(entry_slot, 6):
            register = registers[slot]
            if register is None:
                continue
            taken, target = self.register_vote(register, stack_top)
            if taken:
                choice = Choice(1, slot, target, register.branch_class, SOURCE_TR, self.register_counter(register))
                break

        # Merge the final choice, first taken slot wins
        final = Choice()
        for slot in range(entry_slot, 6):
            register = registers[slot]
            entry = buffer[slot]
            if entry is None:
                if register is None:
                    continue
                taken, target = self.register_vote(register, stack_top)
                if taken:
                    final = Choice(1, slot, target, register.branch_class, SOURCE_TR, self.register_counter(register))
                    break
                continue

            kind = entry.branch_class
            counter = 0
            if kind == DYNAMIC:
                if directions:
                    if entry.chooser:
                        counter = counter_of(rows.global_word, rows.index & 7, slot)
                    else:
                        counter = counter_of(rows.bimodal, block & 7, slot)
                    taken = counter >> 1
                elif register is not None:
                    counter = register.counter
                    taken = counter >> 1
                else:
                    taken = 0
            else:
                taken = int(kind != STATIC_NOT_TAKEN)
            if not taken:
                continue

            if kind == RETURN:
                if stack_top is None:
                    continue
                final = Choice(1, slot, stack_top, kind, SOURCE_TB)
                break
            if kind in INDIRECTS and register is None and virtual:
                counter = counter_of(rows.global_word, rows.index & 7, slot)
                if counter >> 1:
                    final = Choice(1, slot, entry.target, kind, SOURCE_TRIES, counter, 0)
                else:
                    final = Choice(1, slot, entry.target, kind, SOURCE_TRIES, 0, 0, search=True)
                break
            target = register.target if register is not None else entry.target
            final = Choice(1, slot, target, kind, SOURCE_TB, counter)
            break
        return choice, final

    # Indirect search

    def present_try(self, number):
        search = self.search
        block = (block_of(search.address) ^ HASH_VALUES[number]) & BLOCK_MASK
        history = (search.history << number) & HISTORY_MASK
        search.presented = Try(number, self.read_rows(block, history))

    def step_search(self):
        search = self.search
        self.count(TRIES)

        # Load the target registered in the cycle before
        if search.target is not None:
            self.search = None
            self.load_fetch(search.target)
            return

        attempt = search.presented
        rows = attempt.rows
        hit = None
        if self.tables_visible(rows) and self.control & TB_ENABLE:
            for way in range(4):
                entry = BufferEntry.decode(rows.buffer[way])
                if entry.valid and entry.virtual and entry.tag == tag_of(rows.block) and entry.slot == search.slot:
                    hit = entry
                    break
        counter = counter_of(rows.global_word, rows.index & 7, search.slot) if hit is not None else 0
        if hit is not None and counter >> 1:
            self.end_search(attempt.number, counter)
            search.target = hit.target
            search.presented = None
        elif hit is None or attempt.number == INDIRECT_TRIES - 1:
            # a failed search goes on at the entry's own target
            self.end_search(None, 0)
            search.target = search.entry_target
            search.presented = None
        else:
            self.present_try(attempt.number + 1)

    def end_search(self, number, counter):
        identifier = self.search.identifier
        checkpoint = Checkpoint.decode(self.checkpoints[identifier])
        if number is None:
            checkpoint.source = SOURCE_NONE
            checkpoint.try_number = 0
            checkpoint.counter = 0
        else:
            checkpoint.source = SOURCE_TRIES
            checkpoint.try_number = number
            checkpoint.counter = counter
        self.checkpoints[identifier] = checkpoint.encode()

    # Hints

    def write_target_register(self, hint):
        block = block_of(hint.address)
        slot = slot_of(hint.address)
        target = 0 if hint.branch_class == RETURN else hint.target
        for register in self.target_registers:
            if register.valid and register.block == block and register.slot == slot:
                register.target = target
                register.branch_class = hint.branch_class
                return
        register = self.target_registers[self.rotation]
        register.valid = 1
        register.block = block
        register.slot = slot
        register.target = target
        register.branch_class = hint.branch_class
        register.counter = 2 if hint.branch_class == DYNAMIC else 3
        self.rotation = (self.rotation + 1) % self.target_entries

    def prefill(self, hint):
        block = block_of(hint.address)
        slot = slot_of(hint.address)
        index = set_index(block)
        target = 0 if hint.branch_class == RETURN else hint.target
        yield ("read", [(way, index) for way in range(4)])

        way = self.find_way(block, slot)
        if way is not None:
            old = self.buffer_entry(way, index)
            entry = BufferEntry.decode(old.encode())
            entry.target = target
            entry.branch_class = hint.branch_class
            if entry == old:
                return
        else:
            way = self.victim_way(index)
            entry = BufferEntry(1, tag_of(block), slot, hint.branch_class, 1, 0, target)
        yield ("write", way, index, entry.encode())

    def find_way(self, block, slot, indirect_only=False, virtual=0):
        index = set_index(block)
        for way in range(4):
            entry = self.buffer_entry(way, index)
            if not entry.valid or entry.tag != tag_of(block) or entry.slot != slot or entry.virtual != virtual:
                continue
            if indirect_only and entry.branch_class not in INDIRECTS:
                continue
            return way
        return None

    def victim_way(self, index):
        uses = [self.buffer_entry(way, index).use for way in range(4)]
        return uses.index(min(uses))

    # Retire training

    def train(self, retire, checkpoint):
        block = block_of(retire.address)
        slot = slot_of(retire.address)
        kind = retire.branch_class
        taken = retire.taken

        # Train the target register by address and slot
        if kind == DYNAMIC:
            for register in self.target_registers:
                if register.valid and register.block == block and register.slot == slot:
                    register.counter = saturate(register.counter, taken)
                    break

        if kind in INDIRECTS:
            yield from self.walk(retire, checkpoint)
            return

        index = set_index(block)
        rows = [(way, index) for way in range(4)]
        bimodal_index = bimodal_row(block)
        global_number = checkpoint.index
        if kind == DYNAMIC:
            rows.append((BIMODAL_GROUP, bimodal_index))
            rows.append((global_group(global_number), global_number >> 5))
        yield ("read", rows)

        predicted = checkpoint.taken and checkpoint.slot == slot
        right = int(predicted) == taken
        if kind == DYNAMIC:
            bimodal_word = self.row(BIMODAL_GROUP, bimodal_index)
            global_word = self.row(global_group(global_number), global_number >> 5)
            bimodal_counter = counter_of(bimodal_word, block & 7, slot)
            global_counter = counter_of(global_word, global_number & 7, slot)
            bimodal_right = (bimodal_counter >> 1) == taken
            global_right = (global_counter >> 1) == taken

        # Update or insert the target-buffer entry
        way = self.find_way(block, slot)
        if way is not None:
            old = self.buffer_entry(way, index)
            entry = BufferEntry.decode(old.encode())
            entry.branch_class = kind
            if taken and kind != RETURN:
                entry.target = retire.target
            if right:
                entry.use = min(3, entry.use + 1)
        elif taken:
            way = self.victim_way(index)
            target = 0 if kind == RETURN else retire.target
            old = None
            entry = BufferEntry(1, tag_of(block), slot, kind, 1, 0, target)
        else:
            entry = None
        if entry is not None:
            if kind == DYNAMIC and bimodal_right != global_right:
                entry.chooser = int(global_right)
            if old is None or entry != old:
                yield ("write", way, index, entry.encode())

        # Move both direction counters
        if kind == DYNAMIC:
            new_counter = saturate(bimodal_counter, taken)
            if new_counter != bimodal_counter:
                yield ("write", BIMODAL_GROUP, bimodal_index,
                       with_counter(bimodal_word, block & 7, slot, new_counter))
            new_counter = saturate(global_counter, taken)
            if new_counter != global_counter:
                yield ("write", global_group(global_number), global_number >> 5,
                       with_counter(global_word, global_number & 7, slot, new_counter))

    def walk(self, retire, checkpoint):
        block = block_of(retire.address)
        slot = slot_of(retire.address)
        least = None
        for number in range(INDIRECT_TRIES):
            virtual_block = (block ^ HASH_VALUES[number]) & BLOCK_MASK
            index = set_index(virtual_block)
            number_index = global_index(virtual_block, (checkpoint.history << number) & HISTORY_MASK)
            group = global_group(number_index)
            row_index = number_index >> 5
            yield ("read", [(way, index) for way in range(4)] + [(group, row_index)])

            global_word = self.row(group, row_index)
            counter = counter_of(global_word, number_index & 7, slot)
            virtual = int(number != 0)
            way = self.find_way(virtual_block, slot, indirect_only=True, virtual=virtual)
            if way is None:
                # Insert the target at the first missing virtual branch
                way = self.find_way(virtual_block, slot, virtual=virtual)
                if way is None:
                    way = self.victim_way(index)
                entry = BufferEntry(1, tag_of(virtual_block), slot, retire.branch_class, 1, 0, retire.target, virtual)
                yield ("write", way, index, entry.encode())
                if counter != 2:
                    yield ("write", group, row_index, with_counter(global_word, number_index & 7, slot, 2))
                return

            entry = self.buffer_entry(way, index)
            new_counter = saturate(counter, entry.target == retire.target)
            if new_counter != counter:
                yield ("write", group, row_index, with_counter(global_word, number_index & 7, slot, new_counter))
            if entry.target == retire.target:
                if entry.use < 3:
                    entry.use += 1
                    yield ("write", way, index, entry.encode())
                return
            if least is None or entry.use < least[0]:
                least = (entry.use, way, index, group, row_index, number_index)

        # Replace the least used virtual branch after four wrong hits
        _, way, index, group, row_index, number_index = least
        yield ("read", [(way, index), (group, row_index)])
        entry = self.buffer_entry(way, index)
        entry.target = retire.target
        yield ("write", way, index, entry.encode())
        global_word = self.row(group, row_index)
        if counter_of(global_word, number_index & 7, slot) != 2:
            yield ("write", group, row_index, with_counter(global_word, number_index & 7, slot, 2))

    # Retire queue and in-flight queue read port

    def capture_retire(self, pins, head, in_use):
        identifier = pins["be_retire_id"] & 63
        if not self.is_live(identifier, head, in_use):
            self.count(DEAD_RETIRES)
            return
        branch = pins["be_retire_branch"] & 1

        # Push the oldest retire out of a full queue without training
        if len(self.retire_queue) == RETIRE_QUEUE_DEPTH:
            oldest = self.retire_queue.pop(0)
            if oldest.training:
                self.count(DROPPED)
            if oldest.last:
                self.free_through(oldest.identifier)

        training = bool(branch) and not self.sweeping()
        self.retire_queue.append(
            RetireEntry(
                identifier=identifier,
                branch=branch,
                address=pins["be_retire_addr"] & ADDRESS_MASK & ~3,
                taken=pins["be_retire_taken"] & 1,
                target=pins["be_retire_target"] & ADDRESS_MASK & ~3,
                branch_class=pins["be_retire_class"] & 7,
                last=pins["be_retire_last"] & 1,
                training=training,
                stamp=self.cycle,
            )
        )

    def service_retires(self, port_free):
        if self.retire_left:
            return
        if self.retire_queue and not self.retire_queue[0].training:
            entry = self.retire_queue.pop(0)
            self.retire_left = True
            if entry.last:
                self.free_through(entry.identifier)
            return
        if self.retire_queue:
            entry = self.retire_queue[0]
            if entry.data is None and port_free:
                entry.data = self.checkpoints[entry.identifier]
                entry.read_cycle = self.cycle

    # Update engine

    def start_job(self):
        if self.job is not None or self.sweeping():
            return
        hint = self.hint_capture
        if hint is not None and not (hint.written and hint.prefill):
            hint = None
        retire = None
        if self.retire_queue:
            candidate = self.retire_queue[0]
            if candidate.training and candidate.data is not None and candidate.read_cycle < self.cycle:
                retire = candidate
        # Hold the hint behind every retire with training from its cycle or before, checkpoint read or not
        if hint is not None and any(entry.training and entry.stamp <= hint.stamp for entry in self.retire_queue):
            hint = None
        if hint is not None:
            self.hint_capture = None
            self.job = Job(self.prefill(hint), hint=True, resume_cycle=self.cycle)
        elif retire is not None:
            self.retire_queue.pop(0)
            self.retire_left = True
            live = self.is_live(retire.identifier)
            if retire.last:
                self.free_through(retire.identifier)
            if live:
                checkpoint = Checkpoint.decode(retire.data)
                self.job = Job(self.train(retire, checkpoint), hint=False, resume_cycle=self.cycle)

    def run_job(self):
        job = self.job
        if job is None or job.waiting_read or job.resume_cycle > self.cycle:
            return
        if job.stalled_write is not None:
            if not self.merge(job.stalled_write):
                return
            job.stalled_write = None
        while True:
            try:
                request = next(job.steps)
            except StopIteration:
                self.job = None
                return
            if request[0] == "read":
                buffered = {(entry.group, entry.index) for entry in self.write_buffer}
                if all(row in buffered for row in request[1]):
                    continue
                job.waiting_read = request[1]
                return
            if self.merge(request[1:]):
                continue
            if job.hint:
                job.stalled_write = request[1:]
                return
            self.count(DROPPED)

    def merge(self, write):
        group, index, data = write
        for entry in self.write_buffer:
            if entry.group == group and entry.index == index:
                entry.data = data
                return True
        if len(self.write_buffer) == WRITE_BUFFER_DEPTH:
            return False
        self.write_buffer.append(WriteEntry(group, index, data))
        return True

    def drain_write_buffer(self):
        written = set()
        remaining = []
        for entry in self.write_buffer:
            if entry.group in written:
                remaining.append(entry)
                continue
            written.add(entry.group)
            self.write_macro_row(entry.group, entry.index, entry.data)
        self.write_buffer = remaining

    def next_grant(self, redirect_near):
        # Keep the macros free for the two edges after a redirect
        if self.sweeping() or redirect_near:
            return None
        pending = len(self.write_buffer)
        reading = self.job is not None and self.job.waiting_read is not None
        stalled = len(self.request_buffer) == 2
        if pending == WRITE_BUFFER_DEPTH:
            return "write"
        if reading and not (stalled and pending):
            return "read"
        if pending and (stalled or not self.lazy_writes):
            return "write"
        return None

    def start_sweep(self):
        self.sweep_row = 0
        self.write_buffer = []
        self.job = None
        self.grant = None
        for entry in self.retire_queue:
            entry.training = False
        if self.hint_capture is not None:
            self.hint_capture.prefill = False
            if self.hint_capture.written:
                self.hint_capture = None
        if self.fetch is not None:
            self.fetch.rows.masked = True
        if self.search is not None and self.search.presented is not None:
            self.search.presented.rows.masked = True

    # Inspection

    def target_buffer(self, way, index):
        return BufferEntry.decode(self.macro_row(way, index))

    def bimodal_counter(self, address):
        block = block_of(address)
        return counter_of(self.macro_row(BIMODAL_GROUP, bimodal_row(block)), block & 7, slot_of(address))

    def global_counter(self, index, slot):
        return counter_of(self.macro_row(global_group(index), index >> 5), index & 7, slot)

    def checkpoint(self, identifier):
        return Checkpoint.decode(self.checkpoints[identifier])

    def idle(self):
        return (
            self.job is None
            and not self.write_buffer
            and not self.retire_queue
            and self.hint_capture is None
            and self.redirect_capture is None
        )
