import pathlib
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import porthole_model as pm  # noqa: E402


# crc-32 of ieee 802.3, check values from the standard catalogue

def test_crc_check_value():
    assert pm.crc32_bytes(b"123456789") == 0xCBF43926


def test_crc_of_pangram():
    assert pm.crc32_bytes(b"The quick brown fox jumps over the lazy dog") == 0x414FA339


def test_crc_residue_over_frame_and_fcs():
    frame = bytes(range(60))
    assert pm.crc32_bytes(frame + pm.fcs(frame)) ^ 0xFFFFFFFF == 0xDEBB20E3


def test_bitwise_crc_matches_zlib():
    words = [0x34333231, 0x38373635, 0xFFFFFFFF, 0x00000000, 0x80000001]
    assert pm.crc32_words_bitwise(words) == pm.crc32_words(words)
    assert pm.crc32_words([0x34333231, 0x38373635]) == pm.crc32_bytes(b"12345678")


# t-packet header

def test_uncut_header_fields():
    header = pm.Header(traffic_class=pm.VIDEO, length=62, first=1, tag=5)
    assert header.pack() == 0x101F0005
    assert pm.Header.unpack(0x101F0005) == header


def test_continuation_header():
    header = pm.Header(traffic_class=pm.VIDEO, length=62, last=1, sequence=5, tag=7)
    payload = list(range(62))
    first, second = pm.fragments(header, payload, [20])
    assert len(first) == 22
    assert len(second) == 44
    assert second[0] == 0x2A9F0507
    assert pm.Header.unpack(second[0]).offset == 20
    assert pm.check_tpacket(second)[1] == payload[20:]


def test_header_field_range():
    with pytest.raises(ValueError):
        pm.Header(traffic_class=pm.VIDEO, length=64).pack()


def test_empty_fragment_refused():
    header = pm.Header(traffic_class=pm.ETHERNET, length=2)
    with pytest.raises(ValueError):
        pm.fragments(header, [1, 2], [2])


# downstream link framing

def test_uncut_256_byte_packet_is_106_symbols():
    header = pm.Header(traffic_class=pm.VIDEO, length=62, first=1, tag=5)
    packet = pm.tpacket(header, list(range(0x1000, 0x1000 + 62)))
    assert len(pm.words_to_bytes(packet)) == 256
    assert len(pm.link_bits(packet)) == 2120
    symbols = pm.link_encode([packet])
    assert len(symbols) == 106
    assert symbols[0] & 0xFF == 0xD5
    assert pm.link_decode(symbols) == [packet]


def test_start_code_and_first_word_bits():
    packet = pm.tpacket(pm.Header(traffic_class=pm.CONTROL, length=2), [0, 0])
    symbol = pm.link_encode([packet])[0]
    assert symbol & 0xFF == 0xD5
    assert (symbol >> 8) & 1 == 0
    header_low_bits = (symbol >> 9) & 0x7FF
    assert header_low_bits == packet[0] & 0x7FF


def test_control_packet_symbols():
    packet = pm.control_tpacket(pm.control_payload(0x3, 0x1), 0)
    assert len(packet) == 4
    assert pm.link_symbols_for(packet) == 7
    assert len(pm.link_encode([packet])) == 7


def test_link_decode_fragments_and_idle():
    header = pm.Header(traffic_class=pm.ETHERNET, length=10, first=1, last=1)
    parts = pm.fragments(header, list(range(10)), [3, 7])
    control = pm.control_tpacket(pm.control_payload(1, 1), 2)
    stream = [parts[0], control, parts[1], parts[2]]
    assert pm.link_decode(pm.link_encode(stream, idle_symbols=3)) == stream


def test_link_decode_gives_up_on_cut_off_fragment():
    header = pm.Header(traffic_class=pm.VIDEO, length=62)
    packet = pm.tpacket(header, list(range(62)))
    cut_off = pm.link_encode([packet])[:40]
    following = pm.tpacket(pm.Header(traffic_class=pm.CONTROL, length=2), [5, 6])
    symbols = cut_off + [0] * 106 + pm.link_encode([following])
    assert pm.link_decode(symbols) == [following]


# upstream framing

def test_upstream_nibbles():
    packet = pm.control_tpacket(pm.gpio_write(0x5, 0xF), 0)
    nibbles = pm.up_encode([packet], idle_nibbles=0, lead_idle=0)
    assert nibbles[:2] == [0x5, 0xD]
    assert len(nibbles) == 2 + 8 * 4
    assert nibbles[2:10] == [(packet[0] >> (4 * i)) & 0xF for i in range(8)]
    words, accepted, _ = pm.up_decode(nibbles)[0]
    assert accepted and words == packet


def test_upstream_drops_bad_class_and_length():
    video = pm.tpacket(pm.Header(traffic_class=pm.VIDEO, length=1), [7])
    empty = pm.tpacket(pm.Header(traffic_class=pm.CONTROL, length=0), [])
    results = pm.up_decode(pm.up_encode([video, empty]))
    assert [r[2] for r in results] == ["class", "length"]


