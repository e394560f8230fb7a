"""Reference model of the muon overlap resolver, bit-accurate at its ports."""

SLOTS = 8
SECTORS = 4
LANES = 4

ID_VALUE = 0x4D4F5201
THRESH_DEFAULT = 0x208

ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_STATUS = 0x0002
ADDR_THRESH = 0x0003
ADDR_TABLE = 0x1000

STATUS_PAUSED = 0x1
STATUS_REJECTED = 0x2
STATUS_FRAME_ERROR = 0x4


# candidate word

def make_candidate(hits, pt=0, phi=0, eta=0, quality=0, charge=0):
    assert 0 <= hits < (1 << 40)
    assert 0 <= pt < 128 and 0 <= phi < 256 and 0 <= eta < 32
    assert 0 <= quality < 8 and charge in (0, 1)
    return (hits
            | pt << 40
            | phi << 47
            | eta << 55
            | quality << 60
            | charge << 63)


def hits_of(word):
    return word & ((1 << 40) - 1)


def pt_of(word):
    return (word >> 40) & 0x7F


def phi_of(word):
    return (word >> 47) & 0xFF


def eta_of(word):
    return (word >> 55) & 0x1F


def quality_of(word):
    return (word >> 60) & 0x7


def charge_of(word):
    return (word >> 63) & 0x1


def hit_bits(layer_tubes):
    """Bitmap from (layer, tube) pairs."""
    bitmap = 0
    for layer, tube in layer_tubes:
        assert 0 <= layer < 8 and 0 <= tube < 5
        bitmap |= 1 << (5 * layer + tube)
    return bitmap


def station_pattern(hits):
    pattern = 0
    for station in range(4):
        if (hits >> (10 * station)) & 0x3FF:
            pattern |= 1 << station
    return pattern


def station_count(hits):
    return bin(station_pattern(hits)).count("1")


# resolver rules

def is_duplicate(hits_a, hits_b, fraction):
    shared = bin(hits_a & hits_b).count("1")
    smaller = min(bin(hits_a).count("1"), bin(hits_b).count("1"))
    return shared >= 1 and 16 * shared >= fraction * smaller


def outranks(slot_a, word_a, slot_b, word_b):
    key_a = (quality_of(word_a), pt_of(word_a), -slot_a)
    key_b = (quality_of(word_b), pt_of(word_b), -slot_b)
    return key_a > key_b


def slot_is_empty(word, beat_valid, min_stations):
    hits = hits_of(word)
    return (not beat_valid) or hits == 0 or station_count(hits) < min_stations


def table_index(pattern, word):
    return (pattern << 6) | (charge_of(word) << 5) | (pt_of(word) >> 2)


