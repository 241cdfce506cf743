# Rainfall-HDP reference model

from dataclasses import dataclass, field

BINS = 1024
WORDS = 512
LIST_SIZE = 4
MAX_BIN = 4095
MAX_AMPLITUDE = (1 << 20) - 1
MAX_RANGE = 262143

KIND_HISTOGRAM = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_RESERVED = 3

RECORD_RETURN = 1
RECORD_SUMMARY = 2
RECORD_ECHO = 3

IRQ_COLUMN_DONE = 1 << 0
IRQ_PACKET_ERROR = 1 << 1
IRQ_OVERFLOW = 1 << 2
IRQ_SATURATION = 1 << 3

ADDRESS_CFAR_RANK = 0x040
ADDRESS_CFAR_SCALE = 0x041
ADDRESS_MIN_LEVEL = 0x042
ADDRESS_RATE_THR = 0x044
ADDRESS_GAIN = 0x048
ADDRESS_COLUMN_LAST = 0x04C
ADDRESS_IRQ_ENABLE = 0x050
ADDRESS_IRQ_STATUS = 0x051
ADDRESS_INFO = 0x052
ADDRESS_WALK = 0x400

# Block revision in INFO: release 3.0
REVISION = 0x30

RESET_TEMPLATE = 0x10
RESET_CFAR_RANK = 0xC
RESET_CFAR_SCALE = 0x20
RESET_RATE_THR = (0x001000, 0x004000, 0x010000)


def reset_gain(taps):
    # Match the flat reset template: 2^24 / (T * 16^2)
    return (1 << 16) // taps

def reset_min_level(taps):
    # Flat reset template's output over 96 photons a bin
    return 1536 * taps

RESET_COLUMN_LAST = 0xB
RESET_IRQ_ENABLE = 0xF

RESET_CORE = "rst_core"
RESET_HIST = "rst_hist"


def template_address(template, tap):
    return (template << 4) | tap


def gain_address(template):
    return ADDRESS_GAIN + template


def rate_address(index):
    return ADDRESS_RATE_THR + index


def walk_address(index):
    return ADDRESS_WALK + index


# Encode link beats

def header_beat(kind, channel, sequence, address=0):
    return (1 << 31) | (kind << 29) | ((channel & 0xF) << 25) | ((sequence & 0xFF) << 17) | (address & 0xFFF)


def histogram_packet(channel, sequence, bins):
    assert len(bins) == BINS
    beats = [header_beat(KIND_HISTOGRAM, channel, sequence)]
    for n in range(WORDS):
        beats.append((bins[2 * n + 1] << 12) | bins[2 * n])
    return beats


def write_packet(channel, sequence, address, value):
    return [header_beat(KIND_WRITE, channel, sequence, address), value & 0xFFFFFF]


def read_packet(channel, sequence, address):
    return [header_beat(KIND_READ, channel, sequence, address)]


# Pack and unpack records

def return_record(channel, sequence, index, refit, range_value, intensity, width):
    return ((RECORD_RETURN << 62) | (channel << 58) | (sequence << 50) | (index << 48)
            | (refit << 47) | (range_value << 29) | (intensity << 17) | (width << 9))


def summary_record(channel, sequence, count, overflow, saturated, template, photons):
    return ((RECORD_SUMMARY << 62) | (channel << 58) | (sequence << 50) | (count << 47)
            | (overflow << 46) | (saturated << 45) | (template << 43) | (photons << 21))


def echo_record(channel, sequence, write, error, address, value):
    return ((RECORD_ECHO << 62) | (channel << 58) | (sequence << 50) | (write << 49)
            | (error << 48) | (address << 36) | (value << 12))


