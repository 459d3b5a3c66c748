#!/usr/bin/env python3
"""usage: mutants.py BUILD_DIR SECONDS [JOB..]

Proves that a mutated copy of the RTL equals the original: Yosys builds a miter of the two designs
and writes it as an AIGER model, and ABC's dprove (register correspondence, induction and
property-directed reachability) proves that the miter's assertion holds in every cycle, or finds a
trace that breaks it. Each job names its scope (a level of the design, with some units taken out as
boxes), the change, and the verdict it expects.

How the miter is built:
- both designs are read from the same sources, the mutated one from a changed copy; the two library
  cells that the RTL instantiates take the models in cells.v, and the SRAMs are boxes;
- each box is taken out of both designs: its outputs become inputs that both designs share, and its
  inputs become outputs that are compared, as are the ports of the scope;
- one clock: the scope's other clocks are tied to its first (at the top, hclk and scan_clk run with
  clk_core, cycle for cycle), and the job's constants are held (scan_mode and scan_en at 0);
- each clock gate is replaced by the enable that it samples: a flip-flop behind a gate loads at a
  clock edge exactly when the gate's latch holds 1 there, and the latch holds the enable of the
  cycle that the edge ends, so the flip-flop takes that enable and the ungated clock. A flip-flop on
  any other clock, or a latch left in use, stops the job;
- one step of the model is one clock cycle. The resets are held for the first RESET_CYCLES cycles and
  are free inputs after them; outputs are compared from then on, in every cycle, with every input
  free;
- every register powers up at 0 in both designs, except the mutated register named by the job, which
  powers up at any value in the mutated design. Later resets come at any cycle from any state that
  the inputs reach, so a reset in the middle of operation is covered; a power-up state that no run
  reaches is not. (Registers that power up independently in the two designs would part wherever a
  register without a reset loads in the first reset cycle, which is no difference of the designs.)

A job passes only with the verdict it expects: 'proved' ("Networks are equivalent") or 'differs'
("NOT EQUIVALENT", with the cycle in which the assertion fails). A time-out, an undecided run or an
error is no verdict, and fails.
"""
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
LIB_DIR = os.path.join(FLOW_HOME, 'platforms/asap7/lib/NLDM')
SRAM_LIBERTY = [os.path.join(LIB_DIR, 'fakeram_256x128.lib'), os.path.join(LIB_DIR, 'fakeram7_64x256.lib')]
RESET_CYCLES = 8

SLICE = {'design': 'designs/xwb_slice.json', 'top': 'xwb_slice',
         'clock': 'clk', 'tied': [], 'resets': ['rst_n'], 'constants': {'scan_en': 0},
         'boxes': ['xwb_cipher', 'xwb_tweak_engine', 'xwb_out_fifo', 'xwb_serializer', 'xwb_bank_ram',
                   'xwb_key_ram']}
TOP = {'design': 'design.json', 'top': 'xwb_top',
       'clock': 'clk_core', 'tied': ['hclk', 'scan_clk'], 'resets': ['rst_core_n', 'hresetn'],
       'constants': {'scan_mode': 0, 'scan_en': 0},
       'boxes': ['xwb_slice', 'xwb_bus_pipeline', 'xwb_key_cdc', 'xwb_counter_cdc', 'xwb_ahb_regs']}

OLDER_RESET = "        for (int j = 0; j < 4; j++) begin\n          older[i][j] <= 1'b0;\n"
LOCKOUT = ("      if (!rst_n) begin\n        lockout[k] <= '0;\n"
           "      end else if (take_header && head_dest == 3'(k)) begin\n"
           "        lockout[k] <= LOCKOUT_BITS'(ADMIT_LOCKOUT);\n"
           "      end else if (lockout[k] != '0) begin\n"
           "        lockout[k] <= lockout[k] - 1'b1;\n      end\n")