def resolve_sector(words, beat_valid, fraction, min_stations):
    """Survivors of one sector's crossing.

    words holds the eight slot words, beat_valid the link's valid on beats 0
    and 1. Returns a list of eight entries, None for a slot that does not
    survive, else a dict with the final hits, station pattern and table index.
    """
    assert len(words) == SLOTS
    present = [not slot_is_empty(words[slot], beat_valid[slot // 4], min_stations)
               for slot in range(SLOTS)]

    # rank order, highest first
    order = [slot for slot in range(SLOTS) if present[slot]]
    order.sort(key=lambda slot: (-quality_of(words[slot]), -pt_of(words[slot]), slot))

    # survivor chain
    survivors = []
    for slot in order:
        removed = any(is_duplicate(hits_of(words[slot]), hits_of(words[other]), fraction)
                      for other in survivors)
        if not removed:
            survivors.append(slot)

    # reassignment
    result = [None] * SLOTS
    taken = 0
    for slot in survivors:
        final = hits_of(words[slot]) & ~taken
        taken |= hits_of(words[slot])
        pattern = station_pattern(final)
        result[slot] = {
            "final": final,
            "pattern": pattern,
            "index": table_index(pattern, words[slot]),
        }
    return result


# lookup, sort and result words

def result_word(word, table_pt, sector, pattern):
    return ((1 << 31)
            | (table_pt & 0xFF) << 23
            | phi_of(word) << 15
            | eta_of(word) << 10
            | quality_of(word) << 7
            | charge_of(word) << 6
            | sector << 4
            | pattern)


def link_crossing(valid, crossing):
    """Crossing number of one link, or None when the link is not valid."""
    if valid[0]:
        return crossing[0]
    if valid[1]:
        return crossing[1]
    return None


class Crossing:
    """One crossing as seen on the four links.

    words[k][slot] is link k's candidate word, valid[k] and crossing[k] hold
    the link's valid and crossing number on beats 0 and 1.
    """

    def __init__(self, words, valid, crossing):
        self.words = words
        self.valid = valid
        self.crossing = crossing

    def beat_data(self, link, beat):
        data = 0
        for lane in range(LANES):
            data |= self.words[link][4 * beat + lane] << (64 * lane)
        return data


def resolve_crossing(crossing, fraction, min_stations, tables):
    """Result of one accepted crossing.

    tables[s] maps a table index to the 8-bit value of sector s. Returns
    (res_valid, res_crossing, [eight result words], used) where used is a set
    of (sector, index) pairs that the lookup read.
    """
    entries = []
    used = set()
    for sector in range(SECTORS):
        survivors = resolve_sector(crossing.words[sector], crossing.valid[sector],
                                   fraction, min_stations)
        for slot, survivor in enumerate(survivors):
            if survivor is None:
                continue
            used.add((sector, survivor["index"]))
            table_pt = tables[sector].get(survivor["index"]) if tables is not None else None
            entries.append((sector, slot, survivor, table_pt))

    words = [0] * 8
    if tables is not None:
        entries.sort(key=lambda entry: (-entry[3], entry[0], entry[1]))
        for rank, (sector, slot, survivor, table_pt) in enumerate(entries[:8]):
            words[rank] = result_word(crossing.words[sector][slot], table_pt, sector,
                                      survivor["pattern"])

    res_valid = 0
    res_crossing = 0
    for link in range(SECTORS):
        number = link_crossing(crossing.valid[link], crossing.crossing[link])
        if number is not None:
            res_valid = 1
            res_crossing = number
            break
    return res_valid, res_crossing, words, used


def result_beats(res_valid, res_crossing, words):
    """The two result beats as (res_first, res_valid, res_crossing, res_data)."""
    beats = []
    for beat in range(2):
        data = 0
        for lane in range(4):
            data |= words[4 * beat + lane] << (32 * lane)
        beats.append((1 if beat == 0 else 0, res_valid, res_crossing, data))
    return beats


# framing

UNFRAMED = "unframed"
EXPECT_BEAT0 = "expect0"
EXPECT_BEAT1 = "expect1"


class Framing:
    """The core's two-cycle frame, one step per clk cycle out of reset."""

    def __init__(self, state=UNFRAMED):
        self.state = state

    def step(self, strobe):
        """Returns (role, error, discard) for the cycle.

        role is None (ignored), 0 (beat 0) or 1 (beat 1 that completes the
        crossing). discard is set when the crossing begun in the previous
        cycle is dropped.
        """
        if self.state == UNFRAMED:
            if strobe:
                self.state = EXPECT_BEAT1
                return 0, False, False
            return None, False, False
        if self.state == EXPECT_BEAT0:
            self.state = EXPECT_BEAT1
            return 0, not strobe, False
        if strobe:
            self.state = EXPECT_BEAT1
            return 0, True, True
        self.state = EXPECT_BEAT0
        return 1, False, False


class LinkCycle:
    """What the bench drives on the link ports in one clk cycle."""

    def __init__(self, strobe, valid, crossing, data):
        self.strobe = strobe
        self.valid = valid
        self.crossing = crossing
        self.data = data


def crossing_from_cycles(first, second):
    words = []
    for link in range(SECTORS):
        slots = []
        for cycle in (first, second):
            for lane in range(LANES):
                slots.append((cycle.data[link] >> (64 * lane)) & ((1 << 64) - 1))
        words.append(slots)
    valid = [(first.valid[link], second.valid[link]) for link in range(SECTORS)]
    crossing = [(first.crossing[link], second.crossing[link]) for link in range(SECTORS)]
    return Crossing(words, valid, crossing)


def run_stream(cycles, fraction, min_stations, tables, state=EXPECT_BEAT0):
    """Expected result beats for a stream of link cycles.

    Every crossing is taken as accepted (PAUSE clear). Returns one record a
    cycle: (flags, beat) where beat is the result beat that leaves 16 cycles
    after the cycle, or None, and flags holds 'beat0', 'beat1' and 'error'.
    Also returns the set of table entries read and the final frame state.
    """
    framing = Framing(state)
    records = [({"beat0": False, "beat1": False, "error": False}, None) for _ in cycles]
    used = set()
    pending = None
    for number, cycle in enumerate(cycles):
        role, error, _ = framing.step(cycle.strobe)
        records[number][0]["error"] = error
        if role == 0:
            pending = number
        elif role == 1:
            crossing = crossing_from_cycles(cycles[pending], cycle)
            res_valid, res_crossing, words, crossing_used = resolve_crossing(
                crossing, fraction, min_stations, tables)
            used |= crossing_used
            beats = result_beats(res_valid, res_crossing, words)
            records[pending] = ({**records[pending][0], "beat0": True}, beats[0])
            records[number] = ({**records[number][0], "beat1": True}, beats[1])
            pending = None
    return records, used, framing.state


# register file

class Registers:
    """Register behaviour of the port, one access at a time."""

    def __init__(self):
        self.tables_a = [dict() for _ in range(SECTORS)]
        self.tables_b = [dict() for _ in range(SECTORS)]
        self.core_reset()

    def core_reset(self):
        self.pause = 1
        self.rejected = 0
        self.frame_error = 0
        self.fraction = THRESH_DEFAULT & 0x1F
        self.min_stations = (THRESH_DEFAULT >> 8) & 0x7

    def thresh(self):
        return self.fraction | self.min_stations << 8

    def status(self, paused):
        return (STATUS_PAUSED if paused else 0) | self.rejected << 1 | self.frame_error << 2

    def access(self, write, address, wdata, paused):
        """Performs one access and returns the read data (zero for a write)."""
        address &= 0xFFFF
        wdata &= 0xFFFFFFFF
        if address == ADDR_ID:
            return 0 if write else ID_VALUE
        if address == ADDR_CTRL:
            if write:
                self.pause = wdata & 1
                return 0
            return self.pause
        if address == ADDR_STATUS:
            if write:
                if wdata & STATUS_REJECTED:
                    self.rejected = 0
                if wdata & STATUS_FRAME_ERROR:
                    self.frame_error = 0
                return 0
            return self.status(paused)
        if address == ADDR_THRESH:
            if write:
                if paused:
                    self.fraction = wdata & 0x1F
                    self.min_stations = (wdata >> 8) & 0x7
                else:
                    self.rejected = 1
                return 0
            return self.thresh()
        if ADDR_TABLE <= address < ADDR_TABLE + SECTORS * 0x400:
            sector = (address - ADDR_TABLE) >> 10
            index = address & 0x3FF
            if not paused:
                self.rejected = 1
                return 0
            if write:
                self.tables_a[sector][index] = wdata & 0xFF
                self.tables_b[sector][index] = wdata & 0xFF
                return 0
            copy_a = self.tables_a[sector].get(index)
            copy_b = self.tables_b[sector].get(index)
            if copy_a is None or copy_b is None:
                return None
            return copy_a | copy_b << 8
        return 0

    def frame_event(self):
        self.frame_error = 1
