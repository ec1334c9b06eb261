#!/usr/bin/env python3
# =============================================================================
# test_model.py : hand-worked checks of the key generator model
# =============================================================================

import os
import subprocess
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from keygen_model import (  # noqa: E402
    BIST_CYCLES, OKAY, SLVERR, KeygenTop, ModelError, encode_profile, tile_key)

ZERO_BOUNDS = [[0] * 15 for _ in range(4)]
ZERO_DEPTHS = [[0] * 4 for _ in range(2)]
IDENTITY = tuple(range(32))

# Field bus with byte b = 0xC0 + b for b < 32 and 0 above
RAMP = sum((0xC0 + b) << (8 * b) for b in range(32))
RAMP_HALF0 = "cfcecdcccbcac9c8c7c6c5c4c3c2c1c0"
RAMP_HALF1 = "dfdedddcdbdad9d8d7d6d5d4d3d2d1d0"


def fields_from_bytes(values):
    return sum(v << (8 * b) for b, v in values.items())


def expect_key(fields, word, bounds, depths, key_hex, level_valid):
    key, valid = tile_key(fields, word, bounds, depths)
    wanted = int(key_hex, 16)
    assert len(key_hex) == 64, "expected key must be 64 hex digits"
    assert key == wanted, "key %064x, expected %064x" % (key, wanted)
    assert valid == level_valid, "level valid %02x, expected %02x" % (valid, level_valid)


# =============================================================================
# Key rules
# =============================================================================

def test_identity_crossbar():
    fields = fields_from_bytes({b: b for b in range(64)})
    word = encode_profile(IDENTITY, keyed=1)
    expect_key(fields, word, ZERO_BOUNDS, ZERO_DEPTHS,
               "1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020100", 0x11)


def test_one_source_byte_unkeyed():
    fields = fields_from_bytes({b: 0x80 + b for b in range(64)})
    word = encode_profile((5,) * 32, keyed=0, reserved=0x7FFFFF)
    expect_key(fields, word, ZERO_BOUNDS, ZERO_DEPTHS, "85" * 32, 0x00)


def test_prefix_twelve_and_above_128():
    fields = fields_from_bytes({0: 0xFF})
    word = encode_profile((0,) * 32, prefix_length=(12, 200), prefix_enable=(1, 1), keyed=1)
    expect_key(fields, word, ZERO_BOUNDS, ZERO_DEPTHS, "f" * 32 + "fff" + "0" * 29, 0x11)


def test_prefix_disabled_keeps_all():
    word = encode_profile(IDENTITY, prefix_length=(5, 5), prefix_enable=(0, 0), keyed=1)
    expect_key(RAMP, word, ZERO_BOUNDS, ZERO_DEPTHS, RAMP_HALF1 + RAMP_HALF0, 0x11)


def range_case(value, bounds_row):
    select = [2] * 32
    select[6], select[7] = 0, 1
    fields = fields_from_bytes({0: value & 0xFF, 1: value >> 8, 2: 0})
    word = encode_profile(select, range_slot=(3, 0, 0, 0), range_enable=(1, 0, 0, 0), keyed=1)
    return fields, word, [bounds_row] + ZERO_BOUNDS[1:]


def test_range_equal_boundary_moves_up():
    row = [0x1000, 0x1234, 0x2000, 0x3000] + [0xFFFF] * 11
    fields, word, bounds = range_case(0x1234, row)
    expect_key(fields, word, bounds, ZERO_DEPTHS, "0" * 48 + "2000" + "0" * 12, 0x11)


def test_range_below_first_boundary():
    row = [0x1000, 0x1234, 0x2000, 0x3000] + [0xFFFF] * 11
    fields, word, bounds = range_case(0x0FFF, row)
    expect_key(fields, word, bounds, ZERO_DEPTHS, "0" * 64, 0x11)


