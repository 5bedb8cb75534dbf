#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : testbench runs and their expected results
# ---------------------------------------------------------------------------
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from odu4 import (FRAME_WORDS, JC_WORD, SLOTS, LineConfig, FAULT_CRC, FAULT_MFAS, FAULT_OMFI,
                  FAULT_NO_SOF, MAP_NONE, MAP_DIRECT, MAP_ROTATED, MAP_MOVED, MAP_TWENTY, MAP_RANGE,
                  RANGE_ENTRIES)
from system import (Scenario, Evaluation, PORTS, APB_SPAN, READ, RANGE, IRQ, port_address)
from port_model import DELETE_ABOVE, LineTrace, ScenarioError

ODU4 = (19120, 26273)
FULL_RATE = (1, 1)
ALL = (1 << PORTS) - 1

# port registers
RATE, STATUS, ALARM, ALARM_MASK, SLIPS, READ_FRAME, MSI_ACCEPT, MBIST = 1, 2, 3, 4, 5, 6, 7, 8
STANDBY, ACTIVE, SLOT_STATE, JC_STATE, TRIB_STATUS = 0x80, 0x100, 0x180, 0x200, 0x280

# top registers
TOP_ID, PORT_EN, SWAP_REQ, FP_WINDOW = 0x0000, 0x0004, 0x0008, 0x000C
SYS_STATUS, SYS_ALARM, IRQ_STATUS, IRQ_MASK = 0x0010, 0x0014, 0x0018, 0x001C
MBIST_CTRL, MBIST_STATUS = 0x0020, 0x0024

ALL_BITS = 0xFFFFFFFF
FULL_WINDOW = (956 << 16) | 956
RATE_FULL = 0x10000 | 47704


def reg(port, register):
    return port_address(port, register)


def start_for_fill(scenario, pulse, fill, rate):
    """Line start that gives word 0 of frame 0 `fill` words ahead of pulse `pulse`."""
    numerator, denominator = rate
    return scenario.at(pulse, -3) - (fill * denominator + numerator - 1) // numerator


class Clock:
    """Issue times for a sequence of configuration transfers."""

    def __init__(self, time):
        self.time = time

    def take(self, count=1):
        time = self.time
        self.time += count * APB_SPAN
        return time


def each_port_read(scenario, clock, register, ports=range(PORTS)):
    for port in ports:
        scenario.read(clock.take(), reg(port, register))


def last_frame_before(line, time, word):
    """Last frame of `line` whose word `word` reaches the west port before `time`."""
    rate = line.numerator / line.denominator
    frame = 0
    while line.start + ((frame + 1) * FRAME_WORDS + word) / rate < time:
        frame += 1
    return frame


def pause_after(line, frame, resume, end):
    """Hold `line` idle from the last word of `frame` until `resume`."""
    if line.amplitude:
        raise ScenarioError('port %d: a pause needs a line without wander' % line.port)
    trace = LineTrace(line, end)
    following = trace.frames[frame + 1][1]
    stop = trace.arrival[following - 1] + 1
    total = sum(words for cycle, words in line.shifts if cycle <= resume)
    due = ((resume - line.start + 1) * line.numerator) // line.denominator + total
    line.shift(stop, following + 1 - due)
    trace = LineTrace(line, end)
    if not resume - 2 <= trace.arrival[following] <= resume:
        raise ScenarioError('port %d: line resumes at %d, not at %d' % (line.port, trace.arrival[following], resume))


def common_setup(scenario, ports_enabled=ALL, maps=None, msi_accept=None, full=False):
    if full:
        scenario.setup_write(FP_WINDOW, FULL_WINDOW)
        for port in range(PORTS):
            scenario.setup_write(reg(port, RATE), RATE_FULL)
    if msi_accept is not None:
        for port, value in msi_accept.items():
            scenario.setup_write(reg(port, MSI_ACCEPT), value)
    if maps:
        for ports, map_id in maps:
            scenario.setup_map(ports, map_id)
        scenario.setup_write(SWAP_REQ, 1)
    scenario.setup_write(PORT_EN, ports_enabled)


# ----------------------------------------------------------------------
# sustained workload
# ----------------------------------------------------------------------
def workload():
    s = Scenario('workload')
    s.set_pulses(1000, 84, mode=0, mfp_first=0)
    common_setup(s, maps=[(ALL, MAP_DIRECT)], msi_accept={p: 1 for p in range(PORTS)})
    s.setup_write(IRQ_MASK, 0x1FF)
    fills = [100, 300, 500, 700, 900, 60, 16, 40]
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, fills[port], ODU4), *ODU4,
                          mfas0=240, omfi0=(port * 11) % 80, psi_map=MAP_DIRECT))

    clock = Clock(s.at(4, 200))
    s.clear_alarms(clock.take(PORTS))
    s.figure(s.at(4, 10), 'full_load_start_ns')
    s.standby(s.at(6, 100), ALL, MAP_ROTATED, deadline=s.at(28), base_map=MAP_DIRECT)
    s.write(s.at(30, 200), SWAP_REQ, 1)
    s.read(s.at(31, 200), SWAP_REQ)

    # requests at offsets 4 and 7 of other regions leave the standby map as written
    clock = Clock(s.at(32, 200))
    for port in range(PORTS):
        s.write(clock.take(), reg(port, ALARM_MASK), 0)
        s.read(clock.take(), reg(port, STANDBY + 4), need=0xFF)
        s.read(clock.take(), reg(port, TRIB_STATUS + 7))
        s.read(clock.take(), reg(port, STANDBY + 7), need=0xFF)

    # frame being read, once a frame, as the table entries rotate
    for pulse in range(40, 64):
        s.read(s.at(pulse, 600), reg(0, READ_FRAME), need=0xFFFF)
        s.read(s.at(pulse, 900), reg(1 + pulse % 7, READ_FRAME), need=0xFFFF)
    s.figure(s.at(82, 10), 'full_load_end_ns')
    s.measure(s.at(2, 20), 4, 82, 'words_per_cycle')

    clock = Clock(s.at(82, 300))
    each_port_read(s, clock, ALARM)
    each_port_read(s, clock, SLIPS, ports=[0, 6])
    s.read(clock.take(), reg(3, STATUS))
    s.read(clock.take(), reg(2, ACTIVE + 3))
    s.read(clock.take(), reg(2, ACTIVE + 40))
    s.read(clock.take(), reg(0, ACTIVE + 4), need=0xFF)
    s.read(clock.take(), reg(0, ACTIVE + 7), need=0xFF)
    s.read(clock.take(), SWAP_REQ)
    s.read(clock.take(), SYS_STATUS)
    s.read(clock.take(), SYS_ALARM)
    s.read(clock.take(), IRQ_STATUS)
    s.finish(s.at(83, 1400))
    return s


