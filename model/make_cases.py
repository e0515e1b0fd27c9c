# Testbench case generator

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import handari_model as hm  # noqa: E402
from case_tools import (CONFIG, CONFIG_RESET, CTRL, ID, ID_VALUE, LOADED, OVERRUN_DISTANCE, OVERRUNS,  # noqa: E402
                        PACE_NOMINAL, PASS_CYCLES_ONE, PASS_TRIGGER, REPLICA_ERRORS, REPLICA_LATE, REPORTS_LOST,
                        SKIPPED, STATUS, SYMBOL_SAMPLES, SYMBOLS, PASS_CYCLES, Case, Epoch, Schedule, check_waiting,
                        enable_reg, random_paths, random_replica, step_reg, threshold_reg, window_reg)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOMINAL_PERIOD = PACE_NOMINAL[1] / PACE_NOMINAL[0]
SLOW_PACE = 136


def prologue(case, watchdog_us, title):
    case.cmd("watchdog", watchdog_us)
    case.say(title)
    case.cmd("apb_rst_release")
    case.cmd("core_rst_release")
    case.cmd("wait_apb", 8)


def all_run(symbols):
    return [["run"] * hm.CELLS for _ in range(symbols)]


def expect_measurement(case, epoch, number, active, bases, outcomes, replicas, label):
    reports, details = hm.measure(epoch.words, bases, number, active, outcomes, replicas)
    case.expect(reports)
    for c, found, result in details:
        if found is None:
            text = "no pass"
        elif found["no_path"]:
            text = f"no path floor {found['floor']}"
        else:
            text = (f"lane {found['index']} offset {found['offset']} hyp {found['hypothesis']} "
                    f"power {found['power']} floor {found['floor']}")
        flags = "".join(f for f, on in (("S", result.saturated), ("K", result.skipped),
                                        ("O", result.overrun)) if on)
        case.notes.append(f"{label} cell {c}: passes {result.completed} {text} {flags}")
    return reports


def replica_set(case, symbols, cells):
    return {(m, c): random_replica(case.rng) for m in symbols for c in cells}


def pass_replicas(replicas, symbols):
    return [[replicas.get((m, c)) for c in range(hm.CELLS)] for m in symbols]


def load_tag(case, replicas, symbol, cells):
    last = None
    for c in cells:
        last = case.packet(replicas[(symbol, c)], c, symbol)
    return last


# Sustained traffic at the nominal rate
def workload(seed=101):
    case = Case("workload", seed)
    rng = case.rng
    lead = 64
    bases = [lead + SYMBOL_SAMPLES * m for m in range(4)]
    length = bases[3] + 3900
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    cells = list(range(hm.CELLS))
    windows = [40 + 90 * c for c in cells]
    steps = [int(rng.integers(12, 80)) for _ in cells]
    thresholds = [int(rng.integers(0x30, 0x70)) for _ in cells]
    active = hm.ActiveSet(windows, steps, thresholds, [1] * hm.CELLS, nsym=1, pshift=12)
    replicas = replica_set(case, range(4), cells)
    for measurement in range(2):
        for c in cells:
            paths = random_paths(rng, int(rng.integers(1, 4)))
            for m in (2 * measurement, 2 * measurement + 1):
                epoch.add_paths(bases[m], windows[c], replicas[(m, c)], paths, steps[c])
    epoch.render()

    # Check the pass timing
    schedule = Schedule(NOMINAL_PERIOD)
    for m in range(4):
        schedule.symbol(f"symbol {m}", bases[m], windows, cells)
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe)
    readings = []
    for m in range(4):
        at = bases[m] + 3800
        end = schedule.symbols[m][3]
        assert schedule.arrival(at) > end + 2000
        if m < 3:
            assert schedule.arrival(at) < schedule.symbols[m + 1][2] - 2000
        readings.append(at)

    for measurement in range(2):
        symbols = [2 * measurement, 2 * measurement + 1]
        expect_measurement(case, epoch, measurement, active, [bases[m] for m in symbols], all_run(2),
                           pass_replicas(replicas, symbols), f"measurement {measurement}")

    prologue(case, 260, "workload: 12 cells, 4 symbols, 61.44 Msps")
    case.configure(active)
    last = load_tag(case, replicas, 0, cells)
    case.cmd("wait_pkt", last)
    case.rd(LOADED, 0xFFF, 0xFFF)
    case.wr(CTRL, 3)
    case.rd(STATUS, 0x2, 0x3)
    case.cmd("rpt", 2, 70)
    case.cmd("pace", *PACE_NOMINAL)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[0] + 200)
    case.rd(STATUS, 0x0003, 0xFF03)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("chk_smp_below", bases[1])
    for m in range(1, 4):
        load_tag(case, replicas, m, cells)
    for m in range(4):
        case.cmd("wait_smp", readings[m])
        case.cmd("pass_cycles", 12 * PASS_CYCLES_ONE)
        case.say(f"symbol {m} processed")
    case.cmd("wait_rpt", 24)
    case.cmd("figure")
    case.cmd("wait_stream")
    case.rd(STATUS, 0x0100, 0xFF03)
    case.rd(SYMBOLS, len(epoch.strobes), 0xFFFF)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, SKIPPED, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Core reset in mid-traffic
def core_reset(seed=202):
    case = Case("core_reset", seed)
    rng = case.rng
    period = 4
    lead = 32

    # Epoch 0: two cells, the second report cut by the reset
    length0 = 4000
    epoch0 = Epoch(case, length0)
    epoch0.strobes = [lead, lead + SYMBOL_SAMPLES]
    windows0 = [0, 300] + [0] * 10
    steps0 = [33, 51] + [0] * 10
    active0 = hm.ActiveSet(windows0, steps0, None, [1, 1] + [0] * 10, nsym=0, pshift=12)
    replicas0 = replica_set(case, [0, 1], [0, 1])
    for c in (0, 1):
        epoch0.add_paths(lead, windows0[c], replicas0[(0, c)], random_paths(rng, 2), steps0[c])
    epoch0.render()
    schedule = Schedule(period)
    first, end = schedule.symbol("symbol 0", lead, windows0, [0, 1])
    reports0, _ = hm.measure(epoch0.words, [lead], 0, active0, all_run(1), pass_replicas(replicas0, [0]))
    case.expect(reports0[:1])

    # Epoch 1: sample 0 and the first replica beat wait through the reset
    lead1 = 700
    length1 = lead1 + SYMBOL_SAMPLES + 500 + 2110 + 3 * 528 + 200
    epoch1 = Epoch(case, length1)
    bases1 = [lead1, lead1 + SYMBOL_SAMPLES]
    epoch1.strobes = list(bases1)
    windows1 = [100, 0, 500] + [0] * 9
    steps1 = [20, 0, 70] + [0] * 9
    thresholds1 = [0x50, 0x40, 0x38] + [0x40] * 9
    active1 = hm.ActiveSet(windows1, steps1, thresholds1, [1, 0, 1] + [0] * 9, nsym=1, pshift=11)
    replicas1 = replica_set(case, [0, 1], [0, 2])
    for c in (0, 2):
        paths = random_paths(rng, 2)
        for m in (0, 1):
            epoch1.add_paths(bases1[m], windows1[c], replicas1[(m, c)], paths, steps1[c])
    epoch1.render()
    schedule1 = Schedule(period)
    schedule1.symbol("symbol 0", bases1[0], windows1, [0, 2])
    schedule1.symbol("symbol 1", bases1[1], windows1, [0, 2])
    for strobe in epoch1.strobes:
        check_waiting(schedule1, strobe)
    expect_measurement(case, epoch1, 0, active1, bases1, all_run(2), pass_replicas(replicas1, [0, 1]),
                       "epoch 1")

    prologue(case, 80, "core_reset: reset in mid-traffic on every port")
    case.configure(active0)
    case.cmd("wait_pkt", load_tag(case, replicas0, 0, [0, 1]))
    case.wr(CTRL, 1)
    case.cmd("rpt", 1, 0)
    case.cmd("pace", 1, period)
    case.cmd("smp_at", epoch0.start)
    case.cmd("stream", length0)
    case.cmd("wait_rpt", 1)
    case.say("hold the second report after its first word")
    case.cmd("rpt", 3, 0)
    case.cmd("wait_rpt_word0")
    case.cmd("rep_gap", 75)
    case.packet(random_replica(rng), 0, 1)
    case.cmd("wait_core", 60)
    case.cmd("chk_smp_below", length0 - 100)
    case.say("core reset with samples, a replica packet, a report and an APB write in flight")
    case.cmd("sync_apb")
    case.cmd("core_rst_assert")
    case.cmd("wr_start", window_reg(5), 0x5A5)
    case.cmd("wait_core", 200)
    case.reset_shadow()
    case.cmd("rep_gap", 0)
    case.cmd("smp_at", epoch1.start)
    case.cmd("stream", length1)
    first_packet = case.packet(replicas1[(0, 0)], 0, 0)
    case.cmd("rpt", 1, 0)
    case.cmd("core_rst_release")
    case.cmd("apb_done", 1)
    case.cmd("wait_apb", 4)
    case.rd(window_reg(5), 0)
    case.rd(CONFIG, CONFIG_RESET)
    case.rd(STATUS, 0)
    case.rd(SYMBOLS, 0)
    case.rd(threshold_reg(0), 0x40)
    case.rd(enable_reg(1), 0)
    case.cmd("wait_pkt", first_packet)
    case.rd(LOADED, 0x001)
    case.configure(active1)
    case.cmd("wait_pkt", case.packet(replicas1[(0, 2)], 2, 0))
    case.wr(CTRL, 1)
    case.cmd("chk_smp_below", lead1)
    case.cmd("wait_smp", lead1 + 100)
    load_tag(case, replicas1, 1, [0, 2])
    case.cmd("wait_rpt", 3)
    case.cmd("wait_stream")

    # Second reset with an APB write started as the core leaves reset
    case.say("core reset with an APB write as it ends")
    case.cmd("core_rst_assert")
    case.cmd("wait_core", 40)
    case.reset_shadow()
    case.cmd("core_rst_release")
    case.cmd("wr_any", threshold_reg(7), 0x21)
    case.cmd("wait_apb", 4)
    case.cmd("rd_any", threshold_reg(7), 0x40, 0x21)
    case.rd(STATUS, 0)
    case.rd(LOADED, 0)
    case.cmd("wait_core", 500)
    case.cmd("end")
    return case


# APB accesses cut by a short core reset around their acknowledge
def access_reset(seed=212):
    case = Case("access_reset", seed)
    prologue(case, 400, "access_reset: core resets of 3 to 8 edges around an APB acknowledge")

    # Sweep the reset across the acknowledge, which comes 24 or 25 core edges after the setup
    for phase in range(8):
        for length in range(3, 9):
            for delay in range(21, 30):
                case.cmd("cut_timing", phase, delay, length)
                case.cmd("cut_rd", ID, ID_VALUE)
                case.cmd("cut_wr", window_reg(3), 0x777, 0)
    case.cmd("cut_outcomes")
    case.rd(window_reg(3), 0)
    case.wr(window_reg(3), 0x777)
    case.rd(window_reg(3), 0x777)
    case.cmd("end")
    return case


# APB reset alone
def apb_reset(seed=303):
    case = Case("apb_reset", seed)
    rng = case.rng
    period = 4
    lead = 32
    bases = [lead, lead + SYMBOL_SAMPLES]
    length = bases[1] + 400 + 2110 + 528 + 300
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    windows = [0, 400] + [0] * 10
    steps = [45, 9] + [0] * 10
    active = hm.ActiveSet(windows, steps, [0x48, 0x30] + [0x40] * 10, [1, 1] + [0] * 10, nsym=1, pshift=12)
    replicas = replica_set(case, [0, 1], [0, 1])
    for c in (0, 1):
        paths = random_paths(rng, 3)
        for m in (0, 1):
            epoch.add_paths(bases[m], windows[c], replicas[(m, c)], paths, steps[c])
    epoch.render()
    schedule = Schedule(period)
    for m in (0, 1):
        schedule.symbol(f"symbol {m}", bases[m], windows, [0, 1])
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe)
    expect_measurement(case, epoch, 0, active, bases, all_run(2), pass_replicas(replicas, [0, 1]), "apb_reset")

    prologue(case, 60, "apb_reset: APB reset alone during a measurement")
    case.configure(active)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, [0, 1]))
    case.wr(CTRL, 1)
    case.cmd("rpt", 2, 50)
    case.cmd("pace", 1, period)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    load_tag(case, replicas, 1, [0, 1])
    case.cmd("wait_smp", lead + 1000)
    case.say("APB reset with a write in flight")
    case.cmd("wr_start", threshold_reg(11), 0x11)
    case.cmd("apb_wait_access")
    case.cmd("apb_rst_assert")
    case.cmd("wait_apb", 12)
    case.cmd("apb_rst_release")
    case.rd(ID, ID_VALUE)
    case.cmd("rd_either", threshold_reg(11), 0x40, 0x11)
    case.rd(window_reg(1), 400)
    case.rd(STATUS, 0x0001, 0xFF03)
    case.say("second APB reset while idle")
    case.cmd("wait_smp", bases[1] + 300)
    case.cmd("apb_rst_assert")
    case.cmd("wait_apb", 3)
    case.cmd("apb_rst_release")
    case.wr(step_reg(11), 0x155)
    case.rd(step_reg(11), 0x155)
    case.rd(threshold_reg(1), 0x30)
    case.cmd("wait_rpt", 2)
    case.cmd("wait_stream")
    case.rd(SYMBOLS, 2)

    # The bypass moves the release two apb_pclk edges earlier, and a pulse that misses every edge resets nothing
    case.say("scan_mode: APB reset without the synchronizer's delay")
    case.cmd("apb_setup_edge", 2)
    case.cmd("apb_rst_assert")
    case.cmd("wait_apb", 4)
    case.cmd("rd_release", window_reg(1), 0xFFF, 400, 0)
    case.cmd("scan_mode", 1)
    case.cmd("apb_rst_assert")
    case.cmd("wait_apb", 4)
    case.cmd("rd_release", window_reg(1), 0xFFF, 400, 1)
    case.cmd("apb_setup_edge", 4)
    case.cmd("chk_apb_sooner", 0, 1, 1, 3)
    case.cmd("rd_aligned", ID, 0xFFFFFFFF, ID_VALUE, 2)
    case.cmd("rd_pulse", ID, 0xFFFFFFFF, ID_VALUE, 3)
    case.cmd("chk_apb_sooner", 3, 2, 0, 0)
    case.cmd("wait_apb", 4)
    case.cmd("scan_mode", 0)
    case.rd(step_reg(11), 0x155)
    case.rd(STATUS, 0x0000, 0xFF03)
    case.cmd("end")
    return case


