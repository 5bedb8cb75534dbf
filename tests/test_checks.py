#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_checks.py : the project's own checks on small faulty inputs
# ---------------------------------------------------------------------------
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
sys.path.insert(0, SCRIPTS)
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))

import checks_common  # noqa: E402
import handoff_sdc  # noqa: E402
import power_loads  # noqa: E402
import saif_activity  # noqa: E402

SIMULATE = os.environ.get("CHECK_SIMULATE", "")
CELL_MODELS = os.environ.get("CHECK_CELL_MODELS",
                             os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                          "platforms/asap7/verilog/stdcell"))

LEF = """VERSION 5.8 ;
MACRO ICGx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END ICGx1_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.500 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.100 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.100 BY 0.270 ;
END FILLER_ASAP7_75t_R
"""


def small_def(flops, gated, buffers):
    """A 10 x 2.7 um core with flops, the first `gated` behind a clock gate
    through one buffer, the rest on the clock port."""
    rows = "\n".join("ROW row_%d site 0 %d N DO 100 BY 1 STEP 100 0 ;" % (r, r * 270) for r in range(10))
    components = ["    - gate ICGx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;",
                  "    - clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;",
                  "    - tap TAPCELL_ASAP7_75t_R + PLACED ( 9000 0 ) N ;",
                  "    - fill FILLER_ASAP7_75t_R + PLACED ( 9500 0 ) N ;"]
    components += ["    - flop%d SDFHx1_ASAP7_75t_R + PLACED ( %d 270 ) N ;" % (i, i * 1000) for i in range(flops)]
    components += ["    - buffer%d BUFx2_ASAP7_75t_SL + PLACED ( %d 540 ) N ;" % (i, i * 500) for i in range(buffers)]
    gated_pins = " ".join("( flop%d CLK )" % i for i in range(gated))
    port_pins = " ".join("( flop%d CLK )" % i for i in range(gated, flops))
    nets = ["    - core_clk ( PIN core_clk ) ( gate CLK ) %s ;" % port_pins,
            "    - gated ( gate GCLK ) ( clock_buffer A ) ;",
            "    - gated_buffered ( clock_buffer Y ) %s ;" % gated_pins]
    return """VERSION 5.8 ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2700 ) ;
%s
COMPONENTS %d ;
%s
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS %d ;
%s
END NETS
END DESIGN
""" % (rows, len(components), "\n".join(components), len(nets), "\n".join(nets))


SCAN_NETLIST = """module tiny_block (core_clk, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0, a1, b0, b1;
 SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_L f2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R g0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_SL g1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R g2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(b1), .QN(scan_out[1]));
endmodule
"""

XPROP_RTL = """module tiny_block (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic start,
  output logic done,
  output logic ready
);
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b1;
    end
  end
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end
endmodule
"""

BENCH_LOG = """run peak: 22 pulses, 33 actions, core clock 0.8889 ns
[1010] pulse 0: tdm_sof at pin cycle + 10 on ports 11111111, expected 11111111
[1966] pulse 1: tdm_sof at pin cycle + 10 on ports %s, expected 11111111
FIGURE cycles 19308
%s
"""


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
def check(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script)] + list(arguments),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    lines = [line for line in result.stdout.splitlines() if " PASS " in line + " " or " FAIL " in line + " "]
    return result.returncode, lines[-1] if lines else result.stdout[-400:]


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as stream:
        stream.write(text)
    return path


def expect(returncode, line, passed, words=()):
    if passed and returncode != 0:
        raise AssertionError("expected PASS: %s" % line)
    if not passed and (returncode != 1 or "FAIL" not in line):
        raise AssertionError("expected FAIL: %s" % line)
    for word in words:
        if word not in line:
            raise AssertionError("no '%s' in: %s" % (word, line))