# ----------------------------------------------------------------------
# one word every cycle
# ----------------------------------------------------------------------
def peak():
    s = Scenario('peak')
    s.set_pulses(1000, 19, mode=1, mfp_first=0)
    common_setup(s, full=True)
    fills = [100, 220, 340, 460, 580, 700, 820, 900]
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, fills[port], FULL_RATE), *FULL_RATE,
                          mfas0=10, omfi0=port, psi_map=MAP_NONE))
    s.measure(s.at(2, 20), 3, 13, 'peak_words_per_cycle')
    clock = Clock(s.at(12, 100))
    s.read(clock.take(), FP_WINDOW)
    s.read(clock.take(), reg(4, RATE))
    s.read(clock.take(), reg(4, SLIPS))

    # unmapped addresses read 0 and take no write, and the next access completes
    s.read(clock.take(), 0x0028, need=ALL_BITS)
    s.write(clock.take(), 0x0028, 0xFFFFFFFF)
    s.read(clock.take(), 0x0028, need=ALL_BITS)
    s.read(clock.take(), 0x0FFC, need=ALL_BITS)
    s.write(clock.take(), 0x9004, 0x12345678)
    s.read(clock.take(), 0x9004, need=ALL_BITS)
    s.read(clock.take(), 0xFFFC, need=ALL_BITS)
    s.read(clock.take(), TOP_ID, need=ALL_BITS)
    s.write(clock.take(), reg(0, 0x009), 0xFFFFFFFF)
    s.read(clock.take(), reg(0, 0x009), need=ALL_BITS)
    s.read(clock.take(), reg(3, STANDBY + 80), need=ALL_BITS)
    s.read(clock.take(), reg(7, 0x3FF), need=ALL_BITS)
    s.read(clock.take(), reg(7, 0), need=ALL_BITS)

    # read-only registers ignore writes, and MBIST_CTRL reads 0
    s.write(clock.take(), TOP_ID, 0)
    s.read(clock.take(), TOP_ID, need=ALL_BITS)
    s.write(clock.take(), reg(5, 0), 0)
    s.read(clock.take(), reg(5, 0), need=ALL_BITS)
    s.read(clock.take(), MBIST_CTRL, need=ALL_BITS)
    s.finish(s.at(18, 1100))
    return s


# ----------------------------------------------------------------------
# activity windows for power
# ----------------------------------------------------------------------
def power():
    s = Scenario('power')
    s.set_pulses(1000, 16, mode=0, mfp_first=0)
    common_setup(s, ports_enabled=0, maps=[(0x03, MAP_TWENTY)], msi_accept={0: 1, 1: 1})
    fills = [500, 300, 400, 400, 400, 400, 400, 400]
    for port in range(PORTS):
        psi = MAP_TWENTY if port < 2 else MAP_DIRECT
        s.line(LineConfig(port, start_for_fill(s, 6, fills[port], ODU4) - 5 * 1314 + 5, *ODU4,
                          mfas0=100, omfi0=port, psi_map=psi))
    s.figure(s.at(1, 10), 'idle_start_ns')
    s.figure(s.at(5, 10), 'idle_end_ns')
    s.write(s.at(5, 100), PORT_EN, 0x03)
    s.figure(s.at(8, 10), 'two_ports_start_ns')
    s.figure(s.at(15, 10), 'two_ports_end_ns')
    clock = Clock(s.at(14, 200))
    s.read(clock.take(), PORT_EN)
    s.read(clock.take(), reg(1, ACTIVE + 25))
    s.read(clock.take(), reg(5, STATUS))
    s.finish(s.at(15, 1400))
    return s


# ----------------------------------------------------------------------
# slips and the deviation bound
# ----------------------------------------------------------------------
def slip():
    s = Scenario('slip')
    s.set_pulses(1000, 28, mode=0, mfp_first=0)
    common_setup(s)
    fast = (19120 * 1003, 26273 * 1000)
    slow = (19120 * 997, 26273 * 1000)
    lines = [
        LineConfig(0, 0, *ODU4, amplitude=15, half_period=2345),
        LineConfig(1, 0, *fast, amplitude=15, half_period=1789),
        LineConfig(2, 0, *ODU4, amplitude=16, half_period=2345),
        LineConfig(3, 0, *slow),
        LineConfig(4, 0, *ODU4, amplitude=16, half_period=2345),
        LineConfig(5, 0, *ODU4),
        LineConfig(6, 0, *ODU4),
        LineConfig(7, 0, *fast, amplitude=15, half_period=3001),
    ]
    # port 0 locked below the insert guard and port 2 above the delete guard,
    # both at the deviation bound: one slip each, then none
    fills = [10, 930, 1001, 70, 40, 40, 16, 920]
    for port, line in enumerate(lines):
        rate = (line.numerator, line.denominator)
        line.start = start_for_fill(s, 1, fills[port], rate)
        line.mfas0 = 50
        line.omfi0 = port
        s.line(line)
    s.note.append(('deviation', [0, 1, 7], 16.0, [4], 17.0))
    # underrun on port 5, overrun on port 6
    lines[5].shift(s.at(12, 100), -60)
    lines[6].shift(s.at(12, 300), 70)

    clock = Clock(s.at(4, 200))
    s.clear_alarms(clock.take(PORTS))
    for port in range(PORTS):
        s.read_range(clock.take(), reg(port, STATUS), 16, 11, ('fill', port))
    clock = Clock(s.at(26, 200))
    each_port_read(s, clock, ALARM)
    each_port_read(s, clock, SLIPS)
    s.finish(s.at(27, 1400))
    return s


