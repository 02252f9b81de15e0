import sys

UNITS = {"FF": 1.0, "PF": 1000.0}


def net_caps(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                caps[name] = float(words[2]) * scale
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if scale is None or not caps:
        sys.exit(f"spef_compare: {path} has no unit or no net")
    return caps


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


# ratio: the share of nets whose extracted wire lies at or above (scale x estimate) sets the scale
# shift: the largest change of wire capacitance, in fF, of the given share of the nets that both files hold
# either over the nets of a list, when one is given
def main(mode, extracted_path, other_path, share, sample_path=None):
    share = float(share)
    extracted = net_caps(extracted_path)
    other = net_caps(other_path)
    names = extracted
    if sample_path:
        with open(sample_path) as sample:
            names = [line.strip().replace("\\", "") for line in sample if line.strip()]
    common = [name for name in names if name in extracted and name in other and extracted[name] > 0 and other[name] > 0]
    if len(common) < 100:
        sys.exit(f"spef_compare: only {len(common)} nets in both files")
    if mode == "ratio":
        ratios = [extracted[name] / other[name] for name in common]
        print(f"nets {len(common)} median {percentile(ratios, 0.5):.3f} scale {percentile(ratios, 1.0 - share):.3f}")
    elif mode == "shift":
        shifts = [abs(extracted[name] - other[name]) for name in common]
        print(f"nets {len(common)} median {percentile(shifts, 0.5):.3f} shift {percentile(shifts, share):.3f}")
    else:
        sys.exit(f"spef_compare: unknown mode {mode}")


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: spef_compare.py ratio|shift EXTRACTED OTHER SHARE [NET_LIST]")
    main(*sys.argv[1:])
