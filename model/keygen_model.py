# =============================================================================
# keygen_model.py : cycle model of the key generator top
# =============================================================================

from dataclasses import dataclass

ALL_256 = (1 << 256) - 1
ALL_128 = (1 << 128) - 1

OKAY = 0
SLVERR = 2

# =============================================================================
# Key computation
# =============================================================================

@dataclass(frozen=True)
class ProfileControl:
    select: tuple
    range_slot: tuple
    range_enable: tuple
    prefix_length: tuple
    prefix_enable: tuple
    split_enable: tuple
    keyed: int


def bit(value, position):
    return (value >> position) & 1


def decode_profile(word):
    return ProfileControl(
        select=tuple((word >> (6 * i)) & 0x3F for i in range(32)),
        range_slot=tuple((word >> (192 + 5 * e)) & 0xF for e in range(4)),
        range_enable=tuple(bit(word, 192 + 5 * e + 4) for e in range(4)),
        prefix_length=tuple((word >> (212 + 9 * h)) & 0xFF for h in range(2)),
        prefix_enable=tuple(bit(word, 212 + 9 * h + 8) for h in range(2)),
        split_enable=tuple(bit(word, 230 + h) for h in range(2)),
        keyed=bit(word, 232),
    )


def encode_profile(select, range_slot=(0, 0, 0, 0), range_enable=(0, 0, 0, 0),
                   prefix_length=(0, 0), prefix_enable=(0, 0),
                   split_enable=(0, 0), keyed=0, reserved=0):
    word = 0
    for i, source in enumerate(select):
        word |= (source & 0x3F) << (6 * i)
    for e in range(4):
        word |= (range_slot[e] & 0xF) << (192 + 5 * e)
        word |= (range_enable[e] & 1) << (192 + 5 * e + 4)
    for h in range(2):
        word |= (prefix_length[h] & 0xFF) << (212 + 9 * h)
        word |= (prefix_enable[h] & 1) << (212 + 9 * h + 8)
        word |= (split_enable[h] & 1) << (230 + h)
    word |= (keyed & 1) << 232
    word |= (reserved & ((1 << 23) - 1)) << 233
    return word


def field_byte(fields, index):
    return (fields >> (8 * index)) & 0xFF


def slot_value(word, slot):
    return (word >> (16 * slot)) & 0xFFFF


def half_value(word, half):
    return (word >> (128 * half)) & ALL_128


def crossbar(fields, select):
    crossed = 0
    for i in range(32):
        crossed |= field_byte(fields, select[i]) << (8 * i)
    return crossed


def kept_length(control, half):
    if not control.prefix_enable[half]:
        return 128
    return min(control.prefix_length[half], 128)


def prefix_mask(crossed, lengths):
    masked = 0
    for half in range(2):
        keep = lengths[half]
        half_mask = ((1 << keep) - 1) << (128 - keep)
        masked |= (half_value(crossed, half) & half_mask) << (128 * half)
    return masked


def range_index(value, bounds):
    for i in range(15):
        if value < bounds[i]:
            return i
    return 15


def range_replace(crossed, masked, control, boundaries):
    # Encoder 0 is applied last so that the lowest-numbered one wins a common slot
    result = masked
    for e in reversed(range(4)):
        if not control.range_enable[e]:
            continue
        slot = control.range_slot[e]
        code = range_index(slot_value(crossed, slot), boundaries[e]) << 12
        result &= ~(0xFFFF << (16 * slot))
        result |= code << (16 * slot)
    return result


def split_half(half, depths, length, keyed):
    levels = 0
    valid = 0
    start = 0
    for k in range(4):
        end = min(depths[k], 128)
        width = min(end - start, 32) if end > start else 0
        if width:
            chunk = (half >> (128 - start - width)) & ((1 << width) - 1)
            levels |= (chunk << (32 - width)) << (96 - 32 * k)
        if keyed and end > start and length > start:
            valid |= 1 << k
        start = end
    return levels, valid


def tile_key(fields512, profile_word256, boundaries, depths):
    control = decode_profile(profile_word256)
    crossed = crossbar(fields512, control.select)
    lengths = [kept_length(control, h) for h in range(2)]
    masked = prefix_mask(crossed, lengths)
    replaced = range_replace(crossed, masked, control, boundaries)
    return split_key(replaced, control, lengths, depths)