def need_simulator():
    if "{top}" not in SIMULATE:
        raise AssertionError("CHECK_SIMULATE is not set (run make check-scripts-test)")


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
def test_gated_flops(folder):
    lef = write(folder, "small.lef", LEF)
    good = write(folder, "good.def", small_def(10, 9, 0))
    bad = write(folder, "bad.def", small_def(10, 8, 0))
    expect(*check("gated_flops.py", "--level", "small", "--def", good, "--lef", lef, "--min-pct", "90"), True,
           ["90.0% of 10 flops"])
    expect(*check("gated_flops.py", "--level", "small", "--def", bad, "--lef", lef, "--min-pct", "90"), False,
           ["80.0% of 10 flops", "2 from port core_clk"])


def test_slvt_share(folder):
    few = write(folder, "few.def", small_def(10, 9, 0))
    many = write(folder, "many.def", small_def(10, 9, 8))
    expect(*check("slvt_share.py", "--level", "small", "--def", few, "--max-pct", "32"), True, ["8.33% SLVT"])
    expect(*check("slvt_share.py", "--level", "small", "--def", many, "--max-pct", "32"), False, ["45.00% SLVT"])


def test_utilization(folder):
    lef = write(folder, "small.lef", LEF)
    design = write(folder, "small.def", small_def(10, 9, 0))
    # ten flops, the gate, a buffer and a tap take 3.13 um2 of 27 um2
    expect(*check("utilization.py", "--level", "small", "--def", design, "--lef", lef, "--target-pct", "12"),
           True, ["11.6% of a 27 um2 core"])
    expect(*check("utilization.py", "--level", "small", "--def", design, "--lef", lef, "--target-pct", "53"),
           False, ["11.6%"])
    missing = write(folder, "missing.lef", LEF.replace("MACRO TAPCELL", "MACRO OTHERCELL").replace(
        "END TAPCELL", "END OTHERCELL"))
    expect(*check("utilization.py", "--level", "small", "--def", design, "--lef", missing), False, ["cannot run"])


def test_scan_shift(folder):
    need_simulator()
    good = write(folder, "scan_good.v", SCAN_NETLIST)
    cut = write(folder, "scan_cut.v", SCAN_NETLIST.replace(".SI(b0)", ".SI(1'b0)"))
    common = ["--level", "small", "--top", "tiny_block", "--cell-models", CELL_MODELS, "--clock", "core_clk",
              "--chains", "2", "--max-length", "8", "--simulate", SIMULATE]
    expect(*check("scan_shift.py", "--netlist", good, "--work", os.path.join(folder, "scan_good"), *common), True,
           ["2 of 2 chains shift, 6 flops"])
    expect(*check("scan_shift.py", "--netlist", cut, "--work", os.path.join(folder, "scan_cut"), *common), False,
           ["chain 1 does not shift"])


def test_scan_shift_partition(folder):
    """One scan connection of the placed partition cut, when it exists."""
    need_simulator()
    netlist = os.path.join(ROOT, "build/mfa_port/place/mfa_port.v")
    if not os.path.isfile(netlist):
        return "no placed partition netlist"
    text = open(netlist).read()
    start = text.index(".SI(", text.index("SDFHx1_ASAP7_75t_"))
    text = text[:start] + ".SI(1'b1" + text[text.index(")", start):]
    cut = write(folder, "mfa_port_cut.v", text)
    expect(*check("scan_shift.py", "--level", "mfa_port", "--top", "mfa_port", "--netlist", cut,
                  "--model", os.path.join(ROOT, "tb/models/fakeram_256x128.sv"),
                  "--model", os.path.join(ROOT, "tb/models/fakeram7_128x64.sv"), "--cell-models", CELL_MODELS,
                  "--clock", "core_clk", "--reset", "core_rst_n", "--chains", "16", "--simulate", SIMULATE,
                  "--work", os.path.join(folder, "partition_cut")), False, ["15 of 16 chains shift"])


