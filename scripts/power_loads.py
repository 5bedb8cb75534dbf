#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_loads.py : whole-macro standard-cell power at three loads
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re

import checks_common as common
import saif_activity

WRAPPER = """`timescale 1ns/1ps
module power_window;
  %(bench)s bench ();
  real end_ns;

  // The simulator closes the activity window when the run ends. The
  // testbench prints its figures to 0.1 ns, so the run is ended 0.1 ns after
  // the window's printed end, once the figure has been printed.
  initial begin
    if (!$value$plusargs("window_end_ns=%%f", end_ns)) begin
      $display("POWER WINDOW has no end");
      $finish;
    end
    #(end_ns + 0.1);
    $display("POWER WINDOW END %%0.3f", $realtime);
    $finish;
  end
endmodule
"""

FIGURE = re.compile(r"^FIGURE (\w+) ([-\d.eE+]+)$", re.M)
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+"
                       r"([-\d.eE+]+)\s+([-\d.eE+]+)", re.M)
FAILURE = re.compile(r"BENCH FAIL|%Error|\berror\b|Assertion failed", re.I)

# load: testbench run and the figures that open and close its window
LOADS = {"full": ("workload", "full_load_start_ns", "full_load_end_ns"),
         "idle": ("power", "idle_start_ns", "idle_end_ns"),
         "two_ports": ("power", "two_ports_start_ns", "two_ports_end_ns")}


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def windows_from_rtl(args, files):
    """Each load's window, from whole runs of the testbench on the RTL. The
    netlists are equal to it, so the windows are the same cycles there."""
    figures = {}
    for run in sorted({run for run, _, _ in LOADS.values()}):
        file_list = common.write_file_list(os.path.join(args.work, "rtl_%s.f" % run), files)
        command = common.simulator_command(args.simulate, args.bench_top, file_list,
                                           ["+test=%s" % run, "+period_ns=%g" % args.period_ns])
        log_path = os.path.join(args.work, "rtl_%s.log" % run)
        status, log, _ = common.run_command(command, log_path, args.timeout)
        lines = [line.strip() for line in log.splitlines() if line.strip()]
        if status != 0 or not lines or lines[-1] != "BENCH PASS":
            raise common.Unreadable("run %s did not pass on the RTL (log %s)" % (run, log_path))
        figures[run] = {key: float(value) for key, value in FIGURE.findall(log)}
    windows = {}
    for load, (run, start, end) in LOADS.items():
        if start not in figures[run] or end not in figures[run]:
            raise common.Unreadable("run %s prints no %s and %s" % (run, start, end))
        windows[load] = (run, figures[run][start], figures[run][end])
    return windows


def activity_run(args, files, load, run, start_ns, end_ns):
    """One run on the netlists from reset to the window's end, counting the
    activity of everything below the design from the window's start."""
    wrapper = os.path.join(args.work, "power_window.sv")
    with open(wrapper, "w") as stream:
        stream.write(WRAPPER % {"bench": args.bench_top})
    file_list = common.write_file_list(os.path.join(args.work, "%s.f" % load), files + [wrapper])
    saif = os.path.join(args.work, "%s.saif" % load)
    if os.path.exists(saif):
        os.remove(saif)
    if "{activity}" not in args.simulate_activity or "{from_ps}" not in args.simulate_activity:
        raise common.Unreadable("no simulator command with {activity} and {from_ps} given (--simulate-activity)")
    template = args.simulate_activity.replace("{activity}", saif).replace(
        "{scope}", "power_window.bench.dut").replace("{from_ps}", "%d" % round(start_ns * 1000))
    command = common.simulator_command(template, "power_window", file_list,
                                       ["+test=%s" % run, "+period_ns=%g" % args.period_ns,
                                        "+window_end_ns=%.3f" % end_ns])
    log_path = os.path.join(args.work, "%s.log" % load)
    status, log, seconds = common.run_command(command, log_path, args.timeout)
    figures = dict(FIGURE.findall(log))
    start_name, end_name = LOADS[load][1:]
    if status != 0 or FAILURE.search(log) or "POWER WINDOW END" not in log:
        raise common.Unreadable("run %s did not reach the end of load %s on the netlists (log %s)" % (
            run, load, log_path))
    for name, value in ((start_name, start_ns), (end_name, end_ns)):
        if name not in figures or abs(float(figures[name]) - value) > 0.05:
            raise common.Unreadable("run %s on the netlists gives %s %s, not %.1f as on the RTL (log %s)" % (
                run, name, figures.get(name), value, log_path))
    return saif, seconds