# ----------------------------------------------------------------------
# reframe at one word every cycle
# ----------------------------------------------------------------------
def reframe():
    s = Scenario('reframe', dims=('first_sof', 'latency', 'bad_entry'))
    s.set_pulses(1000, 26, mode=1, mfp_first=0)
    common_setup(s, full=True)
    s.setup_write(IRQ_MASK, 0x0FF)
    for port in range(PORTS):
        s.setup_write(reg(port, ALARM_MASK), 0x7FF if port % 2 == 0 else 0x7F8)
    # four fills a word apart in each group, so one of each four is a multiple of 4
    for port in range(PORTS):
        fill = (200 if port < 4 else 700) + port % 4
        line = LineConfig(port, start_for_fill(s, 1, fill, FULL_RATE), *FULL_RATE,
                          mfas0=30, omfi0=port)
        line.cut(9, (500 if port < 4 else 200) + port % 4)
        s.line(line)
    clock = Clock(s.at(3, 100))
    s.clear_alarms(clock.take(PORTS))
    for port in range(PORTS):
        s.read_range(clock.take(), reg(port, STATUS), 16, 11, ('fill', port))
    clock = Clock(s.at(18, 100))
    each_port_read(s, clock, ALARM)
    each_port_read(s, clock, STATUS, ports=[0, 5])

    # every port holds LOF, LOM and LOMFI here; the masks pick which reach irq
    s.read(clock.take(), IRQ_STATUS, need=0x1FF)
    s.irq(clock.take(), 1)
    s.write(clock.take(), IRQ_MASK, 0x0AA)
    s.irq(clock.take(), 0)
    for port in range(PORTS):
        s.write(clock.take(), reg(port, ALARM_MASK), 0x7F8 if port % 2 == 0 else 0x001)
    s.read(clock.take(), IRQ_STATUS, need=0x1FF)
    s.irq(clock.take(), 1)
    s.clear_alarms(clock.take(PORTS))
    s.read(clock.take(), IRQ_STATUS, need=0x1FF)
    s.irq(clock.take(), 0)
    s.finish(s.at(25, 900))
    return s


# ----------------------------------------------------------------------
# loss of frame and multiframe, MSI
# ----------------------------------------------------------------------
def lof_lom():
    s = Scenario('lof_lom', dims=('first_sof', 'latency', 'omfi_predict', 'msi_alarm'))
    s.set_pulses(1000, 22, mode=0, mfp_first=0)
    msi = {p: 1 for p in range(7)}
    msi[7] = 3
    common_setup(s, maps=[(ALL, MAP_DIRECT)], msi_accept=msi)
    fills = [300, 320, 340, 360, 380, 400, 420, 440]
    for port in range(PORTS):
        psi = MAP_MOVED if port == 6 else MAP_DIRECT
        s.line(LineConfig(port, start_for_fill(s, 1, fills[port], ODU4), *ODU4,
                          mfas0=254, omfi0=10 * port, psi_map=psi))
    for frame in (5, 6, 7):
        s.lines[0].fault(frame, FAULT_NO_SOF)
        s.lines[2].fault(frame, FAULT_MFAS)
        s.lines[4].fault(frame, FAULT_OMFI)
    for frame in (5, 6):
        s.lines[1].fault(frame, FAULT_NO_SOF)
    s.lines[3].fault(5, FAULT_MFAS)
    s.lines[5].fault(5, FAULT_OMFI)

    clock = Clock(s.at(3, 100))
    s.clear_alarms(clock.take(PORTS))
    clock = Clock(s.at(16, 100))
    each_port_read(s, clock, ALARM)
    each_port_read(s, clock, STATUS)
    for port in (6, 7):
        s.read(clock.take(), reg(port, SLOT_STATE + 5))
        s.read(clock.take(), reg(port, SLOT_STATE + 6))
    for trib in (5, 6, 9):
        s.read(clock.take(), reg(6, TRIB_STATUS + trib))
    s.read(clock.take(), reg(7, MSI_ACCEPT))
    s.finish(s.at(17, 1400))
    return s