# Replica packet handling
def replica(seed=404):
    case = Case("replica", seed)
    rng = case.rng
    period = 4
    lead = 32
    spacing = 2400
    bases = [lead + spacing * m for m in range(3)]
    cells = [0, 1, 2, 3]
    windows = [0, 200, 400, 600] + [0] * 8
    steps = [17, 60, 38, 25] + [0] * 8
    active = hm.ActiveSet(windows, steps, None, [1] * 4 + [0] * 8, nsym=2, pshift=12)
    outcomes = all_run(3)
    outcomes[1][1] = "skip"
    outcomes[1][2] = "skip"
    length = bases[2] + 600 + 2110 + 3 * 528 + 400
    epoch = Epoch(case, length)
    epoch.strobes = list(range(lead, length, spacing))
    replicas = replica_set(case, range(3), cells)
    for c in cells:
        paths = random_paths(rng, 2)
        for m in range(3):
            epoch.add_paths(bases[m], windows[c], replicas[(m, c)], paths, steps[c])
    epoch.render()
    schedule = Schedule(period)
    schedule.symbol("symbol 0", bases[0], windows, cells)
    schedule.symbol("symbol 1", bases[1], windows, [0, 3])
    schedule.symbol("symbol 2", bases[2], windows, cells)
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe)
    expect_measurement(case, epoch, 0, active, bases, outcomes, pass_replicas(replicas, range(3)), "replica")
    trigger = bases[0] + windows[0] + PASS_TRIGGER

    prologue(case, 80, "replica: bad packets, waits, a late packet and recovery")
    case.configure(active)
    case.say("short, long, wrong-cell and late packets")
    case.packet(random_replica(rng)[:40], 0, 0)
    case.packet(random_replica(rng) + random_replica(rng)[:6], 1, 0)
    case.packet(random_replica(rng), 12, 0)
    case.packet(random_replica(rng), 15, 0)
    case.cmd("wait_pkt", case.packet(random_replica(rng), 2, 9))
    case.rd(REPLICA_ERRORS, 4)
    case.rd(REPLICA_LATE, 1)
    case.rd(LOADED, 0)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells))
    case.rd(LOADED, 0xF)
    case.wr(CTRL, 1)
    case.cmd("rpt", 2, 40)
    case.cmd("pace", 1, period)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", trigger)
    mark = case.mark()
    case.cmd("wait_core", 3 * PASS_CYCLES_ONE + 700)
    case.say("packets after their cells' passes, one to a cell whose pass runs")
    case.packet(replicas[(1, 0)], 0, 1)
    case.packet(replicas[(2, 2)], 2, 2)
    waiting = case.packet(replicas[(1, 3)], 3, 1)
    case.cmd("wait_pkt", waiting)
    case.cmd("chk_pkt", waiting, mark, 4 * PASS_CYCLES_ONE - 4, 4 * PASS_CYCLES_ONE + 1000)
    case.rd(LOADED, 0xD)
    case.cmd("pass_cycles", 4 * PASS_CYCLES_ONE)
    case.cmd("chk_smp_below", bases[1] + 2000)
    case.cmd("wait_smp", bases[1] + 100)
    case.packet(replicas[(2, 0)], 0, 2)
    case.packet(replicas[(2, 3)], 3, 2)
    case.cmd("wait_smp", bases[1] + PASS_TRIGGER + 528 + 200)
    case.say("late packet for a skipped pass, then the next symbol's")
    case.packet(replicas[(1, 1)], 1, 1)
    case.cmd("wait_pkt", case.packet(replicas[(2, 1)], 1, 2))
    case.cmd("chk_smp_below", bases[2] + 200 + PASS_TRIGGER - 300)
    case.rd(REPLICA_LATE, 2)
    case.cmd("wait_rpt", 4)
    case.rd(SKIPPED, 2)
    case.rd(REPLICA_ERRORS, 4)
    case.wr(REPLICA_ERRORS, 0)
    case.wr(REPLICA_LATE, 0xFFFF)
    case.wr(SKIPPED, 1)
    case.rd(REPLICA_ERRORS, 0)
    case.rd(REPLICA_LATE, 0)
    case.rd(SKIPPED, 0)
    case.cmd("wait_stream")
    case.cmd("end")
    return case


# Configuration changes between measurements
def config(seed=505):
    case = Case("config", seed)
    rng = case.rng
    period = 4
    lead = 32
    spacing = 2400
    bases = [lead + spacing * m for m in range(3)]
    set_a = hm.ActiveSet([100, 1400] + [0] * 10, [30, 12] + [0] * 10, [0x40, 0x50] + [0x40] * 10,
                         [1, 1] + [0] * 10, nsym=0, pshift=12)
    set_b = hm.ActiveSet([300, 500, 900] + [0] * 9, [64, 5, 100] + [0] * 9, [0x30, 0x60, 0x44] + [0x40] * 9,
                         [1, 1, 1] + [0] * 9, nsym=0, pshift=13)
    set_c = hm.ActiveSet(set_b.windows, set_b.steps, [0x90, 0x20, 0xC0] + [0x40] * 9, set_b.enables,
                         nsym=0, pshift=13)
    sets = [set_a, set_b, set_c]
    switch = bases[2] + 900 + 2110 + 528 + 300
    first_strobes = list(range(lead, switch, spacing))

    # Nine short measurements back to back at one sample a cycle
    fast_spacing = 2800
    fast_count = 9
    fast_bases = [switch + 32 + fast_spacing * k for k in range(fast_count)]
    fast_symbols = [len(first_strobes) + k for k in range(fast_count)]
    fast_cell = 5
    set_d = hm.ActiveSet([0] * 5 + [24] + [0] * 6, [0] * 5 + [30] + [0] * 6, None, [0] * 5 + [1] + [0] * 6,
                         nsym=0, pshift=12)
    length = fast_bases[-1] + fast_spacing + 200
    epoch = Epoch(case, length)
    epoch.strobes = first_strobes + fast_bases + [fast_bases[-1] + fast_spacing]
    replicas = replica_set(case, range(3), [0, 1, 2])
    replicas.update(replica_set(case, fast_symbols, [fast_cell]))
    for m, active in enumerate(sets):
        for c in range(3):
            if active.enables[c]:
                epoch.add_paths(bases[m], active.windows[c], replicas[(m, c)],
                                random_paths(rng, 2, amplitude=(1.5, 4.0)), active.steps[c])
    fast_paths = random_paths(rng, 2, amplitude=(2.0, 5.0))
    for base, symbol in zip(fast_bases, fast_symbols):
        epoch.add_paths(base, 24, replicas[(symbol, fast_cell)], fast_paths, 30)
    epoch.render()
    schedule = Schedule(period)
    for m, active in enumerate(sets):
        schedule.symbol(f"symbol {m}", bases[m], active.windows, [c for c in range(3) if active.enables[c]])
    for strobe in first_strobes:
        check_waiting(schedule, strobe)
    assert schedule.symbols[0][3] > schedule.arrival(bases[1]) + 2000
    fast_schedule = Schedule(1, start_cycle=0, first_sample=switch)
    for base, symbol in zip(fast_bases, fast_symbols):
        fast_schedule.symbol(f"symbol {symbol}", base, set_d.windows, [fast_cell])
    for strobe in epoch.strobes[len(first_strobes):]:
        check_waiting(fast_schedule, strobe, margin_cycles=1000)
    for m, active in enumerate(sets):
        expect_measurement(case, epoch, m, active, [bases[m]], all_run(1), pass_replicas(replicas, [m]),
                           f"measurement {m}")
    for k, (base, symbol) in enumerate(zip(fast_bases, fast_symbols)):
        expect_measurement(case, epoch, 3 + k, set_d, [base], all_run(1), pass_replicas(replicas, [symbol]),
                           f"measurement {3 + k}")

    prologue(case, 80, "config: writes during measurements, CONTINUOUS and START")
    case.configure(set_a)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, [0, 1]))
    case.wr(CTRL, 3)
    case.rd(STATUS, 0x2, 0x3)
    case.rd(CTRL, 0x3, 0x3)
    case.cmd("rpt", 2, 60)
    case.cmd("pace", 1, period)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", switch)
    case.cmd("wait_smp", lead + 100)
    case.rd(STATUS, 0x0003, 0xFF03)
    case.say("write the next set and clear CONTINUOUS during measurement 0")
    case.configure(set_b)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("chk_smp_below", bases[1] - 200)
    case.packet(replicas[(1, 2)], 2, 1)
    case.packet(replicas[(1, 0)], 0, 1)
    case.packet(replicas[(1, 1)], 1, 1)
    case.cmd("wait_smp", bases[1] + 300)
    case.rd(STATUS, 0x0101, 0xFF03)
    case.say("START twice while queued, thresholds for measurement 2")
    case.configure(set_c)
    case.wr(CTRL, 1)
    case.rd(STATUS, 0x0103, 0xFF03)
    case.wr(CTRL, 1)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("chk_smp_below", bases[2] - 200)
    load_tag(case, replicas, 2, [0, 1, 2])
    case.cmd("wait_smp", bases[2] + 300)
    case.rd(STATUS, 0x0201, 0xFF03)
    case.rd(CTRL, 0x0, 0x3)
    case.cmd("wait_rpt", 8)
    case.cmd("wait_stream")
    case.rd(STATUS, 0x0200, 0xFF03)
    case.rd(SYMBOLS, len(first_strobes))

    # Queue every replica at once, each waiting for the previous pass of its cell
    case.say("nine measurements back to back with CONTINUOUS")
    case.configure(set_d)
    case.cmd("wait_pkt", case.packet(replicas[(fast_symbols[0], fast_cell)], fast_cell, fast_symbols[0]))
    case.wr(CTRL, 3)
    for symbol in fast_symbols[1:]:
        case.packet(replicas[(symbol, fast_cell)], fast_cell, symbol)
    case.cmd("pace", 1, 1)
    case.cmd("stream", length - switch)
    for k, base in enumerate(fast_bases):
        case.cmd("wait_smp", base + 300)
        last = k == fast_count - 1
        case.rd(STATUS, ((3 + k) << 8) | (0x1 if last else 0x3), 0xFF03)
        if k == fast_count - 2:
            case.wr(CTRL, 0)
            case.rd(CTRL, 0x1, 0x3)
        case.cmd("chk_smp_below", base + fast_spacing - 300)
    case.cmd("wait_rpt", 8 + fast_count)
    case.cmd("wait_stream")
    case.rd(STATUS, (2 + fast_count) << 8, 0xFF03)
    case.rd(CTRL, 0x0, 0x3)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(SKIPPED, 0)
    case.cmd("end")
    return case


