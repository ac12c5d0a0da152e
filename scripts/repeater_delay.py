#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# repeater_delay.py: delay of buffered wire at the slow corner
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

STAGES = (12, 22)
PIECES = 10


def layer_rc(set_rc, layers):
    """Mean resistance (ohm/um) and capacitance (fF/um) of the layers named."""
    values = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(set_rc) as text:
        for line in text:
            match = pattern.search(line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    missing = [layer for layer in layers if layer not in values]
    if missing:
        raise ValueError(f"{set_rc} gives no RC for {' '.join(missing)}")
    resistance = sum(values[layer][0] for layer in layers) / len(layers)
    capacitance = sum(values[layer][1] for layer in layers) / len(layers)
    return resistance, capacitance


def write_chain(folder, cell, stages, length, resistance, capacitance):
    """A chain of buffers joined by distributed RC wires of one length."""
    lines = ["module chain (in, out);", "  input in;", "  output out;"]
    lines.append("  wire " + ", ".join(f"n{i}" for i in range(1, stages)) + ";")
    for i in range(stages):
        source = "in" if i == 0 else f"n{i}"
        sink = "out" if i == stages - 1 else f"n{i + 1}"
        lines.append(f"  {cell} u{i} (.A({source}), .Y({sink}));")
    lines.append("endmodule")
    with open(os.path.join(folder, "chain.v"), "w") as netlist:
        netlist.write("\n".join(lines) + "\n")

    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "chain"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
            '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    wire_r = resistance * length
    wire_c = capacitance * length
    for i in range(1, stages):
        nodes = [f"u{i - 1}:Y"] + [f"n{i}:{j}" for j in range(1, PIECES)] + [f"u{i}:A"]
        spef += [f"*D_NET n{i} {wire_c:.4f}", "*CONN", f"*I u{i - 1}:Y O", f"*I u{i}:A I", "*CAP"]
        for j, node in enumerate(nodes):
            share = 0.5 if j in (0, PIECES) else 1.0
            spef.append(f"{j + 1} {node} {wire_c * share / PIECES:.5f}")
        spef.append("*RES")
        for j in range(PIECES):
            spef.append(f"{j + 1} {nodes[j]} {nodes[j + 1]} {wire_r / PIECES:.4f}")
        spef += ["*END", ""]
    with open(os.path.join(folder, "chain.spef"), "w") as parasitics:
        parasitics.write("\n".join(spef) + "\n")


def chain_delay(folder, liberty):
    """Arrival at the output of the chain, with the sign-off late derate of 5%."""
    script = f"""
read_liberty {liberty}
read_verilog {folder}/chain.v
link_design chain
read_spef {folder}/chain.spef
create_clock -name virtual -period 10000
set_input_delay 0 -clock virtual [get_ports in]
set_output_delay 0 -clock virtual [get_ports out]
set_input_transition 20 [get_ports in]
set_load 1 [get_ports out]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
puts "ARRIVAL [expr {{10000 - [sta::time_sta_ui [sta::worst_slack_cmd max]]}}]"
"""
    path = os.path.join(folder, "chain.tcl")
    with open(path, "w") as text:
        text.write(script)
    result = subprocess.run(["sta", "-no_splash", "-exit", path], capture_output=True, text=True)
    match = re.search(r"^ARRIVAL (\S+)", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not match:
        raise RuntimeError(f"sta failed on the chain:\n{result.stdout}\n{result.stderr}")
    return float(match.group(1))


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = os.path.join(flow_home, "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Delay per 100 um of repeated wire at the slow corner")
    parser.add_argument("--liberty", default=os.path.join(
        platform, "lib", "NLDM", "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"))
    parser.add_argument("--set-rc", default=os.path.join(platform, "setRC.tcl"))
    parser.add_argument("--cell", default="BUFx6f_ASAP7_75t_L")
    parser.add_argument("--spacings", default="80,120,160,200", help="repeater spacings in um")
    args = parser.parse_args()

    pairs = {"m4_m5": ("M4", "M5"), "m6_m7": ("M6", "M7")}
    with tempfile.TemporaryDirectory() as folder:
        for label, layers in pairs.items():
            try:
                resistance, capacitance = layer_rc(args.set_rc, layers)
            except (OSError, ValueError) as error:
                print(f"repeater_delay: {error}", file=sys.stderr)
                return 2
            best = None
            for spacing in (float(value) for value in args.spacings.split(",")):
                arrivals = []
                for stages in STAGES:
                    write_chain(folder, args.cell, stages, spacing, resistance, capacitance)
                    arrivals.append(chain_delay(folder, args.liberty))
                per_stage = (arrivals[1] - arrivals[0]) / (STAGES[1] - STAGES[0])
                per_100um = 100.0 * per_stage / spacing
                print(f"{label} spacing {spacing:.0f} um: {per_stage:.1f} ps a stage, {per_100um:.1f} ps per 100 um")
                if best is None or per_100um < best[1]:
                    best = (spacing, per_100um)
            print(f"FIGURE wire_ps_per_100um_{label} {best[1]:.1f}")
            print(f"FIGURE repeater_spacing_um_{label} {best[0]:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
