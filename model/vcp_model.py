"""Bit-exact reference model of the mahonia-VCP coded datapath and its program compiler."""

from dataclasses import dataclass, field

# code and word sizes
CODE_A = 2**31 - 19
CODE_A_FOLD = 19
CODE_MASK = (1 << 48) - 1
SUM_MASK = (1 << 50) - 1
HALF_MASK = (1 << 31) - 1
DATE_MASK = 0xFFFF
DATE_WRAP = 1 << 16
CORR_BITS = 35
CORR_MASK = (1 << CORR_BITS) - 1
SIGNATURE_LIMIT = 1 << 24
VALUE_MAX = 65535
SCALE_MAX = 255

LANES = 3
STEPS = 256
ROWS = 256
INPUT_BASE = 0xE0
BANK_ROWS = 16
HAZARD_WINDOW = 5

# opcodes and the static age code
LOAD = 0
ADD = 1
SUB = 2
HOLD = 3
AGE_STATIC = 3
OPCODE_NAMES = ("LOAD", "ADD", "SUB", "HOLD")

# ID register; the version field is the chip revision (release 1.1 is revision 1,
# the 512-step derivative is version 3)
ID_MARK = 0x5643
REVISIONS = (1, 2, 3)
PROGRAM_DEPTH = {1: STEPS, 2: STEPS, 3: 512}

# host memory addresses
MEMORY_PROGRAM = 0
MEMORY_VARIABLE = 1
MEMORY_REFERENCE = 2

# FAULT_CAUSE fields
CAUSE_SIGNATURE = 1 << 0
CAUSE_DATE_SHIFT = 4
CAUSE_HAZARD_SHIFT = 8
CAUSE_FIRST_STEP_SHIFT = 16


# Coded arithmetic

def encode(value, signature, date):
    return (CODE_A * value + signature + date) & CODE_MASK


def decode(codeword, date):
    """Returns (value, signature) of a codeword whose date term is known."""
    return divmod((codeword - date) & CODE_MASK, CODE_A)


def row_word(date, codeword):
    return ((date & DATE_MASK) << 48) | (codeword & CODE_MASK)


def split_row_word(word):
    return word >> 48, word & CODE_MASK


def reduce_stages(total):
    """Two-stage reduction as the signature unit does it, with its intermediate sums."""
    partial = (total & HALF_MASK) + CODE_A_FOLD * (total >> 31)
    folded = (partial & HALF_MASK) + CODE_A_FOLD * (partial >> 31)
    if folded >= CODE_A:
        return partial, folded, folded - CODE_A
    return partial, folded, folded


def reduce_mod_a(total):
    return reduce_stages(total)[2]


def fold_signature(running, residue):
    running += residue
    if running >= CODE_A:
        running -= CODE_A
    return running


def step_total(results, date):
    return (sum(results) - len(results) * date) & SUM_MASK


# Operation word

@dataclass(frozen=True)
class Operation:
    opcode: int
    scale: int = 0
    age: int = AGE_STATIC
    read_row: int = 0
    write_enable: bool = False
    write_row: int = 0
    correction: int = 0

    def pack(self):
        if not -(1 << (CORR_BITS - 1)) <= self.correction < (1 << (CORR_BITS - 1)):
            raise ValueError(f"correction {self.correction} does not fit {CORR_BITS} bits")
        word = self.opcode << 62
        word |= self.scale << 54
        word |= self.age << 52
        word |= self.read_row << 44
        word |= int(self.write_enable) << 43
        word |= self.write_row << 35
        word |= self.correction & CORR_MASK
        return word

    @classmethod
    def unpack(cls, word):
        correction = word & CORR_MASK
        if correction >> (CORR_BITS - 1):
            correction -= 1 << CORR_BITS
        return cls(
            opcode=(word >> 62) & 3,
            scale=(word >> 54) & 0xFF,
            age=(word >> 52) & 3,
            read_row=(word >> 44) & 0xFF,
            write_enable=bool((word >> 43) & 1),
            write_row=(word >> 35) & 0xFF,
            correction=correction,
        )


# Lane operation

def date_correction(age, date):
    if age == AGE_STATIC:
        return date
    if date >= age:
        return age
    return age - DATE_WRAP


