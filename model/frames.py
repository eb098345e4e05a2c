# Fibre Channel frames
import random
import zlib
from dataclasses import dataclass, field

# Start and end of frame codes (third character of the FC ordered set)
SOF_I3 = 0x56
SOF_N3 = 0x36
SOF_F = 0x58
EOF_N = 0xD5
EOF_T = 0x75
EOF_A = 0xF5

# Routing control
R_CTL_SOLICITED_DATA = 0x01
R_CTL_DATA_DESCRIPTOR = 0x05
R_CTL_UNSOLICITED_COMMAND = 0x06
R_CTL_COMMAND_STATUS = 0x07

# Data structure types
TYPE_FCP = 0x08
TYPE_NVME = 0x28

# Frame control bits
F_CTL_RESPONDER = 1 << 23
F_CTL_SEQUENCE_RECIPIENT = 1 << 22
F_CTL_FIRST_SEQUENCE = 1 << 21
F_CTL_LAST_SEQUENCE = 1 << 20
F_CTL_END_SEQUENCE = 1 << 19
F_CTL_SEQUENCE_INITIATIVE = 1 << 16
F_CTL_RELATIVE_OFFSET = 1 << 3

HEADER_BYTES = 24
CRC_BYTES = 4
MIN_FRAME_BYTES = HEADER_BYTES + CRC_BYTES
MAX_PAYLOAD_BYTES = 2112
MAX_FC_FRAME_BYTES = HEADER_BYTES + MAX_PAYLOAD_BYTES + CRC_BYTES


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc_ok(data):
    if len(data) < 4:
        return False
    return crc32(data[:-4]) == int.from_bytes(data[-4:], "little")


@dataclass
class Header:
    r_ctl: int = R_CTL_UNSOLICITED_COMMAND
    d_id: int = 0
    cs_ctl: int = 0
    s_id: int = 0
    type: int = TYPE_NVME
    f_ctl: int = 0
    seq_id: int = 0
    df_ctl: int = 0
    seq_cnt: int = 0
    ox_id: int = 0
    rx_id: int = 0xFFFF
    parameter: int = 0

    def pack(self):
        return bytes([self.r_ctl]) + self.d_id.to_bytes(3, "big") \
            + bytes([self.cs_ctl]) + self.s_id.to_bytes(3, "big") \
            + bytes([self.type]) + self.f_ctl.to_bytes(3, "big") \
            + bytes([self.seq_id, self.df_ctl]) \
            + self.seq_cnt.to_bytes(2, "big") + self.ox_id.to_bytes(2, "big") \
            + self.rx_id.to_bytes(2, "big") + self.parameter.to_bytes(4, "big")

    @classmethod
    def unpack(cls, data):
        data = bytes(data[:HEADER_BYTES]).ljust(HEADER_BYTES, b"\0")
        return cls(
            r_ctl=data[0],
            d_id=int.from_bytes(data[1:4], "big"),
            cs_ctl=data[4],
            s_id=int.from_bytes(data[5:8], "big"),
            type=data[8],
            f_ctl=int.from_bytes(data[9:12], "big"),
            seq_id=data[12],
            df_ctl=data[13],
            seq_cnt=int.from_bytes(data[14:16], "big"),
            ox_id=int.from_bytes(data[16:18], "big"),
            rx_id=int.from_bytes(data[18:20], "big"),
            parameter=int.from_bytes(data[20:24], "big"),
        )


@dataclass
class Frame:
    """Frame bytes as the framer stores them (header, payload, CRC)."""

    data: bytes
    sof: int = SOF_N3
    eof: int = EOF_N
    label: str = ""
    info: dict = field(default_factory=dict)

    @property
    def header(self):
        return Header.unpack(self.data)

    def __len__(self):
        return len(self.data)


def make_frame(header, payload=b"", sof=SOF_N3, eof=EOF_N, label="",
               bad_crc=False):
    body = header.pack() + bytes(payload)
    crc = crc32(body)
    if bad_crc:
        crc ^= 0x00000001
    return Frame(body + crc.to_bytes(4, "little"), sof, eof, label)


