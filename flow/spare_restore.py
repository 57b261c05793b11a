"""Put back the kept wires on the frozen layers that the router took out.

The router treats the changed nets' kept wires as its own: it straightens
them on the free layers and drops a short bridge on a frozen layer that the
straight wire no longer needs. Each kept path on a frozen layer that is
missing from the routed net is written back into it, so the frozen masks
stay as released; the net then carries both the bridge and the router's wire
beside it.
"""
import argparse
import re
import sys

NET = re.compile(r"^    - (\S+)")


def stop(message):
    print(f"spare-restore: FAIL {message}")
    sys.exit(1)


def path_line(line):
    text = " ".join(line.split())
    if text.startswith("+ ROUTED "):
        text = "NEW " + text[len("+ ROUTED "):]
    return text if text.startswith("NEW ") else None


def frozen(text, layers):
    """A wire on a frozen layer, or a via whose cut layer is frozen."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    names = [word for word in words[2:] if word[0].isalpha() and word != "RECT"]
    if names:
        return names[0].split("_")[0] in layers
    return words[1] in layers


def read_nets(path):
    """Net name to the list of its path lines, from the NETS section."""
    nets = {}
    current = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = NET.match(line)
            if match:
                current = match.group(1)
                nets[current] = []
            if current is not None:
                text = path_line(line)
                if text:
                    nets[current].append(text.rstrip(" ;"))
            if line.rstrip().endswith(";"):
                current = None
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kept", required=True, help="the DEF with the kept wires, as routed from")
    parser.add_argument("--routed", required=True, help="the routed DEF, written again in place")
    parser.add_argument("--touched", required=True, help="the changed nets, a name a line")
    parser.add_argument("--layers", nargs="+", required=True, help="frozen wire and cut layers")
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.touched) if line.strip()]
    if not touched:
        stop(f"no net in {args.touched}")
    kept = read_nets(args.kept)
    routed = read_nets(args.routed)
    missing = {}
    for name in touched:
        if name not in kept or name not in routed:
            continue
        have = set(routed[name])
        lost = [text for text in kept[name] if frozen(text, args.layers) and text not in have]
        if lost:
            missing[name] = lost
    if not missing:
        print("spare-restore: no kept frozen path was taken out")
        return

    lines = open(args.routed).read().split("\n")
    out = []
    inside = False
    current = None
    routed_seen = False
    restored = 0
    for line in lines:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        match = NET.match(line) if inside else None
        if match:
            current = match.group(1)
            routed_seen = False
        if inside and current is not None and "+ ROUTED" in line:
            routed_seen = True
        if inside and current in missing and line.rstrip().endswith(";"):
            if not routed_seen:
                stop(f"net {current} has no routed wire to add to")
            out.append(line.rstrip()[:-1].rstrip())
            for text in missing[current]:
                out.append("      " + text)
                restored += 1
            out[-1] += " ;"
            current = None
            continue
        if inside and line.rstrip().endswith(";"):
            current = None
        out.append(line)
    if restored != sum(len(paths) for paths in missing.values()):
        stop(f"{restored} paths written back of {sum(len(paths) for paths in missing.values())}")
    with open(args.routed, "w") as target:
        target.write("\n".join(out))
    for name, paths in sorted(missing.items()):
        print(f"spare-restore: {name}: {len(paths)} frozen paths written back")


if __name__ == "__main__":
    main()
