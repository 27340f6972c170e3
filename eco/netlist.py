# ----------------------------------------------------------------------------
# netlist.py
# Flat gate-level netlist and cell library reader
# ----------------------------------------------------------------------------

import re



# ------------------------------------------------------------------ Library ---
class Library:
    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self._read(path)

    def _read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path, errors='replace'):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                cell_depth = depth
                self.outputs.setdefault(cell, [])
                self.inputs.setdefault(cell, [])
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            if cell and re.match(r'(ff|latch|statetable)\s*\(', text):
                self.sequential.add(cell)
            if cell and pin:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    (self.outputs if match.group(1) == 'output' else self.inputs)[cell].append(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    self.functions[(cell, pin)] = match.group(1)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


# ------------------------------------------------------------------ Netlist ---
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        body = re.search(r'\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule', text, re.S).group(1)
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output', 'inout'):
                self._port(words[0], words[1])
            elif words[0] in ('wire', 'assign'):
                if words[0] == 'assign':
                    raise ValueError('assign statements are not supported: ' + statement[:80])
            else:
                self._instance(statement)

    def _port(self, direction, text):
        match = re.match(r'\[(\d+):(\d+)\]\s*(\S+)', text)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports['%s[%d]' % (name, bit)] = direction
        else:
            self.ports[text.strip()] = direction

    def _instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        cell, name, connections = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', connections):
            pins[pin] = normal(net)
        self.instances[normal(name)] = (cell, pins)


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return name


# ------------------------------------------------------------------- Drivers ---
def index(netlist, library):
    drivers = {}
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs = library.outputs.get(cell) or [pin for pin in pins if pin.startswith('dout')]
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == 'input':
            drivers[port] = (None, port)
        else:
            loads.setdefault(port, []).append((None, port))
    return drivers, loads
