import math

# CONSTANTS

ATAN = [math.floor(math.atan(2.0 ** -i) * 2 ** 16 / (2 * math.pi) + 0.5) for i in range(16)]
assert ATAN == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

QUARTER_SINE = [math.floor(127 * math.sin(2 * math.pi * j / 256) + 0.5) for j in range(65)]


def _sine(address):
    quadrant = (address >> 6) & 3
    index = address & 63
    if quadrant == 0:
        return QUARTER_SINE[index]
    if quadrant == 1:
        return QUARTER_SINE[64 - index]
    if quadrant == 2:
        return -QUARTER_SINE[index]
    return -QUARTER_SINE[64 - index]


SINE = [_sine(a) for a in range(256)]
REF_I = [SINE[(a + 64) & 255] for a in range(256)]
REF_Q = [-SINE[a] for a in range(256)]

# Register map
CONTROL = 0x000
WINDOW = 0x004
LANE_OFFSET = 0x008
TONE_COMMIT = 0x00C
TONE_WORD = (0x010, 0x014, 0x018, 0x01C)
LOOP_GAIN = 0x020
SKEW_SCALE = (None, 0x024, 0x028, 0x02C)
STATUS = 0x040
BAND_STATUS = (0x050, 0x054, 0x058, 0x05C)
PHASE = (0x060, 0x064, 0x068, 0x06C)
SKEW = (None, 0x074, 0x078, 0x07C)
JOINT_PHASE = 0x080
ROT_CODE = 0x084
HIST_SELECT = 0x090
HIST_I = 0x094
HIST_Q = 0x098

OKAY = 0
SLVERR = 2
DECERR = 3

READ_ONLY = {STATUS, JOINT_PHASE, ROT_CODE, HIST_I, HIST_Q} | set(BAND_STATUS) | set(PHASE) | set(SKEW[1:])
READ_WRITE = {CONTROL, WINDOW, LANE_OFFSET, TONE_COMMIT, LOOP_GAIN, HIST_SELECT} | set(TONE_WORD) | set(SKEW_SCALE[1:])

# Core values whose update time inside a close is only bounded (final 24 cycles after the last sample)
CLOSE_BOUNDED = {STATUS, TONE_COMMIT} | set(BAND_STATUS) | set(PHASE) | set(SKEW[1:])
# Values that follow the core reset through the synchronizer
RESET_BOUNDED = CLOSE_BOUNDED | {HIST_I, HIST_Q}

REGISTER_RESET = {
    CONTROL: 0,
    WINDOW: 10,
    LANE_OFFSET: 0,
    TONE_COMMIT: 0,
    TONE_WORD[0]: 0,
    TONE_WORD[1]: 0,
    TONE_WORD[2]: 0,
    TONE_WORD[3]: 0,
    LOOP_GAIN: 0x0110,
    SKEW_SCALE[1]: 0x1000,
    SKEW_SCALE[2]: 0x1000,
    SKEW_SCALE[3]: 0x1000,
    HIST_SELECT: 0,
}

FIELD_MASK = {
    CONTROL: 0x10F,
    WINDOW: 0xF,
    LANE_OFFSET: 0xF,
    TONE_COMMIT: 0x1,
    TONE_WORD[0]: 0xFFFFFF,
    TONE_WORD[1]: 0xFFFFFF,
    TONE_WORD[2]: 0xFFFFFF,
    TONE_WORD[3]: 0xFFFFFF,
    LOOP_GAIN: 0xFFFF,
    SKEW_SCALE[1]: 0xFFFF,
    SKEW_SCALE[2]: 0xFFFF,
    SKEW_SCALE[3]: 0xFFFF,
    HIST_SELECT: 0x3FF,
}

# Event order inside one clock edge. Later pipeline stages run first, so that
# every stage reads the values that stood in the cycle before the edge.
ORDER_CODE = 0
ORDER_TARGET = 1
ORDER_SKEW = 2
ORDER_PHASE = 3
ORDER_CORDIC = 4
ORDER_HISTORY = 5
ORDER_JOINT = 6
ORDER_INTEGRATOR = 7
ORDER_PRODUCTS = 8

# ARITHMETIC


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic_phase(sum_i, sum_q):
    """Vectoring CORDIC on 34-bit x and y, truncating shifts, phase modulo 2^16."""
    x = sum_i
    y = sum_q
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    peak = max(abs(x), abs(y))
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        peak = max(peak, abs(x), abs(y))
    assert signed(x, 34) == x and signed(y, 34) == y, "CORDIC exceeds 34 bits"
    return z & 0xFFFF, peak


