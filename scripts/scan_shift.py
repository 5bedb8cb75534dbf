#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ---------------------------------------------------------------------------
import argparse
import os
import re

import checks_common as common

HARNESS = """`timescale 1ns/1ps
module scan_shift_harness;
%(declarations)s

  {top} dut (
%(connections)s
  );

  // xorshift pattern, one bit a chain and cycle
  logic [31:0] state;
  always #5.0 shift_clock = ~shift_clock;

  initial begin
    shift_clock = 1'b0;
    state = 32'h2545F491;
    scan_in = '0;
    for (int cycle = 0; cycle < %(cycles)d; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < %(chains)d; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[0];
      end
      #1.0;
      $display("SHIFT %%b %%b", scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""


def harness(top, ports, clocks, resets, cycles, chains):
    declarations = ["  logic shift_clock;"]
    connections = []
    for direction, width, name in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if name in ("scan_in", "scan_out"):
            declarations.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", vector, name))
            connections.append("    .%s(%s)" % (name, name))
        elif direction == "input":
            if name in clocks:
                value = "shift_clock"
            elif name in ("scan_en", "test_mode") or name in resets:
                value = "1'b1"
            else:
                value = "'0"
            connections.append("    .%s(%s)" % (name, value))
        else:
            connections.append("    .%s()" % name)
    text = HARNESS.replace("{top}", top)
    return text % {"declarations": "\n".join(declarations), "connections": ",\n".join(connections),
                   "cycles": cycles, "chains": chains}


def chain_delay(inputs, outputs, chain, longest):
    """The shift delay of one chain and whether its output is inverted, or
    None when no delay up to the search limit reproduces the pattern."""
    cycles = len(inputs)
    for delay in range(1, min(longest, cycles - 64) + 1):
        same = inverted = True
        for cycle in range(delay, cycles):
            out = outputs[cycle][chain]
            if out not in "01":
                same = inverted = False
                break
            if out == inputs[cycle - delay][chain]:
                inverted = False
            else:
                same = False
            if not same and not inverted:
                break
        if same or inverted:
            return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top netlist first, then blocks")
    parser.add_argument("--model", action="append", default=[], help="macro simulation models")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="active-low resets, held inactive")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--exclude", help="instances of the top kept off the chains on purpose")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        os.makedirs(args.work, exist_ok=True)
        ports = common.module_ports(args.netlist[0], args.top)
        widths = {name: width for direction, width, name in ports}
        if widths.get("scan_in") != args.chains or widths.get("scan_out") != args.chains:
            raise common.Unreadable("%s has %s scan inputs and %s scan outputs, not %d" % (
                args.top, widths.get("scan_in"), widths.get("scan_out"), args.chains))

        # scan flops of the level, blocks counted once an instance
        modules = {}
        for path in args.netlist:
            modules.update(common.count_cells(path))
        if args.top not in modules:
            raise common.Unreadable("no module %s in the netlists" % args.top)

        def scan_flops(module, depth=0):
            total = 0
            for cell, number in modules[module].items():
                if cell.startswith("SDF"):
                    total += number
                elif cell in modules and depth < 4:
                    total += number * scan_flops(cell, depth + 1)
            return total
        flops = scan_flops(args.top)
        # Flops without a scan twin (asynchronous reset) are left out.
        text = open(args.netlist[0], errors="replace").read()
        plain = re.findall(r"^\s*DFF(?!ASRHQN)\w+_ASAP7_75t_\w+\s+(\S+)", text, re.M)
        excluded = [name for name in plain if args.exclude and re.search(args.exclude, name)]
        plain = [name for name in plain if name not in excluded]

        cycles = 2 * args.max_length + 100
        with open(os.path.join(args.work, "harness.sv"), "w") as stream:
            stream.write(harness(args.top, ports, set(args.clock), set(args.reset), cycles, args.chains))
        cells = common.cell_models(args.cell_models)
        files = [os.path.join(args.work, "harness.sv")] + args.netlist + [cells] + args.model
        file_list = common.write_file_list(os.path.join(args.work, "files.f"), files)
        command = common.simulator_command(args.simulate, "scan_shift_harness", file_list)
        status, log, seconds = common.run_command(command, os.path.join(args.work, "sim.log"), args.timeout)

        rows = [line.split()[1:] for line in log.splitlines() if line.startswith("SHIFT ") and line != "SHIFT END"]
        if status != 0 or "SHIFT END" not in log or len(rows) != cycles:
            raise common.Unreadable("simulation ended with status %d after %d of %d cycles (log %s)" % (
                status, len(rows), cycles, os.path.join(args.work, "sim.log")))
        # bit k of a vector is the last character but k
        inputs = [row[0][::-1] for row in rows]
        outputs = [row[1][::-1] for row in rows]

        faults = []
        lengths = []
        for chain in range(args.chains):
            found = chain_delay(inputs, outputs, chain, cycles - 64)
            if found is None:
                seen = sorted(set(out[chain] for out in outputs[args.max_length:]))
                faults.append("chain %d does not shift (output takes %s)" % (chain, "/".join(seen)))
                continue
            delay, inverted = found
            lengths.append(delay)
            if inverted != (delay % 2 == 1):
                faults.append("chain %d of %d flops is %s, against one inversion a flop" % (
                    chain, delay, "inverted" if inverted else "not inverted"))
            if delay > args.max_length:
                faults.append("chain %d has %d flops, over %d" % (chain, delay, args.max_length))
        if len(lengths) == args.chains and sum(lengths) != flops:
            faults.append("chains hold %d flops, the netlist %d scan flops" % (sum(lengths), flops))
        if flops == 0:
            faults.append("no scan flops in the netlist")
        if plain:
            faults.insert(0, "%s has %d flops without scan, such as %s" % (args.top, len(plain), plain[0]))

        figure = "%d of %d chains shift, %d flops, longest %d (limit %d), %.0f s" % (
            len(lengths), args.chains, sum(lengths), max(lengths) if lengths else 0, args.max_length, seconds)
        if excluded:
            figure += ", %d flops kept off the chains" % len(excluded)
        if faults:
            figure += "; " + "; ".join(faults[:8])
            if len(faults) > 8:
                figure += "; %d more" % (len(faults) - 8)
        return not faults, figure

    common.run_check("scan_shift", args.level, body)


if __name__ == "__main__":
    main()
