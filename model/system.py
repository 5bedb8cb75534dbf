# ---------------------------------------------------------------------------
# system.py : top timing, registers and test case files
# ---------------------------------------------------------------------------
import itertools

from odu4 import FRAME_WORDS, JC_WORD, SLOTS, TRIBUTARIES, MAP_NONE, map_entry, entry_trib
from port_model import (ALARM, DELETE_ABOVE, DIMENSIONS, EVENT_LATENCY, LineTrace, PortModel,
                        ScenarioError, Window)

PORTS = 8

# an APB transfer starts and ends within this many core cycles
APB_SPAN = 220
# A transfer of a back-to-back group takes at most 15 pclk cycles: setup,
# access, 12 waits for pready and the gap before the next one.
GROUP_STEP = 170
# configuration reaches a partition within this many cycles of the transfer
EFFECT_SPAN = 260
MBIST_SHORT = 400
MBIST_LONG = 3260
# March C- over 256 words
MBIST_CYCLES = 2564

RATE_RESET = 0x0BA58
FP_WINDOW_RESET = (1314 << 16) | 1313
TOP_ID = 0x564D4641
PORT_ID = (0x4D46 << 16) | TRIBUTARIES

# action codes read by the testbench
WRITE, READ, MAP, MAP_DELTA, CORE_RESET, PENDING_RESET, APB_RESET, POLL, FIGURE, MEASURE, RANGE, IRQ = range(1, 13)
END = 0
FIGURES = ['idle_start_ns', 'idle_end_ns', 'two_ports_start_ns', 'two_ports_end_ns',
           'full_load_start_ns', 'full_load_end_ns', 'words_per_cycle', 'peak_words_per_cycle']

# frame record flags
MAY_ABSENT, MAY_STOP, MAY_INSERT, ANY_FRAME, NO_TAGS = 1, 2, 4, 8, 16


def port_base(port):
    return 0x1000 * (port + 1)


def port_address(port, register):
    return port_base(port) + 4 * register


class Pulses:
    def __init__(self, first, count, mode, mfp_first, stretch=(0, 0)):
        self.first = first
        self.count = count
        self.mode = mode
        self.mfp_first = mfp_first
        self.stretch = stretch
        self.cycle = []
        accumulator = 0
        cycle = first
        for index in range(count):
            self.cycle.append(cycle)
            if index == stretch[0]:
                cycle += stretch[1]
            if mode == 1:
                period = 956
            else:
                accumulator += 65
                if accumulator >= 100:
                    accumulator -= 100
                    period = 1314
                else:
                    period = 1313
            cycle += period

    def mfp(self, index):
        return self.mfp_first >= 0 and index >= self.mfp_first and (index - self.mfp_first) % 80 == 0

    def after(self, time):
        for index, cycle in enumerate(self.cycle):
            if cycle > time:
                return index
        return len(self.cycle)


class Action:
    def __init__(self, time, kind, args, deadline=None, check=None):
        self.time = time
        self.kind = kind
        self.args = list(args) + [0] * (4 - len(args))
        self.deadline = deadline
        self.check = check
        self.group = None
        self.need = 0


