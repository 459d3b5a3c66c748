#!/usr/bin/env python3
"""usage: scan_stuck.py NETLIST INSTANCE OUT

Copies a flat netlist with the output of one flop held at 0: the flop's Q or QN
pin is left open and its net is tied to 0 or 1.
"""
import re
import sys

netlist, instance, out = sys.argv[1:4]
text = open(netlist).read()

escaped = '\\' + instance
start = text.find(escaped + '$')
if start < 0:
    start = text.find(escaped + ' ')
if start < 0:
    sys.exit('no instance %s in %s' % (instance, netlist))
end = text.index(';', start)
cell = text[start:end]

pin = re.search(r'\.(QN|Q)\(([^()]+)\)', cell)
if not pin:
    sys.exit('instance %s has no Q or QN pin' % instance)
name, net = pin.group(1), pin.group(2).strip()
if net.startswith('\\'):
    net += ' '
value = "1'b1" if name == 'QN' else "1'b0"

text = text[:start] + cell.replace(pin.group(0), '.%s()' % name) + text[end:]
last = text.rindex('endmodule')
text = text[:last] + ' assign %s = %s;\n' % (net, value) + text[last:]
open(out, 'w').write(text)
print('%s: %s of %s (net %s) held at %s' % (out, name, instance, net.strip(), value))