# Report back-pressure and FIFO overflow
def reports(seed=606):
    case = Case("reports", seed)
    rng = case.rng
    lead = 32
    cells0 = list(range(6))
    set0 = hm.ActiveSet([300 * c for c in cells0] + [0] * 6, [int(rng.integers(5, 90)) for _ in range(12)],
                        None, [1] * 6 + [0] * 6, nsym=0, pshift=12)
    cells1 = [0, 1, 2]
    set1 = hm.ActiveSet([0, 300, 600] + [0] * 9, set0.steps, [0x38] * 3 + [0x40] * 9, [1] * 3 + [0] * 9,
                        nsym=0, pshift=12)
    release = 5700
    switch = 6300
    base1 = lead + 3 * SYMBOL_SAMPLES
    length = base1 + 600 + 2110 + 3 * 1056 + 200
    epoch = Epoch(case, length)
    epoch.strobes = list(range(lead, length, SYMBOL_SAMPLES))
    replicas = {}
    replicas.update(replica_set(case, [0], cells0))
    replicas.update(replica_set(case, [3], cells1))
    for c in cells0:
        epoch.add_paths(lead, set0.windows[c], replicas[(0, c)], random_paths(rng, 2), set0.steps[c])
    for c in cells1:
        epoch.add_paths(base1, set1.windows[c], replicas[(3, c)], random_paths(rng, 2), set1.steps[c])
    epoch.render()
    schedule = Schedule(4)
    schedule.symbol("symbol 0", lead, set0.windows, cells0)
    assert schedule.arrival(release) > schedule.free + 800
    schedule1 = Schedule(2, start_cycle=0, first_sample=switch)
    schedule1.symbol("symbol 3", base1, set1.windows, cells1)
    for strobe in epoch.strobes:
        if strobe <= switch:
            check_waiting(schedule, strobe)
        else:
            check_waiting(schedule1, strobe)
    expect_measurement(case, epoch, 0, set0, [lead], all_run(1), pass_replicas(replicas, [0]), "held")

    # Keep the four reports that fit the FIFO while the stream is held
    case.expected = case.expected[:4]
    expect_measurement(case, epoch, 1, set1, [base1], all_run(1), pass_replicas(replicas, [3]), "random")

    prologue(case, 80, "reports: held report stream, FIFO overflow, then heavy back-pressure")
    case.configure(set0)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells0))
    case.wr(CTRL, 1)
    case.cmd("rpt", 0, 0)
    case.cmd("pace", 1, 4)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", release)
    case.cmd("chk_rpt_offered")
    case.say("release the report stream after six searches")
    case.cmd("rpt", 1, 0)
    case.cmd("wait_rpt", 4)
    case.rd(REPORTS_LOST, 2)
    case.wr(REPORTS_LOST, 0)
    case.rd(REPORTS_LOST, 0)
    case.configure(set1)
    case.cmd("wait_pkt", load_tag(case, replicas, 3, cells1))
    case.wr(CTRL, 1)
    case.cmd("chk_smp_below", switch)
    case.cmd("wait_smp", switch)
    case.cmd("pace", 1, 2)
    case.cmd("rpt", 2, 12)
    case.cmd("wait_rpt", 7)
    case.cmd("wait_stream")
    case.rd(REPORTS_LOST, 0)
    case.cmd("end")
    return case


# Ring overrun and symbols that arrive while three wait
def overrun(seed=707):
    case = Case("overrun", seed)
    rng = case.rng
    lead = 32
    cells0 = [0, 1, 2, 10, 11]
    set0 = hm.ActiveSet([2500, 0, 2600] + [0] * 7 + [100, 200], [40, 40, 40] + [0] * 7 + [63, 17], None,
                        [1, 1, 1] + [0] * 7 + [1, 1], nsym=0, pshift=12)
    switch = 7600
    base_a = switch + 32
    offsets = [0, 1500, 1600, 1700, 1800, 6000]
    bases1 = [base_a + o for o in offsets]
    set1 = hm.ActiveSet([200] + [0] * 11, [55] + [0] * 11, None, [1] + [0] * 11, nsym=5, pshift=12)
    passes1 = (0, 2, 5)
    dropped1 = (3, 4)
    slow_switch = bases1[-1] + 200 + 2110 + 1056 + 300

    # One symbol whose passes lie 3,936 samples apart at one sample every 136 cycles
    # Cell 11 has no replica and a later window, so the symbol is released only after its last pass has ended.
    base_s = slow_switch + 32
    set2 = hm.ActiveSet([0] * 4 + [24] + [0] * 4 + [3960, 0, 4020], [0] * 4 + [47] + [0] * 4 + [90, 0, 0],
                        None, [0] * 4 + [1] + [0] * 4 + [1, 0, 1], nsym=0, pshift=12)
    cells2 = [4, 9]
    triggers = [base_s + set2.windows[c] + PASS_TRIGGER for c in cells2 + [11]]
    slow_from = triggers[0] - 200
    slow_to = triggers[2] + 20
    length = triggers[2] + 300
    epoch = Epoch(case, length)
    epoch.strobes = [s for s in range(lead, switch, SYMBOL_SAMPLES)] + bases1 + [base_s]
    replicas = {}
    replicas.update(replica_set(case, [0], cells0))
    symbol_a = len([s for s in epoch.strobes if s < switch])
    symbols1 = [symbol_a + i for i in range(len(offsets))]
    replicas.update(replica_set(case, [symbols1[i] for i in passes1], [0]))
    for c in cells0:
        epoch.add_paths(lead, set0.windows[c], replicas[(0, c)], random_paths(rng, 2), set0.steps[c])
    paths = random_paths(rng, 2)
    for i in passes1:
        epoch.add_paths(bases1[i], 200, replicas[(symbols1[i], 0)], paths, 55)
    symbol_s = len(epoch.strobes) - 1
    replicas.update(replica_set(case, [symbol_s], cells2))
    for c in cells2:
        epoch.add_paths(base_s, set2.windows[c], replicas[(symbol_s, c)], random_paths(rng, 2), set2.steps[c])
    epoch.render()
    schedule = Schedule(4)
    schedule.symbol("symbol 0", lead, set0.windows, cells0, overrun=(1, 10, 11))
    assert schedule.arrival(switch) > schedule.free + 1000
    for strobe in epoch.strobes:
        if strobe < switch:
            check_waiting(schedule, strobe)

    # Symbol a+1 has no replica, so that a+2's replica loads once a+0's pass ends and is kept through a+1's skip
    schedule1 = Schedule(2, start_cycle=0, first_sample=switch)
    schedule1.symbol("symbol a+0", bases1[0], set1.windows, [0])
    schedule1.symbol("symbol a+1", bases1[1], set1.windows, [], skips=[0])
    schedule1.symbol("symbol a+2", bases1[2], set1.windows, [0])
    check_waiting(schedule1, bases1[2], most=2)
    for i in dropped1:
        assert schedule1.arrival(bases1[i]) < schedule1.symbols[0][2] - 1000
    schedule1.symbol("symbol a+5", bases1[5], set1.windows, [0])
    check_waiting(schedule1, bases1[5])
    late_packet = bases1[2] + 200 + PASS_TRIGGER + 100
    assert schedule1.symbols[2][2] + 100 < schedule1.arrival(late_packet) < schedule1.symbols[2][3] - 500

    # Both passes wait for their last sample, so PASS_CYCLES spans the slow samples between the triggers
    schedule2 = Schedule(SLOW_PACE, start_cycle=0, first_sample=slow_from)
    schedule2.symbol("slow symbol", base_s, set2.windows, cells2)
    assert schedule2.arrival(triggers[2]) > schedule2.free + 2000
    slow_cycles = (triggers[1] - triggers[0]) * SLOW_PACE + PASS_CYCLES_ONE
    assert slow_cycles > (1 << 19) + 10000 and slow_cycles < (1 << 20)
    outcomes0 = all_run(1)
    for c in (1, 10, 11):
        outcomes0[0][c] = "overrun"
    expect_measurement(case, epoch, 0, set0, [lead], outcomes0, pass_replicas(replicas, [0]), "overrun")
    outcomes1 = all_run(len(offsets))
    for i in (1,) + dropped1:
        outcomes1[i][0] = "skip"
    expect_measurement(case, epoch, 1, set1, bases1, outcomes1, pass_replicas(replicas, symbols1), "skips")
    outcomes2 = all_run(1)
    outcomes2[0][11] = "skip"
    expect_measurement(case, epoch, 2, set2, [base_s], outcomes2, pass_replicas(replicas, [symbol_s]), "slow")

    prologue(case, 700, "overrun: late window delays an early one past the ring")
    case.configure(set0)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells0))
    case.wr(CTRL, 1)
    case.cmd("rpt", 2, 80)
    case.cmd("pace", 1, 4)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", switch)
    case.cmd("wait_rpt", 5)
    case.rd(OVERRUNS, 3)
    case.wr(OVERRUNS, 0)
    case.rd(OVERRUNS, 0)
    case.rd(SKIPPED, 0)
    case.cmd("wait_stream")
    case.say("three symbols waiting: the next two strobes are not processed")
    case.configure(set1)
    case.packet(replicas[(symbols1[0], 0)], 0, symbols1[0])
    case.wr(CTRL, 1)
    case.packet(replicas[(symbols1[2], 0)], 0, symbols1[2])
    case.cmd("pace", 1, 2)
    case.cmd("stream", slow_switch - switch)
    case.cmd("wait_smp", bases1[dropped1[-1]] + 200)
    case.rd(SYMBOLS, symbol_a + dropped1[-1] + 1)
    case.rd(SKIPPED, len(dropped1))

    # Send the last replica only once a+2's pass runs, since it would otherwise replace a+2's in the slot
    case.cmd("wait_smp", late_packet)
    case.packet(replicas[(symbols1[5], 0)], 0, symbols1[5])
    case.cmd("wait_rpt", 6)
    case.rd(SKIPPED, len(dropped1) + 1)
    case.rd(OVERRUNS, 0)
    case.cmd("wait_stream")

    # Slow the stream around the triggers, so that both passes start the same delay after their last sample
    case.say(f"slow stream: one symbol's passes span {slow_cycles} cycles")
    case.configure(set2)
    case.cmd("wait_pkt", load_tag(case, replicas, symbol_s, cells2))
    case.wr(CTRL, 1)
    case.cmd("stream", length - slow_switch)
    case.cmd("wait_smp", slow_from)
    case.cmd("pace", 1, SLOW_PACE)
    case.cmd("wait_smp", slow_to)
    case.cmd("pace", 1, 2)
    case.cmd("wait_rpt", 9)
    case.cmd("pass_cycles", slow_cycles)
    case.rd(SYMBOLS, symbol_s + 1)
    case.rd(STATUS, 0x0200, 0xFF03)
    case.rd(SKIPPED, len(dropped1) + 2)
    case.rd(OVERRUNS, 0)
    case.cmd("wait_stream")
    case.cmd("end")
    return case


# Window edges, skipped cell, no path and saturation
def edges(seed=808):
    case = Case("edges", seed)
    rng = case.rng
    lead = 32
    spacing = 2600
    bases = [lead + spacing * m for m in range(4)]
    cells_a = [0, 1, 2, 3, 4]
    set_a = hm.ActiveSet([0, 100, 200, 300, 400] + [0] * 7, [40, 22, 10, 70, 35] + [0] * 7,
                         [0x40, 0x40, 0x40, 0xFF, 0x40] + [0x40] * 7, [1] * 5 + [0] * 7, nsym=1, pshift=12)
    set_b = hm.ActiveSet(set_a.windows, set_a.steps, set_a.thresholds, [1, 0, 0, 0, 1] + [0] * 7, nsym=1,
                         pshift=6)
    length = bases[3] + 400 + 2110 + 528 + 300
    epoch = Epoch(case, length, sigma=14.0)
    epoch.strobes = list(range(lead, length, spacing))
    replicas = replica_set(case, range(4), cells_a)
    paths_a = {0: [(0.0, 6.0, 0), (9.3, 3.0, 1)], 1: [(hm.LANES - 1.0, 5.0, -1)], 4: [(20.5, 4.0, 1), (31.2, 6.0, 0)]}
    for m in (0, 1):
        for c, paths in paths_a.items():
            epoch.add_paths(bases[m], set_a.windows[c], replicas[(m, c)], paths, set_a.steps[c])
    paths_b = {0: [(12.0, 9.0, 0), (30.4, 5.0, 1)], 4: [(40.6, 2.7, -1)]}
    for m in (2, 3):
        for c, paths in paths_b.items():
            epoch.add_paths(bases[m], set_b.windows[c], replicas[(m, c)], paths, set_b.steps[c])
    epoch.render()
    schedule = Schedule(4)
    for m in (0, 1):
        schedule.symbol(f"symbol {m}", bases[m], set_a.windows, [0, 1, 3, 4])
    for m in (2, 3):
        schedule.symbol(f"symbol {m}", bases[m], set_b.windows, [0, 4])
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe)
    outcomes = all_run(2)
    outcomes[0][2] = "skip"
    outcomes[1][2] = "skip"
    expect_measurement(case, epoch, 0, set_a, bases[:2], outcomes, pass_replicas(replicas, [0, 1]), "edges")
    expect_measurement(case, epoch, 1, set_b, bases[2:], all_run(2), pass_replicas(replicas, [2, 3]),
                       "saturation")

    prologue(case, 90, "edges: window edges, skipped cell, no path, saturation")
    case.configure(set_a)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, [0, 1, 3, 4]))
    case.wr(CTRL, 1)
    case.cmd("rpt", 2, 50)
    case.cmd("pace", 1, 4)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    load_tag(case, replicas, 1, [0, 1, 3, 4])
    case.cmd("wait_smp", bases[1] + 100)
    case.configure(set_b)
    case.wr(CTRL, 1)
    case.cmd("chk_smp_below", bases[2] - 300)
    load_tag(case, replicas, 2, [0, 4])
    load_tag(case, replicas, 3, [0, 4])
    case.cmd("wait_rpt", 7)
    case.rd(SKIPPED, 2)
    case.cmd("wait_stream")
    case.cmd("end")
    return case


