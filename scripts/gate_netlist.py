import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODEL = Path(__file__).resolve().parent.parent / "macros" / "fakeram_256x64.sv"
MACRO_PORTS = {"fakeram_256x64": {"rd_out": "output"}}
CHAIN_CLOCKS = {**{index: "clk" for index in range(7)}, 7: "pclk"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF([HL])")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP_LATCH = re.compile(r"^DLL")

# A flop's output is delayed behind its clock in simulation. The netlist has no delays, and a
# flop on a deeper branch of a gated or buffered clock would otherwise take its neighbor's new
# value in the same time step.
CLOCK_TO_OUTPUT_NS = 0.02


class Failure(Exception):
    pass


def kit_ports(model_dir):
    ports = {}
    for name in KIT_MODELS:
        path = Path(model_dir) / name
        if not path.is_file():
            raise Failure(f"cell model {path} is missing")
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)\s*\(", line)
            if found:
                module = found.group(1)
                ports[module] = {}
                continue
            found = re.match(r"\s*(input|output)\s+([\w\s,]+);", line)
            if found and module:
                for pin in found.group(2).split(","):
                    ports[module][pin.strip()] = found.group(1)
            if re.match(r"\s*endmodule", line):
                module = None
    return ports


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", self.text, re.S)
        if not header:
            raise Failure(f"{path}: no module header")
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.ports = {}
        body = self.text[header.end():]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, bus, high, low, name = declaration.groups()
                if kind != "wire":
                    self.ports[name] = (kind, int(high) if bus else None, int(low) if bus else None)
                continue
            if statement.startswith("assign"):
                raise Failure(f"{path}: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise Failure(f"{path}: unparsed statement: {statement[:80]}")
            master, name, pins = instance.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                net = net.strip()
                if net:
                    connections[pin] = net
            self.instances[name] = (master, connections)
        if not self.text.rstrip().endswith("endmodule"):
            raise Failure(f"{path}: no endmodule at the end")

    def bind(self, ports):
        masters = {master for master, _ in self.instances.values()}
        missing = sorted(master for master in masters if model_ports(ports, master) is None)
        if missing:
            raise Failure("no cell model for " + ", ".join(missing))
        for name, (master, connections) in self.instances.items():
            directions = model_ports(ports, master)
            for pin, net in connections.items():
                if net.startswith("{"):
                    continue
                if directions.get(pin) == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))


def model_name(master):
    found = KIT_CELL.match(master)
    if not found:
        return master
    base = found.group(1)
    if FLOP.match(base):
        return f"{base}_ASAP7_75t_R_delayed"
    return f"{base}_ASAP7_75t_R"


def model_ports(ports, master):
    found = KIT_CELL.match(master)
    if found:
        return ports.get(f"{found.group(1)}_ASAP7_75t_R")
    return MACRO_PORTS.get(master)


def write_simulation_netlist(netlist, ports, out_dir, model_dir):
    masters = {master for master, _ in netlist.instances.values()}

    # every flavor maps to the kit's RVT model, which is the only one it has
    renamed = re.sub(r"^(\s*)(\w+_ASAP7_75t_(?:R|L|SL))(\s)",
                     lambda found: found.group(1) + model_name(found.group(2)) + found.group(3),
                     netlist.text, flags=re.M)
    (out_dir / "netlist.v").write_text(renamed)

    lines = ["`timescale 1ns/1ps", ""]
    for name in sorted({model_name(master) for master in masters}):
        if not name.endswith("_delayed"):
            continue
        kit = name.removesuffix("_delayed")
        directions = ports[kit]
        outputs = [pin for pin, kind in directions.items() if kind == "output"]
        inputs = [pin for pin, kind in directions.items() if kind == "input"]
        lines.append(f"module {name} ({', '.join(outputs + inputs)});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(pin + '_cell' for pin in outputs)};")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        lines.append(f"  {kit} kit_cell ({', '.join(connections)});")
        for pin in outputs:
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_cell;")
        lines.append("endmodule")
        lines.append("")
    (out_dir / "delayed_flops.v").write_text("\n".join(lines))

    sources = [out_dir / "netlist.v", out_dir / "delayed_flops.v", SRAM_MODEL]
    sources += [Path(model_dir) / name for name in KIT_MODELS]
    (out_dir / "sources.f").write_text("".join(f"{path.resolve()}\n" for path in sources))
    return len(masters)


