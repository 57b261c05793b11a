"""Copy a DEF without the listed nets' wire paths on some layers.

The picture of a metal-only change draws the changed nets' new routes; the
wires that they keep from the release, on the layers that the change leaves
alone, are dropped from the copy that the picture reads.
"""
import argparse
import re
import sys


def stop(message):
    print(f"def-drop-layers: FAIL {message}")
    sys.exit(1)


def dropped(path, layers):
    """A DEF path lies on a dropped layer, or is a via whose name starts with one."""
    words = path.split()
    if not words:
        return False
    if words[0] in layers:
        return True
    return any(re.match(r"(?:%s)_" % "|".join(map(re.escape, layers)), word) for word in words[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="the nets, one a line, as the DEF names them")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers and via name prefixes to drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.nets) as source:
        nets = {line.strip() for line in source if line.strip()}
    if not nets:
        stop(f"no net in {args.nets}")
    seen = set()
    paths = 0
    with open(args.def_path) as source, open(args.out, "w") as target:
        section = False
        entry = []
        for line in source:
            fields = line.split()
            if fields[:1] == ["NETS"]:
                section = True
            elif fields[:2] == ["END", "NETS"]:
                section = False
            if not section or (not entry and (fields[:1] != ["-"] or fields[1] not in nets)):
                target.write(line)
                continue
            entry.append(line.rstrip("\n"))
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(part.strip() for part in entry)[:-1].rstrip()
            name = text.split()[1]
            seen.add(name)
            start = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
            if start is None:
                target.write(text + " ;\n")
                entry = []
                continue
            head, wiring = text[:start.start()], text[start.start():]
            kind = start.group(1)
            parts = [" ".join(part.split()) for part in
                     re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", " " + wiring) if part.strip()]
            kept = [part for part in parts if not dropped(part, args.layers)]
            paths += len(parts) - len(kept)
            if kept:
                target.write(f"{head}+ {kind} " + "\n      NEW ".join(kept) + " ;\n")
            else:
                target.write(f"{head.rstrip()} ;\n")
            entry = []
    if entry:
        stop("the DEF ends inside a net")
    missing = nets - seen
    if missing:
        stop(f"nets not in {args.def_path}: {' '.join(sorted(missing)[:5])}")
    print(f"def-drop-layers: {paths} paths of {len(nets)} nets dropped on {' '.join(args.layers)}")


if __name__ == "__main__":
    main()
