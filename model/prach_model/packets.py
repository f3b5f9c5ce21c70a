import struct

import numpy as np

from .config import TONES
from .crc import crc32, ip_checksum

MAGIC = 0x5047
VERSION = 1
PARTS = ((0, 280), (280, 280), (560, 279))
HEADER_BYTES = 32
HEADER_FORMAT = ">HBBIHBBBbHHHhHHhBB2x"
HEADER_FIELDS = ("magic", "version", "part", "occasion", "sfn", "subframe", "format", "antenna",
                 "exponent", "flags", "first", "count", "band_start", "drop_count", "link_err", "offset",
                 "occ_index", "occ_log2")
ETHERTYPE_IPV4 = 0x0800
UDP_PROTOCOL = 17
TTL = 64
FLAG_DF = 0x4000

NETWORK_DEFAULTS = {
    "dst_mac": bytes.fromhex("020000000002"), "src_mac": bytes.fromhex("020000000001"),
    "src_ip": bytes([192, 168, 1, 10]), "dst_ip": bytes([192, 168, 1, 1]),
    "src_port": 50000, "dst_port": 50000, "ip_id": 0,
}


# GRID PAYLOAD

def build_payloads(grid):
    """Three UDP payloads of one antenna grid record."""
    payloads = []
    re = np.asarray(grid["re"], dtype=np.int64)
    im = np.asarray(grid["im"], dtype=np.int64)
    for part, (first, count) in enumerate(PARTS):
        header = struct.pack(
            HEADER_FORMAT, MAGIC, VERSION, part, grid["occasion"] & 0xFFFFFFFF,
            grid["sfn"], grid["subframe"], grid["format"], grid["antenna"], grid["exponent"],
            grid["flags"], first, count, grid["band_start"], grid["drop_count"] & 0xFFFF,
            grid["link_err"] & 0xFFFF, grid.get("offset", 0), grid.get("occ_index", 0) & 0x7,
            grid.get("occ_log2", 0) & 0x3)
        tones = np.empty(2 * count, dtype=">i2")
        tones[0::2] = re[first:first + count]
        tones[1::2] = im[first:first + count]
        payloads.append(header + tones.tobytes())
    return payloads


def parse_payload(payload):
    payload = bytes(payload)
    if len(payload) < HEADER_BYTES:
        raise ValueError("payload shorter than its header")
    record = dict(zip(HEADER_FIELDS, struct.unpack(HEADER_FORMAT, payload[:HEADER_BYTES])))
    if record["magic"] != MAGIC or record["version"] != VERSION:
        raise ValueError("bad magic or version")
    if len(payload) != HEADER_BYTES + 4 * record["count"]:
        raise ValueError("payload length does not match tone count")
    tones = np.frombuffer(payload[HEADER_BYTES:], dtype=">i2").astype(np.int64)
    record["re"] = tones[0::2]
    record["im"] = tones[1::2]
    return record


def rebuild_grids(payloads, with_index=False):
    """Absolute grids value * 2^E keyed by (occasion, antenna), from payloads alone.

    With with_index the key is (occasion, occasion index, antenna). Without it a window of several
    occasions is refused, because its grids share the occasion number.
    """
    grids = {}
    seen = {}
    for payload in payloads:
        record = parse_payload(payload)
        if with_index:
            key = (record["occasion"], record["occ_index"], record["antenna"])
        elif record["occ_log2"] or record["occ_index"]:
            raise ValueError("grids of several occasions per window need with_index")
        else:
            key = (record["occasion"], record["antenna"])
        values = grids.setdefault(key, np.full(TONES, np.nan + 0j))
        first = record["first"]
        scale = 2.0 ** record["exponent"]
        values[first:first + record["count"]] = (record["re"] + 1j * record["im"]) * scale
        seen.setdefault(key, set()).add(record["part"])
    incomplete = [key for key, parts in seen.items() if parts != {0, 1, 2}]
    if incomplete:
        raise ValueError("grids missing parts: %r" % incomplete)
    return grids


# ETHERNET, IPV4, UDP

def udp_frame(payload, network=None):
    """Ethernet II frame with IPv4, UDP (checksum 0) and the FCS appended."""
    net = dict(NETWORK_DEFAULTS)
    net.update(network or {})
    udp = struct.pack(">HHHH", net["src_port"], net["dst_port"], 8 + len(payload), 0)
    total = 20 + len(udp) + len(payload)
    ip = struct.pack(">BBHHHBBH4s4s", 0x45, 0, total, net["ip_id"], FLAG_DF, TTL, UDP_PROTOCOL, 0,
                     net["src_ip"], net["dst_ip"])
    ip = ip[:10] + struct.pack(">H", ip_checksum(ip)) + ip[12:]
    frame = net["dst_mac"] + net["src_mac"] + struct.pack(">H", ETHERTYPE_IPV4) + ip + udp + payload
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + struct.pack("<I", crc32(frame))


def parse_frame(frame):
    """Check FCS, IPv4 header and UDP length; return the UDP payload."""
    frame = bytes(frame)
    if crc32(frame[:-4]) != struct.unpack("<I", frame[-4:])[0]:
        raise ValueError("bad FCS")
    if struct.unpack(">H", frame[12:14])[0] != ETHERTYPE_IPV4:
        raise ValueError("not IPv4")
    ip = frame[14:34]
    if ip[0] != 0x45 or ip_checksum(ip) != 0:
        raise ValueError("bad IPv4 header")
    if ip[9] != UDP_PROTOCOL:
        raise ValueError("not UDP")
    length = struct.unpack(">H", frame[38:40])[0]
    return frame[42:34 + length]
