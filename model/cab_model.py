"""Reference model of the cluster atom buffer, as seen at its ports and registers.

Clusters are evaluated as soon as their last atom is loaded, and rehoming
reservations are granted in that order. The hardware serves reservations in
an order of its own, so the allocation here matches it only while one
reservation per destination is in progress at a time.

Moves between nodes are modelled at the packets of the router links. The
other node is not modelled here: its packets come in through router_packet,
and the ones for it leave in packets_out. A request waits until the caller
brings its answer or calls timeout, so the model knows nothing of cycles.
"""

SLICES = 4
ENTRIES = 512
DESCRIPTORS = 256
EMPTY_CLASS = 0xFF
ROUTER = 4

KIND_HOME = 0
KIND_MOVED = 1
KIND_DEPARTED = 2
KIND_ARRIVED = 3

REG_ID = 0x00
REG_CTRL = 0x01
REG_CAP = 0x02
REG_TOL = 0x03
REG_X_LO = 0x04
REG_X_MID = 0x05
REG_X_HI = 0x06
REG_Y_LO = 0x07
REG_Y_MID = 0x08
REG_Y_HI = 0x09
REG_INV_DT = 0x0A
REG_BTT_ADDR = 0x0B
REG_BTT_LO = 0x0C
REG_BTT_HI = 0x0D
REG_NODE = 0x0E
REG_STS_CLUSTERS = 0x10
REG_STS_CAPPED = 0x14
REG_STS_MOVES = 0x18
REG_STS_LINK = 0x1C

ID_VALUE = 0x0CAB000A

RESET_REGS = {
    REG_CTRL: 0,
    REG_CAP: 8,
    REG_TOL: 0,
    REG_X_LO: 0x80000000,
    REG_X_MID: 0,
    REG_X_HI: 0x7FFFFFFF,
    REG_Y_LO: 0x80000000,
    REG_Y_MID: 0,
    REG_Y_HI: 0x7FFFFFFF,
    REG_INV_DT: 0,
    REG_BTT_ADDR: 0,
    REG_BTT_LO: 0,
    REG_BTT_HI: 0,
    REG_NODE: 0,
}

REG_MASKS = {
    REG_CTRL: 0x3,
    REG_CAP: 0xFF,
    REG_TOL: 0xFFFF,
    REG_BTT_ADDR: 0xFF,
    REG_NODE: 0xF,
}

# Packet kinds on the router links
MOVE = 0
REQUEST = 1
ANSWER = 2
CANCEL = 3
DONE = 4
PACKET_FLITS = {MOVE: 3, REQUEST: 1, ANSWER: 1, CANCEL: 1, DONE: 1}

LIVE_RESERVATIONS = 8
TIMEOUT_CYCLES = 4096


# Integer helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Constraint arithmetic

def correct_bond(p_a, p_b, q_a, q_b, d2, wa, wb, tol):
    """One bond correction. Returns (passed, da, db) with da and db as (x, y, z)."""
    s = [sat(p_a[c] - p_b[c], 20) for c in range(3)]
    r = [sat(q_a[c] - q_b[c], 20) for c in range(3)]
    s2 = s[0] * s[0] + s[1] * s[1] + s[2] * s[2]
    dot = s[0] * r[0] + s[1] * r[1] + s[2] * r[2]
    e = d2 - s2
    passed = abs(e) <= (d2 * tol) >> 16

    if dot <= 0:
        ka = 0
        kb = 0
    else:
        lead = dot.bit_length() - 1
        if lead >= 15:
            m = dot >> (lead - 15)
        else:
            m = dot << (15 - lead)
        index = (m >> 7) & 255
        y0 = (1 << 23) // (256 + index)
        q0 = (y0 * y0) >> 15
        y1 = min(2 * y0 - ((m * q0) >> 15), 65535)
        ec = sat(e, 32)
        pa = ((ec * wa) >> 12) * y1
        pb = ((ec * wb) >> 12) * y1
        if lead >= 7:
            ka = sat(pa >> (lead - 7), 24)
            kb = sat(pb >> (lead - 7), 24)
        else:
            ka = sat(pa << (7 - lead), 24)
            kb = sat(pb << (7 - lead), 24)

    da = tuple((ka * r[c]) >> 22 for c in range(3))
    db = tuple(-((kb * r[c]) >> 22) for c in range(3))
    return passed, da, db


