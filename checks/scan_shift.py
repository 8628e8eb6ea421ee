import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8


# a falling-edge register may stand at the head of a chain, marked by its clock as CLOCK/fall
# it takes scan_in half a cycle before the first rising-edge flop, so it adds no shift to the chain
def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    labels = {}
    with open(path) as lines:
        header = lines.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in lines:
            chain, position, clock, instance = line.split()
            chain = int(chain)
            if int(position) != len(chains[chain]):
                sys.exit(f"{path}: chain {chain} skips to position {position}")
            if clock.endswith("/fall") and int(position) != 0:
                sys.exit(f"{path}: chain {chain} has a falling-edge flop at position {position}, not at its head")
            chains[chain].append(instance.replace("\\", ""))
            labels[(chain, int(position))] = clock
            clocks[chain] = clock.split("/")[0]
    if sorted(chains) != list(range(CHAIN_COUNT)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains, clocks, labels


def has_head(labels, chain):
    return labels.get((chain, 0), "").endswith("/fall")


def escaped(name):
    return f"\\{name} "


def write_probes(chains, labels, path):
    stages = {chain: chains[chain][1:] if has_head(labels, chain) else chains[chain] for chain in range(CHAIN_COUNT)}
    longest = max(len(flops) for flops in stages.values())
    lengths = ", ".join(str(len(stages[chain])) for chain in range(CHAIN_COUNT))
    heads = ", ".join("1" if has_head(labels, chain) else "0" for chain in range(CHAIN_COUNT))
    with open(path, "w") as out:
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int LENGTH [{CHAIN_COUNT}] = '{{{lengths}}};\n")
        out.write(f"localparam bit HEAD [{CHAIN_COUNT}] = '{{{heads}}};\n")
        out.write(f"logic [LONGEST-1:0] flop_q [{CHAIN_COUNT}];\n")
        out.write(f"logic head_q [{CHAIN_COUNT}];\n\n")
        for chain in range(CHAIN_COUNT):
            if has_head(labels, chain):
                out.write(f"assign head_q[{chain}] = dut.{escaped(chains[chain][0])}.Q;\n")
            else:
                out.write(f"assign head_q[{chain}] = 1'b0;\n")
            for position, instance in enumerate(stages[chain]):
                out.write(f"assign flop_q[{chain}][{position}] = dut.{escaped(instance)}.Q;\n")
            for position in range(len(stages[chain]), longest):
                out.write(f"assign flop_q[{chain}][{position}] = 1'b0;\n")
    print(f"probes: {sum(len(flops) for flops in chains.values())} flops in {CHAIN_COUNT} chains, longest {longest} shifts")


def scan_input(netlist, instance):
    cell = re.search(re.escape(escaped(instance)) + r"\s*\((.*?)\);", netlist, re.S)
    if cell is None:
        sys.exit(f"no instance {instance} in the netlist")
    pin = re.search(r"\.SCD\((.*?)\)(?=,|\s*$)", cell.group(1), re.S)
    if pin is None:
        sys.exit(f"{instance} has no scan input")
    return cell.start(1) + pin.start(1), cell.start(1) + pin.end(1)


def reconnect(netlist, changes):
    # rewrite from the end so that earlier offsets hold
    spans = sorted(((scan_input(netlist, instance), net) for instance, net in changes), reverse=True)
    for (start, end), net in spans:
        netlist = netlist[:start] + net + netlist[end:]
    return netlist


def scan_net(netlist, instance):
    start, end = scan_input(netlist, instance)
    return netlist[start:end]


# swap: positions p and p+1 of a chain change places in the netlist, the list stays
# break: the scan input of position p is tied low
# list: positions p and p+1 change places in the list, the netlist stays
def make_fault(case, chains, netlist):
    kind, chain, position = case[0], int(case[1]), int(case[2])
    flops = chains[chain]
    if kind == "swap":
        first, second, after = flops[position], flops[position + 1], flops[position + 2]
        into_first = scan_net(netlist, first)
        from_first = scan_net(netlist, second)
        from_second = scan_net(netlist, after)
        netlist = reconnect(netlist, [(second, into_first), (first, from_second), (after, from_first)])
    elif kind == "break":
        netlist = reconnect(netlist, [(flops[position], "1'b0")])
    elif kind == "list":
        flops[position], flops[position + 1] = flops[position + 1], flops[position]
    else:
        sys.exit(f"unknown fault {kind}")
    return netlist


USAGE = "usage: scan_shift.py probes CHAINS OUT.svh | fault CASE CHAINS NETLIST OUT_DIR"


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "probes":
        chains, clocks, labels = read_chains(sys.argv[2])
        write_probes(chains, labels, sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "fault":
        case, chains_path, netlist_path, out_dir = sys.argv[2:]
        chains, clocks, labels = read_chains(chains_path)
        with open(netlist_path) as text:
            netlist = text.read()
        netlist = make_fault(case.split(), chains, netlist)
        with open(f"{out_dir}/netlist.v", "w") as out:
            out.write(netlist)
        with open(f"{out_dir}/scan_chains.txt", "w") as out:
            out.write("chain position clock instance\n")
            for chain in range(CHAIN_COUNT):
                for position, instance in enumerate(chains[chain]):
                    out.write(f"{chain} {position} {labels[(chain, position)]} {instance}\n")
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
