import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chinaberry_model as cm
import gen_cases


def header(tags=(), ethertype=0x0800):
    frame = bytes(12)
    for tpid, vlan, pcp in tags:
        frame += tpid.to_bytes(2, "big") + (pcp << 13 | vlan).to_bytes(2, "big")
    return frame + ethertype.to_bytes(2, "big")


def ecpri(tags=(), eaxc=0x0123, subframe=0, slot_id=0, symbol=0, length=64):
    frame = header(tags, cm.ECPRI_ETHERTYPE)
    frame += bytes([0x10, 0, 0, 0]) + eaxc.to_bytes(2, "big") + bytes(2)
    frame += bytes([0x90, 0, subframe << 4 | slot_id >> 2, (slot_id & 3) << 6 | symbol])
    return (frame + bytes(range(256)) * 40)[:length]


def model_with_entry(queue=0, **fields):
    model = cm.ChinaberryModel()
    entry = cm.Entry(valid=True, queue=queue, **fields)
    model.entries[0] = entry
    return model


def test_tag_offsets():
    assert cm.classify(ecpri(eaxc=0x0A0B)).eaxc == 0x0A0B
    one = cm.classify(ecpri([(0x8100, 0x123, 5)], eaxc=0x0C0D))
    assert (one.kind, one.vlan, one.pcp, one.eaxc, one.tags) == ("ecpri", 0x123, 5, 0x0C0D, 1)
    two = cm.classify(ecpri([(0x88A8, 0x001, 1), (0x8100, 0x456, 6)], eaxc=0x0E0F))
    assert (two.vlan, two.pcp, two.eaxc, two.tags) == (0x456, 6, 0x0E0F, 2)
    three = cm.classify(ecpri([(0x8100, 1, 0), (0x8100, 2, 0), (0x8100, 3, 0)]))
    assert (three.kind, three.vlan) == ("other", 2)


def test_runt_boundaries():
    for tags, shortest in (((), 26), ([(0x8100, 1, 0)], 30),
                           ([(0x88A8, 1, 0), (0x8100, 1, 0)], 34)):
        frame = ecpri(tags)
        assert cm.classify(frame[:shortest - 1]).kind == "runt"
        assert cm.classify(frame[:shortest]).kind == "ecpri"
    assert cm.classify(header()[:13]).kind == "runt"
    assert cm.classify(header()).kind == "other"
    assert cm.classify(header([(0x8100, 1, 0)])[:17]).kind == "runt"
    assert cm.classify(bytes(1)).kind == "runt"


def test_slot_and_symbol():
    fields = cm.classify(ecpri(subframe=9, slot_id=0x2D, symbol=0x3B))
    assert (fields.subframe, fields.slot_id, fields.symbol) == (9, 0x2D, 0xB)
    assert cm.slot_of(fields, 0) == 9 + 0x2D
    assert cm.slot_of(fields, 2) == (36 + 0x2D) % 64
    model = cm.ChinaberryModel()
    model.write_register(cm.CONFIG, 3)
    assert model.numerology == 2 and model.read_register(cm.CONFIG) == 3