class Scenario:
    def __init__(self, name, dims=('first_sof', 'latency')):
        self.name = name
        self.dims = dims
        self.lines = [None] * PORTS
        self.pulses = None
        self.actions = []
        self.end = None
        self.note = []
        self.early = []
        self.extra_mfp = []
        self.jc_cuts = []

    # stimulus
    def line(self, config):
        self.lines[config.port] = config

    def set_pulses(self, first, count, mode=0, mfp_first=0, stretch=(0, 0)):
        # references go on past the end, or the flywheel would make its own pulses
        self.pulses = Pulses(first, count + 3, mode, mfp_first, stretch)

    def at(self, pulse, offset=0):
        return self.pulses.cycle[pulse] + offset

    def early_reference(self, time):
        self.early.append(time)

    def misplaced_mfp(self, pulse):
        self.extra_mfp.append(pulse)

    def jc_cut(self, pulse, ports):
        """Ports whose sidebands of `pulse` leave one cycle apart, in that order.

        The testbench checks that a reset cuts between two of them: the ports
        before the cut give their sideband and those after it do not.
        """
        self.jc_cuts.append((pulse, list(ports)))

    def irq(self, time, level):
        self.add(time, IRQ, [level], deadline=time + 10)

    # actions
    def add(self, time, kind, args, deadline=None, check=None):
        if deadline is None and time is not None and time >= 0:
            deadline = time + APB_SPAN
        self.actions.append(Action(time, kind, args, deadline, check))

    def setup_write(self, address, data):
        self.add(None, WRITE, [address, data])

    def setup_read(self, address, need=0):
        self.add(None, READ, [address, 0, 0], check=('register', address))
        self.actions[-1].need = need

    def setup_map(self, ports, map_id):
        self.add(None, MAP, [ports, map_id])

    def write(self, time, address, data):
        self.add(time, WRITE, [address, data])

    def read(self, time, address, check=None, need=0):
        self.add(time, READ, [address, 0, 0], check=check or ('register', address))
        self.actions[-1].need = need

    def read_group(self, time, addresses, need=0):
        """Reads issued back to back from `time`; returns the cycle by which all have ended."""
        group = len(self.actions)
        needs = need if isinstance(need, list) else [need] * len(addresses)
        for count, (address, bits) in enumerate(zip(addresses, needs), 1):
            self.add(time, READ, [address, 0, 0], deadline=time + count * GROUP_STEP,
                     check=('register', address))
            self.actions[-1].group = group
            self.actions[-1].need = bits
        return time + len(addresses) * GROUP_STEP

    def read_range(self, time, address, shift, width, check):
        self.add(time, RANGE, [address, shift, width], check=check)

    def standby(self, time, ports, map_id, deadline, base_map=None):
        if base_map is None:
            self.add(time, MAP, [ports, map_id], deadline)
        else:
            self.add(time, MAP_DELTA, [ports, base_map, map_id], deadline)

    def clear_alarms(self, time, ports=range(PORTS)):
        for port in ports:
            self.write(time, port_address(port, 3), 0x7FF)
            time += APB_SPAN

    def core_reset(self, time, length, address, data):
        self.add(time, CORE_RESET, [length, address, data], deadline=time + length + 8 * APB_SPAN)

    def pending_reset(self, time, address, data, length):
        self.add(time, PENDING_RESET, [address, data, length], deadline=time + length + 2 * APB_SPAN)

    def apb_reset(self, time, length, cut_address, address, data):
        self.add(time, APB_RESET, [length, cut_address, address, data], deadline=time + 3 * APB_SPAN + 10 * length)

    def poll(self, time, address, value, mask, tries, deadline):
        self.add(time, POLL, [address, value, mask, tries], deadline=deadline)

    def figure(self, time, name):
        self.add(time, FIGURE, [FIGURES.index(name)], deadline=time + 10)

    def measure(self, time, first, last, name):
        self.add(time, MEASURE, [first, last, FIGURES.index(name)], deadline=time + 10)

    def finish(self, time):
        last = max((a.deadline for a in self.actions if a.time is not None and a.deadline is not None),
                   default=time)
        time = max(time, last + 10)
        if time >= self.pulses.cycle[-1]:
            raise ScenarioError('%s ends after its last reference pulse' % self.name)
        self.end = time
        self.add(time, END, [], deadline=time + 10)

    def timed(self):
        actions = sorted((a for a in self.actions if a.time is not None), key=lambda a: a.time)
        for previous, action in zip(actions, actions[1:]):
            if previous.group is not None and action.group == previous.group:
                continue
            if action.time < previous.deadline and previous.kind not in (FIGURE, MEASURE):
                raise ScenarioError('%s: action at %d starts before the one at %d is due to end'
                                    % (self.name, action.time, previous.time))
        return actions