def date_check_passes(operation, stored_date, date):
    if operation.opcode == HOLD or operation.age == AGE_STATIC:
        return True
    return (date - stored_date) & DATE_MASK == operation.age


def lane_result(operation, codeword, date, acc):
    scale = operation.scale
    correction = operation.correction
    corrected = (codeword + date_correction(operation.age, date)) & CODE_MASK
    product = (scale * corrected) & CODE_MASK
    if operation.opcode == LOAD:
        result = product + correction - (scale - 1) * date
    elif operation.opcode == ADD:
        result = acc + product + correction - scale * date
    elif operation.opcode == SUB:
        result = acc - product + correction + scale * date
    else:
        result = acc + correction
    return result & CODE_MASK


def program_row(row, bank):
    """Physical variable row that a program row reaches; the input window maps to the active bank."""
    if row >= INPUT_BASE:
        return INPUT_BASE + bank * BANK_ROWS + (row % BANK_ROWS)
    return row


def decode_address(address, depth=STEPS, lanes=LANES):
    """(memory, lane, row) that a host memory address reaches, or None for a rejected request.
    With 512 program rows, address bit 11 is row bit 8 of the program and reference
    memories and the lane field shrinks to bits 10:8."""
    memory = (address >> 12) & 0xF
    row = address & 0xFF
    if depth == STEPS:
        lane = (address >> 8) & 0xF
    else:
        lane = (address >> 8) & 0x7
        high = (address >> 11) & 1
        if memory == MEMORY_VARIABLE and high:
            return None
        if memory != MEMORY_VARIABLE:
            row |= high << 8
    if memory > MEMORY_REFERENCE:
        return None
    if memory == MEMORY_REFERENCE:
        return memory, 0, row
    if lane >= lanes:
        return None
    return memory, lane, row


# Lanes and the chip

@dataclass
class Lane:
    program: list = field(default_factory=lambda: [0] * STEPS)
    store: list = field(default_factory=lambda: [0] * ROWS)
    acc: int = 0


@dataclass
class StepRecord:
    results: list
    total: int
    residue: int
    signature: int
    matched: bool
    date_faults: int
    hazard_faults: int


@dataclass
class RunRecord:
    date: int
    bank: int
    steps: list
    signature: int
    first_mismatch: int
    date_faults: int
    hazard_faults: int

    @property
    def matched(self):
        return self.first_mismatch < 0

    @property
    def cause(self):
        cause = self.date_faults << CAUSE_DATE_SHIFT
        cause |= self.hazard_faults << CAUSE_HAZARD_SHIFT
        if self.first_mismatch >= 0:
            cause |= CAUSE_SIGNATURE | (self.first_mismatch << CAUSE_FIRST_STEP_SHIFT)
        return cause