JOBS = {
    # top mutant 109 (and the same in each slice): older[0][2] keeps its value through a reset. The scope
    # is the slot table and the issue logic alone: the ingress and the bank access are boxes too, so that
    # their outputs are free
    'slice109': dict(SLICE, expect='proved', file='rtl/xwb_slot_table.sv', unreset=['u_slot_table.older'],
                     boxes=SLICE['boxes'] + ['xwb_ingress_write', 'xwb_bank_access'],
                     edits=[(OLDER_RESET, "        for (int j = 0; j < 4; j++) begin\n"
                                          "          if (!(i == 0 && j == 2)) older[i][j] <= 1'b0;\n")]),
    # a change that shows at the slice's pins: admit_ok is 1 while the reset is in effect, so the job must
    # find a trace
    'slice_bad': dict(SLICE, expect='differs', file='rtl/xwb_slot_table.sv',
                      edits=[("      admit_ok         <= 1'b0;\n", "      admit_ok         <= 1'b1;\n")]),
    # the unchanged slice, so that a time-out of a slice job can be told from a limit of the method
    'slice_unchanged': dict(SLICE, expect='proved', file='rtl/xwb_slot_table.sv', edits=[]),
    # top mutant 100: a grant of slot 0 in a reset cycle still loads cipher_age[0]
    'slice100': dict(SLICE, expect='proved', file='rtl/xwb_issue.sv', depth=96,
                     edits=[("        if (read_grant && issue_slot == 2'(s)) begin\n",
                             "        if (read_grant && issue_slot == 2'(s) && (rst_n || s == 0)) begin\n"),
                            ("    if (!rst_n) begin\n      for (int s = 0; s < 4; s++) begin\n"
                             "        cipher_age[s] <= '0;\n      end\n    end else begin\n",
                             "    if (!rst_n) begin\n      for (int s = 0; s < 4; s++) begin\n"
                             "        cipher_age[s] <= '0;\n      end\n    end\n    begin\n"),
                            ("        end else if (cipher_age[s] != 5'd0) begin\n",
                             "        end else if (rst_n && cipher_age[s] != 5'd0) begin\n")]),
    # top mutant 94: lockout[3] of the dispatch logic keeps its value through a reset
    'top94': dict(TOP, expect='proved', file='rtl/xwb_dispatch.sv', unreset=['u_dispatch.lockout'],
                  edits=[(LOCKOUT, "      if ((k == 3) ? rst_n : !rst_n) begin\n        lockout[k] <= '0;\n      end\n"
                                   "      if (rst_n) begin\n        if (take_header && head_dest == 3'(k)) begin\n"
                                   "          lockout[k] <= LOCKOUT_BITS'(ADMIT_LOCKOUT);\n"
                                   "        end else if (lockout[k] != '0) begin\n"
                                   "          lockout[k] <= lockout[k] - 1'b1;\n        end\n      end\n")]),
    # slice mutant 29: unread[1] stuck at 0. It is equal only under the top's admission, so the scope is
    # the top with one slice kept whole but for its datapath units; the other seven slices are boxes
    # (everted), so the proof of one slice holds whatever the others do
}
SLICE29_BOXES = ['xwb_key_cdc', 'xwb_counter_cdc', 'xwb_ahb_regs', 'xwb_cipher', 'xwb_tweak_engine',
                 'xwb_out_fifo', 'xwb_serializer', 'xwb_bank_ram', 'xwb_key_ram']
for kept in range(8):
    JOBS['top29_slice%d' % kept] = dict(
        TOP, expect='proved', file='rtl/xwb_slot_table.sv', boxes=SLICE29_BOXES,
        evert=['u_slice%d' % k for k in range(8) if k != kept], depth=48,
        edits=[("unread[p]      = pair_free[p] && !pair_active[p];",
                "unread[p]      = (p == 1) ? 1'b0 : (pair_free[p] && !pair_active[p]);")])


def run(command, log, cwd=None, timeout=None):
    with open(log, 'w') as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def sources(job, folder):
    files = json.load(open(job['design']))['files']
    if job['file'] not in files:
        raise SystemExit('%s is not a source of %s' % (job['file'], job['design']))
    os.makedirs(os.path.join(folder, 'gate'), exist_ok=True)
    gate = []
    for source in files:
        text = open(source).read()
        if source == job['file']:
            for old, new in job['edits']:
                if text.count(old) != 1:
                    raise SystemExit('the text to change occurs %d times in %s' % (text.count(old), source))
                text = text.replace(old, new)
        copy = os.path.join(folder, 'gate', os.path.basename(source))
        open(copy, 'w').write(text)
        gate.append(copy)
    return [os.path.abspath(source) for source in files], gate


