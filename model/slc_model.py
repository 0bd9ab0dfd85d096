"""Bit-exact reference model of crinum-slc, the solver's arithmetic excepted.

The model runs at frame granularity. A frame is 32 channels in channel order, each a list of
32 elements (re, im) in -128..127. Register writes and memory loads are calls made between two
frames, so they land in the frame before the next boundary. Each processed frame returns its 32
channel-samples with the eight output beams. The solver's arithmetic is solve_channel() from
slc_solver, or any function with its signature given as solver=.

Example::

    import slc_model

    model = slc_model.SlcModel()
    for partition in range(4):
        model.load_weights(partition, slc_model.pack_weights(weights[partition]))
    model.write_cfg(beam_shift=4, coef_shift=1, out_shift=3)
    model.write_run(1)
    expected = []
    for frame in frames:
        for sample in model.frame(frame):
            expected.extend(sample.beats())
    model.write_run(0)
    model.frame(None)
    print(hex(model.status), model.integrations[-1].covariance[0][:4])

Here weights[partition][pair][beam][element] = (re, im), beams 0 to 7 science and 8 to 11
auxiliary, and model.frame(None) is a frame whose contents do not matter because processing
stops at its boundary.
"""

from dataclasses import dataclass, field
from operator import mul

CHANNELS = 32
ELEMENTS = 32
PARTITIONS = 4
PAIRS = 4
BEAMS = 12
SCIENCE = 8
AUX = 4
BEATS = 16
FRAMES_PER_INTEGRATION = 64
COV_WORDS = 42
SRAM_WORDS = 512
WEIGHT_GROUPS = 3

STATUS_OVERRUN = 1 << 0
STATUS_SINGULAR = 1 << 1
STATUS_SATURATED = 1 << 2
STATUS_REFUSED = 1 << 3
STATUS_CLIPPED = 1 << 4
STATUS_MODELLED = STATUS_SINGULAR | STATUS_SATURATED | STATUS_REFUSED | STATUS_CLIPPED
# Sticky clip flag of partition p at bit 12 + p, set with CLIPPED from revision 1 on
STATUS_CLIP_FLAG = 12
STATUS_CLIP_FLAGS = 0xF << STATUS_CLIP_FLAG

# Revisions, read in ID bits 7:4: 0 is the base masks, 1 adds the clip flags
REVISIONS = (0, 1)

COVARIANCE_PAIRS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


def clip_flag(partition):
    return 1 << (STATUS_CLIP_FLAG + partition)


def id_value(columns, revision=0):
    """ID: "SLC", the revision and the MAC columns less one."""
    return 0x534C4300 | (revision << 4) | (columns - 1)


# Number formats

def round_shift(value, shift):
    """Round half up and shift right arithmetically: (x + 2^(n-1)) >>> n, x for n = 0."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    """Clamp to a signed width-bit range. Returns (value, clipped)."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def requantize(value, shift, width):
    """Round by shift bits, then saturate to width bits. Returns (value, clipped)."""
    return saturate(round_shift(value, shift), width)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def pack_pair(re, im, width):
    """re in the low half, im in the high half, each width bits."""
    mask = (1 << width) - 1
    return ((im & mask) << width) | (re & mask)


def unpack_pair(word, width):
    return to_signed(word, width), to_signed(word >> width, width)


def pack_element(re, im):
    """Element, weight or output beam: re in 7:0, im in 15:8."""
    return pack_pair(re, im, 8)


def unpack_element(word):
    return unpack_pair(word, 8)


def pack_covariance(re, im):
    return pack_pair(re, im, 32)


def unpack_covariance(word):
    return unpack_pair(word, 32)


def pack_coefficient(re, im):
    return pack_pair(re, im, 16)


def unpack_coefficient(word):
    return unpack_pair(word, 16)


# Addresses