# next scan stage from a net: through buffers and inverters to one SI pin or the scan output
def next_stage(netlist, net, scan_out):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append((None, inversions))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.instances[name][0]
            base = KIT_CELL.match(master).group(1) if KIT_CELL.match(master) else master
            if SCAN_FLOP.match(base) and pin == "SI":
                found.append((name, inversions))
            elif LOCKUP_LATCH.match(base) and pin == "D":
                found.append((name, inversions))
            elif BUFFER.match(base) or INVERTER.match(base):
                outputs = [net for pin_name, net in netlist.instances[name][1].items()
                           if pin_name == "Y"]
                for output in outputs:
                    step = 1 if INVERTER.match(base) else 0
                    frontier.append((output, inversions + step))
    return found


# clock port behind a clock pin, through buffers, inverters and clock gates
def clock_source(netlist, net):
    inversions = 0
    for _ in range(200):
        if net is None:
            return None, 0
        if net in netlist.ports:
            return net, inversions
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, 0
        name, _ = drivers[0]
        master, connections = netlist.instances[name]
        found = KIT_CELL.match(master)
        base = found.group(1) if found else master
        if base.startswith("ICG"):
            net = connections.get("CLK")
        elif BUFFER.match(base) or INVERTER.match(base):
            net = connections.get("A")
            inversions += 1 if INVERTER.match(base) else 0
        else:
            return None, 0
    return None, 0


def trace_chains(netlist):
    chains = []
    problems = []
    on_chain = set()
    for index, clock in CHAIN_CLOCKS.items():
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        flops = []
        inversions = 0
        net = scan_in
        error = None
        while True:
            found = next_stage(netlist, net, scan_out)
            if len(found) != 1:
                where = flops[-1][0] if flops else scan_in
                if not found:
                    error = f"chain {index} ends after {where} without reaching {scan_out}"
                else:
                    targets = ", ".join(name or scan_out for name, _ in found)
                    error = f"chain {index} branches after {where} into {targets}"
                break
            name, steps = found[0]
            inversions += steps
            if name is None:
                break
            if name in on_chain:
                error = f"chain {index} reaches {name} a second time"
                break
            on_chain.add(name)
            master, connections = netlist.instances[name]
            if LOCKUP_LATCH.match(KIT_CELL.match(master).group(1)):
                port, clock_inversions = clock_source(netlist, connections.get("CLK"))
                if port != clock or clock_inversions % 2:
                    error = f"chain {index}: lock-up latch {name} is not open on the low phase of {clock}"
                    break
                flops.append((name, "lockup"))
                net = connections.get("Q")
                continue
            edge = "rise" if SCAN_FLOP.match(KIT_CELL.match(master).group(1)).group(1) == "H" else "fall"
            port, clock_inversions = clock_source(netlist, connections.get("CLK"))
            if port != clock:
                error = f"chain {index}: {name} is clocked from {port or 'no port'}, not {clock}"
                break
            if clock_inversions % 2:
                edge = "fall" if edge == "rise" else "rise"
            flops.append((name, edge))
            inversions += 1
            net = connections.get("QN")
            if net is None:
                error = f"chain {index}: {name} has no QN connection"
                break
        if error:
            problems.append(error)
            continue
        chains.append({"index": index, "clock": clock, "flops": flops, "parity": inversions % 2})

    scan_flops = [name for name, (master, _) in netlist.instances.items()
                  if KIT_CELL.match(master) and SCAN_FLOP.match(KIT_CELL.match(master).group(1))]
    off_chain = sorted(set(scan_flops) - on_chain)
    if not problems and off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    return chains, problems, len(scan_flops)