def decode_record(record):
    fields = {
        "type": record >> 62,
        "channel": (record >> 58) & 0xF,
        "sequence": (record >> 50) & 0xFF,
    }
    if fields["type"] == RECORD_RETURN:
        fields.update(index=(record >> 48) & 0x3, refit=(record >> 47) & 1,
                      range=(record >> 29) & 0x3FFFF, intensity=(record >> 17) & 0xFFF,
                      width=(record >> 9) & 0xFF)
    elif fields["type"] == RECORD_SUMMARY:
        fields.update(count=(record >> 47) & 0x7, overflow=(record >> 46) & 1,
                      saturated=(record >> 45) & 1, template=(record >> 43) & 0x3,
                      photons=(record >> 21) & 0x3FFFFF)
    elif fields["type"] == RECORD_ECHO:
        fields.update(write=(record >> 49) & 1, error=(record >> 48) & 1,
                      address=(record >> 36) & 0xFFF, value=(record >> 12) & 0xFFFFFF)
    return fields


# Decompose one histogram

@dataclass
class Detection:
    taps: int
    guard: int
    coefficients: list
    gain: int
    cfar_rank: int
    cfar_scale: int
    min_level: int


@dataclass
class Entry:
    cell: int
    below: int
    centre: int
    above: int
    refit: int
    amplitude: int = 0


@dataclass
class HistogramResult:
    photons: int
    saturated: int
    template: int
    entries: list = field(default_factory=list)
    overflow: int = 0
    first_pass: list = field(default_factory=list)
    channel: int = 0
    sequence: int = 0


def filter_outputs(bins, detection, low, high):
    half = detection.taps // 2
    outputs = {}
    for cell in range(low, high + 1):
        if cell < 0 or cell >= BINS:
            outputs[cell] = 0
            continue
        total = 0
        for k, coefficient in enumerate(detection.coefficients):
            b = cell - half + k
            if 0 <= b < BINS:
                total += coefficient * bins[b]
        outputs[cell] = total
    return outputs


def threshold(outputs, cell, detection):
    guard = detection.guard
    reference = [outputs[i] for i in range(cell - guard - 8, cell - guard)]
    reference += [outputs[i] for i in range(cell + guard + 1, cell + guard + 9)]
    statistic = sorted(reference, reverse=True)[detection.cfar_rank]
    return max(detection.min_level, (statistic * detection.cfar_scale) >> 4)


def candidates(bins, detection, low, high):
    reach = detection.guard + 8
    outputs = filter_outputs(bins, detection, low - reach, high + reach)
    found = []
    for cell in range(max(0, low), min(BINS - 1, high) + 1):
        below, centre, above = outputs[cell - 1], outputs[cell], outputs[cell + 1]
        if centre > below and centre >= above and centre > threshold(outputs, cell, detection):
            found.append(Entry(cell, below, centre, above, 0))
    return found


def amplitude(entry, detection):
    return min(MAX_AMPLITUDE, (entry.centre * detection.gain) >> 16)


def fit_offset(entry):
    numerator = entry.above - entry.below
    denominator = max(1, 2 * entry.centre - entry.below - entry.above)
    magnitude = abs(numerator) * 128 // denominator
    return -magnitude if numerator < 0 else magnitude


# The template is interpolated to the fitted position and spans T + 1 bins from base - D.
def subtract(residual, entry, detection):
    half = detection.taps // 2
    position = entry.cell * 256 + fit_offset(entry)
    base = position >> 8
    fraction = position & 0xFF
    padded = [0] + list(detection.coefficients) + [0]
    for m in range(detection.taps + 1):
        weight = (256 - fraction) * padded[m + 1] + fraction * padded[m]
        step = min(MAX_BIN, (entry.amplitude * weight) >> 16)
        b = base - half + m
        if 0 <= b < BINS:
            residual[b] = max(0, residual[b] - step)
    return base


def retested_cells(base, detection):
    reach = detection.guard + 8
    return base - detection.taps + 1 - reach, base + detection.taps + reach


def rank_key(entry):
    return (-entry.centre, entry.cell)


