import argparse
import json
import os
import re
import sys

import gate_netlist
from gate_netlist import INVERTING, NON_INVERTING, SCAN_FLOP, NetlistError

# Chain clocks as the interface gives them.
SPECIFIED_CLOCK = {index: "core_clk" for index in range(8)}
SPECIFIED_CLOCK.update({8: "tapa_fclk", 9: "tapa_fclk", 10: "tapb_fclk", 11: "tapb_fclk", 12: "ring_clk"})
CLOCKS = ["core_clk", "tapa_fclk", "tapb_fclk", "ring_clk"]
SYNCHRONIZER_STAGE = re.compile(r"(^|/)u_\w*sync/stage1\b")
TIE_CELL = re.compile(r"^TIE(LO|HI)\w*_ASAP7_75t_(R|L|SL)$")


def scan_successors(graph, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters, with inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in graph.output_ports(net):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for instance, pin in graph.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif pin == "A" and (NON_INVERTING.match(instance.cell) or INVERTING.match(instance.cell)):
                step = 1 if INVERTING.match(instance.cell) else 0
                pending.append((graph.pin_net(instance, "Y"), inversions + step))
    return found


def clock_tie(graph, instance):
    """The tie cell that drives a flop's clock pin directly, or None."""
    net = graph.pin_net(instance, "CLK")
    driver = graph.drivers.get(net) if net is not None else None
    if driver is not None and TIE_CELL.match(driver[0].cell):
        return driver[0].name
    return None


def first_stages(graph, clock_of):
    """Registers whose data comes, through buffers and inverters alone, from a register of another clock."""
    stages = set()
    for instance in graph.netlist.instances:
        if "CLK" not in instance.pins or "D" not in instance.pins:
            continue
        data = graph.pin_net(instance, "D")
        if data is None:
            continue
        driver, _, _ = graph.source(data)
        if driver is None or "CLK" not in driver[0].pins:
            continue
        here = clock_of(instance)
        there = clock_of(driver[0])
        if here and there and here != there:
            stages.add(instance.name)
    return stages


def trace(graph):
    problems = []
    netlist = graph.netlist
    clocks = {}

    def clock_of(instance):
        if instance.name not in clocks:
            clocks[instance.name] = graph.clock_root(instance)
        return clocks[instance.name][0]

    scan_flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]
    ties = {instance.name: clock_tie(graph, instance) for instance in scan_flops}
    tied = {name for name, tie in ties.items() if tie}
    structural_stages = first_stages(graph, clock_of)
    named_stages = {instance.name for instance in netlist.instances
                    if "CLK" in instance.pins and SYNCHRONIZER_STAGE.search(instance.name)}
    stages = structural_stages | named_stages

    scan_in = sorted((bit for bit, kind in netlist.port_bits().items() if bit.startswith("scan_in[")),
                     key=lambda bit: int(bit[8:-1]))
    owner = {}
    chains = []
    for port in scan_in:
        index = int(port[8:-1])
        chain = {"index": index, "members": [], "problems": []}
        chains.append(chain)
        inversions = 0
        net = netlist.net(port)
        ended = False
        for _ in range(len(scan_flops) + 2):
            successors = scan_successors(graph, net)
            if len(successors) != 1:
                names = [item[1] if item[0] == "port" else item[1].name for item in successors]
                where = chain["members"][-1] if chain["members"] else port
                if not successors:
                    chain["problems"].append(f"chain stops after {where}: it reaches no scan input and no scan_out port")
                else:
                    chain["problems"].append(f"chain forks after {where} into {', '.join(sorted(names)[:4])}")
                break
            kind, target, steps = successors[0]
            inversions += steps
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain["problems"].append(f"chain ends at {target}, not at scan_out[{index}]")
                chain["tail_port"] = target
                ended = True
                break
            if target.name in owner:
                chain["problems"].append(f"{target.name} is reached a second time (first on chain {owner[target.name]})")
                break
            owner[target.name] = index
            chain["members"].append(target.name)
            if target.name in tied:
                chain["problems"].append(f"{target.name} cannot shift, its clock is tied by {ties[target.name]}")
            inversions += 1
            net = graph.pin_net(target, "QN")
            if net is None:
                chain["problems"].append(f"{target.name} has no QN net")
                break
        if not ended and not chain["problems"]:
            chain["problems"].append("chain does not end")
        chain["length"] = len(chain["members"])
        chain["parity"] = inversions % 2

        # CLOCK DOMAIN
        domains = {}
        for name in chain["members"]:
            if name in tied:
                continue
            root, clock_inversions = graph.clock_root(graph.by_name[name])
            key = (root, clock_inversions % 2)
            domains.setdefault(key, []).append(name)
        if len(domains) == 1:
            (root, polarity), = domains.keys()
            chain["clock"] = root or "unknown"
            if root is None:
                chain["problems"].append("its clock is not traced to a clock port")
            if polarity:
                chain["problems"].append("it shifts on the falling clock edge")
        elif domains:
            chain["clock"] = "mixed"
            spread = ", ".join(f"{len(names)} on {root}{' inverted' if polarity else ''}"
                               for (root, polarity), names in sorted(domains.items(), key=lambda item: str(item[0])))
            chain["problems"].append(f"members on more than one clock: {spread}")
        else:
            chain["clock"] = "none"
        specified = SPECIFIED_CLOCK.get(index)
        if chain["clock"] in CLOCKS and specified and chain["clock"] != specified:
            chain["problems"].append(f"clocked by {chain['clock']}, the interface gives {specified}")

        # SYNCHRONIZERS
        on_chain = [name for name in chain["members"] if name in stages]
        if chain["members"] and chain["members"][-1] in stages:
            chain["problems"].append(f"chain ends on the synchronizer first stage {chain['members'][-1]}")
        elif on_chain:
            chain["problems"].append(f"{len(on_chain)} synchronizer first stages on the chain, such as {on_chain[0]}")

    # COVERAGE OF THE SCAN FLOPS
    # A flop whose clock pin a tie cell drives (a spare) belongs on no chain. Any other clock, whatever
    # the flop's name, puts it on one.
    left_out = sorted(name for name in tied if name not in owner)
    missing = [instance.name for instance in scan_flops if instance.name not in owner and instance.name not in tied]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if len(scan_in) != 13:
        problems.append(f"{len(scan_in)} scan_in ports, the interface gives 13")
    plain_stages = [name for name in stages if not SCAN_FLOP.match(graph.by_name[name].cell)]
    return {
        "scan_flops": len(scan_flops),
        "tied_clock": len(left_out),
        "tied_clock_examples": left_out[:5],
        "first_stages": len(stages),
        "first_stages_plain": len(plain_stages),
        "first_stages_unnamed": sorted(structural_stages - named_stages)[:5],
        "chains": chains,
        "problems": problems,
    }


