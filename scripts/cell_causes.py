"""Counts the placed standard cells of a layout by the step that put them there.

Usage: cell_causes.py SYNTH_NETLIST FINAL_DEF

Synthesis cells keep their names through the flow, so a cell of the DEF whose name is in the
synthesized netlist counts as synthesis, and the names that synthesis had and the DEF lacks are the
cells that repair removed. The others are told apart by the names that each step gives. Hold buffers
are followed through the cells after them, by the first load of each, to the register, SRAM or port
pin that they delay, and counted by the unit of that pin's cell and the pin. Taps, end caps, fill and decap cells are not counted. Exits 1 on a
cell that no rule places.
"""
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp|ENDCAP)")
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
RULES = [
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: re.match(r"^(input|output)\d+$", name)
        or re.match(r"^scan_(in|out)_buffer_\d+$", name)),
    ("clock trees", lambda name, master: name.startswith(("clkbuf_", "clkload", "core_trunk_", "stage_one_",
        "sram_clock_buffer_", "tapa_", "tapb_", "u_tapa_fifo_g_entry", "u_tapb_fifo_g_entry"))),
    ("setup and slew repair", lambda name, master: re.match(r"^(rebuffer|split|wire|load_slew|remap|clone|gate)\d*", name)),
]


def read_names(netlist):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    with open(path) as stream:
        text = stream.read()
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M):
        cells[unescape(match.group(1))] = match.group(2)
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[unescape(match.group(1))] = [(unescape(cell), pin) for cell, pin in pins]
    return cells, nets


def main(netlist, def_path):
    synthesized = read_names(netlist)
    cells, nets = read_def(def_path)
    standard = {name: master for name, master in cells.items()
                if "_ASAP7_75t_" in master and not PHYSICAL.match(master)}
    output_net = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            if pin in ("Y", "CON", "SN") and cell in standard and not REGISTER.match(standard[cell]):
                output_net[cell] = net

    counts = Counter()
    hold = Counter()
    repair = Counter()
    unknown = []
    for name, master in standard.items():
        if name in synthesized:
            counts["synthesis, kept"] += 1
            continue
        for label, rule in RULES:
            if rule(name, master):
                counts[label] += 1
                if label == "setup and slew repair":
                    repair[re.sub(r"\d+$", "", name)] += 1
                break
        else:
            unknown.append((name, master))
            continue
        if label == "hold buffers":
            cell = name
            for _ in range(64):
                loads = [(load, pin) for load, pin in nets.get(output_net.get(cell, ""), []) if load != cell]
                chained = [load for load, pin in loads if load in output_net]
                if chained:
                    cell = chained[0]
                    continue
                break
            if loads:
                load, pin = loads[0]
                if load == "PIN":
                    hold["port " + re.sub(r"\[\d+\]$", "", pin)] += 1
                elif "/" in load:
                    hold["{} {}".format(load.split("/")[0], re.sub(r"\[\d+\]$", "", pin))] += 1
                else:
                    hold["(no register reached)"] += 1
            else:
                hold["(no load)"] += 1
    removed = len(synthesized - set(standard))

    print("{:>8}  {}".format(len(synthesized), "synthesized cells"))
    print("{:>8}  {}".format(-removed, "removed by repair"))
    for label in ["synthesis, kept", "tie cells", "port buffers", "clock trees", "setup and slew repair", "hold buffers"]:
        print("{:>8}  {}".format(counts[label], label))
    for key, count in repair.most_common():
        print("{:>8}    repair: {}".format(count, key))
    for key, count in hold.most_common():
        print("{:>8}    hold: {}".format(count, key))
    print("{:>8}  {}".format(len(standard), "placed standard cells"))
    for name, master in unknown[:20]:
        print("unplaced by any rule: {} ({})".format(name, master))
    return 1 if unknown else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