def test_range_ffff_is_interval_15():
    row = [0x1000, 0x1234, 0x2000, 0x3000] + [0xFFFF] * 11
    fields, word, bounds = range_case(0xFFFF, row)
    expect_key(fields, word, bounds, ZERO_DEPTHS, "0" * 48 + "f000" + "0" * 12, 0x11)


def test_range_equal_boundaries():
    fields, word, bounds = range_case(0x8000, [0x8000] * 15)
    expect_key(fields, word, bounds, ZERO_DEPTHS, "0" * 48 + "f000" + "0" * 12, 0x11)
    fields, word, bounds = range_case(0x7FFF, [0x8000] * 15)
    expect_key(fields, word, bounds, ZERO_DEPTHS, "0" * 64, 0x11)


def test_range_unsorted_boundaries():
    row = [0x9000, 0x1000] + [0] * 13
    fields, word, bounds = range_case(0x5000, row)
    expect_key(fields, word, bounds, ZERO_DEPTHS, "0" * 64, 0x11)
    fields, word, bounds = range_case(0x9000, row)
    expect_key(fields, word, bounds, ZERO_DEPTHS, "0" * 48 + "f000" + "0" * 12, 0x11)


def test_range_on_masked_slot_uses_unmasked_value():
    fields = fields_from_bytes({3: 0xAB})
    word = encode_profile((3,) * 32, range_slot=(0, 2, 0, 0), range_enable=(0, 1, 0, 0),
                          prefix_length=(0, 0), prefix_enable=(1, 0), keyed=1)
    bounds = [[0] * 15, [0x100 * (i + 1) for i in range(15)], [0] * 15, [0] * 15]
    expect_key(fields, word, bounds, ZERO_DEPTHS, "ab" * 16 + "0" * 20 + "f000" + "0" * 8, 0x11)


def test_two_encoders_lowest_wins():
    fields = fields_from_bytes({3: 0xAB})
    bounds = [[0] * 15, [0] * 15, [0] * 15, [0xFFFF] * 15]
    both = encode_profile((3,) * 32, range_slot=(0, 5, 0, 5), range_enable=(0, 1, 0, 1), keyed=1)
    expect_key(fields, both, bounds, ZERO_DEPTHS, "ab" * 20 + "f000" + "ab" * 10, 0x11)
    upper = encode_profile((3,) * 32, range_slot=(0, 5, 0, 5), range_enable=(0, 0, 0, 1), keyed=1)
    expect_key(fields, upper, bounds, ZERO_DEPTHS, "ab" * 20 + "0000" + "ab" * 10, 0x11)


def test_split_with_prefix():
    word = encode_profile(IDENTITY, prefix_length=(0, 40), prefix_enable=(0, 1),
                          split_enable=(0, 1), keyed=1)
    depths = [[0] * 4, [8, 16, 48, 200]]
    expect_key(RAMP, word, ZERO_BOUNDS, depths,
               "df000000" "de000000" "dddcdb00" "00000000" + RAMP_HALF0, 0x71)


def test_split_empty_and_unordered():
    word = encode_profile(IDENTITY, split_enable=(1, 0), keyed=1)
    depths = [[16, 8, 24, 24], [0] * 4]
    expect_key(RAMP, word, ZERO_BOUNDS, depths,
               RAMP_HALF1 + "cfce0000" "00000000" "cecd0000" "00000000", 0x15)


def test_split_long_level_and_one_bit_level():
    word = encode_profile(IDENTITY, split_enable=(1, 0), keyed=1)
    depths = [[40, 41, 128, 128], [0] * 4]
    expect_key(RAMP, word, ZERO_BOUNDS, depths,
               RAMP_HALF1 + "cfcecdcc" "80000000" "9593918f" "00000000", 0x17)


