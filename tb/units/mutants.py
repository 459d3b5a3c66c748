#!/usr/bin/env python3
"""usage: mutants.py BUILD_DIR [NAME..]

Runs the unit benches on mutated copies of their RTL. Each mutant repeats, as a change of the RTL
text, one that the design-level benches leave alive or one that a unit bench once let pass, and the
unit bench must fail on it: its last line is not BENCH PASS, or it crashes, or it hangs past its
time-out. The unchanged RTL must pass the same bench first, so a bench that no longer builds or runs
is not mistaken for a catch.
"""
import os
import subprocess
import sys

FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
CELLS = [os.path.join(FLOW_HOME, 'platforms/asap7/verilog/stdcell', name)
         for name in ('asap7sc7p5t_SEQ_RVT_TT_220101.v', 'asap7sc7p5t_AO_RVT_TT_201020.v')]

BENCHES = {
    'counter_cdc': {'top': 'xwb_counter_cdc_tb', 'bench': 'tb/units/xwb_counter_cdc_tb.sv',
                    'rtl': ['rtl/xwb_sync.sv', 'rtl/xwb_clock_gate.sv', 'rtl/xwb_counter_cdc.sv'],
                    'cells': True},
    'scan_enable': {'top': 'xwb_scan_enable_tb', 'bench': 'tb/units/xwb_scan_enable_tb.sv',
                    'rtl': ['rtl/xwb_scan_phase.sv', 'rtl/xwb_scan_enable.sv'], 'cells': False},
    'ahb_regs': {'top': 'xwb_ahb_regs_tb', 'bench': 'tb/units/xwb_ahb_regs_tb.sv',
                 'rtl': ['rtl/xwb_sync.sv', 'rtl/xwb_clock_gate.sv', 'rtl/xwb_ahb_regs.sv'], 'cells': True,
                 'flags': ['--x-initial', 'unique']},
}

MUTANTS = {
    # top mutant 19: bit 29 of the snapshot of the dropped-key counter (bit 93 of the four) stuck at 0;
    # the snapshot is read only by the hclk-domain copy, so the copy takes the stuck bit
    'top19': {'bench': 'counter_cdc', 'file': 'rtl/xwb_counter_cdc.sv',
              'old': '      host_count <= snapshot_count;\n',
              'new': "      host_count <= snapshot_count & ~(128'(1) << 93);\n"},
    # top mutant 24: the retimed scan enable of group 3 stuck at 0
    'top24': {'bench': 'scan_enable', 'file': 'rtl/xwb_scan_enable.sv',
              'old': 'assign group_scan_en[g] = scan_mode & group_stage[g];',
              'new': "assign group_scan_en[g] = scan_mode & ((g == 3) ? 1'b0 : group_stage[g]);"},
    # a transfer presented while hresetn is low held a cycle longer, so that its data phase ends 5
    # cycles after its address phase, still within the reset
    'late_hold_drop': {'bench': 'ahb_regs', 'file': 'rtl/xwb_ahb_regs.sv',
                       'old': '  always_ff @(posedge clk) begin\n    held_new <= address_valid & ~rst_n;\n',
                       'new': '  logic held_stage;\n\n  always_ff @(posedge clk) begin\n'
                              '    held_stage <= address_valid & ~rst_n;\n'
                              '    held_new <= (address_valid & ~rst_n) | held_stage;\n'},
    # not a mutant: the same function written differently, which the bench must pass, so that this
    # script is seen to fail (run it by name; it is not in the default list)
    'probe_equal': {'bench': 'counter_cdc', 'file': 'rtl/xwb_counter_cdc.sv', 'probe': True,
                    'old': '      host_count <= snapshot_count;\n',
                    'new': "      host_count <= snapshot_count | 128'(0);\n"},
}

TIMEOUT_S = 120


def build_and_run(name, bench, sources, folder):
    os.makedirs(folder, exist_ok=True)
    files = list(sources) + (CELLS if bench['cells'] else []) + [bench['bench']]
    command = ['verilator', '--binary', '--timing', '-j', os.environ.get('THREADS', '4'), '-Wno-fatal', '-Wno-lint', '-Wno-style',
               *bench.get('flags', []), '--top-module', bench['top'], '--Mdir', os.path.join(folder, 'obj_dir')] + files
    with open(os.path.join(folder, 'build.log'), 'w') as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return 'not built'
    binary = os.path.join(folder, 'obj_dir', 'V' + bench['top'])
    try:
        with open(os.path.join(folder, 'run.log'), 'w') as log:
            status = subprocess.run([binary], stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return 'hung'
    lines = [line.rstrip('\n') for line in open(os.path.join(folder, 'run.log')) if not line.startswith('- ')]
    if status != 0:
        return 'crashed (exit %d)' % status
    if not lines:
        return 'no output'
    return lines[-1]


def main():
    build = os.path.realpath(sys.argv[1])
    names = sys.argv[2:] or [name for name in MUTANTS if not MUTANTS[name].get('probe')]
    failed = 0
    for name in names:
        if name not in MUTANTS:
            raise SystemExit('unknown mutant %s' % name)
        mutant = MUTANTS[name]
        bench = BENCHES[mutant['bench']]
        folder = os.path.join(build, name)
        subprocess.run(['rm', '-rf', folder])

        # the unchanged RTL first
        result = build_and_run(name, bench, bench['rtl'], os.path.join(folder, 'unchanged'))
        if result != 'BENCH PASS':
            print('%s: FAIL, the unchanged RTL does not pass the %s bench: %s' % (name, mutant['bench'], result))
            failed += 1
            continue

        text = open(mutant['file']).read()
        count = text.count(mutant['old'])
        if count != 1:
            print('%s: FAIL, the text to change occurs %d times in %s' % (name, count, mutant['file']))
            failed += 1
            continue
        os.makedirs(os.path.join(folder, 'rtl'), exist_ok=True)
        copy = os.path.join(folder, 'rtl', os.path.basename(mutant['file']))
        open(copy, 'w').write(text.replace(mutant['old'], mutant['new']))
        sources = [copy if source == mutant['file'] else source for source in bench['rtl']]
        result = build_and_run(name, bench, sources, os.path.join(folder, 'mutant'))
        if result == 'not built':
            print('%s: FAIL, the mutated RTL was not built (%s/mutant/build.log)' % (name, folder))
            failed += 1
        elif result == 'BENCH PASS':
            print('%s: FAIL, the %s bench passes with the mutant' % (name, mutant['bench']))
            failed += 1
        else:
            print('%s: pass, caught by the %s bench: %s' % (name, mutant['bench'], result))
    print('%d caught, %d not' % (len(names) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
