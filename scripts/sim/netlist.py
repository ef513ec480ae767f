import re

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)(\[(\d+)(?::(\d+))?\])?|([{},])")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
# the top's scan port gates: an AND of the chain (pin A) with scan_en, which
# passes the chain in shift
SCAN_GATE = re.compile(r"^scan_(in|out)_gate_\d+$")
AND_GATE = re.compile(r"^AND2")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.alias = {}
        self.loads = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def bits(self, text):
        """Net bits of a connection or assignment, most significant first."""
        result = []
        for match in TOKEN.finditer(text):
            escaped, constant, name, index, high, low = match.groups()[:6]
            if escaped:
                result.append(escaped)
            elif constant:
                width = int(constant.split("'")[0])
                result += [f"const:{constant}:{i}" for i in range(width)]
            elif name and index and low is not None:
                step = -1 if int(high) >= int(low) else 1
                result += [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
            elif name and index:
                result.append(f"{name}[{high}]")
            elif name and name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{i}]" for i in range(high, low + step, step)]
            elif name:
                result.append(name)
        return result


def parse(paths):
    """Modules of structural netlists, each net bit with the instance pins on it."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] == "endmodule":
                module = None
                words = words[1].split(None, 1) if len(words) > 1 else []
                if not words:
                    continue
            if words[0] == "module":
                module = Module(words[1].split("(")[0].strip())
                modules[module.name] = module
                continue
            if module is None:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                declaration = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, high, low, names = declaration.groups()
                for name in module.bits(names) if high is None else [n.strip().lstrip("\\") for n in names.split(",")]:
                    if high is not None:
                        module.vectors[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                for a, b in zip(module.bits(left), module.bits(right)):
                    module.join(a, b)
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, body = match[1], match[2].strip().lstrip("\\"), match[3]
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin[1]] = module.bits(pin[2])
            module.instances[name] = (master, pins)

    # port bits, and each net's pins once the aliases are known
    for module in modules.values():
        module.port_bits = {}
        for name, kind in module.ports.items():
            for bit in module.bits(name):
                module.port_bits[bit] = kind
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    port_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    module.loads.setdefault(module.find(bit), []).append((name, pin, port_bit))
        module.port_of = {}
        for bit, kind in module.port_bits.items():
            module.port_of.setdefault(module.find(bit), []).append(bit)
    return modules


def next_stages(modules, module, net, in_prefix, out_prefix):
    """Every scan input reached from a net through buffers, inverters and scan port gates.

    Returns (kind, where, inversions) for each: kind "flop" (an SI pin), "child" (an input of a
    lower level's instance whose name starts with in_prefix) or "port" (an output port whose
    name starts with out_prefix).
    """
    found = []
    pending = [(module.find(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in module.port_of.get(net, []):
            if module.port_bits[bit] == "output" and bit.startswith(out_prefix + "["):
                found.append(("port", bit, inversions))
        for instance, pin, port_bit in module.loads.get(net, []):
            master, pins = module.instances[instance]
            if master in modules:
                if modules[master].port_bits.get(port_bit) == "input" and port_bit.startswith(in_prefix + "["):
                    found.append(("child", (instance, port_bit), inversions))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif ((BUFFER.match(master) or INVERTER.match(master)) and pin == "A") or \
                    (AND_GATE.match(master) and SCAN_GATE.match(instance.lstrip("\\")) and pin == "A"):
                for output in pins.get("Y", []):
                    pending.append((module.find(output), inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace(modules, module_name, start_bit, in_prefix="scan_in", out_prefix="scan_out", cache=None):
    """Follow one chain from an input port bit to an output port bit.

    Returns a dict with the end port bit, the flops in order (with their level), the number of
    inversions, the flops that each level holds (module, its own start bit, count), and an error
    text when the chain does not reach a single end.
    """
    cache = {} if cache is None else cache
    key = (module_name, start_bit)
    if key in cache:
        return cache[key]
    module = modules[module_name]
    result = {"end": None, "flops": [], "inversions": 0, "error": None, "segments": []}
    own = 0
    net = start_bit
    visited = set()
    while True:
        stages = next_stages(modules, module, net, in_prefix, out_prefix)
        if len(stages) != 1:
            where = result["flops"][-1][1] if result["flops"] else start_bit
            result["error"] = (f"{module_name}: after {where} the chain reaches "
                               f"{len(stages)} scan inputs instead of one")
            break
        kind, where, inversions = stages[0]
        result["inversions"] += inversions
        if kind == "port":
            result["end"] = where
            break
        if kind == "flop":
            if where in visited:
                result["error"] = f"{module_name}: the chain from {start_bit} loops at {where}"
                break
            visited.add(where)
            result["flops"].append((module_name, where))
            own += 1
            result["inversions"] += 1
            net = module.instances[where][1]["QN"][0]
        else:
            instance, port_bit = where
            master = module.instances[instance][0]
            inner = trace(modules, master, port_bit, in_prefix, out_prefix, cache)
            result["flops"] += [(level, f"{instance}/{flop}") for level, flop in inner["flops"]]
            result["inversions"] += inner["inversions"]
            result["segments"] += inner["segments"]
            if inner["error"]:
                result["error"] = inner["error"]
                break
            name, index = re.match(r"(\w+)\[(\d+)\]", inner["end"]).groups()
            bits = module.instances[instance][1][name]
            net = bits[len(bits) - 1 - int(index)]
    result["segments"].insert(0, (module_name, start_bit, own))
    cache[key] = result
    return result
