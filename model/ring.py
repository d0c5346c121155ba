from .estimator import signed

CONTROL = 0x0
APPLY = 0x1
STATUS = 0x2
RATIO = 0x4
OFFSET = 0x8
LOOP_GAIN = 0xC
PRESET_FREQ = 0xD
TIMING_SCALE = 0xE
LOP_LIMIT = 0xF

# APPLY, STATUS and address 0x3 store nothing
REGISTER_MASKS = (
    0x3, 0, 0, 0,
    0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF,
    0x7F, 0x7F, 0x7F, 0x7F,
    0xF0F, 0xFFFFFF, 0xFFFF, 0xFFFF,
)

RESET_REGISTERS = (
    0, 0, 0, 0,
    0x1000, 0x1000, 0x1000, 0x1000,
    34, 34, 34, 34,
    0x602, 0, 0, 8,
)


class ActiveConfig:
    def __init__(self, registers=RESET_REGISTERS):
        control = registers[CONTROL]
        self.enable = control & 1
        self.restart = (control >> 1) & 1
        self.ratios = [signed(registers[RATIO + k], 16) for k in range(4)]
        # offsets 0 and 1 would put an SRAM read on the address being written
        self.offsets = [max(2, registers[OFFSET + k]) for k in range(4)]
        self.kp = registers[LOOP_GAIN] & 0xF
        self.ki = (registers[LOOP_GAIN] >> 8) & 0xF
        self.preset = registers[PRESET_FREQ]
        self.timing_scale = signed(registers[TIMING_SCALE], 16)
        self.lop_limit = registers[LOP_LIMIT] & 0xFF
        self.pilot_min = (registers[LOP_LIMIT] >> 8) & 0xFF


RESET_CONFIG = ActiveConfig()


def status_word(pilot_low, restart_count, lop, acquiring, config_valid):
    return (pilot_low << 11) | (restart_count << 3) | (lop << 2) | (acquiring << 1) | config_valid


class RingNode:
    def __init__(self):
        self.reset_sync = (0, 0)
        self.out_valid = 0
        self.out_write = 0
        self.out_addr = 0
        self.out_data = 0
        self.shadow = list(RESET_REGISTERS)
        self.held = RESET_REGISTERS
        self.apply_pending = 0
        self.req = 0
        self.ack_sync = (0, 0)
        self.reload_sync = (0, 0)
        self.sreq_sync = (0, 0)
        self.sack = 0
        self.status = 0
        self.status_wanted = 1
        # the node's reset, a two-stage register of the ring reset
        self.node_sync = (1, 1)

    @property
    def node_rst(self):
        return self.node_sync[1]

    @property
    def reset(self):
        return int(not self.reset_sync[1])

    @property
    def apply_busy(self):
        return self.req | self.ack_sync[1] | self.apply_pending

    def read(self, index):
        if index == STATUS:
            status = self.status
            pilot_low = (status >> 11) & 1
            restart_count = (status >> 3) & 0xFF
            return (status & 0x7) | (self.apply_busy << 3) | (pilot_low << 4) | (restart_count << 8)
        return self.shadow[index] & REGISTER_MASKS[index]

    def clock(self, reset_n, valid, write, addr, data, core):
        if not reset_n:
            self.reset_sync = (0, 0)
        reset = not self.reset_sync[1]
        node_rst = self.node_rst
        own = (addr >> 4) == 0
        index = addr & 0xF
        ack_s = self.ack_sync[1]
        reload_s = self.reload_sync[1]
        sreq_s = self.sreq_sync[1]

        # forwarding register
        self.out_valid = int(bool(valid) and not node_rst)
        self.out_write = write
        self.out_addr = addr
        self.out_data = self.read(index) if own and not write else data

        write_apply = bool(valid) and own and bool(write) and index == APPLY and not node_rst

        # every register of the node takes the node reset, two ring edges after the ring reset
        if node_rst:
            self.sack = 0
            self.status_wanted = 1
            # held changes only once the core can no longer be sampling it
            if not self.req:
                self.held = RESET_REGISTERS
            self.req = 0
        else:
            # configuration handshake
            if not self.req and not ack_s:
                if self.apply_pending:
                    self.held = tuple(self.shadow)
                    self.req = 1
                    self.apply_pending = 0
                elif reload_s:
                    self.req = 1
            elif self.req and ack_s:
                self.req = 0

            # status handshake
            if sreq_s and not self.sack:
                self.status = core.sdata
                self.sack = 1
                self.status_wanted = 0
            elif not sreq_s:
                self.sack = 0

        # shadows, the pending apply and the status copy
        if node_rst:
            self.shadow = list(RESET_REGISTERS)
            self.apply_pending = 0
            self.status = 0
        elif write_apply:
            self.apply_pending = 1
        elif valid and own and write and index != APPLY:
            self.shadow[index] = data & REGISTER_MASKS[index]

        self.ack_sync = (core.ack, self.ack_sync[0])
        self.reload_sync = (core.reload_req, self.reload_sync[0])
        self.sreq_sync = (core.sreq, self.sreq_sync[0])
        self.node_sync = (int(reset), self.node_sync[0])
        if reset_n:
            self.reset_sync = (1, self.reset_sync[0])