# A search that reads the store while the next pass's last segment drains
def search_overlap(seed=1010):
    case = Case("search_overlap", seed)
    rng = case.rng
    lead = 32
    spacing = 4000
    bases = [lead + spacing * m for m in range(3)]
    cells = [0, 1]
    active = hm.ActiveSet([0, 1500] + [0] * 10, [29, 66] + [0] * 10, None, [1, 1] + [0] * 10, nsym=2, pshift=12)
    outcomes = all_run(3)
    outcomes[2][0] = "skip"
    length = bases[2] + active.windows[1] + PASS_TRIGGER + 300
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, range(3), cells)
    del replicas[(2, 0)]
    for c in cells:
        paths = random_paths(rng, 3)
        for m in range(3):
            if (m, c) in replicas:
                epoch.add_paths(bases[m], active.windows[c], replicas[(m, c)], paths, active.steps[c])
    epoch.render()

    # Cell 0 is skipped in symbol 2 only when cell 1's pass of symbol 1 ends, and its search starts then
    schedule = Schedule(1)
    schedule.symbol("symbol 0", bases[0], active.windows, cells)
    schedule.symbol("symbol 1", bases[1], active.windows, cells)
    schedule.symbol("symbol 2", bases[2], active.windows, [1])
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe, margin_cycles=300)
    ready = schedule.arrival(bases[2] + active.windows[0] + PASS_TRIGGER)
    assert schedule.symbols[1][3] > ready + 300
    expect_measurement(case, epoch, 0, active, bases, outcomes, pass_replicas(replicas, range(3)), "search_overlap")

    prologue(case, 60, "search_overlap: a search reads the store during the last drain of an accumulating pass")
    case.configure(active)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells))
    case.wr(CTRL, 1)
    case.cmd("rpt", 2, 60)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[1] + 100)
    load_tag(case, replicas, 1, cells)
    case.cmd("wait_smp", bases[2] + 100)
    case.packet(replicas[(2, 1)], 1, 2)
    case.cmd("wait_rpt", 2)
    case.cmd("wait_stream")
    case.rd(SKIPPED, 1)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.rd(SYMBOLS, 3)
    case.cmd("end")
    return case


# A symbol that arrives while one symbol is processed and one waits
def symbol_queue(seed=1111):
    case = Case("symbol_queue", seed)
    rng = case.rng
    bases = [0, 1500, 3000]
    cells = [0, 1]
    active = hm.ActiveSet([0, 3000] + [0] * 10, [41, 0] + [0] * 10, None, [1, 1] + [0] * 10, nsym=2, pshift=12)
    outcomes = [["run", "skip"] + ["skip"] * 10, ["skip"] * 12, ["run", "skip"] + ["skip"] * 10]
    length = bases[2] + active.windows[1] + PASS_TRIGGER + 200
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, [0, 2], [0])
    paths = random_paths(rng, 2)
    for m in (0, 2):
        epoch.add_paths(bases[m], active.windows[0], replicas[(m, 0)], paths, active.steps[0])
    epoch.render()

    # Symbol 0's pass has begun and symbol 1 waits when symbol 2's strobe arrives
    schedule = Schedule(1)
    schedule.symbol("symbol 0", bases[0], active.windows, [0], skips=[1])
    schedule.symbol("symbol 1", bases[1], active.windows, [], skips=cells)
    schedule.symbol("symbol 2", bases[2], active.windows, [0], skips=[1])
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe, margin_cycles=500)
    assert schedule.symbols[0][3] > schedule.arrival(bases[2]) + 1000
    expect_measurement(case, epoch, 0, active, bases, outcomes, pass_replicas(replicas, range(3)), "symbol_queue")

    prologue(case, 40, "symbol_queue: a strobe while one symbol is processed and one waits")
    case.configure(active)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, [0]))
    case.wr(CTRL, 1)
    case.cmd("rpt", 1, 0)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[0] + active.windows[0] + PASS_TRIGGER + 100)
    last = load_tag(case, replicas, 2, [0])
    case.cmd("wait_smp", bases[2] + 100)
    case.rd(SYMBOLS, 3)
    case.rd(SKIPPED, 0)
    case.rd(STATUS, 0x0001, 0xFF03)
    case.cmd("wait_pkt", last)
    case.cmd("wait_rpt", 2)
    case.cmd("wait_stream")
    case.rd(SKIPPED, 4)
    case.rd(LOADED, 0)
    case.rd(STATUS, 0x0000, 0xFF03)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# The same at the nominal rate, twelve cells sharing a late window
def symbol_queue_nominal(seed=1212):
    case = Case("symbol_queue_nominal", seed)
    rng = case.rng
    bases = [SYMBOL_SAMPLES * m for m in range(4)]
    cells = list(range(hm.CELLS))
    windows = [1100] * hm.CELLS
    steps = [int(rng.integers(12, 80)) for _ in cells]
    thresholds = [int(rng.integers(0x30, 0x70)) for _ in cells]
    active = hm.ActiveSet(windows, steps, thresholds, [1] * hm.CELLS, nsym=3, pshift=12)
    length = bases[3] + windows[11] + PASS_TRIGGER + int(hm.CELLS * PASS_CYCLES_ONE / NOMINAL_PERIOD) + 500
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, range(4), cells)
    for c in cells:
        paths = random_paths(rng, int(rng.integers(1, 4)))
        for m in range(4):
            epoch.add_paths(bases[m], windows[c], replicas[(m, c)], paths, steps[c])
    epoch.render()

    # Each strobe finds the previous symbol's passes begun and at most one symbol waiting
    schedule = Schedule(NOMINAL_PERIOD)
    for m in range(4):
        schedule.symbol(f"symbol {m}", bases[m], windows, cells)
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe)
    last_start = [entry[2] for entry in schedule.log if entry[0] == "symbol 0"][-1]
    assert last_start > schedule.arrival(bases[2]) + 1000
    readings = []
    for m in range(4):
        at = schedule.newest(schedule.symbols[m][3]) + 200
        if m < 3:
            assert schedule.arrival(at) < schedule.symbols[m + 1][2] - 2000
        readings.append(at)
    assert readings[-1] < length - 100
    expect_measurement(case, epoch, 0, active, bases, all_run(4), pass_replicas(replicas, range(4)), "nominal")

    prologue(case, 260, "symbol_queue_nominal: 12 cells at window 1100, 4 symbols, 61.44 Msps")
    case.configure(active)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells))
    case.wr(CTRL, 1)
    case.cmd("rpt", 2, 70)
    case.cmd("pace", *PACE_NOMINAL)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for m in range(1, 4):
        load_tag(case, replicas, m, cells)
    for m in range(4):
        case.cmd("wait_smp", readings[m])
        case.cmd("pass_cycles", 12 * PASS_CYCLES_ONE)
        case.say(f"symbol {m} processed")
    case.cmd("wait_rpt", 12)
    case.cmd("wait_stream")
    case.rd(STATUS, 0x0000, 0xFF03)
    case.rd(SYMBOLS, len(epoch.strobes))
    for addr in (REPLICA_ERRORS, REPLICA_LATE, SKIPPED, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# The same with a window late enough that a strobe finds two earlier symbols waiting
def symbol_queue_wide(seed=1717):
    case = Case("symbol_queue_wide", seed)
    rng = case.rng
    bases = [SYMBOL_SAMPLES * m for m in range(4)]
    cells = list(range(hm.CELLS))
    windows = [3660] * hm.CELLS
    steps = [int(rng.integers(12, 80)) for _ in cells]
    active = hm.ActiveSet(windows, steps, None, [1] * hm.CELLS, nsym=3, pshift=12)
    length = bases[3] + windows[11] + PASS_TRIGGER + int(hm.CELLS * PASS_CYCLES_ONE / NOMINAL_PERIOD) + 500
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, range(4), cells)
    for c in cells:
        paths = random_paths(rng, int(rng.integers(1, 4)))
        for m in range(4):
            epoch.add_paths(bases[m], windows[c], replicas[(m, c)], paths, steps[c])
    epoch.render()

    # Symbols 0 and 1 still wait at symbol 2's strobe, and symbols 1 and 2 at symbol 3's
    schedule = Schedule(NOMINAL_PERIOD)
    for m in range(4):
        schedule.symbol(f"symbol {m}", bases[m], windows, cells)
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe, most=2)
    first = [entry[2] for entry in schedule.symbols]
    assert first[0] > schedule.arrival(bases[2]) + 2000
    assert schedule.arrival(bases[3]) > first[0] + 2000
    assert first[1] > schedule.arrival(bases[3]) + 2000
    readings = []
    for m in range(4):
        at = schedule.newest(schedule.symbols[m][3]) + 200
        if m < 3:
            assert schedule.arrival(at) < first[m + 1] - 2000
        readings.append(at)
    assert readings[-1] < length - 100
    expect_measurement(case, epoch, 0, active, bases, all_run(4), pass_replicas(replicas, range(4)), "wide")

    prologue(case, 320, "symbol_queue_wide: 12 cells at window 3660, 4 symbols, 61.44 Msps")
    case.configure(active)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells))
    case.wr(CTRL, 1)
    case.cmd("rpt", 2, 70)
    case.cmd("pace", *PACE_NOMINAL)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for m in range(1, 4):
        load_tag(case, replicas, m, cells)
    for m in (2, 3):
        case.cmd("wait_smp", bases[m] + 100)
        case.say(f"symbol {m} queued behind {m - 2} and {m - 1}")
        case.rd(SYMBOLS, m + 1)
        case.rd(SKIPPED, 0)
    for m in range(4):
        case.cmd("wait_smp", readings[m])
        case.cmd("pass_cycles", 12 * PASS_CYCLES_ONE)
        case.say(f"symbol {m} processed")
    case.cmd("wait_rpt", 12)
    case.cmd("wait_stream")
    case.rd(STATUS, 0x0000, 0xFF03)
    case.rd(SYMBOLS, len(epoch.strobes))
    for addr in (REPLICA_ERRORS, REPLICA_LATE, SKIPPED, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Measurements back to back whose skipped cells' searches come in a burst
def measurement_sets(seed=1313):
    case = Case("measurement_sets", seed)
    count = 8
    spacing = 1500
    bases = [spacing * k for k in range(count)]
    active = hm.ActiveSet([0, 100] + [0] * 10, None, None, [1, 1] + [0] * 10, nsym=0, pshift=12)
    length = bases[-1] + active.windows[1] + PASS_TRIGGER + 200
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    epoch.render()
    schedule = Schedule(1)
    for k, base in enumerate(bases):
        schedule.symbol(f"symbol {k}", base, active.windows, [], skips=[0, 1])
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe, margin_cycles=500)
    for k, base in enumerate(bases):
        expect_measurement(case, epoch, k, active, [base], [["skip"] * hm.CELLS], [[None] * hm.CELLS],
                           f"measurement {k}")

    prologue(case, 40, "measurement_sets: 8 measurements of skipped passes back to back with CONTINUOUS")
    case.configure(active)
    case.wr(CTRL, 3)
    case.cmd("rpt", 1, 0)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for k in (3, 5):
        case.cmd("wait_smp", bases[k] + 100)
        case.rd(STATUS, (k << 8) | 0x3, 0xFF03)
        case.cmd("chk_smp_below", bases[k + 1] - 200)
    case.cmd("wait_smp", bases[count - 2] + 100)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("chk_smp_below", bases[count - 1] - 200)
    case.cmd("wait_rpt", 2 * count)
    case.cmd("wait_stream")
    case.rd(STATUS, (count - 1) << 8, 0xFF03)
    case.rd(CTRL, 0x0, 0x3)
    case.rd(SYMBOLS, count)
    case.rd(SKIPPED, 2 * count)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Measurements back to back at the nominal rate, with the last cell's pass still running two starts later
def measurement_sets_nominal(seed=1414):
    case = Case("measurement_sets_nominal", seed)
    rng = case.rng
    count = 3
    bases = [SYMBOL_SAMPLES * k for k in range(count)]
    cells = list(range(hm.CELLS))
    windows = [int(rng.integers(10 * c, 40 * c + 1)) for c in range(hm.CELLS - 1)] + [2250]
    steps = [int(rng.integers(12, 80)) for _ in cells]
    thresholds = [int(rng.integers(0x30, 0x70)) for _ in cells]
    active = hm.ActiveSet(windows, steps, thresholds, [1] * hm.CELLS, nsym=0, pshift=12)
    length = bases[-1] + windows[11] + PASS_TRIGGER + int(PASS_CYCLES_ONE / NOMINAL_PERIOD) + 200
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, range(count), cells)
    for c in cells:
        paths = random_paths(rng, int(rng.integers(1, 4)))
        for k in range(count):
            epoch.add_paths(bases[k], windows[c], replicas[(k, c)], paths, steps[c])
    epoch.render()

    # Measurement 2 starts while cell 11's pass of measurement 0 runs
    schedule = Schedule(NOMINAL_PERIOD)
    for k in range(count):
        schedule.symbol(f"symbol {k}", bases[k], windows, cells)
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe)
    last_start = [entry[2] for entry in schedule.log if entry[0] == "symbol 0" and entry[1] == 11][0]
    assert last_start + 300 < schedule.arrival(bases[2]) < last_start + PASS_CYCLES_ONE - 300
    for k in range(count):
        expect_measurement(case, epoch, k, active, [bases[k]], all_run(1), pass_replicas(replicas, [k]),
                           f"measurement {k}")

    prologue(case, 220, "measurement_sets_nominal: 3 measurements with CONTINUOUS, cell 11 at window 2250, "
                        "61.44 Msps")
    case.configure(active)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells))
    case.wr(CTRL, 3)
    case.cmd("rpt", 2, 70)
    case.cmd("pace", *PACE_NOMINAL)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for k in range(1, count):
        load_tag(case, replicas, k, cells)
    case.cmd("wait_smp", bases[1] + 100)
    case.rd(STATUS, 0x0103, 0xFF03)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("chk_smp_below", bases[2] - 300)
    case.cmd("wait_smp", bases[2] + 100)
    case.rd(STATUS, 0x0201, 0xFF03)
    case.cmd("wait_rpt", 12 * count)
    case.cmd("wait_stream")
    case.rd(STATUS, 0x0200, 0xFF03)
    case.rd(SYMBOLS, count)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, SKIPPED, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# A skip decided as the cell's pass ends, so that the search follows the pass at once
