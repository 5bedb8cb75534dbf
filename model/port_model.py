# ---------------------------------------------------------------------------
# port_model.py : reference model of one line-port partition
# ---------------------------------------------------------------------------
import bisect

from odu4 import (FRAME_WORDS, JC_WORD, SLOTS, TRIBUTARIES, map_entry, entry_trib, read_offset)

# alarm bits of the partition
ALARM_BITS = ['LOF', 'LOM', 'LOMFI', 'SLIP_INSERT', 'SLIP_DELETE', 'UNDERRUN',
              'OVERRUN', 'MSI_MISMATCH', 'JC_CRC', 'CADENCE_SHORT', 'OMFI_MISMATCH']
ALARM = {name: bit for bit, name in enumerate(ALARM_BITS)}

BUFFER_WORDS = 1024
GUARD = 24
DELETE_ABOVE = 1000

# Allowed implementations. The specification fixes results at the ports and
# leaves internal latencies open, so every prediction is made under each
# choice and only what all of them agree on is checked.
DIMENSIONS = {
    'first_sof': ('locks', 'counts'),
    'latency': (6, 3, 0, -3, -6, -9, -12),
    'omfi_predict': ('captured', 'flywheel'),
    'msi_alarm': ('rise', 'every'),
    'bad_entry': ('read', 'skip'),
    'mbist_time': ('short', 'long'),
    'disable_state': ('kept', 'cleared'),
}

# A word is in the buffer at read cycle x when it arrived at the top's pin by
# x + latency. The latency is sampled in steps of 3 cycles, so that a fill
# drifting across a guard is seen at every pulse at which it can slip.

# Line-side events reach the registers within this many cycles of the word's arrival.
EVENT_LATENCY = 40


class ScenarioError(Exception):
    pass


def beyond(entry):
    """An occupied map entry or MSI naming a tributary that does not exist."""
    return bool(entry & 0x80) and (entry & 0x7F) >= TRIBUTARIES


class Timeline:
    """Register values against time under one implementation choice."""

    def __init__(self):
        self.changes = {}
        self.events = []
        self.uncertain = []

    def set(self, key, time, value):
        self.changes.setdefault(key, []).append((time, value))

    def value(self, key, time, default=0):
        result = default
        latest = None
        for change_time, value in self.changes.get(key, []):
            if change_time <= time and (latest is None or change_time >= latest):
                result = value
                latest = change_time
        return result

    def moved(self, key, start, end):
        return any(start <= t <= end for t, _ in self.changes.get(key, []))

    def event(self, time, bit):
        self.events.append((time, bit))

    def maybe(self, time, bit):
        self.uncertain.append((time, bit))


class Window:
    """One stretch in which the port's data path runs."""

    def __init__(self, release, stop_lo, stop_hi, clears_state, disable_start=False):
        self.release = release
        self.stop_lo = stop_lo
        self.stop_hi = stop_hi
        self.clears_state = clears_state
        self.disable_start = disable_start


class Outcome:
    def __init__(self, present=True, token=None, invalid_from=FRAME_WORDS, jc=None,
                 map_id=0, fraction=47704, full=False, may_stop=False, may_absent=False):
        self.present = present
        self.token = token
        self.invalid_from = invalid_from
        self.jc = jc
        self.map_id = map_id
        self.fraction = fraction
        self.full = full
        self.may_stop = may_stop
        self.may_absent = may_absent