# ----------------------------------------------------------------------
# justification control and a map swap, at the lowest and highest fills
# ----------------------------------------------------------------------
def jc_swap():
    s = Scenario('jc_swap')
    s.set_pulses(1000, 136, mode=1, mfp_first=0, stretch=(2, 24))
    common_setup(s, maps=[(ALL, MAP_DIRECT)], msi_accept={p: 1 for p in range(PORTS)}, full=True)
    s.setup_write(FP_WINDOW, (1000 << 16) | 956)
    # ports 1, 3 and 7 settle by an insert and gain 24 words in the long frame after pulse 2
    fills = [34, 10, 34, 10, 500, 300, 34, 10]
    for port in range(PORTS):
        psi = MAP_MOVED if port == 6 else MAP_DIRECT
        first = 1 if fills[port] < 24 else 3
        line = LineConfig(port, start_for_fill(s, first, fills[port], FULL_RATE), *FULL_RATE,
                          mfas0=0, omfi0=4, psi_map=psi, cm_base=0x1A00 + 0x40 * port)
        for frame in (10, 11, 84, 86):
            line.fault(frame, FAULT_CRC)
        # CRC errors over the slots that no JC_STATE read looks at: every one
        # of them on port 0, every other one on the others
        for frame in range(12, 76):
            if port == 0 or (frame + port) % 2 == 0:
                line.fault(frame, FAULT_CRC)
        if port == 0:
            line.fault(7, FAULT_CRC)
        s.line(line)
    s.standby(s.at(5, 100), ALL, MAP_MOVED, deadline=s.at(5, 100 + 12 * APB_SPAN), base_map=MAP_DIRECT)
    s.write(s.at(10, 100), SWAP_REQ, 1)
    clock = Clock(s.at(14, 100))
    s.clear_alarms(clock.take(PORTS))
    for port in range(PORTS):
        s.read_range(clock.take(), reg(port, STATUS), 16, 11, ('fill', port))
    s.read(clock.take(), reg(6, SLOT_STATE + 5))
    for trib in (5, 9):
        s.read(clock.take(), reg(6, TRIB_STATUS + trib))
    clock = Clock(s.at(86, 100))
    each_port_read(s, clock, ALARM, ports=[0, 1, 4, 6])
    for slot in (14, 15, 10, 5, 7, 9):
        s.read(clock.take(), reg(0, JC_STATE + slot))
        s.read(clock.take(), reg(1, JC_STATE + slot))
    for trib in (14, 15, 9):
        s.read(clock.take(), reg(1, TRIB_STATUS + trib))
    for trib in (5, 9):
        s.read(clock.take(), reg(6, TRIB_STATUS + trib))
    s.read(clock.take(), reg(3, ACTIVE + 5))
    s.read(clock.take(), reg(3, STANDBY + 5))

    # One JC bit cleared in each port, and a write of the read-only bit 0
    # that clears nothing. The tributary flags are then read: all of port 0,
    # and of each other port two slices of ten, 40 apart, so that a clear
    # that reaches a tributary other than its own shows.
    clock = Clock(s.at(92, 100))
    for port in range(PORTS):
        trib = 16 if port == 0 else 8 * port + 8 + port % 2
        s.write(clock.take(), reg(port, TRIB_STATUS + trib), 0x2)
    s.write(clock.take(), reg(0, TRIB_STATUS + 17), 0x1)
    group = [reg(0, TRIB_STATUS + trib) for trib in range(80)]
    for port in range(1, PORTS):
        for first in (8 * port, 8 * port + 40):
            group += [reg(port, TRIB_STATUS + trib % 80) for trib in range(first, first + 10)]
    end = s.read_group(clock.time, group, need=0x3)
    s.finish(end + 100)
    return s


# ----------------------------------------------------------------------
# port disable and enable in mid-traffic
# ----------------------------------------------------------------------
def port_enable():
    s = Scenario('port_enable', dims=('first_sof', 'latency', 'disable_state'))
    s.set_pulses(1000, 23, mode=0, mfp_first=0)
    common_setup(s, maps=[(ALL, MAP_DIRECT)], msi_accept={p: 1 for p in range(PORTS)})
    fills = [560, 450, 500, 550, 600, 650, 700, 750]
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, fills[port], ODU4), *ODU4,
                          mfas0=0, omfi0=port))

    # Port 0's line stops after the last OMFI taken before the disable and
    # resumes with the next frame after the port rejoins. The first OMFI after
    # the reset starts no sequence even though it follows on, so OMFI lock
    # returns only with the third frame and the JC sideband with the fourth.
    line = s.lines[0]
    pause_after(line, last_frame_before(line, s.at(15, 260), JC_WORD), s.at(19, 200), s.at(23))
    s.write(s.at(5, 600), PORT_EN, 0xF7)
    clock = Clock(s.at(6, 100))
    s.read(clock.take(), reg(3, 0))
    s.read(clock.take(), reg(3, STATUS))
    s.write(clock.take(), reg(3, ALARM_MASK), 0x155)
    s.read(clock.take(), reg(3, ALARM_MASK))
    s.write(clock.take(), reg(3, MSI_ACCEPT), 2)
    s.read(clock.take(), reg(3, MSI_ACCEPT))
    s.read(clock.take(), reg(3, ACTIVE + 1))
    s.write(s.at(7, 1080), PORT_EN, 0xB7)
    s.write(s.at(8, 300), PORT_EN, 0xBF)
    s.write(s.at(10, 200), PORT_EN, 0xFF)
    clock = Clock(s.at(14, 200))
    s.read(clock.take(), reg(3, STATUS))
    s.read(clock.take(), reg(6, STATUS))
    s.read(clock.take(), PORT_EN)

    # Every port off and on again. A map swap is sent while every port is
    # disabled, by a reference sys_mfp at pulse 16, and the frames after the
    # enable are tagged with the new map.
    s.standby(s.at(11, 100), ALL, MAP_MOVED, deadline=s.at(11, 100 + PORTS * APB_SPAN), base_map=MAP_DIRECT)
    s.write(s.at(15, 300), PORT_EN, 0x00)
    s.write(s.at(15, 600), SWAP_REQ, 1)
    s.misplaced_mfp(16)
    s.read_group(s.at(16, 300), [reg(port, STATUS) for port in range(PORTS)], need=0x8)
    s.write(s.at(18, 300), PORT_EN, ALL)
    s.read_group(s.at(20, 300), [reg(port, STATUS) for port in range(PORTS)], need=0x8)
    s.read(s.at(21, 400), reg(0, STATUS), need=0x5)
    s.finish(s.at(22, 1400))
    return s