def test_split_prefix_ends_at_level_start():
    depths = [[0] * 4, [32, 64, 130, 255]]
    keyed = encode_profile(IDENTITY, prefix_length=(0, 64), prefix_enable=(0, 1),
                           split_enable=(0, 1), keyed=1)
    expect_key(RAMP, keyed, ZERO_BOUNDS, depths,
               "dfdedddc" "dbdad9d8" "00000000" "00000000" + RAMP_HALF0, 0x31)
    unkeyed = encode_profile(IDENTITY, prefix_length=(0, 64), prefix_enable=(0, 1),
                             split_enable=(0, 1), keyed=0)
    expect_key(RAMP, unkeyed, ZERO_BOUNDS, depths,
               "dfdedddc" "dbdad9d8" "00000000" "00000000" + RAMP_HALF0, 0x00)


def test_range_code_feeds_splitter():
    word = encode_profile((63,) * 32, range_slot=(15, 0, 0, 0), range_enable=(1, 0, 0, 0),
                          split_enable=(0, 1), keyed=1)
    depths = [[0] * 4, [4, 8, 16, 32]]
    expect_key(0, word, ZERO_BOUNDS, depths, "f0000000" + "0" * 56, 0xF1)


def test_wrong_expectation_is_reported():
    fields = fields_from_bytes({b: b for b in range(64)})
    word = encode_profile(IDENTITY, keyed=1)
    try:
        expect_key(fields, word, ZERO_BOUNDS, ZERO_DEPTHS,
                   "1f1e1d1c1b1a191817161514131211100f0e0d0c0b0a09080706050403020101", 0x11)
    except AssertionError:
        return
    raise AssertionError("a wrong key was accepted")


# =============================================================================
# Cycle model
# =============================================================================

class Bench:

    def __init__(self, tiles=8):
        self.model = KeygenTop(tiles=tiles)
        self.hold = {}
        self.traffic = None
        self.log = []

    def cycle(self, **extra):
        ins = dict(self.hold)
        if self.traffic:
            ins.update(self.traffic(self.model.cycle))
        ins.update(extra)
        out = self.model.step(ins)
        self.log.append((self.model.cycle - 1, ins, out))
        return out

    def reset(self, low=6, settle=4):
        for _ in range(low):
            self.cycle(rst_n=0, axi_rst_n=0, test_rst_n=0)
        for _ in range(settle):
            self.cycle()

    def write(self, addr, data, strb=0xF, limit=400):
        aw_done = w_done = False
        for _ in range(limit):
            ins = {"s_axi_bready": 1}
            if not aw_done:
                ins.update(s_axi_awvalid=1, s_axi_awaddr=addr)
            if not w_done:
                ins.update(s_axi_wvalid=1, s_axi_wdata=data, s_axi_wstrb=strb)
            out = self.cycle(**ins)
            if out["axi_edge"]:
                aw_done = aw_done or bool(out["s_axi_awready"])
                w_done = w_done or bool(out["s_axi_wready"])
                if out["s_axi_bvalid"]:
                    return out["s_axi_bresp"]
        raise AssertionError("no write response for %04x" % addr)

    def read(self, addr, limit=400):
        ar_done = False
        for _ in range(limit):
            ins = {"s_axi_rready": 1}
            if not ar_done:
                ins.update(s_axi_arvalid=1, s_axi_araddr=addr)
            out = self.cycle(**ins)
            if out["axi_edge"]:
                ar_done = ar_done or bool(out["s_axi_arready"])
                if out["s_axi_rvalid"]:
                    return out["s_axi_rresp"], out["s_axi_rdata"]
        raise AssertionError("no read response for %04x" % addr)

    def load_word(self, tile, profile, word):
        for j in range(8):
            assert self.write(0x20 + 4 * j, (word >> (32 * j)) & 0xFFFFFFFF) == OKAY
        assert self.write(0x8, 1 | (tile << 8) | (profile << 16)) == OKAY
        self.wait_idle()

    def wait_idle(self, limit=400):
        for _ in range(limit):
            if not self.cycle()["busy"]:
                return
        raise AssertionError("command did not finish")

    def header(self, fields, profile):
        start = self.model.cycle
        self.cycle(fld_valid=1, fld_data=fields, fld_profile=profile)
        for _ in range(6):
            self.cycle()
        out = self.cycle()
        assert self.model.cycle - 1 == start + 7
        return out


