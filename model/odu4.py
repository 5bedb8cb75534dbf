# ---------------------------------------------------------------------------
# odu4.py : ODU4 frame bytes, tags and slot maps of the testbench
# ---------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF

FRAME_WORDS = 956
ROW_WORDS = 239
LANES = 16
SLOTS = 80
TRIBUTARIES = 80
JC_WORD = 717
TRIB_NONE = 127

# overhead positions (word, lane)
MFAS_POS = (0, 6)
JC1_POS = (0, 15)
JC2_POS = (239, 15)
JC3_POS = (478, 15)
PSI_POS = (717, 14)
OMFI_POS = (717, 15)

# frame identity in word 0, in lanes the design does not read
ID_LANES = (7, 8, 9)
FAS = (0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28)
PAYLOAD_TYPE = 0x21

# injected faults, bits of a frame's fault word
FAULT_CRC = 1
FAULT_MFAS = 2
FAULT_OMFI = 4
FAULT_NO_SOF = 8
# the OMFI byte is replaced by bits 15 to 8 of the fault word
FAULT_OMFI_BYTE = 16

# slot maps
MAP_NONE = 0
MAP_DIRECT = 1
MAP_ROTATED = 2
MAP_MOVED = 3
MAP_TWENTY = 4
MAP_RANGE = 5
MAP_COUNT = 6

# occupied entries naming tributaries beyond the last one
RANGE_ENTRIES = {3: 0xD0, 4: 0xEC, 5: 0xFF}


def mix(value):
    value &= MASK32
    value = (value * 0x9E3779B1) & MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    return value


def map_entry(map_id, slot):
    if map_id == MAP_DIRECT:
        return 0x80 | slot
    if map_id == MAP_ROTATED:
        return 0x80 | ((slot + 5) % 16 if slot < 16 else slot)
    if map_id == MAP_MOVED:
        return 0x80 | (9 if slot == 5 else slot)
    if map_id == MAP_TWENTY:
        return 0x80 | (slot % 20)
    if map_id == MAP_RANGE:
        return RANGE_ENTRIES.get(slot, 0x80 | slot)
    return 0


def entry_trib(entry):
    return entry & 0x7F if entry & 0x80 else TRIB_NONE


def crc8(data):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 7) & 1) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x0D
    return crc


class LineConfig:
    """Stimulus of one port's line, as the testbench generates it."""

    def __init__(self, port, start, numerator=19120, denominator=26273,
                 amplitude=0, half_period=0, mfas0=0, omfi0=0, psi_map=MAP_DIRECT,
                 cm_base=0x1A00):
        self.port = port
        self.start = start
        self.numerator = numerator
        self.denominator = denominator
        self.amplitude = amplitude
        self.half_period = half_period
        self.mfas0 = mfas0
        self.omfi0 = omfi0
        self.psi_map = psi_map
        self.cm_base = cm_base
        self.faults = {}
        self.cuts = {}
        self.shifts = []

    def fault(self, frame, kind):
        self.faults[frame] = self.faults.get(frame, 0) | kind

    def omfi_byte(self, frame, value):
        self.faults[frame] = (self.faults.get(frame, 0) & 0xFF) | FAULT_OMFI_BYTE | (value & 0xFF) << 8

    def cut(self, frame, words):
        self.cuts[frame] = words

    def shift(self, cycle, words):
        self.shifts.append((cycle, words))
        self.shifts.sort()

    # overhead of a frame
    def mfas(self, frame):
        value = (self.mfas0 + frame) & 0xFF
        if self.faults.get(frame, 0) & FAULT_MFAS:
            value ^= 0x55
        return value

    def omfi(self, frame):
        fault = self.faults.get(frame, 0)
        if fault & FAULT_OMFI_BYTE:
            return fault >> 8 & 0xFF
        value = (self.omfi0 + frame) % SLOTS
        if self.faults.get(frame, 0) & FAULT_OMFI:
            # a different offset each frame, so errored frames never count up by one
            value = (value + 7 + 13 * (frame % 4)) % SLOTS
        return value

    def true_omfi(self, frame):
        return (self.omfi0 + frame) % SLOTS

    def cm(self, frame):
        return (self.cm_base + 0x101 * self.port + 7 * frame + self.true_omfi(frame)) & 0x3FFF

    def jc_bytes(self, frame):
        cm = self.cm(frame)
        jc1 = (cm >> 6) & 0xFF
        jc2 = (cm & 0x3F) << 2
        jc3 = crc8([jc1, jc2])
        if self.faults.get(frame, 0) & FAULT_CRC:
            jc3 ^= 0x01
        return jc1, jc2, jc3

    def psi(self, frame):
        number = (self.mfas0 + frame) & 0xFF
        if number == 0:
            return PAYLOAD_TYPE
        if 2 <= number <= 81:
            return map_entry(self.psi_map, number - 2)
        return 0

    def sof(self, frame):
        return not self.faults.get(frame, 0) & FAULT_NO_SOF

    def word(self, frame, word):
        lanes = []
        for group in range(4):
            key = ((self.port & 15) << 28) ^ ((frame & 0xFFFF) << 12) ^ ((word & 0x3FF) << 2) ^ group
            value = mix(key)
            for byte in range(4):
                lanes.append((value >> (24 - 8 * byte)) & 0xFF)
        if word == 0:
            lanes[0:6] = FAS
            lanes[MFAS_POS[1]] = self.mfas(frame)
            lanes[7] = self.port
            lanes[8] = (frame >> 8) & 0xFF
            lanes[9] = frame & 0xFF
            lanes[JC1_POS[1]] = self.jc_bytes(frame)[0]
        elif word == JC2_POS[0]:
            lanes[15] = self.jc_bytes(frame)[1]
        elif word == JC3_POS[0]:
            lanes[15] = self.jc_bytes(frame)[2]
        elif word == JC_WORD:
            lanes[PSI_POS[1]] = self.psi(frame)
            lanes[OMFI_POS[1]] = self.omfi(frame)
        return lanes

    def crc_good(self, frame):
        jc1, jc2, jc3 = self.jc_bytes(frame)
        return crc8([jc1, jc2]) == jc3


def lane_tags(word):
    """Class and slot of each lane of frame word `word`."""
    row = word // ROW_WORDS
    tags = []
    for lane in range(LANES):
        column = 16 * (word % ROW_WORDS) + lane + 1
        if column <= 16:
            tags.append((0, 0))
        elif column <= 3816:
            tags.append((1, (3800 * row + column - 17) % SLOTS))
        else:
            tags.append((2, 0))
    return tags


def read_offset(word, fraction, full):
    """Cycles from word 0 to word `word` at the read cadence."""
    if full:
        return word
    return (65536 * word + fraction - 1) // fraction