def write_include(result, path):
    chains = sorted(result["chains"], key=lambda chain: chain["index"])
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["parity"]) for chain in chains)
    domains = ", ".join(str(CLOCKS.index(chain["clock"]) if chain["clock"] in CLOCKS else -1) for chain in chains)
    with open(path, "w") as stream:
        stream.write("// Written by scripts/scan_trace.py from the traced netlist.\n")
        stream.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        stream.write(f"localparam bit CHAIN_PARITY [CHAIN_COUNT] = '{{{parities}}};\n")
        stream.write(f"localparam int CHAIN_DOMAIN [CHAIN_COUNT] = '{{{domains}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a layout netlist, traced through SI and QN.")
    parser.add_argument("netlist")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--include", help="write the testbench's chain parameters here")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    options = parser.parse_args()
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        _, graph = gate_netlist.load(options.netlist, project, options.flow_home)
        result = trace(graph)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"trace FAIL: {error}")
        return 1

    failed = bool(result["problems"])
    for chain in sorted(result["chains"], key=lambda chain: chain["index"]):
        verdict = "FAIL" if chain["problems"] else "ok"
        failed = failed or bool(chain["problems"])
        print(f"trace chain {chain['index']:2d} {chain['clock']:<9} length {chain['length']:5d} "
              f"parity {chain['parity']} {verdict}")
        for problem in chain["problems"]:
            print(f"trace chain {chain['index']:2d}: {problem}")
    for problem in result["problems"]:
        print(f"trace: {problem}")
    example = f", such as {result['tied_clock_examples'][0]}" if result["tied_clock"] else ""
    print(f"trace: {result['tied_clock']} scan flops with a tied clock left out{example}")
    total = sum(chain["length"] for chain in result["chains"])
    print(f"trace: {result['scan_flops']} scan flops, {total} on chains, "
          f"{result['first_stages']} synchronizer first stages, reset synchronizers included "
          f"({result['first_stages_plain']} plain flops)")
    if result["first_stages_unnamed"]:
        print("trace: first stages found by structure alone: " + ", ".join(result["first_stages_unnamed"]))

    if options.json:
        with open(options.json, "w") as stream:
            json.dump(result, stream, indent=1)
    if options.include and not failed:
        write_include(result, options.include)
    print(f"trace {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
