"""Word-level reference model of cdr_top, bit-exact and cycle-exact."""

from collections import Counter
from dataclasses import dataclass

TILES = 16
TILE_SYMBOLS = 4
SYMBOLS = TILES * TILE_SYMBOLS
PHASES = 4
SAMPLE_BITS = 7
WORD_BITS = SYMBOLS * 2 * SAMPLE_BITS

COUNTER_MAX = (1 << 20) - 1
INTEGRATOR_BITS = 24
PHASE_BITS = 16

# accumulators of one phase, in register order
THR0, THR1, THR2, GAIN, DATA_OFFSET, EDGE_OFFSET, TAP = range(7)
ACCUMULATOR_NAMES = ("thr0", "thr1", "thr2", "gain", "data_offset", "edge_offset", "tap")
ACCUMULATOR_RESET = (0xD800, 0x0000, 0x2800, 0x4000, 0x0000, 0x0000, 0x0000)

# adapt_ctrl enables
ENABLE_THRESHOLDS = 0x01
ENABLE_GAIN = 0x02
ENABLE_DATA_OFFSET = 0x04
ENABLE_EDGE_OFFSET = 0x08
ENABLE_TAP = 0x10

# top register indices
ID = 0x00
CONFIG = 0x01
LOOP_CTRL = 0x02
LOOP_PHASE = 0x03
LOOP_INTEGRATOR = 0x04

# tile register indices
ADAPT_CTRL = 0x20
REF_LEVEL = 0x21
CLASS_MAP0 = 0x22
CLASS_MAP1 = 0x23
CLASS_ENABLE = 0x24
CLASS_LEVEL = 0x25
STATS_CTRL = 0x26
REVISION = 0x27
COUNT_BASE = 0x80

ID_VALUE = 0x4E424344
# metal revision of config and of every tile
METAL_REVISION = 0x00
LOOP_CTRL_RESET = 0x004
ADAPT_CTRL_RESET = 0x31F
REF_LEVEL_RESET = 0x14
CLASS_MAP_RESET = (4, 6, 2, 4, 0, 7, 6, 1, 5, 3, 7, 5)
CLASS_ENABLE_RESET = 0x00F
TRANSITIONS = 12
IDENTITY = (0, 1, 2, 3)


# number formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def level(index):
    return 2 * index - 3


def level_sign(index):
    return 1 if index >= 2 else -1


def coefficient(accumulator):
    return accumulator >> 8


# function steps

def correct(sample, offset, gain):
    return sat(round_half_up((sample + offset) * gain, 6), 9)


def slice_data(y, thresholds, tap):
    return tuple(
        tuple(int(y >= threshold + tap * level(hypothesis)) for threshold in thresholds)
        for hypothesis in range(4))


def slice_edge(ye, thresholds):
    return tuple(int(ye >= threshold) for threshold in thresholds) + (int(ye >= 0),)


def candidates(comparisons):
    return tuple(sum(bits) for bits in comparisons)


def tile_map(symbol_candidates):
    result = []
    for carry_in in range(4):
        decision = carry_in
        for per_hypothesis in symbol_candidates:
            decision = per_hypothesis[decision]
        result.append(decision)
    return tuple(result)


def pack_map(entries):
    return sum(value << (2 * carry) for carry, value in enumerate(entries))


def compose(outer, inner):
    return tuple(outer[value] for value in inner)


def prefix_levels(maps, distances):
    result = list(maps)
    for distance in distances:
        result = [compose(result[t], result[t - distance]) if t >= distance else result[t]
                  for t in range(len(result))]
    return result


def carry_tables(inclusive):
    return [IDENTITY] + list(inclusive[:-1])


def transition_index(previous, current):
    return 3 * previous + (current if current < previous else current - 1)


def is_early(previous, current, bit):
    if current > previous:
        return bit == 0
    return bit == 1


def loop_filter(integrator, phase, majority, kp, ki):
    low = -(1 << (INTEGRATOR_BITS - 1))
    high = (1 << (INTEGRATOR_BITS - 1)) - 1
    new_integrator = min(max(integrator + majority * (1 << ki), low), high)
    new_phase = (phase + majority * (1 << kp) + (integrator >> 8)) % (1 << PHASE_BITS)
    return new_integrator, new_phase