def raw_frame(data, sof=SOF_N3, eof=EOF_N, label="raw"):
    """Frame of arbitrary bytes (a multiple of 4), CRC not added."""
    if len(data) % 4:
        raise ValueError("frame bytes must be a multiple of 4")
    return Frame(bytes(data), sof, eof, label)


def padded_frame(header, length, rng, sof=SOF_N3, eof=EOF_N, label=""):
    """Frame of exactly length bytes (a multiple of 4, at least 28)."""
    if length < MIN_FRAME_BYTES or length % 4:
        raise ValueError("length must be a multiple of 4, at least 28")
    payload = bytes(rng.getrandbits(8) for _ in range(length - MIN_FRAME_BYTES))
    return make_frame(header, payload, sof, eof, label)


# FC-NVMe information units
def nvme_command_iu(rng, opcode, command_id, nsid, slba, blocks,
                    data_bytes, write):
    sqe = bytearray(64)
    sqe[0] = opcode
    sqe[2:4] = command_id.to_bytes(2, "little")
    sqe[4:8] = nsid.to_bytes(4, "little")
    sqe[40:48] = slba.to_bytes(8, "little")
    sqe[48:50] = (blocks - 1).to_bytes(2, "little")
    iu = bytearray()
    iu += bytes([0xFD, TYPE_NVME, 0x00, 0x18])
    iu += bytes([0x00, 0x01 if write else 0x02, 0x00, 0x00])
    iu += rng.getrandbits(64).to_bytes(8, "big")
    iu += rng.getrandbits(32).to_bytes(4, "big")
    iu += data_bytes.to_bytes(4, "big")
    iu += sqe
    iu += bytes(8)
    return bytes(iu)


def nvme_response_iu(command_id, status=0, sequence=0):
    cqe = bytearray(16)
    cqe[12:14] = command_id.to_bytes(2, "little")
    cqe[14:16] = (status << 1).to_bytes(2, "little")
    iu = bytes([0x00, 0x08, 0x00, 0x00]) + sequence.to_bytes(4, "big") \
        + bytes(8) + bytes(cqe)
    return iu


def nvme_transfer_ready_iu(offset, length):
    return offset.to_bytes(4, "big") + length.to_bytes(4, "big") + bytes(4)


