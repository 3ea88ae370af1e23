#!/usr/bin/env python3
# Gated macro proof copy

import argparse
import re
import sys

GATED_MACROS = {
    "u_half_clock_gate0": "u_half_sram0",
    "u_half_clock_gate1": "u_half_sram1",
    "u_pe_clock_gate": "u_pe_sram",
    "u_bs_clock_gate": "u_bs_sram",
    "u_se_clock_gate": "u_se_sram",
}


def instance_pattern(name):
    return re.compile(r"(\n\s*\w+\s+\\?" + re.escape(name) + r"\s+\()(.*?)(\);)", re.S)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    return match.group(1).strip() if match else None


def set_pin(body, pin, net):
    return re.sub(r"(\." + pin + r"\()[^()]*(\))", lambda m: m.group(1) + net + m.group(2), body, count=1)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy whose gated macros take the gate's input clock")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--ce-from-enable", action="store_true",
                        help="drive each gated macro's ce_in from its gate's enable")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Read each gate's pins
    gates = {}
    for gate in GATED_MACROS:
        match = instance_pattern(gate + ".u_cell").search(text)
        if not match:
            sys.exit(f"gated macro copy: FAIL: no cell {gate}.u_cell in {args.netlist}")
        body = match.group(2)
        gates[gate] = {"clk": pin_net(body, "CLK"), "enable": pin_net(body, "ENA"), "gclk": pin_net(body, "GCLK")}

    # Rewire each gated macro
    for gate, macro in GATED_MACROS.items():
        pattern = instance_pattern(macro + ".u_macro")
        match = pattern.search(text)
        if not match:
            sys.exit(f"gated macro copy: FAIL: no macro {macro}.u_macro in {args.netlist}")
        body = match.group(2)
        if pin_net(body, "clk") != gates[gate]["gclk"]:
            sys.exit(f"gated macro copy: FAIL: {macro} is not clocked by {gate}")
        body = set_pin(body, "clk", gates[gate]["clk"])
        if args.ce_from_enable:
            body = set_pin(body, "ce_in", gates[gate]["enable"])
        text = text[:match.start(2)] + body + text[match.end(2):]
        print(f"gated macro copy: {macro} clocked by {gates[gate]['clk']}"
              + (f", ce_in from {gate} enable {gates[gate]['enable']}" if args.ce_from_enable else ""))

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
