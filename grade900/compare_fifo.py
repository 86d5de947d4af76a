#!/usr/bin/env python3
"""Cycle equivalence of the grade's ready FIFO with release 1.2's.

The grade's patch registers the head's valid flag and its source select.
This compare shows that the two modules give the same outputs at every
cycle from the first reset cycle on, with Yosys:

- The macro is cut out of both copies. Its inputs become outputs that are
  compared as the macro sees them (the address while it is enabled, the
  write data while it writes), and its read data an input that both share.
  Equal macro inputs give equal read data, so the cut loses nothing.
- equiv_make matches every signal of the same name in the two copies,
  registers included, and equiv_simple and equiv_induct prove each match on
  the assumption that all of them held in the cycles before. Every match
  must be proven.
- Two bounded runs of both copies from one reset cycle, each copy starting
  from power-up values of its own, give the induction's base. The outputs
  must be equal from the cycle after the reset edge on, and every register
  that the two copies share from the cycle after that, for BMC_CYCLES cycles.

It prints PASS or FAIL, and exits non-zero on FAIL or on any Yosys error.
"""

import argparse
import os
import re
import subprocess
import sys

BMC_CYCLES = 5
TIMEOUT_SECONDS = 900

# The macro's ports as the ready FIFO connects them, and the ports that the
# cut gives the module in their place
CUT_PORTS = [
    ("enable", "output logic        ram_enable"),
    ("write", "output logic        ram_write"),
    ("address", "output logic [7:0]  ram_address"),
    ("write_data", "output logic [31:0] ram_write_data"),
    ("read_data", "input  logic [31:0] ram_read_data_in"),
]


def fail(message):
    print(f"FAIL compare_fifo: {message}")
    sys.exit(1)


def cut(source, name):
    """The module renamed, with the macro instance replaced by ports."""
    with open(source) as stream:
        text = stream.read()
    if len(re.findall(r"^module iqm_ready_fifo \($", text, re.M)) != 1:
        fail(f"{source}: no single 'module iqm_ready_fifo (' line")
    found = re.findall(r"^  iqm_sram_256x32 u_ram \((.*?)\n  \);\n", text, re.M | re.S)
    if len(found) != 1:
        fail(f"{source}: no single u_ram instance of iqm_sram_256x32")
    connections = dict(re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", found[0], re.M))
    expected = {"clk"} | {port for port, _ in CUT_PORTS}
    if set(connections) != expected:
        fail(f"{source}: u_ram connects {sorted(connections)}, expected {sorted(expected)}")
    enable = f"({connections['enable']})"
    write = f"{enable} && ({connections['write']})"
    lines = [
        f"  assign ram_enable = {enable};",
        f"  assign ram_write = {write};",
        f"  assign ram_address = {enable} ? ({connections['address']}) : 8'd0;",
        f"  assign ram_write_data = {write} ? ({connections['write_data']}) : 32'd0;",
        f"  assign {connections['read_data']} = ram_read_data_in;",
    ]
    text = re.sub(r"^  iqm_sram_256x32 u_ram \(.*?\n  \);\n", "\n".join(lines) + "\n", text,
                  count=1, flags=re.M | re.S)
    ports = "".join(f"  {declaration},\n" for _, declaration in CUT_PORTS)
    text = text.replace("module iqm_ready_fifo (\n", f"module {name} (\n{ports}", 1)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gold", required=True, help="release 1.2's iqm_ready_fifo.sv")
    parser.add_argument("--gate", required=True, help="the grade's iqm_ready_fifo.sv")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    files = []
    for name, source in (("gold", args.gold), ("gate", args.gate)):
        path = os.path.join(args.out, f"{name}.sv")
        with open(path, "w") as stream:
            stream.write(cut(source, name))
        files.append(path)

    script = os.path.join(args.out, "compare.ys")
    with open(script, "w") as stream:
        stream.write(f"""read_slang {' '.join(files)} --top gold --top gate
proc
memory
opt_clean
design -save cut
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
design -load cut
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
sat -verify -seq {BMC_CYCLES} -set-at 1 in_core_reset_n 0 -set-def-inputs -prove-asserts -prove-skip 1
design -load cut
expose -dff gold gate
delete -port gate/w:head_ready gate/w:head_held
miter -equiv -flatten -make_assert gold gate registers
hierarchy -top registers
sat -verify -seq {BMC_CYCLES} -set-at 1 in_core_reset_n 0 -set-def-inputs -prove-asserts -prove-skip 2
""")
    log = os.path.join(args.out, "yosys.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], timeout=TIMEOUT_SECONDS,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        fail(f"yosys did not finish within {TIMEOUT_SECONDS} s (log {log})")
    with open(log) as stream:
        text = stream.read()
    status = re.findall(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if result.returncode != 0 or not status:
        unproven = re.findall(r"Unproven \$equiv .*", text)
        detail = f"; {len(unproven)} unproven, first: {unproven[0]}" if unproven else ""
        fail(f"yosys ended with status {result.returncode}{detail} (log {log})")
    cells, proven, unproven = (int(value) for value in status[-1])
    if cells == 0 or unproven != 0 or proven != cells:
        fail(f"{proven} of {cells} matched signals proven (log {log})")
    if text.count("SAT proof finished - no model found: SUCCESS!") != 2:
        fail(f"the bounded runs from reset did not both finish with success (log {log})")
    print(f"PASS compare_fifo: {proven} of {cells} matched signals proven by induction; from any "
          f"power-up values, outputs equal for {BMC_CYCLES - 1} cycles after a reset cycle and "
          f"shared registers for {BMC_CYCLES - 2}")


if __name__ == "__main__":
    main()
