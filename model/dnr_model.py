# ----------------------------------------------------------------------------
# dnr_model.py: cycle-based bit-exact reference model of chowan_dnr
# ----------------------------------------------------------------------------

import math

import numpy as np

# ----------------------------------------------------------------------------
# Geometry and timing
# ----------------------------------------------------------------------------

LATENCY      = 52
ROWS         = 128
COLUMNS      = 64
PAIR_COLUMNS = 32
PAIRS        = ROWS * PAIR_COLUMNS
BANKS        = 8
BANK_WORDS   = PAIRS // BANKS
LN2          = 710

# edges after E1 at which a pair reaches each step
READ_DELAY      = 1
WRITE_DELAY     = 10
ADMISSION_DELAY = 43
OUTPUT_DELAY    = LATENCY - 1
HISTORY_EDGES   = 100

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID_VALUE = 0x444E5201

ADDR_ID         = 0x000
ADDR_HSTATUS    = 0x004
ADDR_CTRL       = 0x100
ADDR_COMMIT     = 0x104
ADDR_STATUS     = 0x108
ADDR_SEQ_ERRORS = 0x10C
ADDR_SUBFRAMES  = 0x110
ADDR_THR_SHORT  = 0x120
ADDR_THR_MEDIUM = 0x124
ADDR_THR_WHOLE  = 0x128
ADDR_THR_OLDER  = 0x12C
ADDR_NBR_THR    = 0x130
ADDR_LOG        = 0x200
ADDR_CX         = 0x300

THRESHOLD_ADDRS = (ADDR_THR_SHORT, ADDR_THR_MEDIUM, ADDR_THR_WHOLE, ADDR_THR_OLDER, ADDR_NBR_THR)
THRESHOLD_MASKS = (0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xF)
THRESHOLD_RESET = (8192, 6144, 5120, 5120, 4)

LOG_RESET = (
    0, 16, 32, 47, 62, 77, 92, 106, 121, 135, 149, 162, 176, 189, 203,
    216, 228, 241, 254, 266, 278, 291, 303, 314, 326, 338, 349, 360,
    372, 383, 394, 404, 415, 426, 436, 447, 457, 467, 477, 487, 497,
    507, 517, 526, 536, 545, 555, 564, 573, 582, 591, 600, 609, 618,
    626, 635, 644, 652, 661, 669, 677, 685, 694, 702,
)
CX_RESET = (
    0, -3762, -6031, -7686, -8907, -9777, -10337, -10613, -10613,
    -10337, -9777, -8907, -7686, -6031, -3762, 0,
)

# LLR width, and its range for any table contents (Chowan-DNR specification, 4.2)
LLR_BITS = 19
LLR_MIN  = -84979
LLR_MAX  = 138228

# ----------------------------------------------------------------------------
# Temporal test
# ----------------------------------------------------------------------------

RESTART = 0
SHORT   = 1
MEDIUM  = 2
GROW    = 3

# action kinds, by cause and effect
KIND_FLAG    = 0
KIND_RESTART = 1
KIND_SHORT   = 2
KIND_MEDIUM  = 3
KIND_OLDER   = 4
KIND_GROW    = 5
KIND_HALVE   = 6
KIND_SAME    = 7
KIND_NAMES   = ("flag", "restart", "short", "medium", "older", "grow", "halve", "same")



class ModelError(Exception):
    pass


class Tables:
    def __init__(self, log_table, cx_table):
        self.log = tuple(log_table)
        self.cx = tuple(cx_table)
        ln = [0] * 2048
        for value in range(1, 2048):
            leading = value.bit_length() - 1
            normalized = (value << (10 - leading)) & 0x7FF
            index = (normalized >> 4) & 0x3F
            ln[value] = LN2 * leading + self.log[index]
        self.ln = tuple(ln)
        self.ln_array = np.array(ln, dtype=np.int64)
        self.cx_array = np.array(self.cx, dtype=np.int64)


def _select(condition, if_true, if_false):
    if isinstance(condition, np.ndarray):
        return np.where(condition, if_true, if_false)
    return if_true if condition else if_false


def _maximum(value, floor):
    if isinstance(value, np.ndarray):
        return np.maximum(value, floor)
    return max(value, floor)


