#!/usr/bin/env python3
"""usage: mutants.py RUN_DIR THREADS [JOB..]

A job passes only when eqcheck gives the verdict that it expects.
"""
import json
import os
import re
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
LIBERTY = [
    os.path.join(LIB_DIR, 'asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib'),
    os.path.join(LIB_DIR, 'asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz'),
    os.path.join(LIB_DIR, 'fakeram_256x128.lib'),
    os.path.join(LIB_DIR, 'fakeram7_64x256.lib'),
]

TOP_BOXES = ['xwb_slice', 'xwb_bus_pipeline', 'xwb_key_cdc', 'xwb_counter_cdc', 'xwb_ahb_regs']

SLICE = {'design': 'designs/xwb_slice.json', 'top': 'xwb_slice', 'clocks': ['clk'],
         'reset': {'rst_n': 0}, 'reset_cycles': 1}
# the cipher, tweak engine and output side as boxes, whose outputs are then free
SLICE_CORE = dict(SLICE, boxes=['xwb_cipher', 'xwb_tweak_engine', 'xwb_out_fifo', 'xwb_serializer'])
SLOT_TABLE = {'design': 'designs/xwb_slice.json', 'top': 'xwb_slot_table', 'clocks': ['clk'],
              'reset': {'rst_n': 0}, 'reset_cycles': 1}
# the slices and the host side are boxes, and the unit runs in functional mode
TOP = {'design': 'design.json', 'top': 'xwb_top', 'clocks': ['clk_core', 'hclk', 'scan_clk'],
       'reset': {'rst_core_n': 0, 'hresetn': 0}, 'reset_cycles': 8, 'boxes': TOP_BOXES,
       'constants': {'scan_mode': 0, 'scan_en': 0}}

JOBS = {
    # survivor 28 of the slice: is_draining of slot 0 also decodes the unused state 6
    'slice28': dict(SLOT_TABLE, expect='EQUIVALENT', file='rtl/xwb_slot_table.sv',
                    old="is_draining[s]  = state[s] == DRAINING;",
                    new="is_draining[s]  = (s == 0) ? ({state[s][2], 1'b0, state[s][0]} == DRAINING)"
                        " : (state[s] == DRAINING);"),
    # a mutant of the same line that the job must see: no slot ever drains
    'slice28_bad': dict(SLOT_TABLE, expect='NOT-EQUIVALENT', file='rtl/xwb_slot_table.sv',
                        old="is_draining[s]  = state[s] == DRAINING;",
                        new="is_draining[s]  = (s == 0) ? ({1'b0, state[s][1:0]} == DRAINING)"
                            " : (state[s] == DRAINING);"),
    # the unchanged slice, so that an undecided slice job can be told from a limit of the method
    'slice_unchanged': dict(SLICE, expect='EQUIVALENT', file='rtl/xwb_slot_table.sv'),
    # survivor 109 of the top (and of each slice): older[0][2] keeps its value through a reset
    'top109': dict(SLICE, expect='EQUIVALENT', file='rtl/xwb_slot_table.sv',
                   old="        for (int j = 0; j < 4; j++) begin\n          older[i][j] <= 1'b0;\n",
                   new="        for (int j = 0; j < 4; j++) begin\n          if (!(i == 0 && j == 2)) older[i][j] <= 1'b0;\n"),
    # survivor 100 of the top: a grant of slot 0 in the first cycle of a reset still loads cipher_age
    'top100': dict(SLICE, expect='EQUIVALENT', file='rtl/xwb_issue.sv',
                   old="        if (read_grant && issue_slot == 2'(s)) begin\n",
                   new="        if (read_grant && issue_slot == 2'(s) && (rst_n || s == 0)) begin\n",
                   old2="    if (!rst_n) begin\n      for (int s = 0; s < 4; s++) begin\n        cipher_age[s] <= '0;\n"
                        "      end\n    end else begin\n",
                   new2="    if (!rst_n) begin\n      for (int s = 0; s < 4; s++) begin\n        cipher_age[s] <= '0;\n"
                        "      end\n    end\n    begin\n",
                   old3="        end else if (cipher_age[s] != 5'd0) begin\n",
                   new3="        end else if (rst_n && cipher_age[s] != 5'd0) begin\n"),
    # survivor 94 of the top: lockout[3] keeps its value through a reset
    'top94': dict(TOP, expect='EQUIVALENT', file='rtl/xwb_dispatch.sv',
                  old="      if (!rst_n) begin\n        lockout[k] <= '0;\n"
                      "      end else if (take_header && head_dest == 3'(k)) begin\n"
                      "        lockout[k] <= LOCKOUT_BITS'(ADMIT_LOCKOUT);\n"
                      "      end else if (lockout[k] != '0) begin\n"
                      "        lockout[k] <= lockout[k] - 1'b1;\n      end\n",
                  new="      if ((k == 3) ? rst_n : !rst_n) begin\n        lockout[k] <= '0;\n      end\n"
                      "      if (rst_n) begin\n        if (take_header && head_dest == 3'(k)) begin\n"
                      "          lockout[k] <= LOCKOUT_BITS'(ADMIT_LOCKOUT);\n"
                      "        end else if (lockout[k] != '0) begin\n"
                      "          lockout[k] <= lockout[k] - 1'b1;\n        end\n      end\n"),
    # survivor 24 of the top: group 3's scan enable held low, compared in functional mode only
    'top24_func': dict(TOP, expect='EQUIVALENT', file='rtl/xwb_scan_enable.sv',
                       old="assign group_scan_en[g] = scan_mode & group_stage[g];",
                       new="assign group_scan_en[g] = scan_mode & ((g == 3) ? 1'b0 : group_stage[g]);"),
}