def test_xprop_reset(folder):
    need_simulator()
    good = write(folder, "xprop_good.sv", XPROP_RTL)
    bad = write(folder, "xprop_bad.sv", XPROP_RTL.replace("      done <= 1'b0;\n", "", 1))
    common = ["--level", "small", "--top", "tiny_block", "--clock", "core_clk=1.0", "--reset", "core_rst_n",
              "--release", "core_rst_n@core_clk", "--reset-ns", "20", "--run-ns", "100",
              "--output", "done", "--output", "ready", "--simulate", SIMULATE]
    expect(*check("xprop_reset.py", "--source", good, "--work", os.path.join(folder, "xprop_good"), *common), True,
           ["0 unknown samples"])
    expect(*check("xprop_reset.py", "--source", bad, "--work", os.path.join(folder, "xprop_bad"), *common), False,
           ["first: done"])


def test_xprop_reset_design(folder):
    """The top RTL with the reset of mbist_done taken out of a copy."""
    need_simulator()
    sources = [line.strip() for line in open(os.path.join(ROOT, "tools/bench.f"))
               if line.startswith("rtl/") or line.startswith("tb/models/")]
    copy = os.path.join(folder, "rtl")
    os.makedirs(copy, exist_ok=True)
    files = []
    for source in sources:
        target = os.path.join(copy, os.path.basename(source))
        shutil.copy(os.path.join(ROOT, source), target)
        files += ["--source", target]
    controller = os.path.join(copy, "mbist_ctrl.sv")
    text = open(controller).read()
    if "      mbist_done <= 1'b0;\n" not in text:
        raise AssertionError("mbist_ctrl.sv has no reset of mbist_done to take out")
    write(copy, "mbist_ctrl.sv", text.replace("      mbist_done <= 1'b0;\n", "", 1))
    expect(*check("xprop_reset.py", "--level", "vellum_mfa", "--top", "vellum_mfa", *files,
                  "--clock", "core_clk=0.8889", "--clock", "pclk=10", "--reset", "core_rst_n", "--reset", "presetn",
                  "--release", "presetn@pclk", "--release", "core_rst_n@core_clk", "--run-ns", "500",
                  "--output", "irq", "--probe", "g_port[{p}].u_port.mbist_done", "--simulate", SIMULATE,
                  "--work", os.path.join(folder, "xprop_design")), False, ["g_port[0].u_port.mbist_done"])


def test_latency_netlist(folder):
    """A stand-in simulator prints a testbench log, with port 3 late once."""
    printer = write(folder, "print_log.py", "import sys\nprint(open(sys.argv[1]).read())\n")
    source = write(folder, "empty.v", "module empty; endmodule\n")
    for name, ports, verdict, passed, words in (
            ("good", "11111111", "BENCH PASS", True, ["2 reported pulses, 0 wrong"]),
            ("bad", "11110111", "BENCH FAIL", False, ["pulse 1: tdm_sof at + 10 on ports 11110111"])):
        log = write(folder, "bench_%s.log" % name, BENCH_LOG % (ports, verdict))
        simulate = "%s %s %s {top} {files}" % (sys.executable, printer, log)
        expect(*check("latency_netlist.py", "--level", "small", "--run", "+test=peak", "--source", source,
                      "--bench", source, "--latency", "10", "--simulate", simulate,
                      "--work", os.path.join(folder, "latency_" + name)), passed, words)


def test_power_verdict(folder):
    idle, two, passed = power_loads.judge({"full": 20.0, "idle": 2.0, "two_ports": 6.0}, 15.0, 40.0)
    if not passed or round(idle, 1) != 10.0 or round(two, 1) != 30.0:
        raise AssertionError("10%% and 30%% of full load must pass, got %.1f %.1f %s" % (idle, two, passed))
    idle, two, passed = power_loads.judge({"full": 20.0, "idle": 4.0, "two_ports": 6.0}, 15.0, 40.0)
    if passed:
        raise AssertionError("idle at 20% of full load must fail")


