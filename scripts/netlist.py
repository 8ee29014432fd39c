import re
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def output_pins(model_files):
    """Output pin names of every module in the simulation models."""
    outputs = defaultdict(set)
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*(?:;|\)|$|,\s*(?:input|output|inout)\b)",
                             re.M)
    for path in model_files:
        for name, ports, body in header.findall(open(path).read()):
            for found in declaration.finditer(ports + ";\n" + body):
                for pin in found.group(1).split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        outputs[name].add(pin)
    return outputs


class Netlist:
    """Instances, pin connections and net aliases of one flat module."""

    def __init__(self, path):
        text = open(path).read()
        start = text.index(");") + 2
        body = text[start:]
        self.instances = {}
        self.aliases = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
        for master, name, pins in statement.findall(body):
            if master in KEYWORDS:
                continue
            nets = {}
            for pin, net in connection.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    # A bus pin joined to a concatenation, most significant bit first
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        nets[f"{pin}[{index}]"] = bit
                else:
                    nets[pin] = net
            self.instances[name.lstrip("\\")] = (master, nets)
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
            self.aliases[left.lstrip("\\")] = right.lstrip("\\")
        if not self.instances:
            raise ValueError(f"no instance found in {path}")

    def connections(self, outputs):
        """Driver of each net and the readers of each net, as (instance, pin)."""
        drivers = {}
        readers = defaultdict(list)
        for name, (master, nets) in self.instances.items():
            for pin, net in nets.items():
                net = net.lstrip("\\")
                if pin in outputs.get(master, ()):
                    drivers[net] = (name, pin)
                else:
                    readers[net].append((name, pin))
        return drivers, readers