def test_upstream_writer_drops_gap_and_bad_crc():
    frame = bytes(range(256)) * 2 + bytes(88)
    tpackets, _ = pm.ethernet_tpackets(frame, 0, 0)
    good = [pm.tpacket(h, p) for h, p in tpackets]
    assert len(good) == 3

    gap = [good[0], good[2]]
    assert pm.UpstreamWriter().run(pm.up_encode(gap)).frames == []

    bad = [list(w) for w in good]
    bad[1][-1] ^= 1
    writer = pm.UpstreamWriter().run(pm.up_encode(bad))
    assert writer.frames == [] and writer.crc_errors == 1

    assert pm.UpstreamWriter().run(pm.up_encode(good)).frames == [frame]


def test_upstream_commands():
    assert pm.parse_command(pm.control_halfwords(pm.gpio_write(0x5, 0xF))) == ("gpio", 5, 15)
    assert pm.gpio_write(0x5, 0xF) == [0x00F50001, 0x00000000]
    assert pm.i2c_write(0x42, 0xA5) == [0x00420002, 0x000000A5]
    assert pm.parse_command(pm.control_halfwords(pm.i2c_read(0x42))) == ("i2c_read", 0x42)
    assert pm.parse_command([9, 0, 0, 0]) == ("ignored", 9)


# control packet payload

def test_control_payload_layout():
    words = pm.control_payload(0x5, 0x4, i2c_valid=1, i2c_start=1, i2c_stop=0, i2c_ack=1,
                               i2c_byte=0xA5, timestamp=0x12345678)
    assert words == [0x00A50B45, 0x12345678]


# rmii

def test_rmii_preamble_and_sfd_dibits():
    dibits = pm.to_dibits(pm.rmii_transmit_bytes(bytes(60))[:8])
    assert dibits[:28] == [1] * 28
    assert dibits[28:32] == [1, 1, 1, 3]


def test_rmii_round_trip_and_length_limits():
    frame = bytes(range(60))
    samples = pm.rmii_encode([frame])
    assert sum(1 for valid, _ in samples if valid) == 4 * (8 + 64)
    decoded = pm.rmii_decode(samples)
    assert decoded == [frame + pm.fcs(frame)]
    assert pm.frame_good(decoded[0])
    short = bytes(59)
    assert not pm.frame_good(short + pm.fcs(short))
    long = bytes(1515)
    assert not pm.frame_good(long + pm.fcs(long))
    assert pm.frame_good(bytes(1514) + pm.fcs(bytes(1514)))


def test_rmii_carrier_toggling_at_the_end():
    frame = bytes(range(60)) + bytes(range(200))
    for length in (60, 260):
        data = frame[:length] + pm.fcs(frame[:length])
        for toggle_bytes in (0, 1, 2):
            samples = pm.rmii_receive_samples(data, toggle_bytes) + [(0, 0)] * 8
            assert pm.rmii_decode(samples) == [data]
            assert pm.frame_good(data)


def test_rmii_carrier_low_on_a_second_dibit_ends_the_frame():
    frame = bytes(range(60))
    data = frame + pm.fcs(frame)
    samples = pm.rmii_receive_samples(data)
    end = 4 * (pm.PREAMBLE_BYTES + 1) + 4 * 10 + 1
    samples[end] = (0, samples[end][1])
    assert pm.rmii_decode(samples[:end + 1] + [(0, 0)] * 8) == [data[:10]]
    samples[end] = (1, samples[end][1])
    samples[end - 1] = (0, samples[end - 1][1])
    assert pm.rmii_decode(samples + [(0, 0)] * 8) == [data]


# packetizers

def test_ethernet_cut():
    tpackets, sequence = pm.ethernet_tpackets(bytes(601), 300, 30)
    assert [h.length for h, _ in tpackets] == [62, 62, 27]
    assert [(h.first, h.last) for h, _ in tpackets] == [(1, 0), (0, 0), (0, 1)]
    assert [h.sequence for h, _ in tpackets] == [30, 31, 0]
    assert tpackets[-1][0].last_bytes == 1
    assert tpackets[0][0].tag == 44
    assert sequence == 1


def test_video_line_cut():
    pixels = list(range(251))
    tpackets, _ = pm.video_tpackets(pixels, 3, True, 0)
    assert [h.length for h, _ in tpackets] == [62, 62, 2]
    assert [h.first for h, _ in tpackets] == [1, 0, 0]
    assert [h.last for h, _ in tpackets] == [0, 0, 1]
    assert tpackets[-1][0].last_bytes == 2
    assert tpackets[0][1][0] == 0x00010000
    assert tpackets[-1][1][-1] == 250


# vectors

def test_vectors_are_reproducible(tmp_path):
    script = pathlib.Path(__file__).resolve().parent / "make_vectors.py"
    for folder in ("one", "two"):
        subprocess.run([sys.executable, str(script), "--out", str(tmp_path / folder)], check=True)
    for path in sorted((tmp_path / "one").iterdir()):
        text = path.read_text()
        assert text.startswith("// generated by model/make_vectors.py\n")
        assert text == (tmp_path / "two" / path.name).read_text()
