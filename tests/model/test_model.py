import filecmp
import pathlib

import numpy as np
import pytest

from model import channel, code, decoder, detector, gen_vectors, jdd, rf_study, slots

ROOT = pathlib.Path(__file__).resolve().parents[2]
TAPS = gen_vectors.TARGETS_NARROW


def short_sector(seed, count, sigma=0.0, extra=0):
    spec = gen_vectors.SectorSpec(seed, count * slots.PAIRS_PER_POSITION + extra, TAPS, sigma)
    return gen_vectors.make_sector(spec)


# CODE

def test_encoder_output_satisfies_every_check():
    source = channel.Source(11)
    codeword = code.encode(code.info_from_user(source.bits(code.USER_BITS)))
    assert codeword.shape == (code.POSITIONS, code.CB_PER_POSITION, code.Z)
    assert not code.sector_syndrome(codeword).any()


def test_flipped_bit_fails_its_checks():
    source = channel.Source(12)
    codeword = code.encode(code.info_from_user(source.bits(code.USER_BITS)))
    codeword[40, 7, 3] ^= 1
    failing = np.argwhere(code.sector_syndrome(codeword))
    assert len(failing) == 3
    assert {tuple(row[:2]) for row in failing} == {(39, 1), (40, 0), (40, 1)}


def test_encoder_catches_a_bad_termination(monkeypatch):
    solution_map, consistency, rank, free = code.termination_solver()
    broken = np.zeros_like(solution_map)
    monkeypatch.setattr(code, "termination_solver", lambda: (broken, consistency, rank, free))
    source = channel.Source(13)
    info = code.info_from_user(source.bits(code.USER_BITS))
    with pytest.raises(AssertionError, match="H times codeword"):
        code.encode(info)


def test_termination_rank_and_free_bits():
    _, _, rank, free = code.termination_solver()
    assert rank == 126
    assert len(free) == 2


def test_girth_check_finds_a_planted_four_cycle(monkeypatch):
    assert code.four_cycles() == 0
    edges = [list(layer) for layer in code.LAYER_EDGES]
    # b(q) meets a(q) on CB0 and CB2 of position q with equal shift differences.
    edges[1][9] = (0, 2, (edges[0][1][2] - edges[0][0][2] + edges[1][8][2]) % code.Z)
    monkeypatch.setattr(code, "LAYER_EDGES", tuple(tuple(layer) for layer in edges))
    assert code.four_cycles() > 0


# DETECTOR AND DECODER

def test_noiseless_sector_decodes_without_error():
    sector, bits = short_sector(21, 6)
    result = jdd.run([sector])
    decided = np.concatenate(result.sectors[0].values) < 0
    assert np.array_equal(decided, bits == 1)
    assert result.first_stats.spread < 128 and result.turbo_stats.spread < 128


def test_spread_assertion_fires_on_a_wide_spread():
    stats = detector.MetricStats()
    metrics = np.array([[0, 10, 20, 30, 40, 50, 60, 130]])
    with pytest.raises(AssertionError, match="spread"):
        stats.record(metrics, np.zeros((1, 8, 4), dtype=np.int64))


def test_layer_keeps_a_valid_codeword_and_messages_round_trip():
    source = channel.Source(22)
    codeword = code.encode(source.bits(code.info_bits(3)), 3)
    app = [31 * (1 - 2 * codeword[position].astype(np.int64)) for position in range(3)]
    message = decoder.LAYERS[0].run(app[0], app[1], None)
    assert not ((app[0] < 0) != (codeword[0] == 1)).any()
    for lane, word in enumerate(message.packed()):
        assert word & 0x3F == message.minimum[lane]
        assert word >> 40 == message.signs[code.EDGES - 1, lane]
    assert decoder.message_words_per_layer() == 11


# SLOTS AND OUTPUT

def test_vector_fields_pack_as_the_port_expects():
    for taps in (TAPS, gen_vectors.TARGETS_BROAD, ((-32, 31, -1, 0), (1, -2, 3, -4))):
        assert np.array_equal(channel.unpack_taps(channel.pack_taps(taps)), np.array(taps))
    samples = np.array([[1, -1, -32, 31], [5, 6, -7, 8]])
    assert list(channel.pack_pairs(samples)) == [0x185FC1, 0x2397E0]


def test_flush_slots_follow_the_gap():
    sectors = [short_sector(23, 2)[0], short_sector(24, 2)[0]]
    flushes = {}
    for gap in (0, 256, 257, 5000):
        sequence = slots.slot_sequence(sectors, [0, gap])
        flushes[gap] = sum(1 for slot in sequence.slots[:len(sequence.slots) - 6] if slot.position is None)
        starts = [slot.start for slot in sequence.slots]
        assert all(later - earlier >= slots.SLOT_CYCLES for earlier, later in zip(starts, starts[1:]))
    assert flushes == {0: 0, 256: 0, 257: 1, 5000: 6}


def test_cut_sector_discards_its_partial_position_and_frames_the_rest():
    first, _ = short_sector(25, 3, sigma=4.0, extra=100)
    second, _ = short_sector(26, 2, sigma=4.0)
    for gap in (0, 300):
        result = jdd.run([first, second], [0, gap])
        assert [discard.reason for discard in result.discards] == ["smp_sof" if gap == 0 else "idle"]
        assert [sector.positions for sector in result.sectors] == [[0, 1, 2], [0, 1]]
        hard = result.sectors[0].hard
        assert [beat.first for beat in hard].count(True) == 1 and hard[0].first
        assert [beat.last for beat in hard].count(True) == 1 and hard[-1].last
        assert result.sectors[0].soft[-1].last and len(result.sectors[0].soft) == 3 * jdd.SO_BEATS


