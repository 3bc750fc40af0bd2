"""Ramie-XSW packet reference model"""

from collections import deque
from dataclasses import dataclass, field

ADAPTERS = 8
HOPIDS = 64
BLOCKS = 128
MAX_LENGTH = 256
CREDIT_MAX = 63
COUNTER_MAX = 0xFFFF
TOP_HOP = 4

OK, BUSY, ERROR = 0, 1, 2

BAD_HEC, UNSUPPORTED, UNCONFIGURED, TOO_LONG, NO_ROOM, MISMATCH, UNMAPPED_CREDIT = range(7)
DROP_NAMES = ("bad HEC", "unsupported HopID", "unconfigured HopID", "length over 256", "no room")
CREDIT_RETURNING_DROPS = (UNCONFIGURED, TOO_LONG, NO_ROOM)

PARTITION_IDENTITY = 0x5258_0001
TOP_IDENTITY = 0x5258_0000


def crc8(bits_31_8):
    crc = 0
    for position in range(23, -1, -1):
        feedback = ((bits_31_8 >> position) & 1) ^ (crc >> 7)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def make_header(hopid, length, reserved=0):
    upper = ((hopid & 0x7FF) << 13) | ((length & 0x1FF) << 4) | (reserved & 0xF)
    return (upper << 8) | crc8(upper)


def header_fields(header):
    return {
        "hopid": (header >> 21) & 0x7FF,
        "length": (header >> 12) & 0x1FF,
        "hec": header & 0xFF,
        "hec_ok": crc8((header >> 8) & 0xFFFFFF) == header & 0xFF,
    }


def packet_beats(length):
    return 1 + (length + 15) // 16


def blocks_needed(beats):
    return (beats + 3) // 4


@dataclass
class TableEntry:
    egress: int = 0
    egress_hopid: int = 0
    slot: int = 0
    priority: int = 0
    weight: int = 0

    def encode(self):
        return ((self.egress & 7) << 22 | (self.egress_hopid & 0x3F) << 16
                | (self.slot & 0x1F) << 11 | (self.priority & 7) << 8 | (self.weight & 0xFF))

    @classmethod
    def decode(cls, data):
        return cls((data >> 22) & 7, (data >> 16) & 0x3F, (data >> 11) & 0x1F,
                   (data >> 8) & 7, data & 0xFF)


@dataclass
class QueuedPacket:
    ingress: int
    ingress_hopid: int
    entry: TableEntry
    beats: list

    @property
    def blocks(self):
        return blocks_needed(len(self.beats))


@dataclass
class Slot:
    queue: deque = field(default_factory=deque)
    owner_hopid: int = 0
    owner_valid: bool = False


@dataclass
class Side:
    path_slots: int
    table: list = field(default_factory=lambda: [TableEntry() for _ in range(HOPIDS)])
    table_valid: list = field(default_factory=lambda: [False] * HOPIDS)
    table_written: list = field(default_factory=lambda: [False] * HOPIDS)
    reverse_map: list = field(default_factory=lambda: [None] * HOPIDS)
    counters: list = field(default_factory=lambda: [0] * 7)
    free_blocks: int = BLOCKS
    slots: list = None

    def __post_init__(self):
        self.slots = [Slot() for _ in range(self.path_slots)]

    def count(self, counter):
        self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + 1)

    def slot_packets(self, slot):
        return len(self.slots[slot].queue)


@dataclass
class Sent:
    ingress: int
    ingress_hopid: int
    egress: int
    egress_hopid: int
    beats: list


