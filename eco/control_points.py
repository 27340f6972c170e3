# ----------------------------------------------------------------------------
# control_points.py
# Where a control proof of a metal ECO failed
# ----------------------------------------------------------------------------
# python3 eco/control_points.py REPORT NETLIST LIBERTY REGISTER
#
# A control proof must end NOT-EQUIVALENT at a transmit output, with a
# suspect cell in the logic that the change gates (the combinational fan-in
# of REGISTER's D pin in NETLIST) or REGISTER itself among the registers
# whose next state differs.

import json
import re
import sys

sys.path.insert(0, sys.path[0])
from netlist import Library, Netlist, index


def fail(message):
    print('control_points: ' + message)
    sys.exit(1)


report_path, netlist_path, liberty_path, register = sys.argv[1:5]
report = json.load(open(report_path))
if report.get('verdict') != 'NOT-EQUIVALENT':
    fail('the control ended %s, not NOT-EQUIVALENT' % report.get('verdict'))

why = report.get('why', '')
match = re.match(r'the designs differ at (\S+) in frame (\d+)(?:; suspect cell (\S+) \()?', why)
if not match:
    fail('the report does not name a difference: ' + why)
output, frame = match.group(1), match.group(2)
if not re.match(r'tx_out_(i|q)\[\d+\]$', output):
    fail('the difference is at %s, not at a transmit sample output' % output)

# Suspect cells, and the candidate's registers whose next state was seen
# to differ
diagnosis = report.get('diagnosis') or {}
suspects = [match.group(3)] if match.group(3) else []
suspects += [entry if isinstance(entry, str) else entry.get('cell', '') for entry in diagnosis.get('suspects', [])]
registers = [entry.get('candidate', '').rsplit(':', 1)[0] for entry in diagnosis.get('failing', [])]
if not suspects and not registers:
    fail('the report names neither a suspect cell nor a differing register')

# Fan-in cone of the register's D pin, up to registers and ports
library = Library([liberty_path])
netlist = Netlist(netlist_path)
drivers, loads = index(netlist, library)
if register not in netlist.instances:
    fail('the netlist has no register ' + register)
cone = set()
nets = [netlist.instances[register][1]['D']]
seen = set()
while nets:
    net = nets.pop()
    if net in seen or net not in drivers:
        continue
    seen.add(net)
    name, pin = drivers[net]
    if name is None:
        continue
    cell, pins = netlist.instances[name]
    if cell in library.sequential:
        continue
    cone.add(name)
    nets.extend(net for input_pin, net in pins.items() if input_pin != pin)

found = list(dict.fromkeys([name for name in suspects if name in cone] + [name for name in registers if name == register]))
if not found:
    fail('neither the suspects (%s) nor the differing registers (%s) lie in the %d-cell fan-in of %s/D'
         % (', '.join(suspects) or '-', ', '.join(registers) or '-', len(cone), register))
print('control_points: NOT-EQUIVALENT at %s in frame %s, %s in or at the %d-cell fan-in of %s/D'
      % (output, frame, ', '.join(found), len(cone), register))
