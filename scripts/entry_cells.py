"""Counts the cells of a netlist that serve chosen entries of the connection update's write buffer.

Usage: entry_cells.py NETLIST ENTRY...

The registers are counted by name: wb_data, wb_id, wb_valid, c1_wb_hit and c1_wb_written of each
chosen entry, and every wb_older bit whose row or column is a chosen entry. Synthesis names no gate,
so the gates are counted from the netlist's connections, stopping at registers, macros and ports:

- write side: a gate whose loads all end at data pins of the chosen registers
- search side: a gate whose inputs come from chosen registers and from no register of another entry

A gate that merges the chosen entries with another entry (an OR tree over all entries, say) serves
both and is not counted, so the gate figure is a lower bound. Scan links are not followed. Exits 1
when no register of a chosen entry is found.
"""
import re
import sys
from collections import Counter, defaultdict

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
DATA_PINS = {"D", "SETN", "RESETN"}
ENTRY_ARRAY = re.compile(r"^u_conn_update/(wb_data|wb_id|wb_valid|wb_older|c1_wb_hit|c1_wb_written)\[(\d+)\]")
WIDTH = {"wb_data": 128, "wb_id": 9, "wb_valid": 1, "c1_wb_hit": 1, "c1_wb_written": 1}
DEPTH = 16

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def entries_of(name):
    match = ENTRY_ARRAY.match(name)
    if not match:
        return None
    array, index = match.group(1), int(match.group(2))
    if array == "wb_older":
        return {index // DEPTH, index % DEPTH}
    return {index // WIDTH[array]}


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = []
        for pin, expression in CONNECTION.findall(pins):
            for net in expression.strip().strip("{}").split(","):
                net = net.strip()
                if net:
                    connections.append((pin, net))
        cells[name] = (master, connections)
    return cells


def main(path, chosen):
    cells = read_netlist(path)
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections:
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_gate(name):
        master = cells[name][0]
        return "_ASAP7_75t_" in master and not REGISTER.match(master) and not master.startswith("TIE")

    chosen_registers = set()
    other_registers = set()
    for name, (master, connections) in cells.items():
        entries = entries_of(name)
        if entries is None or not REGISTER.match(master):
            continue
        if entries & chosen:
            chosen_registers.add(name)
        else:
            other_registers.add(name)
    if not chosen_registers:
        print("entry cells: no register of entries {} in {}".format(sorted(chosen), path))
        return 1

    # search side, from the inputs of each gate
    source_memo = {}

    def sources(name):
        if name in source_memo:
            return source_memo[name]
        source_memo[name] = (False, False)
        from_chosen = False
        from_other = False
        for pin, net in cells[name][1]:
            if pin in OUTPUTS or net not in driver:
                continue
            upstream = driver[net]
            if upstream in chosen_registers:
                from_chosen = True
            elif upstream in other_registers:
                from_other = True
            elif is_gate(upstream):
                upstream_chosen, upstream_other = sources(upstream)
                from_chosen = from_chosen or upstream_chosen
                from_other = from_other or upstream_other
        source_memo[name] = (from_chosen, from_other)
        return source_memo[name]

    # write side, from the loads of each gate
    sink_memo = {}

    def sinks(name):
        if name in sink_memo:
            return sink_memo[name]
        sink_memo[name] = (False, True)
        to_chosen = False
        to_other = False
        for pin, net in cells[name][1]:
            if pin not in OUTPUTS:
                continue
            for load, load_pin in loads.get(net, []):
                if is_gate(load):
                    load_chosen, load_other = sinks(load)
                    to_chosen = to_chosen or load_chosen
                    to_other = to_other or load_other
                elif load in chosen_registers and load_pin in DATA_PINS:
                    to_chosen = True
                elif load in chosen_registers and load_pin in ("SI", "SE", "CLK"):
                    pass
                else:
                    to_other = True
            if net not in loads:
                to_other = True
        sink_memo[name] = (to_chosen, to_other)
        return sink_memo[name]

    sys.setrecursionlimit(100000)
    write_side = set()
    search_side = set()
    for name in cells:
        if not is_gate(name):
            continue
        to_chosen, to_other = sinks(name)
        if to_chosen and not to_other:
            write_side.add(name)
        from_chosen, from_other = sources(name)
        if from_chosen and not from_other:
            search_side.add(name)

    arrays = Counter(ENTRY_ARRAY.match(name).group(1) for name in chosen_registers)
    print("entries {}".format(", ".join(str(entry) for entry in sorted(chosen))))
    for array in ["wb_data", "wb_id", "wb_valid", "wb_older", "c1_wb_hit", "c1_wb_written"]:
        print("{:>8}  registers {}".format(arrays[array], array))
    print("{:>8}  registers".format(len(chosen_registers)))
    print("{:>8}  gates on the write side".format(len(write_side - search_side)))
    print("{:>8}  gates on the search side".format(len(search_side - write_side)))
    print("{:>8}  gates on both".format(len(write_side & search_side)))
    print("{:>8}  cells in all".format(len(chosen_registers) + len(write_side | search_side)))
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], {int(entry) for entry in sys.argv[2:]}))