# ---------------------------------------------------------------------------
# Power analysis
# ---------------------------------------------------------------------------
def analyse(args, name, def_file, design, runs):
    """Standard-cell power of one level for each (label, activity) given,
    in one session of the timer. Returns {label: mW}."""
    run_list = os.path.join(args.work, "%s_runs.txt" % name)
    shares = set()
    with open(run_list, "w") as stream:
        for label, activity, duration in runs:
            saif = os.path.join(args.work, "%s_%s.saif" % (name, label))
            share = saif_activity.write_saif(saif, name, activity, design["nets"], duration)
            if 100.0 * share < args.min_annotated_pct:
                raise common.Unreadable("%s %s: only %.1f%% of the nets have activity" % (name, label, 100.0 * share))
            shares.add(share)
            stream.write("%s %s\n" % (label, saif))
    # A pin that one file leaves out would keep the activity of the file before.
    if len(shares) != 1:
        raise common.Unreadable("the activity files of %s annotate different nets" % name)
    environment = dict(os.environ)
    environment.update({
        "POWER_LEFS": " ".join(args.lef), "POWER_LIBS": " ".join(args.lib), "POWER_DEF": def_file,
        "POWER_SDC": args.sdc[name], "POWER_SPEF": args.spef.get(name, ""), "POWER_SCOPE": name,
        "POWER_RUNS": run_list, "PLATFORM_DIR": args.platform_dir, "SIGNOFF_MODE": "func"})
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_loads.tcl")
    log_path = os.path.join(args.work, "%s_power.log" % name)
    status, log, _ = common.run_command(args.timer.split() + [script], log_path, args.timeout, env=environment)
    if status != 0:
        raise common.Unreadable("power analysis of %s failed (log %s)" % (name, log_path))
    power = {}
    for label, _, _ in runs:
        block = re.search(r"^power_run: %s\n(.*?)^power_run_end: %s$" % (re.escape(label), re.escape(label)),
                          log, re.S | re.M)
        if not block:
            raise common.Unreadable("no power report of %s %s (log %s)" % (name, label, log_path))
        rows = {row[0]: float(row[4]) for row in POWER_ROW.findall(block.group(1))}
        if "Total" not in rows:
            raise common.Unreadable("unparsed power report of %s %s (log %s)" % (name, label, log_path))
        power[label] = 1000.0 * (rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0))
    return power