class RamieModel:
    def __init__(self, path_slots=16):
        self.path_slots = path_slots
        self.reset()

    # Reset

    def reset(self):
        tables = [side.table for side in getattr(self, "sides", [])]
        self.sides = [Side(self.path_slots) for _ in range(ADAPTERS)]

        # keep the SRAM words, which a core reset does not clear
        for side, table in zip(self.sides, tables):
            side.table = table

        self.credit = {}
        self.path_egress = {}
        self.discarded_returns = 0
        self.rx_credit_returns = []
        self.sent = []
        self.round_robin = 0

    # Ingress

    def rx_packet(self, adapter, beats):
        """Take one packet, `beats` ending with the beat that carries last."""
        side = self.sides[adapter]
        header = beats[0] & 0xFFFF_FFFF
        fields = header_fields(header)
        hopid = fields["hopid"]
        length = fields["length"]
        declared = packet_beats(length)

        # check the drop causes in order
        if not fields["hec_ok"]:
            return self._drop(side, adapter, BAD_HEC, None)
        if hopid >= HOPIDS:
            return self._drop(side, adapter, UNSUPPORTED, None)
        if not side.table_valid[hopid]:
            return self._drop(side, adapter, UNCONFIGURED, hopid)
        if length > MAX_LENGTH:
            return self._drop(side, adapter, TOO_LONG, hopid)
        if side.free_blocks < blocks_needed(declared):
            if len(beats) != declared:
                side.count(MISMATCH)
            return self._drop(side, adapter, NO_ROOM, hopid)

        # frame by the declared length
        if len(beats) != declared:
            side.count(MISMATCH)
        payload = list(beats[1:declared]) + [0] * max(0, declared - len(beats))

        # rewrite the header
        entry = side.table[hopid]
        out_header = make_header(entry.egress_hopid, length)

        slot = side.slots[entry.slot]
        slot.queue.append(QueuedPacket(adapter, hopid, entry, [out_header] + payload))
        side.free_blocks -= blocks_needed(declared)
        self.path_egress[(adapter, entry.slot)] = entry.egress
        return "accepted"

    def _drop(self, side, adapter, cause, hopid):
        side.count(cause)
        if cause in CREDIT_RETURNING_DROPS:
            self.rx_credit_returns.append((adapter, hopid))
        return DROP_NAMES[cause]

    # Egress

    def eligible_paths(self):
        paths = []
        for adapter, side in enumerate(self.sides):
            for slot_number, slot in enumerate(side.slots):
                if slot.queue and self.credit.get((adapter, slot_number), 0) > 0:
                    paths.append((adapter, slot_number))
        return paths

    def send(self, path):
        """Send the head packet of `path` if it holds a credit."""
        adapter, slot_number = path
        side = self.sides[adapter]
        slot = side.slots[slot_number]
        if not slot.queue or self.credit.get(path, 0) == 0:
            return None

        self.credit[path] -= 1
        packet = slot.queue.popleft()
        side.free_blocks += packet.blocks

        # return the ingress credit to the slot owner
        self.rx_credit_returns.append((adapter, slot.owner_hopid))

        sent = Sent(adapter, packet.ingress_hopid, packet.entry.egress,
                    packet.entry.egress_hopid, packet.beats)
        self.sent.append(sent)
        return sent

    def run(self, limit=10_000):
        """Send until no path is eligible, round robin over paths."""
        count = 0
        while count < limit:
            paths = self.eligible_paths()
            if not paths:
                break
            self.round_robin = (self.round_robin + 1) % len(paths)
            self.send(paths[self.round_robin])
            count += 1
        return count

    def tx_credit(self, adapter, egress_hopid):
        side = self.sides[adapter]
        mapped = side.reverse_map[egress_hopid]
        if mapped is None:
            side.count(UNMAPPED_CREDIT)
            return False
        if self.path_egress.get(mapped, 0) != adapter:
            self.discarded_returns = min(COUNTER_MAX, self.discarded_returns + 1)
            return False
        self.credit[mapped] = min(CREDIT_MAX, self.credit.get(mapped, 0) + 1)
        return True

    # Configuration ring

    @staticmethod
    def hop_adapters(hop):
        pair = 3 - hop
        return 2 * pair, 2 * pair + 1

    def ring_write(self, hop, address, data):
        if hop == TOP_HOP:
            return self._top_write(address, data)
        return self._partition_write(hop, address, data)

    def ring_read(self, hop, address):
        if hop == TOP_HOP:
            return self._top_read(address)
        return self._partition_read(hop, address)

    def _decode_partition(self, hop, address):
        lane, proto = self.hop_adapters(hop)
        group = address & 0xF000
        offset = address & 0x0FFF
        if group in (0x0000, 0x2000) and offset < HOPIDS:
            return ("table" if group == 0x0000 else "map"), lane, offset
        if group in (0x1000, 0x3000) and offset < HOPIDS:
            return ("table" if group == 0x1000 else "map"), proto, offset
        if group in (0x4000, 0x5000):
            adapter = lane if group == 0x4000 else proto
            if offset < 8:
                return "counter", adapter, offset
            if 0x100 <= offset < 0x100 + self.path_slots:
                return "slot", adapter, offset - 0x100
        if address == 0xF000:
            return "identity", None, None
        return None, None, None

    def _partition_write(self, hop, address, data):
        kind, adapter, index = self._decode_partition(hop, address)
        if kind == "table":
            return self.write_table(adapter, index, data)
        if kind == "map":
            side = self.sides[adapter]
            if data >> 31 & 1:
                side.reverse_map[index] = ((data >> 8) & 7, data & 0x1F)
            else:
                side.reverse_map[index] = None
            return OK
        if kind == "counter" and index < 7 and data == 0:
            self.sides[adapter].counters[index] = 0
            return OK
        return ERROR

    def _partition_read(self, hop, address):
        kind, adapter, index = self._decode_partition(hop, address)
        if kind is None:
            return ERROR, 0
        if kind == "identity":
            return OK, PARTITION_IDENTITY
        side = self.sides[adapter]
        if kind == "table":
            if not side.table_written[index]:
                return OK, 0
            return OK, side.table_valid[index] << 31 | side.table[index].encode()
        if kind == "map":
            mapped = side.reverse_map[index]
            if mapped is None:
                return OK, 0
            return OK, 1 << 31 | mapped[0] << 8 | mapped[1]
        if kind == "counter":
            if index == 7:
                return OK, side.free_blocks
            return OK, side.counters[index]
        slot = side.slots[index]
        return OK, (slot.owner_valid << 16 | slot.owner_hopid << 8
                    | min(len(slot.queue), 31))

    def write_table(self, adapter, hopid, data):
        side = self.sides[adapter]
        entry = TableEntry.decode(data)
        valid = bool(data >> 31 & 1)

        # refuse a valid write that would reuse a slot too early
        if valid:
            if entry.slot >= self.path_slots:
                return ERROR
            for other in range(HOPIDS):
                if other != hopid and side.table_valid[other] and side.table[other].slot == entry.slot:
                    return ERROR
            if side.slot_packets(entry.slot):
                return ERROR
            if side.table_valid[hopid] and side.slot_packets(side.table[hopid].slot):
                return ERROR

        side.table[hopid] = entry
        side.table_valid[hopid] = valid
        side.table_written[hopid] = True
        if valid:
            side.slots[entry.slot].owner_hopid = hopid
            side.slots[entry.slot].owner_valid = True
        return OK

    def _top_path(self, offset):
        adapter, slot = offset >> 5, offset & 0x1F
        if slot >= self.path_slots:
            return None
        return adapter, slot

    def _top_write(self, address, data):
        if address < 0x100:
            path = self._top_path(address)
            if path is None:
                return ERROR
            self.credit[path] = data & 0x3F
            return OK
        if address == 0x300 and data == 0:
            self.discarded_returns = 0
            return OK
        if 0x500 <= address < 0x500 + ADAPTERS:
            return OK
        return ERROR

    def _top_read(self, address):
        if address < 0x100 or 0x100 <= address < 0x200:
            path = self._top_path(address & 0xFF)
            if path is None:
                return ERROR, 0
            if address < 0x100:
                return OK, self.credit.get(path, 0)
            queue = self.sides[path[0]].slots[path[1]].queue
            head_beats = len(queue[0].beats) if queue else 0
            egress = self.path_egress.get(path, 0)
            return OK, egress << 11 | bool(queue) << 10 | head_beats << 5 | min(len(queue), 31)
        if 0x200 <= address < 0x200 + ADAPTERS or 0x500 <= address < 0x500 + ADAPTERS:
            return OK, 0
        if address == 0x300:
            return OK, self.discarded_returns
        if address == 0xF000:
            return OK, TOP_IDENTITY
        return ERROR, 0
