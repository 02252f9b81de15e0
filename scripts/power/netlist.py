import collections
import re


def plain(name):
    return name.replace("\\", "").strip()


def read_directions(paths):
    """Output pins of every module in the cell models and the memory and clock-gate models."""
    outputs = collections.defaultdict(set)
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"module\s+(\w+)\s*(?:#\(.*?\))?\s*\((.*?)\);(.*?)endmodule", text, re.S):
            name, header, body = module.groups()
            for declaration in re.finditer(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                           header + body):
                outputs[name].add(declaration.group(1))
    return outputs


def read_netlist(path):
    """Instances with each pin bit's net, the assigns and the ports of a flat structural netlist."""
    text = open(path).read()
    instances = {}
    aliases = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                ports[f"{name}[{bit}]"] = direction
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        stripped = statement.strip()
        if not stripped or stripped.startswith(("input", "output", "wire", "endmodule", "//")):
            continue
        if stripped.startswith("assign"):
            left, right = stripped[len("assign"):].split("=")
            aliases[plain(left)] = plain(right)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", stripped, re.S)
        if not match:
            raise ValueError(f"unparsed statement in {path}: {stripped[:120]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|(?:\\\S+)|[^()\s]*)\s*\)", connections):
            if not value:
                continue
            if value.startswith("{"):
                nets = [plain(net) for net in re.findall(r"\\\S+|[^\s,{}]+", value[1:-1])]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = plain(value)
        instances[name] = (master, pins)
    return instances, aliases, ports