def sram_rates(design, activity, masters):
    """Share of cycles with the chip enable high, for each SRAM instance."""
    enables = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "ce_in":
                enables[instance] = net
    rates = {}
    for instance, component in design["components"].items():
        if component["master"] not in masters:
            continue
        rate = saif_activity.high_share(activity, enables.get(instance))
        if rate is None:
            raise common.Unreadable("no activity on the chip enable of %s" % instance)
        rates[instance] = (component["master"], rate)
    return rates


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
def judge(power, idle_max_pct, two_ports_max_pct):
    """Shares of full load at no port and at two ports, and whether both
    are within their limits."""
    if power["full"] <= 0:
        raise common.Unreadable("no standard-cell power at full load")
    idle_pct = 100.0 * power["idle"] / power["full"]
    two_pct = 100.0 * power["two_ports"] / power["full"]
    return idle_pct, two_pct, idle_pct <= idle_max_pct and two_pct <= two_ports_max_pct


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-source", action="append", required=True, help="RTL and models, for the windows")
    parser.add_argument("--source", action="append", required=True, help="netlists and models")
    parser.add_argument("--bench", action="append", required=True, help="testbench files, in order")
    parser.add_argument("--bench-top", default="vellum_mfa_tb")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--period-ns", type=float, default=0.8889)
    parser.add_argument("--top", required=True, help="NAME:DEF of the top level")
    parser.add_argument("--block", required=True, help="NAME:DEF of the hardened partition")
    parser.add_argument("--instances", required=True, help="partition instances, {p} for the number")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="typical-corner Liberty")
    parser.add_argument("--sdc", action="append", required=True, help="NAME:SDC")
    parser.add_argument("--spef", action="append", default=[], help="NAME:SPEF, else wires from the placement")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--sram", action="append", default=[], help="MASTER:MILLIWATTS at one access per cycle")
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--two-ports-max-pct", type=float, default=40.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--simulate-activity", required=True,
                        help="simulator command with {top}, {files}, {activity}, {scope} and {from_ps}")
    parser.add_argument("--timer", required=True, help="OpenROAD command line that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    top_name, top_def = args.top.split(":", 1)
    block_name, block_def = args.block.split(":", 1)
    args.sdc = dict(entry.split(":", 1) for entry in args.sdc)
    args.spef = dict(entry.split(":", 1) for entry in args.spef)
    srams = {master: float(milliwatts) for master, milliwatts in (entry.split(":") for entry in args.sram)}
    instances = [args.instances.replace("{p}", str(number)) for number in range(args.count)]
    label = "%s+%dx%s" % (top_name, args.count, block_name)

    def body():
        os.makedirs(args.work, exist_ok=True)
        for name in (top_name, block_name):
            if name not in args.sdc:
                raise common.Unreadable("no SDC given for %s" % name)
        top_design = common.read_def(top_def)
        block_design = common.read_def(block_def)
        cells = common.cell_models(args.cell_models)

        # windows on the RTL, then one run on the netlists for each load
        windows = windows_from_rtl(args, args.rtl_source + args.bench)
        dut = ("power_window", "bench", "dut")
        scopes = [dut] + [dut + (instance,) for instance in instances]
        activity = {}
        durations = {}
        seconds = {}
        for load, (run, start_ns, end_ns) in windows.items():
            saif, seconds[load] = activity_run(args, args.source + [cells] + args.bench, load, run, start_ns, end_ns)
            nets, duration = saif_activity.read_saif(saif, scopes)
            expected = (end_ns + 0.1 - start_ns) * 1000.0
            if abs(duration - expected) > 2.0:
                raise common.Unreadable("%s spans %.0f ps, not the window's %.0f ps" % (saif, duration, expected))
            activity[load] = nets
            durations[load] = duration

        # every level with its own activity
        top_power = analyse(args, top_name, top_def, top_design,
                            [(load, activity[load][dut], durations[load]) for load in LOADS])
        block_runs = [("%d_%s" % (number, load), activity[load][dut + (instance,)], durations[load])
                      for number, instance in enumerate(instances) for load in LOADS]
        block_power = analyse(args, block_name, block_def, block_design, block_runs)
        partitions = [{load: block_power["%d_%s" % (number, load)] for load in LOADS}
                      for number in range(args.count)]

        # SRAM power from the chip-enable duty at full load (estimate, not judged)
        sram_mw = 0.0
        bank_rates = {}
        for number, instance in enumerate(instances):
            rates = sram_rates(block_design, activity["full"][dut + (instance,)], srams)
            for sram, (master, rate) in rates.items():
                sram_mw += rate * srams[master]
                bank_rates.setdefault(master, []).append(rate)

        # whole macro
        total = {load: top_power[load] + sum(partition[load] for partition in partitions) for load in LOADS}
        idle_pct, two_pct, passed = judge(total, args.idle_max_pct, args.two_ports_max_pct)

        def shares(power):
            return "full %.3f mW, idle %.3f mW (%.1f%%), two ports %.3f mW (%.1f%%)" % (
                power["full"], power["idle"], 100.0 * power["idle"] / power["full"],
                power["two_ports"], 100.0 * power["two_ports"] / power["full"])
        for load, (run, start_ns, end_ns) in windows.items():
            print("power_loads window %s: run %s, %.1f to %.1f ns, simulated in %.0f s" % (
                load, run, start_ns, end_ns, seconds[load]))
        print("power_loads level %s: %s" % (top_name, shares(top_power)))
        for number, partition in enumerate(partitions):
            print("power_loads level %s: %s" % (instances[number], shares(partition)))
        for master, rates in sorted(bank_rates.items()):
            print("power_loads SRAM %s: %d instances, accesses per cycle at full load %.4f to %.4f" % (
                master, len(rates), min(rates), max(rates)))
        print("power_loads SRAM at full load: %.2f mW over the macro (estimate, not judged)" % sram_mw)

        with open(os.path.join(args.work, "power_loads.json"), "w") as stream:
            json.dump({"windows_ns": {load: [start, end] for load, (_, start, end) in windows.items()},
                       "standard_cell_mw": {"total": total, top_name: top_power,
                                            **{instance: partitions[number] for number, instance in
                                               enumerate(instances)}},
                       "idle_pct": idle_pct, "two_ports_pct": two_pct,
                       "sram_full_load_mw": sram_mw, "sram_access_rates": bank_rates}, stream, indent=2)
        figure = "whole macro, standard cells: full %.2f mW, no port %.2f mW (%.1f%%, limit %.0f%%), " \
                 "two ports %.2f mW (%.1f%%, limit %.0f%%)" % (
                     total["full"], total["idle"], idle_pct, args.idle_max_pct,
                     total["two_ports"], two_pct, args.two_ports_max_pct)
        return passed, figure

    common.run_check("power_loads", label, body)


if __name__ == "__main__":
    main()
