#!/usr/bin/env python3
# Reference model checks

import copy
import shutil
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hdp_model as hdp
import make_cases

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
SCRATCH = REPOSITORY / "build" / "model" / "check"
PULSE = [1, 3, 6, 8, 8, 6, 3, 1]
KNOWN_MISSES = {"test_finding_1_hidden_return"}


def echo(model, beats):
    records = model.run(beats)
    assert len(records) == 1, records
    fields = hdp.decode_record(records[0])
    assert fields["type"] == hdp.RECORD_ECHO
    return fields


def read(model, address):
    fields = echo(model, hdp.read_packet(15, 1, address))
    return fields["error"], fields["value"]


def write(model, address, value):
    fields = echo(model, hdp.write_packet(15, 2, address, value))
    return fields["error"], fields["value"]


def detection(taps=8, coefficients=PULSE, gain=76260, rank=4, scale=0x30, min_level=0x200):
    return hdp.Detection(taps, 3, list(coefficients), gain, rank, scale, min_level)


def pulse_model():
    model = hdp.HdpModel(8, 3)
    for t in range(4):
        for k, c in enumerate(PULSE):
            model.write_register(hdp.template_address(t, k), c)
        model.write_register(hdp.gain_address(t), 76260)

    # Program the CFAR values that release 1.0 had at reset, which these checks were written for
    model.write_register(hdp.ADDRESS_CFAR_RANK, 0x4)
    model.write_register(hdp.ADDRESS_CFAR_SCALE, 0x30)
    model.write_register(hdp.ADDRESS_MIN_LEVEL, 0x200)
    return model


def flat(level=20):
    return [level] * hdp.BINS