def miter_script(job, gold, gate, folder):
    boxes = ' '.join('--blackboxed-module %s' % box for box in job['boxes'])
    lines = []
    for name, files in (('gold', gold), ('gate', gate)):
        lines += ['read_liberty -lib %s' % lib for lib in SRAM_LIBERTY]
        lines += ['read_slang --top %s --ignore-assertions %s%s %s %s' % (
                      job['top'], '--keep-hierarchy ' if job.get('evert') else '', boxes,
                      os.path.join(HERE, 'cells.v'), ' '.join(files)),
                  'hierarchy -top %s' % job['top'], 'proc']
        if job.get('evert'):
            lines += ['expose -evert %s' % ' '.join('%s/%s' % (job['top'], cell) for cell in job['evert'])]
        lines += ['flatten', 'memory', 'opt_clean',
                  'select -set boxes %s' % ' '.join('t:%s' % box for box in job['boxes']),
                  'expose -evert @boxes', 'select -clear',
                  'rename %s %s' % (job['top'], name), 'design -stash %s' % name]
    lines += ['design -copy-from gold -as gold gold', 'design -copy-from gate -as gate gate',
              'miter -equiv -flatten -ignore_gold_x gold gate miter', 'hierarchy -top miter',
              'opt_clean', 'write_json %s' % os.path.join(folder, 'miter.json')]
    return '\n'.join(lines) + '\n'


def port_bits(module, name):
    if name not in module['ports']:
        raise SystemExit('the scope has no port %s' % name[3:])
    return module['ports'][name]['bits']


def tie(job, folder):
    """the other clocks onto the first, the constants onto their values"""
    design = json.load(open(os.path.join(folder, 'miter.json')))
    module = design['modules']['miter']
    clock = port_bits(module, 'in_' + job['clock'])[0]
    replace = {}
    for name in job['tied']:
        replace[port_bits(module, 'in_' + name)[0]] = clock
    for name, value in job['constants'].items():
        for index, bit in enumerate(port_bits(module, 'in_' + name)):
            replace[bit] = str((value >> index) & 1)
    for cell in module['cells'].values():
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'input':
                cell['connections'][pin] = [replace.get(bit, bit) if isinstance(bit, int) else bit
                                            for bit in bits]
    json.dump(design, open(os.path.join(folder, 'tied.json'), 'w'))


def ungate(job, folder):
    """each clock gate's latch becomes the enable of the flip-flops behind it"""
    design = json.load(open(os.path.join(folder, 'flat.json')))
    module = design['modules']['miter']
    cells = module['cells']
    clock = port_bits(module, 'in_' + job['clock'])[0]
    drivers = {}
    for name, cell in cells.items():
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'output':
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell
    latches = {}
    for name, cell in cells.items():
        if cell['type'] == '$dlatch':
            if int(cell['parameters']['EN_POLARITY'], 2) != 0 or len(cell['connections']['Q']) != 1:
                raise SystemExit('latch %s is not the latch of a clock gate' % name)
            enable, data = cell['connections']['EN'][0], cell['connections']['D'][0]
            # the latch is open while its clock is low: a multiplexer on that clock gives its 0 input then
            while data in drivers and drivers[data]['type'] == '$mux' and \
                    drivers[data]['connections']['S'] == [enable]:
                data = drivers[data]['connections']['A'][0]
            if not isinstance(data, int) and data not in ('0', '1'):
                raise SystemExit('latch %s takes no defined value while its clock is low' % name)
            latches[cell['connections']['Q'][0]] = (enable, data, name)
    # a gated clock is the AND of a clock and a latch that is open while that clock is low
    gated = {clock: (None, [])}
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if cell['type'] != '$and' or len(cell['connections']['Y']) != 1:
                continue
            y = cell['connections']['Y'][0]
            if y in gated:
                continue
            a, b = cell['connections']['A'][0], cell['connections']['B'][0]
            for parent, latch in ((a, b), (b, a)):
                if parent in gated and latch in latches and latches[latch][0] == parent:
                    gated[y] = (parent, gated[parent][1] + [latches[latch][1]])
                    changed = True
    used_latches = set()
    added = 0
    for name, cell in list(cells.items()):
        if not re.match(r'^\$(dff|dffe|sdff|sdffe|sdffce|adff|adffe|aldff|dffsr|dlatch|ff)', cell['type']):
            continue
        if cell['type'] == '$dlatch':
            continue
        if cell['type'] != '$dff':
            raise SystemExit('flip-flop %s is a %s after dffunmap' % (name, cell['type']))
        if int(cell['parameters']['CLK_POLARITY'], 2) != 1:
            raise SystemExit('flip-flop %s takes the falling edge' % name)
        clk = cell['connections']['CLK'][0]
        if clk not in gated:
            raise SystemExit('flip-flop %s is on a clock that is no gate of %s' % (name, job['clock']))
        enables = gated[clk][1]
        cell['connections']['CLK'] = [clock]
        if not enables:
            continue
        enable = enables[0]
        for other in enables[1:]:
            added += 1
            bit = 'ungate_%d' % added
            net = max(max(b for b in n['bits'] if isinstance(b, int)) for n in module['netnames'].values()
                      if any(isinstance(b, int) for b in n['bits'])) + added + 1000000
            cells['$ungate$and%d' % added] = {
                'hide_name': 1, 'type': '$and',
                'parameters': {'A_SIGNED': '0', 'B_SIGNED': '0', 'A_WIDTH': '1', 'B_WIDTH': '1', 'Y_WIDTH': '1'},
                'attributes': {}, 'port_directions': {'A': 'input', 'B': 'input', 'Y': 'output'},
                'connections': {'A': [enable], 'B': [other], 'Y': [net]}}
            module['netnames'][bit] = {'hide_name': 1, 'bits': [net], 'attributes': {}}
            enable = net
        cell['type'] = '$dffe'
        cell['parameters']['EN_POLARITY'] = '1'
        cell['port_directions']['EN'] = 'input'
        cell['connections']['EN'] = [enable]
    json.dump(design, open(os.path.join(folder, 'ungated.json'), 'w'))
    return len(gated) - 1