def bond_weights(inverse_mass_a, inverse_mass_b):
    """Weights of a bond entry from the two inverse masses."""
    total = 2 * (inverse_mass_a + inverse_mass_b)
    wa = int(4096 * inverse_mass_a / total + 0.5)
    wb = int(4096 * inverse_mass_b / total + 0.5)
    return wa, wb


def solve_cluster(positions, references, bonds, cap, tol):
    """Iterates one cluster. bonds holds (pa, pb, d2, wa, wb).

    Returns (final positions, iterations, passed at the last iteration).
    """
    current = [list(p) for p in positions]
    limit = max(cap, 1)
    iteration = 0
    while True:
        iteration += 1
        start = [tuple(p) for p in current]
        all_passed = True
        updates = []
        for pa, pb, d2, wa, wb in bonds:
            passed, da, db = correct_bond(start[pa], start[pb], references[pa], references[pb], d2, wa, wb, tol)
            all_passed = all_passed and passed
            updates.append((pa, pb, da, db))
        for pa, pb, da, db in updates:
            for c in range(3):
                current[pa][c] = wrap32(current[pa][c] + da[c])
                current[pb][c] = wrap32(current[pb][c] + db[c])
        if all_passed or iteration == limit:
            return [tuple(p) for p in current], iteration, all_passed


# Formats

def pack_record(x, y, z, atom_id, mass_class):
    return ((mass_class & 0xFF) << 120) | ((atom_id & 0xFFFFFF) << 96) | ((z & 0xFFFFFFFF) << 64) | ((y & 0xFFFFFFFF) << 32) | (x & 0xFFFFFFFF)


def unpack_record(word):
    x = wrap32(field(word, 0, 32))
    y = wrap32(field(word, 32, 32))
    z = wrap32(field(word, 64, 32))
    return (x, y, z), field(word, 96, 24), field(word, 120, 8)


def pack_bond(d2, wa, wb, pa=0, pb=0):
    return (pb << 62) | (pa << 60) | (wb << 48) | (wa << 36) | d2


def unpack_bond(word):
    return field(word, 60, 2), field(word, 62, 2), field(word, 0, 36), field(word, 36, 12), field(word, 48, 12)


def pack_descriptor(entries, nbonds, dest_index=0, dest=0, from_router=0):
    word = 0
    for i, entry in enumerate(entries):
        word |= (entry & 0x1FF) << (9 * i)
    word |= len(entries) << 36
    word |= nbonds << 39
    word |= (dest_index & 0xFF) << 52
    word |= (dest & 0x7) << 60
    word |= (from_router & 1) << 63
    return word


def unpack_descriptor(word):
    natoms = field(word, 36, 3)
    entries = [field(word, 9 * i, 9) for i in range(4)]
    return entries[:natoms], field(word, 39, 2)


def pack_command(opcode, slice_index, index, payload):
    return (opcode << 120) | (slice_index << 118) | ((index & 0x1FF) << 108) | (payload & 0xFFFFFFFFFFFFFFFF)


def make_tag(slice_index, entry):
    return (slice_index << 9) | entry


def pack_packet(descriptor, bond_words, records):
    """Three 256-bit flits of a rehoming packet."""
    bonds = list(bond_words) + [0] * (3 - len(bond_words))
    refs = list(records) + [0] * (4 - len(records))
    flit0 = descriptor | (bonds[0] << 64) | (bonds[1] << 128) | (bonds[2] << 192)
    flit1 = refs[0] | (refs[1] << 128)
    flit2 = refs[2] | (refs[3] << 128)
    return [flit0, flit1, flit2]


def pack_header(kind, source_bits, tag, requester_slice, requester_node, sender=0, grant=0):
    """First 64 bits of a packet on the router links."""
    word = source_bits & ((1 << 41) - 1)
    word |= (kind & 7) << 41
    word |= (grant & 1) << 44
    word |= (tag & 1) << 45
    word |= (requester_slice & 3) << 46
    word |= (requester_node & 0xF) << 48
    word |= (sender & 0xF) << 52
    word |= ROUTER << 60
    return word


def unpack_header(word):
    return {
        "source_bits": field(word, 0, 41),
        "kind": field(word, 41, 3),
        "grant": field(word, 44, 1),
        "tag": field(word, 45, 1),
        "slice": field(word, 46, 2),
        "node": field(word, 48, 4),
        "sender": field(word, 52, 4),
    }