def split_word(word):
    """Data and edge samples of the 64 symbols of an adc_sample word."""
    data = []
    edge = []
    for symbol in range(SYMBOLS):
        field = word >> (2 * SAMPLE_BITS * symbol)
        data.append(to_signed(field, SAMPLE_BITS))
        edge.append(to_signed(field >> SAMPLE_BITS, SAMPLE_BITS))
    return data, edge


def join_word(data, edge):
    word = 0
    for symbol in range(SYMBOLS):
        field = (data[symbol] & 0x7F) | ((edge[symbol] & 0x7F) << SAMPLE_BITS)
        word |= field << (2 * SAMPLE_BITS * symbol)
    return word


# addresses

def top_address(index):
    return index << 2


def tile_address(tile, index):
    return 0x8000 | (tile << 10) | (index << 2)


def broadcast_address(index):
    return 0xC000 | (index << 2)


def accumulator_index(phase, slot):
    return 8 * phase + slot


def count_index(phase, transition_class, outcome):
    return COUNT_BASE + 32 * phase + 2 * transition_class + outcome


def decode(address):
    """Space ('top', 'tile', 'broadcast' or None), tile and register index."""
    address &= 0xFFFF
    index = (address >> 2) & 0xFF
    if not address & 0x8000:
        if address & 0x7C00:
            return None, None, index
        return "top", None, index
    if address & 0x4000:
        return "broadcast", None, index
    return "tile", (address >> 10) & 0xF, index


def class_level_reset(classes):
    # classes 4 and 5 cross the outer thresholds, every other class the middle one
    return [{4: 0, 5: 2}.get(transition_class, 1) for transition_class in range(classes)]


# pipeline registers of the tile

ZERO4 = (0, 0, 0, 0)
ZERO_COMPARE = ((ZERO4[:3],) * 4,) * 4
ZERO_EDGE_BITS = (ZERO4,) * 4
ZERO_CANDIDATES = (ZERO4,) * 4


@dataclass(frozen=True)
class InputRegister:
    valid: bool = False
    data: tuple = ZERO4
    edge: tuple = ZERO4


@dataclass(frozen=True)
class CorrectedRegister:
    valid: bool = False
    y: tuple = ZERO4
    ye: tuple = ZERO4


@dataclass(frozen=True)
class SlicerRegister:
    valid: bool = False
    compare: tuple = ZERO_COMPARE
    edge_bits: tuple = ZERO_EDGE_BITS
    y: tuple = ZERO4
    ye: tuple = ZERO4


@dataclass(frozen=True)
class CandidateRegister:
    valid: bool = False
    candidates: tuple = ZERO_CANDIDATES
    spec_map: tuple = (0, 0, 0, 0)
    edge_bits: tuple = ZERO_EDGE_BITS
    y: tuple = ZERO4
    ye: tuple = ZERO4


@dataclass(frozen=True)
class DecisionRegister:
    valid: bool = False
    decisions: tuple = ZERO4
    carry_in: int = 0
    edge_bits: tuple = ZERO_EDGE_BITS
    y: tuple = ZERO4
    ye: tuple = ZERO4


@dataclass(frozen=True)
class VoteRegister:
    valid: bool = False
    vote_sum: int = 0
    previous: tuple = ZERO4
    decisions: tuple = ZERO4
    data_sign: tuple = ZERO4
    edge_sign: tuple = ZERO4


