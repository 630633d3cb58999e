import argparse
import re
from collections import defaultdict

import settings

LANE = 1.08   # height of the strips that a chain sweeps in turn, four rows


def read_places(path):
    flops, gates = [], []
    with open(path) as stream:
        for line in stream:
            kind, name, x, y = line.split()
            (flops if kind == "flop" else gates).append((name, float(x), float(y)))
    return flops, gates


def sweep(flops, upward):
    """Order flops strip by strip, turning at each strip's end."""
    def key(flop):
        strip = int(flop[2] // LANE)
        order = strip if upward else -strip
        return (order, flop[1] if strip % 2 == 0 else -flop[1])
    return sorted(flops, key=key)


def chains_by_column(flops, count):
    """Split the flops west to east into count columns of equal length."""
    ordered = sorted(flops, key=lambda flop: (flop[1], flop[2]))
    size, extra = divmod(len(ordered), count)
    columns, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        columns.append(ordered[start:end])
        start = end
    return columns


def stitch(column, first_stage):
    """Up the west half of a column from its scan_in pin and down the east half to its scan_out pin."""
    middle = len(column) // 2
    by_x = sorted(column, key=lambda flop: flop[1])
    chain = sweep(by_x[:middle], True) + sweep(by_x[middle:], False)
    return keep_off_end([flop[0] for flop in chain], first_stage)


def keep_off_end(names, first_stage):
    """A synchronizer's first stage may not end a chain: swap it with the nearest flop before it."""
    if names and first_stage.search(names[-1]):
        for index in range(len(names) - 2, -1, -1):
            if not first_stage.search(names[index]):
                names[index], names[-1] = names[-1], names[index]
                break
    return names


def read_leaves(path):
    """Chain, name and clock path (root first) of every scan flop, in chain order."""
    chains = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            index, name, *drivers = line.split()
            chains[int(index)].append((name, drivers))
    return chains


def along_tree(chain, first_stage):
    """Order a chain's flops by a walk of the clock tree, taking the branches below each buffer in
    the order in which the chain first reached them."""
    first = {}
    for position, (name, drivers) in enumerate(chain):
        for depth in range(1, len(drivers) + 1):
            first.setdefault(tuple(drivers[:depth]), position)

    def key(item):
        position, (name, drivers) = item
        return [first[tuple(drivers[:depth])] for depth in range(1, len(drivers) + 1)] + [position]

    ordered = sorted(enumerate(chain), key=key)
    return keep_off_end([name for position, (name, drivers) in ordered], first_stage)


def write_chains(stream, chains):
    stream.write("set scan_chain_list {\n")
    for index, names in enumerate(chains):
        stream.write(f"  {{{index} {{{' '.join('{' + name + '}' for name in names)}}}}}\n")
    stream.write("}\n")


def tree(sinks, fanout, prefix):
    """Buffers over sinks by halving along the longer side until each group fits the fanout."""
    levels = []
    level = 0
    while len(sinks) > fanout:
        groups = []

        def split(group):
            if len(group) <= fanout:
                groups.append(group)
                return
            xs = [sink[1] for sink in group]
            ys = [sink[2] for sink in group]
            axis = 1 if max(xs) - min(xs) >= max(ys) - min(ys) else 2
            group = sorted(group, key=lambda sink: sink[axis])
            half = len(group) // 2
            split(group[:half])
            split(group[half:])

        split(sinks)
        buffers = []
        for index, group in enumerate(groups):
            name = f"{prefix}_{level}_{index}"
            x = sum(sink[1] for sink in group) / len(group)
            y = sum(sink[2] for sink in group) / len(group)
            levels.append((name, x, y, [sink[0] for sink in group], level == 0))
            buffers.append((name, x, y))
        sinks = buffers
        level += 1
    return levels, [sink[0] for sink in sinks]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--places", help="placed flops and clock gates, for the first stitch")
    source.add_argument("--leaves", help="chains with the clock path of each flop, to stitch again along the tree")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    config = settings.load(args.settings)
    count = int(config["scan_chains"])
    fanout = int(config["scan_en_fanout"])
    first_stage = re.compile("|".join(re.escape(word) for word in config["sync_first_stage"].split()))

    if args.leaves:
        chains = read_leaves(args.leaves)
        if sorted(chains) != list(range(count)):
            raise SystemExit(f"scan: {args.leaves} holds chains {sorted(chains)}, not {count}")
        ordered = [along_tree(chains[index], first_stage) for index in range(count)]
        with open(args.tcl, "w") as stream:
            write_chains(stream, ordered)
        links = sum(len(names) - 1 for names in ordered)
        leaves = {name: drivers for index in range(count) for name, drivers in chains[index]}
        shared = sum(1 for names in ordered for a, b in zip(names, names[1:]) if leaves[a][-1] == leaves[b][-1])
        print(f"scan: {count} chains stitched again along the clock tree, {shared} of {links} links within a leaf")
        return

    flops, gates = read_places(args.places)
    columns = chains_by_column(flops, count)
    with open(args.tcl, "w") as stream:
        write_chains(stream, [stitch(column, first_stage) for column in columns])

        levels, roots = tree(flops + gates, fanout, "scan_en_buf")
        stream.write("set scan_en_buffers {\n")
        for name, x, y, sinks, leaf in levels:
            sink_list = " ".join("{" + sink + "}" for sink in sinks)
            stream.write(f"  {{{name} {x:.3f} {y:.3f} {int(leaf)} {{{sink_list}}}}}\n")
        stream.write("}\n")
        stream.write(f"set scan_en_roots {{{' '.join('{' + root + '}' for root in roots)}}}\n")

    lengths = [len(column) for column in columns]
    print(f"scan: {len(flops)} flops in {count} chains of {min(lengths)} to {max(lengths)}; "
          f"scan_en tree of {len(levels)} buffers over {len(flops)} flops and {len(gates)} clock gates, "
          f"{len(roots)} on the port")


if __name__ == "__main__":
    main()