# the same two on the slice without its cipher and output side
JOBS['top109_core'] = dict(JOBS['top109'], boxes=SLICE_CORE['boxes'])
JOBS['top100_core'] = dict(JOBS['top100'], boxes=SLICE_CORE['boxes'])


def run(command, log, cwd=None):
    with open(log, 'w') as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def mutate(text, job):
    for old_key, new_key in (('old', 'new'), ('old2', 'new2'), ('old3', 'new3')):
        if old_key not in job:
            continue
        count = text.count(job[old_key])
        if count != 1:
            raise SystemExit('%s: the text to change occurs %d times in %s' % (job['name'], count, job['file']))
        text = text.replace(job[old_key], job[new_key])
    return text


def prepare(job, folder):
    sources = json.load(open(job['design']))['files']
    if job['file'] not in sources:
        raise SystemExit('%s: %s is not a source of %s' % (job['name'], job['file'], job['design']))
    os.makedirs(os.path.join(folder, 'in'), exist_ok=True)
    os.makedirs(os.path.join(folder, 'rtl'), exist_ok=True)
    mutated = []
    for source in sources:
        text = open(source).read()
        if source == job['file']:
            text = mutate(text, job)
        copy = os.path.join(folder, 'rtl', os.path.basename(source))
        open(copy, 'w').write(text)
        mutated.append(copy)

    # reference from the unchanged RTL
    boxes = job.get('boxes', [])
    command = ['gatesyn', 'ref', '--top', job['top'], '--ignore-assertions',
               '--findings', os.path.join(folder, 'in/ref.findings'), '-o', os.path.join(folder, 'in/ref.v')]
    for lib in LIBERTY:
        command += ['--lib', lib]
    for box in boxes:
        command += ['--blackbox', box]
    if run(command + sources, os.path.join(folder, 'ref.log')) != 0:
        raise SystemExit('%s: the reference was not written, see %s/ref.log' % (job['name'], folder))

    # the mutant as gate cells; an x of the RTL becomes 0, which the reference's free x covers
    script = ['read_liberty -lib %s' % lib for lib in LIBERTY]
    script.append('read_slang --top %s --ignore-assertions %s %s' % (
        job['top'], ' '.join('--blackboxed-module %s' % box for box in boxes), ' '.join(mutated)))
    script += ['hierarchy -top %s' % job['top'], 'proc', 'flatten', 'opt_clean', 'memory_map', 'techmap',
               'setundef -zero', 'opt_clean', 'write_verilog -noattr -noexpr %s' % os.path.join(folder, 'in/cand.v')]
    open(os.path.join(folder, 'cand.ys'), 'w').write('\n'.join(script) + '\n')
    if run(['yosys', '-q', '-s', os.path.join(folder, 'cand.ys')], os.path.join(folder, 'cand.log')) != 0:
        raise SystemExit('%s: the mutant was not mapped, see %s/cand.log' % (job['name'], folder))

    # box instances lose the local parameters that Yosys writes on them
    netlist = os.path.join(folder, 'in/cand.v')
    text = open(netlist).read()
    text = re.sub(r'\b(xwb_\w+) #\(\n(?:[ \t]*\.\w+\([^()\n]*\),?\n)*[ \t]*\)', r'\1', text)
    open(netlist, 'w').write(text)


def job_file(job, threads):
    def mapping(values):
        return '{%s}' % ', '.join('%s: %d' % item for item in values.items())
    lines = [
        'input_paths:',
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/cand.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % job['top'],
        "verilog_design2_top: '%s'" % job['top'],
        'liberty_files: [%s]' % ', '.join("'%s'" % lib for lib in LIBERTY),
        'mode: reset',
        'reset: %s' % mapping(job['reset']),
        'reset_cycles: %d' % job['reset_cycles'],
        'coarse_cells: true',
        'fine_cells: both',
        'clock: [%s]' % ', '.join("'%s'" % clock for clock in job['clocks']),
        'budget_wall_s: %d' % job.get('budget', 900),
        'threads: %s' % threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    if 'unset' in job:
        lines.append('unset_registers: %s' % job['unset'])
    if 'constants' in job:
        lines.append('constants: %s' % mapping(job['constants']))
    # with several clocks the reset is held for rounds of every clock, so the synchronizers take it
    if len(job['clocks']) > 1:
        lines += ['control_rule: off', 'settle_on: each_clock']
    return '\n'.join(lines) + '\n'


def main():
    folder_root, threads = os.path.realpath(sys.argv[1]), sys.argv[2]
    names = sys.argv[3:] or list(JOBS)
    failed = 0
    for name in names:
        if name not in JOBS:
            raise SystemExit('unknown job %s' % name)
        job = dict(JOBS[name], name=name)
        folder = os.path.join(folder_root, name)
        subprocess.run(['rm', '-rf', folder])
        try:
            prepare(job, folder)
        except SystemExit as error:
            failed += 1
            print('%s: FAIL, %s' % (name, error))
            continue
        open(os.path.join(folder, 'job.yaml'), 'w').write(job_file(job, threads))
        status = run(['eqcheck', '--config', 'job.yaml'], os.path.join(folder, 'run.log'), cwd=folder)
        verdicts = [line for line in open(os.path.join(folder, 'run.log')) if 'Verdict:' in line]
        verdict = verdicts[-1].split('Verdict:', 1)[1].strip() if verdicts else 'no verdict (exit %d)' % status
        ok = verdict.split(' ')[0] == job['expect'] and (status == 0) == (job['expect'] == 'EQUIVALENT')
        failed += not ok
        print('%s: %s, %s expected: %s' % (name, 'pass' if ok else 'FAIL', job['expect'], verdict[:300]))
    print('%d passed, %d failed' % (len(names) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
