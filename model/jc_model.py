from .estimator import Decimator, Estimator, HandOff, signed
from .ring import RESET_CONFIG, CoreConfig, RingNode
from .subcarrier import HALF_MASK, JcSubcarrier

LANES = 4
DEPTH = 128
SAMPLE_MASK = (1 << 256) - 1

CORE_INPUTS = (
    "rst_core_n", "div_sync", "sample_valid", "sample_data", "pilot_valid", "pilot_data",
    "test_mode", "scan_en", "scan_in",
)
RING_INPUTS = ("rst_ring_n", "ring_in_valid", "ring_in_write", "ring_in_addr", "ring_in_data")
OUTPUTS = (
    tuple(f"lane{k}_valid" for k in range(LANES))
    + tuple(f"lane{k}_data" for k in range(LANES))
    + ("ring_out_valid", "ring_out_write", "ring_out_addr", "ring_out_data", "scan_out")
)


class DelayLine:
    def __init__(self):
        self.write_pointer = 0
        self.memory = [0] * DEPTH
        self.valid_line = [0] * DEPTH
        self.read_data = [0] * LANES
        self.read_valid = [0] * LANES
        self.data = [0] * LANES
        self.valid = [0] * LANES

    def clock(self, reset, sample_data, sample_valid, offsets):
        # the four SRAMs share the write address, so one 256-bit word stands for all of them
        pointer = self.write_pointer
        memory = self.memory
        self.data = self.read_data
        if reset:
            self.valid = [0] * LANES
            self.read_valid = [0] * LANES
            self.valid_line = [0] * DEPTH
            self.write_pointer = 0
            return

        self.valid = self.read_valid
        addresses = [(pointer - offset) % DEPTH for offset in offsets]
        self.read_data = [(memory[address] >> (64 * k)) & HALF_MASK for k, address in enumerate(addresses)]
        self.read_valid = [self.valid_line[address] for address in addresses]
        memory[pointer] = sample_data
        self.valid_line[pointer] = sample_valid
        self.write_pointer = (pointer + 1) % DEPTH


