"""Bit-accurate reference model of the Aweigh-DBF beamformer block."""

from model.solver import solve as solver_solve

GATES = 256
CHANNELS = 8
BEAMS = 4

# Configuration codes
START = 0
LOADING = 1
DECIM = 2
ENABLES = 3
STEER = 4

# Beat kinds on beam_status
SAMPLE = 0
SATURATED = 1
STATUS = 2
ZERO = 3

# Solve results
SOLVED = 0
ABORTED = 1
SKIPPED = 2

RESET_DECIM = 2

# Lane count of the design, set by LANES on the top module
LANES = 2

# Cycles from the last training accumulate to the solver's start pulse: one term a cycle from each
# lane's holding register into C0, then the start. What comes out depends only on the order of the
# input beats, except the status beat's solver-cycle field, which is this drain plus the solver's
# own count. None leaves that field unchecked.
COVARIANCE_DRAIN = LANES + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def term_index(p, q):
    return p * (p + 1) // 2 + q


def decimation(code):
    return 1 << code


# Beat packing

def sample_beat(channels):
    """Pack four (I, Q) pairs into a 96-bit sample beat."""
    data = 0
    for slot, (i, q) in enumerate(channels):
        data |= ((i & 0xFFF) << 12 | (q & 0xFFF)) << (24 * slot)
    return data


def unpack_sample_beat(data):
    channels = []
    for slot in range(4):
        word = (data >> (24 * slot)) & 0xFFFFFF
        channels.append((signed(word >> 12, 12), signed(word, 12)))
    return channels


def config_beat(code, fields=0):
    return (code & 0xF) << 92 | fields


def start_beat():
    return config_beat(START)


def loading_beat(value):
    return config_beat(LOADING, value & 0xFFFFFFFF)


def decim_beat(code):
    return config_beat(DECIM, code & 3)


def enables_beat(mask):
    return config_beat(ENABLES, mask & 0xF)


def element_word(element):
    i, q = element
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


def steer_beat(beam, part, vector):
    word = element_word(vector[2 * part]) | element_word(vector[2 * part + 1]) << 32
    return config_beat(STEER, (beam & 3) << 80 | (part & 3) << 64 | word)


def steer_beats(beam, vector, order=(0, 1, 2, 3)):
    return [steer_beat(beam, part, vector) for part in order]


def unpack_steer_word(word):
    elements = []
    for half in range(2):
        element = (word >> (32 * half)) & 0xFFFFFFFF
        elements.append((signed(element >> 16, 16), signed(element, 16)))
    return elements


def status_word(cycles, result, abort_col, saturated, decim, enables, steer_valid, weights_valid):
    return ((cycles & 0xFFF)
            | (result & 3) << 12
            | (abort_col & 7) << 14
            | (1 if saturated else 0) << 17
            | (decim & 3) << 18
            | (enables & 0xF) << 20
            | (steer_valid & 0xF) << 24
            | (weights_valid & 0xF) << 28)


def mask_of(bits):
    return sum(1 << b for b, bit in enumerate(bits) if bit)


class Block:
    """A complete block with the settings captured at its last beat."""

    def __init__(self, samples, loading, decim, enables, steer_valid, steering):
        self.samples = samples
        self.loading = loading
        self.decim = decim
        self.enables = enables
        self.steer_valid = steer_valid
        self.steering = steering


class BlockResult:
    def __init__(self):
        self.beats = []
        self.result = SKIPPED
        self.abort_col = 0
        self.solver_cycles = None
        self.terms = None
        self.max_diag = 0
        self.weights = {}
        self.saturated = False


def covariance(samples, decim):
    """The 36 lower-triangle terms, each sum saturated to 32 bits at every addition."""
    step = decimation(decim)
    terms = []
    for p in range(CHANNELS):
        for q in range(p + 1):
            re = 0
            im = 0
            for gate in range(0, GATES, step):
                pi, pq = samples[gate][p]
                qi, qq = samples[gate][q]
                re = saturate(re + pi * qi + pq * qq, 32)
                im = saturate(im + pq * qi - pi * qq, 32)
            terms.append((re, im))
    return terms


def block_cycles(decim, solver_field, lanes=LANES):
    """Cycles from a block's last input beat to its last beam sample, with no back-pressure."""
    return 9216 // (lanes * decimation(decim)) + 8192 // lanes + lanes + 17 + solver_field


def beam_sample(weights, channels):
    """sat16((sum conj(w) x + 2^11) >>> 12) for I and Q, with the saturation flag."""
    acc_re = 0
    acc_im = 0
    for (wr, wi), (xr, xi) in zip(weights, channels):
        acc_re += wr * xr + wi * xi
        acc_im += wr * xi - wi * xr
    acc_re = signed(acc_re, 36)
    acc_im = signed(acc_im, 36)
    i = (acc_re + (1 << 11)) >> 12
    q = (acc_im + (1 << 11)) >> 12
    si = saturate(i, 16)
    sq = saturate(q, 16)
    return (si & 0xFFFF) << 16 | (sq & 0xFFFF), si != i or sq != q