class Tile:
    """One cdr_tile: four symbols, their coefficients, settings and counters."""

    def __init__(self, index, classes=8, events=None):
        if not 4 <= classes <= 12:
            raise ValueError("TRANSITION_CLASSES must be 4 to 12")
        self.index = index
        self.classes = classes
        # coverage tally: plain names, and tuples led by a name for per-tile goals
        self.events = events if events is not None else Counter()
        self.reset()

    def reset(self):
        self.accumulators = [[to_signed(value, 16) for value in ACCUMULATOR_RESET]
                             for _ in range(PHASES)]
        self.adapt_ctrl = ADAPT_CTRL_RESET
        self.ref_level = REF_LEVEL_RESET
        self.class_map = list(CLASS_MAP_RESET)
        self.class_enable = CLASS_ENABLE_RESET & self.class_mask
        self.class_level = class_level_reset(self.classes)
        self.counting = 1
        self.counts = [[[0, 0] for _ in range(self.classes)] for _ in range(PHASES)]

        self.stage2 = InputRegister()
        self.stage3 = CorrectedRegister()
        self.stage4 = SlicerRegister()
        self.stage5 = CandidateRegister()
        self.stage6 = CandidateRegister()
        self.stage7 = CandidateRegister()
        self.stage8 = DecisionRegister()
        self.stage9 = VoteRegister()

    @property
    def class_mask(self):
        return (1 << self.classes) - 1

    # outputs to the top

    @property
    def spec_map(self):
        return self.stage5.spec_map

    @property
    def decisions(self):
        return self.stage8.decisions

    @property
    def vote_sum(self):
        return self.stage9.vote_sum

    def select_decisions(self, table, word_carry):
        carry_in = table[word_carry]
        decisions = []
        previous = carry_in
        for symbol in range(TILE_SYMBOLS):
            previous = self.stage7.candidates[symbol][previous]
            decisions.append(previous)
        return carry_in, tuple(decisions)

    def carry_out(self, table, word_carry):
        return self.select_decisions(table, word_carry)[1][-1]

    # one dsp_clk edge

    def clock(self, data, edge, valid, table, word_carry):
        # every stage is computed from the registers before the edge, and the
        # counters and accumulators are written last so that no stage sees them early
        stage2 = InputRegister(valid, tuple(data), tuple(edge))
        stage3 = self.correct_samples(self.stage2)
        stage4 = self.slice_samples(self.stage3)
        stage5 = self.find_candidates(self.stage4)
        stage8 = self.resolve_decisions(self.stage7, table, word_carry)
        stage9, increments = self.detect_phase(self.stage8)

        self.count_edges(increments)
        self.adapt(self.stage9)

        self.stage9 = stage9
        self.stage8 = stage8
        self.stage7 = self.stage6
        self.stage6 = self.stage5
        self.stage5 = stage5
        self.stage4 = stage4
        self.stage3 = stage3
        self.stage2 = stage2

    # stage 3

    def correct_samples(self, source):
        y = []
        ye = []
        for phase in range(TILE_SYMBOLS):
            accumulators = self.accumulators[phase]
            gain = coefficient(accumulators[GAIN])
            y.append(self._corrected(source.data[phase], coefficient(accumulators[DATA_OFFSET]), gain))
            ye.append(self._corrected(source.edge[phase], coefficient(accumulators[EDGE_OFFSET]), gain))
        return CorrectedRegister(source.valid, tuple(y), tuple(ye))

    def _corrected(self, sample, offset, gain):
        value = round_half_up((sample + offset) * gain, 6)
        if value > 255:
            self.events["correction_high"] += 1
        elif value < -256:
            self.events["correction_low"] += 1
        return sat(value, 9)

    # stage 4

    def slice_samples(self, source):
        compare = []
        edge_bits = []
        for phase in range(TILE_SYMBOLS):
            accumulators = self.accumulators[phase]
            thresholds = [coefficient(accumulators[j]) for j in (THR0, THR1, THR2)]
            tap = coefficient(accumulators[TAP])
            compare.append(slice_data(source.y[phase], thresholds, tap))
            edge_bits.append(slice_edge(source.ye[phase], thresholds))
        return SlicerRegister(source.valid, tuple(compare), tuple(edge_bits), source.y, source.ye)

    # stage 5

    def find_candidates(self, source):
        symbol_candidates = tuple(candidates(comparisons) for comparisons in source.compare)
        if source.valid:
            for per_hypothesis in symbol_candidates:
                if len(set(per_hypothesis)) > 1:
                    self.events[("speculative", self.index)] += 1
        return CandidateRegister(source.valid, symbol_candidates, tile_map(symbol_candidates),
                                 source.edge_bits, source.y, source.ye)

    # stage 8

    def resolve_decisions(self, source, table, word_carry):
        if not source.valid:
            return DecisionRegister(False, self.stage8.decisions, self.stage8.carry_in,
                                    source.edge_bits, source.y, source.ye)
        carry_in, decisions = self.select_decisions(table, word_carry)
        return DecisionRegister(True, decisions, carry_in, source.edge_bits, source.y, source.ye)

    # stage 9

    def detect_phase(self, source):
        votes = []
        previous_decisions = []
        data_signs = []
        edge_signs = []
        increments = []
        for phase in range(TILE_SYMBOLS):
            previous = source.carry_in if phase == 0 else source.decisions[phase - 1]
            current = source.decisions[phase]
            previous_decisions.append(previous)
            vote = 0
            if source.valid:
                self._note_symbol(phase, previous, current)
            if source.valid and previous != current:
                transition_class = self.class_map[transition_index(previous, current)]
                if transition_class >= self.classes:
                    self.events["unclassified"] += 1
                else:
                    selected = self.class_level[transition_class]
                    early = is_early(previous, current, source.edge_bits[phase][selected])
                    self.events["level_select_%d" % selected] += 1
                    if self.counting:
                        increments.append((phase, transition_class, 0 if early else 1))
                    if self.class_enable >> transition_class & 1:
                        vote = 1 if early else -1
                        self.events["early" if early else "late"] += 1
                        self.events[("vote", self.index, transition_class, vote)] += 1
            votes.append(vote)

            data_sign, edge_sign = self.slice_errors(phase, previous, current,
                                                     source.y[phase], source.ye[phase])
            data_signs.append(data_sign)
            edge_signs.append(edge_sign)

        stage9 = VoteRegister(source.valid, sum(votes), tuple(previous_decisions), source.decisions,
                              tuple(data_signs), tuple(edge_signs))
        return stage9, increments

    def _note_symbol(self, phase, previous, current):
        self.events["level_%d" % current] += 1
        if previous == current:
            return
        if phase == 0:
            self.events["transition_word" if self.index == 0 else "transition_tile"] += 1
        elif phase == 3 and self.index == TILES - 1:
            self.events["transition_symbol_63"] += 1

    def slice_errors(self, phase, previous, current, y, ye):
        tap = coefficient(self.accumulators[phase][TAP])
        target = self.ref_level * level(current)
        data_sign = 1 if y - tap * level(previous) - target >= 0 else -1
        edge_sign = 0
        if previous == current:
            edge_sign = 1 if ye - target >= 0 else -1
        return data_sign, edge_sign

    def count_edges(self, increments):
        for phase, transition_class, outcome in increments:
            counter = self.counts[phase][transition_class]
            if counter[outcome] == COUNTER_MAX:
                self.events["counter_saturated"] += 1
            counter[outcome] = min(counter[outcome] + 1, COUNTER_MAX)

    # stage 10

    def adapt(self, source):
        if not source.valid:
            return
        enables = self.adapt_ctrl & 0x1F
        step = 1 << ((self.adapt_ctrl >> 8) & 7)
        for phase in range(TILE_SYMBOLS):
            previous = source.previous[phase]
            current = source.decisions[phase]
            data_sign = source.data_sign[phase]
            if enables & ENABLE_THRESHOLDS:
                for j in (current - 1, current):
                    if 0 <= j <= 2:
                        self._step(phase, j, data_sign * step)
            if enables & ENABLE_GAIN:
                self._step(phase, GAIN, -data_sign * level_sign(current) * step)
            if enables & ENABLE_DATA_OFFSET:
                self._step(phase, DATA_OFFSET, -data_sign * step)
            if enables & ENABLE_EDGE_OFFSET and previous == current:
                self._step(phase, EDGE_OFFSET, -source.edge_sign[phase] * step)
            if enables & ENABLE_TAP:
                self._step(phase, TAP, data_sign * level_sign(previous) * step)

    def _step(self, phase, slot, change):
        value = self.accumulators[phase][slot] + change
        if value > 32767:
            self.events["accumulator_high"] += 1
            self.events[("accumulator_high", self.index, phase, slot)] += 1
        elif value < -32768:
            self.events["accumulator_low"] += 1
            self.events[("accumulator_low", self.index, phase, slot)] += 1
        self.accumulators[phase][slot] = sat(value, 16)

    # register bus

    def _locate_count(self, index):
        offset = index - COUNT_BASE
        phase = offset // 32
        transition_class, outcome = divmod(offset % 32, 2)
        if transition_class >= self.classes:
            return None
        return phase, transition_class, outcome

    def read_register(self, index):
        """Register value and whether the index is mapped."""
        if index < ADAPT_CTRL:
            phase, slot = divmod(index, 8)
            if slot == 7:
                return 0, False
            return self.accumulators[phase][slot] & 0xFFFF, True
        if index == ADAPT_CTRL:
            return self.adapt_ctrl, True
        if index == REF_LEVEL:
            return self.ref_level, True
        if index == CLASS_MAP0:
            return sum(self.class_map[i] << (4 * i) for i in range(8)), True
        if index == CLASS_MAP1:
            return sum(self.class_map[8 + i] << (4 * i) for i in range(4)), True
        if index == CLASS_ENABLE:
            return self.class_enable, True
        if index == CLASS_LEVEL:
            return sum(value << (2 * c) for c, value in enumerate(self.class_level)), True
        if index == STATS_CTRL:
            return self.counting, True
        if index == REVISION:
            return METAL_REVISION, True
        if index >= COUNT_BASE:
            location = self._locate_count(index)
            if location is None:
                return 0, False
            phase, transition_class, outcome = location
            return self.counts[phase][transition_class][outcome], True
        return 0, False

    def is_mapped(self, index):
        return self.read_register(index)[1]

    def is_writable(self, index):
        return index != REVISION and self.is_mapped(index)

    def write_register(self, index, data):
        if not self.is_writable(index):
            return False
        if index < ADAPT_CTRL:
            phase, slot = divmod(index, 8)
            self.accumulators[phase][slot] = to_signed(data, 16)
        elif index == ADAPT_CTRL:
            self.adapt_ctrl = data & 0x71F
        elif index == REF_LEVEL:
            self.ref_level = data & 0xFF
        elif index == CLASS_MAP0:
            for i in range(8):
                self.class_map[i] = (data >> (4 * i)) & 0xF
        elif index == CLASS_MAP1:
            for i in range(4):
                self.class_map[8 + i] = (data >> (4 * i)) & 0xF
        elif index == CLASS_ENABLE:
            self.class_enable = data & self.class_mask
        elif index == CLASS_LEVEL:
            self.class_level = [(data >> (2 * c)) & 3 for c in range(self.classes)]
        elif index == STATS_CTRL:
            self.counting = data & 1
            if data & 2:
                for phase_counts in self.counts:
                    for counter in phase_counts:
                        counter[0] = 0
                        counter[1] = 0
        else:
            phase, transition_class, outcome = self._locate_count(index)
            self.counts[phase][transition_class][outcome] = data & COUNTER_MAX
        return True


