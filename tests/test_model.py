# Reference model unit tests

import math
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import rpe_model as rpe  # noqa: E402


def test_bit_length():
    assert [rpe.length(value) for value in (0, 1, 255)] == [0, 1, 8]


@pytest.mark.parametrize("intensity, expected", [
    (0, 0), (1, 0), (2, 512), (3, 768), (64, 3072), (100, 3360), (600, 4696), (1023, 5119)])
def test_log2(intensity, expected):
    assert rpe.log2_approx(intensity) == expected


def test_fit_vertex():
    # lg = 4384, 4696, 4184: N = 200, D = -824, q = 6400 div 824 = 7
    fit = rpe.fit_column(500, 400, 600, 300)
    assert (fit.numerator, fit.denominator) == (200, -824)
    assert fit.v == 64 * 500 - 7
    assert fit.quality == rpe.GOOD


def test_divider_clamp():
    # lg = 5096, 4996, 0: 32 * 5096 div 4896 = 33, clamped to 32
    fit = rpe.fit_column(500, 1000, 900, 1)
    assert fit.offset == -32
    assert fit.v == 64 * 500 - 32
    assert rpe.fit_column(500, 1, 900, 1000).v == 64 * 500 + 32
    assert rpe.fit_column(0, 1000, 900, 1).v == 0
    assert rpe.fit_column(1023, 1, 900, 1000).v == 65472


def test_fit_reject_and_quality():
    flat = rpe.fit_column(300, 500, 500, 500)
    assert (flat.quality, flat.v, flat.offset) == (rpe.REJECT, 64 * 300, 0)
    assert rpe.fit_column(300, 1023, 1023, 1023).quality == rpe.REJECT
    assert rpe.fit_column(300, 800, 1023, 700).quality == rpe.SATURATED
    assert rpe.fit_column(300, 10, 40, 20).quality == rpe.WEAK
    assert rpe.fit_column(300, 0, 300, 0).offset == 0


@pytest.mark.parametrize("x, cell, weight", [
    (0, 0, 0), (2111, 0, 2047), (2112, 1, 0), (65472, 30, 2048)])
def test_grid_axis(x, cell, weight):
    assert rpe.grid_axis(x) == (cell, weight)


def test_node_banks():
    assert rpe.node_location(0, 0) == (0, 0)
    assert rpe.node_location(1, 0) == (1, 0)
    assert rpe.node_location(0, 1) == (2, 0)
    assert rpe.node_location(2, 2) == (0, 17)
    assert rpe.node_location(31, 31) == (3, 255)
    slots = {rpe.node_location(i, j) for i in range(32) for j in range(32)}
    assert len(slots) == 1024
    for i in range(31):
        for j in range(31):
            banks = {rpe.node_location(i + di, j + dj)[0] for di in (0, 1) for dj in (0, 1)}
            assert banks == {0, 1, 2, 3}


def test_point_buffer_mapping():
    assert [rpe.point_location(u) for u in (0, 1, 2, 3, 4, 1023)] == [
        (0, 0, 0), (1, 0, 0), (0, 0, 1), (1, 0, 1), (0, 1, 0), (1, 255, 1)]
    point = rpe.Point(-16384, 16383, rpe.WEAK)
    assert rpe.unpack_point(rpe.pack_point(point)) == point


def test_interpolation_at_node():
    nodes = [[(6149, -6149, 0)] * 32 for _ in range(32)]
    cal = rpe.Calibration(rpe.cal_image(nodes))
    point = rpe.calibrate(cal, 1023, 65472, rpe.GOOD)
    assert (point.y, point.z) == (384, -384)


def test_cos_sin():
    for theta in (0, 16384, -16384):
        cosine, sine = rpe.cos_sin(theta)
        angle = theta / 65536.0
        assert abs(cosine - 16384 * math.cos(angle)) <= 2
        assert abs(sine - 16384 * math.sin(angle)) <= 2
    assert rpe.cos_sin(0) == (16384, 0)


def normal_sums(rows, residuals):
    a_sums = [0] * 6
    b_sums = [0] * 3
    for g, r in zip(rows, residuals):
        h = [value >> 8 for value in g]
        for index, (m, n) in enumerate(rpe.PAIRS):
            a_sums[index] += h[m] * h[n]
        for m in range(3):
            b_sums[m] += g[m] * r
    return a_sums, b_sums


def test_solve_against_float():
    generator = random.Random(7)
    for _ in range(20):
        rows = []
        for _ in range(256):
            angle = generator.uniform(-1.2, 1.2)
            lever = generator.uniform(-3000, 3000)
            rows.append((int(16384 * math.sin(angle)), int(16384 * math.cos(angle)), int(lever)))
        residuals = [((300 * g1 - 200 * g2 + 50 * g3) >> 14) + generator.randint(-40, 40)
                     for g1, g2, g3 in rows]
        a_sums, b_sums = normal_sums(rows, residuals)
        result = rpe.solve(a_sums, b_sums)
        assert not result.singular

        # float solve of the same normalized system
        detail = result.detail
        a11, a12, a13, a22, a23, a33 = detail["a"]
        matrix = np.array([[a11, a12, a13], [a12, a22, a23], [a13, a23, a33]], dtype=float)
        step = -np.linalg.solve(matrix, np.array(detail["c"], dtype=float))
        step *= 2.0 ** (detail["sb"] - detail["sA"]) / 4.0
        for model, reference in zip(result.detail["raw"], step):
            assert abs(model - reference) <= 2 + 0.002 * abs(reference)


