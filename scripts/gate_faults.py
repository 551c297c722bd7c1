import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def load(path, models):
    netlist = gate_netlist.Netlist(path)
    netlist.bind(gate_netlist.kit_ports(models))
    return netlist


def statement_span(netlist, name):
    master = netlist.instances[name][0]
    found = re.search(r"(?m)^\s*" + re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(", netlist.text)
    if not found:
        raise SystemExit(f"instance {name} not found in the text")
    return found.start(), netlist.text.index(";", found.start())


def reconnect(netlist, name, pin, net):
    # an escaped identifier ends at white space
    if net.startswith("\\"):
        net += " "
    start, end = statement_span(netlist, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})",
                               netlist.text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return netlist.text[:start] + statement + netlist.text[end:]


def chain_flop(netlist, chain, position):
    chains, problems, _ = gate_netlist.trace_chains(netlist)
    if problems:
        raise SystemExit("the input's chains do not trace: " + problems[0])
    flops = next(found for found in chains if found["index"] == chain)["flops"]
    return [name for name, _ in flops], flops[position][0]


def flop_behind(netlist, port):
    net = port
    for _ in range(20):
        name, pin = netlist.drivers[net][0]
        connections = netlist.instances[name][1]
        if pin == "QN":
            return name
        net = connections["A"]
    raise SystemExit(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description="Writes a faulty copy of a netlist or of the RTL.")
    parser.add_argument("fault", choices=["scan-in-moved", "scan-enable-low", "output-hold", "rtl-reset"])
    parser.add_argument("source", help="netlist, or the RTL folder for rtl-reset")
    parser.add_argument("out", help="faulty netlist, or a folder for rtl-reset")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=600)
    parser.add_argument("--port", default="inst0_valid")
    parser.add_argument("--models", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                / "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()
    out = Path(arguments.out)

    if arguments.fault == "rtl-reset":
        out.mkdir(parents=True, exist_ok=True)
        for file in json.loads((ROOT / "design.json").read_text())["files"]:
            shutil.copy(Path(arguments.source) / Path(file).name, out / Path(file).name)
        bridge = out / "apb_bridge.sv"
        text = bridge.read_text()
        reset_term = "      apb_pslverr <= 1'b0;\n"
        if reset_term not in text:
            raise SystemExit("apb_bridge.sv has no apb_pslverr reset term")
        bridge.write_text(text.replace(reset_term, "", 1))
        print(f"{bridge}: apb_pslverr reset term dropped")
        return 0

    netlist = load(arguments.source, arguments.models)
    if arguments.fault == "scan-in-moved":
        names, victim = chain_flop(netlist, arguments.chain, arguments.position)
        earlier = names[arguments.position - 2]
        text = reconnect(netlist, victim, "SI", netlist.instances[earlier][1]["QN"])
        print(f"chain {arguments.chain}: SI of {victim} (flop {arguments.position}) moved to the QN of {earlier}")
    elif arguments.fault == "scan-enable-low":
        _, victim = chain_flop(netlist, arguments.chain, arguments.position)
        text = reconnect(netlist, victim, "SE", "1'b0")
        print(f"chain {arguments.chain}: SE of {victim} (flop {arguments.position}) tied low")
    else:
        victim = flop_behind(netlist, arguments.port)
        output = netlist.instances[victim][1]["QN"]
        text = reconnect(netlist, victim, "D", "fault_hold")
        text = text.replace(" wire ", " wire fault_hold;\n wire ", 1)
        if output.startswith("\\"):
            output += " "
        text = text.rstrip().removesuffix("endmodule") + \
            f" INVx1_ASAP7_75t_R fault_hold_inverter (.A({output}),\n    .Y(fault_hold));\nendmodule\n"
        print(f"{arguments.port}: {victim} now holds its own value, so no reset reaches it")
    Path(out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