def search_after_skip(seed=1515):
    case = Case("search_after_skip", seed)
    rng = case.rng

    # Symbol 1's last needed sample comes before the end of symbol 0's pass, 2 cycles and 24 cycles after it
    periods = [4, 2, 4]
    afters = [None, 2, 24]
    gaps = [100] + [(PASS_CYCLES_ONE + after) // period for period, after in zip(periods[1:], afters[1:])]
    cells = [2, 6, 10]
    windows = [120, 0, 200]
    spacing = 5000
    firsts = [32 + spacing * k for k in range(len(gaps))]
    length = firsts[-1] + gaps[-1] + windows[-1] + PASS_TRIGGER + 300
    epoch = Epoch(case, length)
    sets = []
    bases = []
    for k, (cell, window, gap) in enumerate(zip(cells, windows, gaps)):
        enables = [0] * hm.CELLS
        enables[cell] = 1
        cell_windows = [0] * hm.CELLS
        cell_windows[cell] = window
        cell_steps = [0] * hm.CELLS
        cell_steps[cell] = int(rng.integers(12, 80))
        sets.append(hm.ActiveSet(cell_windows, cell_steps, None, enables, nsym=1, pshift=12))
        bases.append([firsts[k], firsts[k] + gap])
    epoch.strobes = [b for pair in bases for b in pair]
    replicas = {}
    for k, active in enumerate(sets):
        replicas[(2 * k, cells[k])] = random_replica(rng)
        epoch.add_paths(bases[k][0], windows[k], replicas[(2 * k, cells[k])], random_paths(rng, 2),
                        active.steps[cells[k]])
    epoch.render()

    # A skip waits for the running pass to end, or for its samples after that
    for k, active in enumerate(sets):
        schedule = Schedule(periods[k], start_cycle=0, first_sample=firsts[k])
        schedule.symbol(f"symbol {2 * k}", bases[k][0], active.windows, [cells[k]])
        schedule.symbol(f"symbol {2 * k + 1}", bases[k][1], active.windows, [], skips=[cells[k]])
        for strobe in bases[k]:
            check_waiting(schedule, strobe)
        triggers = [base + windows[k] + PASS_TRIGGER for base in bases[k]]
        after = schedule.arrival(triggers[1]) - schedule.arrival(triggers[0]) - PASS_CYCLES_ONE
        assert after < -300 if afters[k] is None else after == afters[k]
        if k + 1 < len(sets):
            assert schedule.newest(schedule.symbols[-1][3]) + 500 < firsts[k + 1]
    outcomes = [["run"] * hm.CELLS, ["skip"] * hm.CELLS]
    for k, active in enumerate(sets):
        symbols = [2 * k, 2 * k + 1]
        expect_measurement(case, epoch, k, active, bases[k], outcomes, pass_replicas(replicas, symbols),
                           f"measurement {k}")

    prologue(case, 60, "search_after_skip: the last symbol's skip as the cell's pass ends")
    case.cmd("rpt", 1, 0)
    case.cmd("smp_at", epoch.start)
    for k, active in enumerate(sets):
        if afters[k] is None:
            case.say(f"cell {cells[k]}: the skip waits for the pass to end")
        else:
            case.say(f"cell {cells[k]}: the skip {afters[k]} cycles after the pass ends")
        case.configure(active)
        case.cmd("wait_pkt", case.packet(replicas[(2 * k, cells[k])], cells[k], 2 * k))
        case.wr(CTRL, 1)
        case.cmd("pace", 1, periods[k])
        stop = firsts[k + 1] if k + 1 < len(sets) else length
        case.cmd("stream", stop - (firsts[k] if k > 0 else 0))
        case.cmd("wait_rpt", k + 1)
        case.cmd("wait_stream")
        case.rd(SKIPPED, k + 1)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(STATUS, (len(sets) - 1) << 8, 0xFF03)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Twelve searches due at once, then a measurement whose searches follow them and a third whose passes follow
def search_backlog(seed=1616):
    case = Case("search_backlog", seed)
    rng = case.rng
    period = 4
    cells = list(range(hm.CELLS))
    late = [8, 9, 10, 11]
    bases = [0, 600, 7400]
    steps = [int(rng.integers(12, 80)) for _ in cells]
    thresholds = [int(rng.integers(0x30, 0x60)) for _ in cells]
    set_a = hm.ActiveSet([0] * hm.CELLS, steps, thresholds, [1] * hm.CELLS, nsym=0, pshift=12)
    set_b = hm.ActiveSet([370 * c for c in cells], steps, thresholds, [1] * hm.CELLS, nsym=0, pshift=12)
    set_c = set_a
    length = bases[2] + PASS_TRIGGER + len(late) * (PASS_CYCLES_ONE // period) + 300
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, [1], cells)
    replicas.update(replica_set(case, [2], late))
    for c in cells:
        epoch.add_paths(bases[1], set_b.windows[c], replicas[(1, c)], random_paths(rng, 2), steps[c])
    for c in late:
        epoch.add_paths(bases[2], set_c.windows[c], replicas[(2, c)], random_paths(rng, 2), steps[c])
    epoch.render()

    # C's passes start within one pass of B's last pass, long before B's searches end at one per pass length
    schedule = Schedule(period)
    schedule.symbol("symbol 0", bases[0], set_a.windows, [], skips=cells)
    schedule.symbol("symbol 1", bases[1], set_b.windows, cells)
    schedule.symbol("symbol 2", bases[2], set_c.windows, late, skips=cells[:8], margin=300)
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe)
    first_c = [entry[2] for entry in schedule.log if entry[0] == "symbol 2" and entry[1] == late[0]][0]
    assert schedule.symbols[1][3] < first_c < schedule.symbols[1][3] + PASS_CYCLES_ONE
    outcomes_a = [["skip"] * hm.CELLS]
    outcomes_c = [["run" if c in late else "skip" for c in cells]]
    expect_measurement(case, epoch, 0, set_a, bases[:1], outcomes_a, [[None] * hm.CELLS], "A")
    expect_measurement(case, epoch, 1, set_b, bases[1:2], all_run(1), pass_replicas(replicas, [1]), "B")
    expect_measurement(case, epoch, 2, set_c, bases[2:], outcomes_c, pass_replicas(replicas, [2]), "C")

    prologue(case, 100, "search_backlog: twelve skipped cells' searches, then a measurement's searches "
                        "behind them")
    case.configure(set_a)
    case.cmd("wait_pkt", load_tag(case, replicas, 1, cells))
    case.rd(LOADED, 0xFFF)
    case.wr(CTRL, 1)
    case.cmd("rpt", 1, 0)
    case.cmd("pace", 1, period)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[0] + 20)
    case.say("measurement B: window 370c, every cell loaded")
    case.configure(set_b)
    case.wr(CTRL, 1)
    case.cmd("chk_smp_below", bases[1] - 50)

    # Send C's replicas once A's passes are skipped, so that each waits for B's pass of its cell
    case.cmd("wait_smp", bases[0] + set_a.windows[hm.CELLS - 1] + PASS_TRIGGER + 100)
    case.rd(SKIPPED, hm.CELLS)
    load_tag(case, replicas, 2, late)
    case.cmd("wait_rpt", hm.CELLS)
    case.say("measurement C: window 0, cells 8 to 11 loaded")
    case.configure(set_c)
    case.wr(CTRL, 1)
    case.cmd("chk_smp_below", bases[2] - 200)
    case.cmd("wait_rpt", 3 * hm.CELLS)
    case.cmd("wait_stream")
    case.rd(SKIPPED, hm.CELLS + 8)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(LOADED, 0)
    case.rd(STATUS, 0x0200, 0xFF03)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Strobes close enough that a symbol is dropped and a fifth measurement in flight is lost
def flight_limit(seed=1818):
    case = Case("flight_limit", seed)
    rng = case.rng
    lead = 32
    spacing = 600
    count = 8
    bases = [lead + spacing * k for k in range(count)]
    active = hm.ActiveSet([1200, 0] + [0] * 10, [0, int(rng.integers(10, 90))] + [0] * 10, None,
                          [1, 1] + [0] * 10, nsym=0, pshift=12)
    dropped = [3]
    lost = [4, 5]

    # Measurements 0 to 2 wait for cell 0's skip 3,302 samples after their strobes, so measurement 3 finds three
    schedule = Schedule(1)
    for k in range(3):
        schedule.symbol(f"measurement {k}", bases[k], active.windows, [], skips=[0, 1])
    schedule.symbol("measurement 6", bases[6], active.windows, [1], skips=[0])
    schedule.symbol("measurement 7", bases[7], active.windows, [], skips=[0, 1])
    first = {s[0]: s[2] for s in schedule.symbols}
    for k in dropped:
        assert schedule.arrival(bases[k]) < first["measurement 0"] - 1000
    for k in lost:
        assert schedule.arrival(bases[k]) < first["measurement 0"] - 250
    assert schedule.arrival(bases[6]) > first["measurement 0"] + 250
    assert schedule.arrival(bases[6]) < first["measurement 1"] - 250
    check_waiting(schedule, bases[1], margin_cycles=250)
    for k in (2, 6, 7):
        check_waiting(schedule, bases[k], margin_cycles=250, most=2)
    length = schedule.newest(schedule.free) + 1000

    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, [6], [1])
    epoch.add_paths(bases[6], 0, replicas[(6, 1)], random_paths(rng, 2), active.steps[1])
    epoch.render()
    skips = [["skip"] * hm.CELLS]
    for k in range(count):
        if k in lost:
            continue
        outcomes = [["skip", "run"] + ["skip"] * 10] if k == 6 else skips
        expect_measurement(case, epoch, k, active, [bases[k]], outcomes, pass_replicas(replicas, [k]),
                           f"measurement {k}")

    prologue(case, 40, "flight_limit: a dropped symbol and measurements started with four in flight")
    case.configure(active)
    case.cmd("wait_pkt", case.packet(replicas[(6, 1)], 1, 6))
    case.rd(LOADED, 0x2)
    case.wr(CTRL, 3)
    case.cmd("rpt", 2, 60)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for k, base in enumerate(bases):
        case.cmd("wait_smp", base + 100)
        last = k == count - 1
        case.rd(STATUS, (k << 8) | (0x1 if last else 0x3), 0xFF03)
        if k == 4:
            case.say("measurement 3 dropped behind three waiting, 4 started with four in flight")
            case.rd(SKIPPED, 2 * len(dropped) + 2)
            case.rd(REPORTS_LOST, 2)
        if k == count - 2:
            case.wr(CTRL, 0)
            case.rd(CTRL, 0x1, 0x3)
        case.cmd("chk_smp_below", base + spacing - 100)
    case.cmd("wait_rpt", len(case.expected))
    case.cmd("wait_stream")
    case.rd(SKIPPED, 2 * count - 1)
    case.rd(REPORTS_LOST, 2 * len(lost))
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(LOADED, 0)
    case.rd(STATUS, (count - 1) << 8, 0xFF03)
    for addr in (REPLICA_LATE, OVERRUNS):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Single-cell measurements back to back, each pass starting 96 cycles after the previous one ends
def pass_spacing(seed=1919):
    case = Case("pass_spacing", seed)
    rng = case.rng
    count = 12
    spacing = 2200
    lead = 32
    cell = 7
    bases = [lead + spacing * k for k in range(count)]
    windows = [0] * hm.CELLS
    windows[cell] = 150
    steps = [0] * hm.CELLS
    steps[cell] = int(rng.integers(12, 80))
    thresholds = [0x40] * hm.CELLS
    thresholds[cell] = int(rng.integers(0x30, 0x60))
    enables = [0] * hm.CELLS
    enables[cell] = 1
    active = hm.ActiveSet(windows, steps, thresholds, enables, nsym=0, pshift=12)
    length = bases[-1] + windows[cell] + PASS_TRIGGER + 300
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, range(count), [cell])
    paths = random_paths(rng, 2)
    for k, base in enumerate(bases):
        epoch.add_paths(base, windows[cell], replicas[(k, cell)], paths, steps[cell])
    epoch.render()

    # Each pass starts on its last sample, so the next symbol's replica must load in the gap after it
    gap = spacing - PASS_CYCLES_ONE
    assert gap == 96 and hm.REPLICA_WORDS + 8 < gap
    schedule = Schedule(1, latency=7)
    for k, base in enumerate(bases):
        ready = schedule.arrival(base + windows[cell] + PASS_TRIGGER) + schedule.latency
        assert ready >= schedule.free + gap - 10
        schedule.free = ready + PASS_CYCLES_ONE
        schedule.symbols.append((f"symbol {k}", base, ready, schedule.free))
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe, margin_cycles=1000)
    for k, base in enumerate(bases):
        expect_measurement(case, epoch, k, active, [base], all_run(1), pass_replicas(replicas, [k]),
                           f"measurement {k}")

    prologue(case, 60, "pass_spacing: 12 single-cell measurements 2,200 samples apart with CONTINUOUS")
    case.configure(active)
    case.cmd("wait_pkt", case.packet(replicas[(0, cell)], cell, 0))
    case.wr(CTRL, 3)
    case.cmd("rpt", 2, 70)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for k, base in enumerate(bases):
        case.cmd("wait_smp", base + 40)
        last = k == count - 1
        case.rd(STATUS, (k << 8) | (0x1 if last else 0x3), 0xFF03)
        if k == count - 2:
            case.wr(CTRL, 0)
            case.rd(CTRL, 0x1, 0x3)
        case.cmd("chk_smp_below", base + windows[cell] + PASS_TRIGGER)

        # Queue the next symbol's replica while this pass runs
        if not last:
            case.cmd("wait_smp", base + windows[cell] + PASS_TRIGGER + 1000)
            case.packet(replicas[(k + 1, cell)], cell, k + 1)
    case.cmd("wait_rpt", count)
    case.cmd("wait_stream")
    case.cmd("pass_cycles", PASS_CYCLES_ONE)
    case.rd(STATUS, (count - 1) << 8, 0xFF03)
    case.rd(SYMBOLS, count)
    case.rd(LOADED, 0)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, SKIPPED, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# A write while two measurements are in flight, which takes effect from the next measurement