class LineTrace:
    """Arrival cycle of every line word and the frames on the wire."""

    def __init__(self, line, end):
        self.line = line
        self.arrival = []
        self.frames = []
        if line is None or line.start < 0:
            return
        sent = 0
        frame = 0
        word = 0
        shift_index = 0
        shift_total = 0
        length = line.cuts.get(0, FRAME_WORDS)
        for cycle in range(line.start, end):
            while shift_index < len(line.shifts) and line.shifts[shift_index][0] <= cycle:
                shift_total += line.shifts[shift_index][1]
                shift_index += 1
            elapsed = cycle - line.start
            target = ((elapsed + 1) * line.numerator) // line.denominator + shift_total
            if line.half_period and (elapsed // line.half_period) % 2 == 1:
                target += line.amplitude
            if sent < target:
                if word == 0:
                    self.frames.append((frame, len(self.arrival), length))
                self.arrival.append(cycle)
                sent += 1
                word += 1
                if word == length:
                    frame += 1
                    word = 0
                    length = line.cuts.get(frame, FRAME_WORDS)

    def deviation(self):
        """Largest count error of the valid pattern over any window."""
        line = self.line
        rate = line.numerator / line.denominator
        low = high = 0.0
        index = 0
        count = 0
        for cycle in range(line.start, self.arrival[-1] + 1 if self.arrival else line.start):
            while index < len(self.arrival) and self.arrival[index] <= cycle:
                index += 1
                count += 1
            error = count - rate * (cycle - line.start + 1)
            low = min(low, error)
            high = max(high, error)
        return high - low


class PortModel:
    def __init__(self, port, trace, pulses, choice, setup):
        self.port = port
        self.trace = trace
        self.line = trace.line
        self.pulses = pulses
        self.choice = choice
        self.setup = setup
        self.delta = choice['latency']
        self.timeline = Timeline()
        self.outcomes = {}
        self.reset_slot_state(-1 << 40)

    # ------------------------------------------------------------------
    # per-slot state in the two SRAMs
    # ------------------------------------------------------------------
    def reset_slot_state(self, time):
        self.decoder = [[0, 0, 0, 0] for _ in range(SLOTS)]
        self.checker = [[0, 0, 0, 0] for _ in range(SLOTS)]
        for slot in range(SLOTS):
            self.timeline.set(('jc_state', slot), time, 0)
            self.timeline.set(('slot_state', slot), time, 0)

    def run(self, windows, resets, counter_resets):
        pending = sorted(resets)
        counters = sorted(counter_resets)
        for window in windows:
            release = self.pulses.cycle[window.release]
            while pending and pending[0] < release:
                self.reset_slot_state(pending.pop(0))
            while counters and counters[0] < release:
                time = counters.pop(0)
                for name in ('inserts', 'inserts_all', 'deletes'):
                    self.timeline.set(name, time, 0)
            if window.disable_start and self.choice['disable_state'] == 'cleared':
                self.reset_slot_state(release)
            self.run_window(window)
        for time in pending:
            self.reset_slot_state(time)
        for time in counters:
            for name in ('inserts', 'inserts_all', 'deletes'):
                self.timeline.set(name, time, 0)

    # ------------------------------------------------------------------
    # line side: frame tracker, table, decoder and slot checker
    # ------------------------------------------------------------------
    def run_window(self, window):
        timeline = self.timeline
        release = self.pulses.cycle[window.release]
        arrival = self.trace.arrival
        line = self.line
        stop = window.stop_lo if window.stop_lo is not None else 1 << 40
        timeline.set('running', release + 4, 1)
        if window.stop_lo is not None:
            timeline.set('running', window.stop_lo, 0)

        counting = False
        expected = None
        lock = False
        missing = 0
        mfas_lock = False
        mfas_good = mfas_bad = 0
        mfas_previous = None
        omfi_lock = False
        omfi_good = omfi_bad = 0
        omfi_previous = None
        omfi_next = None
        written = []
        entries = []
        last_entry = None

        def set_locks(time):
            timeline.set('lock', time, int(lock) | int(mfas_lock) << 1 | int(omfi_lock) << 2)

        set_locks(release)
        for frame, start, length in self.trace.frames:
            start_time = arrival[start]
            if start_time <= release + 16:
                if start_time >= release - 16:
                    raise ScenarioError('port %d: frame %d starts at %d, too near the release pulse at %d'
                                        % (self.port, frame, start_time, release))
                continue
            if start_time >= stop:
                break
            was_locked = lock
            taken = False
            if line.sof(frame):
                if counting and start == expected:
                    lock = True
                    missing = 0
                    taken = True
                elif not counting and self.choice['first_sof'] == 'locks':
                    lock = True
                    missing = 0
                    taken = True
                else:
                    if lock:
                        timeline.event(start_time, ALARM['LOF'])
                    lock = False
                    missing = 0
                    if last_entry is not None and last_entry['frame'] == frame - 1 and last_entry['length'] < FRAME_WORDS:
                        last_entry['bad_at'] = last_entry['length']
                        last_entry['bad_time'] = start_time
                counting = True
                expected = start + FRAME_WORDS
            elif counting and start == expected:
                if lock and missing < 2:
                    missing += 1
                    taken = True
                elif lock:
                    missing += 1
                    lock = False
                    timeline.event(start_time, ALARM['LOF'])
                expected = start + FRAME_WORDS

            if was_locked and not lock:
                if mfas_lock:
                    timeline.event(start_time, ALARM['LOM'])
                if omfi_lock:
                    timeline.event(start_time, ALARM['LOMFI'])
                mfas_lock = omfi_lock = False
                mfas_good = mfas_bad = omfi_good = omfi_bad = 0
                mfas_previous = omfi_previous = omfi_next = None
            set_locks(start_time)
            if not (lock and taken):
                continue

            # frame written from its word 0
            base = len(written)
            written.extend(t for t in arrival[start:start + length] if t < stop)
            mfas = line.mfas(frame)
            if mfas_previous is not None:
                if mfas == (mfas_previous + 1) & 0xFF:
                    mfas_good += 1
                    mfas_bad = 0
                else:
                    mfas_bad += 1
                    mfas_good = 0
            mfas_previous = mfas
            if not mfas_lock and mfas_good >= 2:
                mfas_lock = True
                mfas_bad = 0
            elif mfas_lock and mfas_bad >= 3:
                mfas_lock = False
                timeline.event(start_time, ALARM['LOM'])
            set_locks(start_time)

            predicted = None
            if omfi_lock:
                if self.choice['omfi_predict'] == 'captured':
                    predicted = (omfi_previous + 1) % SLOTS
                else:
                    predicted = omfi_next
            entry = {'frame': frame, 'base': base, 'time': start_time, 'length': length,
                     'mfas': mfas, 'omfi': predicted, 'jc': None, 'bad_at': None, 'bad_time': None,
                     'used': False}
            entries.append(entry)
            last_entry = entry

            # justification control
            if length > 478 and start + 478 < len(arrival) and arrival[start + 478] < stop and predicted is not None:
                jc_time = arrival[start + 478]
                state = self.decoder[predicted]
                if line.crc_good(frame):
                    state[2] = min(state[2] + 1, 2)
                    if state[2] == 2:
                        state[0] = line.cm(frame)
                        state[1] = 1
                    error = 0
                else:
                    state[2] = 0
                    state[3] = min(state[3] + 1, 255)
                    error = 1
                    timeline.event(jc_time, ALARM['JC_CRC'])
                entry['jc'] = (predicted, state[0], error)
                timeline.set(('jc_state', predicted), jc_time,
                             state[0] | state[1] << 14 | state[3] << 16)

            if length <= JC_WORD or start + JC_WORD >= len(arrival) or arrival[start + JC_WORD] >= stop:
                continue
            time_717 = arrival[start + JC_WORD]

            # OMFI
            omfi = line.omfi(frame)
            if omfi_lock:
                if omfi != predicted:
                    timeline.event(time_717, ALARM['OMFI_MISMATCH'])
                    omfi_bad += 1
                else:
                    omfi_bad = 0
                if omfi_bad >= 3:
                    omfi_lock = False
                    omfi_good = 0
                    timeline.event(time_717, ALARM['LOMFI'])
                omfi_next = (predicted + 1) % SLOTS
            else:
                if omfi_previous is not None and omfi == (omfi_previous + 1) % SLOTS:
                    omfi_good += 1
                else:
                    omfi_good = 0
                if omfi_good >= 2:
                    omfi_lock = True
                    omfi_bad = 0
                    omfi_next = (omfi + 1) % SLOTS
            omfi_previous = omfi
            set_locks(time_717)

            # MSI of slot MFAS - 2
            if mfas_lock and 2 <= mfas <= 81:
                slot = mfas - 2
                state = self.checker[slot]
                msi = line.psi(frame)
                if msi == state[1] and state[2] > 0:
                    state[2] = min(state[2] + 1, 3)
                else:
                    state[1] = msi
                    state[2] = 1
                threshold = max(self.setup.msi_accept(self.port, time_717), 1)
                if state[2] >= threshold:
                    state[0] = state[1]
                active = map_entry(self.setup.active_map_at(self.port, time_717), slot)
                if self.setup.swap_near(self.port, time_717, slot):
                    raise ScenarioError('port %d: MSI of slot %d meets a map swap' % (self.port, slot))
                accepted = state[0]
                mismatch = int((accepted & 0x80) != (active & 0x80) or
                               (accepted & 0x80 and (accepted & 0x7F) != (active & 0x7F)) or
                               beyond(accepted) or beyond(active))
                rose = mismatch and not state[3]
                if rose or (mismatch and self.choice['msi_alarm'] == 'every'):
                    timeline.event(time_717, ALARM['MSI_MISMATCH'])
                state[3] = mismatch
                timeline.set(('slot_state', slot), time_717, accepted | mismatch << 8)

        if window.stop_lo is not None:
            timeline.set('lock', window.stop_hi, 0)
        self.read_side(window, entries, written)

    # ------------------------------------------------------------------
    # read side: frame choice, slips and the frames read
    # ------------------------------------------------------------------
    def read_side(self, window, entries, written):
        timeline = self.timeline
        pulses = self.pulses
        delta = self.delta
        stop_lo = window.stop_lo if window.stop_lo is not None else 1 << 40
        stop_hi = window.stop_hi if window.stop_hi is not None else 1 << 40
        arrived = 0
        for index in range(window.release, len(pulses.cycle)):
            cycle = pulses.cycle[index]
            if cycle + 4 >= stop_hi:
                break
            map_id = self.setup.active_map(self.port, index)
            fraction, full = self.setup.rate(self.port, index)
            last_word = cycle + 10 + read_offset(FRAME_WORDS - 1, fraction, full)
            outcome = Outcome(map_id=map_id, fraction=fraction, full=full)
            outcome.may_absent = cycle + 4 >= stop_lo
            outcome.may_stop = last_word >= stop_lo
            self.outcomes[index] = outcome
            if index == window.release:
                outcome.token = None
                timeline.set('read_frame', cycle, None)
                continue

            decision = cycle + delta
            entry = None
            fill = 0
            # a fourth frame start replaces the oldest unread entry
            while arrived < len(entries) and entries[arrived]['time'] <= decision:
                unread = [e for e in entries[:arrived + 1] if not e['used']]
                if len(unread) > 3:
                    unread[0]['used'] = True
                arrived += 1
            candidates = [e for e in entries[:arrived] if not e['used']]
            if self.choice['bad_entry'] == 'skip':
                candidates = [e for e in candidates
                              if e['bad_time'] is None or e['bad_time'] > decision]
            if candidates:
                entry = candidates[0]
                fill = min(bisect.bisect_right(written, decision) - entry['base'], BUFFER_WORDS)
                if fill < GUARD:
                    timeline.event(cycle, ALARM['SLIP_INSERT'])
                    self.count(cycle, 'inserts')
                    self.count(cycle, 'inserts_all')
                    entry = None
                elif fill > DELETE_ABOVE:
                    timeline.event(cycle, ALARM['SLIP_DELETE'])
                    self.count(cycle, 'deletes')
                    entry['used'] = True
                    following = [e for e in candidates[1:]]
                    entry = following[0] if following else None
                    if entry is None:
                        self.count(cycle, 'inserts_all')
            else:
                self.count(cycle, 'inserts_all')
            timeline.set('fill', cycle, (fill, fill))
            if entry is None:
                timeline.set('read_frame', cycle, None)
                continue
            entry['used'] = True
            if entry is not candidates[0]:
                timeline.set('fill', cycle, (fill, min(bisect.bisect_right(written, decision) - entry['base'],
                                                       BUFFER_WORDS)))
            outcome.token = entry['frame']
            timeline.set('read_frame', cycle, (entry['mfas'], entry['omfi']))

            # words read against words written
            invalid_from = FRAME_WORDS
            if entry['bad_at'] is not None:
                invalid_from = entry['bad_at']
            base = entry['base']
            check_all = (fill < 80 + self.line.amplitude or fill > 940 - self.line.amplitude
                         or self.line.shifts or self.line.numerator * 1313 > self.line.denominator * 960
                         or entry['length'] < FRAME_WORDS)
            if check_all:
                for word in range(min(invalid_from, entry['length'])):
                    read_time = cycle + read_offset(word, fraction, full)
                    position = base + word
                    if position >= len(written) or written[position] > read_time + delta:
                        if read_time < stop_lo:
                            timeline.event(read_time, ALARM['UNDERRUN'])
                        invalid_from = word
                        break
                    later = position + BUFFER_WORDS
                    if later < len(written) and written[later] <= read_time + delta:
                        if read_time < stop_lo:
                            timeline.event(read_time, ALARM['OVERRUN'])
                        invalid_from = word
                        break
            outcome.invalid_from = invalid_from
            if entry['jc'] is not None:
                slot, cm, error = entry['jc']
                trib = entry_trib(map_entry(map_id, slot))
                outcome.jc = (slot, trib, cm, error)
                jc_time = cycle + 10 + read_offset(JC_WORD, fraction, full)
                if invalid_from > JC_WORD and error and trib != 127 and jc_time < stop_lo:
                    timeline.event(jc_time, ('trib_jc', trib))
            else:
                outcome.jc = None

    def count(self, time, name):
        self.timeline.set(name, time, self.timeline.value(name, time) + 1)