class CoreConfig:
    def __init__(self):
        self.req_sync = (0, 0)
        self.req_seen = 0
        self.load_pending = 0
        self.ack = 0
        self.reload_req = 1
        self.config_valid = 0
        self.active = RESET_CONFIG
        self.restart_req = 0
        self.restart_count = 0
        self.pilot_low = 0
        self.sack_sync = (0, 0)
        self.wanted_sync = (0, 0)
        self.node_sync = (0, 0)
        self.sreq = 0
        self.sdata = 0

    def clock(self, reset, phase_to_1, move, ring, lop, acquiring, low_group=0):
        req_s = self.req_sync[1]
        sack_s = self.sack_sync[1]
        wanted_s = self.wanted_sync[1]
        node_rst_s = self.node_sync[1]

        if reset:
            self.req_seen = 0
            self.load_pending = 0
            self.ack = 0
            self.reload_req = 1
            self.config_valid = 0
            self.active = RESET_CONFIG
            self.restart_req = 0
            self.restart_count = 0
            self.pilot_low = 0
            # a transfer in flight completes, and only a reset of both sides clears the request
            if node_rst_s or (self.sreq and sack_s):
                self.sreq = 0
        else:
            # status word to the ring
            if self.sreq and sack_s:
                self.sreq = 0
            elif phase_to_1 and not self.sreq and not sack_s and not node_rst_s:
                word = status_word(self.pilot_low, self.restart_count, lop, acquiring, self.config_valid)
                if word != self.sdata or wanted_s:
                    self.sdata = word
                    self.sreq = 1

            # restart request, held from one phase-1 edge to the next
            load = phase_to_1 and self.load_pending
            if phase_to_1:
                # the load that ends a reload request restarts whatever CONTROL restart is, uncounted
                asked = move or (load and ring.held[CONTROL] & 2)
                self.restart_req = int(bool(asked or (load and self.reload_req)))
                if asked:
                    self.restart_count = (self.restart_count + 1) & 0xFF

            # sticky low pilot flag, where a low group wins over the load's clear
            if phase_to_1 and low_group:
                self.pilot_low = 1
            elif load:
                self.pilot_low = 0

            # configuration load
            if load:
                self.active = ActiveConfig(ring.held)
                self.config_valid = 1
                self.reload_req = 0
                self.ack = 1
            elif not req_s and not self.load_pending:
                self.ack = 0
            self.load_pending = int(bool(req_s and not self.req_seen) or (self.load_pending and not load))
            self.req_seen = req_s

        self.req_sync = (ring.req, self.req_sync[0])
        self.sack_sync = (ring.sack, self.sack_sync[0])
        self.wanted_sync = (ring.status_wanted, self.wanted_sync[0])
        self.node_sync = (ring.node_rst, self.node_sync[0])