class JcTop:
    def __init__(self, farrow_order=2):
        self.farrow_order = farrow_order
        self.partitions = [JcSubcarrier(farrow_order) for _ in range(LANES)]

        # resets and dividers
        self.core_sync = (0, 0)
        self.d4_sync = (0, 0)
        self.lane_sync = [(0, 0)] * LANES
        self.part_rst_n = 0
        self.sync_1 = 0
        self.sync_2 = 0
        self.ph4 = 0
        self.d4_q = 0

        # sample path
        self.sample_data_q = 0
        self.sample_valid_q = 0
        self.delay_line = DelayLine()

        # pilot path
        self.pilot_i = 0
        self.pilot_q = 0
        self.pilot_valid_q = 0
        self.decimator = Decimator()
        self.estimator = Estimator(RESET_CONFIG)
        self.handoff = HandOff()

        # configuration
        self.config = CoreConfig()
        self.ring = RingNode()

        # lane registers on each partition's clk_d2
        self.lane_valid = [0] * LANES
        self.lane_data = [0] * LANES

        self._core_ports = dict.fromkeys(CORE_INPUTS, 0)
        self._ring_ports = dict.fromkeys(RING_INPUTS, 0)

    @property
    def lanes_enabled(self):
        config = self.config
        return config.config_valid & config.active.enable

    @property
    def core_reset(self):
        return int(not self.core_sync[1])

    @property
    def d4_reset(self):
        return int(not self.d4_sync[1])

    def core_edge(self, inputs):
        ports = self._core_ports
        for name, value in inputs.items():
            if name not in ports:
                raise KeyError(f"{name} is not a clk_core input of jc_top")
            ports[name] = value
        if ports["test_mode"] or ports["scan_en"]:
            raise ValueError("the model covers func mode only (test_mode = scan_en = 0)")
        self.step_core(
            ports["rst_core_n"] & 1, ports["div_sync"] & 1, ports["sample_valid"] & 1,
            ports["sample_data"] & SAMPLE_MASK, ports["pilot_valid"] & 1, ports["pilot_data"] & 0xFFFF,
        )
        return self.outputs()

    def ring_edge(self, inputs):
        ports = self._ring_ports
        for name, value in inputs.items():
            if name not in ports:
                raise KeyError(f"{name} is not a clk_ring input of jc_top")
            ports[name] = value
        self.ring.clock(
            ports["rst_ring_n"] & 1, ports["ring_in_valid"] & 1, ports["ring_in_write"] & 1,
            ports["ring_in_addr"] & 0xFFF, ports["ring_in_data"] & 0xFFFFFFFF, self.config,
        )
        return self.outputs()

    def step_core(self, rst_core_n, div_sync, sample_valid, sample_data, pilot_valid, pilot_data):
        # reset assertion is asynchronous in every domain
        if not rst_core_n:
            self.core_sync = (0, 0)
            self.d4_sync = (0, 0)
            self.lane_sync = [(0, 0)] * LANES
        reset = not self.core_sync[1]

        # divide-by-4
        sync_2 = self.sync_2
        ph4 = self.ph4
        phase_to_1 = sync_2 or ph4 == 0
        move = sync_2 and ph4 != 0
        d4_rise = ph4 == 3 and not sync_2
        self.ph4 = 1 if sync_2 else (ph4 + 1) & 3
        self.d4_q = int(d4_rise)

        # partitions and their lane registers
        delay_line = self.delay_line
        handoff = self.handoff
        enabled = self.lanes_enabled
        for k, partition in enumerate(self.partitions):
            gearbox = partition.gearbox
            word_valid = gearbox.lane_valid
            word = gearbox.lane_data
            d2_rise = partition.step(
                self.part_rst_n, self.sync_1, delay_line.valid[k] & enabled, delay_line.data[k],
                handoff.strobe, handoff.phases[k], handoff.timing,
            )
            if d2_rise:
                first, second = self.lane_sync[k]
                if second:
                    self.lane_valid[k] = word_valid
                    self.lane_data[k] = word
                else:
                    self.lane_valid[k] = 0
                if rst_core_n:
                    self.lane_sync[k] = (1, first)

        # estimator on clk_d4
        if d4_rise:
            d4_reset = not self.d4_sync[1]
            estimator = self.estimator
            restart = d4_reset or estimator.restart_d4
            # pilot_min is read from the active set, with no clk_d4 copy
            estimator.clock(self.decimator, restart, d4_reset, estimator.config_d4, self.config.active.pilot_min)
            estimator.config_d4 = self.config.active
            # the restart copy has no reset, so a request is never lost in the clk_d4 reset
            estimator.restart_d4 = self.config.restart_req
            if rst_core_n:
                self.d4_sync = (1, self.d4_sync[0])

        handoff.clock(ph4, reset, self.estimator.scaler)

        # sample path
        config = self.config
        delay_line.clock(reset, self.sample_data_q, self.sample_valid_q, config.active.offsets)
        self.sample_data_q = sample_data
        self.sample_valid_q = 0 if reset else sample_valid

        # pilot path
        self.decimator.clock(ph4, move, reset, self.pilot_i, self.pilot_q, self.pilot_valid_q)
        self.pilot_i = signed(pilot_data, 8)
        self.pilot_q = signed(pilot_data >> 8, 8)
        self.pilot_valid_q = 0 if reset else pilot_valid

        # configuration and status handshakes
        loop = self.estimator.loop
        config.clock(reset, phase_to_1, move, self.ring, loop.lop, loop.acquiring, self.estimator.cordic.low_group)

        # sync and reset stages
        self.part_rst_n = int(not reset)
        self.sync_2 = self.sync_1
        self.sync_1 = div_sync
        if rst_core_n:
            self.core_sync = (1, self.core_sync[0])

    def outputs(self):
        ring = self.ring
        lane_valid = self.lane_valid
        lane_data = self.lane_data
        return {
            "lane0_valid": lane_valid[0],
            "lane1_valid": lane_valid[1],
            "lane2_valid": lane_valid[2],
            "lane3_valid": lane_valid[3],
            "lane0_data": lane_data[0],
            "lane1_data": lane_data[1],
            "lane2_data": lane_data[2],
            "lane3_data": lane_data[3],
            "ring_out_valid": ring.out_valid,
            "ring_out_write": ring.out_write,
            "ring_out_addr": ring.out_addr,
            "ring_out_data": ring.out_data,
            "scan_out": 0,
        }

    def probes(self):
        loop = self.estimator.loop
        config = self.config
        return {
            "ph4": self.ph4,
            "core_reset": self.core_reset,
            "d4_reset": self.d4_reset,
            "est_strobe": self.handoff.strobe,
            "est_phase": list(self.handoff.phases),
            "est_timing": self.handoff.timing,
            "est": loop.est,
            "est_ok": loop.est_ok,
            "pred": loop.pred,
            "freq": loop.freq,
            "mode": loop.mode,
            "acquiring": loop.acquiring,
            "loss_of_pilot": loop.lop,
            "config_valid": config.config_valid,
            "restart_count": config.restart_count,
            "low_group": self.estimator.cordic.low_group,
            "pilot_low": config.pilot_low,
            "pilot_min": config.active.pilot_min,
            "apply_busy": self.ring.apply_busy,
            "ring_node_rst": self.ring.node_rst,
            "ring_status_request": self.ring.sreq_sync[1],
            "ring_status_ack": self.ring.sack,
            "offsets": list(config.active.offsets),
            "partition_valid": [self.delay_line.valid[k] & self.lanes_enabled for k in range(LANES)],
            "partition_lane_valid": [partition.lane_valid for partition in self.partitions],
        }