# ----------------------------------------------------------------------
# core reset alone
# ----------------------------------------------------------------------
def core_reset():
    s = Scenario('core_reset')
    s.set_pulses(1000, 21, mode=0, mfp_first=0)

    common_setup(s, maps=[(ALL, MAP_TWENTY)], msi_accept={p: 1 for p in range(PORTS)})
    s.setup_write(IRQ_MASK, 0x1FF)

    # Every per-slot entry of every port reads 0 after reset. The reads come
    # between the standby writes and the swap, so the tags of the first frames
    # also show that no request at a slot's offset changed its standby entry.
    for table, bits in ((SLOT_STATE, 0x1FF), (JC_STATE, 0xFF7FFF), (TRIB_STATUS, 0x3)):
        for port in range(PORTS):
            for slot in range(SLOTS):
                s.setup_read(reg(port, table + slot), need=bits)

    # Each port's MFAS is set so that the slot in `last_slot` is the last one
    # processed before the core reset; its SRAM entry still holds the accepted
    # MSI when the reset clears the valid flags.
    reset_time = s.at(5, 100)
    last_slot = [11, 29, 53, 67, 37, 2, 79, 44]
    fills = [500, 100, 200, 300, 400, 600, 700, 800]
    for port in range(PORTS):
        line = LineConfig(port, start_for_fill(s, 1, fills[port], ODU4), *ODU4, omfi0=port)
        frame = last_frame_before(line, reset_time - 60, JC_WORD)
        line.mfas0 = (last_slot[port] + 2 - frame) & 0xFF
        s.line(line)
        s.note.append(('processed', port, last_slot[port], reset_time))
    s.core_reset(reset_time, 40, IRQ_MASK, 0x0AA)
    group = [PORT_EN, IRQ_MASK, reg(0, ACTIVE + 3), reg(0, RATE), reg(0, ALARM), SWAP_REQ, MBIST_STATUS]
    end = s.read_group(s.at(7, 100), group)
    group = [reg(port, SLOT_STATE + last_slot[port]) for port in range(PORTS)]
    s.read_group(end, group, need=0x1FF)
    s.write(s.at(9, 200), PORT_EN, ALL)
    s.pending_reset(s.at(11, 500), IRQ_MASK, 0x155, 16)
    clock = Clock(s.at(12, 100))
    s.read(clock.take(), IRQ_MASK)
    s.read(clock.take(), PORT_EN)
    s.write(s.at(13, 200), PORT_EN, ALL)
    clock = Clock(s.at(19, 200))
    s.read(clock.take(), reg(2, STATUS))
    s.read(clock.take(), SYS_STATUS)
    s.finish(s.at(20, 1400))
    return s


# ----------------------------------------------------------------------
# core reset against the justification sideband
# ----------------------------------------------------------------------
# Each port reads at its own RATE, so word 717 of the frame read at pulse 6
# leaves port p in cycle 986 - p after the pulse's cadence start: the eight
# sidebands leave in eight cycles in a row, port 7 first. The core reset is
# timed so that the data path reset begins in one of those cycles. The port
# whose sideband was due in the cycle after the reset began holds it in the
# last stage of the tag pipeline when the reset comes, and its east port must
# still give no sideband when it leaves reset. The testbench checks that the
# reset cut between two of the sidebands, so the run fails if a change of
# latency moves the reset out of the eight cycles.
JC_RESET_PULSE = 6
JC_RESET_OFFSETS = [986 - port for port in range(PORTS)]
# Cycles from the core reset action to the first cycle of the data path reset
# in the partitions, read from the slot tagger's reset in a simulation of this
# case. The testbench's check fails if it is wrong by more than three cycles
# either way.
CORE_RESET_DELAY = 8


def fraction_for(offset):
    """Largest RATE.FRACTION that reads word 717 at `offset`: 47,704 at 986."""
    return -(-65536 * JC_WORD // (offset - 1)) - 1


def jc_reset():
    s = Scenario('jc_reset')
    s.set_pulses(1000, 14, mode=0, mfp_first=0)
    for port in range(PORTS):
        s.setup_write(reg(port, RATE), fraction_for(JC_RESET_OFFSETS[port]))
    common_setup(s, maps=[(ALL, MAP_DIRECT)], msi_accept={p: 1 for p in range(PORTS)})
    fills = [500, 520, 540, 560, 580, 600, 620, 640]
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, fills[port], ODU4), *ODU4,
                          mfas0=40, omfi0=3 * port, psi_map=MAP_DIRECT, cm_base=0x0800 + 0x40 * port))
    order = sorted(range(PORTS), key=lambda port: JC_RESET_OFFSETS[port])
    s.jc_cut(JC_RESET_PULSE, order)
    # the reset begins in the cycle before port 3's sideband
    due = s.at(JC_RESET_PULSE, 10 + JC_RESET_OFFSETS[3])
    s.core_reset(due - 1 - CORE_RESET_DELAY, 40, IRQ_MASK, 0x0FF)
    s.write(s.at(8, 200), PORT_EN, ALL)
    clock = Clock(s.at(12, 200))
    each_port_read(s, clock, STATUS)
    s.finish(s.at(13, 1400))
    return s


# ----------------------------------------------------------------------
# APB reset alone
# ----------------------------------------------------------------------
def apb_reset():
    s = Scenario('apb_reset')
    s.set_pulses(1000, 12, mode=0, mfp_first=0)
    common_setup(s)
    s.setup_write(reg(1, RATE), 47800)
    fills = [500, 100, 200, 300, 400, 600, 700, 800]
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, fills[port], ODU4), *ODU4, mfas0=0, omfi0=port))
    s.apb_reset(s.at(5, 300), 4, reg(2, ALARM_MASK), IRQ_MASK, 0x123)
    clock = Clock(s.at(7, 100))
    s.read(clock.take(), IRQ_MASK)
    s.read(clock.take(), PORT_EN)
    s.read(clock.take(), reg(1, RATE))
    s.read(clock.take(), reg(4, STATUS))

    # references out of place: dropped, flagged, and no change to the pulses
    s.early_reference(s.at(8, 500))
    s.misplaced_mfp(9)
    clock = Clock(s.at(9, 300))
    s.read(clock.take(), SYS_ALARM)
    s.read(clock.take(), SYS_STATUS)
    s.read(clock.take(), IRQ_STATUS)
    s.write(clock.take(), IRQ_MASK, 0x100)
    s.irq(clock.take(), 1)
    s.write(clock.take(), IRQ_MASK, 0x0FF)
    s.irq(clock.take(), 0)

    # The second reset cuts the write before the core side takes it, so the
    # bridge still holds TOP_ID as its last read data while apb_prdata must
    # be 0. One cycle past APB_SPAN puts the reset in a pclk phase that cuts
    # the write before its request rises.
    s.read(s.at(10, 600), TOP_ID)
    s.apb_reset(s.at(10, 600) + APB_SPAN + 1, 4, reg(2, ALARM_MASK), reg(3, ALARM_MASK), 0x0AB)
    s.read(s.at(11, 300), reg(3, ALARM_MASK))
    s.finish(s.at(11, 1400))
    return s