SAIF = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 2000)
(INSTANCE top
(INSTANCE dut
(NET
(clk (T0 1000) (T1 1000) (TX 0) (TC 3))
(bus\\[1\\] (T0 500) (T1 1500) (TX 0) (TC 2))
)
(INSTANCE g_port\\[0\\]\\.u_port
(NET
(n\\[1\\]\\.x (T0 2000) (T1 0) (TX 0) (TC 0))
)
(INSTANCE cell0
(NET
(Y (T0 1000) (T1 1000) (TX 0) (TC 7))
)
)
)
)
)
)
"""


def test_saif_activity(folder):
    saif = write(folder, "small.saif", SAIF)
    nets, duration = saif_activity.read_saif(saif, [("top", "dut"), ("top", "dut", "g_port[0].u_port")])
    block = nets[("top", "dut", "g_port[0].u_port")]
    if duration != 2000 or nets[("top", "dut")] != {"clk": (1000, 1000, 0, 3), "bus[1]": (500, 1500, 0, 2)} \
            or block != {"n[1].x": (2000, 0, 0, 0)}:
        raise AssertionError("wrong activity %s %s" % (nets, duration))


def test_saif_truncated(folder):
    """A file cut short, as by a simulator that stopped, cannot be read."""
    saif = write(folder, "cut.saif", SAIF[:SAIF.index("(INSTANCE cell0")])
    try:
        saif_activity.read_saif(saif, [("top", "dut")])
    except checks_common.Unreadable as error:
        if "open block" not in str(error):
            raise AssertionError("unexpected message: %s" % error)
        return None
    raise AssertionError("a truncated SAIF was read")


def voltage_files(folder, name, vdd_low, vss_high, garbled=False):
    """One level's sign-off drop output with four nodes a rail."""
    os.makedirs(os.path.join(folder, name, "ir"))
    for net, values in (("VDD", (0.7, 0.699, vdd_low, 0.6995)), ("VSS", (0.0, 0.0005, vss_high, 0.0))):
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        rows += ["u%d,%s,M1,%d.0,%d.0,%g" % (index, net, index, index % 2, value) for index, value in enumerate(values)]
        if garbled:
            rows.append("u9,%s,M1,9.0" % net)
        write(os.path.join(folder, name, "ir"), "%s.voltage.csv" % net, "\n".join(rows) + "\n")
    return "%s:%s" % (name, os.path.join(folder, name))


def test_ir_map(folder):
    """Drops add over the levels and are judged at 1.25 times full load."""
    pictures = os.path.join(folder, "img")
    good = [voltage_files(folder, "block", 0.6986, 0.0010), voltage_files(folder, "top", 0.686, 0.012)]
    expect(*check("ir_map.py", "--level", good[0], "--level", good[1], "--picture-dir", pictures), True,
           ["summed worst drop 2.200% at full load", "2.750% at 1.25 times"])
    if not os.path.isfile(os.path.join(pictures, "top_VSS_drop.png")):
        raise AssertionError("no map drawn")
    over = voltage_files(folder, "over", 0.684, 0.003)
    expect(*check("ir_map.py", "--level", good[0], "--level", over, "--picture-dir", pictures), False,
           ["2.486% at full load"])
    garbled = voltage_files(folder, "garbled", 0.6986, 0.0010, garbled=True)
    expect(*check("ir_map.py", "--level", garbled, "--picture-dir", pictures), False, ["unparsed node"])


def test_flat_timing_unrouted(folder):
    returncode, line = check("flat_timing.py", "--top-netlist", os.path.join(folder, "none.v"),
                             "--block-netlist", os.path.join(folder, "none.v"), "--top-spef", "none_{corner}.spef",
                             "--block-spef", "none_{corner}.spef", "--instances", "u_{p}", "--sdc", "none.sdc",
                             "--mode", "func", "--lef", "none.lef", "--slow-lib", "none.lib", "--fast-lib",
                             "none.lib", "--timer", "false", "--work", os.path.join(folder, "flat"))
    expect(returncode, line, False, ["do not exist yet"])