class System:
    """Top-level state against time, shared by every implementation choice."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.pulses = scenario.pulses
        self.port_en = [(None, 0)]
        self.standby_maps = [[(None, MAP_NONE)] for _ in range(PORTS)]
        self.swaps = []
        self.rates = [[(None, RATE_RESET)] for _ in range(PORTS)]
        self.msi = [[(None, 3)] for _ in range(PORTS)]
        self.masks = [[(None, 0)] for _ in range(PORTS)]
        self.irq_mask = [(None, 0)]
        self.fp_window = [(None, FP_WINDOW_RESET)]
        self.core_resets = []
        self.mbists = []
        self.clears = [[] for _ in range(PORTS)]
        self.trib_clears = [[] for _ in range(PORTS)]
        self.unknown = []
        self.swap_requests = []
        self.replay()

    # ------------------------------------------------------------------
    # effects of the configuration writes
    # ------------------------------------------------------------------
    def replay(self):
        pulses = self.pulses
        for action in self.scenario.actions:
            time = action.time if action.time is not None else -1
            kind = action.kind
            if kind == WRITE:
                self.apply_write(time, action.args[0], action.args[1])
            elif kind in (MAP, MAP_DELTA):
                ports, map_id = action.args[0], action.args[1 if kind == MAP else 2]
                done = action.deadline if action.time is not None else -1
                for port in range(PORTS):
                    if ports >> port & 1:
                        self.standby_maps[port].append((done, map_id))
            elif kind == CORE_RESET:
                self.core_reset(time, action.args[0])
                self.apply_write(time + action.args[0] + APB_SPAN, action.args[1], action.args[2],
                                 uncertain=True)
            elif kind == PENDING_RESET:
                self.core_reset(time, action.args[2])
            elif kind == APB_RESET:
                self.unknown.append(action.args[1])
                self.apply_write(time + APB_SPAN, action.args[2], action.args[3])
        # Swap requests become swaps at the next multiframe pulse. A reference
        # sys_mfp out of the count realigns it, so its pulse sends the swap too.
        def multiframe(index):
            return pulses.mfp(index) or index in self.scenario.extra_mfp

        for time in self.swap_requests:
            index = pulses.after(time + EFFECT_SPAN)
            for near in range(len(pulses.cycle)):
                if multiframe(near) and time - 10 <= pulses.cycle[near] <= time + EFFECT_SPAN:
                    raise ScenarioError('swap request at %d meets a multiframe pulse' % time)
            resets = [c for c, _ in self.core_resets if c > time]
            while index < len(pulses.cycle) and not multiframe(index):
                index += 1
            if index < len(pulses.cycle) and not any(c < pulses.cycle[index] for c in resets):
                self.swaps.append((time, index))

    def apply_write(self, time, address, data, uncertain=False):
        if address == 0x0004:
            self.port_en.append((time, data & 0xFF))
        elif address == 0x0008 and data & 1:
            self.swap_requests.append(time)
        elif address == 0x000C:
            self.fp_window.append((time, data & 0x07FF07FF))
        elif address == 0x001C:
            self.irq_mask.append((time, data & 0x1FF))
        elif address == 0x0020 and data & 1:
            self.mbists.append(time)
        elif 0x1000 <= address < port_base(PORTS):
            port = (address >> 12) - 1
            register = (address & 0xFFF) >> 2
            if register == 1:
                self.rates[port].append((time, data & 0x1FFFF))
            elif register == 3:
                self.clears[port].append((time, data & 0x7FF))
            elif register == 4:
                self.masks[port].append((time, data & 0x7FF))
            elif register == 7:
                self.msi[port].append((time, data & 3))
            elif 0x280 <= register < 0x280 + SLOTS:
                if data & 2:
                    self.trib_clears[port].append((time, register - 0x280))
            elif 0x80 <= register < 0x80 + SLOTS:
                raise ScenarioError('single standby writes are not modelled')

    def core_reset(self, time, length):
        self.core_resets.append((time, length))
        self.port_en.append((time, 0))
        for port in range(PORTS):
            self.standby_maps[port].append((time, MAP_NONE))
            self.rates[port].append((time, RATE_RESET))
            self.msi[port].append((time, 3))
            self.masks[port].append((time, 0))
            self.clears[port].append((time, 0x7FF, 'reset'))
        self.irq_mask.append((time, 0))
        self.fp_window.append((time, FP_WINDOW_RESET))

    @staticmethod
    def at(history, time):
        value = history[0][1]
        for change in history:
            if change[0] is None or change[0] <= time:
                value = change[1]
        return value

    @staticmethod
    def changed(history, start, end):
        return any(c[0] is not None and start <= c[0] <= end + EFFECT_SPAN for c in history)

    # ------------------------------------------------------------------
    # queries of the partition model
    # ------------------------------------------------------------------
    def last_reset(self, time):
        times = [c for c, _ in self.core_resets if c <= time]
        return max(times) if times else None

    def active_map(self, port, index):
        cycle = self.pulses.cycle[index]
        reset = self.last_reset(cycle)
        map_id = MAP_NONE
        for request, swap in self.swaps:
            swap_cycle = self.pulses.cycle[swap]
            if swap <= index and (reset is None or swap_cycle > reset):
                map_id = self.at(self.standby_maps[port], swap_cycle)
        return map_id

    def active_map_at(self, port, time):
        index = max([i for i, c in enumerate(self.pulses.cycle) if c + 4 <= time] or [0])
        return self.active_map(port, index)

    def swap_near(self, port, time, slot):
        for _, swap in self.swaps:
            if abs(self.pulses.cycle[swap] + 4 - time) < EFFECT_SPAN:
                before = self.active_map(port, swap - 1) if swap > 0 else MAP_NONE
                after = self.active_map(port, swap)
                if map_entry(before, slot) != map_entry(after, slot):
                    return True
        return False

    def rate(self, port, index):
        cycle = self.pulses.cycle[index]
        if self.changed(self.rates[port], cycle - EFFECT_SPAN, cycle - EFFECT_SPAN):
            raise ScenarioError('RATE of port %d changes near pulse %d' % (port, index))
        value = self.at(self.rates[port], cycle - EFFECT_SPAN)
        return value & 0xFFFF, bool(value >> 16 & 1)

    def msi_accept(self, port, time):
        if self.changed(self.msi[port], time - EFFECT_SPAN, time - EFFECT_SPAN):
            raise ScenarioError('MSI_ACCEPT of port %d changes near %d' % (port, time))
        return self.at(self.msi[port], time)

    # ------------------------------------------------------------------
    # data path windows of a port
    # ------------------------------------------------------------------
    def windows(self, port, choice):
        pulses = self.pulses
        stops = []
        for time, enables in self.port_en:
            if time is None or time < 0:
                continue
            stops.append((time, 'enable' if enables >> port & 1 else 'disable'))
        for time, _ in self.core_resets:
            stops.append((time, 'reset'))
        for time in self.mbists:
            stops.append((time, 'mbist'))
        stops.sort(key=lambda s: s[0])

        windows = []
        enabled = bool(self.at(self.port_en, -1) >> port & 1)
        running = None
        clears = False
        disabled_before = False

        def open_window(after, clear):
            index = pulses.after(after)
            for near in range(len(pulses.cycle)):
                if after - EFFECT_SPAN - 10 <= pulses.cycle[near] <= after:
                    raise ScenarioError('port %d: release near pulse %d' % (port, near))
            if index >= len(pulses.cycle):
                return None
            return Window(index, None, None, clear, disable_start=disabled_before)

        if enabled:
            running = open_window(-1, False)
        for time, kind in stops:
            if kind == 'enable':
                if not enabled:
                    enabled = True
                    if running is None:
                        running = open_window(time + EFFECT_SPAN, clears)
                        clears = False
                        disabled_before = False
                continue
            if kind == 'disable':
                if enabled and running is not None:
                    running.stop_lo, running.stop_hi = time, time + EFFECT_SPAN + 20
                    windows.append(running)
                    running = None
                    disabled_before = True
                enabled = False
                continue
            if kind == 'reset':
                if running is not None:
                    running.stop_lo, running.stop_hi = time, time + 20
                    windows.append(running)
                    running = None
                enabled = False
                clears = True
                continue
            if kind == 'mbist':
                end = time + (MBIST_SHORT if choice['mbist_time'] == 'short' else MBIST_LONG)
                if running is not None:
                    running.stop_lo, running.stop_hi = time, time + EFFECT_SPAN + 20
                    windows.append(running)
                    running = None
                clears = True
                if enabled:
                    index = pulses.after(end)
                    if index < len(pulses.cycle):
                        running = Window(index, None, None, True)
                        clears = False
        if running is not None:
            windows.append(running)
        return windows

    def mbist_phase(self, start, end, delay=0):
        """'none', 'running' or 'done' over a read window, or None when not certain."""
        # MBIST_CTRL lands anywhere within its transfer and reaches the
        # partitions 2 cycles later, and MBIST starts 2 cycles after that.
        phase = 'none'
        for time in sorted(self.mbists):
            if time > end:
                break
            begin_lo = time + 4 + delay
            begin_hi = time + APB_SPAN + 4 + delay
            if start > begin_hi + MBIST_CYCLES + 4:
                phase = 'done'
            elif start > begin_hi and end < begin_lo + MBIST_CYCLES:
                phase = 'running'
            else:
                return None
            for reset, length in self.core_resets:
                if time < reset and reset + length < start:
                    phase = 'none'
                elif time < reset <= end:
                    return None
        return phase

    def window_bounds(self):
        """Times at which line-side state is uncertain for alarms."""
        times = [t for t, _ in self.core_resets] + list(self.mbists)
        times += [t for t, _ in self.port_en if t is not None and t >= 0]
        return times


# ----------------------------------------------------------------------
# all implementation choices of one scenario
# ----------------------------------------------------------------------
def choices(dims):
    names = list(dims)
    for values in itertools.product(*(DIMENSIONS[n] for n in names)):
        choice = {n: DIMENSIONS[n][0] for n in DIMENSIONS}
        choice.update(dict(zip(names, values)))
        yield choice


class Evaluation:
    def __init__(self, scenario):
        self.scenario = scenario
        self.system = System(scenario)
        self.span = APB_SPAN
        end = scenario.end + 2000
        self.traces = [LineTrace(scenario.lines[p], end) for p in range(PORTS)]
        self.models = []
        for choice in choices(scenario.dims):
            ports = []
            for port in range(PORTS):
                model = PortModel(port, self.traces[port], scenario.pulses, choice, self.system)
                windows = self.system.windows(port, choice)
                core = [t for t, _ in self.system.core_resets]
                model.run(windows, core + list(self.system.mbists), core)
                ports.append(model)
            self.models.append(ports)

    # ------------------------------------------------------------------
    # frame records
    # ------------------------------------------------------------------
    def records(self):
        lines = []
        for port in range(PORTS):
            for index in range(len(self.scenario.pulses.cycle)):
                if self.scenario.pulses.cycle[index] + 10 > self.scenario.end:
                    continue
                outcomes = [models[port].outcomes.get(index) for models in self.models]
                record = self.merge(port, index, outcomes)
                if record is not None:
                    lines.append(record)
        return lines

    def merge(self, port, index, outcomes):
        present = [o for o in outcomes if o is not None]
        if not present:
            return None
        flags = 0
        if len(present) < len(outcomes) or any(o.may_absent for o in present):
            flags |= MAY_ABSENT
        if any(o.may_stop for o in present):
            flags |= MAY_STOP
        tokens = sorted({o.token for o in present if o.token is not None})
        if any(o.token is None for o in present):
            flags |= MAY_INSERT
        token_a = token_b = -1
        if len(tokens) > 2:
            flags |= ANY_FRAME
        else:
            if tokens:
                token_a = tokens[0]
            if len(tokens) > 1:
                token_b = tokens[1]
        framed = [o for o in present if o.token is not None]
        low = min((o.invalid_from for o in framed), default=FRAME_WORDS)
        high = max((o.invalid_from for o in framed), default=FRAME_WORDS)
        maps = {o.map_id for o in present}
        map_id = present[0].map_id
        if len(maps) > 1:
            flags |= NO_TAGS
        rates = {(o.fraction, o.full) for o in present}
        if len(rates) > 1:
            raise ScenarioError('port %d pulse %d: rate differs between choices' % (port, index))
        fraction, full = present[0].fraction, present[0].full
        jc_values = {o.jc for o in framed}
        jc_check = 0
        jc = (0, 0, 0, 0)
        if (len(jc_values) == 1 and len(framed) == len(present) and low == high
                and (low > JC_WORD) and len(maps) == 1 and not (flags & MAY_STOP)):
            jc_check = 1
            value = jc_values.pop()
            jc = value if value is not None else (0, 0, 0, 0)
            jc_check = 1 if value is not None else 2
        return [port, index, flags, token_a, token_b, low, high, map_id, fraction, int(full),
                jc_check] + list(jc)

    # ------------------------------------------------------------------
    # register values at a read
    # ------------------------------------------------------------------
    def register(self, address, time, span=APB_SPAN):
        self.span = span
        values = []
        for models in self.models:
            values.append(self.register_one(models, address, time))
        expect = values[0][0]
        mask = 0xFFFFFFFF
        for value, certain in values:
            mask &= certain & ~(value ^ expect)
        return expect & mask, mask

    def register_one(self, models, address, time):
        system = self.system
        start = time - EVENT_LATENCY
        end = time + self.span + EVENT_LATENCY
        if address in system.unknown:
            return 0, 0
        if address < 0x1000:
            return self.top_register(models, address, time, start, end)
        if address >= port_base(PORTS):
            return 0, 0xFFFFFFFF
        port = (address >> 12) - 1
        register = (address & 0xFFF) >> 2
        model = models[port]
        timeline = model.timeline
        mbist_busy = any(t - self.span <= time <= t + MBIST_LONG + EFFECT_SPAN for t in system.mbists)
        if register == 0:
            return PORT_ID, 0xFFFFFFFF
        if register == 1:
            return system.at(system.rates[port], time), 0 if system.changed(system.rates[port], start, end) else 0xFFFFFFFF
        if register == 2:
            value = timeline.value('lock', time)
            certain = 0x7
            for bit in range(3):
                if self.moved_bit(timeline, 'lock', start, end, bit):
                    certain &= ~(1 << bit)
            if any(start - 40 <= t <= end for t in system.window_bounds()):
                certain = 0
            running = timeline.value('running', time)
            if not timeline.moved('running', start - EFFECT_SPAN, end):
                certain |= 0x8
                value |= running << 3
            phase = system.mbist_phase(start, end)
            if phase is not None:
                certain |= 0x10
                value |= int(phase == 'running') << 4
            return value, certain
        if register == 3:
            return self.alarm(model, port, time)
        if register == 4:
            return system.at(system.masks[port], time), 0 if system.changed(system.masks[port], start, end) else 0xFFFFFFFF
        if register == 5:
            inserts = timeline.value('inserts', time)
            inserts_all = timeline.value('inserts_all', time)
            deletes = timeline.value('deletes', time)
            certain = 0xFFFF0000
            if inserts == inserts_all:
                certain |= 0xFFFF
            for key, field in (('inserts', 0xFFFF), ('inserts_all', 0xFFFF), ('deletes', 0xFFFF0000)):
                if timeline.moved(key, start - 20, end):
                    certain &= ~field
            return inserts | deletes << 16, certain
        if register == 6:
            frame = timeline.value('read_frame', time, None)
            value = 0
            if frame is not None:
                mfas, omfi = frame
                value = mfas | (omfi or 0) << 8 | int(omfi is not None) << 15
            steady = timeline.value('running', time) and not timeline.moved('running', start - EFFECT_SPAN, end)
            if not steady or timeline.moved('read_frame', start - 20, end + 20):
                return 0, 0
            return value, 0xFFFF
        if register == 7:
            return system.at(system.msi[port], time), 0 if system.changed(system.msi[port], start, end) else 0xFFFFFFFF
        if register == 8:
            phase = system.mbist_phase(start, end)
            if phase is None:
                return 0, 0
            return (0x100 if phase == 'done' else 0), 0xFFFFFFFF
        if 0x80 <= register < 0x80 + SLOTS:
            map_id = system.at(system.standby_maps[port], time)
            return map_entry(map_id, register - 0x80), 0xFFFFFFFF
        if 0x100 <= register < 0x100 + SLOTS:
            index = max([i for i, c in enumerate(self.scenario.pulses.cycle) if c + 4 <= time] or [0])
            return map_entry(system.active_map(port, index), register - 0x100), 0xFFFFFFFF
        if 0x180 <= register < 0x180 + SLOTS:
            key = ('slot_state', register - 0x180)
            if mbist_busy:
                return 0, 0xFFFFFFFF
            return timeline.value(key, time), 0 if timeline.moved(key, start, end) else 0x1FF
        if 0x200 <= register < 0x200 + SLOTS:
            key = ('jc_state', register - 0x200)
            if mbist_busy:
                return 0, 0xFFFFFFFF
            return timeline.value(key, time), 0 if timeline.moved(key, start, end) else 0xFF7FFF
        if 0x280 <= register < 0x280 + SLOTS:
            return self.trib_status(model, port, register - 0x280, time, start, end)
        return 0, 0xFFFFFFFF

    @staticmethod
    def moved_bit(timeline, key, start, end, bit):
        before = timeline.value(key, start)
        for t, value in timeline.changes.get(key, []):
            if start <= t <= end and (value ^ before) >> bit & 1:
                return True
        return False

    def alarm(self, model, port, time):
        system = self.system
        clears = sorted(system.clears[port], key=lambda c: c[0] if c[0] is not None else -1)
        value = 0
        certain = 0x7FF
        read_start = time - EVENT_LATENCY
        read_end = time + self.span + EVENT_LATENCY
        for bit in range(11):
            state = 0
            sure = True
            events = sorted(t for t, b in model.timeline.events if b == bit)
            maybes = [t for t, b in model.timeline.uncertain if b == bit]
            last_clear = None
            for clear in clears:
                clear_time = clear[0] if clear[0] is not None else -1
                if clear_time <= time and clear[1] >> bit & 1:
                    last_clear = clear
            if last_clear is None:
                since = -1 << 40
                window_end = since
            elif len(last_clear) == 3:
                since = window_end = last_clear[0]
            else:
                since = last_clear[0]
                window_end = since + EFFECT_SPAN + EVENT_LATENCY
            for event in events:
                if since - EVENT_LATENCY <= event <= window_end:
                    sure = False
                elif window_end < event < read_start:
                    state = 1
                elif read_start <= event <= read_end:
                    sure = False
            for event in maybes:
                if since - EVENT_LATENCY <= event <= read_end:
                    sure = False
            if bit in (ALARM['LOF'], ALARM['LOM'], ALARM['LOMFI']):
                for bound in system.window_bounds():
                    if since - EVENT_LATENCY <= bound + 600 and bound <= read_end:
                        sure = False
            value |= state << bit
            if not sure:
                certain &= ~(1 << bit)
        return value, certain

    def trib_status(self, model, port, trib, time, start, end):
        system = self.system
        index = max([i for i, c in enumerate(self.scenario.pulses.cycle) if c + 4 <= time] or [0])
        map_id = system.active_map(port, index)
        mismatch = 0
        certain = 3
        for slot in range(SLOTS):
            key = ('slot_state', slot)
            state = model.timeline.value(key, time)
            active = map_entry(map_id, slot)
            concerned = entry_trib(active) == trib
            for value in (state, model.timeline.value(key, start - 128), model.timeline.value(key, end)):
                concerned = concerned or ((value & 0x80) and (value & 0x7F) == trib)
            if not concerned:
                continue
            if model.timeline.moved(key, start - 128, end):
                certain &= ~1
            if state >> 8 & 1:
                mismatch = 1
        if any(abs(self.scenario.pulses.cycle[s] - time) < EFFECT_SPAN + 128 for _, s in system.swaps):
            certain &= ~1
        clears = [c for c, t in system.trib_clears[port] if t == trib and c <= time]
        resets = [c for c, _ in system.core_resets if c <= time]
        since = max(clears + resets + [-1 << 40])
        seen = 0
        for event_time, bit in model.timeline.events:
            if bit == ('trib_jc', trib):
                if since - EVENT_LATENCY <= event_time <= since + EFFECT_SPAN + EVENT_LATENCY:
                    certain &= ~2
                elif since < event_time < start:
                    seen = 1
                elif start <= event_time <= end:
                    certain &= ~2
        return mismatch | seen << 1, certain

    def top_register(self, models, address, time, start, end):
        system = self.system
        pulses = self.scenario.pulses
        reset = system.last_reset(time)
        if address == 0x0000:
            return TOP_ID, 0xFFFFFFFF
        if address == 0x0004:
            return system.at(system.port_en, time), 0 if system.changed(system.port_en, start, end) else 0xFFFFFFFF
        if address == 0x0008:
            pending = 0
            certain = 1
            for request, swap in system.swaps:
                if request <= time < pulses.cycle[swap]:
                    pending = 1
                if abs(pulses.cycle[swap] - time) < self.span + 20 or abs(request - time) < EFFECT_SPAN:
                    certain = 0
            for request in system.swap_requests:
                if request <= time and not any(r == request for r, _ in system.swaps):
                    if reset is None or request > reset:
                        pending = 1
            return pending, certain
        if address == 0x000C:
            return system.at(system.fp_window, time), 0 if system.changed(system.fp_window, start, end) else 0xFFFFFFFF
        if address == 0x0010:
            since = reset if reset is not None else -1 << 40
            running = any(since < c < start for c in pulses.cycle)
            aligned = any(since < pulses.cycle[i] < start and pulses.mfp(i) for i in range(len(pulses.cycle)))
            return int(running) | int(aligned) << 1, 0x3
        if address == 0x0014:
            scenario = self.scenario
            since = reset if reset is not None else -1 << 40
            value = 0
            if any(since < t < start for t in scenario.early):
                value |= 2
            if any(since < pulses.cycle[i] < start for i in scenario.extra_mfp):
                value |= 8
            near = [t for t in scenario.early] + [pulses.cycle[i] for i in scenario.extra_mfp]
            certain = 0x3 if reset is not None else 0xF
            if any(start - 10 <= t <= end for t in near):
                certain = 0
            return value, certain
        if address == 0x001C:
            return system.at(system.irq_mask, time), 0 if system.changed(system.irq_mask, start, end) else 0xFFFFFFFF
        if address == 0x0018:
            value = 0
            certain = 0x1FF
            for port in range(PORTS):
                alarm, sure = self.alarm(models[port], port, time)
                mask = system.at(system.masks[port], time)
                if alarm & mask:
                    value |= 1 << port
                elif (~sure & mask) & 0x7FF or system.changed(system.masks[port], start, end):
                    certain &= ~(1 << port)
            alarm, sure = self.top_register(models, 0x0014, time, start, end)
            if alarm & sure:
                value |= 0x100
            elif sure != 0xF:
                certain &= ~0x100
            return value, certain
        if address == 0x0024:
            phase = system.mbist_phase(start, end, delay=2)
            if phase is None:
                return 0, 0
            return (0xFF if phase == 'done' else 0), 0xFFFF
        return 0, 0xFFFFFFFF

    # ------------------------------------------------------------------
    # field ranges
    # ------------------------------------------------------------------
    def fill_range(self, port, time):
        values = []
        for models in self.models:
            values.extend(models[port].timeline.value('fill', time, (0, 0)))
        return min(values), max(values)

    def dropped_fill(self, port, time):
        """Least fill of the oldest entry at the last pulse, or None unless every choice drops it."""
        values = [models[port].timeline.value('fill', time, (0, 0))[0] for models in self.models]
        if min(values) <= DELETE_ABOVE:
            return None
        return min(values)