def test_header_latency_seven():
    bench = Bench()
    bench.reset()
    word = encode_profile(IDENTITY, keyed=1)
    bench.load_word(2, 9, word)
    out = bench.header(RAMP, 9)
    assert out["key_header"] == 1
    assert out["key_tiles"][2] == int(RAMP_HALF1 + RAMP_HALF0, 16)
    assert out["key_level_valid_tiles"][2] == 0x11
    before = bench.log[-2][2]
    after = bench.cycle()
    assert before["key_level_valid"] == 0 and after["key_level_valid"] == 0


def test_config_through_tcfg_and_key():
    bench = Bench()
    bench.reset()
    row = [0x1000, 0x1234, 0x2000, 0x3000] + [0xFFFF] * 11
    for i, value in enumerate(row):
        assert bench.write(0x1000 + 0x200 * 4 + 4 * i, value) == OKAY
    assert bench.read(0x1000 + 0x200 * 4 + 4 * 1) == (OKAY, 0x1234)
    assert bench.read(0x1000 + 0x200 * 4 + 4 * 15) == (OKAY, 0)
    assert bench.write(0x1000 + 0x200 * 4 + 4 * (64 + 4 + 3), 0xABCD) == OKAY
    assert bench.read(0x1000 + 0x200 * 4 + 4 * (64 + 4 + 3)) == (OKAY, 0xCD)
    fields, word, _ = range_case(0x1234, row)
    bench.load_word(4, 1, word)
    out = bench.header(fields, 1)
    assert out["key_tiles"][4] == 0x2000 << 48


def test_command_read_back_and_register_map():
    bench = Bench(tiles=6)
    bench.reset()
    assert bench.read(0x0) == (OKAY, 0x4B470106)
    word = int("0123456789abcdef" * 4, 16)
    bench.load_word(5, 63, word)
    for j in range(8):
        assert bench.write(0x20 + 4 * j, 0) == OKAY
    assert bench.write(0x8, (5 << 8) | (63 << 16)) == OKAY
    bench.wait_idle()
    for j in range(8):
        assert bench.read(0x20 + 4 * j) == (OKAY, (word >> (32 * j)) & 0xFFFFFFFF)
    assert bench.read(0x8) == (OKAY, (5 << 8) | (63 << 16))
    assert bench.write(0x20, 0xFFFFFFFF, strb=0x2) == OKAY
    assert bench.read(0x20)[1] == (word & 0xFFFF00FF) | 0xFF00


def test_refused_accesses():
    bench = Bench(tiles=5)
    bench.reset()
    assert bench.read(0x0010) == (SLVERR, 0)
    assert bench.write(0x2000, 1) == SLVERR
    assert bench.read(0x1000 + 0x200 * 5) == (SLVERR, 0)
    assert bench.write(0x8, 5 << 8) == SLVERR
    assert bench.read(0x4) == (OKAY, 0)

    # command held back by a header in every cycle
    bench.traffic = lambda cycle: {"fld_valid": 1, "fld_data": cycle, "fld_profile": 0}
    assert bench.write(0x8, 1 | (1 << 8)) == OKAY
    assert bench.read(0x4) == (OKAY, 1)
    assert bench.write(0x20, 7) == SLVERR
    assert bench.write(0x8, 1) == SLVERR
    for _ in range(50):
        assert bench.cycle()["busy"] == 1
    bench.traffic = None
    bench.cycle()
    out = bench.cycle()
    assert out["busy"] == 1
    out = bench.cycle()
    assert out["busy"] == 0