def _minimum(value, ceiling):
    if isinstance(value, np.ndarray):
        return np.minimum(value, ceiling)
    return min(value, ceiling)


def _lookup(table, table_array, index):
    if isinstance(index, np.ndarray):
        return table_array[index]
    return table[index]


def scale_llr(total, length, count, tables):
    # the older scale is the only one that can leave 0 to 15 m
    total = _minimum(_maximum(total, 0), 15 * length)
    return (_lookup(tables.cx, tables.cx_array, count)
            + 15 * _lookup(tables.ln, tables.ln_array, 30 * length + 2)
            - count * _lookup(tables.ln, tables.ln_array, 2 * total + 1)
            - (15 - count) * _lookup(tables.ln, tables.ln_array, 30 * length - 2 * total + 1))


def unpack_state(word):
    total = word & 0x3FF
    length_minus_one = (word >> 10) & 0x3F
    partial4 = (word >> 16) & 0x3F
    partial16 = (word >> 22) & 0xFF
    reserved = (word >> 30) & 0x3
    return total, length_minus_one, partial4, partial16, reserved


def pack_state(total, length, partial4, partial16):
    return total | ((length - 1) << 10) | (partial4 << 16) | (partial16 << 22)


def state_is_invalid(word):
    total, length_minus_one, partial4, partial16, reserved = unpack_state(word)
    length4 = (length_minus_one & 3) + 1
    length16 = (length_minus_one & 15) + 1
    return ((reserved != 0)
            | (total > 15 * (length_minus_one + 1))
            | (partial4 > 15 * length4)
            | (partial16 > 15 * length16))


def temporal_llrs(word, count, tables):
    total, length_minus_one, partial4, partial16, reserved = unpack_state(word)
    length = length_minus_one + 1
    length4 = (length_minus_one & 3) + 1
    length16 = (length_minus_one & 15) + 1
    older_length = length - length16
    short = scale_llr(partial4, length4, count, tables)
    medium = scale_llr(partial16, length16, count, tables)
    whole = scale_llr(total, length, count, tables)
    older = scale_llr(total - partial16, older_length, count, tables)
    return short, medium, whole, older, older_length


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def temporal_update(word, count, restart, thresholds, tables, nscales, llr_bits=None):
    """New state word, action and kind of a lane, for ints or numpy arrays.

    With llr_bits the LLRs wrap to that many signed bits before the compare,
    which shows whether a narrower datapath would decide differently.
    """
    total, length_minus_one, partial4, partial16, reserved = unpack_state(word)
    length = length_minus_one + 1
    length4 = (length_minus_one & 3) + 1
    length16 = (length_minus_one & 15) + 1
    invalid = state_is_invalid(word)

    # scale decisions
    llr_short, llr_medium, llr_whole, llr_older, older_length = temporal_llrs(word, count, tables)
    if llr_bits is not None:
        llr_short = wrap_signed(llr_short, llr_bits)
        llr_medium = wrap_signed(llr_medium, llr_bits)
        llr_whole = wrap_signed(llr_whole, llr_bits)
        llr_older = wrap_signed(llr_older, llr_bits)
    short_fails = llr_short > thresholds[0]
    medium_fails = (nscales >= 3) & (llr_medium > thresholds[1])
    whole_fails = llr_whole > thresholds[2]
    older_fails = (nscales == 4) & (older_length >= 4) & (llr_older > thresholds[3])

    # action
    restarts = restart | invalid | short_fails
    shortens_to_short = medium_fails | ((nscales == 2) & whole_fails)
    shortens_to_medium = whole_fails | older_fails
    action = _select(restarts, RESTART,
                     _select(shortens_to_short, SHORT,
                             _select(shortens_to_medium, MEDIUM, GROW)))

    # update
    partial4_common = _select(length4 == 4, count, partial4 + count)
    partial16_common = _select(length16 == 16, count, partial16 + count)
    quotient = total >> 1
    halved = quotient + ((total & 1) & (quotient & 1))
    grow_total = _select(length == 64, halved + count, total + count)
    grow_length = _select(length == 64, 33, length + 1)
    is_restart = action == RESTART
    is_short = action == SHORT
    is_medium = action == MEDIUM
    new_total = _select(is_restart, count,
                        _select(is_short, partial4 + count,
                                _select(is_medium, partial16 + count, grow_total)))
    new_length = _select(is_restart, 1,
                         _select(is_short, length4 + 1,
                                 _select(is_medium, length16 + 1, grow_length)))
    new_partial4 = _select(is_restart, count, partial4_common)
    new_partial16 = _select(is_restart, count,
                            _select(is_short, partial4 + count, partial16_common))

    # kind: a shortening that keeps the whole window equals grow
    flagged = restart | invalid
    kind = _select(is_restart, _select(flagged, KIND_FLAG, KIND_RESTART),
                   _select(is_short, _select(length > length4, KIND_SHORT, KIND_SAME),
                           _select(is_medium,
                                   _select(length > length16,
                                           _select(whole_fails, KIND_MEDIUM, KIND_OLDER), KIND_SAME),
                                   _select(length == 64, KIND_HALVE, KIND_GROW))))
    return pack_state(new_total, new_length, new_partial4, new_partial16), action, kind