def add_return(bins, peak, cell, pulse=PULSE):
    for k, c in enumerate(pulse):
        bins[cell - len(pulse) // 2 + k] += round(peak * c / max(pulse))
    return bins


# Check registers

def test_reset_values():
    model = hdp.HdpModel(8, 3)
    expected = {
        0x000: 0x10, 0x007: 0x10, 0x008: 0, 0x00F: 0, 0x037: 0x10,
        0x040: 0xC, 0x041: 0x20, 0x042: 0x003000,
        0x044: 0x001000, 0x045: 0x004000, 0x046: 0x010000,
        0x048: 0x02000, 0x04B: 0x02000, 0x04C: 0xB,
        0x050: 0xF, 0x051: 0x0, 0x052: 0x300803,
        0x400: 0, 0x7FF: 0,
    }
    for address, value in expected.items():
        assert read(model, address) == (0, value), hex(address)
    for address in (0x043, 0x047, 0x04D, 0x04F, 0x053, 0x3FF, 0x800, 0xFFF):
        assert read(model, address) == (1, 0), hex(address)


def test_info_follows_parameters():
    for taps, guard, value in ((6, 0, 0x300600), (12, 3, 0x300C03)):
        model = hdp.HdpModel(taps, guard)
        assert read(model, 0x052) == (0, value)
        assert read(model, taps - 1) == (0, 0x10)
        assert read(model, taps) == (0, 0)


def test_register_widths():
    model = hdp.HdpModel(8, 3)
    expected = {
        0x012: 0xFF, 0x040: 0xF, 0x041: 0xFF, 0x042: 0xFFFFFF, 0x045: 0x3FFFFF,
        0x049: 0xFFFFF, 0x04C: 0xF, 0x050: 0xF, 0x4AB: 0xFF,
    }
    for address, value in expected.items():
        assert write(model, address, 0xFFFFFF) == (0, value), hex(address)
        assert read(model, address) == (0, value), hex(address)


def test_ignored_and_unmapped_writes():
    model = hdp.HdpModel(8, 3)
    assert write(model, 0x008, 0x55) == (0, 0)
    assert model.template[0] == [0x10] * 8
    assert write(model, 0x052, 0x123456) == (0, 0x300803)
    before = copy.deepcopy(vars(model))
    assert write(model, 0x043, 0x1) == (1, 0)
    assert write(model, 0x900, 0x1) == (1, 0)
    assert vars(model) == before


def test_data_beat_upper_bits_ignored():
    model = hdp.HdpModel(8, 3)
    records = model.run([hdp.header_beat(hdp.KIND_WRITE, 1, 1, 0x041), 0x7F000021])
    assert hdp.decode_record(records[0])["value"] == 0x21


def test_irq_status_clear():
    model = hdp.HdpModel(8, 3)
    model.irq_status = 0xF
    assert write(model, 0x051, 0x5) == (0, 0xA)
    assert write(model, 0x050, 0x3) == (0, 0x3)
    assert model.irq() == 0x2


# Check the processing

def test_filter_output_positions():
    bins = [0] * hdp.BINS
    bins[100] = 10
    outputs = hdp.filter_outputs(bins, detection(), 90, 110)
    assert [outputs[i] for i in range(97, 105)] == [10 * c for c in reversed(PULSE)]
    assert outputs[96] == 0 and outputs[105] == 0

    # Check that a pulse starting at bin p peaks at cell p + D
    bins = [0] * hdp.BINS
    for k, c in enumerate(PULSE):
        bins[200 + k] = c
    outputs = hdp.filter_outputs(bins, detection(), 190, 220)
    assert max(outputs, key=outputs.get) == 204 and outputs[204] == 220


def test_filter_edges():
    bins = flat(1)
    outputs = hdp.filter_outputs(bins, detection(), -2, 1025)
    assert outputs[-1] == 0 and outputs[1024] == 0
    assert outputs[0] == 8 + 6 + 3 + 1
    assert outputs[1023] == 1 + 3 + 6 + 8 + 8


def test_cfar_threshold():
    outputs = {i: 0 for i in range(-20, 40)}
    reference = [50, 40, 40, 30, 20, 10, 5, 5] + [70, 60, 40, 1, 1, 1, 1, 1]
    cells = list(range(1, 9)) + list(range(16, 24))
    for cell, value in zip(cells, reference):
        outputs[cell] = value
    outputs[12] = 10**6
    settings = detection(rank=0, scale=0x10, min_level=0)
    assert hdp.threshold(outputs, 12, settings) == 70
    settings.cfar_rank = 4
    assert hdp.threshold(outputs, 12, settings) == 40
    settings.cfar_rank = 5
    assert hdp.threshold(outputs, 12, settings) == 40
    settings.cfar_scale = 0x18
    assert hdp.threshold(outputs, 12, settings) == 60
    settings.min_level = 61
    assert hdp.threshold(outputs, 12, settings) == 61


def test_plateau_takes_first_cell():
    bins = [0] * hdp.BINS
    bins[500] = 1000
    _, _, ranked, _ = hdp.decompose(bins, detection(coefficients=[1] * 8, gain=0x2000))
    assert [entry.cell for entry in ranked] == [497]


def test_equal_returns_order():
    bins = add_return(add_return(flat(), 400, 300), 400, 600)
    entries, overflow, _, _ = hdp.decompose(bins, detection())
    assert [(entry.cell, entry.refit) for entry in entries] == [(300, 0), (600, 0)]
    assert entries[0].centre == entries[1].centre and not overflow


def test_first_pass_overflow():
    bins = flat()
    for n, cell in enumerate((100, 250, 400, 550, 700, 850)):
        add_return(bins, 200 + 40 * n, cell)
    entries, overflow, ranked, _ = hdp.decompose(bins, detection())
    assert [entry.cell for entry in entries] == [850, 700, 550, 400]
    assert len(ranked) == 6 and overflow == 1


def test_refilter_finds_hidden_return():
    bins = add_return(add_return(flat(), 400, 500), 160, 505)
    settings = detection(rank=6, scale=0x20, min_level=0x600)
    entries, overflow, ranked, _ = hdp.decompose(bins, settings)
    assert [entry.cell for entry in ranked] == [500]
    assert [(entry.cell, entry.refit) for entry in entries] == [(500, 0), (505, 1)]
    assert not overflow


def test_refilter_overflow():
    bins = add_return(add_return(flat(), 400, 500), 160, 505)
    for cell in (100, 250, 800):
        add_return(bins, 600, cell)
    settings = detection(rank=6, scale=0x20, min_level=0x600)
    entries, overflow, ranked, _ = hdp.decompose(bins, settings)
    assert len(ranked) == 4 and len(entries) == 4
    assert not any(entry.refit for entry in entries) and overflow == 1


def test_candidate_past_window():
    bins = add_return(add_return(flat(), 400, 301), 150, 321)
    entries, _, _, _ = hdp.decompose(bins, detection())
    assert [entry.cell for entry in entries] == [301, 321]
    assert make_cases.past_window(bins, detection()) == [(301, 321)]


def test_subtraction_clamps():
    settings = detection(gain=0xFFFFF)
    entry = hdp.Entry(10, 0, 1 << 20, 0, 0)
    entry.amplitude = hdp.amplitude(entry, settings)
    assert entry.amplitude == (1 << 20) - 1
    residual = [5000 if b < 20 else 0 for b in range(hdp.BINS)]
    residual[7] = 100
    hdp.subtract(residual, entry, settings)
    assert residual[6] == 5000 - 4095 and residual[7] == 0 and residual[13] == 5000 - 4095
    assert residual[5] == 5000 and residual[14] == 5000


def test_fit_hand_figures():
    walk = [0] * hdp.BINS
    walk[0x123] = 7
    entry = hdp.Entry(10, 60, 100, 80, 0, amplitude=0x48C0)
    assert hdp.fit(entry, walk) == (2560 + 42 - 7, 0x48C, 26)
    entry = hdp.Entry(10, 80, 100, 60, 0, amplitude=0x48C0)
    assert hdp.fit(entry, walk) == (2560 - 42 - 7, 0x48C, 26)
    entry = hdp.Entry(1023, 90, 100, 0, 0, amplitude=0x123456)
    assert hdp.fit(entry, walk) == (1023 * 256 - 104, 4095, 14)
    entry = hdp.Entry(0, 0, 100, 100, 0, amplitude=0x48C0)
    assert hdp.fit(entry, walk) == (128 - 7, 0x48C, 16)
    walk[0x123] = 200
    assert hdp.fit(entry, walk) == (0, 0x48C, 16)


def test_template_choice():
    model = hdp.HdpModel(8, 3)
    for photons, template in ((0, 0), (0x0FFF, 0), (0x1000, 1), (0x3FFF, 1), (0x4000, 2), (0x10000, 3)):
        bins = []
        remaining = photons
        for _ in range(hdp.BINS):
            bins.append(min(remaining, 4000))
            remaining -= bins[-1]
        assert sum(bins) == photons
        records = model.run(hdp.histogram_packet(1, 1, bins))
        summary = hdp.decode_record(records[-1])
        assert (summary["template"], summary["photons"]) == (template, photons)


# Check records

def test_record_layout():
    record = hdp.return_record(0xA, 0x5C, 2, 1, 0x2ABCD, 0xFED, 0x9A)
    assert record >> 62 == 1 and (record >> 58) & 0xF == 0xA and (record >> 50) & 0xFF == 0x5C
    assert (record >> 48) & 3 == 2 and (record >> 47) & 1 == 1
    assert (record >> 29) & 0x3FFFF == 0x2ABCD and (record >> 17) & 0xFFF == 0xFED
    assert (record >> 9) & 0xFF == 0x9A and record & 0x1FF == 0
    assert hdp.summary_record(1, 2, 4, 1, 1, 3, 0x3FFFFF) == 0x840A_7FFF_FFE0_0000
    assert hdp.echo_record(15, 255, 1, 0, 0x7FF, 0xABCDEF) == 0xFFFE_7FFA_BCDE_F000


def test_histogram_records():
    model = pulse_model()
    bins = add_return(flat(), 400, 300)
    records = model.run(hdp.histogram_packet(3, 0x21, bins))
    fields = [hdp.decode_record(record) for record in records]
    assert [f["type"] for f in fields] == [1, 2]
    assert fields[0]["channel"] == 3 and fields[0]["sequence"] == 0x21 and fields[0]["index"] == 0
    assert fields[1]["count"] == 1 and fields[1]["photons"] == sum(bins)


# Check framing, order and resets

def test_malformed_packets():
    bins = add_return(flat(), 400, 300)
    histogram = hdp.histogram_packet(1, 1, bins)
    cases = {
        "reserved kind": [hdp.header_beat(hdp.KIND_RESERVED, 0, 0), 1, 2, 3],
        "short histogram": histogram[:100],
        "write without data": hdp.write_packet(0, 0, 0x041, 0x12)[:1],
        "stray data beat": [0x00000123],
    }
    for name, beats in cases.items():
        model = pulse_model()
        model.run(hdp.read_packet(0, 0, 0x052))
        records = model.run(beats + histogram)
        assert [hdp.decode_record(record)["sequence"] for record in records] == [1, 1], name
        assert model.irq_status == hdp.IRQ_PACKET_ERROR, name
        assert model.cfar_scale == 0x30, name


def test_hunting_drops_data_silently():
    model = hdp.HdpModel(8, 3)
    assert model.run([1, 2, 3]) == [] and model.irq_status == 0
    model.run([hdp.header_beat(hdp.KIND_RESERVED, 0, 0), 1, 2])
    assert model.irq_status == hdp.IRQ_PACKET_ERROR
    model.irq_status = 0
    assert model.run([5]) == [] and model.irq_status == 0


def test_echo_order():
    model = pulse_model()
    beats = hdp.histogram_packet(2, 1, add_return(flat(), 400, 300)) + hdp.read_packet(15, 2, 0x040)
    beats += hdp.write_packet(15, 3, 0x048, 0x1234) + hdp.histogram_packet(4, 4, flat())
    types = [hdp.decode_record(record)["type"] for record in model.run(beats)]
    assert types == [1, 2, 3, 3, 2]


def test_interrupt_events():
    model = hdp.HdpModel(8, 3)
    model.run(hdp.histogram_packet(11, 1, flat()))
    assert model.irq_status == hdp.IRQ_COLUMN_DONE
    bins = flat()
    for cell in (100, 250, 400, 550, 700):
        add_return(bins, 400, cell)
    bins[900] = 4095
    model.run(hdp.histogram_packet(1, 2, bins))
    assert model.irq_status == hdp.IRQ_COLUMN_DONE | hdp.IRQ_OVERFLOW | hdp.IRQ_SATURATION


def test_core_reset():
    model = hdp.HdpModel(8, 3)
    model.run(hdp.write_packet(0, 1, 0x040, 0x9) + hdp.write_packet(0, 2, 0x455, 0x77))
    model.run([hdp.header_beat(hdp.KIND_RESERVED, 0, 0)])
    model.run(hdp.histogram_packet(1, 3, flat())[:200])
    model.run([hdp.RESET_CORE])
    assert model.irq_status == 0
    assert model.run([7, 8]) == [] and model.irq_status == 0
    assert read(model, 0x040) == (0, 0xC) and read(model, 0x455) == (0, 0)
    assert len(model.run(hdp.histogram_packet(1, 4, flat()))) == 1


def test_hist_reset():
    model = hdp.HdpModel(8, 3)
    model.run(hdp.write_packet(0, 1, 0x040, 0x9) + hdp.write_packet(0, 2, 0x455, 0x77))
    model.run(hdp.histogram_packet(11, 3, flat()))
    model.run(hdp.histogram_packet(1, 4, flat())[:200])
    model.run([hdp.RESET_HIST])
    assert model.irq_status == hdp.IRQ_COLUMN_DONE
    assert model.run([7, 8]) == [] and model.irq_status == hdp.IRQ_COLUMN_DONE
    assert read(model, 0x040) == (0, 0x9) and read(model, 0x455) == (0, 0x77)


# Check the hidden-return case

def test_finding_1_hidden_return():
    bins = add_return(add_return(flat(20), 400, 300), 150, 303)
    settings = detection(rank=make_cases.CFAR_RANK, scale=make_cases.CFAR_SCALE,
                         min_level=make_cases.MIN_LEVEL)
    entries, _, ranked, _ = hdp.decompose(bins, settings)
    cells = [entry.cell for entry in entries]
    found = any(abs(cell - 300) <= 1 for cell in cells) and any(abs(cell - 303) <= 1 for cell in cells)
    assert found, (f"known miss: returns at 300 and 303 give first-pass cells {[e.cell for e in ranked]}"
                   f" and list cells {cells}")


# Review cases on the subtraction loop. Each failed on the whole-bin loop that re-tested
# only the cells whose own filter output changed.

def review_detection(template, guard=2, rank=3, scale=0x20):
    return hdp.Detection(8, guard, list(template), make_cases.matched_gain(template), rank, scale, 0x200)


def test_review_offset_target_single_return():
    template = [1, 3, 4, 4, 3, 1, 0, 0]
    bins = [0] * hdp.BINS
    for k, count in enumerate([120, 440, 720, 800, 680, 360, 80]):
        bins[497 + k] = count
    settings = review_detection(template)
    assert hdp.filter_outputs(bins, settings, 501, 501)[501] == 9920
    entries, overflow, ranked, _ = hdp.decompose(bins, settings)
    assert [entry.cell for entry in ranked] == [501]
    assert [entry.cell for entry in entries] == [501] and not overflow


def test_review_moved_peak_listed_once():
    template = [1, 3, 4, 4, 3, 2, 1, 1]
    bins = [0] * hdp.BINS
    for k, c in enumerate(template):
        bins[496 + k] += 200 * c
        bins[503 + k] += 100 * c
    settings = review_detection(template, scale=0x08)
    outputs = hdp.filter_outputs(bins, settings, 505, 508)
    assert [outputs[cell] for cell in range(505, 509)] == [5900, 6000, 5900, 5200]
    entries, overflow, ranked, _ = hdp.decompose(bins, settings)
    assert [entry.cell for entry in ranked] == [500, 506]
    assert [(entry.cell, entry.refit) for entry in entries] == [(500, 0), (507, 1)] and not overflow


def test_review_return_beside_strong_one():
    template = [1, 3, 4, 4, 3, 2, 1, 1]
    bins = [0] * hdp.BINS
    for k, c in enumerate(template):
        bins[96 + k] += 1000 * c
        bins[108 + k] += 100 * c
    settings = review_detection(template)
    outputs = hdp.filter_outputs(bins, settings, 80, 130)
    assert outputs[112] == 5700 and hdp.threshold(outputs, 112, settings) == 18200
    entries, overflow, ranked, _ = hdp.decompose(bins, settings)
    assert [entry.cell for entry in ranked] == [100]
    assert [(entry.cell, entry.refit) for entry in entries] == [(100, 0), (112, 1)] and not overflow


def test_review_residue_not_listed():
    # A saturated return of 6,000 at bin 500.25 and three of 20 elsewhere: the residue of the
    # subtraction beside the strong return must not push the weak returns off the list.
    template = [23, 75, 164, 243, 243, 164, 75, 23]
    exact = [0.0] * hdp.BINS
    for amplitude, start in ((6000, 500.25), (20, 200.0), (20, 300.0), (20, 700.0)):
        base = int(start)
        fraction = start - base
        padded = [0] + template + [0]
        for m in range(len(template) + 1):
            exact[base + m] += amplitude * ((1 - fraction) * padded[m + 1] + fraction * padded[m]) / 256
    bins = [min(hdp.MAX_BIN, round(value)) for value in exact]
    assert bins.count(hdp.MAX_BIN) == 3
    settings = hdp.Detection(8, 3, template, make_cases.matched_gain(template), 4, 0x30, 0x200)
    entries, overflow, _, _ = hdp.decompose(bins, settings)
    assert [entry.cell for entry in entries] == [504, 204, 304, 704] and not overflow


# Check the reset CFAR values at 12 taps

def reset_detection():
    return hdp.HdpModel(12, 3).detection(0)


def flat_return_outputs(level, cells, background=0):
    # Filter outputs of flat 12-bin returns of one level over a flat background
    bins = [background] * hdp.BINS
    for cell in cells:
        for b in range(cell - 6, cell + 6):
            bins[b] = min(hdp.MAX_BIN, bins[b] + level)
    return hdp.filter_outputs(bins, reset_detection(), -30, 1053)


def test_reset_threshold_derivation():
    # A flat return's outputs fall by 1/12 of its peak a cell, so the fourth smallest
    # reference output is 2/12 of a lone return's peak and 4/12 of a pair's
    detection = reset_detection()
    assert detection.cfar_rank == 12 and detection.cfar_scale == 0x20
    outputs = flat_return_outputs(4095, [500])
    assert outputs[500] == 12 * 16 * 4095
    assert hdp.threshold(outputs, 500, detection) * 3 == outputs[500]
    outputs = flat_return_outputs(4095, [500, 513])
    assert outputs[500] == outputs[513] == 12 * 16 * 4095
    assert hdp.threshold(outputs, 500, detection) * 3 == outputs[500] * 2
    assert hdp.threshold(outputs, 513, detection) * 3 == outputs[513] * 2


def test_reset_min_level_covers_ends():
    # At the histogram's ends the reference cells outside it read 0, so MIN_LEVEL alone
    # holds the threshold above the highest background of the cases
    detection = reset_detection()
    assert detection.min_level == 18432
    outputs = hdp.filter_outputs([80] * hdp.BINS, detection, -30, 1053)
    assert hdp.threshold(outputs, 1018, detection) == detection.min_level
    assert hdp.threshold(outputs, 7, detection) == detection.min_level
    assert outputs[1018] == 15360 and outputs[500] == 15360
    assert hdp.threshold(outputs, 500, detection) == 2 * 15360


def reset_target_draws(seed, count, peaks, background, spacing=None):
    rng = make_cases.random.Random(seed)
    model = hdp.HdpModel(12, 3)
    misses = []
    for n in range(count):
        shape = make_cases.TEMPLATES[12][n % 4]
        cell = rng.randrange(60, 900)
        cells = [cell] if spacing is None else [cell, cell + spacing]
        returns = [(peak, target) for peak, target in zip(peaks, cells)]
        result = model.analyse(make_cases.noisy_bins(rng, 12, shape, background, returns))
        if not make_cases.lone_target(result, cells[:len(peaks)]):
            misses.append((n, [entry.cell for entry in result.entries]))
    return misses


def lowest_case_peak(template):
    return 8 * max(40, 2.5 * make_cases.BACKGROUND[template]) * 0.7


def test_reset_target_lone_returns():
    for template, background in enumerate(make_cases.BACKGROUND):
        for peak in (lowest_case_peak(template), make_cases.SATURATED_PEAK):
            misses = reset_target_draws(8500 + template, 40, [peak], background)
            assert not misses, (background, peak, misses)


def test_reset_target_equal_pairs():
    spacing = make_cases.RESOLVED_SPACING[12]
    assert spacing == 13
    for template, background in enumerate(make_cases.BACKGROUND):
        for peak in (lowest_case_peak(template), make_cases.SATURATED_PEAK):
            misses = reset_target_draws(8600 + template, 40, [peak, peak], background, spacing)
            assert not misses, (background, peak, misses)


def test_reset_target_background_alone():
    for background in make_cases.BACKGROUND:
        misses = reset_target_draws(8700 + background, 100, [], background)
        assert not misses, (background, misses)


def exact_bins(background, returns):
    shape = make_cases.TEMPLATES[12][0]
    return [min(hdp.MAX_BIN, round(value)) for value in make_cases.expected_bins(12, shape, background, returns)]


def detects(background, returns):
    result = hdp.HdpModel(12, 3).analyse(exact_bins(background, returns))
    return make_cases.lone_target(result, [cell for _, cell in returns])


def test_reset_cost_weakest_return():
    # Weakest lone return found, at the peak of template 0's pulse, without noise
    for background, weakest in ((0, 178), (3, 172), (16, 148)):
        assert detects(background, [(weakest, 500)]), background
        assert not detects(background, [(weakest - 1, 500)]), background


def test_reset_cost_beside_stronger_return():
    # Past T bins a weaker return is found down to the lone floor; within T bins the
    # residue of the flat template's subtraction hides it
    for strong in (1000, 4095):
        assert detects(3, [(strong, 500), (172, 513)]), strong
        assert not detects(3, [(strong, 500), (171, 513)]), strong
        for spacing in range(7, 12):
            assert not any(detects(3, [(strong, 500), (weak, 500 + spacing)]) for weak in range(20, strong, 20))


def test_reset_cost_background_at_ends():
    # MIN_LEVEL alone holds the ends, up to about 90 photons a bin
    rng = make_cases.random.Random(8800)
    model = hdp.HdpModel(12, 3)
    false = {}
    for background in (80, 90, 100):
        bins = [make_cases.noisy_bins(rng, 12, make_cases.TEMPLATES[12][0], background, []) for _ in range(100)]
        false[background] = sum(bool(model.analyse(histogram).entries) for histogram in bins)
    assert false[80] == 0 and false[90] <= 5 and false[100] >= 90, false


# Check the case files

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER, path
    values = [int(line, 16) for line in lines[1:]]
    assert all(len(line) == digits for line in lines[1:]), path
    assert values[0] == len(values) - 1, path
    return values[1:]


def test_case_files_current():
    shutil.rmtree(SCRATCH, ignore_errors=True)
    make_cases.generate(SCRATCH, quiet=True)
    expected = sorted(path.relative_to(SCRATCH) for path in SCRATCH.rglob("*.hex"))
    present = sorted(path.relative_to(CASES) for path in CASES.rglob("*.hex"))
    assert expected and present == expected, "case files missing or extra"
    for name in expected:
        assert (CASES / name).read_bytes() == (SCRATCH / name).read_bytes(), f"{name} is stale"


def test_case_file_format():
    beats_files = sorted(CASES.rglob("*.beats.hex"))
    assert len(beats_files) == 3 * (15 + 7 + 20), len(beats_files)
    for path in beats_files:
        beats = read_hex(path, 8)
        # The b-segment of a hunt run is the stray data beat alone
        stray = path.name.startswith("hunt_") and path.name.endswith("_b.beats.hex")
        assert beats and (beats[0] >> 31 or stray), path
        read_hex(path.with_name(path.name.replace(".beats.", ".records.")), 16)


def test_workload_records():
    for taps in make_cases.TAPS_LIST:
        records = [hdp.decode_record(r) for r in read_hex(CASES / f"t{taps}" / "workload.records.hex", 16)]
        summaries = [r for r in records if r["type"] == hdp.RECORD_SUMMARY]
        returns = [r for r in records if r["type"] == hdp.RECORD_RETURN]
        assert len(summaries) == 36 and len(returns) == 144, taps
        assert all(s["count"] == 4 and not s["overflow"] and not s["saturated"] for s in summaries), taps
        assert sorted({s["template"] for s in summaries}) == [0, 1, 2, 3], taps
        assert [r["index"] for r in returns if r["refit"]] == [3] * 36, taps


def test_queue_records():
    for taps in make_cases.TAPS_LIST:
        records = [hdp.decode_record(r) for r in read_hex(CASES / f"t{taps}" / "queue.records.hex", 16)]
        histogram_records = [r for r in records if r["type"] != hdp.RECORD_ECHO]
        assert len(histogram_records) == 5 * make_cases.QUEUE_HISTOGRAMS, taps
        for n, record in enumerate(histogram_records):
            wanted = hdp.RECORD_SUMMARY if n % 5 == 4 else hdp.RECORD_RETURN
            assert record["type"] == wanted, (taps, n)


def test_edges_wide_products():
    for taps in make_cases.TAPS_LIST:
        beats = read_hex(CASES / f"t{taps}" / "edges.beats.hex", 8)
        records = [hdp.decode_record(r) for r in read_hex(CASES / f"t{taps}" / "edges.records.hex", 16)]
        coefficients = [r["value"] for r in records
                        if r["type"] == hdp.RECORD_ECHO and r["write"] and 0x030 <= r["address"] < 0x030 + taps]
        last = max(n for n, beat in enumerate(beats) if beat >> 31 and (beat >> 29) & 3 == hdp.KIND_HISTOGRAM)
        bins = [value for beat in beats[last + 1:last + 513] for value in (beat & 0xFFF, (beat >> 12) & 0xFFF)]
        summary = [r for r in records if r["type"] == hdp.RECORD_SUMMARY][-1]
        assert summary["template"] == 3 and summary["count"] >= 1, taps
        assert max(coefficients) * max(bins) >= 1 << 19, taps


# Check the cases of the second testbench

EXTRA = CASES / make_cases.EXTRA_FOLDER


def histograms_in(beats):
    # Return the bins of every complete histogram packet, in link order
    found = []
    for n, beat in enumerate(beats):
        if beat >> 31 and (beat >> 29) & 3 == hdp.KIND_HISTOGRAM and n + 512 < len(beats):
            data = beats[n + 1:n + 513]
            if not any(word >> 31 for word in data):
                found.append([value for word in data for value in (word & 0xFFF, (word >> 12) & 0xFFF)])
    return found


def test_extra_template_rewrite():
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        records = [hdp.decode_record(r) for r in read_hex(folder / "template_rewrite.records.hex", 16)]
        bins = histograms_in(read_hex(folder / "template_rewrite.beats.hex", 8))
        address = hdp.template_address(2, make_cases.REWRITE_TAP[taps])
        writes = [n for n, r in enumerate(records)
                  if r["type"] == hdp.RECORD_ECHO and r["write"] and r["address"] == address]
        assert [records[n]["value"] for n in writes] == [8, make_cases.REWRITE_VALUE], taps
        rewrite = writes[1]
        summaries = [n for n, r in enumerate(records) if r["type"] == hdp.RECORD_SUMMARY]
        earlier = max(n for n in summaries if n < rewrite)
        later = min(n for n in summaries if n > rewrite)
        assert records[earlier]["template"] == records[later]["template"] == 2, taps
        assert bins[0] == bins[1], taps
        returns = [[(r["range"], r["intensity"], r["width"]) for r in records[start:end] if r["type"] == hdp.RECORD_RETURN]
                   for start, end in ((0, earlier), (rewrite, later))]
        assert returns[0] and returns[1] and returns[0] != returns[1], taps


def test_extra_reset_core_reuse():
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        before = [hdp.decode_record(r) for r in read_hex(folder / "reset_core_reuse_a.records.hex", 16)]
        after = [hdp.decode_record(r) for r in read_hex(folder / "reset_core_reuse_c.records.hex", 16)]
        assert not read_hex(folder / "reset_core_reuse_b.records.hex", 16), taps
        last = [r for r in before if r["type"] == hdp.RECORD_SUMMARY][-1]
        first = next(r for r in after if r["type"] == hdp.RECORD_SUMMARY)
        assert last["template"] == first["template"] == 2, taps
        assert hdp.RESET_RATE_THR[1] <= first["photons"] < hdp.RESET_RATE_THR[2] and first["count"] >= 1, taps
        tap = hdp.template_address(2, make_cases.REWRITE_TAP[taps])
        programmed = [r["value"] for r in before if r["type"] == hdp.RECORD_ECHO and r["write"] and r["address"] == tap]
        read_back = [r["value"] for r in after if r["type"] == hdp.RECORD_ECHO and not r["write"] and r["address"] == tap]
        assert programmed == [8] and read_back == [hdp.RESET_TEMPLATE], taps


def test_extra_irq_follow():
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        records = [hdp.decode_record(r) for r in read_hex(folder / "irq_follow.records.hex", 16)]
        beats = read_hex(folder / "irq_follow.beats.hex", 8)
        status = [r["value"] for r in records
                  if r["type"] == hdp.RECORD_ECHO and not r["write"] and r["address"] == hdp.ADDRESS_IRQ_STATUS]
        assert status == [0x0, 0xB, 0x2, 0x0, 0xB, 0x0, 0x2, 0x0, 0x1], (taps, status)
        cleared = enables = 0
        for n, beat in enumerate(beats[:-1]):
            if beat >> 31 and (beat >> 29) & 3 == hdp.KIND_WRITE and not beats[n + 1] >> 31:
                if beat & 0xFFF == hdp.ADDRESS_IRQ_STATUS:
                    cleared |= beats[n + 1] & 0xF
                if beat & 0xFFF == hdp.ADDRESS_IRQ_ENABLE:
                    enables |= ~beats[n + 1] & 0xF
        assert cleared == 0xF and enables == 0xF, taps
        crowded = next(r for r in records if r["type"] == hdp.RECORD_SUMMARY)
        assert crowded["channel"] == make_cases.COLUMN_LAST and crowded["overflow"] and crowded["saturated"], taps


def test_extra_scan_walk_hold():
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        before = [hdp.decode_record(r) for r in read_hex(folder / "scan_walk_hold_a.records.hex", 16)]
        after = [hdp.decode_record(r) for r in read_hex(folder / "scan_walk_hold_b.records.hex", 16)]
        written = {r["address"]: r["value"] for r in before
                   if r["type"] == hdp.RECORD_ECHO and r["write"] and r["address"] >= hdp.ADDRESS_WALK}
        read_back = {r["address"]: r["value"] for r in after
                     if r["type"] == hdp.RECORD_ECHO and not r["write"] and r["address"] >= hdp.ADDRESS_WALK}
        assert written and read_back == written and all(written.values()), taps
        returns = [r for r in after if r["type"] == hdp.RECORD_RETURN]
        used = {hdp.ADDRESS_WALK + (r["intensity"] >> 2) for r in returns}
        assert len(returns) == 3 and used <= set(written), taps



def echoes(records, address, write=None):
    return [r for r in records if r["type"] == hdp.RECORD_ECHO and r["address"] == address
            and (write is None or r["write"] == write)]


def test_extra_hunt():
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        for variant in make_cases.HUNT_VARIANTS:
            name = f"hunt_{variant}"
            before = [hdp.decode_record(r) for r in read_hex(folder / f"{name}_a.records.hex", 16)]
            stray = read_hex(folder / f"{name}_b.beats.hex", 8)
            after = [hdp.decode_record(r) for r in read_hex(folder / f"{name}_c.records.hex", 16)]
            assert stray == [make_cases.STRAY_BEAT] and not read_hex(folder / f"{name}_b.records.hex", 16), name

            # The waiting packet is answered once, as the last record before the reset
            held = before[-1]
            address = hdp.ADDRESS_CFAR_RANK if variant == "read" else hdp.ADDRESS_CFAR_SCALE
            assert held["type"] == hdp.RECORD_ECHO and held["address"] == address, (taps, name)
            assert held["write"] == (variant != "read"), (taps, name)
            if variant == "full":
                assert len(before) == len(make_cases.FILL_READS) + 1, (taps, name)
                assert len(echoes(before, address, 1)) == 1, (taps, name)
            else:
                assert before[-2]["type"] == hdp.RECORD_SUMMARY, (taps, name)

            # The stray beat raises no flag and the write stands
            assert [r["value"] for r in echoes(after, hdp.ADDRESS_IRQ_STATUS)] == [0], (taps, name)
            scale = hdp.RESET_CFAR_SCALE if variant == "read" else make_cases.HUNT_SCALE
            assert [r["value"] for r in echoes(after, hdp.ADDRESS_CFAR_SCALE)] == [scale], (taps, name)


def test_extra_echo_once():
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        beats = read_hex(folder / "echo_once.beats.hex", 8)
        records = [hdp.decode_record(r) for r in read_hex(folder / "echo_once.records.hex", 16)]
        headers = [beat for beat in beats if beat >> 31]
        assert len(headers) == len(records) == make_cases.ECHO_PACKETS, taps
        assert all(r["type"] == hdp.RECORD_ECHO and not r["error"] for r in records), taps
        assert [r["sequence"] for r in records] == [(h >> 17) & 0xFF for h in headers], taps
        assert {r["address"] for r in records} == {hdp.ADDRESS_CFAR_RANK, hdp.ADDRESS_CFAR_SCALE,
                                                   hdp.ADDRESS_IRQ_STATUS}, taps


def test_extra_reset_edges():
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        segments = {part: [hdp.decode_record(r) for r in read_hex(folder / f"reset_edges_{part}.records.hex", 16)]
                    for part in "abcd"}
        beats = read_hex(folder / "reset_edges_b.beats.hex", 8)
        pairs = make_cases.RESET_EDGE_PAIRS
        stride = 1 + 2 * 513
        assert len(beats) == pairs * stride, taps
        assert len(histograms_in(beats)) == 2 * pairs, taps

        # Only the first histogram of each pair is reported
        summaries = [r for r in segments["b"] if r["type"] == hdp.RECORD_SUMMARY]
        assert [r["sequence"] for r in summaries] == [(beats[n * stride + 1] >> 17) & 0xFF for n in range(pairs)], taps
        assert all(r["count"] >= 1 for r in summaries), taps

        # MIN_LEVEL stands through the builder resets and returns to its reset value after each core reset
        levels = {part: [r["value"] for r in echoes(segments[part], hdp.ADDRESS_MIN_LEVEL, 0)] for part in "bcd"}
        assert levels["b"] == [make_cases.MIN_LEVEL] * pairs, taps
        assert levels["c"] == [make_cases.MIN_LEVEL] * make_cases.IDLE_PULSES, taps
        assert levels["d"] == [hdp.reset_min_level(taps)] * make_cases.CORE_PULSES, taps
        assert [r["value"] for part in "cd" for r in echoes(segments[part], hdp.ADDRESS_IRQ_STATUS)] == [0, 0], taps
        assert any(r["type"] == hdp.RECORD_RETURN for r in segments["d"]), taps


def test_extra_reset_twice():
    writes = len(make_cases.TWICE_SCALES) + 1
    stride = 2 * writes + 1 + 513
    for taps in make_cases.TAPS_LIST:
        folder = EXTRA / f"t{taps}"
        beats = read_hex(folder / "reset_twice_b.beats.hex", 8)
        records = [hdp.decode_record(r) for r in read_hex(folder / "reset_twice_b.records.hex", 16)]
        last = [hdp.decode_record(r) for r in read_hex(folder / "reset_twice_c.records.hex", 16)]
        assert len(beats) == make_cases.TWICE_STEPS * stride, taps
        assert len(histograms_in(beats)) == make_cases.TWICE_STEPS, taps

        # Each step gives its write echoes, the read's echo and the histogram's records, each once
        headers = [beat for beat in beats if beat >> 31]
        answers = [r for r in records if r["type"] != hdp.RECORD_RETURN]
        assert [r["sequence"] for r in answers] == [(h >> 17) & 0xFF for h in headers], taps
        for n in range(make_cases.TWICE_STEPS):
            step = answers[n * (writes + 2):(n + 1) * (writes + 2)]
            assert [r["write"] for r in step[:writes]] == [1] * writes, (taps, n)
            assert [r["value"] for r in step[:writes]] == list(make_cases.TWICE_SCALES) + [make_cases.CFAR_SCALE], (taps, n)
            read = step[writes]
            wanted = (hdp.ADDRESS_CFAR_SCALE, make_cases.CFAR_SCALE) if n % 2 == 0 else (hdp.ADDRESS_MIN_LEVEL,
                                                                                         make_cases.MIN_LEVEL)
            assert read["type"] == hdp.RECORD_ECHO and not read["write"], (taps, n)
            assert (read["address"], read["value"]) == wanted, (taps, n)
            assert step[-1]["type"] == hdp.RECORD_SUMMARY and step[-1]["count"] >= 1, (taps, n)
        assert [r["value"] for r in echoes(last, hdp.ADDRESS_IRQ_STATUS)] == [0], taps

# Run every check

def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    passed = failed = missed = 0
    for name, test in tests:
        print(f"{name} ...", end=" ", flush=True)
        try:
            test()
        except Exception as error:
            if name in KNOWN_MISSES and isinstance(error, AssertionError):
                missed += 1
                print(f"KNOWN MISS: {error}")
            else:
                failed += 1
                print("FAIL")
                traceback.print_exc()
            continue
        passed += 1
        print("ok")
    verdict = "PASS" if failed == missed == 0 else "FAIL"
    print(f"test_model: {verdict}, {passed} passed, {failed} failed, {missed} known miss")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
