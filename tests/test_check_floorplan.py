#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_check_floorplan.py : floorplan check on small generated layouts
# ---------------------------------------------------------------------------
"""A fault must fail its own check, with no input error."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

LEF = """VERSION 5.8 ;
MACRO SRAM
  CLASS BLOCK ;
  SIZE 10.000 BY 20.000 ;
END SRAM
MACRO CELL
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END CELL
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 1.000 ;
END BUFx2_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.000 BY 1.000 ;
END SDFHx1_ASAP7_75t_R
"""

SETTINGS = """export MAX_ROUTING_LAYER = M6
export MACRO_HALO          = 1
"""


def layout(orient="N", west_pin_x=0, chain=3, cell_x=30000):
    """A 40 x 20 um core with one SRAM at its west end, some cells, a west
    and an east pin, and one scan chain of the given length."""
    rows = "\n".join("ROW row_%d site 0 %d N DO 40 BY 1 STEP 1000 0 ;" % (y, y * 1000) for y in range(20))
    flops = ["    - flop%d SDFHx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (i, 20000 + 2000 * i, 5000)
             for i in range(chain)]
    components = ["    - sram SRAM + FIXED ( 0 0 ) %s ;" % orient,
                  "    - logic CELL + PLACED ( %d 10000 ) N ;" % cell_x,
                  "    - buffer BUFx2_ASAP7_75t_R + PLACED ( 35000 15000 ) N ;"] + flops
    chain_nets = ["    - scan_net0 ( PIN scan_in[0] ) ( flop0 SI ) ;"]
    for i in range(1, chain):
        chain_nets.append("    - scan_net%d ( flop%d QN ) ( flop%d SI ) ;" % (i, i - 1, i))
    chain_nets.append("    - scan_last ( flop%d QN ) ( buffer A ) ;" % (chain - 1))
    chain_nets.append("    - scan_out ( buffer Y ) ( PIN scan_out[0] ) ;")
    return """VERSION 5.8 ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
%s
COMPONENTS %d ;
%s
END COMPONENTS
PINS 4 ;
    - line_in + NET line_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( %d 10000 ) N ;
    - tdm_out + NET tdm_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( 40000 10000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -10 -10 ) ( 10 10 ) + PLACED ( 25000 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -10 -10 ) ( 10 10 ) + PLACED ( 27000 20000 ) N ;
END PINS
NETS %d ;
%s
END NETS
END DESIGN
""" % (rows, len(components), "\n".join(components), west_pin_x, len(chain_nets), "\n".join(chain_nets))


CASES = [
    ("as built", {}, None),
    ("SRAM turned by 90 degrees", {"orient": "W"}, "macro_orientation"),
    ("line pin on the east edge", {"west_pin_x": 40000}, "pin_sides"),
    ("chain over its limit", {"chain": 5}, "scan_chains"),
    ("cell in the SRAM halo", {"cell_x": 10500}, "keepouts"),
]


def run(folder, name, options):
    lef = os.path.join(folder, "cells.lef")
    settings = os.path.join(folder, "config.mk")
    design = os.path.join(folder, name.replace(" ", "_") + ".def")
    open(lef, "w").write(LEF)
    open(settings, "w").write(SETTINGS)
    open(design, "w").write(layout(**options))
    command = [sys.executable, CHECK, "--def", design, "--settings", settings, "--lef", lef,
               "--utilization", "0.3", "--utilization-tolerance", "0.2", "--aspect", "2.0",
               "--max-layer", "M6", "--chains", "1", "--max-chain", "4",
               "--side", "left:line_*", "--side", "right:tdm_*", "--side", "top:*"]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, options, failing in CASES:
            result = run(folder, name, options)
            failed_checks = [line.split()[1] for line in result.stdout.splitlines() if " FAIL " in line]
            if failing is None:
                ok = result.returncode == 0
            else:
                ok = result.returncode == 1 and failing in failed_checks
            print("%s: %s" % ("ok  " if ok else "FAIL", name))
            if not ok:
                print(result.stdout + result.stderr)
                failed += 1
            else:
                passed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
