#!/usr/bin/env python3
# Proof that registers have the same next state in two netlists
#
# The own check that stands in for the sign-off command's equiv check where that check leaves a
# register undecided (tb/pending, row markeb_txf_eco1:equiv:registers). For each register named,
# it takes the fan-in cone of the register's next state in both netlists, with every register
# output, macro output and input port as a free input paired by name and the held ports at their
# values, writes each cone as a module of its own, and asks ABC's combinational equivalence check
# (cec) to prove the two equal. A difference, a time-out or any other ending than a proof fails
# the check.

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, Simulation, read_liberty, registers  # noqa: E402

STARTED = time.time()


def say(text):
    print(f"equiv_point: {text} ({time.time() - STARTED:.0f} s)", flush=True)


def fail(text):
    print(f"equiv_point: FAIL {text}", flush=True)
    sys.exit(1)


def verilog_expression(function, scope):
    """A Liberty function as a Verilog expression over the given names."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", function)
    out, previous = [], None
    for token in tokens:
        operand_start = token not in ("*", "&", "+", "|", "^", ")", "'")
        # Liberty writes AND as a blank between two operands
        if operand_start and previous is not None and previous not in ("*", "&", "+", "|", "^", "(", "!"):
            out.append("&")
        if token == "'":
            # The kit's functions use the prefix NOT only
            raise ValueError(f"postfix NOT in {function}")
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            if token not in scope:
                raise KeyError(token)
            out.append(scope[token])
        previous = token
    return " ".join(out)


class Cone:
    """One register's next-state cone in one netlist."""

    def __init__(self, netlist, held, register):
        self.netlist = netlist
        self.simulation = Simulation(netlist, held)
        found = registers(netlist)
        if register not in found:
            fail(f"{netlist.path}: no register {register}")
        self.instance = found[register]
        cell_name, self.pins = netlist.instances[self.instance]
        self.cell = netlist.cells[cell_name]
        self.keys, self.nets = set(), set()
        for pin in set(re.findall(r"[A-Za-z_]\w*", self.cell.next_state)) - set(self.cell.state):
            if pin not in self.pins:
                fail(f"{netlist.path}: {self.instance} has no pin {pin} of its next state")
            keys, nets = self.simulation.cone(self.pins[pin][0])
            self.keys |= keys
            self.nets |= nets

    def module(self, name, inputs, held):
        """Verilog of the cone with the given free inputs in the given order."""
        netlist, simulation = self.netlist, self.simulation
        wire = {}
        for number, key in enumerate(inputs):
            wire[key] = f"i{number}"
        lines = [f"module {name} ({', '.join(wire[key] for key in inputs)}, y);"]
        lines += [f"  input {wire[key]};" for key in inputs]
        lines.append("  output y;")
        names = {"const0": "1'b0", "const1": "1'b1"}
        for number, net in enumerate(sorted(self.nets)):
            key = simulation.source_key(net)
            if net in names:
                continue
            if key is not None:
                names[net] = f"1'b{held[key]}" if key in held else wire[key]
            else:
                names[net] = f"n{number}"
                lines.append(f"  wire n{number};")
        for net in sorted(self.nets):
            if net in ("const0", "const1") or simulation.source_key(net) is not None:
                continue
            instance, pin = netlist.driver[net]
            if instance == "assign":
                lines.append(f"  assign {names[net]} = {names[pin]};")
                continue
            cell_name, pins = netlist.instances[instance]
            scope = {pin_name: names[bits[0]] for pin_name, bits in pins.items() if bits and bits[0] in names}
            lines.append(f"  assign {names[net]} = {verilog_expression(netlist.cells[cell_name].function[pin], scope)};")
        scope = {pin: names[bits[0]] for pin, bits in self.pins.items() if bits and bits[0] in names}
        lines.append(f"  assign y = {verilog_expression(self.cell.next_state, scope)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="netlist of the final database")
    parser.add_argument("--register", nargs="+", required=True, help="registers whose next state is compared")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--out", required=True, help="folder for the cones and ABC's log")
    parser.add_argument("--conflicts", type=int, default=10000000, help="ABC's conflict limit a node")
    parser.add_argument("--seconds", type=int, default=3600, help="ABC's time limit for each register")
    args = parser.parse_args()
    held = {f"port {item.split('=')[0]}": int(item.split("=")[1]) for item in args.hold}
    os.makedirs(args.out, exist_ok=True)

    cells = read_liberty(args.liberty)
    say(f"{len(cells)} Liberty cells read")
    synth = Netlist(args.synth, cells)
    say(f"{args.synth}: {len(synth.instances)} cells")
    final = Netlist(args.final, cells)
    say(f"{args.final}: {len(final.instances)} cells")

    failed = 0
    for number, register in enumerate(args.register):
        gold, gate = Cone(synth, held, register), Cone(final, held, register)
        gold_keys, gate_keys = gold.keys - set(held), gate.keys - set(held)
        # Both cones get every input of either; an input that only one cone reads structurally is
        # left free in the other, so that a function that depends on it differs there.
        inputs = sorted(gold_keys | gate_keys)
        only = sorted(gold_keys ^ gate_keys)
        if only:
            say(f"{register}: {len(only)} inputs are in one cone only: {' '.join(only[:8])}")
        stem = os.path.join(args.out, f"point{number}")
        for side, cone in (("synth", gold), ("final", gate)):
            with open(f"{stem}_{side}.v", "w") as stream:
                stream.write(cone.module(f"{side}_cone", inputs, held))
            command = ["yosys", "-q", "-p", f"read_verilog {stem}_{side}.v; hierarchy -top {side}_cone; proc; techmap; opt_clean; "
                       f"write_blif {stem}_{side}.blif"]
            if subprocess.run(command).returncode != 0:
                fail(f"yosys could not read the {side} cone of {register}")
        say(f"{register}: {len(gold.nets)} nets in files.synth and {len(gate.nets)} in the final netlist, {len(inputs)} inputs")
        script = f"cec -n -C {args.conflicts} -T {args.seconds} {stem}_synth.blif {stem}_final.blif"
        try:
            result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=args.seconds + 120)
        except subprocess.TimeoutExpired:
            print(f"equiv_point: FAIL {register}: ABC did not end in {args.seconds + 120} s")
            failed += 1
            continue
        with open(f"{stem}_abc.log", "w") as stream:
            stream.write(f"yosys-abc -c '{script}'\n{result.stdout}{result.stderr}")
        if result.returncode == 0 and re.search(r"^Networks are equivalent", result.stdout, re.M):
            say(f"PASS {register}: next state proved equal (ABC cec, {args.conflicts} conflicts a node)")
        else:
            verdict = re.findall(r"^Networks are \w+[^\n]*|^Networks are undecided[^\n]*", result.stdout, re.M)
            print(f"equiv_point: FAIL {register}: {verdict[0] if verdict else 'ABC gave no verdict'}; see {stem}_abc.log")
            failed += 1
    if failed:
        fail(f"{failed} of {len(args.register)} registers not proved")
    say(f"PASS {len(args.register)} of {len(args.register)} registers proved")


if __name__ == "__main__":
    main()