def test_command_runs_in_first_idle_cycle():
    bench = Bench()
    bench.reset()
    old = encode_profile(IDENTITY, keyed=1)
    new = encode_profile(tuple(range(32, 64)), keyed=1)
    bench.load_word(0, 3, old)
    for j in range(8):
        assert bench.write(0x20 + 4 * j, (new >> (32 * j)) & 0xFFFFFFFF) == OKAY
    bench.traffic = lambda cycle: {"fld_valid": 1, "fld_data": RAMP, "fld_profile": 3}
    assert bench.write(0x8, 1 | (3 << 16)) == OKAY

    # one idle cycle, then headers again
    bench.traffic = None
    bench.cycle()
    bench.traffic = lambda cycle: {"fld_valid": 1, "fld_data": RAMP, "fld_profile": 3}
    for _ in range(12):
        bench.cycle()
    keys = [(c, out["key_tiles"][0]) for c, ins, out in bench.log[-12:] if out["key_header"]]
    idle = bench.log[-13][0]
    old_key, new_key = tile_key(RAMP, old, ZERO_BOUNDS, ZERO_DEPTHS)[0], RAMP >> 256
    for cycle, key in keys:
        entered = cycle - 7
        assert key == (old_key if entered < idle else new_key), (cycle, idle)
    assert any(k == new_key for _, k in keys) and any(k == old_key for _, k in keys)


def test_core_reset_aborts_pending_command():
    bench = Bench()
    bench.reset()
    bench.traffic = lambda cycle: {"fld_valid": 1, "fld_data": 0, "fld_profile": 0}
    assert bench.write(0x8, 1) == OKAY
    bench.traffic = None
    bench.hold = {"fld_valid": 1}
    for _ in range(4):
        bench.cycle(rst_n=0)
    bench.hold = {}
    for _ in range(3):
        bench.cycle()
    assert bench.read(0x4) == (OKAY, 0x2)
    assert bench.write(0x4, 0x2) == OKAY
    assert bench.read(0x4) == (OKAY, 0x0)


def test_core_reset_during_read_copy_loads_data():
    bench = Bench()
    bench.reset()
    word = int("fedcba9876543210" * 4, 16)
    bench.load_word(2, 9, word)
    for j in range(8):
        assert bench.write(0x20 + 4 * j, 0) == OKAY
    assert bench.write(0x8, (2 << 8) | (9 << 16)) == OKAY
    for _ in range(400):
        if bench.model.read_flight or bench.model.copy_wait:
            break
        bench.cycle()
    else:
        raise AssertionError("the read command did not run")
    assert bench.model.read_flight or bench.model.copy_wait > 3
    for _ in range(3):
        out = bench.cycle(rst_n=0)
        assert out["busy"]
    bench.wait_idle()
    assert bench.read(0x4) == (OKAY, 0x2)
    for j in range(8):
        assert bench.read(0x20 + 4 * j) == (OKAY, (word >> (32 * j)) & 0xFFFFFFFF)


def test_axi_reset_keeps_pending_command():
    bench = Bench()
    bench.reset()
    word = encode_profile(IDENTITY, keyed=1)
    for j in range(8):
        assert bench.write(0x20 + 4 * j, (word >> (32 * j)) & 0xFFFFFFFF) == OKAY
    bench.traffic = lambda cycle: {"fld_valid": 1, "fld_data": RAMP, "fld_profile": 8}
    assert bench.write(0x8, 1 | (8 << 16)) == OKAY
    for _ in range(3):
        bench.cycle()
    bench.model.status_aborted = 1
    for _ in range(8):
        out = bench.cycle(axi_rst_n=0)
    assert out["s_axi_awready"] == 0 and out["busy"] == 1
    for _ in range(4):
        bench.cycle()
    assert bench.read(0x4) == (OKAY, 0x1)
    assert bench.write(0x20, 0) == SLVERR
    bench.traffic = None
    bench.wait_idle()
    out = bench.header(RAMP, 8)
    assert out["key_tiles"][0] == RAMP & ((1 << 256) - 1)


def test_test_reset_alone_leaves_function():
    bench = Bench()
    bench.reset()
    bench.load_word(1, 2, encode_profile(IDENTITY, keyed=1))
    bench.hold = {"test_rst_n": 0}
    out = bench.header(RAMP, 2)
    assert out["key_level_valid_tiles"][1] == 0x11
    assert bench.read(0x1000 + 0x200 * 1) == (OKAY, 0)