# ----------------------------------------------------------------------------
# Neighborhood and output
# ----------------------------------------------------------------------------

NEIGHBOR_OFFSETS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))


def admitted(center_total, center_length, neighbor_total, neighbor_length, threshold):
    product_a = neighbor_total * center_length
    product_b = center_total * neighbor_length
    product_c = neighbor_length * center_length
    return 16 * abs(product_a - product_b) <= threshold * (product_a + product_b + product_c)


def anscombe(rate):
    return math.isqrt(256 * rate + 24576)


def window_rate(sum_total, sum_length):
    return (256 * sum_total) // sum_length


# ----------------------------------------------------------------------------
# Pipeline records
# ----------------------------------------------------------------------------

class PairRecord:
    __slots__ = ("index", "sof", "sol", "restart", "switch", "counts")

    def __init__(self, index, restart, switch, counts):
        self.index = index
        self.sof = int(index == 0)
        self.sol = int(index % PAIR_COLUMNS == 0)
        self.restart = restart
        self.switch = switch
        self.counts = counts


WAIT = "WAIT"
RUN  = "RUN"
DONE = "DONE"

BIST_OFF    = "OFF"
BIST_ENTRY1 = "ENTRY1"
BIST_ENTRY2 = "ENTRY2"
BIST_ACTIVE = "ACTIVE"
BIST_EXIT1  = "EXIT1"
BIST_EXIT2  = "EXIT2"
BIST_NEXT   = {BIST_ENTRY1: BIST_ENTRY2, BIST_ENTRY2: BIST_ACTIVE, BIST_EXIT1: BIST_EXIT2, BIST_EXIT2: BIST_OFF}