def short_packet(header, record):
    """A request, answer, cancel or done: one flit with atom 0's record."""
    return [header | (record << 64)]


def packet_kind(flits):
    return field(flits[0], 41, 3)


def packet_atom_id(flits):
    """Atom 0's global id, by which the testbench matches packets."""
    if packet_kind(flits) == MOVE:
        return field(flits[1], 96, 24)
    return field(flits[0], 64 + 96, 24)


def with_fields(header, **changes):
    """The header with some of its fields replaced."""
    values = unpack_header(header)
    values.update(changes)
    return pack_header(values["kind"], values["source_bits"], values["tag"], values["slice"], values["node"], values["sender"], values["grant"])


class Requester:
    """The source top's requester of one slice."""

    def __init__(self):
        self.state = "idle"
        self.tag = 0
        self.header = 0
        self.record = 0
        self.cluster = None
        self.pending = None


class LiveReservation:
    def __init__(self, slice_index, entries, descriptor, tag, atom_id):
        self.slice_index = slice_index
        self.entries = entries
        self.descriptor = descriptor
        self.tag = tag
        self.atom_id = atom_id


class Result:
    def __init__(self, kind, slice_index, entry, record, last=False):
        self.kind = kind
        self.last = last
        self.tag = make_tag(slice_index, entry)
        self.record = record

    @property
    def atom_id(self):
        return field(self.record, 96, 24)


class Cluster:
    def __init__(self, entries, nbonds):
        self.entries = list(entries)
        self.nbonds = nbonds
        self.has_reference = False


class Slice:
    def __init__(self, index):
        self.index = index
        self.clear()
        self.bond = [0] * ENTRIES
        self.current = [0] * ENTRIES
        self.reference = [0] * ENTRIES
        self.clusters = 0
        self.capped = 0
        self.moves = 0

    def clear(self):
        self.descriptor = [None] * DESCRIPTORS
        self.owner = [None] * ENTRIES
        self.occupied = [False] * ENTRIES
        self.loaded = [False] * ENTRIES
        self.taken = set()
        self.taken_descriptors = set()

    def free_entries(self):
        return [e for e in range(ENTRIES) if self.owner[e] is None and not self.occupied[e] and e not in self.taken]

    def reserve(self, count):
        free = self.free_entries()
        descriptors = [d for d in range(DESCRIPTORS) if self.descriptor[d] is None and d not in self.taken_descriptors]
        if len(free) < count or not descriptors:
            return None
        return free[:count], descriptors[0]

    def write_descriptor(self, index, entries, nbonds, has_reference=False):
        old = self.descriptor[index]
        if old is not None:
            for entry in old.entries:
                if self.owner[entry] == index:
                    self.owner[entry] = None
        cluster = Cluster(entries, nbonds)
        cluster.has_reference = has_reference
        self.descriptor[index] = cluster
        for entry in entries:
            self.owner[entry] = index
            self.occupied[entry] = False
            self.loaded[entry] = False

    def take(self, entries, descriptor):
        self.taken.update(entries)
        self.taken_descriptors.add(descriptor)

    def give_back(self, entries, descriptor):
        self.taken.difference_update(entries)
        self.taken_descriptors.discard(descriptor)

    def release(self, index):
        cluster = self.descriptor[index]
        for entry in cluster.entries:
            self.owner[entry] = None
            self.occupied[entry] = False
            self.loaded[entry] = False
        self.descriptor[index] = None