class Chip:
    """Memories, registers and runs as the host sees them, without SPI or cycle timing."""

    def __init__(self, lanes=LANES, revision=1, depth=None):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        if depth is None:
            depth = PROGRAM_DEPTH[revision]
        if depth != PROGRAM_DEPTH[revision]:
            raise ValueError(f"revision {revision} has {PROGRAM_DEPTH[revision]} program rows, not {depth}")
        self.revision = revision
        self.depth = depth
        self.lanes = [Lane(program=[0] * depth) for _ in range(lanes)]
        self.reference = [0] * depth
        self.last_step = depth - 1
        self.run_enable = False
        self.date = 0
        self.active_bank = 0
        self.commit_pending = False
        self.signature = 0
        self.run_count = 0
        self.armed = False
        self.fault_cause = 0
        self.write_rejected = False

    # registers

    def write_date(self, date):
        if self.run_enable:
            self.write_rejected = True
            return False
        self.date = date & DATE_MASK
        return True

    @property
    def identity(self):
        return (ID_MARK << 16) | (self.revision << 8) | len(self.lanes)

    def commit(self, data=1):
        # Revision 2 rejects a second commit before the swap. Release 1.1
        # accepts it, and it changes nothing.
        if not data & 1:
            return True
        if self.commit_pending and self.revision >= 2:
            self.write_rejected = True
            return False
        self.commit_pending = True
        return True

    # memories

    def decode_address(self, address):
        return decode_address(address, self.depth, len(self.lanes))

    def host_variable_row(self, row):
        """Physical row for a host access: rows 0xE0-0xEF reach the active bank, 0xF0-0xFF the inactive one."""
        if row < INPUT_BASE:
            return row
        if row < INPUT_BASE + BANK_ROWS:
            return program_row(row, self.active_bank)
        return program_row(row, 1 - self.active_bank)

    def write_variable(self, lane, row, word):
        if INPUT_BASE <= row < INPUT_BASE + BANK_ROWS:
            return False
        if row >= INPUT_BASE + BANK_ROWS and self.commit_pending:
            return False
        self.lanes[lane].store[self.host_variable_row(row)] = word
        return True

    def read_variable(self, lane, row):
        return self.lanes[lane].store[self.host_variable_row(row)]

    def load_program(self, lane, words):
        self.lanes[lane].program = list(words)

    # runs

    def run(self, skipped_writes=()):
        """One application cycle; skipped_writes holds (lane, step) write-backs to drop."""
        self.date = (self.date + 1) & DATE_MASK
        if self.commit_pending:
            self.active_bank = 1 - self.active_bank
            self.commit_pending = False

        date = self.date
        in_flight = [[] for _ in self.lanes]
        running = 0
        records = []
        first_mismatch = -1
        run_date_faults = 0
        run_hazard_faults = 0

        for step in range(self.last_step + 1):
            results = []
            date_faults = 0
            hazard_faults = 0
            for index, lane in enumerate(self.lanes):
                operation = Operation.unpack(lane.program[step])

                # Port B writes at edge 7, so the reads of the next five steps
                # see the old word. The fifth meets the write on the same edge
                # and is undefined in the chip; the model returns the old word.
                landed = [entry for entry in in_flight[index] if entry[0] <= step - HAZARD_WINDOW - 1]
                for _, row, word in landed:
                    lane.store[row] = word
                in_flight[index] = [entry for entry in in_flight[index] if entry[0] > step - HAZARD_WINDOW - 1]

                read_row = program_row(operation.read_row, self.active_bank)
                stored_date, codeword = split_row_word(lane.store[read_row])
                if operation.opcode != HOLD:
                    if any(row == read_row for _, row, _ in in_flight[index]):
                        hazard_faults |= 1 << index
                    if not date_check_passes(operation, stored_date, date):
                        date_faults |= 1 << index

                result = lane_result(operation, codeword, date, lane.acc)
                lane.acc = result
                results.append(result)

                if operation.write_enable and (index, step) not in skipped_writes:
                    write_row = program_row(operation.write_row, self.active_bank)
                    in_flight[index].append((step, write_row, row_word(date, result)))

            total = step_total(results, date)
            residue = reduce_mod_a(total)
            running = fold_signature(running, residue)
            matched = running == self.reference[step] & HALF_MASK
            if not matched and first_mismatch < 0:
                first_mismatch = step
            run_date_faults |= date_faults
            run_hazard_faults |= hazard_faults
            records.append(StepRecord(results, total, residue, running, matched, date_faults, hazard_faults))

        for index, lane in enumerate(self.lanes):
            for _, row, word in in_flight[index]:
                lane.store[row] = word

        record = RunRecord(date, self.active_bank, records, running, first_mismatch,
                           run_date_faults, run_hazard_faults)
        self.signature = running
        if record.matched:
            self.run_count = (self.run_count + 1) & DATE_MASK
            self.armed = True
        cause = record.cause
        if self.fault_cause & CAUSE_SIGNATURE:
            cause &= ~((self.depth - 1) << CAUSE_FIRST_STEP_SHIFT)
        self.fault_cause |= cause
        return record


# Program compiler

@dataclass
class Variable:
    """A variable row as the compiler sees it: kind, static signature and value bounds."""
    kind: str
    signature: int
    low: int
    high: int
    value: int = 0


CARRIED_AGE = {"state": 1, "delayed": 2}


@dataclass
class LaneLayout:
    variables: dict
    inputs: list
    delayed: list

    def rows_of(self, kind):
        return [row for row, variable in self.variables.items() if variable.kind == kind]


