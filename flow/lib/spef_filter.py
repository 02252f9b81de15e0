import sys


def unescape(name):
    return name.replace("\\", "")


def main(source, excluded_list, target):
    with open(excluded_list) as names:
        excluded = {unescape(line.strip()) for line in names if line.strip()}
    name_map = {}
    kept = dropped = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    name_map[words[0]] = unescape(words[1])
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                name = name_map.get(key, unescape(key))
                skipping = name in excluded
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(excluded) - dropped
    print(f"spef_filter: {kept} nets kept, {dropped} left out, {missing} listed nets not in the SPEF")
    if kept == 0:
        sys.exit("spef_filter: no net section found in " + source)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_filter.py SOURCE EXCLUDED_LIST TARGET")
    main(*sys.argv[1:])