def set_power_up(job, folder):
    """power-up at 0 for every register of both designs, but the mutated one"""
    design = json.load(open(os.path.join(folder, 'ungated.json')))
    module = design['modules']['miter']
    free = [r'^gate\.%s' % re.escape(name) for name in job.get('unreset', [])]
    free_bits = set()
    for name, net in module['netnames'].items():
        if any(re.match(pattern, name) for pattern in free):
            free_bits.update(bit for bit in net['bits'] if isinstance(bit, int))
    registers = left_free = 0
    for name, cell in sorted(module['cells'].items()):
        if cell['type'] not in ('$dff', '$dffe'):
            continue
        bits = cell['connections']['Q']
        init = ''.join('x' if bit in free_bits else '0' for bit in reversed(bits))
        left_free += init.count('x')
        registers += len(bits)
        module['netnames']['power_up$%s' % name] = {'hide_name': 1, 'bits': bits, 'attributes': {'init': init}}
    if job.get('unreset') and left_free == 0:
        raise SystemExit('no register of the mutated design matches %s' % job['unreset'])
    json.dump(design, open(os.path.join(folder, 'miter_init.json'), 'w'))
    return registers, left_free


def wrapper(job, folder):
    ports = json.load(open(os.path.join(folder, 'miter.json')))['modules']['miter']['ports']

    def escaped(name):
        return '\\%s ' % name if re.search(r'[^A-Za-z0-9_]', name) else name

    inputs, connections = ['  input wire clk'], []
    for name, port in ports.items():
        if name == 'trigger':
            continue
        width = len(port['bits'])
        if name[3:] in [job['clock']] + job['tied']:
            value = 'clk'
        elif name[3:] in job['constants']:
            value = "%d'd%d" % (width, job['constants'][name[3:]])
        elif name[3:] in job['resets']:
            value = "(armed ? %s : 1'b0)" % escaped(name)
            inputs.append('  input wire %s' % escaped(name))
        else:
            value = escaped(name)
            inputs.append('  input wire [%d:0] %s' % (width - 1, escaped(name)))
        connections.append('    .%s(%s)' % (escaped(name), value))
    body = ['module proof (', ',\n'.join(inputs), ');',
            '  // the resets are held for the first cycles, and the outputs compared after them',
            "  reg [7:0] cycles = 8'd0;",
            "  always @(posedge clk) if (cycles != 8'd%d) cycles <= cycles + 8'd1;" % RESET_CYCLES,
            "  wire armed = cycles == 8'd%d;" % RESET_CYCLES,
            '  wire trigger;', '  miter m (', ',\n'.join(connections + ['    .trigger(trigger)']), '  );',
            '  always @* if (armed) assert (!trigger);', 'endmodule', '']
    open(os.path.join(folder, 'proof.sv'), 'w').write('\n'.join(body))