# ----------------------------------------------------------------------
# MBIST on every port
# ----------------------------------------------------------------------
def mbist():
    s = Scenario('mbist', dims=('first_sof', 'latency', 'mbist_time'))
    s.set_pulses(1000, 21, mode=0, mfp_first=0)
    common_setup(s, ports_enabled=0x3F, maps=[(0x01, MAP_DIRECT)], msi_accept={0: 1})
    fills = [500, 100, 200, 300, 400, 600, 700, 800]
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, fills[port], ODU4), *ODU4, mfas0=0, omfi0=port))
    clock = Clock(s.at(6, 100))
    s.read(clock.take(), TOP_ID)
    s.read(clock.take(), reg(0, 0))
    s.read(clock.take(), reg(0, SLOT_STATE + 2))
    s.read(clock.take(), MBIST_STATUS)
    s.write(s.at(7, 200), MBIST_CTRL, 1)

    # half way through the March test every port is still running it
    group = [reg(0, MBIST), reg(0, STATUS), reg(7, STATUS), reg(3, SLOT_STATE + 2), MBIST_STATUS]
    end = s.read_group(s.at(7, 1400), group, need=[0x1FF, 0x10, 0x10, 0x1FF, 0xFFFF])
    s.poll(end, MBIST_STATUS, 0x00FF, 0xFFFF, 60, deadline=s.at(7, 420 + 3000 + 2 * APB_SPAN))
    clock = Clock(s.at(10, 600))
    s.read(clock.take(), reg(0, MBIST))
    s.read(clock.take(), reg(7, MBIST))
    s.read(clock.take(), reg(0, SLOT_STATE + 2))
    s.read(clock.take(), reg(7, STATUS), need=0x10)

    # ports 6 and 7 start after MBIST, then a core reset clears the results
    s.write(s.at(11, 300), PORT_EN, ALL)
    s.core_reset(s.at(13, 300), 40, IRQ_MASK, 0x0AA)
    s.read_group(s.at(15, 100), [MBIST_STATUS, reg(0, MBIST), reg(7, MBIST), PORT_EN], need=0xFFFF)
    s.write(s.at(16, 200), PORT_EN, ALL)
    s.finish(s.at(20, 1400))
    return s


# ----------------------------------------------------------------------
# a late system frame at one word every cycle
# ----------------------------------------------------------------------
def late_pulse():
    s = Scenario('late_pulse')
    s.set_pulses(1000, 12, mode=1, mfp_first=0, stretch=(6, 1090))
    common_setup(s, full=True)
    s.setup_write(FP_WINDOW, (2047 << 16) | 956)

    # Ports 0 to 2 settle at a fill of about 975 words after one insert, and
    # their lines start a frame apart, so that a different entry of the table
    # is the oldest on each port at the late pulse. That entry is then over
    # 2,048 words old and is dropped, and STATUS must still give a fill over
    # the delete threshold.
    fills = [970, 970, 970, 200, 400, 600, 800, 900]
    first = [3, 2, 4, 1, 1, 1, 1, 1]
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, first[port], fills[port], FULL_RATE), *FULL_RATE,
                          mfas0=60, omfi0=port))
    s.clear_alarms(s.at(1, 100), ports=[0, 1, 2])

    # fill before and after the late pulse
    clock = Clock(s.at(5, 100))
    for port in range(3):
        s.read_range(clock.take(), reg(port, STATUS), 16, 11, ('fill', port))
    clock = Clock(s.at(7, 100))
    for port in range(3):
        s.read_range(clock.take(), reg(port, STATUS), 16, 11, ('delete', port))

    clock = Clock(s.at(9, 100))
    each_port_read(s, clock, SLIPS, ports=[0, 1, 2, 3])
    each_port_read(s, clock, ALARM, ports=[0, 1, 2, 3])
    s.finish(s.at(11, 900))
    return s


# ----------------------------------------------------------------------
# requests that meet on one register or resource
# ----------------------------------------------------------------------
# The testbench runs and judges these itself, on ports that the model keeps
# disabled, so they add no frame records.
MEET_SYS_ALARM, MEET_SWAP, MEET_MBIST, MEET_PORT_ALARM, MEET_RATE = 20, 21, 22, 23, 24


def meet():
    s = Scenario('meet')
    s.set_pulses(1000, 22, mode=0, mfp_first=0)
    common_setup(s, ports_enabled=0)

    # counters and status are read-only, so a write changes nothing
    clock = Clock(s.at(1, 100))
    s.write(clock.take(), reg(2, SLIPS), ALL_BITS)
    s.read(clock.take(), reg(2, SLIPS), need=ALL_BITS)
    s.write(clock.take(), reg(2, STATUS), ALL_BITS)
    s.read(clock.take(), reg(2, STATUS), need=0x1F)

    s.add(s.at(2, 40), MEET_SYS_ALARM, [], deadline=s.at(2, 1200))

    # a reference sys_mfp at pulse 5 makes it a multiframe pulse
    s.misplaced_mfp(5)
    s.add(s.at(4, 100), MEET_SWAP, [0, 5], deadline=s.at(8, 50))
    s.add(s.at(8, 100), MEET_MBIST, [1, 2, 3], deadline=s.at(13, 1200))
    s.add(s.at(14, 100), MEET_RATE, [5, 16], deadline=s.at(19, 1000))
    s.add(s.at(19, 1100), MEET_PORT_ALARM, [4], deadline=s.at(20, 1000))
    s.finish(s.at(21, 100))
    return s