class NvmeTraffic:
    """FC-NVMe exchanges between initiators and targets of one fabric."""

    def __init__(self, rng=None, initiators=(0x010100, 0x010200),
                 targets=(0x020100, 0x020200, 0x020300), max_data_bytes=2048):
        self.rng = rng or random.Random(1)
        self.initiators = list(initiators)
        self.targets = list(targets)
        self.max_data_bytes = max_data_bytes
        self.next_ox_id = self.rng.randrange(0x0100, 0x8000)
        self.next_rx_id = self.rng.randrange(0x0100, 0x8000)
        self.command_id = self.rng.randrange(0, 0x1000)
        self.pending = []

    def _ids(self):
        self.next_ox_id = (self.next_ox_id + 1) & 0xFFFF
        self.next_rx_id = (self.next_rx_id + 1) & 0xFFFF
        self.command_id = (self.command_id + 1) & 0xFFFF
        return self.next_ox_id, self.next_rx_id, self.command_id

    def exchange(self, write=False, data_bytes=4096, initiator=None,
                 target=None):
        """Frames of one read or write exchange, in wire order."""
        rng = self.rng
        host = initiator if initiator is not None else rng.choice(self.initiators)
        device = target if target is not None else rng.choice(self.targets)
        ox_id, rx_id, command_id = self._ids()
        blocks = max(1, data_bytes // 512)
        frames = []

        # Command from the initiator
        command = Header(R_CTL_UNSOLICITED_COMMAND, device, 0, host, TYPE_NVME,
                         F_CTL_FIRST_SEQUENCE | F_CTL_END_SEQUENCE
                         | F_CTL_SEQUENCE_INITIATIVE, rng.randrange(256), 0, 0,
                         ox_id, 0xFFFF, 0)
        iu = nvme_command_iu(rng, 0x01 if write else 0x02, command_id, 1,
                             rng.getrandbits(32), blocks, data_bytes, write)
        frames.append(make_frame(command, iu, SOF_I3, EOF_T, "command"))

        # Transfer ready for a write
        if write:
            ready = Header(R_CTL_DATA_DESCRIPTOR, host, 0, device, TYPE_NVME,
                           F_CTL_RESPONDER | F_CTL_END_SEQUENCE
                           | F_CTL_SEQUENCE_INITIATIVE, rng.randrange(256), 0,
                           0, ox_id, rx_id, 0)
            frames.append(make_frame(ready, nvme_transfer_ready_iu(0, data_bytes),
                                     SOF_I3, EOF_T, "transfer_ready"))

        # Data frames
        sequence = rng.randrange(256)
        offset = 0
        count = 0
        while offset < data_bytes:
            size = min(self.max_data_bytes, data_bytes - offset)
            last = offset + size >= data_bytes
            if write:
                d_id, s_id, context = device, host, 0
            else:
                d_id, s_id, context = host, device, F_CTL_RESPONDER
            f_ctl = context | F_CTL_RELATIVE_OFFSET
            if last:
                f_ctl |= F_CTL_END_SEQUENCE
            header = Header(R_CTL_SOLICITED_DATA, d_id, 0, s_id, TYPE_NVME,
                            f_ctl, sequence, 0, count, ox_id, rx_id, offset)
            payload = bytes(rng.getrandbits(8) for _ in range(size))
            frames.append(make_frame(header, payload,
                                     SOF_I3 if count == 0 else SOF_N3,
                                     EOF_T if last else EOF_N, "data"))
            offset += size
            count += 1

        # Response closes the exchange
        response = Header(R_CTL_COMMAND_STATUS, host, 0, device, TYPE_NVME,
                          F_CTL_RESPONDER | F_CTL_LAST_SEQUENCE
                          | F_CTL_END_SEQUENCE | F_CTL_SEQUENCE_INITIATIVE,
                          rng.randrange(256), 0, 0, ox_id, rx_id, 0)
        frames.append(make_frame(response, nvme_response_iu(command_id),
                                 SOF_I3, EOF_T, "response"))
        for frame in frames:
            frame.info.update(ox_id=ox_id, initiator=host, target=device)
        return frames

    def mix(self, count, frame_bytes=None, write_share=0.5, open_exchanges=4):
        """count frames of interleaved exchanges.

        With frame_bytes, every frame is cut or padded to that length (a
        multiple of 4, at least 28) with its header and CRC kept valid.
        """
        pending = self.pending
        frames = []
        while len(frames) < count:
            while len(pending) < open_exchanges:
                write = self.rng.random() < write_share
                size = self.rng.choice((512, 1024, 4096))
                pending.append(self.exchange(write, size))
            queue = self.rng.choice(pending)
            frame = queue.pop(0)
            if not queue:
                pending.remove(queue)
            if frame_bytes is not None:
                frame = resize(frame, frame_bytes, self.rng)
            frames.append(frame)
        return frames


def resize(frame, length, rng):
    """Same header, codes and label, payload cut or padded to length bytes."""
    if length < MIN_FRAME_BYTES or length % 4:
        raise ValueError("length must be a multiple of 4, at least 28")
    payload = frame.data[HEADER_BYTES:-CRC_BYTES]
    need = length - MIN_FRAME_BYTES
    if len(payload) >= need:
        payload = payload[:need]
    else:
        payload = payload + bytes(rng.getrandbits(8) for _ in range(need - len(payload)))
    result = make_frame(frame.header, payload, frame.sof, frame.eof, frame.label)
    result.info = dict(frame.info)
    return result


def minimum_frame(rng, header=None):
    header = header or Header(R_CTL_COMMAND_STATUS, 0x010100, 0, 0x020100,
                              TYPE_NVME, F_CTL_RESPONDER | F_CTL_END_SEQUENCE,
                              0, 0, 0, rng.randrange(0x10000), 0x0001, 0)
    return make_frame(header, b"", SOF_N3, EOF_N, "minimum")


def maximum_frame(rng, header=None, length=MAX_FC_FRAME_BYTES):
    header = header or Header(R_CTL_SOLICITED_DATA, 0x010100, 0, 0x020100,
                              TYPE_NVME, F_CTL_RESPONDER | F_CTL_RELATIVE_OFFSET,
                              0, 0, 0, rng.randrange(0x10000), 0x0001, 0)
    return padded_frame(header, length, rng, SOF_N3, EOF_N, "maximum")