ZERO_OUTPUT = (0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class ChowanDnrModel:
    """One clk_core edge per cycle() call, AHB accesses between calls."""

    def __init__(self, nscales=3):
        if nscales not in (2, 3, 4):
            raise ValueError("NSCALES must be 2, 3 or 4")
        self.nscales = nscales
        self.edge = 0
        self.kind_counts = [[0] * len(KIND_NAMES) for _ in (0, 1)]
        self.full_shortens = [{SHORT: 0, MEDIUM: 0} for _ in (0, 1)]
        self.narrow_bits = None
        self.narrow_differences = 0
        self.llr_low = 0
        self.llr_high = 0
        self.buffered_writes = 0
        self.dropped_writes = 0
        self.bist_input = 0
        self.reset()

    # ------------------------------------------------------------------------
    # Reset and configuration
    # ------------------------------------------------------------------------

    def reset(self):
        # Write-backs in flight at the reset edge may or may not land, so every
        # macro word becomes unknown. The restart after enable covers them.
        self.enable = False
        self.restart_flag = True
        self.bist_state = BIST_OFF
        self.bist_request = 0
        self.ctrl_written = False
        self.state = WAIT
        self.next_index = 0
        self.sequence_errors = 0
        self.subframes = 0
        self.shadow = list(THRESHOLD_RESET)
        self.pending = list(THRESHOLD_RESET)
        self.active_temporal = list(THRESHOLD_RESET[:4])
        self.active_neighbor = THRESHOLD_RESET[4]
        self.commit_pending = False
        self.switch_issued = False
        self.log_table = list(LOG_RESET)
        self.cx_table = list(CX_RESET)
        self.tables = Tables(self.log_table, self.cx_table)
        self.input_register = (0, 0, 0, 0)
        self.sequence = {}
        self.results = {}
        self.outputs = {}
        self.buffer = None
        self.pending_writes = {}
        self.stale = set()
        self.memory = [[None] * BANK_WORDS for _ in range(BANKS)]

    def pipeline_empty(self):
        recent = [edge for edge in self.sequence if edge >= self.edge - OUTPUT_DELAY]
        return not recent and not self.pending_writes and self.buffer is None

    def bist_active(self):
        return self.bist_state != BIST_OFF

    def idle(self):
        return (not self.enable) and (not self.bist_active()) and self.pipeline_empty()

    def status(self):
        return (int(self.idle())
                | (int(self.restart_flag) << 1)
                | (int(self.bist_active()) << 2)
                | (int(self.commit_pending) << 3))

    def set_bist_en(self, level):
        """Level of the bist_en port from the next edge on."""
        self.bist_input = level & 1

    def ahb_write(self, address, data):
        """True when the access is answered with ERROR."""
        address &= 0xFFC
        if address < 0x100 or address >= 0x400:
            return False
        if address == ADDR_CTRL:
            self.ctrl_written = True
            if self.bist_active():
                return True
            enable = bool(data & 1)
            if enable and not self.enable:
                self.restart_flag = True
            self.enable = enable
            if not enable:
                self.state = WAIT
            return False
        if address == ADDR_COMMIT:
            if data & 1:
                if self.commit_pending:
                    return True
                self.pending = list(self.shadow)
                self.commit_pending = True
                self.switch_issued = False
            return False
        if address == ADDR_SEQ_ERRORS:
            self.sequence_errors = 0
            return False
        if address == ADDR_SUBFRAMES:
            self.subframes = 0
            return False
        if address in THRESHOLD_ADDRS:
            position = THRESHOLD_ADDRS.index(address)
            self.shadow[position] = data & THRESHOLD_MASKS[position]
            return False
        if ADDR_LOG <= address < ADDR_LOG + 4 * 64:
            if not self.idle():
                return True
            self.log_table[(address - ADDR_LOG) >> 2] = data & 0x3FF
            self.tables = Tables(self.log_table, self.cx_table)
            return False
        if ADDR_CX <= address < ADDR_CX + 4 * 16:
            if not self.idle():
                return True
            value = data & 0x7FFF
            if value & 0x4000:
                value -= 0x8000
            self.cx_table[(address - ADDR_CX) >> 2] = value
            self.tables = Tables(self.log_table, self.cx_table)
            return False
        return False

    def ahb_read(self, address):
        """Data and ERROR flag of a read."""
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE, False
        if address == ADDR_HSTATUS:
            return 0, False
        if address < 0x100 or address >= 0x400:
            return 0, False
        if address == ADDR_CTRL:
            return int(self.enable), False
        if address == ADDR_COMMIT:
            return int(self.commit_pending), False
        if address == ADDR_STATUS:
            return self.status(), False
        if address == ADDR_SEQ_ERRORS:
            return self.sequence_errors, False
        if address == ADDR_SUBFRAMES:
            return self.subframes, False
        if address in THRESHOLD_ADDRS:
            return self.shadow[THRESHOLD_ADDRS.index(address)], False
        if ADDR_LOG <= address < ADDR_LOG + 4 * 64:
            return self.log_table[(address - ADDR_LOG) >> 2], False
        if ADDR_CX <= address < ADDR_CX + 4 * 16:
            return self.cx_table[(address - ADDR_CX) >> 2] & 0xFFFFFFFF, False
        return 0, False

    def bist_fill(self, background):
        """Runs the whole BIST sequence at once, as the pipeline stays idle throughout."""
        if not self.idle():
            raise ModelError("BIST fill while the core is not idle")
        even = background & 1
        odd = (background >> 1) & 1
        word = 0
        for bit in range(64):
            word |= (odd if bit & 1 else even) << bit
        self.memory = [[word] * BANK_WORDS for _ in range(BANKS)]
        self.stale = set()

    # ------------------------------------------------------------------------
    # One clk_core edge
    # ------------------------------------------------------------------------

    def cycle(self, valid=0, sof=0, sol=0, data=0):
        """Inputs sampled at this edge, outputs seen after it."""
        idle = self.idle()
        self.edge += 1
        edge = self.edge

        # BIST sequence, from the registers of the closing cycle
        if self.bist_state == BIST_OFF:
            if self.bist_request and idle and not self.ctrl_written:
                self.bist_state = BIST_ENTRY1
        elif self.bist_state == BIST_ACTIVE:
            if not self.bist_request:
                self.bist_state = BIST_EXIT1
        else:
            self.bist_state = BIST_NEXT[self.bist_state]
        self.bist_request = self.bist_input
        self.ctrl_written = False

        # output register (E52)
        output = self.outputs.pop(edge - OUTPUT_DELAY, ZERO_OUTPUT)

        # admission and average (E44)
        center_edge = edge - ADMISSION_DELAY
        center = self.sequence.get(center_edge)
        if center is not None:
            if center.switch:
                self.active_neighbor = self.pending[4]
                self.commit_pending = False
                self.switch_issued = False
            self.outputs[center_edge] = self._neighborhood(center_edge, center)

        # bank arbitration (E2 read, E11 write)
        self._arbitrate(edge)

        # sequencer register (E1)
        record = self._sequence(self.input_register)
        if record is not None:
            self.sequence[edge] = record

        # input register (E0)
        self.input_register = (valid & 1, sof & 1, sol & 1, data & 0xFF)

        # history no longer reachable
        for table in (self.sequence, self.results):
            stale_edge = edge - HISTORY_EDGES
            if stale_edge in table:
                del table[stale_edge]
        return output

    def _sequence(self, inputs):
        valid, sof, sol, data = inputs
        if not self.enable:
            self.state = WAIT
            return None
        accept = None
        error = False
        done = False
        if self.state == WAIT:
            if valid and sof and sol:
                accept = 0
                self.state = RUN
            elif valid and sof:
                error = True
        elif self.state == RUN:
            if valid and sof and sol:
                accept = 0
                error = True
            elif valid and sof:
                error = True
                self.state = WAIT
            elif valid and sol == int(self.next_index % PAIR_COLUMNS == 0):
                accept = self.next_index
                if accept == PAIRS - 1:
                    done = True
                    self.state = DONE
            else:
                error = True
                self.state = WAIT
        else:
            if valid and sof and sol:
                accept = 0
                self.state = RUN
            elif valid:
                error = True
                self.state = WAIT

        # counters and restart flag
        if error:
            self.sequence_errors = min(self.sequence_errors + 1, 0xFFFF)
            self.restart_flag = True
        restart = self.restart_flag
        if done:
            self.subframes = (self.subframes + 1) & 0xFFFF
            self.restart_flag = False
        if accept is None:
            return None
        self.next_index = accept + 1
        switch = False
        if accept == 0 and self.commit_pending and not self.switch_issued:
            switch = True
            self.switch_issued = True
        return PairRecord(accept, restart, switch, (data & 0xF, data >> 4))

    def _arbitrate(self, edge):
        read_edge = edge - READ_DELAY
        reader = self.sequence.get(read_edge)
        read_bank = None
        if reader is not None:
            read_bank = reader.index % BANKS
            self._temporal(read_edge, reader)

        # write-back candidates
        taken = {read_bank}
        if self.buffer is not None and self.buffer[0] != read_bank:
            self._write(self.buffer)
            taken.add(self.buffer[0])
            self.buffer = None
        writer_edge = edge - WRITE_DELAY
        if writer_edge in self.results:
            new_word = self.results[writer_edge]
            index = self.sequence[writer_edge].index
            entry = (index % BANKS, index // BANKS, new_word)
            if entry[0] not in taken:
                self._write(entry)
            else:
                if self.buffer is not None:
                    self._drop(self.buffer)
                self.buffer = entry
                self.buffered_writes += 1

    def _write(self, entry):
        bank, word, data = entry
        self.memory[bank][word] = data
        self.stale.discard((bank, word))
        self._release(bank, word)

    def _drop(self, entry):
        bank, word, data = entry
        self.dropped_writes += 1
        self.stale.add((bank, word))
        self._release(bank, word)

    def _release(self, bank, word):
        key = (bank, word)
        self.pending_writes[key] -= 1
        if self.pending_writes[key] == 0:
            del self.pending_writes[key]

    def _temporal(self, read_edge, record):
        bank = record.index % BANKS
        word = record.index // BANKS
        stored = self.memory[bank][word]
        # history must come from a word that was written and not overtaken
        if not record.restart:
            if stored is None:
                raise ModelError("pair %d read an unknown word with history in use" % record.index)
            if (bank, word) in self.stale:
                raise ModelError("pair %d read a word whose write-back was dropped" % record.index)
            if (bank, word) in self.pending_writes:
                raise ModelError("pair %d read before its word was written back" % record.index)
        else:
            stored = 0

        # active thresholds at the compare stage
        if record.switch:
            self.active_temporal = list(self.pending[:4])
        new_word = 0
        for lane in (0, 1):
            lane_word = (stored >> (32 * lane)) & 0xFFFFFFFF
            count = record.counts[lane]
            llrs = temporal_llrs(lane_word, count, self.tables)[:4]
            self.llr_low = min(self.llr_low, *llrs)
            self.llr_high = max(self.llr_high, *llrs)
            if self.llr_low < LLR_MIN or self.llr_high > LLR_MAX:
                raise ModelError("LLR outside %d to %d" % (LLR_MIN, LLR_MAX))
            lane_new, action, kind = temporal_update(lane_word, count, record.restart,
                                                     self.active_temporal, self.tables, self.nscales)
            self.kind_counts[lane][kind] += 1
            if action in (SHORT, MEDIUM) and unpack_state(lane_word)[1] == 63:
                self.full_shortens[lane][action] += 1
            if self.narrow_bits is not None:
                narrow, _, _ = temporal_update(lane_word, count, record.restart, self.active_temporal,
                                               self.tables, self.nscales, self.narrow_bits)
                self.narrow_differences += int(narrow != lane_new)
            new_word |= lane_new << (32 * lane)
        self.results[read_edge] = new_word
        key = (bank, word)
        self.pending_writes[key] = self.pending_writes.get(key, 0) + 1

    def _pixel_state(self, pair_edge, lane):
        lane_word = (self.results[pair_edge] >> (32 * lane)) & 0xFFFFFFFF
        return lane_word & 0x3FF, ((lane_word >> 10) & 0x3F) + 1

    def _neighborhood(self, center_edge, center):
        index = center.index
        row = index // PAIR_COLUMNS
        pair_column = index % PAIR_COLUMNS
        threshold = self.active_neighbor
        data = 0
        for lane in (0, 1):
            column = 2 * pair_column + lane
            center_total, center_length = self._pixel_state(center_edge, lane)
            sum_total = center_total
            sum_length = center_length
            for row_offset, column_offset in NEIGHBOR_OFFSETS:
                neighbor_row = row + row_offset
                neighbor_column = column + column_offset
                if not (0 <= neighbor_row < ROWS and 0 <= neighbor_column < COLUMNS):
                    continue
                neighbor_index = neighbor_row * PAIR_COLUMNS + neighbor_column // 2
                distance = neighbor_index - index
                neighbor = self.sequence.get(center_edge + distance)
                same = neighbor is not None and neighbor.index == neighbor_index

                # earlier pairs follow from the center (Chowan-DNR specification, 5.3)
                if distance < 0 and not same:
                    raise ModelError("earlier pair %d missing for center %d" % (neighbor_index, index))
                if not same:
                    continue
                neighbor_total, neighbor_length = self._pixel_state(center_edge + distance,
                                                                    neighbor_column & 1)
                if admitted(center_total, center_length, neighbor_total, neighbor_length, threshold):
                    sum_total += neighbor_total
                    sum_length += neighbor_length
            data |= anscombe(window_rate(sum_total, sum_length)) << (10 * lane)
        return (1, center.sof, center.sol, data)
