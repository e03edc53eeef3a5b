"""Merge two extractions of the same netlist: write the base SPEF file with the *D_NET sections of
the nets listed in a file (one name to a line) taken from a second SPEF file instead. The taken
sections name their nets and pins in full, since the two files number their names differently.
OpenSTA's read_spef replaces all parasitics of a corner, so the two cannot be read one after the
other."""
import argparse
import re
import sys

INDEX = re.compile(r"\*(\d+)")


def plain(name):
    # The database escapes some brackets in its names, and SPEF escapes others.
    return name.replace("\\", "")


def sections(path):
    """Name map, and the lines of the file split into the part before the first *D_NET and one
    list of lines for each *D_NET section, with the net's plain name."""
    names = {}
    head = []
    nets = []
    with open(path) as stream:
        in_map = False
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index[1:]] = name.strip()
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = names.get(token[1:], token) if token.startswith("*") else token
                nets.append((plain(name), [line]))
            elif nets:
                nets[-1][1].append(line)
            else:
                head.append(line)
    return names, head, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("nets")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.nets) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip()}
    _, head, base_nets = sections(args.base)
    other_names, _, other_nets = sections(args.other)
    taken = {name: lines for name, lines in other_nets if name in wanted}
    replaced = sum(1 for name, _ in base_nets if name in wanted)
    missing = sorted(wanted - set(taken))
    if missing or replaced != len(wanted):
        sys.exit(f"clock spef: of {len(wanted)} nets, {len(missing)} are not in {args.other} "
                 f"(for example {', '.join(missing[:3])}) and {len(wanted) - replaced} not in {args.base}")

    def expand(match):
        name = other_names.get(match.group(1))
        if name is None:
            sys.exit(f"clock spef: *{match.group(1)} is not in the name map of {args.other}")
        return name

    with open(args.out, "w") as out:
        out.writelines(head)
        for name, lines in base_nets:
            if name in wanted:
                out.writelines(INDEX.sub(expand, line) for line in taken[name])
            else:
                out.writelines(lines)
    print(f"clock spef: {len(taken)} nets of {args.base} taken from {args.other} into {args.out}")


if __name__ == "__main__":
    main()