def test_deadline_edges():
    for numerology in (0, 1, 2):
        period = cm.symbol_period(numerology)
        for window in (0, 14, 30):
            for distance in range(period):
                sym_time = (distance // 14) << 4 | distance % 14
                expected = window < distance < period // 2
                assert cm.is_late(0, sym_time, numerology, window) == expected
    # symbol time wrapped past the end of the radio frame
    assert not cm.is_late(139, 0 << 4 | 5, 0, 14)
    assert cm.is_late(139, 1 << 4 | 1, 0, 14)


def test_match_lowest_index_and_masks():
    model = cm.ChinaberryModel()
    model.write_register(cm.ENTRY_BASE + 2, 0xFF00 << 16 | 0x0A00)
    model.write_register(cm.ENTRY_BASE + 1, 1 << 31 | 1 << 16)
    model.write_register(cm.ENTRY_BASE + 6, 0xFFF0 << 16 | 0x0A10)
    model.write_register(cm.ENTRY_BASE + 5, 1 << 31 | 2 << 16)
    model.write_register(cm.ENTRY_BASE + 8, 0xF0F << 16 | 0x123)
    model.write_register(cm.ENTRY_BASE + 9, 1 << 31 | 3 << 16 | 6 << 4 | 6)
    assert model.receive(ecpri(eaxc=0x0A15)).queue == 1
    assert model.receive(ecpri([(0x8100, 0x1A3, 7)], eaxc=0x0B00)).queue == 3
    assert model.receive(ecpri([(0x8100, 0x1A3, 5)], eaxc=0x0B00)).kind == cm.UNMATCHED
    model.write_register(cm.ENTRY_BASE + 1, 0)
    assert model.receive(ecpri(eaxc=0x0A15)).queue == 2
    assert model.read_register(cm.UNMATCHED_DROPS) == 1


def test_management_needs_no_entry():
    model = cm.ChinaberryModel()
    outcome = model.receive(header() + bytes(50))
    assert (outcome.kind, outcome.queue, outcome.length) == (cm.SENT, 3, 64)
    assert model.receive(ecpri()).kind == cm.UNMATCHED


def test_truncation():
    model = cm.ChinaberryModel()
    for length, sent, error in ((2047, 2047, False), (2048, 2048, False),
                                (2049, 2048, True), (9000, 2048, True)):
        outcome = model.receive((header() + bytes(range(256)) * 40)[:length])
        assert (outcome.length, outcome.error) == (sent, error)
        model.drain()
    assert model.read_register(cm.TRUNCATED) == 2
    assert model.read_register(cm.TX_FRAMES + 3) == 4


def test_cut_frames():
    model = cm.ChinaberryModel()
    frame = header() + bytes(range(200))
    outcome = model.receive(frame, cut_after_beats=3)
    assert (outcome.length, outcome.error) == (49, True)
    assert outcome.data == frame[:48] + bytes(1)
    assert model.receive(ecpri(), cut_after_beats=1).kind == cm.RUNT
    long_frame = (header() + bytes(range(256)) * 40)[:3000]
    model.drain()
    assert model.receive(long_frame, cut_after_beats=127).length == 2033
    model.drain()
    assert model.receive(long_frame, cut_after_beats=128).length == 2048
    assert model.read_register(cm.CUT_FRAMES) == 2
    assert model.read_register(cm.TRUNCATED) == 1
    assert model.read_register(cm.RUNT_DROPS) == 1


def test_region_free_lines():
    model = cm.ChinaberryModel()
    model.write_register(cm.BOUNDS + 3, (768 + 126) << 16 | 768)
    assert model.receive(header()).kind == cm.FULL
    model.write_register(cm.BOUNDS + 3, (768 + 127) << 16 | 768)
    assert model.receive(header()).kind == cm.SENT
    assert model.read_register(cm.FULL_DROPS + 3) == 1


def test_ring_of_64_descriptors():
    model = cm.ChinaberryModel()
    model.hold_egress(True)
    for _ in range(64):
        assert model.receive(header() + bytes(2)).kind == cm.SENT
    assert model.receive(header()).kind == cm.FULL
    model.release_oldest(3)
    assert model.receive(header()).kind == cm.SENT


def test_region_wrap_and_restart():
    model = cm.ChinaberryModel()
    model.hold_egress(True)
    frame = header() + bytes(1600 - 14)
    model.receive(frame)
    model.receive(frame)
    assert model.receive(frame).kind == cm.FULL
    model.release_oldest(3)
    model.receive(frame)
    assert model.start_lines(3) == [868, 968]
    assert model.queues[3].write_line == 768 + 44
    model.release_oldest(3)
    model.release_oldest(3)
    model.receive(frame)
    assert model.start_lines(3) == [768]


def test_late_frames():
    model = model_with_entry(queue=1)
    model.set_sym_time(2 << 4)
    assert model.receive(ecpri()).kind == cm.LATE
    assert model.receive(ecpri(subframe=2)).kind == cm.SENT
    model.drain()
    assert model.read_register(cm.LATE_DROPS_U) == 1
    assert model.read_register(cm.TX_FRAMES + 1) == 1
    control = model_with_entry(queue=0)
    control.set_sym_time(2 << 4)
    assert control.receive(ecpri()).kind == cm.SENT


def test_late_frame_leaves_a_held_egress():
    model = model_with_entry(queue=2)
    model.hold_egress(True)
    model.set_sym_time(3 << 4)
    model.receive(ecpri())
    model.advance(cm.SETTLE_CYCLES)
    assert model.read_register(cm.LATE_DROPS_LPU) == 1
    assert not model.queues[2].frames


def test_admission_that_depends_on_timing():
    model = cm.ChinaberryModel()
    model.write_register(cm.BOUNDS + 3, (768 + 130) << 16 | 768)
    model.receive(header() + bytes(50))
    try:
        model.receive(header() + bytes(50))
    except cm.AmbiguousOutcome:
        pass
    else:
        raise AssertionError("admission should depend on timing")
    model.wait(cm.DRAIN_MARGIN + 4)
    assert model.receive(header() + bytes(50)).kind == cm.SENT


def test_bounds_refused_while_held():
    model = model_with_entry(queue=1)
    model.hold_egress(True)
    model.receive(header() + bytes(50))
    model.receive(ecpri())
    model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
    model.write_register(cm.BOUNDS + 2, 700 << 16 | 600)
    assert model.read_register(cm.BOUNDS + 3) == 1023 << 16 | 768
    assert model.read_register(cm.BOUNDS + 2) == 700 << 16 | 600
    assert model.read_register(cm.STATUS) == 0x8A
    model.write_register(cm.BOUNDS + 1, 511 << 16 | 256)
    assert model.read_register(cm.STATUS) == 0xAA
    model.write_register(cm.STATUS, 0)
    model.write_register(cm.RX_FRAMES + 3, 0)
    assert model.read_register(cm.STATUS) == 0xAA

    model.release_oldest(3)
    assert model.read_register(cm.STATUS) == 0xA2
    model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
    assert model.read_register(cm.BOUNDS + 3) == 1000 << 16 | 800
    assert model.read_register(cm.STATUS) == 0x22
    assert model.receive(header()).kind == cm.SENT
    assert model.start_lines(3) == [800]

    model.reset()
    assert model.read_register(cm.STATUS) == 0


def test_bounds_write_that_depends_on_timing():
    model = cm.ChinaberryModel()
    model.receive(header())
    try:
        model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
    except cm.AmbiguousOutcome:
        pass
    else:
        raise AssertionError("the outcome should depend on whether the frame has left")
    model.drain()
    model.write_register(cm.BOUNDS + 3, 1000 << 16 | 800)
    assert model.read_register(cm.STATUS) == 0


def test_limit_at_or_below_base():
    model = cm.ChinaberryModel()
    for base, limit in ((900, 800), (512, 511), (400, 400)):
        model.write_register(cm.BOUNDS + 3, limit << 16 | base)
        assert model.read_register(cm.BOUNDS + 3) == limit << 16 | base
        assert model.receive(header()).kind == cm.FULL
    assert model.read_register(cm.FULL_DROPS + 3) == 3
    assert model.read_register(cm.RX_FRAMES + 3) == 0
    model.write_register(cm.BOUNDS + 3, 1023 << 16 | 768)
    assert model.receive(header()).kind == cm.SENT


def test_registers():
    model = cm.ChinaberryModel()
    assert model.read_register(cm.ID) == 0x43424648
    assert model.read_register(cm.BOUNDS + 2) == 767 << 16 | 512
    assert model.read_register(cm.DEADLINE_LPU) == 14
    assert model.read_register(0x43) == 0 and model.read_register(0xC0) == 0
    model.write_register(cm.ENTRY_BASE + 4 * 31, 0xFFFF_FFFF)
    assert model.read_register(cm.ENTRY_BASE + 4 * 31) == 0x0FFF_0FFF
    model.receive(header())
    assert model.read_register(cm.RX_FRAMES + 3) == 1
    model.write_register(cm.RX_FRAMES + 3, 5)
    assert model.read_register(cm.RX_FRAMES + 3) == 0


def outcome_of(queue, length, error=False, seed=0):
    data = bytes((seed * 7 + i) & 0xFF for i in range(length))
    if error:
        data = data[:-1] + bytes(1)
    return cm.Outcome(cm.SENT, queue, length, error, data)


def preempted(beats, split, queue, continued_after=True):
    first = [cm.EgressBeat(b.data, b.keep, False, queue) for b in beats[:split]]
    first[-1] = cm.EgressBeat(first[-1].data, 0xFFFF, True, queue | 8)
    rest = [cm.EgressBeat(b.data, b.keep, b.last, b.user | (4 if continued_after else 0))
            for b in beats[split:]]
    return first, rest


def test_egress_clean_and_preempted():
    low = outcome_of(3, 200, seed=1)
    high = outcome_of(0, 40, seed=2)
    clean = cm.frame_beats(low) + cm.frame_beats(high)
    assert cm.check_egress(clean, [[high], [], [], [low]]) == []

    first, rest = preempted(cm.frame_beats(low), 4, 3)
    stream = first + cm.frame_beats(high) + rest
    assert cm.check_egress(stream, [[high], [], [], [low]]) == []


def test_egress_violations():
    low = outcome_of(3, 200, seed=1)
    high = outcome_of(0, 40, seed=2)
    expected = [[high], [], [], [low]]

    first, rest = preempted(cm.frame_beats(low), 3, 3)
    assert any("64-byte" in p for p in cm.check_egress(first + cm.frame_beats(high) + rest,
                                                       expected))
    first, rest = preempted(cm.frame_beats(low), 4, 3, continued_after=False)
    assert any("continued" in p for p in cm.check_egress(first + cm.frame_beats(high) + rest,
                                                         expected))
    equal = outcome_of(3, 32, seed=3)
    first, rest = preempted(cm.frame_beats(low), 4, 3)
    assert cm.check_egress(first + cm.frame_beats(equal) + rest, [[], [], [], [low, equal]])

    second = outcome_of(3, 64, seed=4)
    swapped = cm.frame_beats(second) + cm.frame_beats(low)
    assert cm.check_egress(swapped, [[], [], [], [low, second]])

    beats = cm.frame_beats(low)
    beats[2] = cm.EgressBeat(bytes(16), beats[2].keep, False, beats[2].user)
    assert any("data" in p for p in cm.check_egress(beats, [[], [], [], [low]]))

    cut = outcome_of(1, 33, error=True, seed=5)
    beats = cm.frame_beats(cut)
    assert beats[-1].keep == 0x0001 and beats[-1].error
    beats[-1] = cm.EgressBeat(beats[-1].data, beats[-1].keep, True, 1)
    assert any("error" in p for p in cm.check_egress(beats, [[], [cut], [], []]))


def test_case_files_replay():
    with tempfile.TemporaryDirectory() as directory:
        for case in gen_cases.cases():
            path = Path(directory) / f"{case.name}.memh"
            path.write_text(case.text())
            assert gen_cases.replay(path) == [], case.name
            egress = [beat for queue in case.expected for outcome in queue
                      for beat in cm.frame_beats(outcome)]
            assert cm.check_egress(egress, case.expected) == [], case.name


def test_case_entry_layout():
    line = gen_cases.entry_line(gen_cases.KIND_EXPECT, 0x13, data=1 << 16 | 2048)
    assert len(line) == 40 and line.startswith("0313") and line.endswith("10800")
    beat = gen_cases.entry_line(gen_cases.KIND_BEAT, 3, 0x0001, 0xAB)
    assert beat == "01030001" + "0" * 30 + "ab"


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as problem:
            failed += 1
            print(f"FAIL {name}: {problem!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