class ProgramBuilder:
    """Emits operation words, choosing each correction so that the result keeps a
    static signature below 2^24, and refusing any step whose value could leave 0..65535."""

    def __init__(self, layout):
        self.layout = layout
        self.words = []
        self.signatures = []
        self.acc_signature = 0
        self.acc_low = 0
        self.acc_high = 0

    def result_bounds(self, opcode, row, scale):
        if opcode == HOLD:
            return self.acc_low, self.acc_high
        variable = self.layout.variables[row]
        if opcode == LOAD:
            return scale * variable.low, scale * variable.high
        if opcode == ADD:
            return self.acc_low + scale * variable.low, self.acc_high + scale * variable.high
        return self.acc_low - scale * variable.high, self.acc_high - scale * variable.low

    def largest_scale(self, opcode, row):
        high = self.layout.variables[row].high
        if high == 0:
            return SCALE_MAX
        if opcode == LOAD:
            return min(SCALE_MAX, VALUE_MAX // high)
        if opcode == ADD:
            return min(SCALE_MAX, (VALUE_MAX - self.acc_high) // high)
        return min(SCALE_MAX, self.acc_low // high)

    def emit(self, opcode, row, scale, age, signature, write_row=None, read_name=None, write_name=None):
        if not self.words and opcode != LOAD:
            raise ValueError("a run must begin with LOAD, since the accumulator holds the previous date")
        low, high = self.result_bounds(opcode, row, scale)
        if low < 0 or high > VALUE_MAX:
            raise ValueError(f"step {len(self.words)}: value range {low}..{high} leaves 0..{VALUE_MAX}")
        if write_row is not None:
            target = self.layout.variables[write_row]
            if low < target.low or high > target.high:
                raise ValueError(f"step {len(self.words)}: row {write_row:#x} holds {target.low}..{target.high}")
            signature = target.signature
        if not 0 <= signature < SIGNATURE_LIMIT:
            raise ValueError(f"signature {signature} is not below 2^24")

        read_signature = self.layout.variables[row].signature
        if opcode == LOAD:
            base = scale * read_signature
        elif opcode == ADD:
            base = self.acc_signature + scale * read_signature
        elif opcode == SUB:
            base = self.acc_signature - scale * read_signature
        else:
            base = self.acc_signature

        operation = Operation(
            opcode=opcode,
            scale=scale,
            age=age,
            read_row=row if read_name is None else read_name,
            write_enable=write_row is not None,
            write_row=0 if write_row is None else write_row if write_name is None else write_name,
            correction=signature - base,
        )
        self.words.append(operation.pack())
        self.signatures.append(signature)
        self.acc_signature = signature
        self.acc_low = low
        self.acc_high = high
        return operation


def reference_signatures(lane_signatures, depth=STEPS):
    """Reference row of every step from the compiler's static signature of each lane result."""
    references = []
    running = 0
    for step_signatures in zip(*lane_signatures):
        running = fold_signature(running, sum(step_signatures) % CODE_A)
        references.append(running)
    return references + [0] * (depth - len(references))


def random_layout(rng, inputs, delayed, constants=16, states=12, input_max=255):
    """Places constants and state variables at random rows below the input window."""
    rows = rng.sample(range(INPUT_BASE), constants + states)
    variables = {}
    for row in rows[:constants]:
        value = rng.randint(0, input_max)
        variables[row] = Variable("constant", rng.randrange(SIGNATURE_LIMIT), value, value, value)
    for row in rows[constants:]:
        high = rng.choice((255, 1023, 4095, 16383, VALUE_MAX))
        variables[row] = Variable("state", rng.randrange(SIGNATURE_LIMIT), 0, high, rng.randint(0, high))
    input_rows = [INPUT_BASE + index for index in range(inputs)]
    for row in input_rows:
        variables[row] = Variable("input", rng.randrange(SIGNATURE_LIMIT), 0, input_max)
    delayed_rows = [INPUT_BASE + inputs + index for index in range(delayed)]
    for row in delayed_rows:
        high = rng.choice((255, 4095, VALUE_MAX))
        variables[row] = Variable("delayed", rng.randrange(SIGNATURE_LIMIT), 0, high)
    return LaneLayout(variables, input_rows, delayed_rows)


def window_spelling(rng, row):
    """Either name of an input window row, since both reach the active bank."""
    if row >= INPUT_BASE:
        return INPUT_BASE + rng.choice((0, BANK_ROWS)) + (row % BANK_ROWS)
    return row


def random_program(rng, layout, steps, write_chance=0.3, weights=(3, 4, 3, 1)):
    """A random program that never faults: reads keep clear of the hazard window,
    ages match the write schedule, and every row read with a carried age is
    written again later in the run."""
    builder = ProgramBuilder(layout)
    constants = layout.rows_of("constant")
    carried = layout.rows_of("state") + layout.rows_of("delayed")
    written = {}
    owed = []

    for step in range(steps):
        pending = [row for row in owed if row not in written]
        remaining = steps - step
        if len(pending) >= remaining:
            # the row is owed a write before the run ends
            row = rng.choice(constants)
            write_row = pending[0]
            largest = layout.variables[write_row].high // max(1, layout.variables[row].high)
            scale = rng.randint(0, min(SCALE_MAX, largest))
            builder.emit(LOAD, row, scale, AGE_STATIC, 0, write_row, None, window_spelling(rng, write_row))
            written[write_row] = step
            continue

        # A new carried read adds a debt, so it needs two spare steps.
        readable = {row: AGE_STATIC for row in constants}
        readable.update({row: 0 for row in layout.inputs})
        for row in carried:
            if row in written:
                if step - written[row] > HAZARD_WINDOW:
                    readable[row] = 0
            elif row in pending or len(pending) + 2 < remaining:
                readable[row] = CARRIED_AGE[layout.variables[row].kind]

        for _ in range(8):
            opcode = LOAD if step == 0 else rng.choices((LOAD, ADD, SUB, HOLD), weights)[0]
            row = rng.choice(sorted(readable))
            if opcode == HOLD:
                row = rng.choice(constants)
                break
            if builder.largest_scale(opcode, row) > 0:
                break
        if opcode == HOLD:
            scale = 0
            age = AGE_STATIC
        else:
            scale = rng.randint(0, builder.largest_scale(opcode, row))
            age = readable[row]
        high = builder.result_bounds(opcode, row, scale)[1]

        write_row = None
        if rng.random() < write_chance:
            targets = [target for target in carried if layout.variables[target].high >= high]
            first_choice = [target for target in targets if target in pending]
            if first_choice:
                write_row = rng.choice(first_choice)
            elif targets:
                write_row = rng.choice(targets)

        builder.emit(opcode, row, scale, age, rng.randrange(SIGNATURE_LIMIT), write_row,
                     window_spelling(rng, row), None if write_row is None else window_spelling(rng, write_row))
        if write_row is not None:
            written[write_row] = step
        if age in (1, 2) and row not in owed:
            owed.append(row)

    return builder


# Whole cases

@dataclass
class Case:
    """Programs, memory images and run protocol of one test case."""
    name: str
    lanes: int
    last_step: int
    tick_sel: int
    start_date: int
    runs: int
    layouts: list
    programs: list
    lane_signatures: list
    input_values: list
    delayed_values: list
    reference: list
    stale_run: int = -1
    expected_fault: int = 0
    fault_run: int = 0
    fault_step: int = 0
    depth: int = STEPS

    @property
    def input_rows(self):
        return len(self.layouts[0].inputs) + len(self.layouts[0].delayed)

    def run_date(self, run):
        return (self.start_date + 1 + run) & DATE_MASK

    def variable_image(self, lane):
        """Initial words of rows 0x00-0xDF: constants without a date term, state
        variables written in the cycle before the first run."""
        words = [0] * ROWS
        written = self.start_date & DATE_MASK
        for row, variable in self.layouts[lane].variables.items():
            if variable.kind == "constant":
                words[row] = row_word(0, encode(variable.value, variable.signature, 0))
            elif variable.kind == "state":
                words[row] = row_word(written, encode(variable.value, variable.signature, written))
        return words


@dataclass
class CaseResult:
    images: list
    expected: list
    signatures: list
    records: list
    fault_cause: int


def build_case(rng, name, steps, runs, inputs, delayed=0, start_date=None, tick_sel=6, lanes=LANES, depth=STEPS):
    if steps > depth:
        raise ValueError(f"{steps} steps do not fit {depth} program rows")
    if start_date is None:
        start_date = rng.randrange(DATE_WRAP)
    layouts = [random_layout(rng, inputs, delayed) for _ in range(lanes)]
    builders = [random_program(rng, layout, steps) for layout in layouts]
    input_values = [[[rng.randint(0, layout.variables[row].high) for row in layout.inputs]
                     for layout in layouts] for _ in range(runs)]
    delayed_values = [[[rng.randint(0, layout.variables[row].high) for row in layout.delayed]
                       for layout in layouts] for _ in range(2)]
    lane_signatures = [builder.signatures for builder in builders]
    return Case(
        name=name,
        lanes=lanes,
        last_step=steps - 1,
        tick_sel=tick_sel,
        start_date=start_date,
        runs=runs,
        layouts=layouts,
        programs=[builder.words + [0] * (depth - steps) for builder in builders],
        lane_signatures=lane_signatures,
        input_values=input_values,
        delayed_values=delayed_values,
        reference=reference_signatures(lane_signatures, depth),
        depth=depth,
    )


def input_image(case, chip, run, lane):
    """Sixteen words for host rows 0xF0-0xFF. Rows after the inputs carry the
    words that the program left in the same bank two runs before, so a row
    read with age 2 stays valid whether or not the host writes it."""
    layout = case.layouts[lane]
    date = case.run_date(run)
    words = [0] * BANK_ROWS
    for index, row in enumerate(layout.inputs):
        variable = layout.variables[row]
        words[index] = row_word(date, encode(case.input_values[run][lane][index], variable.signature, date))
    for index, row in enumerate(layout.delayed):
        position = row % BANK_ROWS
        if run < 2:
            variable = layout.variables[row]
            written = (date - 2) & DATE_MASK
            value = case.delayed_values[run][lane][index]
            words[position] = row_word(written, encode(value, variable.signature, written))
        else:
            words[position] = chip.read_variable(lane, INPUT_BASE + BANK_ROWS + position)
    return words


def play_case(case, skipped_writes=(), revision=None):
    """Loads a case into a model chip and runs it as the testbench does. The
    revision defaults to release 1.1, or to the derivative for 512 program rows."""
    if revision is None:
        revision = 3 if case.depth == PROGRAM_DEPTH[3] else 1
    chip = Chip(case.lanes, revision, case.depth)
    chip.last_step = case.last_step
    chip.reference = list(case.reference)
    for lane in range(case.lanes):
        chip.load_program(lane, case.programs[lane])
        for row, word in enumerate(case.variable_image(lane)[:INPUT_BASE]):
            chip.write_variable(lane, row, word)
    chip.write_date(case.start_date)
    chip.run_enable = True

    images = []
    expected = []
    signatures = []
    records = []
    for run in range(case.runs):
        if run == case.stale_run:
            image = images[-1]
        else:
            image = [input_image(case, chip, run, lane) for lane in range(case.lanes)]
        for lane in range(case.lanes):
            for index, word in enumerate(image[lane]):
                if not chip.write_variable(lane, INPUT_BASE + BANK_ROWS + index, word):
                    raise RuntimeError("input write rejected")
        if not chip.commit():
            raise RuntimeError("commit rejected")
        images.append(image)

        record = chip.run(skipped_writes)
        records.append(record)
        signatures.append(chip.signature)
        expected.append([[chip.lanes[lane].store[row] for row in range(INPUT_BASE)]
                         for lane in range(case.lanes)])
    return CaseResult(images, expected, signatures, records, chip.fault_cause)


def codeword_errors(case, result):
    """Steps whose lane result is not A*z + Bz + D with the compiler's Bz and z in 0..65535."""
    errors = []
    for run, record in enumerate(result.records):
        for step, step_record in enumerate(record.steps):
            for lane, value in enumerate(step_record.results):
                number, signature = decode(value, record.date)
                if signature != case.lane_signatures[lane][step] or number > VALUE_MAX:
                    errors.append((run, step, lane))
    return errors