# The timer stands in for OpenSTA: each session prints the count of drivers
# left without parasitics that FAKE_UNANNOTATED names, met slack and the
# clock arrivals of both groups of registers.
FLAT_TIMER = """import os
print("flat_annotation: unannotated %s partial 0" % os.environ["FAKE_UNANNOTATED"])
print("flat_slack: setup 12.0 hold 3.0")
print("flat_clock: block 100 registers min 400.0 mean 410.0 max 420.0")
print("flat_clock: top 50 registers min 390.0 mean 405.0 max 425.0")
"""


def test_flat_timing_annotation(folder):
    """The partitions' parasitics must reach their nets: a session that
    leaves more drivers without them than the limit fails the check."""
    for name in ("top.v", "block.v", "top_SS.spef", "top_FF.spef", "block_SS.spef", "block_FF.spef"):
        write(folder, name, "")
    timer = write(folder, "timer.py", FLAT_TIMER)
    arguments = ["--top-netlist", os.path.join(folder, "top.v"), "--block-netlist", os.path.join(folder, "block.v"),
                 "--top-spef", os.path.join(folder, "top_{corner}.spef"),
                 "--block-spef", os.path.join(folder, "block_{corner}.spef"),
                 "--corner-name", "slow=SS", "--corner-name", "fast=FF", "--instances", "u_{p}", "--count", "2",
                 "--sdc", "none.sdc", "--mode", "func", "--lef", "none.lef", "--slow-lib", "slow.lib",
                 "--fast-lib", "fast.lib", "--timer", "%s %s" % (sys.executable, timer),
                 "--work", os.path.join(folder, "flat")]
    os.environ["FAKE_UNANNOTATED"] = "208436"
    try:
        expect(*check("flat_timing.py", *arguments), False, ["208436 drivers without parasitics"])
        os.environ["FAKE_UNANNOTATED"] = "116"
        expect(*check("flat_timing.py", *arguments), True,
               ["func slow setup 12.0 hold 3.0", "func fast setup 12.0 hold 3.0", "skew 15.0 ps"])
    finally:
        del os.environ["FAKE_UNANNOTATED"]


def test_model_timing_unrouted(folder):
    returncode, line = check("model_timing.py", "--level", "mfa_port", "--block", "mfa_port",
                             "--block-netlist", os.path.join(folder, "none.v"), "--block-spef", "none_{corner}.spef",
                             "--block-model", "none_{corner}.lib", "--sdc", "none.sdc", "--corner", "slow=none.lib",
                             "--group", "line_in=line_*", "--allowance-ps", "15", "--timer", "false",
                             "--work", os.path.join(folder, "model"))
    expect(returncode, line, False, ["do not exist yet"])


# The timer stands in for OpenSTA: the model reads 20 ps better hold than
# the netlist at one pin of the group, and the same elsewhere.
FAKE_TIMER = """import os
model = "block_slow.lib" in os.environ["MODEL_LIBS"]
print("model_crpr: " + os.environ.get("FAKE_CRPR", "off"))
print("model_slack: setup 10.0 hold 5.0")
print("model_pin: u_0 line_data[0] input 40.0 %s 2" % ("25.0" if model else "5.0"))
print("model_pin: u_0 line_data[1] input 30.0 8.0 2")
print("model_pin: u_0 tdm_sof output 12.0 9.0 1")
print("model_done")
"""


