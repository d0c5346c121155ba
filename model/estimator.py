from .tables import CORDIC_ANGLES

SEED = "seed"
SKIP = "skip"
RUN = "run"

PHASE_MASK = 0xFFFF
LOOP_MASK = 0xFFFFFF
ACQUIRED = 16


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


class Decimator:
    def __init__(self):
        self.acc_i = 0
        self.acc_q = 0
        self.acc_valid = 0
        self.sum_i = 0
        self.sum_q = 0
        self.sum_valid = 0

    def clock(self, phase, move, reset, pilot_i, pilot_q, pilot_valid):
        # the sum of the finished group is taken at the edge that ends phase 0
        if phase == 0:
            self.sum_i = self.acc_i
            self.sum_q = self.acc_q
            self.sum_valid = self.acc_valid
            self.acc_i = pilot_i
            self.acc_q = pilot_q
            self.acc_valid = pilot_valid
        else:
            self.acc_i += pilot_i
            self.acc_q += pilot_q
            self.acc_valid &= pilot_valid

        if move or reset:
            self.acc_valid = 0
        if reset:
            self.sum_valid = 0


def cordic_iterations(x, y, z, first, last):
    for i in range(first, last + 1):
        step_x = x >> i
        step_y = y >> i
        if y >= 0:
            x, y, z = wrap16(x + step_y), wrap16(y - step_x), z + CORDIC_ANGLES[i]
        else:
            x, y, z = wrap16(x - step_y), wrap16(y + step_x), z - CORDIC_ANGLES[i]
    return x, y, z & PHASE_MASK


def cordic_first_stage(sum_i, sum_q):
    x = wrap16(sum_i << 4)
    y = wrap16(sum_q << 4)
    z = 0
    if x < 0:
        x, y, z = wrap16(-x), wrap16(-y), 0x8000
    return cordic_iterations(x, y, z, 0, 4)


def cordic_phase(sum_i, sum_q):
    x, y, z = cordic_first_stage(sum_i, sum_q)
    x, y, z = cordic_iterations(x, y, z, 5, 8)
    return cordic_iterations(x, y, z, 9, 13)[2]


def cordic_stage_2_x(sum_i, sum_q):
    x, y, z = cordic_first_stage(sum_i, sum_q)
    return cordic_iterations(x, y, z, 5, 8)[0]


def pilot_level(stage_2_x):
    # bits [14:7] of the stage-2 x register
    return ((stage_2_x & 0xFFFF) >> 7) & 0xFF


class Cordic:
    def __init__(self):
        self.stages = [(0, 0, 0, 0)] * 3
        self.low_group = 0

    @property
    def phase(self):
        return self.stages[2][2]

    @property
    def valid(self):
        return self.stages[2][3]

    def clock(self, sum_i, sum_q, valid, reset, pilot_min=0):
        first, second, _ = self.stages
        if reset:
            valid = first_valid = second_valid = 0
        else:
            first_valid = first[3]
            second_valid = second[3]

        # level qualifier in the third stage
        low = second_valid and pilot_level(second[0]) < pilot_min
        self.low_group = int(bool(low))
        self.stages = [
            cordic_first_stage(sum_i, sum_q) + (valid,),
            cordic_iterations(*first[:3], 5, 8) + (first_valid,),
            cordic_iterations(*second[:3], 9, 13) + (int(bool(second_valid and not low)),),
        ]


class LoopFilter:
    def __init__(self):
        self.error = 0
        self.phase = 0
        self.valid = 0
        self.pred = 0
        self.freq = 0
        self.mode = SEED
        self.acq_count = 0
        self.lop_count = 0
        self.lop = 0
        self.est = 0
        self.est_ok = 0

    @property
    def acquiring(self):
        return int(self.mode != RUN or self.acq_count < ACQUIRED)

    def clock(self, phase, valid, restart, reset, config):
        error, sample_phase, sample_valid = self.error, self.phase, self.valid

        # unwrap against the prediction for this sample
        self.error = wrap16(phase - (self.pred >> 8))
        self.phase = phase
        self.valid = 0 if reset else valid

        # the estimate follows the state before this edge, even at a restart
        ok = self.mode == RUN and sample_valid and self.acq_count == ACQUIRED
        self.est = error if ok else 0
        self.est_ok = int(ok)

        if restart:
            self.mode = SEED
            self.freq = config.preset
            self.pred = 0
            self.acq_count = 0
            self.lop_count = 0
            self.lop = 0
            return

        freq = self.freq
        if self.mode == SEED:
            if sample_valid:
                self.pred = ((sample_phase << 8) + (freq << 1)) & LOOP_MASK
                self.mode = SKIP
                self.lop = 0
            else:
                self.pred = (self.pred + freq) & LOOP_MASK
        elif self.mode == SKIP:
            self.pred = (self.pred + freq) & LOOP_MASK
            self.mode = RUN
        elif sample_valid:
            extended = error << 8
            self.freq = (freq + (extended >> config.ki)) & LOOP_MASK
            self.pred = (self.pred + freq + (extended >> config.kp)) & LOOP_MASK
            self.lop_count = 0
            self.acq_count = min(self.acq_count + 1, ACQUIRED)
        else:
            self.pred = (self.pred + freq) & LOOP_MASK
            self.lop_count = min(self.lop_count + 1, 255)
            if self.lop_count >= config.lop_limit:
                self.lop = 1
                self.mode = SEED


class Scaler:
    def __init__(self):
        self.phases = [0, 0, 0, 0]
        self.timing = 0

    def clock(self, est, config):
        self.phases = [((est * ratio) >> 12) & PHASE_MASK for ratio in config.ratios]
        self.timing = clamp((est * config.timing_scale) >> 12, -1024, 1023)


class Estimator:
    def __init__(self, config):
        self.sum_i = 0
        self.sum_q = 0
        self.sum_valid = 0
        self.cordic = Cordic()
        self.loop = LoopFilter()
        self.scaler = Scaler()
        # clk_d4 copies of the active configuration and of the restart request
        self.config_d4 = config
        self.restart_d4 = 0

    def clock(self, decimator, restart, reset, config, pilot_min=0):
        self.scaler.clock(self.loop.est, config)
        self.loop.clock(self.cordic.phase, self.cordic.valid, restart or reset, reset, config)
        self.cordic.clock(self.sum_i, self.sum_q, self.sum_valid, reset, pilot_min)
        self.sum_i = decimator.sum_i
        self.sum_q = decimator.sum_q
        self.sum_valid = 0 if reset else decimator.sum_valid


class HandOff:
    def __init__(self):
        self.strobe = 0
        self.phases = [0, 0, 0, 0]
        self.timing = 0

    def clock(self, phase, reset, scaler):
        if phase == 0:
            self.phases = list(scaler.phases)
            self.timing = scaler.timing
        self.strobe = int(phase == 0 and not reset)