def deferred_write(seed=2020):
    case = Case("deferred_write", seed)
    rng = case.rng
    period = 4
    lead = 32
    spacing = 1500
    bases = [lead + spacing * k for k in range(5)]
    bases.append(bases[4] + 2400)
    steps = [int(rng.integers(12, 80)), int(rng.integers(12, 80))] + [0] * 10
    enables = [1, 1] + [0] * 10

    # Cell 0 changes its window and threshold; cell 1 at window 1,500 runs after the next two starts
    def cell_set(window, threshold):
        return hm.ActiveSet([window, 1500] + [0] * 10, steps, [threshold, 0x50] + [0x40] * 10, enables, nsym=0,
                            pshift=12)

    set_p = cell_set(600, 0x60)
    set_x1 = cell_set(560, 0xF0)
    set_x2 = cell_set(480, 0x60)
    set_x3 = cell_set(640, 0xF0)
    used = [set_p, set_x1, set_x2, set_x2, set_x2, set_x3]
    count = len(bases)
    length = bases[-1] + 1500 + PASS_TRIGGER + PASS_CYCLES_ONE // period + 200
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, range(count), [0, 1])

    # Cell 0 has a weak early path and a strong late one, so the threshold decides which is found
    lanes = []
    for k, active in enumerate(used):
        lanes.append((int(rng.integers(4, 9)) + 0.2, int(rng.integers(32, 45)) + 0.3))
        epoch.add_paths(bases[k], active.windows[0], replicas[(k, 0)],
                        [(lanes[k][0], 1.8, 0), (lanes[k][1], 5.0, 0)], steps[0])
        epoch.add_paths(bases[k], active.windows[1], replicas[(k, 1)], random_paths(rng, 2), steps[1])
    epoch.render()

    # Measurement k is in flight at k + 2's start and done before k + 3's
    schedule = Schedule(period)
    for k, active in enumerate(used):
        schedule.symbol(f"measurement {k}", bases[k], active.windows, [0, 1])
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe, margin_cycles=1000)
    done = [entry[3] for entry in schedule.symbols]
    for k in range(count - 3):
        assert schedule.arrival(bases[k + 2]) + 1000 < done[k] < schedule.arrival(bases[k + 3]) - 1000
    assert done[2] + 2000 < schedule.arrival(bases[5]) - 2000
    for k, active in enumerate(used):
        expect_measurement(case, epoch, k, active, [bases[k]], all_run(1), pass_replicas(replicas, [k]),
                           f"measurement {k}")

    # Threshold 6.0 finds the weak path and 15.0 the strong one
    i_part, q_part = hm.split_sample(epoch.words)
    for k, active in enumerate(used):
        a, b = hm.replica_signs(replicas[(k, 0)])
        power = hm.pass_power(i_part, q_part, bases[k] + active.windows[0], a, b, steps[0], 12)
        for threshold, lane in ((0x60, lanes[k][0]), (0xF0, lanes[k][1])):
            found = hm.search(power, threshold)
            assert not found["no_path"] and abs(found["index"] - lane) < 1.5, (k, threshold, found["index"], lane)

    prologue(case, 80, "deferred_write: a write while two measurements are in flight")
    case.configure(set_p)
    for k in range(count):
        load_tag(case, replicas, k, [0, 1])
    case.wr(CTRL, 3)
    case.cmd("rpt", 2, 60)
    case.cmd("pace", 1, period)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[0] + 100)
    case.say("window 560 and threshold 15.0 for measurement 1")
    case.configure(set_x1)
    case.cmd("chk_smp_below", bases[1] - 100)
    case.cmd("wait_smp", bases[1] + 100)
    case.rd(STATUS, 0x0103, 0xFF03)
    case.say("window 480 and threshold 6.0 for measurement 2, with measurements 0 and 1 in flight")
    case.configure(set_x2)
    case.cmd("chk_smp_below", bases[2] - 100)
    case.cmd("wait_smp", bases[4] + 100)
    case.rd(STATUS, 0x0403, 0xFF03)
    case.cmd("wait_smp", schedule.newest(done[2]) + 2000 // period)
    case.say("window 640 and threshold 15.0 for measurement 5")
    case.configure(set_x3)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("chk_smp_below", bases[5] - 100)
    case.cmd("wait_rpt", 2 * count)
    case.cmd("wait_stream")
    case.rd(STATUS, (count - 1) << 8, 0xFF03)
    case.rd(SYMBOLS, count)
    case.rd(LOADED, 0)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, SKIPPED, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Writes made while two measurements are in flight, which take effect from the next start
def write_in_flight(seed=2424):
    case = Case("write_in_flight", seed)
    rng = case.rng
    lead = 32
    bases = [lead, lead + 1000, lead + 6143]
    enables = [1, 1] + [0] * 10
    set_0 = hm.ActiveSet([0, 2200] + [0] * 10, None, [0x40, 0x30] + [0x40] * 10, enables, nsym=0, pshift=12)
    set_1 = hm.ActiveSet(set_0.windows, None, [0x41, 0x30] + [0x40] * 10, enables, nsym=0, pshift=12)
    set_2 = hm.ActiveSet([0, 100] + [0] * 10, None, [0x41, 0x50] + [0x40] * 10, enables, nsym=0, pshift=12)
    used = [set_0, set_1, set_2]

    # Measurement 2 starts during measurement 0's pass of cell 1, before measurement 1's first pass
    # At one sample a cycle every pass after measurement 0's starts too late for its samples, so measurements 1
    # and 2 overrun on both cells and only their window fields and flags can be checked.
    schedule = Schedule(1, latency=7)
    schedule.symbol("measurement 0", bases[0], set_0.windows, [0, 1])
    schedule.symbol("measurement 1", bases[1], set_1.windows, [0, 1], overrun=(0, 1))
    schedule.symbol("measurement 2", bases[2], set_2.windows, [0, 1], overrun=(0, 1))
    start_0 = {entry[1]: entry[2] for entry in schedule.log if entry[0] == "measurement 0"}
    strobe_2 = schedule.arrival(bases[2])
    assert start_0[1] + 1000 < strobe_2 < start_0[1] + PASS_CYCLES_ONE - 200
    assert schedule.symbols[1][2] > strobe_2 + 200
    length = schedule.newest(schedule.free) + 300

    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, range(3), [0, 1])
    for c in (0, 1):
        epoch.add_paths(bases[0], set_0.windows[c], replicas[(0, c)], random_paths(rng, 2), 0)
    epoch.render()
    outcomes = [all_run(1)] + [[["overrun"] * hm.CELLS]] * 2
    for k, active in enumerate(used):
        expect_measurement(case, epoch, k, active, [bases[k]], outcomes[k], pass_replicas(replicas, [k]),
                           f"measurement {k}")

    prologue(case, 40, "write_in_flight: writes while two measurements are in flight")
    case.configure(set_0)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, [0, 1]))
    case.wr(CTRL, 3)
    case.cmd("rpt", 2, 60)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for k in (1, 2):
        load_tag(case, replicas, k, [0, 1])
    case.cmd("wait_smp", bases[0] + 100)
    case.rd(STATUS, 0x0003, 0xFF03)
    case.say("threshold 0x41 of cell 0 for measurement 1")
    case.configure(set_1)
    case.cmd("chk_smp_below", bases[1] - 100)
    case.cmd("wait_smp", bases[1] + 100)
    case.rd(STATUS, 0x0103, 0xFF03)
    case.say("window 100 and threshold 0x50 of cell 1 for measurement 2, with measurements 0 and 1 in flight")
    case.configure(set_2)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("chk_smp_below", bases[2] - 100)
    case.cmd("wait_smp", bases[2] + 100)
    case.rd(STATUS, 0x0201, 0xFF03)
    case.cmd("wait_rpt", len(case.expected))
    case.cmd("wait_stream")
    case.rd(STATUS, 0x0200, 0xFF03)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(OVERRUNS, 4)
    case.rd(LOADED, 0)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, SKIPPED, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Twelve searches with data due at once, so that the next measurement's first passes wait for room in the queue
def search_queue_full(seed=2121):
    case = Case("search_queue_full", seed)
    rng = case.rng
    cells = list(range(hm.CELLS))
    waiting = [8, 11]
    lead = 32
    bases = [lead, lead + SYMBOL_SAMPLES, lead + SYMBOL_SAMPLES + 4]
    steps = [int(rng.integers(12, 80)) for _ in cells]
    thresholds = [int(rng.integers(0x30, 0x60)) for _ in cells]
    set_a = hm.ActiveSet([0] * hm.CELLS, steps, thresholds, [1] * hm.CELLS, nsym=1, pshift=12)
    set_b = hm.ActiveSet(set_a.windows, steps, thresholds, set_a.enables, nsym=0, pshift=12)
    length = bases[2] + PASS_TRIGGER + int(6 * PASS_CYCLES_ONE / NOMINAL_PERIOD) + 300
    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, [0], cells)
    replicas.update(replica_set(case, [2], waiting))
    for c in cells:
        epoch.add_paths(bases[0], 0, replicas[(0, c)], random_paths(rng, 2), steps[c])
    for c in waiting:
        epoch.add_paths(bases[2], 0, replicas[(2, c)], random_paths(rng, 2), steps[c])
    epoch.render()

    # A's twelve skips come once its passes are over, and B's samples follow 4 samples later
    schedule = Schedule(NOMINAL_PERIOD)
    schedule.symbol("A symbol 0", bases[0], set_a.windows, cells)
    schedule.symbol("A symbol 1", bases[1], set_a.windows, [], skips=cells)
    schedule.symbol("B", bases[2], set_b.windows, waiting, skips=[c for c in cells if c not in waiting])
    for strobe in epoch.strobes:
        check_waiting(schedule, strobe, margin_cycles=1000)
    assert schedule.symbols[0][3] + 1000 < schedule.symbols[1][2]

    # A's searches of cells 0 to 4 are taken at once, and that of cell 8 once four have ended, 361 cycles each
    skips_a = schedule.symbols[1][2]
    read_at = bases[2] + PASS_TRIGGER + 100
    assert skips_a + 4 * 361 + 300 < schedule.arrival(read_at) < schedule.symbols[2][2] + PASS_CYCLES_ONE - 300
    outcomes_a = [["run"] * hm.CELLS, ["skip"] * hm.CELLS]
    outcomes_b = [["run" if c in waiting else "skip" for c in cells]]
    expect_measurement(case, epoch, 0, set_a, bases[:2], outcomes_a, pass_replicas(replicas, [0, 1]), "A")
    expect_measurement(case, epoch, 1, set_b, bases[2:], outcomes_b, pass_replicas(replicas, [2]), "B")

    prologue(case, 140, "search_queue_full: twelve searches with data due at once, then the next measurement's "
                        "passes of cells 8 and 11")
    case.configure(set_a)
    case.cmd("wait_pkt", load_tag(case, replicas, 0, cells))
    case.rd(LOADED, 0xFFF)
    case.wr(CTRL, 1)
    case.cmd("rpt", 1, 0)
    case.cmd("pace", *PACE_NOMINAL)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[0] + 100)
    case.say("measurement B: one symbol, replicas for cells 8 and 11 only")
    case.configure(set_b)
    case.wr(CTRL, 1)
    case.rd(STATUS, 0x0003, 0xFF03)

    # Each of B's replicas waits for A's pass of its cell and is then kept through A's skip
    load_tag(case, replicas, 2, waiting)
    case.cmd("chk_smp_below", bases[1] - 200)

    # B's pass of cell 8 waits for four of A's searches to end, and its later skips wait for that pass
    case.cmd("wait_smp", read_at)
    case.rd(SKIPPED, hm.CELLS + waiting[0])
    case.cmd("wait_rpt", 2 * hm.CELLS)
    case.cmd("wait_stream")
    case.rd(SKIPPED, 2 * hm.CELLS - len(waiting))
    case.rd(STATUS, 0x0100, 0xFF03)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(LOADED, 0)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# A measurement lost with four in flight that claims three strobes while the oldest measurement's searches end
