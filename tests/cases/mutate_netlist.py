import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import gate_netlist  # noqa: E402
import scan_trace  # noqa: E402
from gate_netlist import NetlistError  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def net_text(net):
    if net.startswith("\\"):
        return net + " "
    if net.startswith("'"):
        return "1'b" + net[1:]
    return net


def name_text(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def instance_text(instance, pins):
    connections = []
    for pin, bits in pins.items():
        if len(bits) == 1:
            connections.append(f".{pin}({net_text(bits[0])})")
        else:
            connections.append(f".{pin}({{{', '.join(net_text(bit) for bit in bits)}}})")
    return f"{instance.cell} {name_text(instance.name)} (" + ",\n    ".join(connections) + ");"


class Mutation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.changed = {}
        self.added = []

    def connect(self, instance, pin, net):
        pins = self.changed.setdefault(instance.name, (instance, dict(instance.pins)))[1]
        if pin not in pins:
            raise NetlistError(f"{instance.name} has no pin {pin}")
        pins[pin] = [net]

    def add(self, text):
        self.added.append(text)

    def write(self, path):
        pieces = []
        cursor = 0
        text = self.netlist.text
        for instance in self.netlist.instances:
            if instance.name in self.changed:
                pieces.append(text[cursor:instance.start])
                pieces.append(instance_text(*self.changed[instance.name]))
                cursor = instance.end
        tail = text[cursor:]
        end = tail.rfind("endmodule")
        pieces.append(tail[:end] + "".join(f" {line}\n" for line in self.added) + tail[end:])
        with open(path, "w") as stream:
            stream.write("".join(pieces))


def tie_low(mutation, name):
    mutation.add(f"wire {name}_net;")
    mutation.add(f"TIELOx1_ASAP7_75t_R {name} (.L({name}_net));")
    return f"{name}_net"


def spare_flop(mutation, clock, scan_in, scan_enable, scan_out=None):
    """A spare-named SDFHx1 whose other inputs a tie cell holds low."""
    tie = tie_low(mutation, "spare_99_tie1")
    pins = {"CLK": clock or tie, "D": tie, "SE": scan_enable or tie, "SI": scan_in or tie}
    connections = ", ".join(f".{pin}({net_text(net)})" for pin, net in pins.items())
    mutation.add(f"SDFHx1_ASAP7_75t_L spare_99_flop0 ({connections}, .QN({scan_out or ''}));")
    return tie


def cut_clear(mutation, graph, flop, reset):
    """Ties each pin in the input logic of flop that reset drives to its value out of reset."""
    stack = [graph.pin_net(flop, "D")]
    visited = set()
    cut = []
    while stack:
        net = stack.pop()
        driver = graph.drivers.get(net)
        if driver is None or driver[0].name in visited:
            continue
        gate = driver[0]
        visited.add(gate.name)
        if "D" in gate.pins or "CLK" in gate.pins:
            continue
        for pin, bits in gate.pins.items():
            if pin == driver[1] or len(bits) != 1:
                continue
            source, _, inversions = graph.source(graph.pin_net(gate, pin))
            if source is not None and source[0].name.startswith(reset):
                # The synchronizer's Q is 1 out of reset.
                high = (source[1] != "QN") != (inversions % 2 == 1)
                tie = f"cut_clear_tie{len(cut)}"
                if high:
                    mutation.add(f"wire {tie}_net;")
                    mutation.add(f"TIEHIx1_ASAP7_75t_R {tie} (.H({tie}_net));")
                    mutation.connect(gate, pin, f"{tie}_net")
                else:
                    mutation.connect(gate, pin, tie_low(mutation, tie))
                cut.append(f"{gate.name}/{pin} {int(high)}")
            else:
                stack.append(graph.pin_net(gate, pin))
    if not cut:
        raise NetlistError(f"no pin of the input logic of {flop.name} is driven by {reset}")
    return cut


def main():
    parser = argparse.ArgumentParser(description="Bad copies of a layout netlist for the gate-level checks.")
    parser.add_argument("kind", choices=["swap-chains", "break-link", "scan-enable", "hold-output",
                                         "clocked-spare", "tied-flop", "tied-spare", "tie-low", "cut-clear"])
    parser.add_argument("netlist")
    parser.add_argument("target")
    parser.add_argument("--port", default="rec_valid",
                        help="output whose flop holds itself (hold-output) or loses its clear (cut-clear)")
    parser.add_argument("--reset", default="u_core_reset_sync/rst_n_sync",
                        help="flop of the reset synchronizer whose clear is cut off (cut-clear)")
    parser.add_argument("--pin", help="INSTANCE/PIN that a tie cell holds low (tie-low)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    options = parser.parse_args()

    try:
        netlist, graph = gate_netlist.load(options.netlist, PROJECT, options.flow_home)
        mutation = Mutation(netlist)

        if options.kind == "hold-output":
            # The flop behind the port takes its own value back through an inverter, as a flop
            # whose reset was removed holds whatever it started with.
            driver, _, inversions = graph.source(netlist.net(options.port))
            if driver is None or driver[1] != "QN" or "D" not in driver[0].pins:
                raise NetlistError(f"{options.port} is not driven from a flop's QN")
            flop = driver[0]
            held = graph.pin_net(flop, "QN")
            mutation.add("wire hold_output_net;")
            mutation.add(f"INVx1_ASAP7_75t_R hold_output_inverter (.A({net_text(held)}), .Y(hold_output_net));")
            mutation.connect(flop, "D", "hold_output_net")
            change = f"{flop.name} (behind {options.port}) holds its own value"
        elif options.kind == "cut-clear":
            # Every pin of the flop's input logic that the reset synchronizer drives is tied to the
            # value it takes out of reset, so the flop never sees its synchronous clear.
            driver, _, _ = graph.source(netlist.net(options.port))
            if driver is None or "D" not in driver[0].pins:
                raise NetlistError(f"{options.port} is not driven from a flop")
            flop = driver[0]
            cut = cut_clear(mutation, graph, flop, options.reset)
            change = f"{flop.name} (behind {options.port}) loses its clear: {', '.join(cut)} tied off"
        elif options.kind == "tie-low":
            if not options.pin or "/" not in options.pin:
                raise NetlistError("tie-low needs --pin INSTANCE/PIN")
            name, pin = options.pin.rsplit("/", 1)
            if name not in graph.by_name:
                raise NetlistError(f"no instance {name}")
            mutation.connect(graph.by_name[name], pin, tie_low(mutation, "tie_low_mutation"))
            change = f"{options.pin} tied low"
        elif options.kind == "tied-spare":
            tie = spare_flop(mutation, None, None, None)
            change = f"spare_99_flop0 added on no chain, every input tied by {tie}"
        else:
            chains = {chain["index"]: chain for chain in scan_trace.trace(graph)["chains"]}

            def member(index, position):
                return graph.by_name[chains[index]["members"][position]]

            if options.kind == "swap-chains":
                # Two flops of chains on different clocks trade their scan inputs.
                first, second = member(0, 100), member(8, 100)
                first_in, second_in = graph.pin_net(first, "SI"), graph.pin_net(second, "SI")
                mutation.connect(first, "SI", second_in)
                mutation.connect(second, "SI", first_in)
                change = f"{first.name} (chain 0) and {second.name} (chain 8) trade scan inputs"
            elif options.kind == "break-link":
                flop = member(5, 200)
                mutation.connect(flop, "SI", tie_low(mutation, "broken_link_tie"))
                change = f"scan input of {flop.name} (chain 5, flop 200) tied low"
            elif options.kind == "clocked-spare":
                leaf = graph.pin_net(member(0, 100), "CLK")
                spare_flop(mutation, leaf, None, None)
                change = f"spare_99_flop0 added on no chain, clocked by the core_clk leaf net {leaf}"
            elif options.kind == "tied-flop":
                follower = member(5, 200)
                mutation.add("wire spare_99_flop0_out;")
                spare_flop(mutation, None, graph.pin_net(follower, "SI"), graph.pin_net(follower, "SE"),
                           "spare_99_flop0_out")
                mutation.connect(follower, "SI", "spare_99_flop0_out")
                change = f"spare_99_flop0, its clock tied, stitched into chain 5 before {follower.name} (flop 200)"
            else:
                flop = member(3, 600)
                mutation.connect(flop, "SE", tie_low(mutation, "scan_enable_tie"))
                change = f"scan enable of {flop.name} (chain 3, flop 600) tied low"

        mutation.write(options.target)
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"mutate_netlist FAIL: {error}")
        return 1
    print(f"mutate_netlist {options.kind}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