class DbfModel:
    def __init__(self, solve=None, drain=None):
        self.solve = solve or solver_solve
        self.drain = COVARIANCE_DRAIN if drain is None else drain
        self.reset()

    def reset(self):
        self.loading = 0
        self.decim = RESET_DECIM
        self.enables = 0
        self.steer_valid = [False] * BEAMS
        self.steering = [None] * BEAMS
        self.assembly_beam = 0
        self.assembly_mask = 0
        self.assembly_parts = [0] * 4
        self.weights = [[None] * BEAMS, [None] * BEAMS]
        self.weights_valid = [[False] * BEAMS, [False] * BEAMS]
        self.active = 0
        self.aligned = False
        self.gate = 0
        self.beat = 0
        self.samples = []
        self.pending_half = None

    def push(self, cfg, data):
        """Accept one input beat. Returns the BlockResult of a block that it completes, else None."""
        if cfg:
            self.configure(data)
            return None
        if not self.aligned:
            return None
        channels = unpack_sample_beat(data)
        if self.beat == 0:
            self.pending_half = channels
            self.beat = 1
            return None
        self.samples.append(self.pending_half + channels)
        self.beat = 0
        self.gate += 1
        if self.gate < GATES:
            return None
        block = Block(self.samples, self.loading, self.decim, self.enables,
                      list(self.steer_valid), list(self.steering))
        self.samples = []
        self.gate = 0
        return self.process(block)

    def configure(self, data):
        code = (data >> 92) & 0xF
        if code == START:
            self.aligned = True
            self.gate = 0
            self.beat = 0
            self.samples = []
        elif code == LOADING:
            self.loading = data & 0xFFFFFFFF
        elif code == DECIM:
            self.decim = data & 3
        elif code == ENABLES:
            self.enables = data & 0xF
        elif code == STEER:
            beam = (data >> 80) & 3
            part = (data >> 64) & 3
            if beam != self.assembly_beam:
                self.assembly_mask = 0
                self.assembly_beam = beam
            self.assembly_parts[part] = data & ((1 << 64) - 1)
            self.assembly_mask |= 1 << part
            if self.assembly_mask == 0xF:
                vector = []
                for word in self.assembly_parts:
                    vector += unpack_steer_word(word)
                self.steering[beam] = vector
                self.steer_valid[beam] = True
                self.assembly_mask = 0

    def process(self, block):
        out = BlockResult()
        steer_mask = mask_of(block.steer_valid)
        beam_mask = block.enables & steer_mask

        # Covariance
        terms = covariance(block.samples, block.decim)
        max_diag = max(terms[term_index(p, p)][0] for p in range(CHANNELS))
        out.terms = terms
        out.max_diag = max_diag

        # Solve
        steering = [block.steering[b] if (beam_mask >> b) & 1 else None for b in range(BEAMS)]
        solved = self.solve(terms, block.loading, max_diag, steering, beam_mask)
        out.result = solved["result"]
        if beam_mask == 0 and out.result != SKIPPED:
            raise ValueError("solver did not skip an empty beam mask")
        if out.result == ABORTED:
            out.abort_col = solved["abort_col"]
        if self.drain is not None:
            out.solver_cycles = min(4095, self.drain + solved["cycles"])
        if out.result == SOLVED:
            shadow = 1 - self.active
            for b in range(BEAMS):
                self.weights_valid[shadow][b] = bool((beam_mask >> b) & 1)
                if (beam_mask >> b) & 1:
                    self.weights[shadow][b] = list(solved["weights"][b])
            self.active = shadow
        out.weights = {b: self.weights[self.active][b] for b in range(BEAMS)
                       if self.weights_valid[self.active][b]}

        # Beamforming
        valid = self.weights_valid[self.active]
        for gate in range(GATES):
            for b in range(BEAMS):
                if not (block.enables >> b) & 1:
                    continue
                if not block.steer_valid[b] or not valid[b]:
                    out.beats.append((0, b, ZERO))
                    continue
                word, sat = beam_sample(self.weights[self.active][b], block.samples[gate])
                out.saturated |= sat
                out.beats.append((word, b, SATURATED if sat else SAMPLE))

        # Status beat
        status = status_word(out.solver_cycles or 0, out.result, out.abort_col, out.saturated,
                             block.decim, block.enables, steer_mask, mask_of(valid))
        out.beats.append((status, 0, STATUS))
        return out
