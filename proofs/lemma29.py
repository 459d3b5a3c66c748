#!/usr/bin/env python3
"""usage: lemma29.py BUILD_DIR SLICE [sanity]

Writes an AIGER model of the lemma behind slice mutant 29, on the original RTL at the top with one
slice kept (the scope of the top29_slice jobs of mutants.py, whose helpers it uses): no header reaches
the kept slice in the cycle after a state in which neither bank pair is placeable and both are unread.
Only in the cycle after such a state does the mutant's alloc_slot differ, and alloc_slot is read only
with a header. With 'sanity' the lemma becomes 'no header after a state in which some pair is
placeable', which every good run breaks, so that a model that never sends the kept slice a header is
seen. The model is BUILD_DIR/sSLICE[_sanity]/proof.aig, for ABC (pdr, dprove or bmc3).
"""
import importlib.util, json, os, subprocess, sys
spec = importlib.util.spec_from_file_location('m', os.path.join(os.path.dirname(os.path.abspath(__file__)), 'mutants.py'))
m = importlib.util.module_from_spec(spec); spec.loader.exec_module(m)
kept = int(sys.argv[2]); sanity = len(sys.argv) > 3
folder = os.path.join(os.path.realpath(sys.argv[1]), 's%d%s' % (kept, '_sanity' if sanity else ''))
subprocess.run(['rm', '-rf', folder]); os.makedirs(folder)
job = dict(m.JOBS['top29_slice%d' % kept])
files = [os.path.abspath(f) for f in json.load(open('design.json'))['files']]
boxes = ' '.join('--blackboxed-module %s' % b for b in job['boxes'])
lines = ['read_liberty -lib %s' % l for l in m.SRAM_LIBERTY]
lines += ['read_slang --top xwb_top --ignore-assertions --keep-hierarchy %s %s %s' % (boxes, os.path.join(m.HERE, 'cells.v'), ' '.join(files)),
          'hierarchy -top xwb_top', 'proc',
          'expose -evert %s' % ' '.join('xwb_top/%s' % c for c in job['evert']),
          'flatten', 'memory', 'opt_clean',
          'select -set boxes %s' % ' '.join('t:%s' % b for b in job['boxes']), 'expose -evert @boxes', 'select -clear',
          'rename xwb_top miter', 'opt_clean', 'write_json %s/miter.json' % folder]
open(folder + '/miter.ys', 'w').write('\n'.join(lines) + '\n')
assert m.run(['yosys', '-q', '-s', folder + '/miter.ys'], folder + '/miter.log') == 0
# the design's ports have no in_ prefix: rename them so the helpers find them
d = json.load(open(folder + '/miter.json'))
mod = d['modules']['miter']
mod['ports'] = {('in_' + n if p['direction'] == 'input' else n): p for n, p in mod['ports'].items()}
# lemma: the cycle before a header at the kept slice, some pair is placeable or fewer than two pairs are unread
pre = 'u_slice%d.' % kept
def bits(name):
    return mod['netnames'][name]['bits']
pl = bits(pre + 'u_slot_table.placeable'); ur = bits(pre + 'u_slot_table.unread'); hv = bits(pre + 'header_valid')
nid = [10 ** 7]
def net():
    nid[0] += 1; return nid[0]
def cell(name, typ, conns, params=None):
    dirs = {k: ('output' if k in ('Y', 'Q') else 'input') for k in conns}
    mod['cells'][name] = {'hide_name': 0, 'type': typ, 'parameters': params or {}, 'attributes': {}, 'port_directions': dirs, 'connections': conns}
w1 = {'A_SIGNED': '0', 'B_SIGNED': '0', 'A_WIDTH': '1', 'B_WIDTH': '1', 'Y_WIDTH': '1'}
n0, n1 = net(), net()
cell('lemma_np0', '$not', {'A': [pl[0]], 'Y': [n0]}, {'A_SIGNED': '0', 'A_WIDTH': '1', 'Y_WIDTH': '1'})
cell('lemma_np1', '$not', {'A': [pl[1]], 'Y': [n1]}, {'A_SIGNED': '0', 'A_WIDTH': '1', 'Y_WIDTH': '1'})
a, b, c = net(), net(), net()
cell('lemma_a', '$and', {'A': [n0], 'B': [n1], 'Y': [a]}, w1)
cell('lemma_b', '$and', {'A': [ur[0]], 'B': [ur[1]], 'Y': [b]}, w1)
if sanity:
    # a header while some pair was placeable the cycle before: every good run has one, so this must be found
    cell('lemma_c', '$or', {'A': [pl[0]], 'B': [pl[1]], 'Y': [c]}, w1)
else:
    cell('lemma_c', '$and', {'A': [a], 'B': [b], 'Y': [c]}, w1)
clk = mod['ports']['in_clk_core']['bits'][0]
q = net()
cell('lemma_prev', '$dff', {'CLK': [clk], 'D': [c], 'Q': [q]}, {'WIDTH': '1', 'CLK_POLARITY': '1'})
t = net()
cell('lemma_t', '$and', {'A': [q], 'B': [hv[0]], 'Y': [t]}, w1)
mod['netnames']['lemma_prev_bad'] = {'hide_name': 0, 'bits': [q], 'attributes': {}}
mod['ports']['trigger'] = {'direction': 'output', 'bits': [t]}
mod['netnames']['trigger'] = {'hide_name': 0, 'bits': [t], 'attributes': {}}
json.dump(d, open(folder + '/miter.json', 'w'))
m.tie(job, folder)
flat = ['read_json %s/tied.json' % folder, 'opt_expr', 'opt_clean', 'dffunmap', 'opt_expr', 'opt_clean', 'write_json %s/flat.json' % folder]
open(folder + '/flat.ys', 'w').write('\n'.join(flat) + '\n')
assert m.run(['yosys', '-q', '-s', folder + '/flat.ys'], folder + '/flat.log') == 0
g = m.ungate(job, folder)
job['unreset'] = []
regs, free = m.set_power_up(job, folder)
m.wrapper(job, folder)
aiger = ['read_json %s/miter_init.json' % folder, 'opt_clean', 'select -assert-none t:$dlatch',
         'read_verilog -sv -formal %s/proof.sv' % folder, 'hierarchy -top proof', 'proc', 'flatten', 'chformal -lower',
         'delete t:$scopeinfo', 'formalff -ff2anyinit', 'setundef -undriven -anyseq', 'setundef -zero', 'opt -fast',
         'techmap', 'opt -fast', 'dffunmap', 'simplemap', 'setundef -zero', 'aigmap', 'opt_clean',
         'select -assert-none t:$_DLATCH_*', 'stat', 'write_aiger -B -zinit -map proof.aim proof.aig']
open(folder + '/aiger.ys', 'w').write('\n'.join(aiger) + '\n')
assert m.run(['yosys', '-s', 'aiger.ys'], folder + '/aiger.log', cwd=folder) == 0
print('built', g, regs)
