#!/usr/bin/env python3

import sys
from collections import deque

UNKNOWN = None

ID_VALUE = 0xCAFF10
TABLE_DRIVE, TABLE_PIEZO, TABLE_DET_BW, TABLE_ERROR = 0, 1, 2, 3
UPDATE_CYCLES = 1064
UPDATE_LEAD_IN = 40
BIN_WORDS = 1024
WINDOW_BINS = 128
PIPELINE_DEPTH = 20            # edges a sample stays in flight, for the hazard checks
NO_ESTIMATE = -32768           # bin average of a cavity without an accumulated estimate
TIMER_LIMIT = 0xFFFF

# clk_diag request in clk_rf, in clk_rf edges after the line of the pin's fall or rise
HOLD_START_UNCERTAIN = 3       # request not yet synchronised: written, then lost with the pointers
HOLD_END_CERTAIN = 22          # two clk_diag edges of release and sixteen of request, at the earliest
HOLD_END_UNCERTAIN = 28        # the same at the latest, with a three-edge synchroniser and the pin offset
UNCERTAIN_FLAG = 1 << 63
RECORD_UNCERTAIN = 1           # diag_edge.hex flags
RECORD_HELD = 2
SAMPLE_QUEUE_DEPTH = 4         # per-sample records waiting for the FIFO
READBACK_QUEUE_DEPTH = 12      # read-back records waiting for the FIFO

GLOBAL_RESET = {0x03: 0x70, 0x09: 0x40}
CAVITY_RESET = [0x4000, 0, 0, 0xFFFF, 0x0100, 4, 0x22, 0, 0]
CAVITY_MASK = [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFF, 0x77, 0xFFFFFFFF, 0x3777F]
FWD_CAL_I, FWD_CAL_Q, DERIV_GAIN, BW_LIMIT, MIN_POWER, PERSIST, FILTER, LEARN_GAIN, LEARN_CTRL = range(9)

