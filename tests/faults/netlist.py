# ==============================================================================
# netlist.py  Reading and rewiring the flat gate netlist
# ==============================================================================

import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
OUTPUTS = {"Q", "Q_N", "X", "Y"}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


@dataclass
class Instance:
    cell: str
    name: str
    start: int
    end: int
    pins: dict = field(default_factory=dict)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            fail(f"netlist {self.path} does not exist")
        self.text = self.path.read_text()
        self.instances = {}
        self.driver = {}
        self.readers = {}
        for match in INSTANCE.finditer(self.text):
            instance = Instance(match.group(1), match.group(2).strip(), match.start(3), match.end(3))
            for pin, net in PIN.findall(match.group(3)):
                net = net.strip()
                instance.pins[pin] = net
                if pin in OUTPUTS:
                    self.driver[net] = instance
                else:
                    self.readers.setdefault(net, []).append((instance, pin))
            self.instances[instance.name] = instance
        self.edits = {}

    def instance(self, name):
        if name not in self.instances:
            fail(f"{self.path.name} has no instance {name}")
        return self.instances[name]

    def connect(self, instance, pin, net):
        if pin not in instance.pins:
            fail(f"{instance.name} has no pin {pin}")
        self.edits.setdefault(instance.name, {})[pin] = net

    def write(self, path):
        pieces = []
        last = 0
        for name, pins in sorted(self.edits.items(), key=lambda entry: self.instances[entry[0]].start):
            instance = self.instances[name]
            body = self.text[instance.start:instance.end]
            for pin, net in pins.items():
                net = net + " " if net.startswith("\\") else net
                body, count = PIN.subn(lambda match: f".{pin}({net})" if match.group(1) == pin else match.group(0), body)
            pieces += [self.text[last:instance.start], body]
            last = instance.end
        pieces.append(self.text[last:])
        temporary = Path(f"{path}.fault")
        temporary.write_text("".join(pieces))
        temporary.replace(path)
