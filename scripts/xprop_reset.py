#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# xprop_reset.py : no unknown control output after reset, four states
# ---------------------------------------------------------------------------
import argparse
import os

import checks_common as common

HARNESS = """`timescale 1ns/1ps
module xprop_harness;
%(declarations)s

  %(top)s dut (
%(connections)s
  );

%(clocks)s

  int unknown_count;
  int samples;

  task automatic probe(input string name, input logic [1023:0] value, input int width);
    bit unknown;
    unknown = 1'b0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) unknown = 1'b1;
    end
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= 20) $display("XPROP UNKNOWN %%s = %%b at %%0.3f ns", name, value[15:0], $realtime);
    end
  endtask

  initial begin
%(reset_on)s
    unknown_count = 0;
    samples = 0;
    #(%(reset_ns)f);
%(reset_off)s
    $display("XPROP RELEASED %%0.3f ns", $realtime);
    repeat (%(cycles)d) begin
      @(negedge %(sample_clock)s);
      samples++;
%(probes)s
    end
    $display("XPROP END %%0d samples %%0d unknown", samples, unknown_count);
    $finish;
  end
endmodule
"""


def expand(templates, count):
    paths = []
    for template in templates:
        if "{p}" in template:
            paths += [template.replace("{p}", str(index)) for index in range(count)]
        else:
            paths.append(template)
    return paths


def harness(args, ports):
    clocks = dict(entry.split("=") for entry in args.clock)
    names = {name for direction, width, name in ports}
    declarations, connections, clock_lines, reset_on, reset_off = [], [], [], [], []
    for direction, width, name in ports:
        if direction != "input":
            connections.append("    .%s()" % name)
        elif name in clocks:
            declarations.append("  logic %s;" % name)
            connections.append("    .%s(%s)" % (name, name))
            clock_lines.append("  initial begin\n    %s = 1'b0;\n    forever #(%f) %s = ~%s;\n  end" % (
                name, float(clocks[name]) / 2.0, name, name))
        elif name in args.reset:
            declarations.append("  logic %s;" % name)
            connections.append("    .%s(%s)" % (name, name))
            reset_on.append("    %s = 1'b0;" % name)
        else:
            connections.append("    .%s('0)" % name)

    # each reset is released on the falling edge of its own clock
    for name, clock in (entry.split("@") for entry in args.release):
        reset_off.append("    @(negedge %s);\n    %s = 1'b1;" % (clock, name))

    probes = []
    for name in args.output:
        if name not in names:
            raise common.Unreadable("%s has no output %s" % (args.top, name))
    for path in args.output + expand(args.probe, args.instances):
        probes.append('      probe("%s", dut.%s, $bits(dut.%s));' % (path.replace("\\", "\\\\"), path, path))
    cycles = int(args.run_ns / float(clocks[args.sample_clock]))
    return HARNESS % {
        "declarations": "\n".join(declarations), "top": args.top, "connections": ",\n".join(connections),
        "clocks": "\n\n".join(clock_lines), "reset_on": "\n".join(reset_on), "reset_off": "\n".join(reset_off),
        "reset_ns": args.reset_ns, "cycles": cycles, "sample_clock": args.sample_clock,
        "probes": "\n".join(probes)}, len(probes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", action="append", required=True, help="RTL or netlist files, in order")
    parser.add_argument("--cell-models", help="folder of the kit's Verilog cell models, for netlists")
    parser.add_argument("--clock", action="append", required=True, help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset inputs")
    parser.add_argument("--release", action="append", default=[], help="RESET@CLOCK, in release order")
    parser.add_argument("--reset-ns", type=float, default=100.0)
    parser.add_argument("--run-ns", type=float, default=3000.0)
    parser.add_argument("--sample-clock", default="core_clk")
    parser.add_argument("--output", action="append", default=[], help="top outputs that must be known")
    parser.add_argument("--probe", action="append", default=[], help="paths below the top, {p} for each block")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        os.makedirs(args.work, exist_ok=True)
        top_file = next((path for path in args.source if common.module_declared(path, args.top)), None)
        if top_file is None:
            raise common.Unreadable("no source declares module %s" % args.top)
        ports = common.module_ports(top_file, args.top)
        text, signals = harness(args, ports)
        with open(os.path.join(args.work, "harness.sv"), "w") as stream:
            stream.write(text)

        files = list(args.source)
        if args.cell_models:
            files.append(common.cell_models(args.cell_models))
        files.append(os.path.join(args.work, "harness.sv"))
        file_list = common.write_file_list(os.path.join(args.work, "files.f"), files)
        command = common.simulator_command(args.simulate, "xprop_harness", file_list)
        status, log, seconds = common.run_command(command, os.path.join(args.work, "sim.log"), args.timeout)

        end = [line.split() for line in log.splitlines() if line.startswith("XPROP END")]
        if status != 0 or not end:
            raise common.Unreadable("simulation ended with status %d and no result (log %s)" % (
                status, os.path.join(args.work, "sim.log")))
        samples, unknown = int(end[-1][2]), int(end[-1][4])
        first = [line.split(None, 2)[2] for line in log.splitlines() if line.startswith("XPROP UNKNOWN")]
        names = []
        for line in first:
            name = line.split(" = ")[0]
            if name not in names:
                names.append(name)
        figure = "%d signals over %d cycles after reset, %d unknown samples" % (signals, samples, unknown)
        if names:
            figure += "; first: " + ", ".join(names[:6])
        return unknown == 0 and samples > 0, figure

    common.run_check("xprop_reset", args.level, body)


if __name__ == "__main__":
    main()