class CdrTop:
    """cdr_top: ADC capture, carry prefix, word carry, vote tree, loop filter, registers."""

    def __init__(self, transition_classes=8):
        self.classes = transition_classes
        self.events = Counter()
        self.tiles = [Tile(t, transition_classes, self.events) for t in range(TILES)]
        self.reset()

    def reset(self):
        for tile in self.tiles:
            tile.reset()

        # valid bit of each stage, indexed by stage number
        self.valid = [False] * 13
        self.capture_data = [0] * SYMBOLS
        self.capture_edge = [0] * SYMBOLS
        self.prefix = [IDENTITY] * TILES
        self.carry_table = [IDENTITY] * TILES
        self.word_carry_west = 0
        self.word_carry_east = 0
        self.group_sums = (0, 0, 0, 0)
        self.vote_total = 0
        self.majority = 0
        self.integrator = 0
        self.phase = 0
        self.loop_ctrl = LOOP_CTRL_RESET

    # outputs

    @property
    def pi_code(self):
        return self.phase >> 8

    @property
    def dec_valid(self):
        return int(self.valid[8])

    @property
    def dec_symbol(self):
        value = 0
        for tile in self.tiles:
            for symbol, decision in enumerate(tile.decisions):
                value |= decision << (2 * (TILE_SYMBOLS * tile.index + symbol))
        return value

    def outputs(self):
        return self.pi_code, self.dec_symbol, self.dec_valid

    # one dsp_clk edge

    def clock(self, word, valid, access=None):
        """One dsp_clk edge with word and valid on the ADC pins.

        An access, ('read', address) or ('write', address, data), is performed at
        this edge and its result returned. The read sees the registers before the
        edge. The write is applied after the edge's own updates, so it wins over an
        LMS update, an increment or a loop update of the same register.
        """
        result = None
        if access is not None and access[0] == "read":
            result = self.read(access[1])

        spec_maps = [tile.spec_map for tile in self.tiles]
        vote_sums = [tile.vote_sum for tile in self.tiles]
        carry_out = self.tiles[-1].carry_out(self.carry_table[-1], self.word_carry_east)

        for tile in self.tiles:
            first = TILE_SYMBOLS * tile.index
            word_carry = self.word_carry_west if tile.index < TILES // 2 else self.word_carry_east
            tile.clock(self.capture_data[first:first + TILE_SYMBOLS],
                       self.capture_edge[first:first + TILE_SYMBOLS],
                       self.valid[1], self.carry_table[tile.index], word_carry)

        prefix = self.compose_levels_1_2(spec_maps)
        carry_table = self.compose_levels_3_4(self.prefix)
        if self.valid[7]:
            self.word_carry_west = carry_out
            self.word_carry_east = carry_out
        group_sums = self.sum_groups(vote_sums)
        vote_total, majority = self.sum_votes(self.group_sums)
        if self.valid[10]:
            self.events[("vote_total", vote_total)] += 1
        if self.valid[11]:
            self.update_loop_filter()

        self.capture_data, self.capture_edge = split_word(word)
        self.prefix = prefix
        self.carry_table = carry_table
        self.group_sums = group_sums
        self.vote_total = vote_total
        self.majority = majority
        self.valid = [False, bool(valid)] + self.valid[1:12]

        if access is not None and access[0] == "write":
            result = self.write(access[1], access[2])
        return result

    # stages 6 and 7

    @staticmethod
    def compose_levels_1_2(spec_maps):
        return prefix_levels(spec_maps, (1, 2))

    @staticmethod
    def compose_levels_3_4(partial):
        return carry_tables(prefix_levels(partial, (4, 8)))

    # stages 10 and 11

    @staticmethod
    def sum_groups(vote_sums):
        return tuple(sum(vote_sums[4 * group:4 * group + 4]) for group in range(4))

    @staticmethod
    def sum_votes(group_sums):
        total = sum(group_sums)
        return total, (total > 0) - (total < 0)

    # stage 12

    def update_loop_filter(self):
        if self.loop_ctrl >> 8 & 1:
            return
        kp = self.loop_ctrl & 0xF
        ki = (self.loop_ctrl >> 4) & 0xF
        integrator, phase = loop_filter(self.integrator, self.phase, self.majority, kp, ki)
        unclamped = self.integrator + self.majority * (1 << ki)
        if unclamped != integrator:
            self.events["integrator_high" if unclamped > integrator else "integrator_low"] += 1
        change = self.majority * (1 << kp) + (self.integrator >> 8)
        if self.phase + change >= 1 << PHASE_BITS:
            self.events["phase_wrap_up"] += 1
        elif self.phase + change < 0:
            self.events["phase_wrap_down"] += 1
        self.integrator = integrator
        self.phase = phase

    # registers

    def read(self, address):
        """APB read: (prdata, ok). A failed read returns 0."""
        space, tile, index = decode(address)
        if space == "top":
            if index == ID:
                return ID_VALUE, True
            if index == CONFIG:
                return TILES | (self.classes << 8) | (METAL_REVISION << 16), True
            if index == LOOP_CTRL:
                return self.loop_ctrl, True
            if index == LOOP_PHASE:
                return self.phase, True
            if index == LOOP_INTEGRATOR:
                return self.integrator & ((1 << INTEGRATOR_BITS) - 1), True
            return 0, False
        if space == "tile":
            value, ok = self.tiles[tile].read_register(index)
            return (value, True) if ok else (0, False)
        return 0, False

    def write(self, address, data):
        """APB write: True if performed, False if it ends with PSLVERR."""
        data &= 0xFFFFFFFF
        space, tile, index = decode(address)
        if space == "top":
            if index == LOOP_CTRL:
                self.loop_ctrl = data & 0x1FF
            elif index == LOOP_PHASE:
                self.phase = data & 0xFFFF
            elif index == LOOP_INTEGRATOR:
                self.integrator = to_signed(data, INTEGRATOR_BITS)
            else:
                return False
            return True
        if space == "tile":
            return self.tiles[tile].write_register(index, data)
        if space == "broadcast":
            if not self.tiles[0].is_writable(index):
                return False
            for each in self.tiles:
                each.write_register(index, data)
            return True
        return False