def test_solve_singular():
    assert rpe.solve([0] * 6, [5, 5, 5]).singular
    rows = [(15826, 4240, 100 * k) for k in range(128)]
    a_sums, b_sums = normal_sums(rows, [50] * 128)
    assert rpe.solve(a_sums, b_sums).singular


def column(sop=0):
    return rpe.Column(sop, 500, 400, 600, 300)


def test_framing_short_and_long():
    stream = [column()] * 5 + [column(1)] + [column()] * 2 + [column(1)] + [column()] * 1030 + [column(1)]
    profiles, pending = rpe.frame_stream(stream)
    assert len(profiles) == 2
    assert profiles[0].flags == rpe.SHORT
    assert profiles[0].received == 3 and len(profiles[0].columns) == 1024
    assert profiles[1].flags == 0
    assert pending.flags == rpe.LONG and pending.received == 1


def test_result_words_round_trip():
    registration = rpe.Registration(
        rpe.Pose(-3, 70000, -16384, 15875, -4053), rpe.SINGULAR, 2,
        rpe.Anchor(700, 508, 764, False), 211,
        rpe.LanePass(inliers=900, abs_sum=(1 << 32) - 1, wear_head=32767, wear_head_col=1023,
                     wear_gauge=5, wear_gauge_col=6), (-40000, 17, -2))
    words = rpe.result_words(65535, rpe.LONG, registration, [1, 2, 3, 1018])
    fields = rpe.decode_result(words)
    assert fields["sequence"] == 65535 and fields["flags"] == rpe.LONG | rpe.SINGULAR
    assert (fields["ty"], fields["tz"], fields["theta"], fields["sin"]) == (-3, 70000, -16384, -4053)
    assert (fields["c_top"], fields["field_start"], fields["gauge_start"]) == (700, 508, 764)
    assert fields["step"] == (-32768, 17, -2)
    assert (fields["good"], fields["reject"], fields["abs_sum"]) == (1, 1018, (1 << 32) - 1)


CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
CASE_NAMES = ["workload", "resets", "tables", "edges", "stalls", "framing", "singular", "revb"]


def read_hex(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle if line.strip()]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    # regenerate the expected words from the case's own inputs
    folder = os.path.join(CASES, name)
    cal = read_hex(folder, "cal.hex")
    table = read_hex(folder, "table.hex")
    config = rpe.Config(*read_hex(folder, "config.hex"))
    runs = [("stripe.hex", "expect.hex", cal, False)]
    runs += [("stripe%d.hex" % index, "expect%d.hex" % index, cal, False) for index in (1, 2)
             if os.path.exists(os.path.join(folder, "stripe%d.hex" % index))]
    if name == "revb":
        runs.append(("stripe.hex", "expect_revb.hex", read_hex(folder, "cal_marked.hex"), True))
        runs.append(("stripe.hex", "expect.hex", read_hex(folder, "cal_marked.hex"), False))
    for stripe, expect, image, revision_b in runs:
        entries = [rpe.decode_stripe(word) for word in read_hex(folder, stripe)]
        results = rpe.run_stream(entries, image, table, config, revision_b)
        words = [word for result in results for word in result.words]
        assert words == read_hex(folder, expect), "%s %s" % (name, expect)


@pytest.mark.parametrize("name", ["single", "dense"])
def test_later_case_files_match_model(name):
    test_case_files_match_model(name)


def test_single_case_reaches_lane_corners():
    # Window points of the first pass must include some whose h(g3) holds the Booth digit -2
    # in bits 7:5, and some whose angle product sits just below a carry into g3 and h(g3)
    folder = os.path.join(CASES, "single")
    cal = rpe.Calibration(read_hex(folder, "cal.hex"))
    table = [rpe.unpack_table(word) for word in read_hex(folder, "table.hex")]
    threshold = rpe.Config(*read_hex(folder, "config.hex")).threshold
    entries = [rpe.decode_stripe(word) for word in read_hex(folder, "stripe.hex")]
    digit_points = 0
    carry_points = 0
    for profile in rpe.frame_stream(entries)[0]:
        points = rpe.profile_points(profile, cal)
        for u in set(sum(rpe.window_columns(rpe.anchor(points)), [])):
            lane = rpe.lane_point(rpe.Pose(), table, points[u])
            if points[u].quality == rpe.REJECT or lane.region == rpe.REGION_NONE or abs(lane.r) >= 4 * threshold:
                continue
            ny, nz = table[rpe.clamp(lane.kraw, 0, 255)][:2]
            product = nz * lane.yr - ny * lane.zr + 32768
            digit_points += (min(rpe.rnd(lane.g[2], 8), 511) >> 5 & 7) == 4
            carry_points += (product & 0xFFFF) >= 0xFF00 and (product >> 16 & 0xFF) == 127
    assert digit_points >= 8
    assert carry_points >= 4