def split_key(replaced, control, lengths, depths):
    key = 0
    level_valid = 0
    for h in range(2):
        half = half_value(replaced, h)
        if control.split_enable[h]:
            half, valid = split_half(half, depths[h], lengths[h], control.keyed)
        else:
            valid = control.keyed
        key |= half << (128 * h)
        level_valid |= valid << (4 * h)
    return key, level_valid


# =============================================================================
# Register updates
# =============================================================================

class ModelError(Exception):
    pass


class Later:
    """Register updates collected during a cycle and applied at its clock edge."""

    def __init__(self):
        self.updates = []

    def set(self, target, name, value):
        self.updates.append((target, name, value))

    def commit(self):
        for target, name, value in self.updates:
            if isinstance(name, str):
                setattr(target, name, value)
            else:
                target[name] = value


def known(*values):
    return all(v is not None for v in values)


# =============================================================================
# Profile SRAM
# =============================================================================

class Sram:

    def __init__(self):
        self.mem = [None] * 64
        self.rd_out = None
        self.stuck = {}

    def read_word(self, addr):
        word = self.mem[addr]
        if word is None:
            return None
        for (stuck_addr, position), value in self.stuck.items():
            if stuck_addr == addr:
                word = (word & ~(1 << position)) | (value << position)
        return word

    def clock(self, later, ce, we, addr, wdata):
        if not ce:
            return
        if we:
            later.set(self.mem, addr, wdata)
        else:
            later.set(self, "rd_out", self.read_word(addr))


# =============================================================================
# March C- sequence
# =============================================================================

MARCH_ELEMENTS = (
    (+1, (("w", 0),)),
    (+1, (("r", 0), ("w", 1))),
    (+1, (("r", 1), ("w", 0))),
    (-1, (("r", 0), ("w", 1))),
    (-1, (("r", 1), ("w", 0))),
    (+1, (("r", 0),)),
)

CHECKER_EVEN = int("55" * 32, 16)
CHECKER_ODD = int("AA" * 32, 16)


def background_word(background, addr, polarity):
    if background == 0:
        zero = 0
    else:
        zero = CHECKER_EVEN if addr % 2 == 0 else CHECKER_ODD
    return zero ^ (ALL_256 if polarity else 0)


def march_sequence():
    ops = []
    for background in range(2):
        for direction, steps in MARCH_ELEMENTS:
            addresses = range(64) if direction > 0 else range(63, -1, -1)
            for addr in addresses:
                for kind, polarity in steps:
                    ops.append((kind == "w", addr, background_word(background, addr, polarity)))
    return tuple(ops)


MARCH_OPS = march_sequence()


# =============================================================================
# Tile
# =============================================================================

