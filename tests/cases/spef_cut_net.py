"""A SPEF with one net cut: copies SPEF to OUT without the *RES section of the first
net that has a driver, at least two loads and resistors, and writes that net's name
to OUT.net. flow/spef_opens.py must then report the net as open.

usage: spef_cut_net.py SPEF OUT
"""
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    names = {}
    cut = None
    with open(source) as spef, open(target, "w") as out:
        block = None
        for line in spef:
            fields = line.split()
            if fields[:1] == ["*D_NET"] and cut is None:
                block = [line]
                continue
            if block is not None:
                block.append(line)
                if fields[:1] != ["*END"]:
                    continue
                text = "".join(block)
                lines = [entry.split() for entry in block]
                drivers = sum(1 for f in lines if f[:1] == ["*I"] and f[2:3] == ["O"])
                loads = sum(1 for f in lines if f[:1] == ["*I"] and f[2:3] == ["I"])
                has_res = any(f[:1] == ["*RES"] for f in lines)
                if cut is None and drivers == 1 and loads >= 2 and has_res:
                    cut = block[0].split()[1]
                    keep, skip = [], False
                    for entry in block:
                        head = entry.split()[:1]
                        if head == ["*RES"]:
                            skip = True
                            continue
                        if head == ["*END"]:
                            skip = False
                        if not skip:
                            keep.append(entry)
                    text = "".join(keep)
                out.write(text)
                block = None
                continue
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            out.write(line)
    if cut is None:
        print(f"no net to cut in {source}")
        return 1
    with open(target + ".net", "w") as name_file:
        name_file.write(names.get(cut, cut) + "\n")
    print(f"cut net {names.get(cut, cut)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