def channel_place(channel):
    """Global channel -> (partition, local channel, weight pair)."""
    local = channel // PARTITIONS
    return channel % PARTITIONS, local, local >> 1


def weight_address(pair, element, group):
    return pair * 96 + 3 * element + group


def covariance_address(local, word):
    return local * 64 + word


def coefficient_address(bank, local, science, aux):
    return bank * 256 + local * 32 + science * 4 + aux


# Memory images

def pack_weights(pairs):
    """pairs[pair][beam][element] = (re, im) -> 512 weight SRAM words (unused words 0)."""
    words = [0] * SRAM_WORDS
    for pair in range(PAIRS):
        for element in range(ELEMENTS):
            for group in range(WEIGHT_GROUPS):
                word = 0
                for lane in range(4):
                    re, im = pairs[pair][4 * group + lane][element]
                    word |= pack_element(re, im) << (16 * lane)
                words[weight_address(pair, element, group)] = word
    return words


def unpack_weights(words):
    """512 weight SRAM words -> pairs[pair][beam][element] = (re, im)."""
    pairs = [[[None] * ELEMENTS for _ in range(BEAMS)] for _ in range(PAIRS)]
    for pair in range(PAIRS):
        for element in range(ELEMENTS):
            for group in range(WEIGHT_GROUPS):
                word = words[weight_address(pair, element, group)]
                for lane in range(4):
                    pairs[pair][4 * group + lane][element] = unpack_element(word >> (16 * lane))
    return pairs


def frame_beats(frame):
    """A frame -> its 512 in_data words in stream order (two elements a beat)."""
    beats = []
    for elements in frame:
        for beat in range(BEATS):
            low = pack_element(*elements[2 * beat])
            high = pack_element(*elements[2 * beat + 1])
            beats.append(low | (high << 16))
    return beats


def beats_frame(beats):
    """512 in_data words -> a frame."""
    frame = []
    for channel in range(CHANNELS):
        elements = []
        for word in beats[channel * BEATS:(channel + 1) * BEATS]:
            elements.append(unpack_element(word))
            elements.append(unpack_element(word >> 16))
        frame.append(elements)
    return frame


# Records

@dataclass
class ChannelSample:
    """One processed channel-sample.

    beams are the 12 beam register values and outputs the 8 output beams, each (re, im).
    frame counts stream frames since the last core reset, run counts starts of processing,
    integration and index place the frame in its running period.
    """
    frame: int
    run: int
    integration: int
    index: int
    channel: int
    partition: int
    local: int
    first: bool
    bank: int
    cancel: bool
    beams: list
    outputs: list
    clipped: bool

    def beats(self):
        """The eight out_data words, science beam 0 first."""
        return [pack_element(re, im) for re, im in self.outputs]


@dataclass
class IntegrationRecord:
    """Covariance bank of a closed integration: covariance[partition] is its 512 SRAM words."""
    run: int
    integration: int
    bank: int
    covariance: list


@dataclass
class SolveRecord:
    """One solve. coefficients[channel][science][aux] = (re, im).

    outcome is "written" when every channel was written and flagged, or "aborted" when
    processing ended first, in which case any prefix of its writes may have happened.
    """
    run: int
    integration: int
    bank: int
    coefficients: list = field(default_factory=list)
    singular: list = field(default_factory=list)
    saturated: list = field(default_factory=list)
    outcome: str = "pending"
    frames: int = 0
    status_definite: bool = True

    def status_bits(self):
        bits = 0
        if any(self.singular):
            bits |= STATUS_SINGULAR
        if any(self.saturated):
            bits |= STATUS_SATURATED
        return bits


def load_solver():
    """solve_channel from slc_solver, found on sys.path (the model's own folder first)."""
    from slc_solver import solve_channel
    return solve_channel


def _dot(left, right):
    return sum(map(mul, left, right))


