#!/usr/bin/env python3
import argparse
import json
import re
import sys

# CELL CLASSES
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
INPUT_PAD = re.compile(r"sg13g2_IOPadIn$")
OUTPUT_PAD = re.compile(r"sg13g2_IOPadOut\w+$")


class ChainError(Exception):
    pass


def port_bits(module, name):
    port = module["ports"].get(name)
    if port is None:
        raise ChainError(f"no port {name}")
    return port["bits"]


def bit_name(module, bit):
    for name, net in module["netnames"].items():
        if bit in net["bits"]:
            index = net["bits"].index(bit)
            return name if len(net["bits"]) == 1 else f"{name}[{index}]"
    return f"bit {bit}"


class Level:
    def __init__(self, design, name):
        self.design = design
        self.name = name
        self.module = design["modules"][name]
        self.drivers = {}
        self.flops = set()

        for port, info in self.module["ports"].items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.drivers[bit] = ("port", port, index)

        for cell, info in self.module["cells"].items():
            kind = info["type"]
            directions = self.directions(kind, info)
            if "SCD" in info["connections"]:
                self.flops.add(cell)
            for pin, bits in info["connections"].items():
                direction = directions.get(pin)
                # The kit declares pad pins inout. An output pad drives its pad pin.
                if OUTPUT_PAD.match(kind) and pin == "pad":
                    direction = "output"
                if direction != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        if bit in self.drivers:
                            raise ChainError(f"{name}: {bit_name(self.module, bit)} has two drivers")
                        self.drivers[bit] = ("cell", cell, pin)

    def directions(self, kind, info):
        if kind in self.design["modules"]:
            ports = self.design["modules"][kind]["ports"]
            return {port: ports[port]["direction"] for port in ports}
        return info.get("port_directions", {})

    def pin_bit(self, cell, pin):
        bits = self.module["cells"][cell]["connections"].get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{self.name}: {cell} has no single-bit pin {pin}")
        return bits[0]

    # Walks back from one scan-out bit to the scan-in port through buffers, inverters,
    # lockup latches, pads, scan flops (Q to SCD) and hardened partitions.
    def trace(self, scan_out, index, scan_in, partitions):
        bit = port_bits(self.module, scan_out)[index]
        chain = {"flops": [], "length": 0, "inverted": 0, "latches": 0, "partitions": []}
        seen = set()

        while True:
            if not isinstance(bit, int):
                raise ChainError(f"{self.name}: chain reaches the constant {bit}")
            if bit in seen:
                raise ChainError(f"{self.name}: chain loops at {bit_name(self.module, bit)}")
            seen.add(bit)

            driver = self.drivers.get(bit)
            if driver is None:
                raise ChainError(f"{self.name}: {bit_name(self.module, bit)} on the chain has no driver")

            if driver[0] == "port":
                if driver[1] != scan_in:
                    raise ChainError(f"{self.name}: chain reaches input port {driver[1]}, not {scan_in}")
                chain["scan_in_index"] = driver[2]
                chain["flops"].reverse()
                return chain

            cell, pin = driver[1], driver[2]
            kind = self.module["cells"][cell]["type"]

            if kind in self.design["modules"] and pin == "scan_out":
                inner = partitions[kind]
                chain["length"] += inner["length"]
                chain["inverted"] ^= inner["inverted"]
                chain["latches"] += inner["latches"]
                chain["partitions"].append(cell)
                bit = self.pin_bit(cell, "scan_in")
            elif "SCD" in self.module["cells"][cell]["connections"] and pin in ("Q", "Q_N"):
                chain["flops"].append(cell)
                chain["length"] += 1
                chain["inverted"] ^= pin == "Q_N"
                bit = self.pin_bit(cell, "SCD")
            elif LATCH.match(kind) and pin in ("Q", "Q_N"):
                chain["latches"] += 1
                chain["inverted"] ^= pin == "Q_N"
                bit = self.pin_bit(cell, "D")
            elif PASS_THROUGH.match(kind) or cell.startswith("scan_out_gate_"):
                bit = self.pin_bit(cell, "A")
            elif INVERTER.match(kind):
                chain["inverted"] ^= 1
                bit = self.pin_bit(cell, "A")
            elif INPUT_PAD.match(kind) and pin == "p2c":
                bit = self.pin_bit(cell, "pad")
            elif OUTPUT_PAD.match(kind) and pin == "pad":
                bit = self.pin_bit(cell, "c2p")
            else:
                raise ChainError(f"{self.name}: chain reaches pin {pin} of {kind} {cell}")


def trace_level(design, name, partitions):
    level = Level(design, name)
    chains = []
    for index in range(len(port_bits(level.module, "scan_out"))):
        chain = level.trace("scan_out", index, "scan_in", partitions)
        if chain["scan_in_index"] != index:
            raise ChainError(f"{name}: scan_out[{index}] is fed from scan_in[{chain['scan_in_index']}]")
        chain["index"] = index
        chains.append(chain)

    # Every scan flop of the level must sit on exactly one chain.
    placed = [flop for chain in chains for flop in chain["flops"]]
    twice = len(placed) - len(set(placed))
    missing = sorted(level.flops - set(placed))
    if twice:
        raise ChainError(f"{name}: {twice} flops sit on two chains")
    if missing:
        raise ChainError(f"{name}: {len(missing)} of {len(level.flops)} scan flops are on no chain, "
                         f"first {missing[0]}")
    return chains


def latches(count):
    return f"{count} lockup latch" + ("" if count == 1 else "es")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("top")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--include", required=True, help="SystemVerilog parameters for the bench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    design = json.load(open(arguments.netlist_json))
    missing = [name for name in [arguments.top] + arguments.partition if name not in design["modules"]]
    if missing:
        sys.exit(f"FAIL trace: no module {' '.join(missing)} in {arguments.netlist_json}")

    try:
        partitions = {}
        for name in arguments.partition:
            (chain,) = trace_level(design, name, {})
            partitions[name] = chain
            print(f"{name}: one chain of {chain['length']} flops, {latches(chain['latches'])}")
        chains = trace_level(design, arguments.top, partitions)
    except ChainError as error:
        sys.exit(f"FAIL trace: {error}")

    with open(arguments.report, "w") as report:
        for chain in chains:
            through = " through " + " ".join(chain["partitions"]) if chain["partitions"] else ""
            line = (f"{arguments.top} chain {chain['index']}: {chain['length']} flops, "
                    f"{latches(chain['latches'])}, {'inverting' if chain['inverted'] else 'not inverting'}"
                    f"{through}")
            print(line)
            report.write(line + "\n")

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    with open(arguments.include, "w") as include:
        include.write(f"// Written by scripts/scan_shift/trace_chains.py from {arguments.netlist_json}.\n")
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


if __name__ == "__main__":
    main()