def main():
    build, seconds = os.path.realpath(sys.argv[1]), int(sys.argv[2])
    names = sys.argv[3:] or [name for name in JOBS if not name.startswith('top29')]
    failed = 0
    for name in names:
        if name not in JOBS:
            raise SystemExit('unknown job %s' % name)
        job = JOBS[name]
        folder = os.path.join(build, name)
        subprocess.run(['rm', '-rf', folder])
        os.makedirs(folder)
        try:
            gold, gate = sources(job, folder)
            open(os.path.join(folder, 'miter.ys'), 'w').write(miter_script(job, gold, gate, folder))
            if run(['yosys', '-q', '-s', os.path.join(folder, 'miter.ys')], os.path.join(folder, 'miter.log')) != 0:
                raise SystemExit('the miter was not built, see %s/miter.log' % folder)
            tie(job, folder)
            flat = ['read_json %s' % os.path.join(folder, 'tied.json'), 'opt_expr', 'opt_clean', 'dffunmap',
                    'opt_expr', 'opt_clean', 'write_json %s' % os.path.join(folder, 'flat.json')]
            open(os.path.join(folder, 'flat.ys'), 'w').write('\n'.join(flat) + '\n')
            if run(['yosys', '-q', '-s', os.path.join(folder, 'flat.ys')], os.path.join(folder, 'flat.log')) != 0:
                raise SystemExit('the clocks were not tied, see %s/flat.log' % folder)
            gates = ungate(job, folder)
            registers, left_free = set_power_up(job, folder)
            wrapper(job, folder)
            # the model: one step per cycle, registers at 0 with an input for each power-up bit that is
            # free, the assertion as the bad-state property; no latch may be left
            aiger = ['read_json %s' % os.path.join(folder, 'miter_init.json'), 'opt_clean',
                     'select -assert-none t:$dlatch',
                     'read_verilog -sv -formal %s' % os.path.join(folder, 'proof.sv'),
                     'hierarchy -top proof', 'proc', 'flatten', 'chformal -lower', 'delete t:$scopeinfo',
                     'formalff -ff2anyinit', 'setundef -undriven -anyseq', 'setundef -zero', 'opt -fast',
                     'techmap', 'opt -fast', 'dffunmap', 'simplemap', 'setundef -zero', 'aigmap', 'opt_clean',
                     'select -assert-none t:$_DLATCH_*', 'stat',
                     'write_aiger -B -zinit -map proof.aim proof.aig']
            open(os.path.join(folder, 'aiger.ys'), 'w').write('\n'.join(aiger) + '\n')
            if run(['yosys', '-s', 'aiger.ys'], os.path.join(folder, 'aiger.log'), cwd=folder) != 0:
                raise SystemExit('the model was not written, see %s/aiger.log' % folder)
        except SystemExit as error:
            failed += 1
            print('%s: FAIL, %s' % (name, error))
            continue
        status = run(['yosys-abc', '-c', 'read_aiger proof.aig; print_stats; dprove -F %d -T %d' % (
                          job.get('depth', 4), seconds)],
                     os.path.join(folder, 'dprove.log'), cwd=folder, timeout=seconds + 120)
        log = open(os.path.join(folder, 'dprove.log')).read()
        if status is None:
            verdict = 'no verdict (time-out after %d s)' % seconds
        elif 'Networks are equivalent' in log:
            verdict = 'proved'
        elif 'not equivalent' in log.lower() and re.search(r'was asserted in frame \d+', log):
            verdict = 'differs (%s)' % re.search(r'was asserted in frame \d+', log).group(0)
        else:
            verdict = 'no verdict (exit %s, %s)' % (status, log.strip().split('\n')[-1][:120])
        times = re.findall(r'Time =\s+([0-9.]+) sec', log)
        if times and not verdict.startswith('no verdict'):
            verdict += ' in %.0f s' % float(times[-1])
        ok = verdict.split(' ')[0] == job['expect']
        failed += not ok
        print('%s: %s, %s expected: %s (%d clock gates as enables, %d register bits at 0, %d bits of the '
              'mutated register free)' % (name, 'pass' if ok else 'FAIL', job['expect'], verdict, gates,
                                          registers, left_free))
    print('%d passed, %d failed' % (len(names) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