def test_model_timing_gap(folder):
    for name in ("top.v", "block.v", "block_slow.spef", "block_slow.lib", "top.sdc"):
        write(folder, name, "")
    timer = write(folder, "timer.py", FAKE_TIMER)
    arguments = ["--level", "mfa_port", "--block", "mfa_port", "--top", "top",
                 "--top-netlist", os.path.join(folder, "top.v"),
                 "--block-netlist", os.path.join(folder, "block.v"),
                 "--block-spef", os.path.join(folder, "block_{corner}.spef"),
                 "--block-model", os.path.join(folder, "block_{corner}.lib"), "--instances", "u_{p}",
                 "--sdc", os.path.join(folder, "top.sdc"), "--corner", "slow=cells.lib",
                 "--group", "line_in=line_*", "--group", "tdm_out=tdm_*",
                 "--timer", "%s %s" % (sys.executable, timer), "--work", os.path.join(folder, "model")]
    returncode, line = check("model_timing.py", *(arguments + ["--allowance-ps", "15"]))
    expect(returncode, line, False, ["slow line_in hold 3.0 (pins 0.0 to 20.0)",
                                     "over 15 ps: slow line_in hold +20.0 ps at one pin"])
    returncode, line = check("model_timing.py", *(arguments + ["--allowance-ps", "25"]))
    expect(returncode, line, True, ["slow tdm_out setup 0.0 (pins 0.0 to 0.0)"])


def test_model_timing_crpr(folder):
    """A session that keeps clock reconvergence pessimism removal on gives
    pin slacks that are not the worst paths', and the check refuses it."""
    for name in ("top.v", "block.v", "block_slow.spef", "block_slow.lib", "top.sdc"):
        write(folder, name, "")
    timer = write(folder, "timer.py", FAKE_TIMER)
    arguments = ["--level", "mfa_port", "--block", "mfa_port", "--top", "top",
                 "--top-netlist", os.path.join(folder, "top.v"),
                 "--block-netlist", os.path.join(folder, "block.v"),
                 "--block-spef", os.path.join(folder, "block_{corner}.spef"),
                 "--block-model", os.path.join(folder, "block_{corner}.lib"), "--instances", "u_{p}",
                 "--sdc", os.path.join(folder, "top.sdc"), "--corner", "slow=cells.lib",
                 "--group", "line_in=line_*", "--group", "tdm_out=tdm_*", "--allowance-ps", "25",
                 "--timer", "%s %s" % (sys.executable, timer), "--work", os.path.join(folder, "model")]
    os.environ["FAKE_CRPR"] = "on"
    try:
        expect(*check("model_timing.py", *arguments), False,
               ["did not report clock reconvergence pessimism removal off"])
    finally:
        del os.environ["FAKE_CRPR"]
    expect(*check("model_timing.py", *arguments), True, ["slow tdm_out setup 0.0 (pins 0.0 to 0.0)"])


# The timer stands in for OpenSTA: the model side names the register its
# port delays count from when FAKE_REFERENCE is set, and the netlist side
# reads 26 ps worse setup at a line input unless its constraints count from
# that same register.
REFERENCE_TIMER = """import os
model = "block_slow.lib" in os.environ["MODEL_LIBS"]
print("model_crpr: " + os.environ.get("FAKE_CRPR", "off"))
sdc = open(os.environ["MODEL_SDC"]).read()
if model and os.environ.get("FAKE_REFERENCE"):
    print("model_reference: core_clk " + os.environ["FAKE_REFERENCE"])
pinned = "[list -clock core_clk -reference_pin [get_pins {u_top/q_reg/CLK}]]" in sdc
print("model_slack: setup 10.0 hold 5.0")
print("model_pin: u_0 line_data[0] input %s 5.0 2" % ("40.0" if model or pinned else "14.0"))
print("model_done")
"""