class SlcModel:
    """Frame-level model of the whole block.

    State that a testbench compares:
      weight_sram[partition]            512 words of 64 bits
      covariance_sram[partition][bank]  512 words of 64 bits (bank 0 = A, 1 = B)
      coefficient_sram[partition]       512 words of 32 bits
      status, status_maybe              sticky STATUS bits (SINGULAR, SATURATED, REFUSED, CLIPPED and,
                                        from revision 1, the clip flags)
      integrations, solves              IntegrationRecord and SolveRecord lists
      running, integration              processing state and the last integration processed

    The SRAM lists may be assigned directly to set power-up contents. solve_frames is the
    number of processed frames after which a started solve counts as complete (its
    coefficients written and its bank flagged). It must be 1 to 63, and the default of 63
    matches the solver finishing within the integration it runs in. A solve that processing
    ends before then is aborted. Its writes and status bits may or may not have happened,
    which coefficient_possible() and status_possible() allow for. Cycle timing, STATUS.OVERRUN
    and the register port's handshake are outside the model. revision is the build's revision
    (REVISIONS).
    """

    def __init__(self, solver=None, solve_frames=FRAMES_PER_INTEGRATION - 1, revision=0):
        if not 1 <= solve_frames <= FRAMES_PER_INTEGRATION - 1:
            raise ValueError("solve_frames must be 1 to 63")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {REVISIONS}")
        self.revision = revision
        self.status_modelled = STATUS_MODELLED | (STATUS_CLIP_FLAGS if revision >= 1 else 0)
        self.solver = solver if solver is not None else load_solver()
        self.solve_frames = solve_frames

        self.weight_sram = [[0] * SRAM_WORDS for _ in range(PARTITIONS)]
        self.covariance_sram = [[[0] * SRAM_WORDS for _ in range(2)] for _ in range(PARTITIONS)]
        self.coefficient_sram = [[0] * SRAM_WORDS for _ in range(PARTITIONS)]
        self.coefficient_choices = {}
        self._weights = [None] * PARTITIONS
        self._weight_words = [None] * PARTITIONS

        self.integrations = []
        self.solves = []
        self.pending = None
        self.run_count = 0
        self.flags = [[False] * CHANNELS for _ in range(2)]
        self.reset()

    # Register port

    def reset(self, registers=True):
        """Core reset: RUN, counters and bank flags clear, a running solve is aborted, SRAMs
        keep their contents. With registers, CFG, SOLVE.FLOOR and STATUS take reset values."""
        self._end_processing()
        self.run = False
        self.frame_count = 0
        if registers:
            self.beam_shift = 0
            self.coef_shift = 0
            self.out_shift = 0
            self.floor = 1
            self.status = 0
            self.status_maybe = 0

    def write_run(self, value):
        """CTRL.RUN. Clearing it latches a stop request for the next frame boundary."""
        value = bool(value)
        if self.run and not value:
            self.stop_request = True
        self.run = value

    def write_cfg(self, beam_shift=None, coef_shift=None, out_shift=None):
        """CFG fields. They apply from the next frame and to solves started after the write."""
        if beam_shift is not None:
            self.beam_shift = self._field(beam_shift, 3, "BEAM_SHIFT")
        if coef_shift is not None:
            self.coef_shift = self._field(coef_shift, 3, "COEF_SHIFT")
        if out_shift is not None:
            self.out_shift = self._field(out_shift, 4, "OUT_SHIFT")

    @property
    def cfg(self):
        return self.beam_shift | (self.coef_shift << 8) | (self.out_shift << 16)

    def write_floor(self, value):
        """SOLVE.FLOOR, 24 bits, for solves started after the write. A write of 0 stores 1."""
        value &= (1 << 24) - 1
        self.floor = value if value else 1

    def clear_status(self, mask):
        """Write 1 to clear. A clear while a solve is running leaves its bits possible only,
        because its pulses may come before or after the clear."""
        self.status &= ~mask
        self.status_maybe &= ~mask
        if self.pending is not None and mask & (STATUS_SINGULAR | STATUS_SATURATED):
            self.pending.status_definite = False

    def status_possible(self, value):
        """True if the sticky bits of a STATUS read (OVERRUN ignored) can be value."""
        value &= self.status_modelled
        return (value & self.status) == self.status and not value & ~(self.status | self.status_maybe)

    # Memory window

    def load_weights(self, partition, words):
        """Write a partition's whole weight SRAM (512 words of 64 bits). Refused, with
        REFUSED set and False returned, unless processing is stopped."""
        if self.running:
            self.status |= STATUS_REFUSED
            return False
        self.weight_sram[partition] = [word & ((1 << 64) - 1) for word in words]
        return True

    def write_memory(self, partition, select, address, value):
        """A write through the memory window: select 0 weights, 1 covariance A, 2 covariance
        B, 3 coefficients, address in 32-bit words. Returns False when refused."""
        address = self._window_address(select, address)
        if select in (1, 2) or self.running:
            self.status |= STATUS_REFUSED
            return False
        value &= 0xFFFFFFFF
        if select == 0:
            shift = 32 * (address & 1)
            memory = self.weight_sram[partition]
            word = memory[address >> 1]
            memory[address >> 1] = (word & ~(0xFFFFFFFF << shift)) | (value << shift)
        else:
            self.coefficient_sram[partition][address] = value
            self.coefficient_choices.pop((partition, address), None)
        return True

    def read_memory(self, partition, select, address):
        """A read through the memory window. Weight reads are refused (0, REFUSED set) unless
        processing is stopped. A read of the bank being integrated returns its contents at the
        last frame boundary, which the block only matches while stopped."""
        address = self._window_address(select, address)
        if select == 0:
            if self.running:
                self.status |= STATUS_REFUSED
                return 0
            memory = self.weight_sram[partition]
        elif select == 3:
            return self.coefficient_sram[partition][address]
        else:
            memory = self.covariance_sram[partition][select - 1]
        return (memory[address >> 1] >> (32 * (address & 1))) & 0xFFFFFFFF

    def coefficient_possible(self, partition, address, value):
        """True if a coefficient SRAM word can hold value, allowing for aborted solves."""
        if value == self.coefficient_sram[partition][address]:
            return True
        return value in self.coefficient_choices.get((partition, address), ())

    def covariance(self, bank, channel):
        """The 42 (re, im) words of a channel in a covariance bank."""
        partition, local, _ = channel_place(channel)
        memory = self.covariance_sram[partition][bank]
        return [unpack_covariance(memory[covariance_address(local, word)])
                for word in range(COV_WORDS)]

    def coefficients(self, bank, channel):
        """coefficients[science][aux] = (re, im) of a channel in a coefficient bank."""
        partition, local, _ = channel_place(channel)
        memory = self.coefficient_sram[partition]
        return [[unpack_coefficient(memory[coefficient_address(bank, local, science, aux)])
                 for aux in range(AUX)] for science in range(SCIENCE)]

    # Stream

    @property
    def integration(self):
        """Integration of the last frame processed since the last start, or None."""
        if not self.running or self.position == 0:
            return None
        return (self.position - 1) // FRAMES_PER_INTEGRATION

    def frame(self, data):
        """One frame on the stream. Applies the frame boundary, then processes the frame if
        running. Returns its 32 ChannelSample records in channel order, or [] if stopped.
        data may be None for a frame that is not processed."""
        self._boundary()
        self.frame_count += 1
        if not self.running:
            return []
        if data is None or len(data) != CHANNELS:
            raise ValueError("a processed frame needs 32 channels of elements")

        integration, index = divmod(self.position, FRAMES_PER_INTEGRATION)
        if index == 1 and integration >= 1:
            self._start_solve(integration - 1)

        for partition in range(PARTITIONS):
            self._decode_weights(partition)
        samples = [self._channel_sample(channel, data[channel], integration, index)
                   for channel in range(CHANNELS)]
        self.position += 1

        if self.pending is not None:
            self.pending.frames += 1
            if self.pending.frames >= self.solve_frames:
                self._commit_solve()

        if index == FRAMES_PER_INTEGRATION - 1:
            bank = integration & 1
            snapshot = [list(self.covariance_sram[partition][bank])
                        for partition in range(PARTITIONS)]
            self.integrations.append(IntegrationRecord(self.run_count, integration, bank, snapshot))
        return samples

    def frames(self, frames):
        """Process frames in turn and yield every channel-sample."""
        for data in frames:
            yield from self.frame(data)

    # Processing state

    def _boundary(self):
        if self.running and self.stop_request:
            self._end_processing()

        # A stop request latched while stopped has nothing to end, so it is dropped here.
        if not self.running:
            self.stop_request = False
            if self.run:
                self.running = True
                self.position = 0
                self.run_count += 1

    def _end_processing(self):
        if self.pending is not None:
            self._abort_solve()
        self.flags = [[False] * CHANNELS for _ in range(2)]
        self.running = False
        self.stop_request = False
        self.position = 0

    # Data path

    def _decode_weights(self, partition):
        words = tuple(self.weight_sram[partition])
        if self._weight_words[partition] == words:
            return
        decoded = []
        for pair in unpack_weights(words):
            decoded.append([([re for re, _ in beam], [im for _, im in beam]) for beam in pair])
        self._weights[partition] = decoded
        self._weight_words[partition] = words

    def _channel_sample(self, channel, elements, integration, index):
        partition, local, pair = channel_place(channel)
        bank = integration & 1
        first = index == 0
        cancel = self.flags[bank][channel]
        if len(elements) != ELEMENTS:
            raise ValueError("channel %d: 32 elements expected" % channel)
        x_re = [re for re, _ in elements]
        x_im = [im for _, im in elements]
        if min(x_re + x_im) < -128 or max(x_re + x_im) > 127:
            raise ValueError("channel %d: element outside 8 bits" % channel)
        clipped = False

        # Beamformer and beam register
        beams = []
        for weight_re, weight_im in self._weights[partition][pair]:
            sum_re = _dot(weight_re, x_re) - _dot(weight_im, x_im)
            sum_im = _dot(weight_re, x_im) + _dot(weight_im, x_re)
            beam_re, clip_re = requantize(sum_re, self.beam_shift, 16)
            beam_im, clip_im = requantize(sum_im, self.beam_shift, 16)
            clipped |= clip_re or clip_im
            beams.append((beam_re, beam_im))

        # Covariance input
        inputs = []
        for beam_re, beam_im in beams:
            input_re, clip_re = requantize(beam_re, 4, 12)
            input_im, clip_im = requantize(beam_im, 4, 12)
            clipped |= clip_re or clip_im
            inputs.append((input_re, input_im))

        # Covariance update
        aux = inputs[SCIENCE:]
        science = inputs[:SCIENCE]
        products = []
        for i, j in COVARIANCE_PAIRS:
            products.append(_conjugate_product(aux[i], aux[j]))
        for a in range(AUX):
            for s in range(SCIENCE):
                products.append(_conjugate_product(aux[a], science[s]))
        memory = self.covariance_sram[partition][bank]
        base = covariance_address(local, 0)
        for word, (re, im) in enumerate(products):
            if not first:
                old_re, old_im = unpack_covariance(memory[base + word])
                re += old_re
                im += old_im
            memory[base + word] = pack_covariance(re, im)

        # Canceller and output requantization
        fraction = 13 - self.coef_shift
        shift = fraction + self.out_shift
        coefficients = self.coefficient_sram[partition]
        outputs = []
        for s in range(SCIENCE):
            total_re = beams[s][0] << fraction
            total_im = beams[s][1] << fraction
            if cancel:
                for a in range(AUX):
                    word = coefficients[coefficient_address(bank, local, s, a)]
                    coef_re, coef_im = unpack_coefficient(word)
                    aux_re, aux_im = beams[SCIENCE + a]
                    total_re -= coef_re * aux_re + coef_im * aux_im
                    total_im -= coef_re * aux_im - coef_im * aux_re
            out_re, clip_re = requantize(total_re, shift, 8)
            out_im, clip_im = requantize(total_im, shift, 8)
            clipped |= clip_re or clip_im
            outputs.append((out_re, out_im))

        if clipped:
            self.status |= STATUS_CLIPPED
            if self.revision >= 1:
                self.status |= clip_flag(partition)
        return ChannelSample(self.frame_count - 1, self.run_count, integration, index, channel,
                             partition, local, first, bank, cancel, beams, outputs, clipped)

    # Solver

    def _start_solve(self, integration):
        if self.pending is not None:
            self._abort_solve()
        bank = integration & 1
        # A starting solve unmarks its bank first, so a late solve never leaves old flags
        # over coefficients that it is rewriting
        self.flags[bank] = [False] * CHANNELS
        solve = SolveRecord(self.run_count, integration, bank)
        for channel in range(CHANNELS):
            words = self.covariance(bank, channel)
            coefs, singular, saturated = self.solver(words, self.floor, self.coef_shift)
            _check_coefficients(coefs, channel)
            solve.coefficients.append([[tuple(coefs[s][a]) for a in range(AUX)]
                                       for s in range(SCIENCE)])
            solve.singular.append(bool(singular))
            solve.saturated.append(bool(saturated))
        self.pending = solve

    def _solve_writes(self, solve):
        for channel in range(CHANNELS):
            partition, local, _ = channel_place(channel)
            for s in range(SCIENCE):
                for a in range(AUX):
                    address = coefficient_address(solve.bank, local, s, a)
                    yield partition, address, pack_coefficient(*solve.coefficients[channel][s][a])

    def _commit_solve(self):
        solve = self.pending
        for partition, address, word in self._solve_writes(solve):
            self.coefficient_sram[partition][address] = word
            self.coefficient_choices.pop((partition, address), None)
        for channel in range(CHANNELS):
            self.flags[solve.bank][channel] = True
        if solve.status_definite:
            self.status |= solve.status_bits()
        else:
            self.status_maybe |= solve.status_bits()
        solve.outcome = "written"
        self.solves.append(solve)
        self.pending = None

    def _abort_solve(self):
        solve = self.pending
        for partition, address, word in self._solve_writes(solve):
            if word != self.coefficient_sram[partition][address]:
                self.coefficient_choices.setdefault((partition, address), set()).add(word)
        self.status_maybe |= solve.status_bits()
        solve.outcome = "aborted"
        self.solves.append(solve)
        self.pending = None

    @staticmethod
    def _window_address(select, address):
        limit = SRAM_WORDS if select == 3 else 2 * SRAM_WORDS
        if not 0 <= select <= 3 or not 0 <= address < limit:
            raise ValueError("memory window: select %d, address %d not modelled" % (select, address))
        return address

    @staticmethod
    def _field(value, width, name):
        if not 0 <= value < (1 << width):
            raise ValueError("%s out of range: %d" % (name, value))
        return value


def _conjugate_product(left, right):
    """left * conj(right)."""
    return (left[0] * right[0] + left[1] * right[1],
            left[1] * right[0] - left[0] * right[1])


def _check_coefficients(coefs, channel):
    if len(coefs) != SCIENCE or any(len(row) != AUX for row in coefs):
        raise ValueError("solver: channel %d: 8 x 4 coefficients expected" % channel)
    for row in coefs:
        for re, im in row:
            if not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
                raise ValueError("solver: channel %d: coefficient outside 16 bits" % channel)
