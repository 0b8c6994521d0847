"""Reference model of the Porthole-PSL packet formats and framing."""

import zlib
from dataclasses import dataclass, replace

VIDEO = 0
ETHERNET = 1
AUDIO = 2
CONTROL = 3

MAX_PAYLOAD_WORDS = 62
MAX_PACKET_WORDS = MAX_PAYLOAD_WORDS + 2
START_CODE = 0xD5
SYMBOL_BITS = 20
WORD_BITS = 33
IDLE_NIBBLE = 0

PREAMBLE_BYTES = 7
SFD = 0xD5
MIN_FRAME_BYTES = 64
MAX_FRAME_BYTES = 1518
INTERFRAME_BYTES = 12

COMMAND_GPIO_WRITE = 1
COMMAND_I2C_WRITE = 2
COMMAND_I2C_READ = 3


# crc

def crc32_bytes(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def words_to_bytes(words):
    out = bytearray()
    for word in words:
        out += (word & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes(out)


def bytes_to_words(data):
    data = bytes(data)
    padded = data + bytes(-len(data) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def crc32_words(words):
    return crc32_bytes(words_to_bytes(words))


def crc32_words_bitwise(words):
    # same sum as the RTL step: reflected polynomial, data bit 0 first
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(32):
            feedback = (crc ^ (word >> bit)) & 1
            crc = (crc >> 1) ^ (0xEDB88320 if feedback else 0)
    return crc ^ 0xFFFFFFFF


# t-packet header

@dataclass(frozen=True)
class Header:
    traffic_class: int
    length: int
    continuation: int = 0
    first: int = 0
    last: int = 0
    offset: int = 0
    last_bytes: int = 0
    sequence: int = 0
    tag: int = 0

    def pack(self):
        fields = (
            (self.traffic_class, 30, 2),
            (self.continuation, 29, 1),
            (self.first, 28, 1),
            (self.last, 27, 1),
            (self.offset, 21, 6),
            (self.length, 15, 6),
            (self.last_bytes, 13, 2),
            (self.sequence, 8, 5),
            (self.tag, 0, 8),
        )
        word = 0
        for value, low, width in fields:
            if not 0 <= value < (1 << width):
                raise ValueError(f"header field out of range: {value} at bit {low}")
            word |= value << low
        return word

    @staticmethod
    def unpack(word):
        def field(low, width):
            return (word >> low) & ((1 << width) - 1)

        return Header(
            traffic_class=field(30, 2),
            continuation=field(29, 1),
            first=field(28, 1),
            last=field(27, 1),
            offset=field(21, 6),
            length=field(15, 6),
            last_bytes=field(13, 2),
            sequence=field(8, 5),
            tag=field(0, 8),
        )


def tpacket(header, payload):
    words = [header.pack()] + [w & 0xFFFFFFFF for w in payload]
    return words + [crc32_words(words)]


def check_tpacket(words):
    """Return (header, payload) of a T-packet or fragment, or None if its CRC fails."""
    if len(words) < 2 or crc32_words(words[:-1]) != words[-1]:
        return None
    return Header.unpack(words[0]), list(words[1:-1])


def fragments(header, payload, cuts):
    """Split one packet at the payload offsets in cuts; each fragment closes with its CRC."""
    if header.length != len(payload):
        raise ValueError("length field differs from the payload")
    bounds = [0] + sorted(cuts) + [len(payload)]
    out = []
    for start, end in zip(bounds, bounds[1:]):
        if not 0 <= start < end:
            raise ValueError("every fragment needs a payload word")
        part = replace(header, continuation=int(start > 0), offset=start)
        out.append(tpacket(part, payload[start:end]))
    return out


# downstream link: start code, 33-bit words, 20-bit symbols

def link_bits(words):
    bits = [(START_CODE >> i) & 1 for i in range(8)]
    for index, word in enumerate(words):
        bits.append(1 if index == len(words) - 1 else 0)
        bits += [(word >> i) & 1 for i in range(32)]
    return bits


def link_encode(packets, idle_symbols=0):
    """Symbols for a list of packets (word lists, each ending with its CRC word)."""
    symbols = []
    for packet in packets:
        bits = link_bits(packet)
        bits += [0] * (-len(bits) % SYMBOL_BITS)
        for i in range(0, len(bits), SYMBOL_BITS):
            symbols.append(sum(b << k for k, b in enumerate(bits[i:i + SYMBOL_BITS])))
        symbols += [0] * idle_symbols
    return symbols


def link_symbols_for(words):
    return -(-(8 + WORD_BITS * len(words)) // SYMBOL_BITS)


def link_decode(symbols, word_limit=MAX_PACKET_WORDS):
    """Fragments found on the link, each a word list; a cut-off fragment is dropped."""
    found = []
    index = 0
    while index < len(symbols):
        if symbols[index] & 0xFF != START_CODE:
            index += 1
            continue
        bits = []
        for symbol in symbols[index:]:
            bits += [(symbol >> k) & 1 for k in range(SYMBOL_BITS)]
        position = 8
        words = []
        closed = False
        while position + WORD_BITS <= len(bits) and len(words) < word_limit:
            end = bits[position]
            words.append(sum(b << k for k, b in enumerate(bits[position + 1:position + WORD_BITS])))
            position += WORD_BITS
            if end:
                closed = True
                break
        if closed:
            found.append(words)
        index += -(-position // SYMBOL_BITS)
    return found


# upstream link: 4-bit nibbles

def up_encode(packets, idle_nibbles=8, lead_idle=8):
    nibbles = [IDLE_NIBBLE] * lead_idle
    for packet in packets:
        nibbles += [START_CODE & 0xF, START_CODE >> 4]
        for word in packet:
            nibbles += [(word >> (4 * i)) & 0xF for i in range(8)]
        nibbles += [IDLE_NIBBLE] * idle_nibbles
    return nibbles


def up_decode(nibbles):
    """Packets on the upstream link as (words, accepted, reason)."""
    out = []
    index = 0
    while index + 1 < len(nibbles):
        if nibbles[index] != START_CODE & 0xF or nibbles[index + 1] != START_CODE >> 4:
            index += 1
            continue
        index += 2

        def word_at(position):
            return sum(nibbles[position + i] << (4 * i) for i in range(8))

        if index + 8 > len(nibbles):
            break
        header_word = word_at(index)
        header = Header.unpack(header_word)
        count = header.length + 2
        if index + 8 * count > len(nibbles):
            break
        words = [word_at(index + 8 * i) for i in range(count)]
        index += 8 * count
        if header.length == 0:
            reason = "length"
        elif header.traffic_class not in (ETHERNET, CONTROL):
            reason = "class"
        elif crc32_words(words[:-1]) != words[-1]:
            reason = "crc"
        else:
            reason = None
        out.append((words, reason is None, reason))
    return out


class UpstreamWriter:
    """Commits an upstream Ethernet frame only when all of its T-packets arrived in order."""

    def __init__(self):
        self.frames = []
        self.commands = []
        self.dropped_frames = 0
        self.crc_errors = 0
        self.accepted = 0
        self.partial = None
        self.next_sequence = None

    def packet(self, words, accepted):
        if not accepted:
            self.crc_errors += 1
            return
        self.accepted += 1
        header = Header.unpack(words[0])
        payload = words[1:-1]
        if header.traffic_class == CONTROL:
            self.commands.append(parse_command(control_halfwords(payload)))
            return
        if header.first:
            if self.partial is not None:
                self.dropped_frames += 1
            self.partial = bytearray()
        elif self.partial is None or header.sequence != self.next_sequence:
            if self.partial is not None:
                self.dropped_frames += 1
            self.partial = None
            return
        self.partial += payload_bytes(payload, header.last_bytes)
        self.next_sequence = (header.sequence + 1) % 32
        if header.last:
            self.frames.append(bytes(self.partial))
            self.partial = None

    def run(self, nibbles):
        for words, accepted, _ in up_decode(nibbles):
            self.packet(words, accepted)
        return self


def payload_bytes(payload, last_bytes):
    data = words_to_bytes(payload)
    if last_bytes:
        data = data[:len(data) - 4 + last_bytes]
    return data


# ethernet

def fcs(frame):
    return crc32_bytes(frame).to_bytes(4, "little")


def frame_good(data):
    """RMII receive check on the bytes after SFD, FCS included."""
    return (MIN_FRAME_BYTES <= len(data) <= MAX_FRAME_BYTES
            and crc32_bytes(data[:-4]) == int.from_bytes(data[-4:], "little"))


def rmii_transmit_bytes(frame):
    return bytes([0x55] * PREAMBLE_BYTES + [SFD]) + bytes(frame) + fcs(frame)


def to_dibits(data):
    return [(byte >> (2 * i)) & 3 for byte in data for i in range(4)]


def rmii_encode(frames):
    """(tx_en, dibit) pairs with the inter-frame gap."""
    out = []
    for frame in frames:
        out += [(1, d) for d in to_dibits(rmii_transmit_bytes(frame))]
        out += [(0, 0)] * (4 * INTERFRAME_BYTES)
    return out


def rmii_receive_samples(data, toggle_bytes=0):
    """(crs_dv, dibit) samples of a received frame, preamble and SFD first. Over the last
    toggle_bytes bytes CRS_DV is low on the first dibit of each nibble and high on the second, as
    a PHY drives it when carrier drops before its last data is out."""
    wire = bytes([0x55] * PREAMBLE_BYTES + [SFD])
    samples = [(1, d) for d in to_dibits(wire)]
    toggle_from = 4 * (len(data) - toggle_bytes)
    for index, dibit in enumerate(to_dibits(data)):
        samples.append((0 if index >= toggle_from and index % 2 == 0 else 1, dibit))
    return samples


def rmii_decode(samples):
    """Frames (bytes after SFD, FCS included) from (crs_dv, dibit) samples.

    After the SFD a frame ends on the second dibit of a nibble with CRS_DV low. A first dibit
    with CRS_DV low is data when CRS_DV is high on the second.
    """
    frames = []
    state = "idle"
    current = []
    for valid, dibit in samples:
        if state == "data":
            if valid or len(current) % 2 == 0:
                current.append(dibit)
                continue
            current.pop()
            if current:
                usable = len(current) - len(current) % 4
                frames.append(bytes(
                    sum(current[i + k] << (2 * k) for k in range(4))
                    for i in range(0, usable, 4)))
            state = "idle"
            current = []
        elif not valid:
            state = "idle"
        elif state == "idle":
            if dibit == 1:
                state = "preamble"
        elif state == "preamble":
            if dibit == 3:
                state = "data"
            elif dibit != 1:
                state = "drop"
        elif state == "data":
            current.append(dibit)
    return frames


def ethernet_tpackets(frame, frame_number, sequence):
    """Cut a frame (FCS stripped) into T-packets; returns (packets, next sequence)."""
    words = bytes_to_words(frame)
    packets = []
    for start in range(0, len(words), MAX_PAYLOAD_WORDS):
        chunk = words[start:start + MAX_PAYLOAD_WORDS]
        is_last = start + MAX_PAYLOAD_WORDS >= len(words)
        header = Header(
            traffic_class=ETHERNET,
            length=len(chunk),
            first=int(start == 0),
            last=int(is_last),
            last_bytes=(len(frame) % 4) if is_last else 0,
            sequence=sequence,
            tag=frame_number % 256,
        )
        packets.append((header, chunk))
        sequence = (sequence + 1) % 32
    return packets, sequence


# video

def video_tpackets(pixels, line, first_of_frame, sequence):
    """Cut one camera line (16-bit pixels) into video packets; returns (packets, next sequence)."""
    words = []
    for i in range(0, len(pixels), 2):
        low = pixels[i] & 0xFFFF
        high = pixels[i + 1] & 0xFFFF if i + 1 < len(pixels) else 0
        words.append(low | high << 16)
    packets = []
    for start in range(0, len(words), MAX_PAYLOAD_WORDS):
        chunk = words[start:start + MAX_PAYLOAD_WORDS]
        is_last = start + MAX_PAYLOAD_WORDS >= len(words)
        header = Header(
            traffic_class=VIDEO,
            length=len(chunk),
            first=int(first_of_frame and start == 0),
            last=int(is_last),
            last_bytes=2 if is_last and len(pixels) % 2 else 0,
            sequence=sequence,
            tag=line % 256,
        )
        packets.append((header, chunk))
        sequence = (sequence + 1) % 32
    return packets, sequence


# control packets

def halfwords_to_words(halfwords):
    return [(halfwords[i] & 0xFFFF) | (halfwords[i + 1] & 0xFFFF) << 16
            for i in range(0, len(halfwords), 2)]


def control_halfwords(payload):
    out = []
    for word in payload:
        out += [word & 0xFFFF, word >> 16]
    return out


def control_payload(gpio_state, gpio_changed, i2c_valid=0, i2c_start=0, i2c_stop=0,
                    i2c_ack=0, i2c_byte=0, timestamp=0):
    halfword0 = ((gpio_state & 0xF) | (gpio_changed & 0xF) << 4 | (i2c_valid & 1) << 8
                 | (i2c_start & 1) << 9 | (i2c_stop & 1) << 10 | (i2c_ack & 1) << 11)
    halfwords = [halfword0, i2c_byte & 0xFF, timestamp & 0xFFFF, (timestamp >> 16) & 0xFFFF]
    return halfwords_to_words(halfwords)


def gpio_write(value, enable):
    return halfwords_to_words([COMMAND_GPIO_WRITE, (value & 0xF) | (enable & 0xF) << 4, 0, 0])


def i2c_write(address, data):
    return halfwords_to_words([COMMAND_I2C_WRITE, address & 0x7F, data & 0xFF, 0])


def i2c_read(address):
    return halfwords_to_words([COMMAND_I2C_READ, address & 0x7F, 0, 0])


def parse_command(halfwords):
    code = halfwords[0] & 0xF
    if code == COMMAND_GPIO_WRITE:
        return ("gpio", halfwords[1] & 0xF, (halfwords[1] >> 4) & 0xF)
    if code == COMMAND_I2C_WRITE:
        return ("i2c_write", halfwords[1] & 0x7F, halfwords[2] & 0xFF)
    if code == COMMAND_I2C_READ:
        return ("i2c_read", halfwords[1] & 0x7F)
    return ("ignored", code)


def control_tpacket(payload, sequence, tag=0):
    header = Header(traffic_class=CONTROL, length=len(payload), sequence=sequence % 32, tag=tag % 256)
    return tpacket(header, payload)
