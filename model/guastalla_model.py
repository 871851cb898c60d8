"""Guastalla-EC reference model"""

from collections import Counter

ID_BASE = 0x47450000
ADDR_ID = 0x000
ADDR_CONTROL = 0x001
ADDR_ECHO_DELAY = 0x002
ADDR_ADJ_DELAY = 0x003
ADDR_ECHO_STEP = 0x004
ADDR_ADJ_STEP = 0x005
ADDR_STATUS = 0x006
ADDR_DROPPED = 0x007
ADDR_PORT_STATUS = 0x008
ADDR_COEFFICIENT = 0x400

SAMPLE_PERIOD = 11
TAPS = 10
WORDS = 32
MAX_DELAY = 256
DROPPED_MAX = 0xFFFF

STREAMS = ("rx", "echo", "adj")
STATUS_BIT = {"rx": 1, "echo": 2, "adj": 4}


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_shift(value, shift):
    """Round half up (towards plus infinity on a tie) and divide by 2^shift."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def coefficient_address(lane, word, half):
    return ADDR_COEFFICIENT + 64 * lane + 2 * word + half


class Model:
    """Bit-exact model at the level of accepted samples and frames."""

    def __init__(self, echo_lanes=4, adj_lanes=2):
        if not 4 <= echo_lanes + adj_lanes <= 8 or echo_lanes < 1 or adj_lanes < 1:
            raise ValueError("lane count %d + %d out of range" % (echo_lanes, adj_lanes))
        self.echo_lanes = echo_lanes
        self.adj_lanes = adj_lanes
        self.lanes = echo_lanes + adj_lanes
        self.events = Counter()
        self.config_reset()
        self.core_reset()

    # Resets

    def core_reset(self):
        self.coefficients = [[(0, 0) for _ in range(WORDS)] for _ in range(self.lanes)]
        self.control = 0
        self.echo_delay = 0
        self.adj_delay = 0
        self.echo_step = 0
        self.adj_step = 0
        self.status = 0
        self.dropped = 0
        self.references = {"echo": [], "adj": []}
        self.last_accepted = {stream: None for stream in STREAMS}
        self.selected = {"echo": [], "adj": []}
        self.outputs = []

    def config_reset(self):
        self.port_status = 0
        self.staged_write = None
        self.staged_read = None

    # Register port

    def lane_of(self, addr):
        lane = (addr - ADDR_COEFFICIENT) // 64
        return lane if lane < self.lanes else None

    def access(self, write, addr, data=0):
        """Perform one register access and return the read data (0 for writes).

        A coefficient access that reaches a macro leaves its lane in
        self.last_macro_lane, so that traffic can charge it to a spare slot.
        """
        self.last_macro_lane = None
        addr &= 0xFFF
        data &= 0xFFFFFFFF
        if addr >= ADDR_COEFFICIENT and addr < ADDR_COEFFICIENT + 64 * 8:
            return self.coefficient_access(write, addr, data)
        if write:
            self.register_write(addr, data)
            return 0
        return self.register_read(addr)

    def register_read(self, addr):
        if addr == ADDR_ID:
            return ID_BASE + 16 * self.echo_lanes + self.adj_lanes
        if addr == ADDR_CONTROL:
            return self.control
        if addr == ADDR_ECHO_DELAY:
            return self.echo_delay
        if addr == ADDR_ADJ_DELAY:
            return self.adj_delay
        if addr == ADDR_ECHO_STEP:
            return self.echo_step
        if addr == ADDR_ADJ_STEP:
            return self.adj_step
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_DROPPED:
            return self.dropped
        if addr == ADDR_PORT_STATUS:
            return self.port_status
        return 0

    def register_write(self, addr, data):
        if addr == ADDR_CONTROL:
            if data & 3 != 3:
                self.control = data & 3
        elif addr == ADDR_ECHO_DELAY:
            self.echo_delay = min(data & 0x1FF, MAX_DELAY)
        elif addr == ADDR_ADJ_DELAY:
            self.adj_delay = min(data & 0x1FF, MAX_DELAY)
        elif addr == ADDR_ECHO_STEP:
            self.echo_step = data & 0x10F
        elif addr == ADDR_ADJ_STEP:
            self.adj_step = data & 0x10F
        elif addr == ADDR_STATUS:
            self.status &= ~data & 7
        elif addr == ADDR_DROPPED:
            self.dropped = 0
        elif addr == ADDR_PORT_STATUS:
            self.port_status &= ~data & 1

    def coefficient_access(self, write, addr, data):
        lane = self.lane_of(addr)
        if lane is None:
            return 0
        word = ((addr - ADDR_COEFFICIENT) % 64) // 2
        half = addr & 1
        key = (lane, word)

        # Stage or commit a write
        if write and half == 0:
            self.staged_write = (key, wrap(data, 23))
            return 0
        if write:
            if self.staged_write is None or self.staged_write[0] != key:
                self.port_status |= 1
                self.events["half-order error"] += 1
                return 0
            self.coefficients[lane][word] = (self.staged_write[1], wrap(data, 23))
            self.last_macro_lane = lane
            return 0

        # Read the whole word or return the staged Q part
        if half == 0:
            part_i, part_q = self.coefficients[lane][word]
            self.staged_read = (key, part_q)
            self.last_macro_lane = lane
            return part_i & 0xFFFFFFFF
        if self.staged_read is None or self.staged_read[0] != key:
            self.port_status |= 1
            self.events["half-order error"] += 1
            return 0
        return self.staged_read[1] & 0xFFFFFFFF

    # Streams

    def accept(self, stream, cycle):
        """Apply the early-valid rule; return True if the valid is accepted."""
        last = self.last_accepted[stream]
        if last is not None and cycle - last < SAMPLE_PERIOD:
            self.status |= STATUS_BIT[stream]
            self.events["early valid " + stream] += 1
            return False
        self.last_accepted[stream] = cycle
        return True

    def reference(self, stream, cycle, sample):
        if self.accept(stream, cycle):
            self.references[stream].append(sample)

    def receive(self, cycle, sample, slot_access=None):
        """Run the frame of an accepted received sample and return its output.

        slot_access (write, addr, data) is a port access made in the spare slot
        of this frame, and its read data is left in self.slot_read_data. A
        dropped sample returns None and makes no access.
        """
        if not self.accept("rx", cycle):
            return None
        return self.frame(sample, slot_access)

    # Frame

    def frame(self, received, slot_access=None):
        m = len(self.outputs)
        active_set = self.control

        # Select the reference of this frame
        for stream, delay in (("echo", self.echo_delay), ("adj", self.adj_delay)):
            index = len(self.references[stream]) - 1 - delay
            sample = self.references[stream][index] if index >= 0 else (0, 0)
            if index < 0:
                self.events["reference before the first sample"] += 1
            elif delay == MAX_DELAY:
                self.events["delay 256 selected"] += 1
            self.selected[stream].append(sample)

        # Filter all lanes
        estimate_i = 0
        estimate_q = 0
        for lane in range(self.lanes):
            accumulator_i = 0
            accumulator_q = 0
            for tap in range(TAPS):
                stored_i, stored_q = self.coefficients[lane][10 * active_set + tap]
                filter_i = stored_i >> 7
                filter_q = stored_q >> 7
                sample_i, sample_q = self.delay_tap(lane, m, tap)
                accumulator_i += filter_i * sample_i - filter_q * sample_q
                accumulator_q += filter_i * sample_q + filter_q * sample_i
            estimate_i += accumulator_i
            estimate_q += accumulator_q

        # Subtract, round and saturate
        difference_i = received[0] * (1 << 13) - estimate_i
        difference_q = received[1] * (1 << 13) - estimate_q
        output = (saturate(round_shift(difference_i, 13), 12), saturate(round_shift(difference_q, 13), 12))
        for difference, part in ((difference_i, output[0]), (difference_q, output[1])):
            if difference % (1 << 13) == 1 << 12:
                self.events["output tie"] += 1
            if round_shift(difference, 13) > part:
                self.events["output saturated high"] += 1
            if round_shift(difference, 13) < part:
                self.events["output saturated low"] += 1
        self.outputs.append(output)

        # Give the spare slot to the port before the update
        taken_lane = None
        self.slot_read_data = None
        if slot_access is not None:
            self.slot_read_data = self.access(*slot_access)
            taken_lane = self.last_macro_lane

        self.update(m, active_set, taken_lane)
        return output

    def delay_tap(self, lane, m, tap):
        """Sample u(m, 10 l + t) that multiplies tap t of a lane in frame m."""
        if lane < self.echo_lanes:
            stream = "echo"
            position = 10 * lane + tap
        else:
            stream = "adj"
            position = 10 * (lane - self.echo_lanes) + tap
        index = m - 1 - position
        return self.selected[stream][index] if index >= 0 else (0, 0)

    def update(self, m, active_set, taken_lane):
        if m < 2:
            return
        error_i, error_q = self.outputs[m - 2]
        tap = m % TAPS
        word = 10 * active_set + tap
        for lane in range(self.lanes):
            step = self.echo_step if lane < self.echo_lanes else self.adj_step
            if not step & 0x100:
                continue
            if lane == taken_lane:
                self.dropped = min(self.dropped + 1, DROPPED_MAX)
                self.events["update dropped"] += 1
                continue
            shift = step & 0xF
            sample_i, sample_q = self.delay_tap(lane, m - 2, tap)
            gradient_i = error_i * sample_i + error_q * sample_q
            gradient_q = error_q * sample_i - error_i * sample_q
            stored = self.coefficients[lane][word]
            updated = []
            for gradient, part in zip((gradient_i, gradient_q), stored):
                term = round_shift(gradient, shift)
                if shift and gradient % (1 << shift) == 1 << (shift - 1):
                    self.events["step %d tie" % shift] += 1
                if not -(1 << 22) <= part + term < 1 << 22:
                    self.events["coefficient saturated"] += 1
                updated.append(saturate(part + term, 23))
            self.events["update step %d" % shift] += 1
            self.coefficients[lane][word] = tuple(updated)

    # State for comparing candidates

    def state(self):
        depth = 10 * max(self.echo_lanes, self.adj_lanes) + 3
        return (
            [list(words) for words in self.coefficients],
            self.control, self.echo_delay, self.adj_delay, self.echo_step, self.adj_step,
            self.status, self.dropped, self.port_status, self.staged_write, self.staged_read,
            {stream: list(samples) for stream, samples in self.references.items()},
            {stream: samples[-depth:] for stream, samples in self.selected.items()},
            dict(self.last_accepted), self.outputs[-2:], len(self.outputs),
        )