class CabModel:
    def __init__(self):
        self.btt = [0] * 256
        self.slices = [Slice(s) for s in range(SLICES)]
        self.reset()

    # Resets

    def reset(self):
        """Core reset: registers, descriptors, entries and counters. Memories keep their words."""
        self.regs = dict(RESET_REGS)
        for s in self.slices:
            s.clear()
            s.clusters = 0
            s.capped = 0
            s.moves = 0
        self.beat_count = 0
        self.link_up = True
        self.inbound = []
        self.results = []
        self.packets_out = []
        self.requesters = [Requester() for _ in range(SLICES)]
        self.parked = [None] * SLICES
        self.ask_order = list(range(SLICES))
        self.live = {}
        self.outbound_room = True
        self.dropped = []

    # Registers

    def ring_write(self, address, data):
        data &= 0xFFFFFFFF
        if address not in self.regs:
            return
        if address == REG_CTRL and self.regs[REG_CTRL] & 1 and not data & 1:
            self.beat_count = 0
        self.regs[address] = data & REG_MASKS.get(address, 0xFFFFFFFF)
        if address == REG_BTT_HI:
            word = (self.regs[REG_BTT_HI] << 32) | self.regs[REG_BTT_LO]
            self.btt[self.regs[REG_BTT_ADDR]] = word
            self.regs[REG_BTT_ADDR] = (self.regs[REG_BTT_ADDR] + 1) & 0xFF

    def ring_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in self.regs:
            return self.regs[address]
        if REG_STS_CLUSTERS <= address < REG_STS_CLUSTERS + 4:
            return self.slices[address - REG_STS_CLUSTERS].clusters & 0xFFFF
        if REG_STS_CAPPED <= address < REG_STS_CAPPED + 4:
            return self.slices[address - REG_STS_CAPPED].capped & 0xFFFF
        if REG_STS_MOVES <= address < REG_STS_MOVES + 4:
            return self.slices[address - REG_STS_MOVES].moves & 0xFFFF
        if address == REG_STS_LINK:
            return int(self.link_up) | (int(bool(self.inbound)) << 1)
        return 0

    def reg_signed(self, address):
        return wrap32(self.regs[address])

    # Integrator input

    def beat(self, data):
        """One beat on int_in_. Returns the results that it causes, in model order."""
        start = len(self.results)
        records = [field(data, 128 * i, 128) for i in range(4)]
        if self.regs[REG_CTRL] & 1:
            for record in records:
                self.command(record)
        else:
            slice_index = self.beat_count % 4
            base = 4 * (self.beat_count // 4)
            self.beat_count = (self.beat_count + 1) % 512
            for i, record in enumerate(records):
                self.load(self.slices[slice_index], base + i, record)
        return self.results[start:]

    def command(self, record):
        opcode = field(record, 120, 8)
        s = self.slices[field(record, 118, 2)]
        if opcode == 0x01:
            entries, nbonds = unpack_descriptor(field(record, 0, 64))
            s.write_descriptor(field(record, 108, 8), entries, nbonds)
        elif opcode == 0x02:
            entry = field(record, 108, 9)
            bond_type = field(record, 0, 8)
            pa = field(record, 8, 2)
            pb = field(record, 10, 2)
            word = self.btt[bond_type] & ((1 << 60) - 1)
            s.bond[entry] = word | (pa << 60) | (pb << 62)
        elif opcode == 0x03:
            s.clear()
            for key in [k for k, v in self.live.items() if v.slice_index == s.index]:
                del self.live[key]

    def load(self, s, entry, record):
        index = s.owner[entry]
        if index is not None:
            s.current[entry] = record
            s.loaded[entry] = True
            cluster = s.descriptor[index]
            if all(s.loaded[e] for e in cluster.entries):
                self.run_cluster(s, index)
        elif field(record, 120, 8) == EMPTY_CLASS:
            if entry not in s.taken:
                s.occupied[entry] = False
        else:
            s.occupied[entry] = True
            self.results.append(Result(KIND_HOME, s.index, entry, record))

    # Clusters

    def run_cluster(self, s, index):
        cluster = s.descriptor[index]
        for entry in cluster.entries:
            s.loaded[entry] = False
        loads = [s.current[e] for e in cluster.entries]
        positions = [unpack_record(r)[0] for r in loads]
        if cluster.has_reference:
            references = [unpack_record(s.reference[e])[0] for e in cluster.entries]
        else:
            references = positions
        bonds = []
        for b in range(cluster.nbonds):
            pa, pb, d2, wa, wb = unpack_bond(s.bond[cluster.entries[b]])
            bonds.append((pa, pb, d2, wa, wb))
        final, _, passed = solve_cluster(positions, references, bonds, self.regs[REG_CAP], self.regs[REG_TOL])
        records = []
        for (x, y, z), load in zip(final, loads):
            _, atom_id, mass_class = unpack_record(load)
            records.append(pack_record(x, y, z, atom_id, mass_class))

        s.clusters += 1
        if not passed:
            s.capped += 1

        destination = self.home_of(final[0]) if self.regs[REG_CTRL] & 2 else s.index
        if destination != s.index and self.parked[s.index] is None:
            if destination == ROUTER:
                if self.ask_router(s, index, records):
                    return
            elif self.rehome(s, index, destination, records):
                return
        self.stay_home(s, index, records)

    def stay_home(self, s, index, records):
        cluster = s.descriptor[index]
        for n, (entry, record) in enumerate(zip(cluster.entries, records)):
            s.reference[entry] = record
            self.results.append(Result(KIND_HOME, s.index, entry, record, n == len(records) - 1))
        cluster.has_reference = True

    def home_of(self, position):
        x, y = position[0], position[1]
        if x < self.reg_signed(REG_X_LO) or x >= self.reg_signed(REG_X_HI):
            return ROUTER
        if y < self.reg_signed(REG_Y_LO) or y >= self.reg_signed(REG_Y_HI):
            return ROUTER
        east = x >= self.reg_signed(REG_X_MID)
        north = y >= self.reg_signed(REG_Y_MID)
        if north:
            return 1 if east else 0
        return 3 if east else 2

    def rehome(self, s, index, destination, records):
        cluster = s.descriptor[index]
        bond_words = [s.bond[cluster.entries[b]] for b in range(cluster.nbonds)]
        target = self.slices[destination]
        grant = target.reserve(len(cluster.entries))
        if grant is None:
            return False
        entries, new_index = grant
        target.write_descriptor(new_index, entries, cluster.nbonds, has_reference=True)
        for b, word in enumerate(bond_words):
            target.bond[entries[b]] = word
        for n, (entry, record) in enumerate(zip(entries, records)):
            target.reference[entry] = record
            self.results.append(Result(KIND_MOVED, destination, entry, record, n == len(records) - 1))
        s.moves += 1
        s.release(index)
        return True

    # Moves between nodes, source side

    def node(self):
        return self.regs[REG_NODE]

    def source_bits(self, s, index):
        cluster = s.descriptor[index]
        return pack_descriptor(cluster.entries, cluster.nbonds) & ((1 << 41) - 1)

    def ask_router(self, s, index, records):
        """A cluster for the router parks and asks, or is refused at once and stays."""
        requester = self.requesters[s.index]
        if requester.state != "idle" or not (self.link_up and self.outbound_room):
            return False
        self.parked[s.index] = (index, records)
        self.send_request(s.index)
        return True

    def send_request(self, slice_index):
        requester = self.requesters[slice_index]
        index, records = self.parked[slice_index]
        requester.header = pack_header(REQUEST, self.source_bits(self.slices[slice_index], index), requester.tag, slice_index, self.node())
        requester.record = records[0]
        requester.state = "waiting"
        self.packets_out.append(short_packet(requester.header, requester.record))

    def requester_matches(self, header, record, state):
        fields = unpack_header(header)
        if fields["node"] != self.node():
            return None
        requester = self.requesters[fields["slice"]]
        if requester.state != state or requester.tag != fields["tag"]:
            return None
        if field(requester.record, 96, 24) != field(record, 96, 24):
            return None
        return fields["slice"]

    def finish_request(self, slice_index):
        requester = self.requesters[slice_index]
        requester.state = "idle"
        requester.tag ^= 1
        self.parked[slice_index] = None

    def take_answer(self, header, record):
        fields = unpack_header(header)
        slice_index = self.requester_matches(header, record, "waiting")
        if slice_index is None:
            if fields["grant"] and self.requester_matches(header, record, "cancelling") is None:
                self.packets_out.append(short_packet(with_fields(header, kind=CANCEL, grant=0, sender=0), record))
            else:
                self.dropped.append(("answer", fields))
            return
        s = self.slices[slice_index]
        index, records = self.parked[slice_index]
        requester = self.requesters[slice_index]
        if fields["grant"]:
            cluster = s.descriptor[index]
            bond_words = [s.bond[cluster.entries[b]] for b in range(cluster.nbonds)]
            move_header = with_fields(requester.header, kind=MOVE, sender=fields["sender"])
            self.packets_out.append(pack_packet(move_header, bond_words, records))
            for n, (entry, result) in enumerate(zip(cluster.entries, records)):
                self.results.append(Result(KIND_DEPARTED, s.index, entry, result, n == len(records) - 1))
            s.moves += 1
            s.release(index)
        else:
            self.stay_home(s, index, records)
        self.finish_request(slice_index)

    def timeout(self, slice_index):
        """The requester's 4096 cycles ran out: refuse the slice and cancel."""
        requester = self.requesters[slice_index]
        assert requester.state == "waiting"
        index, records = self.parked[slice_index]
        self.stay_home(self.slices[slice_index], index, records)
        self.parked[slice_index] = None
        requester.state = "cancelling"
        self.send_cancel(slice_index)

    def send_cancel(self, slice_index):
        requester = self.requesters[slice_index]
        assert requester.state == "cancelling"
        self.packets_out.append(short_packet(with_fields(requester.header, kind=CANCEL), requester.record))

    def take_done(self, header, record):
        slice_index = self.requester_matches(header, record, "cancelling")
        if slice_index is None:
            self.dropped.append(("done", unpack_header(header)))
            return
        requester = self.requesters[slice_index]
        requester.state = "idle"
        requester.tag ^= 1

    # Moves between nodes, destination side

    def take_request(self, header, record):
        fields = unpack_header(header)
        key = (fields["node"], fields["slice"])
        natoms = field(fields["source_bits"], 36, 3)
        atom_id = field(record, 96, 24)
        grant = 0
        live = self.live.get(key)
        if not self.regs[REG_CTRL] & 2:
            pass
        elif live is not None and len(live.entries) == natoms:
            live.tag = fields["tag"]
            live.atom_id = atom_id
            grant = 1
        else:
            if live is not None:
                self.end_reservation(key)
            if len(self.live) < LIVE_RESERVATIONS:
                for slice_index in self.ask_order:
                    target = self.slices[slice_index]
                    reserved = target.reserve(natoms)
                    if reserved is not None:
                        entries, descriptor = reserved
                        target.take(entries, descriptor)
                        self.live[key] = LiveReservation(slice_index, entries, descriptor, fields["tag"], atom_id)
                        grant = 1
                        break
        self.packets_out.append(short_packet(with_fields(header, kind=ANSWER, sender=self.node(), grant=grant), record))

    def end_reservation(self, key):
        """Gives a live reservation back to its slice (the release packet)."""
        live = self.live.pop(key)
        self.slices[live.slice_index].give_back(live.entries, live.descriptor)

    def take_cancel(self, header, record):
        fields = unpack_header(header)
        key = (fields["node"], fields["slice"])
        live = self.live.get(key)
        if live is not None and live.tag == fields["tag"] and live.atom_id == field(record, 96, 24):
            self.end_reservation(key)
        self.packets_out.append(short_packet(with_fields(header, kind=DONE, sender=self.node()), record))

    def take_move(self, flits):
        fields = unpack_header(field(flits[0], 0, 64))
        key = (fields["node"], fields["slice"])
        live = self.live.get(key)
        if fields["sender"] != self.node() or live is None:
            self.dropped.append(("move", fields))
            return
        del self.live[key]
        target = self.slices[live.slice_index]
        target.give_back(live.entries, live.descriptor)
        nbonds = field(fields["source_bits"], 39, 2)
        target.write_descriptor(live.descriptor, live.entries, nbonds, has_reference=True)
        for b in range(nbonds):
            target.bond[live.entries[b]] = field(flits[0], 64 * (b + 1), 64)
        refs = [field(flits[1], 0, 128), field(flits[1], 128, 128), field(flits[2], 0, 128), field(flits[2], 128, 128)]
        for n, (entry, record) in enumerate(zip(live.entries, refs)):
            target.reference[entry] = record
            self.results.append(Result(KIND_ARRIVED, target.index, entry, record, n == len(live.entries) - 1))

    # Router

    def router_packet(self, flits):
        """A whole packet from the router, taken at the inbound head."""
        if not self.link_up:
            return
        header = field(flits[0], 0, 64)
        record = field(flits[0], 64, 128)
        kind = packet_kind(flits)
        if kind == MOVE:
            self.take_move(flits)
        elif kind == REQUEST:
            self.take_request(header, record)
        elif kind == ANSWER:
            self.take_answer(header, record)
        elif kind == CANCEL:
            self.take_cancel(header, record)
        elif kind == DONE:
            self.take_done(header, record)
        else:
            self.dropped.append(("kind", kind))

    def link_down(self):
        self.link_up = False
        self.inbound = []