def decompose(bins, detection, windows=None):
    # Rank the first pass
    first_pass = candidates(bins, detection, 0, BINS - 1)
    ranked = sorted(first_pass, key=rank_key)
    entries = ranked[:LIST_SIZE]
    overflow = int(len(ranked) > LIST_SIZE)

    # Subtract and refilter every entry in list order
    residual = list(bins)
    j = 0
    while j < len(entries):
        entry = entries[j]
        entry.amplitude = amplitude(entry, detection)
        base = subtract(residual, entry, detection)
        low, high = retested_cells(base, detection)
        if windows is not None:
            windows.append((entry.cell, low, high, list(residual)))

        # Replace the waiting entries in the window with the window's candidates
        done = entries[:j + 1]
        waiting = [listed for listed in entries[j + 1:] if not low <= listed.cell <= high]
        for found in candidates(residual, detection, low, high):
            if all(abs(found.cell - listed.cell) > detection.taps // 2 for listed in done):
                found.refit = 1
                waiting.append(found)
        waiting.sort(key=rank_key)
        room = LIST_SIZE - len(done)
        if len(waiting) > room:
            overflow = 1
        entries = done + waiting[:room]
        j += 1
    return entries, overflow, ranked, residual


def fit(entry, walk):
    denominator = max(1, 2 * entry.centre - entry.below - entry.above)
    offset = fit_offset(entry)
    width = min(255, entry.centre * 16 // denominator)
    intensity = min(MAX_BIN, entry.amplitude >> 4)
    raw = min(MAX_RANGE, max(0, entry.cell * 256 + offset))
    range_value = max(0, raw - walk[intensity >> 2])
    return range_value, intensity, width


class HdpModel:

    def __init__(self, taps=8, guard=3):
        assert 6 <= taps <= 12 and 0 <= guard <= 3
        self.taps = taps
        self.guard = guard
        self.results = []
        self.reset_core()

    # Apply resets

    def reset_core(self):
        self.template = [[RESET_TEMPLATE] * self.taps for _ in range(4)]
        self.cfar_rank = RESET_CFAR_RANK
        self.cfar_scale = RESET_CFAR_SCALE
        self.min_level = reset_min_level(self.taps)
        self.rate_thr = list(RESET_RATE_THR)
        self.gain = [reset_gain(self.taps)] * 4
        self.column_last = RESET_COLUMN_LAST
        self.irq_enable = RESET_IRQ_ENABLE
        self.irq_status = 0
        self.walk = [0] * BINS
        self.reset_hist()

    def reset_hist(self):
        self.state = "hunting"
        self.packet = None

    def irq(self):
        return self.irq_status & self.irq_enable

    # Access registers

    def info(self):
        return (REVISION << 16) | (self.taps << 8) | self.guard

    def read_register(self, address):
        if address < 0x040:
            tap = address & 0xF
            return 0, (self.template[address >> 4][tap] if tap < self.taps else 0)
        if address == ADDRESS_CFAR_RANK:
            return 0, self.cfar_rank
        if address == ADDRESS_CFAR_SCALE:
            return 0, self.cfar_scale
        if address == ADDRESS_MIN_LEVEL:
            return 0, self.min_level
        if ADDRESS_RATE_THR <= address < ADDRESS_RATE_THR + 3:
            return 0, self.rate_thr[address - ADDRESS_RATE_THR]
        if ADDRESS_GAIN <= address < ADDRESS_GAIN + 4:
            return 0, self.gain[address - ADDRESS_GAIN]
        if address == ADDRESS_COLUMN_LAST:
            return 0, self.column_last
        if address == ADDRESS_IRQ_ENABLE:
            return 0, self.irq_enable
        if address == ADDRESS_IRQ_STATUS:
            return 0, self.irq_status
        if address == ADDRESS_INFO:
            return 0, self.info()
        if ADDRESS_WALK <= address < ADDRESS_WALK + BINS:
            return 0, self.walk[address - ADDRESS_WALK]
        return 1, 0

    def write_register(self, address, value):
        if address < 0x040:
            tap = address & 0xF
            if tap < self.taps:
                self.template[address >> 4][tap] = value & 0xFF
        elif address == ADDRESS_CFAR_RANK:
            self.cfar_rank = value & 0xF
        elif address == ADDRESS_CFAR_SCALE:
            self.cfar_scale = value & 0xFF
        elif address == ADDRESS_MIN_LEVEL:
            self.min_level = value & 0xFFFFFF
        elif ADDRESS_RATE_THR <= address < ADDRESS_RATE_THR + 3:
            self.rate_thr[address - ADDRESS_RATE_THR] = value & 0x3FFFFF
        elif ADDRESS_GAIN <= address < ADDRESS_GAIN + 4:
            self.gain[address - ADDRESS_GAIN] = value & 0xFFFFF
        elif address == ADDRESS_COLUMN_LAST:
            self.column_last = value & 0xF
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = value & 0xF
        elif address == ADDRESS_IRQ_STATUS:
            self.irq_status &= ~value & 0xF
        elif ADDRESS_WALK <= address < ADDRESS_WALK + BINS:
            self.walk[address - ADDRESS_WALK] = value & 0xFF
        return self.read_register(address)

    # Process histograms

    def detection(self, template):
        return Detection(self.taps, self.guard, list(self.template[template]), self.gain[template],
                         self.cfar_rank, self.cfar_scale, self.min_level)

    def analyse(self, bins):
        photons = sum(bins)
        template = sum(photons >= limit for limit in self.rate_thr)
        result = HistogramResult(photons, int(MAX_BIN in bins), template)
        result.entries, result.overflow, result.first_pass, _ = decompose(bins, self.detection(template))
        return result

    def histogram(self, channel, sequence, bins):
        result = self.analyse(bins)
        result.channel = channel
        result.sequence = sequence
        self.results.append(result)

        # Format the return and summary records
        records = []
        for index, entry in enumerate(result.entries):
            range_value, intensity, width = fit(entry, self.walk)
            records.append(return_record(channel, sequence, index, entry.refit, range_value, intensity, width))
        records.append(summary_record(channel, sequence, len(result.entries), result.overflow,
                                      result.saturated, result.template, result.photons))

        # Raise the summary record's flags
        if channel == self.column_last:
            self.irq_status |= IRQ_COLUMN_DONE
        if result.overflow:
            self.irq_status |= IRQ_OVERFLOW
        if result.saturated:
            self.irq_status |= IRQ_SATURATION
        return records

    # Frame packets

    def packet_error(self):
        self.irq_status |= IRQ_PACKET_ERROR

    def finish(self):
        kind, channel, sequence, address, data = self.packet
        self.packet = None
        self.state = "idle"
        if kind == KIND_HISTOGRAM:
            bins = []
            for beat in data:
                bins += [beat & 0xFFF, (beat >> 12) & 0xFFF]
            return self.histogram(channel, sequence, bins)
        if kind == KIND_WRITE:
            error, value = self.write_register(address, data[0] & 0xFFFFFF)
            return [echo_record(channel, sequence, 1, error, address, value)]
        error, value = self.read_register(address)
        return [echo_record(channel, sequence, 0, error, address, value)]

    def beat(self, word):
        # A header that cuts a packet short and has kind 3 itself raises the one flag and hunts
        if word >> 31:
            if self.state == "packet":
                self.packet_error()
            kind = (word >> 29) & 0x3
            if kind == KIND_RESERVED:
                self.packet_error()
                self.packet = None
                self.state = "hunting"
                return []
            self.packet = (kind, (word >> 25) & 0xF, (word >> 17) & 0xFF, word & 0xFFF, [])
            self.state = "packet"
            # Complete a read at its header, so a data beat behind it is a stray beat
            if kind == KIND_READ:
                return self.finish()
            return []

        if self.state == "hunting":
            return []
        if self.state == "idle":
            self.packet_error()
            self.state = "hunting"
            return []
        kind = self.packet[0]
        self.packet[4].append(word)
        needed = WORDS if kind == KIND_HISTOGRAM else 1
        if len(self.packet[4]) == needed:
            return self.finish()
        return []

    def run(self, events):
        records = []
        for event in events:
            if event == RESET_CORE:
                self.reset_core()
            elif event == RESET_HIST:
                self.reset_hist()
            else:
                records += self.beat(event)
        return records