def mm_error(soft, decision):
    """Mueller-Muller error of one symbol cycle, d[-1] = d[32] = 0."""
    levels = [2 * d - 3 for d in decision]
    error = 0
    for n in range(32):
        before = levels[n - 1] if n > 0 else 0
        after = levels[n + 1] if n < 31 else 0
        error += soft[n] * (before - after)
    return error


# MODEL


class CdrModel:
    """One instance of lafayette_cdr, advanced one core cycle per step().

    In a cycle the caller first reads outputs() and, at a register clock edge
    (reg_edge()), makes its AXI reads and writes, and then calls step() with
    the pin values of that cycle. step() applies the clock edge that ends the
    cycle.
    """

    def __init__(self, pilot_samples=1):
        assert 1 <= pilot_samples <= 4
        self.pilot_samples = pilot_samples
        self.tap_step = 16 // pilot_samples
        self.max_lane_offset = 15 - (pilot_samples - 1) * self.tap_step
        self.cycle = 0

        # clocks and synchronizers, all in reset at power-up
        self.reg_clk_en_q = 0
        self.core_sync = [0, 0]
        self.reg_sync = [0, 0]

        self.regs = dict(REGISTER_RESET)
        self.pending_clear = False
        self.hist_q_latch = 0

        self.last_close = None
        self.last_reset_change = None
        self.previous_rst_n = 0
        self.peak_cordic = 0
        self._reset_core()

    # CORE STATE

    def _reset_core(self):
        self.active = [False] * 4
        self.window_log2 = 10
        self.lane_offset = 0
        self.tone = [0] * 4
        self.tap_offset = [[0] * self.pilot_samples for _ in range(4)]
        self.nco = [0] * 4
        self.window_count = 0
        self.acc_i = [0] * 4
        self.acc_q = [0] * 4
        self.acc_saturated = [False] * 4

        self.ram = [[(0, 0)] * 256 for _ in range(4)]
        self.write_pointer = [0] * 4
        self.fill = [0] * 4
        self.sum_i = [0] * 4
        self.sum_q = [0] * 4
        self.history_version = [0] * 4
        self.stored_saturated = [False] * 4

        self.phase = [0] * 4
        self.skew = [0] * 4
        self.reference = False
        self.closes = 0

        self.integrator = 0
        self.joint_phase = 0
        self.target = [0] * 4
        self.code = [0] * 4
        self.rot_valid = 0
        self.events = {}

    def _load_configuration(self, commit):
        regs = self.regs
        enable = regs[CONTROL] & 0xF
        self.active = [bool((enable >> b) & 1) for b in range(4)]
        self.window_log2 = regs[WINDOW]
        self.lane_offset = regs[LANE_OFFSET]
        if commit:
            self.tone = [regs[TONE_WORD[b]] for b in range(4)]
        for b in range(4):
            for s in range(self.pilot_samples):
                lane = self.lane_offset + s * self.tap_step
                self.tap_offset[b][s] = (lane * self.tone[b] + (1 << 15)) & 0xFFFFFF

    def _schedule(self, cycle, order, action, payload):
        self.events.setdefault(cycle, []).append((order, action, payload))

    # OBSERVATION

    def core_reset(self):
        return self.core_sync[1] == 0

    def reg_edge(self):
        return self.reg_clk_en_q == 1

    def reg_in_reset(self):
        """Register domain reset as seen at the next register clock edge."""
        return self.reg_sync[1] == 0

    def outputs(self):
        packed = 0
        for b in range(4):
            packed |= self.code[b] << (7 * b)
        return self.rot_valid, packed

    def history_word(self, band, age):
        if age >= self.fill[band]:
            return 0, 0
        return self.ram[band][(self.write_pointer[band] - 1 - age) & 255]

    def read_settled(self, address):
        """False where the read value may still be changing (close results, reset entry and exit)."""
        c = self.cycle
        if address in CLOSE_BOUNDED and self.last_close is not None:
            if self.last_close < c <= self.last_close + 23:
                return False
        if address in RESET_BOUNDED and self.last_reset_change is not None:
            if self.last_reset_change <= c <= self.last_reset_change + 5:
                return False
        return True

    def status(self):
        value = sum(1 << b for b in range(4) if self.active[b])
        value |= int(self.reference) << 4
        value |= (self.regs[TONE_COMMIT] & 1) << 5
        value |= int(self.core_reset()) << 6
        value |= (self.closes & 0xFFFF) << 16
        return value

    def read(self, address):
        """AXI read of a register other than HIST_I: (response, data) as held in this cycle."""
        regs = self.regs
        if address in READ_WRITE:
            return OKAY, regs[address]
        if address == STATUS:
            return OKAY, self.status()
        if address in BAND_STATUS:
            b = BAND_STATUS.index(address)
            return OKAY, self.fill[b] | (int(self.stored_saturated[b]) << 16)
        if address in PHASE:
            return OKAY, self.phase[PHASE.index(address)]
        if address in SKEW[1:]:
            return OKAY, self.skew[SKEW.index(address)] & 0xFFFF
        if address == JOINT_PHASE:
            return OKAY, self.joint_phase
        if address == ROT_CODE:
            return OKAY, self.outputs()[1]
        if address == HIST_Q:
            return OKAY, self.hist_q_latch
        return DECERR, 0

    def hist_select(self):
        select = self.regs[HIST_SELECT]
        return (select >> 8) & 3, select & 0xFF

    def write(self, address, data, strobe):
        """AXI write completing at this cycle's register edge; returns the response.

        Register changes are staged and land at the end of the cycle.
        """
        if address in READ_ONLY:
            return SLVERR, None
        if address not in READ_WRITE:
            return DECERR, None
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        if address == TONE_COMMIT:
            return OKAY, (address, 1) if (data & mask & 1) else None
        value = ((self.regs[address] & ~mask) | (data & mask)) & FIELD_MASK[address]
        if address == WINDOW and not 4 <= value <= 10:
            return SLVERR, None
        if address == LANE_OFFSET and value > self.max_lane_offset:
            return SLVERR, None
        return OKAY, (address, value)

    # CLOCK EDGE

    def step(self, pins, staged_writes=()):
        """Apply the clock edge at the end of the current cycle.

        pins: rst_n, reg_rst_n, reg_clk_en, band_valid (4 bits), sym_valid,
        sample(band, lane), symbols() -> (soft list, decision list).
        staged_writes: values returned by write() for this register edge.
        """
        c = self.cycle
        if pins.rst_n != self.previous_rst_n:
            self.last_reset_change = c
            self.previous_rst_n = pins.rst_n

        if self.core_reset():
            self._reset_core()
            self._load_configuration(commit=True)
            self.pending_clear = True
        else:
            self._core_edge(pins)

        if self.reg_edge():
            self._reg_edge(pins, staged_writes)
        self.core_sync = [pins.rst_n, self.core_sync[0]]
        self.reg_clk_en_q = pins.reg_clk_en
        self.cycle = c + 1

    def _reg_edge(self, pins, staged_writes):
        in_reset = self.reg_sync[1] == 0
        self.reg_sync = [pins.reg_rst_n, self.reg_sync[0]]
        if in_reset:
            self.regs = dict(REGISTER_RESET)
            self.pending_clear = False
            return
        if self.pending_clear:
            self.regs[TONE_COMMIT] = 0
            self.pending_clear = False
        for staged in staged_writes:
            if staged is not None:
                address, value = staged
                self.regs[address] = value

    def _core_edge(self, pins):
        c = self.cycle
        regs = self.regs
        enable = regs[CONTROL] & 0xF
        valid = pins.band_valid

        # window count
        counted = True
        for b in range(4):
            if self.active[b] and (enable >> b) & 1 and not (valid >> b) & 1:
                counted = False

        # correlators
        if counted:
            for b in range(4):
                if not (self.active[b] and (valid >> b) & 1):
                    continue
                product_i = 0
                product_q = 0
                nco = self.nco[b]
                for s in range(self.pilot_samples):
                    lane = self.lane_offset + s * self.tap_step
                    address = ((nco + self.tap_offset[b][s]) & 0xFFFFFF) >> 16
                    sample = pins.sample(b, lane)
                    product_i += sample * REF_I[address]
                    product_q += sample * REF_Q[address]
                self.acc_i[b], clamp_i = saturate(self.acc_i[b] + product_i, 24)
                self.acc_q[b], clamp_q = saturate(self.acc_q[b] + product_q, 24)
                if clamp_i or clamp_q:
                    self.acc_saturated[b] = True

        close = False
        if counted:
            self.window_count += 1
            if self.window_count == 1 << self.window_log2:
                self.window_count = 0
                close = True

        # pipelined events of this edge
        for order, action, payload in sorted(self.events.pop(c, []), key=lambda event: event[0]):
            action(c, payload)

        # symbols
        if pins.sym_valid:
            soft, decision = pins.symbols()
            self._schedule(c + 4, ORDER_PRODUCTS, self._loop_products, mm_error(soft, decision))

        # NCO and window close
        commit = close and bool(regs[TONE_COMMIT] & 1)
        for b in range(4):
            self.nco[b] = 0 if commit else (self.nco[b] + 16 * self.tone[b]) & 0xFFFFFF
        if close:
            self._close(c, commit, enable)

        self.rot_valid = self._code_updated
        self._code_updated = 0

    _code_updated = 0

    def _close(self, c, commit, enable):
        # A band that becomes active restarts every history, so that all running sums cover the same windows.
        becoming_active = any(bool((enable >> b) & 1) and not self.active[b] for b in range(4))
        restart = commit or becoming_active
        stored = [self.active[b] and bool((enable >> b) & 1) and not restart for b in range(4)]
        results = [(self.acc_i[b], self.acc_q[b], self.acc_saturated[b]) for b in range(4)]
        close = {"stored": stored, "results": results, "phases": [0] * 4, "cycle": c}
        self._schedule(c + 5, ORDER_HISTORY, self._history_update, close)
        for b in range(4):
            self._schedule(c + 6 + b, ORDER_CORDIC, self._cordic_entry, (close, b))
        self._schedule(c + 21, ORDER_SKEW, self._skew_update, close)

        self.acc_i = [0] * 4
        self.acc_q = [0] * 4
        self.acc_saturated = [False] * 4
        self._load_configuration(commit)
        if commit:
            self.pending_clear = True
        self.closes += 1
        self.last_close = c

    # PIPELINE STAGES

    def _history_update(self, c, close):
        for b in range(4):
            if close["stored"][b]:
                result_i, result_q, saturated = close["results"][b]
                pointer = self.write_pointer[b]
                oldest_i, oldest_q = self.ram[b][pointer]
                full = self.fill[b] == 256
                self.sum_i[b] += result_i - (oldest_i if full else 0)
                self.sum_q[b] += result_q - (oldest_q if full else 0)
                self.ram[b][pointer] = (result_i, result_q)
                self.write_pointer[b] = (pointer + 1) & 255
                self.fill[b] = min(self.fill[b] + 1, 256)
                self.stored_saturated[b] = saturated
                assert signed(self.sum_i[b], 32) == self.sum_i[b]
                assert signed(self.sum_q[b], 32) == self.sum_q[b]
            else:
                self.write_pointer[b] = 0
                self.fill[b] = 0
                self.sum_i[b] = 0
                self.sum_q[b] = 0
            self.history_version[b] += 1

    def _cordic_entry(self, c, payload):
        close, b = payload
        phase, peak = cordic_phase(self.sum_i[b], self.sum_q[b])
        self.peak_cordic = max(self.peak_cordic, peak)
        close["phases"][b] = phase
        if close["stored"][b]:
            self._schedule(c + 9, ORDER_PHASE, self._phase_update, (b, phase))

    def _phase_update(self, c, payload):
        b, phase = payload
        self.phase[b] = phase

    def _skew_update(self, c, close):
        stored = close["stored"]
        phases = close["phases"]
        updated = False
        for b in range(1, 4):
            if stored[0] and stored[b]:
                difference = signed(phases[b] - phases[0], 16)
                scale = signed(self.regs[SKEW_SCALE[b]], 16)
                self.skew[b], _ = saturate((difference * scale + (1 << 11)) >> 12, 16)
                updated = True
        self.reference = stored[0]
        if updated:
            self._schedule_target(c + 1)

    def _schedule_target(self, cycle):
        for order, action, payload in self.events.get(cycle, []):
            if order == ORDER_TARGET:
                return
        self._schedule(cycle, ORDER_TARGET, self._target_update, None)

    def _loop_products(self, c, error):
        gain = self.regs[LOOP_GAIN]
        kp = gain & 0xFF
        ki = (gain >> 8) & 0xFF
        self._schedule(c + 1, ORDER_INTEGRATOR, self._loop_integrator, (error * kp, error * ki))

    def _loop_integrator(self, c, products):
        proportional, integral = products
        if not (self.regs[CONTROL] >> 8) & 1:
            self.integrator, _ = saturate(self.integrator + integral, 24)
        step = (proportional + self.integrator + (1 << 9)) >> 10
        self._schedule(c + 1, ORDER_JOINT, self._loop_joint_phase, step)

    def _loop_joint_phase(self, c, step):
        if not (self.regs[CONTROL] >> 8) & 1:
            self.joint_phase = (self.joint_phase + step) & 0xFFFF
        self._schedule_target(c + 1)

    def _target_update(self, c, payload):
        for b in range(4):
            self.target[b] = ((self.joint_phase + self.skew[b] + (1 << 8)) & 0xFFFF) >> 9
        self._schedule(c + 1, ORDER_CODE, self._code_update, None)

    def _code_update(self, c, payload):
        for b in range(4):
            difference = (self.target[b] - self.code[b]) & 127
            if 1 <= difference <= 64:
                self.code[b] = (self.code[b] + 1) & 127
            elif difference >= 65:
                self.code[b] = (self.code[b] - 1) & 127
        self._code_updated = 1
