"""Write the part of a SPEF file that holds the named nets: its header, name map and ports, and
the *D_NET sections of the nets listed in a file, one name to a line."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.nets) as stream:
        # The database escapes some brackets in its names, and SPEF escapes others.
        wanted = {line.strip().replace("\\", "") for line in stream if line.strip()}
    names = {}
    kept = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        in_map = False
        keep = True
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            if line.startswith("*D_NET"):
                token = line.split()[1]
                keep = names.get(token, token.replace("\\", "")) in wanted
                kept += keep
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = True
    missing = len(wanted) - kept
    if missing:
        absent = sorted(wanted - set(names.values()))[:5]
        print("clock spef: not found, for example: " + ", ".join(absent))
    print(f"clock spef: {kept} of {len(wanted)} nets written to {args.out}")
    if kept == 0 or missing:
        sys.exit(f"clock spef: {missing} of the {len(wanted)} nets are not in {args.spef}")


if __name__ == "__main__":
    main()