def test_model_timing_reference(folder):
    """Both sides time one set of port delays: the netlist side counts from
    the register that the model side's helper chose, and the check fails
    where the model side names none."""
    for name in ("top.v", "block.v", "block_slow.spef", "block_slow.lib"):
        write(folder, name, "")
    sdc = write(folder, "top.sdc", "set outside [at_mean_arrival core_clk]\n"
                "set_input_delay {*}$outside -max 450 [get_ports line_data*]\n")
    timer = write(folder, "timer.py", REFERENCE_TIMER)
    arguments = ["--level", "mfa_port", "--block", "mfa_port", "--top", "top",
                 "--top-netlist", os.path.join(folder, "top.v"),
                 "--block-netlist", os.path.join(folder, "block.v"),
                 "--block-spef", os.path.join(folder, "block_{corner}.spef"),
                 "--block-model", os.path.join(folder, "block_{corner}.lib"), "--instances", "u_{p}",
                 "--sdc", sdc, "--corner", "slow=cells.lib", "--group", "line_in=line_*",
                 "--allowance-ps", "15", "--timer", "%s %s" % (sys.executable, timer),
                 "--work", os.path.join(folder, "model")]
    os.environ["FAKE_REFERENCE"] = "u_top/q_reg/CLK"
    try:
        expect(*check("model_timing.py", *arguments), True, ["slow line_in setup 0.0 (pins 0.0 to 0.0)"])
        os.environ["FAKE_REFERENCE"] = ""
        expect(*check("model_timing.py", *arguments), False, ["no reference register for clock core_clk"])
    finally:
        del os.environ["FAKE_REFERENCE"]


def test_model_timing_untimed(folder):
    for name in ("block_slow.spef", "block_slow.lib", "block.sdc"):
        write(folder, name, "")
    write(folder, "block.v", "module block (line_data);\n  input [1:0] line_data;\nendmodule\n")
    timer = write(folder, "timer.py", 'print("model_crpr: off")\nprint("model_pin: top line_data[0] input INF INF 0")\n'
                  'print("model_done")\n')
    returncode, line = check("model_timing.py", "--level", "vellum_mfa", "--block", "block",
                             "--block-netlist", os.path.join(folder, "block.v"),
                             "--block-spef", os.path.join(folder, "block_{corner}.spef"),
                             "--block-model", os.path.join(folder, "block_{corner}.lib"),
                             "--sdc", os.path.join(folder, "block.sdc"), "--corner", "slow=cells.lib",
                             "--group", "line_in=line_*", "--allowance-ps", "15",
                             "--timer", "%s %s" % (sys.executable, timer), "--work", os.path.join(folder, "model"))
    expect(returncode, line, False, ["no setup path through any pin of the group line_in"])


def test_handoff_sdc(folder):
    raw = ["set_input_delay 450.000 -clock [get_clocks {core_clk}] -max -add_delay "
           "-reference_pin [get_pins {u_reg/CLK}] [get_ports {line_data[0]}]",
           "set_input_delay 450.000 -clock [get_clocks {core_clk}] -max -add_delay "
           "-reference_pin [get_pins {u_reg/CLK}] [get_ports {line_data[1]}]",
           "set_output_delay 540.000 -clock [get_clocks {core_clk}] -max -add_delay \\",
           "    -reference_pin [get_pins {u_reg/CLK}] [get_ports {tdm_sof}]"]
    try:
        handoff_sdc.resolve(raw, {"pclk": 100.0})
    except handoff_sdc.Failure as error:
        if "core_clk" not in str(error):
            raise AssertionError("wrong refusal: %s" % error)
    else:
        raise AssertionError("a reference pin of a clock without a mean was accepted")
    lines = handoff_sdc.compact(handoff_sdc.resolve(raw, {"core_clk": 260.6}), {"line_data": {0, 1}})
    wanted = ["set_input_delay 710.6 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {line_data[*]}]",
              "set_output_delay 279.4 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {tdm_sof}]"]
    if lines != wanted:
        raise AssertionError("wrong constraints %s" % lines)


# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    with tempfile.TemporaryDirectory(prefix="checks_", dir=os.environ.get("TMPDIR", "/tmp")) as folder:
        for name, test in tests:
            work = os.path.join(folder, name)
            os.makedirs(work)
            try:
                note = test(work)
            except (AssertionError, OSError, ValueError, subprocess.SubprocessError) as error:
                failed += 1
                print("%-28s FAIL  %s" % (name, error))
                continue
            passed += 1
            print("%-28s pass%s" % (name, "  (not run: %s)" % note if note else ""))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
