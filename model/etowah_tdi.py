from collections import deque

COLUMNS = 4
ROWS = 8
LANES = COLUMNS * ROWS
LATENCY = 6
SUM_WIDTHS = (8, 9, 10, 10, 11, 11, 11)
COLUMN_WIDTH = 11

ID_VALUE = 0xE710 | COLUMNS
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_PITCH = 0x03
ADDR_GAIN = 0x20
ADDR_OFFSET = 0x40

GAP, SHORT, RATE, LONG = 1, 2, 4, 8

PITCH_RESET = 0x07D0
GAIN_UNITY = 0x1000
WINDOW_MIN = 32
LONG_LIMIT = 504
GAP_LIMIT = 127
POSITION_MASK = 0xFFFFFFFF


def correct(sample, offset, gain):
    difference = sample - offset
    value = (difference * gain + 2048) >> 12
    return min(max(value, 0), 255)


def pack_sums(columns):
    word = 0
    for column, value in enumerate(columns):
        word |= value << (COLUMN_WIDTH * column)
    return word


class Entry:
    __slots__ = ("travel", "sums", "depth")

    def __init__(self, travel, sums, depth):
        self.travel = travel  # unwrapped position within its fill
        self.sums = sums      # sums[k][column]
        self.depth = depth


ZERO_SUMS = [[0] * COLUMNS for _ in range(ROWS - 1)]


class EtowahTdi:
    def __init__(self):
        self.reset()

    # RESET

    def reset(self):
        self.enable = 0
        self.status = 0
        self.pitch = PITCH_RESET
        self.gain = [GAIN_UNITY] * LANES
        self.offset = [0] * LANES
        self.position = 0
        self.sum_valid = 0
        self.sum_data = 0
        self.pipe = deque([None] * LATENCY)
        self.fill_pending = False
        self.entries = {}
        self.next_entry = 0
        self.read_pointer = None
        self.last_position = 0
        self.last_travel = 0
        self.fill_start = None
        self.backlog = 0
        self.restarts = []

    # REGISTER FILE

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.enable
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_PITCH:
            return self.pitch
        if ADDR_GAIN <= address < ADDR_GAIN + LANES:
            return self.gain[address - ADDR_GAIN]
        if ADDR_OFFSET <= address < ADDR_OFFSET + LANES:
            return self.offset[address - ADDR_OFFSET]
        return 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == ADDR_CONTROL:
            enable = data & 1
            if enable and not self.enable:
                self.fill_pending = True
            if not enable:
                self.fill_pending = False
            self.enable = enable
        elif address == ADDR_STATUS:
            self.status &= ~data & 0xF
        elif address == ADDR_PITCH:
            self.pitch = data
            if self.enable:
                self.fill_pending = True
        elif ADDR_GAIN <= address < ADDR_GAIN + LANES:
            self.gain[address - ADDR_GAIN] = data
        elif ADDR_OFFSET <= address < ADDR_OFFSET + LANES:
            self.offset[address - ADDR_OFFSET] = data & 0xFF

    # ONE CLK_SMP EDGE

    def step(self, adc_valid, samples, enc_valid, enc_pos):
        """Advance one edge; return (sum_valid, sum_data) as seen after it."""
        if enc_valid:
            self.position = enc_pos & POSITION_MASK
        result = self._capture(samples, self.position) if adc_valid else None
        self.pipe.append(result)
        leaving = self.pipe.popleft()
        if leaving is not None and leaving[0]:
            self.sum_valid = 1
            self.sum_data = leaving[1]
        else:
            self.sum_valid = 0
        return self.sum_valid, self.sum_data

    # SET LEVEL

    def corrected(self, samples):
        return [correct(samples[lane], self.offset[lane], self.gain[lane]) for lane in range(LANES)]

    def _start_fill(self, entry, position):
        self.fill_start = entry
        self.entries = {entry - 1: Entry(0, ZERO_SUMS, 0)}
        self.read_pointer = entry - 1
        self.last_position = position
        self.last_travel = 0
        self.backlog = 0
        self.restarts.append(entry)
        return 0

    def _check(self, entry, position):
        """Range checks and the slip decision; return (flag, travel, read pointer, backlog)."""
        step = (position - self.last_position) & POSITION_MASK
        if step > GAP_LIMIT:
            return GAP, 0, None, 0
        travel = self.last_travel + step
        previous = self.read_pointer

        def due(number):
            known = self.entries.get(number)
            return number < entry and known is not None and travel - known.travel >= self.pitch

        if due(previous + 1) and entry - (previous + 1) < WINDOW_MIN:
            return SHORT, travel, None, 0
        # Past two due entries R still moves two and reads the backlog on later sets.
        backlog = self.backlog + 1 if due(previous + 3) else 0
        if backlog and (backlog > 2 or step > self.entries[previous + 3].travel - self.entries[previous].travel + 1):
            return RATE, travel, None, 0
        if due(previous + 2):
            pointer = previous + 2
        elif due(previous + 1):
            pointer = previous + 1
        else:
            pointer = previous
        if entry - pointer >= LONG_LIMIT:
            return LONG, travel, None, 0
        return 0, travel, pointer, backlog

    def _capture(self, samples, position):
        corrected = self.corrected(samples)
        if not self.enable:
            return (0, 0)
        entry = self.next_entry
        self.next_entry += 1

        if self.fill_pending:
            self.fill_pending = False
            travel = self._start_fill(entry, position)
            first = True
        else:
            flag, travel, pointer, backlog = self._check(entry, position)
            if flag:
                self.status |= flag
                travel = self._start_fill(entry, position)
                first = True
            else:
                self.read_pointer = pointer
                self.backlog = backlog
                first = False

        source = self.entries[self.read_pointer]
        sums = [[0] * COLUMNS for _ in range(ROWS - 1)]
        column_sums = [0] * COLUMNS
        for column in range(COLUMNS):
            sums[0][column] = corrected[column]
            for row in range(1, ROWS - 1):
                sums[row][column] = source.sums[row - 1][column] + corrected[COLUMNS * row + column]
            column_sums[column] = source.sums[ROWS - 2][column] + corrected[COLUMNS * (ROWS - 1) + column]
        for row in range(ROWS - 1):
            for column in range(COLUMNS):
                assert sums[row][column] < (1 << SUM_WIDTHS[row])
        self.entries[entry] = Entry(travel, sums, min(7, source.depth + 1))
        self.last_position = position
        self.last_travel = travel

        # Entries behind the read pointer are never read again.
        for stale in [number for number in self.entries if number < self.read_pointer]:
            del self.entries[stale]

        valid = (not first) and source.depth == 7
        return (1 if valid else 0, pack_sums(column_sums))

    def window(self):
        return self.next_entry - 1 - self.read_pointer if self.read_pointer is not None else 0
