# ----------------------------------------------------------------------------
# cones.py
# Fan-in cones of changed registers, as layout edits
# ----------------------------------------------------------------------------
# python3 cones.py --new NETLIST --old NETLIST --changed FILE --out TCL LIBERTY...

import argparse
import re
import sys

import netlist


def db_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def net_name(name):
    return 'eco_' + re.sub(r'[^A-Za-z0-9_.]', '_', name).strip('_')


def cell_name(name):
    return 'eco_' + re.sub(r'[^A-Za-z0-9_.]', '_', name).strip('_')


def tcl(word):
    return '{' + word + '}'


# ----------------------------------------------------------------- Cones ---
class Design:
    def __init__(self, path, library):
        self.netlist = netlist.Netlist(path)
        self.library = library
        self.drivers, self.loads = netlist.index(self.netlist, library)

    def cell(self, name):
        return self.netlist.instances[name][0]

    def registers(self):
        return {name for name, (cell, pins) in self.netlist.instances.items() if cell in self.library.sequential}

    def is_gate(self, name):
        cell = self.cell(name)
        if cell in self.library.sequential or not name.startswith('_') or cell.endswith('__conb_1'):
            return False
        return any((cell, pin) in self.library.functions for pin in self.library.outputs.get(cell, []))

    def inputs(self, name):
        cell, pins = self.netlist.instances[name]
        outputs = self.library.outputs.get(cell) or [pin for pin in pins if pin.startswith('dout')]
        return [(pin, net) for pin, net in sorted(pins.items()) if pin not in outputs]

    def cone(self, net, gates, boundary):
        stack = [net]
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or driver[0] is None or not self.is_gate(driver[0]):
                boundary.add(net)
                continue
            if driver[0] in gates:
                continue
            gates.add(driver[0])
            stack.extend(input_net for pin, input_net in self.inputs(driver[0]))

    def forward_registers(self, nets):
        found = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    continue
                if self.is_gate(name):
                    cell, pins = self.netlist.instances[name]
                    stack.extend(pins[output] for output in self.library.outputs[cell] if output in pins)
                elif self.cell(name) in self.library.sequential:
                    found.add(name)
        return found


# ------------------------------------------------------------------ Main ---
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('libraries', nargs='+')
    arguments = parser.parse_args()

    library = netlist.Library(arguments.libraries)
    new = Design(arguments.new, library)
    old_registers = Design(arguments.old, library).registers()
    registers = new.registers()

    added = sorted(registers - old_registers)
    removed = sorted(old_registers - registers)
    if removed:
        sys.exit('cones: registers of the base netlist that the new one lacks: ' + ' '.join(removed))
    changed = set()
    for line in open(arguments.changed):
        name = line.strip()
        if name and not name.startswith('#'):
            if name not in registers:
                sys.exit('cones: changed register %s is not in the new netlist' % name)
            changed.add(name)
    added_q = [new.netlist.instances[name][1]['Q'] for name in added]
    dependent = new.forward_registers(added_q) - set(added)
    targets = sorted((changed | dependent) - set(added)) + added

    # Cones of the data inputs; clock, reset and scan pins of new flops join
    # the nets of existing flops on the same source
    gates = set()
    cones = {}
    for name in targets:
        cell, pins = new.netlist.instances[name]
        cone_gates = set()
        boundary = set()
        new.cone(pins['D'], cone_gates, boundary)
        gates |= cone_gates
        cones[name] = (cone_gates, boundary)

    internal = set()
    for name in gates:
        cell, pins = new.netlist.instances[name]
        internal.update(pins[pin] for pin in library.outputs[cell] if pin in pins)

    lines = []
    report = ['# register\tstate\tgates\tboundary nets']

    def connect(inst, pin, net):
        if net in internal:
            lines.append('eco_connect %s %s %s' % (tcl(inst), pin, tcl(net_name(net))))
            return
        driver = new.drivers.get(net)
        if driver is None:
            sys.exit('cones: net %s has no driver' % net)
        driver_inst, driver_pin = driver
        if driver_inst is None:
            lines.append('eco_connect_port %s %s %s' % (tcl(inst), pin, tcl(db_name(driver_pin))))
        elif new.cell(driver_inst).endswith('__conb_1'):
            lines.append('eco_connect_tie %s %s %s' % (tcl(inst), pin, driver_pin))
        elif driver_inst in added:
            lines.append('eco_connect %s %s %s' % (tcl(inst), pin, tcl(net_name(net))))
        else:
            lines.append('eco_connect_driver %s %s %s %s' % (tcl(inst), pin, tcl(db_name(driver_inst)), driver_pin))

    def siblings(net, pin, exclude):
        names = [name for name, load_pin in new.loads.get(net, [])
                 if name and load_pin == pin and name not in exclude and name in registers]
        return ' '.join(tcl(db_name(name)) for name in sorted(names))

    lines.append('# Nets of the copied gates and of the new registers')
    for net in sorted(internal):
        lines.append('eco_net %s' % tcl(net_name(net)))
    for name in added:
        lines.append('eco_net %s' % tcl(net_name(new.netlist.instances[name][1]['Q'])))

    lines.append('# New registers, as scan twins')
    for name in added:
        cell, pins = new.netlist.instances[name]
        lines.append('eco_flop %s %s' % (tcl(db_name(name)), cell))
        lines.append('eco_connect %s Q %s' % (tcl(db_name(name)), tcl(net_name(pins['Q']))))
        for pin in sorted(pins):
            if pin in ('D', 'Q'):
                continue
            lines.append('eco_connect_sibling %s %s {%s}' % (tcl(db_name(name)), pin,
                                                            siblings(pins[pin], pin, set(added) | changed)))

    lines.append('# Copied gates')
    for name in sorted(gates):
        cell, pins = new.netlist.instances[name]
        lines.append('eco_cell %s %s' % (tcl(cell_name(name)), cell))
        for pin, net in sorted(pins.items()):
            if pin in library.outputs[cell]:
                lines.append('eco_connect %s %s %s' % (tcl(cell_name(name)), pin, tcl(net_name(net))))
            else:
                connect(cell_name(name), pin, net)

    lines.append('# Data inputs of the changed and new registers')
    for name in targets:
        cell, pins = new.netlist.instances[name]
        connect(db_name(name), 'D', pins['D'])
        cone_gates, boundary = cones[name]
        references = set()
        for net in boundary:
            driver = new.drivers.get(net)
            if driver and driver[0] and driver[0] not in added and not new.cell(driver[0]).endswith('__conb_1'):
                references.add(db_name(driver[0]))
        if name not in added:
            references.add(db_name(name))
        lines.append('eco_reference %s {%s}' % (tcl(db_name(name)), ' '.join(tcl(r) for r in sorted(references))))
        for gate in sorted(cone_gates):
            lines.append('eco_member %s %s' % (tcl(cell_name(gate)), tcl(db_name(name))))
        state = 'new' if name in added else 'changed' if name in changed else 'reads a new register'
        report.append('%s\t%s\t%d\t%d' % (name, state, len(cone_gates), len(boundary)))

    with open(arguments.out, 'w') as out:
        out.write('# Generated by eco/cones.py from %s\n' % arguments.new)
        out.write('\n'.join(lines) + '\n')
    with open(arguments.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('cones: %d registers (%d new), %d gates, %d nets' % (len(targets), len(added), len(gates), len(internal)))


if __name__ == '__main__':
    main()