def test_outputs_do_not_depend_on_gaps():
    sectors = [short_sector(27, 3, sigma=6.0)[0], short_sector(28, 2, sigma=6.0)[0],
               short_sector(29, 3, sigma=6.0)[0]]
    reference = jdd.run(sectors)
    for gaps in ([0, 1, 257], [0, 5000, 256]):
        assert jdd.same_outputs(reference, jdd.run(sectors, gaps))
    changed = [short_sector(27, 3, sigma=6.0)[0], short_sector(30, 2, sigma=6.0)[0], sectors[2]]
    assert not jdd.same_outputs(reference, jdd.run(changed))


# REGISTER FILE STUDY

def test_package_tables_match_and_a_changed_shift_is_found(tmp_path):
    assert rf_study.package_mismatches() == []
    text = rf_study.PACKAGE.read_text()
    changed = tmp_path / "pkg.sv"
    changed.write_text(text.replace("5'd15, 5'd29", "5'd14, 5'd29", 1))
    assert rf_study.package_mismatches(changed) == ["EDGE_SHIFT_A[0]"]


def test_timetable_has_no_hazard():
    assert min(rf_study.static_distances().values()) == 1
    sequence = rf_study.scenario()
    assert rf_study.Study(sequence, 8).run().errors == []


def test_reordered_layer_reads_a_cb_in_flight(monkeypatch):
    edges = [list(layer) for layer in code.LAYER_EDGES]
    edges[1] = edges[1][8:16] + edges[1][:8] + edges[1][16:]
    monkeypatch.setattr(code, "LAYER_EDGES", tuple(tuple(layer) for layer in edges))
    assert min(rf_study.static_distances().values()) < 1
    errors = rf_study.Study(rf_study.scenario(), 8).run().errors
    assert any("in flight" in error for error in errors)


def test_stale_copy_after_idle_is_caught_without_invalidation():
    errors = rf_study.Study(rf_study.scenario(), 8, invalidate=False).run().errors
    assert any("stale copy" in error for error in errors)


def test_small_register_file_overflows():
    outcome = rf_study.Study(rf_study.scenario(), 0).run()
    assert outcome.overflows


# VECTORS

def test_vector_regeneration_is_identical(tmp_path):
    committed = ROOT / "tests" / "cases"
    assert committed.is_dir(), "tests/cases is missing"
    for name, specs in gen_vectors.CASES.items():
        gen_vectors.generate(name, specs, tmp_path / name)
        files = sorted(path.name for path in (committed / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(committed / name, tmp_path / name, files, shallow=False)
        assert mismatch == [] and errors == [], f"{name}: {mismatch + errors}"


# OVERRUN

def test_fill_starts_at_the_cb_read_with_or_after_the_overwrite():
    # Read cycles of CBs 0 to 14 of position 5 in the overrun run, whose ring
    # slot is overwritten in cycle 3765, before CB 15 is read.
    reads = [3689, 3705, 3708, 3712, 3715, 3719, 3725, 3727, 3732, 3734, 3743, 3751, 3753, 3759, 3761]
    assert jdd.fill_start(reads, 3765) == 15
    assert jdd.fill_start(reads, 3761) == 14
    assert jdd.fill_start(reads + [3764], 3765) == 16
    assert jdd.fill_start(reads + [3765], 3765) == 15
    assert jdd.fill_start([], 3765) == 0
    assert jdd.fill_start(reads, None) == 16


def test_overwrite_comes_from_the_next_position_in_the_ring_slot():
    sequence = rf_study.paused(12, 0)
    assert jdd.overwrite_cycle(sequence, 2) == sequence[10].start + jdd.FIRST_WRITE_CYCLE
    assert jdd.overwrite_cycle(sequence, 5) is None


def test_zero_fill_keeps_markers_and_the_cbs_before_the_fill():
    values = np.arange(-256, 256) % 61 - 30
    hard = jdd.hard_beats(values, True, True)
    soft = jdd.soft_beats(values, True, True)
    damaged_hard, damaged_soft = jdd.zero_fill(hard, soft, 15)
    assert damaged_hard[:7] == hard[:7] and damaged_soft[:30] == soft[:30]
    assert damaged_hard[7].data == hard[7].data & 0xFFFFFFFF and damaged_hard[7].last
    assert all(beat.data == 0 for beat in damaged_soft[30:]) and damaged_soft[31].last
    whole_hard, whole_soft = jdd.zero_fill(hard, soft, 16)
    assert whole_hard == hard and whole_soft == soft
    empty_hard, _ = jdd.zero_fill(hard, soft, 0)
    assert all(beat.data == 0 for beat in empty_hard) and empty_hard[0].first


def test_lane_write_backs_leave_one_drain_candidate_only_with_the_reservation():
    assert rf_study.drain_candidates(rf_study.paused(8, 1)) == (1, 1)
    assert rf_study.drain_candidates(rf_study.paused(8, 2)) == (0, 0)
    assert rf_study.drain_candidates(rf_study.paused(8, 1), reserve=False) == (3, 2)