# Scan input bit n is driven 3/4 of a period after rising edge n and scan_out is sampled just
# before that. In quarter periods a rising edge falls on 4c and a falling edge on 4c + 2.
# A lock-up latch, open while the clock is low, hands on at the falling edge the bit that it held
# from before the rising edge, so it counts as a rising-edge stage that stores nothing of its own.
def shift_latency(flops):
    arrival = 3
    junctions = 0
    previous = None
    for _, edge in flops:
        phase = 2 if edge == "fall" else 0
        arrival = arrival + 1 + (phase - arrival - 1) % 4
        if previous == "rise" and edge == "fall":
            junctions += 1
        previous = edge
    cycles = 0
    while 4 * cycles + 3 <= arrival:
        cycles += 1
    return cycles, junctions


def stored(chain):
    return sum(1 for _, edge in chain["flops"] if edge != "lockup")


def write_chain_header(chains, out_dir):
    ordered = sorted(chains, key=lambda chain: chain["index"], reverse=True)

    def vector(values, width):
        return "{" + ", ".join(f"{width}'d{value}" for value in values) + "}"

    lines = [
        f"localparam logic [255:0] CHAIN_FLOPS = {vector([stored(chain) for chain in ordered], 32)};",
        f"localparam logic [255:0] CHAIN_LATENCY = "
        f"{vector([shift_latency(chain['flops'])[0] for chain in ordered], 32)};",
        f"localparam logic [7:0] CHAIN_PARITY = {vector([chain['parity'] for chain in ordered], 1)};",
        f"localparam logic [7:0] CHAIN_ON_PCLK = "
        f"{vector([int(chain['clock'] == 'pclk') for chain in ordered], 1)};",
        f"localparam int MAX_LATENCY = {max(shift_latency(chain['flops'])[0] for chain in chains)};",
        "",
    ]
    (out_dir / "scan_chains.svh").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(
        description="Prepares a placed or routed netlist for gate-level simulation with the kit's cell models.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the simulation netlist and wrappers")
    parser.add_argument("--chains", action="store_true", help="trace the eight scan chains too")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()
    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        ports = kit_ports(arguments.models)
        netlist = Netlist(arguments.netlist)
        netlist.bind(ports)
        masters = write_simulation_netlist(netlist, ports, out_dir, arguments.models)
        print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances of {masters} masters")

        if arguments.chains:
            chains, problems, scan_flops = trace_chains(netlist)
            for problem in problems:
                print(f"FAIL trace: {problem}")
            if problems:
                return 1
            print(f"{scan_flops} scan flops, all on the eight chains")
            print("chain  clock  flops  rising  falling  rise-to-fall  inversion  shift cycles")
            for chain in chains:
                flops = chain["flops"]
                rising = sum(1 for _, edge in flops if edge == "rise")
                falling = sum(1 for _, edge in flops if edge == "fall")
                cycles, junctions = shift_latency(flops)
                print(f"{chain['index']:5}  {chain['clock']:5}  {stored(chain):5}  {rising:6}  "
                      f"{falling:7}  {junctions:12}  {'odd' if chain['parity'] else 'even':9}  {cycles:12}")
            write_chain_header(chains, out_dir)
            misordered = 0
            for chain in chains:
                junctions = shift_latency(chain["flops"])[1]
                if junctions:
                    misordered += 1
                    print(f"FAIL chain {chain['index']}: {junctions} falling-edge flops follow a rising-edge flop. "
                          "Each takes its predecessor's new bit in the same shift cycle, so it cannot be "
                          "loaded on its own, and the predecessor's captured bit is lost at unload.")
            if misordered:
                return 1
    except (Failure, OSError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