def test_readies_low_in_core_reset():
    bench = Bench()
    bench.reset()
    outs = [bench.cycle(rst_n=0) for _ in range(4)]
    assert [o["s_axi_awready"] for o in outs] == [1, 1, 1, 0]
    assert [o["s_axi_arready"] for o in outs] == [1, 1, 1, 0]
    outs = [bench.cycle() for _ in range(4)]
    assert [o["s_axi_wready"] for o in outs] == [0, 0, 0, 1]


def test_access_in_flight_at_core_reset():
    bench = Bench()
    bench.reset()
    addr = 0x1000 + 0x200 * 3 + 4 * 7
    ins = {"s_axi_awvalid": 1, "s_axi_awaddr": addr, "s_axi_wvalid": 1,
           "s_axi_wdata": 0x5A5A, "s_axi_wstrb": 0xF, "s_axi_bready": 1}
    while not bench.model.req:
        out = bench.cycle(**ins)
        if out["axi_edge"] and out["s_axi_awready"]:
            ins = {"s_axi_bready": 1}
    response = None
    for n in range(40):
        out = bench.cycle(s_axi_bready=1, rst_n=0 if n < 4 else 1)
        if out["axi_edge"] and out["s_axi_bvalid"]:
            response = out["s_axi_bresp"]
            break
    assert response == SLVERR
    for _ in range(4):
        bench.cycle()
    assert bench.read(addr) == (OKAY, 0)
    assert bench.write(addr, 0x1111) == OKAY
    assert bench.read(addr) == (OKAY, 0x1111)


def test_reset_latency_and_first_header():
    bench = Bench()
    bench.reset()
    bench.load_word(0, 0, encode_profile(IDENTITY, keyed=1))
    for _ in range(4):
        bench.cycle(rst_n=0)
    release = bench.model.cycle
    bench.cycle(fld_valid=1, fld_data=RAMP)
    bench.cycle(fld_valid=1, fld_data=RAMP)
    bench.cycle(fld_valid=1, fld_data=RAMP)
    first = bench.model.cycle
    bench.cycle(fld_valid=1, fld_data=RAMP)
    for _ in range(9):
        bench.cycle()
    seen = [c for c, ins, out in bench.log if c > release and out["key_header"]]
    assert seen == [first + 7], (seen, first)


def test_bist_pass_and_stuck_bit():
    for stuck in (False, True):
        bench = Bench()
        if stuck:
            bench.model.inject_stuck_bit(6, 17, 200, 1)
        for _ in range(6):
            bench.cycle(rst_n=0, axi_rst_n=0, test_rst_n=0, mbist_mode=1)
        bench.hold = {"mbist_mode": 1}
        while True:
            out = bench.cycle()
            if bench.model.core_copy:
                break
        start = bench.model.cycle
        done_at = None
        for _ in range(BIST_CYCLES + 10):
            out = bench.cycle()
            if out["mbist_done"] and done_at is None:
                done_at = bench.model.cycle - 1
        assert done_at == start + BIST_CYCLES, (done_at, start)
        assert out["mbist_fail"] == (0x40 if stuck else 0)
        assert bench.write(0x8, 1) == SLVERR
        assert bench.read(0x4)[1] == (0x100 | (0x400000 if stuck else 0))


def test_mode_change_needs_resets():
    model = KeygenTop()
    model.step({})
    try:
        model.step({"mbist_mode": 1})
    except ModelError:
        return
    raise AssertionError("mode change outside reset was accepted")


def test_case_files_match_generator():
    script = os.path.join(HERE, "make_vectors.py")
    result = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


# =============================================================================
# Runner
# =============================================================================

def main():
    names = sorted(n for n, f in globals().items() if n.startswith("test_") and callable(f))
    failed = []
    for name in names:
        try:
            globals()[name]()
            print("PASS  %s" % name)
        except Exception:
            failed.append(name)
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(names) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