# schedule categories, applied in this order at one edge
CAT_COUNT, CAT_REGISTER, CAT_PERSIST, CAT_TRIP, CAT_ERROR, CAT_PLAYBACK, CAT_ESTIMATE, CAT_READBACK = range(8)
CATEGORIES = 8
RING = 32


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def seed_table():
    return [(1 << 23) // (129 + 2 * index) for index in range(64)]


SEED = seed_table()


def reciprocal_steps(p_value, width):
    """Normalisation, seed and Newton step of the normalized reciprocal: (n, m, r0, r1)."""
    n = 2 * width - p_value.bit_length()
    m = (p_value << n) >> (2 * width - 16)
    r0 = SEED[(m >> 9) & 63]
    t = (1 << 32) - m * r0
    r1 = min((r0 * t) >> 31, 65535)
    return n, m, r0, r1


def divide_by_power(re_value, im_value, p_value, width):
    if p_value == 0:
        return 0, 0
    n, m, r0, r1 = reciprocal_steps(p_value, width)
    down = 2 * width - 16
    re_t = sat((re_value << n) >> down, 19)
    im_t = sat((im_value << n) >> down, 19)
    return sat((re_t * r1) >> 18, 16), sat((im_t * r1) >> 18, 16)


def average(total):
    return sat(total >> 7, 16)


def estimate_average(total, count):
    """Bandwidth or detuning average; the no-estimate mark stands for no value."""
    if count == 0:
        return NO_ESTIMATE
    return min(max(total >> 7, -32767), 32767)


class Update:
    __slots__ = ("start", "nbins", "flags", "y")

    def __init__(self, start, nbins, flags):
        self.start = start
        self.nbins = nbins
        self.flags = flags
        self.y = [[0, 0, 0] for _ in range(8)]


class CavityModel:
    """Steps one clk_rf edge per stimulus line; line j is applied just after edge j."""

    def __init__(self, width=16):
        if not 14 <= width <= 18:
            raise ValueError("ESTIMATOR_WIDTH must be 14 to 18")
        self.width = width

        # SRAM tables, None where never written
        self.drive_i = [[UNKNOWN] * 128 for _ in range(8)]
        self.drive_q = [[UNKNOWN] * 128 for _ in range(8)]
        self.piezo = [[UNKNOWN] * 128 for _ in range(8)]
        self.bandwidth_table = [[UNKNOWN] * 128 for _ in range(8)]
        self.detuning_table = [[UNKNOWN] * 128 for _ in range(8)]
        self.error_i_table = [[UNKNOWN] * 128 for _ in range(8)]
        self.error_q_table = [[UNKNOWN] * 128 for _ in range(8)]

        # pins and synchronisers
        self.edge = -1
        self.rf_pin = 0
        self.diag_pin = 0
        self.rf_sync = [0, 0]
        self.held_line = None
        self.diag_holds = [[0, None]]    # [fall line, rise line] of rst_diag_n

        # observed outputs
        self.drive_beats = []            # (edge, cavity, i, q)
        self.piezo_beats = []            # (edge, cavity, value)
        self.trip_changes = []           # (edge, value)
        self.records = []                # [write_edge, record, flags]
        self.hazards = []
        self.drops = []                  # (edge, kind)
        self.readback_log = []           # (edge, address, command, data)
        self.sample_log = []             # (edge, record) of each per-sample record made
        self.pulse_log = []              # (start_edge, words, samples)
        self.trip_latencies = []
        self.timer_peaks = []            # highest evaluation timers of each pulse
        self.update_log = []             # (start_edge, finished)

        self.trip = 0xFF
        self.output_trip = 0xFF
        self.trip_changes.append((0, 0xFF))
        self.reset_logic()

    # RESET

    def reset_logic(self):
        self.registers_global = dict(GLOBAL_RESET)
        self.cavity_registers = [list(CAVITY_RESET) for _ in range(8)]
        self.refused_count = 0
        self.drop_count = 0
        self.drop_count_known = True
        self.invalid_count = 0
        self.last_pulse_bins = 0
        self.last_pulse_overrun = 0
        self.trip = 0xFF
        self.persist_count = [0] * 8
        self.eval_timer = [0] * 8
        self.flags = 0
        self.pulse_active = False
        self.pulse_start = 0
        self.pulse_samples = 0
        self.previous_pulse = 1
        self.update = None
        self.filter_state = [[0, 0, 0, 0] for _ in range(8)]
        self.last_sample = [None] * 8
        self.error_sum = [[0, 0] for _ in range(8)]
        self.estimate_sum = [[0, 0, 0] for _ in range(8)]
        self.ring = [[[] for _ in range(CATEGORIES)] for _ in range(RING)]
        self.events = {}
        self.event_queue = deque()
        self.sample_queue = deque()
        self.readback_queue = deque()
        self.bin_records = []
        self.bin_index = 0
        self.bank_writes = []            # (last_edge, entries) of SRAM writes still in flight
        self.timestamp_base = None
        self.last_sample_edge = -1000
        self.last_refused_edge = -1000
        self.table_write_edges = {}
        self.last_table_write_edge = -1000
        self.readback_made = -1

    def assert_rf_reset(self, edge):
        for last_edge, entries in self.bank_writes:
            if last_edge > edge:
                for table, cavity, bin_index in entries:
                    table[cavity][bin_index] = UNKNOWN
        if self.update is not None:
            self.update_log.append((self.update.start, False))
        self.reset_logic()

    # STEP

    def step(self, line):
        """One rising edge: it takes the line held since the previous edge, then this line's pins apply."""
        self.edge += 1
        edge = self.edge
        rf_was_reset = self.rf_sync[1] == 0
        if self.rf_pin:
            self.rf_sync = [1, self.rf_sync[0]]

        self.new_beats = []
        if not rf_was_reset and self.held_line is not None:
            if self.timestamp_base is None:
                self.timestamp_base = edge
            self.clock_edge(edge, self.held_line)

        # pins of this line; a short pulse falls and rises again within the cycle
        rf_pin = line[0]
        diag_pin = line[1]
        short = line[11] if len(line) > 11 else 0
        if (self.diag_pin and not diag_pin) or short & 2:
            self.diag_holds.append([edge, edge if short & 2 else None])
        elif diag_pin and not self.diag_pin:
            self.diag_holds[-1][1] = edge
        self.rf_pin = rf_pin
        self.diag_pin = diag_pin
        if not rf_pin or short & 1:
            if self.rf_sync[1]:
                self.assert_rf_reset(edge)
            self.rf_sync = [0, 0]
            self.new_beats = []
        self.held_line = line

        for beat in self.new_beats:
            if len(beat) == 4:
                self.drive_beats.append(beat)
            else:
                self.piezo_beats.append(beat)
        if self.trip != self.output_trip:
            self.output_trip = self.trip
            self.trip_changes.append((edge, self.trip))

    def run(self, lines):
        for line in lines:
            self.step(line)
        return self

    def schedule(self, edge, category, action):
        self.ring[edge % RING][category].append(action)

    def clock_edge(self, edge, line):
        # STATE OF THE CYCLE BEFORE THE EDGE
        self.learning_step(edge - 1)
        self.arbitrate(edge)

        # SCHEDULED LOADS
        slot = self.ring[edge % RING]
        self.trip_before = self.trip
        for category in range(CATEGORIES):
            actions = slot[category]
            if actions:
                slot[category] = []
                for action in actions:
                    action[0](edge, *action[1:])
        self.push_events(edge - 1)
        self.bank_writes = [item for item in self.bank_writes if item[0] > edge]

        # LINK WORD
        self.take_word(edge, line)

    # LINK WORD

    def take_word(self, edge, line):
        valid = line[2]
        pulse_bit = line[3]
        timestamp = edge - self.timestamp_base

        start = pulse_bit and not self.previous_pulse
        end = (not pulse_bit) and self.previous_pulse and self.pulse_active
        self.previous_pulse = pulse_bit
        pulse_cycle = None
        if start:
            if self.table_write_edges and edge - self.last_table_write_edge < 8:
                self.hazards.append((edge, "pulse start right after a table write"))
            overrun = 0
            if self.update is not None:
                overrun = 1
                self.update_log.append((self.update.start, False))
                self.update = None
            self.pulse_active = True
            self.pulse_start = edge
            self.pulse_samples = 0
            self.flags = 0xFF & ~self.trip
            self.add_event(edge, start=1, overrun=overrun)
            self.last_pulse_overrun = overrun
        if self.pulse_active and not end:
            pulse_cycle = edge - self.pulse_start
        if end:
            words = edge - self.pulse_start
            nbins = min(words // BIN_WORDS, WINDOW_BINS)
            self.pulse_log.append((self.pulse_start, words, self.pulse_samples))
            self.pulse_active = False
            self.add_event(edge, end=1)
            self.schedule(edge + 1, CAT_REGISTER, (self.load_last_pulse, nbins))
            self.update = Update(edge, nbins, self.flags)
            pulse_cycle = words

        bin_index = None
        if pulse_cycle is not None:
            if pulse_cycle and pulse_cycle % BIN_WORDS == 0 and pulse_cycle <= WINDOW_BINS * BIN_WORDS:
                done_bin = pulse_cycle // BIN_WORDS - 1
                self.schedule(edge + 1, CAT_ERROR, (self.error_bank, done_bin))
                self.schedule(edge + 16, CAT_ESTIMATE,
                              (self.estimate_bank, done_bin, (self.registers_global[0x03] >> 5) & 1))
            elif end:
                self.schedule(edge + 1, CAT_ERROR, (self.error_clear,))
                self.schedule(edge + 16, CAT_ESTIMATE, (self.estimate_clear,))
            if not end:
                bin_index = min(pulse_cycle // BIN_WORDS, WINDOW_BINS)

        evaluated = None
        if valid:
            evaluated = self.take_sample(edge, line, bin_index)
        else:
            command = line[5] & 0xF
            if command:
                self.take_configuration(edge, line, command, pulse_bit, timestamp)
        counting = self.pulse_active and not start and not end
        self.schedule(edge + 1, CAT_PERSIST, (self.evaluation_timers, start, counting, evaluated))

        if self.pulse_active:
            self.flags &= ~self.trip & 0xFF

    def take_configuration(self, edge, line, command, pulse_bit, timestamp):
        address = line[6]
        data = (line[8] << 16) | line[7]
        update_running = self.update is not None
        table = address >> 13
        accepted = False
        if command in (1, 2):
            accepted = not pulse_bit
        elif command == 3:
            accepted = not pulse_bit and not update_running and table <= TABLE_PIEZO
        elif command == 4:
            accepted = not pulse_bit and not update_running and table <= TABLE_ERROR
        if not accepted:
            self.schedule(edge + 1, CAT_COUNT, (self.count_refused,))
            self.last_refused_edge = edge
            return

        if command == 1:
            if edge - self.last_sample_edge <= PIPELINE_DEPTH:
                self.hazards.append((edge, "register write while samples are in flight"))
            self.check_learning_write(edge, address)
            self.schedule(edge + 1, CAT_REGISTER, (self.write_register, address, data))
        elif command == 2:
            value = self.read_register(edge, address, timestamp)
            self.schedule(edge + 2, CAT_READBACK, (self.make_readback, address, 2, value))
        elif command == 3:
            cavity = (address >> 10) & 7
            bin_index = address & 0x7F
            self.table_write_edges[(table, cavity, bin_index)] = edge
            self.last_table_write_edge = edge
            self.schedule(edge + 1, CAT_REGISTER, (self.write_table, table, cavity, bin_index, data))
        else:
            cavity = (address >> 10) & 7
            bin_index = address & 0x7F
            written = self.table_write_edges.get((table, cavity, bin_index ^ (table == TABLE_PIEZO)), -1000)
            written = max(written, self.table_write_edges.get((table, cavity, bin_index), -1000))
            if edge - written < 6:
                self.hazards.append((edge, "table read right after a write of the same word"))
            value = self.read_table(table, cavity, bin_index)
            self.schedule(edge + 4, CAT_READBACK, (self.make_readback, address, 4, value))

    def check_learning_write(self, edge, address):
        update = self.update
        if update is None or not 0x80 <= address <= 0xC7:
            return
        index = (address - 0x80) >> 3
        if index not in (LEARN_GAIN, LEARN_CTRL):
            return
        cavity = address & 7
        first = update.start + UPDATE_LEAD_IN + 128 * cavity
        if first - 9 <= edge <= first + 131:
            self.hazards.append((edge, "learning register written during its cavity's steps"))

    # REGISTERS

    def read_register(self, edge, address, timestamp):
        if address == 0x00:
            return (ID_VALUE << 8) | self.width
        if address == 0x01:
            pulse_on = 1 if self.pulse_active else 0
            running = 1 if self.update is not None else 0
            return self.trip | (self.flags << 8) | (pulse_on << 16) | (running << 17)
        if address == 0x02:
            return 0
        if address == 0x03:
            return self.registers_global[0x03]
        if address == 0x04:
            if edge - self.last_refused_edge <= 3:
                self.hazards.append((edge, "REFUSED_COUNT read right after a refused word"))
            return self.refused_count
        if address == 0x05:
            return self.drop_count if self.drop_count_known else UNKNOWN
        if address == 0x06:
            if edge - self.last_sample_edge <= PIPELINE_DEPTH:
                self.hazards.append((edge, "INVALID_COUNT read while samples are in flight"))
            return self.invalid_count
        if address == 0x07:
            return self.last_pulse_bins | (self.last_pulse_overrun << 8)
        if address == 0x08:
            return timestamp & 0xFFFFFFFF
        if address == 0x09:
            return self.registers_global[0x09]
        if 0x80 <= address <= 0xC7:
            return self.cavity_registers[address & 7][(address - 0x80) >> 3]
        return 0

    def write_register(self, edge, address, data):
        if address == 0x02:
            self.trip &= ~data & 0xFF
            for cavity in range(8):
                if (data >> cavity) & 1:
                    self.persist_count[cavity] = 0
        elif address == 0x03:
            self.registers_global[0x03] = data & 0x77
        elif address == 0x04:
            self.refused_count = 0
        elif address == 0x05:
            self.drop_count = 0
            self.drop_count_known = True
        elif address == 0x06:
            self.invalid_count = 0
        elif address == 0x09:
            self.registers_global[0x09] = data & 0xFFFF
        elif 0x80 <= address <= 0xC7:
            index = (address - 0x80) >> 3
            self.cavity_registers[address & 7][index] = data & CAVITY_MASK[index]

    def load_last_pulse(self, edge, nbins):
        self.last_pulse_bins = nbins

    def count_refused(self, edge):
        self.refused_count = min(self.refused_count + 1, 0xFFFF)

    def count_invalid(self, edge):
        self.invalid_count = min(self.invalid_count + 1, 0xFFFF)

    def count_drop(self, edge, kind):
        self.drops.append((edge, kind))
        self.drop_count = min(self.drop_count + 1, 0xFFFF)

    # TABLES

    def write_table(self, edge, table, cavity, bin_index, data):
        if table == TABLE_DRIVE:
            self.drive_i[cavity][bin_index] = signed16(data)
            self.drive_q[cavity][bin_index] = signed16(data >> 16)
        else:
            self.piezo[cavity][bin_index] = signed16(data)

    def read_table(self, table, cavity, bin_index):
        if table == TABLE_DRIVE:
            low, high = self.drive_i[cavity][bin_index], self.drive_q[cavity][bin_index]
        elif table == TABLE_PIEZO:
            even = bin_index & 0x7E
            low, high = self.piezo[cavity][even], self.piezo[cavity][even + 1]
        elif table == TABLE_DET_BW:
            low, high = self.bandwidth_table[cavity][bin_index], self.detuning_table[cavity][bin_index]
        else:
            low, high = self.error_i_table[cavity][bin_index], self.error_q_table[cavity][bin_index]
        if low is UNKNOWN or high is UNKNOWN:
            return UNKNOWN
        return ((high & 0xFFFF) << 16) | (low & 0xFFFF)

    # ESTIMATOR

    def take_sample(self, edge, line, bin_index):
        cavity = line[4]
        registers = self.cavity_registers[cavity]
        self.last_sample_edge = edge
        if bin_index is not None:
            self.pulse_samples += 1

        # age
        last = self.last_sample[cavity]
        derivative_valid = last is not None and edge - last == 8
        self.last_sample[cavity] = edge
        if not derivative_valid:
            self.schedule(edge + 2, CAT_COUNT, (self.count_invalid,))

        (v_i, v_q, delta_i, delta_q, a_i, a_q, re_value, im_value, power, power16,
         bandwidth, detuning) = self.estimate(cavity, line[5], line[6], line[7], line[8])
        power_ok = power16 >= registers[MIN_POWER]

        # interlock
        if derivative_valid and power_ok:
            over = (re_value << 13) > registers[BW_LIMIT] * power
            self.schedule(edge + 9, CAT_PERSIST,
                          (self.persist, cavity, over, max(registers[PERSIST], 1), edge))

        # averagers and playback
        if bin_index is not None:
            if bin_index < WINDOW_BINS:
                self.schedule(edge + 1, CAT_ERROR,
                              (self.error_accumulate, cavity, signed16(line[9]), signed16(line[10])))
                if derivative_valid and power_ok:
                    self.schedule(edge + 16, CAT_ESTIMATE,
                                  (self.estimate_accumulate, cavity, bandwidth, detuning))
            playback = (registers[LEARN_CTRL] >> 17) & 1 and bin_index < WINDOW_BINS
            if playback:
                drive_i = self.drive_i[cavity][bin_index]
                drive_q = self.drive_q[cavity][bin_index]
                piezo = self.piezo[cavity][bin_index]
            else:
                drive_i = drive_q = piezo = 0
            self.schedule(edge + 4, CAT_PLAYBACK, (self.playback, cavity, drive_i, drive_q, piezo))

        # per-sample record
        control = self.registers_global[0x03]
        if (control >> 4) & 1 and cavity == control & 7:
            record_bin = 127 if bin_index is None or bin_index > 127 else bin_index
            record = ((1 << 60) | (cavity << 57) | (record_bin << 50) | (int(derivative_valid) << 49)
                      | (int(power_ok) << 48) | ((detuning & 0xFFFF) << 32) | ((bandwidth & 0xFFFF) << 16)
                      | power16)
            self.schedule(edge + 16, CAT_ESTIMATE, (self.make_sample_record, record))
        return cavity if derivative_valid else None

    def estimate(self, cavity, probe_i, probe_q, forward_i, forward_q):
        """Filter update and cavity equation for one sample of 16-bit link words."""
        width = self.width
        registers = self.cavity_registers[cavity]

        # filters
        shift = width - 16
        raw = (signed16(probe_i), signed16(probe_q), signed16(forward_i), signed16(forward_q))
        if shift >= 0:
            inputs = [value << (shift + 8) for value in raw]
        else:
            inputs = [(value >> -shift) << 8 for value in raw]
        filter_shift = registers[FILTER]
        probe_shift = filter_shift & 7
        forward_shift = (filter_shift >> 4) & 7
        state = self.filter_state[cavity]
        old_i, old_q = state[0], state[1]
        state[0] = old_i + ((inputs[0] - old_i) >> probe_shift)
        state[1] = old_q + ((inputs[1] - old_q) >> probe_shift)
        state[2] = state[2] + ((inputs[2] - state[2]) >> forward_shift)
        state[3] = state[3] + ((inputs[3] - state[3]) >> forward_shift)
        delta_i = sat(state[0] - old_i, width)
        delta_q = sat(state[1] - old_q, width)
        v_i, v_q = state[0] >> 8, state[1] >> 8
        f_i, f_q = state[2] >> 8, state[3] >> 8

        # cavity equation
        cal_i = signed16(registers[FWD_CAL_I])
        cal_q = signed16(registers[FWD_CAL_Q])
        gain = registers[DERIV_GAIN]
        a_i = sat(((cal_i * f_i - cal_q * f_q) >> 14) - ((gain * delta_i) >> 16), width)
        a_q = sat(((cal_i * f_q + cal_q * f_i) >> 14) - ((gain * delta_q) >> 16), width)
        re_value = a_i * v_i + a_q * v_q
        im_value = a_i * v_q - a_q * v_i
        power = v_i * v_i + v_q * v_q
        power16 = power >> (2 * width - 16)
        bandwidth, detuning = divide_by_power(re_value, im_value, power, width)
        return (v_i, v_q, delta_i, delta_q, a_i, a_q, re_value, im_value, power, power16,
                bandwidth, detuning)

    def playback(self, edge, cavity, drive_i, drive_q, piezo):
        self.new_beats.append((edge, cavity, drive_i, drive_q))
        self.new_beats.append((edge, cavity, piezo))

    # INTERLOCK

    def persist(self, edge, cavity, over, persist, sample_edge):
        if over:
            count = min(self.persist_count[cavity] + 1, 255)
            self.persist_count[cavity] = count
            if count >= persist:
                self.schedule(edge + 1, CAT_TRIP, (self.set_trip, cavity, sample_edge))
        else:
            self.persist_count[cavity] = 0

    def timeout_limit(self):
        return max(self.registers_global[0x09], 1)

    def evaluation_timers(self, edge, start, counting, evaluated):
        limit = self.timeout_limit()
        timers = self.eval_timer
        if start:
            self.timer_peaks.append([0] * 8)
        for cavity in range(8):
            if start or cavity == evaluated:
                timers[cavity] = 0
            elif counting:
                # only a timer that counted in a pulse cycle trips; a held one never does
                timers[cavity] = min(timers[cavity] + 1, TIMER_LIMIT)
                self.timer_peaks[-1][cavity] = max(self.timer_peaks[-1][cavity], timers[cavity])
                if timers[cavity] >= limit:
                    self.schedule(edge + 1, CAT_TRIP, (self.set_trip, cavity, None))

    def set_trip(self, edge, cavity, sample_edge):
        bit = 1 << cavity
        if not self.trip_before & bit:
            self.add_event(edge, trip=1, cavity=cavity)
            if sample_edge is not None:
                self.trip_latencies.append(edge - (sample_edge - 1))
        self.trip |= bit

    # AVERAGERS

    def error_accumulate(self, edge, cavity, error_i, error_q):
        total = self.error_sum[cavity]
        total[0] += error_i
        total[1] += error_q

    def error_bank(self, edge, bin_index):
        entries = []
        for cavity in range(8):
            total = self.error_sum[cavity]
            self.error_i_table[cavity][bin_index] = average(total[0])
            self.error_q_table[cavity][bin_index] = average(total[1])
            entries.append((self.error_i_table, cavity, bin_index))
            entries.append((self.error_q_table, cavity, bin_index))
        self.bank_writes.append((edge + 8, entries))
        self.error_clear(edge)

    def error_clear(self, edge):
        self.error_sum = [[0, 0] for _ in range(8)]

    def estimate_accumulate(self, edge, cavity, bandwidth, detuning):
        total = self.estimate_sum[cavity]
        total[0] += bandwidth
        total[1] += detuning
        total[2] += 1

    def estimate_bank(self, edge, bin_index, records_on):
        entries = []
        records = []
        for cavity in range(8):
            bandwidth_sum, detuning_sum, count = self.estimate_sum[cavity]
            bandwidth = estimate_average(bandwidth_sum, count)
            detuning = estimate_average(detuning_sum, count)
            self.bandwidth_table[cavity][bin_index] = bandwidth
            self.detuning_table[cavity][bin_index] = detuning
            entries.append((self.bandwidth_table, cavity, bin_index))
            entries.append((self.detuning_table, cavity, bin_index))
            records.append((2 << 60) | (cavity << 57) | (bin_index << 50) | (count << 32)
                           | ((detuning & 0xFFFF) << 16) | (bandwidth & 0xFFFF))
        self.bank_writes.append((edge + 8, entries))
        self.estimate_clear(edge)
        if records_on:
            for _ in range(self.bin_index, len(self.bin_records)):
                self.count_drop(edge, "bin")
            self.bin_records = records
            self.bin_index = 0

    def estimate_clear(self, edge):
        self.estimate_sum = [[0, 0, 0] for _ in range(8)]

    # LEARNING ENGINE

    def learning_step(self, cycle):
        update = self.update
        if update is None:
            return
        step = cycle - update.start - UPDATE_LEAD_IN
        if 0 <= step < 1024:
            cavity = step >> 7
            bin_index = step & 127
            y = update.y[cavity]
            if bin_index == 0:
                y[0] = y[1] = y[2] = 0
            registers = self.cavity_registers[cavity]
            control = registers[LEARN_CTRL]
            lead_bin = bin_index + (control & 0x7F)
            if ((control >> 16) & 1 and (update.flags >> cavity) & 1
                    and bin_index < update.nbins and lead_bin < update.nbins):
                gain = registers[LEARN_GAIN]
                self.learn(cavity, bin_index, lead_bin, y, gain & 0xFFFF, signed16(gain >> 16),
                           (control >> 8) & 7, (control >> 12) & 7)
        if cycle == update.start + UPDATE_CYCLES - 1:
            self.add_event(cycle, done=1)
            self.update_log.append((update.start, True))
            self.update = None

    def learn(self, cavity, bin_index, lead_bin, y, drive_gain, piezo_gain, drive_shift, piezo_shift):
        error_i = self.error_i_table[cavity][lead_bin]
        error_q = self.error_q_table[cavity][lead_bin]
        detuning = self.detuning_table[cavity][lead_bin]
        inputs = [None, None, None]
        if error_i is not UNKNOWN:
            inputs[0] = (drive_gain * error_i) >> 16
        if error_q is not UNKNOWN:
            inputs[1] = (drive_gain * error_q) >> 16
        if detuning is not UNKNOWN:
            inputs[2] = sat((piezo_gain * detuning) >> 15, 16)

        # the mark holds y_P and leaves the piezo half unwritten
        updated = 2 if detuning == NO_ESTIMATE else 3
        shifts = (drive_shift, drive_shift, piezo_shift)
        for index in range(updated):
            if inputs[index] is UNKNOWN or y[index] is UNKNOWN:
                y[index] = UNKNOWN
            else:
                y[index] = y[index] + ((inputs[index] - y[index]) >> shifts[index])
        tables = (self.drive_i, self.drive_q, self.piezo)
        for index in range(updated):
            old = tables[index][cavity][bin_index]
            if old is UNKNOWN or y[index] is UNKNOWN:
                tables[index][cavity][bin_index] = UNKNOWN
            else:
                tables[index][cavity][bin_index] = sat(old + y[index], 16)

    # DIAGNOSTICS

    def add_event(self, cycle, start=0, end=0, done=0, overrun=0, trip=0, cavity=0):
        if not (self.registers_global[0x03] >> 6) & 1:
            return
        fields = self.events.setdefault(cycle, [0, 0, 0, 0, 0, 0, 0])
        fields[0] |= start
        fields[1] |= end
        fields[2] |= done
        fields[3] |= overrun
        if trip:
            fields[4] = 1
            fields[5] = max(fields[5], cavity)
            fields[6] |= 1 << cavity

    def push_events(self, cycle):
        fields = self.events.pop(cycle, None)
        if fields is None:
            return
        start, end, done, overrun, trip, cavity, mask = fields
        timestamp = (cycle - self.timestamp_base) & 0xFFFFFFFF
        record = ((3 << 60) | (cavity << 57) | (start << 56) | (end << 55) | (done << 54)
                  | (overrun << 53) | (trip << 52) | (mask << 44) | timestamp)
        if len(self.event_queue) >= 4:
            self.count_drop(cycle + 1, "event")
        else:
            self.event_queue.append(record)

    # A record made while its queue is full is dropped. The arbiter has already taken this edge's
    # record, so one that leaves in the same cycle makes room.
    def make_sample_record(self, edge, record):
        self.sample_log.append((edge, record))
        if len(self.sample_queue) >= SAMPLE_QUEUE_DEPTH:
            self.count_drop(edge, "per-sample")
        else:
            self.sample_queue.append(record)

    def make_readback(self, edge, address, command, value):
        # A table read's record is scheduled before that of a later register read, so the second
        # record of an edge is the register read's, and it is dropped whatever the queue holds.
        collision = self.readback_made == edge
        if collision:
            self.hazards.append((edge, "two read-back records made at one edge"))
        self.readback_made = edge
        self.readback_log.append((edge, address, command, value))
        if collision or len(self.readback_queue) >= READBACK_QUEUE_DEPTH:
            self.count_drop(edge, "read-back")
            return
        if value is UNKNOWN:
            self.readback_queue.append((4 << 60) | (address << 44) | (command << 40) | (1 << 64))
        else:
            self.readback_queue.append((4 << 60) | (address << 44) | (command << 40) | value)

    def hold_state(self, edge):
        """Whether the clk_diag request holds the FIFO for a record offered at this edge."""
        held = False
        for fall, rise in self.diag_holds:
            if edge <= fall:
                continue
            if edge <= fall + HOLD_START_UNCERTAIN:
                return RECORD_UNCERTAIN
            if rise is None or edge <= rise + HOLD_END_CERTAIN:
                held = True
            elif edge <= rise + HOLD_END_UNCERTAIN:
                return RECORD_UNCERTAIN
        return RECORD_HELD if held else 0

    def arbitrate(self, edge):
        if self.event_queue:
            record = self.event_queue.popleft()
        elif self.sample_queue:
            record = self.sample_queue.popleft()
        elif self.readback_queue:
            record = self.readback_queue.popleft()
        elif self.bin_index < len(self.bin_records):
            record = self.bin_records[self.bin_index]
            self.bin_index += 1
        else:
            return
        flags = self.hold_state(edge)
        if flags == RECORD_UNCERTAIN:
            self.drop_count_known = False
        elif flags == RECORD_HELD:
            self.count_drop(edge, "held")
        self.records.append([edge, record, flags])

    # RESULTS

    def diag_records(self):
        """Records in FIFO write order with their flags; bit 63 set where the clk_diag request
        may or may not have dropped the record."""
        return [(edge, record | (UNCERTAIN_FLAG if flags == RECORD_UNCERTAIN else 0), flags)
                for edge, record, flags in self.records]

    def unknown_outputs(self):
        problems = []
        for beat in self.drive_beats:
            if beat[2] is UNKNOWN or beat[3] is UNKNOWN:
                problems.append("drive at edge %d" % beat[0])
        for beat in self.piezo_beats:
            if beat[2] is UNKNOWN:
                problems.append("piezo at edge %d" % beat[0])
        for edge, address, command, value in self.readback_log:
            if value is UNKNOWN:
                problems.append("read-back of 0x%04x at edge %d" % (address, edge))
        return problems

    def figures(self):
        words = sum(item[1] for item in self.pulse_log)
        samples = sum(item[2] for item in self.pulse_log)
        finished = [item for item in self.update_log if item[1]]
        return {
            "samples_per_cycle": "%.4f" % (samples / words) if words else "none",
            "update_cycles": str(UPDATE_CYCLES) if finished else "none",
            "trip_latency_cycles": str(max(self.trip_latencies)) if self.trip_latencies else "none",
        }


def read_stimulus(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            lines.append(((word >> 103) & 1, (word >> 102) & 1, (word >> 101) & 1, (word >> 100) & 1,
                          (word >> 96) & 7, (word >> 80) & 0xFFFF, (word >> 64) & 0xFFFF,
                          (word >> 48) & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF,
                          word & 0xFFFF))
    return lines


def hex_or_unknown(value, digits):
    return "x" * digits if value is UNKNOWN else "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


def main(arguments):
    import argparse
    import os
    parser = argparse.ArgumentParser(description="Run the cavity_feedforward model on a stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--width", type=int, default=int(os.environ.get("ESTIMATOR_WIDTH", "16")))
    options = parser.parse_args(arguments)
    model = CavityModel(options.width).run(read_stimulus(options.stimulus))
    for edge, cavity, drive_i, drive_q in model.drive_beats:
        print("drive %9d cavity %d i %s q %s" % (edge, cavity, hex_or_unknown(drive_i, 4), hex_or_unknown(drive_q, 4)))
    for edge, cavity, value in model.piezo_beats:
        print("piezo %9d cavity %d value %s" % (edge, cavity, hex_or_unknown(value, 4)))
    for edge, value in model.trip_changes:
        print("trip  %9d %02x" % (edge, value))
    for edge, record, flags in model.diag_records():
        print("diag  %9d %016x %d" % (edge, record, flags))
    for edge, text in model.hazards:
        print("hazard %9d %s" % (edge, text))
    for name, value in model.figures().items():
        print("figure %s %s" % (name, value))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