# ----------------------------------------------------------------------
# port disables in mid-frame, for the SRAM enable check
# ----------------------------------------------------------------------
def sram_enables():
    s = Scenario('sram_enables', dims=('first_sof', 'latency', 'disable_state'))
    s.set_pulses(1000, 22, mode=1, mfp_first=0)
    common_setup(s, maps=[(ALL, MAP_DIRECT)], full=True)
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, 400 + port, FULL_RATE), *FULL_RATE,
                          mfas0=0, omfi0=port))

    # At one word a cycle the write and the read of a port keep one distance,
    # so the two ports whose distance is a multiple of 4 meet a read in the
    # same bank every cycle. Each disable then finds a write that must be
    # dropped, in a bank that moves with the offset of the disable.
    for pulse, offset in ((3, 300), (6, 411), (9, 522), (12, 633), (15, 744), (18, 855)):
        s.write(s.at(pulse, offset), PORT_EN, 0)
        s.write(s.at(pulse + 1, 300), PORT_EN, ALL)
    s.read_group(s.at(21, 100), [reg(port, STATUS) for port in range(PORTS)], need=0x8)
    s.finish(s.at(21, 900))
    return s


# ----------------------------------------------------------------------
# corrupt OMFI bytes, in and out of range
# ----------------------------------------------------------------------
def word_time(line, frame, word, end):
    trace = LineTrace(line, end)
    return trace.arrival[trace.frames[frame][1] + word]


def omfi_range():
    s = Scenario('omfi_range')
    s.set_pulses(1000, 35, mode=0, mfp_first=0)
    common_setup(s, maps=[(ALL, MAP_DIRECT)])
    end = s.at(34)

    # (true OMFI of the corrupt frame, byte sent). Ports 0, 2, 3, 4 and 5
    # send y - 1 + 80k for a next OMFI y, so the next frame is in sequence
    # with the corrupt byte. The others send a byte that is not.
    cases = [(37, 117), (37, 200), (37, 197), (15, 255), (79, 159), (0, 80), (37, 128), (37, 52)]
    for port, (true, value) in enumerate(cases):
        corrupt = 6 + 3 * port
        line = LineConfig(port, start_for_fill(s, 1, 500, ODU4), *ODU4,
                          mfas0=40, omfi0=(true - corrupt) % SLOTS)
        line.omfi_byte(corrupt, value)
        # one more corrupt frame two frames on, so that a count of the frame
        # after the first would make three mismatches in a row
        if port == 0:
            line.fault(corrupt + 2, FAULT_OMFI)
        s.line(line)

        # alarms of the corrupt frame alone, then of the frame after it
        first = word_time(line, corrupt, JC_WORD, end)
        second = word_time(line, corrupt + 1, JC_WORD, end)
        s.write(first - 1000, reg(port, ALARM), 0x7FF)
        s.read(first + 60, reg(port, ALARM), need=0x400)
        s.write(first + 300, reg(port, ALARM), 0x7FF)
        s.read(second + 60, reg(port, ALARM), need=0x400)

    clock = Clock(s.at(31, 100))
    each_port_read(s, clock, STATUS)
    each_port_read(s, clock, ALARM)
    s.finish(s.at(33, 600))
    return s


# ----------------------------------------------------------------------
# a bad frame read while a new frame takes its entry
# ----------------------------------------------------------------------
def cut_read():
    s = Scenario('cut_read')
    s.set_pulses(1000, 13, mode=0, mfp_first=0)
    common_setup(s, maps=[(ALL, MAP_DIRECT)])

    # Frame k starts a few cycles before pulse k + 1, a different lead on
    # each port, so the port reads one frame behind the line. Frame 4 is cut
    # after its word 0, the insert at pulse 6 puts the port a second frame
    # behind, and frame 4 is read at pulse 7 with frames 6 and 7 unread. The
    # start of frame 8 then takes the entry of frame 4 during its last words.
    for port in range(PORTS):
        line = LineConfig(port, s.at(1) - 4 - 2 * port, *ODU4, mfas0=0, omfi0=port)
        line.cut(4, 1)
        s.line(line)
    clock = Clock(s.at(10, 100))
    each_port_read(s, clock, SLIPS)
    s.finish(s.at(12, 100))
    return s


# ----------------------------------------------------------------------
# map entries and MSIs naming tributaries of 80 or more
# ----------------------------------------------------------------------
def msi_range():
    s = Scenario('msi_range')
    s.set_pulses(1000, 18, mode=0, mfp_first=0)

    # Ports 0 to 3 name tributaries of 80 or more in the map and the MSI alike,
    # ports 4 and 5 in the map only, ports 6 and 7 in the MSI only.
    common_setup(s, maps=[(0x3F, MAP_RANGE), (0xC0, MAP_DIRECT)], msi_accept={p: 1 for p in range(PORTS)})
    psi = [MAP_RANGE] * 4 + [MAP_DIRECT] * 2 + [MAP_RANGE] * 2
    for port in range(PORTS):
        s.line(LineConfig(port, start_for_fill(s, 1, 500, ODU4), *ODU4,
                          mfas0=1, omfi0=port, psi_map=psi[port]))
    s.clear_alarms(s.at(2, 100))

    slots = sorted(RANGE_ENTRIES)
    group = [reg(port, ALARM) for port in range(PORTS)]
    end = s.read_group(s.at(9, 100), group, need=0x80)
    group = [reg(port, SLOT_STATE + slot) for port in range(PORTS) for slot in slots]
    end = s.read_group(end, group, need=0x1FF)
    group = [reg(port, TRIB_STATUS + slot) for port in (0, 4, 6) for slot in slots]
    group += [reg(port, TRIB_STATUS + (RANGE_ENTRIES[slot] & 0x7F)) for port in (0, 1) for slot in slots]
    s.read_group(end, group, need=0x3)
    s.finish(s.at(17, 100))
    return s