class Tile:

    def __init__(self):
        self.local_reset = 1
        self.cfg_addr = 0
        self.cfg_wdata = 0
        self.cfg_write = 0
        self.cfg_rdata = 0
        self.boundaries = [[0] * 15 for _ in range(4)]
        self.depths = [[0] * 4 for _ in range(2)]

        self.in_valid = 0
        self.in_fields = None
        self.in_word = None

        self.xbar_valid = 0
        self.xbar_data = None
        self.xbar_control = None

        self.range_valid = 0
        self.range_data = None
        self.range_control = None
        self.range_lengths = None

        self.out_valid = 0
        self.out_key = None
        self.out_level_valid = 0

    def read_config(self, addr):
        if addr < 64 and addr % 16 != 15:
            return self.boundaries[addr // 16][addr % 16]
        if 64 <= addr < 72:
            return self.depths[(addr - 64) // 4][(addr - 64) % 4]
        return 0

    def clock(self, later, rst, fld_valid, fld_data, profile_word, cfg_addr, cfg_wdata, cfg_write):
        later.set(self, "local_reset", rst)
        later.set(self, "cfg_addr", cfg_addr)
        later.set(self, "cfg_wdata", cfg_wdata)
        later.set(self, "cfg_rdata", self.read_config(self.cfg_addr))

        # local reset
        if self.local_reset:
            later.set(self, "cfg_write", 0)
            later.set(self, "boundaries", [[0] * 15 for _ in range(4)])
            later.set(self, "depths", [[0] * 4 for _ in range(2)])
            for name in ("in_valid", "xbar_valid", "range_valid", "out_valid", "out_level_valid"):
                later.set(self, name, 0)
            return
        later.set(self, "cfg_write", cfg_write)

        # config write
        if self.cfg_write:
            addr = self.cfg_addr
            if addr < 64 and addr % 16 != 15:
                bounds = [list(row) for row in self.boundaries]
                bounds[addr // 16][addr % 16] = self.cfg_wdata & 0xFFFF
                later.set(self, "boundaries", bounds)
            elif 64 <= addr < 72:
                depths = [list(row) for row in self.depths]
                depths[(addr - 64) // 4][(addr - 64) % 4] = self.cfg_wdata & 0xFF
                later.set(self, "depths", depths)

        # input registers
        later.set(self, "in_valid", fld_valid)
        if fld_valid:
            later.set(self, "in_fields", fld_data)
            later.set(self, "in_word", profile_word)

        # crossbar stage
        later.set(self, "xbar_valid", self.in_valid)
        if self.in_valid:
            if known(self.in_fields, self.in_word):
                control = decode_profile(self.in_word)
                later.set(self, "xbar_data", crossbar(self.in_fields, control.select))
                later.set(self, "xbar_control", control)
            else:
                later.set(self, "xbar_data", None)
                later.set(self, "xbar_control", None)

        # range and mask stage, boundaries read here
        later.set(self, "range_valid", self.xbar_valid)
        if self.xbar_valid:
            control = self.xbar_control
            if known(self.xbar_data, control):
                lengths = [kept_length(control, h) for h in range(2)]
                masked = prefix_mask(self.xbar_data, lengths)
                replaced = range_replace(self.xbar_data, masked, control, self.boundaries)
                later.set(self, "range_data", replaced)
                later.set(self, "range_lengths", lengths)
            else:
                later.set(self, "range_data", None)
            later.set(self, "range_control", control)

        # splitter stage, depths read here
        later.set(self, "out_valid", self.range_valid)
        if self.range_valid:
            if known(self.range_data, self.range_control):
                key, level_valid = split_key(self.range_data, self.range_control,
                                             self.range_lengths, self.depths)
            else:
                key, level_valid = None, None
            later.set(self, "out_key", key)
            later.set(self, "out_level_valid", level_valid)
        else:
            later.set(self, "out_level_valid", 0)


# =============================================================================
# Top
# =============================================================================

DEFAULT_INPUTS = {
    "rst_n": 1,
    "fld_data": 0,
    "fld_profile": 0,
    "fld_valid": 0,
    "axi_rst_n": 1,
    "s_axi_awaddr": 0,
    "s_axi_awvalid": 0,
    "s_axi_wdata": 0,
    "s_axi_wstrb": 0,
    "s_axi_wvalid": 0,
    "s_axi_bready": 0,
    "s_axi_araddr": 0,
    "s_axi_arvalid": 0,
    "s_axi_rready": 0,
    "test_clk": 0,
    "test_rst_n": 1,
    "test_mode": 0,
    "scan_en": 0,
    "scan_in": 0,
    "mbist_mode": 0,
}

# Model's own choices where the interface leaves the figure internal
CONFIG_WAIT = 4
COPY_CYCLES = 9
BIST_CYCLES = len(MARCH_OPS) + 1

ID_VALUE = 0x4B470100


class KeygenTop:

    def __init__(self, tiles=8, axi_phase=1):
        if not 5 <= tiles <= 8:
            raise ModelError("TILES must be 5 to 8")
        self.tiles = tiles
        self.axi_phase = axi_phase
        self.cycle = 0
        self.last_modes = None

        # reset synchronizers, 0 = asserted
        self.core_sync = [0, 0]
        # zone copies of the synchronized core reset, one register deep
        self.core_copy = 0
        self.axi_sync = [0, 0]

        # field ingress
        self.r1_valid = 0
        self.r1_fields = None
        self.r1_profile = 0
        self.r2_valid = 0
        self.r2_fields = None

        self.srams = [Sram() for _ in range(tiles)]
        self.tile = [Tile() for _ in range(tiles)]

        # key egress
        self.egress_valid = 0
        self.egress_key = [None] * tiles
        self.egress_level_valid = [0] * tiles

        # config access
        self.status_aborted = 0
        self.command = 0
        self.pending = 0
        self.read_flight = 0
        self.copy_wait = 0
        self.copy_word = None
        self.data = [None] * 32
        self.ack = 0
        self.ack_error = 0
        self.ack_rdata = 0
        self.wait_count = 0
        self.wait_tile = 0
        self.cfg_addr = 0
        self.cfg_wdata = 0
        self.cfg_write = [0] * tiles

        # memory BIST
        self.bist_count = 0
        self.bist_expect = None
        self.bist_done = 0
        self.bist_fail = 0

        # AXI slave
        self.aw_have = 0
        self.aw_addr = 0
        self.w_have = 0
        self.w_data = 0
        self.w_strb = 0
        self.ar_have = 0
        self.ar_addr = 0
        self.req = 0
        self.req_write = 0
        self.req_addr = 0
        self.req_data = 0
        self.req_strb = 0
        self.bvalid = 0
        self.bresp = 0
        self.rvalid = 0
        self.rdata = 0
        self.rresp = 0

    # -------------------------------------------------------------------------
    # Resets and modes
    # -------------------------------------------------------------------------

    def core_reset(self, ins):
        return int(not self.core_copy)

    def core_synchronized(self, ins):
        if ins["test_mode"]:
            return ins["rst_n"]
        return self.core_sync[1]

    def axi_reset(self, ins):
        if ins["test_mode"]:
            return int(not ins["axi_rst_n"])
        return int(not self.axi_sync[1])

    def check_modes(self, ins):
        modes = (ins["test_mode"], ins["mbist_mode"])
        if self.last_modes is not None and modes != self.last_modes:
            if ins["rst_n"] or ins["axi_rst_n"] or ins["test_rst_n"]:
                raise ModelError("cycle %d: mode changed while a reset pin was high" % self.cycle)
        self.last_modes = modes

    # -------------------------------------------------------------------------
    # Outputs from the registers of the current cycle
    # -------------------------------------------------------------------------

    def outputs(self, ins):
        core_rst = self.core_reset(ins)
        axi_rst = self.axi_reset(ins)
        accepting = not core_rst and not axi_rst
        key_data = 0
        for t, key in enumerate(self.egress_key):
            if key is None:
                key_data = None
                break
            key_data |= key << (256 * t)
        level_valid = 0
        for t, valid in enumerate(self.egress_level_valid):
            if valid is None:
                level_valid = None
                break
            level_valid |= valid << (8 * t)
        in_bist = ins["mbist_mode"]
        return {
            "key_data": key_data,
            "key_tiles": list(self.egress_key),
            "key_level_valid": level_valid,
            "key_level_valid_tiles": list(self.egress_level_valid),
            "s_axi_awready": int(accepting and not self.aw_have),
            "s_axi_wready": int(accepting and not self.w_have),
            "s_axi_arready": int(accepting and not self.ar_have),
            "s_axi_bvalid": self.bvalid,
            "s_axi_bresp": self.bresp,
            "s_axi_rvalid": self.rvalid,
            "s_axi_rdata": self.rdata,
            "s_axi_rresp": self.rresp,
            "scan_out": 0,
            "mbist_done": self.bist_done if in_bist else 0,
            "mbist_fail": self.bist_fail if in_bist else 0,
            # model observations, not ports
            "key_header": self.egress_valid,
            "axi_edge": int(self.cycle % 2 == self.axi_phase),
            "busy": self.pending,
        }

    # -------------------------------------------------------------------------
    # One core clock cycle
    # -------------------------------------------------------------------------

    def step(self, inputs=None):
        ins = dict(DEFAULT_INPUTS)
        ins.update(inputs or {})
        self.check_modes(ins)
        result = self.outputs(ins)
        axi_edge = self.cycle % 2 == self.axi_phase

        if ins["test_mode"]:
            self.shift_cycle(ins, axi_edge)
            for name in result:
                if name.startswith("key_") or name.startswith("s_axi_") or name.startswith("mbist_"):
                    result[name] = None
            result["scan_out"] = 0
            self.cycle += 1
            return result

        later = Later()
        core_rst = self.core_reset(ins)
        axi_rst = self.axi_reset(ins)

        # reset synchronizers
        later.set(self, "core_sync", [ins["rst_n"], self.core_sync[0]])
        later.set(self, "core_copy", self.core_synchronized(ins))
        if axi_edge:
            later.set(self, "axi_sync", [ins["axi_rst_n"], self.axi_sync[0]])

        self.clock_ingress(later, ins, core_rst)
        self.clock_memories(later, ins, core_rst)
        self.clock_tiles(later, core_rst)
        self.clock_egress(later, core_rst)
        self.clock_config_access(later, ins, core_rst, axi_rst)
        self.clock_bist(later, ins, core_rst)
        if axi_edge:
            self.clock_axi_slave(later, ins, core_rst, axi_rst)

        later.commit()
        self.cycle += 1
        return result

    def shift_cycle(self, ins, axi_edge):
        # Scan shift is not modelled. Flops without a reset lose their value, SRAM
        # contents survive because ce_in and we_in are gated by test_mode.
        self.data = [None] * 32
        self.r1_fields = None
        self.r2_fields = None
        self.egress_key = [None] * self.tiles
        for tile in self.tile:
            tile.in_fields = tile.in_word = None
            tile.xbar_data = tile.range_data = tile.out_key = None
        for sram in self.srams:
            sram.rd_out = None
        self.core_sync = [ins["rst_n"], ins["rst_n"]]
        self.core_copy = ins["rst_n"]
        self.axi_sync = [ins["axi_rst_n"], ins["axi_rst_n"]]

    # -------------------------------------------------------------------------
    # Field ingress
    # -------------------------------------------------------------------------

    def clock_ingress(self, later, ins, core_rst):
        if core_rst:
            later.set(self, "r1_valid", 0)
            later.set(self, "r2_valid", 0)
            return
        valid = int(bool(ins["fld_valid"]) and not ins["mbist_mode"])
        later.set(self, "r1_valid", valid)
        if valid:
            later.set(self, "r1_fields", ins["fld_data"])
            later.set(self, "r1_profile", ins["fld_profile"] & 0x3F)
        later.set(self, "r2_valid", self.r1_valid)
        if self.r1_valid:
            later.set(self, "r2_fields", self.r1_fields)

    # -------------------------------------------------------------------------
    # SRAM access mux: BIST, header read, command
    # -------------------------------------------------------------------------

    def command_word(self):
        if not known(*self.data):
            return None
        word = 0
        for i, byte in enumerate(self.data):
            word |= byte << (8 * i)
        return word

    def clock_memories(self, later, ins, core_rst):
        if core_rst:
            return
        if ins["mbist_mode"]:
            if not self.bist_done and self.bist_count < len(MARCH_OPS):
                write, addr, word = MARCH_OPS[self.bist_count]
                for sram in self.srams:
                    sram.clock(later, 1, write, addr, word)
            return
        if self.r1_valid:
            for sram in self.srams:
                sram.clock(later, 1, 0, self.r1_profile, None)
            return
        if self.pending and not self.read_flight:
            write = self.command & 1
            target = (self.command >> 8) & 0x7
            profile = (self.command >> 16) & 0x3F
            self.srams[target].clock(later, 1, write, profile, self.command_word())

    # -------------------------------------------------------------------------
    # Tiles and key egress
    # -------------------------------------------------------------------------

    def clock_tiles(self, later, core_rst):
        for t, tile in enumerate(self.tile):
            tile.clock(later, core_rst, self.r2_valid, self.r2_fields, self.srams[t].rd_out,
                       self.cfg_addr, self.cfg_wdata, self.cfg_write[t])

    def clock_egress(self, later, core_rst):
        if core_rst:
            later.set(self, "egress_valid", 0)
            later.set(self, "egress_level_valid", [0] * self.tiles)
            later.set(self, "egress_key", [None] * self.tiles)
            return
        later.set(self, "egress_valid", self.tile[0].out_valid)
        later.set(self, "egress_level_valid", [tile.out_level_valid for tile in self.tile])
        if self.tile[0].out_valid:
            later.set(self, "egress_key", [tile.out_key for tile in self.tile])

    # -------------------------------------------------------------------------
    # Config access (core clock)
    # -------------------------------------------------------------------------

    def status_word(self, ins):
        in_bist = ins["mbist_mode"]
        done = self.bist_done if in_bist else 0
        fail = self.bist_fail if in_bist else 0
        busy = self.pending | (1 if self.copy_wait else 0)
        return busy | (self.status_aborted << 1) | (done << 8) | (fail << 16)

    def clock_config_access(self, later, ins, core_rst, axi_rst):
        # aborted flag, cleared by the AXI reset only
        if axi_rst:
            later.set(self, "status_aborted", 0)
        elif core_rst and self.pending:
            later.set(self, "status_aborted", 1)

        # read copy: a read's word reaches DATA eight cycles after its column
        # register captured it, through a core reset too
        if self.read_flight:
            later.set(self, "copy_word", self.srams[(self.command >> 8) & 0x7].rd_out)
            later.set(self, "copy_wait", COPY_CYCLES)
        if self.copy_wait:
            later.set(self, "copy_wait", self.copy_wait - 1)
            if self.copy_wait == 1:
                if self.copy_word is None:
                    later.set(self, "data", [None] * 32)
                else:
                    later.set(self, "data", [(self.copy_word >> (8 * i)) & 0xFF for i in range(32)])
                if not core_rst:
                    later.set(self, "pending", 0)

        # A request answered before the reset keeps its response, new ones get SLVERR
        if core_rst:
            later.set(self, "ack", self.req)
            if self.req and not self.ack:
                later.set(self, "ack_error", 1)
                later.set(self, "ack_rdata", 0)
            later.set(self, "wait_count", 0)
            later.set(self, "pending", 0)
            later.set(self, "read_flight", 0)
            later.set(self, "command", 0)
            later.set(self, "cfg_write", [0] * self.tiles)
            return

        # command execution
        if self.read_flight:
            later.set(self, "read_flight", 0)
        elif self.pending and not self.r1_valid and not ins["mbist_mode"] and not self.copy_wait:
            if self.command & 1:
                later.set(self, "pending", 0)
            else:
                later.set(self, "read_flight", 1)

        later.set(self, "cfg_write", [0] * self.tiles)

        # tile config wait
        if self.wait_count:
            if self.wait_count == 1:
                later.set(self, "ack", 1)
                later.set(self, "ack_error", 0)
                later.set(self, "ack_rdata", self.tile[self.wait_tile].cfg_rdata)
            later.set(self, "wait_count", self.wait_count - 1)
            return

        # four-phase handshake
        if self.ack and not self.req:
            later.set(self, "ack", 0)
            return
        if not self.req or self.ack:
            return
        self.serve_request(later, ins)

    def serve_request(self, later, ins):
        addr = self.req_addr & 0xFFFC
        write = self.req_write
        wdata = self.req_data
        error = 0
        rdata = 0

        if 0x1000 <= addr < 0x2000:
            target = (addr - 0x1000) >> 9
            if target >= self.tiles or ins["test_mode"]:
                error = 1
            else:
                later.set(self, "cfg_addr", (addr >> 2) & 0x7F)
                later.set(self, "cfg_wdata", wdata & 0xFFFF)
                if write:
                    strobes = [0] * self.tiles
                    strobes[target] = 1
                    later.set(self, "cfg_write", strobes)
                later.set(self, "wait_tile", target)
                later.set(self, "wait_count", CONFIG_WAIT)
                return
        elif addr == 0x0000:
            rdata = ID_VALUE | self.tiles
        elif addr == 0x0004:
            rdata = self.status_word(ins)
            if write and (wdata >> 1) & 1:
                later.set(self, "status_aborted", 0)
        elif addr == 0x0008:
            rdata = self.command
            if write:
                target = (wdata >> 8) & 0x7
                refused = (ins["mbist_mode"] or ins["test_mode"] or self.pending
                           or self.copy_wait or target >= self.tiles)
                if refused:
                    error = 1
                else:
                    later.set(self, "command", wdata & 0x003F0701)
                    later.set(self, "pending", 1)
        elif 0x0020 <= addr < 0x0040:
            j = (addr - 0x20) >> 2
            bytes_now = self.data[4 * j:4 * j + 4]
            rdata = None
            if known(*bytes_now):
                rdata = sum(b << (8 * i) for i, b in enumerate(bytes_now))
            if write:
                if self.pending or self.copy_wait:
                    error = 1
                else:
                    merged = list(self.data)
                    for i in range(4):
                        if (self.req_strb >> i) & 1:
                            merged[4 * j + i] = (wdata >> (8 * i)) & 0xFF
                    later.set(self, "data", merged)
        else:
            error = 1

        later.set(self, "ack", 1)
        later.set(self, "ack_error", error)
        later.set(self, "ack_rdata", 0 if error or write else rdata)

    # -------------------------------------------------------------------------
    # Memory BIST
    # -------------------------------------------------------------------------

    def clock_bist(self, later, ins, core_rst):
        if core_rst:
            later.set(self, "bist_count", 0)
            later.set(self, "bist_expect", None)
            later.set(self, "bist_done", 0)
            later.set(self, "bist_fail", 0)
            return
        if not ins["mbist_mode"] or self.bist_done:
            return

        fail = self.bist_fail
        if self.bist_expect is not None:
            for t, sram in enumerate(self.srams):
                if sram.rd_out != self.bist_expect:
                    fail |= 1 << t
        later.set(self, "bist_fail", fail)

        if self.bist_count < len(MARCH_OPS):
            write, _, word = MARCH_OPS[self.bist_count]
            later.set(self, "bist_expect", None if write else word)
            later.set(self, "bist_count", self.bist_count + 1)
        else:
            later.set(self, "bist_expect", None)
            later.set(self, "bist_done", 1)
            for sram in self.srams:
                later.set(sram, "mem", [None] * 64)

    # -------------------------------------------------------------------------
    # AXI4-Lite slave (axi_clk edges only)
    # -------------------------------------------------------------------------

    def clock_axi_slave(self, later, ins, core_rst, axi_rst):
        if axi_rst:
            for name in ("aw_have", "w_have", "ar_have", "req", "bvalid", "rvalid"):
                later.set(self, name, 0)
            return
        accepting = not core_rst

        # address and data channels
        aw_have, w_have, ar_have = self.aw_have, self.w_have, self.ar_have
        if accepting and not self.aw_have and ins["s_axi_awvalid"]:
            later.set(self, "aw_addr", ins["s_axi_awaddr"] & 0xFFFF)
            aw_have = 1
        if accepting and not self.w_have and ins["s_axi_wvalid"]:
            later.set(self, "w_data", ins["s_axi_wdata"] & 0xFFFFFFFF)
            later.set(self, "w_strb", ins["s_axi_wstrb"] & 0xF)
            w_have = 1
        if accepting and not self.ar_have and ins["s_axi_arvalid"]:
            later.set(self, "ar_addr", ins["s_axi_araddr"] & 0xFFFF)
            ar_have = 1

        # responses
        bvalid, rvalid = self.bvalid, self.rvalid
        if self.bvalid and ins["s_axi_bready"]:
            bvalid = 0
            aw_have = w_have = 0
        if self.rvalid and ins["s_axi_rready"]:
            rvalid = 0
            ar_have = 0

        # request to config access, write first
        if self.req and self.ack:
            response = SLVERR if self.ack_error else OKAY
            if self.req_write:
                bvalid = 1
                later.set(self, "bresp", response)
            else:
                rvalid = 1
                later.set(self, "rresp", response)
                later.set(self, "rdata", self.ack_rdata)
            later.set(self, "req", 0)
        elif not self.req and not self.ack:
            if self.aw_have and self.w_have and not self.bvalid:
                later.set(self, "req", 1)
                later.set(self, "req_write", 1)
                later.set(self, "req_addr", self.aw_addr)
                later.set(self, "req_data", self.w_data)
                later.set(self, "req_strb", self.w_strb)
            elif self.ar_have and not self.rvalid:
                later.set(self, "req", 1)
                later.set(self, "req_write", 0)
                later.set(self, "req_addr", self.ar_addr)

        later.set(self, "aw_have", aw_have)
        later.set(self, "w_have", w_have)
        later.set(self, "ar_have", ar_have)
        later.set(self, "bvalid", bvalid)
        later.set(self, "rvalid", rvalid)

    # -------------------------------------------------------------------------
    # Fault injection for BIST checks
    # -------------------------------------------------------------------------

    def inject_stuck_bit(self, tile, addr, position, value):
        self.srams[tile].stuck[(addr, position)] = value & 1