def lost_claim(seed=2222):
    case = Case("lost_claim", seed)
    rng = case.rng
    lead = 32
    spacing = 1350
    count = 8
    bases = [lead + spacing * k for k in range(count)]
    step = int(rng.integers(12, 80))
    set_a = hm.ActiveSet([0, 4000] + [0] * 10, [step] + [0] * 11, None, [1, 1] + [0] * 10, nsym=0, pshift=12)
    set_b = hm.ActiveSet([0] * 12, [step] + [0] * 11, None, [1] + [0] * 11, nsym=0, pshift=12)
    lost = 4
    lost_nsym = 2
    claimed = list(range(lost, lost + lost_nsym + 1))
    last = claimed[-1] + 1
    last_number = lost + 1
    third = 3

    # Measurement 0's skip of cell 1 ends the oldest record between the lost claim's first and last strobes
    # Measurement 3 is the third symbol waiting behind measurement 0's skip, so it is still in flight at the claim.
    schedule = Schedule(1, latency=7)
    schedule.symbol("measurement 0", bases[0], set_a.windows, [], skips=[0, 1])
    schedule.symbol("measurement 1", bases[1], set_b.windows, [], skips=[0])
    schedule.symbol("measurement 2", bases[2], set_b.windows, [0], margin=500)
    schedule.symbol("measurement 3", bases[third], set_b.windows, [], skips=[0])
    schedule.symbol(f"measurement {last_number}", bases[last], set_b.windows, [0])
    first = {s[0]: s[2] for s in schedule.symbols}
    ends = {s[0]: s[3] for s in schedule.symbols}
    assert schedule.arrival(bases[2]) > first["measurement 0"] + 500
    check_waiting(schedule, bases[third], margin_cycles=500, most=2)
    assert schedule.arrival(bases[third]) < ends["measurement 0"] - 500
    assert schedule.arrival(bases[lost]) < ends["measurement 0"] - 500
    assert ends["measurement 0"] < schedule.arrival(bases[claimed[1]]) - 500
    assert schedule.arrival(bases[lost]) + 500 < ends["measurement 3"]
    packet_at = schedule.newest(ends["measurement 3"]) + 300
    assert bases[claimed[-1]] + 100 < packet_at < bases[last] - 500

    # Measurement 2's pass waits for measurement 1's search, so it would overrun if that waited for the claim
    launch = [entry[2] for entry in schedule.log if entry[0] == "measurement 2"][0]
    assert launch < ends["measurement 0"] + 500
    assert bases[claimed[-1]] > bases[2] + OVERRUN_DISTANCE + 500
    length = bases[last] + PASS_TRIGGER + 300

    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    replicas = replica_set(case, [2, last], [0])
    for k in (2, last):
        epoch.add_paths(bases[k], 0, replicas[(k, 0)], random_paths(rng, 2), step)
    epoch.render()
    skips = [["skip"] * hm.CELLS]
    runs = [["run"] + ["skip"] * 11]
    plan = [(0, set_a, skips), (1, set_b, skips), (2, set_b, runs), (third, set_b, skips)]
    for k, active, outcomes in plan:
        expect_measurement(case, epoch, k, active, [bases[k]], outcomes, pass_replicas(replicas, [k]),
                           f"measurement {k}")
    expect_measurement(case, epoch, last_number, set_b, [bases[last]], runs, pass_replicas(replicas, [last]),
                       f"measurement {last_number}")

    prologue(case, 40, "lost_claim: a measurement lost with four in flight claims three strobes")
    case.configure(set_a)
    case.cmd("wait_pkt", case.packet(replicas[(2, 0)], 0, 2))
    case.wr(CTRL, 3)
    case.cmd("rpt", 2, 60)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[0] + 100)
    case.say("cell 1 disabled from measurement 1")
    case.configure(set_b)
    case.cmd("chk_smp_below", bases[1] - 200)
    case.cmd("wait_smp", bases[third] + 100)
    case.rd(STATUS, (third << 8) | 0x3, 0xFF03)
    case.say("measurement 4 claims three strobes")
    case.wr(CONFIG, (12 << 8) | lost_nsym)
    case.cmd("chk_smp_below", bases[lost] - 200)
    case.cmd("wait_smp", bases[lost] + 100)
    case.rd(STATUS, (lost << 8) | 0x3, 0xFF03)
    case.rd(SKIPPED, 2)
    case.rd(REPORTS_LOST, 1)
    case.wr(CONFIG, 12 << 8)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.cmd("wait_smp", bases[claimed[-1]] + 100)
    case.rd(STATUS, (lost << 8) | 0x3, 0xFF03)

    # Queue the last measurement's replica after measurement 3's skip, which follows measurement 2's pass at once
    case.cmd("wait_smp", packet_at)
    case.packet(replicas[(last, 0)], 0, last)
    case.cmd("chk_smp_below", bases[last] - 200)
    case.cmd("wait_smp", bases[last] + 100)
    case.rd(STATUS, (last_number << 8) | 0x1, 0xFF03)
    case.rd(CTRL, 0x0, 0x3)
    case.cmd("wait_rpt", len(case.expected))
    case.cmd("wait_stream")
    case.rd(SKIPPED, 2 + 1 + 1 + len(claimed))
    case.rd(REPORTS_LOST, 1)
    case.rd(OVERRUNS, 0)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(LOADED, 0)
    case.rd(STATUS, last_number << 8, 0xFF03)
    for addr in (REPLICA_ERRORS, REPLICA_LATE):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# A measurement without an enabled cell that claims three strobes, then starts on the next four samples
def empty_claim(seed=2323):
    case = Case("empty_claim", seed)
    rng = case.rng
    lead = 32
    cell = 5
    step = int(rng.integers(12, 80))
    enables = [0] * hm.CELLS
    enables[cell] = 1
    steps = [0] * hm.CELLS
    steps[cell] = step
    set_on = hm.ActiveSet(None, steps, None, enables, nsym=0, pshift=12)
    set_off = hm.ActiveSet(None, steps, None, None, nsym=2, pshift=12)

    # Strobes of measurements 0 and 1, the empty measurement 2, measurements 3 to 6 and the last one
    empty = [lead + 3000, lead + 5000, lead + 5001]
    quick = [empty[-1] + k for k in range(1, 5)]
    bases = [lead, lead + 1500] + empty + quick + [quick[-1] + 3000]
    numbers = [0, 1, 2, 2, 2, 3, 4, 5, 6, 7]
    third = 3
    dropped = [4, 5]
    lost = 6
    last = 7

    # Each of measurement 2's last two symbols takes about 13 cycles to leave the queue
    # Measurement 3 waits behind them as the third symbol, and measurements 4 and 5 find three waiting.
    assert quick[-1] - empty[1] <= 5

    # Measurements 0 and 1 skip their cell, and measurement 2's first symbol leaves the queue, long before its last
    schedule = Schedule(1, latency=7)
    schedule.symbol("measurement 0", bases[0], set_on.windows, [], skips=[cell])
    schedule.symbol("measurement 1", bases[1], set_on.windows, [], skips=[cell])
    schedule.symbol(f"measurement {third}", quick[0], set_on.windows, [], skips=[cell])
    schedule.symbol("measurement 7", bases[-1], set_on.windows, [cell])
    assert schedule.symbols[1][2] + 1000 < schedule.arrival(empty[1])
    assert schedule.arrival(empty[0]) > schedule.symbols[0][2] + 500
    assert schedule.symbols[2][2] + 500 < schedule.arrival(bases[-1])
    length = bases[-1] + PASS_TRIGGER + 300

    epoch = Epoch(case, length)
    epoch.strobes = list(bases)
    tag = len(bases) - 1
    replicas = replica_set(case, [tag], [cell])
    epoch.add_paths(bases[-1], 0, replicas[(tag, cell)], random_paths(rng, 2), step)
    epoch.render()
    skips = [["skip"] * hm.CELLS]
    for index in (0, 1, 5, 6, 7):
        expect_measurement(case, epoch, numbers[index], set_on, [bases[index]], skips, [[None] * hm.CELLS],
                           f"measurement {numbers[index]}")
    expect_measurement(case, epoch, last, set_on, [bases[-1]], [["run"] * hm.CELLS],
                       pass_replicas(replicas, [tag]), f"measurement {last}")

    prologue(case, 40, "empty_claim: a measurement without an enabled cell claims three strobes")
    case.configure(set_on)
    case.wr(CTRL, 3)
    case.cmd("rpt", 2, 60)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    case.cmd("wait_smp", bases[1] + 100)
    case.say("measurement 2: no cell enabled, three symbols")
    case.configure(set_off)
    case.cmd("chk_smp_below", empty[0] - 200)
    case.cmd("wait_smp", empty[0] + 100)
    case.rd(STATUS, 0x0203, 0xFF03)
    case.configure(set_on)
    case.cmd("chk_smp_below", empty[1] - 200)

    # Measurement 2's last two symbols still wait when measurement 6 starts, so four are in flight
    case.cmd("wait_smp", quick[-1] + 100)
    case.rd(STATUS, (lost << 8) | 0x3, 0xFF03)
    case.rd(SKIPPED, 2 + len(dropped) + 1)
    case.rd(REPORTS_LOST, 1)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0x1, 0x3)
    case.packet(replicas[(tag, cell)], cell, tag)
    case.cmd("chk_smp_below", bases[-1] - 200)
    case.cmd("wait_smp", bases[-1] + 100)
    case.rd(STATUS, (last << 8) | 0x1, 0xFF03)
    case.cmd("wait_rpt", len(case.expected))
    case.cmd("wait_stream")
    case.rd(SKIPPED, 3 + len(dropped) + 1)
    case.rd(REPORTS_LOST, 1)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(LOADED, 0)
    case.rd(STATUS, last << 8, 0xFF03)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS):
        case.rd(addr, 0)
    case.cmd("end")
    return case


# Registers, counters and an APB write across a short core reset
def registers(seed=909):
    case = Case("registers", seed)
    rng = case.rng
    prologue(case, 200, "registers: ID, defaults, masks, unmapped addresses, counters")
    case.rd(ID, ID_VALUE)
    case.rd(0x003, ID_VALUE)
    case.rd(CONFIG, CONFIG_RESET)
    for addr in (CTRL, STATUS, LOADED, SYMBOLS, REPLICA_ERRORS, REPLICA_LATE, SKIPPED, OVERRUNS,
                 REPORTS_LOST):
        case.rd(addr, 0)
    for c in range(hm.CELLS):
        case.rd(window_reg(c), 0)
        case.rd(step_reg(c), 0)
        case.rd(threshold_reg(c), 0x40)
        case.rd(enable_reg(c), 0)
    case.say("field masks and distinct values per cell")
    case.wr(CONFIG, 0xFFFFFFFF)
    case.rd(CONFIG, 0x1F0F)
    case.wr(CTRL, 0xFFFFFFFE)
    case.rd(CTRL, 0x2)
    case.wr(CTRL, 0)
    case.rd(CTRL, 0)
    case.wr(window_reg(0), 0xFFFFFFFF)
    case.rd(window_reg(0), 0xFFF)
    case.wr(step_reg(0), 0xFFFFFFFF)
    case.rd(step_reg(0), 0x3FF)
    case.wr(threshold_reg(0), 0xFFFFFFFF)
    case.rd(threshold_reg(0), 0xFF)
    case.wr(enable_reg(0), 0xFFFFFFFE)
    case.rd(enable_reg(0), 0)
    values = {}
    for c in range(hm.CELLS):
        values[c] = (0x101 * c + 0x55 & 0xFFF, 0x3A5 ^ (37 * c) & 0x3FF, (0x11 * c + 3) & 0xFF)
        case.wr(window_reg(c), values[c][0])
        case.wr(step_reg(c), values[c][1])
        case.wr(threshold_reg(c), values[c][2])
    case.wr(0x10D, 1)
    case.rd(enable_reg(0), 1)
    case.wr(enable_reg(0), 0)
    for c in range(hm.CELLS):
        case.rd(window_reg(c), values[c][0])
        case.rd(step_reg(c), values[c][1])
        case.rd(threshold_reg(c), values[c][2])
        case.rd(enable_reg(c), 0)
    case.say("read-only registers ignore writes, unmapped addresses fail")
    for addr in (ID, STATUS, PASS_CYCLES, LOADED, SYMBOLS):
        case.wr(addr, 0xFFFFFFFF)
    case.rd(ID, ID_VALUE)
    case.rd(STATUS, 0)
    case.rd(LOADED, 0)
    case.rd(SYMBOLS, 0)
    for addr in (0x01C, 0x034, 0x040, 0x0F0, 0x0FC, 0x1C0, 0x1C4, 0x1C8, 0x1CC, 0x200, 0x7FC, 0x800, 0xFFC):
        case.cmd("rd_err", addr)
        case.cmd("wr_err", addr, 0xFFFFFFFF)
    for c in range(hm.CELLS):
        case.rd(window_reg(c), values[c][0])
        case.rd(enable_reg(c), 0)
    case.rd(CONFIG, 0x1F0F)
    case.rd(CTRL, 0)

    case.say("replica counters and loaded bits")
    case.packet(random_replica(rng)[:63], 5, 0)
    case.packet(random_replica(rng), 13, 0)
    case.packet(random_replica(rng) + random_replica(rng)[:1], 6, 0)
    case.packet(random_replica(rng), 7, 12)
    case.cmd("wait_pkt", case.packet(random_replica(rng), 7, 8))
    case.rd(REPLICA_ERRORS, 3)
    case.rd(REPLICA_LATE, 2)
    case.rd(LOADED, 0)
    case.wr(REPLICA_ERRORS, 0x1234)
    case.rd(REPLICA_ERRORS, 0)
    case.rd(REPLICA_LATE, 2)
    case.wr(REPLICA_LATE, 0)
    case.rd(REPLICA_LATE, 0)
    last = None
    for c in range(hm.CELLS):
        last = case.packet(random_replica(rng), c, 3)
    case.cmd("wait_pkt", last)
    case.rd(LOADED, 0xFFF)
    case.rd(REPLICA_ERRORS, 0)

    # Count one-beat packets to cells that do not exist, which leave the slots alone
    case.say("REPLICA_ERRORS saturates at 0xFFFF")
    word = random_replica(rng)[0]
    case.cmd("wait_pkt", case.burst(word, 0xFFFE, 14, 0))
    case.rd(REPLICA_ERRORS, 0xFFFE)
    case.cmd("wait_pkt", case.burst(word, 1, 12, 0))
    case.rd(REPLICA_ERRORS, 0xFFFF)
    case.cmd("wait_pkt", case.burst(word, 3, 15, 0))
    case.rd(REPLICA_ERRORS, 0xFFFF)
    case.rd(REPLICA_LATE, 0)
    case.rd(LOADED, 0xFFF)
    case.wr(REPLICA_ERRORS, 0)
    case.rd(REPLICA_ERRORS, 0)

    case.say("skipped passes keep slots loaded for a later symbol")
    active = hm.ActiveSet([0] * 12, [0] * 12, [0x40] * 12, [0] * 8 + [1] * 4, nsym=1, pshift=12)
    for c in range(hm.CELLS):
        case.wr(window_reg(c), 0)
    case.wr(CONFIG, (12 << 8) | 1)
    for c in range(8, 12):
        case.wr(enable_reg(c), 1)
    lead = 16
    first_length = lead + 2 * SYMBOL_SAMPLES + 2200
    quick = [first_length + 300 * i for i in range(17)]
    base18 = quick[-1]
    length = base18 + 2400
    epoch = Epoch(case, length)
    epoch.strobes = [lead, lead + SYMBOL_SAMPLES] + quick
    replica18 = random_replica(rng)
    wrap = hm.ActiveSet([100] + [0] * 11, [77] + [0] * 11, [0x40] * 12, [1] + [0] * 11, nsym=0, pshift=12)
    epoch.add_paths(base18, 100, replica18, random_paths(rng, 2, amplitude=(3.0, 6.0)), 77)
    epoch.render()
    outcomes = [["skip"] * hm.CELLS for _ in range(2)]
    for c in range(8, 12):
        case.wr(threshold_reg(c), 0x40)
    reports_, _ = hm.measure(epoch.words, epoch.strobes[:2], 0, active, outcomes, [[None] * 12] * 2)
    case.expect(reports_)
    case.wr(CTRL, 1)
    case.cmd("rpt", 1, 0)
    case.cmd("pace", 1, 1)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", first_length)
    case.cmd("wait_rpt", 4)
    case.cmd("wait_stream")
    case.rd(SKIPPED, 8)
    case.rd(LOADED, 0xFFF)
    case.rd(SYMBOLS, 2)
    case.rd(STATUS, 0x0000, 0xFF03)
    case.wr(SKIPPED, 0)
    case.rd(SKIPPED, 0)

    case.say("symbol tags wrap after symbol 15")
    case.cmd("stream", quick[-2] + 100 - first_length)
    case.cmd("wait_stream")
    case.rd(SYMBOLS, 18)
    case.packet(random_replica(rng), 1, 17)
    case.packet(random_replica(rng), 2, 10)
    case.packet(random_replica(rng), 3, 9)
    case.cmd("wait_pkt", case.packet(replica18, 0, 18))
    case.rd(REPLICA_LATE, 2)
    case.rd(LOADED, 0xFFF)
    case.configure(wrap)
    case.wr(CTRL, 1)
    reports_, _ = hm.measure(epoch.words, [base18], 1, wrap, [["run"] * 12], [[replica18] + [None] * 11])
    case.expect(reports_)
    case.cmd("stream", length - (quick[-2] + 100))
    case.cmd("wait_rpt", 5)
    case.cmd("wait_stream")
    case.rd(SYMBOLS, 19)
    case.rd(REPLICA_LATE, 2)
    case.rd(SKIPPED, 0)

    case.say("APB write in flight across a short core reset")
    case.cmd("sync_apb")
    case.cmd("core_rst_assert")
    case.cmd("wr_start", window_reg(3), 0x777)
    case.cmd("wait_core", 10)
    case.cmd("core_rst_release")
    case.cmd("apb_done", 1)
    case.cmd("wait_apb", 6)
    case.rd(window_reg(3), 0)
    case.rd(window_reg(4), 0)
    case.rd(threshold_reg(4), 0x40)
    case.rd(CONFIG, CONFIG_RESET)
    case.rd(LOADED, 0)
    case.rd(SYMBOLS, 0)
    case.wr(window_reg(3), 0x777)
    case.rd(window_reg(3), 0x777)
    case.cmd("end")
    return case