SCENARIOS = [workload, peak, power, slip, reframe, lof_lom, jc_swap, port_enable,
             core_reset, apb_reset, mbist, late_pulse, meet, sram_enables,
             omfi_range, cut_read, msi_range, jc_reset]


# ----------------------------------------------------------------------
# case files
# ----------------------------------------------------------------------
def case_text(scenario, evaluation):
    out = ['# %s: written by model/gen_cases.py' % scenario.name]
    pulses = scenario.pulses
    out.append('run %d %d' % (scenario.end, scenario.end + 20000))
    out.append('pulses %d %d %d %d %d %d' % (pulses.first, pulses.count, pulses.mode, pulses.mfp_first,
                                           pulses.stretch[0], pulses.stretch[1]))
    for time in scenario.early:
        out.append('early %d' % time)
    for index in scenario.extra_mfp:
        out.append('mfp %d' % index)
    for pulse, ports in scenario.jc_cuts:
        out.append('jccut %d %s' % (pulse, ' '.join(str(p) for p in ports)))
    for line in scenario.lines:
        if line is None:
            continue
        out.append('line %d %d %d %d %d %d %d %d %d %d' % (
            line.port, line.start, line.numerator, line.denominator, line.amplitude,
            line.half_period, line.mfas0, line.omfi0, line.psi_map, line.cm_base))
        for frame in sorted(line.cuts):
            out.append('cut %d %d %d' % (line.port, frame, line.cuts[frame]))
        for frame in sorted(line.faults):
            out.append('fault %d %d %d' % (line.port, frame, line.faults[frame]))
        for cycle, words in line.shifts:
            out.append('shift %d %d %d' % (line.port, cycle, words))
    for record in evaluation.records():
        out.append('frame ' + ' '.join(str(v) for v in record))
    setup = [a for a in scenario.actions if a.time is None]
    for action in setup + scenario.timed():
        args = list(action.args) + [0] * (5 - len(action.args))
        if action.kind == READ:
            kind, address = action.check
            span = APB_SPAN
            if action.group is not None:
                span = action.deadline - action.time
            time = action.time if action.time is not None else -1
            expect, mask = evaluation.register(address, time, span)
            if action.need & ~mask:
                raise ScenarioError('%s: read of 0x%x at %d leaves bits 0x%x unchecked'
                                    % (scenario.name, address, time, action.need & ~mask))
            args = [address, expect, mask, 0, 0]
        elif action.kind == IRQ:
            # the mask write before an irq check has ended by its deadline
            system = evaluation.system
            status, certain = evaluation.register(IRQ_STATUS, action.time, 10)
            enabled = system.at(system.irq_mask, action.time)
            settling = any(c is not None and action.time - APB_SPAN < c <= action.time for c, _ in system.irq_mask)
            if settling or enabled & ~certain & 0x1FF:
                raise ScenarioError('%s: irq at %d is not certain' % (scenario.name, action.time))
            if bool(status & enabled) != bool(action.args[0]):
                raise ScenarioError('%s: irq at %d is %d in the model'
                                    % (scenario.name, action.time, int(bool(status & enabled))))
        elif action.kind == RANGE:
            kind, port = action.check
            if kind == 'delete':
                # The dropped entry's fill is over the delete threshold, and
                # the field can count past the buffer's 1,024 words.
                if evaluation.dropped_fill(port, action.time) is None:
                    raise ScenarioError('%s: no delete on port %d before %d' % (scenario.name, port, action.time))
                low, high = DELETE_ABOVE + 1, (1 << action.args[2]) - 1
            else:
                low, high = evaluation.fill_range(port, action.time)
                low, high = max(low - 1, 0), high + 1
            args = [action.args[0], action.args[1], action.args[2], low, high]
        out.append('act %d %d %d %s' % (
            action.time if action.time is not None else -1,
            action.deadline if action.deadline is not None else -1,
            action.kind, ' '.join(str(a) for a in args[:5])))
    out.append('end')
    return '\n'.join(out) + '\n'


def check_notes(scenario, evaluation):
    for note in scenario.note:
        if note[0] == 'processed':
            _, port, slot, time = note
            for models in evaluation.models:
                if not models[port].timeline.value(('slot_state', slot), time - 1) & 0xFF:
                    raise ScenarioError('%s port %d: slot %d holds no accepted MSI at %d'
                                        % (scenario.name, port, slot, time))
        if note[0] == 'deviation':
            _, within, bound, beyond, least = note
            for port in within:
                value = evaluation.traces[port].deviation()
                if value > bound:
                    raise ScenarioError('%s port %d: deviation %.2f over %.1f' % (scenario.name, port, value, bound))
            for port in beyond:
                value = evaluation.traces[port].deviation()
                if not least - 1 < value <= least + 1:
                    raise ScenarioError('%s port %d: deviation %.2f not one word beyond' % (scenario.name, port, value))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.join(root, 'tests', 'cases')
    os.makedirs(folder, exist_ok=True)
    names = sys.argv[1:]
    for build in SCENARIOS:
        scenario = build()
        if names and scenario.name not in names:
            continue
        evaluation = Evaluation(scenario)
        check_notes(scenario, evaluation)
        text = case_text(scenario, evaluation)
        with open(os.path.join(folder, scenario.name + '.txt'), 'w') as handle:
            handle.write(text)
        print('%-12s %6d lines' % (scenario.name, text.count('\n')))


if __name__ == '__main__':
    main()