# Random measurement sequences
class Retry(Exception):
    pass


def random_plan(rng):
    """Draw a sequence of measurements and check that every outcome is far from its boundary."""
    period = float(rng.choice([6, 8, 10, 12]))
    continuous = bool(rng.integers(0, 2))
    count = int(rng.integers(2, 5))
    lead = 48
    spacing = SYMBOL_SAMPLES
    max_cells = int(0.75 * spacing * period / PASS_CYCLES_ONE)
    sets = []
    starts = []
    strobe = 0
    for k in range(count):
        cells = sorted(rng.choice(hm.CELLS, size=int(rng.integers(1, max_cells + 1)), replace=False).tolist())
        windows = [0] * hm.CELLS
        window = int(rng.integers(0, 600))
        for c in cells:
            windows[c] = window
            window += int(rng.integers(0, 450))
        if window > 4095 - hm.LANES:
            raise Retry()
        enables = [1 if c in cells else 0 for c in range(hm.CELLS)]
        steps = [int(rng.integers(0, 1024)) for _ in range(hm.CELLS)]
        thresholds = [int(rng.integers(0x18, 0xC0)) for _ in range(hm.CELLS)]
        active = hm.ActiveSet(windows, steps, thresholds, enables, nsym=int(rng.integers(0, 3)),
                              pshift=int(rng.integers(7, 13)))
        if k > 0:
            strobe += 0 if continuous else int(rng.integers(0, 2))
        starts.append(strobe)
        sets.append(active)
        strobe += active.nsym + 1
    symbols = strobe
    bases = [lead + spacing * m for m in range(symbols)]

    # Draw which passes run and which lack a replica
    owner = {}
    for k, active in enumerate(sets):
        for m in range(starts[k], starts[k] + active.nsym + 1):
            owner[m] = k
    outcomes = {}
    for k, active in enumerate(sets):
        symbols_k = list(range(starts[k], starts[k] + active.nsym + 1))
        for c in range(hm.CELLS):
            if not active.enables[c]:
                continue
            runs = [m for m in symbols_k if rng.random() > 0.15]
            if not runs:
                runs = [symbols_k[-1]]
            for m in symbols_k:
                outcomes[(m, c)] = "run" if m in runs else "skip"

    # Time the passes
    schedule = Schedule(period)
    pass_start = {}
    pass_end = {}
    for m in range(symbols):
        if m not in owner:
            continue
        active = sets[owner[m]]
        cells = [c for c in range(hm.CELLS) if active.enables[c] and outcomes[(m, c)] == "run"]
        try:
            schedule.symbol(f"symbol {m}", bases[m], active.windows, cells)
        except AssertionError:
            raise Retry()
        for label, c, start, newest, distance in schedule.log:
            if label == f"symbol {m}":
                pass_start[(m, c)] = start
                pass_end[(m, c)] = start + PASS_CYCLES_ONE
    try:
        for m in range(symbols):
            check_waiting(schedule, bases[m])
    except AssertionError:
        raise Retry()

    # Time the replica packets, queued 100 samples after the previous strobe
    queue_free = 0.0
    slot_busy = {}
    packets = []
    for m in range(symbols):
        if m not in owner:
            continue
        queued = 0.0 if m == 0 else schedule.arrival(bases[m - 1] + 100)
        for c in range(hm.CELLS):
            if outcomes.get((m, c)) != "run":
                continue
            ready = max(queued, queue_free, slot_busy.get(c, 0.0))
            loaded = ready + 90
            if loaded + 400 > pass_start[(m, c)]:
                raise Retry()
            queue_free = loaded
            slot_busy[c] = pass_end[(m, c)] + 40
            packets.append((m, c))
    end_sample = schedule.newest(schedule.free) + 400
    return dict(period=period, continuous=continuous, sets=sets, starts=starts, bases=bases, lead=lead,
                outcomes=outcomes, owner=owner, packets=packets, length=end_sample, symbols=symbols)


def random_run(index, seed):
    case = Case(f"random_{index}", seed)
    rng = case.rng
    for _ in range(500):
        try:
            plan = random_plan(rng)
            break
        except Retry:
            continue
    else:
        raise RuntimeError("no random plan fits")
    sets = plan["sets"]
    starts = plan["starts"]
    bases = plan["bases"]
    outcomes = plan["outcomes"]
    length = plan["length"]
    epoch = Epoch(case, length, sigma=float(rng.uniform(10, 24)))
    epoch.strobes = [b for b in bases] + list(range(bases[-1] + SYMBOL_SAMPLES, length, SYMBOL_SAMPLES))
    replicas = {}
    for k, active in enumerate(sets):
        symbols_k = list(range(starts[k], starts[k] + active.nsym + 1))
        for c in range(hm.CELLS):
            if not active.enables[c]:
                continue
            if rng.random() < 0.15:
                paths = [(float(rng.choice([0.0, hm.LANES - 1.0])), rng.uniform(3, 7), 0)]
            else:
                paths = random_paths(rng, int(rng.integers(0, 4)), first_lane=(1, hm.LANES - 4), amplitude=(1.5, 7.0))
            for m in symbols_k:
                replicas[(m, c)] = random_replica(rng)
                epoch.add_paths(bases[m], active.windows[c], replicas[(m, c)], paths, active.steps[c])
    epoch.render()
    skipped = 0
    for k, active in enumerate(sets):
        symbols_k = list(range(starts[k], starts[k] + active.nsym + 1))
        table = [[outcomes.get((m, c), "skip") for c in range(hm.CELLS)] for m in symbols_k]
        skipped += sum(1 for m in symbols_k for c in range(hm.CELLS)
                       if active.enables[c] and outcomes[(m, c)] == "skip")
        expect_measurement(case, epoch, k, active, [bases[m] for m in symbols_k], table,
                           pass_replicas(replicas, symbols_k), f"measurement {k}")

    # Build the script in sample order
    period = plan["period"]
    pace = (1, int(period))
    events = []
    for m in range(1, plan["symbols"]):
        events.append((bases[m - 1] + 100, 0, ("packets", m)))
    for k in range(1, len(sets)):
        events.append((bases[starts[k - 1]] + 150, 1, ("configure", k)))
        if not plan["continuous"]:
            idle = starts[k] > starts[k - 1] + sets[k - 1].nsym + 1
            events.append(((bases[starts[k] - 1] + 100) if idle else (bases[starts[k - 1]] + 150), 3,
                           ("start", k)))
    if plan["continuous"] and len(sets) >= 2:
        events.append((bases[starts[len(sets) - 2]] + 160, 2, ("stop", None)))
    events.sort(key=lambda e: (e[0], e[1]))

    prologue(case, int(length * period * 0.0014) + 60, f"random {index}: {len(sets)} measurements, {'continuous' if plan['continuous'] else 'START'}, "
                         f"{int(period)} cycles a sample")
    case.configure(sets[0])
    for m, c in plan["packets"]:
        if m == 0:
            case.packet(replicas[(m, c)], c, m)
    case.wr(CTRL, 3 if plan["continuous"] else 1)
    case.cmd("rpt", 2, int(rng.integers(40, 101)))
    case.cmd("rep_gap", int(rng.integers(0, 40)))
    case.cmd("pace", *pace)
    case.cmd("smp_at", epoch.start)
    case.cmd("stream", length)
    for sample, _, (kind, value) in events:
        case.cmd("wait_smp", sample)
        if kind == "packets":
            for m, c in plan["packets"]:
                if m == value:
                    case.packet(replicas[(m, c)], c, m)
        elif kind == "configure":
            case.say(f"set for measurement {value}")
            case.configure(sets[value])
            case.cmd("chk_smp_below", bases[starts[value]] - 200)
        elif kind == "start":
            case.wr(CTRL, 1)
            case.rd(STATUS, 0x2, 0x2)
            case.cmd("chk_smp_below", bases[starts[value]] - 200)
        else:
            case.wr(CTRL, 0)
            case.cmd("chk_smp_below", bases[starts[-1]] - 200)
    case.cmd("wait_rpt", len(case.expected))
    case.cmd("wait_stream")
    case.rd(SKIPPED, skipped)
    for addr in (REPLICA_ERRORS, REPLICA_LATE, OVERRUNS, REPORTS_LOST):
        case.rd(addr, 0)
    case.rd(SYMBOLS, len(epoch.strobes))
    case.rd(STATUS, (len(sets) - 1) << 8, 0xFF03)
    case.cmd("end")
    return case


def random_1():
    return random_run(1, 1001)


def random_2():
    return random_run(2, 1002)


def random_3():
    return random_run(3, 1003)


TESTS = [workload, core_reset, access_reset, apb_reset, replica, config, reports, overrun, edges, registers, random_1,
         random_2, random_3, search_overlap, symbol_queue, symbol_queue_nominal, symbol_queue_wide,
         measurement_sets, measurement_sets_nominal, flight_limit, search_after_skip, search_backlog, pass_spacing,
         deferred_write, write_in_flight, search_queue_full, lost_claim, empty_claim]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()
    for build in TESTS:
        if args.tests and build.__name__ not in args.tests:
            continue
        case = build()
        case.write(args.out)
        print(f"{case.name}: {len(case.samples)} samples, {len(case.replica)} replica words, "
              f"{len(case.expected)} reports, {len(case.lines)} script lines")
        if args.verbose:
            for note in case.notes:
                print("   ", note)


if __name__ == "__main__":
    main()
